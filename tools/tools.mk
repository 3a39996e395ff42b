# =============================================================================
# tools.mk    Tool commands and options of the bis flow
# =============================================================================

THREADS       ?= 8
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
PYTHON_EXE    ?= /opt/eda/bin/python3

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_RUN      = $(SYNTH) tools/synth.tcl
# Constraint lines that matched nothing or could not run.
SYNTH_SDC_MISS = SDC-002

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_splash -threads $(THREADS)
# Steps of the flow that need the router's own commands.
export FLOW_HOOKS := tools/hooks
# OpenSTA's words for an object that a constraint names and the design lacks.
PNR_SDC_MISS   = STA-[0-9]+\] .*(not found|does nothing)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIVALENCE_RUN = THREADS=$(THREADS) WALL=900 tools/equivalence.sh

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM           := poppy

# Four-state runs from X, on at most 4 threads. Netlists run with the kit's
# cell models and without their specify blocks.
SIM_RTL        = $(SIM) sim --threads 4 --seed 1
SIM_NETLIST    = $(SIM) sim --threads 4 --seed 1 -nospecify
