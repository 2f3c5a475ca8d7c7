TILE_BUILD = $(BUILD)/tile
TILE_SDC = constraints/dbf_tile.sdc
TILE_SDC_func = $(TILE_SDC)
TILE_SDC_shift = constraints/dbf_tile_shift.sdc
TILE_PACKAGES = rtl/dbf_pkg.sv rtl/dbf_tables_pkg.sv
TILE_TOP_UNITS = dbf_top dbf_ahb_slave dbf_apply_control dbf_deskew_fifo dbf_egress dbf_frame_release \
  dbf_global_regs dbf_mirror dbf_pulse_timer dbf_station
TILE_RTL_EXCLUDE = $(TILE_PACKAGES) $(patsubst %,rtl/%.sv,$(TILE_TOP_UNITS))
TILE_RTL ?= $(TILE_PACKAGES) $(filter-out $(TILE_RTL_EXCLUDE),$(wildcard rtl/*.sv))
# synthesis and the equivalence reference read one copy of the RTL, taken when synthesis starts
TILE_SOURCES = $(addprefix $(TILE_BUILD)/rtl/,$(notdir $(TILE_RTL)))
TILE_CLOCKS = sample_clk fabric_clk
TILE_VTS = $(shell sed -n 's/^set tile_vts {\(.*\)}$$/\1/p' flow/tile/settings.tcl)
TILE_COMMON = flow/common/kit.tcl flow/common/load.tcl flow/tile/settings.tcl
TILE_FLOORPLAN_TCL = $(addprefix flow/tile/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
TILE_PLACE_TCL = $(addprefix flow/tile/,place.tcl scan_stitch.tcl report.tcl)
TILE_CTS_TCL = $(addprefix flow/tile/,cts.tcl report.tcl)
TILE_ROUTE_TCL = $(addprefix flow/tile/,route.tcl report.tcl)
TILE_ECO_TCL = $(addprefix flow/tile/,eco.tcl report.tcl) tools/pnr_hooks.tcl
TILE_LAYOUT_ENV = TILE_BUILD=$(TILE_BUILD) TILE_SDC=$(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-equiv tile-check tile-cts tile-route tile-eco tile-final tile-views

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

tile-place: $(TILE_BUILD)/3_place.odb
	$(TILE_LAYOUT_ENV) $(call place_and_route,flow/tile/checks.tcl,$(TILE_BUILD)/logs/3_place_checks.log) \
	  || { tail -n 20 $(TILE_BUILD)/reports/3_place.checks.txt; exit 1; }
	cat $(TILE_BUILD)/reports/3_place.summary.txt

$(TILE_BUILD)/1_synth.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/common/kit.tcl
	rm -rf $(TILE_BUILD)/synth_stages $(TILE_BUILD)/rtl
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/synth_stages $(TILE_BUILD)/rtl
	cp $(TILE_RTL) $(TILE_BUILD)/rtl/
	SYNTH_TOP=dbf_tile SYNTH_SOURCES="$(TILE_SOURCES)" SYNTH_VTS="$(TILE_VTS)" SYNTH_KIT=flow/common/kit.tcl \
	SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(TILE_BUILD)/synth_stages \
	SYNTH_REPORTS=$(TILE_BUILD)/reports SYNTH_NETLIST=$@ \
	  $(call synthesize,$(TILE_BUILD)/logs/1_synth.log)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_SDC) $(TILE_COMMON) $(TILE_FLOORPLAN_TCL)
	$(TILE_LAYOUT_ENV) $(call place_and_route,flow/tile/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan.log)

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC) $(TILE_COMMON) $(TILE_PLACE_TCL)
	$(TILE_LAYOUT_ENV) $(call place_and_route,flow/tile/place.tcl,$(TILE_BUILD)/logs/3_place.log)

tile-cts: $(TILE_BUILD)/4_cts.odb
	cat $(TILE_BUILD)/reports/4_cts.clock_tree.txt $(TILE_BUILD)/reports/4_cts.summary.txt

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(TILE_SDC) $(TILE_COMMON) $(TILE_CTS_TCL)
	$(TILE_LAYOUT_ENV) $(call place_and_route,flow/tile/cts.tcl,$(TILE_BUILD)/logs/4_cts.log)

tile-route: $(TILE_BUILD)/reports/6_final.func.summary.txt $(TILE_BUILD)/reports/6_final.shift.summary.txt
	cat $(TILE_BUILD)/reports/6_final.clock_tree.txt $^

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/4_cts.odb $(TILE_SDC) $(TILE_COMMON) $(TILE_ROUTE_TCL)
	$(TILE_LAYOUT_ENV) $(call place_and_route,flow/tile/route.tcl,$(TILE_BUILD)/logs/5_route.log)

# the ECO on the routed tile: whatever still misses on extracted parasitics, in both modes
tile-eco: $(TILE_BUILD)/6_final.odb

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_route.odb $(TILE_SDC_func) $(TILE_SDC_shift) $(TILE_COMMON) $(TILE_ECO_TCL)
	mkdir -p $(TILE_BUILD)/eco
	$(TILE_LAYOUT_ENV) TILE_ECO_MODE=func TILE_ECO_INPUT=$(TILE_BUILD)/5_route.odb TILE_ECO_OUTPUT=$(TILE_BUILD)/eco/func.odb \
	  $(call place_and_route,flow/tile/eco.tcl,$(TILE_BUILD)/logs/5_eco_func.log)
	$(TILE_LAYOUT_ENV) TILE_SDC=$(TILE_SDC_shift) TILE_ECO_MODE=shift TILE_ECO_INPUT=$(TILE_BUILD)/eco/func.odb \
	  TILE_ECO_OUTPUT=$@ $(call place_and_route,flow/tile/eco.tcl,$(TILE_BUILD)/logs/5_eco_shift.log)
	$(TILE_LAYOUT_ENV) TILE_ECO_MODE=func TILE_ECO_INPUT=$@ $(call place_and_route,flow/tile/eco.tcl,$(TILE_BUILD)/logs/5_eco_check.log)
	grep -h '^eco' $(TILE_BUILD)/logs/5_eco_func.log $(TILE_BUILD)/logs/5_eco_shift.log $(TILE_BUILD)/logs/5_eco_check.log

# timing of the routed tile with extracted parasitics, in each mode
$(TILE_BUILD)/reports/6_final.%.summary.txt: $(TILE_BUILD)/6_final.odb $(TILE_SDC_func) $(TILE_SDC_shift) \
  flow/tile/final_report.tcl flow/tile/report.tcl
	TILE_BUILD=$(TILE_BUILD) TILE_MODE=$* TILE_SDC=$(TILE_SDC_$*) \
	  $(call place_and_route,flow/tile/final_report.tcl,$(TILE_BUILD)/logs/6_final_$*.log)

# the tree report comes with the functional timing report, which a parallel make must know
$(TILE_BUILD)/reports/6_final.clock_tree.txt: | $(TILE_BUILD)/reports/6_final.func.summary.txt ;

# GDS: the routed DEF with the kit's cell layouts merged in. The kit ships no layout for its
# SRAM models, so their cells stay empty.
TILE_KIT_DIR = $(FLOW_HOME)/platforms/asap7
TILE_VT_TAGS = $(patsubst %VT,%,$(TILE_VTS))
TILE_GDS_LEFS = $(TILE_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(TILE_VT_TAGS),$(TILE_KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(TILE_KIT_DIR)/lef/fakeram_256x128.lef $(TILE_KIT_DIR)/lef/fakeregfile_64x64.lef
TILE_GDS_LIBRARIES = $(foreach tag,$(TILE_VT_TAGS),$(TILE_KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

tile-final: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb flow/tile/gds.py
	$(KLAYOUT_PYTHON) flow/tile/gds.py --def $(TILE_BUILD)/6_final.def --top dbf_tile --tech $(TILE_KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TILE_GDS_LEFS) --gds $(TILE_GDS_LIBRARIES) --allow-empty 'fake*' --out $@ > $(TILE_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 5 $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	cat $(TILE_BUILD)/logs/6_gds.log

# views for the top and for flat timing: abstract, netlist, parasitics and one Liberty view a
# corner, each written in its own session; the LEF comes last, so that a failed view leaves the
# target out of date
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_CORNERS = SS TT FF

tile-views: $(TILE_VIEWS)/dbf_tile.lef

# the timing views, netlist and parasitics come with the abstract, which is written last
$(TILE_VIEWS)/dbf_tile_%.lib: | $(TILE_VIEWS)/dbf_tile.lef ;
$(TILE_VIEWS)/dbf_tile.v $(TILE_VIEWS)/dbf_tile.spef: | $(TILE_VIEWS)/dbf_tile.lef ;

$(TILE_VIEWS)/dbf_tile.lef: $(TILE_BUILD)/reports/6_final.func.summary.txt $(TILE_SDC) flow/tile/views.tcl
	rm -rf $(TILE_VIEWS)
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_BUILD)/6_final.v $(TILE_VIEWS)/dbf_tile.v
	cp $(TILE_BUILD)/6_final.func.spef $(TILE_VIEWS)/dbf_tile.spef
	for corner in $(TILE_VIEW_CORNERS) ""; do \
	  TILE_BUILD=$(TILE_BUILD) TILE_SDC=$(TILE_SDC) TILE_VIEW_CORNER=$$corner \
	    $(call place_and_route,flow/tile/views.tcl,$(TILE_BUILD)/logs/7_views$$corner.log) || exit 1; \
	done
	ls $(TILE_VIEWS)

# equivalence of the placed netlist, scan flops included, against the RTL with scan_en held at 0
tile-equiv: $(TILE_BUILD)/3_place.odb
	rm -rf $(TILE_BUILD)/equiv
	mkdir -p $(TILE_BUILD)/equiv/in
	$(TILE_LAYOUT_ENV) TILE_EQUIV_NETLIST=$(TILE_BUILD)/equiv/in/netlist.v \
	  $(call place_and_route,flow/tile/equiv_netlist.tcl,$(TILE_BUILD)/logs/4_equiv_netlist.log)
	SYNTH_TOP=dbf_tile SYNTH_SOURCES="$(TILE_SOURCES)" SYNTH_VTS="$(TILE_VTS)" SYNTH_KIT=flow/common/kit.tcl \
	SYNTH_REFERENCE=$(TILE_BUILD)/equiv/in/reference.v SYNTH_REMOVED_PORTS=scan_out \
	SYNTH_JOB_TEMPLATE=tools/equiv_tile.yaml SYNTH_JOB=$(TILE_BUILD)/equiv/job.yaml SYNTH_CLOCKS="$(TILE_CLOCKS)" \
	  $(call equivalence_reference,$(TILE_BUILD)/logs/4_equiv_reference.log)
	cp -r $(TILE_BUILD)/synth_stages $(TILE_BUILD)/equiv/in/stages
	$(call equivalence_check,$(TILE_BUILD)/equiv,$(abspath $(TILE_BUILD))/logs/4_equiv.log) \
	  || { tail -n 20 $(TILE_BUILD)/logs/4_equiv.log; exit 1; }
	tail -n 3 $(TILE_BUILD)/logs/4_equiv.log

tile-check: $(TILE_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/3_place.def --settings flow/tile/settings.tcl
