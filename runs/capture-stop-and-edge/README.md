# Capture: phase-180 stop and no-edge flags

The capture testbench listed three faults of the capture. This record
covers the two that are fixed, on the tree of commit f3b6bc6 against its
parent tree 4add6d2. The third (`capture_wide_skew`) is unchanged and stays
listed.

## Phase-180 converter stop

When the phase-0 converter stops, the word clock stops, the release sees
three or more gaps in a beat and drops its alignment. The phase-180 data
clock is only watched for activity, and that flag fed `clock_active[1]`
alone, so the release stayed aligned and handed the chain `b = 0` words
with alignment lost clear. The release now takes the phase-180 activity
flag with its word clock check. The side loses alignment when either
converter stops and can rejoin only with both sending, after a retrain or
at a sync.

```
before  FAIL phase-180 converter stops: 2473 words without alignment lost after the stop
        words: 3053 good, 0 zero, 2499 wrong, 0 covered by alignment lost, 2499 not covered
after   PASS phase-180 converter stops: 0 words without alignment lost after the stop
        words: 2072 good, 1498 zero, 6 wrong, 1504 covered by alignment lost, 0 not covered
```

A few words with `b = 0` (four in this run) still reach the chain before
the flag rises, within the bench's 12-cycle window, because the activity
flag waits for 15 quiet words.

## No-edge flags after a failed training

The trainer sets a lane's no-edge flag in the delay scan, but the capture
took every training result into the processing clock only once trained was
seen. A training that failed in the slip search on a stuck lane therefore
left `LANE_EDGE` at zero. The flags are now also taken one cycle after the
synchronized training error rises. They are static from the scan until the
next start, which clears them together with the error, so the existing
quasi-static crossing stays valid with a wider guard.

```
before  FAIL training with lane 6 stuck: no edge flags 00
after   PASS training with lane 6 stuck: no edge flags 40
```

## Runs

| Run | 4add6d2 | f3b6bc6 |
|---|---|---|
| `capture` short, Verilator | 5 passed, 0 failed, 3 listed misses | 7 passed, 0 failed, 1 listed miss (wide skew) |
| `capture` long, Verilator | not run | 7 passed, 0 failed, 1 listed miss (wide skew) |
| `capture` short, Icarus | `boards` alone: 36 passed, 1 failed | 6 passed, 1 failed (`boards`, the same check), 1 listed miss |
| `capture` long, Icarus | not run | 6 passed, 0 failed, 2 listed misses (wide skew, boards) |
| `release`, Verilator and Icarus | not run | 2 passed, 0 failed |
| `sim/top/run.sh ci` | 424 passed, 0 failed | 424 passed, 0 failed, the same log apart from the build folder |
| main-path latency, CI case | 42.826536 to 42.831501 us | 42.826536 to 42.831501 us |
| `sim/top/run_control.sh ci` | not run | 213 passed, 0 failed |
| `flow/ci.sh`, LUT4 | 48,823 | 48,817 |
| `flow/ci.sh`, TRELLIS_FF | 48,533 | 48,535 |
| crossing check | 951 passed, 0 failed | 951 passed, 0 failed |

The two new flops hold the previous training error of each side. LUT4 went
down by 6 with these changes.

## Not fixed here

`capture_boards` under Icarus fails "beat choice kept through the
processing reset" on both trees, with the same log, in the short form and
(among its listed failures) in the long form. Its first board is
refused at power-up, so no training has succeeded since the lock and the
left capture has not chosen a beat, as Interface gives for
`STATUS.BEAT_CHOSEN`. The check assumed a beat that cannot exist yet.
Commit ac31dde, made beside these fixes, changes the check to compare the
choice before and after the reset, chosen or not. The short Icarus run of
`boards` then passed 37 checks, and a copy of the release that clears the
choice at a processing reset failed the new check on board 2.

A stuck lane 0 or 4 makes the training fail without a no-edge flag,
because every delay tap of the ramp's low lane fails the scan and counts as
an edge. Interface states this.

## Phase-180 clock read at one level

The phase-180 fix made that converter's data clock decide alignment. The
clock is sampled with the delay fixed at 0, and both data clocks run at
200 MHz one period apart, so its edges lie near the sampling edges. Where
both samples of each period fall beside an edge and read one level, as a
duty cycle a few percent off 50 % allows, a running converter was taken
as stopped and its side stayed unaligned, even after a retrain (design
review U3). A word now counts as quiet only if each phase-180 lane has
also held one level for four words (1033105, then four words instead of
two in the commit after it).

The capture testbench's `clock_level` run (written by an engineer who did
not write the fix) moves the converter model's data clock 100 ps from the
sampling edges with a 46 % or 54 % duty cycle, counts the capture's
samples of it every word, and streams the scrambled sample index for 20 us
at each placement before it stops the converter.

```
before  phase-180 clock samples: 2000 words read 0000, 0 read 1111, 0 moved, clock activity 01
        FAIL placement 0 stream: 0 words in order over 20.0 us, 0 wrong, 2000 zero
        FAIL reset after the stop: rejoined at count 0, alignment lost low
after   PASS on both simulators in both forms, and the stop still raises alignment lost
```

| `capture_clock_level` | before the lane check | two-word lane check | four-word lane check |
|---|---|---|---|
| Verilator, short | 15 passed, 8 failed | 30 passed, 0 failed | 30 passed, 0 failed |
| Verilator, long | 39 passed, 13 failed | 52 passed, 0 failed | 52 passed, 0 failed |
| Icarus, short | 15 passed, 8 failed | 30 passed, 0 failed | 30 passed, 0 failed |
| Icarus, long | not run | 52 passed, 0 failed | in the release run |

With the four-word check every capture run passed on Verilator in both
forms and on Icarus in the short form (8 passed, 0 failed each, with the
wide-skew miss listed), and the main-path CI case passed 424 checks with
the latencies of the link pin register. The IDDRX2F model draws random bits within 40 ps of an edge, so an edge that
always resolves to one level is stood in for by the duty cycle. A small
input, where only the low lane moves, is not streamed, because the
bench's checker needs every word to name its sample. A converter that
sends exactly 0x0000 or 0xFFFF while its clock reads one level is taken
as stopped, as Interface states.
