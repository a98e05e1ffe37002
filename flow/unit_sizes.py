#!/usr/bin/env python3
# Unit sizes against the shipping image

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SHIPPING = "404d457"
TOP = "mmc_top"

RESOURCES = ["LUT4", "FF", "DP16KD", "MULT18X18D"]
BARRED = ["LUT4", "DP16KD", "MULT18X18D"]

# LUT4 positions each cell takes after packing, as nextpnr's LUT4 total
# counts them: a CCU2C is two LUT4, and a TRELLIS_DPR16X4 is four LUT4 in
# RAM mode and the two of its write slice
WEIGHTS = {
    "LUT4": {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6},
    "FF": {"TRELLIS_FF": 1},
    "DP16KD": {"DP16KD": 1},
    "MULT18X18D": {"MULT18X18D": 1},
}
# Cells that take none of the four resources
OTHER_CELLS = {"$_TBUF_", "CLKDIVF", "DCCA", "DELAYF", "ECLKBRIDGECS", "ECLKSYNCB", "EHXPLLL", "IDDRX2F",
               "ODDRX2F", "USRMCLK", "DCSC", "OSCG", "DELAYG", "IDDRX1F", "ODDRX1F", "ALU54B", "TRELLIS_IO",
               "BB", "IB", "OB", "GSR", "PUR", "SGSR", "JTAGG", "EXTREFB", "DCUA", "PCSCLKDIV", "DTR"}

EXPLANATION = """\
How the figures are counted:
  synth_ecp5 flattens the image, so the whole-design synthesis (flow/synth.sh)
  keeps only the figures of mmc_top. The per-unit figures come from a second
  synthesis of the same sources and top with read_slang --keep-hierarchy and
  synth_ecp5 -noflatten, read from yosys stat -json per module and summed
  down the hierarchy of each instance of mmc_top. That run optimizes no logic
  across a unit boundary, so its sum is slightly above the flattened image.
  The totals and the bar are the flattened image's, the figures the image is
  placed from. LUT4 counts the LUT4 positions of nextpnr's packed total:
  LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. FF counts TRELLIS_FF. DP16KD and
  MULT18X18D count those cells. The bar is a tenth of the shipping image,
  rounded down, for LUT4, DP16KD and MULT18X18D."""


class SizeError(Exception):
    pass


def log(text):
    print(f"unit_sizes: {text}", flush=True)


def sources_of(tree):
    packages = sorted(glob.glob(os.path.join(tree, "rtl", "*", "*_pkg.sv")))
    others = sorted(path for path in glob.glob(os.path.join(tree, "rtl", "*", "*.sv")) if not path.endswith("_pkg.sv"))
    if not others:
        raise SizeError(f"no RTL under {tree}/rtl")
    return packages + others


def export(commit, folder):
    full = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", f"{commit}^{{commit}}"],
                          capture_output=True, text=True)
    if full.returncode != 0:
        raise SizeError(f"no commit {commit}: {full.stderr.strip()}")
    target = os.path.join(folder, "src-" + full.stdout.strip()[:12])
    if not os.path.isdir(os.path.join(target, "rtl")):
        os.makedirs(target, exist_ok=True)
        archive = subprocess.run(["git", "-C", ROOT, "archive", full.stdout.strip(), "rtl"], capture_output=True)
        if archive.returncode != 0:
            raise SizeError(f"cannot export {commit}: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", target], input=archive.stdout, check=True)
    return target


def digest(sources):
    # Key the build folders on the source contents, so equal trees share one run
    hasher = hashlib.sha256()
    for path in sources:
        hasher.update(os.path.basename(path).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()[:16]


def hierarchical_synthesis(sources, out):
    os.makedirs(out, exist_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = (f"read_slang --keep-hierarchy --unroll-limit=1000000 --empty-blackboxes {datdir}/ecp5/cells_bb.v "
              f"{' '.join(sources)} --top {TOP}; synth_ecp5 -nowidelut -noflatten -top {TOP}; "
              f"tee -q -o {out}/stat.json stat -json -top {TOP}")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout
    stamp = hashlib.sha256((script + version).encode()).hexdigest()
    stamp_path = os.path.join(out, "synth.stamp")
    if os.path.exists(os.path.join(out, "stat.json")) and os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            if handle.read() == stamp:
                return f"hierarchical synthesis in {out} is up to date"
    for name in ("stat.json", "synth.stamp"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    start = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "synth.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SizeError(f"hierarchical synthesis failed, see {out}/synth.log")
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    return f"hierarchical synthesis in {out} took {time.time() - start:.0f} s"


def flat_synthesis(sources, out):
    result = subprocess.run([os.path.join(HERE, "synth.sh"), TOP, out, *sources], capture_output=True, text=True)
    if result.returncode != 0:
        raise SizeError(f"flow/synth.sh failed in {out}: {result.stdout}{result.stderr}")
    return result.stdout.strip().splitlines()[-1]


def weigh(cells, where):
    figures = dict.fromkeys(RESOURCES, 0)
    for cell, count in cells.items():
        counted = False
        for resource, weights in WEIGHTS.items():
            if cell in weights:
                figures[resource] += weights[cell] * count
                counted = True
        if not counted and cell not in OTHER_CELLS:
            raise SizeError(f"{where}: cannot count cell type {cell}")
    return figures


def read_flat(path):
    # Take the cell list of mmc_top from the stat text, which must add up
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index(f"=== {TOP} ===")
    except ValueError:
        raise SizeError(f"{path}: no statistics of {TOP}")
    total = None
    cells = {}
    for line in lines[start + 1:]:
        match = re.fullmatch(r"\s+(\d+)\s+cells", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.fullmatch(r"\s+(\d+)\s+(\S+)", line)
        if total is not None and match:
            cells[match.group(2)] = int(match.group(1))
        elif total is not None and line.strip():
            break
    if total is None or sum(cells.values()) != total:
        raise SizeError(f"{path}: the cell list does not add up to the cell count")
    return weigh(cells, path)


def read_hierarchy(path):
    with open(path) as handle:
        modules = {name.lstrip("\\"): module["num_cells_by_type"] for name, module in json.load(handle)["modules"].items()}
    if TOP not in modules:
        raise SizeError(f"{path}: no module {TOP}")

    def totals(name):
        figures = dict.fromkeys(RESOURCES, 0)
        local = {}
        for cell, count in modules[name].items():
            cell = cell.lstrip("\\")
            if cell in modules:
                for resource, value in totals(cell).items():
                    figures[resource] += value * count
            else:
                local[cell] = count
        for resource, value in weigh(local, f"{path} module {name}").items():
            figures[resource] += value
        return figures

    units = {}
    own = {}
    for cell, count in modules[TOP].items():
        cell = cell.lstrip("\\")
        if cell in modules:
            module, _, instance = cell.partition("$")
            instance = instance[len(TOP) + 1:] if instance.startswith(TOP + ".") else cell
            units[instance] = (module, totals(cell))
        else:
            own[cell] = count
    units[f"{TOP} (own cells)"] = (TOP, weigh(own, f"{path} module {TOP}"))
    return units, totals(TOP)


def judge(base_image, tree_image):
    verdicts = []
    for resource in BARRED:
        growth = tree_image[resource] - base_image[resource]
        limit = base_image[resource] // 10
        verdicts.append((resource, growth, limit, growth <= limit))
    return verdicts


def side(label, sources, folder):
    key = digest(sources)
    return label, key, os.path.join(folder, key, "hierarchy"), os.path.join(folder, key, "flat")


def main():
    parser = argparse.ArgumentParser(description="Unit sizes of the working tree against the shipping image")
    parser.add_argument("--commit", default=SHIPPING, help=f"shipping commit ({SHIPPING})")
    parser.add_argument("--tree", default=ROOT, help="tree whose rtl/ is measured (the working tree)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flow", "sizes"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--markdown", help="write the table to this file")
    args = parser.parse_args()
    start = time.time()
    tree_label = "tree" if os.path.abspath(args.tree) == ROOT else os.path.relpath(args.tree)
    log(f"{tree_label} against {args.commit}")

    try:
        base_sources = sources_of(export(args.commit, args.build))
        tree_sources = sources_of(args.tree)
    except (SizeError, OSError, subprocess.SubprocessError) as error:
        log(f"FAIL, {error}")
        print("0 passed, 1 failed")
        return 1
    sides = [side(args.commit, base_sources, args.build), side(tree_label, tree_sources, args.build)]
    same = sides[0][1] == sides[1][1]
    if same:
        log(f"the two trees have the same sources ({sides[0][1]}), so each synthesis runs once")

    # Run both syntheses of each distinct source set side by side
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (label, key, hierarchy, flat), sources in zip(sides, (base_sources, tree_sources)):
            if (key, "hierarchy") in jobs:
                continue
            log(f"synthesizing {label} ({len(sources)} files) flattened and with its hierarchy")
            jobs[(key, "hierarchy")] = pool.submit(hierarchical_synthesis, sources, hierarchy)
            jobs[(key, "flat")] = pool.submit(flat_synthesis, sources, flat)
        failed = False
        for (key, kind), job in jobs.items():
            try:
                log(job.result())
            except (SizeError, OSError, subprocess.SubprocessError) as error:
                log(f"FAIL, {error}")
                failed = True
    if failed:
        print("0 passed, 1 failed")
        return 1

    try:
        base_units, base_sum = read_hierarchy(os.path.join(sides[0][2], "stat.json"))
        tree_units, tree_sum = read_hierarchy(os.path.join(sides[1][2], "stat.json"))
        base_image = read_flat(os.path.join(sides[0][3], "stat.txt"))
        tree_image = read_flat(os.path.join(sides[1][3], "stat.txt"))
    except (SizeError, OSError, ValueError, KeyError) as error:
        log(f"FAIL, {error}")
        print("0 passed, 1 failed")
        return 1

    # Tabulate every unit and the totals
    zero = dict.fromkeys(RESOURCES, 0)
    header = ["Unit", "Module"] + [f"{resource} {side}" for resource in RESOURCES
                                    for side in (args.commit, "now", "growth")]
    rows = []
    for unit in sorted(set(base_units) | set(tree_units), key=lambda name: (name.startswith(TOP), name)):
        module = (tree_units.get(unit) or base_units.get(unit))[0]
        old = base_units.get(unit, (module, zero))[1]
        new = tree_units.get(unit, (module, zero))[1]
        rows.append([unit, module] + [value for resource in RESOURCES
                                      for value in (old[resource], new[resource], new[resource] - old[resource])])
    rows.append(["sum of the units", ""] + [value for resource in RESOURCES for value in
                                           (base_sum[resource], tree_sum[resource],
                                            tree_sum[resource] - base_sum[resource])])
    rows.append(["image, flattened", ""] + [value for resource in RESOURCES for value in
                                           (base_image[resource], tree_image[resource],
                                            tree_image[resource] - base_image[resource])])
    bar = {resource: base_image[resource] // 10 for resource in BARRED}
    rows.append(["bar (a tenth of the shipping image)", ""] +
                [value for resource in RESOURCES for value in
                 (("", "", bar[resource]) if resource in bar else ("", "", ""))])

    widths = [max(len(f"{row[column]:,}" if isinstance(row[column], int) else str(row[column]))
                  for row in rows + [header]) for column in range(len(header))]

    def cell(value):
        return f"{value:,}" if isinstance(value, int) else str(value)

    print(EXPLANATION)
    print("  ".join(name.ljust(widths[index]) if index < 2 else name.rjust(widths[index])
                    for index, name in enumerate(header)))
    for row in rows:
        print("  ".join(cell(value).ljust(widths[index]) if index < 2 else cell(value).rjust(widths[index])
                        for index, value in enumerate(row)))

    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write("| " + " | ".join(header) + " |\n")
            handle.write("|---|---|" + "---:|" * (len(header) - 2) + "\n")
            for row in rows:
                handle.write("| " + " | ".join(cell(value) for value in row) + " |\n")
        log(f"wrote {args.markdown}")

    # Judge the image's growth against the bar
    passed = failed = 0
    for resource, growth, limit, met in judge(base_image, tree_image):
        log(f"{'ok' if met else 'FAIL'}, {resource} grows by {growth:,} against at most {limit:,}")
        passed += met
        failed += not met
    log(f"finished in {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
