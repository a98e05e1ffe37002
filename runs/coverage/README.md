# Line coverage of the RTL

The figure is Verilator line coverage of every file under `rtl/`, merged
over the full runs of the three top-level testbenches and the CI run of the
calibration bench. The calibration bench's full run is another sequence (the
closed loop and the tilt pass) rather than a longer form of its CI run, so
both are taken. The unit benches are merged apart and shown beside the
figure, and they are not counted in it.

Both figures below were made on [e8286e5] with the changes of this landing
applied (the coverage option of the run scripts, `scripts/coverage.py`, the
exclusion list and the new top-level cases), before they were committed.

## Release runs

`make coverage` ran again as a step of each release run, in an empty
build folder. The per-file table and the causes below are those of
e8286e5. The uncovered groups of the release runs were listed by the
script (43 each time) but not traced again one by one.

| Commit | Lines covered | Unit benches, beside |
|---|---|---|
| e8286e5 with the new cases | 8114 of 8236, 98.52% | |
| 4add6d2 | 8138 of 8276, 98.33% | 7861 of 8061, 97.5% |
| 8d49359 | 8147 of 8287, 98.31% | 7880 of 8072, 97.6% |
| 8577a1e (release 1.0) | 8147 of 8287, 98.31% | 7880 of 8072, 97.6% |

## How lines are counted

Verilator's `--coverage-line` puts a counter on every statement block and
on every branch, the arms of `?:` included. Each counter names the source
lines that it spans. `scripts/coverage.py` merges the runs with
`verilator_coverage --write`, adds the counts of one point over module
variants, instances and testbenches, and counts every line of an `rtl/`
file that some point spans. A line is covered only when every point that
spans it was hit, so a line whose `?:` took one arm only is uncovered. An
`if` without an `else` gets an implicit else point that spans no line, and
it is not counted. Lines that no point spans (declarations, comments, `end`
and code that Verilator removes, such as the elaboration checks with
`$fatal`) are not counted.

The exclusion list is `sim/top/coverage_exclusions.txt`. A row names a file,
the text of its first line and a number of lines, and only the uncovered
lines of that range are left out. A row whose text matches no line or more
than one, or that leaves out nothing, fails the run.

## Commands

```
make coverage
```

The target runs these four jobs side by side with `COVERAGE=1`, one build
job each, under `build/coverage`, then merges and judges the result:

```
sim/top/run.sh full
sim/top/run_control.sh full
sim/top/run_calibration.sh full; sim/top/run_calibration.sh ci
SIMULATORS=verilator sim/unit/run.sh
python3 scripts/coverage.py --out build/coverage/merged --beside build/coverage/unit/coverage/*.dat -- \
    build/coverage/main/coverage_full.dat build/coverage/control/coverage_full.dat \
    build/coverage/calibration/coverage_full.dat build/coverage/calibration/coverage_ci.dat
```

The script writes `merged.dat`, `merged.info` (lcov), an annotated copy of
every source, `table.md` and `uncovered.txt` into its output folder, prints
every check, and ends with `N passed, N failed`. It fails when a coverage
file is missing or does not parse, when `verilator_coverage` fails, when an
RTL file with procedural code has no point, on a bad exclusion row, and
when the figure is under 90%. Each run script fails when its coverage file
is missing at the end. Coverage added little to the run times: the main
path full run took 1458 s of simulation against about 23 minutes without
it.

## Result

FIGURES

## Cases added

The first merge, before any case was added, left 52 uncovered groups. The
cases below were added for groups whose behaviour no top-level test
exercised. Each is a task of its own, in the full runs only, because
together they add about 3.5 ms of simulated time to the control bench.

| Case | Bench | Lines it reached |
|---|---|---|
| late data clock: both converters of input 0 keep their clocks off for 80 us after a converter reset, the phase-180 clock last | control | the gearing's restart when the word clock does not come up, the phase-180 clock quiet count |
| stuck lanes: lane 0 and then lane 1 of converter 0 held low through a `TRAIN` | control | a lane with no edge that takes the centre of lane 0, the slip search that fails on a dead lane |
| phase moved: input 0 moved by 3.5 ns after its reference, a sync, moved back, a sync | control | `PHASE_ERROR` at a sync more than a quarter word from the reference, and its clear |
| clipped pass: a two-spectrum pass of 96 blocks per half at shift 0 | calibration | the saturating clipped count of the accumulator and of `CAL_CLIPPED` |

| Merge | Lines counted | Covered | Figure |
|---|---|---|---|
| before the new cases | 8236 | 8097 | 98.31% |
| after | AFTER_COUNTED | AFTER_COVERED | AFTER_FIGURE |

The first full run with the new cases had two failing checks, both of the
new cases themselves. The retrain after the stuck lane 0 was judged when
`TRAIN_BUSY` cleared, and `TRAINED` of the same change came one read later
(the register is synchronized bit by bit). The bench now waits for the
outcome bit. The clipped pass of 64 blocks per half clipped 62,000 and
62,201 parts per accumulation with the shaped injection of the full case,
under the 65,535 that the check needs, so the pass now takes 96 blocks.

## Uncovered lines and their causes

UNCOVERED

## Exclusions

| File and first line | Lines left out | Reason |
|---|---|---|
| `fft_sdf.sv`, `stage_in_width` | 4 | constant function, called only for the localparams `IN` and `OUT` of each stage, so it runs at elaboration |
| `reorder_output.sv`, `floor_div` | 2 | constant function, called only for `START_PERIOD` and `START_BLOCK` |
| `fft_twiddle_rom.sv`, `default: read <= 54'h0;` | 1 | the case lists all 1024 values of the 10-bit address |
| `fft_twiddle_rom.sv`, `default: for ... part[q] <= 54'h0;` | 1 | the case lists all 16 values of `address[3:0]` |
| `pair_twiddle.sv`, `default: entry <= 36'h0;` | 1 | the case lists all 512 values of `step[8:0]` |
| `capture_gearing.sv`, `default:` | 2 | all eight members of the 3-bit `state_t` are listed, and `state` is assigned members only |
| `cal_solver.sv`, `default: state <= IDLE;` | 1 | all 22 members of `state_t` are listed, and `state` is reset to `IDLE` and assigned members only |
| `cal_basis_rom.sv`, `data_a <= high_a ? tail_a : word_a;` | 1 | the solver, the only reader of port a, requests addresses below 6 terms' worth of count (term base at most 2050) plus a step from 32 to 480, so at most 3042, and the tail words start at 3072 |

Each was shown by reading the file, not by a formal tool. No
simulation-only construct needed a row, because Verilator puts no counter on
the `$fatal` elaboration checks and the `$error` check of `fft_sdf.sv`.

## Seen to fail

- `scripts/coverage.py` with one coverage file missing: `FAIL coverage file`,
  3 passed, 1 failed, exit 1.
- The main path run alone against the bar: `FAIL line coverage of rtl/
  7134 of 8237 lines, 86.61% against 90%` (the figure of the main path
  bench alone is under the bar).
- A row whose text is in no line: `FAIL exclusion anchor line 20: 0 matches`.
- A coverage file cut short in the middle of a line: `FAIL coverage file
  parsed ... line 140 not parsed`. `verilator_coverage` itself merged the
  same file without a message, which is why every file is parsed before the
  merge. The merge of that file also showed `FAIL exclusion in use` for a
  row whose lines had no point.
- `sim/top/run.sh ci` with `COVERAGE=1` and the coverage file sent elsewhere
  by a plusarg: `FAIL line coverage file .../coverage_ci.dat`, 424 passed,
  1 failed.
- `make coverage` with the first recipe, in which a failed full calibration
  run skipped its CI run: the merge failed on the missing
  `coverage_ci.dat`. The calibration recipe now runs both and fails after.

## Not checked

Toggle, expression and FSM coverage were not measured. Lines of `generate`
branches that the top level does not elaborate have no point and are not
counted. The exclusions rest on reading the code. The Icarus runs were not
measured. The three generated tables (`cal_basis_rom.sv`,
`fft_twiddle_rom.sv`, `pair_twiddle.sv`) hold more than half of the counted
lines, so the figure without them is given beside the total.
