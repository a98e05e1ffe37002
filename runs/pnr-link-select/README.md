# Whole image with the link's word choice and the accumulator's last tap registered, four seeds

Release 1.0 (8577a1e) met every clock on all four seeds, but the left
processing clock reached only 122.5 and 121.9 MHz on seeds 3 and 4. Both
paths ran from the link's schedule flags through the slot logic into the
word register, with 6.9 ns of routing in five hops:

```
Info:   clk-to-q  0.40  0.40 Source sides[0].link.count_last_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  2.07  3.77 Net sides[0].link.header_slot (22,76) -> (18,47)
Info:    routing  2.44  7.91 Net sides[0].link.frame_bank_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_10_C[2] (18,41) -> (2,66)
Info:                          Sink sides[0].link.tx_word_TRELLIS_FF_Q_26.DI
Info: 1.29 ns logic, 6.91 ns routing                           (seed 4, 8577a1e)
```

The word register still chose among the header, the training word and the
data word, so each of its 33 flip-flops took the slot logic's result, and
the placer kept those flip-flops near the pin register and the lanes in
column 2. In ed4c832 the slot logic writes four registered choices (data
header, training header, data word, training word) and the header fields
and data word are registered beside them. The pin register builds the word
from these registered values with one AND-OR level, so no path from the
slot logic reaches the pin column in one cycle. The latency is unchanged,
and yosys proves the new `link_tx` equal to the release's
(`make formal-equiv`). The main-path CI case passed its 424 checks and the
link's unit bench its 17 checks under both simulators.

## Timing

`flow/full.sh` on ed4c832, `--placer static`, in a build folder of its own.

| Clock | Target MHz | 8577a1e, seeds 2 / 1 / 3 / 4 | ed4c832, seeds 2 / 1 / 3 / 4 |
|---|---:|---|---|
| left_proc_clk | 120 | 149.3 / 146.4 / 122.5 / 121.9 | 159.1 / 147.4 / 139.6 / 163.2 |
| right_proc_clk | 120 | 135.8 / 135.1 / 163.9 / 161.3 | 124.2 / 136.0 / 153.9 / 144.7 |
| left_word_clk | 100 | 131.5 to 137.4 | 129.2 / 134.6 / 129.7 / 135.7 |
| right_word_clk | 100 | 124.2 to 140.8 | 127.7 / 131.2 / 122.2 / 132.9 |
| acc_clk | 80 | 99.7 / 104.1 / 101.4 / 103.8 | 108.4 / 103.5 / 106.0 / 98.0 |
| ctrl_clk | 50 | 82.6 / 83.4 / 80.3 / 72.4 | 85.2 / 76.9 / 76.2 / 82.2 |
| hold violations | 0 | 0 on every seed | 0 on every seed |

The link no longer ends the left processing clock on any seed. Its worst
paths are now in the forward transform (seed 2), the framing memory (seed
1), the release of the capture (seed 3) and the link reset into the lane
gearing (seed 4). The worst processing clock of the four seeds rises only
from 121.9 to 124.2 MHz, because the right processing clock now ends on
the calibration accumulator's input on every seed, on seed 2 with seven
levels of logic from the tap index through the block choice into the
enable of the FIFO claim pointer:

```
Info:   clk-to-q  0.40  0.40 Source sides[1].accumulator.input_side.in_first_LUT4_B_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:    routing  1.80  5.64 Net sides[1].accumulator.input_side.in_first_LUT4_B_Z_TRELLIS_FF_CE_DI_LUT4_Z_D[2] (86,50) -> (72,66)
Info:    routing  1.76  7.58 Net sides[1].accumulator.input_side.in_first_LUT4_B_Z_TRELLIS_FF_CE_DI_LUT4_Z_D_LUT4_D_Z[2] (72,66) -> (83,51)
Info:                          Sink sides[1].accumulator.input_side.in_first_LUT4_B_Z_TRELLIS_FF_CE.CE
Info: 1.48 ns logic, 6.58 ns routing                           (seed 2, ed4c832)
```

Synthesis gives 48,978 LUT4 and 48,671 TRELLIS_FF, 55 and 62 more than
the release.

## Accumulator input

The path above ends on the enable of the claim pointer through the compare
of the tap index with the last tap, an 11-bit compare that the block choice
and the claim both wait for. In f977e68 the accumulator input flags the
last tap in the same cycle as it counts the index, so the choice and the
claim take a flip-flop instead of the compare. yosys proves the unit equal
to its earlier form (`make formal-equiv`), and the accumulator's unit bench
passed its 15 runs.

| Clock | Target MHz | ed4c832, seeds 2 / 1 / 3 / 4 | f977e68, seeds 2 / 1 / 3 / 4 |
|---|---:|---|---|
| left_proc_clk | 120 | 159.1 / 147.4 / 139.6 / 163.2 | 144.8 / 153.4 / 139.8 / 147.2 |
| right_proc_clk | 120 | 124.2 / 136.0 / 153.9 / 144.7 | 160.0 / 161.2 / 166.0 / 159.7 |
| left_word_clk | 100 | 129.2 / 134.6 / 129.7 / 135.7 | 136.6 / 124.0 / 132.5 / 139.0 |
| right_word_clk | 100 | 127.7 / 131.2 / 122.2 / 132.9 | 127.7 / 134.4 / 133.9 / 129.1 |
| acc_clk | 80 | 108.4 / 103.5 / 106.0 / 98.0 | 99.3 / 107.8 / 97.3 / 89.9 |
| ctrl_clk | 50 | 85.2 / 76.9 / 76.2 / 82.2 | 81.0 / 83.3 / 81.8 / 83.5 |
| hold violations | 0 | 0 on every seed | 0 on every seed |

The worst processing clock of the four seeds is now 139.8 MHz (seed 3, in
the capture's release logic), against 121.9 MHz for the release. The
accumulator clock falls to 89.9 MHz on seed 4, where the sums side's issue
logic, after the gray decode of the commit pointer, is placed 31 rows away
from both its source and its sink:

```
Info:   clk-to-q  0.40  0.40 Source sides[1].accumulator.commit_sync.bits.stable_TRELLIS_FF_Q_8.Q
Info:    routing  2.32  8.51 Net sides[1].accumulator.acc_run_sync.stable_LUT4_D_Z[2] (76,72) -> (66,41)
Info:    routing  2.43  11.12 Net sides[1].accumulator.sums.issue_LUT4_D_Z (66,41) -> (77,69)
Info:                          Sink sides[1].accumulator.sums.fresh_TRELLIS_FF_Q.CE
Info: 2.38 ns logic, 8.74 ns routing                           (seed 4, f977e68)
```

Synthesis of f977e68 gives 48,935 LUT4 and 48,673 TRELLIS_FF.
`flow/report.py` states the release rule as met on both runs.
`placement-seed2.png` is the committed seed of f977e68.

## Not checked here

Neither tree holds the abandonment on alignment lost, which was merged
after these runs. The other top-level benches, the gate-level run and the
lock run were not run on ed4c832 or f977e68.
