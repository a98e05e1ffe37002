#!/usr/bin/env bash
# Full-length rates run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_BUILD:-/var/cache/mmc-build/top-tb}/rates
mode=${1:-full}
case_file=tests/cases/top_rates_$mode.json
vectors=$build/vectors/top_rates_$mode
run=$build/run_$mode
log=$build/logs
mkdir -p "$log" "$run"
cd "$root"

passed=0
failed=0

# Count one step from its exit code
step() {
    local name=$1 code=$2
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $code)"
    fi
}

# Add the counts of a log that ends with "N passed, N failed"
take() {
    local name=$1 file=$2 code=$3 summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$file" | tail -1)
    if [ -z "$summary" ]; then
        step "$name summary line" 1
        [ "$code" -eq 0 ] || step "$name exit" "$code"
        return
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

if [ ! -f "$case_file" ]; then
    step "case file $case_file" 1
    finish
fi

# Write the stimulus and the banks
echo "writing vectors of $case_file"
python3 sim/top/top_vectors.py --rates --case "$case_file" --out "$vectors" > "$log/vectors_$mode.log" 2>&1
code=$?
sed 's/^/    /' "$log/vectors_$mode.log"
step "vectors" $code
[ $code -eq 0 ] || finish
plusargs=$(python3 sim/top/top_vectors.py --rates --case "$case_file" --out "$vectors" --plusargs)
depth=$(python3 -c "import json; print(json.load(open('$case_file'))['depth'])")

# Collect the sources, the packages first
sources="$(ls rtl/*/*_pkg.sv | tr '\n' ' ')"
for file in rtl/*/*.sv sim/ecp5/*.v; do
    case $file in *_pkg.sv) ;; *) sources="$sources $file" ;; esac
done
sources="$sources sim/top/adc_model.sv sim/top/link_rx.sv sim/top/buffer_margin.sv sim/top/tb_rates.sv"

# Build
echo "building tb_rates with verilator"
start=$(date +%s)
verilator --binary --timing -j ${RATES_BUILD_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module tb_rates -GSTREAM_DEPTH="$depth" -Mdir "$build/verilator_$mode" -o tb_rates \
    $sources > "$log/build_verilator_$mode.log" 2>&1
code=$?
echo "build took $(( $(date +%s) - start )) s"
if [ $code -ne 0 ]; then
    grep -m 8 -iE '%error|error' "$log/build_verilator_$mode.log" | sed 's/^/    /'
fi
step "build with verilator" $code
[ $code -eq 0 ] || finish

# Run, echoing the testbench as it goes
echo "running tb_rates ($mode)"
rm -f "$run"/*.txt
start=$(date +%s)
timeout ${TOP_TIMEOUT:-7200} "$build/verilator_$mode/tb_rates" $plusargs +out="$run" ${TOP_PLUSARGS:-} 2>&1 \
    | tee "$log/run_$mode.log"
code=${PIPESTATUS[0]}
echo "simulation took $(( $(date +%s) - start )) s"
take "testbench" "$log/run_$mode.log" $code

# Compare every link word with the model
echo "checking the link records against the model"
start=$(date +%s)
python3 sim/top/top_vectors.py --rates --case "$case_file" --out "$vectors" --check "$run" 2>&1 \
    | tee "$log/check_$mode.log"
code=${PIPESTATUS[0]}
echo "checker took $(( $(date +%s) - start )) s"
take "checker" "$log/check_$mode.log" $code
finish
