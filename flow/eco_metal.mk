# A metal-only ECO on the routed top: the patch module (ECO_METAL_PATCH, its ports bound to the
# routed netlist by ECO_METAL_BIND) is mapped onto the spare cells, and only the changed nets are
# routed, no higher than ECO_METAL_TOP_LAYER, with every other wire held as it is. The base is
# the top in $(TOP_BUILD), which make rebuilds from rtl/ and the top's flow.

ECO_METAL_PATCH ?=
ECO_METAL_MODULE ?=
ECO_METAL_BIND ?=
ECO_METAL_TOP_LAYER ?= M4
ECO_METAL_BUILD = $(ECO_BUILD)/metal
ECO_METAL_WORK = $(ECO_METAL_BUILD)/work
ECO_SPARE_LIBERTY = $(foreach group,INVBUF AO OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.lib.gz)) \
  $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.lib)
ECO_METAL_ENV = TILE_LEF=$(TILE_LEF) ECO_TOP_LAYER=$(ECO_METAL_TOP_LAYER) ECO_SCRATCH_DEF=$(ECO_METAL_WORK)/scratch.def

.PHONY: eco-metal-map eco-metal-route eco-metal-final eco-metal-compare eco-metal-masks

# The patch in spare cells, each the nearest free one of its kind; the connections, and a
# scratch layout in which every unchanged net is special; and the changed nets routed in it. A
# spare whose pin the held wires shut in (no access point) is left out, and the three steps run
# again, up to ECO_METAL_TRIALS times.
ECO_METAL_TRIALS ?= 5
ECO_METAL_AVOID = $(ECO_METAL_BUILD)/avoid.txt

eco-metal-map: $(ECO_METAL_WORK)/routed.def
	cat $(ECO_METAL_BUILD)/record.txt

$(ECO_METAL_WORK)/routed.def: $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def $(ECO_METAL_PATCH) $(ECO_METAL_BIND) \
    flow/top/eco_spares.py flow/top/eco_patch.py $(TILE_ROUTED_VIEWS)/dbf_tile_TT.lib tools/synth_patch.sh \
    flow/top/eco_metal_edit.tcl flow/top/eco_metal_connect.tcl flow/top/eco_metal_route.tcl $(TILE_LEF)
	rm -rf $(ECO_METAL_BUILD)/map $(ECO_METAL_WORK)
	mkdir -p $(ECO_METAL_BUILD)/map $(ECO_METAL_WORK)
	: > $(ECO_METAL_AVOID)
	for trial in $$(seq $(ECO_METAL_TRIALS)); do \
	  python3 flow/top/eco_spares.py --base-netlist $(TOP_BUILD)/6_final.v --base-def $(TOP_BUILD)/6_final.def \
	    --liberty $(ECO_LIBERTY) --spare-liberty $(ECO_SPARE_LIBERTY) --patch $(ECO_METAL_PATCH) \
	    --top $(ECO_METAL_MODULE) --bind $(ECO_METAL_BIND) --spares 'spare_*' --prefix $(ECO_PREFIX) \
	    --synthesize "$(patch_synthesis)" --avoid $(ECO_METAL_AVOID) --work $(ECO_METAL_BUILD)/map \
	    --edits $(ECO_METAL_BUILD)/edits.txt --record $(ECO_METAL_BUILD)/record.txt || exit 1; \
	  $(ECO_METAL_ENV) ECO_BASE_DEF=$(TOP_BUILD)/6_final.def ECO_EDITS=$(ECO_METAL_BUILD)/edits.txt \
	  ECO_PATCHED_DEF=$(ECO_METAL_WORK)/patched.def ECO_NETS=$(ECO_METAL_WORK)/nets.txt \
	    $(call place_and_route,flow/top/eco_metal_edit.tcl,$(ECO_METAL_WORK)/edit.log) || exit 1; \
	  grep '^eco metal edit' $(ECO_METAL_WORK)/edit.log; \
	  if $(ECO_METAL_ENV) ECO_ROUTE_DRC=$(ECO_METAL_WORK)/route.drc ECO_ROUTED_DEF=$@.part \
	    $(call place_and_route,flow/top/eco_metal_route.tcl,$(ECO_METAL_WORK)/route.log); then \
	    mv $@.part $@; exit 0; fi; \
	  shut=$$(grep -o 'No access point for spare_[A-Za-z0-9_]*' $(ECO_METAL_WORK)/route.log | awk '{ print $$5 }'); \
	  test -n "$$shut" || { grep ERROR $(ECO_METAL_WORK)/route.log; exit 1; }; \
	  echo "trial $$trial: shut in: $$shut"; echo "$$shut" >> $(ECO_METAL_AVOID); \
	done; exit 1

# the connections and the routed nets' wires made in the base's own database
$(ECO_METAL_BUILD)/5_eco.odb: $(ECO_METAL_WORK)/routed.def $(TOP_BUILD)/6_final.odb flow/top/eco_metal_apply.tcl \
    flow/top/eco_metal_connect.tcl
	$(ECO_METAL_ENV) ECO_BASE_DB=$(TOP_BUILD)/6_final.odb ECO_BASE_DEF=$(TOP_BUILD)/6_final.def \
	ECO_EDITS=$(ECO_METAL_BUILD)/edits.txt ECO_NETS=$(ECO_METAL_WORK)/nets.txt ECO_ROUTED_DEF=$< ECO_OUTPUT=$@ \
	  $(call place_and_route,flow/top/eco_metal_apply.tcl,$(ECO_METAL_WORK)/apply.log)
	grep '^eco metal apply' $(ECO_METAL_WORK)/apply.log

eco-metal-route: $(ECO_METAL_BUILD)/5_eco.odb

$(ECO_METAL_BUILD)/%: SYNTH_THREADS = $(TOP_THREADS)
$(ECO_METAL_BUILD)/%: PNR_THREADS = $(TOP_THREADS)

# extracted timing in both modes, as for the base
$(ECO_METAL_BUILD)/6_final.odb: $(ECO_METAL_BUILD)/5_eco.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_FINAL_TCL)
	mkdir -p $(ECO_METAL_BUILD)/logs
	$(TOP_LAYOUT_ENV) TOP_BUILD=$(ECO_METAL_BUILD) TOP_MODE=func \
	  $(call place_and_route,flow/top/final.tcl,$(ECO_METAL_BUILD)/logs/6_final_func.log)
	$(TOP_LAYOUT_ENV) TOP_BUILD=$(ECO_METAL_BUILD) TOP_MODE=shift TOP_SDC=$(TOP_SHIFT_SDC) \
	  $(call place_and_route,flow/top/final.tcl,$(ECO_METAL_BUILD)/logs/6_final_shift.log)

$(ECO_METAL_BUILD)/6_final.v $(ECO_METAL_BUILD)/6_final.def $(ECO_METAL_BUILD)/6_final.spef: \
  | $(ECO_METAL_BUILD)/6_final.odb ;

$(ECO_METAL_BUILD)/6_final.gds: $(ECO_METAL_BUILD)/6_final.odb $(TILE_GDS) flow/top/gds.py
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $(ECO_METAL_BUILD)/6_final.def --top dbf_top \
	  --tech $(TOP_KIT_DIR)/KLayout/asap7.lyt --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LIBRARIES) --allow-empty 'fake*' \
	  --out $@ > $(ECO_METAL_BUILD)/logs/6_gds.log 2>&1 || { tail -n 5 $(ECO_METAL_BUILD)/logs/6_gds.log; exit 1; }
	cat $(ECO_METAL_BUILD)/logs/6_gds.log

eco-metal-final: $(ECO_METAL_BUILD)/6_final.gds
	cat $(ECO_METAL_BUILD)/reports/6_final.func.summary.txt $(ECO_METAL_BUILD)/reports/6_final.shift.summary.txt

# the final stage's slew, load and fanout limits in both modes, which the change must not break;
# $(call eco_limits,REPORTS) fails on a missing report or a violation
eco_limits = for mode in func shift; do \
    test -f $(1)/6_final.$$mode.limits.txt || { echo "no $$mode limits report"; exit 1; }; \
  done; \
  ! grep -H VIOLATED $(1)/6_final.func.limits.txt $(1)/6_final.shift.limits.txt

.PHONY: eco-metal-limits
eco-metal-limits: $(ECO_METAL_BUILD)/6_final.odb
	$(call eco_limits,$(ECO_METAL_BUILD)/reports)
	echo "limits: no violation in either mode"

# every register, clock-gate, macro and port input of the ECO'd netlist against the patched RTL's
# synthesis, the new registers matched through the record
eco-metal-compare: $(ECO_METAL_BUILD)/compare.txt

$(ECO_METAL_BUILD)/compare.txt: $(ECO_METAL_BUILD)/6_final.odb $(ECO_TOP)/1_synth.v flow/top/eco_compare.py
	python3 flow/top/eco_compare.py --layout $(ECO_METAL_BUILD)/6_final.v --new $(ECO_TOP)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --ignore 'port/scan_out*' --report $@.part \
	  --register $$(awk '$$1 == "register" { print $$2 "=" $$3 }' $(ECO_METAL_BUILD)/record.txt)
	mv $@.part $@

# the masks that changed, layer by layer, against the base's GDS
ECO_METAL_LAYERS ?= M1 V1 M2 V2 M3 V3 M4
eco-metal-masks: $(ECO_METAL_BUILD)/masks.txt

$(ECO_METAL_BUILD)/masks.txt: $(ECO_METAL_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds scripts/gds_layer_diff.py
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --old $(TOP_BUILD)/6_final.gds --new $< --top dbf_top \
	  --layer-names $(TOP_KIT_DIR)/KLayout/asap7.lyp --allow $(ECO_METAL_LAYERS) > $@.part
	mv $@.part $@
	tail -n 4 $@

# the ECO record: the spares used, the taps, the spares left, the nets routed and the masks
.PHONY: eco-metal-record
eco-metal-record: $(ECO_METAL_BUILD)/eco_record.txt
	cat $<

$(ECO_METAL_BUILD)/eco_record.txt: $(ECO_METAL_BUILD)/masks.txt $(ECO_METAL_BUILD)/compare.txt
	{ echo "# written by make eco-metal-record from the metal-only ECO's build folder"; \
	  cat $(ECO_METAL_BUILD)/record.txt; \
	  awk '$$1 == "whole" { whole++ } $$1 == "branch" { print "branch " $$2 " to " $$4 } \
	    $$1 == "trim" { print "cut " $$2 " in the pin that it lost, its wires above kept" } \
	    END { print "nets routed whole " whole }' $(ECO_METAL_WORK)/nets.txt; \
	  sed 's/^/shut in by held wires, left out: /' $(ECO_METAL_AVOID); \
	  grep -E '^(layers that differ|placements of cells)' $(ECO_METAL_BUILD)/masks.txt; \
	  head -n 1 $(ECO_METAL_BUILD)/compare.txt; } > $@

# the checks made to fail: the ECO'd netlist against the base's RTL, the masks with the top
# layer of the change left out of the allowed ones, and the limits with the slew that the patch
# gave before it had buffers
ECO_METAL_NEGATIVE = $(CHECKS_BUILD)/eco_metal_negative
.PHONY: eco-metal-negative
eco-metal-negative: $(ECO_METAL_BUILD)/compare.txt $(ECO_METAL_BUILD)/masks.txt $(ECO_METAL_BUILD)/6_final.odb
	rm -rf $(ECO_METAL_NEGATIVE) && mkdir -p $(ECO_METAL_NEGATIVE)
	! python3 flow/top/eco_compare.py --layout $(ECO_METAL_BUILD)/6_final.v --new $(TOP_BUILD)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --ignore 'port/scan_out*' --report $(ECO_METAL_NEGATIVE)/compare.txt \
	  --register $$(awk '$$1 == "register" { print $$2 "=" $$3 }' $(ECO_METAL_BUILD)/record.txt)
	cat $(ECO_METAL_NEGATIVE)/compare.txt
	grep -q '^differs ' $(ECO_METAL_NEGATIVE)/compare.txt
	! $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --old $(TOP_BUILD)/6_final.gds --new $(ECO_METAL_BUILD)/6_final.gds \
	  --top dbf_top --layer-names $(TOP_KIT_DIR)/KLayout/asap7.lyp \
	  --allow $(filter-out $(lastword $(ECO_METAL_LAYERS)),$(ECO_METAL_LAYERS)) > $(ECO_METAL_NEGATIVE)/masks.txt
	grep 'differences outside the allowed layers: $(lastword $(ECO_METAL_LAYERS))' $(ECO_METAL_NEGATIVE)/masks.txt
	mkdir -p $(ECO_METAL_NEGATIVE)/reports
	cp $(ECO_METAL_BUILD)/reports/6_final.func.limits.txt $(ECO_METAL_BUILD)/reports/6_final.shift.limits.txt \
	  $(ECO_METAL_NEGATIVE)/reports/
	echo 'spare_station2_aoi21x1_0/A1           320.00  390.55  -70.55 (VIOLATED)' \
	  >> $(ECO_METAL_NEGATIVE)/reports/6_final.func.limits.txt
	! ( $(call eco_limits,$(ECO_METAL_NEGATIVE)/reports) )
