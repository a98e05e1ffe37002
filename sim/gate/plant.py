#!/usr/bin/env python3
"""Copy of the netlist with one LUT4 inverted"""

import argparse
import json
import re
import sys


def fail(text):
    print(f"plant: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="sim/gate/plant.py")
    parser.add_argument("--json", required=True, help="netlist of the same run, to pick the LUT")
    parser.add_argument("--netlist", required=True, help="Verilog netlist to copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="sides[0].chain.pair.corr_out_re",
                        help="the first LUT4 by name under this path that feeds a flop's data input is inverted")
    args = parser.parse_args()

    # Pick a LUT whose output is the data input of a flop
    with open(args.json) as handle:
        cells = json.load(handle)["modules"]["mmc_top"]["cells"]
    data_inputs = {cell["connections"]["DI"][0] for cell in cells.values() if cell["type"] == "TRELLIS_FF"}
    candidates = sorted(name for name, cell in cells.items()
                        if cell["type"] == "LUT4" and name.startswith(args.prefix)
                        and cell["connections"]["Z"][0] in data_inputs)
    if not candidates:
        fail(f"no LUT4 under {args.prefix} feeds a flop")
    name = candidates[0]

    # Find its INIT in the Verilog netlist, between the cell type and the instance name
    with open(args.netlist) as handle:
        lines = handle.readlines()
    instance = f") \\{name}  (\n"
    found = [number for number, line in enumerate(lines) if line.lstrip() == instance.lstrip()]
    if len(found) != 1:
        fail(f"{name} appears {len(found)} times in {args.netlist}")
    init = found[0] - 1
    while init >= 0 and not re.search(r"\.INIT\(16'h[0-9a-fA-F]{4}\)", lines[init]):
        if re.match(r"^\s*\w+ #\($", lines[init]):
            fail(f"no INIT above {name}")
        init -= 1
    if init < 0:
        fail(f"no INIT above {name}")

    # Invert it, so its output is wrong for every input
    old = re.search(r"16'h([0-9a-fA-F]{4})", lines[init]).group(1)
    new = f"{~int(old, 16) & 0xFFFF:04x}"
    lines[init] = lines[init].replace(f"16'h{old}", f"16'h{new}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"plant: LUT4 {name} INIT {old} -> {new} in {args.out}, first of {len(candidates)} under {args.prefix} "
          "that feed a flop")


if __name__ == "__main__":
    main()
