#!/usr/bin/env python3
# Port, constraint and pin chapter check

import argparse
import csv
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
TERMINATION_KEYS = ("DIFFRESISTOR", "PULLMODE", "DRIVE")
CONFIG_BANK = 8


class CheckError(Exception):
    pass


def bit_names(name, width, low=0):
    if width is None:
        return [name]
    return [f"{name}[{index}]" for index in range(low, low + width)]


def rtl_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Skip a parameter list, whose defaults hold no parentheses here
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(?:#\s*\([^()]*\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
    if header is None:
        raise CheckError(f"{path}: no port list of module {top}")

    ports = []
    direction = None
    for declaration in header.group(1).split(","):
        declaration = " ".join(declaration.split())
        if not declaration:
            continue
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|tri|reg|var|signed)\s+)*"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", declaration)
        if match is None:
            raise CheckError(f"{path}: cannot read port declaration '{declaration}'")
        direction = match.group(1) or direction
        if direction is None:
            raise CheckError(f"{path}: port {match.group(4)} has no direction")
        if match.group(2) is None:
            names = [match.group(4)]
        else:
            high, low = int(match.group(2)), int(match.group(3))
            names = bit_names(match.group(4), abs(high - low) + 1, min(high, low))
        ports.extend((name, direction) for name in names)
    return ports


def netlist_top(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get(top)
    if module is None:
        raise CheckError(f"{path}: no module {top}")
    return module


def netlist_ports(module):
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("offset") and not name.endswith("]"):
            ports.append((name, port["direction"]))
        else:
            ports.extend((bit, port["direction"]) for bit in bit_names(name, width, port.get("offset", 0)))
    return ports


def read_lpf(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    if text.strip() and not text.strip().endswith(";"):
        raise CheckError(f"{path}: the last statement has no ';'")

    locates, iobufs, config = {}, {}, {}
    for statement in text.split(";"):
        words = re.findall(r'"[^"]*"|[^\s"]+', statement)
        if not words:
            continue
        unquoted = [word.strip('"') for word in words]
        keyword = unquoted[0].upper()
        if keyword == "LOCATE" and len(unquoted) == 5 and unquoted[1].upper() == "COMP" \
                and unquoted[3].upper() == "SITE":
            locates.setdefault(unquoted[2], []).append(unquoted[4])
        elif keyword == "IOBUF" and len(unquoted) >= 3 and unquoted[1].upper() == "PORT":
            attributes = {}
            for pair in unquoted[3:]:
                key, separator, value = pair.partition("=")
                if not separator or not value:
                    raise CheckError(f"{path}: cannot read '{pair}' in '{' '.join(words)}'")
                attributes[key.upper()] = value
            iobufs.setdefault(unquoted[2], []).append(attributes)
        elif keyword == "SYSCONFIG":
            for pair in unquoted[1:]:
                key, separator, value = pair.partition("=")
                if not separator:
                    raise CheckError(f"{path}: cannot read '{pair}' in '{' '.join(words)}'")
                config[key.upper()] = value
        elif keyword == "FREQUENCY" and len(unquoted) in (4, 5) and unquoted[1].upper() in ("PORT", "NET"):
            continue
        else:
            raise CheckError(f"{path}: cannot read statement '{' '.join(words)}'")
    return locates, iobufs, config


def read_pins(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = {}
    for row in csv.DictReader(lines):
        if row.get("port") in rows:
            raise CheckError(f"{path}: {row['port']} is listed twice")
        rows[row["port"]] = row
    needed = {"port", "pin", "bank", "pair", "io_type", "termination", "direction"}
    if not rows or needed - set(next(iter(rows.values()))):
        raise CheckError(f"{path}: no rows or missing columns {', '.join(sorted(needed))}")
    return rows


def list_tables(path):
    # Collect every list-table of the chapter as rows of cells
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    rows = None
    for line in lines:
        if line.strip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        elif line.strip() and not line.startswith("   :"):
            rows = None
    return tables


def table_with(tables, header, path):
    for rows in tables:
        if rows and rows[0][:len(header)] == header:
            return rows[1:]
    raise CheckError(f"{path}: no table with the columns {', '.join(header)}")


def plain(cell):
    return cell.replace("``", "").strip()


class Check:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def step(self, title, errors):
        if errors:
            self.failed += 1
            print(f"io_check: FAIL {title}")
            for error in errors:
                print(f"io_check:   {error}")
        else:
            self.passed += 1
            print(f"io_check: {title}: pass")


def check_constraints(ports, locates, iobufs):
    errors = []
    names = {name for name, _ in ports}
    for name, _ in ports:
        sites = locates.get(name, [])
        if not sites:
            errors.append(f"{name}: no LOCATE")
        elif len(sites) > 1:
            errors.append(f"{name}: {len(sites)} LOCATE lines")
        types = [buffer["IO_TYPE"] for buffer in iobufs.get(name, []) if "IO_TYPE" in buffer]
        if not types:
            errors.append(f"{name}: no IO_TYPE")
        elif len(iobufs[name]) > 1:
            errors.append(f"{name}: {len(iobufs[name])} IOBUF lines")
    for name in sorted(set(locates) | set(iobufs)):
        if name not in names:
            errors.append(f"{name}: constrained but not a port")
    owner = {}
    for name, sites in sorted(locates.items()):
        for site in sites:
            if site in owner and owner[site] != name:
                errors.append(f"{name}: site {site} already used by {owner[site]}")
            owner.setdefault(site, name)
    return errors


def check_plan(ports, locates, iobufs, pins):
    errors = []
    directions = dict(ports)
    for name, direction in ports:
        row = pins.get(name)
        if row is None:
            errors.append(f"{name}: not in the pin plan")
            continue
        if row["direction"] != direction:
            errors.append(f"{name}: {direction} in the RTL, {row['direction']} in the pin plan")
        sites = locates.get(name, [])
        if sites and sites[0] != row["pin"]:
            errors.append(f"{name}: LOCATE {sites[0]}, pin plan {row['pin']}")
        buffers = iobufs.get(name, [])
        if buffers:
            attributes = buffers[0]
            if attributes.get("IO_TYPE") != row["io_type"]:
                errors.append(f"{name}: IO_TYPE {attributes.get('IO_TYPE')}, pin plan {row['io_type']}")
            given = sorted(f"{key}={value}" for key, value in attributes.items() if key in TERMINATION_KEYS)
            planned = [] if row["termination"] == "none" else [row["termination"]]
            if given != planned:
                errors.append(f"{name}: termination {' '.join(given) or 'none'}, pin plan {row['termination']}")
    for name in sorted(pins):
        if name not in directions:
            errors.append(f"{name}: in the pin plan but not a port")

    # Claim each complement ball of a pair as well
    owner = {}
    for name, row in sorted(pins.items()):
        balls = row["pair"].split("/") if row["pair"] else [row["pin"]]
        if row["pair"] and balls[0] != row["pin"]:
            errors.append(f"{name}: pair {row['pair']} does not start with its pin {row['pin']}")
        for ball in balls:
            if ball in owner:
                errors.append(f"{name}: ball {ball} already used by {owner[ball]}")
            owner.setdefault(ball, name)
    return errors


def check_chapter(pins, config, path):
    errors = []
    tables = list_tables(path)
    pin_rows = table_with(tables, ["Port", "Ball (true / complement)", "Bank", "I/O standard"], path)
    bank_rows = table_with(tables, ["Bank", "VCCIO", "Ports"], path)

    # Compare every pin row with the plan
    seen = set()
    for cells in pin_rows:
        if len(cells) < 6:
            errors.append(f"{path}: pin row '{' '.join(cells)}' has {len(cells)} cells")
            continue
        name = plain(cells[0])
        if name in seen:
            errors.append(f"{name}: listed twice in the chapter")
        seen.add(name)
        row = pins.get(name)
        if row is None:
            errors.append(f"{name}: in the chapter but not in the pin plan")
            continue
        balls = plain(cells[1]).replace(" ", "")
        expected = row["pair"] or row["pin"]
        termination = plain(cells[4]) or "none"
        for title, found, wanted in (("ball", balls, expected), ("bank", plain(cells[2]), row["bank"]),
                                     ("I/O standard", plain(cells[3]), row["io_type"]),
                                     ("termination", termination, row["termination"]),
                                     ("direction", plain(cells[5]), row["direction"])):
            if found != wanted:
                errors.append(f"{name}: {title} {found} in the chapter, {wanted} in the pin plan")
    for name in sorted(set(pins) - seen):
        errors.append(f"{name}: missing from the chapter")

    # Compare the bank voltages with the standards in each bank
    volts = {}
    counts = {}
    for name, row in pins.items():
        level = VCCIO.get(row["io_type"])
        if level is None:
            errors.append(f"{name}: no VCCIO known for {row['io_type']}")
            continue
        bank = row["bank"]
        counts[bank] = counts.get(bank, 0) + 1
        if volts.setdefault(bank, level) != level:
            errors.append(f"{name}: bank {bank} needs {level} V and {volts[bank]} V")
    listed = {}
    for cells in bank_rows:
        if len(cells) < 3:
            errors.append(f"{path}: bank row '{' '.join(cells)}' has {len(cells)} cells")
            continue
        listed[cells[0]] = (cells[1].replace("V", "").strip(), cells[2])
    for bank in sorted(set(volts) | set(listed)):
        if bank not in listed:
            errors.append(f"bank {bank}: used but not in the bank table")
        elif bank not in volts:
            errors.append(f"bank {bank}: in the bank table but carries no port")
        elif listed[bank] != (volts[bank], str(counts[bank])):
            errors.append(f"bank {bank}: {listed[bank][0]} V and {listed[bank][1]} ports in the chapter, "
                          f"{volts[bank]} V and {counts[bank]} ports in the pin plan")
    setting = config.get("CONFIG_IOVOLTAGE")
    if str(CONFIG_BANK) in volts and setting != volts[str(CONFIG_BANK)]:
        errors.append(f"CONFIG_IOVOLTAGE {setting}, bank {CONFIG_BANK} runs at {volts[str(CONFIG_BANK)]} V")
    return errors


def check_gearing(module):
    # Each gearing cell must take its word clock from the divider of its own edge clock
    errors = []
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(pin, []):
                    drivers[bit] = (name, cell, pin)
    count = 0
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in ("IDDRX2F", "ODDRX2F"):
            continue
        count += 1
        edge = cell["connections"].get("ECLK", [None])[0]
        word = cell["connections"].get("SCLK", [None])[0]
        edge_driver = drivers.get(edge)
        word_driver = drivers.get(word)
        if edge_driver is None or edge_driver[1]["type"] != "ECLKSYNCB":
            errors.append(f"{name}: ECLK is not driven by an ECLKSYNCB")
        if word_driver is None or word_driver[1]["type"] != "CLKDIVF" or word_driver[2] != "CDIVX":
            errors.append(f"{name}: SCLK is not driven by a CLKDIVF")
        elif word_driver[1]["connections"].get("CLKI", [None])[0] != edge:
            errors.append(f"{name}: SCLK comes from {word_driver[0]}, which divides another edge clock")
    if not count:
        errors.append("the netlist has no IDDRX2F or ODDRX2F")
    return errors, count


def main():
    parser = argparse.ArgumentParser(description="Check the top-level ports against the constraints, "
                                                 "the pin plan and the pin chapter")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "top", "mmc_top.sv"))
    parser.add_argument("--netlist", help="yosys JSON to take the ports and gearing cells from instead of the RTL")
    parser.add_argument("--top", default="mmc_top")
    parser.add_argument("--lpf", default=os.path.join(HERE, "mmc_top.lpf"))
    parser.add_argument("--pins", default=os.path.join(HERE, "pins.csv"))
    parser.add_argument("--chapter", default=os.path.join(ROOT, "doc", "pins.rst"))
    args = parser.parse_args()

    check = Check()

    # Read the ports and the three descriptions of the pins
    try:
        module = None
        if args.netlist:
            print(f"io_check: reading the ports of {args.top} from {args.netlist}")
            module = netlist_top(args.netlist, args.top)
            ports = netlist_ports(module)
        else:
            print(f"io_check: reading the ports of {args.top} from {args.rtl}")
            ports = rtl_ports(args.rtl, args.top)
        print(f"io_check: {len(ports)} port bits")
        print(f"io_check: reading {args.lpf}")
        locates, iobufs, config = read_lpf(args.lpf)
        print(f"io_check: reading {args.pins}")
        pins = read_pins(args.pins)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"io_check: FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    # Compare them
    check.step("every port has one LOCATE and one IO_TYPE, every site one port",
               check_constraints(ports, locates, iobufs))
    check.step("constraint file and pin plan agree", check_plan(ports, locates, iobufs, pins))
    try:
        check.step("pin chapter and pin plan agree, bank voltages included", check_chapter(pins, config, args.chapter))
    except (CheckError, OSError) as error:
        check.step("pin chapter and pin plan agree, bank voltages included", [str(error)])

    # Check the gearing clocks of the netlist
    if module is not None:
        errors, count = check_gearing(module)
        check.step(f"{count} gearing cells take SCLK from the divider of their ECLK", errors)
    else:
        print("io_check: gearing clocks not checked, they need --netlist")

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
