Design review
=============

The plan was reviewed before design work by engineers who had no part in
it and worked concrete cases through it. A second review of the plan and the
requirements added cases S1 to S5. The model runs found C1, an
architecture change, and a review of that change by an engineer who had no
part in it added C1a to C1f. Two faults of the control plane that the
known issues of the first full build describe became P1 and P2, each with
its failing case worked through the RTL, and one that the known issues of
the release describe became P3. The lock run found L1, the
structural crossing check X1, and the capture unit testbench, written from
the specification by an engineer who did not write the capture, found U1
and U2, and a look at the hazards of the U1 fix found U3. Its board with
wide lane skews found U4. The review of the field upgrade's background
tracking plan, by an engineer who had no part in it, found T1 to T6 (T6 is
its lesser case), and writing the tracking specification found T7. Each row
gives the failing case, its severity, the fix, and the test or run that
covers it. A row stays open until its test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - One CLKDIVF per converter plus one for processing needs five or six
       dividers, and the device has two per side, each fed from one edge
       clock of that side.
     - high
     - Both converters of a side are captured on the phase-0 data clock,
       and each side has one link PLL whose edge clock also gives the
       processing clock.
     - clock-plan place and route, full place and route, phase-180 lanes
       offset over a whole unit interval in the capture testbench
     - covered (``runs/pnr-clockplan``, ``runs/pnr-main-path``, data phase sweep of ``make top-full``)
   * - R2
     - A sync can land on any of the six processing cycles of the 50 ns
       beat, so latency took six values over 8.33 ns.
     - high
     - The beat cycle is chosen once after PLL lock and every sync starts
       the schedule on it.
     - top-level testbench, syncs on each of the six beat cycles
     - covered (``sim/top``, CI and full, a sync forced on each of the six
       beat cycles, latency spread 0.4 ns per input)

   * - R3
     - Each converter marked its own sample zero, so ``b[n]`` could pair
       with ``a[n+1]`` or ``a[n-1]``.
     - high
     - Sample zero is marked on the phase-0 converter only and the
       phase-180 word follows from both slip counts.
     - capture testbench sweeping the data phase over a word period
     - covered (data phase sweep of ``make top-full``, eight steps over a word)
   * - R4
     - After a converter reset the word divider can restart on the other
       200 MHz edge, and the margin rule then moves sample zero by one word.
     - high
     - The capture stores its clock half and slip counts at sync and
       restores the same sample after retrain.
     - converter resets in mid-traffic on both divider phases
     - covered (``sim/top``, CI)

   * - R5
     - 18-bit spectral words add 1.44 dB of noise, and radix-2^2 transforms
       need 170 multipliers.
     - high
     - Integer-scaled spectral words of 27 to 29 bits, radix-2^4
       transforms, every rounding point budgeted.
     - model noise run per rounding point, synthesis multiplier count
     - covered (``runs/model-noise``, 0.12 dB; 92 MULT18X18D in both chains)

   * - R6
     - The first two SPI clock edges after a reset are lost in the release
       synchronizer.
     - medium
     - The SPI shift logic is reset asynchronously while chip select is
       high.
     - SPI access in the first cycle after each reset
     - covered (``sim/top``, CI)

   * - R7
     - A control reset after an odd number of swaps toggled the bank
       request and swapped to a stale bank.
     - high
     - The bank request is a level, restored from the reported active bank.
       See also S4.
     - control reset in mid-traffic after one and after two swaps
     - covered (``sim/top``, CI, and the pair unit bench)

   * - R8
     - The shipping image sat at address 0, so an update never booted and
       the fallback could be erased.
     - high
     - The update is the primary image at address 0, the shipping image is
       the golden image, and the flash port refuses program and erase over
       the golden image and the last sector.
     - flash access testbench, flash image build checked against the
       layout
     - covered for the port and the image (flash unit bench, control
       bench, ``make flash-image``); open for the boot order, which the
       readable ECP5 documents do not confirm (Configuration flash)

   * - ID
     - With a stationary input a pair gives one complex equation for two
       unknown responses, so a per-pair solve is underdetermined.
     - high
     - A small basis of physical mismatch responses is fitted over all
       qualified pairs.
     - model quality run (images at least 80 dBc below the tone)
     - covered (``runs/model-default-calibration``, one spectrum;
       ``runs/model-quality``, two spectra)

   * - S1
     - Coloured calibration noise leaks into the unwindowed cross-spectrum
       as a term with the shape of skew, and the loop corrects a skew that
       is not there (images near -69 dBc at 90 MHz).
     - high
     - The accumulators window their copy of the spectrum with a three-bin
       Hann sum (-1/4, 1/2, -1/4).
     - model quality run with coloured calibration noise, with and without
       the window, and the accumulator unit bench on the same cases
     - covered (``runs/model-quality``; ``sim/unit`` accumulator runs
       ``cal_coloured`` and ``cal_coloured_no_window`` match the model bit
       for bit)

   * - S2
     - After a converter reset the chosen beat cycle can fall on a word
       clock edge, so a later sync can mark sample zero on either of two
       words.
     - high
     - The word clock half is measured before every sync and sample zero
       is derived from it and the slip counts against one reference phase.
     - top-level testbench, sync after converter resets on both divider
       phases
     - covered (``sim/top``, CI)

   * - S3
     - Each link PLL divides the reference by 5, so the right 120 MHz clock
       takes one of five phases against the left and the input-to-input
       latency difference changes at each lock.
     - high
     - The right link PLL is fed from the left processing clock without
       input division, and the right divider is released in a checked
       phase.
     - top-level testbench with PLL models that lock in a random phase,
       equal latency of both inputs
     - covered (``sim/top`` CI, five power-ups at other lock phases in ``make top-full``); the testbench measure of the lock phase is weak (README)
   * - S4
     - A control reset drops a single request level to bank 0 while bank 1
       is active and bank 0 is half written, and the correction swaps to it.
     - high
     - The request is two levels, one per bank. The correction swaps only
       when exactly the other bank's level is set.
     - control reset across a block boundary with bank 1 active and bank 0
       half written
     - covered (pair unit bench, ``sim/top``, CI)

   * - S5
     - Full-scale DC reaches 2^26 in bin 0 and a clipped square wave 1.27 x
       2^25, which overflows a spectral path scaled for a full-scale tone.
     - high
     - The spectral path is integer-scaled with room for 2^26 times the
       correction gain (see Numeric format).
     - model and RTL tests with full-scale DC and clipped square waves
     - covered (model tests, FFT and pair unit benches)

   * - C1
     - With one injected spectrum the bandwidth response is almost a
       multiple of the skew response, and only a small curvature separates
       them. Self-noise in that weak direction left a -78.2 dBc image after
       1.4 million averaged blocks (26 s), and two of six single-spectrum
       runs missed 80 dBc.
     - high
     - The default calibration injects one broadband spectrum and averages
       2^25 blocks per pass, the length that the self-noise arithmetic gives
       for three standard deviations of margin with a white injection
       (Calibration, section Default calibration with one spectrum). Two
       spectra of opposite tilt, selected by ``cal_shape`` (an assumed
       front-end capability), remain an option that needs 1.6 s.
     - default calibration at full length on three white seeds and a
       coloured one, model quality run with two spectra
     - covered (``runs/model-default-calibration``, worst image -83.9 to
       -91.7 dBc on three white seeds and -84.1 dBc coloured, 10.7 min)

   * - C1a
     - If the front end ignores ``cal_shape`` and sends the same white
       signal in both halves, a pass of 40,960 blocks leaves -65.5 dBc and
       nothing notices.
     - high
     - The platform group must confirm the two shapes and the pin. The
       solver compares the two halves' band-edge powers and flags a pass
       whose tilts are missing.
     - solver unit bench with the same white signal in both halves
       (``cal_tilt_missing``): the flag rises and theta stays. The
       calibration bench's full run sends the same signal from the pins
       through a whole two-spectrum pass: the flag shows in
       ``CAL_STATUS``, theta is kept and no bank is built
     - covered in RTL; the front-end capability stays assumed, and the
       default mode does not depend on it
   * - C1b
     - Shapes with a weak tilt or a flat floor 10 dB below the mean leave
       images between -72 and -79 dBc.
     - medium
     - The weak end of each shape must lie at least 20 dB below the mean
       at 5 and 95 MHz (a front-end requirement), measured every pass by
       the solver's tilt check (Calibration, section Pass checks).
     - solver unit bench (``cal_tilt_missing``, ``cal_short``)
     - covered
   * - C1c
     - A qualification floor on the weaker bin of a pair drops the edge
       pairs that carry most of the information (-67 dBc).
     - medium
     - A step qualifies on its stronger bin against a floor 42 dB below
       the mean, with the two bins at most 48 dB apart (Calibration,
       Solver).
     - model quality run
     - covered
   * - C1d
     - A weight of ``1/((Pk + Pm)/2)^2`` leaves only 0.8 dB of margin with
       the tilts.
     - medium
     - Each equation is normalized by ``sqrt(Pk Pm)``, which is the weight
       ``1/(Pk Pm)`` (Calibration, Solver).
     - model quality run
     - covered
   * - C1e
     - Accumulating both halves into one bank gives a spectrum symmetric
       about fs/4, like white, and -65.5 dBc.
     - medium
     - Each half is accumulated and handed over on its own, and the normal
       equations of the two halves are added before the solve. The
       sequencer switches the shape between the halves.
     - model quality run (per-half sums), calibration bench full run
       (three two-spectrum passes at the pins)
     - covered
   * - C1f
     - Background tracking has no injection, so with white-like live
       signals a refit over 0.8 s leaves -65.5 dBc.
     - medium
     - The tracker averages 2^21 blocks per update and holds the weak
       direction when its pivot is below the limit that Calibration, section
       Weak directions, derives.
     - tracking quality runs on white noise, band-limited noise and
       content symmetric about a quarter of the sample rate
       (``runs/model-tracking``); bandwidth is held on all of them
     - open (bandwidth is held on every one of these signals, but from the
       default one-injection calibration four signals miss 80 dBc through
       the weak direction, and from a two-spectrum start of 2^16 blocks per
       spectrum a skew drift under a lone tone below about 8 MHz still
       reaches -70.7 dBc, ``runs/model-tracking``)

   * - T1
     - A 0.99 full-scale tone with its image at -84 dBc over 2^21 blocks gives
       ``Su = 2^53`` and ``Sv = 3.6e7``. The calibration solver rounds the
       weaker mantissa to 0 and divides by ``g = 0``, ratios from 2^16 to
       2^25 overflow ``ru``, ``m`` and ``N``, the weight ``u / v`` lets the
       tone dominate, and a shift of 5 saturates the scaled input for any
       tone above -24 dBFS.
     - high
     - Tracking normalizes each equation by the stronger power, raises the
       weaker to at least 2^-16 of it, so no pair outweighs an equal pair by
       more than 2^16, and has its own accumulator shift of 9, which holds a
       full-scale tone. Every width is derived (Calibration, section Tracking
       solver).
     - model tests at ratios 1, 2^16, 2^25 and an empty image bin
       (``tests/model/test_tracking.py``); solver unit bench bit-exact with
       the model; tracking quality run on full-scale tones
     - covered (model tests pass; ``tb_cal_track`` matches the model on 35
       cases, ratios 1, 2^16 and 2^25 and an empty image bin among them;
       ``runs/model-tracking`` full-scale tone runs)
   * - T2
     - One tone gives two real equations for three unknowns, so every Schur
       pivot collapses together, and a threshold that holds bandwidth on
       white noise holds all three terms on a tone. A 0.5 ps skew drift then
       leaves the 70 MHz image at -79 dBc for ever.
     - high
     - Bandwidth is judged on the three by three system and held if weak,
       and gain and skew are then judged on the two by two system, where a
       tone separates them. The limits follow from the noise of the held
       estimate and from the chain's own image (Calibration, section Weak
       directions).
     - tracking quality runs with single tones at five frequencies under a
       skew drift, images after every update
     - open (``runs/model-tracking``: tones from 10 to 89 MHz follow a 1 ps
       skew drift, a 4.9 MHz tone holds skew and misses 80 dBc, and from the
       worse default calibration four of the signals miss it through the
       weak direction)
   * - T3
     - A controller that syncs before each acquisition every 20 s never lets
       a 40.3 s update end if a sync abandons it, and under the
       calibration's rules the second abandonment ends the command. A
       converter of input 1 held in reset for 2 s passes the 1.342 s start
       limit and ends tracking of input 0 too.
     - high
     - A sync drops only the block it cuts. A converter reset, retrain,
       alignment loss or processing reset abandons only that input's update,
       which starts again after 8 aligned blocks of its own schedule.
       Tracking has no start limit and never fails on abandonment, and
       ``TRACK_STATUS`` shows the wait (Interface, section
       Tracking command).
     - calibration testbench with a sync every few updates, and a converter
       of one input held in reset across several start waits while the
       other input keeps updating
     - covered (the CI tracking case syncs in an accumulation and resets a
       converter of input 1 while input 0 accumulates; the full form holds
       input 1's converters in reset through three start limits while input
       0 updates, then restarts input 1 8 to 9 blocks after alignment
       returns, and those checks pass, ``runs/release-2.0``)
   * - T4
     - The alignment-lost bit reaches the accumulator input 3 cycles after
       the capture, while a word reaches the first tap of its block 1,224 to
       2,452 cycles later. A clip flag sent the same way marks the wrong
       block, the every-second-block rule then takes the block that holds
       the clipped word, and no unit detects a full-scale code.
     - medium
     - A full-scale detector per input at the framing input keeps a body
       and a tail bit per hop, and the block's flag, complete 1224 cycles
       before its first tap, is delayed by the fixed schedule to that tap.
       A clipped block is never taken, and a skip moves the parity onto the
       next clean block (Calibration, section Clean blocks).
     - model tests of the word-to-block rule and the blocks taken;
       calibration testbench with clipped bursts at several offsets in the
       block, checking from the model which blocks were taken
     - covered (model tests pass; the calibration testbench's CI tracking
       case places twelve bursts on each input, at the hop ends, across a
       block's first word and over two adjacent blocks, and the blocks
       taken match the model's clean-block rule)
   * - T5
     - At 90 MHz 0.35 ps of skew is -80 dBc. With ``m = 2`` a persistent
       0.35 ps bias passes any step limit above 0.09 ps, and with the limit
       below that a 0.5 ps drift built up in an hour of silence is rejected
       at every update.
     - medium
     - Each term stays in a window around the last calibration, a step
       above the limit is clamped, not rejected, and a limited term is
       fixed while the others are fitted again. Correlated content is
       caught by a pair limit and the fit residual, and the signals that
       still bias the estimate are listed (Calibration, sections Window and
       step limit and Signals that still bias the estimate).
     - tracking quality runs with an hour of silence and drift then a
       signal, and with content symmetric about a quarter of the sample rate
     - open (``runs/model-tracking``: after an hour of silence the drift is
       followed within 9 to 19 updates, and correlated symmetric content
       holds; ``tb_cal_track`` checks the window and the step clamp of the
       RTL against the model)
   * - T6
     - A stop after the builder has set the request level does not withdraw
       it, so the chain swaps while ``theta`` stays old.
     - low
     - ``theta`` is committed with the request, and a stop after the request
       waits for the swap.
     - calibration testbench, stop in every tracking state, ``theta``
       checked against the bank in use
     - open (the tracking command bench stops in every state and checks
       ``theta`` against the bank in use, and passes; at the pins the stops
       while accumulating, solving and swapping pass their own checks, but
       the stop while building was not reached and the checker's model
       disagrees on the stops after a dropped solve, ``runs/release-2.0``)
   * - T7
     - A control reset between the request and the swap clears the request
       levels and reloads them from the active bank, so the chain keeps the
       old bank while the committed ``theta`` is the new one.
     - low
     - Each input keeps the ``theta`` it had before the commit and the bank
       that each belongs to through a control reset, and after the reset
       ``theta`` takes the value of the bank in use (Interface,
       sections Tracking command and Events during tracking).
     - tracking command testbench (``tb_sequencer_track``, the sequencer
       with ``mmc_regs`` and ``cal_theta``), control reset in every tracking
       state, between a request and its swap and just after the swap
     - covered (every control reset case passes; the bench has two other
       listed misses, known issue 19)
   * - P1
     - A processing reset of one side in mid-accumulation, with no retrain
       and sync from the host afterwards, leaves the calibrate command in
       state 5 for ever. A left processing reset during the settle stops
       the block ticks that the settle counts, with the same result.
     - medium
     - The settle and every accumulation start are limited to 2^26
       control cycles (1.342 s), twice the sequencer's own training
       allowance. Past it the command fails with ``SEQUENCE_STATE`` bits 5
       and 7 and the injection off (Interface, section Sequencer and
       calibration).
     - sequencer unit bench with a schedule that does not return and with
       the block ticks stopped in the settle, and a restart just inside
       the limit; calibration bench, processing reset with the retrain and
       sync inside the limit
     - covered (``sim/unit`` sequencer bench, calibration bench, release
       run)
   * - P2
     - After a board reset of the FPGA alone, converters that still send
       the test ramp were taken as sending normal output until the next
       setup write. A ``TRAIN`` and a ``SYNC`` from the host then streamed
       the ramp with alignment lost clear in every header.
     - high
     - The board reset makes every test pattern setting unknown, and the
       headers treat an unknown setting as a pattern. When the control
       reset ends with a setting unknown, the sequencer reads the test
       pattern register of all four converters back, and a whole read
       frame sets the flag from the converter's answer as a write frame
       does from its data (Interface, section Converter setup).
     - control bench from the pins: board reset while the converters send
       the ramp, headers before and after the read-back and after the
       host selects normal output, a silent converter, a control reset
       that cuts the read-back
     - covered (control bench, release run)
   * - P3
     - A converter reset, a ``TRAIN`` or a converter that stops during a
       calibrate command left both accumulations running, so the side's
       accumulator counted blocks of zero or untrained words into
       ``CAL_BLOCKS`` and the solver fitted them with no flag.
     - high
     - The side's alignment-lost bit abandons that input's accumulation
       two processing cycles after the header bit, at least 1221 cycles
       before a block with a marked word reaches the taps. Every start
       waits for 8 whole blocks with both sides aligned, the restart
       follows the rules of a processing reset, and ``SEQUENCE_STATE`` bit
       20 shows it (Calibration, section Abandoned accumulations).
     - sequencer unit bench (no start while an input is unaligned or
       within 8 blocks after, bit 20, the start limit), calibration bench
       with a converter reset in mid-accumulation (CI) and a ``TRAIN``, a
       second abandonment and the start limit (full run), every taken block
       checked against the model
     - covered (release 1.1 run). A converter stop during an accumulation
       is not exercised.
   * - L1
     - Over 24 power-ups and relocks the left capture took its start beat
       from the gap in its word clock's write count. That clock starts on
       either 200 MHz edge at each training, so the latency of input 0 fell
       in two groups 5 ns apart (42.8253 to 42.8265 and 42.8301 to 42.8315
       us, 1.25 composite samples).
     - high
     - The start beat is chosen once per lock, after the first training,
       as the cycle whose pin-time fraction lies nearest half a word. The
       elastic buffer read stays at least 3.9 words after its write
       (Latency, section Elastic buffer margin).
     - lock run, input 0 latency within one composite sample over 24
       locks on both word clock halves
     - covered (``runs/locks``, 42.8303 to 42.8315 us, 1.23 ns)
   * - X1
     - ``STATUS.TRAIN_ERROR`` gated the pairing range flag of the
       converter word clock with the trained level of the processing clock
       in front of its synchronizer, a combinational crossing that the
       routed-delay bounds do not show.
     - low
     - The flag is taken into the processing clock two cycles after trained
       is seen, with the delays, slips and pairing (Clocks and resets,
       crossing table).
     - structural crossing check of the CI netlist (``flow/crossing_check.py``)
     - covered (``runs/crossing-check``)
   * - U1
     - A phase-180 converter that stops sending drops its clock activity
       flag, but the capture stays aligned, so the chain takes ``b = 0``
       words in frames with alignment lost clear.
     - high
     - The release treats a stopped phase-180 data clock as a stopped word
       clock. The side loses alignment and stays unaligned until it is
       retrained or synced (Interface, section Link).
     - capture testbench, ``capture_stop180`` in the short and long forms
     - covered (``sim/unit``, Verilator and Icarus)
   * - U3
     - With the U1 fix, the phase-180 data clock's activity decides
       alignment. That clock is sampled without a trained delay and its
       edges lie about one period from the edge clock's, so on a board
       where both samples of each period fall on edges and read one level,
       a running converter is taken as stopped and its side stays
       unaligned.
     - high
     - A word counts as quiet only if each phase-180 lane has also held
       one level for four words. With the converter's noise (3.7 LSB rms
       for the assumed 76 dBFS) and its input at rest, 18 samples in a
       row must then all read 0 or all read -1, about once in 10^17
       words (Interface, section Link).
     - capture testbench, a running phase-180 converter whose data clock
       reads one level, then stopped (``capture_clock_level``)
     - covered (``sim/unit``, Verilator and Icarus)
   * - U2
     - A training that fails on lane 6 stuck at zero leaves ``LANE_EDGE``
       at zero, because the no-edge flags are taken into the processing
       clock only once trained is seen.
     - low
     - The no-edge flags are also taken one cycle after a training error
       is seen. They are static from the lane scan until the next start,
       so the crossing keeps its quasi-static guard (Clocks and resets,
       crossing table).
     - capture testbench, ``capture_no_edge`` in the short and long forms
     - covered (``sim/unit``, Verilator and Icarus)
   * - U4
     - On a board with lanes 1 to 3 up to 2.9 unit intervals after lane 0
       of their converter, lane 6 was sampled three bits after lane 4,
       whose slip was 2, so its own slip had to be -1. At the first carry
       into it the window one bit older also counted up and was the only
       candidate left, and the slip search took it. The 63-word ramp check
       saw no carry into the lane, which comes every 256 words, so the
       training ended trained with no error and the stream had lane 6 one
       bit out of place.
     - high
     - A slip is taken only after the word that follows the carry, in
       which every window one to three bits off changes. The check after
       the slip search compares 32,768 ramp words of both converters, so
       every bit changes in it. The lane skew that a training always
       corrects, 3.075 ns either way, is derived in Interface, section
       Lane training.
     - capture testbench, ``capture_wide_skew`` in the short and long
       forms, and the long ``capture_boards``, whose board 7 trained with
       lane 6 out of place under Icarus
     - covered (``sim/unit``, Verilator and Icarus, short and long forms)
