# Capture: training with a lane out of place

The capture testbench's `capture_wide_skew` board trained with no error
while lane 6 was one bit out of place (design review U4). This record
covers the fix, with the RTL of commit d3d99d1 against its parent aa1f8da.
The unit runs were made on the tree of da74cec, whose RTL and run script
are those of d3d99d1 and 3978def.

## Cause

On that board lanes 1 to 3 of each converter lie 0.2 to 2.9 unit intervals
after lane 0. Lane 6 is 7.148 ns (2.86 UI) after lane 4, and with delays
of 72 and 63 taps it was sampled three bits after lane 4. Lane 4 took slip
2, so lane 6 needed a slip of -1, which the trainer does not have. The
slip search took a candidate as soon as one was left after the first carry
into the lane. The window one bit older holds the previous word's bit 0 on
top and counts up at a carry from an odd nibble, so at that carry it was
the only candidate left and was taken (slip 0). The ramp check that ended
the training watched 63 words, and a carry into lane 6 comes every 256
words, so it passed. The stream then had bits 11:8 of `b` shifted by one:

```
before  delays 83 31 46 107 | 63 108 72 50, slips 4 2 2 1 | 2 1 0 2, pairing 0/0, no edge 00
        word n 10: 70ca71ca, expected 71ca71ca (sample 55527, sent 1), alignment lost 0
        FAIL wide skew training 0: alignment lost for 0 cycles, 0 valid errors, 483 unflagged bad words
after   PASS wide skew training 0: training ended, trained 0, error 1, word clock on edge 0
        PASS wide skew training 0: alignment lost after the refused training
```

## Fix

A slip is now taken only after the word that follows the carry. A window
one to three bits off carries the previous word's low bits on top, and bit
0 changes at every carry, so that window changes again in the next word and
drops out. A lane whose own slip lies outside 0 to 7 is then left with no
candidate and the training fails. The ramp check now compares 32,768 words
of both converters after the slip search of lane 7, so every bit changes
in it and a lane out of place fails at the next carry into it. The check
length is the parameter `TRAIN_CHECK_WORDS` of `capture_side` and
`mmc_top`, 32,768 by default. The top-level testbenches build with 64.

Two copies of the trainer with a `$display` on each failure, not kept,
showed which step fails. With the old slip rule and the long check, the
check fails on the slips of the run above. With both changes the slip
search of lane 6 or lane 3 fails in each of the eight trainings of the long
form.

```
old slip rule  probe: ramp check failed after 254 words, ramp_ok 01, slips 4 2 2 1 | 2 1 0 2
both changes   probe: slip search of lane 6 failed
```

A third copy of the bench, also not kept, trained 16 boards with lanes 1
to 3 at three skews from lane 0, on four lane 0 positions and four eye
phases. At 3.0 ns, inside the 3.075 ns that Interface, section Lane
training, derives, all 16 trained and streamed without a wrong word. At 4.5
ns all 16 trained too, and at 7.0 ns 14 were refused and the two that
trained streamed correctly.

## Runs

| Run | aa1f8da | d3d99d1 |
|---|---|---|
| `capture` short, Verilator | 8 passed, `wide_skew` listed (11 passed, 5 failed) | 8 passed, 1 failed: `wide_skew` passes, which the script counts as a failure while it is listed |
| `capture` short, Icarus | not run | 8 passed, 1 failed: `wide_skew` passes while listed |
| `capture` long, Verilator | not run | 8 passed, 1 failed: `wide_skew_full` passes while listed |
| `capture` long, Icarus | not run | 7 passed, 2 failed: `wide_skew_full` and `boards_full` pass while listed |
| `make unit`, every unit bench on Verilator | 68 passed, `wide_skew` listed (release 1.1) | 68 passed, 1 failed: `wide_skew` passes while listed |
| `sim/top/run.sh ci` | 424 passed (release 1.1) | 424 passed, 0 failed |
| `tb_top` CI case with `TRAIN_CHECK_WORDS` 32768 | not run | the bench's 422 checks passed, first sync at 1026 us instead of 700 us, equal to the short run by `sim/gate/compare.py` |
| `sim/top/run_control.sh ci` | 220 passed (release 1.1) | 220 passed, 0 failed |
| `sim/top/run_calibration.sh ci` | 265 passed (release 1.1) | 265 passed, 0 failed |
| `sim/top/run_four_state.sh run` | 93 passed (release 1.1) | 93 passed, 0 failed |
| `sim/top/run_rates.sh short` | not run | 96 passed, 0 failed |
| `make formal-equiv` | 6 passed (release 1.1) | 4 passed, the `capture_side` proof retired |

The long `capture_boards` under Icarus refuses one board of nine and uses
all eight slip values (2, 5, 13, 13, 13, 14, 1 and 3 times).

## Training time and size

Twelve trainings of the short `stream`, `reset` and `boards` runs took
782 to 873 us from the start pulse to done, counted in a copy with a
`$display` at both. The first training of `capture_stop` ended 327.1 us
later than on aa1f8da, of which the new check accounts for 326.5 us
(32,773 words in place of two checks of 64). Interface gives 0.76 to 0.87 ms, up to 1.51 ms
with rescans, against the sequencer's 0.671 s.

| `synth_ecp5 -nowidelut` | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| `capture_side` alone, aa1f8da | 1,164 | 139 | 921 |
| `capture_side` alone, d3d99d1 | 1,129 | 142 | 925 |
| whole image, aa1f8da | 23,754 | 11,782 | 48,695 |
| whole image, d3d99d1 | 23,730 | 11,791 | 48,703 |

The count widens from 13 to 16 bits and one flop keeps the last carry. The
converter 0 check and its lane choice go, so one side loses 29 logic cells
(LUT4 plus two per CCU2C). `flow/ci.sh` reports 48,980 LUT4 in its pack
check, against 48,986 in release 1.1, and passed the pin, port, crossing
(957 passed) and pack checks.

## Not run

The gate-level run and its planted netlist were not run. The netlist
trains with the 32,768-word check, so the planted run's time limit was
raised from 900 to 1300 us to reach its first sync. The full top-level
runs, `make top-locks`, `make rates` and place and route were not run.
Until the five capture runs leave `sim/unit/known_misses.txt`, `make unit`
and `make unit-full` fail on them.
