# The team's four tools, with their versions in tools/README.rst. Flow makefiles call the
# macros below and name no tool or option of their own.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 6
PNR_THREADS ?= 6
EQUIV_THREADS ?= 6
EQUIV_WALL_S ?= 1800

# $(call synthesize,LOG): tools/synth.tcl, with its settings in SYNTH_* variables of the recipe
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl > $(1) 2>&1

# a small patch module mapped onto the given views alone: COMMAND TOP SOURCE NETLIST LIBERTY...
patch_synthesis = bash $(abspath tools/synth_patch.sh)

# $(call place_and_route,SCRIPT,LOG): one layout script in batch; PNR_HOOKS names the procedures
# that the layout scripts take from this folder
place_and_route = PNR_HOOKS=$(abspath tools/pnr_hooks.tcl) $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1

# $(call equivalence_reference,LOG): the RTL as reference and the job file, from tools/synth.tcl
equivalence_reference = SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_EQUIV_WALL_S=$(EQUIV_WALL_S) $(GATESYN) tools/synth.tcl > $(1) 2>&1

# $(call equivalence_check,FOLDER,LOG): the checker refuses paths through links, so it runs in the real folder
equivalence_check = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > $(2) 2>&1

# simulation: compile and run at once, or build with Verilator's options
SIM = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate

# four-state testbench runs: the bench's file list, top and plusargs follow
FOUR_STATE_SIM = $(POPPY) sim
FOUR_STATE_OPTIONS = --seed $(VERIF_SEED) --threads $(VERIF_THREADS)
# $(call four_state_run,FILELIST,TOP,PLUSARGS,LOG)
four_state_run = $(FOUR_STATE_SIM) -f $(1) --top $(2) $(FOUR_STATE_OPTIONS) $(3) > $(4) 2>&1
