#!/usr/bin/env bash
# =============================================================================
# run_handshake.sh  Stale handshake words after leaving active
# =============================================================================
set -u

cd "$(dirname "$0")/../.."

out=""
rtl_dir=""
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out)     out=$2 ;;
    --rtl-dir) rtl_dir=$2 ;;
    --patch)   patch_file=$2 ;;
    *) echo "run_handshake: unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

PYTHON=${PYTHON:-python3}
SIM_RUN=${SIM_RUN:-tools/sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "handshake-stale: FAIL ($1)"
  exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -f "$cells" ] || fail "missing $cells"
sources=$("$PYTHON" scripts/design_sources.py pibgorn_d2d) || fail "no source list"

# A copy of the RTL, such as an earlier release's, takes the place of rtl/.
if [ -n "$rtl_dir" ]; then
  [ -n "$patch_file" ] && fail "--patch and --rtl-dir exclude each other"
  copied=""
  for source in $sources; do
    case "$source" in
      rtl/*) source=$rtl_dir/${source#rtl/} ;;
    esac
    [ -f "$source" ] || fail "missing $source"
    copied="$copied $source"
  done
  sources=$copied
fi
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
  echo "handshake-stale: $patched replaced by its copy with $patch_file"
fi

# ---- File list --------------------------------------------------------------
# The bench's own packages are compiled unchanged, in the order of its list.
list=$out/handshake_stale.f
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
  echo "tests/handshake/handshake_stale_tb.sv"
} > "$list"
[ "$(grep -c '^tb/' "$list")" -eq 4 ] || fail "tb/bench.f no longer lists the four packages"

# ---- Simulation -------------------------------------------------------------
"$SIM_RUN" "$list" handshake_stale_tb "$out/sim.log"
status=$?
grep -E '^handshake_stale_tb:|^ERROR|: error:|^simulation' "$out/sim.log"
summary=$(grep -E '^handshake_stale_tb: [0-9]+ episodes, [0-9]+ failed$' "$out/sim.log")
[ -n "$summary" ] || fail "the bench gave no summary, see $out/sim.log"
if [ $status -ne 0 ] || ! echo "$summary" | grep -qE ' [1-9][0-9]* episodes, 0 failed$' \
   || grep -q '^handshake_stale_tb: FAIL' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "handshake-stale: PASS"
