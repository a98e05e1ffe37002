# Full-length rates run

This record covers `make rates`, which runs `sim/top/run_rates.sh full`. The
bench (`sim/top/tb_rates.sv`) drives `mmc_top` through its pins for 2000
blocks per input after one sync, with the converter clocks wandering as in
the main-path bench (200 ps, periods of 30 to 51 us). It counts every
converter word, every capture output word, every link clock edge, lane bit,
frame pulse and data frame, and the blocks that each accumulator takes
during a calibration started over the host SPI port. The checker in
`sim/top/top_vectors.py --rates` then compares every link word with the
model. The run was made on the tree of e8286e5 with this bench, its case
files, its script and its make target added, before they were committed.

| Item | Value |
|---|---|
| command | `make rates BUILD=<build folder>` |
| case | `tests/cases/top_rates_full.json`, 2000 blocks, 900 accumulated |
| simulated time | 19.785 ms in all, 19.2 ms of data after the sync |
| window of the counts | blocks 2 to 1998 of each link, 1996 blocks, 19,161.600 us |
| wall time | 1592 s: vectors 13 s, Verilator build 106 s (2 jobs), simulation 1446 s, checker 27 s |
| simulation speed | 13.7 us of simulated time per second, one thread |
| result | 96 passed, 0 failed: 86 in the bench, 8 in the checker, and the vectors and the build |

## Rates

Each side counts over its own window, which starts and ends 500 ps ahead of
the header edges of blocks 2 and 1998 of its own link. The rate is the
count divided by the window's length as simulated, and the bench requires
the count to equal the specification's rate times that length, within one
for the converter pins and exactly everywhere else. Both inputs gave the
same counts, and so did every converter and every lane.

| Quantity | Counted at | Count per input (each) | Rate from the count | Specification |
|---|---|---|---|---|
| converter words (0 to 3) | converter pins | 1,916,160 | 100.000000 MS/s | 100 MS/s per converter |
| data clock rising edges (0 to 3) | converter pins | 3,832,320 | 200.000000 MHz | 200 MHz |
| composite samples | capture output (`chain_valid`) | 3,832,320 | 200.000000 MS/s | 200 MS/s per input |
| processing clock cycles | side clock | 2,299,392 | 120.000000 MHz | 120 MHz |
| blocks | tap port | 1,996 | 104.166667 k/s | 104.17 k blocks/s |
| link clock cycles | link clock pin | 4,598,784 | 240.000000 MHz | 240 MHz |
| bits per lane (16 lanes) | link lane pins | 9,197,568 | 480.000000 Mb/s | 480 Mb/s |
| frame pulses | link frame pin | 383,232 | 20.000000 M/s | 6 word cycles at 120 MHz |
| data frames | link receiver | 383,232 | 20.000000 M/s | 6 word cycles at 120 MHz |
| composite samples | link headers and data | 3,832,320 | 200.000000 MS/s | 200 MS/s per input |
| blocks | link headers | 1,996 | 104.166667 k/s | 104.17 k blocks/s |
| new samples per block | link | 1,920 | | 1920 |
| accumulator clock cycles | `acc_clk` | 1,532,928 | 80.000000 MHz | 80 MHz |

```
PASS converter 0 words at the pins 1916160 in 19161.600000 us, 100.000000 MS/s against 100.000000 MS/s (1916160 due, slack 1)
PASS link lane 15 bits 9197568 in 19161.600000 us, 480.000000 Mb/s against 480.000000 Mb/s (9197568 due, slack 0)
PASS input 1 samples conserved in the window 1916160 and 1916160 words at the pins, 3832320 samples at the capture output, 3832320 at the link
```

## Accumulators during the calibration

The bench writes `CAL_PASSES` 1 and `CAL_BLOCKS` 900 and the calibrate
command once block 8 reaches both links. After 16 blocks of settling both
accumulators run for 1800 blocks. When `SEQUENCE_STATE` shows the solve,
the bench writes stop, so no bank is built and the data stay on bank 0.

| Per input (both the same) | Value |
|---|---|
| blocks summed, steps issued at 80 MHz | 900, 459,900 (511 per block) |
| blocks taken at the input, offered from the first taken | 901 of 1801, none back to back, no two skipped in a row |
| values taken in the 900 summed blocks | 923,400 (1026 per block, every block complete) |
| span from the first summed block to the block after the last pair | 17,280.000 us (1800 blocks) |
| values per second | 53.4375 M/s against the 53.3 M bins/s needed |
| sum port | 459,389 steps in 1,380,864 cycles between the first and the last block, 66.54% |

The requirements' 53.3 M bins/s is 1024 bins every second block. The
accumulator takes the 513 pair steps of two taps each, 1026 values per
block, which gives 53.44 M/s, and adds 511 of those steps into its sums.
Its input takes one more block after the 900th, which the sum side drops
when the accumulation ends.

## No sample lost or repeated

Every capture output word after the sync must be the next word of the
stimulus, from the word that starts block 0. Every data frame's header
index must be ten above the one before, from 0 on. The checker finds sample
zero from block 0 of each link alone, among the first 2048 stimulus words,
and then compares every word of the 2000 blocks with the model run from
that sample. A sample lost or repeated anywhere between the pins and the
link shifts everything after it and breaks these checks.

| Check, per input (both the same) | Result |
|---|---|
| capture output in stimulus order | 1,924,475 words from stimulus word 178, none out of order |
| training frames, then data only | 895 training frames, none after the first data frame |
| header index | 384,000 data frames, indices 0 to 3,839,990 in order, no break |
| sample zero from the link data | stimulus word 178 alone matches block 0, the word at which the capture output starts |
| data | 1,920,000 of 1,920,000 words equal to the model |
| headers | no alignment lost, no frame on bank 1, calibrating on 349,065 frames, no framing error |

## Seen to fail

The first short run of the bench failed 32 rate checks with every count one
below its due figure. The bench added 0.5 before a cast from real to
integer, which already rounds. After the fix the short run passed.

| Count | First short run | After the fix |
|---|---|---|
| composite samples at the capture output | 165,120, 165,121 due | 165,120, 165,120 due |
| bits per lane | 396,288, 396,289 due | 396,288, 396,288 due |

Three faults planted in the bench were run on the short case
(`TOP_PLUSARGS=+plant=NAME sim/top/run_rates.sh short`, 90 blocks), which
passes all 96 checks without a plant. A copy of one recorded link word with
a bit flipped and a copy of the tree with a wrong block length failed too.

| Fault | Checks that failed |
|---|---|
| `drop_sample`: every converter skips one stimulus word | capture output in stimulus order (67,387 words out of order on each input), data bit for bit (63,230 and 63,184 words differ, from block 24) |
| `count`: one capture output word counted twice | samples at the capture output (165,122 against 165,120), samples conserved |
| `drop_frame`: one data frame of input 0 lost before the record | data frames, samples and samples per block at the link, samples conserved, header index (one break), every sample index once, data (5 words missing) |
| one bit flipped in a recorded data word of input 1 | data bit for bit (1 word differs, block 26) |
| block schedule of 1151 cycles (`block_schedule.sv`) | no data frame after the sync, watchdog, windows not reached, header index, every count of the accumulators, and all four checks of the checker |

With the wrong block length the capture output still followed the stimulus
word for word, because the release into the processing clock follows the
beat rather than the block.

## Not checked

- The solve, the build and the bank swap are cut by the stop, so the run
  has no swap at full rate and the data check covers bank 0 only. The
  banks are written straight into the coefficient memories.
- The clock models are ideal apart from the converter wander. The PLL model
  restarts its oscillator on every reference edge, so every clock of the
  image is locked exactly to the reference, and no frequency offset or
  jitter is simulated. The rates show that the logic keeps pace with locked
  clocks, not that it tolerates real clock errors.
- The lane bits are counted at the pins, and their content is checked only
  through the frames that the receiver model assembles from all eight
  lanes of a side.
- The capture output, tap port and accumulator counts read internal
  signals. No input clipped, so the clip flags were checked only at zero.
- There is one sync and no reset in the run. The bench was not run on
  Icarus Verilog.

## Elastic buffer margin

The bench now times every used read of both elastic buffers from the word
clock edge that wrote its word (`sim/top/buffer_margin.sv`, as in the
main-path bench) and fails if one lies outside 4.3 to 10.3 words, the
bounds of Latency, section Elastic buffer margin, with the chosen beat.
`make rates` was run on b694584 and passed 98 checks, 88 in the bench,
8 in the checker and the vectors and the build, in 2435 s of wall time
(build 31 s with 2 jobs, simulation 2380 s) on a shared machine.

```
PASS input 0 elastic buffer margin 1924476 used reads 6.943 to 7.650 words after their writes, 0 outside 4.3 to 10.3
PASS input 1 elastic buffer margin 1924476 used reads 6.587 to 7.293 words after their writes, 0 outside 4.3 to 10.3
```

| Used reads over 2000 blocks | Input 0 (left) | Input 1 (right) |
|---|---|---|
| reads checked | 1,924,476 | 1,924,476 |
| observed | 6.94 to 7.65 words (69.4 to 76.5 ns) | 6.59 to 7.29 words (65.9 to 72.9 ns) |
| derived with the chosen beat, including a quarter word from the reference | 5.02 to 9.59 words | 4.34 to 9.85 words |
| bound of the check | 4.3 to 10.3 words | 4.3 to 10.3 words |

The run has one lock and one sync, so each input spans the two thirds of
a word by which the reads of one beat close on their writes, plus the
200 ps wander of the converter clocks. The check was seen to fail with its
upper bound at 7.2 words on the short case (`TOP_PLUSARGS=+margin_high_words=7.2
sim/top/run_rates.sh short`): 54,526 reads of input 0 and 18,176 of input
1 outside, 96 passed and 2 failed.
