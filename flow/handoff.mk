# hand-off constraints of both levels
TILE_HANDOFF = $(TILE_BUILD)/handoff
TOP_HANDOFF = $(TOP_BUILD)/handoff
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
HANDOFF_TOP_SDC_func = $(TOP_SDC)
HANDOFF_TOP_SDC_shift = $(TOP_SHIFT_SDC)
HANDOFF_TOP_VTS = $(shell sed -n 's/^set top_vts {\(.*\)}$$/\1/p' flow/top/settings.tcl)

.PHONY: tile-handoff-sdc top-handoff-sdc handoff-sdc handoff-sdc-check

tile-handoff-sdc: $(patsubst %,$(TILE_HANDOFF)/dbf_tile_%.sdc,$(HANDOFF_MODES))
top-handoff-sdc: $(patsubst %,$(TOP_HANDOFF)/dbf_top_%.sdc,$(HANDOFF_MODES))
handoff-sdc: tile-handoff-sdc top-handoff-sdc

$(TILE_HANDOFF)/dbf_tile_%.sdc: $(TILE_BUILD)/6_final.odb $(TILE_SDC_func) $(TILE_SDC_shift) $(TILE_COMMON) \
  flow/tile/handoff_sdc.tcl
	mkdir -p $(TILE_HANDOFF) $(TILE_BUILD)/logs
	TILE_BUILD=$(TILE_BUILD) TILE_SDC=$(TILE_SDC_$*) TILE_HANDOFF_SDC=$@ \
	  $(call place_and_route,flow/tile/handoff_sdc.tcl,$(TILE_BUILD)/logs/8_handoff_sdc_$*.log)

$(TOP_HANDOFF)/dbf_top_%.sdc: $(TOP_BUILD)/6_final.odb $(TILE_LEF) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) \
  flow/top/handoff_sdc.tcl
	mkdir -p $(TOP_HANDOFF) $(TOP_BUILD)/logs
	$(TOP_LAYOUT_ENV) TOP_SDC=$(HANDOFF_TOP_SDC_$*) TOP_HANDOFF_SDC=$@ \
	  $(call place_and_route,flow/top/handoff_sdc.tcl,$(TOP_BUILD)/logs/8_handoff_sdc_$*.log)

# Each level and mode is timed three times: the final session with the source SDC, and the
# written SDC on the hand-off netlist and parasitics in a clean place-and-route session and in
# OpenSTA, one corner a session. Only the clean session can fail the target, because OpenSTA
# reads reference pins and clock gates differently. Every table is printed before it fails.
handoff_sdc_check = python3 scripts/check_handoff_sdc.py --threads $(HANDOFF_THREADS) \
  --layout-command '$(call place_and_route,{script},{log})'

handoff-sdc-check: PNR_THREADS = $(HANDOFF_THREADS)
handoff-sdc-check: handoff-sdc
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  case $$mode in func) source_sdc=$(TILE_SDC_func);; *) source_sdc=$(TILE_SDC_shift);; esac; \
	  $(handoff_sdc_check) --level tile --mode $$mode --database $(TILE_BUILD)/6_final.odb \
	    --source-sdc $$source_sdc --handoff-sdc $(TILE_HANDOFF)/dbf_tile_$$mode.sdc \
	    --netlist $(TILE_BUILD)/6_final.v --spef $(TILE_BUILD)/6_final.func.spef --vts "$(TILE_VTS)" \
	    --work $(TILE_HANDOFF)/check_$$mode > $(TILE_HANDOFF)/check_$$mode.txt 2>&1 || status=1; \
	  cat $(TILE_HANDOFF)/check_$$mode.txt; \
	  case $$mode in func) source_sdc=$(HANDOFF_TOP_SDC_func);; *) source_sdc=$(HANDOFF_TOP_SDC_shift);; esac; \
	  $(handoff_sdc_check) --level top --mode $$mode --database $(TOP_BUILD)/6_final.odb \
	    --source-sdc $$source_sdc --handoff-sdc $(TOP_HANDOFF)/dbf_top_$$mode.sdc \
	    --netlist $(TOP_BUILD)/6_final.v --spef $(TOP_BUILD)/6_final.spef --tile-views $(TILE_ROUTED_VIEWS) \
	    --vts "$(HANDOFF_TOP_VTS)" --work $(TOP_HANDOFF)/check_$$mode > $(TOP_HANDOFF)/check_$$mode.txt 2>&1 || status=1; \
	  cat $(TOP_HANDOFF)/check_$$mode.txt; \
	done; \
	exit $$status
