#!/usr/bin/env bash
# Whole-design synthesis, place and route and bitstream
set -euo pipefail

flow=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$flow")
out=${1:-$root/build/flow/mmc_top}
mapfile -t sources < <(ls "$root"/rtl/*/*_pkg.sv; ls "$root"/rtl/*/*.sv | grep -v '_pkg\.sv$' | sort)

# Check the pin plan and constraints against the generator
python3 "$flow/pinplan.py" --check

# Synthesize and match the ports to the pins
"$flow/synth.sh" mmc_top "$out" "${sources[@]}"
python3 "$flow/pinplan.py" --check --netlist "$out/mmc_top.json"

# Check every clock crossing of the netlist against the crossing table
python3 "$flow/crossing_check.py" --markdown "$out/crossings.md" "$out/mmc_top.json"

# Place and route on the four seeds, pack the bitstreams
"$flow/seeds.sh" --crossings "$flow/crossings.csv" --skews "$flow/skews.csv" "$out/mmc_top.json" "$flow/mmc_top.lpf" "$out"
