# A functional ECO on the routed top. rtl/ and the flows stay as they are, so the base in
# $(TOP_BUILD) is the released top, and the change is one or more patches under eco/ that are
# applied to a copy of the RTL (ECO_PATCHES). Without a patch the stage finds nothing to change.

ECO_BUILD = $(BUILD)/eco
ECO_PATCHES ?=
ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_TOP = $(ECO_BUILD)/top
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/patched: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p2 -d $(ECO_RTL_DIR) < $$patch || exit 1; done
	touch $@

$(ECO_TOP_RTL): $(ECO_RTL_DIR)/patched

eco-synth: $(ECO_TOP)/1_synth.v
	cat $(ECO_TOP)/reports/1_synth.results.txt

$(ECO_TOP)/%: SYNTH_THREADS = $(TOP_THREADS)
$(ECO_TOP)/%: PNR_THREADS = $(TOP_THREADS)

$(ECO_TOP)/1_synth.v: $(ECO_RTL_DIR)/patched $(TOP_BUILD)/dbf_tile_box.sv $(TOP_SDC) tools/synth.tcl flow/common/kit.tcl
	rm -rf $(ECO_TOP)/synth_stages
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/synth_stages
	SYNTH_TOP=dbf_top SYNTH_SOURCES="$(ECO_TOP_RTL) $(TOP_BUILD)/dbf_tile_box.sv" SYNTH_VTS="RVT LVT" \
	SYNTH_KIT=flow/common/kit.tcl SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(ECO_TOP)/synth_stages SYNTH_REPORTS=$(ECO_TOP)/reports SYNTH_NETLIST=$@ \
	  $(call synthesize,$(ECO_TOP)/logs/1_synth.log)

# the patch: the registers whose function changes, and their new fan-in cones
ECO_BASE_DB = $(TOP_BUILD)/6_final.odb
ECO_BASE_NETLIST = $(TOP_BUILD)/6_final.v
ECO_PREFIX ?= eco_
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach group,INVBUF AO OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_LVT_TT_*.lib.gz)) $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.lib \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_*.lib $(ECO_LIB_DIR)/fake*.lib) $(TILE_ROUTED_VIEWS)/dbf_tile_TT.lib
ECO_TCL = flow/top/eco_functional.tcl flow/top/stage_report.tcl tools/pnr_hooks.tcl

.PHONY: eco-patch eco-place eco-route eco-final

eco-patch: $(ECO_TOP)/eco_patch.txt
	head -n 1 $(ECO_TOP)/eco_patch.report.txt

# the released top's netlist and DEF come with its final database
$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def: | $(TOP_BUILD)/6_final.odb ;

$(ECO_TOP)/eco_patch.txt: $(ECO_BASE_DB) $(ECO_BASE_NETLIST) $(ECO_TOP)/1_synth.v flow/top/eco_patch.py $(TILE_ROUTED_VIEWS)/dbf_tile_TT.lib
	python3 flow/top/eco_patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_TOP)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --prefix $(ECO_PREFIX) --ignore 'port/scan_out*' --patch $@ --report $(ECO_TOP)/eco_patch.report.txt

# the patch in the routed top: new cells placed with every start cell locked, touched nets routed again
$(ECO_TOP)/5_patch.odb: $(ECO_BASE_DB) $(ECO_TOP)/eco_patch.txt $(TOP_SDC) $(TOP_COMMON) $(ECO_TCL) $(TOP_IMPLEMENT_LIBS)
	$(TOP_IMPLEMENT_ENV) TOP_BUILD=$(ECO_TOP) ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_TOP)/eco_patch.txt \
	  ECO_PREFIX=$(ECO_PREFIX) $(call place_and_route,flow/top/eco_functional.tcl,$(ECO_TOP)/logs/5_patch.log)
	grep '^eco patch' $(ECO_TOP)/logs/5_patch.log

eco-place: $(ECO_TOP)/5_patch.odb

# timing repair of the patched top, one mode a session, as for the released top
$(ECO_TOP)/5_eco.odb: $(ECO_TOP)/5_patch.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_ECO_TCL) $(TOP_IMPLEMENT_LIBS)
	mkdir -p $(ECO_TOP)/eco
	$(TOP_IMPLEMENT_ENV) TOP_BUILD=$(ECO_TOP) TOP_ECO_MODE=func TOP_ECO_INPUT=$(ECO_TOP)/5_patch.odb \
	  TOP_ECO_OUTPUT=$(ECO_TOP)/eco/func.odb $(call place_and_route,flow/top/eco.tcl,$(ECO_TOP)/logs/5_eco_func.log)
	$(TOP_IMPLEMENT_ENV) TOP_BUILD=$(ECO_TOP) TOP_SDC=$(TOP_SHIFT_SDC) TOP_ECO_MODE=shift \
	  TOP_ECO_INPUT=$(ECO_TOP)/eco/func.odb TOP_ECO_OUTPUT=$@ \
	  $(call place_and_route,flow/top/eco.tcl,$(ECO_TOP)/logs/5_eco_shift.log)
	$(TOP_IMPLEMENT_ENV) TOP_BUILD=$(ECO_TOP) TOP_ECO_MODE=func TOP_ECO_INPUT=$@ \
	  $(call place_and_route,flow/top/eco.tcl,$(ECO_TOP)/logs/5_eco_check.log)
	grep -h '^eco' $(ECO_TOP)/logs/5_eco_func.log $(ECO_TOP)/logs/5_eco_shift.log $(ECO_TOP)/logs/5_eco_check.log

eco-route: $(ECO_TOP)/5_eco.odb

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/5_eco.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_FINAL_TCL)
	$(TOP_LAYOUT_ENV) TOP_BUILD=$(ECO_TOP) TOP_MODE=func \
	  $(call place_and_route,flow/top/final.tcl,$(ECO_TOP)/logs/6_final_func.log)
	$(TOP_LAYOUT_ENV) TOP_BUILD=$(ECO_TOP) TOP_MODE=shift TOP_SDC=$(TOP_SHIFT_SDC) \
	  $(call place_and_route,flow/top/final.tcl,$(ECO_TOP)/logs/6_final_shift.log)

eco-final: $(ECO_TOP)/6_final.gds
	cat $(ECO_TOP)/reports/6_final.func.summary.txt $(ECO_TOP)/reports/6_final.shift.summary.txt

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(TILE_GDS) flow/top/gds.py
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $(ECO_TOP)/6_final.def --top dbf_top --tech $(TOP_KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LIBRARIES) --allow-empty 'fake*' --out $@ > $(ECO_TOP)/logs/6_gds.log 2>&1 \
	  || { tail -n 5 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	cat $(ECO_TOP)/logs/6_gds.log

# The [frozen] table of the ECO's sign-off names every start cell that the ECO took out. It is
# written from the two layouts and must equal the committed one.
ECO_FROZEN ?= signoff/dbf_top_eco.frozen.toml
ECO_REASON ?= a functional ECO on the routed top

.PHONY: eco-frozen eco-frozen-update
eco-frozen: $(ECO_TOP)/frozen.toml
	diff $(ECO_FROZEN) $< || { echo "$(ECO_FROZEN) differs from the layout: make eco-frozen-update"; exit 1; }

eco-frozen-update: $(ECO_TOP)/frozen.toml
	cp $< $(ECO_FROZEN)

$(ECO_TOP)/frozen.toml: $(ECO_TOP)/6_final.odb $(TOP_BUILD)/6_final.def flow/top/eco_frozen.py
	python3 flow/top/eco_frozen.py --start $(TOP_BUILD)/6_final.def --final $(ECO_TOP)/6_final.def \
	  --patch-report $(ECO_TOP)/eco_patch.report.txt --prefix $(ECO_PREFIX) --reason "$(ECO_REASON)" --out $@

# Views, hand-off constraints, flat timing and the project's checks of the ECO'd top come from
# the top's own rules, run on the ECO's folder (ECO_FINAL: the functional ECO's, or the metal-only
# ECO's). The ECO's database is taken as it stands there.
ECO_FINAL ?= $(ECO_TOP)
ECO_MAKE = $(MAKE) TOP_BUILD=$(ECO_FINAL) -o $(ECO_FINAL)/6_final.odb -o $(ECO_FINAL)/5_eco.odb

# The sub-make takes the ECO's database as old, so what it wrote from an earlier database is
# removed first: $(call eco_stale,OUTPUT,FILES) removes FILES where OUTPUT is older than it.
eco_stale = if [ -e $(1) ] && [ $(ECO_FINAL)/6_final.odb -nt $(1) ]; then rm -rf $(2); fi

.PHONY: eco-views eco-handoff-sdc-check eco-flat eco-checks
eco-views: $(ECO_FINAL)/6_final.gds tile-views
	$(call eco_stale,$(ECO_FINAL)/views/dbf_top.lef,$(ECO_FINAL)/views)
	$(ECO_MAKE) top-views

eco-handoff-sdc-check: $(ECO_FINAL)/6_final.gds tile-final tile-views
	$(call eco_stale,$(ECO_FINAL)/handoff/dbf_top_func.sdc,$(ECO_FINAL)/handoff)
	$(ECO_MAKE) handoff-sdc-check

eco-flat: $(ECO_FINAL)/6_final.gds tile-views
	$(call eco_stale,$(ECO_FINAL)/reports/flat_ports_func.csv,$(ECO_FINAL)/reports/flat_ports_*.csv)
	$(ECO_MAKE) top-flat

# the chains are those of the base, which the ECO leaves as they are
eco-checks: $(ECO_FINAL)/6_final.gds tile-final eco-bench
	$(MAKE) top-scan-shift scan-exception-check targets-check SCAN_TOP_NETLIST=$(ECO_FINAL)/6_final.v \
	  SCAN_TOP_CHAINS=$(TOP_BUILD)/reports/3_place.scan_chains.txt SCAN_TOP_FOLDER=$(CHECKS_BUILD)/eco_top_scan \
	  TOP_BUILD=$(ECO_FINAL) TARGETS_ARGUMENTS="--tile-def $(TILE_BUILD)/6_final.def \
	  --tile-placed-def $(TILE_BUILD)/3_place.def --top-def $(ECO_FINAL)/6_final.def \
	  --top-placed-def $(TOP_BUILD)/3_place.def --tile-lef $(TILE_LEF)"

# how far the top's timing views moved from the base, for the integration notes
.PHONY: eco-view-delta
eco-view-delta: eco-views
	$(MAKE) top-views
	for corner in $(TOP_VIEW_CORNERS); do \
	  python3 scripts/view_delta.py --old $(TOP_BUILD)/views/dbf_top_$$corner.lib \
	    --new $(ECO_FINAL)/views/dbf_top_$$corner.lib > $(ECO_FINAL)/reports/view_delta_$$corner.txt || exit 1; \
	  echo "$$corner"; cat $(ECO_FINAL)/reports/view_delta_$$corner.txt; \
	done
	cmp $(TOP_BUILD)/views/dbf_top.lef $(ECO_FINAL)/views/dbf_top.lef && echo "abstract unchanged"

# The bench on the patched RTL: every run, with those that the sign-off bench has no room for,
# none of them an expected miss.
ECO_CASE_DIR ?= $(VERIF_CASE_DIR)
ECO_BENCH_RUNS ?= $(VERIF_EXTRA_RUNS)
.PHONY: eco-bench
eco-bench: $(ECO_RTL_DIR)/patched
	$(MAKE) sim-verilator VERIF_RTL_DIR=$(ECO_RTL_DIR) VERIF_CASE_DIR=$(ECO_CASE_DIR) \
	  VERIF_EXTRA_RUNS="$(ECO_BENCH_RUNS)" VERIF_MISS_RUNS= VERIF_BUILD=$(BUILD)/verif_eco
