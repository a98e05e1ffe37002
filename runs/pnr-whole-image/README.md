# Whole image, four seeds

This run placed and routed `mmc_top` with every unit at full size and the
real constraint file: the main path of both inputs, both cross-spectrum
accumulators, the solver with its basis ROM, the kernel builder, the
sequencer, the register file, the converter setup master with the test
pattern flags, the snapshots and the flash port. The RTL and the floorplan
are those of commit d7958fd, exported into a clean folder.

```
flow/full.sh build/flow/mmc_top    (synthesis 331 s, then seeds 2, 1, 3 and 4 side by side)
```

Each seed took 37 to 39 minutes with `--placer static`, on a machine that
was also running two top-level simulations. No seed used an allow-fail or
allow-unconstrained option, and all four bitstreams packed.

## Utilization

| Resource | Used | Available | Estimate in the requirements |
|---|---:|---:|---:|
| LUT4 (synthesis) | 48,746 | 83,640 | 44,600 |
| TRELLIS_COMB | 52,471 | 83,640 | |
| TRELLIS_FF | 56,957 | 83,640 | |
| DP16KD | 164 | 208 | 142 |
| MULT18X18D | 112 | 156 | 114 |
| EHXPLLL | 3 | 4 | |
| CLKDIVF | 4 | 4 | |

The block RAMs are over the estimate mostly because each accumulator takes
19 (`runs/unit-calibration`). The multipliers are 92 in the chains, 8 in
the accumulators, 8 in the solver and 4 in the builder.

## Timing

| Clock | Target MHz | seed 2 (committed) | seed 1 | seed 3 | seed 4 |
|---|---:|---:|---:|---:|---:|
| left_proc_clk | 120 | 131.2 | 139.1 | 135.6 | 127.4 |
| right_proc_clk | 120 | 140.7 | 151.1 | 135.8 | 136.2 |
| left_word_clk | 100 | 126.7 | 136.2 | 132.3 | 121.1 |
| right_word_clk | 100 | 124.9 | 128.4 | 131.1 | 133.8 |
| acc_clk | 80 | 107.2 | 107.1 | 109.7 | 108.2 |
| ctrl_clk | 50 | 83.9 | 72.0 | 82.6 | 81.2 |
| ref_clk | 100 | 233.6 | 229.2 | 228.4 | 229.4 |
| host_sck | 25 | 233.2 | 213.4 | 256.0 | 237.8 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| report verdict | | pass | pass | pass | pass |

`flow/report.py` states the release rule as met: all four seeds meet every
clock with no hold violation, and every crossing of `flow/crossings.csv`
lies within its bound in the routed delays of the committed seed (the
longest, right processing to control, is 5.29 ns against 20 ns). The
converter and link edge clocks drive no fabric paths.

## Floorplan

`flow/floorplan.py` constrains the cells by name before placement. Regions
are in tiles, both ends included.

| Region | Cells | x | y |
|---|---|---|---|
| left link | `sides[0].link`, `sides[0].chain.output_order` | 0 to 24 | 34 to 95 |
| right link | `sides[1].link`, `sides[1].chain.output_order` | 102 to 126 | 4 to 56 |
| left accumulator | `sides[0].accumulator` | 36 to 62 | 0 to 95 |
| right accumulator | `sides[1].accumulator` | 64 to 90 | 0 to 95 |
| left side | the rest of `sides[0]` | 0 to 62 | 0 to 95 |
| right side | the rest of `sides[1]` | 64 to 126 | 0 to 95 |
| middle | `solver`, `basis`, `builder`, `sequence_control` | 44 to 82 | 12 to 83 |

The link regions follow the link pins, which sit on the outer columns in
rows 38 to 92 (left) and 11 to 50 (right). The accumulators take the inner
half of their sides, next to the middle region, so their read ports and the
builder's coefficient writes cross as little of the die as they can. The
middle region holds the multiplier rows at y 34 and 58 and the block RAM
rows at y 22, 46 and 70, which the solver and builder need.

## Worst paths and what fixed them

| Run | Tree | left_proc_clk, seeds 2, 1, 3, 4 | right_proc_clk, seeds 2, 1, 3, 4 | Worst processing path |
|---|---|---|---|---|
| no calibration regions | 5c6f858 | 120.8, 118.8, 132.1, 112.1 | 123.5, 132.8, 132.4, 138.9 | stage 8 table address: a 10-bit subtract, then eight levels of table logic |
| table address registered, calibration regions | a8ab0d0 | 137.3, 130.7, 131.6, 120.5 | 132.9, 139.9, 139.4, 99.4 | seed 4: right link header logic spread over 50 columns |
| table read in two clocks, link regions | RTL and floorplan of 85218fc | 135.8, 138.5, 137.3, 121.7 | 142.1, 138.2, 143.7, 135.3 | seed 4: left link input flops held in the side region, 58 columns from the link |
| output reorder with its link (this run) | d7958fd | 131.2, 139.1, 135.6, 127.4 | 140.7, 151.1, 135.8, 136.2 | link slot decode to the header bits, along the link's pin column |

The first fix took the subtract out of the table's cycle. The table of
stage 8 was then still ten LUT levels deep in the whole image (four when
timed alone), so it is now read in two clocks: four registered quarters
selected by the top address bits, from an address registered two stages
early (`rtl/chain/fft_sdf.sv`, with a simulation check that the early
address equals the position the stage takes).

The regions for the accumulators and the middle moved the solver's
multipliers next to its scratch RAM: the control clock's worst path on
seed 2 went from a 3.49 ns route across 42 columns to 1.21 ns.

```
before (5c6f858):  Info:    routing  3.49 10.75 Net solver.b0[30] (69,59) -> (27,34)
this run:          Info:    routing  1.21 11.91 Net solver.pair.low_high[0]_TRELLIS_FF_Q_DI[26] (49,34) -> (49,27)
                   Info: 7.69 ns logic, 4.22 ns routing
```

On seed 4 of the second run the right link missed 120 MHz, because its
header logic was pulled 50 columns from its pins. Each link then got a
region next to its pins, and on seed 4 of the third run the left link's
input flops still sat 58 columns away. Those flops and their logic are
named after the output reorder's nets, so the floorplan had held them in
the side region. The output reorder now shares the link's region, and its
slot decode became a flop (`runs/unit-chain`).

In this run both processing clocks of the committed seed end on the link's
slot decode, which reaches the header bits of lanes spread along 54 rows of
the pin column:

```
Info:   clk-to-q  0.40  0.40 Source sides[0].link.slot_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  2.01  7.33 Net sides[0].link.frame_bank_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_10_C[2] (8,56) -> (3,81)
Info: 1.29 ns logic, 6.33 ns routing
```

On seeds 1 and 3 some clocks end instead on an operand flop of a pair-unit
multiplier (3.46 ns of logic, 3.2 to 3.9 ns of routing). The accumulator
clock ends on the FIFO pointer compare next to its gray synchronizer.

## Placement

![placement, seed 2](placement-seed2.png)

Magenta is the left side (`sides[0]`: its chain, capture, link and
accumulator), green the right side, cyan the solver, light red the
builder, yellow the top-level logic, violet the flash port, blue the block
RAMs and orange the multipliers.

## Not checked

* The worst path of each clock is the only one the report lists, so other
  paths near the limit are not shown.
* nextpnr reports the number of hold violations, not the hold slack per
  clock.
* The link's slot decode was not duplicated per lane group, and the pair
  unit's multipliers do not use the MULT18X18D input registers. Either
  would raise the margin further.
