# -----------------------------------------------------------------------------
# sim.mk  Simulator command
# -----------------------------------------------------------------------------

SIM_EXE     ?= poppy
SIM_THREADS ?= 2
SIM_SEED    ?= 1
SIM_RUN     := tools/sim.sh

export SIM_EXE SIM_THREADS SIM_SEED
