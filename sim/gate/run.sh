#!/usr/bin/env bash
# Gate-level run of the main-path testbench

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GATE_BUILD:-$root/build/gate}
synth=${GATE_SYNTH:-$root/build/flow/ci}
mode=${1:-run}
case_file=tests/cases/top_ci.json
vectors=$build/vectors_$mode/top_ci
log=$build/logs
jobs=${GATE_JOBS:-2}
datdir=$(yosys-config --datdir 2>/dev/null)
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

case $mode in
    run|plant) ;;
    *) echo "usage: sim/gate/run.sh [run|plant]" >&2; exit 2 ;;
esac

# Synthesize the whole image as the flow does, which also writes the Verilog netlist
echo "synthesizing mmc_top into $synth"
mapfile -t sources < <(ls rtl/*/*_pkg.sv; ls rtl/*/*.sv | grep -v '_pkg\.sv$' | sort)
# The lock lets the run and the planted run start side by side on one folder
mkdir -p "$synth"
flock "$synth/.gate.lock" flow/synth.sh mmc_top "$synth" "${sources[@]}" > "$log/synth_$mode.log" 2>&1
code=$?
sed 's/^/    /' "$log/synth_$mode.log"
[ $code -eq 0 ] && [ -s "$synth/mmc_top.v" ] || code=1
step "synthesis with the netlist written" $code
[ $code -eq 0 ] || finish
netlist=$synth/mmc_top.v

# Plant one inverted LUT in a copy of the netlist
if [ "$mode" = plant ]; then
    mkdir -p "$build/plant"
    python3 sim/gate/plant.py --json "$synth/mmc_top.json" --netlist "$netlist" --out "$build/plant/mmc_top.v" \
        > "$log/plant.log" 2>&1
    code=$?
    sed 's/^/    /' "$log/plant.log"
    step "planted netlist" $code
    [ $code -eq 0 ] || finish
    netlist=$build/plant/mmc_top.v
fi

# Write the internal paths of the netlist
glue=$build/glue_$mode
mkdir -p "$glue"
python3 sim/gate/gate_paths.py --json "$synth/mmc_top.json" --out "$glue/gate_paths.svh" > "$log/paths_$mode.log" 2>&1
code=$?
sed 's/^/    /' "$log/paths_$mode.log"
step "netlist paths" $code
[ $code -eq 0 ] || finish

# Write the stimulus and the expected outputs
echo "writing vectors of $case_file"
python3 sim/top/top_vectors.py --case "$case_file" --out "$vectors" > "$log/vectors_$mode.log" 2>&1
code=$?
sed 's/^/    /' "$log/vectors_$mode.log"
step "vectors" $code
[ $code -eq 0 ] || finish
plusargs=$(python3 sim/top/top_vectors.py --case "$case_file" --out "$vectors" --plusargs)

# Collect the cell models: yosys's where they exist, the project's own for
# the clock and I/O primitives and the block RAM. A model in GATE_MODELS
# stands in only for a primitive that sim/ecp5 does not model yet.
models="$datdir/ecp5/common_sim.vh $datdir/ecp5/ccu2c_sim.vh $datdir/simcells.v sim/ecp5/*.v sim/gate/DP16KD.v"
for file in ${GATE_MODELS:+$GATE_MODELS/*.v}; do
    if [ -f "sim/ecp5/$(basename "$file")" ]; then
        echo "model $(basename "$file" .v) taken from sim/ecp5, not from $GATE_MODELS"
    else
        echo "model $(basename "$file" .v) taken from $file"
        models="$models $file"
    fi
done
bench="sim/top/adc_model.sv sim/top/link_rx.sv sim/top/tb_top.sv"

# Check the block RAM model alone before it carries the netlist
echo "checking the DP16KD model"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_dp16kd \
    -Mdir "$build/dp16kd_$mode" -o tb_dp16kd sim/gate/DP16KD.v sim/gate/tb_dp16kd.sv > "$log/build_dp16kd_$mode.log" 2>&1 &&
    "$build/dp16kd_$mode/tb_dp16kd" > "$log/run_dp16kd_$mode.log" 2>&1
code=$?
grep -E '^(PASS|FAIL)|passed,' "$log/run_dp16kd_$mode.log" 2>/dev/null | sed 's/^/    /'
step "DP16KD model against a plain array" $code
[ $code -eq 0 ] || finish

# Build, skipped while the sources and this script are unchanged
binary_dir=$build/verilator_$mode
stamp=$( { cat "$0"; verilator --version; for file in $netlist $models $bench "$glue/gate_paths.svh"; do
    echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -x "$binary_dir/tb_top" ] && [ "$(cat "$binary_dir/build.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "tb_top on the netlist is up to date in $binary_dir"
    code=0
else
    echo "building tb_top on the netlist with Verilator, $jobs jobs"
    rm -f "$binary_dir/build.stamp"
    start=$(date +%s)
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ps/1ps \
        -DGATE_LEVEL -I"$glue" -I"$datdir/ecp5" --top-module tb_top -Mdir "$binary_dir" -o tb_top \
        $netlist $models $bench > "$log/build_$mode.log" 2>&1
    code=$?
    echo "build took $(( $(date +%s) - start )) s"
    if [ $code -ne 0 ]; then
        grep -m 5 -i error "$log/build_$mode.log" | sed 's/^/    /'
    else
        echo "$stamp" > "$binary_dir/build.stamp"
    fi
fi
step "build on the netlist" $code
[ $code -eq 0 ] || finish

# Run, echoing the testbench as it goes. The planted run stops after the
# first sync segment, which is enough to judge it.
if [ "$mode" = plant ]; then
    plusargs="$plusargs +time_limit_us=${PLANT_TIME_LIMIT_US:-1300}"
fi
echo "running tb_top on the netlist ($mode)"
start=$(date +%s)
timeout ${GATE_TIMEOUT:-172800} "$binary_dir/tb_top" $plusargs ${TOP_PLUSARGS:-} 2>&1 | tee "$log/run_$mode.log"
code=${PIPESTATUS[0]}
echo "simulation took $(( $(date +%s) - start )) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log/run_$mode.log" | tail -1)

# The planted netlist must fail the data check
if [ "$mode" = plant ]; then
    grep -E '^\[.*\] FAIL input [01] data bit for bit' "$log/run_$mode.log" | sed 's/^/    /'
    grep -qE '^\[.*\] FAIL input [01] data bit for bit' "$log/run_$mode.log"
    step "planted netlist fails the data check" $?
    finish
fi

# Judge the misses against the list of the RTL run
[ -n "$summary" ] || step "testbench summary line" 1
listed=sim/top/known_misses.txt
known=0
missed_names=()
if [ -n "$summary" ]; then
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    collect_missed "$log/run_$mode.log"
    judge_listed "$listed" ci "${missed_names[@]+"${missed_names[@]}"}"
elif [ $code -ne 0 ]; then
    step "testbench exit" $code
fi
echo "$known listed misses (see $listed)"

# Compare latency and sample zero with an RTL run of the same case
rtl_log=${GATE_RTL_LOG:-}
if [ -n "$rtl_log" ]; then
    python3 sim/gate/compare.py --rtl "$rtl_log" --gate "$log/run_$mode.log"
    step "same sample zero and latency as the RTL run" $?
fi
finish
