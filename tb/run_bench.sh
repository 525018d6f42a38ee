#!/usr/bin/env bash
# =============================================================================
# run_bench.sh  Build the top-level testbench and run every run
# =============================================================================
set -u

cd "$(dirname "$0")/.."

build=build/bench
cells="${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
runs=(
  "+test=workload"
  "+test=retry"
  "+test=window"
  "+test=stall"
  "+test=silent"
  "+test=handshake"
  "+test=skew"
  "+test=config"
  "+test=reset_core"
  "+test=reset_rx"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ---- Build ------------------------------------------------------------------
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
      --timescale 1ns/1ps --top-module pibgorn_d2d_tb \
      -Mdir "$build/obj" -o pibgorn_d2d_tb \
      -v "$cells" -f tb/bench.f > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ---- Runs -------------------------------------------------------------------
passed=0
failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/pibgorn_d2d_tb" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$last" == "BENCH PASS" ]] && \
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-28s %6.2f s  %s\n' "$result" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
