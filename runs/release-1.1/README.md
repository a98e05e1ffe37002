# Release 1.1

Release 1.1 is commit 2798ccc. `make release` ran on a clean clone of
de371a2, which differs from it only in one wait of the control testbench,
with an empty build folder, from 22:50 to 00:22 UTC, all nine steps side by
side on a machine of 15 cores. Eight steps passed. The summary:

| Step | Result | Last count of its log |
|---|---|---|
| test | pass | 6 passed, 0 failed (the planted faults, after the CI set) |
| flash-image | pass | 7 passed, 0 failed |
| coverage | fail | 105 passed, 0 failed in the merge, 98.41%; the control full run failed 1 of 270 checks |
| gate | pass | 428 passed, 0 failed |
| top-locks | pass | 1257 passed, 0 failed |
| rates | pass | 96 passed, 0 failed |
| unit-full | pass | 135 passed, 0 failed, 2 listed misses |
| four-state | pass | 93 passed, 0 failed |
| model-long-release | pass | 1 passed, 0 failed (the record stands) |

```
PASS line coverage of rtl/ 8192 of 8324 lines, 98.41% against 90%
report: release rule met (seed2 and 3 of 3 others)
compare: largest latency difference 0 ps
compare: 422 checks on the netlist, 422 in the RTL run
PASS planted netlist fails the data check
PASS input 0 latency the same to the sample over every lock 42838.605 to 42839.833 ns, spread 1228 ps (0.25 composite samples)
8 passed, 1 failed
```

## The coverage step

The control testbench's full run failed one check:

```
control: [45591.153 us] FAIL input 1 trained after the TRAIN during the calibrate command status c04067f7 after the write, e00067f7 at the end
```

The case trains input 1 during a calibrate command and, since the
alignment rules, must switch the ramp off as soon as the training ends,
because no accumulation starts while the ramp marks the input unaligned.
It polled `STATUS` until the training-busy bit fell and then required the
trained bit. The trained bit follows the end of busy by about 32
processing cycles (the capture's ready count), and in the full run one
poll fell between the two, with busy and trained both clear and no error.
The calibrate command then ended without failure, so input 1 was trained.
The CI form of the same case passed, because its poll fell elsewhere. In
2798ccc the case waits for busy clear and trained set together, with the
same 2 ms limit.

The control full run then ran alone with coverage on a clean clone of
2798ccc (`make coverage-control`, 01:18 UTC): 270 passed, 0 failed, no
listed miss, 3671 s of simulation.

```
control: [45593.193 us] PASS input 1 trained after the TRAIN during the calibrate command status c04067f7 after the write, e000e7f7 at the end
control: 270 passed, 0 failed
```

Merged by `scripts/coverage.py` with the main-path and calibration files
of the release run, its line coverage of `rtl/` is 8192 of 8324 lines,
98.41%, the figure of the release run's own merge. The unit benches cover
7916 of 8109 lines (97.6%) in the release run, reported beside and not
counted. The per-file causes of the uncovered lines were not traced again.

`.ci/run` on a clean clone of 2798ccc with an empty `HOME` passed in
1311 s, while the control coverage run took one more core. Its calibration
testbench simulated for 1066 s.

The CI set inside `test` passed every part: lint, 46 flow tests, 87 model
tests, the crossing check (957 passed), the unit benches (68 passed, the
wide-skew miss listed), the main-path (424), control (220) and calibration
(265) testbenches, the equivalence proofs (6 passed) and the six planted
faults. The capture bench's long forms were not run beside this release;
`capture_side` changed only by the renaming that `make formal-equiv`
proves equal.

## What changed since release 1.0

| Change | Commits | Check |
|---|---|---|
| An accumulation is abandoned when its side's alignment-lost bit rises, and every start waits for 8 left blocks with both sides aligned; `SEQUENCE_STATE` bit 20 shows a restart (design review P3) | adc5dbe, d143595 | sequencer bench, calibration bench (CI and full) |
| `STATUS` bits 7 and 31 (phase-180 data clock seen) and `CAPTURE_PHASE` bits 11 and 27 (word clock runs) | 514c6b0 | control bench |
| The link registers its word choice and builds the word beside the pins | ed4c832 | `make formal-equiv`, link unit bench, main-path bench |
| The accumulator input flags its last tap with the index | f977e68 | `make formal-equiv`, accumulator unit bench |
| The capture names its result condition and its phase-180 lane test once | ed4c832 | `make formal-equiv` |
| `mmc_top` takes the sequencer's start limit as a parameter (2^26 by default, 2^16 in the calibration bench) | 89aa857 | calibration bench, start limit case |
| The port check reads a top level with a parameter list | de371a2 | flow tests |
| The control bench waits for trained, not only for the end of training, before it switches the ramp off | 2798ccc | control bench, full run |

## Figures

| Target | Figure on de371a2 | Step |
|---|---|---|
| every clock met, hold included, on the committed seed and at least one other | all four seeds meet every clock with no hold violation | flash-image |
| processing clocks, 120 MHz | left 141.1 / 144.8 / 151.5 / 142.1, right 154.4 / 155.8 / 153.4 / 159.8 MHz on seeds 2 / 1 / 3 / 4 | flash-image |
| accumulator clock, 80 MHz | 95.7 / 109.1 / 105.0 / 100.3 MHz | flash-image |
| control clock, 50 MHz | 84.2 / 83.1 / 82.0 / 84.8 MHz | flash-image |
| converter word clocks, 100 MHz | left 129.4 to 140.2, right 123.9 to 132.8 MHz | flash-image |
| crossings | 957 of 957 destinations synchronized or listed, every routed crossing within its bound on seed 2 | flash-image, test |
| resources | 48,986 LUT4, 48,695 TRELLIS_FF, 164 DP16KD, 112 MULT18X18D | flash-image |
| bitstreams and flash image | four bitstreams pack, the combined image passes its check and five damaged copies fail it | flash-image |
| rates | 200 MS/s per input, 1920 new samples per block at 104.17 k blocks/s, 480 Mb/s on all sixteen lanes, every second block into each accumulator (53.44 M values/s against 53.3 M), no sample lost or repeated, every word bit for bit, over 1996 blocks per input (19.16 ms) | rates |
| latency, 80 us | input 0 within 42.8386 to 42.8398 us over 24 power-ups and relocks, the same sample on both inputs at every lock, as on 8577a1e | top-locks |
| line coverage, 90% | 8192 of 8324 lines of `rtl/`, 98.41%, from the three top-level testbenches (the control run of 2798ccc merged with the other runs of de371a2), with 7916 of 8109 lines (97.6%) from the unit benches beside it | coverage, control rerun |
| smoke test on the netlist | the main-path CI case passes its 422 checks at the pins of the synthesized netlist, with the same sample zero and latency as the RTL run in all 32 windows, and the netlist with one LUT inverted fails its data check | gate |
| four-state run | no X or Z at any output port or in any register read after reset, 93 checks | four-state |
| top-level full runs | main path 976 checks, calibration 216 checks on de371a2, control 270 checks on 2798ccc, no listed miss | coverage, control rerun |
| quality, -80 dBc | cited from `runs/model-default-calibration`, the model sources unchanged (hash) | model-long-release |

The worst processing clock over the four seeds is 141.1 MHz, on the left
side of seed 2, in the capture's release logic. On seeds 1, 3 and 4 the
left clock ends on the link reset of the lane gearing, with 6.1 to 6.5 ns
of routing along the pin column:

```
seed 2 left_proc_clk: sides[0].receiver.release_side.take_reference...  1.84 ns logic, 5.25 ns routing
seed 1 left_proc_clk: clocks.left_link_reset.rst_TRELLIS_FF_Q.Q          0.50 ns logic, 6.41 ns routing
seed 2 acc_clk:       sides[1].accumulator.commit_sync.bits.stable...   2.38 ns logic, 8.07 ns routing
```

The accumulator clock ends on every seed on the gray decode of the FIFO
commit pointer into the sums side's issue logic. `placement-seed2.png` is
the committed seed.
