#!/usr/bin/env bash
# Place and route on four seeds side by side
set -uo pipefail

tables=()
while [[ ${1:-} == --crossings || ${1:-} == --skews ]]; do
    tables+=("$1" "$2")
    shift 2
done
if [[ $# -lt 3 ]]; then
    echo "usage: flow/seeds.sh [--crossings CSV] [--skews CSV] JSON LPF OUT_DIR [SEED...]" >&2
    exit 2
fi
flow=$(dirname "$0")
json=$1
lpf=$2
out=$3
shift 3

# The first seed is the committed one
seeds=("$@")
if [[ ${#seeds[@]} -eq 0 ]]; then
    read -r -a seeds < "$flow/seeds.txt"
fi
mkdir -p "$out"

# Run every seed in the background, since nextpnr uses one thread
echo "seeds: ${seeds[*]} (committed ${seeds[0]})"
pids=()
for seed in "${seeds[@]}"; do
    "$flow/pnr.sh" "$json" "$lpf" "$out/seed$seed" "$seed" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Summarize against the targets and draw the committed seed
dirs=()
for seed in "${seeds[@]}"; do
    dirs+=("$out/seed$seed")
done
python3 "$flow/placement_png.py" "$out/seed${seeds[0]}/routed.json" "$out/placement.png"
png_rc=$?
python3 "$flow/report.py" "${tables[@]}" --committed "${seeds[0]}" --markdown "$out/summary.md" "${dirs[@]}"
rc=$?
if [[ $png_rc -ne 0 ]]; then
    rc=1
fi
exit $rc
