# Latency over many locks

This record covers the lock run of the main-path testbench, 24 power-ups
and relocks of the PLL models, each followed by a training, a `SYNC` write
that takes a new reference and a sync forced on one beat cycle. The run
was made on e8286e5 with the changes that add the lock run (the PLL model,
the testbench, `run.sh`, `lock_summary.py` and the case file), which form
the commit that adds this record.

```
sim/top/run.sh locks        # make top-locks, three runs of eight locks side by side
```

Each of the three simulations took 850 to 870 s of wall time for 5 ms of
simulated time (14 us/s) on a shared machine.

## Lock phase

The full run listed a miss because the testbench could not tell the five
lock phases of the left link PLL apart. It took the phase from one edge of
the forwarded link clock modulo 4166.667 ps. That period is 0.33 fs longer
than the true one, so the measure drifted by about 1.2 ns over the 15 ms
before the later power-ups, and it showed six values for five phases.

The PLL model now records the detector edge on which it started its
outputs (`lock_time`), and the testbench turns that edge into the
reference cycle modulo 5 for the left link PLL and modulo 2 for the
control PLL. The model also left its VCO high when it lost lock in the
middle of a detector period, so the next lock could start one VCO period
late and the 240 MHz clock came out inverted against its reference, which
a PLL with CLKOP feedback cannot do. This is how the full run reached a
right link lead of 1.48 ns. The VCO is now parked low, and the model takes
a clock tree delay and a lock delay as settings of each lock instead.

| | Before | After |
|---|---|---|
| left link PLL phase in the full run | one link clock edge against the reference, six values for five phases, listed miss | `lock_time` of the model, phases 0 to 4 |
| `sim/top/run.sh full` | 975 passed, 1 listed miss [d7958fd] | 976 passed, no listed miss, 1260 s |
| phases the model can take after a relock | five input divider phases, each possibly inverted | five input divider phases |
| right divider half and lead | fixed, except through the inverted VCO | set by the right clock tree delay, both halves |
| latency over locks | not characterized | 24 locks below |

On the same tree `sim/top/run.sh ci` passed 424 checks and
`sim/top/run_control.sh ci` passed 180, so the model's changes leave a
single lock as it was.

## Locks

Lock `k` is a power-up for even `k` and a relock for odd `k`, in which the
reference is held low for 30 to 39 cycles. It aims at left link PLL phase
`k` mod 5 and control PLL phase `k / 2` mod 2, and it sets a left lock
delay of `k / 5` mod 5 reference cycles and a right clock tree delay of
600 ps plus `k / 3` mod 4 steps of 1.04 ns. The sync after the `SYNC`
write is forced on beat cycle `k` mod 6. The phases are those read from
the models, and latencies are those of block 0 at the `SYNC` write.

| Lock | Kind | Left PLL phase | Left divider half | Control PLL phase | Right slips | Right lead (ps) | Word clock halves | Beat choice | Beat cycles of the two syncs | Latency input 0 (us) | Latency input 1 (us) | `CAPTURE_REFERENCE` fractions | Same sample |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | power-up | 0 | 1 | 0 | 0 | 3565 | 1, 1 | 0 | 5, 0 | 42.83113 | 42.82789 | 137, 52 | yes |
| 1 | relock | 1 | 1 | 0 | 0 | 3565 | 1, 0 | 0 | 1, 1 | 42.83147 | 42.82787 | 137, 52 | yes |
| 2 | power-up | 2 | 1 | 1 | 0 | 3565 | 1, 1 | 0 | 3, 2 | 42.83111 | 42.82783 | 137, 52 | yes |
| 3 | relock | 3 | 1 | 1 | 0 | 2523 | 1, 0 | 0 | 0, 3 | 42.83150 | 42.82878 | 137, 95 | yes |
| 4 | power-up | 4 | 1 | 0 | 0 | 2523 | 1, 1 | 0 | 0, 4 | 42.83111 | 42.82873 | 137, 94 | yes |
| 5 | relock | 0 | 1 | 0 | 0 | 2523 | 0, 1 | 2 | 4, 5 | 42.82649 | 42.82370 | 10, 222 | yes |
| 6 | power-up | 1 | 1 | 1 | 1 | 1481 | 0, 0 | 2 | 4, 0 | 42.82612 | 42.82470 | 10, 223 | yes |
| 7 | relock | 2 | 1 | 1 | 1 | 1481 | 0, 0 | 2 | 0, 1 | 42.82622 | 42.82462 | 10, 223 | yes |
| 8 | power-up | 3 | 1 | 0 | 1 | 1481 | 0, 0 | 2 | 4, 2 | 42.82612 | 42.82497 | 10, 223 | yes |
| 9 | relock | 4 | 1 | 0 | 1 | 439 | 0, 0 | 2 | 0, 3 | 42.82648 | 42.82599 | 10, 9 | yes |
| 10 | power-up | 0 | 0 | 1 | 1 | 441 | 1, 1 | 1 | 1, 4 | 42.83028 | 42.83011 | 137, 137 | yes |
| 11 | relock | 1 | 0 | 1 | 1 | 441 | 1, 1 | 1 | 3, 5 | 42.83066 | 42.83009 | 137, 137 | yes |
| 12 | power-up | 2 | 0 | 0 | 0 | 3566 | 1, 1 | 1 | 3, 0 | 42.83027 | 42.82691 | 137, 52 | yes |
| 13 | relock | 3 | 0 | 0 | 0 | 3566 | 1, 1 | 1 | 0, 1 | 42.83066 | 42.82682 | 137, 52 | yes |
| 14 | power-up | 4 | 0 | 1 | 0 | 3566 | 1, 1 | 1 | 2, 2 | 42.83029 | 42.82678 | 137, 52 | yes |
| 15 | relock | 0 | 0 | 1 | 0 | 2524 | 0, 0 | 3 | 3, 3 | 42.82537 | 42.82274 | 9, 180 | yes |
| 16 | power-up | 1 | 0 | 0 | 0 | 2524 | 0, 1 | 3 | 1, 4 | 42.82529 | 42.82310 | 9, 180 | yes |
| 17 | relock | 2 | 0 | 0 | 0 | 2524 | 0, 0 | 3 | 3, 5 | 42.82564 | 42.82308 | 9, 180 | yes |
| 18 | power-up | 3 | 0 | 1 | 1 | 1483 | 0, 0 | 3 | 3, 0 | 42.82528 | 42.82408 | 9, 223 | yes |
| 19 | relock | 4 | 0 | 1 | 1 | 1483 | 0, 0 | 3 | 0, 1 | 42.82567 | 42.82399 | 9, 222 | yes |
| 20 | power-up | 0 | 0 | 0 | 1 | 1483 | 0, 0 | 2 | 2, 2 | 42.82528 | 42.82393 | 10, 223 | yes |
| 21 | relock | 1 | 0 | 0 | 1 | 441 | 0, 0 | 2 | 5, 3 | 42.82566 | 42.82496 | 10, 223 | yes |
| 22 | power-up | 2 | 0 | 1 | 1 | 441 | 0, 0 | 2 | 1, 4 | 42.82528 | 42.82491 | 10, 223 | yes |
| 23 | relock | 3 | 0 | 1 | 1 | 441 | 0, 0 | 2 | 4, 5 | 42.82539 | 42.82483 | 10, 223 | yes |

Every lock reached a phase that the summary asks for: all ten pairs of
left link PLL phase and divider half (the processing clock at ten
positions 0.83 ns apart against the reference), both control PLL phases,
both right divider halves, both halves of each word clock, and syncs on
all six beat cycles from the forced syncs and from the `SYNC` writes. The
left capture chose beats 0 to 3 only. The beat number is a count from the
release of the left link reset, and the start position against the pins
follows the word clock half, which both halves cover. Whether this
bring-up can choose beats 4 and 5 was not worked out.

## Results

Both inputs carried the same sample at every lock, and the second sync of
every lock kept the latency of the first within 0.31 ns on both inputs.
All 1,242 checks of the three simulations passed.

The latency of input 0 over the locks is not the same to the sample. It
falls in two groups 5 ns apart, and the group is set by the 200 MHz edge
on which the left word clock started at the training: half 1 gave 42.8303
to 42.8315 us (fraction 137) and half 0 gave 42.8253 to 42.8265 us
(fraction 9 or 10). The left capture chooses its start beat from the gap in
the write count of that clock, so a word clock that starts 5 ns later moves
the start cycle and the reference by the same amount. The latency less the
reported fraction (39.06 ps a step) stays within 1.26 ns, so a host that
reads `CAPTURE_REFERENCE` after each lock can place its triggers to the
sample. The check stays in the run as a listed miss.

```
PASS same sample on both inputs at every lock 24 of 24
FAIL input 0 latency the same to the sample over every lock 42825.273 to 42831.499 ns, spread 6226 ps (1.25 composite samples)
PASS input 0 latency less the reported fraction the same to the sample 42824.887 to 42826.147 ns, spread 1260 ps
input 1 latency 42822.744 to 42830.200 ns, spread 7456 ps, plus the lead 6233 ps, right link lead 439 to 3566 ps
```

| Latency over 24 locks | Input 0 | Input 1 |
|---|---|---|
| range | 42.8253 to 42.8315 us | 42.8227 to 42.8302 us |
| spread | 6.23 ns (1.25 composite samples) | 7.46 ns, 6.23 ns with the lead added back |
| less the reported fraction of input 0 | 1.26 ns | |

Input 1 is not judged on its own spread, because the run moves the right
link lead on purpose (0.44 to 3.57 ns) while a board keeps one lead. Its
fraction does not predict its latency alone, because the right capture
rounds the left fraction to a word.

## Checks seen to fail

Two faults were planted in copies of the tree and run with six locks in
one simulation. With `report_taken` held low in `capture_release`, every
`reference taken on both inputs` check failed (`CAPTURE_REFERENCE
00000000`), and so did the summary's reference and fraction checks. With
sample zero taken one word late at every sync after the reference, every
`latency kept at the next sync` check failed (42831.126 then 42821.105 ns)
along with the alignment checks. The summary failed on copies of the logs
with one lock's sample changed, one lock phase removed, a field dropped, a
fraction changed, every slip cleared, an index repeated and a log missing.
A run cut short by `TOP_TIMEOUT` failed on its missing summary line.

## Not checked

The converter data phase stays at 3.1 ns. The full run sweeps it within
one lock, not over locks. The lock delay and the clock tree delays are
settings of the model that stand for timing the device leaves open (the
lock detector and the untimed release of the dividers). The right lead
covered 0.44 to 3.57 ns of its 0 to 4.17 ns window. The run used Verilator
only.

## Start beat from the pin-time fraction

The spread of input 0 above came from the start beat. The left capture
chose it from the gap, the one cycle of six in which its synchronized
write count stands still, and that gap follows the word clock. The word
clock starts on either edge of the 200 MHz converter clock at each
training, so between the two halves the start cycle moved by three cycles
of the beat, 5 ns against the pins. Sample zero moves in whole words and
cannot take up half a word, so the latency moved by 5 ns too.

The left capture now chooses the beat once per lock, as soon as the left
side is trained, from its pin-time estimate. The schedule starts on the
one cycle of the six whose pin-time fraction lies nearest half a word, 106
to 150 of 256 whatever the lock phase or word clock half, and input 0
shows `TRAINED` only once the choice is made. The choice is still kept
until the left link PLL relocks. The gap had held the buffer reads at one
phase to the writes, and now that phase moves with the training latency,
so Latency, section Elastic buffer margin, derives the margin again. A used
read comes at least 3.9 words after its write in every case and 4.3 words
with the chosen beat, against the one word of the crossing table. The
latency in cycles is unchanged, and so are the latency window and the
checks of the testbench.

The runs below were made on 94c00e0 with the changes of the commit that
adds this section, with the same command and case file. The first run
still had the miss on the list, so it failed on a listed check that
passes. With the miss taken off, the same run passed 1,257 checks with the
same figures, its three simulations taking 641 to 653 s (first run) and
998 s (second run) on a shared machine.

```
PASS same sample on both inputs at every lock 24 of 24
PASS input 0 latency the same to the sample over every lock 42830.273 to 42831.499 ns, spread 1226 ps (0.25 composite samples)
PASS input 0 latency less the reported fraction the same to the sample 42824.884 to 42826.147 ns, spread 1263 ps
input 1 latency 42826.787 to 42830.994 ns, spread 4207 ps, plus the lead 1233 ps, right link lead 439 to 3566 ps
```

| Lock | Kind | Left PLL phase | Left divider half | Word clock halves | Beat choice | Beat cycles of the two syncs | Latency input 0 (us) | Latency input 1 (us) | `CAPTURE_REFERENCE` fractions | Same sample |
|---|---|---|---|---|---|---|---|---|---|---|
| 0 | power-up | 0 | 1 | 1, 1 | 0 | 5, 0 | 42.83113 | 42.82789 | 137, 52 | yes |
| 1 | relock | 1 | 1 | 1, 0 | 0 | 1, 1 | 42.83147 | 42.82787 | 137, 52 | yes |
| 2 | power-up | 2 | 1 | 1, 1 | 0 | 3, 2 | 42.83111 | 42.82783 | 137, 52 | yes |
| 3 | relock | 3 | 1 | 1, 0 | 0 | 0, 3 | 42.83150 | 42.82878 | 137, 95 | yes |
| 4 | power-up | 4 | 1 | 1, 1 | 0 | 0, 4 | 42.83111 | 42.82873 | 137, 94 | yes |
| 5 | relock | 0 | 1 | 0, 1 | 5 | 4, 5 | 42.83149 | 42.82870 | 138, 94 | yes |
| 6 | power-up | 1 | 1 | 0, 0 | 5 | 4, 0 | 42.83112 | 42.82970 | 138, 95 | yes |
| 7 | relock | 2 | 1 | 0, 0 | 5 | 0, 1 | 42.83121 | 42.82962 | 138, 95 | yes |
| 8 | power-up | 3 | 1 | 0, 0 | 5 | 4, 2 | 42.83112 | 42.82997 | 138, 95 | yes |
| 9 | relock | 4 | 1 | 0, 0 | 5 | 0, 3 | 42.83148 | 42.83099 | 138, 137 | yes |
| 10 | power-up | 0 | 0 | 1, 1 | 1 | 1, 4 | 42.83028 | 42.83012 | 137, 137 | yes |
| 11 | relock | 1 | 0 | 1, 1 | 1 | 3, 5 | 42.83067 | 42.83003 | 137, 137 | yes |
| 12 | power-up | 2 | 0 | 1, 1 | 1 | 3, 0 | 42.83028 | 42.82685 | 137, 52 | yes |
| 13 | relock | 3 | 0 | 1, 1 | 1 | 0, 1 | 42.83066 | 42.82683 | 137, 52 | yes |
| 14 | power-up | 4 | 0 | 1, 1 | 1 | 2, 2 | 42.83029 | 42.82679 | 137, 52 | yes |
| 15 | relock | 0 | 0 | 0, 0 | 0 | 3, 3 | 42.83039 | 42.82774 | 137, 52 | yes |
| 16 | power-up | 1 | 0 | 0, 1 | 0 | 1, 4 | 42.83029 | 42.82810 | 137, 52 | yes |
| 17 | relock | 2 | 0 | 0, 0 | 0 | 3, 5 | 42.83064 | 42.82808 | 137, 52 | yes |
| 18 | power-up | 3 | 0 | 0, 0 | 0 | 3, 0 | 42.83028 | 42.82908 | 137, 95 | yes |
| 19 | relock | 4 | 0 | 0, 0 | 0 | 0, 1 | 42.83067 | 42.82899 | 137, 94 | yes |
| 20 | power-up | 0 | 0 | 0, 0 | 5 | 2, 2 | 42.83028 | 42.82894 | 138, 95 | yes |
| 21 | relock | 1 | 0 | 0, 0 | 5 | 5, 3 | 42.83066 | 42.82996 | 138, 95 | yes |
| 22 | power-up | 2 | 0 | 0, 0 | 5 | 1, 4 | 42.83028 | 42.82992 | 138, 95 | yes |
| 23 | relock | 3 | 0 | 0, 0 | 5 | 4, 5 | 42.83039 | 42.82983 | 138, 95 | yes |

Every lock reached the same phases as before, and the two halves of the
left word clock now give the same latency. The half of the left divider
still moves it by 0.83 ns (42.8303 to 42.8307 us against 42.8311 to
42.8315 us), which the pin-time measurement does not resolve.

The margin between a buffer write and its read was measured with a probe
in a copy of the tree that is not committed: it logged the time from the
write of each address to every read of it, over each sync segment of both
lock runs, with 24 locks in two simulations each.

| | Before (gap) | After (pin-time fraction) |
|---|---|---|
| input 0 latency over 24 locks | 42.8253 to 42.8315 us, 6.23 ns (1.25 composite samples) | 42.8303 to 42.8315 us, 1.23 ns (0.25 composite samples) |
| input 0 reported fraction | 9, 10 or 137 | 137 or 138 |
| input 0 latency less the fraction | 1.26 ns | 1.26 ns |
| input 1 latency with the lead added back | 6.23 ns | 1.23 ns |
| beat choices | 0 to 3 | 0, 1 and 5 |
| write to used read, left | 68.6 to 76.5 ns | 68.6 to 81.5 ns |
| write to used read, right | 61.1 to 79.0 ns | 65.0 to 80.2 ns |
| write to discarded read, least | 59.4 ns | 63.4 ns |
| fill seen by the check | 4 to 6 words | 4 to 6 words |
| derived least margin of a used read | one word stated, not derived | 45.9 ns right, 52.7 ns left |
| `sim/top/run.sh locks` | 1,242 checks passed, 1 listed miss | 1,257 passed, 0 failed, no listed miss |

On the same tree `sim/top/run.sh ci` passed 424 checks,
`sim/top/run_control.sh ci` 180, `sim/top/run_calibration.sh ci` 207 and
`sim/top/run.sh full` 976 in 2047 s, none with a listed miss. The full run
measured 42.8254 to 42.8342 us on input 0 and 42.8238 to 42.8325 us on
input 1, with 140.4 to 150.9 ns from the pins to the chain port over its
data phase sweep. `SIMULATORS=verilator sim/unit/run.sh` passed 58 runs,
and `flow/crossing_check.py` on the CI netlist of `flow/ci.sh` passed 950
checks.

The spread check was seen to fail twice. The probe copy of the earlier
tree failed it again (6225 ps, 1.25 composite samples), and a copy of the
new logs with lock 7 of input 0 moved to 42836.210 ns failed it with a
spread of 5937 ps.

Not checked: the margin figures come from the probe and the derivation,
and no check of the testbench measures them. The training latency stayed
at 287 or 415 of 256 in these runs, well below the 783 that the derivation
allows. The converter data phase stayed at 3.1 ns over the locks, the run
used Verilator only, and the change was not placed and routed.

## Elastic buffer margin as a check

The margin that the probe above measured is now a check of the testbench.
`sim/top/buffer_margin.sv` keeps the time of the word clock edge that
writes each address of a capture's buffer, and for every read whose word
goes into the chain it takes the time from that write to the processing
clock edge of the read. A run fails if a used read lies outside 4.3 to
10.3 words, the bounds of Latency, section Elastic buffer margin, with the
chosen beat, on which every start of the testbench falls.
`lock_summary.py` applies the same bounds to the least and largest margin
over the three runs. `make top-locks` was run on b694584 and passed 1,265
checks with no listed miss, its three simulations taking 609 to 617 s.

```
PASS input 0 elastic buffer margin over every lock 262055 used reads in 3 runs, 6.860 to 8.150 words after their writes, 0 outside 4.3 to 10.3
PASS input 1 elastic buffer margin over every lock 262062 used reads in 3 runs, 6.503 to 8.106 words after their writes, 0 outside 4.3 to 10.3
```

| Used reads over 24 locks | Input 0 (left) | Input 1 (right) |
|---|---|---|
| reads checked | 262,055 | 262,062 |
| observed | 6.86 to 8.15 words (68.6 to 81.5 ns) | 6.50 to 8.11 words (65.0 to 81.1 ns) |
| derived with the chosen beat, including a quarter word from the reference | 5.02 to 9.59 words | 4.34 to 9.85 words |
| bound of the check | 4.3 to 10.3 words | 4.3 to 10.3 words |

The left range equals that of the probe, and the right reaches 0.9 ns
further, still inside the derived range. The derived range is wider
because it allows every pairing latency of training (0 to 3.06 words) and
every start fraction of the chosen beat, which one bring-up of these
converter models does not reach.

The check was seen to fail with `+part=stop`, which runs the power-up and
one phase-180 stop. With the bounds tightened to 7.0 words below, and
then to 7.2 words above, both inputs failed it (2,242 and 6,729 reads of
input 0 outside). In copies of the tree the capture took sample zero 3
words and 10 words back instead of 6 (`BACK_WORDS` of `capture_side`).
Both inputs failed the check, and the capture's own fill check raised no
phase error in either copy.

| `BACK_WORDS` | Input 0 | Input 1 |
|---|---|---|
| 6, as built | 6.94 to 7.65 words, passed | 6.59 to 7.29 words, passed |
| 3 | 3.94 to 4.65 words, failed | 3.59 to 4.29 words, failed |
| 10 | 10.94 to 11.65 words, failed | 10.59 to 11.29 words, failed |

Not checked: the bounds of any left start fraction (3.9 words) are not
reached, because every start falls on the chosen beat. The netlist run
leaves the check out.
