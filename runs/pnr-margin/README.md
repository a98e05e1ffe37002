# Registered commit pointer and copied link gearing reset, seeds 4 and 1

Release 1.1 (de371a2) met every clock on four seeds with 19.6% to spare on
the accumulator clock and 17.6% on the processing clocks. The accumulator
clock ended on every seed on the gray decode of the FIFO commit pointer,
which fed the sums side's issue logic in the same cycle, and the left
processing clock ended on seeds 1, 3 and 4 on the link reset, one net from
the reset synchronizer to all ten ODDRX2F of the side along the pin column:

```
seed 1 left_proc_clk: clocks.left_link_reset.rst_TRELLIS_FF_Q.Q          0.50 ns logic, 6.41 ns routing
seed 2 acc_clk:       sides[1].accumulator.commit_sync.bits.stable...   2.38 ns logic, 8.07 ns routing
```

`gray_sync` now has a `REGISTER_OUTPUT` parameter, which registers the
decoded count on the destination clock. Only the accumulator's commit
pointer uses it (da29a63). The capture's release keeps the plain decode,
because its pin time is anchored to the cycle in which the write count
arrives, and one more cycle would move the latency reference and the fill
check. A block that waits for its commit now starts 0 or 2 accumulator
cycles later, as Calibration, section Accumulator FIFO, derives. In
7858ac5 `link_tx` resets each of its ten ODDRX2F from a kept flop of its
own, set with the link reset and released one processing cycle after it
(Clocks and resets, section Resets). `make formal-equiv` proves the link
equal to its release 1.0 form with the gearing reset taken through one such
flop.

## Timing

`flow/synth.sh` and `flow/seeds.sh` with seeds 4 and 1 on the RTL of
7858ac5, `--placer static`, 1463 and 1468 s. 567b1e2 changes comments
only, and 983db6d gives the reset copies their power-up value (below). The
netlist of 983db6d has the same cells, parameters and connections as the
one placed and differs only in source line attributes, so it was not
placed again. The earlier figures are those of the release run on
de371a2.

| Clock | Target MHz | de371a2, seeds 4 / 1 | 7858ac5, seeds 4 / 1 |
|---|---:|---|---|
| left_proc_clk | 120 | 142.1 / 144.8 | 144.3 / 141.0 |
| right_proc_clk | 120 | 159.8 / 155.8 | 158.2 / 165.0 |
| acc_clk | 80 | 100.3 / 109.1 | 105.5 / 121.7 |
| ctrl_clk | 50 | 84.8 / 83.1 | 75.5 / 83.6 |
| left_word_clk | 100 | 129.4 to 140.2 over four seeds | 127.5 / 115.6 |
| right_word_clk | 100 | 123.9 to 132.8 over four seeds | 136.2 / 125.5 |
| hold violations | 0 | 0 | 0 |

Neither changed path is the worst of its clock on either seed. The
accumulator clock now ends inside the sums side, on the zero test of its
27-bit block count (`remaining`) through the issue logic into the enables
of the same register group. The left processing clock ends in the inverse
transform on seed 4 and in the link's training block count on seed 1:

```
seed 4 acc_clk:        sides[0].accumulator.sums (remaining) -> sums.fresh CE            1.48 ns logic, 8.00 ns routing
seed 1 acc_clk:        sides[0].accumulator.sums (remaining) -> sums (remaining) CE      1.48 ns logic, 6.74 ns routing
seed 4 left_proc_clk:  sides[0].chain.inverse.stage[2].butterfly.memory_line DOB3 -> tail_re   4.26 ns logic, 2.66 ns routing
seed 1 left_proc_clk:  sides[0].link.slot -> header_slot -> send_header -> training count DI  1.29 ns logic, 5.80 ns routing
seed 1 left_word_clk:  sides[0].receiver.lanes[4].lane_input.history -> phase180_assembly.ramp_ok  2.38 ns logic, 6.28 ns routing
```

The routed delays of the link reset were read back from each routed
netlist with `nextpnr-ecp5 --no-pack --run` and `getNetinfoRouteDelay`.
The reset synchronizer still sits far from the pins, but its net now ends
on the copies, and each copy sits beside its own cell:

| Net | Seed 4 | Seed 1 |
|---|---|---|
| `left_link_rst` to the ten copies | 2.67 to 4.63 ns | 3.57 to 5.68 ns |
| `right_link_rst` to the ten copies | 1.80 to 3.53 ns | 2.86 to 4.13 ns |
| left copies to their ODDRX2F (`LSR` of the I/O logic) | 0.61 to 0.95 ns | 0.52 to 1.28 ns |
| right copies to their ODDRX2F | 0.32 to 0.88 ns | 0.52 to 1.17 ns |

The idle drop of the accumulator FIFO holds while the routed delays from
the control clock into the processing clock and from the processing clock
into the accumulator clock add up to less than 21.7 ns (Calibration). Their
largest figures for each clock pair are 3.06 + 3.46 ns on the left and
3.51 + 2.68 ns on the right of seed 4, and 2.63 + 2.87 ns and
2.58 + 2.72 ns on seed 1.

Synthesis gives 48,996 LUT4 and 48,737 TRELLIS_FF, 10 and 42 more than the
release, the 42 flip-flops being the 20 reset copies and the 22 commit
pointer registers. The crossing check passes 957 of 957 destinations, and
both bitstreams pack.

## Accumulator alone

`cal_accumulator` out of context with 160, 107 and 67 MHz on its three
clocks, as in `runs/unit-calibration`:

| Clock | aa1f8da, seeds 1 / 2 | 7858ac5, seeds 1 / 2 |
|---|---|---|
| proc_clk | 235.1 / 231.0 | 218.7 / 213.0 |
| acc_clk | 175.2 / 171.2 | 165.9 / 172.8 |
| ctrl_clk | 133.4 / 152.0 | 137.3 / 137.4 |

Alone, the accumulator clock ends in the multipliers or the sum RAM, except
on seed 1 of 7858ac5, where the issue logic from the read pointer takes
6.03 ns. The compact placement does not show the spread of the whole image.

## Four-state run

`sim/top/run_four_state.sh` on 567b1e2 failed 4 of its 93 checks: every
link port carried one unknown bit after its reset ended. The processing
clock starts only after the link reset is already high, so the copies,
which had no power-up value, never saw it rise and held an unknown value
until the first clock edge. The ODDRX2F model took that edge as a clock
edge out of reset and then sent one unknown bit after the release. In
983db6d the copies power up set, as `reset_sync` does, and the run passes
its 93 checks. The synthesized netlist does not change, because each
copy is already a TRELLIS_FF with `REGSET` set.

## Not checked

Seeds 2 (the committed seed) and 3 were not run, so the release rule and
the four-seed figures are open. On these two seeds the left processing
clock stays below 150 MHz and the left word clock of seed 1 below 125 MHz,
a quarter above their targets. The accumulator and control clocks reach a
quarter above theirs.

## Four seeds of the merged tree

`make pnr` ran on 09e8626, which adds to the two changes above the lane
trainer's new slip rule and 32,768-word check, the registered capture
levels in front of the control synchronizers, the registered candidate of
the left release's publisher (fd44fcd) and the ramp test from two
registered words (317fab6). Synthesis gives 49,016 LUT4, 48,778
TRELLIS_FF, 164 DP16KD and 112 MULT18X18D. All four seeds meet every
clock with no hold violation and pack. A quarter above target is 150 MHz
for the processing clocks, 100 MHz for the accumulator clock, 125 MHz for
the word clocks and 62.5 MHz for the control clock.

| Clock | Target MHz | de371a2, seeds 2 / 1 / 3 / 4 | 09e8626, seeds 2 / 1 / 3 / 4 |
|---|---:|---|---|
| left_proc_clk | 120 | 141.1 / 144.8 / 151.5 / 142.1 | 151.6 / 158.4 / 147.5 / 142.5 |
| right_proc_clk | 120 | 154.4 / 155.8 / 153.4 / 159.8 | 140.3 / 145.5 / 146.7 / 155.2 |
| acc_clk | 80 | 95.7 / 109.1 / 105.0 / 100.3 | 102.6 / 104.5 / 120.0 / 104.7 |
| ctrl_clk | 50 | 84.2 / 83.1 / 82.0 / 84.8 | 80.6 / 82.0 / 82.1 / 83.5 |
| left_word_clk | 100 | 135.2 / 129.4 / 130.3 / 140.2 | 129.8 / 135.2 / 121.9 / 130.1 |
| right_word_clk | 100 | 131.2 / 132.8 / 127.7 / 123.9 | 124.4 / 135.6 / 139.4 / 133.6 |

The accumulator clock is now a quarter above its target on every seed.
Seven of the other twenty clock and seed pairs fall short of a quarter,
on these paths:

```
seed 2 right_proc_clk: accumulator.input_side.in_first -> its enable          1.29 ns logic, 5.83 ns routing
seed 1 right_proc_clk: chain.coefficients.memory DOB8 -> read_data            4.26 ns logic, 2.61 ns routing
seed 3 right_proc_clk: chain.framing.source -> forward.input_first enable     2.14 ns logic, 4.67 ns routing
seed 3 left_proc_clk:  forward.stage[1] memory_line DOA6 -> tail_re           4.10 ns logic, 2.68 ns routing
seed 4 left_proc_clk:  inverse.stage[4] rotation out_re -> stage[5] memory    2.52 ns logic, 4.50 ns routing
seed 3 left_word_clk:  receiver.training.position -> training.state           1.84 ns logic, 6.37 ns routing
seed 2 right_word_clk: receiver.training.done -> phase0_assembly.ramp_ok      2.72 ns logic, 5.32 ns routing
```

Two of them start at a DP16KD read without its output register, whose
clock-to-out alone is 4.1 to 4.26 ns of the 6.67 ns that 150 MHz allows.
Only the RAM's output register would remove it, which adds a cycle to
every chain memory and moves the latency and the schedule, so it was not
done. The others are routes of 4.5 to 6.4 ns across the capture's trainer,
the accumulator input and the chain's framing, which move from seed to
seed. The accumulator sums' zero test of its block count, the worst path
of both seeds above, is a flag of its own since d37386f, after this run.
`placement-seed2.png` is seed 2 of this run.
