#!/usr/bin/env bash
# Calibration testbench run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_BUILD:-/var/cache/mmc-build/top-tb}/calibration
mode=${1:-ci}
simulator=${SIMULATOR:-verilator}
case_file=tests/cases/top_cal_$mode.json
vectors=$build/vectors/top_cal_$mode
run=$build/run_$mode
log=$build/logs
mkdir -p "$log" "$run"
cd "$root"
source sim/top/listed.sh

passed=0
failed=0
known=0
listed=sim/top/known_misses_calibration.txt
missed_names=()

# Count one step from its exit code
step() {
    local name=$1 code=$2
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        missed_names+=("$name")
        echo "FAIL $name (exit $code)"
    fi
}

# Add the counts and misses of a log that ends with "N passed, N failed"
take() {
    local name=$1 file=$2 code=$3 summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$file" | tail -1)
    if [ -z "$summary" ]; then
        step "$name summary line" 1
        [ "$code" -eq 0 ] || step "$name exit" "$code"
        return
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    collect_missed "$file"
}

# Judge the misses against the list and close the run
finish() {
    judge_listed "$listed" "$mode" "${missed_names[@]+"${missed_names[@]}"}"
    echo "$known listed misses (see $listed)"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

if [ ! -f "$case_file" ]; then
    step "case file $case_file" 1
    finish
fi

# Write the streams and banks
echo "writing vectors of $case_file"
nice -n 5 python3 sim/top/calibration_vectors.py --case "$case_file" --out "$vectors" > "$log/vectors_$mode.log" 2>&1
code=$?
sed 's/^/    /' "$log/vectors_$mode.log"
step "vectors" $code
[ $code -eq 0 ] || finish
plusargs=$(python3 sim/top/calibration_vectors.py --case "$case_file" --out "$vectors" --plusargs)
depth=$(python3 -c "import json; print(json.load(open('$case_file'))['words'])")
if [ "$mode" = full ]; then
    plusargs="$plusargs +time_limit_us=40000"
fi

# Collect the sources, the packages first
sources="$(ls rtl/*/*_pkg.sv | tr '\n' ' ')"
for file in rtl/*/*.sv sim/ecp5/*.v; do
    case $file in *_pkg.sv) ;; *) sources="$sources $file" ;; esac
done
sources="$sources sim/models/adc_spi_model.sv sim/top/adc_model.sv sim/top/link_rx.sv"
sources="$sources sim/top/front_end_model.sv sim/top/tb_calibration.sv"

# Add line coverage on request, in a folder of its own
object=$build/verilator_$mode
coverage_flags=()
if [ "${COVERAGE:-0}" = 1 ]; then
    object=$build/verilator_${mode}_coverage
    coverage_file=$build/coverage_$mode.dat
    coverage_flags=(--coverage-line)
    plusargs="$plusargs +coverage +verilator+coverage+file+$coverage_file"
    rm -f "$coverage_file"
fi

# Shorten the start limit to 2^16 control cycles (1.3 ms) where mmc_top
# takes it as a parameter, so that the bench can reach it
limit_flags=()
if grep -qE 'parameter +int +START_LIMIT' rtl/top/mmc_top.sv; then
    limit_flags=(+define+TOP_START_LIMIT -GSTART_LIMIT=16)
    echo "start limit of the build: 2^16 control cycles"
fi

# Build. The bench uses unpacked array ports and task arguments, which
# Icarus Verilog 13 does not support, so it runs on Verilator only.
echo "building tb_calibration with $simulator"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
    nice -n 5 verilator --binary --timing -j ${TOP_JOBS:-3} -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        "${coverage_flags[@]+"${coverage_flags[@]}"}" "${limit_flags[@]+"${limit_flags[@]}"}" \
        --top-module tb_calibration -GSTREAM_DEPTH="$depth" -Mdir "$object" -o tb_calibration \
        $sources > "$log/build_verilator_$mode.log" 2>&1
    code=$?
    binary=("$object/tb_calibration")
else
    echo "tb_calibration runs on Verilator only" | tee "$log/build_${simulator}_$mode.log"
    code=1
fi
echo "build took $(( $(date +%s) - start )) s"
if [ $code -ne 0 ]; then
    grep -m 8 -iE '%error|error' "$log/build_${simulator}_$mode.log" | sed 's/^/    /'
fi
step "build with $simulator" $code
[ $code -eq 0 ] || finish

# Run, echoing the testbench as it goes
echo "running tb_calibration ($mode) on $simulator"
rm -f "$run"/*.txt
start=$(date +%s)
timeout ${TOP_TIMEOUT:-7200} nice -n 5 "${binary[@]}" $plusargs +out="$run" ${TOP_PLUSARGS:-} 2>&1 \
    | tee "$log/run_${mode}_$simulator.log"
code=${PIPESTATUS[0]}
echo "simulation took $(( $(date +%s) - start )) s"
take "testbench" "$log/run_${mode}_$simulator.log" $code

# Compare the records with the model
echo "checking the records against the model"
start=$(date +%s)
nice -n 5 python3 sim/top/calibration_vectors.py --case "$case_file" --out "$vectors" --check "$run" 2>&1 \
    | tee "$log/check_$mode.log"
code=${PIPESTATUS[0]}
echo "checker took $(( $(date +%s) - start )) s"
take "checker" "$log/check_$mode.log" $code
if [ "${COVERAGE:-0}" = 1 ]; then
    [ -s "$coverage_file" ] && echo "line coverage in $coverage_file"
    [ -s "$coverage_file" ] || step "line coverage file $coverage_file" 1
fi
finish
