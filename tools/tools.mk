# Tool commands for the top Makefile and flow/layout.mk

# thread counts
SYNTH_THREADS := 4
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAVOURS := LVT,RVT,SLVT
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
# $(call synthesize,OUT_DIR,SDC,SOURCES)
# The run record makes the exit code fail on an SDC command that fails, not only on an error.
synthesize = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(SYNTH_THREADS) $(2) $(SYNTH_FLAVOURS) $(3)

# place and route
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
# $(call place_and_route,SCRIPT)
place_and_route = $(PNR) -threads $(PNR_THREADS) -no_splash -no_init -exit $(1)

# simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS)

# equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
# $(call prove_equal,JOB); the job file takes no options beside it, so it holds
# threads: $(EQUIV_THREADS) and its budget_wall_s itself
prove_equal = $(EQUIV) --config $(1)

# layout hooks
# laypnr's own options and steps, which the layout scripts call by name so that they keep to
# OpenROAD's commands
LAYOUT_HOOKS := tools/layout_hooks.tcl
ECO_HOOKS := tools/eco_hooks.tcl
FIX_HOOKS := tools/fix_hooks.tcl
