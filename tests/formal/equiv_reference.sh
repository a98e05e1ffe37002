#!/usr/bin/env bash
# Equivalence of rewritten units with their earlier form

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_BUILD:-$root/build/formal}/equiv_reference
rm -rf "$work" && mkdir -p "$work"
rtl=$root/rtl
passed=0
failed=0

if ! command -v yosys > /dev/null; then
    echo "FAIL yosys not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Prove one unit against its reference copy, or show that a planted copy fails
prove() {
    local unit=$1 gate=$2 name=$3
    shift 3
    local folder=$work/$name
    mkdir -p "$folder"
    sed "s/^module $unit /module ${unit}_reference /" "$root/tests/formal/reference/$unit.sv" > "$folder/reference.sv"
    if ! grep -q "^module ${unit}_reference " "$folder/reference.sv"; then
        echo "FAIL $name: no module $unit in the reference copy"
        return 2
    fi

    # Apply the stated change of behaviour to the reference, if the unit has one
    local edit=$root/tests/formal/${unit}_reference.sed
    if [ -f "$edit" ]; then
        sed -f "$edit" "$folder/reference.sv" > "$folder/reference_edited.sv"
        if cmp -s "$folder/reference.sv" "$folder/reference_edited.sv"; then
            echo "FAIL $name: $(basename "$edit") changed nothing in the reference copy"
            return 2
        fi
        mv "$folder/reference_edited.sv" "$folder/reference.sv"
    fi

    # Set the unit up as its earlier use sees it, if it has grown an option since
    local setup=$root/tests/formal/${unit}_gate.sed
    if [ -f "$setup" ]; then
        sed -f "$setup" "$gate" > "$folder/gate.sv"
        if cmp -s "$gate" "$folder/gate.sv"; then
            echo "FAIL $name: $(basename "$setup") changed nothing in the unit"
            return 2
        fi
        gate=$folder/gate.sv
    fi
    local units=""
    [ $# -gt 0 ] && units="read_verilog -sv -lib $*"
    cat > "$folder/proof.ys" <<YS
read_verilog -lib $(yosys-config --datdir)/ecp5/cells_bb.v
$units
read_verilog -sv $folder/reference.sv $gate
hierarchy -check
proc
async2sync
opt_clean
equiv_make ${unit}_reference $unit equiv
hierarchy -top equiv
equiv_simple -seq 5 -ignore-unknown-cells
equiv_induct -seq 5 -ignore-unknown-cells
equiv_status -assert
YS
    yosys -q -l "$folder/proof.log" "$folder/proof.ys" > /dev/null 2>&1
    local rc=$?
    if grep -q "Equivalence successfully proven" "$folder/proof.log"; then
        return 0
    elif grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$folder/proof.log"; then
        return 1
    fi
    echo "FAIL $name: yosys ended with $rc and no equivalence verdict, see $folder/proof.log"
    return 2
}

# Check one unit and a copy with one planted change
check() {
    local unit=$1 plant=$2
    shift 2
    local source=$rtl/$(cd "$rtl" && ls */"$unit.sv")
    local against=tests/formal/reference/$unit.sv
    [ -f "$root/tests/formal/${unit}_reference.sed" ] && against="$against with tests/formal/${unit}_reference.sed"
    [ -f "$root/tests/formal/${unit}_gate.sed" ] && against="$against, the unit set up by tests/formal/${unit}_gate.sed"
    echo "equiv: $unit against $against"
    prove "$unit" "$source" "$unit" "$@"
    case $? in
        0) passed=$((passed + 1)); echo "PASS $unit equivalent to its reference" ;;
        1) failed=$((failed + 1)); echo "FAIL $unit differs from its reference: $(grep -m1 'Unproven' "$work/$unit/proof.log")" ;;
        *) failed=$((failed + 1)) ;;
    esac

    sed "$plant" "$source" > "$work/${unit}_planted.sv"
    if cmp -s "$source" "$work/${unit}_planted.sv"; then
        failed=$((failed + 1)); echo "FAIL $unit planted copy: the change '$plant' matched nothing"
        return
    fi
    prove "$unit" "$work/${unit}_planted.sv" "${unit}_planted" "$@"
    case $? in
        1) passed=$((passed + 1)); echo "PASS $unit planted copy fails the proof" ;;
        0) failed=$((failed + 1)); echo "FAIL $unit planted copy proven equivalent" ;;
        *) failed=$((failed + 1)) ;;
    esac
}

# Link word register moved beside the pins, and the gearing reset copied
# beside each cell, against a reference whose gearing leaves reset one cycle
# after the link reset
check link_tx "s/({32{pick_word}}            & data_word)/({32{pick_word}} \& {data_word[31:1], 1'b0})/"

# Accumulator input with its last tap flagged ahead, and with clean_only low
# since the clean-block rule was added
check cal_acc_input "s/in_last  <= (in_index == LAST_TAP - 11'd1);/in_last  <= (in_index == LAST_TAP - 11'd2);/" \
    "$rtl"/calibration/cal_acc_scale.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
