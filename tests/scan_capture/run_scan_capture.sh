#!/usr/bin/env bash
# =============================================================================
# run_scan_capture.sh  Clock gate enable faults under scan capture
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
patterns=192
seed=1
jobs=4
spares=clocked
limit=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --level)      level=$2 ;;
    --out)        out=$2 ;;
    --lef-dir)    lef_dir=$2 ;;
    --module-def) module_def=$2 ;;
    --top-def)    top_def=$2 ;;
    --block-lef)  block_lef=$2 ;;
    --edit)       edit=$2 ;;
    --patterns)   patterns=$2 ;;
    --seed)       seed=$2 ;;
    --jobs)       jobs=$2 ;;
    --spares)     spares=$2 ;;
    --timeout)    limit=$2 ;;
    *) echo "run_scan_capture: unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

OPENROAD_EXE=${OPENROAD_EXE:-openroad}
PYTHON=${PYTHON:-python3}
SIM_RUN=${SIM_RUN:-tools/sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan-capture $level: FAIL ($1)"
  exit 1
}

case "$level" in
  d2d_module)  inputs=("$module_def") ;;
  pibgorn_d2d) inputs=("$module_def" "$top_def" "$block_lef") ;;
  *) fail "no level given" ;;
esac
for input in "${inputs[@]}" "$lef_dir" "$cells"; do
  [ -n "$input" ] && [ -e "$input" ] || fail "missing ${input:-input}"
done
[ -n "$out" ] || fail "no output folder given"
[[ "$patterns" =~ ^[1-9][0-9]*$ && "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "patterns and jobs must be counts"
[[ "$limit" =~ ^[1-9][0-9]*$ ]] || fail "the time-out must be a count of seconds"
case "$spares" in
  shipped|clocked) ;;
  *) fail "spares must be shipped or clocked, not $spares" ;;
esac
mkdir -p "$out"
rm -rf "$out"/job_* "$out/summary.txt"
start=$(date +%s)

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
netlist_arguments=()
for netlist in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$netlist")
done

# ---- Faulty copy ------------------------------------------------------------
# A case moves the test enable of some of the level's own gates, so it edits
# the level's netlist, which is the last one.
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "missing $edit"
  "$PYTHON" tests/scan_capture/capture_faults.py edit --top "$level" "${netlist_arguments[@]}" \
    --lef-dir "$lef_dir" --edit "$edit" --output "$out/$level.edited.v" > "$out/edit.log"
  edit_status=$?
  grep '^capture_faults' "$out/edit.log"
  [ $edit_status -eq 0 ] || fail "edit $edit not applied"
  netlists[-1]=$out/$level.edited.v
  netlist_arguments[-1]=${netlists[-1]}
fi

# ---- Chains and clock gates -------------------------------------------------
"$PYTHON" tests/scan_shift/scan_chains.py --top "$level" "${netlist_arguments[@]}" --lef-dir "$lef_dir" \
  --json "$out/chains.json" --plusargs "$out/chains.plusargs" > "$out/chains.log"
trace_status=$?
grep -E '^FAIL|^scan flops' "$out/chains.log"
[ $trace_status -eq 0 ] || fail "scan chains could not be traced, see $out/chains.log"
chain_count=$(sed -n 's/^+chain_count=//p' "$out/chains.plusargs")

"$PYTHON" tests/scan_capture/capture_faults.py gates --top "$level" "${netlist_arguments[@]}" \
  --lef-dir "$lef_dir" --chains "$out/chains.json" --jobs "$jobs" --json "$out/gates.json" \
  --include-dir "$out" || fail "no clock gates found"

# ---- Simulation copy --------------------------------------------------------
# The kit has cell models for the RVT cells only. Thresholds do not change
# function, so the simulation copy of each netlist names the RVT twins.
sources=()
for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sources+=("-v $cells/asap7sc7p5t_$library.v")
done
sources+=("-v $cells/empty.v" "macros/fakeram7_128x64.v")

# In a design of two clocks, a single flip-flop whose clock never changes keeps
# the simulator from its fast evaluation of the registers, and the capture then
# runs up to 70 times slower. The spare flip-flops have CLK on their group's
# tie-low net, so the clocked copy moves that pin to core_clk. D, SE and SI
# stay tied and QN drives nothing, so the responses do not change.
clock=""
[ "$spares" = clocked ] && clock=core_clk
for netlist in "${netlists[@]}"; do
  copy=${netlist%.v}.sim.v
  name=$(basename "$netlist")
  spare_cells=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ spare_' "$netlist")
  spare_flops=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ spare_[A-Za-z0-9_]+_dff ' "$netlist")
  if [ -n "$clock" ]; then
    grep -q "^ *input $clock;" "$netlist" || fail "$name has no $clock port for its spare flip-flops"
  fi
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" \
    | awk -v clock="$clock" -v count="$copy.tied" '
        /^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ spare_[A-Za-z0-9_]+_dff / { group = $2; sub(/_dff$/, "", group); inside = 1 }
        inside && index($0, ".CLK(" group "_low)") {
          tied++
          if (clock != "") sub("[.]CLK[(]" group "_low[)]", ".CLK(" clock ")")
        }
        { print }
        inside && /[)];/ { inside = 0 }
        END { print tied + 0 > count }' > "$copy"
  tied=$(cat "$copy.tied")
  if [ -n "$clock" ]; then
    echo "scan-capture $level: simulates $name with spares in ($spare_cells spare cells), the simulation copy" \
      "moving CLK of $tied of $spare_flops spare flip-flops from their tie-low net to $clock"
  else
    echo "scan-capture $level: simulates $name as shipped, spares in ($spare_cells spare cells, CLK of" \
      "$tied of $spare_flops spare flip-flops on their tie-low net)"
  fi
  sources+=("$copy")
done
sources+=("tests/scan_capture/scan_capture_tb.sv")

# One observing job and one fault job for each share of the gates, at most
# $jobs at a time with one simulator thread each.
mapfile -t plusargs < "$out/chains.plusargs"
names=(observe)
for ((job = 0; job < jobs; job++)); do
  names+=("$job")
done
declare -A job_of=()
sim_status=0
timed_out=0
reap() {
  local finished status
  wait -n -p finished
  status=$?
  if [ $status -eq 124 ]; then
    timed_out=$((timed_out + 1))
    echo "scan-capture $level: job ${job_of[$finished]} reached the time-out of $limit s, see $out/job_${job_of[$finished]}/sim.log"
  elif [ $status -ne 0 ]; then
    sim_status=1
    echo "scan-capture $level: job ${job_of[$finished]} stopped with status $status, see $out/job_${job_of[$finished]}/sim.log"
  fi
  unset "job_of[$finished]"
}

for name in "${names[@]}"; do
  folder=$out/job_$name
  {
    echo "+define+SCAN_CHAINS=$chain_count"
    [ "$level" = pibgorn_d2d ] && echo "+define+SCAN_TOP_LEVEL"
    echo "+incdir+$folder"
    printf '%s\n' "${sources[@]}"
  } > "$folder/scan_capture.f"
  if [ "$name" = observe ]; then
    job_plusargs=(+observe)
  else
    job_plusargs=(+first_gate=$name +gate_stride=$jobs)
  fi
  while [ ${#job_of[@]} -ge "$jobs" ]; do
    reap
  done
  SIM_THREADS=1 SIM_TIMEOUT=$limit "$SIM_RUN" --gates "$folder/scan_capture.f" scan_capture_tb "$folder/sim.log" "${plusargs[@]}" \
    +patterns=$patterns +seed=$seed "${job_plusargs[@]}" &
  job_of[$!]=$name
done
while [ ${#job_of[@]} -gt 0 ]; do
  reap
done
echo "scan-capture $level: $((jobs + 1)) simulations in $(( $(date +%s) - start )) s"
[ $timed_out -eq 0 ] || fail "time-out, $timed_out of $((jobs + 1)) simulations stopped after $limit s"

# ---- Report -----------------------------------------------------------------
log_arguments=()
for ((job = 0; job < jobs; job++)); do
  log_arguments+=(--log "$out/job_$job/sim.log")
done
"$PYTHON" tests/scan_capture/capture_faults.py report --level "$level" --gates "$out/gates.json" \
  --observe-log "$out/job_observe/sim.log" "${log_arguments[@]}" --seed "$seed" --summary "$out/summary.txt"
report_status=$?

[ $sim_status -eq 0 ] || fail "simulation"
[ $report_status -eq 0 ] || fail "undetected faults, a late first detection or an incomplete report, see $out/summary.txt"
echo "scan-capture $level: PASS"
