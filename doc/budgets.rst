Interface timing budgets
========================

Each external interface is budgeted below from the unit interval down to
the margin that is left. The device's own I/O figures are taken from the
technical note *ECP5 and ECP5-5G High-Speed I/O Interface* where it could
be read, and each is cited there by section. Figures marked *assumed* are
properties of the board, the converters or the acquisition board's
receiver, which are not available to the design team, or device figures
that could not be read. They must be replaced by the vendors' figures
before release.

Device figures
--------------

The technical note gives the generic x2 gearing figures below as examples
at the maximum speed of 400 MHz edge clock (800 Mb/s per lane), and it
refers to the External Switching Characteristics section of the *ECP5 and
ECP5-5G Family Data Sheet* for the current values. The data sheet's tables
could not be read here, so the speed grade of these figures and the limits
of the -8 column are not confirmed. You must check every row against the
-8 column of that section before release.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Source
   * - highest edge clock of the x2 gearing (IDDRX2F, ODDRX2F)
     - 400 MHz, 800 Mb/s
     - technical note, sections Receive Aligned Interface and DDR Clock to
       Out Constraints for Transmit Interfaces (the examples "at max
       speed"). This design uses 200 MHz (converters) and 240 MHz (link).
   * - aligned receive, data valid after the clock (``tDVA_GDDRX2``)
     - -0.344 ns + 1/2 UI
     - technical note, section Receive Aligned Interface
       (GDDRX2_RX.ECLK.Aligned)
   * - aligned receive, data held after the clock (``tDVE_GDDRX2``)
     - 0.344 ns + 1/2 UI
     - the same
   * - aligned transmit, data change after and before the forwarded clock
       edge (``tDIA_GDDRX2``, ``tDIB_GDDRX2``)
     - 0.16 ns each
     - technical note, section DDR Clock to Out Constraints for Transmit
       Interfaces (GDDRX2_TX.Aligned)
   * - DELAYF step
     - 25 ps
     - assumed. Neither document's delay figures could be read here.

Both data interfaces are edge aligned at the pins, so the aligned cases
apply. In the receive case the data must be valid from ``tDVA`` to
``tDVE`` after each clock edge, a window of 0.688 ns that does not depend
on the rate. The technical note gives this window for the device's own
aligned receive configuration. This design instead trains a DELAYF in every
lane, which moves the sampling point within the eye, and the window is
taken to carry over unchanged, which the technical note does not state. In
the transmit case every data edge leaves within 0.16 ns of the forwarded
clock edge, a skew window of 0.32 ns.

Converter inputs (400 Mb/s)
---------------------------

Each lane runs at 400 Mb/s DDR on a 200 MHz data clock, so one unit interval
(UI) is 2500 ps. Per-lane delay training centres the sampling point in each
lane's eye, so static skew between a lane and the data clock is removed at
training and only the dynamic terms and the delay step remain.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - unit interval
     - 2500
     -
   * - converter data valid window loss (jitter, duty cycle)
     - 400
     - assumed
   * - device sampling window, ``tDVE - tDVA``
     - 688
     - technical note
   * - lane delay step (half a step of residual error)
     - 13
     - assumed, 25 ps step
   * - phase wander after training (temperature, supply)
     - 2 x 200
     - assumed, and covered by the testbench's wander
   * - board crosstalk and ISI
     - 150
     - assumed
   * - remaining margin
     - 849
     -

The phase-180 converter's lanes see its own data clock 5 ns after the
phase-0 clock. They are sampled on the phase-0 clock, so their static offset
is a whole number of unit intervals plus the board skew, which the lane
delay and the bit slip remove.

Link outputs (480 Mb/s)
-----------------------

The link sends 480 Mb/s per lane with a 240 MHz forwarded clock, edge
aligned. One UI is 2083 ps. The receiver deskews every lane against the
clock during the training frames after each sync (an assumed receiver
capability), so static skew is removed there. This includes the offset of
the lanes that sit in another bank than their forwarded clock (the left
link clock and frame in bank 7, the right frame in bank 3), which reach
their edge clock through the edge clock bridge. The technical note's skew
figure is not taken to cover that offset.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - unit interval
     - 2083
     -
   * - data-to-clock skew at the pins, ``tDIA + tDIB``
     - 320
     - technical note
   * - edge clock jitter and duty-cycle distortion not shared by the
       forwarded clock
     - 100
     - assumed
   * - lane-to-lane skew change after training
     - 100
     - assumed
   * - receiver setup plus hold window
     - 600
     - assumed
   * - board crosstalk and ISI
     - 150
     - assumed
   * - remaining margin
     - 813
     -

Word-clock paths of the gearing
-------------------------------

Each ODDRX2F takes four bits on its word clock (SCLK) and sends them on
its edge clock (ECLK), and each IDDRX2F does the reverse. Two transfers
therefore need timing: between the fabric and the gearing cell on the word
clock, and between SCLK and ECLK inside the cell.

**Fabric to gearing.** nextpnr 0.11.1 packs each ODDRX2F and IDDRX2F into an
IOLOGIC cell whose CLK is SCLK. Its ECP5 timing model treats the data
inputs (``TXDATA0`` to ``TXDATA3``) and outputs (``RXDATA0`` to
``RXDATA3``) of that cell as register ports on CLK, with a fixed 0.1 ns
setup, no hold and 0.5 ns clock to output (``getPortClockingInfo`` in
``ecp5/arch.cc`` of the nextpnr sources, read for this chapter). These are
the tool's own placeholders, not device figures. The paths from the link's
pin register (``pin_word`` and ``pin_frame``) into every ODDRX2F and from each lane's IDDRX2F into
its history flops are therefore timed within the processing or converter word
clock, clock skew included, and they count in the Fmax of those clocks.
The detailed timing report of the committed seed 2 confirms this for the
gearing ports below. The DELAYF controls ``LOADN`` and ``MOVE`` are
packed into the same cell and timed the same way.

Seed 2 of ``runs/pnr-whole-image`` (RTL and floorplan of commit d7958fd)
was placed and routed again with ``--detailed-timing-report``, which
reproduced its Fmax of every clock to the 0.01 MHz. The report gives the
arrival time at every timed gearing port, each in the domain of its own
word clock:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Gearing port
     - Ports
     - Left, worst
     - Right, worst
     - Period
   * - ODDRX2F data (``TXDATA``), from ``tx_word`` and ``tx_frame``,
       which the pin register (``pin_word``, ``pin_frame``) has replaced
       since
     - 36 per side
     - 2.67 ns
     - 2.38 ns
     - 8.33 ns (processing)
   * - IDDRX2F data (``RXDATA``) to the lane history flops, including
       nextpnr's 0.5 ns clock to output
     - 32 per side
     - 3.70 ns
     - 3.47 ns
     - 10 ns (converter word)
   * - DELAYF ``MOVE`` and ``LOADN``, from the trainer's flops
     - 8 and 8 per side
     - 2.36 ns
     - 1.93 ns
     - 10 ns (converter word)

The forwarded clock's ODDRX2F and the DELAYF ``DIRECTION`` inputs are tied
to constants and are not timed. The IDDRX2F that watches each phase-180
data clock feeds logic before its first flop, so its paths are timed
within the word clock but do not show in this table. Seed 2 has no hold
violation.

The device's own setup time of the gearing inputs and clock to output of
its outputs were not read, so they are bounded by the slack instead. A
gearing input setup time of up to 5.5 ns, or a gearing clock to output of
up to 6.7 ns, would still be met on the committed seed. The fabric side
of the gearing is therefore taken as closed unless the data sheet gives
figures of several nanoseconds, which must be confirmed with the rows
above. The other three seeds were not run with the detailed report, and
their figures here are not known.

**Inside the cell.** nextpnr does not time the transfer from SCLK to ECLK,
because ECLK is only a clock input of the cell. Each gearing cell takes
SCLK from the CLKDIVF that divides its own ECLK by 2, after the ECLKSYNCB
that drives that ECLK, and every bring-up releases the divider while the
edge clock is stopped, so that the divided clock starts on a known edge
(Clocks and resets, section Bring-up). The capture releases its input
gearing at the same time. The link gearing leaves reset on its own SCLK
once the edge clock runs, one cycle after the link reset (Clocks and
resets, section Resets). Whether the device needs the link gearing
released while its edge clock is stopped was not read from its
documentation. ``flow/io_check.py`` checks the first part on the CI
netlist: every IDDRX2F and ODDRX2F must take SCLK from a CLKDIVF whose
input is its own ECLK net, driven by an ECLKSYNCB. The start order is
checked only by the top-level testbench with the project's primitive
models.

Host SPI (25 MHz)
-----------------

The host SPI runs in mode 0 at up to 25 MHz. The image launches each MISO
bit on the rising SCK edge on which the controller samples the previous
one, so the controller samples it a whole period (40 ns) later, and its
hold time is covered by the image's shortest SCK-to-MISO delay. The two
device terms are assumed, because the data sheet's I/O buffer and clock
tree delays could not be read. nextpnr's own model puts the routed path
from the MISO flop's clock pin to the output buffer at 3.97 ns on the
committed seed 2, without the clock tree and the buffer itself.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - period
     - 40.0
     -
   * - SCK pin to fabric clock, through the input buffer and clock tree
     - 4.0
     - assumed
   * - clock to MISO pin (register, routing, output buffer)
     - 7.0
     - assumed
   * - board delay, both ways
     - 2.0
     - assumed
   * - controller setup time
     - 5.0
     - assumed
   * - remaining setup margin
     - 22.0
     -
   * - shortest SCK-to-MISO delay at the controller
     - 6.0
     - assumed
   * - controller hold time
     - 2.0
     - assumed
   * - remaining hold margin
     - 4.0
     -

Converter setup SPI
-------------------

The image is the master at 6.25 MHz (the 50 MHz control clock divided by
8). It samples the converter's read data on the rising edge that follows
the falling edge on which the converter launched it, so 80 ns are
available for an assumed 20 ns converter output delay and 10 ns of board and
I/O delay.

Configuration flash
-------------------

User access to the flash uses USRMCLK at 12.5 MHz (the control clock
divided by 4), 80 ns per bit. The image samples MISO on the rising edge
that follows the falling edge on which the flash launched it, so 40 ns are
available for an assumed 8 ns flash clock-to-output, 6 ns of I/O delay and
2 ns of board delay.

What was read and what was not
------------------------------

Only parts of the technical note could be read: the receive and transmit
timing examples above and their references to the data sheet. Its DELAYF
section and the data sheet's External Switching Characteristics and I/O
delay tables could not be found, so the -8 limits, the delay step and the
buffer delays stay open. The
0.688 ns receive window assumes that the trained DELAYF leaves the window
of the aligned configuration unchanged. The link budget assumes that the
bridged edge clock adds only static skew.
