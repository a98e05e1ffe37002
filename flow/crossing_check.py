#!/usr/bin/env python3
# Clock-crossing check of the synthesized netlist

import argparse
import collections
import csv
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pinplan import CLOCKS  # noqa: E402

# Registers of each synchronizer by the source file that the src attribute
# of its flops names. They mark the scope of its instances.
SYNCHRONIZER_REGISTERS = {
    "sync_2ff.sv": {"meta", "stable"},
    "gray_sync.sv": {"src_gray"},
    "pulse_sync.sv": {"request", "request_last", "dst_pulse"},
    "word_sync.sv": {"request", "request_last", "dst_up", "dst_valid", "dst_data", "held"},
    "reset_sync.sv": {"chain"},
}

# Where a two-flop synchronizer sits inside the other synchronizers
PARENT_SLOTS = {
    "bits": ("gray_sync", "gray code"),
    "request_sync": ("pulse_sync", "handshake"),
    "acknowledge_sync": ("pulse_sync", "handshake"),
    "to_destination": ("word_sync", "handshake"),
    "to_source": ("word_sync", "handshake"),
}

# Kinds of a destination row in the crossing table
ROW_KINDS = {
    "quasi-static": "data",
    "held word": "data",
    "independent levels": "data",
    "dual-clock RAM": "data",
    "source-synchronous": "data",
    "measurement": "data",
    "gray code": "data",
    "reset": "reset",
    "clock control": "control",
    "logic before synchronizer": "logic",
    "reset domain": "reset domain",
}

# Combinational cells: every input reaches every output
COMBINATIONAL = {
    "LUT4": ("A", "B", "C", "D"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "PFUMX": ("ALUT", "BLUT", "C0"),
    "L6MUX21": ("D0", "D1", "SD"),
    "DELAYF": ("A", "LOADN", "MOVE", "DIRECTION"),
    "$_TBUF_": ("A", "E"),
}

# Clock primitives: the buffer inputs carry the same clock, the rest are controls
CLOCK_BUFFERS = {
    "DCCA": ({"CLKO": ["CLKI"]}, ("CE",)),
    "ECLKSYNCB": ({"ECLKO": ["ECLKI"]}, ("STOP",)),
    "ECLKBRIDGECS": ({"ECSOUT": ["CLK0", "CLK1"]}, ("SEL",)),
}
CLOCK_SOURCES = {
    "CLKDIVF": ({"CDIVX"}, ("RST", "ALIGNWD")),
    "EHXPLLL": ({"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
                ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                 "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3")),
}
ASYNC_OUTPUTS = {("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK"), ("DELAYF", "CFLAG")}

# Raw sources that a first stage may take alone, besides a flop and a pin
RAW_OUTPUTS = {("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK")}
SINKS = {"USRMCLK"}
MULTIPLIER_OPERAND = re.compile(r"^([ABC]\d+|SIGNED[AB]|SOURCE[AB])$")
MULTIPLIER_INPUT = re.compile(r"^([ABC]\d+|SIGNED[AB]|SOURCE[AB]|CE\d|RST\d)$")

INDEX = re.compile(r"^(.*)\[(\d+)\]$")

# Names that yosys made up from a neighbouring cell, which rows never match
AUTONAMED = re.compile(r"\$|_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DP16KD|TRELLIS_DPR16X4|MULT18X18D)_[A-Z]")


class CheckError(Exception):
    pass


def glob_match(pattern, name):
    # Only * is a wildcard, because names hold brackets
    parts = pattern.split("*")
    if len(parts) == 1:
        return pattern == name
    if not name.startswith(parts[0]) or not name.endswith(parts[-1]):
        return False
    position = len(parts[0])
    end = len(name) - len(parts[-1])
    for part in parts[1:-1]:
        found = name.find(part, position, end)
        if found < 0:
            return False
        position = found + len(part)
    return position <= end


def source_file(attributes):
    src = attributes.get("src", "")
    first = src.split("|")[0]
    return os.path.basename(first.split(":")[0]) if first else ""


def scope_of(name):
    # Split off the last hierarchy level, leaving generate names such as sides[0] whole
    depth = 0
    for position in range(len(name) - 1, -1, -1):
        char = name[position]
        if char == "]":
            depth += 1
        elif char == "[":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:position], name[position + 1:]
    return "", name


class Element:
    def __init__(self, ident, name, cell, kind, clock, edge):
        self.ident = ident
        self.name = name
        self.cell = cell
        self.kind = kind
        self.clock = clock
        self.edge = edge
        self.domain = None
        self.data = []
        self.reset = []
        self.outputs = []
        self.writers = []
        self.names = []
        self.source = ""
        self.location = ""


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = design["modules"][self.top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1 and offset == 0:
                    self.names[bit].append(name)
                else:
                    index = offset + (len(bits) - 1 - position if upto else position)
                    self.names[bit].append(f"{name}[{index}]")

        # Drivers and users of every bit
        self.driver = {}
        self.users = collections.defaultdict(list)
        self.pins = {}
        for name, port in self.ports.items():
            for position, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                pin = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("<pin>", pin)
                    self.pins[bit] = pin
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError(f"net {self.net_name(bit)} has two drivers")
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda name: (name.count("$"), len(name), name))


def parameter(cell, name, default=""):
    value = cell["parameters"].get(name, default)
    return value.strip() if isinstance(value, str) else value


def connection(cell, port):
    bits = cell["connections"].get(port, [])
    return bits


def width(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if re.fullmatch(r"[01]{32}", value) else int(value)


def live(bits):
    return [bit for bit in bits if not isinstance(bit, str)]


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.elements = []
        self.element_of_output = {}
        self.controls = []
        self.problems = []
        self.unknown_types = collections.Counter()
        self.ram_writers = {}
        self.build_elements()
        self.trace_clocks()

    # Sequential elements

    def add(self, name, cell_name, kind, clock_bits, edge):
        clock = live(clock_bits)
        element = Element(len(self.elements), name, cell_name, kind, clock[0] if clock else None, edge)
        if not clock:
            self.problems.append(f"{name}: {kind} with no clock")
        self.elements.append(element)
        return element

    def outputs(self, element, bits):
        for bit in live(bits):
            element.outputs.append(bit)
            self.element_of_output[bit] = element

    def build_elements(self):
        netlist = self.netlist
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                self.flop(name, cell)
            elif kind == "DP16KD":
                self.block_ram(name, cell)
            elif kind == "TRELLIS_DPR16X4":
                self.lut_ram(name, cell)
            elif kind in ("IDDRX1F", "IDDRX2F"):
                element = self.add(name, name, "input gearing", connection(cell, "SCLK"), "posedge")
                element.data = live(connection(cell, "D") + connection(cell, "ALIGNWD"))
                element.reset = live(connection(cell, "RST"))
                self.outputs(element, sum((connection(cell, f"Q{i}") for i in range(4)), []))
                element.names = [name]
            elif kind in ("ODDRX1F", "ODDRX2F"):
                element = self.add(name, name, "output gearing", connection(cell, "SCLK"), "posedge")
                element.data = live(sum((connection(cell, f"D{i}") for i in range(4)), []))
                element.reset = live(connection(cell, "RST"))
                self.outputs(element, connection(cell, "Q"))
                element.names = [name]
            elif kind == "MULT18X18D":
                self.multiplier(name, cell)
            elif kind in CLOCK_BUFFERS or kind in CLOCK_SOURCES:
                controls = CLOCK_BUFFERS[kind][1] if kind in CLOCK_BUFFERS else CLOCK_SOURCES[kind][1]
                for port in controls:
                    bits = live(connection(cell, port))
                    if bits:
                        self.controls.append((f"{name}.{port}", bits))
            elif kind in COMBINATIONAL or kind in SINKS:
                continue
            else:
                self.unknown_types[kind] += 1
        for kind, count in sorted(self.unknown_types.items()):
            self.problems.append(f"{count} cells of type {kind}, which the check cannot classify")

    def flop(self, name, cell):
        edge = "negedge" if parameter(cell, "CLKMUX", "CLK") == "INV" else "posedge"
        q = live(connection(cell, "Q"))
        element = self.add(self.flop_name(name, q), name, "flop", connection(cell, "CLK"), edge)
        element.data = live(connection(cell, "DI") + connection(cell, "M"))
        if parameter(cell, "CEMUX", "1") not in ("1", "0"):
            element.data += live(connection(cell, "CE"))
        lsr = live(connection(cell, "LSR"))
        if parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
            element.reset = lsr
        else:
            element.data += lsr
        element.source = source_file(cell.get("attributes", {}))
        element.location = cell.get("attributes", {}).get("src", "").split("|")[0]
        self.outputs(element, q)
        element.names = [name] + [alias for bit in q for alias in self.netlist.names.get(bit, [])]

    def flop_name(self, cell_name, q):
        # Name a flop by its output net in the scope that the cell name gives
        stem = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        names = [alias for bit in q for alias in self.netlist.names.get(bit, [])]
        for alias in names:
            match = INDEX.match(alias)
            if alias == stem or (match and match.group(1) == stem):
                return alias
        return self.netlist.net_name(q[0]) if q else cell_name

    def block_ram(self, name, cell):
        # In the 36-bit modes the write port takes DIB as well and the read
        # port drives DOA as well
        wide_write = width(parameter(cell, "DATA_WIDTH_A", "18")) == 36
        wide_read = width(parameter(cell, "DATA_WIDTH_B", "18")) == 36
        data_in = {"A": ["DIA"] + (["DIB"] if wide_write else []), "B": [] if wide_write else ["DIB"]}
        data_out = {"A": [] if wide_read else ["DOA"], "B": ["DOB"] + (["DOA"] if wide_read else [])}
        ports = {}
        for side in "AB":
            clock = live(connection(cell, f"CLK{side}"))
            if not clock:
                continue
            edge = "negedge" if parameter(cell, f"CLK{side}MUX", f"CLK{side}") == "INV" else "posedge"
            element = self.add(f"{name}.port_{side.lower()}", name, "block RAM port", clock, edge)
            inputs = [f"{bus}{i}" for bus in data_in[side] for i in range(18)] + \
                     [f"AD{side}{i}" for i in range(14)] + [f"CS{side}{i}" for i in range(3)] + \
                     [f"WE{side}", f"CE{side}", f"OCE{side}"]
            element.data = live(sum((connection(cell, port) for port in inputs), []))
            reset = live(connection(cell, f"RST{side}"))
            if parameter(cell, "RESETMODE", "SYNC") == "ASYNC":
                element.reset = reset
            else:
                element.data += reset
            self.outputs(element, sum((connection(cell, f"{bus}{i}") for bus in data_out[side] for i in range(18)), []))
            element.names = [element.name]
            writes = any(bit != "0" for bit in connection(cell, f"WE{side}"))
            ports[side] = (element, writes)

        # Every port reads what the writing ports stored
        for side, (element, _) in ports.items():
            element.writers = [other for other, writes in ports.values() if writes and other is not element]

    def lut_ram(self, name, cell):
        edge = "negedge" if parameter(cell, "WCKMUX", "WCK") == "INV" else "posedge"
        element = self.add(f"{name}.memory", name, "LUT RAM", connection(cell, "WCK"), edge)
        element.data = live(connection(cell, "DI") + connection(cell, "WAD") + connection(cell, "WRE"))
        element.names = [element.name]
        self.ram_writers[name] = element

    def multiplier(self, name, cell):
        # A multiplier with any register is taken as a flop of that clock
        used = {parameter(cell, key, "NONE") for key in cell["parameters"]
                if key.startswith("REG_") and key.endswith("_CLK")} - {"NONE"}
        if not used:
            return
        clocks = {tuple(live(connection(cell, clock))) for clock in used}
        if len(clocks) != 1 or not next(iter(clocks)):
            self.problems.append(f"{name}: multiplier registers on {len(clocks)} clock nets")
            return
        element = self.add(name, name, "multiplier", list(next(iter(clocks))), "posedge")
        element.data = [bit for pin in cell["connections"] if MULTIPLIER_INPUT.match(pin)
                        and cell.get("port_directions", {}).get(pin) == "input"
                        for bit in live(connection(cell, pin))]
        self.outputs(element, [bit for pin in cell["connections"]
                               if cell.get("port_directions", {}).get(pin) == "output"
                               for bit in connection(cell, pin)])
        element.names = [name]

    # Clock domains

    def trace_clocks(self):
        netlist = self.netlist
        self.domain_names = {}
        self.domain_aliases = {}
        self.traced = {}
        roots = {}
        for element in self.elements:
            if element.clock is None:
                continue
            root, tree = self.clock_root(element.clock, element.name)
            if root is None:
                continue
            roots.setdefault(root, set()).update(tree)
            element.domain = root
        preference = [name for clocks in CLOCKS.values() for kind, name, _ in clocks if kind == "NET"] + \
                     [name for clocks in CLOCKS.values() for kind, name, _ in clocks if kind == "PORT"]
        for root, tree in roots.items():
            aliases = set()
            for bit in tree | {root}:
                aliases.update(netlist.names.get(bit, []))
                if bit in netlist.pins:
                    aliases.add(netlist.pins[bit])
            chosen = next((name for name in preference if name in aliases), None)
            if chosen is None:
                chosen = netlist.pins.get(root) or netlist.net_name(root)
            self.domain_names[root] = chosen
            self.domain_aliases[chosen] = aliases
        for element in self.elements:
            if element.domain is not None:
                element.domain = self.domain_names[element.domain]

    def clock_root(self, bit, user):
        # Report a bad clock net once, with the first element it reaches
        if bit not in self.traced:
            self.traced[bit] = self.trace(bit, user)
        return self.traced[bit]

    def trace(self, bit, user):
        netlist = self.netlist
        tree = set()
        while True:
            tree.add(bit)
            if bit in netlist.pins:
                return bit, tree
            driver = netlist.driver.get(bit)
            if driver is None:
                self.problems.append(f"{user}: clock net {netlist.net_name(bit)} has no driver")
                return None, tree
            cell_name, port = driver
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            if kind in CLOCK_BUFFERS:
                inputs = live(sum((connection(cell, source) for source in CLOCK_BUFFERS[kind][0].get(port, [])), []))
                if len(inputs) != 1:
                    self.problems.append(f"{user}: clock buffer {cell_name} has {len(inputs)} clock inputs")
                    return None, tree
                bit = inputs[0]
                continue
            if kind in CLOCK_SOURCES and port in CLOCK_SOURCES[kind][0]:
                return bit, tree
            self.problems.append(f"{user}: clock {netlist.net_name(bit)} comes from {kind} {cell_name}, "
                                 f"not from a pin or a clock primitive")
            return None, tree

    # Cones

    def prepare_cones(self):
        # Clock nets end a cone as sources of their own
        self.clock_nets = dict(self.domain_names)
        for element in self.elements:
            if element.clock is not None and element.domain is not None:
                self.clock_nets.setdefault(element.clock, element.domain)
        self.memo = {}

    def keys_of(self, start):
        # Sources of a net by domain, pin or asynchronous output
        return self.walk(start, self.memo, self.inputs_of)

    def walk(self, start, memo, inputs_of):
        # Keys of the start points of a cone, found without recursion
        netlist = self.netlist
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            inputs = inputs_of(bit)
            if isinstance(inputs, frozenset):
                memo[bit] = inputs
                continue
            if not expanded:
                if bit in active:
                    raise CheckError(f"combinational loop through {netlist.net_name(bit)}")
                active.add(bit)
                stack.append((bit, True))
                for source in inputs:
                    if source not in memo:
                        stack.append((source, False))
                continue
            active.discard(bit)
            keys = set()
            for source in inputs:
                if source in memo:
                    keys |= memo[source]
                else:
                    raise CheckError(f"combinational loop through {netlist.net_name(source)}")
            memo[bit] = frozenset(keys)
        return memo[start]

    def inputs_of(self, bit):
        # Either the keys of a start point or the bits that the net depends on
        netlist = self.netlist
        if isinstance(bit, str):
            return frozenset()
        if isinstance(bit, tuple):
            element = self.elements[bit[1]]
            return frozenset({("domain", element.domain, element.edge)})
        if bit in self.clock_nets:
            return frozenset({("clock", self.clock_nets[bit])})
        if bit in netlist.pins:
            return frozenset({("pin", netlist.pins[bit])})
        element = self.element_of_output.get(bit)
        if element is not None:
            return frozenset({("domain", element.domain, element.edge)})
        driver = netlist.driver.get(bit)
        if driver is None:
            return frozenset({("undriven", netlist.net_name(bit))})
        cell_name, port = driver
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if (kind, port) in ASYNC_OUTPUTS:
            return frozenset({("async", f"{cell_name}.{port}")})
        if kind in COMBINATIONAL:
            return [source for pin in COMBINATIONAL[kind] for source in live(connection(cell, pin))]
        if kind == "TRELLIS_DPR16X4":
            memory = self.ram_writers[cell_name]
            return [("element", memory.ident)] + live(connection(cell, "RAD"))
        if kind == "MULT18X18D":
            pins = [pin for pin in cell["connections"] if MULTIPLIER_OPERAND.match(pin)
                    and cell.get("port_directions", {}).get(pin) == "input"]
            return [source for pin in pins for source in live(connection(cell, pin))]
        if kind in CLOCK_BUFFERS or kind in CLOCK_SOURCES:
            return frozenset({("clock", netlist.net_name(bit))})
        return frozenset({("unknown", f"{kind} {cell_name}.{port}")})

    def keys_of_any(self, item):
        if isinstance(item, tuple) and item[0] == "element":
            element = self.elements[item[1]]
            return frozenset({("domain", element.domain, element.edge)})
        return self.keys_of(item)

    def cone_keys(self, bits, writers=()):
        keys = set()
        for bit in bits:
            keys |= self.keys_of_any(bit)
        for writer in writers:
            keys.add(("domain", writer.domain, writer.edge))
        return keys

    def sources(self, bits, wanted, writers=()):
        # The start points of a cone that carry one of the wanted keys
        found = set()
        seen = set()
        stack = list(bits)
        for writer in writers:
            if ("domain", writer.domain, writer.edge) in wanted:
                found.add(("element", writer.ident))
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if isinstance(item, tuple):
                element = self.elements[item[1]]
                if ("domain", element.domain, element.edge) in wanted:
                    found.add(item)
                continue
            if not (self.keys_of(item) & wanted):
                continue
            inputs = self.inputs_of(item)
            if isinstance(inputs, frozenset):
                element = self.element_of_output.get(item)
                if element is not None:
                    found.add(("element", element.ident))
                elif item in self.netlist.pins:
                    found.add(("pin", self.netlist.pins[item]))
                else:
                    found.add(next(iter(inputs)))
                continue
            stack.extend(inputs)
        return found

    # Reset domains

    def prepare_resets(self):
        # A reset class is the clock and reset net of flops cleared by a
        # reset that other clocks, pins or lock outputs can assert
        self.origin_memo = {}
        self.class_memo = {}
        self.classes = []
        self.class_of = {}
        numbers = {}
        for element in self.elements:
            if not element.reset or element.domain is None:
                continue
            key = (element.domain, tuple(element.reset))
            if key not in numbers:
                foreign = {origin for origin in self.reset_origins(element.reset)
                           if origin != ("domain", element.domain)}
                numbers[key] = len(self.classes) if foreign else None
                if foreign:
                    self.classes.append((element.domain, tuple(element.reset), frozenset(foreign)))
            if numbers[key] is not None:
                self.class_of[element.ident] = numbers[key]

    def reset_origins(self, bits):
        # Everything that can assert a reset net, through logic and through
        # the asynchronous set or reset of every flop on the way
        key = tuple(bits)
        if key in self.origin_memo:
            return self.origin_memo[key]
        origins = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            element = self.elements[bit[1]] if isinstance(bit, tuple) else \
                None if bit in self.clock_nets else self.element_of_output.get(bit)
            if element is not None:
                origins.add(("domain", element.domain))
                stack.extend(element.reset)
                continue
            inputs = self.inputs_of(bit)
            if isinstance(inputs, frozenset):
                origins.update(key[:2] for key in inputs)
            else:
                stack.extend(inputs)
        self.origin_memo[key] = frozenset(origins)
        return self.origin_memo[key]

    def class_inputs(self, bit):
        if isinstance(bit, tuple):
            number = self.class_of.get(bit[1])
            return frozenset() if number is None else frozenset({number})
        if not isinstance(bit, str) and bit not in self.clock_nets and bit in self.element_of_output:
            number = self.class_of.get(self.element_of_output[bit].ident)
            return frozenset() if number is None else frozenset({number})
        inputs = self.inputs_of(bit)
        return frozenset() if isinstance(inputs, frozenset) else inputs

    def reset_classes(self, bits):
        classes = set()
        for bit in bits:
            classes |= self.walk(bit, self.class_memo, self.class_inputs)
        return classes

    def cleared_sources(self, bits, number):
        # The flops of one reset class in the cone of the bits
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if number not in self.walk(bit, self.class_memo, self.class_inputs):
                continue
            inputs = self.class_inputs(bit)
            if isinstance(inputs, frozenset):
                element = self.elements[bit[1]] if isinstance(bit, tuple) else self.element_of_output[bit]
                found.add(("element", element.ident))
                continue
            stack.extend(inputs)
        return found


# Crossing table

class Row:
    def __init__(self, number, fields):
        self.number = number
        self.start = fields["from"].strip()
        self.end = fields["to"].strip()
        self.bound = fields["max_ns"].strip()
        self.method = fields["method"].strip()
        self.destination = (fields.get("destination") or "").strip()
        self.source = (fields.get("source") or "").strip()
        self.guard = (fields.get("guard") or "").strip()
        self.used = 0


def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = {"from", "to", "max_ns", "method", "destination", "source", "guard"} - set(reader.fieldnames or [])
    if missing:
        raise CheckError(f"{path}: no column {', '.join(sorted(missing))}")
    pairs = {}
    rows = []
    problems = []
    for number, fields in enumerate(reader, start=2):
        if None in fields or any(value is None for value in fields.values()):
            problems.append(f"{path}:{number}: wrong number of fields")
            continue
        row = Row(number, fields)
        if not row.destination and not row.source:
            pairs[(row.start, row.end)] = row.bound
            continue
        if not row.destination or not row.source:
            problems.append(f"{path}:{number}: a destination row needs both a destination and a source")
        elif row.destination == "*" and row.source == "*":
            problems.append(f"{path}:{number}: a destination row must name its destination or its source")
        elif row.method not in ROW_KINDS:
            problems.append(f"{path}:{number}: unknown kind '{row.method}'")
        elif not row.guard:
            problems.append(f"{path}:{number}: {row.destination} has no guard")
        rows.append(row)

    # A listed destination must be bounded by its clock pair
    for row in rows:
        if (row.start, row.end) not in pairs:
            problems.append(f"{path}:{row.number}: no clock pair row {row.start} -> {row.end}")
        elif pairs[(row.start, row.end)] != row.bound:
            problems.append(f"{path}:{row.number}: bound {row.bound} differs from the pair's "
                            f"{pairs[(row.start, row.end)]}")
    return rows, problems


# Check

class Crossing:
    def __init__(self, element, group, destination, sources, keys):
        self.element = element
        self.group = group
        self.destination = destination
        self.sources = sources
        self.keys = keys
        self.kind = None
        self.detail = ""
        self.problem = None
        self.listed = None
        self.through_logic = False
        self.stage = None


class Checker:
    def __init__(self, design, rows):
        self.design = design
        self.netlist = design.netlist
        self.rows = rows
        self.crossings = []
        self.problems = list(design.problems)
        self.first_stages = {}

    def element_names(self, element):
        names = [name for name in element.names or [element.name] if not AUTONAMED.search(name)]
        return names or [element.name]

    def source_name(self, source):
        if source[0] == "element":
            return self.design.elements[source[1]].name
        return source[1]

    def source_names(self, source):
        if source[0] == "element":
            return self.element_names(self.design.elements[source[1]])
        return [source[1]]

    def source_event(self, source):
        if source[0] == "element":
            element = self.design.elements[source[1]]
            return element.domain, element.edge
        return None, None

    def event_matches(self, event, domain, edge):
        if domain is None:
            return event == "<async>"
        if event == "<async>":
            return False
        row_edge, _, name = event.partition(" ")
        return row_edge == edge and name in self.design.domain_aliases.get(domain, {domain})

    # Synchronizer structure

    def synchronizer_slot(self, element):
        # The sync_2ff instance and bit that this flop is the first stage of
        if element.kind != "flop" or getattr(element, "source", "") != "sync_2ff.sv":
            return None
        for alias in element.names[1:]:
            scope, local = scope_of(alias)
            match = INDEX.match(local)
            stem = match.group(1) if match else local
            if stem == "meta":
                return scope, (int(match.group(2)) if match else 0)
        return None

    def second_stage(self, element, scope, index):
        users = self.netlist.users.get(element.outputs[0], []) if element.outputs else []
        stages = []
        for cell_name, port in users:
            cell = self.netlist.cells[cell_name]
            other = self.design.element_of_output.get(live(connection(cell, "Q"))[0]) \
                if cell["type"] == "TRELLIS_FF" and live(connection(cell, "Q")) else None
            if other is None or port != "DI":
                return None, f"first stage {element.name} also drives {cell['type']} {cell_name}.{port}"
            stages.append(other)
        if len(stages) != 1:
            return None, f"first stage {element.name} drives {len(stages)} flops"
        stage = stages[0]
        wanted = {f"{scope}.stable", f"{scope}.stable[{index}]"}
        if not wanted & set(stage.names):
            return None, f"first stage {element.name} drives {stage.name}, not {scope}.stable"
        if stage.domain != element.domain or stage.edge != element.edge:
            return None, f"second stage {stage.name} is not on the clock of {element.name}"
        if stage.data != element.outputs[:1]:
            return None, f"second stage {stage.name} takes more than the first stage"
        return stage, None

    def front_logic(self, element):
        # None when the first stage takes one flop, pin or PLL lock through
        # wiring, else the cells in front of it
        netlist = self.netlist
        if len(element.data) == 1:
            bit = element.data[0]
            source = self.design.element_of_output.get(bit)
            driver = netlist.driver.get(bit)
            if source is not None:
                if source.kind == "flop":
                    return None
                return f"the {source.kind} {source.name}"
            if bit in netlist.pins:
                return None
            if driver is not None and (netlist.cells[driver[0]]["type"], driver[1]) in RAW_OUTPUTS:
                return None
        cells = []
        seen = set()
        stack = list(element.data)
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.design.element_of_output or bit in netlist.pins or bit in self.design.clock_nets:
                continue
            driver = netlist.driver.get(bit)
            if driver is None:
                continue
            cell = netlist.cells[driver[0]]
            if (cell["type"], driver[1]) in ASYNC_OUTPUTS:
                continue
            cells.append(f"{cell['type']} {driver[0]}")
            if cell["type"] in COMBINATIONAL:
                stack.extend(live(sum((connection(cell, pin) for pin in COMBINATIONAL[cell["type"]]), [])))
        if not cells:
            return f"{len(element.data)} inputs (data, enable or synchronous reset)"
        cells = sorted(set(cells))
        more = f" and {len(cells) - 3} more cells" if len(cells) > 3 else ""
        return ", ".join(cells[:3]) + more

    def parent_kind(self, scope):
        parent, slot = scope_of(scope)
        if slot in PARENT_SLOTS:
            module, kind = PARENT_SLOTS[slot]
            files = self.scope_files.get(parent, set())
            if f"{module}.sv" in files:
                return module, kind, parent
        return "sync_2ff", "level", scope

    def index_scopes(self):
        files = collections.defaultdict(set)
        for element in self.design.elements:
            source = getattr(element, "source", "")
            if source not in SYNCHRONIZER_REGISTERS:
                continue
            for alias in element.names[1:]:
                scope, local = scope_of(alias)
                match = INDEX.match(local)
                if (match.group(1) if match else local) in SYNCHRONIZER_REGISTERS[source]:
                    files[scope].add(source)
        self.scope_files = files

    # Classification

    def find(self):
        design = self.design
        design.prepare_cones()
        self.index_scopes()
        for element in design.elements:
            if element.domain is None:
                continue
            for group, bits, writers in (("data", element.data, element.writers), ("reset", element.reset, ())):
                keys = design.cone_keys(bits, writers)
                foreign = {key for key in keys if not (key[0] == "domain" and key[1] == element.domain)}
                if not foreign:
                    continue
                sources = design.sources(bits, foreign, writers)
                self.crossings.append(Crossing(element, group, element.name, sources, foreign))
        for name, bits in design.controls:
            keys = design.cone_keys(bits)
            if not keys:
                continue
            sources = design.sources(bits, keys)
            crossing = Crossing(None, "control", name, sources, keys)
            self.crossings.append(crossing)
        self.find_reset_domains()

    def find_reset_domains(self):
        # A flop that a reset of other sources clears at any time changes
        # asynchronously to its own clock, so a reader of that clock must be
        # reset by every one of those sources as well
        design = self.design
        design.prepare_resets()
        for element in design.elements:
            if element.domain is None or not element.data or not element.reset:
                continue

            # A first stage that takes one flop through wiring is already a synchronizer
            if self.synchronizer_slot(element) is not None and self.front_logic(element) is None:
                continue
            origins = None
            sources = set()
            resets = {}
            for number in sorted(design.reset_classes(element.data)):
                domain, reset, foreign = design.classes[number]
                if domain != element.domain or reset == tuple(element.reset):
                    continue
                if origins is None:
                    origins = design.reset_origins(element.reset)
                alone = foreign - origins
                if not alone:
                    continue
                sources |= design.cleared_sources(element.data, number)
                resets[reset] = alone
            if sources:
                crossing = Crossing(element, "reset domain", element.name, sources, set())
                crossing.resets = resets
                self.crossings.append(crossing)

    def classify(self):
        for crossing in self.crossings:
            bad = [key for key in crossing.keys if key[0] in ("undriven", "unknown", "clock")]
            if bad:
                crossing.problem = f"{crossing.destination}: cone holds {bad[0][0]} {bad[0][1]}"
                continue
            if crossing.group == "data":
                self.classify_data(crossing)
            elif crossing.group == "reset":
                self.classify_reset(crossing)
            elif crossing.group == "reset domain":
                self.classify_row(crossing, "reset domain")
            else:
                self.classify_row(crossing, "control")
        self.check_buses()
        for row in self.rows:
            if row.used == 0:
                self.problems.append(f"row {row.number} ({row.method}, {row.destination}) matches no crossing")

    def classify_data(self, crossing):
        element = crossing.element
        slot = self.synchronizer_slot(element)
        if slot is not None:
            scope, index = slot
            stage, problem = self.second_stage(element, scope, index)
            if problem:
                crossing.problem = problem
                return
            crossing.stage = stage
            # Sources of a second domain must be listed, for example a static
            # word gated by a level of the first
            keys = collections.Counter(self.source_key(source) for source in crossing.sources)
            if len(keys) > 1:
                main = keys.most_common(1)[0][0]
                others = {source for source in crossing.sources if self.source_key(source) != main}
                if not self.classify_row(crossing, "data", others):
                    crossing.problem = (f"{element.name}: first stage takes " +
                                        ", ".join(sorted(self.describe_key(key) for key in keys)) +
                                        f", and {crossing.problem}")
                    return
                crossing.listed = crossing.kind
            module, kind, parent = self.parent_kind(scope)

            # Logic in front of a first stage can glitch into the destination,
            # so it passes only with a row that gives the reason
            logic = self.front_logic(element)
            if logic:
                crossing.through_logic = True
                if not self.classify_row(crossing, "logic"):
                    sources = ", ".join(sorted(self.source_name(source) for source in crossing.sources)[:4])
                    crossing.problem = (f"first stage {element.name} ({element.domain}) takes {logic} "
                                        f"of {sources}, not one flop through wiring")
                    crossing.kind = None
                    return
                crossing.listed = " + ".join(filter(None, [crossing.listed, crossing.kind]))
            crossing.kind = f"{module} ({kind})" + (", listed logic" if logic else "")
            crossing.detail = parent
            self.first_stages[element.ident] = (crossing, kind, stage)
            return

        # The held word of a word_sync, taken from its own held register
        if getattr(element, "source", "") == "word_sync.sv":
            for alias in element.names[1:]:
                scope, local = scope_of(alias)
                if local.startswith("dst_data"):
                    held = [source for source in crossing.sources if source[0] == "element" and
                            any(scope_of(name)[0] == scope and scope_of(name)[1].startswith("held")
                                for name in self.design.elements[source[1]].names[1:])]
                    if len(held) == len(crossing.sources):
                        crossing.kind = "word_sync (held word)"
                        crossing.detail = scope
                        return
        self.classify_row(crossing, "data")

    def classify_reset(self, crossing):
        element = crossing.element
        if element.kind == "flop" and getattr(element, "source", "") == "reset_sync.sv" and \
                any(scope_of(alias)[1].startswith("chain") for alias in element.names[1:]):
            crossing.kind = "reset_sync"
            crossing.detail = scope_of(element.name)[0]

            # Count the rows that give the guard of a reset_sync input
            for row in self.rows:
                if self.row_matches(row, crossing, "reset") and self.covered(row, crossing):
                    row.used += 1
            return
        self.classify_row(crossing, "reset")

    def destination_names(self, crossing):
        if crossing.element is None:
            return [crossing.destination]
        names = list(self.element_names(crossing.element))
        if crossing.stage is not None:
            names += self.element_names(crossing.stage)
        return names

    def row_matches(self, row, crossing, group):
        if ROW_KINDS.get(row.method) != group:
            return False
        if not any(glob_match(row.destination, name) for name in self.destination_names(crossing)):
            return False
        if crossing.element is None:
            end_ok = row.end == "<async>"
        else:
            end_ok = self.event_matches(row.end, crossing.element.domain, crossing.element.edge)
        return end_ok

    def covered(self, row, crossing):
        # The sources of the crossing that the row accounts for
        covered = set()
        for source in crossing.sources:
            # A flop cleared by its reset changes at no edge of a clock
            domain, edge = (None, None) if crossing.group == "reset domain" else self.source_event(source)
            if not self.event_matches(row.start, domain, edge):
                continue
            if not any(glob_match(row.source, name) for name in self.source_names(source)):
                continue

            # A RAM row covers only the writing ports of the same block, and a
            # source-synchronous row only pins
            if row.method == "dual-clock RAM":
                element = crossing.element
                if element is None or source[0] != "element" or \
                        self.design.elements[source[1]] not in element.writers:
                    continue
            if row.method == "source-synchronous" and source[0] != "pin":
                continue
            covered.add(source)
        return covered

    def classify_row(self, crossing, group, sources=None):
        remaining = set(crossing.sources if sources is None else sources)
        kinds = []
        for row in self.rows:
            if not self.row_matches(row, crossing, group):
                continue
            covered = self.covered(row, crossing) & remaining
            if not covered:
                continue
            remaining -= covered
            row.used += 1
            kinds.append(row.method)
        if remaining:
            listed = ", ".join(sorted(self.source_name(source) for source in remaining)[:4])
            more = f" and {len(remaining) - 4} more" if len(remaining) > 4 else ""
            what = {"data": "unsynchronized crossing", "reset": "reset crossing",
                    "control": "clock control crossing", "logic": "crossing through logic",
                    "reset domain": "reset domain crossing"}[group]
            end = crossing.element.domain if crossing.element is not None else "a clock primitive"
            crossing.problem = f"{what} into {crossing.destination} ({end}) from {listed}{more}"
            crossing.remaining = remaining
            return False
        crossing.kind = " + ".join(sorted(set(kinds)))
        return True

    def source_key(self, source):
        if source[0] == "element":
            element = self.design.elements[source[1]]
            return ("domain", element.domain, element.edge)
        return source

    def place(self, element):
        # The register of a flop, or the RTL line of one that synthesis left no name of its own
        names = [name for name in [element.name] + element.names[1:] if not AUTONAMED.search(name)]
        if names:
            match = INDEX.match(names[0])
            return match.group(1) if match else names[0]
        file, _, line = os.path.basename(element.location).partition(":")
        return f"{file}:{line.split('.')[0]}" if file else element.name

    def reset_domain_failures(self, failed):
        # One line per reader process and pair of resets, because a register
        # of many bits fails bit by bit
        groups = collections.defaultdict(lambda: (set(), set()))
        for crossing in failed:
            element = crossing.element
            for reset, alone in crossing.resets.items():
                key = (self.place(element), element.domain, self.netlist.net_name(element.reset[0]),
                       self.netlist.net_name(reset[0]), self.describe_origins(alone))
                readers, sources = groups[key]
                readers.add(element.ident)
                sources.update(self.place(self.design.elements[source[1]]) for source in crossing.remaining
                               if self.design.elements[source[1]].reset == list(reset))
        lines = []
        for (place, domain, reader_reset, reset, origins), (readers, sources) in sorted(groups.items()):
            listed = ", ".join(sorted(sources)[:4]) + (f" and {len(sources) - 4} more" if len(sources) > 4 else "")
            count = f"{len(readers)} flops, " if len(readers) > 1 else ""
            lines.append(f"reset domain crossing into {place} ({count}{domain}, reset by {reader_reset}) "
                         f"from {listed}, cleared by {reset}, which {origins} can assert alone")
        return lines

    def describe_origins(self, origins):
        names = sorted(f"{'' if kind == 'domain' else kind + ' '}{name}" for kind, name in origins)
        more = f" and {len(names) - 4} more" if len(names) > 4 else ""
        return ", ".join(names[:4]) + more

    def describe_key(self, key):
        if key[0] == "domain":
            return f"{key[2]} {key[1]}"
        return f"{key[0]} {key[1]}"

    # Multi-bit buses through separate two-flop synchronizers

    def bus_names(self, element):
        # Vectors that the flop is a bit of, or its process when yosys left
        # it no name of its own
        names = set()
        aliases = [alias for alias in element.names[1:] if not AUTONAMED.search(alias)]
        if not aliases:
            return {f"@{element.location}"}
        for alias in aliases:
            match = INDEX.match(alias)
            if not match:
                continue
            if not self.inside_synchronizer(scope_of(match.group(1))[0]):
                names.add(match.group(1))
        return names

    def inside_synchronizer(self, scope):
        # Skip the port names of a synchronizer, which hold bits of unrelated buses
        while scope:
            if scope in self.scope_files:
                return True
            scope, _ = scope_of(scope)
        return False

    def check_buses(self):
        # Group the bits of one source bus that enter one unit through
        # separate level synchronizers
        groups = collections.defaultdict(set)
        for crossing, kind, stage in self.first_stages.values():
            if kind != "level":
                continue
            owner = scope_of(crossing.detail)[0]
            for source in crossing.sources:
                if source[0] != "element":
                    continue
                element = self.design.elements[source[1]]
                for bus in self.bus_names(element):
                    groups[(bus, element.domain, crossing.element.domain, owner)].add((crossing, source))
        self.buses = {key: members for key, members in sorted(groups.items())
                      if len({crossing for crossing, _ in members}) > 1}
        flagged = {}
        for key, members in self.buses.items():
            for crossing, source in members:
                flagged.setdefault(crossing, set()).add(key)
        for crossing, keys in flagged.items():
            if crossing.problem:
                continue
            if self.classify_row(crossing, "data"):
                crossing.kind = f"sync_2ff (bus, {crossing.kind})"
                continue
            bus = sorted(keys)[0]
            crossing.problem = (f"{crossing.element.name}: bit of bus {bus[0]} ({bus[1]}) synchronized on "
                                f"its own into {bus[2]}, not a gray code, handshake or listed held word")
            crossing.kind = None

    # Results

    def results(self):
        passed = [crossing for crossing in self.crossings if not crossing.problem]
        failed = [crossing for crossing in self.crossings if crossing.problem]
        return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a synthesized ECP5 netlist")
    parser.add_argument("netlist", help="JSON netlist from flow/synth.sh")
    parser.add_argument("--table", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossings.csv"),
                        help="crossing table with destination rows")
    parser.add_argument("--markdown", help="write the tables to this file")
    parser.add_argument("--list", action="store_true", help="print every crossing, not only the failures")
    args = parser.parse_args()

    start = time.time()
    try:
        rows, table_problems = read_table(args.table)
        print(f"crossings: {len(rows)} destination rows in {args.table}")
        netlist = Netlist(args.netlist)
        print(f"crossings: read {len(netlist.cells)} cells of {netlist.top} from {args.netlist}")
        design = Design(netlist)
        counts = collections.Counter(element.domain for element in design.elements)
        print(f"crossings: {len(design.elements)} sequential elements in {len(design.domain_names)} clock domains")
        checker = Checker(design, rows)
        checker.problems += table_problems
        checker.find()
        print(f"crossings: {len(design.classes)} reset nets that another clock, a pin or a lock output can assert")
        checker.classify()
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"crossings: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1

    passed, failed = checker.results()
    lines = ["| Domain | Elements |", "|---|---:|"]
    for domain, count in sorted(counts.items(), key=lambda item: (item[0] is None, str(item[0]))):
        lines.append(f"| {domain or 'none'} | {count} |")
    lines.append("")
    kinds = collections.Counter(crossing.kind for crossing in passed)
    lines += ["| Crossing kind | Destinations |", "|---|---:|"]
    for kind, count in sorted(kinds.items()):
        lines.append(f"| {kind} | {count} |")
    lines.append(f"| failed | {len(failed)} |")
    lines.append("")
    logic = sum(crossing.through_logic for crossing in passed)
    lines.append(f"First stages fed through listed logic: {logic}. Rows used: "
                 f"{sum(row.used > 0 for row in rows)} of {len(rows)}.")
    lines.append("")
    tables = "\n".join(lines)
    print(tables)

    if args.list:
        for crossing in sorted(passed, key=lambda crossing: crossing.destination):
            sources = ", ".join(sorted(checker.source_name(source) for source in crossing.sources)[:3])
            logic = ", through logic" if crossing.through_logic else ""
            listed = f", with {crossing.listed}" if crossing.listed else ""
            print(f"crossings:   {crossing.kind}{logic}{listed}: {crossing.destination} <- {sources}")
    for crossing in failed:
        if crossing.group != "reset domain":
            print(f"crossings: FAIL {crossing.problem}")
    for line in checker.reset_domain_failures([crossing for crossing in failed if crossing.group == "reset domain"]):
        print(f"crossings: FAIL {line}")
    for problem in checker.problems:
        print(f"crossings: FAIL {problem}")
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(tables + "\n")
        print(f"crossings: wrote {args.markdown}")
    print(f"crossings: finished in {time.time() - start:.0f} s")
    print(f"{len(passed)} passed, {len(failed) + len(checker.problems)} failed")
    return 1 if failed or checker.problems else 0


if __name__ == "__main__":
    sys.exit(main())
