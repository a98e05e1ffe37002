#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: flow/ooc.sh UNIT[:NAME=VALUE,...] MHZ OUT_DIR FILE..." >&2
    exit 2
fi
flow=$(dirname "$0")
unit=${1%%:*}
settings=$1
mhz=$2
out=$3
shift 3

# Synthesize the unit alone
"$flow/synth.sh" "$settings" "$out" "$@"

# Skip when the netlist, target and tools are unchanged
stamp=$( { cat "$0" "$out/$unit.json"; nextpnr-ecp5 --version 2>&1; echo "$mhz"; } | sha256sum | cut -d' ' -f1)
if [[ -f $out/rc && $(cat "$out/pnr.stamp" 2>/dev/null) == "$stamp" ]]; then
    echo "ooc: $settings is up to date (exit $(cat "$out/rc"))"
    exit "$(cat "$out/rc")"
fi
rm -f "$out/pnr.stamp" "$out/rc" "$out/report.json"

# Place and route without pins or global clocks, at the margin target
echo "ooc: $settings at $mhz MHz"
start=$SECONDS
set +e
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$unit.json" \
    --freq "$mhz" --placer static --seed 1 --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1
rc=$?
set -e
echo "$rc" > "$out/rc"
echo "$stamp" > "$out/pnr.stamp"
echo "ooc: $settings finished with exit $rc in $((SECONDS - start)) s"
exit "$rc"
