# Checks of the hardened levels that sign-off leaves to the project: a scan shift through
# every chain, and the layout targets that sign-off does not measure.

CHECKS_BUILD = $(BUILD)/checks
CHECKS_THREADS = 3
SCAN_MODELS = rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
SCAN_TILE_CHAINS ?= $(TILE_BUILD)/reports/3_place.scan_chains.txt
SCAN_TILE_FOLDER ?= $(CHECKS_BUILD)/tile_scan
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/reports/3_place.scan_chains.txt
SCAN_TOP_FOLDER ?= $(CHECKS_BUILD)/top_scan

.PHONY: tile-scan-shift top-scan-shift targets-check scan-exception-check checks-negative

# $(call scan_shift,FOLDER,ARGUMENTS): trace the chains, then shift through them in the
# four-state simulator. A fault of the trace fails the target only after the simulation has
# run, so that both show it.
scan_shift = rm -rf $(1) && mkdir -p $(1); \
  python3 scripts/scan_shift/scan_bench.py $(2) --models $(SCAN_MODELS) --out $(1); \
  trace=$$?; test $$trace -le 2 || exit 1; \
  $(call four_state_run,$(1)/files.f,scan_shift_tb,+seed=$(VERIF_SEED),$(1)/simulation.log); \
  simulation=$$?; grep -E '^(chain [0-9]+:|[0-9]+ passed|SCAN SHIFT)' $(1)/simulation.log; \
  test $$trace -eq 0 && test $$simulation -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/simulation.log

tile-scan-shift: VERIF_THREADS = $(CHECKS_THREADS)
tile-scan-shift:
	$(call scan_shift,$(SCAN_TILE_FOLDER),--top dbf_tile --netlist $(SCAN_TILE_NETLIST) --report $(SCAN_TILE_CHAINS))

top-scan-shift: VERIF_THREADS = $(CHECKS_THREADS)
top-scan-shift:
	$(call scan_shift,$(SCAN_TOP_FOLDER),--top dbf_top --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_CHAINS) \
	  --block dbf_tile $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS))

# the final DEF of each level, or its placed DEF with a note while the level is not routed
TARGETS_ARGUMENTS = --tile-def $(TILE_BUILD)/6_final.def --tile-placed-def $(TILE_BUILD)/3_place.def \
  --top-def $(TOP_BUILD)/6_final.def --top-placed-def $(TOP_BUILD)/3_place.def --tile-lef $(TILE_LEF)

targets-check:
	python3 scripts/check_targets.py $(TARGETS_ARGUMENTS)

# the structural proof behind the top's functional false paths through the tiles' scan pins
SCAN_EXCEPTION_ARGUMENTS = --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST)

scan-exception-check:
	python3 scripts/check_scan_exception.py $(SCAN_EXCEPTION_ARGUMENTS)

# each check on inputs made to fail it; the target passes when every one of them fails
NEGATIVE = $(CHECKS_BUILD)/negative
NEGATIVE_TARGET_ITEMS = 'tile: utilization' 'tile: SLVT' 'tile: [0-9]+ signal pins' 'tile: signal wires' 'top: SLVT' \
  'top: .* in MX below' 'top: channels between 0' 'top: [0-9]+ signal pins of each tile' 'top: signal wires' 'top: supply wires'

checks-negative: VERIF_THREADS = $(CHECKS_THREADS)
checks-negative:
	rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)
	python3 tests/cases/scan_cut.py $(SCAN_TILE_NETLIST) $(NEGATIVE)/dbf_tile_cut.v --report $(SCAN_TILE_CHAINS) --chain 1
	! ( $(call scan_shift,$(NEGATIVE)/tile_scan,--top dbf_tile --netlist $(NEGATIVE)/dbf_tile_cut.v --report $(SCAN_TILE_CHAINS)) )
	python3 tests/cases/scan_report_reorder.py $(SCAN_TOP_CHAINS) $(NEGATIVE)/top_scan_chains.txt
	! ( $(call scan_shift,$(NEGATIVE)/top_scan,--top dbf_top --netlist $(SCAN_TOP_NETLIST) \
	  --report $(NEGATIVE)/top_scan_chains.txt --block dbf_tile $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS)) ) \
	  > $(NEGATIVE)/top_scan.log
	grep '^chain 16: .*FAIL' $(NEGATIVE)/top_scan.log
	python3 tests/cases/targets_bad_def.py --tile-def $(TILE_BUILD)/6_final.def \
	  --top-def $(firstword $(wildcard $(TOP_BUILD)/6_final.def) $(TOP_BUILD)/3_place.def) --out $(NEGATIVE)
	! python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --tile-def $(NEGATIVE)/bad_tile.def \
	  --top-def $(NEGATIVE)/bad_top.def > $(NEGATIVE)/targets.log
	cat $(NEGATIVE)/targets.log
	for item in $(NEGATIVE_TARGET_ITEMS); do \
	  grep -Eq "^FAIL $$item" $(NEGATIVE)/targets.log || { echo "not failed: $$item"; exit 1; }; \
	done
	python3 tests/cases/floorplan_open_chain.py $(TILE_BUILD)/3_place.def $(NEGATIVE)/open_chain.def
	! python3 scripts/check_floorplan.py --def $(NEGATIVE)/open_chain.def --settings flow/tile/settings.tcl > $(NEGATIVE)/floorplan.log
	grep '^FAIL scan chains' $(NEGATIVE)/floorplan.log
	python3 tests/cases/scan_exception_bad.py --top $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) --out $(NEGATIVE)
	! python3 scripts/check_scan_exception.py --tile $(SCAN_TILE_NETLIST) --top $(NEGATIVE)/bad_top.v > $(NEGATIVE)/scan_exception_top.log
	grep "^FAIL top: a tile's scan output reaches" $(NEGATIVE)/scan_exception_top.log
	! python3 scripts/check_scan_exception.py --tile $(NEGATIVE)/bad_tile.v --top $(SCAN_TOP_NETLIST) > $(NEGATIVE)/scan_exception_tile.log
	grep "^FAIL tile: SE of the" $(NEGATIVE)/scan_exception_tile.log
