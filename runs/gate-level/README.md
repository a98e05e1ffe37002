# Gate-level run of the main-path CI case

This record covers the main-path testbench `sim/top/tb_top.sv` with the CI
case `tests/cases/top_ci.json`, run at the pins of the Verilog netlist that
`flow/synth.sh` writes from its own `synth_ecp5 -nowidelut` run, beside the
JSON that the flow places and routes. It ran on the tree of [2c687a0] with
the changes that add the run (the netlist output of `flow/synth.sh`,
`sim/gate/`, the `GATE_LEVEL` guards in `tb_top.sv`), which were not yet
committed. The multipliers use the committed `sim/ecp5/MULT18X18D.v`, with
92 of the 112 `MULT18X18D` of this netlist registered on `CLK0` at the
inputs, the pipeline and the output.

The run is zero-delay. It checks function and latency in cycles, not
timing, which is the job of nextpnr.

## Commands

```
TOP_BUILD=/var/cache/mmc-build/gate/top-tb TOP_JOBS=1 sim/top/run.sh ci
GATE_BUILD=/var/cache/mmc-build/gate GATE_SYNTH=/var/cache/mmc-build/gate/synth GATE_JOBS=1 \
    GATE_RTL_LOG=/var/cache/mmc-build/gate/top-tb/main/logs/run_ci_verilator.log sim/gate/run.sh run
GATE_BUILD=/var/cache/mmc-build/gate GATE_SYNTH=/var/cache/mmc-build/gate/synth GATE_JOBS=1 sim/gate/run.sh plant
```

`make gate` runs the same three steps in the default build folder.

## Results

| Check | RTL run | Netlist run |
|---|---|---|
| testbench checks | 422 passed, 0 failed | 422 passed, 0 failed |
| listed misses | 0 | 0 |
| data of every checked block, both inputs | bit for bit | bit for bit |
| latency windows met, pins to pins | 32 of 32 | 32 of 32 |
| latency, both inputs, all segments | 42.826547 to 42.831498 us | 42.826544 to 42.831494 us |
| sample zero after the stimulus start, each segment | | the same in all 16 segments |
| largest latency difference, same segment | | 17 ps |
| check names passed and failed | | the same 422 |

The script counts its own steps too (synthesis with the netlist written,
netlist paths, vectors, the `DP16KD` model check, the build, the comparison
with the RTL run), so it ends with 428 passed.

```
compare: 32 latency results on the netlist, 32 in the RTL run
compare: same beat cycle 3, input 0: netlist 42831.131 ns, sample zero 178 after the stimulus start, RTL 42831.140 ns, 178
compare: same left processing reset then sync, input 0: netlist 42829.709 ns, sample zero 178 after the stimulus start, RTL 42829.725 ns, 178
compare: largest latency difference 17 ps
compare: 422 checks on the netlist, 422 in the RTL run
```

The first run of the script failed its comparison on one check whose
detail names the vector folder, which differs between the two runs. The
comparison now masks that folder like the numbers, and the second run
reused the build, passed 428 steps and failed none.

The latencies differ by picoseconds only because the two builds draw the
random host frame gaps and the I/O models' sampling window in a different
order, which moves the pin times of the converters a little. Sample zero is
the same converter sample after the stimulus start in every segment.

## Run time

| Step | Time |
|---|---|
| synthesis (`synth_ecp5` with JSON and Verilog output) | 287 s |
| Verilog netlist | 60 MB, 84,566 cells |
| Verilator, one job: translation | about 10 minutes |
| Verilator, one job: C++ at `-Os` | about 65 minutes, most of it one unit of the netlist's evaluation |
| build in all | 4,548 s (planted copy 4,672 s) |
| simulation of the CI case, 3.9 ms simulated | 1,447 s, 2.6 us/s |
| RTL simulation of the same case, same machine | 435 s, 8.8 us/s |

The machine was shared with other runs throughout. Icarus Verilog was not
tried on the netlist.

## Planted netlist

`sim/gate/run.sh plant` inverted one LUT in a copy of the netlist, in the
real part of the pair unit's output of input 0, and ran the same testbench
for 900 us, past the first two syncs.

```
plant: LUT4 sides[0].chain.pair.corr_out_re_TRELLIS_FF_Q_2_LSR_LUT4_D INIT 33f0 -> cc0f
[  754.110 us] FAIL input 0 data bit for bit 960 of 960 words checked, 341 differ, by up to 2 LSB
[  886.464 us] FAIL input 0 data bit for bit 960 of 960 words checked, 323 differ, by up to 2 LSB
PASS planted netlist fails the data check
```

Input 1 passed bit for bit in the same run. The alignment still found
sample zero through its near-match rule, so only the data checks failed.

## Internal paths on the netlist

No check of the RTL run is dropped on the netlist. `gate_paths.py` maps every
hierarchical path of the testbench to the flattened netlist and fails when a
name is missing or has no driver. Two nets needed a way round:

- `beat_count[0]` of the left schedule keeps its name in the netlist but has
  no driver, because synthesis rebuilt the counter and the beat comparison
  under other nets (`beat_choice` is gone as well). The bench counts the
  beat cycle from the left processing clock and its clock reset, exactly as
  the RTL counter does, and checks that every launch of the left schedule
  falls on one beat cycle of that count. The log says so at time zero, and
  all launches fell on beat cycle 0. The syncs forced on each of the six
  beat cycles therefore use the bench's count, which can only be off from
  the netlist's own by a fixed number of cycles. All six cycles are still
  met, and their latencies are checked from the pins.
- `clocks.bringup.slips` and `beat_choice` are gone from the netlist. They
  feed only notes and the lock records of the locks mode, which read -1 on
  the netlist. The CI case checks neither.

The coefficient preload writes the eight 2048 x 9 `DP16KD` of each bank
memory, bit by bit as their pins connect, and the sync request is forced on
the `Q` of its flop.

## Cell models

`DP16KD` has only a black box in yosys, so the project's model in
`sim/gate/DP16KD.v` is used, and `tb_dp16kd.sv` checks it before every build.
Its first version wrote whole 18-bit words on both ports, so two writes to
one word at the same edge lost one of them. The check failed on it (214 of
7,998 reads wrong at 4 bits, 67 at 9 bits, 482 at 1 bit), and the model now
writes only its own bits. Every `TRELLIS_FF` of the yosys model starts at its
`REGSET` value, which is the state the device's configuration reset leaves
whatever the `GSR` setting (yosys issue 778, "ECP5: reg has an unprocessed
'init' attribute").

## Not checked

- Timing, since the run is zero-delay.
- A read and a write of one block RAM entry on the two ports at the same
  edge return the old data in the model, as the RTL memories do. Whether the
  device does the same was not looked up, and the run does not flag such
  collisions.
- The `DP16KD` model's output registers, unequal port widths and output
  resets, which this netlist does not use. The model stops on them.
- The full case (`top_full.json`), the calibration and control benches, and
  Icarus.
- The beat count of the left schedule inside the netlist, see above.

## Release runs

`make gate` ran as a step of each release run, each time in an empty build
folder, with the RTL run and the planted run side by side.

| Commit | Netlist run | Latency difference to the RTL run | Planted netlist | C++ build of the netlist | Simulation |
|---|---|---|---|---|---|
| 4add6d2 | 422 passed, 0 failed, 428 steps | 17 ps at most, same sample zero in every window | fails the data check (747 of 960 words) | 2,522 s | 1,004 s |
| 8d49359 | 422 passed, 0 failed, 428 steps | 0 ps, same sample zero in every window | fails the data check | 2,595 s | 959 s |
| 8577a1e (release 1.0) | 422 passed, 0 failed, 428 steps | 0 ps, same sample zero in every window | fails the data check (747 of 960 words) | 2,231 s | 971 s |

The C++ build of the netlist is the long step, as before, on a machine
shared with the other steps of the release. `runs/release-1.0` has the
rest of each run.
