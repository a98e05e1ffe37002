# Clock crossings of the CI netlist

`flow/report.py` bounds the routed delay of every clock pair that nextpnr
reports, but a bound shows neither that a crossing is synchronized nor that
every crossing was listed. `flow/crossing_check.py` reads the netlist that
`flow/ci.sh` synthesizes and accounts for every flop, block RAM port and
I/O gearing cell whose data, enable or reset cone reaches another clock or
an input pin. The check was first run on the tree of commit e8286e5, with
the destination rows of `flow/crossings.csv` and the `keep` attributes
below. The result below is of the netlist that `flow/ci.sh` synthesized
from commit 54605f5 of the `sync` branch, after the first stages fed
through logic were registered and the check was made to fail them.

```
flow/ci.sh build/flow/ci    (54605f5: synthesis 231 s beside two Verilator builds, check 6 s, packing 17 s)
```

## Result

Every one of the 49,425 sequential elements has a clock traced to a pin,
a PLL output or a divider, in eight domains.

| Domain | Elements |
|---|---:|
| acc_clk | 3,261 |
| ctrl_clk | 6,268 |
| host_sck | 118 |
| left_proc_clk | 19,246 |
| left_word_clk | 618 |
| ref_clk | 56 |
| right_proc_clk | 19,240 |
| right_word_clk | 618 |

The check passes 957 crossing destinations and fails none, and all 81
destination rows match a crossing. No first stage takes logic.

| Crossing kind | Destinations |
|---|---:|
| `gray_sync` first stage | 54 |
| `pulse_sync` first stage | 16 |
| `word_sync` first stage | 3 |
| `word_sync` held word | 4 |
| `reset_sync` | 51 |
| `sync_2ff` first stage, single level | 54 |
| `sync_2ff` first stage, bus bit with an `independent levels` row | 44 |
| `sync_2ff` first stage, bus bit with a `quasi-static` row | 24 |
| `sync_2ff` first stage, bus bit with a `held word` row | 16 |
| `sync_2ff` first stage, bus bit with a `gray code` row | 8 |
| `quasi-static` row | 435 |
| `held word` row | 40 |
| `dual-clock RAM` row | 72 |
| `source-synchronous` row | 22 |
| `measurement` row | 2 |
| `reset` row | 100 |
| `clock control` row | 12 |

The `quasi-static` destinations are many because each flop that reads a
static register counts, for example every accumulator flop whose next
state depends on `CAL_BLOCKS`. The synthesis reports 48,918 LUT4, 48,703
flops, 164 DP16KD and 112 MULT18X18D, where commit aa1f8da gave 48,986
LUT4 and 48,695 flops.

## First stages fed through logic

A gate of several flops in front of a synchronizer can pulse while its
inputs change, and the first stage can take the pulse as a level that the
source never held. Until commit fbd52a7 the check counted a first stage as
fed through logic when its data input was not a flop output or a pin, and
passed it. On the netlist of commit aa1f8da it counted 13. Five of them
take a PLL lock output alone through wiring, a raw source synchronized on
its own, which is sound. The other eight take a LUT of flops of one
source clock.

| First stage | Level | Logic on aa1f8da | On 54605f5 |
|---|---|---|---|
| `status_sync.meta[4]` | `CLOCKS_READY` | AND of `left_ready` and `right_ready` (ref_clk) | `clocks.clocks_ready` |
| `status_sync.meta[14]` | `TRAINED`, input 0 | AND of `ready` and `beat_valid` (left_proc_clk) | `sides[0].trained_level` |
| `status_sync.meta[21]`, `[22]` | `TRAIN_BUSY` | OR of `busy_seen` and the training request's busy (processing clock) | `sides[*].busy_level` |
| `status_sync.meta[23]`, `[24]` | `TRAIN_ERROR` | OR of `error_seen` and `pair_wide_taken` (processing clock) | `sides[*].error_level` |
| `sides[*].word_clock_crossing.meta` | `CAPTURE_PHASE` bits 11, 27 | `word_clock_runs` and not `word_hold` (processing clock) | `sides[*].word_clock_level` |
| `status_sync.meta[0]` to `[2]`, `clocks.bringup.status.meta[2]`, `[3]` | PLL locks | lock output alone | unchanged, passes |

Each level is now a register of its source clock, added in `mmc_clocks`
for `CLOCKS_READY` and in the side block of `mmc_top` for the others, so
`capture_side` is unchanged. `TRAINED` of input 1 is already one flop,
and it is registered as well, so that the three training bits of both
inputs keep their relative timing. Each register adds one source cycle
(10 ns or 8.3 ns) to the bit, which Interface now states. The figure of
twelve on e8286e5 included the OR of the two test pattern flags, which
commit a2ff900 registered as `pattern_lost`. The beat choice in `TRAINED`
and the word clock bits came after e8286e5.

With `clocks_ready` a flop, `PHASE_FAULT` and `CLOCKS_READY` are two
reference clock flops of the vector `status_levels`, and the bus rule
asked for a row. The `independent levels` row for `status_seen[*]` that
the processing clocks already had was added for ref_clk.

The check now fails a first stage whose data input is anything but the
output of one flop, one input pin or one PLL lock output with no cell
between, unless a `logic before synchronizer` row names it with its
reason. No such row is needed. With the new check, the netlist of aa1f8da
fails the eight stages above, for example

```
crossings: FAIL first stage status_sync.meta[4] (ctrl_clk) takes LUT4 clocks.clocks_ready_LUT4_Z of clocks.clocks_ready_LUT4_Z_C, clocks.left_reset.rst_in_LUT4_Z_C[1], not one flop through wiring
crossings: FAIL first stage status_sync.meta[21] (ctrl_clk) takes LUT4 sides[0].receiver.train_busy_LUT4_Z of sides[0].receiver.busy_seen, sides[0].receiver.train_crossing.acknowledge_sync.stable, sides[0].receiver.train_crossing.request, not one flop through wiring
crossings: FAIL row 137 (independent levels, status_seen[*]) matches no crossing
949 passed, 9 failed
```

where the last line is the new row, which matches nothing on that netlist.

| Netlist and check | Passed | Failed | First stages through logic |
|---|---:|---:|---:|
| aa1f8da, check of aa1f8da | 957 | 0 | 13, counted |
| aa1f8da, check of fbd52a7 | 949 | 9 | 8 failed |
| 54605f5, check of fbd52a7 | 957 | 0 | 0 |

## Names that synthesis drops

On e8286e5 synthesis left about 2,600 of the 56,957 flops without a name of their
own, among them `lane_delay`, `read_data`, `clipped` and the snapshot
`mask`, and yosys named them after a neighbouring cell (for example
`flash.buffer.0.5_DO_LUT4_B_Z_...` for a capture register). A row cannot
name such a register, so a `keep` attribute was added where a row needs
one: `lane_delay`, `lane_slip`, `lane_no_edge` and `pair_select` of
`capture_side`, `phase_offset` of `capture_release`, `wide` of
`capture_pair`, `shift_out` of `host_spi`, `mask` of `snapshot_side`,
`read_data` and `cal_window_off` of `mmc_regs` and `clipped` of
`cal_acc_sums`. The synthesis then reports 48,734 LUT4 instead of 48,746
and the same 56,957 flops, 164 DP16KD and 112 MULT18X18D.

| Netlist and table | Passed | Failed |
|---|---:|---:|
| e8286e5, clock pair rows only | 181 | 767 |
| e8286e5, with the destination rows | 777 | 189 |
| e8286e5 and the `keep` attributes, clock pair rows only | 181 | 767 |
| e8286e5 and the `keep` attributes, with the destination rows | 948 | 0 |

The 189 failures on the unchanged RTL are crossings whose source or
destination has no name, so no row can match them.

## Seen to fail

On e8286e5, a copy of the crossing table without the coefficient RAM rows
fails with

```
crossings: FAIL unsynchronized crossing into sides[0].chain.coefficients.memory.0.0.port_b (left_proc_clk) from sides[0].chain.coefficients.memory.0.0.port_a
```

and a row whose source is misspelt (`regs.cal_window_of`) fails twice:

```
crossings: FAIL unsynchronized crossing into sides[0].accumulator.input_side.scale_window (left_proc_clk) from regs.cal_window_off
crossings: FAIL row 95 (quasi-static, *) matches no crossing
947 passed, 2 failed
```

The flow tests feed the check small netlists with an unsynchronized flop,
a first stage that also drives logic, a bus through separate
synchronizers, a pin, a clock from a LUT, a registered multiplier, an
unknown cell, a stale row, a row whose bound differs from its pair and a
table without the new columns, and each of them fails. Two tests plant
logic in front of a first stage, an OR of two control flops and an
inverted PLL lock, and the check fails both:

```
crossings: FAIL first stage unit.either_sync.meta (acc_clk) takes LUT4 either_LUT4_Z of level, other, not one flop through wiring
crossings: FAIL first stage unit.unlocked_sync.meta (acc_clk) takes LUT4 unlocked_LUT4_Z of lock_pll.LOCK, not one flop through wiring
```

A `logic before synchronizer` row lets the OR pass, and a `quasi-static`
row does not. A lock and a pin wired alone into a first stage pass. Run
against the check of aa1f8da, both tests fail, because that check passed
the planted stages.

The planted fault M032 (`clock_swap`, drawn with seed 32) moves the
process that registers the trained, busy and error flags of
`capture_side` from the converter word clock to the processing clock.
Lint passes on that copy. The `synth` part of `scripts/mutants.py` runs
`flow/ci.sh` on it, and the crossing check fails 14 crossings:

```
crossings: FAIL unsynchronized crossing into sides[0].receiver.side_error (left_proc_clk) from sides[0].receiver.training.error
crossings: FAIL reset crossing into sides[0].receiver.side_error (left_proc_clk) from sides[0].receiver.lanes[0].lane_input.word_rst
crossings: FAIL unsynchronized crossing into snapshots.sides[0].memories.data_ready (left_word_clk) from sides[0].receiver.side_trained
942 passed, 14 failed
PASS M032 rtl/capture/capture_side.sv clock_swap: caught by synth (exit 1, 333 s), 338 s in all
```

The run took 732 s, 394 s of them for the part on an unchanged copy, on a
machine with a load of about 25. M032 is therefore not a CI row: with the
synthesis of the unchanged copy and of the fault it would add about ten
minutes to `make test`.

## Reset domains

A reset is asserted asynchronously, so a flop that it clears changes
between two edges of its own clock. The check now follows every
asynchronous reset back to the flops, pins and lock outputs that can
assert it, through logic and through the asynchronous reset of every flop
on the way, and fails a reset flop that reads, in its own clock, a flop
cleared by sources that do not also reset the reader (Verification,
section Clock-crossing check). It was run on the CI netlist of 8501932,
which `make ci-flow` synthesized and which is the same file as the netlist
of the full flow of that commit.

```
make ci-flow BUILD=$PWD/build                                  (fails at the crossing check)
python3 flow/crossing_check.py build/flow/ci/mmc_top.json     (5 s)
```

The 1,046 crossings of the earlier kinds still pass. One new
`reset domain` row lists the host SPI toggle, and 833 reading flops fail
in the 43 lines below, grouped by reading process and pair of resets.
Processes that synthesis left no register name are given by their RTL
line.

| Reading flops (ctrl_clk, reset by `ctrl_rst`) | Cleared flops | Reset | Can assert it alone |
|---|---|---|---|
| `sequence_control.step`, `track_acc_start` and the calibrate and tracking processes (`sequencer.sv` lines 299 and 781, 34 flops a side) | `run` (`acc_busy`), `done`, `valid` and `clipped` (`cal_accumulator.sv` line 119) and the control side synchronizer outputs (`acc_busy_seen`, `acc_finished_seen`, `acc_up_seen`, `proc_active_seen`, `proc_abandoned_seen`, `proc_up_seen`) | `sides[N].accumulator.ctrl_side_rst` | `acc_clk`, the left link PLL lock, the processing clock of the side |
| `regs.cal_blocks`, `cal_passes`, `cal_settle`, `cal_shift`, `cal_two_spectra`, `cal_window_off`, `track_blocks`, `track_step`, `track_update_shift`, `track_window` and `mmc_regs.sv` line 345 (write refused while busy) | `sides[N].accumulator.run` | same | same |
| `regs.clipped_pass`, `regs.read_data`, `mmc_regs.sv` line 420, `cal_solver.sv` line 822, `cal_track.sv` line 582, one unnamed flop | `run`, `done`, `valid`, `clipped` and `skipped` (`cal_accumulator.sv` lines 119 and 153) | same | same |

| Reading flops (ctrl_clk, reset by `theta_rst`) | Cleared flops | Reset | Can assert it alone |
|---|---|---|---|
| the theta store (`cal_theta.sv` line 53, 593 flops) | solver, tracker, sequencer and register flops that write theta and `regs.reloaded` | `ctrl_rst` | the control PLL lock, `ref_clk` (the stretched `RESET` bit 3) |

Each accumulator line appears once for `sides[0]` and once for `sides[1]`.
The board reset pin clears both the readers and the cleared flops, so it is
not among the sources that can assert the reset alone. The lines in full:

```
crossings: FAIL reset domain crossing into sequence_control.step (2 flops, ctrl_clk, reset by ctrl_rst) from sides[0].accumulator.acc_busy_seen, sides[0].accumulator.acc_finished_seen, sides[0].accumulator.acc_up_seen, sides[0].accumulator.proc_abandoned_seen and 3 more, cleared by sides[0].accumulator.ctrl_side_rst, which acc_clk, async clocks.left_pll.LOCK, left_proc_clk can assert alone
crossings: FAIL reset domain crossing into sequencer.sv:781 (20 flops, ctrl_clk, reset by ctrl_rst) from cal_accumulator.sv:119, sides[0].accumulator.acc_busy_seen, sides[0].accumulator.acc_finished_seen, sides[0].accumulator.acc_up_seen and 4 more, cleared by sides[0].accumulator.ctrl_side_rst, which acc_clk, async clocks.left_pll.LOCK, left_proc_clk can assert alone
crossings: FAIL reset domain crossing into cal_theta.sv:53 (593 flops, ctrl_clk, reset by theta_rst) from cal_solver.sv:822, regs.reloaded, sequencer.sv:299, sequencer.sv:781 and 2 more, cleared by ctrl_rst, which async clocks.control_pll.LOCK, ref_clk can assert alone
1047 passed, 833 failed
```

`flow/test_flow.py` builds a small netlist of the same form, with an
accumulator flag cleared by a reset that the accumulator clock can assert
and read by a sequencer flop of the control clock. The check fails it with
the line shown in Verification, passes it with a `reset domain` row, and
passes the netlist in which the accumulator reset reaches the control side
through a `sync_2ff` reset by the control reset. A flag cleared by the board
reset through a reset synchronizer of its own, and a reader without reset,
pass in both. Run against the check of 8501932, the failing test fails,
because that check passed the planted netlist.

## Not checked

The check does not look at output pins, at the timing of an enable
against its guard, at logic in front of the asynchronous reset of a
`reset_sync` (for example the OR of the board reset, the lock and the soft
reset of the control domain), or at the order in which resets are
released. A guard in a row is the designer's statement and is not proved.
Readers without an asynchronous reset are not checked for reset domains.
On the netlist of 8501932, 13,875 such elements (flops, block RAM ports and
LUT RAM) take a flop of their clock that a reset of other sources clears.
The check treats every origin of a reset as able to assert it, so a
source that only releases a reset counts too.
M032 was not run again with the new check. Bus bits are grouped by vector name
or, for an unnamed flop, by process, so two separately synchronized bits
of a bus that synthesis renamed into different processes would not be
grouped.
