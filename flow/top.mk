TOP_BUILD = $(BUILD)/top
TOP_THREADS = 4
TOP_SDC = constraints/dbf_top.sdc
TOP_PACKAGES = rtl/dbf_pkg.sv rtl/dbf_tables_pkg.sv
TOP_RTL ?= $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES) rtl/dbf_tile.sv,$(wildcard rtl/*.sv))
TOP_COMMON = flow/common/kit.tcl flow/common/load.tcl flow/top/settings.tcl flow/top/setup.tcl
TOP_FLOORPLAN_TCL = $(addprefix flow/top/,floorplan.tcl pins.tcl pin_plan.tcl pdn.tcl) flow/tile/scan_swap.tcl
TOP_PLACE_TCL = $(addprefix flow/top/,place.tcl scan_stitch.tcl spares.tcl report.tcl ir.tcl) tools/pnr_hooks.tcl
TOP_CTS_TCL = $(addprefix flow/top/,cts.tcl clock_report.tcl stage_report.tcl) tools/pnr_hooks.tcl
TOP_ROUTE_TCL = $(addprefix flow/top/,route.tcl stage_report.tcl) tools/pnr_hooks.tcl
TOP_ECO_TCL = $(addprefix flow/top/,eco.tcl stage_report.tcl) tools/pnr_hooks.tcl
TOP_FINAL_TCL = $(addprefix flow/top/,final.tcl clock_report.tcl stage_report.tcl)

# The tile as the top sees it: its LEF and a timing view at each corner. They come from the routed
# tile, or with TILE_ABSTRACT_FROM=placed (or planned) from an abstract of the tile's placed
# database (or its planned outline) while the tile is not routed.
TILE_ABSTRACT = $(TOP_BUILD)/tile
TILE_PLACED = $(BUILD)/tile/3_place.odb
TILE_ROUTED_VIEWS = $(BUILD)/tile/views
TILE_GDS = $(BUILD)/tile/6_final.gds
TILE_PLANNED_WIDTH = 130.032
TILE_PLANNED_HEIGHT = 97.2
TILE_ABSTRACT_FROM ?= routed
ifeq ($(TILE_ABSTRACT_FROM),routed)
TILE_LEF = $(TILE_ROUTED_VIEWS)/dbf_tile.lef
TILE_LIB_SS = $(TILE_ROUTED_VIEWS)/dbf_tile_SS.lib
TILE_LIB_FF = $(TILE_ROUTED_VIEWS)/dbf_tile_FF.lib
else
TILE_LEF = $(TILE_ABSTRACT)/dbf_tile.lef
TILE_LIB_SS = $(TILE_ABSTRACT)/dbf_tile_ss.lib
TILE_LIB_FF = $(TILE_ABSTRACT)/dbf_tile_ff.lib
endif
TOP_SHIFT_SDC = constraints/dbf_top_shift.sdc
TOP_LAYOUT_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF)

# Placement, the tree, routing and the ECO time the tile pins against the budgets that the tile
# was hardened on, so that their repair closes every path across a tile edge to its budget. The
# final reports, the views and sign-off read the tile's measured views. The budget views take the
# top's derates and uncertainties back out, since the budgets count neither.
TILE_BUDGET_VIEWS = $(TOP_BUILD)/budget
TILE_CLOCK_REPORT = $(BUILD)/tile/reports/6_final.clock_tree.txt
TILE_BUDGET_ARGS = --derate-late 1.05 --derate-early 0.95 --uncertainty-setup 30 --uncertainty-hold 10
ifeq ($(TILE_ABSTRACT_FROM),routed)
TOP_IMPLEMENT_LIB_SS = $(TILE_BUDGET_VIEWS)/dbf_tile_SS.lib
TOP_IMPLEMENT_LIB_FF = $(TILE_BUDGET_VIEWS)/dbf_tile_FF.lib
else
TOP_IMPLEMENT_LIB_SS = $(TILE_LIB_SS)
TOP_IMPLEMENT_LIB_FF = $(TILE_LIB_FF)
endif
TOP_IMPLEMENT_ENV = $(TOP_LAYOUT_ENV) TILE_LIB_SS=$(TOP_IMPLEMENT_LIB_SS) TILE_LIB_FF=$(TOP_IMPLEMENT_LIB_FF)
TOP_IMPLEMENT_LIBS = $(TOP_IMPLEMENT_LIB_SS) $(TOP_IMPLEMENT_LIB_FF)

$(TILE_BUDGET_VIEWS)/dbf_tile_%.lib: $(TILE_ROUTED_VIEWS)/dbf_tile_%.lib $(TILE_CLOCK_REPORT) $(TILE_SDC_func) \
    $(TILE_SDC_shift) flow/top/budget_view.py scripts/rebudget.py
	mkdir -p $(TILE_BUDGET_VIEWS)
	python3 flow/top/budget_view.py --view $< --corner $* --clock-report $(TILE_CLOCK_REPORT) --sdc $(TILE_SDC_func) \
	  --shift-sdc $(TILE_SDC_shift) $(TILE_BUDGET_ARGS) --out $@

$(TOP_BUILD)/%: SYNTH_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/%: PNR_THREADS = $(TOP_THREADS)

.PHONY: tile-abstract top-synth top-floorplan top-place top-cts top-route top-eco top-final top-flat

tile-abstract: $(TILE_ABSTRACT)/dbf_tile.lef

# from the placed tile, or with TILE_ABSTRACT_FROM=planned from the planned
# outline alone, while the tile has no placed database of its final size
TILE_ABSTRACT_FROM ?= placed
ifeq ($(TILE_ABSTRACT_FROM),planned)
$(TILE_ABSTRACT)/dbf_tile.lef: flow/top/tile_outline.tcl
	mkdir -p $(TILE_ABSTRACT) $(TOP_BUILD)/logs
	rm -f $(TILE_ABSTRACT)/dbf_tile_*.lib
	TILE_ABSTRACT_DIR=$(TILE_ABSTRACT) TILE_WIDTH=$(TILE_PLANNED_WIDTH) TILE_HEIGHT=$(TILE_PLANNED_HEIGHT) \
	  $(call place_and_route,flow/top/tile_outline.tcl,$(TOP_BUILD)/logs/0_tile_outline.log)
else
# the LEF comes last, so that a failed view leaves the target out of date
$(TILE_ABSTRACT)/dbf_tile.lef: $(TILE_PLACED) $(TILE_SDC) flow/top/tile_abstract.tcl
	mkdir -p $(TILE_ABSTRACT) $(TOP_BUILD)/logs
	for corner in SS TT FF ""; do \
	  TILE_DB=$(TILE_PLACED) TILE_SDC=$(TILE_SDC) TILE_ABSTRACT_DIR=$(TILE_ABSTRACT) TILE_VIEW_CORNER=$$corner \
	    $(call place_and_route,flow/top/tile_abstract.tcl,$(TOP_BUILD)/logs/0_tile_abstract$$corner.log) || exit 1; \
	done
endif

# the tile is a black box at the top: synthesis reads its port list only
$(TOP_BUILD)/dbf_tile_box.sv: rtl/dbf_tile.sv flow/top/tile_box.py
	mkdir -p $(TOP_BUILD)
	python3 flow/top/tile_box.py rtl/dbf_tile.sv $@

top-synth: $(TOP_BUILD)/1_synth.v
	cat $(TOP_BUILD)/reports/1_synth.results.txt

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_BUILD)/dbf_tile_box.sv $(TOP_SDC) tools/synth.tcl flow/common/kit.tcl
	rm -rf $(TOP_BUILD)/synth_stages
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/synth_stages
	SYNTH_TOP=dbf_top SYNTH_SOURCES="$(TOP_RTL) $(TOP_BUILD)/dbf_tile_box.sv" SYNTH_VTS="RVT LVT" \
	SYNTH_KIT=flow/common/kit.tcl SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_REPORTS=$(TOP_BUILD)/reports SYNTH_NETLIST=$@ \
	  $(call synthesize,$(TOP_BUILD)/logs/1_synth.log)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TILE_LEF) $(TOP_SDC) $(TOP_COMMON) $(TOP_FLOORPLAN_TCL)
	$(TOP_LAYOUT_ENV) TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
	  $(call place_and_route,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

top-place: $(TOP_BUILD)/3_place.odb
	cat $(TOP_BUILD)/reports/3_place.summary.txt

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PLACE_TCL) $(TOP_IMPLEMENT_LIBS)
	$(TOP_IMPLEMENT_ENV) $(call place_and_route,flow/top/place.tcl,$(TOP_BUILD)/logs/3_place.log)

top-cts: $(TOP_BUILD)/4_cts.odb
	cat $(TOP_BUILD)/reports/4_cts.clock_tree.txt $(TOP_BUILD)/reports/4_cts.summary.txt

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_CTS_TCL) $(TOP_IMPLEMENT_LIBS)
	$(TOP_IMPLEMENT_ENV) $(call place_and_route,flow/top/cts.tcl,$(TOP_BUILD)/logs/4_cts.log)

top-route: $(TOP_BUILD)/5_route.odb
	cat $(TOP_BUILD)/reports/5_global_route_repaired.summary.txt

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_ROUTE_TCL) $(TOP_IMPLEMENT_LIBS)
	$(TOP_IMPLEMENT_ENV) $(call place_and_route,flow/top/route.tcl,$(TOP_BUILD)/logs/5_route.log)

# the ECO on the routed top: whatever still misses on extracted parasitics, the tile budgets included
top-eco: $(TOP_BUILD)/5_eco.odb
	cat $(TOP_BUILD)/reports/5_eco.shift.summary.txt

# the ECO on the routed top, one mode a session, then a count of what the functional mode still misses
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_ECO_TCL) $(TOP_IMPLEMENT_LIBS)
	mkdir -p $(TOP_BUILD)/eco
	$(TOP_IMPLEMENT_ENV) TOP_ECO_MODE=func TOP_ECO_INPUT=$(TOP_BUILD)/5_route.odb TOP_ECO_OUTPUT=$(TOP_BUILD)/eco/func.odb \
	  $(call place_and_route,flow/top/eco.tcl,$(TOP_BUILD)/logs/5_eco_func.log)
	$(TOP_IMPLEMENT_ENV) TOP_SDC=$(TOP_SHIFT_SDC) TOP_ECO_MODE=shift TOP_ECO_INPUT=$(TOP_BUILD)/eco/func.odb \
	  TOP_ECO_OUTPUT=$@ $(call place_and_route,flow/top/eco.tcl,$(TOP_BUILD)/logs/5_eco_shift.log)
	$(TOP_IMPLEMENT_ENV) TOP_ECO_MODE=func TOP_ECO_INPUT=$@ $(call place_and_route,flow/top/eco.tcl,$(TOP_BUILD)/logs/5_eco_check.log)
	grep -h '^eco' $(TOP_BUILD)/logs/5_eco_func.log $(TOP_BUILD)/logs/5_eco_shift.log $(TOP_BUILD)/logs/5_eco_check.log

# extracted timing in both modes; the functional run writes the final database, netlist and SPEF

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_eco.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_FINAL_TCL)
	$(TOP_LAYOUT_ENV) TOP_MODE=func $(call place_and_route,flow/top/final.tcl,$(TOP_BUILD)/logs/6_final_func.log)
	$(TOP_LAYOUT_ENV) TOP_MODE=shift TOP_SDC=$(TOP_SHIFT_SDC) \
	  $(call place_and_route,flow/top/final.tcl,$(TOP_BUILD)/logs/6_final_shift.log)

# GDS: the routed DEF with the kit's cell layouts and the tile's own layout merged in
TOP_KIT_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TOP_GDS_LEFS = $(TOP_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TILE_LEF)
TOP_GDS_LIBRARIES = $(TOP_KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(TILE_GDS)

top-final: $(TOP_BUILD)/6_final.gds
	cat $(TOP_BUILD)/reports/6_final.func.summary.txt $(TOP_BUILD)/reports/6_final.shift.summary.txt

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TILE_GDS) flow/top/gds.py
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $(TOP_BUILD)/6_final.def --top dbf_top --tech $(TOP_KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LIBRARIES) --allow-empty 'fake*' --out $@ > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 5 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	cat $(TOP_BUILD)/logs/6_gds.log

# hand-off views of the top: its abstract and one Liberty view a corner, each written in its own
# session from the routed top, with the tiles' views at the same corner; the LEF comes last, so
# that a failed view leaves the target out of date
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_CORNERS = SS TT FF

.PHONY: top-views
top-views: $(TOP_VIEWS)/dbf_top.lef

$(TOP_VIEWS)/dbf_top.lef: $(TOP_BUILD)/6_final.odb $(TILE_LEF) $(TOP_SDC) flow/top/views.tcl
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS) ""; do \
	  TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TILE_ROUTED_VIEWS) TOP_VIEW_CORNER=$$corner \
	    $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/7_views$$corner.log) || exit 1; \
	done
	ls $(TOP_VIEWS)

# Flat timing: both levels' final netlists, the tile's parasitics once per instance, in each mode
# at SS and FF, with a table of each tile port group against its budget.
FLAT_TOP_SDC_func = $(TOP_SDC)
FLAT_TOP_SDC_shift = $(TOP_SHIFT_SDC)
FLAT_TILE_SDC_func = constraints/dbf_tile.sdc
FLAT_TILE_SDC_shift = constraints/dbf_tile_shift.sdc
# read after the mode's constraints, in flat timing alone
FLAT_EXTRA_SDC_func =
FLAT_EXTRA_SDC_shift =

top-flat: $(TOP_BUILD)/reports/flat_ports_func.csv $(TOP_BUILD)/reports/flat_ports_shift.csv
	cat $(TOP_BUILD)/reports/flat_func.summary.txt $(TOP_BUILD)/reports/flat_shift.summary.txt

$(TOP_BUILD)/reports/flat_ports_%.csv: $(TOP_BUILD)/6_final.odb $(TILE_LEF) $(FLAT_TOP_SDC_func) $(FLAT_TOP_SDC_shift) \
    $(FLAT_TILE_SDC_func) $(FLAT_TILE_SDC_shift) $(FLAT_EXTRA_SDC_func) $(FLAT_EXTRA_SDC_shift) flow/top/flat_timing.tcl
	FLAT_MODE=$* FLAT_REPORTS=$(TOP_BUILD)/reports FLAT_TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_BUILD)/6_final.spef FLAT_TILE_NETLIST=$(TILE_ROUTED_VIEWS)/dbf_tile.v \
	FLAT_TILE_SPEF=$(TILE_ROUTED_VIEWS)/dbf_tile.spef FLAT_TOP_SDC=$(FLAT_TOP_SDC_$*) FLAT_TILE_SDC=$(FLAT_TILE_SDC_$*) \
	FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC_$*)" \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/top/flat_timing.tcl > $(TOP_BUILD)/logs/7_flat_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/7_flat_$*.log; exit 1; }

# Flat timing on a broken input: the memories slowed past their margin must fail the run through
# its overall worst paths.
FLAT_NEGATIVE = $(BUILD)/checks/negative_flat
.PHONY: flat-negative
flat-negative: $(TOP_BUILD)/6_final.odb $(TILE_LEF)
	rm -rf $(FLAT_NEGATIVE) && mkdir -p $(FLAT_NEGATIVE)
	! FLAT_MODE=func FLAT_REPORTS=$(FLAT_NEGATIVE) FLAT_TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_BUILD)/6_final.spef FLAT_TILE_NETLIST=$(TILE_ROUTED_VIEWS)/dbf_tile.v \
	FLAT_TILE_SPEF=$(TILE_ROUTED_VIEWS)/dbf_tile.spef FLAT_TOP_SDC=$(FLAT_TOP_SDC_func) FLAT_TILE_SDC=$(FLAT_TILE_SDC_func) \
	FLAT_EXTRA_SDC=tests/cases/flat_bad_derate.sdc \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/top/flat_timing.tcl > $(FLAT_NEGATIVE)/flat.log 2>&1
	cat $(FLAT_NEGATIVE)/flat_func.summary.txt
	grep -E '^func: [1-9][0-9]* overall worst paths fail' $(FLAT_NEGATIVE)/flat_func.summary.txt

# The contract with the chip is the outline, ports, pins and pin order of release 1.1's top, which
# kept those of release 1.0. Sign-off's [frozen] table compares against that top's floorplan, built
# here from the release's commit with this build's tile abstract, which both releases share.
TOP_CONTRACT_COMMIT = d21392e
TOP_CONTRACT = $(BUILD)/contract
TOP_CONTRACT_BUILD = $(abspath $(TOP_CONTRACT))/build

.PHONY: top-frozen-start
top-frozen-start: $(TOP_CONTRACT)/build/top/2_floorplan.def

$(TOP_CONTRACT)/build/top/2_floorplan.def: $(TILE_LEF)
	rm -rf $(TOP_CONTRACT)
	mkdir -p $(TOP_CONTRACT)/source
	git archive $(TOP_CONTRACT_COMMIT) | tar -x -C $(TOP_CONTRACT)/source
	$(MAKE) -C $(TOP_CONTRACT)/source BUILD=$(TOP_CONTRACT_BUILD) TILE_LEF=$(abspath $(TILE_LEF)) \
	  -o $(abspath $(TILE_LEF)) $(TOP_CONTRACT_BUILD)/top/2_floorplan.odb
	test -s $@

# the pin plan from that floorplan; top-pin-plan fails where the committed plan differs
.PHONY: top-pin-plan top-pin-plan-update
top-pin-plan: $(TOP_CONTRACT)/pin_plan.tcl
	diff flow/top/pin_plan.tcl $< || { echo "flow/top/pin_plan.tcl differs from the contract: make top-pin-plan-update"; exit 1; }

top-pin-plan-update: $(TOP_CONTRACT)/pin_plan.tcl
	cp $< flow/top/pin_plan.tcl

$(TOP_CONTRACT)/pin_plan.tcl: $(TOP_CONTRACT)/build/top/2_floorplan.def scripts/pin_plan.py
	python3 scripts/pin_plan.py --def $< --source "the floorplan of release 1.1's top" --out $@

# how far the top's timing views moved from an earlier release's, for the integration notes;
# TOP_VIEWS_BEFORE names the folder of the earlier views
TOP_VIEWS_BEFORE ?=
.PHONY: top-view-delta
top-view-delta: $(TOP_VIEWS)/dbf_top.lef
	test -f "$(TOP_VIEWS_BEFORE)/dbf_top.lef" || { echo "TOP_VIEWS_BEFORE names no folder of top views"; exit 1; }
	for corner in $(TOP_VIEW_CORNERS); do \
	  python3 scripts/view_delta.py --old $(TOP_VIEWS_BEFORE)/dbf_top_$$corner.lib \
	    --new $(TOP_VIEWS)/dbf_top_$$corner.lib > $(TOP_BUILD)/reports/view_delta_$$corner.txt || exit 1; \
	  echo "$$corner"; cat $(TOP_BUILD)/reports/view_delta_$$corner.txt; \
	done
	if cmp -s $(TOP_VIEWS_BEFORE)/dbf_top.lef $(TOP_VIEWS)/dbf_top.lef; then echo "abstract unchanged"; \
	  else echo "abstract differs in $$(diff $(TOP_VIEWS_BEFORE)/dbf_top.lef $(TOP_VIEWS)/dbf_top.lef | grep -c '^[<>]') lines"; fi
