# ==============================================================================
# tools.mk
# Tool commands of the flow
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis, place and route
# ------------------------------------------------------------------------------

# SYNTH FILE_LIST SDC OUT_DIR
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# PNR SCRIPT, run from the project root
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Router commands that the layout scripts reach through hooks
export PNR_HOOKS := tools/pnr_hooks.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

# SIM -f FILE_LIST --top TOP [plusargs]
SIM = poppy sim

# EQUIV JOB_FILE
EQUIV = eqcheck --config

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
