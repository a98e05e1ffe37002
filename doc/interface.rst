Interface
=========

The image has three kinds of port. The converter lanes bring the samples
in, the link lanes take the corrected samples out, and the instrument
controller reaches everything else through the host SPI port: the
registers, the sequencer, the converter setup, the snapshots and the
configuration flash. This chapter gives what you can see at each port and
in each register. Pins and I/O standards are in Pins and banks, and the
timing of each interface is in Interface timing budgets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz reference, the same that clocks the converters
   * - ``rst_n``
     - in
     - 1
     - board reset, active low, asynchronous
   * - ``adc_dco``
     - in
     - 4
     - converter data clocks, 200 MHz. Converters 0 and 1 sample input 0
       on phases 0 and 180, converters 2 and 3 sample input 1.
   * - ``adc_lane``
     - in
     - 16
     - converter lanes, converter ``c`` on lanes ``4c`` to ``4c + 3``
   * - ``link_lane``
     - out
     - 16
     - link lanes at 480 Mb/s, 0 to 7 for input 0 (left), 8 to 15 for
       input 1 (right). Lane ``L`` of a side is ``link_lane[L]`` or
       ``link_lane[8 + L]``.
   * - ``link_clk``
     - out
     - 2
     - forwarded 240 MHz clock, edge-aligned, ``[0]`` left, ``[1]`` right
   * - ``link_frame``
     - out
     - 2
     - high during the header word of each frame, ``[0]`` left, ``[1]``
       right
   * - ``host_sck``, ``host_cs_n``, ``host_mosi``
     - in
     - 1 each
     - host SPI from the instrument controller, mode 0, up to 25 MHz
   * - ``host_miso``
     - out
     - 1
     - host SPI read data, driven while ``host_cs_n`` is low, high
       impedance otherwise
   * - ``adc_spi_sck``, ``adc_spi_mosi``, ``adc_spi_cs_n``
     - out
     - 1, 1, 4
     - converter setup SPI master at 6.25 MHz, one select per converter
   * - ``adc_spi_miso``
     - in
     - 1
     - converter setup read data
   * - ``adc_rst_n``
     - out
     - 4
     - converter resets, active low (assumed converter pin)
   * - ``cal_inject``
     - out
     - 2
     - front-end calibration injection enable, one per input
   * - ``cal_shape``
     - out
     - 2
     - injected spectrum of each input in the two-spectrum mode, 0 falling
       and 1 rising across the band (an assumed front-end capability, see
       Calibration). The default mode keeps it low.
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 1 each
     - configuration flash select and data, clock through USRMCLK
   * - ``flash_miso``
     - in
     - 1
     - configuration flash read data
   * - ``status_led``
     - out
     - 2
     - ``[0]`` clocks ready, ``[1]`` both schedules running

Converter data
~~~~~~~~~~~~~~

Each converter sends one 16-bit two's-complement sample every 10 ns on its
four lanes at 400 Mb/s DDR, with a 200 MHz data clock that is edge-aligned
with the data at the pins. Lane ``i`` carries sample bits ``4i + 3`` down
to ``4i``, most significant bit first. This format and the test pattern, a
16-bit ramp that counts up by one per sample and is selected through the
setup SPI, are assumed converter properties. Lane training needs the ramp.

Lane training
~~~~~~~~~~~~~

A training aligns the eight lanes of one side while both of its converters
send the test ramp. It runs on the side's word clock, one lane at a time,
in four steps:

#. Each lane's DELAYF is stepped through its 128 taps, 32 words at each,
   and set to the middle of the longest run of taps at which some 4-bit
   window of the lane holds or counts up. A run that an end of the delay
   line cuts off is centred 47 taps (1.175 ns) from its one edge. A lane
   that shows no edge is scanned up to twice more, and one that still
   shows none takes the delay of lane 0 of its converter and sets its
   ``LANE_EDGE`` bit.
#. Lane 0 of each converter takes the bit slip, from 2 to 5, at which its
   nibble counts up by one in every word.
#. Lanes 1 to 3 of each converter take the slip, from 0 to 7, at which
   their nibble holds and counts up exactly when the lanes below carry. A
   slip is taken once one candidate is left after a carry and the word
   after it, because a window one to three bits off can also count up at
   the carry but changes again in the next word.
#. The words of both converters are compared with the ramp for 32,768
   successive words. Each word must be the one before it plus one. Every
   bit changes at least once in that time, bit 15 included, and a lane
   one or more bits out of place fails the compare at the next carry into
   it, at most 4,096 words later.

A step that fails ends the training with ``STATUS.TRAIN_ERROR``. A training
therefore ends either with every lane in place or with the error, whatever
the skew.

With the receive budget of Interface timing budgets met, the training
succeeds whenever lanes 1 to 3 of a converter reach the pins within
3.075 ns (1.23 unit intervals) before or after lane 0 of the same
converter. This skew is the converter's lane-to-lane output skew plus the
board's trace skew, both assumed figures that the board must keep within
the range. The range follows from the figures below, with a unit interval
(UI) of 2.5 ns at 400 Mb/s.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Quantity
     - Value
     - Source
   * - slip of lane 0
     - 2 to 5 bits
     - step 2
   * - slip of lanes 1 to 3
     - 0 to 7 bits
     - step 3
   * - lane sampled at most this many bits before or after lane 0
     - 2 bits
     - 7 - 5 and 2 - 0
   * - difference of two lane delays
     - at most 3.175 ns
     - 127 steps of 25 ps (assumed DELAYF step)
   * - sampling point from the centre of its eye
     - less than 0.625 ns (UI / 4)
     - step 1

Two lanes are sampled a whole number of bits apart, which is their pin skew
plus the difference of their delays, rounded to the nearest bit, because
their two sampling errors together stay under half a bit. That number stays
within 2 bits while the skew plus the largest delay difference stays under
2.5 UI (6.25 ns). For any delays and any slip of lane 0 the skew may
therefore be up to 6.25 - 3.175 = 3.075 ns either way. A larger skew can
still train, but only when lane 0's slip, which follows the phase of the
data against the word clock, leaves the lane a slip of its own. Such a board can train at
one power-up and end with ``STATUS.TRAIN_ERROR`` at the next.

A training takes 0.76 to 0.87 ms, counted in words of 10 ns. The delay
scans take 5,386 words per lane plus two words per tap of the delay that
is set, 0.43 to 0.45 ms for eight lanes. The slip search waits for the
carry into lane 3 of each converter, up to 4,096 words, and takes at most
89 us. The compare of step 4 takes 0.33 ms. Each extra scan of a lane
that shows no edge adds 54 us, and the six lanes that may have them can
bring a training up to 1.51 ms.

Link
~~~~

The link frame, its header and the training frames are defined once, in
Signal path, section Link frame. 853 + 192 N training frames follow a sync
while both sides stream, where N is the ``LINK_TRAINING`` value taken at
that sync (see Latency). The right link leads the left by 0 to 4.17 ns.

The alignment lost bit of a side's headers is set while the side's capture
is not aligned or has a phase error, and while a converter of the side
sends a test pattern or its test pattern setting is unknown (see Converter
setup). ``STATUS.ALIGNMENT_LOST`` shows the same bit.

A converter that stops sending takes its side out of alignment, and the
phase-0 and phase-180 converters are treated alike. The capture sees the
phase-0 converter stop when the word clock misses words, and the phase-180
converter stop when, for 15 words in a row, its data clock shows no edge
and each of its lanes has held one level for four words. The lanes are
watched too because the phase-180 data clock is sampled without a trained
delay, and its samples can read one level while it runs. A converter that
sends one constant value with all four bits of each lane equal (0x0000 or
0xFFFF, for example) and whose data clock reads quiet is therefore taken
as stopped.
Alignment lost rises within about 0.2 us of the stop. The headers take
the bit as it stands when each frame is sent, about 42.8 us after its
samples were taken, so no frame with a good header holds a word of the
stopped converter. For the same reason the frames of the four to five
blocks still in the chain at the stop carry alignment lost too, although
their samples came before it. The bit stays set after the converter sends again, until the
side's lanes are trained again or a sync restarts the schedule, with both
converters sending. You should retrain the side before that sync, because a
converter that restarts its data clock can send its bits in other
positions.

Host SPI frame
--------------

The instrument controller is the SPI master. The port works in mode 0
(SCK idle low, both sides sample on the rising edge) at up to 25 MHz. A
frame is 48 bits, sent most significant bit first, with ``host_cs_n`` low
for the whole frame.

.. list-table::
   :header-rows: 1

   * - Bits on MOSI
     - Field
   * - 1
     - read (1) or write (0)
   * - 2 to 8
     - register address, 7 bits
   * - 9 to 16
     - ignored, gives the image time to fetch read data
   * - 17 to 48
     - write data, bit 31 first. Ignored in a read frame.

In a read frame the register is read when the eighth bit has been taken,
and its 32 bits appear on MISO from the sixteenth rising edge of SCK, so
the controller samples data bit 31 on the seventeenth rising edge and bit
0 on the forty-eighth. MISO changes just after each rising edge, and it is
low outside the data field and in every write frame. A write takes effect
about 80 ns after the forty-eighth rising edge.

The following rules complete the frame:

- ``host_cs_n`` must stay high for at least 100 ns between frames.
- A frame with fewer than 48 bits writes nothing. A read frame cut short
  after its eighth bit has still read its register, and one cut before it
  reads nothing. This matters only for the two registers that step an
  address when read (``SNAPSHOT_DATA`` and ``FLASH_BUFFER_DATA``).
- Bits after the forty-eighth are ignored.
- A read of an unused address returns zero, and a write to one is ignored.

Register map
------------

Every register of the map is built. Access is RO (read only), WO (write
only, reads return zero) or RW.

.. list-table::
   :header-rows: 1
   :widths: 9 24 7 60

   * - Address
     - Register
     - Access
     - Use
   * - 0x00
     - ``ID``
     - RO
     - identity and register map version
   * - 0x01
     - ``STATUS``
     - RO
     - clocks, schedules, banks, capture and error flags
   * - 0x02
     - ``SYNC``
     - WO
     - restart both block schedules
   * - 0x03
     - ``BANK_REQUEST``
     - RW
     - coefficient bank request levels of both chains
   * - 0x04
     - ``COEF_ADDRESS``
     - RW
     - chain, bank and address of the next coefficient write
   * - 0x05 to 0x07
     - ``COEF_DATA_LOW``, ``_MID``, ``_HIGH``
     - RW
     - one 72-bit coefficient word, written by the write to ``_HIGH``
   * - 0x08
     - ``CONVERTER``
     - RW
     - converter reset levels and calibration injection
   * - 0x09
     - ``RESET``
     - WO
     - reset of single clock domains
   * - 0x0A
     - ``TRAIN``
     - WO
     - lane training and latency reference clear
   * - 0x10, 0x11
     - ``SEQUENCE``, ``SEQUENCE_STATE``
     - WO, RO
     - sequencer command and state
   * - 0x12 to 0x16
     - ``CAL_PASSES``, ``CAL_BLOCKS``, ``CAL_SETUP``, ``CAL_STATUS``,
       ``CAL_CLIPPED``
     - RW, RW, RW, RO, RO
     - calibration settings and result
   * - 0x18 to 0x1A, 0x1C to 0x1E
     - ``THETA0_GAIN`` to ``THETA1_BANDWIDTH``
     - RO
     - fitted mismatch parameters of input 0 and input 1
   * - 0x20 to 0x22
     - ``ADC_SPI``, ``ADC_SPI_STATUS``, ``ADC_PATTERN``
     - WO, RO, RO
     - converter setup SPI master and test pattern flags
   * - 0x28 to 0x2B
     - ``SNAPSHOT_TRIGGER``, ``_STATUS``, ``_ADDRESS``, ``_DATA``
     - WO, RO, RW, RO
     - 4K-sample snapshot per converter
   * - 0x30 to 0x34
     - ``FLASH_ADDRESS``, ``FLASH_BUFFER_INDEX``, ``FLASH_BUFFER_DATA``,
       ``FLASH_COMMAND``, ``FLASH_STATUS``
     - RW, RW, RW, WO, RO
     - configuration flash access
   * - 0x38
     - ``LINK_TRAINING``
     - RW
     - extra training blocks after a sync
   * - 0x40 to 0x48
     - ``CAPTURE_REFERENCE``, ``CAPTURE_PHASE``, ``LANE_DELAY0_LOW`` to
       ``LANE_DELAY1_HIGH``, ``LANE_SLIP0``, ``LANE_SLIP1``, ``LANE_EDGE``
     - RO
     - capture training and latency results
   * - 0x50 to 0x56
     - ``TRACK_BLOCKS``, ``TRACK_SETUP``, ``TRACK_STATUS``,
       ``TRACK_UPDATES``, ``TRACK_SKIPPED``, ``TRACK_LIMIT``, ``TRACK_PAIRS``
     - RW, RW, RO, RO, RO, RW, RO
     - background tracking settings and result
   * - 0x58 to 0x5A, 0x5C to 0x5E
     - ``REFERENCE0_GAIN`` to ``REFERENCE1_BANDWIDTH``
     - RO
     - ``theta`` of the last calibration of input 0 and input 1, the centre
       of the tracking window

Every reset value below is the value after a control reset. Bits that are
not listed read as zero, and writes to them are ignored.

Control and banks
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``ID``
     - 31:0
     - 0x4D4D4303
     - ``MMC`` in bits 31:8 and the register map version (3) in bits 7:0
   * - ``SYNC``
     - 0
     - 0
     - write 1 to restart both schedules at block 0 on the next beat
       cycle
   * - ``BANK_REQUEST``
     - 0, 1
     - from the active bank
     - chain 0 request level for bank 0 and for bank 1
   * -
     - 2, 3
     - from the active bank
     - chain 1 request level for bank 0 and for bank 1
   * - ``COEF_ADDRESS``
     - 9:0
     - 0
     - coefficient address, stepped by one after each written word
   * -
     - 12
     - 0
     - bank
   * -
     - 16
     - 0
     - chain (0 for input 0)
   * - ``COEF_DATA_LOW``
     - 31:0
     - 0
     - bits 31:0 of the coefficient word
   * - ``COEF_DATA_MID``
     - 31:0
     - 0
     - bits 63:32
   * - ``COEF_DATA_HIGH``
     - 7:0
     - 0
     - bits 71:64. The write stores the whole word.
   * - ``CONVERTER``
     - 3:0
     - 0
     - reset request of converter 0 to 3. While a bit is set, that
       converter's ``adc_rst_n`` is low and the capture of its side is
       stopped.
   * -
     - 9:8
     - 0
     - calibration injection of input 0 and 1. The pin ``cal_inject`` and
       the calibrating bit of the link headers show this bit ORed with the
       sequencer's injection.
   * -
     - 11:10
     - 0
     - injected spectrum of input 0 and 1. The pin ``cal_shape`` shows this
       bit ORed with the sequencer's shape.
   * - ``RESET``
     - 0
     - 0
     - write 1 to reset the left processing domain
   * -
     - 1
     - 0
     - right processing domain
   * -
     - 2
     - 0
     - accumulator domain
   * -
     - 3
     - 0
     - control domain
   * - ``TRAIN``
     - 1:0
     - 0
     - write 1 to train the lanes of input 0 or 1. The converters must
       send the test ramp.
   * -
     - 5:4
     - 0
     - write 1 to clear the latency reference of input 0 or 1, so that
       the next sync takes a new one

The coefficient word is ``{gB.im, gB.re, gA.im, gA.re}`` as Numeric
format, section Coefficient bank, defines it. The write to
``COEF_DATA_HIGH`` stores the word at the chain, bank and address of
``COEF_ADDRESS`` and steps the address, unless the write is refused. It is
refused when its bank is active or requested on that chain, and for the
whole of a calibrate or tracking command, because the kernel builder then
owns the coefficient port. A refused write stores nothing, leaves the
address where it was and sets ``STATUS.WRITE_REFUSED``. ``COEF_DATA_HIGH``
itself takes the written bits either way. During a calibrate or tracking
command a write to ``BANK_REQUEST`` is refused in the same way. Writing
``COEF_ADDRESS`` clears ``STATUS.WRITE_REFUSED``.

The kernel builder's words go through the same bank check. A builder word
aimed at the active or a requested bank is dropped and sets
``WRITE_REFUSED``. The sequencer never asks for such a word, so the flag
set after a calibration or a tracking command that you did not disturb
points to a fault.

At every block boundary each chain switches to bank ``x`` only if its
request level for ``x`` is set and the other is clear, as Signal path,
section Kernel load, describes. A control reset clears all four request
levels. Seven control cycles after its release, once ``CLOCKS_READY`` is
seen, each chain's level for its active bank is set and the other cleared.
Writes to ``BANK_REQUEST`` before that are ignored. The sequencer sets the
levels of one chain to its new bank only, in the same way.

A soft reset pulse lasts 64 reference cycles and resets every selected
domain at once. A ``SYNC`` or ``TRAIN`` write from the host and the same
request from the sequencer are ORed, so either one is carried out.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - ``STATUS`` bits
     - Name
     - Meaning
   * - 0, 1
     - ``LEFT_LOCK``, ``RIGHT_LOCK``
     - link PLL of that side locked
   * - 2
     - ``CONTROL_LOCK``
     - control PLL locked
   * - 3
     - ``PHASE_FAULT``
     - the right processing clock could not be placed in the late half of
       the left cycle, so the right latency is not guaranteed
   * - 4
     - ``CLOCKS_READY``
     - the bring-up has released both sides
   * - 5, 6
     - ``RUN``
     - schedule of chain 0 or 1 running since a sync
   * - 7, 31
     - ``CLOCK180``
     - the capture of input 0 (bit 7) or input 1 (bit 31) sees its
       phase-180 converter send. The bit clears after 15 words in a row
       in which that converter's data clock shows no edge and each of its
       lanes has held one level for four words (see Link), and it is set
       again by the first word that is not quiet. It reads 0 while the
       side's word domain is held in reset (converter reset, processing
       reset, word clock restart). The phase-0 converter's word clock
       takes the samples, so while that clock is stopped the bit keeps
       its last value, and ``CAPTURE_PHASE`` shows the stopped word clock.
   * - 8, 9
     - ``ACTIVE_BANK``
     - bank used by chain 0 or 1
   * - 10
     - ``BEAT_CHOSEN``
     - the left capture has chosen the beat cycle, which it does when
       input 0 is first trained after a lock, so a sync can start
   * - 11
     - ``REFERENCE_WAIT``
     - the right capture took a sync before the left start fraction
       arrived, and takes its reference at the next frame start
   * - 12, 13
     - ``ALIGNMENT_LOST``
     - input 0 or 1 not aligned, with a phase error, or with a converter
       on a test pattern or of unknown setting, as in the link headers
   * - 14, 15
     - ``TRAINED``
     - lanes of input 0 or 1 trained, for input 0 with the beat cycle
       chosen
   * - 16, 17
     - ``CHAIN_ORDER``
     - a unit of chain 0 or 1 saw a block start out of place, sticky until
       the processing reset
   * - 18, 19
     - ``LINK_ORDER``
     - link 0 or 1 saw a word outside its slot, sticky until the
       processing reset
   * - 20
     - ``WRITE_REFUSED``
     - a coefficient or bank request write was refused, sticky until
       ``COEF_ADDRESS`` is written
   * - 21, 22
     - ``TRAIN_BUSY``
     - training of input 0 or 1 requested or in progress, until ``TRAINED``
       or ``TRAIN_ERROR`` of the input is set. The bit clears one processing
       cycle after that result, and the two cross into the control clock
       separately, so a read can show it clear up to one control cycle
       (20 ns) before the result. Wait for ``TRAINED`` or ``TRAIN_ERROR``,
       not for this bit to clear, to see a training end.
   * - 23, 24
     - ``TRAIN_ERROR``
     - training of input 0 or 1 failed, or its pair is more than a quarter
       word from 5 ns apart
   * - 25, 26
     - ``PHASE_ERROR``
     - the sample-zero rule of Latency failed for input 0 or 1
   * - 27 to 30
     - ``RAMP_OK``
     - converter 0 to 3 sends a ramp that steps by one

``STATUS`` is synchronized bit by bit, so it lags the design by about
three control cycles, and bits that change together can be seen one read
apart. ``CLOCKS_READY`` passes through one more reference clock register
(10 ns), and ``TRAINED``, ``TRAIN_BUSY`` and ``TRAIN_ERROR`` through one
more processing clock register (8.3 ns). Every bit reads 0 after a control
reset until its synchronizer has taken the level, two control cycles
later. The phase-180 clock bits come
through a second ``sync_2ff`` in the side's processing domain, so they lag
the converter by about 0.1 us more. The word clock of each side is shown
in ``CAPTURE_PHASE`` (see Capture results and link training).

Sequencer and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``SEQUENCE``
     - 3:0
     - 0
     - command: 1 bring-up (converter setup, training with the test ramp,
       sync, streaming), 2 calibrate, 3 retrain input 0, 4 retrain input
       1, 5 track (see Tracking command), 15 stop. Other codes are
       refused.
   * - ``SEQUENCE_STATE``
     - 3:0
     - 0
     - 0 idle, 1 converter setup or test pattern read-back, 2 training, 3
       sync, 4 injection settling, 5 accumulating, 6 solving, 7 building, 8
       swapping, 9 retraining, 10 tracking (the state of each input is in
       ``TRACK_STATUS``). State 5 includes the wait after the settle for
       both schedules to run, both accumulators to be ready and 8 aligned
       blocks.
   * -
     - 4
     - 0
     - busy
   * -
     - 5
     - 0
     - the last command failed, cleared by the next accepted command
   * -
     - 6
     - 0
     - the last write to ``CAL_PASSES``, ``CAL_BLOCKS``, ``CAL_SETUP``,
       ``TRACK_BLOCKS``, ``TRACK_SETUP`` or ``TRACK_LIMIT`` was refused,
       cleared by the next accepted one
   * -
     - 7
     - 0
     - the last command failed at the start limit, set together with bit
       5 and cleared with it
   * -
     - 15:8
     - 0
     - refused commands, counted modulo 256
   * -
     - 19:16
     - 0
     - calibration passes done since the last calibrate command
   * -
     - 20
     - 0
     - an accumulation of the current or last calibrate command was
       abandoned, for any cause, and the sequencer started both
       accumulators again. Set with that start and cleared by the next
       accepted command, like bit 5.
   * - ``CAL_PASSES``
     - 3:0
     - 1
     - passes per calibration. A calibrate command with 0 is refused.
   * - ``CAL_BLOCKS``
     - 26:0
     - 0x2000000
     - accumulated blocks per injected spectrum and pass (2^25 after
       reset), at most 2^26. A calibrate command with 0 or more than 2^26
       is refused.
   * - ``CAL_SETUP``
     - 3:0
     - 5
     - accumulator shift ``s`` (see Calibration)
   * -
     - 4
     - 0
     - window off, so the accumulators take ``2 X[k]`` in place of the
       three-bin sum
   * -
     - 5
     - 0
     - two-spectrum mode
   * -
     - 31:16
     - 16
     - blocks to wait after the injection changes
   * - ``CAL_STATUS``
     - 9:0, 25:16
     - 0
     - qualified steps of the last solve, input 0 and input 1
   * -
     - 10, 26
     - 0
     - the last solve gave input 0 or 1 a new ``theta``, which is
       committed with the input's bank request
   * -
     - 11, 27
     - 0
     - saturated: a scaled accumulator input of input 0 or 1 saturated
       in the pass
   * -
     - 12, 28
     - 0
     - tilt missing on input 0 or 1
   * -
     - 13, 29
     - 0
     - injection missing on input 0 or 1
   * - ``CAL_CLIPPED``
     - 15:0, 31:16
     - 0
     - saturated parts in the last pass, input 0 and input 1
   * - ``THETA0_GAIN``, ``_SKEW``, ``_BANDWIDTH`` (0x18 to 0x1A), ``THETA1_...`` (0x1C to 0x1E)
     - 31:0
     - 0 after the board reset
     - ``theta`` of the kernels in use, 32 bits signed, LSB 2^-24 of the
       unit that Calibration gives (relative gain, composite samples of
       skew, relative corner). A control reset keeps it.

The write to ``SEQUENCE`` hands the code to the sequencer, which refuses
every command while it is busy, except stop, and counts the refusal in
``SEQUENCE_STATE``. A calibrate or tracking command owns the coefficient
port and the bank request levels until it ends (see Control and banks).
The bring-up and the retrain commands own the converter setup master, and
so does the test pattern read-back after a reset (see Converter setup).

Stop is never refused. It ends whatever the sequencer runs, and the
sequencer's injection and shape fall in the same cycle as busy. The one
exception is a tracking command with a bank request issued, which ends once
the swap shows (see Events during tracking). While the sequencer is idle, a
stop starts nothing and is not counted, and like every accepted command it
clears bits 5 and 7.

A calibrate command commits the new ``theta`` of an input, and with it the
input's reference, in the cycle in which it issues the request for the
chain's new bank. That is two control cycles after ``SEQUENCE_STATE`` turns
to state 8 for the input, and in the same cycle as the request levels
change. Until then ``THETA`` and ``REFERENCE`` of the input keep their
values, so a stop, a failure or a control reset in any earlier state leaves
them describing the bank in use, and so does a stop in the cycle of the
request, which withdraws it. A ``theta`` committed with its request stays
committed if the command then stops or fails at the swap limit, and the
levels keep requesting that bank. If a control reset comes between the
request and the swap and the chain has not swapped, ``theta``, the
reference and ``TRACK_STATUS`` bit 14 or 30 of the input return to their
values before the commit.

A calibrate command raises the sequencer's injection at the first pass and
keeps it on until the command ends, through the solve, build and swap of
every pass, so ``cal_inject`` and the calibrating bit of the link headers
stay set in between. Every pass still waits the settle blocks of
``CAL_SETUP`` before its first accumulation, also when the injection did
not change. In the two-spectrum mode the shape returns to falling at the
start of each pass. The injection and the shape fall when the command ends
after its last pass, on a failure, on a stop and on a control reset.

Start limit
^^^^^^^^^^^

Each injected spectrum of a pass has one accumulation on each input, and
the sequencer starts both together. Before each such start it waits for the
settle blocks, then until both schedules run (``STATUS.RUN``), both
accumulators are ready, and neither ``STATUS.ALIGNMENT_LOST`` bit has been
set during the last 8 whole blocks of the left schedule (76.8 us). The
same rules hold for the first start of each injected spectrum and for the
restart after an abandoned accumulation. If a schedule does not run when
the settle of an injected spectrum ends, the command fails at once with
bit 5 only.

The whole wait is limited to 2^26 control cycles (1.342 s), counted from
the first settle cycle, and for the one restart after an abandoned
accumulation (see Where requests meet) from the cycle in which the
sequencer sees the later of the two accumulations end. When the limit
passes, the command fails with bits 5 and 7 set, the injection falls and
no accumulator is started. This is also how the command ends when a side
does not regain alignment. The settle counts blocks of the left tap stream,
which flows only while the left schedule runs after a sync. Before the
first sync, and from a left processing reset to the next sync, a settle of
one or more blocks therefore waits, and the limit ends the command with
bits 5 and 7. The immediate failure with bit 5 alone, given above, applies
only once the settle has ended.

The alignment wait makes sure that no block captured before alignment
returned is still in the chain. A word takes at most 42.84 us from the
converter pins to the link pins, and the last tap block that holds it
reaches the accumulator taps at most 20.4 us after the word enters the
chain (Calibration, section Abandoned accumulations). The sequencer counts
the block ticks of the left tap stream while both bits are clear, and it
starts the count again from zero whenever either bit is set and after a
control reset. The first tick ends a part block, so the count needs 9
ticks, and a start comes 76.8 to 86.4 us after the later bit fell, or later
if a settle or a schedule holds it. Ticks stop while the left side is in
reset.

The limit follows from what a processing reset needs. Its side must be
retrained and both schedules synced before the accumulators can start
again, and the sequencer allows a training of its own 2^25 cycles (0.671 s,
against the 1.51 ms that a training takes at most, see Lane training)
and a sync of its own 2^20 cycles (21 ms) (see the table below). The start
limit is twice the training allowance, so a host that writes ``TRAIN`` and
``SYNC`` within 0.65 s of the reset always meets it. A converter reset
needs a training but no sync, and the 48 us pattern hold and the 86.4 us
alignment wait that follow it are small against the limit. The longest
settle, 65535 blocks (0.629 s), also fits inside it.

Every wait of the sequencer but the accumulation itself has a limit, in
control cycles from the start of the step. Each failure sets bit 5 and
ends the command with the injection off.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Step
     - Ends when
     - Fails at
   * - converter setup frame (bring-up, retrain, read-back)
     - the master has sent the frame
     - the master not busy 16 cycles after the hand-over, or 2^12
       cycles (82 us)
   * - training (bring-up, retrain)
     - the training of every side of the command has ended
     - 2^25 cycles (0.671 s). The ramp is still switched off. A side that
       ends with ``TRAIN_ERROR`` also sets bit 5, and the command ends once
       the ramp is switched off, so the bring-up does not sync.
   * - sync (bring-up)
     - both schedules run and two blocks have passed
     - 2^20 cycles (21 ms)
   * - settle and accumulation start
     - both accumulators are started
     - 2^26 cycles (1.342 s), and bit 7 is set
   * - accumulation
     - both accumulations have ended or been abandoned
     - no limit, because ``CAL_BLOCKS`` sets its length
   * - solver command
     - the solver reports it done
     - 2^23 cycles (168 ms) per command
   * - build
     - the builder reports it done
     - 2^14 cycles (328 us)
   * - bank request reset, swap
     - the chain shows the requested bank
     - 64 blocks or 2^17 cycles (2.6 ms), whichever comes first

The calibration and tracking settings must not change while a command or
an accumulation uses them, because the solvers read them while they work
and each accumulation takes them at its start. A write to ``CAL_PASSES``,
``CAL_BLOCKS``, ``CAL_SETUP``, ``TRACK_BLOCKS``, ``TRACK_SETUP`` or
``TRACK_LIMIT`` is therefore refused while the sequencer is busy or either
accumulator runs. The register keeps its value, and ``SEQUENCE_STATE`` bit
6 is set. ``CAL_BLOCKS`` and ``TRACK_BLOCKS`` store all 27 bits, so a value
above 2^26 reads back and is refused only by the command that uses it.

The flags of ``CAL_STATUS`` come from the solver. Bits 11 to 13 of an
input collect every accumulation added since the solver's equations of that
input were last cleared. ``CAL_CLIPPED`` sums, per input, the saturated
parts of every accumulation of a pass, stops at 65535, and takes the new
sum when ``SEQUENCE_STATE`` bits 19:16 count the pass. A new calibrate
command, which sets that count to zero, leaves the last sum in place.

Tracking
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``TRACK_BLOCKS`` (0x50)
     - 26:0
     - 0x200000
     - blocks taken per update and input (2^21 after reset), 2^10 to
       2^26. A tracking command with another value is refused.
   * - ``TRACK_SETUP`` (0x51)
     - 3:0
     - 9
     - accumulator shift during tracking
   * -
     - 6:4
     - 2
     - update shift ``m``: each fitted term moves by ``2^-m`` of its fit
   * - ``TRACK_STATUS`` (0x52)
     - 2:0, 18:16
     - 0
     - state of input 0 and input 1: 0 idle, 1 waiting for alignment, 2
       accumulating, 3 solving (or waiting for the solver), 4 building, 5
       swapping
   * -
     - 3, 19
     - 0
     - the last update of the input was abandoned, and the input waits for
       8 aligned blocks before it starts again. Cleared by the next start.
   * -
     - 4, 20
     - 0
     - the last update changed ``theta``
   * -
     - 5, 21
     - 0
     - the last update was rejected by its fit residual
   * -
     - 6, 22
     - 0
     - a scaled accumulator input saturated in the last update
   * -
     - 7, 23
     - 0
     - fewer than 3 pairs qualified in the last update
   * -
     - 10:8, 26:24
     - 0
     - gain, skew and bandwidth held in the last update
   * -
     - 11, 27
     - 0
     - the step limit stopped a term in the last update
   * -
     - 12, 28
     - 0
     - a term is at its window
   * -
     - 13, 29
     - 0
     - pairs were dropped as correlated with their image in the last update
   * -
     - 14, 30
     - 1 after the board reset
     - the input has no reference, because no calibration has changed its
       ``theta`` since the board reset
   * - ``TRACK_UPDATES`` (0x53)
     - 15:0, 31:16
     - 0
     - updates of input 0 and input 1 completed since the tracking command
       started, modulo 2^16
   * - ``TRACK_SKIPPED`` (0x54)
     - 15:0, 31:16
     - 0
     - clipped blocks passed over between the first and the last block
       taken in the update in progress or the last one, input 0 and input 1,
       stopping at 65535
   * - ``TRACK_LIMIT`` (0x55)
     - 4:0, 9:5, 14:10
     - 13, 12, 13
     - window of gain, skew and bandwidth, ``2^w`` LSB of ``theta`` on each
       side of the reference
   * -
     - 20:16, 25:21, 30:26
     - 8, 7, 8
     - step limit of gain, skew and bandwidth, ``2^s`` LSB per update
   * - ``TRACK_PAIRS`` (0x56)
     - 8:0, 24:16
     - 0
     - pairs qualified in the last update of input 0 and input 1
   * - ``REFERENCE0_GAIN``, ``_SKEW``, ``_BANDWIDTH`` (0x58 to 0x5A), ``REFERENCE1_...`` (0x5C to 0x5E)
     - 31:0
     - 0 after the board reset
     - ``theta`` committed by the last calibrate pass that changed it, in
       the format of ``THETA0_GAIN``. A control reset keeps it.

An update ends when the solver reports that it left ``theta`` unchanged,
or when its bank request is issued. Then ``TRACK_UPDATES`` counts it, and
``TRACK_STATUS`` bits 4 to 13 and ``TRACK_PAIRS`` take its result together.
They keep it until the input's next update ends, also after the command.
A new tracking command clears ``TRACK_UPDATES`` only. The state, bit 3 and
bit 14 of each input are live. ``TRACK_SKIPPED`` restarts from zero with
each accumulation.

Tracking command
^^^^^^^^^^^^^^^^

The tracking command (``SEQUENCE`` 5) keeps the kernels on the converters
while the instrument streams, and it runs until you stop it. It repeats one
update per input as Calibration, section Background tracking, describes,
and never injects, so ``cal_inject`` and ``cal_shape`` show only the bits
of ``CONVERTER``. If you turn the injection on yourself, tracking measures
the injected signal. While the command runs, ``SEQUENCE_STATE`` shows busy
in state 10, the sequencer owns the coefficient port and the bank request
levels as during a calibrate command, and it refuses every other command
except stop. Coefficient and ``BANK_REQUEST`` writes are refused as Control
and banks describes, and settings writes as Start limit describes.

The command is refused and counted, and nothing starts, if either input
has no reference (``TRACK_STATUS`` bit 14 or 30) or ``TRACK_BLOCKS`` is
outside 2^10 to 2^26. A calibrate pass that changes the ``theta`` of an
input sets its reference. Tracking needs the reference because bandwidth
is held on most live signals, so only a calibration can set it.

The two inputs are tracked independently. An input starts an accumulation
once its own schedule runs, its accumulator is ready and its
alignment-lost bit has been clear for 8 whole blocks of its own schedule,
which is the wait of Start limit applied to one input. There is no start
limit, and an input may wait for ever without failing the command. The
tracking solver and the kernel builder serve one input at a time, from its
solve to its bank request, in the order in which the accumulations ended,
and input 0 first when both end in the same cycle.

For an input whose ``theta`` changed, the builder writes the bank that is
neither active nor requested, the sequencer sets that chain's levels to the
new bank and waits until ``STATUS`` shows the swap. ``theta`` is committed
in the cycle in which the request is issued. If the chain's levels do not
select its active bank when the build is due, which only a
``BANK_REQUEST`` write before the command can cause, the sequencer first
sets them to the active bank and holds for 3 blocks, as a calibrate command
does. Each input keeps, through a control reset, the ``theta`` it had
before its last commit and the bank that each of the two belongs to.

The next accumulation starts in the cycle in which the swap shows, or in
the cycle in which the solver reports an update that left ``theta``
unchanged, provided the input may start then as above. ``TRACK_STATUS``
therefore goes from 5 or 3 straight to 2, and shows 1 only while the input
waits for its schedule, its accumulator or its alignment. The first block
taken is computed with the bank in use.

The steps of the command have these limits. A failure sets
``SEQUENCE_STATE`` bit 5 and ends the command on both inputs, as a stop
does.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Step
     - Ends when
     - Fails at
   * - accumulation start
     - the input may start
     - no limit
   * - accumulation
     - the accumulator reports it done
     - no limit, because ``TRACK_BLOCKS`` sets its length
   * - solve
     - the tracking solver reports it done
     - 2^23 cycles (168 ms)
   * - hold of the request levels
     - 3 blocks have passed and the levels select the active bank
     - 64 blocks of the input's own schedule
   * - build
     - the builder reports it done
     - 2^14 cycles (328 us)
   * - swap
     - ``STATUS`` shows the requested bank
     - 64 blocks of the input's own schedule. A side that does not run
       counts none (see processing reset below).

Events during tracking
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Event during a tracking command
     - Outcome
   * - stop while an input waits or accumulates
     - The accumulation is cancelled, which ends it as an abandoned one
       ends (Calibration, section Abandoned accumulations), and nothing is
       solved. ``theta`` and the banks of that input are unchanged.
   * - stop while an input is solved, or waits for the solver
     - The solve is dropped, and ``theta`` is unchanged.
   * - stop while an input's bank is built
     - The builder stops after the word in progress. The idle bank holds
       part of a build and is never requested, and ``theta`` is unchanged.
   * - stop while an input swaps, or in the cycle of its request
     - ``theta`` was committed with the request, so the stop waits until
       ``STATUS`` shows the swap and then ends the command, with busy
       still set meanwhile. A swap that does not show within 64 blocks of
       the side's schedule fails the command instead. If the side is in
       processing reset, the stop ends at once, and the chain takes the
       requested bank at its first block (see processing reset below). The
       other input stops at once in its own state as above.
   * - ``SYNC``
     - Carried out. Each accumulation drops the tap block that the sync cut
       and goes on (Calibration, section Blocks taken), and the clip flags
       restart with the schedule. A solve, build or swap in progress is not
       affected. A sync leaves a trained side aligned, so it does not
       restart the count of 8 aligned blocks, and a controller that syncs
       before each acquisition does not stall tracking.
   * - ``CONVERTER`` reset, ``TRAIN``, or a converter that stops, on input
       ``s``
     - The side's alignment lost abandons input ``s``'s accumulation, as in
       a calibrate command, and sets ``TRACK_STATUS`` bit 3 or 19. A solve,
       build or swap of input ``s`` goes on, because its sums are complete.
       The other input goes on. Input ``s`` starts again once its side is
       trained, its converters are back on normal output and 8 whole blocks
       have passed without alignment lost, however long that takes. You
       retrain the side yourself with ``ADC_SPI`` and ``TRAIN``, because the
       retrain command is refused while tracking runs.
   * - alignment lost on input ``s`` for any other reason
     - As a converter reset.
   * - processing reset of side ``s``
     - The reset clears input ``s``'s accumulator, so its update is
       abandoned in every state before its request: an accumulation or a
       solve is dropped, a build stops, ``theta`` is unchanged and bit 3 or
       19 is set. After the request the update ends as soon as the side
       stops running: the chain comes out of reset on bank 0 and takes the
       requested bank at its first block after the next sync, which the
       committed ``theta`` already describes. The other input goes on. Input
       ``s`` starts again as after a converter reset, once it is retrained
       and synced.
   * - accumulator reset
     - Every accumulation in progress is abandoned, and an input that is
       solved or built is abandoned too, with ``theta`` unchanged and bit 3
       or 19 set. An input that swaps finishes its swap. Each input starts
       again after 8 aligned blocks of its own schedule, counted from the
       abandonment.
   * - control reset
     - The command ends and every accumulation is abandoned. The banks,
       ``theta`` and the references are kept, the request levels are
       reloaded from the active banks, and the tracking settings return to
       their reset values. If the reset came between a request and the swap
       and the chain had not swapped, ``theta`` returns to the value kept
       for the bank in use, so it always describes that bank.
   * - bring-up, calibrate, retrain or tracking command
     - Refused and counted, because the sequencer is busy. Stop tracking
       first.
   * - coefficient write, ``BANK_REQUEST`` write
     - Refused, with ``STATUS.WRITE_REFUSED``.
   * - ``TRACK_*`` or ``CAL_*`` settings write
     - Refused, with ``SEQUENCE_STATE`` bit 6.
   * - an input that clips in every block
     - Its update never completes. It stays accumulating and ``theta`` is
       unchanged. ``TRACK_SKIPPED`` counts only the clipped blocks after the
       first block taken, so it stays 0 if the input clipped from the start
       of the update. The other input goes on.
   * - a solve, hold, build or swap past its limit
     - The command fails with ``SEQUENCE_STATE`` bit 5 on both inputs. A
       ``theta`` committed with a request that the chain has not yet shown
       stays committed, and the levels keep requesting that bank.
   * - tracking command without a calibration
     - Refused and counted while either input shows ``TRACK_STATUS`` bit 14
       or 30. A calibrate command sets the references of the inputs whose
       ``theta`` it changed.

Converter setup
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``ADC_SPI``
     - 23:0
     - 0
     - 24-bit frame to send, most significant bit first (assumed
       converter frame: read bit, 15-bit address, 8 data bits). The write
       starts the transfer unless it is refused.
   * -
     - 25:24
     - 0
     - converter that is selected
   * - ``ADC_SPI_STATUS``
     - 7:0
     - 0
     - the last 8 bits received on ``adc_spi_miso``, taken on SCK rising
       edges 17 to 24 of the last frame, the first of them in bit 7
   * -
     - 29
     - 0
     - the sequencer owns the master
   * -
     - 30
     - 0
     - the last host write was refused, cleared by the next accepted one
   * -
     - 31
     - 0
     - transfer in progress, or a sequencer frame waiting to be sent
   * - ``ADC_PATTERN``
     - 3:0
     - kept
     - test pattern flag of converter 0 to 3, set while the last setting
       seen selects a pattern
   * -
     - 7:4
     - kept
     - test pattern setting of converter 0 to 3 unknown, set by the board
       reset and cleared by the first whole write or read frame of the test
       pattern register

The master works in mode 0 at 6.25 MHz, the control clock divided by 8. It
drives one select at a time. The table gives every event of a frame in
control cycles (20 ns) after the select falls, for bit ``i`` = 0 to 23 in
the order sent (bit 23 of ``ADC_SPI`` is sent as ``i`` = 0).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Control cycles after the select falls
   * - ``adc_spi_cs_n`` of the converter falls, MOSI shows the first bit
     - 0
   * - SCK rises for bit ``i``, and the same control clock edge samples
       MISO
     - ``8 i + 4``
   * - SCK falls, MOSI moves to bit ``i + 1``
     - ``8 i + 8``
   * - last SCK fall, MOSI goes low
     - 192
   * - select rises, ``ADC_SPI_STATUS`` bits 7:0 take the received byte
     - 196
   * - the master is free, and the next select can fall
     - 204

MOSI is therefore stable for 80 ns on each side of every rising edge, SCK
is low whenever a select changes, and a select stays high for at least
160 ns between frames. A frame takes 4.08 us. The received byte is
updated after every frame, including write frames and the sequencer's
frames, so for a write frame it holds whatever the converter drove.

A host write is refused while the sequencer owns the master and while a
frame is in progress or waiting. A refused write sends nothing. The
sequencer's frames go first. A sequencer frame that arrives during a host
frame waits and follows it.

The image keeps a test pattern flag per converter, taken from the frames
on the setup pins, so host frames through ``ADC_SPI`` count as much as the
sequencer's. A whole frame to the test pattern register (address 0x000D,
an assumed converter register) sets the flag of the selected converter from
the setting that the frame carries. That is the data of a write frame, and
for a read frame the 8 bits on ``adc_spi_miso`` at SCK rising edges 17 to
24, which ``ADC_SPI_STATUS`` bits 7:0 also show. A setting of 0x00 (normal
output) clears the flag, and any other, such as 0x0F (the ramp), sets it.
The flag changes only when the select rises after exactly 24 rising SCK
edges, which is when the converter takes a write. Other registers and
frames cut short by a control reset leave it as it was. The flags are kept
through a control reset and a converter reset, because neither changes the
converter's setup (an assumed converter property), and ``ADC_PATTERN``
shows them.

While the flag of either converter of an input is set or its setting is
unknown, every frame of that input's link carries alignment lost. When
that ends, the chain can still hold words of the pattern, so the headers
keep alignment lost for 5760 processing cycles (48 us, five blocks) after
it, also when the read-back finds normal output. A sync ends this hold at
once, because the chain then restarts from a sample zero taken after the
switch. The hold runs on only if the flag cleared less than 16 processing
cycles before the sync reaches the link, because sample zero can then
still be a word of the pattern. The bring-up command syncs later than that
after its last setup frame.

If a converter returns to normal output in its reset, contrary to the
assumed property above, a ``TRAIN`` write finds no ramp and ends with ``TRAIN_ERROR``,
while the kept flag holds alignment lost on that input. The retrain
command (``SEQUENCE`` 3 or 4) selects the ramp again, and the input rejoins
the schedule at the same sample.

A board reset of the FPGA alone leaves the converters as they were, so it
makes the setting of every converter unknown (``ADC_PATTERN`` reads 0xF0).
The link headers treat an unknown setting as a test pattern. The first
whole write or read frame of the test pattern register makes the setting
of that converter known. A control reset and a converter reset keep the
unknown bits as they are.

When the control reset ends, the board reset included, with any setting
unknown, the sequencer reads the test pattern register of all four
converters back, converter 0 first, with one read frame (``0x800D00``)
each. The first select falls a few cycles after the release, and the
read-back ends within 17 us of it (four frames of 204 control cycles and a
few cycles between them), before the sequencer takes a command. Meanwhile
``SEQUENCE_STATE`` shows busy in state 1, a command other than stop is
refused and counted, and the sequencer owns the setup master
(``ADC_SPI_STATUS`` bit 29). After the board reset you should therefore
wait for ``SEQUENCE_STATE`` bit 4 to clear before you write ``SEQUENCE`` or
``ADC_SPI``. ``ADC_SPI_STATUS`` bits 7:0 then hold the answer of converter
3. A stop ends the read-back after the frame in progress, and the
converters not yet read stay unknown until a frame writes or reads their
setting. A control reset that cuts the read-back leaves those settings
unknown, so the read-back starts again from converter 0 when the reset
ends. After a control reset with every setting known, the sequencer does
not read back and is idle at once.

A converter that does not drive ``adc_spi_miso`` in a read frame reads
0xFF through the pin's pull-up and counts as sending a pattern. A line held
low would read 0x00, which counts as normal output, so the board must not
pull the line down.

Snapshots
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``SNAPSHOT_TRIGGER``
     - 3:0
     - 0
     - write 1 to fill the snapshot of converter 0 to 3 with the next 4096
       words. The converters of one side that are named in the same write
       start on the same word.
   * - ``SNAPSHOT_STATUS``
     - 3:0
     - 0
     - capture running, per converter, from the accepted trigger until the
       capture is complete or abandoned
   * -
     - 7:4
     - 0
     - snapshot complete, per converter, cleared by a new trigger
   * -
     - 15:8
     - 0
     - refused triggers, one per refused converter bit, counted modulo 256
   * -
     - 19:16
     - 0
     - capture abandoned because the side's word domain was reset, per
       converter, cleared by a new trigger
   * -
     - 23:20
     - 0
     - the side's lanes were trained for every word of the complete
       capture, per converter, set together with bits 7:4
   * - ``SNAPSHOT_ADDRESS``
     - 11:0
     - 0
     - sample address of the next read
   * -
     - 13:12
     - 0
     - converter of the next read
   * - ``SNAPSHOT_DATA``
     - 31:0
     - kept
     - the sample, sign-extended. The read steps the address by one,
       modulo 4096, and leaves the converter.

Each converter has a memory of 4096 samples of 16 bits in block RAM.
Converter ``2 i`` is the phase-0 converter of input ``i`` and converter
``2 i + 1`` its phase-180 converter, and the memories take the words as the
capture pairs them for the chain. Address 0 holds the first word of the
capture. A capture starts within about 100 ns of the trigger write and
takes 40.96 us, and ``SNAPSHOT_STATUS`` shows it complete about 200 ns
after its last word.

A trigger bit is refused and counted when that converter's capture is
running, while its side's word domain is in reset, and while the side
still hands over an earlier trigger for its other converter. Triggers are
taken again at most 200 ns after the word domain leaves reset, and a
hand-over ends at most 0.5 us after its trigger, which is sooner than the
next host frame can arrive. The other converters named in the same write
are served. A trigger does
not move ``SNAPSHOT_ADDRESS``. The memories have no reset, so a snapshot
outlives every reset.

Capture results and link training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``LINK_TRAINING``
     - 7:0
     - 0
     - blocks after each sync whose frames are sent as training frames in
       place of data, so the receiver has 853 + 192 N training frames. The
       latency does not change. The links use the value that the register
       held when the sync was requested (``SYNC`` write or the sequencer's
       sync), so a write takes effect at the next sync.
   * - ``CAPTURE_REFERENCE``
     - 7:0, 23:16
     - 0
     - reference fraction of input 0 and 1, in 1/256 word (39 ps). Sample
       zero reached the pins this fraction of a word, plus whole words,
       before the start cycle of the schedule (see Latency). Zero while
       bit 15 or 31 is clear.
   * -
     - 15, 31
     - 0
     - reference of input 0 or 1 taken. Set within 0.6 us after the
       schedule start that takes the reference, and cleared within 0.2 us
       by a reference clear through ``TRAIN``, a processing reset or a
       relock of the side. A reference clear or processing reset of input
       0 also clears the bit of input 1.
   * - ``CAPTURE_PHASE``
     - 7:0, 23:16
     - 0
     - deviation from the reference at the last sync or re-entry, signed,
       in 1/256 word, input 0 and 1
   * -
     - 9:8, 25:24
     - 0
     - pairing delay of the phase-0 converter in words, 0 to 2
   * -
     - 10, 26
     - 0
     - pairing delay of the phase-180 converter in words, 0 or 1
   * -
     - 11, 27
     - 0, then the level
     - word clock of input 0 or 1 runs. The capture judges it once per
       beat (50 ns) and clears it when the word clock misses three or more
       of the six processing cycles of a beat. It reads 0 while the side's
       word domain is held in reset and while the side is in processing
       reset. Unlike the other capture results it is a live level, so it
       reads 1 two control cycles after a control reset if the word clock
       runs.
   * - ``LANE_DELAY0_LOW``, ``_HIGH`` (0x42, 0x43), ``LANE_DELAY1_LOW``, ``_HIGH`` (0x44, 0x45)
     - 31:0
     - 0
     - delay taps of input 0 and input 1, one lane per byte in bits 6:0 of
       the byte, lanes 0 to 3 in ``_LOW`` and 4 to 7 in ``_HIGH``. Lanes 0
       to 3 belong to the phase-0 converter.
   * - ``LANE_SLIP0``, ``LANE_SLIP1`` (0x46, 0x47)
     - 23:0
     - 0
     - bit slip of lane ``l`` of input 0 or 1 in bits ``3l + 2`` to ``3l``
   * - ``LANE_EDGE`` (0x48)
     - 15:0
     - 0
     - lanes that showed no edge during the last training, input 0 in bits
       7:0 and input 1 in bits 15:8

The capture results are read straight from the processing domain of each
side, and they change only when a training ends. Read them while
``STATUS.TRAINED`` of the input is set. A read in the control cycle in
which a training ends can mix old and new bits. A processing reset of a
side sets that side's results to zero. ``CAPTURE_REFERENCE`` is passed
through synchronizers instead, and a read never mixes two references,
because the fraction changes only while the taken bit is clear. The word
clock bits of ``CAPTURE_PHASE`` are levels, each registered once on the
processing clock and passed through its own ``sync_2ff``, and lag the
capture by about three control cycles.

A training that ends with ``STATUS.TRAIN_ERROR`` and without
``STATUS.TRAINED`` updates ``LANE_EDGE`` only, and the other results keep
the values of the last training that succeeded. You can therefore read
``LANE_EDGE`` after a failed training to find a lane that did not change
at any delay tap, such as a lane stuck at 0 or 1. The delay scan of all
eight lanes comes before the slip search, where such a lane makes the
training fail, so a stuck lane is always flagged, except lanes 0 and 4.
Their bits are always 0, because these lanes carry the low bits of the
ramp, which change with every word, and a training in which one of them
never changes fails without a flag.

Configuration flash
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``FLASH_ADDRESS``
     - 23:0
     - 0
     - flash byte address of the next command. A command takes the
       address when ``FLASH_COMMAND`` is written.
   * - ``FLASH_BUFFER_INDEX``
     - 5:0
     - 0
     - word index into the 256-byte page buffer
   * - ``FLASH_BUFFER_DATA``
     - 31:0
     - kept
     - buffer bytes ``4i`` to ``4i + 3`` of word ``i``, the lowest in bits
       31:24. A read or write steps the index by one, modulo 64.
   * - ``FLASH_COMMAND``
     - 7:0
     - 0
     - flash opcode, see the table below. The write starts or queues the
       command.
   * -
     - 16:8
     - 0
     - byte count, 0 to 256
   * - ``FLASH_STATUS``
     - 0
     - 0
     - a command is in progress or queued, including the wait for a
       program or erase to finish
   * -
     - 1
     - 0
     - a command is queued behind the one in progress
   * -
     - 2
     - 0
     - the last command written was refused, cleared by the next accepted
       one
   * -
     - 3
     - 0
     - the last program or erase had not finished at the poll limit,
       cleared by the next accepted command
   * -
     - 15:8
     - 0
     - refused commands and buffer accesses, counted modulo 256
   * -
     - 23:16
     - 0
     - last status byte read from the flash, by a 0x05 command or a status
       poll

The spectrum selection through ``cal_shape`` is an assumed front-end
capability (see Calibration).

Flash commands
~~~~~~~~~~~~~~

The flash port sends only the commands below, one frame each. Every other
opcode is refused, including status register writes and chip erase, so the
protection of the flash can never be changed from the host. The other
refusals, for the golden image, the last sector, the byte count and a full
queue, are listed in Configuration flash, section Protection. A refused
command is not sent. In a read or a page program, buffer byte ``n`` comes
from or goes to flash byte ``FLASH_ADDRESS + n``. The byte count is used
only where the table says so.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Sent after the opcode
     - Data
   * - 0x03
     - read data
     - three address bytes
     - byte count bytes into the buffer from byte 0
   * - 0x05
     - read status register
     -
     - one byte into ``FLASH_STATUS`` bits 23:16
   * - 0x9F
     - read identification
     -
     - byte count bytes into the buffer from byte 0
   * - 0x06, 0x04
     - write enable, write disable
     -
     -
   * - 0x02
     - page program, then status polls
     - three address bytes
     - byte count bytes (1 to 256) from the buffer from byte 0, all within
       the page that holds ``FLASH_ADDRESS``
   * - 0x20
     - 4 KB sector erase, then status polls
     - three address bytes
     -
   * - 0xD8
     - 64 KB block erase, then status polls
     - three address bytes
     -

After a program or erase the port reads the flash status until the write
is finished before it counts the command as done. The frame timing and the
polls are in Configuration flash, section Frames and timing.

Where requests meet
-------------------

Every case in which two requests can meet on one register, unit or
resource is listed here with its outcome. Where the outcome depends on an
order that the image does not fix, the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - SPI access during a bank swap
     - The swap and the access are independent. ``STATUS.ACTIVE_BANK``
       shows the new bank about three control cycles after the block
       boundary, and a read in between returns the old one. A coefficient
       write to the bank being left is refused until ``STATUS`` shows the
       swap, and accepted after it.
   * - coefficient write to the active or a requested bank
     - Refused. Nothing is written, the address does not step, and
       ``STATUS.WRITE_REFUSED`` is set.
   * - coefficient write or ``BANK_REQUEST`` write during a calibrate or
       tracking command
     - Refused in the same way, because the sequencer owns the banks and
       the kernel builder the coefficient port. ``COEF_ADDRESS`` and the
       data registers can still be written.
   * - bank request while a swap is pending
     - A chain acts only on the levels it sees at a block boundary. A new
       request that reaches the chain before the boundary replaces the
       pending one, and one that arrives later acts at the following
       boundary. Within about 30 ns of a boundary the order is free. Both
       levels set or both clear keep the bank.
   * - ``CONVERTER`` injection or shape bits during a sequence
     - ORed with the sequencer's. The host can hold the injection or the
       rising shape on, and it cannot turn off what the sequencer turns on.
   * - ``SYNC`` or ``TRAIN`` write during a sequence
     - Carried out. A host request and a sequencer request in the same
       cycle make one request.
   * - ``CAL_PASSES``, ``CAL_BLOCKS``, ``CAL_SETUP``, ``TRACK_BLOCKS``,
       ``TRACK_SETUP`` or ``TRACK_LIMIT`` write while a sequence or an
       accumulation runs
     - Refused. The register keeps its value and ``SEQUENCE_STATE`` bit 6
       is set.
   * - sync during calibration
     - The sync is carried out and the pass goes on. Each accumulator
       drops the tap block that the sync cut short and still sums exactly
       ``CAL_BLOCKS`` whole blocks, none of which spans the sync. Which
       blocks it takes is given in Calibration, section Blocks taken.
   * - sync while a processing domain is in reset
     - During a left reset the sync waits and is carried out after it,
       on the beat cycle chosen at the lock. During a right reset only the left
       side starts, and you must sync again after the reset.
   * - converter setup write during a retrain, the bring-up or the test
       pattern read-back
     - Refused, because the sequencer owns the setup master.
       ``ADC_SPI_STATUS`` bits 29 and 30 are set.
   * - host read or write frame of the test pattern register
     - Taken like the sequencer's frames. The flag of the converter follows
       the setting in the frame or in its answer, and an unknown setting
       becomes known.
   * - converter setup write during a transfer
     - Refused. Nothing is sent and ``ADC_SPI_STATUS`` bit 30 is set. The
       frame in progress goes on.
   * - converter setup frames of the host and the sequencer in the same
       cycle
     - The sequencer's frame is sent and the host write is refused.
   * - sequencer frame during a host frame
     - Held and sent when the host frame ends. ``ADC_SPI_STATUS`` bit 31
       stays set until it is done.
   * - snapshot read during its capture
     - A read of a converter whose capture is running returns zero and
       does not step the address. The other converters can be read.
   * - snapshot trigger during a read
     - The trigger starts the capture at once, and reads of that converter
       return zero until ``SNAPSHOT_STATUS`` shows it complete or
       abandoned. A trigger for a converter whose capture is running is
       refused and counted.
   * - snapshot trigger during a converter retrain
     - Taken while the side's word domain runs. The snapshot stores the
       words as the capture delivers them, which during training are
       the raw test ramp with an unsettled pairing, and bits 23:20 of
       ``SNAPSHOT_STATUS`` stay clear for that converter.
   * - snapshot trigger while the side's word domain is in reset
       (converter reset, processing reset, word clock restart)
     - Refused and counted. Triggers are taken again at most 200 ns after
       the word domain leaves reset.
   * - word domain reset during a snapshot capture
     - The capture is abandoned. ``SNAPSHOT_STATUS`` shows it neither
       running nor complete, with the abandoned bit set. The memory holds
       the words written before the reset, followed by older words.
   * - control reset during a snapshot capture
     - The capture goes on in the word domain. ``SNAPSHOT_STATUS`` shows it
       running again a few cycles after the reset and complete when it
       ends. Captures that ended before the reset are still in memory, and
       their status bits read zero.
   * - flash command while another is in progress
     - Queued, and sent once the first is done. After a program or erase
       that is after the status poll that shows the write finished.
   * - flash command while another is queued
     - Refused and counted, and ``FLASH_STATUS`` bit 2 is set.
   * - flash buffer access while a command is in progress or queued
     - Writes are dropped, reads return zero, the index does not step, and
       the access is counted as refused. ``FLASH_ADDRESS`` and
       ``FLASH_BUFFER_INDEX`` can be written at any time.
   * - control reset during a flash command
     - The select rises at once and the port forgets the command and the
       queue. A program or erase that has started goes on inside the flash
       (see Configuration flash, section Reset).
   * - ``CONVERTER`` reset or ``TRAIN`` start during training
     - Either one restarts the training of that side.
   * - re-entry after a retrain, while the converter still sends the test
       ramp
     - The capture rejoins the schedule as soon as training ends, and the
       link headers keep alignment lost through the converter's test
       pattern flag until 48 us after the sequencer or the host has
       switched the converter back to normal output (see Converter setup).
   * - ``LINK_TRAINING`` write between a sync and its first data frame
     - No effect on that sync. The value counts from the next sync.
   * - ``CAPTURE_REFERENCE`` read while a reference is taken or cleared
     - Returns the old reference or the new state, never a mix. The read
       returns zero while the taken bit is clear.
   * - sequencer command while busy, the test pattern read-back included
     - Refused and counted, except stop, which ends the running sequence
       with the injection off. A tracking command with a bank request
       issued ends once the swap shows.
   * - stop while idle
     - Accepted and not counted. Nothing starts, and ``SEQUENCE_STATE``
       bits 5 and 7 are cleared.
   * - ``RESET`` write before the previous reset was taken
     - Dropped. A reset request is taken within about 100 ns.
   * - register access during a control reset
     - Reads return zero and writes are dropped. A frame is served only if
       its chip select falls after the reset is released. For a chip
       select that falls within 40 ns before the release the order is
       free.
   * - register access in the first cycle after a control reset
     - Served normally, because the SPI shift logic is reset by the high
       chip select and not by the control reset. ``BANK_REQUEST`` is
       reloaded within seven control cycles, before any frame can end.
   * - control reset during a converter setup frame
     - The select rises and SCK falls at once, so the converter sees a
       frame of fewer than 24 bits, which it must ignore (assumed
       converter property). The master is free in the first cycle after
       the reset, and ``ADC_SPI_STATUS`` reads zero.
   * - control reset during the test pattern read-back
     - The frame on the pins is cut and ignored, and the read-back starts
       again from converter 0 in the first cycles after the reset, because
       the settings not yet read are still unknown. ``ADC_SPI_STATUS`` then
       shows bits 29 and 31 from the first frame that can reach it.
   * - board reset while a converter sends its test ramp
     - Every setting is unknown, so the headers of both links carry
       alignment lost until the read-back. The read-back then finds the
       ramp and keeps the flag set until a frame selects normal output,
       and the 48 us hold follows.
   * - control reset during a calibrate command
     - The sequence ends with the injection off. The request levels are
       reloaded from the active banks, so a half-written bank is never
       requested. The calibration settings return to their reset values.
       ``theta`` and the references are kept, and after a reset between a
       bank request and its swap they take the values of the bank in use
       (see Sequencer and calibration).
   * - processing reset of one side during a calibrate command
     - The side's accumulation is abandoned with no ``done``, and the
       other side's accumulation runs to its end. The sequencer then
       starts both accumulators again once both schedules run and neither
       side has lost alignment for 8 whole blocks, which takes the retrain
       and the sync that the reset needs, and shows accumulating until
       then. It sets ``SEQUENCE_STATE`` bit 20 with that start. If the
       start does not come within the start limit (2^26 control cycles
       from the end of the later accumulation), the command fails with
       ``SEQUENCE_STATE`` bits 5 and 7 and the injection off. A second
       abandonment of the same accumulation, for any cause, fails the
       command with bit 5, and a stop ends it with the injection off.
   * - register access during a processing reset of one side
     - Served normally. That side's ``STATUS`` bits show it not running
       and not trained, with bank 0 active, and coefficient writes to
       its chain are judged against bank 0. Its capture results read zero.
   * - ``TRAIN`` start during a processing reset of its side
     - Held, and carried out once the side's word clock runs again.
   * - register access during or after an accumulator reset
     - Served normally. The accumulation in progress is abandoned and no
       ``done`` follows. The sequencer starts both accumulators again once,
       and a second abandonment of the same accumulation fails the
       calibrate command (``SEQUENCE_STATE`` bit 5).
   * - two host frames back to back
     - Served in order, one access per frame. The control side takes a
       frame's access within about 60 ns of its eighth bit (read) or its
       last bit (write), and the next frame cannot issue its own access
       before its eighth bit, more than 300 ns later at 25 MHz.
   * - host ``SYNC`` and the sequencer's sync, or a host ``TRAIN`` and the
       sequencer's training of the same input, within about 200 ns
     - One request is carried out, at the time of the first. The second
       arrives while the synchronizer handshake of the first is still
       busy and is dropped, and the first has already done what it asks.
   * - ``TRAIN`` start and reference clear of the same input in one write
     - Both are carried out through separate synchronizers, and the order
       in which they reach the side is free. The lanes are trained again
       and the next sync takes a new reference either way.
   * - ``RESET`` with several bits set
     - Every selected domain is held for the same 64 reference cycles and
       is released on its own clock, so the order of the releases is free.
       With the control bit, the request levels of a chain whose
       processing domain is reset too are reloaded for bank 0.
   * - kernel builder word and host coefficient write in the same cycle
     - Cannot happen. The builder writes only during a calibrate or
       tracking command, when every host coefficient write is refused.
   * - ``CONVERTER`` reset of the second converter of a side while the
       first is held
     - Both converters are held. The capture keeps the side stopped until
       both bits are clear, then restarts it once and waits for a
       ``TRAIN``.
   * - ``CONVERTER`` reset requested while the side is still restarting
       from an earlier one (the 17 us wait, or before the word clock runs)
     - Held until the capture runs again, then carried out as a new
       converter reset.
   * - ``CONVERTER`` reset held through a processing reset of its side
     - ``adc_rst_n`` rises for as long as the processing reset lasts,
       because that reset clears the capture. It falls again once the
       capture has restarted the word clock, if the bit is still set
       (Clocks and resets, section Output ports during and after each
       reset).
   * - ``TRAIN`` start while a converter of its side is held in reset
     - Held, with ``STATUS.TRAIN_BUSY`` set, and carried out once the
       converter reset is released and the capture has restarted the word
       clock.
   * - ``ADC_SPI`` frame to a converter held in reset
     - Sent. The master does not look at the converter resets. Whether a
       converter takes a frame in reset is up to the converter, and the
       test pattern flag follows the frame as Converter setup describes.
   * - ``SYNC`` while a side's converters are in reset or its lanes train
     - Both schedules restart. The side that is not trained shows
       alignment lost, and once trained it rejoins the schedule at the
       sample that its stored reference gives. A side with no reference
       (the first sync after its processing reset or a reference clear)
       stays unaligned until the first sync after its training.
   * - ``CONVERTER`` reset during a calibrate command
     - Not refused. The capture stops the side, and its alignment lost
       abandons that input's accumulation as a processing reset does (see
       Calibration, section Abandoned accumulations). The other input's
       accumulation runs to its end. The sequencer starts both again once,
       after the side is trained, its converters are back on normal
       output and neither side has lost alignment for 8 whole blocks, and
       sets ``SEQUENCE_STATE`` bit 20. The retrain command is refused
       while the calibrate command runs, so you retrain the side yourself
       within the start limit: select the ramp on its converters through
       ``ADC_SPI``, write ``TRAIN``, and select normal output again once
       ``STATUS.TRAINED`` is set. Otherwise the command fails with bits 5
       and 7.
   * - ``TRAIN`` start during a calibrate command
     - Carried out. The side leaves the schedule while its lanes train,
       and its alignment lost abandons that input's accumulation and
       starts it again as for a converter reset. A training with the
       converters on normal output ends with ``TRAIN_ERROR`` and leaves the
       side unaligned, and the command then fails at the start limit.
   * - converter that stops sending during a calibrate command
     - The capture takes the side out of alignment (see Link), and that
       input's accumulation is abandoned and started again as for a
       converter reset. The words that reach the chain in the 0.2 us
       before alignment lost rises are in no counted block, because the
       abandonment comes at least 10.2 us before they reach the taps. The
       side stays unaligned until it is retrained or a sync restarts the
       schedules, so a converter that does not send again fails the
       command at the start limit.
   * - any event or request during a tracking command
     - As Events during tracking gives it. Requests that the table does not
       name meet as in this table.
   * - flash command or flash buffer access during a snapshot capture or
       read, and the reverse
     - Independent. The flash port and the snapshots share only the host
       port, which serves one access at a time, so the order is that of
       the frames.
