# Release 1.2

Release 1.2 is commit 404d457. `make release` ran on a clean clone of it,
with an empty build folder, from 06:59 to 08:46 UTC, all nine steps side
by side on a machine of 15 cores. Eight steps passed. The gate step failed
in its compare of check names only, which 25a11ef fixes in the compare
script, and the compare then passed on the release run's own logs. The
summary:

| Step | Result | Last count of its log |
|---|---|---|
| test | pass | 6 passed, 0 failed (the planted faults, after the CI set) |
| flash-image | pass | 7 passed, 0 failed |
| coverage | pass | 111 passed, 0 failed, 98.42% |
| gate | fail | 476 passed, 1 failed (the compare of check names) |
| top-locks | pass | 1265 passed, 0 failed |
| rates | pass | 98 passed, 0 failed |
| unit-full | pass | 147 passed, 0 failed (short forms), then 26 passed, 0 failed (capture long forms), no listed miss |
| four-state | pass | 93 passed, 0 failed |
| model-long-release | pass | 1 passed, 0 failed (the record stands) |

```
PASS line coverage of rtl/ 8224 of 8356 lines, 98.42% against 90%
report: release rule met (seed2 and 3 of 3 others)
PASS input 0 latency the same to the sample over every lock 42838.605 to 42839.833 ns, spread 1228 ps (0.25 composite samples)
PASS input 0 elastic buffer margin over every lock 262055 used reads in 3 runs, 6.860 to 8.150 words after their writes, 0 outside 4.3 to 10.3
PASS input 0 elastic buffer margin 1924476 used reads 6.943 to 7.650 words after their writes, 0 outside 4.3 to 10.3
compare: FAIL PASS input # elastic buffer margin # used reads # to # words after their writes, # outside # to #: 0 on the netlist, 2 in the RTL run
PASS planted netlist fails the data check
```

## The gate step

The netlist run passed every check of its own, and the netlist with one
LUT inverted failed its data check as it must. The compare with the RTL
run of the same case then failed on two check names: the main-path bench
times the elastic buffers from capture registers that the netlist does
not keep, so it leaves the two margin checks out on the netlist, and the
compare wanted every check name on both sides. In 25a11ef the compare sets
these two names aside on the RTL side and fails them if they ever show on
the netlist. Run again on the release run's logs:

```
compare: RTL only, 2 of PASS input # elastic buffer margin # used reads # to # words after their writes, # outside # to #
compare: largest latency difference 394 ps
compare: 472 checks on the netlist, 472 in the RTL run
```

Every window has the same sample zero on the netlist and in the RTL run.
The latency now differs by up to 394 ps, where release 1.1 had 0 ps. The
RTL run trains with the benches' 64-word check and the netlist with the
image's 32,768 words, so the two runs reach each sync at other times
against the free-running clocks. The netlist and RTL run were not built
again.

## The unit-full step

Every unit bench ran on Verilator and on Icarus in the CI forms, 147 runs,
and then the capture bench's thirteen long forms on both simulators, 26
runs, all passing with no listed miss. Among them are the former listed
misses `*_capture_wide_skew*` and `icarus_capture_boards_full`, and the
new skew sweeps and moved lanes. The Icarus long sweeps took 10 to 14
minutes each, under the hour that `sim/unit/run.sh` now allows an Icarus
long form.

## What changed since release 1.1

| Change | Commits | Check |
|---|---|---|
| The lane trainer takes a slip only after the word that follows its carry, and every training ends with a ramp check of 32,768 words of both converters, so a lane out of place ends with `TRAIN_ERROR` (design review U4); Interface states the 3.075 ns skew range that training corrects | d3d99d1, 9030ded | capture bench: every-bit check, skew sweeps, moved lanes, the former wide-skew misses on both simulators in both forms (`runs/capture-wide-skew`) |
| The capture levels, `clocks_ready` and the word clock bit are registered in their source clock ahead of their control synchronizers, and the crossing check fails logic in front of a first stage | 54605f5, fbd52a7 | crossing check (CI), two flow tests with planted gates (`runs/crossing-check`) |
| The accumulator registers its decoded commit pointer and keeps the zero test of its block count in a flag of its own; each link gearing cell has its own reset copy | da29a63, d37386f, 7858ac5 | accumulator bench (FIFO timing, assertion on the flag), calibration bench, `make formal-equiv` for the link, `runs/pnr-margin` |
| The left release registers its published candidate, and the capture judges the ramp from two registered words | fd44fcd, 317fab6 | release and capture unit benches, main-path bench |
| Every used read of both elastic buffers is timed against the 4.3 to 10.3 words of Latency | 2ee7917 | main-path, lock and rates runs (`runs/locks`, `runs/rates`) |
| A phase-180 converter stopped at nine positions is judged from the link pins | b694584 | main-path bench (CI one position, full run nine) |
| The calibration bench's CI cases run in two groups side by side | 9b8b698 | calibration bench, the same 265 checks |

## Figures

| Target | Figure on 404d457 | Step |
|---|---|---|
| every clock met, hold included, on the committed seed and at least one other | all four seeds meet every clock with no hold violation | flash-image |
| processing clocks, 120 MHz | left 132.3 / 144.2 / 149.8 / 143.8, right 154.5 / 166.1 / 153.0 / 155.2 MHz on seeds 2 / 1 / 3 / 4 | flash-image |
| accumulator clock, 80 MHz | 135.0 / 134.6 / 141.7 / 129.6 MHz | flash-image |
| control clock, 50 MHz | 78.5 / 72.0 / 83.8 / 83.7 MHz | flash-image |
| converter word clocks, 100 MHz | left 134.0 / 134.7 / 120.0 / 122.3, right 136.0 / 121.2 / 127.9 / 130.0 MHz | flash-image |
| crossings | 959 of 959 destinations synchronized or listed, no first stage fed through logic, every routed crossing within its bound on seed 2 | flash-image, test |
| resources | 48,984 LUT4, 48,780 TRELLIS_FF, 164 DP16KD, 112 MULT18X18D | flash-image |
| bitstreams and flash image | four bitstreams pack, the combined image passes its check and five damaged copies fail it | flash-image |
| rates | every count equal to the specified rate over 1996 blocks per input (19.16 ms), every word bit for bit, and every used elastic buffer read 6.59 to 7.65 words after its write against 4.3 to 10.3 | rates |
| latency, 80 us | input 0 within 42.8386 to 42.8398 us over 24 power-ups and relocks, the same sample on both inputs at every lock, and 42.8319 to 42.8422 us over the 94 windows of the main-path full run | top-locks, coverage |
| line coverage, 90% | 8224 of 8356 lines of `rtl/`, 98.42%, from the three top-level full runs, with 7935 of 8126 lines (97.6%) from the unit benches beside it | coverage |
| smoke test on the netlist | the main-path CI case at the pins of the synthesized netlist, 472 checks on both sides, the same sample zero in every window, the planted netlist fails | gate, compare rerun |
| four-state run | no X or Z at any output port or in any register read after reset, 93 checks | four-state |
| top-level full runs | main path 1243 checks with 9 listed misses (the earlier blocks' headers at each phase-180 stop position), calibration 216, control 270, no other listed miss | coverage |
| CI set | lint, 48 flow tests, 87 model tests, the crossing check, 74 unit runs, main path 475 checks with 1 listed miss, control 220, calibration 265, 4 equivalence checks and the six planted faults | test |
| quality, -80 dBc | cited from `runs/model-default-calibration`, the model sources unchanged (hash) | model-long-release |

A quarter above target would be 150 MHz for the processing clocks,
100 MHz for the accumulator clock and 125 MHz for the word clocks. The
accumulator and control clocks and the right processing clock reach it on
every seed, the left processing clock on none (132.3 to 149.8 MHz) and the
word clocks on five of eight. The limiting paths are routes of 4.3 to
6.3 ns, in the left chain and its link and in the capture's trainer:

```
seed 2 left_proc_clk:  link.slot -> chain.output_order.out_valid                 1.29 ns logic, 6.26 ns routing
seed 1 left_proc_clk:  output_order.check_written -> inverse.input_first CE      1.65 ns logic, 5.28 ns routing
seed 3 left_proc_clk:  inverse.stage[4] rotation out_re -> stage[5] memory       2.39 ns logic, 4.29 ns routing
seed 4 left_proc_clk:  forward.stage[6] out_position -> constant rotation        1.12 ns logic, 5.84 ns routing
seed 3 left_word_clk:  training.carry -> training.slip CE                        2.54 ns logic, 5.79 ns routing
seed 4 left_word_clk:  training.carry -> training.slip CE                        2.54 ns logic, 5.64 ns routing
seed 1 right_word_clk: training.slip CE logic -> training.slip CE                2.48 ns logic, 5.77 ns routing
```

Release 1.1 had 141.1 MHz at worst on the processing clocks and 95.7 MHz
on the accumulator clock, so the worst processing clock fell by 8.8 MHz
with the placement (seed 2) while the accumulator clock rose by 34 MHz.
`runs/pnr-margin` has the run before the block count flag. `placement-seed2.png`
is the committed seed.

Not run for this release: the capture's equivalence proof (retired, the
trainer changed function), `make top-full` (the coverage step runs the
same full cases), the gate run of any case but the main-path CI case, and
planted fault M032.
