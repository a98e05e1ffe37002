# Implementation flow

The flow takes the RTL under `rtl/` to a bitstream for the LFE5U-85F, speed
grade 8, in the CABGA381 package. It uses yosys (`synth_ecp5` with the slang
front end), nextpnr-ecp5 and ecppack, and every step is a plain shell script
that you can run on its own. Results go under `build/flow/`, which is outside
the source tree.

## Pins and constraints

`pinplan.py` holds the pin of every top-level port and checks it against the
Trellis database. It writes `pins.csv` and the constraint file `mmc_top.lpf`,
so you never edit either file by hand. The constraint file is arranged by
clock and interface, and each section gives the clock frequencies with the
pins they belong to.

```
python3 flow/pinplan.py            # write pins.csv and mmc_top.lpf
python3 flow/pinplan.py --check    # fail if they are out of date
```

The generator fails on a ball used twice (the complement of an LVDS pair
counts as used), an LVDS output off the A/B pairs of banks 2, 3, 6 and 7, a
port outside its side or bank, a converter lane or link lane outside the bank
of its edge clock, two I/O voltages in one bank, a clock or flash port off its
dedicated pin, and a missing or unknown port. With `--netlist` it also
compares the plan with the ports of a synthesized top.

The internal clock nets are constrained by name, so the top level must carry
these nets under exactly these names:

| Net | MHz | Source |
|---|---:|---|
| `left_adc_eclk`, `right_adc_eclk` | 200 | ECLKSYNCB of the phase-0 data clock |
| `left_word_clk`, `right_word_clk` | 100 | CLKDIVF of the converter edge clock |
| `left_link_eclk`, `right_link_eclk` | 240 | ECLKSYNCB after the ECLKBRIDGECS |
| `left_proc_clk`, `right_proc_clk` | 120 | CLKDIVF of the link edge clock |
| `acc_clk` | 80 | left link PLL, CLKOS |
| `ctrl_clk` | 50 | control PLL |

A name that does not exist makes nextpnr ignore the constraint with a warning,
and `report.py` fails the run on it. A frequency that disagrees with the PLL
or divider settings shows up as an `Overriding derived constraint` warning,
which also fails the run.

## Running the flow

| Command | What it does |
|---|---|
| `flow/ci.sh` | pin check, synthesis, port check, clock-crossing check, pack for the device, utilization report |
| `flow/full.sh` | pin check, synthesis, port check, place and route on four seeds, bitstreams, report, picture |
| `flow/units.sh` | each unit of `units.txt` alone, out of context, at its margin target |
| `flow/clockplan/run.sh` | the clock plan test top on four seeds |
| `flow/synth.sh TOP OUT FILE...` | synthesis of one top |
| `flow/pnr.sh [--pack-only] JSON LPF OUT [SEED]` | place and route of one seed, then ecppack |
| `flow/seeds.sh [--crossings CSV] [--skews CSV] JSON LPF OUT [SEED...]` | all seeds side by side, then `report.py` and `placement_png.py` |
| `flow/ooc.sh UNIT MHZ OUT FILE...` | one unit out of context |
| `flow/shipping.sh [OUT]` | the shipping bitstream rebuilt from an export of 404d457, checked against the release run's hash |
| `flow/shipping_compare.py [--commit C] [--tree DIR]` | pins, I/O, bank voltages, clocks and the shipping units' regions against 404d457 |
| `flow/unit_sizes.py [--commit C] [--tree DIR]` | every unit's size against 404d457 and the image's growth against a tenth of it |

Each step stores a hash of its inputs (sources, constraint file, settings,
script and tool versions) and skips itself when the hash is unchanged, so a
rerun costs nothing until something that goes in changes. File dates are not
used. Set `FLOW_READER=verilog` to read the sources with `read_verilog -sv`
instead of `read_slang`. Note that yosys's own parser takes many minutes on
the constant functions of the rotation tables.

The seeds are listed in `seeds.txt`, and the first one is the committed seed.
nextpnr runs on one thread, so the seeds run side by side. A release needs
every clock met, hold included, on the committed seed and on at least one
other. `report.py` checks this rule and ends with a `N passed, N failed` line.
No run uses `--timing-allow-fail` or `--lpf-allow-unconstrained`.

## Floorplan

`floorplan.py` runs inside nextpnr before placement and keeps each input's
chain on its own side of the die: every cell under `sides[0].` in columns 0 to
62 and every cell under `sides[1].` in columns 64 to 126. Cells already fixed
by the packer (I/O, PLLs, edge clock buffers) are left alone. If you rename
the side instances in `mmc_top`, change the prefixes here too. The hook stops
the run when some regions find cells and others find none. A top with no side
instances at all, such as the clock plan test top, is placed without regions.

The hook also fixes the right phase check in three neighbouring tiles of
row 36: the left toggle `beat` and its inverter in column 37, the two first
sampling flops of the right synchronizer in column 38, and the falling-edge
copy `beat_half` in column 39. Every flip-flop of a tile shares one clock
and its polarity, so each group needs a tile of its own. The two routes
into the samples are then one tile long each, which keeps the arrivals
within the 0.5 ns that `skews.csv` checks. The hook stops the run when a
netlist has cells under `clocks.phase_check.` but not the nets `beat` and
`beat_half`.

## Against the shipping image

The field upgrade must keep every pin, I/O standard, bank voltage and clock
of release 1.2 (404d457) and the regions of its capture, chains and links.
`shipping_compare.py` reads the constraint file of the working tree and of
the commit (`git show 404d457:flow/mmc_top.lpf`) and compares every
`LOCATE`, every `IOBUF` setting, the bank voltages that the I/O standards
and `CONFIG_IOVOLTAGE` give each bank, and every `FREQUENCY` and `PERIOD`
line. It also compares the parameters of every PLL, divider and edge clock
primitive in `rtl/`, and any I/O attribute there. For the regions it runs
each tree's own `pnr.sh` with a stand-in `nextpnr-ecp5` that records its
arguments, and then runs the pre-place script it was given on probe cells
named after each unit. That way the device options, the constraint file
and the rectangles are those that nextpnr would get. A moved region of
another unit (the accumulators or the middle) is printed as a note and
does not fail. The floorplan's rules for boundary cells and carry chains
are not probed, because they need a real netlist.

`unit_sizes.py` synthesizes both trees twice, flattened as `synth.sh` does
and a second time with the hierarchy kept, and prints each unit's LUT4,
FF, DP16KD and MULT18X18D with its growth. The totals and the bar come from
the flattened image. LUT4 counts packed LUT4 positions (LUT4, two per
CCU2C and six per TRELLIS_DPR16X4), which gives nextpnr's figure of 48,984
on 404d457. The hierarchical run sums to 49,789, because no logic is
optimized across a unit boundary there. Both trees' runs take about
2.5 minutes side by side, and a tree with the same sources as 404d457
runs each synthesis once.

## Reports

`report.py` reads `pnr.log`, `report.json` and the exit codes of each run and
prints the utilization against the estimates, the Fmax of every clock against
its target, the hold violations and the routed delay of every clock crossing.
It fails when a section or a figure is missing or cannot be parsed, when a
clock constraint was not applied, when nextpnr or ecppack failed, and when a
clock or hold check fails. Clocks that only reach PLLs, edge clock buffers
and I/O gearing have no fabric paths, and the report shows them as such.

nextpnr times a crossing only between clocks that trace back to one common
driver net, which no pair of clocks in this design does. Every crossing is
therefore untimed and reported only as a routed maximum delay. Pass a
crossing table with `--crossings` (first columns `from,to,max_ns,method`, `none`
for no bound), and the report fails on any crossing that is not in the table or
exceeds its bound. `flow/full.sh` reads `flow/crossings.csv` for the whole
design and fails while that file is missing. nextpnr reports hold violations but not the worst hold
slack, so the hold row counts violations.

Two signals that must reach their synchronizer close together are
checked from the `detailed_net_timings` section of `report.json`, which
`pnr.sh` asks for with `--detailed-timing-report`. Pass a table with
`--skews` (columns `first,second,into,max_ns`). For each row the report
takes the arrival of both nets at their one endpoint on the clock edge
`into`, and it fails a run whose two arrivals differ by more than the
bound at the fast or the slow delays, and a run whose report lacks the
section, a net or that endpoint. An arrival runs from the launching clock
edge and takes in the launch clock's route to the flop. `flow/full.sh`
passes `flow/skews.csv`, which holds the right phase check pair, and the
summary gives both arrivals and the skew of every seed.

`placement_png.py` draws the placed design from the JSON that nextpnr writes,
one pixel block per site. Logic is coloured by its top-level instance, block
RAM is blue, multipliers orange, I/O grey and clock resources red.

## Clock crossings

`crossing_check.py` reads the synthesized JSON netlist and fails unless
every flop that takes a signal of another clock, or an input pin, is the
first stage of one of the project's synchronizers or is listed in
`crossings.csv`. A first stage must take one flop, one input pin or one
PLL lock output through wiring, and logic in front of it fails unless a
`logic before synchronizer` row gives the reason. A flop with an
asynchronous reset that takes a flop of its own clock cleared by a reset
of other sources (another clock, a pin or a lock output, also through a
`reset_sync`) fails unless its own reset has each of those sources too,
or a `reset domain` row lists the pair with `<async>` as `from`. The rows that list a crossing fill the `destination`,
`source` and `guard` columns and give its kind in `method`, and `report.py`
reads only their first three columns, which must repeat a clock pair row.
The rules and the kinds are in the specification, section Verification.

```
python3 flow/crossing_check.py --list build/flow/ci/mmc_top.json
```

Synthesis gives some registers no name of their own, and a row can only
name a register that keeps one. Such registers carry a `keep` attribute in
the RTL where a row needs them.

## Tests

`flow/test_flow.py` feeds the pin plan, the report parser, the picture,
the crossing check, the shipping compare, the unit size table and the model
record check with good and broken inputs. The tests compare two folders
(`--against`), because the copies that the planted faults run in have no
git history. The shipping compare is shown to pass on two copies of the
tree and to fail on a moved pin, a changed
`IO_TYPE`, a changed `FREQUENCY`, a moved region, a changed PLL divider and
a statement it cannot read:

```
python3 -m pytest flow/test_flow.py
```
