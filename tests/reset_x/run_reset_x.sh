#!/usr/bin/env bash
# =============================================================================
# run_reset_x.sh  Four-state reset simulation of the RTL of one level
# =============================================================================
set -u

cd "$(dirname "$0")/../.."

level=""
out=""
patch_file=""
rtl_dir=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2 ;;
    --out)   out=$2 ;;
    --patch) patch_file=$2 ;;
    --rtl-dir) rtl_dir=$2 ;;
    *) echo "run_reset_x: unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

PYTHON=${PYTHON:-python3}
SIM_RUN=${SIM_RUN:-tools/sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "reset-x $level: FAIL ($1)"
  exit 1
}

case "$level" in
  d2d_module|pibgorn_d2d) ;;
  *) fail "no level given" ;;
esac
[ -f "$cells" ] || fail "missing $cells"
sources=$("$PYTHON" scripts/design_sources.py "$level") || fail "no source list"

# A patched copy of the RTL, such as an ECO's, takes the place of rtl/.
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

# ---- Faulty copy ------------------------------------------------------------
# A case patches one RTL file into the build folder, and that copy takes the
# place of the original in the file list.
patched=""
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  patched=$(sed -n 's|^+++ b/||p' "$patch_file" | head -1)
  [ -f "$patched" ] || fail "$patch_file names no file of the design"
  mkdir -p "$(dirname "$out/$patched")"
  # patch refuses to write through a symbolic link, and build/ may be one.
  patch --silent --output="$(realpath "$out")/$patched" "$patched" "$patch_file" \
    || fail "$patch_file does not apply"
fi

# ---- File list --------------------------------------------------------------
list=$out/reset_x.f
{
  [ "$level" = pibgorn_d2d ] && echo "+define+RESET_TOP_LEVEL"
  echo "-v $cells"
  for source in $sources; do
    if [ "$source" = "$patched" ]; then
      echo "$out/$source"
    else
      echo "$source"
    fi
  done
  echo "macros/fakeram7_128x64.v"
  echo "tests/reset_x/reset_x_tb.sv"
} > "$list"

# ---- Simulation -------------------------------------------------------------
"$SIM_RUN" "$list" reset_x_tb "$out/sim.log"
status=$?
grep -E '^reset_x_tb:|^ERROR' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^reset_x_tb: every control output known' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "reset-x $level: PASS"
