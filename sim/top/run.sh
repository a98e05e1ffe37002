#!/usr/bin/env bash
# Top-level testbench run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_BUILD:-/var/cache/mmc-build/top-tb}/main
mode=${1:-ci}
simulator=${SIMULATOR:-verilator}
case_file=tests/cases/top_$mode.json
vectors=$build/vectors/top_$mode
log=$build/logs
mkdir -p "$log"
cd "$root"
source sim/top/listed.sh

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

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

if [ ! -f "$case_file" ]; then
    step "case file $case_file" 1
    finish
fi

# Write the stimulus and the expected outputs
echo "writing vectors of $case_file"
python3 sim/top/top_vectors.py --case "$case_file" --out "$vectors" > "$log/vectors_$mode.log" 2>&1
code=$?
sed 's/^/    /' "$log/vectors_$mode.log"
step "vectors" $code
[ $code -eq 0 ] || finish
plusargs=$(python3 sim/top/top_vectors.py --case "$case_file" --out "$vectors" --plusargs)
if [ "$mode" = full ]; then
    plusargs="$plusargs +full +time_limit_us=40000"
fi
locks=${LOCKS:-24}
lock_jobs=${LOCK_JOBS:-3}

# Collect the sources, the packages first
sources="$(ls rtl/*/*_pkg.sv | tr '\n' ' ')"
for file in rtl/*/*.sv sim/ecp5/*.v; do
    case $file in *_pkg.sv) ;; *) sources="$sources $file" ;; esac
done
sources="$sources sim/top/adc_model.sv sim/top/link_rx.sv sim/top/buffer_margin.sv sim/top/tb_top.sv"

# Add line coverage on request, in a folder of its own
object=$build/verilator
coverage_flags=()
if [ "${COVERAGE:-0}" = 1 ]; then
    object=$build/verilator_coverage
    coverage_file=$build/coverage_$mode.dat
    coverage_flags=(--coverage-line)
    plusargs="$plusargs +coverage +verilator+coverage+file+$coverage_file"
    rm -f "$coverage_file"
fi

# Build
echo "building tb_top with $simulator"
if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j ${TOP_JOBS:-0} -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        "${coverage_flags[@]+"${coverage_flags[@]}"}" \
        --top-module tb_top -Mdir "$object" -o tb_top $sources > "$log/build_verilator.log" 2>&1
    code=$?
    binary=("$object/tb_top")
else
    mkdir -p "$build/icarus"
    iverilog -g2012 -s tb_top -o "$build/icarus/tb_top.vvp" $sources > "$log/build_icarus.log" 2>&1
    code=$?
    binary=(vvp -n "$build/icarus/tb_top.vvp")
fi
if [ $code -ne 0 ]; then
    grep -m 5 -i error "$log/build_$simulator.log" | sed 's/^/    /'
fi
step "build with $simulator" $code
[ $code -eq 0 ] || finish

listed=sim/top/known_misses.txt
known=0
missed_names=()
summaries=1

# Count a finished run's checks and collect its misses
take_run() {
    local run_log=$1 code=$2 summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$run_log" | tail -1)
    if [ -n "$summary" ]; then
        passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
        collect_missed "$run_log"
    else
        summaries=0
        step "summary line of $(basename "$run_log")" 1
        [ "$code" -eq 0 ] || step "exit of $(basename "$run_log")" "$code"
    fi
}

start=$(date +%s)
if [ "$mode" = locks ]; then
    # Split the locks over parallel runs, each starting with a power-up
    echo "running tb_top ($mode) on $simulator, $locks locks in $lock_jobs runs"
    share=$(( (locks + lock_jobs - 1) / lock_jobs ))
    share=$(( share + share % 2 ))
    pids=()
    logs=()
    for ((first = 0; first < locks; first += share)); do
        count=$(( locks - first < share ? locks - first : share ))
        run_log=$log/run_${mode}_${first}_$simulator.log
        logs+=("$run_log")
        timeout ${TOP_TIMEOUT:-7200} "${binary[@]}" $plusargs +lock_first=$first +locks=$count \
            +time_limit_us=$(( count * 1200 + 1000 )) ${TOP_PLUSARGS:-} > "$run_log" 2>&1 &
        pids+=($!)
        echo "  locks $first to $(( first + count - 1 )) in $run_log"
    done
    for j in "${!pids[@]}"; do
        wait "${pids[$j]}"
        code=$?
        grep -E '^LOCK |PASS|FAIL' "${logs[$j]}" | sed 's/^/    /'
        echo "simulation of $(basename "${logs[$j]}") ended after $(( $(date +%s) - start )) s"
        take_run "${logs[$j]}" $code
    done

    # Judge the spread over every lock
    echo "summary of $locks locks"
    python3 sim/top/lock_summary.py --expect "$locks" "${logs[@]}" > "$log/summary_$mode.log" 2>&1
    code=$?
    sed 's/^/    /' "$log/summary_$mode.log"
    take_run "$log/summary_$mode.log" $code
else
    # Run, echoing the testbench as it goes
    echo "running tb_top ($mode) on $simulator"
    timeout ${TOP_TIMEOUT:-7200} "${binary[@]}" $plusargs ${TOP_PLUSARGS:-} 2>&1 | tee "$log/run_${mode}_$simulator.log"
    code=${PIPESTATUS[0]}
    echo "simulation took $(( $(date +%s) - start )) s"
    take_run "$log/run_${mode}_$simulator.log" $code
fi

# Judge the misses against the list, once every run has given its summary
[ $summaries -eq 1 ] && judge_listed "$listed" "$mode" "${missed_names[@]+"${missed_names[@]}"}"
echo "$known listed misses (see $listed)"
if [ "${COVERAGE:-0}" = 1 ]; then
    [ -s "$coverage_file" ] && echo "line coverage in $coverage_file"
    [ -s "$coverage_file" ] || step "line coverage file $coverage_file" 1
fi
finish
