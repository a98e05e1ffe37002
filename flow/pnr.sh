#!/usr/bin/env bash
# Place and route on one seed
set -euo pipefail

mode=full
if [[ ${1:-} == --pack-only ]]; then
    mode=pack
    shift
fi
if [[ $# -lt 3 ]]; then
    echo "usage: flow/pnr.sh [--pack-only] JSON LPF OUT_DIR [SEED]" >&2
    exit 2
fi
json=$1
lpf=$2
out=$3
seed=${4:-1}
mkdir -p "$out"

device=(--85k --package CABGA381 --speed 8)
floorplan=$(dirname "$0")/floorplan.py

# Skip when the netlist, constraints, settings and tools are unchanged
stamp=$( { cat "$0" "$json" "$lpf" "$floorplan"; nextpnr-ecp5 --version 2>&1; ecppack --help 2>&1 | head -1; echo "$mode $seed"; } | sha256sum | cut -d' ' -f1)
if [[ -f $out/rc && $(cat "$out/pnr.stamp" 2>/dev/null) == "$stamp" ]]; then
    echo "pnr: $out is up to date (exit $(cat "$out/rc"))"
    exit "$(cat "$out/rc")"
fi
rm -f "$out/pnr.stamp" "$out/rc" "$out/report.json" "$out/top.config" "$out/routed.json" "$out/top.bit"

start=$SECONDS
set +e
if [[ $mode == pack ]]; then
    echo "pnr: packing $json"
    nextpnr-ecp5 "${device[@]}" --lpf "$lpf" --json "$json" --pack-only \
        --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1
    rc=$?
else
    # Stop a seed whose router no longer converges, so the release ends
    limit=${PNR_TIMEOUT:-6300}
    echo "pnr: seed $seed, placing and routing $json"
    timeout "$limit" nextpnr-ecp5 "${device[@]}" --lpf "$lpf" --json "$json" --placer static --seed "$seed" \
        --pre-place "$floorplan" --report "$out/report.json" --detailed-timing-report --textcfg "$out/top.config" --write "$out/routed.json" \
        -l "$out/pnr.log" > "$out/pnr.out" 2>&1
    rc=$?
    [[ $rc -eq 124 ]] && echo "pnr: FAIL, seed $seed stopped after $limit s"
    grep "^floorplan:" "$out/pnr.out"

    # Pack the bitstream even when timing failed, so a packing fault shows up too
    if [[ -f $out/top.config ]]; then
        echo "pnr: seed $seed, packing the bitstream"
        ecppack --compress --input "$out/top.config" --bit "$out/top.bit" > "$out/ecppack.log" 2>&1
        pack_rc=$?
        echo "$pack_rc" > "$out/ecppack.rc"
        if [[ $rc -eq 0 && $pack_rc -ne 0 ]]; then
            rc=$pack_rc
        fi
    fi
fi
set -e

echo "$rc" > "$out/rc"
realpath "$json" > "$out/netlist.path"
echo "$stamp" > "$out/pnr.stamp"
echo "pnr: $out finished with exit $rc in $((SECONDS - start)) s"
exit "$rc"
