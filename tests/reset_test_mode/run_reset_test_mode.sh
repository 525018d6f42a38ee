#!/usr/bin/env bash
# =============================================================================
# run_reset_test_mode.sh  Receive reset bypass simulation of the module RTL
# =============================================================================
set -u

cd "$(dirname "$0")/../.."

level=d2d_module
out=""
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out)   out=$2 ;;
    --patch) patch_file=$2 ;;
    *) echo "run_reset_test_mode: unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

PYTHON=${PYTHON:-python3}
SIM_RUN=${SIM_RUN:-tools/sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "reset-test-mode: FAIL ($1)"
  exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -f "$cells" ] || fail "missing $cells"
sources=$("$PYTHON" scripts/design_sources.py "$level") || fail "no source list"
mkdir -p "$out"
rm -f "$out/sim.log"

# ---- Faulty copy ------------------------------------------------------------
patched=""
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  patched=$(sed -n 's|^+++ b/||p' "$patch_file" | head -1)
  [ -f "$patched" ] || fail "$patch_file names no file of the design"
  echo " $sources " | grep -q " $patched " || fail "$patched is not a source of $level"
  mkdir -p "$(dirname "$out/$patched")"
  # patch refuses to write through a symbolic link, and build/ may be one.
  patch --silent --output="$(realpath "$out")/$patched" "$patched" "$patch_file" \
    || fail "$patch_file does not apply"
  echo "reset-test-mode: $patched replaced by its copy with $patch_file"
fi

# ---- File list --------------------------------------------------------------
list=$out/reset_test_mode.f
{
  echo "-v $cells"
  for source in $sources; do
    if [ "$source" = "$patched" ]; then
      echo "$out/$source"
    else
      echo "$source"
    fi
  done
  echo "macros/fakeram7_128x64.v"
  echo "tests/reset_test_mode/reset_test_mode_tb.sv"
} > "$list"

# ---- Simulation -------------------------------------------------------------
"$SIM_RUN" "$list" reset_test_mode_tb "$out/sim.log"
status=$?
grep -E '^reset_test_mode_tb:|^ERROR|: error:|^simulation' "$out/sim.log"
summary=$(grep -E '^reset_test_mode_tb: [0-9]+ checks, [0-9]+ failed$' "$out/sim.log")
[ -n "$summary" ] || fail "the bench gave no summary, see $out/sim.log"
if [ $status -ne 0 ] || ! echo "$summary" | grep -qE ' [1-9][0-9]* checks, 0 failed$' \
   || grep -q '^reset_test_mode_tb: FAIL' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "reset-test-mode: PASS"
