#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_models.sh  Build and check the Murphi models of the link
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD_DIR:-$root/build/model}
threads=2
limit_s=300

for tool in rumur cc timeout awk; do
    command -v "$tool" > /dev/null || { echo "run_models: $tool not found" >&2; exit 1; }
done
mkdir -p "$build"

failed=0
printf '%-18s %-8s %14s %10s\n' model result states seconds

for model in link_messages replay_pipeline; do
    source=$root/model/$model.m
    [[ -f $source ]] || { echo "run_models: $source missing" >&2; exit 1; }

    # Build
    rumur --quiet --colour off --threads $threads --deadlock-detection stuttering \
        --output "$build/$model.c" "$source"
    cc -std=gnu11 -O2 -mcx16 -pthread -o "$build/$model" "$build/$model.c"

    # Check
    start=$(date +%s.%N)
    rc=0
    timeout $limit_s "$build/$model" > "$build/$model.log" 2>&1 || rc=$?
    end=$(date +%s.%N)
    seconds=$(awk -v s="$start" -v e="$end" 'BEGIN { printf "%.0f", e - s }')
    states=$(awk '/states, .* rules fired/ { n = $1 } END { print n + 0 }' "$build/$model.log")

    if (( rc == 124 )); then
        result=TIMEOUT
    elif (( rc == 0 )) && grep -q 'No error found' "$build/$model.log"; then
        result=PASS
    else
        result=FAIL
    fi
    [[ $result == PASS ]] || failed=1
    printf '%-18s %-8s %14s %10s\n' "$model" "$result" "$states" "$seconds"
done

if (( failed )); then
    echo "run_models: see the logs in $build" >&2
fi
exit $failed
