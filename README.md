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
RTL, the model tests and the flow tests (pytest), the comparison of the
pins, clocks and shipping units' regions with release 1.2, the unit testbenches
against the model vectors and the device models (Verilator), the three
top-level testbenches on short runs (main path, calibration and control
plane, Verilator), the yosys equivalence proofs of the units rewritten
since release 1.0, and synthesis of the whole image with `synth_ecp5` and
nextpnr `--pack-only` for the device. Then the planted faults flagged for
CI. It needs yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and
Python 3 with NumPy and pytest. On a clean clone of [526a22f], with an
empty `HOME`, `.ci/run` passed in 764 s on a machine of 15 cores with
nothing else running (825 s on [c44626c] while the release run's last
steps took about three cores). On a clean clone of [eff9384], the upgrade
with the theta store on slot pointers, it passed in 1065 s while a
gate-level build shared the machine, on [b073e47] in 979 s, and on
[e5d8739], with the five mends, in 1043 s, and on [297eea1], the
release 2.0 run's commit, in 1217 s while the release run's last step
shared the machine, and on [f4bbf88] in 2360 s while `make release-runs`
ran every release step on another clone of it. The calibration testbench's
CI cases run in two simulations side by side, and its pass chain is the
longest step (known issue 12).

| Target | What it does |
|---|---|
| `make test` | the CI set above |
| `make model` | the model's noise run and full quality run, records in `runs/` |
| `make model-long` | the default calibration at full length on four seeds, about four hours each, resumable |
| `make units` | every chain unit alone with nextpnr `--out-of-context` at 160 MHz |
| `make pnr` | whole image, place and route on four seeds, bitstreams, report, placement picture |
| `make shipping` | the shipping bitstream rebuilt from an export of [404d457] on its committed seed, required to equal the release run's bitstream |
| `make flash-image` | combined flash image, the working tree's bitstream at 0 and the rebuilt shipping image as golden, checked against the layout |
| `make shipping-compare` | pins, I/O standards, bank voltages, clocks and the regions of capture, chains and links against [404d457] (CI) |
| `make unit-sizes` | every unit's LUT4, FF, DP16KD and MULT18X18D against [404d457], and the image's growth against a tenth of it |
| `make unit-full`, `make top-full` | unit benches on both simulators and the capture bench's long forms, the three top-level testbenches with every case |
| `make top-locks` | 24 power-ups and relocks over every lock phase, latency and sample zero at each (`runs/locks`) |
| `make rates` | 2000 blocks per input at full rate, every sample and word counted (`runs/rates`) |
| `make coverage` | line coverage of `rtl/` from the full top-level runs, judged against 90% (`runs/coverage`) |
| `make gate` | the main-path CI case at the pins of the synthesized netlist, compared with the RTL run, and a netlist with one LUT inverted that must fail (`runs/gate-level`) |
| `make four-state` | power-up to first data in Icarus, no X or Z at a port or in a register read after reset (`runs/four-state`) |
| `make formal-equiv` | yosys proofs that the units rewritten since release 1.0 equal their earlier form, each with a planted copy that must fail |
| `make release` | every full-size run from a clean checkout side by side, one log each, and a summary |
| `make release-runs` | the same steps and summary in the working tree, without the clean-checkout check or emptying `build/release`; the summary marks uncommitted changes beside the commit |
| `make release-STEP` | one step of the release alone, into `build/release/STEP.log`, exiting with the step's code |
| `make results` | every result above from committed files |

`build/` holds every build product. It may be a link to a folder elsewhere,
and CI starts with it empty. Each flow stage skips itself only when a hash of
its inputs is unchanged.

## Status

**Release 1.2 is commit [404d457], the shipping image.** `make release`
ran on a clean clone of it (`runs/release-1.2`). Eight steps passed. The
gate step failed only in its compare of check names, because the
main-path bench leaves its two elastic buffer checks out on the netlist;
[25a11ef] fixes the compare script, and the compare then passed on the
release run's own logs. Against release 1.1 ([2798ccc],
`runs/release-1.1`) a lane training now ends either with every lane in
place or with `TRAIN_ERROR`, for any lane skew, and Interface states the
3.075 ns skew that it always corrects (design review U4). Every
synchronizer first stage takes one flop, pin or PLL lock through wiring,
and the crossing check fails logic in front of one. The accumulator
registers its decoded commit pointer and its block count zero test, each
link gearing cell has its own reset copy, and the accumulator clock rises
from 95.7 to 129.6 MHz at worst. The elastic buffer margin is checked in
the lock and rates runs, and a stopped phase-180 converter is judged from
the link pins. Later commits add the background tracking specification
and model of the field upgrade, the `-O2` build of the control bench and
the gate compare fix, none of which changes the image. The figures below
come from the runs named in each line, made on the tree of the commit
given in brackets.


**The field upgrade (background tracking) is complete in main, and its
mended tree ran through `make release` on 297eea1 (`runs/release-2.0`).**
Its RTL has the full-scale detector and clip flag delay in each chain, the
accumulators' clean-block rule, skipped count and cancel, the microcoded
tracking solver `cal_track` (bit-exact with `model/tracking.py`), the theta
store with references and the kept theta, the tracking command
(`SEQUENCE` 5) and the registers 0x50 to 0x5E with map version 3
(Interface, sections Tracking, Tracking command and Events during
tracking). On 297eea1 all four seeds meet every clock with no hold
violation, every crossing is within its bound, the phase check skew is
0.09 to 0.17 ns against 0.5 ns, and the image grows by 4,735 LUT4 against
the bar of 4,898. The CI set, coverage (96.05%), the gate-level run, the
24 locks, the rates run and the four-state run passed. The unit-full step
failed one stimulus check of the capture bench's long boards run on Icarus
(known issue 22). `make release-runs` on a clean clone of [f4bbf88], the
same RTL and flow, passed all eleven steps with that run as a listed miss
and gave the same place and route, size, coverage, gate and lock figures
(`runs/release-2.0`). The tracking quality bar stays open (known issue 19),
so the upgrade is not released. The image built from main is not the
shipping image, and the release 1.2 figures below belong to 404d457 only.

Five faults of the earlier upgrade tree are mended, each with a test that
failed before it: a converter reset or word clock restart during a lane
training, or during the restart wait with a `TRAIN` held, now restarts the
training, and `STATUS.TRAIN_BUSY` stays set until `TRAINED` or
`TRAIN_ERROR` (control bench); a calibrate pass commits `theta` and the
reference of an input with its bank request, so a stop, a control reset
or a failed build or swap leaves them on the bank in use (calibration
bench, cases `stop_build` and `stop_swap`, pass 4); the accumulator's
control flags and every soft reset are cleared on edges of their own
clock, and the crossing check fails a reset of other sources that clears
flops read by reset flops of their clock (`runs/crossing-check`); the
right phase check's skew is read from every routed seed, and the floorplan
fixes its flops in three neighbouring tiles; and the ODDRX2F model holds
the link lanes low through a board reset.

| Upgrade bar | Figure | Run |
|---|---|---|
| growth at most a tenth of release 1.2: 4,898 LUT4, 16 DP16KD, 11 MULT18X18D | 4,735 LUT4, 6 DP16KD, 4 MULT18X18D | unit-sizes step of the release run [297eea1] |
| pins, I/O standards, bank voltages, clocks identical to release 1.2 | identical | shipping-compare step of the release run [297eea1], CI |
| regions of capture, chains and link identical to release 1.2 | identical | shipping-compare step of the release run [297eea1], CI |
| every clock met on all four seeds, no hold violation, crossing check clean | met: all four seeds meet every clock with no hold violation, every routed crossing within its bound, 1,840 structural crossing checks pass | flash-image and test steps of the release run [297eea1], `runs/release-2.0` |
| images after every tracking update at least 80 dBc below a full-scale tone over the lower 90% of the band | open: from a two-spectrum calibration of 2^16 or more blocks per spectrum 68 of 72 drift and hold runs meet it, a skew drift under a lone tone below about 8 MHz reaches -70.7 dBc; from the default one-injection calibration four signals miss it through the weak direction | `runs/model-tracking` (model) |
| noise floor raised by at most 0.3 dB | 0.10 to 0.12 dB; tracking changes only the kernels | `runs/model-noise` [33ee866] |
| latency constant, equal for both inputs, the same sample after each sync, at most 80 us | 42.8386 to 42.8398 us over 24 locks, the same sample on both inputs at every lock | top-locks step of the release run [297eea1] |
| line coverage of `rtl/` at least 90% | 11,717 of 12,199 lines, 96.05% | coverage step of the release run [297eea1] |

Met:

- Bit-exact model of both chains and of the calibration path, float
  reference, vector writer and converter model (`model/`), 87 model tests
  passing [404d457], and the tracking model's 37 tests beside them since
  [2b046cb].
- Noise: the processing raises the noise floor by 0.10 to 0.12 dB against
  the 0.3 dB limit (`runs/model-noise`, [33ee866]). Full-scale DC and
  clipped square waves never wrap (design review S5).
- Quality with the default calibration, one broadband injection: one pass
  of 2^25 blocks (644 s of accumulation) leaves a worst image over 40
  full-scale tones up to 89.99 MHz of -91.7, -83.9 and -85.6 dBc on three
  white seeds and -84.1 dBc with `w[n] + 0.5 w[n-1]`, against -80 dBc
  (`runs/model-default-calibration`, model of [101e503], which the release
  run found unchanged by hash).
- Quality with the two-spectrum option (an assumed front-end capability):
  -97.6 dBc after 1.6 s (`runs/model-quality`, [33ee866]).
- RTL of the whole image at full size: capture and word alignment of all
  four converters, framing, radix-2^4 transforms, pair correction with two
  banks, inverse transform, output reorder, links with training blocks,
  three PLLs, per-domain resets, both cross-spectrum accumulators, the
  solver with its basis ROM, the kernel builder, the sequencer, the
  register file with every register of the map fed, the converter setup
  SPI master with the test pattern flags, the snapshots and the flash port.
- CI set in the release run [404d457]: lint, 48 flow tests, 87 model
  tests, the crossing check, the unit testbenches (74 runs passing, no
  listed miss) matching the model bit for bit or their device models, the
  main-path (475 checks, the earlier-blocks header check of the phase-180
  stop listed), control (220) and calibration (265) testbenches, synthesis
  and pack, the equivalence proofs of the two rewritten units (4 checks)
  and the six planted faults. `.ci/run` on a clean clone of [526a22f]
  with an empty `HOME` passed in 764 s.
- Unit benches on both simulators and the capture bench's long forms in
  `make unit-full` [404d457]: 147 runs of every unit bench on Verilator and
  Icarus and the capture bench's 26 long-form runs, all passing with no
  listed miss.
- Full runs [404d457]: the main-path testbench passes 1243 checks with 9
  listed misses (the earlier blocks' headers at each phase-180 stop
  position, known issue 2), the calibration testbench 216 and the control
  testbench 270, with no other listed miss (coverage builds).
- At the pins the calibration testbench matches the model bit for bit on
  the taps, the accumulator sums, theta, the flags and the built banks, and
  every output word before and after each swap. Three closed-loop
  two-spectrum passes of 32 blocks bring the images from -48.1 dBc to
  -74.7 and -78.3 dBc, as the model predicts for that length within the
  bench's 6 dB tolerance.
- Latency from converter pin to link pin is 42.832 to 42.842 us over the
  94 windows of the main-path full run, the same sample on both inputs
  after every sync and every converter reset, against the 80 us limit
  [404d457]. Over 24 power-ups and relocks covering all ten left PLL phase
  and divider pairs, both word clock halves and all six beat cycles, input
  0's latency stays within 42.8386 to 42.8398 us, a spread of 1.23 ns, and
  both inputs carry the same sample at every lock (1,265 checks, the same
  figures as [de371a2]).
- Elastic buffer margin [404d457]: every used read of both capture
  buffers lies 6.50 to 8.15 words after its write over the 24 locks and
  6.59 to 7.65 words over the rates run, against the 4.3 to 10.3 words of
  Latency for the chosen beat (`runs/locks`, `runs/rates`).
- Rates at full length [404d457]: over 1996 blocks per input (19.16 ms)
  every count equals the specified rate times the window, 200 MS/s per
  input, 1920 new samples per block at 104.17 k blocks/s, 480 Mb/s on all
  sixteen lanes with clock and frame, and every second block into each
  accumulator during a calibration (53.44 M values/s). No sample is lost
  or repeated, and every link word matches the model (`runs/rates` for the
  method).
- Line coverage of `rtl/` from the full top-level runs: 8224 of 8356
  lines, 98.42%, against 90% [404d457], and 7935 of 8126 lines (97.6%)
  from the unit benches beside it (`runs/release-1.2`; `runs/coverage`
  for the method, whose per-file causes are those of [e8286e5]).
- Four-state run in Icarus: no output port and no register read carries X
  or Z after its domain's reset, 93 checks [404d457] (`runs/four-state`).
- Gate-level smoke test [404d457]: the main-path CI case at the pins of
  the netlist from the flow's own `synth_ecp5` run passes its 472 checks,
  the same as the RTL run, with every block bit for bit and the same
  sample zero in every window, within 394 ps of the RTL run's latency, and
  a netlist with one LUT inverted fails its data check
  (`runs/release-1.2`, compare of [25a11ef] on the release run's logs).
- Structural clock crossing check of the synthesized netlist: every one of
  959 crossing destinations is a synchronizer stage or a listed row with
  its guard, and no first stage takes logic [404d457]
  (`runs/crossing-check`, in CI and in `flow/full.sh`).
- Lane training ends either with every lane in place or with
  `TRAIN_ERROR` at every lane skew the capture bench tried, to 8 unit
  intervals, and succeeds within the 3.075 ns of Interface; a lane moved
  by a bit or a word after training fails the bench's every-bit check
  (design review U4, `runs/capture-wide-skew`).
- Every port has its pin, bank voltage and I/O standard, checked against
  the RTL, the constraint file and `doc/pins.rst` by `flow/io_check.py`
  (CI). The device's own I/O figures come from the High-Speed I/O
  technical note (Interface timing budgets, known issue 10).
- The chain alone at 160 MHz, with the multipliers' own registers: 165.5,
  171.5, 166.7 and 165.6 MHz on seeds 1 to 4 (`runs/unit-chain`).
- Place and route of the whole image on four seeds [404d457]: all four
  seeds meet every clock with no hold violation. The processing clocks
  reach 132.3 to 149.8 MHz on the left and 153.0 to 166.1 MHz on the
  right against 120 MHz, the accumulator clock 129.6 to 141.7 MHz against
  80 MHz, the control clock 72.0 to 83.8 MHz against 50 MHz and the
  converter word clocks 120.0 to 136.0 MHz against 100 MHz. Every
  crossing is within its bound on the committed seed 2, and all four
  bitstreams pack. Synthesis: 48,984 LUT4, 48,780 TRELLIS_FF, 164 DP16KD,
  112 MULT18X18D, against estimates of 44,600 LUT4, 142 DP16KD and 114
  multipliers (`runs/release-1.2`).
- The combined flash image is built by a project script and checked by an
  independent parser, and five damaged copies fail the check [404d457].
  It now takes the working tree's committed seed at address 0 and, as the
  golden image, release 1.2 rebuilt from an export of [404d457] with that
  commit's own flow, which gives the release run's seed 2 bitstream bit for
  bit in 19 minutes (`runs/shipping-rebuild`).
- Against release 1.2 the working tree keeps every pin, I/O buffer setting,
  bank voltage, clock constraint, clock primitive and the regions of the
  capture, chains, output reorders and links (`make shipping-compare`, in
  CI and the release 2.0 run). The unit size table against release 1.2
  is in `runs/release-2.0` and `runs/unit-sizes-theta-store`.
- Tracking in the release 2.0 run [d2ca0be]: the CI set passed, with
  the tracking solver bench (35 cases bit-exact with the model), the
  tracking command bench (360 of 362 checks, 2 listed misses, known issue
  19) and the calibration bench's tracking case at the pins (sums, theta,
  flags, banks, clipped bursts at several offsets, a sync, a converter
  reset, a stop while accumulating, 38 checks and 50 checker checks); the
  planted faults M060 to M064 on the cancel, the restart and the swap wait
  are all caught. The full form `track_full` passed 87 of 89 checks and its
  checker 155 of 161 (known issue 19). The combined flash image was not
  built for the upgrade, because its committed seed did not route.
- Capture faults found by its unit testbench and fixed: a stopped
  phase-180 converter takes its side out of alignment, `LANE_EDGE` names a
  stuck lane after a failed training, a running phase-180 converter whose
  data clock reads one level stays aligned (design review U1 to U3,
  `runs/capture-stop-and-edge`), and a lane one bit out of place ends the
  training with an error (U4).
- Planted faults: CI catches its six rows. No row of the table survives:
  M001, M017, M023, M033, M035 and M037 are caught on [2c687a0], M029 and
  M037 again on [d58aee4], M032 by the crossing check, and M003, M004, M018
  and M036 are equivalent (known issue 13).

Open: see the known issues below.

## Known issues

Each entry says what is missing or failing and why. A failing check stays
in its test and is listed in `sim/unit/known_misses.txt`,
`sim/top/known_misses.txt`, `sim/top/known_misses_calibration.txt` or
`sim/top/known_misses_control.txt`, where it still runs and prints its
failure.

1. **Lane skew range.** A training succeeds whenever lanes 1 to 3 of a
   converter lie within 3.075 ns of its lane 0 (Interface, section Lane
   training), a range that rests on the assumed 25 ps DELAYF step. A wider
   skew trains or ends with `TRAIN_ERROR`, depending on the phase of the
   data against the word clock at that training, and never ends trained
   with a lane out of place (design review U4). The ramp check that ends
   every training compares 32,768 words (0.33 ms). The top-level
   testbenches shorten it to 64 words through `TRAIN_CHECK_WORDS`, so only
   the capture unit testbench and the gate-level netlist train at the
   image's length, and a wrong slip on lanes 2, 3, 6 or 7 is caught in
   the top-level benches only by the slip search. A lane that shows no
   edge takes lane 0's delay, and if that puts it on its own eye edge
   only an error during the check catches it.
2. **Phase-180 converter stop.** A stopped phase-180 converter takes its
   side out of alignment within about 0.3 us (design review U1, U3). The
   link headers take alignment lost as it stands when each frame is sent,
   about 42.8 us after its samples, and it stays set until the next sync or
   training, so at nine stop positions no block with good headers holds a
   stopped word. For the same reason the frames of the four to five blocks
   still in the chain at the stop carry alignment lost too, although their
   samples came before it (listed misses `earlier blocks keep good headers`
   of the main-path full run). A converter that sends exactly 0x0000 or
   0xFFFF while its data clock reads one level is taken as stopped. A sync
   alone realigns the side after a stop without a retrain, which Interface
   advises against. `STATUS` bits 7 and 31 show the phase-180 clock
   activity, but keep their last value while the phase-0 word clock is
   stopped, because the flag lives in the word domain. The capture bench
   stands in for an edge that always resolves to one level by a distorted
   duty cycle, because the IDDRX2F model draws random bits near an edge. A
   stuck lane 0 or 4 fails the training without a `LANE_EDGE` bit, as
   Interface states.
3. **Timing margin.** On 297eea1 the upgrade image meets every clock on
   all four seeds (`runs/release-2.0`). Its least margins are 7.3% on the
   left processing clock (128.7 MHz on seed 3, a 6.5 ns route from the
   accumulator's run settings into the left chain), 14.7% on the word
   clocks (114.7 MHz), 29% on the control clock, which carries the
   tracking solver (64.3 MHz, against 72.0 to 83.8 MHz in release 1.2),
   and 42% on the accumulator clock (113.6 MHz). The router needs 1,002 to
   2,547 s against the 6,300 s limit of `flow/pnr.sh`, and earlier
   netlists of the upgrade had seeds that stayed in the static placer's
   strict legalisation or did not converge within the limit, so another
   netlist can lose a seed again. For the shipping image every clock is
   met on all four seeds [404d457], and the least margins are 10.3% on
   the left processing clock (132.3 MHz on seed 2 against 120), 20.0% on the word clocks (120.0 MHz), 44% on the
   control clock and 62% on the accumulator clock. The aim of a quarter
   above every target before the field upgrade is met by the accumulator,
   control and right processing clocks on every seed, by the word clocks on
   five of eight and by the left processing clock on none (132.3 to 149.8
   MHz). The left processing clock ends on routes of 4.3 to 6.3 ns in the
   left chain and its link (the link slot into the output reorder, the
   reorder into the inverse transform's input, transform stage to stage),
   and the word clocks on the trainer's carry and slip enables, 5.6 to
   5.8 ns of routing (`runs/release-1.2`). Two seeds of the merged tree
   before the block count flag ended on DP16KD reads without their output
   register, whose 4.1 to 4.26 ns of clock-to-out leave 2.4 ns of the
   6.67 ns of 150 MHz; only the RAMs' output registers would remove that,
   at a cycle more in every chain memory (`runs/pnr-margin`). The paths
   move from seed to seed, and release 1.1 had 141.1 MHz on seed 2, so the
   left clock moves by about 10% with the placement.
4. **Calibration time.** The default calibration with one broadband
   injection takes 10.7 minutes per pass, because the bandwidth and skew
   responses are almost collinear with a white input and only long averaging
   separates them (Calibration). A coloured injection has less margin at
   this length (4.1 dB in the one coloured run) and needs 2^26 blocks for
   three standard deviations. The two-spectrum option reaches -97.6 dBc in
   1.6 s but rests on a front-end capability that the board owners have not
   confirmed (design review C1a), and the pins have no code for an unshaped
   spectrum, so such a front end must be set by the board for the default
   mode.
5. **Alignment lost during a calibration.** Since [1192e12] the side's
   alignment-lost bit abandons that input's accumulation and the sequencer
   starts both again after 8 aligned blocks (design review P3). The tests
   cover a converter reset (CI), a `TRAIN`, a second abandonment through the
   test ramp and the start limit (full run), but no converter that stops
   sending during an accumulation. `SEQUENCE_STATE` bit 20 is set only when
   the restart is issued, so a command that fails at the start limit after
   an abandonment shows bits 5 and 7 without bit 20. After a control reset
   the first start waits at least 86.4 us for the aligned blocks.
6. **Converter reset and the test ramp.** Lane training needs the test ramp,
   so a retrain after a converter reset relies on the converter keeping its
   test pattern setting through its reset pin, or on the retrain command,
   which selects the ramp over the setup port. The image is not reconfigured
   and no sync is needed, and the latency is restored, but the converter's
   setup port is used.
7. **Test pattern flags.** After a board reset every setting is unknown, and
   counted as a pattern, until the sequencer has read register 0x000D back
   from all four converters (16.6 us, during which commands other than stop
   are refused). A converter whose MISO line is held low would read back as
   normal output, so the read-back relies on the pull-up of the constraint
   file. The hold of alignment lost after the ramp is switched off is a
   fixed 48 us, not a tag on each word, a ramp write while streaming flags
   frames at once, including frames that still carry good data, and a setup
   frame to a converter held in reset still changes its flag.
8. **Margin of equal latency.** The right capture rounds the left's sample
   zero with 0.25 ns to spare in the worst case, assuming the pin times of
   the two inputs differ by at most 1 ns (assumed board figure). The left
   divider half still moves the latency by 0.83 ns, which the pin-time
   measurement cannot see. The new start-beat rule (design review L1) has
   not been reviewed by an engineer with no part in it. Its elastic buffer
   margin is checked by the main-path and rates testbenches against the
   4.3 to 10.3 words of Latency for the chosen beat: every used read lay
   6.50 to 8.43 words after its write over the lock, rates and full runs
   (`runs/locks`, `runs/rates`). The check reads internal registers of the
   capture.
9. **Flash boot order.** The boot order in `doc/flash.rst` rests on the
   parts of the dual-boot documentation that were readable here and on the
   Trellis assembler, and three points are not confirmed for the ECP5
   (design review R8, open for that reason). `ecpmulti --golden` cannot be
   used because it always reads its `--address` option and then expects a
   third image, so the image is built by `scripts/flash_image.py`. No image
   has been loaded into a device. The golden image is rebuilt from
   [404d457] and must equal the release run's bitstream by its hash, so
   another yosys or nextpnr version stops `make flash-image` until the
   released file itself is supplied.
10. **Device I/O figures.** The receive window, transmit skew and edge clock
    limit come from the High-Speed I/O technical note's examples at its
    maximum speed, whose speed grade the readable text does not state, and
    the data sheet's speed grade 8 tables could not be read. The DELAYF step
    (25 ps) stays assumed, as do every board, converter and receiver figure
    (Interface timing budgets).
11. **Solver speed and sizes.** An add takes about 113 control cycles per
    qualified step against the 70 of the plan, 2.1 ms per pass of both
    inputs, which is small against the 644 s of accumulation. Each
    accumulator takes 19 DP16KD against the estimate of 12, and the image
    takes 48,986 LUT4 against the 44,600 estimated [de371a2]. The solver alone closes
    at 80.5 to 84.1 MHz against 67 MHz (`runs/unit-calibration`), and the
    basis ROM alone does not converge with the static placer, so it is timed
    only in the whole image. The accumulator input takes one block more than
    `CAL_BLOCKS`, which its summing side drops.
12. **Calibration in CI.** The CI-sized runs check the machinery and the
    bit-exact match. The 80 dBc figure comes from `make model-long`, four
    hours per seed outside CI. The calibration testbench's CI cases run in
    two simulations side by side, compiled at `-O2`. The one that holds
    passes 1 to 5 is the longest step of `make test`, 525 s of simulation
    in a `make test` of 784 s on [9baeb57], because each pass starts from
    the `theta`, banks and accumulation count that the one before left and
    three of them solve in full, so it cannot be split further without
    changing what the later passes start from.
13. **Planted faults.** M003, M004, M018 and M036 are
    equivalent: M004 and M036 are proved with sby by `tests/formal/run.sh`
    on the current RTL, M018 was proved on an instrumented copy of the
    solver that is not kept, and M003 rests on a simulation probe of the
    chain's one control trajectory, not a proof. M023 is caught only since
    the sequencer bench was added to its check. No row was drawn in the
    floorplan, which only a place and route would judge, and M032, the
    crossing check's row, is not in CI because it needs two syntheses.
    Of the rows drawn on the tracking sequencer, M043 and M051 survive:
    M051 (the block count of the hold that settles the request levels
    before a tracking build) needs a chain model that takes the levels with
    the crossing's delay, and M043 (a reset value of calibrate logic) is
    thought unread but not proved. M060 to M064, drawn on the tracking
    cancel, the restart after an update and the swap wait, are all caught
    (four by the tracking command bench or the accumulator bench, M062 by
    the calibration bench's stop check). The `cal_track` rows sit in its shared
    branch-condition compares, because the rules themselves are program
    words that the draw script cannot yet alter.
14. **Primitive models.** The ODDRX2F model times the last three bits of a
    word from the SCLK period before it, so it is right only while SCLK
    keeps a steady period, and it drops the rest of a word at a reset or an
    early SCLK edge. The MULT18X18D model follows an older data sheet and nextpnr's
    rules for the sign controls, the reset against the enable, the product
    sign flag and the held operand outputs, none of which the image uses.
    The DELAYF direction, the ODDRX2F latency and the IDDRX2F on C/D pairs
    follow the project's own models and the tools' acceptance.
15. **Simulators.** `tb_top`, `tb_rates`, `tb_calibration`, `tb_control` and
    `tb_sequencer` do not build under Icarus 13 (whole-array copies, a
    `force` on a module output, queues of unpacked arrays, unpacked-array
    task ports, a `foreach` over an associative array element), so the
    four-state run has a bench of its own. nextpnr reports the number of
    hold violations, not the hold slack of each clock.
16. **Clock crossings.** The crossing check proves each crossing is a
    synchronizer or a listed destination, but each listed guard is a
    statement of the design, not a proof, and rows that accept any reader
    of a static source would also accept a new unsynchronized reader.
    Every synchronizer first stage takes one flop, pin or PLL lock through
    wiring, and the check fails logic in front of one. It does not look at
    logic in front of the asynchronous reset of a reset synchronizer. A
    reset of other sources that clears flops read by reset flops of their
    clock fails the check, but readers without a reset are not checked
    for it.
17. **Capture size.** One side uses about 1,413 logic cells (1,129 LUT4,
    142 CCU2C) against the estimate's 1,100, mostly the per-lane slip
    multiplexers and the lane-serial trainer (`runs/capture-wide-skew`).
18. **Gate-level run and release scope.** The netlist run covers the
    main-path CI case only, not the full case, the calibration and control
    benches or Icarus, and it is zero-delay. Its C++ build takes about 40
    minutes, so it stays out of CI. The netlist trains with the image's
    32,768-word check, so its first sync comes at about 1.03 ms. The
    release's `unit-full` step runs the capture bench's long forms on both
    simulators after the short forms of every unit bench. `make top-full`
    is not a release step, because the coverage step runs the same full
    cases. The capture's equivalence proof was retired when the trainer
    changed function, so `make formal-equiv` proves two units (4 checks).
19. **Background tracking.** The upgrade is built and ran through
    `make release` (see Status and `runs/release-2.0`). Listed misses of its
    benches: in the tracking command bench (`verilator_tracking`, 2 of 362
    checks) input 1's third update builds and swaps although the bench
    planned it as kept (cause not traced), and the check that `TRACK_SETUP`
    is held while an accumulation outlives a stop can no longer reach its
    case, because a stop now cancels the accumulation as Interface,
    section Events during tracking, says. The full tracking group of the
    calibration bench (`track_full`, not in CI or the release steps, about
    2.8 hours) misses two checks, one listed, because the bench waits a
    fixed 21 ms for an update that can take longer, and its checker, run by
    hand on the records, misses six: two `TRACK_SKIPPED` reads that the
    bench did not make, three stop cases where the checker's model applies
    the solve that the stop dropped, and a count of builds against swaps;
    the checker was not corrected. The stop while a bank is built was
    therefore not reached at the pins (the unit bench covers it). `cal_track`
    takes 2,696 LUT4, 3,069 FF, 6 DP16KD and 4 MULT18X18D in the image and
    follows the model only while every term of `theta` is below 2^24 in
    magnitude. On the model, from the two-spectrum calibration of at least
    2^16 blocks per spectrum that tracking then needs (an assumed
    front-end capability, known issue 4), 68 of 72 drift and hold runs meet
    80 dBc after every update; the misses are a skew drift under a lone
    tone below about 8 MHz, where skew is held, which leaves -70.7 dBc after
    two hours (`runs/model-tracking`, section Stronger starting
    calibrations). With one injected spectrum even 2^26 blocks leave only
    2.8 (white) or 2.1 (coloured) standard deviations of margin once
    tracking nulls a single tone. The gate-level run covers the image at
    the netlist only on the main-path case, which never starts tracking.
    After a swap time-out the command fails with `theta` committed for a
    bank that the chain may not be using.
20. **Accumulator idle drop.** With the registered commit pointer, a block
    committed just before an accumulation starts is dropped only if the
    routed delays of the start (control into processing clock) and of the
    pointer (processing into accumulator clock) add up to less than
    21.7 ns (Calibration, section Accumulator FIFO). The crossing table
    bounds them to 20.8 ns, 0.8 ns inside that figure, and the routed
    figures are 5.3 to 6.5 ns. No bench starts an accumulation right after
    the accumulator becomes ready with a block in flight.
21. **Upgrade size.** On 297eea1 the image grows by 4,735 LUT4 against
    release 1.2, 163 under the bar of 4,898 (unit-sizes step of the release
    run). The solver holds the solved words of both inputs until the
    commit, and the theta store keeps `theta`, the reference and the kept
    word as pointers into four slots per input. The store relies on the
    sequencer never committing a calibrate and a tracking `theta` on one
    input in the same cycle, which a simulation check watches and no proof
    covers.
22. **Capture boards on Icarus.** In the release run of 297eea1 the
    capture bench's long boards run on Icarus (`icarus_capture_boards_full`)
    failed its check that every one of the eight slip values is used by
    some training of its nine random boards, since no lane slipped by 7.
    Every training and stream check of the run passed, and the Verilator
    form used all eight values and passed. The capture's training request
    changed since the last Icarus run that passed (d2ca0be), and the
    IDDRX2F model draws random bits near an edge; the cause was not traced
    further, and the run is a listed miss (`runs/release-2.0`). The
    `make release-runs` run of f4bbf88 failed the same check with the
    same slips, so the miss repeats from run to run.
