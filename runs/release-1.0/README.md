# Release 1.0

Release 1.0 is commit 8577a1e. `make release` ran on a clean clone of it,
with an empty build folder, from 17:36 to 19:02 UTC, all nine steps
side by side on a machine of 15 cores. The summary:

| Step | Result | Last count of its log |
|---|---|---|
| test | pass | 6 passed, 0 failed (the planted faults, after the CI set) |
| flash-image | pass | 7 passed, 0 failed |
| coverage | pass | 105 passed, 0 failed |
| gate | pass | 428 passed, 0 failed |
| top-locks | pass | 1257 passed, 0 failed |
| rates | pass | 96 passed, 0 failed |
| unit-full | pass | 135 passed, 0 failed, 2 listed misses |
| four-state | pass | 93 passed, 0 failed |
| model-long-release | pass | 1 passed, 0 failed (the record stands) |

```
PASS line coverage of rtl/ 8147 of 8287 lines, 98.31% against 90%
report: release rule met (seed2 and 3 of 3 others)
compare: largest latency difference 0 ps
compare: 422 checks on the netlist, 422 in the RTL run
PASS planted netlist fails the data check
PASS input 0 latency the same to the sample over every lock 42838.605 to 42839.833 ns, spread 1228 ps (0.25 composite samples)
9 passed, 0 failed
```

The CI set inside `test` passed every part: lint, 46 flow tests, 87
model tests, the crossing check (951 passed), the unit benches (68
passed, the wide-skew miss listed), the main-path (424), control (213)
and calibration (217) testbenches, and the six planted faults.

Beside the release target, the capture bench's long forms
(`UNIT_LENGTH=full SIMULATORS="verilator icarus" sim/unit/run.sh capture`),
which `unit-full` does not run, were run by hand on the same clone: 15
passed, 0 failed, with the three listed misses of the wide-skew fault and
the Icarus boards run.

## Figures

| Target | Figure on 8577a1e | Step |
|---|---|---|
| every clock met, hold included, on the committed seed and at least one other | all four seeds meet every clock with no hold violation | flash-image |
| processing clocks, 120 MHz | left 149.3 / 146.4 / 122.5 / 121.9, right 135.8 / 135.1 / 163.9 / 161.3 MHz on seeds 2 / 1 / 3 / 4 | flash-image |
| accumulator clock, 80 MHz | 99.7 / 104.1 / 101.4 / 103.8 MHz | flash-image |
| control clock, 50 MHz | 82.6 / 83.4 / 80.3 / 72.4 MHz | flash-image |
| converter word clocks, 100 MHz | left 131.5 to 137.4, right 124.2 to 140.8 MHz | flash-image |
| crossings | 951 of 951 destinations synchronized or listed, every routed crossing within its bound on seed 2 | flash-image, test |
| resources | 48,923 LUT4, 48,609 TRELLIS_FF, 164 DP16KD, 112 MULT18X18D | flash-image |
| bitstreams and flash image | four bitstreams pack, the combined image passes its check and five damaged copies fail it | flash-image |
| rates | 200 MS/s per input, 1920 new samples per block at 104.17 k blocks/s, 480 Mb/s on all sixteen lanes, every second block into each accumulator (53.44 M values/s against 53.3 M), no sample lost or repeated, every word bit for bit, over 1996 blocks per input (19.16 ms) | rates |
| latency, 80 us | input 0 within 42.8386 to 42.8398 us over 24 power-ups and relocks, the same sample on both inputs at every lock | top-locks |
| line coverage, 90% | 8147 of 8287 lines of `rtl/`, 98.31%, from the three top-level testbenches, with 7880 of 8072 lines (97.6%) from the unit benches beside it | coverage |
| smoke test on the netlist | the main-path CI case passes its 422 checks at the pins of the synthesized netlist, with the same sample zero and latency as the RTL run in all 32 windows, and the netlist with one LUT inverted fails its data check | gate |
| four-state run | no X or Z at any output port or in any of 193 register reads after reset, 93 checks | four-state |
| top-level full runs | main path 976 checks, latency 42.832 to 42.843 us, calibration 166 checks, control 261 checks, no listed miss | coverage |
| quality, -80 dBc | cited from `runs/model-default-calibration`, the model sources unchanged (hash) | model-long-release |

The worst paths of the left processing clock on seeds 3 and 4 run from
the link's slot logic to its word register, 6.9 ns of routing in five
hops. The pin register of `runs/pnr-link-pin-register` took those paths
off the clock on all four seeds of 8b972cb (140.3 MHz or more), but with
the capture changes of 8577a1e the placer again spread the slot logic,
and 1.6% is left on seed 4. The committed seed keeps 13% on both
processing clocks. This is in the known issues.

`placement-seed2.png` is the committed seed.

## Earlier release runs

### First run, 4add6d2

`make release` on a clean clone of 4add6d2, started at 15:36 UTC and
finished at 17:04, with all nine steps side by side on 15 cores.

| Step | Result | Last count |
|---|---|---|
| test | pass | 6 passed, 0 failed (the planted faults, after the CI set) |
| flash-image | pass | 7 passed, 0 failed |
| coverage | pass | 102 passed, 0 failed, 8138 of 8276 lines (98.33%) |
| gate | pass | 428 passed, 0 failed |
| top-locks | pass | 1257 passed, 0 failed |
| rates | pass | 96 passed, 0 failed |
| unit-full | fail | 128 passed, 1 failed, 6 listed misses |
| four-state | pass | 93 passed, 0 failed |
| model-long-release | pass | the record stands, model sources unchanged |

The unit benches failed one check that CI never runs. Under Icarus the
short `capture_boards` run refuses its first board, as the run allows, so
no training has succeeded since the lock and the left capture has chosen no
beat. The check "beat choice kept through the processing reset" still
expected a chosen beat:

```
PASS board 0: training ended, trained 0, error 1, word clock on edge 1
FAIL board 1 processing reset: beat choice kept through the processing reset
```

The check now compares the choice before and after the reset, chosen or
not (ac31dde). The same run then passed 37 checks, and a copy of the
release that clears the choice at a processing reset failed it.

The place and route met every clock on all four seeds, with the figures of
a8815f1 to the 0.1 MHz, because the netlist is the same. The committed
seed's left processing clock had only 1.4% to spare (121.7 MHz) on the
link's slot logic, which `runs/pnr-link-pin-register` records and fixes.

### Second run, 8d49359

The run on 8d49359 (the capture stop and no-edge fixes, the link pin
register and the corrected bench check) passed all nine steps, from 16:48
to 18:16. Its line coverage was 8147 of 8287 lines (98.31%). Before it
ended, a look at the hazards of the phase-180 stop fix found that a running
converter whose data clock reads one level would be taken as stopped
(design review U3). The fix and its test came in 8577a1e, so that run is
kept as a record only.

| Step | 8d49359 |
|---|---|
| test | 6 passed, 0 failed (planted faults) |
| flash-image | 7 passed, 0 failed; every clock met on four seeds, processing clocks 134.9 MHz or more |
| coverage | 104 passed, 0 failed |
| gate | 428 passed, 0 failed |
| top-locks | 1257 passed, 0 failed |
| rates | 96 passed, 0 failed |
| unit-full | 133 passed, 0 failed, 2 listed misses |
| four-state | 93 passed, 0 failed |
| model-long-release | cited |

## Misses and what was not run

- The listed misses are those of the wide-skew capture fault (README known
  issue 1), in both simulators and both forms, and the Icarus long form of
  the boards run, which hits the same fault.
- `make top-full` is not part of the release. The coverage step runs the
  same three full cases with coverage.
- The default calibration at full length was not run again. It is cited
  because `model/*.py` hashes to `runs/model-default-calibration/model.sha256`.
- No bitstream was loaded into a device, and no flash image was written
  to a part.
