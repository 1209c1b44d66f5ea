# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4
BUILD ?= build
export THREADS BUILD

TOOL_VERSIONS = $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -1; done)

# SYNTHESIS
# $(call synth_run,TOP,OUT,SDC,BLACKBOXES,MACROS,RTL)
# abc inside the synthesis tool hangs on a long TMPDIR.
synth_run = TMPDIR=/tmp $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) threads=$(THREADS) \
	$(addprefix blackbox=,$(4)) $(addprefix macro=,$(5)) $(6)
SYNTH_SCRIPT := tools/synth.tcl

# ROUTER
# $(PNR_RUN) SCRIPT runs a Tcl script in batch. Layout scripts source the
# router's own commands from PNR_HOOKS, which the stages' stamps also hash.
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(wildcard $(PNR_HOOKS)/*.tcl)
export PNR_HOOKS

# SIMULATOR
# $(SIM_RUN) -f FILES.f --top TB --seed N compiles and runs at once.
SIM_RUN = $(SIM) sim

# EQUIVALENCE
# $(call equiv_run,TOP,NETLIST,STAGES,WORK,STITCHED,BUDGET_S,RTL)
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7)
EQUIV_SCRIPT := tools/equiv.sh

# ECO MAPPING
# $(call eco_map_run,PATCH,OUT,MASTER=COUNT ..) maps a patch onto spare masters.
eco_map_run = tools/eco_map.sh $(1) $(2) $(THREADS) $(3)
ECO_MAP_SCRIPT := tools/eco_map.sh tools/eco_map.tcl
