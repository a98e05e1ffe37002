#!/usr/bin/env python3
# Pins, clocks and regions against the shipping image

import argparse
import contextlib
import io
import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import pinplan  # noqa: E402

SHIPPING = "404d457"
LPF = "flow/mmc_top.lpf"
RTL_TOP = "rtl/top/mmc_top.sv"

# Supply each standard needs on its bank. An LVDS output needs 2.5 V, and
# the plan keeps LVDS inputs to the same banks.
VCCIO = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS33D": "3.3",
    "LVCMOS25": "2.5", "LVCMOS25D": "2.5", "LVDS": "2.5", "BLVDS25": "2.5", "MLVDS25": "2.5",
    "LVPECL33": "3.3", "SLVS": "2.5", "SUBLVDS": "2.5",
    "LVCMOS18": "1.8", "LVCMOS18D": "1.8", "SSTL18_I": "1.8", "SSTL18_II": "1.8",
    "LVCMOS15": "1.5", "SSTL15_I": "1.5", "SSTL15_II": "1.5",
    "LVCMOS12": "1.2", "HSUL12": "1.2",
}
CONFIG_BANK = 8

# Instances whose cells stand for the shipping units in the region check
SHIPPING_UNITS = [
    f"sides[{side}].{unit}." for side in (0, 1) for unit in ("receiver", "chain", "chain.output_order", "link")
]
OTHER_UNITS = [
    "sides[0].accumulator.", "sides[1].accumulator.", "solver.", "basis.", "builder.",
    "sequence_control.", "regs.", "host.", "flash.", "snapshots.", "clocks.", "converter_setup.",
]
# Parent file and instance name of each shipping unit, so a renamed instance
# is caught rather than compared as an empty probe
UNIT_INSTANCES = [
    ("rtl/top/mmc_top.sv", "receiver"),
    ("rtl/top/mmc_top.sv", "chain"),
    ("rtl/top/mmc_top.sv", "link"),
    ("rtl/chain/chain.sv", "output_order"),
]

CLOCK_PRIMITIVES = ("EHXPLLL", "EHXPLLJ", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "OSCG")
IO_ATTRIBUTES = ("IO_TYPE", "LOC", "SITE", "VCCIO", "BANK", "DRIVE", "PULLMODE", "DIFFRESISTOR", "TERMINATION")
DEVICE_OPTIONS = ("--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k", "--um5g-25k", "--um5g-45k",
                  "--um5g-85k", "--package", "--speed")
# Options that set a clock, read constraints or run a script inside nextpnr
CONSTRAINING_OPTIONS = ("--freq", "--lpf", "--lpf-allow-unconstrained", "--ignore-loops", "--pre-pack",
                        "--pre-place", "--pre-route", "--post-route", "--run", "--no-promote-globals")


class CompareError(Exception):
    pass


class Tree:
    """One side of the compare, the working tree or a commit"""

    def __init__(self, label, folder=None, commit=None):
        self.label = label
        self.folder = folder
        self.commit = commit

    def read(self, path):
        if self.commit is None:
            try:
                with open(os.path.join(self.folder, path)) as handle:
                    return handle.read()
            except OSError as error:
                raise CompareError(f"{self.label}: cannot read {path}: {error}")
        result = subprocess.run(["git", "-C", ROOT, "show", f"{self.commit}:{path}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CompareError(f"{self.label}: cannot read {path}: {result.stderr.strip()}")
        return result.stdout

    def rtl_files(self):
        if self.commit is None:
            names = []
            for folder, _, files in os.walk(os.path.join(self.folder, "rtl")):
                names += [os.path.relpath(os.path.join(folder, name), self.folder)
                          for name in files if name.endswith(".sv")]
        else:
            result = subprocess.run(["git", "-C", ROOT, "ls-tree", "-r", "--name-only", self.commit, "rtl"],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                raise CompareError(f"{self.label}: cannot list rtl/: {result.stderr.strip()}")
            names = [name for name in result.stdout.split() if name.endswith(".sv")]
        if not names:
            raise CompareError(f"{self.label}: no RTL files")
        return sorted(names)

    @contextlib.contextmanager
    def flow_folder(self):
        if self.commit is None:
            yield os.path.join(self.folder, "flow")
            return
        with tempfile.TemporaryDirectory() as folder:
            archive = subprocess.run(["git", "-C", ROOT, "archive", self.commit, "flow"], capture_output=True)
            if archive.returncode != 0:
                raise CompareError(f"{self.label}: cannot export flow/: {archive.stderr.decode().strip()}")
            subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)
            yield os.path.join(folder, "flow")


# Constraint file

def read_lpf(text):
    text = re.sub(r"#[^\n]*", " ", text)
    if text.strip() and not text.strip().endswith(";"):
        raise CompareError("the last statement has no ';'")
    sites, buffers, clocks, config, others = {}, {}, {}, {}, set()
    for statement in text.split(";"):
        words = [word.strip('"') for word in re.findall(r'"[^"]*"|[^\s"]+', statement)]
        if not words:
            continue
        keyword = words[0].upper()
        line = " ".join(words)
        if keyword == "LOCATE":
            if len(words) != 5 or words[1].upper() != "COMP" or words[3].upper() != "SITE":
                raise CompareError(f"cannot read '{line}'")
            if words[2] in sites:
                raise CompareError(f"{words[2]} is located twice")
            sites[words[2]] = words[4]
        elif keyword == "IOBUF":
            if len(words) < 3 or words[1].upper() != "PORT":
                raise CompareError(f"cannot read '{line}'")
            attributes = buffers.setdefault(words[2], {})
            for pair in words[3:]:
                key, separator, value = pair.partition("=")
                if not separator or not value:
                    raise CompareError(f"cannot read '{pair}' in '{line}'")
                attributes[key.upper()] = value
        elif keyword in ("FREQUENCY", "PERIOD"):
            clocks[clock_key(words, line)] = clock_mhz(keyword, words, line)
        elif keyword == "SYSCONFIG":
            for pair in words[1:]:
                key, separator, value = pair.partition("=")
                if not separator:
                    raise CompareError(f"cannot read '{pair}' in '{line}'")
                config[key.upper()] = value
        elif keyword.isalpha() and keyword.isupper():
            others.add(line)
        else:
            raise CompareError(f"cannot read '{line}'")
    return sites, buffers, clocks, config, others


def clock_key(words, line):
    if len(words) < 4 or words[1].upper() not in ("PORT", "NET"):
        raise CompareError(f"cannot read '{line}'")
    return f"{words[1].upper()} {words[2]}"


def clock_mhz(keyword, words, line):
    # Take the value and unit, written apart or together (100MHz)
    match = re.fullmatch(r"([\d.]+)\s*([A-Za-z]+)", " ".join(words[3:]))
    if match is None:
        raise CompareError(f"cannot read the value of '{line}'")
    value, unit = float(match.group(1)), match.group(2).lower()
    scale = {"hz": 1e-6, "khz": 1e-3, "mhz": 1.0, "ghz": 1e3} if keyword == "FREQUENCY" \
        else {"ns": 1e3, "ps": 1e6, "us": 1.0}
    if unit not in scale:
        raise CompareError(f"unknown unit '{unit}' in '{line}'")
    return round(value * scale[unit] if keyword == "FREQUENCY" else scale[unit] / value, 6)


def bank_voltages(sites, buffers, config, balls):
    banks = {}
    for port, site in sites.items():
        if site not in balls:
            raise CompareError(f"{port}: site {site} is not a {pinplan.PACKAGE} ball")
        io_type = buffers.get(port, {}).get("IO_TYPE")
        if io_type is None:
            raise CompareError(f"{port}: no IO_TYPE")
        if io_type not in VCCIO:
            raise CompareError(f"{port}: no bank voltage known for IO_TYPE {io_type}")
        banks.setdefault(balls[site]["bank"], set()).add(VCCIO[io_type])
    if "CONFIG_IOVOLTAGE" in config:
        banks.setdefault(CONFIG_BANK, set()).add(config["CONFIG_IOVOLTAGE"])
    return {bank: "/".join(sorted(voltages)) for bank, voltages in banks.items()}


# RTL clocks and I/O attributes

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def clock_generators(tree):
    found = {}
    pattern = re.compile(r"((?:\(\*.*?\*\)\s*)*)\b(" + "|".join(CLOCK_PRIMITIVES) +
                         r")\b\s*(?:#\s*\((.*?)\)\s*)?(\w+)\s*\(", re.S)
    for path in tree.rtl_files():
        text = strip_comments(tree.read(path))
        for attributes, primitive, parameters, name in pattern.findall(text):
            settings = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", parameters or "")
            settings += re.findall(r"(\w+)\s*=\s*(\"[^\"]*\"|\w+)", attributes)
            found[f"{path} {primitive} {name}"] = " ".join(f"{key}={value}" for key, value in sorted(settings))
        # Catch a primitive the pattern could not read
        if len(re.findall(r"\b(?:" + "|".join(CLOCK_PRIMITIVES) + r")\b", text)) != \
                len(pattern.findall(text)):
            raise CompareError(f"{tree.label}: cannot read every clock primitive in {path}")
    return found


def io_attributes(tree):
    found = {}
    for path in tree.rtl_files():
        text = strip_comments(tree.read(path))
        for attribute in re.findall(r"\(\*(.*?)\*\)", text, flags=re.S):
            keys = {key.upper() for key in re.findall(r"(\w+)\s*(?:=|,|$)", attribute)}
            if keys & set(IO_ATTRIBUTES):
                found.setdefault(path, []).append(" ".join(attribute.split()))
        for primitive in re.findall(r"\b(TRELLIS_IO|BB|IB|OB|OBZ|BBPU|BBPD|IBPU|IBPD)\s*(?:#|\w+\s*\()", text):
            found.setdefault(path, []).append(f"instance of {primitive}")
    return {path: sorted(entries) for path, entries in found.items()}


def check_unit_instances(tree):
    for path, name in UNIT_INSTANCES:
        text = strip_comments(tree.read(path))
        if not re.search(r"[\w)]\s+" + re.escape(name) + r"\s*\(", text):
            raise CompareError(f"{tree.label}: no instance '{name}' in {path}")


# What nextpnr gets

def nextpnr_call(flow):
    # Run the tree's own pnr.sh with nextpnr replaced by a recorder
    with tempfile.TemporaryDirectory() as folder:
        record = os.path.join(folder, "argv.json")
        stub = os.path.join(folder, "bin", "nextpnr-ecp5")
        os.makedirs(os.path.dirname(stub))
        with open(stub, "w") as handle:
            handle.write("#!/bin/sh\n"
                         "if [ \"$1\" = --version ]; then echo 'nextpnr-ecp5 recorder'; exit 0; fi\n"
                         "python3 -c 'import json, sys; json.dump(sys.argv[2:], open(sys.argv[1], \"w\"))' "
                         f"'{record}' \"$@\"\n"
                         "echo 'floorplan: recorded'\n")
        os.chmod(stub, 0o755)
        netlist = os.path.join(folder, "netlist.json")
        with open(netlist, "w") as handle:
            handle.write("{}\n")
        environment = dict(os.environ, PATH=os.path.dirname(stub) + os.pathsep + os.environ["PATH"])
        seed = open(os.path.join(flow, "seeds.txt")).read().split()[0]
        result = subprocess.run([os.path.join(flow, "pnr.sh"), netlist, os.path.join(flow, "mmc_top.lpf"),
                                 os.path.join(folder, "out"), seed],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0 or not os.path.exists(record):
            raise CompareError(f"{flow}/pnr.sh did not call nextpnr: {result.stdout}{result.stderr}")
        with open(record) as handle:
            argv = json.load(handle)

    # Name the arguments by role, keeping the scripts' paths to read them
    options, scripts = {}, {}
    index = 0
    while index < len(argv):
        option = argv[index]
        value = None
        if index + 1 < len(argv) and not argv[index + 1].startswith("--"):
            value = argv[index + 1]
            index += 1
        index += 1
        if option in ("--pre-pack", "--pre-place", "--pre-route", "--post-route", "--run"):
            scripts.setdefault(option, []).append(value)
            value = os.path.relpath(value, os.path.dirname(flow)) if value else value
        elif option == "--lpf":
            value = os.path.relpath(value, os.path.dirname(flow))
        if option in DEVICE_OPTIONS or option in CONSTRAINING_OPTIONS:
            options.setdefault(option, []).append(value)
    return options, scripts


class Region:
    def __init__(self, name, x0, y0, x1, y1):
        self.name = name
        self.box = (x0, y0, x1, y1)


class Cell:
    def __init__(self, name):
        self.name = name
        self.bel = None


class RecordingContext:
    """Enough of nextpnr's ctx for a pre-place script on a netlist of probe cells"""

    def __init__(self, cell_names):
        self.cells = [(name, Cell(name)) for name in cell_names]
        self.nets = []
        self.regions = {}
        self.constrained = {}
        self.clocks = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = Region(name, x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region

    def addClock(self, net, mhz):
        self.clocks[net] = mhz

    def __getattr__(self, name):
        raise CompareError(f"the pre-place script calls ctx.{name}, which the compare does not model")


def run_script(path, cell_names):
    ctx = RecordingContext(cell_names)
    namespace = {"ctx": ctx, "__name__": "__main__", "__file__": path}
    with open(path) as handle:
        code = compile(handle.read(), path, "exec")
    with contextlib.redirect_stdout(io.StringIO()):
        exec(code, namespace)
    return ctx, namespace


def regions(flow):
    options, scripts = nextpnr_call(flow)
    probes = {}
    clocks = {}
    for option, paths in scripts.items():
        for path in paths:
            # Probe every prefix the script names as well as the fixed units,
            # because the script stops when one of its prefixes finds no cell
            _, namespace = run_script(path, [])
            prefixes = [entry[0] for entry in namespace.get("PREFIXES", []) if isinstance(entry, tuple)]
            names = sorted({unit + "probe" for unit in SHIPPING_UNITS + OTHER_UNITS} |
                           {prefix + "probe" for prefix in prefixes})
            ctx, _ = run_script(path, names)
            for name in names:
                region = ctx.constrained.get(name)
                if region is not None:
                    box = ctx.regions[region].box if region in ctx.regions else None
                    if box is None:
                        raise CompareError(f"{path}: cell constrained to undefined region {region}")
                    probes[name[: -len("probe")]] = (region, box)
            clocks.update({f"{option} {net}": mhz for net, mhz in ctx.clocks.items()})
    return options, probes, clocks


# Compare

class Report:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.passed = 0
        self.failed = 0

    def group(self, title, old, new, describe=str):
        differences = []
        for key in sorted(set(old) | set(new), key=str):
            if key not in old:
                differences.append(f"{key}: {describe(new[key])} in {self.new.label}, absent in {self.old.label}")
            elif key not in new:
                differences.append(f"{key}: {describe(old[key])} in {self.old.label}, absent in {self.new.label}")
            elif old[key] != new[key]:
                differences.append(f"{key}: {describe(old[key])} in {self.old.label}, "
                                   f"{describe(new[key])} in {self.new.label}")
        if differences:
            self.failed += 1
            for difference in differences:
                print(f"shipping_compare: FAIL {title}, {difference}")
        else:
            self.passed += 1
            print(f"shipping_compare: ok, {title} the same ({len(old)} {'entry' if len(old) == 1 else 'entries'})")

    def error(self, title, error):
        self.failed += 1
        print(f"shipping_compare: FAIL {title}, {error}")


def describe_attributes(attributes):
    return " ".join(f"{key}={value}" for key, value in sorted(attributes.items())) or "no attributes"


def describe_region(entry):
    region, (x0, y0, x1, y1) = entry
    return f"{region} x {x0} to {x1}, y {y0} to {y1}"


def describe_list(entries):
    return "; ".join(str(entry) for entry in entries)


def compare_constraints(report, balls):
    print(f"shipping_compare: reading {LPF}")
    read = {}
    for tree in (report.old, report.new):
        try:
            read[tree.label] = read_lpf(tree.read(LPF))
        except CompareError as error:
            report.error("constraint file", f"{tree.label}: {error}")
            return
    (old_sites, old_buffers, old_clocks, old_config, old_others) = read[report.old.label]
    (new_sites, new_buffers, new_clocks, new_config, new_others) = read[report.new.label]
    report.group("pin", old_sites, new_sites)
    report.group("I/O buffer", old_buffers, new_buffers, describe_attributes)
    report.group("clock constraint", old_clocks, new_clocks, lambda mhz: f"{mhz:g} MHz")
    report.group("configuration setting", old_config, new_config)
    report.group("other statement", {line: "" for line in old_others}, {line: "" for line in new_others},
                 lambda _: "present")
    try:
        old_banks = bank_voltages(old_sites, old_buffers, old_config, balls)
        new_banks = bank_voltages(new_sites, new_buffers, new_config, balls)
    except CompareError as error:
        report.error("bank voltage", error)
        return
    report.group("bank voltage", {f"bank {b}": v for b, v in old_banks.items()},
                 {f"bank {b}": v for b, v in new_banks.items()}, lambda volts: f"{volts} V")


def compare_rtl(report):
    print("shipping_compare: reading the clock primitives and I/O attributes of rtl/")
    try:
        old, new = clock_generators(report.old), clock_generators(report.new)
    except CompareError as error:
        report.error("clock primitive", error)
    else:
        report.group("clock primitive", old, new)
    try:
        old, new = io_attributes(report.old), io_attributes(report.new)
    except CompareError as error:
        report.error("RTL I/O attribute", error)
    else:
        report.group("RTL I/O attribute", old, new, describe_list)


def compare_placement(report):
    print("shipping_compare: running each tree's pnr.sh against a recording nextpnr")
    results = {}
    for tree in (report.old, report.new):
        try:
            check_unit_instances(tree)
            with tree.flow_folder() as flow:
                results[tree.label] = regions(flow)
        except (CompareError, OSError, subprocess.SubprocessError, SyntaxError, RuntimeError) as error:
            text = str(error)
            report.error("nextpnr input", text if text.startswith(tree.label) else f"{tree.label}: {text}")
            return
    (old_options, old_probes, old_clocks) = results[report.old.label]
    (new_options, new_probes, new_clocks) = results[report.new.label]
    report.group("nextpnr option", old_options, new_options, describe_list)
    report.group("script clock", old_clocks, new_clocks, lambda mhz: f"{mhz:g} MHz")
    report.group("region", {unit: old_probes.get(unit, ("none", (0, 0, 0, 0))) for unit in SHIPPING_UNITS},
                 {unit: new_probes.get(unit, ("none", (0, 0, 0, 0))) for unit in SHIPPING_UNITS}, describe_region)
    for unit in OTHER_UNITS:
        if old_probes.get(unit) != new_probes.get(unit):
            old = describe_region(old_probes[unit]) if unit in old_probes else "free"
            new = describe_region(new_probes[unit]) if unit in new_probes else "free"
            print(f"shipping_compare: note, {unit} moves from {old} to {new}, not a shipping unit")


def main():
    parser = argparse.ArgumentParser(description="Compare pins, I/O standards, bank voltages, clocks and the "
                                                 "shipping units' regions with a release commit")
    parser.add_argument("--commit", default=SHIPPING, help=f"release commit to compare with ({SHIPPING})")
    parser.add_argument("--tree", default=ROOT, help="tree to check (the working tree)")
    parser.add_argument("--against", help="folder holding flow/ and rtl/ of the release, instead of a commit")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", pinplan.DATABASE))
    args = parser.parse_args()

    old = Tree(args.against, folder=args.against) if args.against else Tree(args.commit, commit=args.commit)
    new = Tree("the working tree" if os.path.abspath(args.tree) == ROOT else args.tree, folder=args.tree)
    report = Report(old, new)
    print(f"shipping_compare: {new.label} against {old.label}")
    try:
        balls = pinplan.load_database(args.database)
    except (OSError, ValueError, pinplan.PlanError) as error:
        print(f"shipping_compare: FAIL, cannot read the Trellis database: {error}")
        print("0 passed, 1 failed")
        return 1

    compare_constraints(report, balls)
    compare_rtl(report)
    compare_placement(report)

    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
