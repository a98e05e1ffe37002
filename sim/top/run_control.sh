#!/usr/bin/env bash
# Control plane testbench run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_BUILD:-/var/cache/mmc-build/top-tb}/control
mode=${1:-ci}
simulator=${SIMULATOR:-verilator}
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

case "$mode" in
    ci) plusargs="" ;;
    full) plusargs="+full +time_limit_us=60000" ;;
    *) step "mode $mode (ci or full)" 1; finish ;;
esac

# Collect the sources, the packages first
sources="$(ls rtl/*/*_pkg.sv | tr '\n' ' ')"
for file in rtl/*/*.sv sim/ecp5/*.v sim/models/*.sv; do
    case $file in *_pkg.sv) ;; *) sources="$sources $file" ;; esac
done
sources="$sources sim/top/adc_model.sv sim/top/link_rx.sv sim/top/tb_control.sv"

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

# Build. The model's fast path is compiled with -O2 instead of Verilator's
# -Os, because the bench then runs about 1.5 times faster with the same output.
echo "building tb_control with $simulator"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j ${TOP_JOBS:-3} -MAKEFLAGS OPT_FAST=-O2 \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        "${coverage_flags[@]+"${coverage_flags[@]}"}" \
        --top-module tb_control -Mdir "$object" -o tb_control $sources > "$log/build_verilator.log" 2>&1
    code=$?
    binary=("$object/tb_control")
else
    mkdir -p "$build/icarus"
    iverilog -g2012 -s tb_control -o "$build/icarus/tb_control.vvp" $sources > "$log/build_icarus.log" 2>&1
    code=$?
    binary=(vvp -n "$build/icarus/tb_control.vvp")
fi
if [ $code -ne 0 ]; then
    grep -m 5 -i error "$log/build_$simulator.log" | sed 's/^/    /'
fi
echo "build took $(( $(date +%s) - start )) s"
step "build with $simulator" $code
[ $code -eq 0 ] || finish

# Run, echoing the testbench as it goes
echo "running tb_control ($mode) on $simulator"
run_log=$log/run_${mode}_$simulator.log
start=$(date +%s)
timeout ${TOP_TIMEOUT:-7200} "${binary[@]}" $plusargs ${TOP_PLUSARGS:-} 2>&1 | tee "$run_log"
code=${PIPESTATUS[0]}
echo "simulation took $(( $(date +%s) - start )) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$run_log" | tail -1)
[ -n "$summary" ] || step "testbench summary line" 1

# Judge the misses against the list
listed=sim/top/known_misses_control.txt
known=0
missed_names=()
if [ -n "$summary" ]; then
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    collect_missed "$run_log"
    judge_listed "$listed" "$mode" "${missed_names[@]+"${missed_names[@]}"}"
elif [ $code -ne 0 ]; then
    step "testbench exit" $code
fi
echo "$known listed misses (see $listed)"
if [ "${COVERAGE:-0}" = 1 ]; then
    [ -s "$coverage_file" ] && echo "line coverage in $coverage_file"
    [ -s "$coverage_file" ] || step "line coverage file $coverage_file" 1
fi
finish
