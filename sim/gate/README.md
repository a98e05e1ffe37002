# Gate-level run

The gate-level run puts the main-path testbench `sim/top/tb_top.sv` on the
netlist that `flow/synth.sh` writes beside its JSON, from the same
`synth_ecp5 -nowidelut` run that the flow places and routes. The testbench
drives the pins exactly as in the RTL run and checks the same things against
the bit-exact model. The CI case `tests/cases/top_ci.json` is used.

You run it from the repository root, after the RTL run of the same case:

```
sim/top/run.sh ci
GATE_RTL_LOG=build/top-tb/main/logs/run_ci_verilator.log sim/gate/run.sh
sim/gate/run.sh plant
```

`make gate` runs all three, the RTL run and the planted run side by side
and the netlist run after the RTL run, all in `build/gate`. The script
synthesizes the image into `GATE_SYNTH` (`build/flow/ci` by default, the
folder of the CI synthesis, so an unchanged tree reuses its netlist; `make
gate` uses `build/gate/synth` so that it never races the CI synthesis). The
two modes take a lock on that folder while they synthesize, and every file
they write carries the mode in its name (`logs/run_run.log`,
`logs/run_plant.log`, `verilator_run`, `verilator_plant` and so on), so
they can run side by side. It then checks the block RAM model, builds the
testbench on the netlist with Verilator and runs it. It ends with
`N passed, N failed`. With `GATE_RTL_LOG` it also compares every latency and
sample zero, and every check, with the RTL run. The two elastic buffer
margin checks read capture registers that the netlist does not keep, so the
bench leaves them out on the netlist and the compare sets them aside on the
RTL side. The build is skipped while a
hash of the netlist, the models, the testbench and the script is unchanged.

| Variable | Default | Use |
|---|---|---|
| `GATE_BUILD` | `build/gate` | build, vectors and logs |
| `GATE_SYNTH` | `build/flow/ci` | synthesis folder |
| `GATE_RTL_LOG` | | log of the RTL run to compare with |
| `GATE_MODELS` | | folder of stand-in models for primitives that `sim/ecp5` lacks |
| `GATE_JOBS` | 2 | Verilator and compiler jobs |
| `GATE_TIMEOUT` | 172800 | wall-clock limit of the run, in seconds |
| `PLANT_TIME_LIMIT_US` | 1300 | simulated time of the planted run |

## Cell models

The fabric cells (`LUT4`, `CCU2C`, `TRELLIS_FF`, `TRELLIS_DPR16X4`) use the
yosys models in `common_sim.vh` and `ccu2c_sim.vh` of
`$(yosys-config --datdir)/ecp5`, read where they lie, and the one tristate
buffer of `host_miso` uses `$_TBUF_` from yosys's `simcells.v`. yosys has
only a black box for `DP16KD`, so `DP16KD.v` here models the modes that
synthesis uses: equal port widths of 1 to 18 bits in true dual port, the
36-bit pseudo dual port, the three write modes, byte enables and `INITVAL`
in the layout that yosys writes. It stops at time zero on output registers,
unequal port widths and `INITVAL` with entries narrower than 9 bits, and
stops if an output reset is ever asserted. `tb_dp16kd.sv` checks it against
a plain array of entries in five widths before every netlist build. The
clock and I/O primitives and `MULT18X18D` use the models of `sim/ecp5`.

Every `TRELLIS_FF` starts at its `REGSET` value, as the device does after
configuration whatever its `GSR` setting. The run is zero-delay, so it checks
function and cycle latency, not timing.

## Internal signals

The netlist is flattened, so the hierarchical paths of `tb_top.sv` do not
exist in it. With `GATE_LEVEL` defined the testbench takes its paths from
`gate_paths.svh`, which `gate_paths.py` writes from the JSON netlist, and
every path of the RTL run has its counterpart, so no check is dropped.

| RTL path | On the netlist |
|---|---|
| `sides[s].chain_run`, `chain_count`, `chain_valid`, `chain_word`, `receiver.word_clk`, `chain.coefficients.block_start` | the nets of the same flattened names, read through wires of a `gate_sides` block |
| `beat_count[0]`, `sched_count[0]` | the ports of `left_schedule` that carry them |
| `sync_request` (forced) | the `Q` of the one `TRELLIS_FF` that drives the net |
| `sides[s].chain.coefficients.memory` (preload) | the eight 2048 x 9 `DP16KD` of each bank memory, mapped bit by bit from their pins |
| clocks and resets of `mmc_top` | the top-level nets of the same names |

A name that synthesis drops or renames fails `gate_paths.py` or the build.

## Planted netlist

`sim/gate/run.sh plant` inverts the `INIT` of the first `LUT4` by name under
`sides[0].chain.pair.corr_out_re`, in the real part of the pair unit's
output, in a copy of the netlist (`plant.py`), builds it and
runs the testbench for 1300 us of simulated time, which covers the first
sync. It passes only when a data check of the testbench fails. The netlist
trains with the image's 32,768-word ramp check, so its first sync comes at
about 1.03 ms, against 0.70 ms in the RTL runs of `sim/top`, whose benches
shorten the check.
