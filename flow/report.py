#!/usr/bin/env python3
# Place-and-route report

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pinplan import CLOCKS  # noqa: E402

# Clocks that only reach PLLs, edge clock buffers and I/O gearing have no
# fabric paths, so nextpnr gives them no Fmax. Their constraint must still
# be applied.
EDGE_ONLY = {"ref_clk", "adc_dco[0]", "adc_dco[2]", "left_adc_eclk", "right_adc_eclk",
             "left_link_eclk", "right_link_eclk"}
OPTIONAL = {"adc_dco[1]", "adc_dco[3]"}

ESTIMATES = {"LUT4": 44600, "DP16KD": 142, "MULT18X18D": 114}
RESOURCES = ["LUT4", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL",
             "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"]

FATAL_WARNINGS = [
    r"ignoring clock constraint",
    r"Overriding derived constraint",
    r"ignoring unsupported LPF command",
    r"is not recognised",
]

# A failing clock is logged as an error, or as a warning with --timing-allow-fail
PREFIX = r"(?:Info|Warning|ERROR):\s+"
FMAX = re.compile(PREFIX + r"Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
FMAX_PAIR = re.compile(PREFIX + r"Max frequency for\s+(.+?)\s+->\s+(.+?): ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
MAX_DELAY = re.compile(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*: ([\d.]+) ns$")
HOLD = re.compile(r"Info: (\d+) Hold/min time violations")
CONSTRAINED = re.compile(r"Info: constraining clock net '(.+)' to ([\d.]+) MHz")
LUTS = re.compile(r"Info:\s+Total LUT4s:\s+(\d+)/\s*(\d+)")
DFFS = re.compile(r"Info:\s+Total DFFs:\s+(\d+)/\s*(\d+)")
VERSION = re.compile(r"\((Version [^)]+)\)")


def clock_name(name):
    name = name.replace("$glbnet$", "")
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[: -len("$TRELLIS_IO_IN")]
    return name


def event_name(event):
    edge, _, name = event.partition(" ")
    return f"{edge} {clock_name(name)}" if name else clock_name(edge)


class Run:
    def __init__(self, path, pack_only, bitstream=True):
        self.path = path
        self.expect_bitstream = bitstream and not pack_only
        self.name = os.path.basename(os.path.normpath(path))
        self.pack_only = pack_only
        self.problems = []
        self.fmax = {}
        self.names = {}
        self.pairs = []
        self.crossings = []
        self.net_timings = None
        self.skews = []
        self.hold = None
        self.warnings = []
        self.constrained = {}
        self.utilization = {}
        self.exit_code = None
        self.bitstream = None

    def fail(self, text):
        self.problems.append(text)

    def read(self):
        log_path = os.path.join(self.path, "pnr.log")
        report_path = os.path.join(self.path, "report.json")
        for path in (log_path, report_path):
            if not os.path.exists(path):
                self.fail(f"missing {path}")
        if self.problems:
            return
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        with open(report_path) as handle:
            report = json.load(handle)

        self.read_exit_codes()
        self.read_log(lines)
        self.read_report(report)
        self.read_aliases()

    def read_aliases(self):
        # A clock net can carry several names in the synthesized netlist, and
        # nextpnr keeps only one of them
        path_file = os.path.join(self.path, "netlist.path")
        if self.pack_only or not self.fmax or not os.path.exists(path_file):
            return
        with open(open(path_file).read().strip()) as handle:
            netlist = json.load(handle)
        module = max(netlist["modules"].values(), key=lambda module: len(module.get("netnames", {})))
        names_of_bit = {}
        bit_of_name = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                full = name if len(net["bits"]) == 1 and offset == 0 else f"{name}[{offset + index}]"
                names_of_bit.setdefault(bit, []).append(full)
                bit_of_name[full] = bit
        for clock in list(self.fmax):
            bit = bit_of_name.get(clock)
            self.names[clock] = names_of_bit.get(bit, [clock])
            for alias in self.names[clock]:
                if alias not in self.fmax:
                    self.fmax[alias] = self.fmax[clock]

    def read_exit_codes(self):
        rc_path = os.path.join(self.path, "rc")
        if not os.path.exists(rc_path):
            self.fail("missing exit code of nextpnr")
        else:
            self.exit_code = int(open(rc_path).read())
            if self.exit_code != 0:
                self.fail(f"nextpnr or ecppack exited with {self.exit_code}")
        if not self.expect_bitstream:
            return
        pack_path = os.path.join(self.path, "ecppack.rc")
        if not os.path.exists(pack_path):
            self.fail("bitstream was not packed")
        else:
            self.bitstream = int(open(pack_path).read()) == 0
            if not self.bitstream:
                self.fail("ecppack failed")

    def read_log(self, lines):
        finished = any(line.strip() == "Info: Program finished normally." for line in lines)
        if not finished:
            self.fail("nextpnr did not finish normally")

        # errors, warnings and applied constraints
        for line in lines:
            if line.startswith("ERROR:") or "ERROR:" in line[:20]:
                self.fail(line.strip())
            if line.startswith("Warning:"):
                self.warnings.append(line[len("Warning:"):].strip())
                if any(re.search(pattern, line) for pattern in FATAL_WARNINGS):
                    self.fail(line.strip())
            if "out of legal range" in line:
                self.fail(line.strip())
            match = CONSTRAINED.match(line)
            if match:
                self.constrained[clock_name(match.group(1))] = float(match.group(2))
            match = VERSION.search(line)
            if match and not hasattr(self, "version"):
                self.version = match.group(1)

        # logic use before packing
        luts = [LUTS.match(line) for line in lines]
        luts = [match for match in luts if match]
        dffs = [DFFS.match(line) for line in lines]
        dffs = [match for match in dffs if match]
        if not luts or not dffs:
            self.fail("no 'Logic utilisation before packing' section")
        else:
            self.utilization["LUT4"] = (int(luts[0].group(1)), int(luts[0].group(2)))
            self.utilization["DFF"] = (int(dffs[0].group(1)), int(dffs[0].group(2)))

        if self.pack_only:
            return

        # final timing, after the router
        routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
        if not routed:
            self.fail("no 'Routing complete' line")
            return
        final = lines[routed[-1]:]
        for line in final:
            line = line.rstrip()
            if re.match(PREFIX + "Max frequency for", line):
                match = FMAX.match(line)
                pair = FMAX_PAIR.match(line)
                if match:
                    clock = clock_name(match.group(1))
                    self.fmax[clock] = (float(match.group(2)), float(match.group(4)), match.group(3))
                elif pair:
                    self.pairs.append((event_name(pair.group(1)), event_name(pair.group(2)),
                                       float(pair.group(3)), float(pair.group(5)), pair.group(4)))
                else:
                    self.fail(f"unparsed line: {line}")
            elif line.startswith("Info: Max delay"):
                match = MAX_DELAY.match(line)
                if match:
                    self.crossings.append((event_name(match.group(1)), event_name(match.group(2)),
                                           float(match.group(3))))
                else:
                    self.fail(f"unparsed line: {line}")
            match = HOLD.match(line)
            if match:
                self.hold = int(match.group(1))
        self.names = {clock: [clock] for clock in self.fmax}
        if not self.fmax:
            self.fail("no Fmax section after routing")
        elif self.hold is None:
            self.hold = 0

    def read_report(self, report):
        for section in ("utilization",) + (() if self.pack_only else ("fmax",)):
            if section not in report:
                self.fail(f"report.json has no '{section}' section")
        for name, figures in report.get("utilization", {}).items():
            try:
                self.utilization[name] = (int(figures["used"]), int(figures["available"]))
            except (KeyError, TypeError, ValueError):
                self.fail(f"unparsed utilization entry {name}: {figures}")
        for name in RESOURCES:
            if name not in self.utilization:
                self.fail(f"no utilization figure for {name}")

        self.net_timings = report.get("detailed_net_timings")

        # the JSON and the log must agree on every clock
        for name, figures in report.get("fmax", {}).items():
            clock = clock_name(name)
            if clock not in self.fmax:
                self.fail(f"clock {clock} in report.json but not in the log")
                continue
            if abs(figures["achieved"] - self.fmax[clock][0]) > 0.01:
                self.fail(f"clock {clock}: {figures['achieved']:.2f} MHz in report.json, "
                          f"{self.fmax[clock][0]:.2f} MHz in the log")

    def check_unit(self, mhz):
        for clock, (achieved, constraint, verdict) in self.fmax.items():
            if verdict != "PASS" or achieved < mhz:
                self.fail(f"{clock}: {achieved:.2f} MHz against {mhz:.2f} MHz")
        if self.hold:
            self.fail(f"{self.hold} hold violations")

    def check_targets(self, targets):
        for clock, mhz in targets.items():
            if clock not in self.constrained:
                self.fail(f"constraint on {clock} was not applied")
            elif abs(self.constrained[clock] - mhz) > 0.01:
                self.fail(f"{clock} constrained to {self.constrained[clock]} MHz, target {mhz}")
            if self.pack_only:
                continue
            if clock in self.fmax:
                achieved, constraint, verdict = self.fmax[clock]
                if verdict != "PASS" or achieved < mhz:
                    self.fail(f"{clock}: {achieved:.2f} MHz, {verdict} at {constraint:.2f} MHz, "
                              f"target {mhz:.2f} MHz")
            elif clock not in EDGE_ONLY and clock not in OPTIONAL:
                self.fail(f"{clock}: no Fmax in the final timing report")
        for start, end, achieved, target, verdict in self.pairs:
            if verdict != "PASS":
                self.fail(f"{start} -> {end}: {achieved:.2f} MHz against {target:.2f} MHz")
        if self.hold:
            self.fail(f"{self.hold} hold violations")

    def event_names(self, event):
        edge, _, name = event.partition(" ")
        if not name:
            return [event]
        return [f"{edge} {alias}" for alias in self.names.get(name, [name])]

    def check_crossings(self, bounds):
        for start, end, delay in self.crossings:
            keys = [(a, b) for a in self.event_names(start) for b in self.event_names(end) if (a, b) in bounds]
            if not keys:
                self.fail(f"crossing {start} -> {end} ({delay:.2f} ns) is not in the crossing table")
            elif bounds[keys[0]] is not None and delay > bounds[keys[0]]:
                self.fail(f"crossing {start} -> {end}: {delay:.2f} ns against {bounds[keys[0]]:.2f} ns")

    def arrival(self, net, into):
        # nextpnr gives each endpoint the arrival of its data from the
        # launching edge, which takes in the launch clock's route to the flop
        entries = [entry for entry in self.net_timings if entry.get("net") == net]
        if not entries:
            self.fail(f"net {net} is not in detailed_net_timings")
            return None
        endpoints = [point for entry in entries for point in entry.get("endpoints", [])
                     if into in self.event_names(event_name(str(point.get("event", ""))))]
        if len(endpoints) != 1:
            self.fail(f"net {net} has {len(endpoints)} endpoints on {into}, expected one")
            return None
        try:
            fastest, slowest = (float(value) for value in endpoints[0]["delay"])
        except (KeyError, TypeError, ValueError):
            self.fail(f"unparsed endpoint of {net}: {endpoints[0]}")
            return None
        return fastest, slowest

    def check_skews(self, skews):
        if self.net_timings is None:
            self.fail("report.json has no 'detailed_net_timings' section")
            return
        for first, second, into, limit in skews:
            arrivals = [self.arrival(net, into) for net in (first, second)]
            if None in arrivals:
                continue
            skew = max(abs(arrivals[0][index] - arrivals[1][index]) for index in (0, 1))
            self.skews.append((first, second, into, arrivals[0][1], arrivals[1][1], skew, limit))
            if skew > limit:
                self.fail(f"skew of {first} and {second} into {into}: {skew:.2f} ns against {limit:.2f} ns")

    @property
    def passed(self):
        return not self.problems


def read_bounds(path):
    bounds = {}
    with open(path) as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    for row in rows[1:]:
        if len(row) < 3:
            raise ValueError(f"{path}: cannot read row {row}")
        start, end, limit = (field.strip() for field in row[:3])
        bounds[(start, end)] = None if limit == "none" else float(limit)
    return bounds


def read_skews(path):
    skews = []
    with open(path) as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    for row in rows[1:]:
        if len(row) < 4:
            raise ValueError(f"{path}: cannot read row {row}")
        first, second, into, limit = (field.strip() for field in row[:4])
        skews.append((first, second, into, float(limit)))
    if not skews:
        raise ValueError(f"{path}: no skew rows")
    return skews


def targets_from_plan():
    targets = {}
    for clocks in CLOCKS.values():
        for _, name, mhz in clocks:
            targets[name] = mhz
    return targets


def format_tables(runs, targets, committed, skews=None):
    first = runs[0]
    out = []

    out.append("| Resource | Used | Available | Use | Estimate |")
    out.append("|---|---:|---:|---:|---:|")
    for name in RESOURCES:
        if name not in first.utilization:
            continue
        used, available = first.utilization[name]
        share = f"{100.0 * used / available:.1f}%" if available else "-"
        estimate = f"{ESTIMATES[name]:,}" if name in ESTIMATES else ""
        out.append(f"| {name} | {used:,} | {available:,} | {share} | {estimate} |")
    out.append("")

    if not first.pack_only:
        header = "| Clock | Target MHz | " + " | ".join(run.name for run in runs) + " |"
        out.append(header)
        out.append("|---|---:|" + "---:|" * len(runs))
        if not targets:
            targets = {clock: run.fmax[clock][1] for run in runs for clock in run.fmax}
        for clock, mhz in targets.items():
            cells = []
            for run in runs:
                if clock in run.fmax:
                    cells.append(f"{run.fmax[clock][0]:.1f}")
                elif clock in EDGE_ONLY or clock in OPTIONAL:
                    cells.append("no fabric paths")
                else:
                    cells.append("missing")
            out.append(f"| {clock} | {mhz:.1f} | " + " | ".join(cells) + " |")

        # List clocks that carry none of the constrained names
        extra = sorted({clock for run in runs for clock, names in run.names.items()
                        if not set(names) & set(targets)})
        for clock in extra:
            constraint = next(run.fmax[clock][1] for run in runs if clock in run.fmax)
            cells = [f"{run.fmax[clock][0]:.1f}" if clock in run.fmax else "missing" for run in runs]
            out.append(f"| {clock} (derived) | {constraint:.1f} | " + " | ".join(cells) + " |")
        out.append("| hold violations | 0 | " + " | ".join(
            str(run.hold) if run.hold is not None else "missing" for run in runs) + " |")
        out.append("| verdict | | " + " | ".join("pass" if run.passed else "FAIL" for run in runs) + " |")
        out.append("")

        out.append(f"| From | To | Routed max delay ns ({first.name}) |")
        out.append("|---|---|---:|")
        for start, end, delay in sorted(first.crossings):
            out.append(f"| {start} | {end} | {delay:.2f} |")
        out.append("")

        # Skew pairs at their synchronizers
        for first_net, second_net, into, limit in skews or []:
            found = [{(row[0], row[1], row[2]): row for row in run.skews}.get((first_net, second_net, into))
                     for run in runs]
            out.append(f"| Slow arrival at {into} ns | " + " | ".join(run.name for run in runs) + " |")
            out.append("|---|" + "---:|" * len(runs))
            out.append(f"| {first_net} | " + " | ".join(f"{row[3]:.2f}" if row else "missing" for row in found) + " |")
            out.append(f"| {second_net} | " + " | ".join(f"{row[4]:.2f}" if row else "missing" for row in found) + " |")
            skew_cells = [f"{row[5]:.2f}" if row else "missing" for row in found]
            out.append(f"| skew, fast or slow, bound {limit:.2f} | " + " | ".join(skew_cells) + " |")
            out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Tabulate nextpnr runs against the targets")
    parser.add_argument("runs", nargs="+", help="run directories holding pnr.log, report.json and rc")
    parser.add_argument("--committed", help="seed number of the committed seed (first run by default)")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--markdown", help="write the tables to this file")
    parser.add_argument("--crossings", help="CSV of from,to,max_ns,method that every crossing must be in")
    parser.add_argument("--skews", help="CSV of first,second,into,max_ns: two nets whose arrivals at the "
                        "endpoints on clock edge INTO must lie within max_ns of each other")
    parser.add_argument("--unit", type=float, metavar="MHZ",
                        help="out-of-context units: every clock must reach MHZ, no constraint file")
    args = parser.parse_args()

    targets = {} if args.unit else targets_from_plan()
    bounds = None
    passed = failed = 0
    if args.crossings:
        try:
            bounds = read_bounds(args.crossings)
        except (OSError, ValueError) as error:
            print(f"report: FAIL, cannot read the crossing table: {error}")
            failed += 1
    skews = None
    if args.skews:
        try:
            skews = read_skews(args.skews)
        except (OSError, ValueError) as error:
            print(f"report: FAIL, cannot read the skew table: {error}")
            failed += 1
    runs = []
    for path in args.runs:
        run = Run(path, args.pack_only, bitstream=not args.unit)
        run.read()
        if args.unit:
            run.check_unit(args.unit)
        else:
            run.check_targets(targets)
        if bounds is not None and not args.pack_only:
            run.check_crossings(bounds)
        if skews is not None and not args.pack_only:
            run.check_skews(skews)
        runs.append(run)

    for run in runs:
        verdict = "pass" if run.passed else "FAIL"
        print(f"report: {run.name}: {verdict}")
        for problem in run.problems:
            print(f"report:   {problem}")
        if run.passed:
            passed += 1
        else:
            failed += 1

    # The committed seed and one more must meet every clock
    if len(runs) > 1 and not args.pack_only and not args.unit:
        committed = f"seed{args.committed}" if args.committed else runs[0].name
        chosen = [run for run in runs if run.name == committed]
        others = [run for run in runs if run.name != committed]
        if not chosen:
            print(f"report: no run named {committed}")
            failed += 1
        elif chosen[0].passed and any(run.passed for run in others):
            print(f"report: release rule met ({committed} and "
                  f"{sum(run.passed for run in others)} of {len(others)} others)")
            passed += 1
        else:
            print(f"report: release rule not met ({committed} "
                  f"{'passes' if chosen[0].passed else 'fails'}, "
                  f"{sum(run.passed for run in others)} of {len(others)} others pass)")
            failed += 1

    tables = format_tables(runs, targets, args.committed, skews)
    print(tables)
    for run in runs:
        if run.warnings:
            print(f"report: {run.name}: {len(run.warnings)} warnings, first: {run.warnings[0]}")
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(tables + "\n")
        print(f"report: wrote {args.markdown}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
