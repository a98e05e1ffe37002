# Mismatch corrector

Production image of the mismatch corrector for a two-input, 16-bit
time-interleaved digitizer on the LFE5U-85F, speed grade 8, CABGA381. Each
input is sampled by two converters at 100 MS/s on opposite phases. The image
cuts each input's 200 MS/s stream into overlap-save blocks, corrects every
spectral bin together with its interleaving image bin, and sends the result
to the acquisition board over sixteen 480 Mb/s LVDS lanes. A calibration
path measures the residual mismatch from averaged cross-spectra and loads
new kernels at a block boundary. The specification is in `doc/`, starting
at `doc/index.rst`.

## Test command

```
make test
```

`make test` runs what CI runs (`.ci/run` installs the Python packages of
`requirements.txt` and calls it). Side by side: Verilator lint of the whole
RTL, the model tests and the flow tests (pytest), the unit testbenches
against the model vectors and the device models (Verilator), the three
top-level testbenches on short runs (main path, calibration and control
plane, Verilator), and synthesis of the whole image with `synth_ecp5` and
nextpnr `--pack-only` for the device. Then the planted faults flagged for
CI. It needs yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and
Python 3 with NumPy and pytest. On a clean clone of [b086149] `.ci/run`
passed in 1568 s on a machine of 15 cores that was running four place and
route seeds and several simulations beside it, and in 800 s on [f39de3f]
with nothing else running. The calibration and control testbenches, 13
to 18 minutes each on a loaded machine, are the longest steps.

| Target | What it does |
|---|---|
| `make test` | the CI set above |
| `make model` | the model's noise run and full quality run, records in `runs/` |
| `make model-long` | the default calibration at full length on four seeds, about four hours each, resumable |
| `make units` | every chain unit alone with nextpnr `--out-of-context` at 160 MHz |
| `make pnr` | whole image, place and route on four seeds, bitstreams, report, placement picture |
| `make flash-image` | combined flash image (update at 0, shipping image as golden), checked against the layout |
| `make unit-full`, `make top-full` | unit benches on both simulators, the three top-level testbenches with every case |
| `make top-locks` | 24 power-ups and relocks over every lock phase, latency and sample zero at each (`runs/locks`) |
| `make rates` | 2000 blocks per input at full rate, every sample and word counted (`runs/rates`) |
| `make coverage` | line coverage of `rtl/` from the full top-level runs, judged against 90% (`runs/coverage`) |
| `make gate` | the main-path CI case at the pins of the synthesized netlist, compared with the RTL run, and a netlist with one LUT inverted that must fail (`runs/gate-level`) |
| `make four-state` | power-up to first data in Icarus, no X or Z at a port or in a register read after reset (`runs/four-state`) |
| `make release` | every full-size run from a clean checkout side by side, one log each, and a summary |
| `make results` | every result above from committed files |

`build/` holds every build product. It may be a link to a folder elsewhere,
and CI starts with it empty. Each flow stage skips itself only when a hash of
its inputs is unchanged.

## Status

The figures below come from the runs named in each line, made on the tree
of the commit given in brackets.

Met:

- Bit-exact model of both chains and of the calibration path, float
  reference, vector writer and converter model (`model/`), 87 model tests
  passing.
- Noise: the processing raises the noise floor by 0.10 to 0.12 dB against
  the 0.3 dB limit (`runs/model-noise`, [33ee866]). Full-scale DC and
  clipped square waves never wrap (design review S5).
- Quality with the default calibration, one broadband injection: one pass
  of 2^25 blocks (644 s of accumulation) leaves a worst image over 40
  full-scale tones up to 89.99 MHz of -91.7, -83.9 and -85.6 dBc on three
  white seeds and -84.1 dBc with `w[n] + 0.5 w[n-1]`, against -80 dBc
  (`runs/model-default-calibration`, model of [101e503]).
- Quality with the two-spectrum option (an assumed front-end capability):
  -97.6 dBc after 1.6 s (`runs/model-quality`, [33ee866]).
- RTL of the whole image at full size: capture and word alignment of all
  four converters, framing, radix-2^4 transforms, pair correction with two
  banks, inverse transform, output reorder, links with training blocks,
  three PLLs, per-domain resets, both cross-spectrum accumulators, the
  solver with its basis ROM, the kernel builder, the sequencer, the
  register file with every register of the map fed, the converter setup
  SPI master with the test pattern flags, the snapshots and the flash port.
- `make test` on a clean clone of [b086149]: the unit testbenches pass
  every run but the capture bench's three listed misses (known issue 2)
  and match the model bit for bit (transforms, pair unit, chain,
  accumulator, solver, builder), their device models (setup master,
  snapshots, flash port, the new MULT18X18D model) or their own stand-ins
  (link, pattern flags, sequencer with the start limit, 258 checks). The
  main-path testbench passes 424 checks, and the calibration and control
  testbenches pass with no listed miss (control 213 on [83a7a5f] with the
  read-back cases).
- Full runs: the main-path testbench passes 976 checks with no listed
  miss [d58aee4], the calibration testbench 156 checks [85218fc] and the
  control testbench 220 checks (coverage build, [e8286e5] with the new
  cases), none with a listed miss.
- At the pins the calibration testbench matches the model bit for bit on
  the taps, the accumulator sums, theta, the flags and the built banks, and
  every output word before and after each swap. Three closed-loop
  two-spectrum passes of 32 blocks bring the images from -48.1 dBc to
  -74.7 and -78.3 dBc, as the model predicts for that length within the
  bench's 6 dB tolerance.
- Latency from converter pin to link pin is 42.824 to 42.835 us in the
  main-path full run, the same sample on both inputs after every sync and
  every converter reset, against the 80 us limit. Over 24 power-ups and
  relocks covering all ten left PLL phase and divider pairs, both word
  clock halves and all six beat cycles, input 0's latency stays within
  42.8303 to 42.8315 us, a spread of 1.23 ns, and both inputs carry the
  same sample at every lock (`runs/locks`, [d58aee4]; 1,257 checks passed
  again on [a8815f1]). Design review L1 records the fault that run found.
- Rates at full length (`runs/rates`, [8cb1e84]): over 1996 blocks per
  input (19.16 ms) every count equals the specified rate times the window,
  200 MS/s per input, 1920 new samples per block at 104.17 k blocks/s,
  480 Mb/s on all sixteen lanes with clock and frame, and every second
  block into each accumulator during a calibration (53.44 M values/s). No
  sample is lost or repeated, and every link word matches the model.
- Line coverage of `rtl/` from the full top-level runs: 8114 of 8236 lines,
  98.52%, against 90% (`runs/coverage`, [e8286e5] with the new cases).
- Four-state run in Icarus: no output port and no register read carries X
  or Z after its domain's reset, 93 checks [220a855] (`runs/four-state`).
- Gate-level smoke test: the main-path CI case at the pins of the netlist
  from the flow's own `synth_ecp5` run passes the same 422 checks as the
  RTL run, with every block bit for bit and the same sample zero and
  latency in all 32 windows to within 17 ps, and a netlist with one LUT
  inverted fails its data check (`runs/gate-level`, [2c687a0] with the
  changes that add the run, then not committed).
- Structural clock crossing check of the synthesized netlist: every one of
  950 crossing destinations is a synchronizer stage or a listed row with
  its guard (`runs/crossing-check`, in CI and in `flow/full.sh`).
- Every port has its pin, bank voltage and I/O standard, checked against
  the RTL, the constraint file and `doc/pins.rst` by `flow/io_check.py`
  (CI). The device's own I/O figures come from the High-Speed I/O
  technical note (Interface timing budgets, known issue 9).
- The chain alone at 160 MHz, with the multipliers' own registers: 165.5,
  171.5, 166.7 and 165.6 MHz on seeds 1 to 4 (`runs/unit-chain`), where it
  reached 155.8, 144.0, 160.2 and 159.4 MHz.
- Place and route of the whole image on four seeds (`runs/pnr-dsp-registers`,
  [a8815f1]): all four seeds meet every clock with no hold violation, the
  processing clocks at 121.7 to 163.1 MHz against 120 MHz (the committed
  seed's left clock 121.7 MHz, on the link's routes along its pin column),
  the accumulator clock at 93.4 to 110.9 MHz against 80 MHz and the control
  clock at 79.7 to 84.2 MHz against 50 MHz. Every crossing is within its
  bound on the committed seed 2, and all four bitstreams pack. Synthesis:
  48,823 LUT4, 164 DP16KD, 112 MULT18X18D, against estimates of 44,600,
  142 and 114.
- The combined flash image is built by a project script and checked by an
  independent parser, and five damaged copies fail the check
  (`flow/flash_image.sh`, on the seed 2 bitstream of [d7958fd]).
- Planted faults: CI catches its six rows. No row of the table survives:
  M001, M017, M023, M033, M035 and M037 are caught on [2c687a0], M029 and
  M037 again on [d58aee4], M032 by the crossing check, and M003, M004, M018
  and M036 are equivalent (known issue 12).

Open: see the known issues below.

## Known issues

Each entry says what is missing or failing and why. A failing check stays
in its test and is listed in `sim/unit/known_misses.txt`,
`sim/top/known_misses.txt`, `sim/top/known_misses_calibration.txt` or
`sim/top/known_misses_control.txt`, where it still runs and prints its
failure.

1. **Capture fault found by its unit testbench** (listed misses of
   `tb_capture`, [220a855]). With lanes 2.4 to 2.9 unit intervals behind
   lane 0 a training can end with no error while one lane is a bit out of
   place, and the stream is then wrong with no flag. The specification
   gives no lane skew range, and the test ramp changes its top bits too
   rarely to show the error. It is not fixed.
2. **Phase-180 converter stop.** A stopped phase-180 converter takes its
   side out of alignment (design review U1, U3), but alignment lost rises
   about 0.2 us after the stop, so a few words with `b = 0` reach the
   chain first (four in the capture bench). A converter that sends exactly
   0x0000 or 0xFFFF while its data clock reads one level is taken as
   stopped. A sync alone realigns the side after a stop without a
   retrain, which Interface advises against. The phase-180 clock activity
   flag reaches no register, because `clock_active` of the capture is left
   open in `mmc_top`. The bench stands in for an edge that always resolves
   to one level by a distorted duty cycle, because the IDDRX2F model draws
   random bits near an edge, and it streams only data that moves every
   lane. A stuck lane 0 or 4 fails the training without a `LANE_EDGE` bit,
   as Interface states.
3. **Calibration time.** The default calibration with one broadband
   injection takes 10.7 minutes per pass, because the bandwidth and skew
   responses are almost collinear with a white input and only long
   averaging separates them (Calibration). A coloured injection has less
   margin at this length (4.1 dB in the one coloured run) and needs 2^26
   blocks for three standard deviations. The two-spectrum option reaches
   -97.6 dBc in 1.6 s but rests on a front-end capability that the board
   owners have not confirmed (design review C1a), and the pins have no code
   for an unshaped spectrum, so such a front end must be set by the board
   for the default mode.
4. **A converter reset or retrain during a calibration.** Neither is
   refused while a calibrate command runs, and the accumulators then count
   the blocks of zero or untrained words into the pass with no flag
   (Interface, section Where requests meet). A processing reset abandons
   the accumulation and starts it again, but these two do not.
5. **Converter reset and the test ramp.** Lane training needs the test
   ramp, so a retrain after a converter reset relies on the converter
   keeping its test pattern setting through its reset pin, or on the
   retrain command, which selects the ramp over the setup port. The image
   is not reconfigured and no sync is needed, and the latency is restored,
   but the converter's setup port is used.
6. **Test pattern flags.** After a board reset every setting is unknown,
   and counted as a pattern, until the sequencer has read register 0x000D
   back from all four converters (16.6 us, during which commands other
   than stop are refused). A converter whose MISO line is held low would
   read back as normal output, so the read-back relies on the pull-up of
   the constraint file. The hold of alignment lost after the ramp is
   switched off is a fixed 48 us, not a tag on each word, a ramp write
   while streaming flags frames at once, including frames that still carry
   good data, and a setup frame to a converter held in reset still changes
   its flag.
7. **Margin of equal latency.** The right capture rounds the left's sample
   zero with 0.25 ns to spare in the worst case, assuming the pin times of
   the two inputs differ by at most 1 ns (assumed board figure). The left
   divider half still moves the latency by 0.83 ns, which the pin-time
   measurement cannot see. The new start-beat rule (design review L1) has
   not been reviewed by an engineer with no part in it, and its elastic
   buffer margin (3.9 words) is derived and probed, not checked by a
   testbench.
8. **Flash boot order.** The boot order in `doc/flash.rst` rests on the
   parts of the dual-boot documentation that were readable here and on the
   Trellis assembler, and three points are not confirmed for the ECP5
   (design review R8, open for that reason). `ecpmulti --golden` cannot be
   used because it always reads its `--address` option and then expects a
   third image, so the image is built by `scripts/flash_image.py`. No
   image has been loaded into a device.
9. **Device I/O figures.** The receive window, transmit skew and edge
   clock limit come from the High-Speed I/O technical note's examples at
   its maximum speed, whose speed grade the readable text does not state,
   and the data sheet's speed grade 8 tables could not be read. The DELAYF
   step (25 ps) stays assumed, as do every board, converter and receiver
   figure (Interface timing budgets).
10. **Solver speed and sizes.** An add takes about 113 control cycles per
    qualified step against the 70 of the plan, 2.1 ms per pass of both
    inputs, which is small against the 644 s of accumulation. Each
    accumulator takes 19 DP16KD against the estimate of 12, and the image
    takes 48,823 LUT4 against the 44,600 estimated. The solver alone
    closes at 80.5 to 84.1 MHz against 67 MHz (`runs/unit-calibration`),
    and the basis ROM alone does not converge with the static placer, so it
    is timed only in the whole image. The accumulator input takes one block
    more than `CAL_BLOCKS`, which its summing side drops.
11. **Calibration in CI.** The CI-sized runs check the machinery and the
    bit-exact match. The 80 dBc figure comes from `make model-long`, four
    hours per seed outside CI. The calibration testbench's CI run takes 12
    to 13 minutes of simulation, the longest part of `make test`.
12. **Planted faults.** No row survives. M003, M004, M018 and M036 are
    equivalent: M004 and M036 are proved with sby by `tests/formal/run.sh`
    on the current RTL, M018 was proved on an instrumented copy of the
    solver that is not kept, and M003 rests on a simulation probe of the
    chain's one control trajectory, not a proof. M023 is caught only since
    the sequencer bench was added to its check. No row was drawn in the
    floorplan, which only a place and route would judge, and M032, the
    crossing check's row, is not in CI because it needs two syntheses.
13. **Primitive models.** The ODDRX2F model uses delayed assignments that
    are safe only while the delay is shorter than the time between its
    input edges. The MULT18X18D model follows an older data sheet and
    nextpnr's rules for the sign controls, the reset against the enable,
    the product sign flag and the held operand outputs, none of which the
    image uses. The DELAYF direction, the ODDRX2F latency and the IDDRX2F
    on C/D pairs follow the project's own models and the tools' acceptance.
14. **Simulators.** `tb_top`, `tb_rates`, `tb_calibration`, `tb_control`
    and `tb_sequencer` do not build under Icarus 13 (whole-array copies, a
    `force` on a module output, queues of unpacked arrays, unpacked-array
    task ports, a `foreach` over an associative array element), so the
    four-state run has a bench of its own. nextpnr reports the number of
    hold violations, not the hold slack of each clock.
15. **Clock crossings.** The crossing check proves each crossing is a
    synchronizer or a listed destination, but each listed guard is a
    statement of the design, not a proof, and rows that accept any reader
    of a static source would also accept a new unsynchronized reader.
    Twelve synchronizer first stages are fed through logic of one domain.
16. **Capture size.** One side uses 1,297 logic cells against the
    estimate's 1,100, mostly the per-lane slip multiplexers and the
    lane-serial trainer (`runs/unit-capture`).
