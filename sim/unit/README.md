# Unit testbenches

The unit testbenches drive one RTL unit of the chain with the stimulus that
the bit-exact model writes, and compare every output element with the
model's expected file. A test passes only when every element matches bit for
bit.

You run all of them, under Verilator and Icarus, from the repository root:

```
bash sim/unit/run.sh                  # every bench
bash sim/unit/run.sh fft              # one bench
SIMULATORS=icarus bash sim/unit/run.sh pair
```

The script writes the vectors that the chosen benches need with
`python3 -m model.vectors`, builds each bench, runs it and prints one PASS or
FAIL line per run. It ends with `N passed, N failed` and exits non-zero on
any failure. Builds, vectors and logs go to `/var/cache/mmc-build/unit/` (set
`UNIT_BUILD` to move them). A bench that cannot be built, a missing RTL file,
a missing vector file and a run without a closing count all count as
failures.

Every bench is one line of the table at the top of `run.sh`: its name, its
top module, the RTL files it needs, the vectors it takes (`model`,
`calibration` or `none`) and the simulators it runs on. A bench with one
plain run needs only its line, and is built and run under its own name. A
bench with several builds or runs also has a function `NAME_runs` in the
script, which builds it and lists its runs. A name that is not in the table
is skipped without a message.

The calibration benches (`accumulator`, `solver`, `builder`) take their
vectors from `python3 -m model.calibration --case`, and the script adds
`expect.txt` to each case folder with the counts, flags and parameter words
of `manifest.json`, one decimal value a line, because the benches cannot
read JSON. A case with a `ratio_limit` list is written by
`ratio_limit_vectors.py`, which runs the same writer but puts the listed
steps of every accumulation exactly on the power ratio limit of Calibration,
section Solver, step 1, or one count past it, and clears their cross-
spectrum before the solve. Its taps are not edited, so such a case is used
by the solver bench only. The chain bench also reads `clip_blocks.txt`, the clipped flag of every tap
block, which `clip_vectors.py` writes from the case's `in_words.hex` with
`model.tracking.clipped_blocks`. A case with a `clip_words` list
(`chain_clip`) is written by the same script, which puts the listed words on
a full-scale code before `model.vectors` runs the chain, so every output and
tap still matches the model. `sources.py` finds the RTL files of a top module
by following its instances through `rtl/` and `sim/`, and adds the packages
they name ahead of them.

## Benches

| Bench | Unit | What is checked |
|---|---|---|
| `tb_fft_sdf` (INVERSE 0 and 1) | `fft_sdf` | every output element and `out_first`, in pipeline order, with no pauses, the 1152-cycle schedule pattern and two random pause patterns; `order_error` stays low, and rises on an extra `in_first` |
| `tb_pair_correct` | `pair_correct` with `coef_bank` | `Z'` and its write address, the accumulator tap (`Uc`, `Vc`, half and first), the active bank of each block; the idle bank is written through the control-clock port during traffic and swapped at a block boundary |
| `tb_chain` | `chain` | every live output word and clip flag, the header index and frame clip flag of every frame, no valid word or clip flag outside a live frame (in reset too), the tap, the active bank per block, a constant latency from input word to output word, `order_error`, and `tap_clipped` at the first tap of every tap block against `model.tracking.clipped_blocks`, 1224 cycles after the framing wrote the block's last word |
| `tb_cal_accumulator` | `cal_accumulator` | every sum of steps 1 to 511 read back through the control port (two-cycle latency), the clipped count, `ready`, `busy`, `done` and `valid` against their rules, every second block taken from the first block after the start, a block cut short dropped, each domain reset alone in mid-accumulation, an abandonment by alignment lost, `blocks`, `shift`, `window` and `clean_only` held while busy, the FIFO's cycle behaviour of Calibration, section Accumulator FIFO, `tap_clipped` ignored with `clean_only` low, and in clean mode no clipped block taken, the next clean one taken instead, and `skipped` against the model's count 2 us after every first tap, at `done` and after the read-back |
| `tb_cal_solver` | `cal_solver` with `cal_basis_rom` | every ROM word against `basis.hex`, then clear, add and solve on both inputs in sequencer order: the words that the solver holds for each input, `qualified`, `changed` and the three flags after every solve, `theta` unchanged until the bench commits each changed input as the sequencer does with its bank request, and then `theta` and the reference, flags low after a clear, one `done` per accepted command, a command while busy ignored, `theta` kept through control resets and cleared by `theta_rst` |
| `tb_capture_release` | `capture_release` | the word clock watch: high within a few beats of the resets, steady with the word edges clear of the sampling edges and while wander carries a word edge back and forth across a sampling edge (which must move the gap), low within four beats of a stopped word clock and high again within four beats of its restart |
| `tb_cal_builder` | `cal_builder` | every written word against `bank.hex` in any order, each address once, only the requested chain and bank, all writes before `done`, a start while busy ignored, no write or `done` after a control reset in mid-build |
| `tb_cal_track` | `cal_track` with `cal_basis_rom` | every output at `done` against the model, bit for bit, on 24 cases (35 in the long form), one `done` per accepted start, a start while busy ignored, every output held from `done` to the next start while every input changes, `abort` and a control reset in mid-update, the cycles of every update against 300,000 in `track_cycles` |
| `tb_adc_spi` | `mmc_regs` with `adc_spi_master` and four `adc_spi_model` converters | every frame on the pins against the event table of Interface, section Converter setup, the frames sent against the frames asked for, converter registers, `ADC_SPI_STATUS`, refusals, the sequencer's priority and held frame, converters that do not answer, control resets in mid-frame |
| `tb_snapshot` | `mmc_regs` with `snapshot` | captures of all four converters read back through `SNAPSHOT_DATA`, the start word and the time to complete, `SNAPSHOT_STATUS` and its refusal count, reads and triggers during captures, a word domain reset and a word clock stall in mid-capture, captures with the lanes not trained, a control reset in mid-capture |
| `tb_flash_port` | `mmc_regs` with `flash_port` and `spi_flash_model` | every opcode of Interface, section Flash commands, program and erase at both edges of the golden image and the last sector, refused opcodes and byte counts, the page buffer and its byte order, the queue and the refused accesses behind it, the frame and poll timing of Configuration flash, control resets in mid-frame and during an erase, the poll limit |
| `tb_mult18x18d` | `MULT18X18D` model of `sim/ecp5` | five blocks against a plain product of the operands, 40,000 random steps with edge values: every register bypassed, the chain's mode (input, pipeline and output registers on `CLK0`), and one or two levels on each of `CLK1` to `CLK3` with their own enable and reset, synchronous and asynchronous. Both signed and unsigned operands, the sign flag `SIGNEDP` and the held operands `ROA`, `ROB` and `ROC` |
| `tb_sequencer_track` | `sequencer` with `mmc_regs` and `cal_theta`, wired as in `mmc_top`, and models of everything around them | the tracking command against Interface, sections Tracking command and Events during tracking: every `TRACK_STATUS` state of each input, the solver order, the bank built, the theta commit, the next start, every row of the events table, the refusals and the tracking registers (see Tracking bench) |
| `tb_capture` | `capture_side` (left, `FOLLOW` 0) with `schedule_left` and the `sim/ecp5` models of IDDRX2F, DELAYF, ECLKSYNCB and CLKDIVF | every word on the chain port against the samples that the converter model sent, the start of the chain count, sample zero after each sync and after each converter reset, the pairing of `b[n]` with `a[n]`, the words handed to the snapshots, training results and flags, the reference and phase registers, converter resets on both word clock edges, converters that stop, a running phase-180 converter whose data clock reads one level, training errors |

## Runs

| Run | Case | Purpose |
|---|---|---|
| `fft_forward_*`, `fft_inverse_*` | `ci_short`, `dc_full_scale`, `square_clipped`, `unit_fft_noise`, `unit_negative_dc` | random blocks, full-scale DC of both signs and a clipped square wave, each with its own pause pattern |
| `fft_*_order_error` | `unit_negative_dc` | an extra `in_first` inside block 1 must set `order_error` |
| `pair_*` | `random_swap`, `unit_fft_noise`, `dc_full_scale`, `square_clipped` | non-identity banks and a swap at a block boundary, with the 126 idle cycles of the schedule between blocks |
| `pair_random_swap_no_gap` | `random_swap` | blocks back to back, so a bank switch must not reach the tail of the previous block |
| `pair_control_reset` | `random_swap` | after the swap to bank 1, both request levels are cleared across one boundary and both set across the next, while half of bank 0 is overwritten; the unit must stay on bank 1 |
| `pair_order_error` | `random_swap` | a pause inside a block must set `order_error` |
| `chain_*` | `random_swap`, `ci_short` | the whole chain with a bank swap at a block boundary |
| `chain_resync` | `ci_short` | three syncs, the later ones jumping the schedule count to 0 in mid-period; output and latency must repeat |
| `chain_reset` | `ci_short` | a processing reset in mid-traffic, then a sync in the first cycle after the reset ends |
| `chain_clip` | `chain_clip` | five words forced to full scale, at the body and shared words of blocks and on both sides of each boundary |
| `chain_clip_sync` | `chain_clip` | syncs after 2904 and 5810 cycles, with clipped words in the framing and flags waiting for their taps, then the whole case; blocks 0 and 1 after each sync must stay clean |
| `accumulator_*` | every calibration case | each spectrum of the case accumulated and read back in turn |
| `accumulator_cut` | `cal_short` | the second taken block of the first spectrum is cut after 600 taps and the first of the second spectrum after 1025, and the next block must be taken instead |
| `accumulator_reset_proc`, `_acc`, `_ctrl` | `cal_white` | one domain reset in taken block 1, a start in the first control cycle after the release, then the whole accumulation again |
| `accumulator_clean` | `cal_short` | clean mode with the clip pattern `1001101110010` from the first block after the start: a clipped block before the first taken one (not counted), clipped blocks in and out of turn, three in a row, and one after the last taken block (not counted) |
| `accumulator_abandon` | `cal_white` | alignment lost for four processing cycles while the sums work through a committed block, a start in the first control cycle in which `ready` is high, then the whole accumulation again |
| `solver_rounds_1` | `cal_short`, `cal_white`, `cal_second_pass`, `cal_coloured` | two rounds with theta carried over, both modes |
| `solver_rounds_2` | `cal_saturating`, `cal_no_injection`, `cal_tilt_missing`, `cal_few_qualified`, `cal_coloured_no_window`, `cal_second_pass` | each pass rule and a fit with too few steps keep theta, then a clear and a round that changes it |
| `solver_reset` | `cal_white`, `cal_short` | control resets in mid-add and at a quarter, half and three quarters of the solve, then the round again |
| `solver_ratio_limit` | `cal_ratio_limit`, `cal_white` | steps exactly on the power ratio limit and one count past it, with either power the weak one, on each input in turn |
| `solver_zero_start` | `cal_short`, `cal_white` | as one round of `solver_rounds_1`, with every Verilator register starting at zero |
| `builder_*` | six calibration cases | two builds (chain 0 bank 1, chain 1 bank 0); `cal_no_injection` saturates `Gb` at both signs |
| `builder_reset` | `cal_short` | a control reset after 512 writes, then two builds |
| `track_cases`, `track_cases_full` | the short or the long tracking set | every case in turn, the first one twice, with a start while busy in each update |
| `track_abort` | `white`, `three_terms`, `skew_alone` | `white` stopped by `abort` at a quarter, half and three quarters of its update and 10 cycles before its end, then an `abort` while idle |
| `track_reset` | `band_clamped`, `two_pairs`, `ratios` | `band_clamped` stopped the same way by a control reset |
| `track_cycles` | `white`, `ratios`, `white_long` | every update of 433 qualified steps within 300,000 control cycles |
| `adcspi` | | one run of every converter setup case |
| `snapshot` | | every snapshot case except the control reset |
| `snapshot_control_reset` | | a control reset in mid-capture, then a trigger in the first control cycle after it |
| `flash` | | every flash case except the poll limit |
| `flash_poll_limit` | | a flash that never finishes an erase, with `POLL_GAP` 64 and `POLL_LIMIT` 16 |
| `tracking` | | every tracking case in one run, about 0.3 s of simulation |
| `mult18` | | four clocks of unrelated periods, the operands, enables and resets drawn again every 3 ns between clock edges |
| `release` | | the word clock watch cases in turn |
| `capture_stream` | | training, a sync that takes the reference, two more syncs (four in the long form), then the data phase swept over a word in three steps (eight) with a processing reset, a training and a new reference at each |
| `capture_reset` | | the data phase at which the word clock restarts on the other edge is found first, then converter resets that move the phase 1.2 ns across it, so the capture rejoins after restarts on both edges (one move in the short form, 24 in the long), resets of each converter alone, a train request 2 us after the reset ends, and a 4.5 ns move that must raise the phase error |
| `capture_stop`, `capture_stop180` | | the phase-0 or phase-180 converter stops sending for 5 us in mid-traffic, then starts again, then both are reset and retrained (`capture_stop180` only in the long form) |
| `capture_boards` | | three boards (nine), the first at power-up and each later one after a processing reset, lanes from two unit intervals before to three after lane 0, shifted by up to seven unit intervals, the phase-180 lanes offset over a whole unit interval. A board may be refused, at most half of them (a limit of the bench), unless it lies inside the range, a board that trains must pass the every-bit check, and the long form must use every slip value |
| `capture_errors` | | training on normal data, training with the pair 8.75 ns apart, then a good training and a stream |
| `capture_no_edge` | | training with lane 6 stuck at zero must fail and set its `LANE_EDGE` bit |
| `capture_wide_skew` | | a fixed board, found by a boards run with another seed, with lanes up to 2.9 unit intervals after lane 0, trained once (eight times over converter resets): each training must end with `TRAIN_ERROR` or pass the every-bit check |
| `capture_misplaced` | | after a good training, phase-0 lanes 0 and 2 and phase-180 lanes 3 and 1 are moved in turn by one bit late, one bit early, one bit late and one word late. The stream check must fail on each move and pass once the lane is back, and a stream of the ramp must fail the every-bit part of the check while its words are right |
| `capture_skew_late`, `capture_skew_early` | | one lane of each converter swept against its lane 0, late or early, in 8 (32) equal steps from inside the range to 8 unit intervals, the other lanes within a quarter unit interval of lane 0, the board shifted by 0 to 3 unit intervals from point to point, a processing reset between points. Each training must end with `TRAIN_ERROR` or pass the every-bit check, and one inside the range must not be refused |
| `capture_skew_spread` | | as `capture_skew_late` in 3 (32) steps, the swept lane alternately late and early, and the other lanes anywhere inside the range |
| `capture_clock_level` | | the phase-180 data clock is placed so that both samples of each period read one level, from power-up at two placements in the short form, and moved to four placements while streaming in the long form. The side must stream 20 us at each placement without alignment lost, and every word in that time must read the expected level. The converter then stops, as in `capture_stop180`, and the long form resets, retrains and streams again |

Steps 0 and 512 of the pair unit write one bin twice, and the vector file
holds only the kept second value. The pair bench therefore accepts a first
write of step 0 that differs from it by one LSB in the imaginary part, as
Numeric format allows, and counts any other difference on its own.

## Tracking bench

The tracking bench runs the control plane that the command lives in: the
sequencer, the register file and the theta store, connected as `mmc_top`
connects them, so every result is read back through the registers. The
units around them are models that a case can steer:

| Model | Behaviour |
|---|---|
| side | schedule with its own block tick and phase (`tick_offset`), a sync that stops it for `SYNC_CYCLES`, converter resets from `CONVERTER`, training from `TRAIN`, processing resets from `RESET` that leave it untrained and waiting for a sync, and `STATUS` two cycles late as the control domain sees it |
| chain | active bank per side, swapped at the side's block tick when its levels name the other bank only, back to bank 0 in a processing reset, and a record of the build whose words fill each bank (`stuck` holds a chain on its bank) |
| accumulator | takes every second block of its side, `ACC_TAKEN` blocks a run, passes over every block with `clip_every`, reports `clipped_plan`, and is abandoned with no `done` by alignment lost, its side's processing reset, an accumulator or a control reset, each of which clears `valid` |
| `cal_track` | answers `TRACK_CYCLES` after `start` from a plan per input, or with a step of its own, and keeps theta on a saturated accumulation |
| calibration solver and builder | a solve that moves theta of the inputs the plan names, and a build of `BUILD_WORDS` words, one every `word_cycles` cycles, each holding the build's serial number |

Every accumulation takes 3 blocks, so an update takes a few microseconds,
while the waits that the sequencer counts in blocks (the 8 aligned blocks
and the 64-block swap limit) keep their real length. `TRACK_BLOCKS` is set
to 2^10 for the run and only reaches the models. Monitors watch the whole
run and count faults by kind: the solver served in the order the
accumulations ended, input 0 on a tie, with the theta of the bank in use,
the reference and the settings; no solver beside the builder or the
calibration solver; a build only after a changed theta and only into a bank
that is neither active nor requested; a calibrate build from the words of
its input's last solve; theta and the request levels moving in the same
cycle, during a calibrate command as during tracking; accumulation starts only when ready, after 9 ticks of
the input's own schedule with alignment clear as the sequencer sees them,
with the tracking settings and after the swap; no partly built bank
requested; no word reaching a chain once the command has ended. A case
that needs an order of events that real timing cannot give steps a model
out of its normal range, and says so.

## Capture bench

`tb_capture` drives one side's capture through its pins. Two converter
models (`tb_capture_converter`) send 16-bit samples bit by bit at 400 Mb/s
on four lanes each, the phase-0 model with the data clock that becomes the
edge clock. The processing clock is generated on the same grid, 120 MHz
against 100 MHz words, in a phase drawn per run. Each lane has its own
skew, and each lane wanders by 200 ps against its data clock (period 30 us)
while the whole converter pair wanders by 150 ps against the processing
clock (period 70 us), during training and after it. The models keep every
sample they send with the time its first bit reached lane 0, which is the
pin time the bench uses. During training both send the ramp from their own
start values, and afterwards a scrambled index, so every word names its
sample.

The expected stream follows from the specification, not from the RTL.
After a start the chain count must follow the schedule three cycles late,
the word valid must follow `c mod 6 != 5`, and word `n = 960 m + 5 (c div 6)
+ c mod 6` must be `{b[s0 + n], a[s0 + n]}`, where `s0` is the phase-0
sample that the first word names. A later sync must give the `s0` that the
stored reference gives, and a rejoin after a converter reset must continue
the same `n` to `s0 + n` mapping from a count with `c mod 6 = 0`. Any other
word, zero words included, must fall within 12 cycles of alignment lost.
The words handed to the snapshots must pair `a` and `b` of one sample and
step by one sample.

Each stream is checked for every bit. Over the words compared in a
stream, every one of the 32 bits of `{b, a}` must rise and fall between
consecutive samples, and every lane must change level between each pair of
neighbouring bit times, so a lane one bit or one word out of place gives a
wrong word. The scrambled index does this within about 22 words, and the
ramp does not, because its upper bits hold still. A training that ends
trained must be followed by such a stream before the next training or the
end of the run.

In most scenarios a training must end with `trained` and no error, with every lane's
sampling edge within a quarter unit interval plus the lane wander of its
eye centre (from the model's skews and `lane_delay`). After the first
training `ramp_ok` must show the ramp on both converters, and on neither
once they send normal data. A stopped converter must drop its bit of
`clock_active` and raise alignment lost within 20 us. A reference fraction
must follow the measured pin time within two pin-time errors of Latency
(0.83 ns each) plus the lane wander, against the first reference of the
run, and the whole words before the start must not change. `phase_offset` is taken in the sense of `CAPTURE_REFERENCE`,
time before the start, so pins that arrive later read negative.

The boards, wide-skew and skew sweep scenarios place lanes beyond what
training can correct, so there a training has exactly two accepted
outcomes: `trained` and a stream that passes the every-bit check, or
`TRAIN_ERROR` with alignment lost. A `TRAIN_ERROR` on a board whose lanes
all lie inside the range fails the check `range`, and a training that ends
trained with a wrong stream fails the training's own check. The bench
takes the range that Interface states, 3.075 ns (1.23 unit intervals)
either side of lane 0 of the lane's converter (Interface, section Lane
training). A board counts as inside when every lane lies within that range
less twice the lane wander (1.07 UI). `+range_ui=` sets the range. The
first form of the bench took 2 unit intervals from its own reading of the
slip range, and with it no training inside that wider range was refused
either. Each of
these runs prints its outcomes at the end, with the slips that lanes 0
and 4 took.

`run.sh` runs thirteen scenarios with fixed seeds. Set `UNIT_LENGTH=full` for
the long form, whose runs carry the suffix `_full`:

```
SIMULATORS=verilator sim/unit/run.sh capture
UNIT_LENGTH=full SIMULATORS=verilator sim/unit/run.sh capture
CAPTURE_CASES="skew_late:2 misplaced:1" SIMULATORS=icarus sim/unit/run.sh capture
```

`CAPTURE_CASES` picks scenarios and seeds in the form of the table in
`run.sh`. The seed of `capture_skew_late` is one at which the capture of
aa1f8da, before the trainer took a slip only after the word that follows
its carry, trained a point with a lane one bit out of place on both
simulators.

The bench instantiates `capture_side` with the image's training check of
32,768 words, 0.33 ms of every training, so `run.sh` sets the watchdog to
8 ms of simulated time in the short form and 32 ms in the long form. The
short form takes about 140 s of simulation in Verilator after a build of
about a minute, of which the skew sweeps and `capture_misplaced` take
about 55 s, and Icarus takes about 18 minutes. The long form takes about
6 minutes in Verilator and about 55 minutes in Icarus, where each long
sweep takes about 10 minutes. `make unit-full` runs both forms on both
simulators. The primitive models draw other random bits under Icarus than
under Verilator, so the two simulators can differ in which board or point
trains and which is refused.

The bench checks only the left capture (`FOLLOW` 0). The right capture's
rounding of the left start fraction, `published_fraction`,
`reference_wait`, `word_phase` and `conv_reset_ack` are not checked here. The absolute pin-to-start time of a
reference is printed but not checked. Latency gives it only as about 80
to 90 ns before the cycle that reads it, and the stage figures of its
derivation do not say on which clock edge a word counts as at a port, so
the top-level testbench, which measures pin to pin, is the check of the
absolute latency.

### Phase-180 data clock

The capture samples the phase-180 data clock through an IDDRX2F on both
edges of the edge clock, which is the phase-0 data clock. Neither the edge
clock nor the DELAYF fixed at 0 adds delay in the bench, so with the
converters 5 ns apart every edge of the phase-180 clock falls on a sampling
edge, and the IDDRX2F model returns a random bit for each (its 40 ps
window). The converter model's `clock_offset_ps` moves both edges of its
data clock against its data, and `high_change_ps` moves the falling edge
alone. Both are 0 in every scenario except `capture_clock_level`, which
uses the placements below. Times are taken from the rising edge of the
phase-0 clock, and the capture samples at 0 and 2.5 ns.

| Placement | `clock_offset_ps` | `high_change_ps` | Rising edge | Falling edge | Both samples read |
|---|---|---|---|---|---|
| 0 | 100 | -200 | 0.1 ns | 2.4 ns | 0 |
| 1 | -100 | 200 | -0.1 ns | 2.6 ns | 1 |
| 2 | 2600 | -200 | 2.6 ns | 4.9 ns | 0 |
| 3 | 2400 | 200 | 2.4 ns | 5.1 ns | 1 |

Each edge lies 100 ps from the nearest sample, outside the model's window,
with a duty cycle of 46 % or 54 %. The bench counts the words in which the
capture's `dco180_bits` reads 0000 or 1111, and fails the run if any word
of a 20 us stream reads otherwise, so you will see it when a change to the
models stops creating the hazard. Note that this is an internal signal of
`capture_side`, and a rename there must be followed in the bench.

Both converters send the scrambled index while streaming, which moves every
lane within four words. A converter whose upper lanes hold still (a small
input, where only lane 0 moves) is not tested, because the stream checker
needs every word to name its sample.

## Calibration cases and stream

| Case | Purpose |
|---|---|
| `cal_white` | one white spectrum, the default mode |
| `cal_one_block` | an accumulation of one block, whose first block is also its last |
| `cal_short`, `cal_second_pass` | falling and rising spectra, from zero and from a non-zero theta |
| `cal_coloured`, `cal_coloured_no_window` | `w[n] + 0.5 w[n-1]` with the window on and off (design review S1) |
| `cal_no_injection` | level 0, so the injection flag rises and theta stays, and a theta that saturates `Gb` |
| `cal_saturating` | level 24000, 75 scaled parts clip, so the saturation flag rises and theta stays |
| `cal_clip_boundary` | shift 3, 2074 scaled parts clip and one lands exactly on 131071, which must not be counted |
| `cal_tilt_missing` | two white spectra in the two-spectrum mode, so the tilt flag rises |
| `cal_few_qualified` | a band-pass spectrum that qualifies 4 steps, so the fit is not valid |
| `cal_ratio_limit` | white, with four steps put exactly on the power ratio limit of Calibration, section Solver, step 1, and two one count past it, half with `Su` the weak power and half with `Sv`, so 447 steps qualify (solver only, because the taps are not edited) |

The accumulator bench sends blocks of 1026 taps every 1152 cycles and
starts an accumulation about 100 cycles into a block, so the next block is
the first one taken. Taken blocks carry the model's blocks, and every other
block carries random values that clip, so a wrong block shows in the sums
and in the clipped count. A block cut short is followed, 400 cycles later,
by the block that should be taken instead. The three clocks run with
unrelated phases, and each half period drifts by up to 3 ps.

A reset of one domain must make `busy` fall with no `done` and `valid`
low, and `ready` must be low from the fourth control cycle of an
accumulator reset until its release. The bench pulses `start` in the first
control cycle after the release. If `ready` was high, that start must run
to a correct result, otherwise the bench starts again once `ready` rises.

The bench cuts only blocks that would be taken. A cut in a skipped block is
not tested, because the rule does not say whether that block still counts
as the skipped one.

Every run also times the FIFO against Calibration, section Accumulator
FIFO. The bench counts `acc_clk` edges from the accumulator reset and
samples each register on the falling edge after the one that set it.

| Check | Figure |
|---|---|
| first step of a block that the sums wait for, after the second stage of the commit synchronizer shows its commit | 2 or 3 edges |
| the same, after `commit_pointer_seen` changes | 1 or 2 edges |
| first step of a block to its last | 1020 edges |
| entry read by a step | below the commit pointer that the sums see |
| read pointer while the sums are idle | `commit_pointer_seen` of the edge before |
| read pointer on the edge on which `busy` rises | the commit pointer that the first synchronizer stage held 3 edges before |
| entries held | at most 1024 |
| entries waiting at the first tap of a block that can be taken | at most 513 |
| blocks of a whole accumulation | taken 2304 processing cycles apart, none skipped for room, 511 steps summed per block |

The blocks of a whole accumulation come every second block of the
schedule, 1026 taps each, which is the fastest rate of a calibration
(53.44 M values/s). In `accumulator_abandon` the FIFO still holds part of
a block when the sums stop, so the sums of the new run match only if the
idle copy drops it. The other runs never leave a committed entry to the
idle copy.

The figures are parameters of the bench (`COMMIT_REGISTERED`,
`FIFO_DEPTH`, `MOST_WAITING`). `COMMIT_REGISTERED` 0 gives the figures of
a commit pointer decoded without the register, which reaches the sums one
edge earlier (1 or 2 edges after the second stage, and 2 edges after the
first stage on a start). The bench prints the range of first-step times it saw and the most
entries held and waiting.

The solver has no shift input, so the injection check of Pass checks can
only assume shift 5. Every case of the solver runs uses shift 5.

## Tracking solver bench

`tb_cal_track` runs the tracking solver `cal_track` alone, with its own
copy of `cal_basis_rom` on the ROM port and a model of the accumulator read
port that answers `sum_step` and `sum_part` two cycles later, as
`cal_acc_sum_ram` does. The expected outputs come from `model.tracking`
(`equations`, `solve` and `step`, with the decisions of `Tracker.update`),
so the bench never follows the RTL.

`track_vectors.py` writes the cases of `tests/cases/track_solver.json`.
Each case takes its sums from one of three sources:

| Source | Sums |
|---|---|
| `stream` | `model.tracking.accumulate_stream` on a converter stream of `2 L + 4` blocks |
| `statistical` | the statistical form of `model/tracking_quality.py`, the closed-form mean and the fluctuation of up to 1024 blocks on the bit-exact chain, scaled to `L` |
| `built` | set step by step from a chosen spectrum, with the cross-spectrum that a chosen residual mismatch leaves and its noise |

Edits then move single steps onto a rule: a stronger power exactly on the
floor or one count above it, exactly on `Q >> 6` or one count below it, a
cross-spectrum part exactly on the correlation bound or one count past it,
a weaker mantissa one below, on or one above `u >> 16`, an empty image bin,
and a cross-spectrum of random signs that no term follows. The writer
requires every edit to land on its side of the rule and every step to hold
sums that an accumulation of `L` blocks can give, checks its decisions
against `Tracker.update`, and reads its files back and solves them again.
It prints for each case the floor and the steps that each rule dropped,
the power ratios of the qualified steps, every pivot against its need, the
fit, the three residual tests, the clamped and window-stopped terms with
the refit, and the expected outputs. It ends with the list of features
below and the cases that show each one, and fails if a feature has no case:
power ratios of 1, 2^16 and 2^25, an empty image bin, a raised weaker
power, side lobes, correlated steps, no pairs, fewer than 3, 433 pairs, a
rejection, each set of fitted terms (all three, gain and skew, gain, skew,
none), a clamp with a refit, a window stop, a term exactly at its window, a
saturated accumulation, a fit too small to move `theta`, `L` of 2^10, 2^21,
2^26 and not a power of two, `m` of 0, 2 and 7, other `TRACK_LIMIT`
values, `theta` and reference far from zero, and both floors.

Each case folder holds `sums.hex` (steps 1 to 511, `Su`, `Sv`, `Cr`, `Ci`
of each step, one 64-bit word a line), `manifest.json` and `expect.txt`,
one decimal value a line:

| Lines | Values |
|---|---|
| 1 to 5 | `blocks`, `update_shift`, `window_bits`, `step_bits`, `saturated` |
| 6 to 11 | `theta`, `reference` |
| 12 to 14 | `result` |
| 15 to 22 | `changed`, `pairs`, `few`, `held`, `rejected`, `clamped`, `at_window`, `correlated` |

`at_window` is judged on `result` whatever the update did, so a held
update of a `theta` on its window shows it. A saturated case still expects
the solve's `pairs`, `held`, `rejected` and `correlated`, with `result`
equal to `theta` and `clamped` low.

The bench holds every input steady while `busy` is high and changes all of
them to random values between `done` and the next start. It prints the
cycles and cycles per pair of every update and the longest one. Only
`track_cycles` (`+cycle_limit=300000`) fails an update that takes longer
than the 300,000 control cycles allowed at 433 qualified steps, so a slow
solver is listed there while the other runs still judge every output. `abort` must leave `busy` low in the next cycle, and a reset
must hold `busy` and `done` low while it lasts. After the second and the
fourth stop the next start comes in the first cycle after the abort or
the reset, and after the others the bench first waits 200 cycles past the
end of a clean update for a `done` that must not come. Each next update
must give the whole result in as many cycles as the clean one.

On the cal_track of 00e5816 `run.sh track` takes about 23 s in Verilator in
either form, vectors and build included. The cal_track of 00e5816 does not
build in Icarus (known misses). Planted faults M039 to M045 (but M042) of
`tests/mutants.csv` sit in its branch conditions, which every rule of its
program goes through.

```
SIMULATORS=verilator sim/unit/run.sh track
UNIT_LENGTH=full sim/unit/run.sh track
python3 sim/unit/track_vectors.py --set full --out /tmp/track three_terms
```

## Control-plane benches

The control-plane benches drive the register file, `mmc_regs`, through its
access port, with the unit under test behind it, so every check reads the
registers that Interface defines. Each access is placed in a 101-cycle
host frame as `host_spi` hands it over (a read in cycle 19, sampled 12
cycles later, a write in cycle 99). The snapshot bench reads whole
memories faster, one read every 24 cycles, to keep the run short. A reset
lasts 32 control cycles and the first access after it is presented in the
first cycle after the release.

The host frame tasks (`pulse_access`, `write_register` and `read_register`)
and their cycle counts are kept in `sim/models/host_frames.svh`, which each
of these benches includes inside its module, so the tasks drive the bench's
own `access_*` signals. `run.sh` passes `-Isim/models` to both simulators.

The device models are in `sim/models/` and the top-level testbench can use
them as they are. `adc_spi_model` is one converter on the shared setup bus,
with its own 32K register array, the test pattern register 0x000D (0x0F
selects the ramp and drives `test_ramp`), read-back in the last 8 bits of a
read frame, and a `silent` input that leaves MISO stuck at `STUCK_LEVEL`.
`spi_flash_model` is a 128 Mbit NOR flash with 4 KB sectors, 64 KB blocks,
the write enable latch, a write-in-progress bit held for `PROGRAM_NS`,
`SECTOR_ERASE_NS` or `BLOCK_ERASE_NS`, and the JEDEC identity `EF 40 18`.
It records every command it receives (`log_opcode`, `log_address`,
`log_bytes`, `log_bits`, `log_time`), so a bench can show that a refused
command never reached it. Both models count what they find wrong in
`errors`:

| Model | Reported |
|---|---|
| both | SCK not low when the select changes, MOSI unknown or moving within the setup or hold time of a rising SCK, SCK high or low for less than `MIN_HALF_NS`, a select high for less than the minimum between frames |
| `adc_spi_model` | a frame of other than 24 bits (also counted in `cut_frames`, and never written), an SCK edge while every select of the bus is high |
| `spi_flash_model` | a program or erase without the write enable latch, any command but read status while a program or erase runs, a page program that wraps within its page, an opcode it does not model (every one outside the port's command set), a select that rises inside a byte (also counted in `cut_commands`) |

A select that rises in the same step as SCK falls is a cut frame, as a
control reset makes it, and is reported once as such.
