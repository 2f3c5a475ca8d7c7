# Ironbridge-DBF build; every result rebuilds from the committed files.

BUILD ?= build
THREADS ?= 8
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci ci-steps ci-model ci-signoff-tile ci-signoff-top ci-tile-flow ci-early-tile ci-early-top
all: tile-place top-place

include tools/tools.mk
include flow/tile.mk
include flow/top.mk
include tb/sim.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco.mk

# continuous integration: each step below runs alone and the summary counts them
CI_STEPS = ci-model ci-signoff-tile ci-signoff-top ci-tile-flow ci-early-tile ci-early-top

ci:
	bash scripts/ci_checks.sh

ci-steps:
	@echo $(CI_STEPS)

ci-model:
	python3 -m pytest -q model/test_model.py

ci-signoff-tile:
	signoff run signoff/dbf_tile.toml --only $(SIGNOFF_CHECKS) -j 4 --out $(BUILD)/ci/signoff_tile

ci-signoff-top:
	signoff run signoff/dbf_top.toml --only $(SIGNOFF_CHECKS) -j 4 --out $(BUILD)/ci/signoff_top

ci-tile-flow: tile-place tile-check tile-equiv

ci-early-tile: tile-place
	signoff run signoff/dbf_tile.toml --early $(BUILD)/tile/3_place.def -j 4 --out $(BUILD)/ci/early_tile

ci-early-top: top-synth
	signoff run signoff/dbf_top.toml --early $(BUILD)/top/1_synth.v -j 4 --out $(BUILD)/ci/early_top

# layout pictures for the documents
.PHONY: pictures
pictures: $(BUILD)/tile/3_place.def $(BUILD)/tile/6_final.odb $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/tile/3_place.def LAYOUT_PNG=doc/images/dbf_tile_placed.png \
	  LAYOUT_LEFS= LAYOUT_RESOLUTION=0.25 openroad -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/tile/6_final.def LAYOUT_PNG=doc/images/dbf_tile_routed.png \
	  LAYOUT_LEFS= LAYOUT_RESOLUTION=0.25 openroad -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/6_final.def LAYOUT_PNG=doc/images/dbf_top_routed.png \
	  LAYOUT_LEFS=$(TILE_LEF) LAYOUT_RESOLUTION=1.0 openroad -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/6_final.def LAYOUT_PNG=doc/images/dbf_top_spares.png \
	  LAYOUT_LEFS=$(TILE_LEF) LAYOUT_RESOLUTION=0.25 LAYOUT_HIGHLIGHT="spare_* tie_spare_*" \
	  openroad -gui -exit scripts/layout_picture.tcl

# the committed excerpt of flat timing, from the reports of the last flat run; FLAT_RUN names it
FLAT_RUN ?= top-23
.PHONY: flat-excerpt
flat-excerpt: top-flat
	python3 scripts/flat_excerpt.py --reports $(TOP_BUILD)/reports --run $(FLAT_RUN) --out runs/flat/worst_paths.txt

# hand-off views of both levels, copied into one folder
HANDOFF = $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_TOP_STEPS ?= top-final top-views handoff-sdc-check top-flat

.PHONY: handoff signoff
# The constraints handed off are those written from the routed databases, with plain numbers,
# once the clean-session check has shown that they give the flow's slacks.
handoff: tile-final tile-views $(HANDOFF_TOP_STEPS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/dbf_tile $(HANDOFF)/dbf_top $(HANDOFF)/flat
	cp $(BUILD)/tile/6_final.gds $(HANDOFF)/dbf_tile/dbf_tile.gds
	cp $(BUILD)/tile/views/dbf_tile.lef $(BUILD)/tile/views/dbf_tile_*.lib $(HANDOFF)/dbf_tile/
	cp $(BUILD)/tile/views/dbf_tile.v $(BUILD)/tile/views/dbf_tile.spef $(HANDOFF)/dbf_tile/
	cp $(TILE_HANDOFF)/dbf_tile_func.sdc $(TILE_HANDOFF)/dbf_tile_shift.sdc $(HANDOFF)/dbf_tile/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/dbf_top/dbf_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/dbf_top/dbf_top.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/dbf_top/dbf_top.spef
	cp $(HANDOFF_TOP)/views/dbf_top.lef $(HANDOFF_TOP)/views/dbf_top_*.lib $(HANDOFF)/dbf_top/
	cp $(HANDOFF_TOP)/handoff/dbf_top_func.sdc $(HANDOFF_TOP)/handoff/dbf_top_shift.sdc $(HANDOFF)/dbf_top/
	cp $(HANDOFF_TOP)/reports/flat_*.summary.txt $(HANDOFF_TOP)/reports/flat_paths_*.txt $(HANDOFF)/flat/
	cp $(HANDOFF_TOP)/reports/flat_ports_*.csv runs/flat/rebudget.csv runs/flat/ports_*_before.csv $(HANDOFF)/flat/
	ls -l $(HANDOFF)/dbf_tile $(HANDOFF)/dbf_top $(HANDOFF)/flat

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
SIGNOFF_TOP_CONFIG ?= signoff/dbf_top.toml
SIGNOFF_PROJECT_CHECKS ?= tile-scan-shift top-scan-shift targets-check scan-exception-check sim-verilator
SIGNOFF_EXTRA_STEPS ?=
signoff: handoff top-frozen-start top-pin-plan $(SIGNOFF_EXTRA_STEPS)
	SIGNOFF_TOP_CONFIG=$(SIGNOFF_TOP_CONFIG) SIGNOFF_PROJECT_CHECKS="$(SIGNOFF_PROJECT_CHECKS)" \
	  bash scripts/signoff_all.sh
