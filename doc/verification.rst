Verification
============

The bit-exact model defines every result of the signal path, and every
other check is judged against it or against a figure of this
specification. Tests run at four levels: the model's own tests and runs,
unit testbenches that compare one RTL unit with the model's vectors, a
self-checking top-level testbench that drives the pins through the
project's ECP5 primitive models, and the flow runs on the real device
database. Every test and script prints its progress and ends with a line
``N passed, N failed``, and a check that cannot run counts as failed.

CI runs the short form of each level in about twenty minutes. The full
make target runs the long forms and every run that a release needs, from a
clean checkout, outside CI.

Tests and runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 12 14

   * - Test or run
     - What it covers
     - Review rows
     - Where
     - State
   * - model tests (``python3 -m pytest tests/model``)
     - fixed-point operators, both transforms against their stage
       equations and NumPy, coefficient packing, the pair unit, stream
       continuity across blocks, bank selection by the two request levels,
       full-scale streams that must never wrap, link frames and vectors.
       The tracking model: clipped words to blocks and the blocks taken,
       the solver's widths at power ratios of 1, 2^16 and 2^25 and with an
       empty image bin, the terms chosen per signal, clamps, window, refits
       and the fit residual. The tracking solver's program in its
       instruction-level simulator against the model, and its cycles at 433
       pairs against 300,000
     - R5, S4, S5, T1, T2, T4, T5
     - CI
     - exists
   * - noise run (``python3 -m model.noise``)
     - rise of the noise floor in total and per rounding point for
       full-scale tones, and no wrap for full-scale DC, clipped square
       waves and alternating full-scale codes through three banks
     - R5, S5
     - full (``make model``)
     - run, record in ``runs/model-noise``
   * - calibration quick run (``python3 -m model.quality --quick``)
     - calibration machinery, integer against float solver, the
       block-edge bias with and without the window
     - ID, S1
     - CI
     - exists
   * - calibration full run (``python3 -m model.quality --full``)
     - images of 40 full-scale tones against -80 dBc after calibration
       with white, coloured and two tilted spectra at short lengths
     - ID, S1, C1
     - full
     - exists
   * - default calibration at full length (``make model-long``)
     - one pass of 2^25 blocks from the identity kernels with a white
       injection on three seeds and ``w[n] + 0.5 w[n-1]`` on one, the 40
       tones against -80 dBc, and the same at every power-of-two prefix
     - ID, C1
     - full (hours)
     - run, record in ``runs/model-default-calibration``
   * - tracking quality runs (``make model-tracking``,
       ``make model-tracking-start``)
     - updates of 2^21 blocks on the model's converters from two recorded
       default calibrations and from four stronger starts, with the worst
       of 40 full-scale tones after every update against -80 dBc. Drift
       runs of two hours under single tones from 4.9 to 88.6 MHz, eight
       tones, band-limited and white noise, and hold runs on silence, tones
       at and near a quarter of the sample rate, content symmetric about
       it, a modulated carrier, clipping, and an hour of silence with drift
       before a signal returns (Calibration, section Starting calibration)
     - C1f, T1, T2, T5
     - full (hours)
     - run, record in ``runs/model-tracking`` with its misses
   * - unit testbenches (``sim/unit/run.sh``, Verilator and Icarus)
     - forward and inverse transform, pair unit and chain against the
       model's vectors bit for bit, including full-scale DC, a clipped
       square wave, a bank swap and a misplaced block start, with no
       word or clip flag outside a live frame. The accumulator, solver and builder against the calibration vectors bit
       for bit, with coloured noise and the window on and off, a missing
       injection, a missing tilt, saturation, steps on the power ratio limit, a block cut short and each of
       the accumulator's three domains reset alone. The converter setup
       master, the snapshots and the flash port against their own device
       models, with stalls, refusals and resets. The link alone with a
       stand-in for the chain (training blocks, the test pattern hold) and
       the test pattern flags against the setup master and four converter
       models: read answers taken on SCK edges 17 to 24, a converter that
       leaves MISO undriven, cut frames, and the unknown settings after the
       board reset. The word clock watch of the capture's buffer release
       alone, with the word clock held steady, wandering across a sampling
       edge and stopped. The sequencer alone with behavioural units: every
       command, the state order, the setup frames, the solver and builder
       requests for one and several passes, a stop in every state,
       failures and restarts, the injection held between passes, the start
       limit (reached and just missed after an abandoned accumulation,
       with the block ticks stopped in the settle), the failure bits, an
       input's alignment lost in the settle, in mid-accumulation and until
       the start limit (no start while it is set or within 8 whole blocks
       after it, the restart flag of ``SEQUENCE_STATE`` bit 20), and the
       test pattern read-back after a control reset (Verilator only).
       The tracking solver ``cal_track`` with the basis ROM against the
       model bit for bit on every output, with ``abort`` and a control
       reset in mid-update and the cycles of every update of 433 pairs
       against 300,000 (``run.sh track``). The tracking command on the
       sequencer, register file and theta store with models of the units
       around them (``run.sh tracking``, Verilator only): every
       ``TRACK_STATUS`` state, the order in which the solver serves the
       inputs, the bank built, the ``theta`` commit and the next start,
       every row of Interface, section Events during tracking, including a
       stop in every state and a control reset between a request and its
       swap, the refusals and the tracking registers.
     - R5, R8, S1, S4, S5, C1a, C1b, P1, P2, T1, T3, T6, T7
     - CI (Verilator), full (both simulators)
     - exists
   * - capture testbench (``sim/unit/run.sh capture``, Verilator and
       Icarus)
     - the left capture alone with its ECP5 primitive models and converter
       models that send every bit with its own lane skew and wander. Every
       chain word against the samples sent, sample zero after each sync
       and after each rejoin, the pairing of ``b[n]`` with ``a[n]``, lane
       skews beyond a unit interval and every slip value, the phase-180
       lanes offset over a whole unit interval, the data phase swept over a
       word period, converter resets that restart the word clock on both
       edges with the data phase moved, converters that stop, training
       errors. After every training that ends trained, a stream in which
       every bit of both converters rises and falls must match word for
       word. Lane skew sweeps to 8 unit intervals accept only a training
       that is right or ends with ``TRAIN_ERROR``, and none refused
       inside the range of Interface. Lanes moved by a bit or a word after
       a good training must fail the stream check
     - R1, R3, R4, S2, U4
     - CI (short form, Verilator), full (both forms, both simulators)
     - exists, no listed miss
   * - top-level testbench (``sim/top``)
     - pins to pins against the model with short frames, stalls, errors,
       resets and drifting clocks. The latency cases of Latency, section
       What the testbench must show. Each domain reset alone, in
       mid-traffic, with a register access in the first cycle after it.
       Every row of Interface, section Where requests meet. Control resets
       after one and after two swaps, and across a block boundary with the
       idle bank half written.
     - R2, R4, R6, R7, S2, S3, S4
     - CI (short), full (full length in Verilator)
     - exists, with the misses listed in ``sim/top/known_misses.txt``
   * - lock run (``make top-locks``, ``sim/top/run.sh locks``)
     - 24 power-ups and relocks of the main-path testbench over all five
       phases of the left link PLL on both divider halves, both control
       PLL phases, both right divider halves and both halves of each word
       clock, with a sync forced on each of the six beat cycles. At every
       lock the same sample on both inputs and the same latency at the next
       sync, and over the locks the latency of input 0 within one
       composite sample, with and without the reported reference fraction
     - R2, S3, L1
     - full
     - exists, record in ``runs/locks``, no listed miss
   * - calibration bench (``sim/top/run_calibration.sh``)
     - pins to pins: passes through the sequencer with a front-end model,
       the taps, sums, theta, flags and built banks against the model bit
       for bit, every output word before and after each swap, an
       accumulator reset and its restart, control resets in mid-solve and
       mid-build, a missing injection and a saturating input. A sync, a
       processing reset and a training during a calibrate command, and a
       bank request that replaces a pending one. Four syncs in one
       accumulation (in a skipped block, in a taken block, after a whole
       taken block and after a whole skipped block), with the blocks that
       each accumulator took checked against Calibration, section Blocks
       taken. A converter reset of input 0 in mid-accumulation and its
       retrain: the accumulation abandoned with no ``done``, both
       accumulators started again 8 to 9 left blocks after the headers
       show the input aligned, ``SEQUENCE_STATE`` bit 20, and the taps of
       every block committed against the model, none from the unaligned
       stretch. The full run closes the loop over three two-spectrum
       passes, with the injection and the calibrating header bit held
       between them, and runs a two-spectrum pass whose front end does
       not tilt, checking the tilt flag at the pins. It adds a ``TRAIN``
       of input 1 in mid-accumulation with the same restart checks, a
       second abandonment of one accumulation (bit 5) and an input that
       stays unaligned until the start limit (bits 5 and 7). The tracking
       cases run the command at the pins with ``TRACK_BLOCKS`` 1024, the
       checker following every update through the model: the refusals
       without a reference and with a bad ``TRACK_BLOCKS``, clipped bursts
       with the blocks taken and ``TRACK_SKIPPED`` checked, a ``SYNC``, a
       converter reset of one input and a stop (CI). The full run adds two
       complete updates of each input with their sums, ``theta``, flags
       and banks, syncs inside updates, the converters of input 1 held in
       reset for three start limits while input 0 goes on, and stops while
       an input is solved, built and swapping.
     - ID, S4, R7, C1a, C1b, C1e, P1, T3, T4, T6
     - CI (short), full
     - exists
   * - control bench (``sim/top/run_control.sh``)
     - pins to pins: every register, the bring-up command, converter setup
       frames on the wire, snapshots against the stimulus, flash commands
       with busy time and refusals over the golden image and the last
       block, each domain's reset with an access in the first cycle after
       it, and the outcomes of Interface, section Where requests meet.
       ``STATUS`` bits 7 and 31 while the phase-180 converters run, after
       converter 1 stops its data clock and while the word domain of input
       0 is in reset with converter 1 running. A ``TRAIN`` held through
       a converter reset that is requested again during its restart wait,
       a converter reset and a second ``TRAIN`` during a training, each
       with ``TRAIN_BUSY`` held to the outcome and the outcome timed. The
       link pins through a board reset in mid-word while training frames
       are sent. The
       test pattern read-back at power-up and after a board reset in
       mid-traffic with every converter on the ramp: ``ADC_PATTERN``, the
       frames on the wire, a control reset that cuts the read-back, a
       command and a setup write refused during it, the link headers
       after ``TRAIN`` and ``SYNC`` and after the host selects normal
       output, a converter that does not drive MISO, a control reset with
       every setting known. The full run adds a read-back stopped after
       its first frame
     - R6, R8, P2
     - CI (short), full
     - exists, misses listed in ``sim/top/known_misses_control.txt``
   * - rates run (``make rates``, ``sim/top/run_rates.sh``)
     - pins to pins over 2000 blocks per input with the converter clocks
       wandering. Over a window of whole blocks it counts the words and
       data clock edges at each converter's pins, the samples at each
       capture output, the blocks at each tap port, the edges of each link
       clock, the bits of every lane, the frame pulses and the data frames,
       and checks each count against the rate of the specification. Over
       the whole run every capture output word must follow the stimulus,
       every header index must arrive once and in order, and every link
       word must match the model. During a calibration started over the
       host port it counts the blocks that each accumulator takes and sums,
       the values taken per second and the load of the sum port.
     -
     - full
     - exists, record in ``runs/rates``
   * - flash image check (``make flash-image``)
     - the combined image built by ``scripts/flash_image.py`` from the
       working tree's bitstream and the shipping image rebuilt from
       404d457 (``make shipping``, which requires the release run's
       bitstream hash), walked by ``scripts/check_flash_image.py`` against
       the layout of Configuration flash, and five damaged copies that
       must fail
     - R8
     - full
     - exists
   * - shipping compare (``make shipping-compare``)
     - pins, I/O buffer settings, bank voltages, ``SYSCONFIG``,
       ``FREQUENCY`` and ``PERIOD`` lines, the RTL's clock primitives and
       I/O attributes, the device and constraint options that ``pnr.sh``
       gives nextpnr and the regions that its pre-place script gives the
       capture, chains, output reorders and links, each against release
       1.2 (404d457). Any difference fails.
     -
     - CI, release
     - exists
   * - unit size table (``make unit-sizes``)
     - LUT4, FF, DP16KD and MULT18X18D of every instance of ``mmc_top``
       against release 1.2, and the flattened image's growth against a
       tenth of release 1.2's image
     -
     - release
     - exists
   * - lint (Verilator ``--lint-only -Wall``)
     - every RTL file, each waiver justified where it is made
     -
     - CI (``scripts/lint.sh``)
     - exists, clean
   * - pin plan checks (``flow/pinplan.py --check``, ``scripts/pins_rst.py --check``,
       ``flow/io_check.py``)
     - pins against the device database and the bank rules, constraint
       file and this specification up to date, netlist ports against the
       plan, and every port's ``LOCATE`` and ``IO_TYPE``, ball, standard,
       termination and bank voltage compared across the RTL or netlist,
       the constraint file, the plan and Pins and banks, with the gearing
       clocks of the CI netlist
     - R1
     - CI
     - exists
   * - synthesis and packing (``flow/ci.sh``)
     - the whole design through yosys, the port check and the resource
       report against the device (156 multipliers at most)
     - R5
     - CI
     - exists
   * - clock-crossing check (``flow/crossing_check.py``, a step of
       ``flow/ci.sh``)
     - every flop, block RAM port, LUT RAM and I/O gearing cell of the CI
       netlist has a clock traced to a pin, PLL output or divider. Every
       flop whose data, enable or reset cone holds another clock's flop or
       an input pin is the first stage of a synchronizer, or is listed in
       ``flow/crossings.csv`` with its guard. A first stage must take one
       flop, pin or PLL lock through wiring. Logic in front of a first
       stage, bits of one bus that enter a unit through separate two-flop
       synchronizers, and listed rows that match nothing, fail. A reset
       flop that takes a flop of its clock cleared by a reset of other
       sources is reset by each of those sources too, or is listed.
     -
     - CI
     - exists, see Clock-crossing check
   * - clock-plan place and route (``flow/clockplan/run.sh``)
     - the clock plan on a stand-in top level with the real pins, three
       PLLs, four CLKDIVF and both edge clock bridges, on four seeds, with
       its crossing table
     - R1
     - full
     - exists
   * - whole-design place and route (``flow/full.sh``)
     - every clock met, hold included, on the committed seed and on at
       least one of three others, and the crossing bounds of Clocks and
       resets
     - R1
     - full
     - exists, with ``flow/crossings.csv``
   * - four-state run (``make four-state``, ``sim/top/run_four_state.sh``)
     - power-up, PLL lock, training, a sync and the first data frames on
       both links in Icarus, with the converter resets, the front-end
       pins, a setup frame to each converter and a flash command on the
       way. No output port may carry X or Z after its domain's reset has
       ended, every output bit must reach 0 and 1, and no register read
       may carry X or Z, with every address of the map read once. Each
       planted fault must be caught.
     -
     - full (Icarus, 12 to 15 minutes)
     - exists, record in ``runs/four-state``
   * - line coverage (``make coverage``)
     - Verilator line coverage of every file under ``rtl/`` over the full
       runs of the three top-level testbenches and the CI run of the
       calibration bench, merged and judged against 90% of the lines by
       ``scripts/coverage.py``, with the exclusions of
       ``sim/top/coverage_exclusions.txt``. The unit benches are reported
       beside the figure and not counted in it.
     -
     - full
     - exists, record in ``runs/coverage``
   * - gate-level smoke test (``make gate``, ``sim/gate/run.sh``)
     - the main-path testbench's CI case at the pins of the Verilog
       netlist written by the flow's own ``synth_ecp5 -nowidelut`` run,
       with the yosys models of the fabric cells, the project's
       ``DP16KD`` model (checked against a plain array before each
       build) and the ``sim/ecp5`` models of the clock, I/O and
       multiplier primitives. Every check of the RTL run must pass, and
       every latency and sample zero must match an RTL run of the same
       case. A copy of the netlist with one LUT inverted in the pair
       unit's output must fail the data check, which shows that the
       netlist and not the RTL was simulated. Zero-delay, so it checks
       function and latency in cycles, not timing.
     -
     - full (about two hours, most of it the C++ compile)
     - exists, record in ``runs/gate-level``
   * - equivalence of rewritten units (``make formal-equiv``,
       ``tests/formal/equiv_reference.sh``)
     - each unit rewritten after release 1.0 against its earlier form in
       ``tests/formal/reference``: the link's word choice and the copies
       of its gearing reset (reference: release 1.0, 8577a1e) and the
       accumulator input's last tap flag (reference: 708be22, the tree
       with the alignment rules just before the rewrite). Only the
       gearing reset changes function, because its copies leave reset
       one processing cycle after the link reset, so the proof takes the
       reference's gearing reset through one such release flop
       (``tests/formal/link_tx_reference.sed``). The capture's proof of
       its renamed result condition was retired when the lane trainer
       changed function (design review U4). yosys matches the signals of
       both by name, proves them equal by induction over five cycles from
       equal states (``equiv_simple``, ``equiv_induct``) and treats
       submodules and primitives as black boxes. Such a proof holds from
       any state in which both forms agree, so the start after reset
       rests on the unit and top-level benches. A copy of each unit with
       one planted change must fail the proof.
     -
     - CI
     - exists
   * - planted faults
     - at least three faults drawn into copies of the design, one in the
       constraints or flow settings, each of which CI must catch
     -
     - CI (``scripts/mutants.py run --ci``)
     - exists, see Planted faults

Design review rows
------------------

The table gives, for each row of Design review, the test or run that must
pass before the row is closed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Covered by
   * - R1
     - clock-plan and whole-design place and route, pin plan checks,
       capture testbench with the phase-180 lanes offset over a unit
       interval
   * - R2
     - top-level testbench, syncs on each of the six beat cycles
   * - R3
     - capture testbench, data phase swept over a word period
   * - R4
     - capture and top-level testbenches, converter resets on both divider
       halves with drifted data phase
   * - R5
     - model tests, noise run, unit testbenches, synthesis resource report
   * - R6
     - top-level testbench, SPI frame in the first cycle after each reset
   * - R7
     - top-level testbench, control reset after one and after two swaps
   * - R8
     - flash port unit bench and control bench (refusals over both
       protected regions), flash image check
   * - ID
     - calibration full run, default calibration at full length
   * - S1
     - calibration quick and full runs and the accumulator unit bench,
       each with and without the window
   * - S2
     - capture and top-level testbenches, sync after a converter reset that
       moved the word clock
   * - S3
     - top-level testbench, PLL models that lock in a random phase, both
       inputs fed the same ramp
   * - S4
     - model tests (request levels), top-level testbench with a control
       reset across a block boundary while the idle bank is half written
   * - S5
     - model tests, noise run, unit testbenches with full-scale DC and a
       clipped square wave
   * - C1
     - default calibration at full length, calibration full run
   * - C1a, C1b
     - solver unit bench, missing tilt (``cal_tilt_missing``), and the
       calibration bench's full run, a two-spectrum pass without the tilt
       seen at the pins
   * - C1e
     - calibration bench, full run (two spectra, each half accumulated and
       handed over on its own)
   * - L1
     - lock run, latency of input 0 within one composite sample over every
       lock on both halves of the left word clock
   * - P1
     - sequencer unit bench (start limit reached after an abandoned
       accumulation with the schedule or the accumulator not back, a
       restart just inside it, the block ticks stopped in the settle), and
       the calibration bench (right processing reset with the retrain and
       sync inside the limit)
   * - P2
     - control bench (board reset while the converters send the ramp,
       headers before and after the read-back and after the host selects
       normal output, a converter that does not drive MISO, a control
       reset that cuts the read-back), test pattern unit bench (read
       frames and unknown settings)
   * - C1f
     - tracking quality runs on white noise, band-limited noise and content
       symmetric about a quarter of the sample rate, with bandwidth held
   * - T1
     - model tests at power ratios of 1, 2^16 and 2^25 and an empty image
       bin, tracking solver bench bit-exact with the model, tracking quality
       runs on full-scale tones
   * - T2
     - tracking quality runs with single tones at several frequencies under
       a skew drift, images after every update
   * - T3
     - tracking command bench and calibration bench (syncs inside updates,
       the converters of one input held in reset across several start
       limits while the other input keeps updating)
   * - T4
     - model tests of the word-to-block rule, chain unit bench (the clip
       flag at each block's first tap), calibration bench with clipped
       bursts and the blocks taken checked against the model
   * - T5
     - tracking quality runs with an hour of silence and drift before a
       signal, and with content symmetric about a quarter of the sample
       rate
   * - T6
     - tracking command bench and calibration bench, a stop in every
       tracking state with ``theta`` checked against the bank in use
   * - T7
     - tracking command bench, control reset between a request and its swap
   * - P3
     - sequencer unit bench (no start while an input is unaligned or within
       8 left blocks after, bit 20, the start limit with an input that
       stays unaligned), calibration bench (converter reset of input 0 in
       mid-accumulation in CI, and in the full run a ``TRAIN`` of input 1,
       a second abandonment and the start limit, every taken block against
       the model)

Clock-crossing check
--------------------

``flow/crossing_check.py`` reads the JSON netlist that ``flow/ci.sh``
synthesizes and fails unless every clock crossing in it is accounted for.
It runs in about 10 s. You can run it on any synthesis of ``mmc_top``::

   python3 flow/crossing_check.py --list build/flow/ci/mmc_top.json

Clocks are traced from each sequential element back through DCCA,
ECLKBRIDGECS and ECLKSYNCB to an input pin, a PLL output or a CLKDIVF
output, and each of those is a domain of its own. A clock that reaches a
flop from logic, or an element with no clock, fails the check. A block RAM
port is a flop of its own clock that reads what the other port writes,
and in the 36-bit modes ``DOA`` belongs to the read port. An IDDRX2F or
ODDRX2F is a flop of its word clock.

For every element the check collects the flops, pins and PLL lock outputs
in the cone of its data and enable inputs (a synchronous set or reset
counts as data) and, separately, of its asynchronous set or reset. A cone
with a source of another domain is a crossing, and it passes in one of
these ways.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Accepted when
   * - two-flop synchronizer
     - the element is the ``meta`` flop of a ``sync_2ff`` (also inside
       ``gray_sync``, ``pulse_sync`` and ``word_sync``), it drives nothing
       but its ``stable`` flop on the same clock edge, its sources come
       from one domain, and its data input is the output of one flop, an
       input pin or a PLL lock output, with no cell between. Sources of a
       second domain and logic in front of the stage need a row.
   * - ``word_sync`` held word
     - the element is ``dst_data`` of a ``word_sync`` and every source is
       ``held`` of the same instance
   * - reset synchronizer
     - a reset crossing into the ``chain`` of a ``reset_sync``. A ``reset``
       row that matches it gives its guard and counts as used.
   * - row of ``flow/crossings.csv``
     - a row of the kind matches the destination, its clock edge, every
       source and the source clock edge

A row of ``flow/crossings.csv`` with a ``destination`` and a ``source``
names a crossing. Its ``from`` and ``to`` must be those of a clock pair row
of the same table with the same bound, so that ``flow/report.py`` has a
bound for it as well. The ``method`` column gives the kind, and
the ``guard`` column says what makes the crossing safe.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kind
     - Use
   * - ``quasi-static``
     - a register that does not change while the destination uses it
   * - ``held word``
     - a word held while a synchronized request or toggle crosses
   * - ``independent levels``
     - bits of one bus that each mean something alone
   * - ``gray code``
     - a hand-made code in which every change moves one bit
   * - ``dual-clock RAM``
     - the read port of a block RAM written on another clock, covering
       only the writing ports of the same block
   * - ``source-synchronous``
     - an input pin taken on the clock that comes with it, covering only
       pins
   * - ``measurement``
     - a signal sampled only to measure it, where a wrong sample is
       harmless
   * - ``reset``
     - an asynchronous reset from another domain or a pin
   * - ``clock control``
     - a control input of a PLL, edge clock buffer or divider
   * - ``logic before synchronizer``
     - a gate in front of a first stage, where the guard says why it cannot
       glitch or why a glitch is harmless
   * - ``reset domain``
     - a flop cleared by a reset of other sources and read by a reset flop
       of its own clock that the reset does not clear, with ``<async>`` as
       ``from``

Patterns use ``*`` as their only wildcard, so brackets match themselves. A
pattern is matched against every name of the net that a flop drives, and
names that yosys made up from a neighbouring cell are never matched. The
check fails on a row that matches no crossing, on a row whose kind is
unknown or whose guard is empty, and on a crossing that no row covers.

Bits of one bus are the flops whose outputs are bits of one vector, or,
when synthesis left a flop no name, flops of one process. When two or more
bits of one bus in one domain enter the same unit through separate
``sync_2ff`` first stages, each of those first stages needs an
``independent levels``, ``gray code``, ``held word`` or ``quasi-static``
row. ``gray_sync``, ``pulse_sync`` and ``word_sync`` pass without one.

A gate of several flops can pulse while its inputs change, and a first
stage that takes the gate can capture the pulse as a level that the source
never held. The check therefore fails a first stage that takes anything
but one flop, one input pin or one PLL lock output through wiring, unless
a ``logic before synchronizer`` row gives the reason (Clocks and resets,
section Clock-domain crossings, gives the design rule). The failure names
the first stage, the cells in front of it and their sources::

   crossings: FAIL first stage unit.either_sync.meta (acc_clk) takes LUT4 either_LUT4_Z of level, other, not one flop through wiring

A reset is asserted at once, so a flop that it clears changes between two
edges of its own clock (Clocks and resets, section Resets, gives the design
rule). The check therefore follows every asynchronous reset back to its
origins, the flops, pins and lock outputs that can assert it. It goes
through logic and through the asynchronous reset of each flop on the way,
so a ``reset_sync`` adds the origins of its ``rst_in``. A flop of clock X
is cleared asynchronously when an origin of its reset is a pin, a lock
output or a flop of another clock. Every flop of clock X with an
asynchronous reset of its own that takes such a flop through logic or
wiring in its data, enable or synchronous reset must have each of those
origins among the origins of its own reset, so that the two are cleared
together. Otherwise the pair fails unless a ``reset domain`` row names the
reading flop as destination and the cleared flop as source. The row's
``from`` is ``<async>``, because the cleared flop changes at no clock edge.
The first stage of a ``sync_2ff`` that takes one flop through wiring is a
synchronizer and is not checked. The failures are printed once for each
reading register and pair of resets::

   crossings: FAIL reset domain crossing into sequencer.state (ctrl_clk, reset by control_reset.chain[0]) from unit.busy, cleared by unit.ctrl_reset.chain[0], which acc_clk can assert alone

``runs/crossing-check`` gives the count of each kind. The check does not
look at output pins, at the timing of an enable against its guard, at
logic in front of the asynchronous reset of a ``reset_sync``, or at the
order in which resets are released. Readers without an asynchronous reset
(data registers, flops with only a synchronous set or reset, block and
LUT RAM, multipliers) are not checked for reset domains. The design relies
on reset flops to qualify what they hold after a reset, which the check
does not prove.

Four-state run
--------------

``sim/top/tb_four_state.sv`` drives ``mmc_top`` through its pins in Icarus
Verilog, which keeps X and Z where Verilator would pick a value. The run
has a bench of its own, because the main-path, calibration and control
benches do not build under Icarus 13 (see Simulators), and it reuses the
converter models and link receivers of the main-path testbench. The
converters send the test ramp for the whole run, ``adc_spi_miso`` and
``flash_miso`` are held high, and both banks of both chains hold the
identity kernels, written straight into the coefficient memories where a
host would load them over SPI. The run takes these steps:

#. Hold the board reset for 2 us and release it on a reference edge.
#. Read ``ID`` until it returns the identity, then wait for
   ``CLOCKS_READY`` without ``PHASE_FAULT``.
#. Write ``CONVERTER`` with every converter reset, injection and shape bit
   set, read it back, and clear it.
#. Send one setup read frame to each converter through ``ADC_SPI``.
#. Read the flash identification (0x9F, four bytes) into the page buffer.
#. Train both inputs with ``TRAIN`` until ``STATUS`` shows both trained.
#. Trigger a snapshot of every converter, write ``SYNC`` and wait for the
   first data frame, header index 0, on both links.
#. Read every address of the register map once, then the first word of
   each snapshot.

Each output port is judged from the moment the reset of its domain ends,
read at the reset synchronizer outputs in ``mmc_top`` (Clocks and resets,
section Resets), to the end of the run. At that moment and at every later
change the port must carry no X or Z bit, and every bit must be seen at 0
and at 1 before the run ends.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Port
     - Judged from
   * - ``link_lane[7:0]``, ``link_clk[0]``, ``link_frame[0]``
     - ``left_link_rst`` and ``left_rst`` both low, because the ODDRX2F
       are reset by the first and fed from flops reset by the second
   * - ``link_lane[15:8]``, ``link_clk[1]``, ``link_frame[1]``
     - ``right_link_rst`` and ``right_rst`` both low
   * - ``adc_rst_n[1:0]``, ``adc_rst_n[3:2]``
     - ``left_rst``, ``right_rst``
   * - ``adc_spi_sck``, ``adc_spi_mosi``, ``adc_spi_cs_n``, ``cal_inject``,
       ``cal_shape``, ``flash_cs_n``, ``flash_mosi``
     - ``ctrl_rst`` low
   * - ``status_led[0]``
     - ``clocks.ref_rst`` low
   * - ``status_led[1]``
     - ``left_rst`` and ``right_rst`` both low
   * - ``host_miso``
     - the release of ``rst_n``. The shift logic leaves its reset at every
       falling ``host_cs_n``, so the pin must be 0 or 1 while
       ``host_cs_n`` is low and high impedance while it is high, judged
       1 ps after each change of either.

A register read fails when any of the 32 bits sampled from ``host_miso``
is X or Z. Reads whose frame started before ``ctrl_rst`` fell are counted
but not judged. The flash page buffer is undefined after power-up (see
Configuration flash), so only the word that the identification read filled
is read.

``sim/top/run_four_state.sh plant NAME`` removes one reset line from a copy
of the RTL in the build folder, or passes a plant to the bench, and passes
only when the run fails on the check named below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Plant
     - Fault
     - Check that must fail
   * - ``setup_select``
     - ``adc_spi_master`` without the reset of ``cs_n``
     - ``adc_spi_sck, adc_spi_mosi, adc_spi_cs_n no X or Z after its
       reset``
   * - ``converter_reset``
     - ``capture_gearing`` without the reset of ``conv_reset``
     - ``adc_rst_n[1:0] no X or Z after its reset``
   * - ``register_reset``
     - ``mmc_regs`` without the reset of ``cal_passes``
     - ``register 12 has no X or Z``
   * - ``no_flash``
     - the bench sends no flash command
     - ``flash_cs_n, flash_mosi reached 0 and 1 on every bit``

Simulators
----------

Every testbench but the four-state bench is built with Verilator, and
``run_four_state.sh`` builds that one with Icarus only. Icarus Verilog 13
builds the benches as the table below says, which was checked by building
each of them on the tree that added the four-state run. Of the benches that
build, only the four-state bench was run under Icarus on that tree.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Bench
     - Icarus 13
     - Reason
   * - unit benches of ``sim/unit`` except the two sequencer benches
     - builds
     -
   * - ``sim/unit/tb_sequencer.sv``
     - does not build
     - a queue of unpacked arrays and task ports with unpacked dimensions
   * - ``sim/unit/tb_sequencer_track.sv``
     - does not build
     - a method called on the result of another (``substr`` then
       ``atoi``), the first error reported
   * - ``sim/top/tb_top.sv``
     - does not build
     - whole unpacked arrays assigned at once (``framing_errors``,
       ``beat_seen``), and a ``force`` on ``sync_request``, a variable
       that a module output drives
   * - ``sim/top/tb_calibration.sv``
     - does not build
     - task ports with unpacked dimensions, and slices of unpacked arrays
       in continuous assignments
   * - ``sim/top/tb_control.sv``
     - does not build
     - a ``foreach`` over an element of an associative array
   * - ``sim/top/tb_rates.sv``
     - does not build
     - a queue of unpacked arrays
   * - ``sim/top/tb_four_state.sv``
     - builds and runs
     -

Not covered yet
---------------

The capture testbench checks the left capture only, so the right
capture's rounding of the left start fraction is tested from the pins by
the top-level testbench alone. The gate-level smoke test runs the CI case
only, not the full case, the calibration bench or the control bench, and
not in Icarus.

The place and route, coverage, gate-level, four-state, lock and rates runs
ran on the image of the field upgrade in the release 2.0 run
(``runs/release-2.0``). The committed seed did not route there, and the
gate-level run stopped in its block RAM model, so those two results belong
to the shipping image alone.

Runs so far
-----------

The results of the latest runs are in the README, section Status, with the
commit each comes from. ``make test`` passed on a clean clone before the
landing that added this line. The state column above says whether a test
exists; the README says whether it passes.

Release run
-----------

``make release`` refuses a checkout with uncommitted changes, then runs
these steps side by side, each with its own build folder and log, and
writes a summary that fails a step whose log has no count line or whose
exit code is not zero:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it runs
   * - ``test``
     - the CI set and the planted faults flagged for CI
   * - ``shipping-compare``
     - the shipping compare of the tests above
   * - ``unit-sizes``
     - the unit size table and its growth bar
   * - ``flash-image``
     - synthesis, the crossing check, place and route on the four seeds,
       the report, the four bitstreams, the placement picture, the
       shipping image rebuilt from 404d457 and the combined flash image
       with its check
   * - ``coverage``
     - the full runs of the main-path, calibration and control
       testbenches with line coverage, the calibration bench's CI run
       and the unit benches beside them. These are the release's three
       top-level full runs; ``make top-full`` runs the same cases without
       coverage and is not part of the release.
   * - ``gate``
     - the gate-level smoke test and its planted netlist
   * - ``top-locks``
     - 24 power-ups and relocks of the main-path testbench
   * - ``rates``
     - 2000 blocks per input at full rate
   * - ``unit-full``
     - every unit bench on Verilator and on Icarus, in the same forms as
       CI, and then the capture scenarios' long forms
       (``UNIT_LENGTH=full``) on both simulators
   * - ``four-state``
     - the four-state run in Icarus
   * - ``model-long-release``
     - the default calibration at full length, cited from
       ``runs/model-default-calibration`` while every file that record
       lists keeps its hash and every model module that
       ``python3 -m model.quality`` imports is listed
       (``scripts/model_record.py``). A changed listed file runs it again,
       and an imported module that is not listed fails the step.

``make release`` empties ``build/release`` and then runs
``make release-runs``, which records the commit, runs the steps and writes
the summary. ``make release-runs`` run alone does the same in the working
tree without the check or the emptying, and the summary then names the
commit followed by "with uncommitted changes" where the checkout has them.
``make release-STEP`` runs one step alone into ``build/release/STEP.log``
and exits with the step's exit code; a name that is not a step has no
rule. Six flow tests run these targets on the ``model-long-release`` step
in a git repository of their own made of the files that step reads:
``make release`` on a clean checkout and on one with a changed file,
``make release-runs`` with an untracked file and with the model record
absent, the step alone with the record present and absent, and a name
that is not a step.

The record of each release is in ``runs/``, under the release's name.

Planted faults
--------------

CI plants faults in copies of the repository and fails unless the checks
catch every one. ``scripts/mutants.py`` draws the lines, picks the fault of
each from a fixed list of operators and appends the rows to
``tests/mutants.csv``. The table must be committed before any run. A later
draw only adds rows, and a row leaves the table only if its fault does not
build or its logic has been deleted. A fault shown to be equivalent stays
listed with its reason, and another is drawn in its place.

Operators
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Operator
     - Files
     - Fault
   * - ``cmp_flip``
     - RTL, Python
     - ``==`` and ``!=`` swapped, ``<`` with ``>=`` and ``>`` with ``<=``
       (RTL never touches ``<=``, which is also the assignment)
   * - ``arith_swap``
     - RTL, Python
     - a binary ``+`` or ``-`` turned into the other
   * - ``const_inc``, ``const_dec``
     - RTL, Python
     - an integer constant one up or one down, a sized RTL constant kept
       within its width
   * - ``logic_swap``
     - RTL, Python
     - ``&&`` and ``||``, ``&`` and ``|``, ``and`` and ``or`` swapped
   * - ``invert``
     - RTL, Python
     - the condition of an ``if``, ``elif`` or ``while`` negated
   * - ``delete``
     - RTL, Python, constraints
     - a statement removed (``;`` in a process, ``pass`` in Python) or a
       constraint line removed
   * - ``freq_scale``
     - constraints
     - a ``FREQUENCY`` value multiplied by 0.9
   * - ``io_type``
     - constraints
     - ``IO_TYPE`` changed from LVDS or LVCMOS33 to LVCMOS25, or from
       LVCMOS25 to LVCMOS33
   * - ``locate_swap``
     - constraints
     - the sites of a ``LOCATE`` line and the next one in its section
       swapped
   * - ``attr_drop``
     - constraints
     - the ``DIFFRESISTOR``, ``PULLMODE`` or ``DRIVE`` setting of an
       ``IOBUF`` dropped
   * - ``clock_swap``
     - RTL
     - the clock of a ``clk`` port connection or of an ``always_ff`` edge
       replaced by another clock of the same module, which moves a
       synchronizer or a register into the wrong domain

Declarations, comments and strings are never drawn. The draw picks an
operator first and then a line that it applies to, so long files and the
delete operator do not crowd out the rest. The flow settings are drawn from
``flow/pinplan.py``, which generates the constraint file.

Table
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - ``id``
     - ``M`` and a running number
   * - ``file``
     - path of the drawn line when it was drawn
   * - ``before``, ``line``
     - stripped text of the previous non-blank line and of the drawn line
       (the anchor)
   * - ``operator``, ``original``, ``replacement``, ``occurrence``
     - the fault, the text it replaces, its replacement (for
       ``locate_swap`` the partner port) and which match of ``original``
       in the line is hit
   * - ``check``
     - check parts joined by ``+``, run in that order
   * - ``ci``
     - ``yes`` for the rows that CI runs
   * - ``status``, ``reason``
     - ``open``, ``caught``, ``survived``, ``equivalent`` or ``removed``,
       with the reason
   * - ``draw``
     - the seed of the draw that made the row

How a row is run
~~~~~~~~~~~~~~~~

Each row gets its own copy of the files that git lists, under
``build/mutants/<id>/``, with its own build folder. The anchor is looked up
in this order: the drawn line after the same previous line, the drawn line
alone, and then the best fuzzy match in the file. A fuzzy match scores
0.75 of the line's ``difflib`` ratio plus 0.25 of the previous line's, and
it must reach 0.80, with at least 0.70 for the line itself and a lead of
0.02 over the next best line. If the file has gone, the other files of the
same kind are searched for the line. The fault then lands on the same
token of the line it was found on, so it follows a renamed, moved or
rewritten line. A row fails when the anchor is missing or ambiguous, when
the token has gone, and when the fault changes nothing.

The mutated copy must still build, which is checked with Verilator without
``-Wall`` for RTL and with ``py_compile`` for Python. A row that does not
build is recorded as removed. The check parts then run, the cheapest first,
and the first part that fails catches the fault. A row passes only when
its fault is caught.

Before the rows, every part that they use runs once on an unchanged copy.
A part that fails there cannot judge a fault, so its rows fail. With
``--against-baseline`` such a part counts only failures that the baseline
lacks (a lint message, a unit run, a top-level check or a model test by
name), and a row that adds none is reported as not judged. This option is
meant for surveys on an unfinished tree and is never used in CI.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Part
     - Command in the copy
     - Used for
   * - ``pins``
     - ``python3 flow/pinplan.py --check``
     - constraints, pin plan
   * - ``flow``
     - ``python3 -m pytest -q flow/test_flow.py``
     - constraints, pin plan
   * - ``model``
     - ``python3 -m pytest -q tests/model``
     - ``model/``
   * - ``lint``
     - ``scripts/lint.sh``
     - all RTL
   * - ``unit-fft``, ``unit-pair``, ``unit-chain``
     - ``SIMULATORS=verilator sim/unit/run.sh fft`` (``pair``, ``chain``)
     - ``rtl/chain``, by unit
   * - ``top``
     - ``sim/top/run.sh ci``
     - ``rtl/capture``, ``rtl/top``, ``rtl/link``
   * - ``synth``
     - ``flow/ci.sh build/flow/ci``
     - clock crossings, synthesis and packing

Commands
~~~~~~~~

You draw rows, run them and set a status by hand with these commands::

   python3 scripts/mutants.py draw --count 3 --seed 11 --files 'rtl/chain/reorder_*.sv'
   python3 scripts/mutants.py draw --count 1 --seed 32 --operators clock_swap --check synth
   python3 scripts/mutants.py run --ci --jobs 4
   python3 scripts/mutants.py run --jobs 8 --record
   python3 scripts/mutants.py run M003 --keep
   python3 scripts/mutants.py mark M010 --status equivalent --reason "..."
   python3 scripts/mutants.py mark M023 --check lint+unit-sequencer+top-calibration

``run`` prints every step, ends with ``N passed, N failed`` and exits
non-zero if any selected row is not caught. ``--record`` writes each
outcome into the status and reason columns and touches nothing else.
``run --ci`` fails unless at least three rows are flagged, one of them in
the constraints or the flow settings. Rows marked equivalent or removed are
skipped unless you name them. ``mark --check`` can only add parts to the
check of a row, for a check written after the row was drawn.

CI rows
~~~~~~~

CI runs the rows flagged ``yes`` (``run --ci``). They are chosen from rows
already caught and with the cheapest checks: a constraint line of
``flow/mmc_top.lpf``, a setting of ``flow/pinplan.py``, three model lines
(M008, and M009 and M010 in the noise run's overflow cases, caught since
``tests/model/test_noise.py`` checks those cases with a stand-in chain) and
a line of ``rtl/chain/coef_bank.sv``.

First draws
~~~~~~~~~~~

The first fourteen rows were drawn with seeds 11 to 17 and run with
``--jobs 8``. Lint, every chain run, one pair run and several top-level
checks failed on the unchanged tree, so the RTL rows were judged with
``--against-baseline``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 26 14 22

   * - Row
     - File
     - Fault
     - Check
     - Outcome
   * - M001
     - ``rtl/chain/reorder_output.sv``
     - ``1'b0`` to ``1'b1``
     - lint, unit-chain
     - not judged
   * - M002
     - ``rtl/chain/reorder_output.sv``
     - index ``i-1`` to ``i-2``
     - lint, unit-chain
     - not judged
   * - M003
     - ``rtl/chain/reorder_pair.sv``
     - ``==`` to ``!=``
     - lint, unit-chain
     - not judged
   * - M004
     - ``rtl/capture/capture_release.sv``
     - ``1'b0`` to ``1'b1``
     - lint, top
     - not judged
   * - M005
     - ``rtl/capture/capture_train.sv``
     - ``>=`` to ``<``
     - lint, top
     - caught by top
   * - M006
     - ``rtl/top/mmc_clocks.sv``
     - ``CLKI_DIV`` 5 to 4
     - lint, top
     - caught by top
   * - M007
     - ``rtl/top/host_spi.sv``
     - condition inverted
     - lint, top
     - caught by top
   * - M008
     - ``model/fixed.py``
     - ``+`` to ``-``
     - model
     - caught, CI
   * - M009
     - ``model/noise.py``
     - ``-1`` to ``-0``
     - model
     - survived, then caught by model, CI
   * - M010
     - ``model/noise.py``
     - ``n % 2`` to ``n % 1``
     - model
     - survived, then caught by model, CI
   * - M011
     - ``flow/mmc_top.lpf``
     - ``LOCATE`` of ``ref_clk`` deleted
     - pins, flow
     - caught by pins, CI
   * - M012
     - ``flow/pinplan.py``
     - four converter selects to three
     - pins, flow
     - caught by pins, CI
   * - M013
     - ``rtl/chain/coef_bank.sv``
     - ``&&`` to ``||``
     - lint, unit-pair
     - caught by unit-pair
   * - M014
     - ``rtl/chain/coef_bank.sv``
     - bank switch deleted
     - lint, unit-pair
     - caught by unit-pair, CI

The outcomes above are those of the first draws. The rows not judged then
were run later, and ``tests/mutants.csv`` holds the outcome of every row
with the commit it was judged on. M009 and M010 survived at first because
no CI check ran ``model/noise.py``; the overflow cases now have their own
model test, which catches both. Rows M015 to M031 were drawn later for the
calibration and control units, the constraints of the new clocks, the
reference report, the link training blocks and the pattern hold, each
table committed before its run. M032 was drawn with ``--operators clock_swap`` for
the clock-crossing check. It moves a process of ``capture_side`` from the
word clock to the processing clock, lint passes on it, and the ``synth``
part catches it through the crossing check. It is not a CI row, because
the synthesis of the unchanged copy and of the fault would add about ten
minutes to CI.

The six rows that survived with an untraced reason were traced on
[e8286e5]. M001, M017 and M023 are now caught: M001 by the chain bench's
check of the flags outside live frames, M017 by the solver case with steps
on the power ratio limit, and M023 by the sequencer bench, which did not
exist when the row was drawn and was added to its check. M003, M004 and
M018 are equivalent, each with its argument in the table. One row was
drawn in the same file for each (M033, M034 and M035). M034 did not build
and is removed, so M036 and then M037 were drawn in its file. M036 is
equivalent as well, and M033, M035 and M037 are caught, M037 by the unit
bench of the word clock watch.

The runner was also seen to fail on bad rows in a scratch table: a
``locate_swap`` with its own port as partner (the fault changes nothing),
an anchor that is not in the file, a token that is not on the line, and a
model fault judged only by the pin check (survived). Each was reported as
failed, and the run ended with 0 passed, 4 failed. ``run --ci`` on a table
with one flagged row also failed.
