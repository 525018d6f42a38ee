#!/usr/bin/env bash
# =============================================================================
# sim.sh  Four-state simulation of a file list
# =============================================================================
# sim.sh [--gates] LIST TOP LOG [PLUSARG ...]
set -u

SIM_EXE=${SIM_EXE:-poppy}
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
limit=${SIM_TIMEOUT:-1800}

# The kit's cell models hold zero-delay paths and timing checks only, so a
# netlist runs without its specify blocks.
options=()
if [ "${1:-}" = "--gates" ]; then
  options+=(-nospecify)
  shift
fi
list=$1
top=$2
log=$3
shift 3

timeout "$limit" "$SIM_EXE" sim -f "$list" --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "${options[@]}" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation: time-out after $limit s" >> "$log"
fi
exit $status
