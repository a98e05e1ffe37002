Clocks and resets
=================

Every clock of the image comes from the 100 MHz reference that also clocks
the converters, except the converter data clocks, which the converters
derive from it, and the host SPI clock. Each side of the die has one
converter edge clock with its word clock and one link edge clock with its
processing clock. The device has two CLKDIVF per side, each fed from only
one of the side's two edge clocks, so this is the most the clock plan can
hold. On the left, ECLK0 and its divider serve the converters and ECLK1
and its divider the link. On the right it is the other way round, because
the edge clock bridge reaches ECLK0 there (Pins and banks, section Edge
clocks).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 40

   * - Clock (net)
     - MHz
     - Source
     - Used by
   * - reference (``ref_clk``)
     - 100
     - board oscillator on PCLKT0_0
     - left link PLL, control PLL (through a DCCA), clock bring-up, reset
       stretcher
   * - left link edge (``left_link_eclk``)
     - 240
     - left link PLL CLKOP (input divided by 5, feedback 12, VCO 480 MHz,
       CLKOP divided by 2), ECLKBRIDGECS, ECLKSYNCB
     - ODDRX2F of the left lanes (bank 6) and of the left link clock and
       frame (bank 7)
   * - left processing (``left_proc_clk``)
     - 120
     - CLKDIVF of the left link edge clock
     - left capture release, left schedule, left chain, left link word
       clock, reference of the right link PLL
   * - accumulator (``acc_clk``)
     - 80
     - left link PLL CLKOS (VCO divided by 6)
     - cross-spectrum accumulators
   * - right link edge (``right_link_eclk``)
     - 240
     - right link PLL CLKOP (reference is the left processing clock, no
       input division, feedback 2, VCO 480 MHz, CLKOP divided by 2),
       ECLKBRIDGECS, ECLKSYNCB
     - ODDRX2F of the right lanes and clock (bank 2) and of the right frame
       (bank 3)
   * - right processing (``right_proc_clk``)
     - 120
     - CLKDIVF of the right link edge clock
     - right capture release, right schedule, right chain, right link word
       clock
   * - control (``ctrl_clk``)
     - 50
     - control PLL (input divided by 2, VCO 500 MHz, CLKOP divided by 10)
     - host port, registers, sequencer, solver, kernel builder, converter
       setup and flash masters, coefficient write port
   * - converter edge, left and right
     - 200
     - data clock of the phase-0 converter (``adc_dco[0]``, ``adc_dco[2]``)
       on a PCLK pin of the converter bank, ECLKSYNCB
     - IDDRX2F of both converters of the side, and the IDDRX2F that watches
       the phase-180 data clock
   * - converter word, left and right
     - 100
     - CLKDIVF of the converter edge clock
     - lane gearing, word assembly, training, pairing, elastic buffer
       write, snapshot write
   * - host SPI (``host_sck``)
     - up to 25
     - instrument controller
     - host port shift logic only

Three of the four PLLs are used. The left link PLL is placed at ULC and
the right link PLL at URC, because only the PLLs of a side reach its edge
clocks. The control PLL is placed at LLC and takes the reference through a
global buffer. All three are placed by hand in the RTL, because the placer
does not follow the edge clock users behind an ECLKBRIDGECS. Each link PLL
drives its edge clock through an ECLKBRIDGECS, so that the same edge clock
also reaches the converter bank of the side, which holds the link clock or
frame. The
phase-180 data clocks (``adc_dco[1]``, ``adc_dco[3]``) are received only to
show that the converter is running. Its lanes are aligned to the phase-0
clock by per-lane delay and bit slip, which works because both data clocks
run at 200 MHz locked to the reference and differ by one period.

Note that the right link PLL is fed from the left processing clock, not
from the reference. A PLL that divides 100 MHz by 5 can lock in any of five
phases, so two such PLLs would leave the right processing clock in one of
five phases against the left after every lock, and the latency of input 1
against input 0 would change with it. Fed at 120 MHz without input
division, the right link PLL has one phase against the left clock, and
only its divider can add half a cycle, which the bring-up removes.

Bring-up
--------

The clock bring-up runs on the reference clock after the board reset. It
steps through the states below, waiting 64 reference cycles (640 ns) in
each, and starts again from the left if the left PLL loses lock, or from
the right PLL if only the right one does.

#. Wait for the left link PLL to lock.
#. Release the left CLKDIVF while its edge clock is still stopped, then
   start the edge clock, so that the divider starts on a known edge.
   Release the left domain resets.
#. Release the right link PLL from reset and wait for it to lock.
#. Release the right CLKDIVF, then start the right edge clock from a flop
   on the left processing clock, so that the starting edge keeps one
   relation to the left clock.
#. Check the phase of the right processing clock. Its rising edge must
   fall in the second half of the left cycle (4.17 to 8.33 ns after the
   left rising edge). If it does not, slip the right divider by one edge
   clock cycle (ALIGNWD) and check again.
#. After at most three slips, release the right domain resets. If the
   phase is still wrong, ``STATUS.PHASE_FAULT`` is set and the right side
   runs anyway, but its latency is not guaranteed.

The phase check samples, on the right rising edge, a left toggle and a
copy of it taken on the left falling edge. The two agree only when the
right edge lies in the second half of the left cycle, and the answer is
taken after sixteen equal samples in a row.

The converter clocks are brought up by each side's capture, from the
processing domain. It releases the word clock divider and the input
gearing while the converter edge clock is stopped, then starts the edge
clock, and restarts the whole sequence if the word clock does not run
within 1024 processing cycles. Which 200 MHz edge the word clock starts
on is not controlled. The capture measures it afresh, and the left start
beat is chosen from the pin time, which does not depend on that edge (see
Latency).

Resets
------

Every domain has its own reset, released on its own clock after three
clock edges (``reset_sync``). Inside the design every reset is active high.
The board reset, a PLL lock output, the bring-up and the hold of a
capture's gearing assert a domain reset at once, because the clock of the
domain may be stopped or off frequency by then. A soft reset from the
``RESET`` register is stretched to 64 reference cycles and then
synchronized into the clock of its domain (``sync_2ff``), so it clears the
domain on an edge of that clock. The logic that it leaves running on that
clock, such as the link gearing beside a processing reset or theta beside
a control reset, never samples a flop while the reset clears it. Theta and
the test pattern flags, which only the board reset clears, are not
protected in this way against a loss of the control PLL lock.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Domain
     - Asserted by
     - Released on
   * - reference
     - board reset
     - reference clock
   * - control
     - board reset, control PLL not locked, ``RESET`` bit 3
     - control clock
   * - left link (ODDRX2F, beat counter, sync strobe)
     - left side not ready in the bring-up
     - left processing clock
   * - left processing
     - left side not ready, ``RESET`` bit 0
     - left processing clock
   * - right link (ODDRX2F, beat counter, strobe capture)
     - right side not ready in the bring-up
     - right processing clock
   * - right processing
     - right side not ready, ``RESET`` bit 1
     - right processing clock
   * - accumulator
     - board reset, left link PLL not locked, ``RESET`` bit 2
     - accumulator clock
   * - converter word, per side
     - the side's capture, while it holds the gearing (processing reset,
       converter reset, word clock restart)
     - converter word clock
   * - host SPI shift logic
     - board reset, or ``host_cs_n`` high
     - asynchronous, see below

Each ODDRX2F of a link takes the link reset through a flop of its own
beside it, ten per side. Each copy is set with the link reset and released
on the next processing clock edge, so the gearing leaves reset one
processing cycle after the rest of the link domain. Like the link reset,
the copies run on the processing clock that the side's edge clock makes,
so they are released at least 640 ns after that edge clock has started
(see Bring-up), never while it is stopped.

A reset clears its flops between two edges of their clock, so logic that
reads them and is not reset with them can take a mixture of old and new
values. Such a reset must come from the clock of the reading logic. A
reset that another clock, a soft reset or a lock output can assert is
therefore synchronized into that clock before it clears flops that the
logic reads. The board reset and a PLL lock may clear the flops directly
when they reset the reading flops as well, because then both are cleared
together. Each reset crossing of this kind that remains is a
``reset domain`` row of ``flow/crossings.csv`` with its guard, for example
the host SPI shift logic below.

The host SPI clock runs only during a transfer, so the shift logic cannot
release a reset on its own clock. It is held in reset asynchronously
whenever ``host_cs_n`` is high, and it leaves reset with the falling chip
select, before the first SCK edge. A synchronously released reset would
swallow the first two SCK edges of the first transfer after a reset, and
the command would be decoded from the wrong bits.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What happens to the rest of the design
   * - control
     - Every register returns to its reset value. ``cal_inject`` falls at
       once, and a converter reset that was held through ``CONVERTER`` is
       released. Both bank request levels of each chain fall, which never
       causes a swap. Seven control cycles after the release the levels
       are set again from the active bank that each chain reports. A
       synchronizer handshake in flight to another domain is dropped,
       never repeated. SPI frames whose chip select fell before the
       release are ignored. The chains, links and captures keep running,
       and the output continues without a gap. Once built, the sequencer
       returns to idle and ends a calibration with the injection off or a
       tracking command as Interface, section Events during tracking,
       gives, and
       the flash master cuts any command on its pins. The converters' test
       pattern flags and their unknown bits are kept, and the sequencer
       reads the settings back after the reset only while one is unknown
       (see Interface, section Converter setup). The training block
       count taken at the last sync returns to zero, so a control reset
       between a sync and its first data frame cancels the extra training
       blocks of that sync.
   * - left or right processing
     - The side's chain is flushed, and its link sends all-zero lanes with
       the clock running for as long as the reset lasts and training frames
       after it. The side's capture stops its converter edge clock and
       resets its word domain, so the lane training and the stored latency
       reference are lost. The left beat choice is kept until the link
       PLLs relock. The chain's active
       bank returns to 0, and the first block after the next sync uses the
       bank that the request levels select. The other side keeps
       streaming. You must retrain the side's converters and issue a sync,
       which restarts both sides at block 0.
   * - accumulator
     - Each accumulator resets in all three of its domains, so its FIFO
       pointers and its handshake restart together. The reset of each
       domain reaches the other two sides of the accumulator through a
       ``sync_2ff`` in their own clock, and the control side is cleared
       synchronously, because the sequencer reads its flags and is not
       reset with them. An
       accumulation in progress is abandoned with no ``done``, the
       processing side drops the tap block in progress, and a calibrate
       command starts the accumulation again once. A tracking command
       starts each input again after its own 8 aligned blocks. No other
       domain is affected. A processing or control reset does the same to
       the accumulator.
   * - converter word (per side)
     - Only through the capture. The side's chain receives zero words and
       the link header shows alignment lost until the capture re-enters
       the schedule.
   * - link (per side)
     - Only in the bring-up, together with the processing reset of the
       side.
   * - reference
     - Only at the board reset, which resets every domain.

Output ports during and after each reset
----------------------------------------

The table gives, for every reset, what it clears and what each output port
does while the reset lasts and after it ends. An output port that a reset
does not name keeps doing what it did. The input ports are covered in
Ports in reset below.

.. list-table::
   :header-rows: 1
   :widths: 13 23 16 24 24

   * - Reset
     - Clears
     - Output port
     - During the reset
     - After it
   * - board (``rst_n``)
     - every domain, the PLLs, ``theta`` and the test pattern flags. The
       coefficient banks and snapshot memories keep their contents.
     - ``link_lane``, ``link_frame``, ``link_clk``
     - low. The PLLs are held, and the link reset holds every ODDRX2F,
       whose output the project's primitive model drives low (the
       device's reset level was not read).
     - the left and then the right forwarded clock start when the bring-up
       releases each side. The lanes and frame stay low until the side's
       processing reset ends, then carry training frames until the first
       data frame after a sync.
   * -
     -
     - ``host_miso``
     - high impedance while ``host_cs_n`` is high, low while it is low
     - as in normal operation. Reads return zero until the control reset
       ends.
   * -
     -
     - ``adc_spi_sck``, ``adc_spi_mosi``, ``adc_spi_cs_n``
     - SCK and MOSI low, every select high
     - idle until the host or the sequencer sends a frame
   * -
     -
     - ``adc_rst_n``
     - high, because the processing reset clears the captures' converter
       resets
     - high until ``CONVERTER`` requests a converter reset
   * -
     -
     - ``cal_inject``, ``cal_shape``
     - low
     - low until ``CONVERTER`` or a calibrate command sets them
   * -
     -
     - ``flash_cs_n``, ``flash_mosi``, flash clock (USRMCLK)
     - select high, MOSI and clock low
     - idle until a flash command
   * -
     -
     - ``status_led``
     - both low
     - bit 0 rises when the bring-up has released both sides, bit 1 when
       both schedules run after the first sync
   * - control (``RESET`` bit 3, control PLL unlock)
     - registers, sequencer, converter setup master, flash port, the
       control side of the snapshots and of every handshake, the
       accumulators (all three of their domains), the bank request levels,
       the training block count. ``theta``, the test pattern flags, the
       coefficient banks and snapshot memories are kept.
     - ``cal_inject``, ``cal_shape``
     - low at once, so a calibration in progress ends with the injection
       off
     - low until set again
   * -
     -
     - ``adc_spi_sck``, ``adc_spi_mosi``, ``adc_spi_cs_n``
     - the select rises and SCK and MOSI fall at once, cutting any frame
     - idle, the master is free in the first cycle after the reset
   * -
     -
     - ``adc_rst_n``
     - a converter reset held through ``CONVERTER`` is released about
       three processing cycles after the reset starts
     - high. The capture restarts the side as after any converter reset
       and waits for a ``TRAIN``.
   * -
     -
     - ``flash_cs_n``, ``flash_mosi``, flash clock
     - the select rises and MOSI and the clock fall at once
     - idle. A program or erase that had started goes on inside the flash.
   * -
     -
     - ``host_miso``
     - driven while ``host_cs_n`` is low, and every read returns zero
     - normal. A frame whose select fell before the release is ignored.
   * -
     -
     - ``link_lane``, ``link_frame``
     - frames go on without a gap. The calibrating bit of the headers
       clears with the injection.
     - unchanged. The extra training blocks of a sync whose first data
       frame has not been sent yet are cancelled.
   * - left or right processing (``RESET`` bit 0 or 1, or the bring-up)
     - the side's chain, schedule, link framing and capture (lane training,
       latency reference, converter word domain), the side's accumulator in
       all three of its domains, and the side's request and status
       synchronizers. The
       left beat choice, the link gearing and the forwarded clock are kept
       when the reset comes from ``RESET``.
     - the side's ``link_lane`` and ``link_frame``
     - low, with the side's ``link_clk`` running
     - training frames with the clock running, until the first data frame
       after the next sync. The chain's active bank is 0.
   * -
     -
     - the side's ``adc_rst_n`` (``[1:0]`` left, ``[3:2]`` right)
     - high, even while ``CONVERTER`` requests a converter reset
     - falls again, if ``CONVERTER`` still requests it, once the capture
       has restarted the word clock, at least 64 processing cycles after
       the release
   * -
     -
     - ``status_led[1]``
     - low
     - low until the next sync starts both schedules
   * - accumulator (``RESET`` bit 2, left link PLL unlock)
     - both accumulators in all three of their domains, their FIFOs and
       hand-over
     - none
     - no output port changes
     - ``cal_inject`` stays on, and the sequencer starts the accumulation
       again once
   * - converter word, per side (only through the capture)
     - the side's lane gearing, delay training state, word assembly and
       snapshot writes
     - the side's ``link_lane`` and ``link_frame``
     - frames go on. Their data words come from zero converter words, and
       the headers carry alignment lost.
     - alignment lost until the capture re-enters the schedule, and while
       a converter of the side sends a test pattern
   * - link, per side (only in the bring-up, with the processing reset)
     - the side's ODDRX2F gearing, beat counter and sync strobe or strobe
       capture
     - the side's ``link_lane``, ``link_frame``, ``link_clk``
     - low (project's primitive model)
     - the forwarded clock runs, and the lanes follow the processing reset
       above
   * - host SPI shift logic (``host_cs_n`` high)
     - the host port's shift registers and bit counter
     - ``host_miso``
     - high impedance
     - driven from the falling select, before the first SCK edge
   * - reference (only with the board reset)
     - the bring-up, the soft reset stretcher
     - every output
     - as for the board reset
     - as for the board reset

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset. The
table gives how each port shows that it is not ready.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Not ready shows as
   * - host SPI, control in reset
     - Every read returns zero, including ``ID``, and writes are dropped.
       After any reset you should read ``ID`` until it returns
       ``0x4D4D4303`` before you write.
   * - ``RESET`` register, reference domain in reset
     - The write is dropped. ``RESET`` accepts a new request only after
       the previous one has been taken.
   * - coefficient write port
     - The port belongs to the control domain, and the coefficient RAM has
       no reset. A write that targets the active or a requested bank is
       refused and sets ``STATUS.WRITE_REFUSED`` (see Interface).
   * - link, processing in reset
     - All lanes and the frame lane low, the forwarded clock running. No
       frame mark is sent, so the receiver sees no frames.
   * - link, after the processing reset
     - Training frames until the first data frame after the next sync.
   * - converter lanes, word domain in reset
     - Gearing held, data ignored, ``STATUS.TRAINED`` low.
   * - synchronizer handshakes (``pulse_sync``, ``word_sync``)
     - The request is held low while the source side is in reset. A
       ``pulse_sync`` request raised while the destination is in reset is
       held and delivered once the destination runs, and a ``word_sync``
       refuses words until then. A reset on either side can drop a request,
       never create one.
   * - snapshot trigger
     - Held for up to fifteen control cycles while the side settles after a
       reset, then refused and counted in ``SNAPSHOT_STATUS`` if the
       converter word domain is still in reset.
   * - accumulator start
     - ``ready`` is low while any of the accumulator's three domains is in
       reset, so no start is taken, and the processing side commits only
       whole tap blocks to the FIFO.

Clock-domain crossings
----------------------

Every signal that crosses from one clock to another is listed here. The
bound is the largest routed delay, from the launching flop to the first
flop of the synchronizer or the capturing register, that keeps the
crossing correct. nextpnr has no working false-path constraint, so the
bounds are checked after routing by ``flow/report.py``. It reads the
longest path that nextpnr reports for each pair of clock edges, and it
fails on a pair that is over its bound or missing from its crossing table.
A bound between two signals, such as that of the phase check, is checked
on the arrivals of the two at their synchronizer (``flow/skews.csv``).
The bound of a pair is the tightest bound of the signals between those two
clocks. The table that ``flow/full.sh`` passes is ``flow/crossings.csv``.
The "Checked by" column says which run has checked a bound. Every crossing
that is not the first stage of a synchronizer is also a row of
``flow/crossings.csv`` with its guard, and ``flow/crossing_check.py``
checks this on the CI netlist (see Verification). A synchronizer takes its
level from one register of the source clock, or alone from an input pin or
a PLL lock output, because a gate in front of its first stage can pass a
glitch. A level formed from several flops is registered in their clock
first, which delays it by one cycle of that clock. A lock output or a pin
belongs to no clock, so each one is synchronized alone and combined after
its synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 11 11 22 22 18 16

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound on routed delay
     - Checked by
   * - host SPI
     - control
     - ``event_toggle``, ``host_cs_n``
     - ``sync_2ff``, reset by the board reset only
     - 20 ns
     - ``runs/pnr-whole-image``
   * - host SPI
     - control
     - ``held_write``, ``held_address``, ``held_data``
     - held while the toggle crosses, taken two control edges after it
     - 20 ns, and skew under 20 ns
     - ``runs/pnr-whole-image``
   * - control
     - host SPI
     - ``read_data``
     - static from the control side at least 200 ns before SCK edge 16
       takes it
     - 40 ns
     - ``runs/pnr-whole-image``
   * - control
     - left processing
     - sync request and acknowledge
     - ``pulse_sync``, four-phase
     - 8.3 ns, 20 ns back
     - ``runs/pnr-whole-image``
   * - control
     - processing (each side)
     - ``calibrating``, ``converter_reset`` and test pattern levels
     - ``sync_2ff``, static levels
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - control
     - processing (each side)
     - ``training_blocks`` (``LINK_TRAINING`` taken at each sync)
     - ``sync_2ff``, quasi-static: the link reads it only at the first
       data frame after the sync, 853 frames (42.6 us) after it can change
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - control
     - processing (each side)
     - training start, reference clear
     - ``pulse_sync``
     - 8.3 ns, 20 ns back
     - ``runs/pnr-whole-image``
   * - control
     - processing (each side)
     - ``bank_req[1:0]``
     - ``sync_2ff``, two independent levels
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - control
     - processing (each side)
     - coefficient RAM write port
     - none. A bank is written only while it is neither active nor
       requested, and its request level rises at least one control cycle
       after its last write.
     - none
     -
   * - reference, link and control PLLs
     - control
     - ``STATUS`` bits ``LEFT_LOCK``, ``RIGHT_LOCK``, ``CONTROL_LOCK``,
       ``PHASE_FAULT``, ``CLOCKS_READY``
     - ``sync_2ff`` per bit. Each lock output has a synchronizer of its
       own.
     - 20 ns, none from the lock outputs
     - ``runs/release-2.0``
   * - processing (each side)
     - control
     - ``STATUS`` bits, active bank, word clock activity, accumulator
       input up, active and abandoned
     - ``sync_2ff`` per bit, each bit an independent level
     - 20 ns
     - ``runs/pnr-whole-image``
   * - processing (each side)
     - control
     - skipped-block toggle of the accumulator input (``TRACK_SKIPPED``)
     - ``sync_2ff``, a toggle that flips at most once a block
     - 20 ns
     - ``runs/release-2.0``
   * - processing (each side)
     - control
     - lane delays, slips, edge flags, pairing and phase offset
       (``LANE_*``, ``CAPTURE_PHASE``)
     - none, read by the register file. Static after training.
     - 20 ns
     - ``runs/pnr-whole-image``
   * - processing (each side)
     - control
     - ``report_fraction``, ``report_taken`` (``CAPTURE_REFERENCE``)
     - ``sync_2ff``, quasi-static: the fraction changes only 16 cycles
       after the taken flag falls, the flag rises 16 cycles after the
       fraction settles, and the register reads the fraction only with
       the flag
     - 20 ns
     - ``runs/pnr-whole-image``
   * - control
     - reference
     - soft reset mask
     - ``word_sync``, held word and request, acknowledge and ready back
     - 10 ns, 20 ns back
     - ``runs/pnr-whole-image``
   * - reference
     - control, processing (each side), accumulator
     - soft reset of the domain (stretched ``RESET`` bit)
     - ``sync_2ff`` in the clock of the domain, ahead of its ``reset_sync``
     - 20 ns, 8.3 ns, 12.5 ns
     - ``runs/release-2.0``
   * - processing (each side), accumulator, control
     - the other two of the three
     - domain resets into each accumulator
     - ``sync_2ff`` of each ``reset_sync`` output in the clock of the
       other side
     - the bound of the clock pair
     - ``runs/release-2.0``
   * - reference
     - left processing
     - right edge clock run
     - ``sync_2ff``
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - reference
     - right processing
     - divider slip
     - ``pulse_sync``
     - 8.3 ns, 10 ns back
     - ``runs/pnr-whole-image``
   * - left and right link PLLs, right processing
     - reference
     - PLL lock, phase valid, phase late
     - ``sync_2ff``
     - 10 ns
     - ``runs/pnr-whole-image``
   * - left processing
     - right processing
     - ``strobe_toggle`` (block schedule start)
     - ``sync_2ff`` in the late half of the left cycle, fixed crossing time
     - 3.5 ns
     - ``runs/pnr-whole-image``
   * - left processing
     - right processing
     - ``published_fraction``, ``published_valid`` (left start fraction)
     - ``sync_2ff``, quasi-static: the data is stable for four cycles
       before the valid rises, and the right reads it only with the valid
     - 3.5 ns (the pair bound)
     - ``runs/pnr-whole-image``
   * - left processing
     - right processing
     - ``beat``, ``beat_half`` (phase check)
     - ``sync_2ff``, a measurement
     - the two arrivals within 0.5 ns of each other (see below)
     - ``flow/report.py`` with ``flow/skews.csv`` after every place and
       route, 0.09 to 0.17 ns in ``runs/release-2.0``
   * - converter word (each side)
     - processing (same side)
     - elastic buffer write count
     - ``gray_sync``, gray code from a flop
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - converter word (each side)
     - processing (same side)
     - elastic buffer data (32 words)
     - none in the path. The release reads a word at least one word period
       after it is written (3.9 words by Latency, section Elastic buffer
       margin), and its fill check raises a phase error below 2.7 words.
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - converter word (each side)
     - processing (same side)
     - trained, busy, error, phase-180 clock activity, ramp check
     - ``sync_2ff``, levels
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - converter word (each side)
     - processing (same side)
     - lane delays, slips, pairing, pairing range flag, latency words and
       fraction
     - static after training, taken two cycles after trained is seen
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - converter word (each side)
     - processing (same side)
     - no-edge flags of the lanes
     - static from the lane scan until the next training starts, taken two
       cycles after trained is seen or one cycle after a training error is
       seen
     - 8.3 ns
     - ``runs/pnr-whole-image``
   * - processing (each side)
     - converter word
     - training start
     - ``pulse_sync``
     - 10 ns, 8.3 ns back
     - ``runs/pnr-whole-image``
   * - processing (each side)
     - converter edge and word clocks
     - edge clock stop, divider and gearing reset, word domain hold
     - none. They start or stop a clock, and the capture measures the
       edge it starts on.
     - none
     -
   * - reference, left processing
     - link PLLs and dividers
     - PLL and divider resets, edge clock stops of both sides
     - none. They start or stop a clock, and the right phase check measures
       the result.
     - none
     -
   * - processing (each side)
     - accumulator
     - scaled ``Uc``, ``Vc`` of every second block
     - asynchronous FIFO per input in block RAM, 1024 entries, gray
       pointers passed once per committed block
     - 12.5 ns on each pointer bit, 8.3 ns back
     - ``runs/pnr-whole-image``
   * - control
     - accumulator
     - accumulator start (``run``) and the settings of the run
       (``run_blocks``, ``run_shift``, ``run_window``, ``run_clean``)
     - ``sync_2ff`` of ``run``. The settings are registered in the control
       clock when the run starts and read only after ``run`` has crossed,
       so they are static while they are read.
     - 12.5 ns
     - ``runs/release-2.0``
   * - control
     - processing (each side)
     - the settings of the accumulator run, as above
     - none, quasi-static as above
     - 8.3 ns
     - ``runs/release-2.0``
   * - accumulator
     - control
     - accumulator status and hand-over, clipped count
     - ``sync_2ff`` of the status levels, the clipped count held while
       finished and never reset, the sums read through the second RAM port
       only while ``valid``
     - 20 ns
     - ``runs/pnr-whole-image``
   * - control
     - converter word (each side)
     - snapshot request toggle, converter mask
     - ``sync_2ff`` of the toggle. The mask is written with the toggle and
       held until the word side answers.
     - 10 ns
     - ``runs/pnr-whole-image``
   * - converter word (each side)
     - control
     - snapshot capture codes, served, up and untrained flags
     - ``sync_2ff``. Every change of a capture code moves one bit, except
       the reset from DONE, and a code is taken only when two samples
       agree. The flags are levels.
     - 20 ns
     - ``runs/pnr-whole-image``
   * - converter word (each converter)
     - control
     - snapshot memory
     - written on the word clock, read on the control clock only while the
       capture of that converter is not running
     - none
     - open

The two edge-clock gearboxes are not crossings. Each ODDRX2F and IDDRX2F
takes its word clock from the CLKDIVF of its own edge clock, which
``flow/io_check.py`` checks on the CI netlist, and every unit port on a
divided clock receives that clock itself (for example the capture hands
``word_clk`` to the snapshot memories). Interface timing budgets, section
Word-clock paths of the gearing, gives how the paths into and out of the
gearing are timed.

The left-to-right strobe is the only crossing whose delay sets a latency.
Its launching flop and the right synchronizer must sit near the phase
check flops, so that the phase check sees the same clock skew as the
strobe.

The phase check bound is on arrival times. The arrival of ``beat`` is
counted from the left rising edge and that of ``beat_half`` from the left
falling edge, and each one is the left clock's routed delay from its
global buffer to the launching flop, plus the clock-to-out and the route
to the D input of the right synchronizer. ``flow/report.py`` takes both
from nextpnr's detailed timing report and fails a seed whose arrivals
differ by more than 0.5 ns at the fast or the slow delays, or whose report
lacks either net. The right clock's route to the two sampling flops and the
duty cycle of the left processing clock are not in the figure. The
floorplan places the two launching flops in the tiles on either side of
the tile that holds the two sampling flops, so both routes are one tile
long.

Timing constraints
------------------

``flow/mmc_top.lpf`` gives a FREQUENCY for every clock above, by clock and
interface. nextpnr derives the PLL outputs from their inputs. The
converter edge and word clocks are constrained by name, so the constraint
file and the RTL must agree on those net names.
