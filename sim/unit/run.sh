#!/usr/bin/env bash
# Unit testbench runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-/var/cache/mmc-build/unit}
simulators=${SIMULATORS:-verilator icarus}
mkdir -p "$build/vectors" "$build/logs"
cd "$root"

# Benches, one a line. A run is counted as failed when an RTL file it needs
# is missing, so a unit that is not written yet still shows in the count.
bench_table="
# name       top module          RTL it needs                                                   vectors      simulators
fft          tb_fft_sdf          -                                                              model        verilator,icarus
pair         tb_pair_correct     rtl/chain/pair_correct.sv                                      model        verilator,icarus
chain        tb_chain            rtl/chain/chain.sv                                             model        verilator,icarus
accumulator  tb_cal_accumulator  rtl/calibration/cal_accumulator.sv                             calibration  verilator,icarus
solver       tb_cal_solver       rtl/calibration/cal_solver.sv,rtl/calibration/cal_basis_rom.sv  calibration  verilator,icarus
builder      tb_cal_builder      rtl/calibration/cal_builder.sv                                 calibration  verilator,icarus
track        tb_cal_track        rtl/calibration/cal_track.sv,rtl/calibration/cal_basis_rom.sv   tracking     verilator,icarus
adcspi       tb_adc_spi          rtl/control/adc_spi_master.sv                                  none         verilator,icarus
snapshot     tb_snapshot         rtl/control/snapshot.sv                                        none         verilator,icarus
flash        tb_flash_port       rtl/control/flash_port.sv                                      none         verilator,icarus
linktx       tb_link_tx          rtl/link/link_tx.sv                                            none         verilator,icarus
pattern      tb_adc_test_pattern rtl/control/adc_test_pattern.sv                                none         verilator,icarus
release      tb_capture_release  rtl/capture/capture_release.sv                                 none         verilator,icarus
sequencer    tb_sequencer        rtl/control/sequencer.sv                                       none         verilator
mult18       tb_mult18x18d       sim/ecp5/MULT18X18D.v                                          none         verilator,icarus
capture      tb_capture          rtl/capture/capture_side.sv,rtl/top/schedule_left.sv           none         verilator,icarus
"

# Read the table
declare -A tops needs vector_kinds runs_on
names=()
while read -r name top need kind allowed; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
    tops[$name]=$top
    needs[$name]=${need//,/ }
    vector_kinds[$name]=$kind
    runs_on[$name]=${allowed//,/ }
done <<< "$bench_table"
benches=${*:-${names[*]}}

passed=0
failed=0
failures=()

# Record one run from its exit code and closing line
# A listed run still runs. It is counted as a listed miss while it fails,
# and as a failure once it passes, so the list must follow the design.
listed_file=sim/unit/known_misses.txt
listed=0

listed_reason() {
    awk -F'|' -v name="$1" '
        function trim(text) { gsub(/^[ \t]+|[ \t]+$/, "", text); return text }
        /^#/ || NF < 2 { next }
        trim($1) == name { print trim($2); exit }' "$listed_file" 2>/dev/null
}

record() {
    local name=$1 code=$2 log=$3
    local summary reason
    summary=$(grep -E '^[A-Za-z_0-9]*:? ?[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    reason=$(listed_reason "$name")
    if [ "$code" -eq 0 ] && echo "$summary" | grep -q ' 0 failed'; then
        if [ -n "$reason" ]; then
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name passes but is listed in $listed_file, take it off"
        else
            passed=$((passed + 1))
            echo "PASS $name (${summary:-no summary})"
        fi
    elif [ -n "$reason" ]; then
        listed=$((listed + 1))
        echo "LISTED MISS $name (exit $code, ${summary:-no summary line}): $reason"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (exit $code, ${summary:-no summary line}), log $log"
    fi
}

# Write the model vectors of one case
vectors() {
    local case=$1
    echo "writing vectors of $case"
    rm -rf "$build/vectors/$case"
    python3 -m model.vectors --case "tests/cases/$case.json" --out "$build/vectors/$case" \
        > "$build/logs/vectors_$case.log" 2>&1
}

# Write the clipped block flags of a chain case from its stimulus
# With "forced", write the case's vectors first, its clip_words on full scale.
clip_vectors() {
    local case=$1 forced=${2:-}
    local writer=(python3 sim/unit/clip_vectors.py --out "$build/vectors/$case")
    echo "writing clip flags of $case"
    if [ -n "$forced" ]; then
        rm -rf "$build/vectors/$case"
        writer+=(--case "tests/cases/$case.json")
    fi
    "${writer[@]}" > "$build/logs/clip_vectors_$case.log" 2>&1
}

# Write the calibration vectors of one case and its expectation file
# expect.txt holds one decimal value a line: spectra, blocks, shift, window, qualified, valid,
# changed, the three flags, fit, theta and new theta (three each), then for every accumulation
# its shape, clipped count, three flags and qualified steps.
cal_vectors() {
    local case=$1
    local out=$build/vectors/$case
    echo "writing calibration vectors of $case"
    rm -rf "$out"

    # Take a case with steps on the power ratio limit through its own writer
    local writer=(-m model.calibration)
    grep -q '"ratio_limit"' "tests/cases/$case.json" && writer=(sim/unit/ratio_limit_vectors.py)
    python3 "${writer[@]}" --case "tests/cases/$case.json" --out "$out" \
        > "$build/logs/vectors_$case.log" 2>&1 || return 1
    python3 - "$out" <<'EOF'
import json, os, sys
manifest = json.load(open(os.path.join(sys.argv[1], "manifest.json")))
case = manifest["case"]
flags = ("injection_missing", "tilt_missing", "saturated")
values = [len(manifest["accumulations"]), case["blocks"], case.get("shift", 5), int(case.get("window", True)),
          manifest["qualified"], int(manifest["valid"]), int(manifest["changed"])]
values += [int(manifest[name]) for name in flags]
values += manifest["fit"] + manifest["theta"] + manifest["new_theta"]
for accumulation in manifest["accumulations"]:
    values += [accumulation["shape"], accumulation["clipped"]]
    values += [int(accumulation[name]) for name in flags] + [accumulation["qualified"]]
with open(os.path.join(sys.argv[1], "expect.txt"), "w") as handle:
    handle.write("".join("%d\n" % value for value in values))
EOF
}

# Write the tracking solver vectors of the short or the long set
track_vectors() {
    local set=$1
    echo "writing tracking solver vectors, $set set"
    rm -rf "$build/vectors/track"
    python3 sim/unit/track_vectors.py --set "$set" --jobs 3 --out "$build/vectors/track" \
        > "$build/logs/vectors_track.log" 2>&1
}

# Print the bank of every block of a case
plan() {
    python3 -c "import json, sys; print(''.join(str(b) for b in json.load(open(sys.argv[1]))['bank_per_block']))" \
        "$build/vectors/$1/manifest.json"
}

# Add line coverage on request, one file a run
coverage_build=()
if [ "${COVERAGE:-0}" = 1 ]; then
    mkdir -p "$build/coverage"
    coverage_build=(--coverage-line)
fi

# Build one testbench for one simulator
compile() {
    local sim=$1 top=$2 tag=$3
    shift 3
    local files
    files=$(python3 sim/unit/sources.py "$root" "$top") || return 1
    local log="$build/logs/build_${sim}_$tag.log"
    echo "building $tag with $sim"
    if [ "$sim" = verilator ]; then
        mkdir -p "$build/verilator"
        # Start every register and memory at a random value, so a read before a write shows up
        verilator --binary --timing -j ${UNIT_JOBS:-0} -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
            ${coverage_build[@]+"${coverage_build[@]}"} --top-module "$top" "$@" -Isim/models \
            -Mdir "$build/verilator/$tag" -o "$tag" $files > "$log" 2>&1
    else
        local params=()
        for option in "$@"; do
            params+=("-P$top.${option#-G}")
        done
        mkdir -p "$build/icarus"
        iverilog -g2012 -s "$top" "${params[@]}" -Isim/models -o "$build/icarus/$tag.vvp" $files > "$log" 2>&1
    fi
}

# Run one built testbench
simulate() {
    local sim=$1 tag=$2 name=$3
    shift 3
    local log="$build/logs/${sim}_$name.log"
    # Allow an Icarus long capture sweep an hour, since it takes 10 to 14
    # minutes alone and the release runs it beside every other step
    local run_limit=1200
    [ "${UNIT_LENGTH:-short}" = full ] && [ "$sim" = icarus ] && run_limit=3600
    echo "running $name on $sim"
    if [ "$sim" = verilator ]; then
        [ ${#coverage_build[@]} -eq 0 ] || set -- +verilator+coverage+file+$build/coverage/$name.dat "$@"
        timeout "$run_limit" "$build/verilator/$tag/$tag" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1
    else
        timeout "$run_limit" vvp -n "$build/icarus/$tag.vvp" "$@" > "$log" 2>&1
    fi
    local code=$?
    grep -E 'mismatch|block [0-9]+:|latency|longest update|order_error|passed' "$log" | head -12 | sed 's/^/    /'
    record "${sim}_$name" "$code" "$log"
}

# Build one testbench, counting a failed build as a failed run
build_bench() {
    local sim=$1 tag=$3
    compile "$@" && return 0
    record "${sim}_build_$tag" 1 "$build/logs/build_${sim}_$tag.log"
    return 1
}

# Cases of each bench
fft_cases="ci_short dc_full_scale square_clipped unit_fft_noise unit_negative_dc"
pair_cases="random_swap unit_fft_noise dc_full_scale square_clipped"
chain_cases="random_swap ci_short"
accumulator_cases="cal_white cal_one_block cal_short cal_second_pass cal_coloured cal_coloured_no_window cal_no_injection cal_saturating cal_clip_boundary cal_tilt_missing cal_few_qualified"
solver_pairs="cal_short:cal_white,cal_second_pass:cal_coloured cal_saturating:cal_no_injection,cal_tilt_missing:cal_few_qualified,cal_coloured_no_window:cal_second_pass"
builder_cases="cal_short cal_second_pass cal_white cal_no_injection cal_saturating cal_tilt_missing"
solver_cases="cal_ratio_limit"

# Capture scenarios and their seeds. UNIT_LENGTH=full runs the long form of
# each under its own name, so that each form has its own listed misses.
# CAPTURE_CASES picks some of them, in the same form.
capture_cases=${CAPTURE_CASES:-"stream:1 reset:1 stop:1 stop180:1 boards:7 errors:1 no_edge:1 wide_skew:1 clock_level:3 misplaced:1 skew_late:6 skew_early:1 skew_spread:1"}

# Runs of the benches that do more than one plain run. A bench without a
# function here is built and run once under its own name.

fft_runs() {
    local sim=$1 top=$2 direction inverse tag pattern case dir files
    for direction in forward inverse; do
        inverse=$([ $direction = inverse ] && echo 1 || echo 0)
        tag=fft_$direction
        build_bench "$sim" "$top" "$tag" -GINVERSE=$inverse || continue
        pattern=0
        for case in $fft_cases; do
            dir=$build/vectors/$case
            pattern=$(( (pattern + 1) % 4 ))
            if [ $direction = forward ]; then
                files=(+stimulus=$dir/fwd_in.hex +expected=$dir/fwd_out.hex +in_part=16 +out_part=27)
            else
                files=(+stimulus=$dir/inv_in.hex +expected=$dir/inv_out.hex +in_part=29 +out_part=29 +swap=1)
            fi
            simulate "$sim" "$tag" "${tag}_$case" "${files[@]}" +pattern=$pattern +label=${tag}_$case
        done
        simulate "$sim" "$tag" "${tag}_order_error" "${files[@]}" +misplace=1 +label=${tag}_order_error
    done
}

pair_runs() {
    local sim=$1 top=$2 case banks
    build_bench "$sim" "$top" pair || return
    for case in $pair_cases; do
        banks=$(plan "$case")
        simulate "$sim" pair "pair_$case" +vectors=$build/vectors/$case +banks=$banks +label=pair_$case
    done
    banks=$(plan random_swap)
    simulate "$sim" pair pair_random_swap_no_gap +vectors=$build/vectors/random_swap +banks=$banks \
        +gap=0 +label=pair_random_swap_no_gap
    simulate "$sim" pair pair_control_reset +vectors=$build/vectors/random_swap +banks=$banks \
        +control_reset=1 +label=pair_control_reset
    simulate "$sim" pair pair_order_error +vectors=$build/vectors/random_swap +banks=$banks \
        +pause_inside=1 +label=pair_order_error
}

chain_runs() {
    local sim=$1 top=$2 case banks
    build_bench "$sim" "$top" chain || return
    for case in $chain_cases; do
        banks=$(plan "$case")
        simulate "$sim" chain "chain_$case" +vectors=$build/vectors/$case +banks=$banks +label=chain_$case
    done
    banks=$(plan ci_short)
    simulate "$sim" chain chain_resync +vectors=$build/vectors/ci_short +banks=$banks +passes=3 \
        +offset=3 +label=chain_resync
    simulate "$sim" chain chain_reset +vectors=$build/vectors/ci_short +banks=$banks +passes=2 \
        +reset_pass=1 +label=chain_reset

    # Sync twice in mid-stream with clipped words in flight, then run the whole case
    banks=$(plan chain_clip)
    simulate "$sim" chain chain_clip +vectors=$build/vectors/chain_clip +banks=$banks +label=chain_clip
    simulate "$sim" chain chain_clip_sync +vectors=$build/vectors/chain_clip +banks=$banks +passes=3 \
        +cut0=2904 +cut1=5810 +label=chain_clip_sync
}

accumulator_runs() {
    local sim=$1 top=$2 case domain

    build_bench "$sim" "$top" accumulator || return
    for case in $accumulator_cases; do
        simulate "$sim" accumulator "accumulator_$case" +vectors=$build/vectors/$case \
            +label=accumulator_$case
    done
    simulate "$sim" accumulator accumulator_cut +vectors=$build/vectors/cal_short +cut=1 \
        +label=accumulator_cut
    for domain in proc acc ctrl; do
        simulate "$sim" accumulator "accumulator_reset_$domain" +vectors=$build/vectors/cal_white \
            +reset=$domain +label=accumulator_reset_$domain
    done
    simulate "$sim" accumulator accumulator_abandon +vectors=$build/vectors/cal_white +abandon=1 \
        +label=accumulator_abandon

    # Pass over clipped blocks in clean mode: before the first taken block, in turn and out of turn, and after the last
    simulate "$sim" accumulator accumulator_clean +vectors=$build/vectors/cal_short +clean=1 +clips=1001101110010 \
        +label=accumulator_clean
}

solver_runs() {
    local sim=$1 top=$2 number pairs
    build_bench "$sim" "$top" solver || return
    number=0
    for pairs in $solver_pairs; do
        number=$((number + 1))
        simulate "$sim" solver "solver_rounds_$number" +vectors=$build/vectors +pairs=$pairs \
            +label=solver_rounds_$number
    done
    simulate "$sim" solver solver_reset +vectors=$build/vectors +pairs=cal_white:cal_short +reset_solve=1 \
        +label=solver_reset

    # Put steps exactly on the power ratio limit and one count past it, on each input in turn
    simulate "$sim" solver solver_ratio_limit +vectors=$build/vectors \
        +pairs=cal_ratio_limit:cal_white,cal_white:cal_ratio_limit +label=solver_ratio_limit

    # Start every Verilator register at zero instead of the random values of the other runs
    simulate "$sim" solver solver_zero_start +vectors=$build/vectors +pairs=cal_short:cal_white \
        +verilator+rand+reset+0 +label=solver_zero_start
}

builder_runs() {
    local sim=$1 top=$2 case
    build_bench "$sim" "$top" builder || return
    for case in $builder_cases; do
        simulate "$sim" builder "builder_$case" +vectors=$build/vectors/$case +label=builder_$case
    done
    simulate "$sim" builder builder_reset +vectors=$build/vectors/cal_short +reset=1 +label=builder_reset
}

snapshot_runs() {
    local sim=$1 top=$2
    build_bench "$sim" "$top" snapshot || return
    simulate "$sim" snapshot snapshot +label=snapshot
    simulate "$sim" snapshot snapshot_control_reset +control_reset=1 +label=snapshot_control_reset
}

flash_runs() {
    local sim=$1 top=$2
    build_bench "$sim" "$top" flash || return
    simulate "$sim" flash flash +label=flash

    # Build a flash that never finishes, against a short poll limit
    build_bench "$sim" "$top" flash_limit -GPOLL_GAP=64 -GPOLL_LIMIT=16 -GERASE_NS=1.0e9 || return
    simulate "$sim" flash_limit flash_poll_limit +limit=1 +label=flash_poll_limit
}

# The first case of each run is also run with a start while busy, and in the abort and reset runs
# it is stopped at a quarter, half and three quarters and 10 cycles before its end.
# Only track_cycles fails an update above the 300,000 cycles of the specification.
track_runs() {
    local sim=$1 top=$2 set=ci suffix= cases
    build_bench "$sim" "$top" track || return
    if [ "${UNIT_LENGTH:-short}" = full ]; then
        set=full
        suffix=_full
    fi
    cases=$(python3 sim/unit/track_vectors.py --list --set $set | tr ' ' ',')
    simulate "$sim" track "track_cases$suffix" +vectors=$build/vectors/track +cases=$cases \
        +label=track_cases$suffix
    simulate "$sim" track track_abort +vectors=$build/vectors/track +cases=white,three_terms,skew_alone \
        +interrupt=abort +label=track_abort
    simulate "$sim" track track_reset +vectors=$build/vectors/track +cases=band_clamped,two_pairs,ratios \
        +interrupt=reset +label=track_reset

    # Judge the update time alone, so that the runs above still show every other result
    simulate "$sim" track track_cycles +vectors=$build/vectors/track +cases=white,ratios,white_long \
        +cycle_limit=300000 +label=track_cycles
}

capture_runs() {
    local sim=$1 top=$2 case scenario seed form=() suffix=
    build_bench "$sim" "$top" capture || return

    # Give the watchdog room for the 0.33 ms ramp check that ends every training
    form=(+time_limit_us=8000)
    if [ "${UNIT_LENGTH:-short}" = full ]; then
        form=(+full +time_limit_us=32000)
        suffix=_full
    fi
    for case in $capture_cases; do
        scenario=${case%%:*}
        seed=${case#*:}
        simulate "$sim" capture "capture_$scenario$suffix" +scenario=$scenario +seed=$seed "${form[@]}" \
            +label=capture_$scenario$suffix
    done
}

# Say which kinds of vectors the chosen benches use
wanted=" "
for bench in $benches; do
    wanted="$wanted${vector_kinds[$bench]-} "
done

# Write the model vectors
if [[ $wanted == *" model "* ]]; then
    for case in $(echo $fft_cases $pair_cases $chain_cases | tr ' ' '\n' | sort -u); do
        vectors "$case" || { failed=$((failed + 1)); failures+=("vectors_$case"); echo "FAIL vectors $case"; }
    done
    for case in $chain_cases; do
        clip_vectors "$case" || { failed=$((failed + 1)); failures+=("clip_$case"); echo "FAIL clip flags $case"; }
    done
    clip_vectors chain_clip forced || { failed=$((failed + 1)); failures+=("clip_chain_clip"); echo "FAIL clip vectors chain_clip"; }
fi

# Write the calibration vectors
if [[ $wanted == *" calibration "* ]]; then
    for case in $(echo $accumulator_cases $builder_cases $solver_cases | tr ' ' '\n' | sort -u); do
        cal_vectors "$case" || { failed=$((failed + 1)); failures+=("vectors_$case"); echo "FAIL vectors $case"; }
    done
fi

# Write the tracking solver vectors
if [[ $wanted == *" tracking "* ]]; then
    track_set=ci
    [ "${UNIT_LENGTH:-short}" = full ] && track_set=full
    track_vectors $track_set || { failed=$((failed + 1)); failures+=("vectors_track"); echo "FAIL vectors track, log $build/logs/vectors_track.log"; }
fi

# Build and run every bench on every simulator
for sim in $simulators; do
    for bench in $benches; do
        if [ -z "${tops[$bench]+set}" ]; then
            failed=$((failed + 1))
            failures+=("$bench")
            echo "FAIL $bench is not a bench of this script"
            continue
        fi
        if [[ " ${runs_on[$bench]} " != *" $sim "* ]]; then
            echo "$bench does not run on $sim"
            continue
        fi

        # Count a missing RTL file under the name of the first one
        missing=0
        for file in ${needs[$bench]}; do
            [ "$file" = - ] || [ -f "$file" ] || missing=1
        done
        if [ $missing -ne 0 ]; then
            first=${needs[$bench]%% *}
            record "${sim}_$(basename "$first" .sv)" 1 /dev/null
            continue
        fi

        if declare -F "${bench}_runs" > /dev/null; then
            "${bench}_runs" "$sim" "${tops[$bench]}"
        else
            build_bench "$sim" "${tops[$bench]}" "$bench" && simulate "$sim" "$bench" "$bench" +label=$bench
        fi
    done
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$listed listed misses (see $listed_file)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
