TOP_BUILD = $(BUILD)/top
TOP_THREADS = 4
TOP_SDC = constraints/dbf_top.sdc
TOP_PACKAGES = rtl/dbf_pkg.sv rtl/dbf_tables_pkg.sv
TOP_RTL ?= $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES) rtl/dbf_tile.sv,$(wildcard rtl/*.sv))
TOP_COMMON = flow/common/kit.tcl flow/common/load.tcl flow/top/settings.tcl flow/top/setup.tcl
TOP_FLOORPLAN_TCL = $(addprefix flow/top/,floorplan.tcl pins.tcl pdn.tcl) flow/tile/scan_swap.tcl
TOP_PLACE_TCL = $(addprefix flow/top/,place.tcl report.tcl ir.tcl)

# the tile as the top sees it: its LEF and a timing view at each corner
TILE_ABSTRACT = $(TOP_BUILD)/tile
TILE_PLACED = $(BUILD)/tile/3_place.odb
TILE_PLANNED_WIDTH = 130.032
TILE_PLANNED_HEIGHT = 97.2
TOP_LAYOUT_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) TILE_LEF=$(TILE_ABSTRACT)/dbf_tile.lef \
  TILE_LIB_SS=$(TILE_ABSTRACT)/dbf_tile_ss.lib TILE_LIB_FF=$(TILE_ABSTRACT)/dbf_tile_ff.lib

$(TOP_BUILD)/%: SYNTH_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/%: PNR_THREADS = $(TOP_THREADS)

.PHONY: tile-abstract top-synth top-floorplan top-place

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

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TILE_ABSTRACT)/dbf_tile.lef $(TOP_SDC) $(TOP_COMMON) $(TOP_FLOORPLAN_TCL)
	$(TOP_LAYOUT_ENV) TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
	  $(call place_and_route,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

top-place: $(TOP_BUILD)/3_place.odb
	cat $(TOP_BUILD)/reports/3_place.summary.txt

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_PLACE_TCL)
	$(TOP_LAYOUT_ENV) $(call place_and_route,flow/top/place.tcl,$(TOP_BUILD)/logs/3_place.log)
