#!/usr/bin/env bash
# =============================================================================
# run_scan_shift.sh  Scan shift simulation of a placed level
# =============================================================================
set -u

cd "$(dirname "$0")/../.."

level=""
out=""
lef_dir=""
module_def=""
top_def=""
block_lef=""
edit=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level)      level=$2 ;;
    --out)        out=$2 ;;
    --lef-dir)    lef_dir=$2 ;;
    --module-def) module_def=$2 ;;
    --top-def)    top_def=$2 ;;
    --block-lef)  block_lef=$2 ;;
    --edit)       edit=$2 ;;
    *) echo "run_scan_shift: unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

OPENROAD_EXE=${OPENROAD_EXE:-openroad}
PYTHON=${PYTHON:-python3}
SIM_RUN=${SIM_RUN:-tools/sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan-shift $level: FAIL ($1)"
  exit 1
}

case "$level" in
  d2d_module)  inputs=("$module_def") ;;
  pibgorn_d2d) inputs=("$module_def" "$top_def" "$block_lef") ;;
  *) fail "no level given" ;;
esac
for input in "${inputs[@]}" "$lef_dir" "$cells"; do
  [ -e "$input" ] || fail "missing $input"
done
mkdir -p "$out"

# ---- Netlists from the placed layouts ---------------------------------------
write_netlist() {
  NETLIST_LEF_DIR=$lef_dir NETLIST_DEF=$1 NETLIST_OUT=$2 NETLIST_BLOCK_LEFS=$3 \
    "$OPENROAD_EXE" -no_init -no_splash -threads 2 -exit -log "$2.log" \
    tests/scan_shift/write_netlist.tcl > /dev/null 2>&1 && [ -s "$2" ]
}

write_netlist "$module_def" "$out/d2d_module.v" "" || fail "no netlist from $module_def"
netlists=("$out/d2d_module.v")
if [ "$level" = pibgorn_d2d ]; then
  write_netlist "$top_def" "$out/pibgorn_d2d.v" "$block_lef" || fail "no netlist from $top_def"
  netlists+=("$out/pibgorn_d2d.v")
fi

# ---- Broken case ------------------------------------------------------------
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "missing $edit"
  "$PYTHON" tests/scan_shift/edit_netlist.py --edit "$edit" --netlist "$out/d2d_module.v" \
    --top d2d_module --lef-dir "$lef_dir" --output "$out/d2d_module.edited.v" > "$out/edit.log"
  edit_status=$?
  grep '^edit_netlist' "$out/edit.log"
  [ $edit_status -eq 0 ] || fail "edit $edit not applied"
  netlists[0]=$out/d2d_module.edited.v
fi

# ---- Chains -----------------------------------------------------------------
netlist_arguments=()
for netlist in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$netlist")
done
"$PYTHON" tests/scan_shift/scan_chains.py --top "$level" "${netlist_arguments[@]}" --lef-dir "$lef_dir" \
  --json "$out/chains.json" --plusargs "$out/chains.plusargs" | tee "$out/chains.log"
trace_status=${PIPESTATUS[0]}
chain_count=$(sed -n 's/^+chain_count=//p' "$out/chains.plusargs")
if [ -z "$chain_count" ] || grep -q '^+length_[0-9]*=0$' "$out/chains.plusargs"; then
  fail "a chain could not be traced"
fi

# ---- Simulation -------------------------------------------------------------
# The kit has cell models for the RVT cells only. Thresholds do not change
# function, so the simulation copy of each netlist names the RVT twins.
list=$out/scan_shift.f
{
  echo "+define+SCAN_CHAINS=$chain_count"
  [ "$level" = pibgorn_d2d ] && echo "+define+SCAN_TOP_LEVEL"
  for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $cells/asap7sc7p5t_$library.v"
  done
  echo "-v $cells/empty.v"
  echo "macros/fakeram7_128x64.v"
  for netlist in "${netlists[@]}"; do
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "${netlist%.v}.sim.v"
    echo "${netlist%.v}.sim.v"
  done
  echo "tests/scan_shift/scan_shift_tb.sv"
} > "$list"

mapfile -t plusargs < "$out/chains.plusargs"
"$SIM_RUN" --gates "$list" scan_shift_tb "$out/sim.log" "${plusargs[@]}"
sim_status=$?
grep -E '^(PASS|FAIL) chain|^scan_shift_tb:' "$out/sim.log" | grep -v '^PASS'
passed=$(grep -c '^PASS chain' "$out/sim.log")
echo "scan-shift $level: $passed of $chain_count chains shift in simulation"

if [ $trace_status -ne 0 ]; then
  fail "chain structure"
fi
if [ $sim_status -ne 0 ] || [ "$passed" -ne "$chain_count" ] || \
   ! grep -q "^scan_shift_tb: all $chain_count chains shift" "$out/sim.log"; then
  fail "simulation, see $out/sim.log"
fi
echo "scan-shift $level: PASS"
