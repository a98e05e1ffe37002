Calibration
===========

Calibration measures the interleaving mismatch that is left after the
current kernels, fits a few physical mismatch parameters to it, and builds
new kernels from those parameters. Each input has its own cross-spectrum
accumulator in the 80 MHz domain. The solver and the kernel builder are
shared, run sequentially on the 50 MHz control clock, and serve the two
inputs one after the other. The loop is closed because the accumulators
see the corrected spectrum, so every pass measures the residual image of
the kernels that are in use and moves them towards zero.

By default the front end injects one broadband signal, and one pass
averages 2^25 blocks, which takes 10.7 minutes. A front end that can shape
its injection allows a second mode with two spectra of opposite tilt, which
reaches the target in about two seconds. ``CAL_SETUP`` selects the mode.

The model of this chapter is ``model/calibration.py``. The converters it
calibrates are in ``model/converter.py``, and the quality runs that judge it
are in ``model/quality.py``.

Modeled converters
------------------

Each input has two converters at 100 MS/s on opposite phases of the
200 MS/s composite clock. Converter ``a`` supplies the even composite
samples and converter ``b`` the odd ones. Both have a first-order response
with a nominal corner of 500 MHz (an assumed figure). The mismatch of the
requirements is split evenly between the two, so converter ``b`` has
0.25% more gain, samples 2.5 ps late and has a 1% wider bandwidth, and
converter ``a`` has the opposite. Thermal noise ahead of the 16-bit
quantizer brings the total noise to 13.5 LSB^2 per sample, which is an SNR
of 76 dBFS (assumed).

Tones are evaluated exactly at every sample time, so a stream of any length
is correct. Broadband noise is shaped in the frequency domain on a grid of
at least 4096 composite samples, with the response and delay of each
converter applied to the analogue spectrum before it is sampled. A block
used by calibration is cut from its own stretch of such a process and is
not periodic, so block-edge effects appear as they do in hardware.
Uncorrected, the model's images lie between -52.0 and -47.5 dBc for
full-scale tones over the lower 90% of the band.

What the accumulators measure
-----------------------------

Step ``k`` of the pair unit delivers ``Uc = Yc[k]`` and
``Vc = conj(Yc[1024 - k])``. Write the corrected bin as
``Yc[k] = A[k] S[k] + B[k] conj(S[k'])`` with ``k' = 1024 - k``, where
``S`` is the input and ``B`` is the image that is left. With
``r[k] = B[k] / conj(A[k'])``, the residual image of bin ``k`` relative to
the signal that causes it, the averaged cross-spectrum of a stationary
input is

.. code-block:: text

   C[k] = E{ Yc[k] Yc[k'] } = Pu[k] r[k'] + Pv[k] r[k]

where ``Pu`` and ``Pv`` are the powers of the two bins. With ``Ga = 1`` the
residual is ``r[k] = Gb[k] + conj(D[k'])``, where ``D`` is the mismatch ratio
``(Ha - Hb) / (Ha + Hb)`` of the converters, so it is linear in the kernel
coefficients and the loop needs no linearization of the correction.

Identifiability
---------------

A pair gives one complex equation per injected spectrum, and it has two
complex unknowns, ``r[k]`` and ``r[k']``. With a white input ``Pu = Pv`` and
only the sum ``r[k] + r[k']`` is seen. Any part of the residual that is odd
about a quarter of the sample rate is invisible. A pure skew has
``r[k]`` proportional to ``-j (1 - k/1024)``, which is an odd ramp on top of
a constant, so half of it is invisible and is inferred only through the
basis.

The solver therefore fits three real parameters over all qualified pairs.
Each is physically present in the model's converters and each leaves an
observable part with a white input:

.. list-table::
   :header-rows: 1

   * - Term
     - Unit of the parameter
     - Observable part with a white input
   * - gain
     - relative gain of ``b`` against ``a``
     - a real constant
   * - skew
     - delay of ``b`` against ``a`` in composite samples (5 ns)
     - an imaginary constant
   * - bandwidth
     - relative corner of ``b`` against ``a``
     - the curvature of its real part and the cubic of its imaginary part

The bandwidth term is nearly a multiple of the skew term plus a real part
that grows as the square of frequency, and only the curvature of that real
part separates it from gain and skew. The singular values of the
observable parts are 1.57, 1.00 and 0.0025 per unit of the three
parameters (``calibration.observability()``). The weak direction costs
averaging time, as shown below. A term whose observable part equals that
of another term, such as a constant quadrature error against skew, cannot
be separated at all and is left out. Mismatch outside the span of the
three terms is not corrected. For the model's converters the part outside
the span is a second-order product of the mismatch figures and stays below
-100 dBc.

Default calibration with one spectrum
-------------------------------------

A white or a slightly coloured calibration signal leaves the fit limited by
the estimator's self-noise. Per block, the product of two independent bins
has a standard deviation equal to the geometric mean of their powers, so
the normalized cross-spectrum of a single block has a standard deviation
of about 0.7 per part, while the residual to be found is near 1e-4.
Through the weak bandwidth direction, one unit of that noise per equation
becomes a residual image of 0.17 at 90 MHz with a white input and 0.23 with
the coloured signal ``w[n] + 0.5 w[n-1]``, divided by the square root of the
number of blocks ``L``.

The default pass length follows from that figure. To hold the image at
90 MHz below -80 dBc (1e-4) with a margin of three standard deviations, a
white injection needs ``L >= (3 x 0.17 / 1e-4)^2 = 2.6e7`` blocks. The
default ``CAL_BLOCKS`` is the next power of two, 2^25 (3.36e7 blocks, 3.4
standard deviations for white), and one pass takes 2^25 x 2 x 9.6 us, which
is 10.7 minutes. The coloured signal needs 4.8e7 blocks for the same
margin, so for a front end whose injection falls off by 3 dB or more over
the band you set ``CAL_BLOCKS`` to 2^26 (21.5 minutes), the largest length
that the sums and counters hold. Because the residual is linear in the
kernel coefficients, one pass from the identity kernels reaches the same
result as several shorter ones, and a second pass only averages again.

Two injected spectra
--------------------

If you inject two spectra that tilt in opposite directions, each pair gets
two independent equations and is determined on its own. The model uses
the shaping filters ``(1 + z^-1)^2`` (falling) and ``(1 - z^-1)^2``
(rising) at the composite rate. The image figure above then falls to
0.001, and the self-noise term shrinks as well, because the weak bin of
each pair carries little power. No part of the datapath changes. The
solver weights every equation by the measured powers and adds the normal
equations of the two accumulations before it solves.

This mode is selected with ``CAL_SETUP`` bit 5. The front end must then
provide the two spectra, selected per input by ``cal_shape`` while
``cal_inject`` is high. This is an assumed front-end capability that the
board owners must confirm. A review of the change (Design review, rows C1a
to C1f) asks that the weak end of each shape lie at least 20 dB below the
mean power at 5 and 95 MHz, and that each half be accumulated and handed
over on its own. The solver checks the first rule on every accumulation
(see Pass checks), and the sequencer switches the shape between the two
accumulations of a pass.

The pins have no code for an unshaped spectrum. In the default mode the
sequencer keeps ``cal_shape`` low, so a front end that can shape its
injection must be set by the board to inject its broadband signal when it
runs with a one-spectrum image, or it will inject the falling shape. The
tilt of a falling shape only helps a one-spectrum fit, but the pass length
of the default mode is derived for a white signal.

Closed loop
-----------

The parameter words ``theta`` (gain, skew, bandwidth) start at zero, which
builds the identity kernels. One pass then runs these steps:

1. The sequencer turns on injection (in the two-spectrum mode with the
   falling shape) and waits ``settle`` blocks. From the second pass on the
   injection is already on, because it stays on until the command ends
   (Interface, section Sequencer and calibration).
2. Both accumulators clear and sum every second block, starting with the
   first block computed with the current bank, for ``CAL_BLOCKS`` blocks
   (see Blocks taken).
3. The solver checks each accumulation (Pass checks) and adds its normal
   equations, input 0 first.
4. In the two-spectrum mode, steps 1 to 3 repeat with the rising shape.
5. The solver solves for the residual parameters of each input and
   subtracts them from that input's ``theta``, unless a check failed. The
   solver holds the result of each input apart from ``theta``.
6. For each input with a new ``theta``, the kernel builder writes the idle
   bank from it, and the sequencer requests that bank and commits the new
   ``theta`` and reference of the input in the same cycle. The pair unit
   swaps at the next block boundary, and the sequencer waits until the
   active bank shows the swap.

The next pass measures the residual of the new kernels. Because the
commit comes with the request, a command that ends before it leaves
``theta`` on the kernels in use, and the next pass does not subtract a
residual that ``theta`` already holds. The host reads
``theta`` to see the fitted mismatch. ``theta`` is cleared only by the
board reset, because after a control reset the banks and the kernels in use
are kept, and a later pass must continue from the parameters that built
them. If you write a bank through the coefficient registers, ``theta`` no
longer describes the kernels in use, and the next pass builds from
``theta`` plus the residual it measures on your kernels.

Blocks taken
~~~~~~~~~~~~

The pair unit hands each block's taps to the accumulator of its input as a
tap block. The accumulator decides at the first tap of each tap block
whether it takes the block, and it takes it unless it took the block just
before it whole. From its start it therefore takes the first block whose
first tap arrives after the start, and then every second block. It also
skips a block when its buffer cannot hold the whole block, that is while
more than 513 of its 1024 entries still wait for the sums, which only
happens if the sums fall more than a block behind. Only whole blocks count
towards ``CAL_BLOCKS``.

A sync cuts the tap block in progress. The accumulator drops a cut block
and does not count it as taken, so it takes the first block after the
sync. The one exception is a sync that falls after the last tap of a whole
taken block and before the first tap of the next block, after which the
first block after the sync is skipped and the second one taken. A
processing or accumulator reset abandons the accumulation instead, and so
does a loss of alignment (see below).

Accumulator FIFO
~~~~~~~~~~~~~~~~

Each accumulator input writes the 511 entries of a taken block into its
own FIFO of 1024 entries on the processing clock, and commits the whole
block after its last entry by moving the commit pointer on by 511. The
commit pointer crosses to the accumulator clock through ``gray_sync``, and
its decoded value is registered there (``commit_pointer_seen``). The read
pointer crosses back the same way, without the register. The sums side
starts a block when the registered commit pointer differs from its read
pointer. It then issues the 511 steps of the block on consecutive even
accumulator cycles (``sums.phase`` low) without looking at the commit
pointer again, and the read pointer moves on by one with each step.

The register shows each commit to the sums one accumulator cycle later.
Because a step can start only on an even cycle, a block that waits for its
commit starts either on the same edge as it would without the register or
two cycles later, never one. A block that was committed while the sums
were still busy with the one before starts as soon as that one ends, as
without the register. The sums themselves do not change. The figures
below count edges of ``acc_clk`` (12.5 ns).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Interval
     - Cycles
     - Without the register
   * - the second stage of the commit synchronizer
       (``commit_sync.dst_gray``) shows the commit, to the edge that issues
       the first step of the block (``sums.read_pointer`` moves on)
     - 2 or 3
     - 1 or 2
   * - ``commit_pointer_seen`` changes, to the edge that issues the first
       step
     - 1 or 2
     -
   * - first step of a block to its last step
     - 1020
     - 1020

The last step of every block, and so ``finished`` and ``done``, can come
two accumulator cycles later than without the register, which can move
``done`` by one control cycle. In the schedule of the accumulator unit
testbench a probe saw 45.9 to 68.0 ns from the commit on the processing
clock to the first step, against 33.7 to 58.3 ns without the register.

**Depth.** A taken block is committed at most once every two blocks (2304
processing cycles, 19.2 us), and the sums need 1022 cycles (12.78 us) for
it, so 6.45 us pass between the last step of one block and the first step
of the next, and the later start never builds up. At the first tap of a
block that may be taken, the same probe saw at most 91 entries still
waiting (90 without the register), against the 513 above which the block
is skipped. At the first tap of the block just after a taken one, which is
never taken, up to 475 entries wait (474).

**Drop while idle.** While the sums are idle they copy the registered
commit pointer into their read pointer on every cycle, and once more on
the edge on which they take a start (``sums.busy`` rises). A committed
block is dropped if the first stage of the commit synchronizer took its
code at least three edges before that edge (two without the register).
Otherwise it is summed as the first block of the new run. The last block
of a run is committed at the latest on the processing edge on which the
input's ``input_side.active`` falls, at most 25 ns after the control edge
on which ``run`` falls, plus the routed delay of ``run`` into the
processing clock. The first synchronizer stage takes it at most 20.8 ns
later, plus the routed delay of the commit pointer. ``ready`` rises only
after the sums' ``busy`` has fallen and crossed back to the control clock,
so the sums take the next start at least 105 ns after that control edge.
The drop therefore holds while the two routed delays add up to less than
21.7 ns (34.2 ns without the register), not counting the clock skew
between the domains. The crossing table bounds them to 8.33 ns and 12.5
ns, 20.8 ns together, and ``flow/report.py`` checks both on every routed
seed. In the image the sequencer starts an accumulation only after a
solver step or, after an abandonment, after 8 aligned blocks, so the drop
has microseconds to spare. The limit matters to a testbench that starts
the accumulator as soon as ``ready`` rises.

Abandoned accumulations
~~~~~~~~~~~~~~~~~~~~~~~

An accumulation of input ``s`` is abandoned by a processing reset of side
``s``, by an accumulator or control reset, and by the alignment-lost bit of
side ``s`` while the accumulation runs. That bit is the one that the side's
link headers and ``STATUS.ALIGNMENT_LOST`` carry. It is set while the
capture is not aligned or has a phase error, and while a converter of the
side sends a test pattern or has an unknown setting, so a converter reset,
a ``TRAIN`` and a converter that stops all set it. The accumulation of the
other input runs to its end. An abandoned accumulation gives no ``done``,
and the sequencer starts both accumulators again once (Interface, sections
Start limit and Where requests meet).

A reset clears the whole accumulator in its three domains. The alignment
bit acts in the processing domain instead. The accumulator input registers
the link's header bit once and, in the next cycle, stops taking taps,
drops the entries of the tap block in progress and commits no further
block. It then holds the run abandoned until the start level falls. The
control side sees the abandoned level through ``sync_2ff`` and ends the run
with no ``done`` and ``valid`` low, which the sequencer reads exactly as
it reads a reset. Blocks committed before the abandonment may still be
summed, but the sums of an abandoned run are never used.

No block that holds a word captured while the bit was set can count,
because the abandonment is much faster than the chain. The figures below
are in processing cycles (8.33 ns) and come from the chain's schedule
(Latency, section Chain), confirmed by a probe of the chain unit bench.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Cycles
     - Time
   * - capture's alignment lost to the link's header bit
     - 1
     - 8.3 ns
   * - header bit to the last commit of the accumulator input
     - 2
     - 16.7 ns
   * - framing write of the newest word of a block to the block's first
       tap (word 991 at ``t`` = 1189, pair unit step 0 at 2389, first tap
       at 2413)
     - 1224
     - 10.20 us
   * - framing write of the oldest word of a block to the block's first
       tap (1023 words earlier, five words every six cycles)
     - 2452
     - 20.43 us

A word that reaches the chain in the cycle in which the capture's bit rises
enters the framing a few cycles later still, so the first tap that can
carry it comes at least 1221 cycles after the accumulator input has
stopped. The same margin covers words that reached the chain up to 10.2 us
before the bit rose, such as the words of a phase-180 converter in the
0.2 us before its stop is seen (Interface, section Link), because no block
that holds them has reached its last tap when the run is abandoned.

A new start must not take a block that still holds a word captured before
alignment returned. The last tap block that holds such a word reaches the
taps at most 20.4 us after the bit falls, and the sequencer starts an
accumulation only after 8 whole blocks of the left schedule (76.8 us) in
which neither side's bit was set. That is also longer than the 42.84 us
from converter pin to link pin, so the chain holds no such word at all.

Pass checks
-----------

A pass leaves ``theta`` of an input unchanged, and sets the matching flag
in ``CAL_STATUS``, if any accumulation of the pass fails one of these
checks, or if the fit is not valid (Solver, steps 7 and 9). All sums are
those of one accumulation, and ``T`` is the sum of ``Su + Sv`` over steps
32 to 480.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Reason
   * - injection
     - ``T >= L * 2^(43 - 2 s)``, with ``L`` blocks and shift ``s``
     - The nominal injection gives ``T`` of about ``2^(47.4 - 2 s)`` per
       block, and the converters' own noise about ``2^(27 - 2 s)``. The
       floor sits 13 dB below the nominal level, so a front end that
       ignores ``cal_inject`` is caught.
   * - tilt, falling shape
     - ``Sv[51] * 89800 <= T``
     - Step 51 holds 5 MHz in ``Su`` and 95 MHz in ``Sv``. The weak end
       must lie 20 dB below the mean of the 898 powers in ``T``.
   * - tilt, rising shape
     - ``Su[51] * 89800 <= T``
     - as above, at 5 MHz
   * - saturation
     - no scaled accumulator input saturated
     - A clipped value biases both powers and the cross-spectrum.

The tilt is checked only in the two-spectrum mode. The model functions are
``injection_ok``, ``tilt_ok`` and ``pass_checks``.

Basis responses
---------------

The ideal response of a term is the kernel response ``Gb`` that corrects
one unit of it, ``-conj(dD(f[k']) / dp)`` on bins 0 to 1024. Each is cut
offline to a real kernel on composite lags -64 to 63 by a weighted least
squares fit. Bins below 24 get a weight of 1e-3 because the ideal skew
response jumps at DC (bin ``k`` near 0 corrects the image of a tone near
100 MHz) and no short kernel can follow it there. In the weighted band the
cut differs from the ideal by at most 2.2e-3 per sample of skew and
1.3e-4 per unit of bandwidth, which is below -110 dBc for the modeled
mismatch. The cut responses are stored in the basis ROM, and the solver
and the kernel builder read the same ROM.

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - basis response ``beta[p][k]``, ``p`` = 0 (gain), 1 (skew), 2 (bandwidth), ``k`` = 0 to 1024
     - complex, 18 bits per part, 1.0 at 65536 per unit of the parameter.
       Bins 0 and 1024 are real. The largest parts are 32768, 100619 and
       6172.
   * - ROM file (``python3 -m model.calibration --rom FILE``)
     - 3075 lines of 36 bits in hex, ``{im, re}``, term by term, bins 0 to 1024
   * - parameter word ``theta[p]``
     - 32 bits signed, LSB 2^-24 of the unit (0.298 fs of skew)

Fixed-point definitions
-----------------------

All steps below are integer operations. ``rnd`` and ``sat`` are those of
Numeric format. ``rnd(v, s)`` with a negative ``s`` is an exact left shift
by ``-s``. ``isqrt`` is the integer square root rounded down, and
``rdiv(a, d)`` is ``floor((2a + d) / (2d))`` for ``d > 0``.

Accumulator
~~~~~~~~~~~

The accumulator works on steps 1 to 511. Steps 0 and 512 are read only as
neighbours, and no step near them is ever qualified. Every part of ``Uc``
and of ``Vc`` passes through the same steps.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
     - Width
   * - window ``W[k]``
     - ``2 X[k] - X[k-1] - X[k+1]``, which is four times the Hann window applied as a three-bin sum
     - 30
   * - scaled ``Q[k]``
     - ``sat(rnd(W[k], s), 18)`` with ``s = 5`` for calibration noise at 4096 LSB rms
     - 18
   * - powers ``pu``, ``pv``
     - ``Qu.re^2 + Qu.im^2`` and ``Qv.re^2 + Qv.im^2``
     - 35 unsigned
   * - cross ``cr``, ``ci``
     - ``Qu.re Qv.re + Qu.im Qv.im`` and ``Qu.im Qv.re - Qu.re Qv.im`` (``Qu conj(Qv)``)
     - 36
   * - sums ``Su``, ``Sv``, ``Cr``, ``Ci``
     - per step, over at most 2^26 blocks. A power is below 2^35, so a sum
       stays below 2^61.
     - 64

The shift is a register because the level of the injected signal sets it.
At 4096 LSB rms the largest scaled part is 7.2 standard deviations below
saturation in the falling spectrum. A saturated value is counted (the
model's ``clipped``), and no full-size run has saturated one.

Solver
~~~~~~

For each step ``k`` from 32 to 480 of one accumulation:

1. ``F = (sum of Su + Sv over steps 32 to 480) >> 14``. The step is qualified
   if ``max(Su, Sv) > F``, ``min(Su, Sv) > 0`` and
   ``max(Su, Sv) <= min(Su, Sv) * 2^16``.
2. ``e = max(bitlen(Su), bitlen(Sv)) - 24``, then ``u = rnd(Su, e)``,
   ``v = rnd(Sv, e)``, ``c0 = rnd(C, e)`` (each part).
3. ``g = isqrt(u v)`` and ``i = floor(2^48 / g)``.
4. ``ru = rnd(u i, 24)``, ``rv = rnd(v i, 24)``, ``c = rnd(c0 i, 24)``.
   These are ``sqrt(Su/Sv)``, ``sqrt(Sv/Su)`` and the normalized
   cross-spectrum in Q24.
5. For each term ``m[p] = rnd(ru beta[p][1024-k] + rv beta[p][k], 20)``,
   each part, in Q20.
6. ``N[p][q] += m[p].re m[q].re + m[p].im m[q].im`` and
   ``b[p] += m[p].re c.re + m[p].im c.im``.

``N`` (Q40) and ``b`` (Q44) and the count of qualified steps add over the
two accumulations of a pass. Then:

7. If fewer than 16 steps qualified, the pass leaves ``theta`` unchanged.
8. ``t = max(0, bitlen(max N[p][p]) - 32)``, ``n = rnd(N, t)``,
   ``x = max(0, bitlen(max |b[p]|) - t - 32)``, ``bn = rnd(b, t + x)``.
9. ``K = rnd(adj(n), 32)`` (the six cofactors of the symmetric matrix) and
   ``det = n[0][0] K[0][0] + n[0][1] K[0][1] + n[0][2] K[0][2]``. If
   ``det <= 0`` the pass leaves ``theta`` unchanged.
10. ``fit[p] = sat(rdiv((K[p][0] bn[0] + K[p][1] bn[1] + K[p][2] bn[2]) * 2^(20 + x), det), 32)``
    and ``theta[p] = sat(theta[p] - fit[p], 32)``.

.. list-table::
   :header-rows: 1

   * - Value
     - Largest width (bits)
   * - ``u``, ``v``, ``g``
     - 25 unsigned
   * - ``c0``, ``c``
     - 26
   * - ``i``
     - 34 unsigned
   * - ``ru``, ``rv``
     - 33 unsigned
   * - ``m``
     - 32
   * - ``N``, ``b``
     - 72, 66
   * - ``n``, ``bn``, ``K``
     - 33, 34, 35
   * - ``det``, numerator before the shift
     - 70, 71

Per qualified step this is one square root of a 48-bit value, one 49-bit by
25-bit division and 34 multiplications, none wider than 34 by 33 bits.
The solver does this on eight 18 by 18 multipliers with a sequential
square root and divider. An add reads the sums twice (once for the total
``T`` and once for the equations) and takes about 113 control cycles per
qualified step, about 52,600 cycles for an accumulation of 449 qualified
steps. A solve takes 388 cycles. The solver therefore needs about 2.1 ms
per pass of both inputs in the default mode and 4.2 ms with two spectra.

Kernel builder
~~~~~~~~~~~~~~

For every bin ``k`` from 0 to 1024 and each part:

.. code-block:: text

   Gb[k] = sat(rnd(theta[0] beta[0][k] + theta[1] beta[1][k] + theta[2] beta[2][k], 24), 18)
   Ga[k] = 65536

The products are 50 bits and their sum 52 bits. The builder packs the bank
as Coefficient bank in Numeric format describes, writes the 1024 words to
the bank that is neither active nor requested, and then sets the request.
On four multipliers this takes 3,085 control cycles (62 us).

Averaging length and calibration time
-------------------------------------

Every pass takes blocks times 2 times 9.6 us of accumulation, because the
accumulators use every second block. The solver and builder add about
2.2 ms per pass in the default mode and 4.3 ms with two spectra, plus the
settle time and a block or two for each swap. The table gives the full-size model runs
(``python3 -m model.quality --full``), with 40 full-scale tones from 0.6 to
90 MHz on the bit-exact chain.

.. list-table::
   :header-rows: 1

   * - Injected signal
     - Blocks per pass
     - Accumulation time
     - Worst image
   * - none (identity kernels)
     -
     -
     - -47.5 dBc
   * - white
     - 65536, 262144, 1048576
     - 26.5 s
     - -78.2 dBc
   * - ``w[n] + 0.5 w[n-1]``
     - 65536, 262144, 1048576
     - 26.5 s
     - -87.6 dBc
   * - falling and rising, half the blocks each
     - 16384, 65536
     - 1.6 s
     - -97.6 dBc
   * - white, default (three seeds)
     - 33554432
     - 644 s
     - -83.9, -85.6 and -91.7 dBc
   * - ``w[n] + 0.5 w[n-1]``, default
     - 33554432
     - 644 s
     - -84.1 dBc

With one spectrum the worst image is a random outcome whose spread is set
by the self-noise described in Default calibration with one spectrum. At
1.4 million blocks the white run missed the target and the coloured run met
it by chance. At the default length of 2^25 blocks every run met it, by 3.9
to 11.7 dB. The two-spectrum calibration meets it with the most margin in
the least time. The full figures and the repeat runs are in
``runs/model-default-calibration``, ``runs/model-quality`` and
``runs/model-calibration``.

Block-edge bias
---------------

The accumulators see the Hann-windowed spectrum. Over an unwindowed block
of 2048 samples, a coloured input correlates a bin with its image at the
block edges. For ``w[n] + 0.5 w[n-1]`` on matched converters the expected
cross-spectrum is ``-j sin(pi k / 1024)`` times the white power, and the fit
reads it as mismatch. On the expected sums (``quality.expected_sums``) the
unwindowed fit reads -0.86 ps of skew and -1.1e-3 of bandwidth, and the
kernels built from it leave a -69.4 dBc image at 90 MHz on matched
converters. The windowed fit reads exactly zero. Simulated sums over
2^20 blocks carry the closed-form bias with the window off and none of it
with the window on (see the run record).

Background tracking
-------------------

Tracking keeps the kernels on the converters while the instrument runs, with
no injection and with the data stream never interrupted. It belongs to the
field upgrade (register map version 3), and the shipping image, release
1.2, does not have it. It is the sequencer's tracking command, whose
registers, outcomes and mode changes are in Interface, sections Tracking,
Tracking command and Events during tracking. The command repeats one update
per input until you stop it, and the two inputs are updated independently:

1. The input's accumulator clears and sums every second clean block of its
   live corrected spectrum, starting with the first block computed with the
   bank in use, until it has taken ``TRACK_BLOCKS`` blocks (2^21 after reset,
   40.3 s).
2. The solver qualifies the pairs of that accumulation and forms weighted
   normal equations (Tracking solver below).
3. It decides which terms the accumulation can move (Weak directions), fits
   them and rejects the update if the fit leaves a residual that the basis
   cannot explain (Fit residual).
4. Each fitted term moves by ``2^-m`` of its fit, ``m`` from ``TRACK_SETUP``,
   within a step limit and a window around the last calibration (Window and
   step limit).
5. If ``theta`` changed, the kernel builder writes the idle bank and
   requests it, and the next accumulation of that input starts with the
   first block of the new bank. Otherwise the next accumulation starts at
   once.

Successive updates average, so the noise of the held estimate falls with
the number of updates while a slow drift is followed within a few updates.
The loop is closed as in calibration, because every update measures the
residual of the bank in use. Tracking needs a starting ``theta`` from a
calibration, because the bandwidth term is seldom observable on live
signals and stays where the calibration put it.

The model of this section is ``model/tracking.py``, and its long runs are
``model/tracking_quality.py`` (see Running the model).

Accumulation
~~~~~~~~~~~~

Tracking uses the calibration accumulator unchanged, with the window on and
its own shift, ``TRACK_SETUP`` bits 3:0, which is 9 after reset. A
full-scale tone on a bin gives ``|W| = 2 x 32767 x 1024 = 2^26``, and the
shift of 9 brings it to 131,068, inside the 18-bit scaled input (131,071).
A 0.99 full-scale tone reaches 129,762. The converters' noise then gives
0.633 per block in the power of one step (165,888 before the shift), and
the rounding of the scaled input adds 1/6. An update in which any scaled
input saturated (a full-scale square wave that stays off the rails, for
example) leaves ``theta`` unchanged and sets ``TRACK_STATUS`` bit 6.

Clean blocks
~~~~~~~~~~~~

Each input has a full-scale detector on its converter words at the framing
input, in the processing domain (``chain_full_scale``). It registers each
word and its place in the hop before it compares, so none of its logic lies
on a path of the chain. A word is clipped when ``a`` or ``b`` is -32768 or
32767. Block ``m`` holds words ``960 m - 32`` to ``960 m + 991`` (Numeric
format), so its first 64 words are also the last 64 words of block
``m - 1`` and every other word is in one block. The detector keeps two bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Collects the clipped words
     - Marks
   * - pending
     - from word ``960 m - 32`` on
     - block ``m``
   * - shared
     - ``960 m + 928`` to ``960 m + 991``
     - block ``m + 1``

The flag of block ``m`` is complete when the framing writes word
``960 m + 991``. The pending bit, with that word, is then the flag, pending
starts again from the shared bit, and the shared bit clears. The flag
reaches the block's first tap exactly 1224 processing cycles later (word 991
at ``t`` = 1189, first tap at 2413, Abandoned accumulations), and the chain
unit testbench measures that figure for every block. The next block
completes 72 cycles before that tap, so at most two flags wait at a time.
They take turns in two registers, one written at each completion and one
read at each first tap, which costs no block RAM. The chain gives the flag
as ``tap_clipped`` in the cycle of the block's first tap, where the
accumulator input decides whether to take the block.

A sync restarts every unit of the chain (Latency, section Chain), and the
detector, both registers and their turns are cleared with them. Every block
in flight is dropped. The tap block in progress is cut, which the
accumulator drops (Blocks taken), and no block of the old schedule reaches
the taps after it. The first tap after the sync belongs to block 0 of the
new schedule, 2413 cycles after the restart, and its flag covers words 0 to
991, because the framing puts zeros ahead of word 0. A clipped word before
the sync therefore never marks a block, as in the model
(``clipped_blocks``).

The accumulator takes a block unless the block is clipped or it took the
block just before it whole. A skipped block is not counted, and the next
clean block is taken, so the parity shifts by one block after a skip and a
clipped block is never taken. Only taken blocks count towards
``TRACK_BLOCKS``, so clipping lengthens the update, and an input that clips
in every block never completes one. The rule holds only while the
accumulator's ``clean_only`` input is high. With it low, the accumulator
takes blocks exactly as in calibration, and a proof against its earlier
form shows that its input side is unchanged. The accumulator registers
``clean_only``, ``blocks``, ``shift`` and ``window`` in the control domain
when it takes a start, and its other two domains read only those registers,
so a setting that changes during a run acts from the next start. Cut blocks
at a sync and an abandonment on alignment lost follow Blocks taken and
Abandoned accumulations, as in calibration.

``TRACK_SKIPPED`` counts every clipped block from the first to the last
block that the accumulator takes, also one that follows a taken block and
would not have been taken anyway, as the model counts them
(``accumulate_stream``), and stops at 65535. A clipped block ahead of
the first taken block is passed over but not counted, so an input that clips
in every block from the start of an update shows 0. The accumulator input
marks each counted block at its first tap, in order with its commits, and
stops marking at the commit of the last block. The count reaches the control clock within a
microsecond and holds from ``done`` to the next start.

Tracking solver
~~~~~~~~~~~~~~~

Live signals are often tones or narrow bands. The most informative pair then
has a strong bin and an image bin that holds only the residual image and the
noise, and ``C / Pu`` is the residual at the image frequency. The
calibration's normalization by ``sqrt(Su Sv)`` fails on such a pair (design
review T1), so tracking normalizes each equation by the stronger power and
lets the weaker power enter only as their ratio, raised to at least 2^-16.
The weight of a pair is therefore ``1 / max(rho, 2^-16)`` in units of the
stronger power, where ``rho`` is the ratio of the two powers, and no pair
carries more than 2^16 times the weight of a pair with equal powers.

For each step ``k`` from 32 to 464 of one accumulation of ``L`` blocks, with
``P = max(Su, Sv)``:

1. ``T`` is the sum of ``Su + Sv`` over steps 32 to 464 and
   ``F = max(L << 10, T >> 12)``. The step is a candidate if ``P > F`` and
   ``P >= Q >> 6``, where ``Q`` is the largest ``max(Su, Sv)`` of steps
   ``k - 2`` to ``k + 2``.
2. ``e = bitlen(P) - 24``, ``u = rnd(Su, e)``, ``v = rnd(Sv, e)``,
   ``c0 = rnd(C, e)`` (each part). The weaker is raised: if ``u >= v`` then
   ``v = max(v, u >> 16)``, otherwise ``u = max(u, v >> 16)``.
3. ``g = isqrt(u v)``. The step is dropped as correlated if
   ``max(|c0.re|, |c0.im|) > (max(u, v) >> 8) + (g >> h)`` with
   ``h = max(0, floor(floor(log2 L) / 2) - 2)``.
4. ``i = floor(2^48 / g)``, ``ru = rnd(u i, 24)``, ``rv = rnd(v i, 24)``.
5. ``c = rnd(c0 i, 24) - rnd(ru d[1024-k] + rv d[k], 40)``, each part, where
   ``d[k] = Gb[k] 2^24 - (theta[0] beta[0][k] + theta[1] beta[1][k] + theta[2] beta[2][k])``
   is the rounding that the kernel builder left in bin ``k`` of the bank in
   use (Q40).
6. ``m[p]`` as in the calibration solver, and ``N``, ``b`` add as there.
   Two more sums add per qualified step: ``W += rnd(max(ru, rv)^2, 40)``
   (the pair weight, Q8) and ``S += c.re^2 + c.im^2``.

The steps in the table below are the candidates' reasons to leave.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``P > L << 10``
     - 32 dB above the noise of one bin. The correction applied to the
       converters' own noise reads as a residual of the kernels' own
       response, scaled by the noise's share of the power, so this floor
       keeps that pull below 2^-10 of the correction (below -110 dBc).
   * - ``P > T >> 12``
     - Leakage far from a strong tone carries the tone in both bins of the
       pair, and for a tone whose double frequency is a multiple of the
       every-second-block rate this correlation does not average away.
   * - ``P >= Q >> 6``
     - A side lobe of a tone (two or more bins from it) is a small difference
       of three corrected bins, and the window mixes three corrections there.
       Main-lobe steps, within 1.5 bins of the tone, are kept.
   * - last step 464
     - Pairs near a quarter of the sample rate hold leakage of one tone in
       both bins. A tone within 1.5 bins of step 464 is at least 94 bins
       from the image bin, which leaves a correlation below -108 dB. Tones
       from 45.3 to 54.7 MHz are therefore not used.
   * - correlated
     - No ``theta`` in its window leaves a residual above 2^-8 of the
       stronger power, so a larger correlation is content, such as two tones
       symmetric about a quarter of the sample rate or a modulated carrier
       on it. The second part allows 5.7 to 8 standard deviations of the
       estimator's noise, which matters only at short ``L``.

Then, for the accumulation:

7. If fewer than 3 steps qualified, the update holds every term.
8. ``t``, ``n``, ``x``, ``bn``, ``K`` and ``det`` follow the calibration
   solver, steps 8 and 9.
9. The terms are chosen as Weak directions describes.
10. The chosen terms are fitted. Three terms use the calibration's step 10.
    Two terms ``p`` and ``q`` use ``D = n[p][p] n[q][q] - n[p][q]^2`` and
    ``fit[p] = sat(rdiv((n[q][q] bn[p] - n[p][q] bn[q]) << (20 + x), D), 32)``,
    and one term uses ``fit[p] = sat(rdiv(bn[p] << (20 + x), n[p][p]), 32)``.
    A term not chosen has ``fit[p] = 0``.
11. The residual test of Fit residual decides whether ``theta`` moves.
12. Window and step limit gives the new ``theta``.

.. list-table::
   :header-rows: 1

   * - Value
     - Largest width (bits)
   * - ``u``, ``v``, ``g``
     - 25 unsigned, and the raised weaker mantissa is at least 2^7, so ``g >= 2^15``
   * - ``i``
     - 34 unsigned
   * - ``ru``, ``rv``
     - 33 unsigned (at most ``2^24 x 2^8``)
   * - ``c0``, ``c``
     - 26 (the rounding term is below 2^15)
   * - ``d``
     - 24 (at most 2^23)
   * - ``m``
     - 31
   * - ``N``, ``b``
     - 70, 66
   * - ``W``, ``S``
     - 33, 60 unsigned
   * - residual ``E``
     - 72 unsigned
   * - pivot products (Weak directions)
     - 72 by 34 bits, then shifted by ``t``

The widths hold for every ratio of the two powers, including an empty image
bin. For design review T1's case (``Su = 2^53``, ``Sv = 3.6e7``) the weaker
mantissa is raised from 0 to 128, ``g`` is 2^15 and ``ru`` is 2^32.

Per qualified step the tracking solver adds to the calibration's work two
products for the rounding term and three for ``W`` and ``S``, and it reads
the sums again for the residual. It forms the rounding ``d`` of both bins
again from ``theta`` and the basis ROM, exactly as the kernel builder rounds
the bank, so the builder writes no RAM for tracking. The solver is a unit of
its own, ``cal_track``, whose time and size are given in Tracking solver
unit below. Its size leaves 2,245 LUT4, 10 DP16KD and 7 MULT18X18D of the
upgrade's growth of 4,898 LUT4, 16 DP16KD and 11 MULT18X18D for the
detectors, the sequencer and the registers.

Weak directions
~~~~~~~~~~~~~~~

A term is fitted only if the accumulation determines it well enough. With
a live spectrum symmetric about a quarter of the sample rate the bandwidth
term is almost unobservable (design review C1f), and on one tone there are
two real equations for three unknowns. Judging each term after eliminating
the other two would then hold all three on a tone (design review T2), so the
solver judges bandwidth on the three by three system and gain and skew on
the two by two system, where a single tone separates them (one real, one
imaginary).

Each weighted equation carries at most ``1 / (2 L)`` of noise per part,
because the weaker power is never below its true value. The fitted step of
term ``p`` therefore has a standard deviation of at most
``1 / sqrt(2 L s)``, where ``s`` is the Schur pivot of ``p`` (its diagonal
after the other fitted terms are eliminated, in the units of ``N``). The
held estimate averages ``2^-m`` of each step, which leaves ``1 / (2^(m+1) - 1)``
of the step's variance. The term is fitted if three standard deviations of
the image that it then leaves on any full-scale tone up to 90 MHz stay
below -90 dBc:

.. code-block:: text

   s >= 9 a^2 / (2 L (2^(m+1) - 1) 10^-9) + a^2 e^2 W / 10^-8.6

where ``a`` is the largest image of one unit of the term (0.5 for gain,
1.412 for skew and 0.0885 for bandwidth, all at bin 102, the image of a
90 MHz tone). The second part covers the chain's own image, which does not
average away. The fixed-point split leaves about ``e = 2^-18`` of the
stronger power in the image bin (2.2e-6 to 4.4e-6 on five tones, see the
run record), and through the weights this moves a term by at most
``e sqrt(W / s)``. The part asks that this stay below -86 dBc, which the
largest measured image exceeds by 1.3 dB. With
``lambda = L (2^(m+1) - 1)`` the test is done in integers:

.. list-table::
   :header-rows: 1

   * - Term
     - ``Pi`` (noise, real units)
     - ``M`` (chain image, ``2^32`` per unit)
     - Pivot at the default ``L`` and ``m`` (noise part)
   * - gain
     - 1,125,000,000
     - 6,220,425
     - 76.6
   * - skew
     - 8,975,953,507
     - 49,630,437
     - 611.4
   * - bandwidth
     - 35,231,898
     - 194,807
     - 2.40

With ``R[p] = (Pi[p] << 40) + M[p] W lambda``:

* All three terms are fitted if ``det > 0`` and
  ``det lambda 2^t >= R[p] K[p][p]`` for every ``p``.
* Otherwise bandwidth is held, and with ``D = n[0][0] n[1][1] - n[0][1]^2``
  gain passes if ``D lambda 2^t >= R[0] n[1][1]`` and skew if
  ``D lambda 2^t >= R[1] n[0][0]``. Both pass: gain and skew are fitted.
  One passes: that term alone is fitted. None: every term is held.

``TRACK_STATUS`` bits 10:8 show the held terms of the last update. The
table gives the decisions of the model at the default ``L`` and ``m``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Pairs
     - Fitted
   * - white noise, 4096 LSB rms
     - 433
     - gain, skew (skew pivot 1,055 against the limit of 617)
   * - noise from 30 to 70 MHz
     - 158
     - gain (skew pivot 389 against 613)
   * - noise from 10 to 40 MHz, eight tones across the band
     - 309, 26
     - gain, skew (bandwidth through the chain-image part)
   * - one full-scale tone from 10 to 89 MHz
     - 3 or 4
     - gain, skew
   * - one full-scale tone at 4.9 MHz
     - 3
     - gain (skew's image lever is too short against the chain's own image)
   * - silence, a tone from 45.3 to 54.7 MHz
     - 0
     - none

Fit residual
~~~~~~~~~~~~

The solver reads the qualified steps again and forms the residual of a
fit. It chooses the terms a second time with ``M = 0`` (the noise alone),
so a term held only for the chain's image does not read as content outside
the basis, and it fits them as above (``fit*``). Then

.. code-block:: text

   E = sum over qualified steps and parts of sat(c - rnd(m[0] fit*[0] + m[1] fit*[1] + m[2] fit*[2], 20), 32)^2

and the update is rejected, with ``theta`` kept and ``TRACK_STATUS`` bit 5
set, if all three of these hold, with ``q`` qualified steps:

* ``E L > q << 52``: sixteen times the self-noise bound of the weighted
  equations.
* ``E > q << 34``: more than 2^-14 per step, above the model error of a
  single tone at the weight limit (at most 4e-6 in the model runs).
* ``E > S >> 2``: the fit leaves more than a quarter of the weighted
  correlation unexplained. Because this part scales with the correlation, a
  real drift that built up while the input was silent is never rejected for
  its size.

Window and step limit
~~~~~~~~~~~~~~~~~~~~~

Each term stays within a window around its reference, the ``theta`` of the
last calibration (``REFERENCE0_GAIN`` to ``REFERENCE1_BANDWIDTH``), and no
update moves it by more than a step limit. Both are powers of two of the
``theta`` LSB, set in ``TRACK_LIMIT``. The defaults follow from the drift
that the specification assumes for the converters: at most 2e-4 of gain and
0.5 ps of skew per hour.

.. list-table::
   :header-rows: 1

   * - Term
     - Window after reset
     - Step limit after reset
     - Assumed drift per update
   * - gain
     - 2^13 (4.9e-4)
     - 2^8 (1.5e-5)
     - 2.2e-6
   * - skew
     - 2^12 (1.22 ps)
     - 2^7 (38 fs)
     - 5.6 fs
   * - bandwidth
     - 2^13 (4.9e-4)
     - 2^8 (1.5e-5)
     - held in most updates

The window holds about two and a half hours of the assumed drift, so you
recalibrate at least that often, and whenever ``TRACK_STATUS`` bit 12 shows
a term at its window. The step limit is seven times the assumed drift per
update, so an hour's drift (2e-4 and 0.5 ps) that built up while an input
was silent is followed within 14 updates (9.4 minutes). A step above the
limit is clamped, not rejected (design review T5).

For each fitted term the step is ``rnd(fit[p], m)``, clamped to
``+-2^step``, and ``theta - step`` is kept within ``reference +- 2^window``.
A term whose step the limit or the window changed is fixed at its changed
step ``s``, and the other fitted terms are fitted again given it, with
``bn[o]`` replaced by ``bn[o] - rnd(n[o][p] (s << m), 20 + x)``. This
repeats until no further term is changed, at most three times. Without it,
skew would move all the way to the value that a clamped bandwidth step
assumes, and leave images far above the ones it started from.

``theta`` is committed when the bank request is issued. The input also keeps
the ``theta`` it had before, with the number of the bank that each belongs
to, through a control reset (design review T6 and T7).

Tracking solver unit
~~~~~~~~~~~~~~~~~~~~

``cal_track`` runs one update on a small microcoded datapath in the control
clock domain. You pulse ``start`` with the settings, ``theta`` and the
reference of the input applied, and the unit reads the accumulator and the
basis ROM through the ports and latencies that the calibration solver uses.
Its results hold from ``done`` to the next start. A program of 1,354 words,
generated by ``model/track_program.py``, drives these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Use
   * - one 35 by 35 bit signed multiplier on four MULT18X18D
     - every product, and the products by a power of two that move a limb
   * - a 76-bit accumulator with a shifter in front of it
     - sums of products, ``rnd`` or a floor shift by up to 63 to a result of
       at most 60 bits, the bit length
   * - a ring of 21 accumulator words
     - ``N``, ``b``, ``S`` and ``W`` in the equation pass, ``E`` in the
       residual pass
   * - 512 registers of 36 bits, one DP16KD copy per read port
     - the values of a step, the solve, wide values as 32-bit limbs, and the
       constants, which the image preloads
   * - the calibration solver's square root and a restoring divider
     - ``isqrt(u v)``, ``2^48 / g`` and the fits
   * - four sum slots and six basis slots
     - the sums and basis words of the step in hand

The program makes four passes. It adds up ``T``, then forms the equations
over steps 32 to 464 and marks each qualified step in a bitmap. It then
solves, with the pivot tests (up to 141 bits) and the numerators of the
refits worked in 32-bit limbs, one column at a time. Last, it forms the
residual over the marked steps and applies the limits.

Every op issues in order and takes effect five cycles after it issues. A
branch, a call and a return wait until every op before them has taken
effect, and an accumulate that reads the shifter waits one cycle behind an
accumulate. The generator places every other wait in the program itself.
The instruction-level simulator (``model.track_program.Machine``) models
each cycle of the pipeline, so a wait that is too short shows there as a
wrong result before it shows in the RTL.

``cal_track`` is bit-exact with ``model.tracking`` for sums that the
accumulator can hold (powers below 2^61, cross sums within 2^61 either
way), for ``L`` from 2^10 to 2^26 and for every term of ``theta`` below 2^24
in magnitude (a gain of 1.0 or a skew of one composite sample). Beyond that
bound the bank saturates, ``d`` leaves 24 bits, and the unit no longer
follows the model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - update with 433 qualified pairs and a term fitted
     - 289,900 to 292,400 cycles (5.80 to 5.85 ms at 50 MHz)
   * - limit for such an update
     - 300,000 cycles (6 ms)
   * - update with 433 qualified pairs and every term held
     - about 171,000 cycles
   * - update with no candidate step
     - 18,813 cycles
   * - each qualified pair, equation pass
     - about 350 cycles
   * - each qualified pair, residual pass (only when a term is fitted)
     - about 280 cycles
   * - each candidate dropped as correlated
     - about 165 cycles
   * - size out of context (``flow/ooc.sh``)
     - 2,653 LUT4, 3,067 FF, 6 DP16KD, 4 MULT18X18D
   * - Fmax out of context at a 67 MHz target, seeds 1 and 2
     - 79.0 and 79.2 MHz

The cycle count follows from the program's passes. The sum of ``T`` takes
a fixed time. Each qualified pair costs the equation pass and, if a term is
fitted, the residual pass, and a candidate dropped as correlated leaves the
equation pass part way. The solve depends on the terms chosen and the
refits after a clamp, which move a full update by a few thousand cycles. The figures come from the instruction-level simulator
on 280 updates drawn over every kind of ``model.track_program``, and the
tracking solver bench checks the limit on the RTL for every update of 433
pairs that it runs.

The program ROM takes four of the six DP16KD, because the program is longer
than 1,024 words.

You regenerate the program and register images, run the simulator against
the model, and write vectors for the smoke bench with:

.. code-block:: text

   python3 -m model.track_program --rtl rtl/calibration
   python3 -m pytest -q tests/model/test_track_program.py --track-cases 1000
   python3 -m model.track_program --vectors build/track/vectors --cases 30

The smoke bench ``sim/unit/tb_cal_track_smoke.sv`` reads ``inputs.hex`` and
``expected.txt`` from the folder given by ``+vectors=``. Each case in
``inputs.hex`` is 15 header lines (``L``, ``m``, the saturated flag, three
window and three step exponents, ``theta`` and the reference) and then the
four sums of steps 1 to 511, one 64-bit word a line. Each line of
``expected.txt`` holds the three results, the pairs and the flags (bit 0
few, then rejected, clamped, at window, correlated, the three held terms and
changed).

Update time
~~~~~~~~~~~

An update of ``L`` taken blocks lasts ``2 L x 9.6 us`` of accumulation,
which is 40.27 s at the default ``TRACK_BLOCKS``, plus one block for every
clipped block passed over.

The tracking solver unit then takes at most about 292,400 control cycles
(5.85 ms), the time of a full update of 433 qualified pairs (Tracking solver
unit). An update that changes ``theta`` adds the build, 3,085 cycles
(62 us), and the swap, which comes at the first block boundary after the
request reaches the chain and shows in ``STATUS`` within about 9.7 us. The
next accumulation starts in the cycle in which the swap shows, or in which
the solver reports that ``theta`` is unchanged, and its first block is the
first whose first tap follows, at most one block period (9.6 us) later.

The solver and the builder serve one input at a time, from its solve to its
bank request. An input whose accumulation ends while the other input is
served therefore waits up to one whole service, 5.85 ms of solve and 62 us
of build, before its own solve starts.

In all, an accumulator is idle between two accumulations for at most
5.91 + 5.85 + 0.06 + 0.01 + 0.01 = 11.84 ms (the wait, the solve, the
build, the swap and the first tap), and for at most 5.93 ms when it does
not wait for the other input. At the default ``TRACK_BLOCKS`` that is
at most 0.029% of the time (11.84 ms in 40.28 s). Only averaging time is
lost, and no block of its input is lost to the link. A chain whose request
levels did not select its active bank when the command started holds for
3 blocks (28.8 us) before its first build (Interface, section Tracking
command), which the figures leave out.

Starting calibration
~~~~~~~~~~~~~~~~~~~~

Tracking holds bandwidth on most live signals, and on a single tone gain
and skew null the image at the tone alone. The error that the starting
calibration leaves along its weak direction therefore stays in the kernels
and moves to other frequencies. Where that error dominates, nulling one
tone raises the worst image by 4.0 to 4.6 dB over the calibrated one, so
the calibrated image must lie below -84.6 dBc, with three standard
deviations of margin, for the images to stay below -80 dBc after tracking
on one tone.

With one injected spectrum this needs ``L >= (3 x 0.17 / 5.9e-5)^2 = 7.5e7``
blocks for a white injection and 1.4e8 for the coloured signal (see
Default calibration with one spectrum), both above the 2^26 blocks that
the sums hold. At 2^26 the margin is 2.8 standard deviations for white and
2.1 for the coloured signal.

Start tracking from a two-spectrum calibration (``CAL_SETUP`` bit 5, see
Two injected spectra) of at least 2^16 blocks per spectrum (2.5 s of
accumulation). On the model such a calibration leaves a worst image of
-96.7 to -98.0 dBc, a skew error within 0.081 ps and a bandwidth error
within 2.4e-4 on three seeds, and a longer pass no longer lowers the image.
Shorter passes leave larger errors (0.71 ps of skew at 2^12 blocks on one
seed), and tracking from them was not run. From each of the three
two-spectrum calibrations, and from one white calibration of 2^26 blocks,
17 of the 18 drift and hold runs of ``runs/model-tracking`` meet 80 dBc
after every update.

The run that misses from every start is a skew drift under a lone tone
below about 8 MHz (4.9 MHz in the run). Skew is held there, because the
chain-image part of its pivot limit is not met (Weak directions), so the
assumed drift of 0.5 ps per hour is not followed. The images pass -80 dBc
after 38 to 42 minutes and reach -70.7 to -70.8 dBc after two hours. In
the runs that hold such a tone for two hours and then switch to a tone at
88.6 MHz, skew follows the drift that built up at its step limit, and the
images are below -80 dBc 20 updates after the switch.

The two-spectrum mode rests on a front end that can shape its injection
(Two injected spectra), which the board owners have not confirmed. Without
it, one spectrum of 2^26 blocks (21.5 minutes) is the best start that the
image offers, with the margin above, and tracking on a single tone can then
leave images above -80 dBc through the weak direction.

Signals that still bias the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Effect
   * - content correlated with its image below 2^-8 of the stronger power
       whose pattern the basis can follow (a weak tone exactly at the image
       frequency of a stronger one and coherent with it, a carrier modulated
       about a quarter of the sample rate mixed with enough uncorrelated
       content, a tone at 50, 33.3, 25 or 20 MHz whose second to fourth
       harmonic falls on its own image)
     - read as mismatch. ``theta`` walks towards it at the step limit and
       stops at the window, which leaves images up to about -70 dBc (gain
       window 2.4e-4 of image, skew window 3.5e-4 at 90 MHz).
   * - a single tone or narrow band
     - bandwidth is held at the calibration's value, and gain and skew null
       the image at the tone. The calibration's error along its weak
       direction then moves to other frequencies. For the recorded default
       calibrations the worst image after tracking on one tone is given in
       the run record.
   * - tones below about 8 MHz, alone
     - skew is held, so its drift is not followed until other content
       appears (see Starting calibration).
   * - the chain's own image
     - about ``2^-18`` of the tone (up to 4.4e-6 measured), read as
       mismatch on single tones and bounded by the pivot rule to about
       -85 dBc.
   * - the converters' noise
     - through the correction it reads as up to 2^-10 of the kernels' own
       response on the weakest qualified pairs (below -110 dBc).
   * - clipping, non-clipping distortion
     - clipped blocks are not taken. Harmonics from the converters' own
       nonlinearity are not modeled.

Limitations
-----------

* Mismatch outside the span of the three basis terms is not corrected,
  for example a second pole in one converter's front end or a
  frequency-dependent skew.
* With one injected spectrum the result is limited by self-noise, as shown
  above. The front end must provide two spectra to reach -80 dBc in
  seconds.
* Calibration qualification only checks power levels and their ratio.
  Tracking has its own rules for tones (see Background tracking above).
* Bins below 24 and above 1000 are outside the fitted range, so the
  kernels there follow from the basis alone.

Running the model
-----------------

.. code-block:: text

   python3 -m model.quality --quick
   python3 -m model.quality --full
   python3 -m model.quality --long white --seed 1 --prefixes
   python3 -m model.calibration --rom build/calibration/basis.hex

The quick run takes about 10 s on 15 cores and checks the machinery: the
uncorrected images, a two-spectrum loop of 5,120 blocks against -70 dBc,
the integer solver against a float solver, and the block-edge bias on the
expected sums. It does not check the -80 dBc target. The full run takes
about 15 minutes and checks the target for every injected signal. Both
print each result as they go and end with a count of passed and failed
checks.

The long run (``--long white`` or ``--long coloured``) is the default
calibration at full length: one pass of ``--blocks`` blocks (2^25 unless
given) from the identity kernels, then the 40-tone sweep. It takes about
four hours with four worker processes and saves the sums of every piece of
2^21 blocks in a folder next to its output file, so a stopped run resumes where it
stopped. ``--prefixes`` also solves on the first 2^21, 2^22, ... blocks.

The tracking model has its own case files and long runs:

.. code-block:: text

   python3 -m model.tracking --case tests/cases/track_tone.json --case tests/cases/track_clipped.json --out build/tracking/vectors
   python3 -m model.tracking_quality --run all --workers 4 --folder build/tracking/runs
   python3 -m model.tracking_quality --agreement 24 --folder build/tracking

A tracking case names the blocks taken, the update shift, the converter
mismatch, the ``theta`` of the bank in use and its reference, the tones or
the noise level, full-scale bursts forced onto converter ``a`` and a seed.
It writes ``sums.hex`` (as above), ``fit.hex`` (the three fits, then the new
``theta``), ``bank.hex`` and ``manifest.json``, which also holds the blocks
taken and skipped and every decision of the solver. ``make model-tracking``
runs the long runs, each update appended to its own file as it ends, so a
stopped run resumes with its next update. Each update uses a statistical
form of the accumulation: the closed-form mean of the sums plus the
fluctuation of 1024 blocks of the bit-exact chain, scaled by the square root
of the ratio of the lengths. ``--agreement`` compares that form with the
block-by-block model at 2^13 blocks over many seeds (see
``runs/model-tracking``).

For the RTL of the accumulator, solver and builder you write vectors from a
case file:

.. code-block:: text

   python3 -m model.calibration --case tests/cases/cal_short.json --case tests/cases/cal_second_pass.json --out build/calibration/vectors

A case names the blocks per spectrum, the spectra (taps of the shaping
filter), the converter mismatch, the starting ``theta``, the window switch,
the accumulator shift and a seed. Every file holds one value per line in
lowercase hex, two's complement at its width.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``basis.hex``
     - the basis ROM, 3075 lines of 36 bits
   * - ``tap<n>.hex``
     - tap stream of spectrum ``n``, per block and step ``Uc`` then ``Vc``, 56 bits ``{im, re}``
   * - ``sums<n>.hex``
     - accumulator of spectrum ``n``, per step 1 to 511 ``Su``, ``Sv``, ``Cr``, ``Ci``, 64 bits
   * - ``fit.hex``
     - the three fitted residuals, then the three new ``theta``, 32 bits
   * - ``bank.hex``
     - the bank built from the new ``theta``, 1024 lines of 72 bits
   * - ``manifest.json``
     - the case, every file with its lines and width, and the fit

The main interface of ``model.calibration`` is:

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``basis()``
     - the basis ROM, ``int64 (3, 2, 1025)``
   * - ``Accumulator(shift, window).add(Uc, Vc)``
     - adds a batch of taps; ``.sums`` is ``int64 (4, 511)`` of ``Su``, ``Sv``, ``Cr``, ``Ci``
   * - ``normal_equations(sums)``, ``add_equations(e1, e2)``, ``solve_normal(*e)``
     - the solver steps; ``solve(sums)`` does all of them for one accumulation
   * - ``update(theta, fit)``, ``build(theta)``, ``build_bank(theta)``
     - new parameters, ``(Ga, Gb)`` as ``int64 (2, 1025)``, and the packed bank
   * - ``calibrate(spec, passes, spectra=...)``
     - the closed loop on the model's converters
   * - ``theta_physical(theta)``, ``theta_from_physical(...)``
     - conversion between parameter words and physical values
