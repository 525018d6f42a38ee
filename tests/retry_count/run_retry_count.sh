#!/usr/bin/env bash
# =============================================================================
# run_retry_count.sh  Retry count of a new activation
# =============================================================================
set -u

cd "$(dirname "$0")/../.."

out=""
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out)   out=$2 ;;
    --patch) patch_file=$2 ;;
    *) echo "run_retry_count: unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

PYTHON=${PYTHON:-python3}
SIM_RUN=${SIM_RUN:-tools/sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "retry-count: FAIL ($1)"
  exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -f "$cells" ] || fail "missing $cells"
sources=$("$PYTHON" scripts/design_sources.py pibgorn_d2d) || fail "no source list"
mkdir -p "$out"
rm -f "$out/sim.log"

# ---- Faulty copy ------------------------------------------------------------
# A case patches one RTL file into the output folder, and that copy takes the
# place of the original in the file list.
patched=""
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  patched=$(sed -n 's|^+++ b/||p' "$patch_file" | head -1)
  echo " $sources " | grep -q " $patched " || fail "$patch_file names no source of the design"
  mkdir -p "$(dirname "$out/$patched")"
  # patch refuses to write through a symbolic link, and build/ may be one.
  patch --silent --output="$(realpath "$out")/$patched" "$patched" "$patch_file" \
    || fail "$patch_file does not apply"
  cmp -s "$patched" "$out/$patched" && fail "$patch_file changes nothing"
  echo "retry-count: $patched replaced by its copy with $patch_file"
fi

# ---- File list --------------------------------------------------------------
# The bench's own packages are compiled unchanged, in the order of its list.
list=$out/retry_count.f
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
  grep -E '^tb/(d2d_tb_pkg|ref_link_end|d2d_channel|d2d_fabric)\.sv$' tb/bench.f
  echo "tests/retry_count/retry_count_tb.sv"
} > "$list"
[ "$(grep -c '^tb/' "$list")" -eq 4 ] || fail "tb/bench.f no longer lists the four packages"

# ---- Simulation -------------------------------------------------------------
"$SIM_RUN" "$list" retry_count_tb "$out/sim.log"
status=$?
grep -E '^retry_count_tb:|^ERROR|: error:|^simulation' "$out/sim.log"
summary=$(grep -E '^retry_count_tb: [0-9]+ episodes, [0-9]+ failed$' "$out/sim.log")
[ -n "$summary" ] || fail "the bench gave no summary, see $out/sim.log"
if [ $status -ne 0 ] || ! echo "$summary" | grep -qE ' [1-9][0-9]* episodes, 0 failed$' \
   || grep -q '^retry_count_tb: FAIL' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "retry-count: PASS"
