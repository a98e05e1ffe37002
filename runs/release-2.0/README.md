# Release 2.0 run

The field upgrade's image was run through `make release` on a clean clone
of d2ca0be, from 18:53 UTC, with the eleven steps side by side on a machine
of 15 cores, and its summary was written at 20:58. Eight steps passed. It is not released: two bars are missed on that commit, and the
place and route of both the release run and the rerun below leave seeds
unrouted. Release 1.2 (404d457) stays the shipping image.

| Step | Result on d2ca0be | Last count of its log |
|---|---|---|
| test | pass | 353 passed, 0 failed (calibration), then 6 passed, 0 failed (planted faults) |
| shipping-compare | pass | 11 passed, 0 failed |
| unit-sizes | fail | 2 passed, 1 failed (LUT4 grows by 4,978 against at most 4,898) |
| flash-image | fail | seeds 3 and 4 pass, seeds 1 and 2 stopped while routing (below) |
| coverage | pass | 118 passed, 0 failed, 96.01% |
| gate | fail | the netlist run stopped at time 0 in the DP16KD model (below) |
| top-locks | pass | 1265 passed, 0 failed |
| rates | pass | 98 passed, 0 failed |
| unit-full | pass | 161 passed, 0 failed with 1 listed miss (`verilator_tracking`), then 26 passed, 0 failed (capture long forms) |
| four-state | pass | 93 passed, 0 failed |
| model-long-release | pass | 1 passed, 0 failed (the record stands) |

```
unit_sizes: FAIL, LUT4 grows by 4,978 against at most 4,898
unit_sizes: ok, DP16KD grows by 6 against at most 16
unit_sizes: ok, MULT18X18D grows by 4 against at most 11
PASS line coverage of rtl/ 11685 of 12171 lines, 96.01% against 90%
[0] %Fatal: DP16KD.v:120: Assertion failed in tb_top.dut.tracker.program_rom.memory.0.0: DP16KD tb_top.dut.tracker.program_rom.memory.0.0: port widths 9 and 18 differ, which is not modelled
report: release rule not met (seed2 fails, 2 of 3 others pass)
```

## Place and route

On d2ca0be the tracking solver `cal_track` (5,559 cells) had no region. In
the place and route run of the integration branch just before, seeds 1, 3
and 4 met every clock, while seed 2 was still routing after an hour with
27 overused wires left and about 800 s per 1000 router iterations. In the
release run seeds 3 and 4 met every clock with no hold violation, and seeds
1 and 2 were stopped after about 50 minutes of routing, with 44,205 and
27,649 overused wires, to free the cores for the rerun below.

| Clock, target | seed 3 | seed 4 |
|---|---:|---:|
| left processing, 120 MHz | 144.6 | 138.1 |
| right processing, 120 MHz | 153.6 | 167.1 |
| accumulator, 80 MHz | 138.0 | 133.9 |
| control, 50 MHz | 68.4 | 67.2 |
| left word, 100 MHz | 105.7 | 129.7 |
| right word, 100 MHz | 128.5 | 132.5 |

Placed in the middle region with the solver and the basis ROM that it
shares, seed 2 of the integration netlist routed in 1,006 s and met every
clock (left processing 140.9, right 147.8, accumulator 137.6, control 67.5,
word clocks 132.4 and 132.3 MHz). 2e13145 commits that region and a stop of
a seed after 105 minutes. Its own four-seed run (`make flash-image`, clean
clone of 2e13145) gave:

| Clock, target | seed 1 | seed 4 |
|---|---:|---:|
| left processing, 120 MHz | 140.2 | 147.7 |
| right processing, 120 MHz | 152.9 | 162.1 |
| accumulator, 80 MHz | 138.4 | 148.1 |
| control, 50 MHz | 68.6 | 64.0 |
| left word, 100 MHz | 122.5 | 118.6 |
| right word, 100 MHz | 129.9 | 121.7 |

Seeds 2 and 3 of that run stayed in the placer's strict legalisation of
56,851 cells for more than 40 minutes, where the other seeds spend
seconds. The middle region now holds the tracking solver too, and the
legaliser appears to search for free sites in it. This was not confirmed
from the placer, and no run with a larger middle region was made.
`placement-seed4.png` is seed 4 of 2e13145.

Every routed clock of these seeds meets its target, but the bar asks for
all four seeds, and the committed seed 2 did not route in either form. The
control clock, which now carries the tracking solver, has the least margin
of any clock relative to its target, 64.0 to 68.6 MHz against 50 MHz
(28% to 37%), against 72.0 to 83.8 MHz in release 1.2.

## Gate-level run

The gate-level DP16KD model refused ports of different widths, and yosys
maps the tracking solver's 2048 by 36 program ROM with ports of 9 and 18
bits. 6b031ab lets the model take 9 and 18 together, which share the
layout of the 18-bit word. The model's own check against a plain array
still covers only equal widths, and the main-path case of the gate run
never starts a tracking command, so the ROM's contents are not read on the
netlist by any run. A gate run on a clean clone of 6b031ab was started
after the release run. Its RTL run of the main-path CI case passed (475
checks, 1 listed miss), and its netlist build had not finished when this
record was written, so the gate step has no passing result on the upgrade.

## Sizes

| | LUT4 | DP16KD | MULT18X18D |
|---|---:|---:|---:|
| release 1.2, flattened | 48,984 | 164 | 112 |
| d2ca0be, flattened | 53,962 | 170 | 116 |
| growth on d2ca0be | 4,978 | 6 | 4 |
| bar, a tenth of release 1.2 | 4,898 | 16 | 11 |

The growth is the theta store (1,176 LUT4), `cal_track` (2,696), the
register file (+453), the sequencer (+337), the top level's selection muxes
(+390), the accumulators (+96, +104) and the full-scale detectors (+69,
+67). After this run the theta store keeps `theta` and the kept word as
pointers into three slots per input (d89a35d, `runs/unit-sizes-theta-store`),
which brings the growth to 4,421 LUT4. That commit has its benches and the
CI synthesis, but no place and route and no release run.

## Tracking at the pins, full form

The calibration bench's full tracking group `track_full`, which the coverage
step leaves out because of its run time, ran once on the integration tree
at 23c6f4d (the same RTL as d2ca0be but for the Icarus rewrite of the
sequencer's state copies). It took 9,988 s for 111 ms of simulated time and
passed 87 of 89 checks. Its run script then stopped on a syntax error,
because the script file was edited while it ran, so the checker was started
by hand on the records afterwards and passed 155 of 161 checks.

| Miss | Cause |
|---|---|
| trackA: 1 updates of input 0 | the bench waits a fixed 21 ms per update, and input 0 waited behind input 1's solve and ended at 21.39 ms; Calibration, section Update time, allows longer |
| trackB: input 0 reaches tracking state 4 | the same 21 ms wait, or an update that kept `theta` and so never built; not traced |
| checker, TRACK_SKIPPED at done not read (two accumulations) | the bench did not read the register at those ends; not traced |
| checker, theta kept by the stop in state 3 (trackA, trackB) | the RTL keeps `theta` when a stop drops a solve, as Interface, section Events during tracking, says; the checker's model applies the dropped update |
| checker, theta kept by the stop in state 5 (trackC) | follows from the two above, since the model's `theta` is one update ahead |
| checker, one bank swap per built bank | 5 builds and 3 swaps, where the build stopped by trackB is counted; not traced |

Every check of a sync in an update, of input 1's converters held in reset
through three start limits while input 0 went on updating, of its restart 8
to 9 blocks after alignment returned, of the clean-block rule and of the
link data around each swap passed.

## Not run

`make top-full` (the coverage step runs the same full cases but
`track_full`), the gate run of any case but the main-path CI case, planted
fault M032, and any place and route of d89a35d or later.
