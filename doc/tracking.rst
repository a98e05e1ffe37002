Background tracking
===================

This chapter specifies background tracking, which the field upgrade adds
and the shipping image does not have. When the upgrade is built, Interface
gains the registers at 0x50 to 0x56 and 0x58 to 0x5E, the ID value
0x4D4D4303 of register map version 3, ``SEQUENCE`` command 5 and
``SEQUENCE_STATE`` state 10, and the outcomes and refusals of a tracking
command given here.

Tracking keeps the kernels on the converters while the instrument streams,
without injection. The update that each input repeats, its solver and its
limits are in Calibration, section Background tracking. Every register and
rule of Interface that this chapter does not name stays as it is.

Register map
------------

The upgrade adds two rows to the register map.

.. list-table::
   :header-rows: 1
   :widths: 9 24 7 60

   * - Address
     - Register
     - Access
     - Use
   * - 0x50 to 0x56
     - ``TRACK_BLOCKS``, ``TRACK_SETUP``, ``TRACK_STATUS``,
       ``TRACK_UPDATES``, ``TRACK_SKIPPED``, ``TRACK_LIMIT``, ``TRACK_PAIRS``
     - RW, RW, RO, RO, RO, RW, RO
     - background tracking settings and result
   * - 0x58 to 0x5A, 0x5C to 0x5E
     - ``REFERENCE0_GAIN`` to ``REFERENCE1_BANDWIDTH``
     - RO
     - ``theta`` of the last calibration, the centre of the tracking window

These fields of the shipping registers change. The other fields of
``ID``, ``SEQUENCE`` and ``SEQUENCE_STATE`` keep their meaning.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``ID``
     - 31:0
     - 0x4D4D4303
     - ``MMC`` in bits 31:8 and the register map version (3) in bits 7:0
   * - ``SEQUENCE``
     - 3:0
     - 0
     - command: 1 bring-up (converter setup, training with the test ramp,
       sync, streaming), 2 calibrate, 3 retrain input 0, 4 retrain input
       1, 5 track (see Tracking command), 15 stop. Other codes are refused.
   * - ``SEQUENCE_STATE``
     - 3:0
     - 0
     - 0 idle, 1 converter setup or test pattern read-back, 2 training, 3
       sync, 4 injection settling, 5 accumulating, 6 solving, 7 building, 8
       swapping, 9 retraining, 10 tracking (the state of each input is in
       ``TRACK_STATUS``)
   * -
     - 6
     - 0
     - the last write to ``CAL_PASSES``, ``CAL_BLOCKS``, ``CAL_SETUP``,
       ``TRACK_BLOCKS``, ``TRACK_SETUP`` or ``TRACK_LIMIT`` was refused,
       cleared by the next accepted one

Tracking registers
------------------

As in Interface, every reset value is the value after a control reset
unless the table says otherwise, and bits that are not listed read as
zero.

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
     - ``theta`` of the input at the end of the last calibrate pass that
       changed it, in the format of ``THETA0_GAIN``. A control reset keeps
       it.

Tracking command
----------------

The tracking command (``SEQUENCE`` 5) runs until you stop it. It follows
Calibration, section Background tracking: it repeats one update per input
and never injects, so ``cal_inject`` and ``cal_shape`` show only the bits
of ``CONVERTER``. If you turn the injection on yourself, tracking measures
the injected signal. While the command runs, ``SEQUENCE_STATE`` shows busy
in state 10, the sequencer owns the coefficient port and the bank request
levels as during a calibrate command, and it refuses every other command
except stop. A write to ``TRACK_BLOCKS``, ``TRACK_SETUP``, ``TRACK_LIMIT`` or
the calibration settings is refused, with ``SEQUENCE_STATE`` bit 6, while
the sequencer is busy or an accumulator runs. The command is refused and
counted, and nothing starts, if either input has no reference
(``TRACK_STATUS`` bit 14 or 30) or ``TRACK_BLOCKS`` is outside 2^10 to 2^26.
Tracking needs the reference because bandwidth is held on most live signals,
so only a calibration can set it.

For the whole of a tracking command, as of a calibrate command, a write to
``COEF_DATA_HIGH`` is refused because the kernel builder owns the
coefficient port. A refused write stores nothing, leaves the address where
it was and sets ``STATUS.WRITE_REFUSED``, and a write to ``BANK_REQUEST`` is
refused in the same way (Interface, section Control and banks).

The two inputs are tracked independently. Each starts an accumulation once
its own schedule runs, its accumulator is ready and its alignment-lost bit
has been clear for 8 whole blocks of its own schedule, which is the wait of
Interface, section Start limit, applied to one input. There is no start
limit, and an input may wait for ever without failing the command. The
shared solver and builder serve the input whose accumulation ended first,
and input 0 first when both end in the same cycle. For an input whose
``theta`` changed, the builder writes the bank that is neither active nor
requested, the sequencer sets that chain's levels to the new bank and waits
until ``STATUS`` shows the swap, and the input's next accumulation starts
with the first block of the new bank. ``theta`` is committed in the cycle in
which the request is issued. Each input also keeps, through a control reset,
the ``theta`` it had before that commit and the bank that each of the two
belongs to. A swap that a running schedule does not show within 64 of its
blocks fails the command with ``SEQUENCE_STATE`` bit 5.

Events during tracking
----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Event during a tracking command
     - Outcome
   * - stop while an input waits or accumulates
     - The accumulation is abandoned and nothing is solved. ``theta`` and the
       banks of that input are unchanged.
   * - stop while an input is solved, or waits for the solver
     - The solve is dropped, and ``theta`` is unchanged.
   * - stop while an input's bank is built
     - The builder stops after the word in progress. The idle bank holds
       part of a build and is never requested, and ``theta`` is unchanged.
   * - stop while an input swaps
     - ``theta`` was committed with the request, so the stop waits until
       ``STATUS`` shows the swap, at most 64 blocks of that side's schedule,
       and then ends the command. If the side's schedule does not run, the
       stop ends at once, and the chain takes the requested bank at its
       first block (see processing reset below). The other input stops at
       once in its own state as above.
   * - ``SYNC``
     - Carried out. Each accumulation drops the tap block that the sync cut
       and goes on (Calibration, section Blocks taken), and the clip flags
       restart with the schedule. A solve, build or swap in progress is not
       affected, so a controller that syncs before each acquisition does not
       stall tracking.
   * - ``CONVERTER`` reset, ``TRAIN``, or a converter that stops, on input
       ``s``
     - The side's alignment lost abandons input ``s``'s accumulation, as in
       a calibrate command, and sets ``TRACK_STATUS`` bit 3 or 19. The other
       input goes on. Input ``s`` starts again once its side is trained, its
       converters are back on normal output and 8 whole blocks have passed
       without alignment lost, however long that takes. You retrain the side
       yourself with ``ADC_SPI`` and ``TRAIN``, because the retrain command is
       refused while tracking runs.
   * - alignment lost on input ``s`` for any other reason
     - As a converter reset.
   * - processing reset of side ``s``
     - Input ``s``'s update is abandoned in every state before its request:
       a solve is dropped, a build stops, and ``theta`` is unchanged. After
       the request it ends as a swap does when the side does not run: the
       chain comes out of reset on bank 0 and takes the requested bank at
       its first block after the sync. The other input goes on. Input ``s``
       starts again as after a converter reset.
   * - accumulator reset
     - Every accumulation in progress is abandoned, and an input that is
       solved or built is abandoned too, with ``theta`` unchanged. An input
       that swaps finishes its swap. Each input starts again after its own 8
       aligned blocks.
   * - control reset
     - The command ends. The banks, ``theta`` and the references are kept,
       the request levels are reloaded from the active banks, and the
       tracking settings return to their reset values. If the reset came
       between a request and the swap and the chain had not swapped,
       ``theta`` returns to the value kept for the bank in use, so it always
       describes that bank.
   * - calibrate or retrain command
     - Refused and counted, because the sequencer is busy. Stop tracking
       first.
   * - coefficient write, ``BANK_REQUEST`` write
     - Refused, with ``STATUS.WRITE_REFUSED``.
   * - ``TRACK_*`` or ``CAL_*`` settings write
     - Refused, with ``SEQUENCE_STATE`` bit 6.
   * - an input that clips in every block
     - Its update never completes. It stays accumulating and ``theta`` is
       unchanged. ``TRACK_SKIPPED`` counts only the clipped blocks after the
       first block taken, so it stays 0 if the input clipped from the start of
       the update. The other input goes on.
   * - tracking command without a calibration
     - Refused and counted while either input shows ``TRACK_STATUS`` bit 14
       or 30. A calibrate command sets the references of the inputs whose
       ``theta`` it changed.

Where requests meet
-------------------

With the upgrade, two rows of Interface, section Where requests meet, read
as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - coefficient write or ``BANK_REQUEST`` write during a calibrate or
       tracking command
     - Refused as a write to the active bank is, because the sequencer owns
       the banks and the kernel builder the coefficient port.
       ``COEF_ADDRESS`` and the data registers can still be written.
   * - kernel builder word and host coefficient write in the same cycle
     - Cannot happen. The builder writes only during a calibrate or
       tracking command, when every host coefficient write is refused.
