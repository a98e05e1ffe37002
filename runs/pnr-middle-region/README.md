# Middle region and the phase check skew

The synthesized netlist of 8501932 (the field upgrade before the mends of
the reset crossings, the kept training and the theta commit) was placed and
routed with `make pnr` on this machine, and seeds 1 and 2 again with a
larger middle region. These runs decided the floorplan change. They are not
a run of the mended image, which has not been placed and routed.

## Cause

With the middle region at tiles (44, 12) to (82, 83), seed 2 stayed in the
static placer's strict legalisation of 56,676 cells for more than 50
minutes, while seeds 1, 3 and 4 legalised and went on to route, and it was
stopped by hand.
Seed 1 legalised but its router stopped at the 6,300 s limit with 24,248
wires still overused. The middle region holds 7,964 LUT cells of the
solver, tracking solver, basis ROM, builder and sequencer, and shares its
tiles with both accumulators and both sides. nextpnr 0.11.1's strict
legaliser (read in its source, `placer_static.cc`) places each cluster
(carry chains and LUT and flip-flop pairs) by random tries inside the
cluster's region with no limit on the tries, and it never rips up another
cluster, so a crowded region can hold it for good.

The middle region now covers both accumulator regions, tiles (36, 0) to
(90, 95). With only that change, on the same netlist:

| Clock, target | seed 1 | seed 2 |
|---|---:|---:|
| left processing, 120 MHz | 137.3 | 136.6 |
| right processing, 120 MHz | 151.7 | 122.5 |
| accumulator, 80 MHz | 140.6 | 120.2 |
| control, 50 MHz | 71.5 | 68.9 |
| left word, 100 MHz | 129.9 | 135.9 |
| right word, 100 MHz | 125.1 | 129.1 |
| hold violations | 0 | 0 |
| router time | 2,794 s | 3,000 s |

Seeds 3 and 4 of the old region met every clock in 2,595 and 3,574 s of
routing (left processing 154.7 and 142.8 MHz, right 144.3 and 148.1,
accumulator 148.9 and 151.0, control 69.2 and 66.8, word clocks 118.7 to
141.3). They were not rerun with the new region. Seed 2's right processing
clock, at 2% above its target, is the least margin of these runs.

A trial of nextpnr's `router2` with the new region on seeds 1 and 2 was
stopped after 48 and 53 iterations, with 31,293 and 33,186 wires overused
and rising, so the flow keeps the default router.

`placement-seed2.png` is seed 2 with the new region.

## Phase check skew

These two seeds were routed with `--detailed-timing-report`, and
`flow/report.py --skews flow/skews.csv` read the arrivals of the two phase
check flops at the right rising edge (slow figures):

```
| Slow arrival at posedge right_proc_clk ns | seed1 | seed2 |
| clocks.phase_check.beat | 1.19 | 1.13 |
| clocks.phase_check.beat_half | 1.89 | 1.64 |
| skew, fast or slow, bound 0.50 | 0.71 | 0.51 |
report: seed1: FAIL
report:   skew of clocks.phase_check.beat and clocks.phase_check.beat_half into posedge right_proc_clk: 0.71 ns against 0.50 ns
```

Both seeds miss the 0.5 ns bound of Clocks and resets. The two flops are
placed freely, so their routes differ from seed to seed. Fixing them and
their sampling flops in place has not been tried.
