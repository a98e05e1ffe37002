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

# Add one group's counts and misses. A group that crashed, timed out or
# printed no count line fails, and so does one that did not end every case.
take_group() {
    local name=$1 file=$2 code=$3 cases=$4 summary case
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$file" | tail -1)
    if [ "$code" -eq 124 ]; then
        step "group $name within $timeout s" 1
    elif [ "$code" -ne 0 ]; then
        step "group $name exit" "$code"
    fi
    if [ -z "$summary" ]; then
        step "group $name summary line" 1
        return
    fi
    [ "$cases" = all ] && cases=
    for case in ${cases//,/ }; do
        grep -qE "\] case $case ended\$" "$file" || step "group $name case $case ended" 1
    done
    echo "group $name: $summary$(grep -E '^[0-9]+ repeated checks' "$file" | sed 's/^/, /')"
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    collect_missed "$file"
    judge_repeated "$listed" "$mode" "$name" "$file"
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
    rm -f "$coverage_file"
fi

# Shorten the start limit to 2^16 control cycles (1.3 ms) where mmc_top
# takes it as a parameter, so that the bench can reach it
limit_flags=()
if grep -qE 'parameter +int +START_LIMIT' rtl/top/mmc_top.sv; then
    limit_flags=(+define+TOP_START_LIMIT -GSTART_LIMIT=16)
    echo "start limit of the build: 2^16 control cycles"
fi

# Build the tracking probes and register map version 3 where the RTL has
# them. Without them the tracking cases fail on their first register check.
track_flags=()
if grep -qE '\bclean_only\b' rtl/calibration/cal_accumulator.sv; then
    track_flags+=(+define+TOP_TRACK_ACCUMULATOR)
    echo "accumulator with the clean block rule: tracking probes built"
fi
if grep -qiE "4d4d_?4303" rtl/control/*.sv; then
    track_flags+=(+define+TOP_MAP_VERSION3)
    echo "register map version 3: ID 0x4D4D4303 expected"
fi

# Build. The bench uses unpacked array ports and task arguments, which
# Icarus Verilog 13 does not support, so it runs on Verilator only.
# The model's fast path is compiled with -O2 instead of Verilator's -Os,
# because the bench then runs about 1.6 times faster with the same output.
echo "building tb_calibration with $simulator"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
    nice -n 5 verilator --binary --timing -j ${TOP_JOBS:-3} -MAKEFLAGS OPT_FAST=-O2 \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        "${coverage_flags[@]+"${coverage_flags[@]}"}" "${limit_flags[@]+"${limit_flags[@]}"}" \
        "${track_flags[@]+"${track_flags[@]}"}" \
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

# Split the CI cases into groups, one simulation each, run side by side.
# The first group takes the passes, keeps the records for the checker and
# counts the bring-up. The others repeat the bring-up without counting it.
# The tracking group keeps records of its own for the checker.
if [ "$mode" = ci ]; then
    groups=(${CAL_GROUPS:-passes request,blocks,train,right_reset,sync,stop_build,stop_swap track})
    timeout=${TOP_TIMEOUT:-7200}
else
    groups=(${CAL_GROUPS:-all track_full})
    timeout=${TOP_TIMEOUT:-14400}
fi

# Name the groups that run, for the list's group scopes
LISTED_GROUPS=
for cases in "${groups[@]}"; do
    LISTED_GROUPS="$LISTED_GROUPS ${cases%%,*}"
done

# Run one group, echoing its lines under its name
run_group() {
    local cases=$1 flags=$2 name=${1%%,*} group_args=()
    [ "$cases" = all ] || group_args=(+cases="$cases")
    [ -n "$flags" ] && group_args+=("$flags")
    [ ${#coverage_flags[@]} -eq 0 ] || group_args+=(+coverage +verilator+coverage+file+$build/coverage_${mode}_$name.dat)
    mkdir -p "$run/$name"
    rm -f "$run/$name"/*.txt "$build/coverage_${mode}_$name.dat"
    timeout $timeout nice -n 5 "${binary[@]}" $plusargs +out="$run/$name" "${group_args[@]}" \
        ${TOP_PLUSARGS:-} 2>&1 | tee "$log/run_${mode}_$name.log" | sed -u "s/^/$name: /"
    echo "${PIPESTATUS[0]}" > "$log/exit_${mode}_$name"
}

echo "running tb_calibration ($mode) on $simulator, groups: ${groups[*]}"
start=$(date +%s)
flags=
for cases in "${groups[@]}"; do
    run_group "$cases" "$flags" &
    flags=+repeat_shared
done
wait
echo "simulation took $(( $(date +%s) - start )) s"
for cases in "${groups[@]}"; do
    name=${cases%%,*}
    take_group "$name" "$log/run_${mode}_$name.log" "$(cat "$log/exit_${mode}_$name" 2>/dev/null || echo 1)" "$cases"
done

# Compare the records of the first group and of the tracking group with the model
for cases in "${groups[@]}"; do
    name=${cases%%,*}
    [ "$name" = "${groups[0]%%,*}" ] || [ "${name#track}" != "$name" ] || continue
    records=$run/$name
    echo "checking the records in $records against the model"
    start=$(date +%s)
    nice -n 5 python3 sim/top/calibration_vectors.py --case "$case_file" --out "$vectors" --check "$records" 2>&1 \
        | tee "$log/check_${mode}_$name.log" | sed -u "s/^/check $name: /"
    code=${PIPESTATUS[0]}
    echo "checker took $(( $(date +%s) - start )) s"
    take "checker $name" "$log/check_${mode}_$name.log" $code
done

# Merge the line coverage of the groups
if [ "${COVERAGE:-0}" = 1 ]; then
    parts=()
    for cases in "${groups[@]}"; do
        part=$build/coverage_${mode}_${cases%%,*}.dat
        [ -s "$part" ] || step "line coverage file $part" 1
        [ -s "$part" ] && parts+=("$part")
    done
    [ ${#parts[@]} -eq 0 ] || verilator_coverage --write "$coverage_file" "${parts[@]}" > "$log/coverage_$mode.log" 2>&1
    [ -s "$coverage_file" ] && echo "line coverage in $coverage_file"
    [ -s "$coverage_file" ] || step "line coverage file $coverage_file" 1
fi
finish
