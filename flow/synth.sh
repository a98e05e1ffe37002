#!/usr/bin/env bash
# Synthesis for the ECP5
set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: flow/synth.sh TOP[:NAME=VALUE,...] OUT_DIR FILE..." >&2
    exit 2
fi
unit=$1
top=${unit%%:*}
out=$2
shift 2

# Take parameter overrides of the top after a colon
overrides=()
settings=()
if [[ $unit == *:* ]]; then
    IFS=, read -r -a settings <<< "${unit#*:}"
    for setting in "${settings[@]}"; do
        overrides+=(-G "$setting")
    done
fi

# Refuse a parameter that the sources never declare, since slang ignores it
for setting in "${settings[@]:-}"; do
    [[ -z $setting ]] && continue
    if ! grep -qE "parameter[^;=]*\b${setting%%=*}\b" "$@"; then
        echo "synth: no parameter ${setting%%=*} in the sources of $top" >&2
        exit 2
    fi
done
reader=${FLOW_READER:-slang}
mkdir -p "$out"

# Skip when the sources, this script and the tool are unchanged
stamp=$( { cat "$0"; yosys -V; echo "$unit $reader"; for file in "$@"; do echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [[ -f $out/$top.json && -f $out/$top.v && $(cat "$out/synth.stamp" 2>/dev/null) == "$stamp" ]]; then
    echo "synth: $top is up to date in $out"
    exit 0
fi
rm -f "$out/synth.stamp" "$out/$top.json" "$out/$top.v"

# Refuse overrides that the plain reader cannot apply
if [[ $reader != slang && ${#overrides[@]} -gt 0 ]]; then
    echo "synth: parameter overrides need the slang reader" >&2
    exit 2
fi

# Pick the front end. The ECP5 primitives are read as empty modules and kept
# as black boxes. The unroll limit is raised for the constant functions that
# build the rotation tables.
case $reader in
    verilog) read="read_verilog -sv $*" ;;
    slang)   read="read_slang ${overrides[*]} --unroll-limit=1000000 --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $* --top $top" ;;
    *)       echo "synth: unknown reader '$reader'" >&2; exit 2 ;;
esac

# Synthesize, writing the Verilog netlist for the gate-level run too
echo "synth: $top from $# files with $reader"
start=$SECONDS
if ! yosys -q -l "$out/synth.log" -p "$read; synth_ecp5 -nowidelut -top $top -json $out/$top.json; write_verilog -noattr $out/$top.v; tee -o $out/stat.txt stat"; then
    echo "synth: FAIL, see $out/synth.log" >&2
    exit 1
fi
echo "$stamp" > "$out/synth.stamp"
echo "synth: wrote $out/$top.json in $((SECONDS - start)) s"
