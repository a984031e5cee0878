# ============================================================================
# tools.mk
# Tools of the flow and their options
# ============================================================================

THREADS     := 6

# Synthesis: tools/synth.tcl OUT_DIR SDC SOURCES..
SYNTH       := gatesyn
SYNTH_RUN    = $(SYNTH) tools/synth.tcl

# Place and route: runs one layout script and exits. The layout stages source
# the hooks for the tool's own options.
PNR         := laypnr
PNR_RUN      = $(PNR) -exit -no_splash -threads $(THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIM         := poppy

# Equivalence: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR SOURCES..
EQUIV       := eqcheck
EQUIV_RUN    = tools/equiv.sh
