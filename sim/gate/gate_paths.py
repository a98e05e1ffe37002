#!/usr/bin/env python3
"""Internal paths of the flattened netlist for the gate-level run"""

import argparse
import json
import re
import sys

# Nets that tb_top.sv reads, by their RTL path; the netlist keeps each under
# its flattened name
READ_NETS = {
    "chain_run": "sides[{side}].chain_run",
    "chain_count": "sides[{side}].chain_count",
    "chain_valid": "sides[{side}].chain_valid",
    "chain_word": "sides[{side}].chain_word",
    "word_clk": "sides[{side}].receiver.word_clk",
    "block_start": "sides[{side}].chain.coefficients.block_start",
}
LEFT_BEAT = "left_schedule.beat_count"
LEFT_COUNT = "left_schedule.sched_count"
LEFT_CLOCK = "left_schedule.clk"
LEFT_CLOCK_RESET = "left_schedule.clock_rst"
LEFT_LAUNCH = "left_schedule.launch"

# PLL model instances whose variables the bench reads and sets
PLLS = {"LEFT_PLL": "clocks.left_pll", "RIGHT_PLL": "clocks.right_pll", "CONTROL_PLL": "clocks.control_pll"}

# Nets that only feed notes and lock records, given as -1 where synthesis
# kept no driven net of that name
RECORD_NETS = {"RIGHT_SLIPS": "clocks.bringup.slips", "BEAT_CHOICE": "beat_choice"}
SYNC_REQUEST = "sync_request"
MEMORY = "sides[{side}].chain.coefficients.memory."
WRITE_DATA = "sides[{side}].chain.coefficients.write_data"
WRITE_ADDRESS = "sides[{side}].chain.coefficients.write_addr"
WRITE_BANK = "sides[{side}].chain.coefficients.write_bank"
ADDRESS_BITS = 11
DATA_BITS = 72


def fail(text):
    print(f"gate_paths: {text}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    """Verilog spelling of a flattened name"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_bits(netnames, name, width=None):
    if name not in netnames:
        fail(f"no net {name} in the netlist")
    bits = netnames[name]["bits"]
    if width is not None and len(bits) != width:
        fail(f"net {name} has {len(bits)} bits, expected {width}")
    return bits


def driven_bits(module):
    """Net bits that a cell output or an input port drives"""
    bits = set()
    for cell in module["cells"].values():
        for port, connection in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                bits.update(bit for bit in connection if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "output":
            bits.update(bit for bit in port["bits"] if isinstance(bit, int))
    return bits


def is_driven(netnames, driven, name):
    """Whether every bit of a net has a driver, since synthesis may keep a
    name whose logic it has rebuilt under other nets"""
    return all(not isinstance(bit, int) or bit in driven for bit in net_bits(netnames, name))


def memory_blocks(cells, netnames, side):
    """Map each block RAM of a coefficient memory to its data and address bits"""
    data = {bit: index for index, bit in enumerate(net_bits(netnames, WRITE_DATA.format(side=side), DATA_BITS))}
    address = {bit: index for index, bit in enumerate(net_bits(netnames, WRITE_ADDRESS.format(side=side), 10))}
    address[net_bits(netnames, WRITE_BANK.format(side=side), 1)[0]] = 10
    prefix = MEMORY.format(side=side)
    blocks = []
    covered = []
    for name in sorted(cells):
        cell = cells[name]
        if not name.startswith(prefix):
            continue
        if cell["type"] != "DP16KD":
            fail(f"{name} is a {cell['type']}, not a DP16KD")
        width = int(cell["parameters"]["DATA_WIDTH_A"], 2)
        if width != 9 or int(cell["parameters"]["DATA_WIDTH_B"], 2) != 9:
            fail(f"{name} has width {width}; the preload handles 9-bit blocks only")
        connections = cell["connections"]

        # Address pins 13 to 3 must carry all eleven address bits, or the
        # memory is split into rows, which the preload does not handle
        pins = []
        for pin in range(13, 2, -1):
            bit = connections[f"ADA{pin}"][0]
            if bit not in address:
                fail(f"{name} pin ADA{pin} is not a write address bit")
            pins.append(address[bit])
        if sorted(pins) != list(range(ADDRESS_BITS)):
            fail(f"{name} address pins carry bits {pins}")

        # Data pins 8 to 0 against the write data bits
        bits = []
        for pin in range(8, -1, -1):
            bit = connections[f"DIA{pin}"][0]
            if bit in data:
                bits.append(data[bit])
                covered.append(data[bit])
            elif bit in ("0", "1", "x"):
                bits.append(None)
            else:
                fail(f"{name} pin DIA{pin} is not a write data bit")
        blocks.append((name, pins, bits))
    if sorted(covered) != list(range(DATA_BITS)):
        fail(f"the blocks of {prefix[:-1]} hold data bits {sorted(covered)}, not each of 0 to 71 once")
    return blocks


def main():
    parser = argparse.ArgumentParser(prog="sim/gate/gate_paths.py")
    parser.add_argument("--json", required=True, help="netlist from synth_ecp5")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    module = design["modules"].get("mmc_top")
    if module is None:
        fail("no module mmc_top in the netlist")
    netnames = module["netnames"]
    cells = module["cells"]

    lines = ["// Internal paths of the flattened netlist, written by sim/gate/gate_paths.py", ""]

    # Read-only nets, one generate block per side as in the RTL
    driven = driven_bits(module)
    for template in list(READ_NETS.values()) + [LEFT_COUNT, LEFT_CLOCK, LEFT_CLOCK_RESET, LEFT_LAUNCH]:
        for side in (0, 1):
            if not is_driven(netnames, driven, template.format(side=side)):
                fail(f"net {template.format(side=side)} has no driver in the netlist")
    lines += [
        "    for (genvar side = 0; side < 2; side++) begin : gate_sides",
        "        wire [10:0] chain_count;",
        "        wire        chain_run;",
        "        wire        chain_valid;",
        "        wire [31:0] chain_word;",
    ]
    for key in ("chain_run", "chain_count", "chain_valid", "chain_word"):
        left = escaped(READ_NETS[key].format(side=0))
        right = escaped(READ_NETS[key].format(side=1))
        lines.append(f"        assign {key} = side == 0 ? dut.{left}: dut.{right};")
    left = escaped(READ_NETS["word_clk"].format(side=0))
    right = escaped(READ_NETS["word_clk"].format(side=1))
    lines += [
        "        if (1) begin : receiver",
        "            wire word_clk;",
        f"            assign word_clk = side == 0 ? dut.{left}: dut.{right};",
        "        end",
    ]
    left = escaped(READ_NETS["block_start"].format(side=0))
    right = escaped(READ_NETS["block_start"].format(side=1))
    lines += [
        "        if (1) begin : chain",
        "            if (1) begin : coefficients",
        "                wire block_start;",
        f"                assign block_start = side == 0 ? dut.{left}: dut.{right};",
        "            end",
        "        end",
        "    end",
        "",
    ]

    # The sync request is forced on the output of its flop, which keeps a
    # released value until its next clock edge as the RTL variable does. A
    # macro cannot end in an escaped name, whose closing space it would lose.
    request = net_bits(netnames, SYNC_REQUEST, 1)[0]
    flops = [name for name, cell in cells.items()
             if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [request]]
    if len(flops) != 1:
        fail(f"{SYNC_REQUEST} is driven by {len(flops)} flops, expected one")
    print(f"gate_paths: sync request forced on the Q of {flops[0]}")
    lines += [
        "    wire [10:0] gate_left_count;",
        f"    assign gate_left_count = dut.{escaped(LEFT_COUNT)};",
        "",
    ]

    # Read the left beat count, or count it as the RTL does where synthesis
    # kept its name without a driver. The netlist launches a sync only on its
    # chosen beat cycle, which stays fixed from one clock reset to the next,
    # so every launch must then fall on one beat cycle of the bench's count.
    if is_driven(netnames, driven, LEFT_BEAT):
        lines += [
            "    wire [2:0] gate_left_beat;",
            f"    assign gate_left_beat = dut.{escaped(LEFT_BEAT)};",
            "",
        ]
    else:
        print(f"gate_paths: {LEFT_BEAT} has no driver, counted in the bench from the clock and its reset")
        clock = escaped(LEFT_CLOCK)
        reset = escaped(LEFT_CLOCK_RESET)
        lines += [
            "    logic [2:0] gate_left_beat = 3'd0;",
            "    logic [2:0] gate_launched;",
            "    int         gate_launch_beat = -1;",
            "",
            "    initial",
            f"        $display(\"[%9.3f us] netlist: {LEFT_BEAT} has no driver, the bench counts it\", $realtime / 1.0e6);",
            "",
            "    // Count as the RTL does, and judge each launch by the count one cycle before it",
            f"    always @(posedge dut.{clock}or posedge dut.{reset})",
            f"        if (dut.{reset}) begin",
            "            gate_left_beat <= 3'd0;",
            "            gate_launch_beat = -1;",
            "        end else begin",
            f"            if (dut.{escaped(LEFT_LAUNCH)}) begin",
            "                gate_launched = gate_left_beat == 3'd0 ? 3'd5 : gate_left_beat - 3'd1;",
            "                if (gate_launch_beat < 0)",
            "                    note($sformatf(\"netlist: launches on beat cycle %0d of the bench's count\", gate_launched));",
            "                else if (gate_launched != 3'(gate_launch_beat))",
            "                    check(1'b0, \"netlist launches on one beat cycle of the bench's count\",",
            "                          $sformatf(\"beat cycle %0d after %0d\", gate_launched, gate_launch_beat));",
            "                gate_launch_beat = gate_launched;",
            "            end",
            "            gate_left_beat <= gate_left_beat == 3'd5 ? 3'd0 : gate_left_beat + 3'd1;",
            "        end",
            "",
        ]
    # PLL models by instance. A macro drops the space that closes an escaped
    # name, so an empty block comment keeps it, which Verilator honours.
    for macro, name in PLLS.items():
        if cells.get(name, {}).get("type") != "EHXPLLL":
            fail(f"no EHXPLLL {name} in the netlist")
        lines.append(f"`define {macro} dut.{escaped(name)}/**/")
    lines.append("")

    # Nets for the notes and records only
    for macro, name in RECORD_NETS.items():
        variable = f"gate_{macro.lower()}"
        if name in netnames and is_driven(netnames, driven, name):
            width = len(netnames[name]["bits"])
            lines += [f"    wire [{width - 1}:0] {variable};", f"    assign {variable} = dut.{escaped(name)};"]
        else:
            print(f"gate_paths: {name} is not a driven net of the netlist, its records read -1")
            lines += [
                f"    int {variable} = -1;",
                "    initial",
                f"        $display(\"[%9.3f us] netlist: {name} is not kept, its records read -1\", $realtime / 1.0e6);",
            ]
        lines += [f"`define {macro} {variable}", ""]

    lines += [
        "`define SIDE(side) gate_sides[side]",
        "`define CAPTURE(side) gate_sides[side].receiver",
        "`define CHAIN(side) gate_sides[side].chain",
        "`define LEFT_BEAT gate_left_beat",
        "`define LEFT_COUNT gate_left_count",
        f"`define SYNC_REQUEST dut.{escaped(flops[0])}.Q",
        "",
    ]

    # Coefficient preload into the block RAM models
    lines += [
        "    task automatic gate_poke_bank(input int side, input int bank, input int address, input logic [71:0] word);",
        "        logic [10:0] full;",
        "        logic [10:0] entry;",
        "        full = {bank[0], address[9:0]};",
    ]
    for side in (0, 1):
        blocks = memory_blocks(cells, netnames, side)
        print(f"gate_paths: coefficient memory of side {side} in {len(blocks)} blocks of 2048 x 9")
        lines.append(f"        if (side == {side}) begin")
        for name, pins, bits in blocks:
            entry = ", ".join(f"full[{bit}]" for bit in pins)
            value = ", ".join("1'b0" if bit is None else f"word[{bit}]" for bit in bits)
            lines += [
                f"            entry = {{{entry}}};",
                f"            dut.{escaped(name)}.mem[entry[10:1]][9 * entry[0] +: 9] = {{{value}}};",
            ]
        lines.append("        end")
    lines += ["    endtask", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"gate_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
