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
   subtracts them from that input's ``theta``, unless a check failed.
6. For each input whose ``theta`` changed, the kernel builder writes the
   idle bank from ``theta`` and requests it. The pair unit swaps at the
   next block boundary, and the sequencer waits until the active bank
   shows the swap.

The next pass measures the residual of the new kernels. The host reads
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

Limitations
-----------

* Mismatch outside the span of the three basis terms is not corrected,
  for example a second pole in one converter's front end or a
  frequency-dependent skew.
* With one injected spectrum the result is limited by self-noise, as shown
  above. The front end must provide two spectra to reach -80 dBc in
  seconds.
* Qualification only checks power levels and their ratio. Background
  tracking on live signals will need a rule for tones, whose bins do not
  satisfy the stationary model.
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
