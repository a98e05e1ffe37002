Latency
=======

The latency from a converter pin to a link pin is fixed by the block
schedule. Inside a processing domain every unit takes its timing from the
schedule counter, so the chain always takes the same number of cycles. The
only freedom is where a converter word enters the schedule, and the capture
fixes that with the rules below. The latency is 42.828 to 42.845 us, well
inside the 80 us limit, and it is the same sample for both inputs, after
every sync and converter reset and over every lock of the PLLs.

In this chapter a cycle is one period of the processing clock (8.333 ns),
a word is one converter word (10 ns, two composite samples), and the
latency of word ``n`` is the time from the rising edge that starts
``a[n]`` at the data clock pin of its phase-0 converter (``adc_dco[0]`` or
``adc_dco[2]``) to the first bit of the link word that carries ``a'[n]``.

Derivation
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Cycles
     - Time
     - Source
   * - converter pins to the chain input port (IDDRX2F, word assembly,
       pairing, elastic buffer, release pipeline)
     - set by the reference
     - 140 to 151 ns
     - top-level testbench, full run
   * - chain, from input word ``n`` to output word ``n`` at its ports
     - 5119
     - 42.658 us
     - RTL (``chain.sv``)
   * - link (input register, word register, pin register, ODDRX2F,
       first bit at the pin)
     - 4
     - 33.3 ns
     - top-level testbench, with the project's ODDRX2F model
   * - total
     - 5123 plus the capture
     - 42.832 to 42.843 us measured
     -

The capture does not add a fixed number of cycles. It reads sample zero at
a set time after that word reached the pins, whatever path the word took
through the gearing, so the lane delays, bit slips and the pairing shift
of training change nothing. The spread comes from the converter phase
wander of the testbench, from the data phase sweep, from the start
fraction of each lock, which the beat choice holds within 1.72 ns, and from
the right link, which leads the left by the 0 to 4.17 ns of Both inputs
(3.57 ns in most of the simulation). The window is therefore 17 ns wide, but within one
lock the sample index of every word is the same after every sync, which is
what the testbench checks as alignment. The link figure rests on the project's
ODDRX2F model, because the ECP5 documentation of its latency has not been
read. The link registers the schedule count and every chain output once
more at its input, which costs one cycle and keeps the long route from the
capture to the link off the slot logic. It also registers each word once
more beside the pins, because the eight lanes and the frame lane of the
left link span rows 38 to 92 of its pin column, and the slot logic cannot
reach them all in one cycle. That stage costs one more cycle on both links
alike.

Chain
-----

The chain numbers its cycles ``t`` from the first active cycle after a
sync, three cycles after the chain port sees ``c = 0``. Block ``m`` adds
``1152 m`` to every entry.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event (block 0)
     - ``t``
   * - framing starts reading, word 991 is written at 1189
     - 166
   * - forward transform takes element 0
     - 169
   * - forward element 0 leaves, elements 1 to 1023 at 1362 to 2384
     - 1233
   * - pair reorder starts, its block is complete
     - 2386
   * - pair unit takes step 0, sends ``Z'[0]`` at 2426
     - 2389
   * - natural reorder starts, bin 512 can be read from 3453
     - 2940
   * - inverse transform takes element 0
     - 2943
   * - inverse element 0 leaves, elements 1 to 1023 at 4136 to 5158
     - 4007
   * - output reorder reads sample 63 as soon as it can
     - 5145

A transform sends element ``j`` of block ``m`` 41 cycles after it takes
element ``1023 + j`` counted from block ``m``. The pair start waits for
forward element 1023, the natural start for bin 512 (the last step), and
sample 63 (pipeline position 1008) sets the latency. Words stay on the
data slots only if the latency is 1 modulo 6, and 5119 is the smallest
value that meets both.

The link sends training frames from each sync until the header of the
first data frame, so 853 training frames follow a sync while streaming. The
first of them is the frame in progress at the sync: the chain still sends
its header and is flushed before its data words, so the link sends it as a
training frame. With ``LINK_TRAINING`` set to N at the sync, the link also
sends the 192 N frames of blocks 0 to N - 1 as training frames, 853 + 192 N
in all. It counts the data frames that the chain offers and replaces their
header and words, so the first data frame carries word 960 N, and every
later frame leaves at the same cycle with the same words as with N = 0.

The capture passes the schedule count to the chain and the link three
cycles late and replaces the count before every start by 2047, outside the
block. A sync whose start falls on the cycle in which the running schedule
wraps to 0 therefore still restarts the chain and the link.

The link never cuts a frame. A sync can land off the frame grid of a side
only while that side's schedule still counts freely from its processing
reset, when the link sends nothing but training frames. The link then
finishes the frame in progress with training words and keeps the frame lane
low until the first header slot of the new grid, so one to five idle words
(``3C3C3C3C`` with the frame lane low) pass between two frames. The
finished frame counts as the first of the 853 training frames.

Sample zero
-----------

Each side's capture marks sample zero on its phase-0 converter only. The
following rules make the mark the same after every sync, every converter
reset and every lock.

**Beat.** The 120 MHz and 100 MHz clocks line up every 50 ns, six cycles
or five words, so the six cycles of a beat meet the converter words at six
phases 1.67 ns apart. Once after the PLLs lock, as soon as the left side is
trained, the left capture chooses the beat cycle so that the schedule
starts, four cycles later, on the cycle whose pin-time fraction (below)
lies nearest half a word. This start fraction is 106 to 150 of 256, within
0.86 ns of half a word, whatever the lock phase of the PLLs and whichever
200 MHz edge the word clock started on. The capture chooses only after
sixteen beats in which its write count stood still on the same cycle, and
input 0 shows ``TRAINED`` only once the choice is made. A sync is held
until the beat cycle comes round, so every schedule starts on it and the
frame grid is the same after every sync. The choice is kept until the left
link PLL relocks. A processing reset or a retrain of the left side does not
clear it, because the pin times of the cycles have not moved and a new
choice could move the grid under the right link while it streams.

**Pin time.** The capture measures, on every beat, when its newest word
reached the pins. It uses the gray-coded write count seen in the processing
domain, the lane delays and slip counts of training, and the phase of its
word clock, whatever edge that clock started on. The result is a word index
and a fraction in steps of 1/256 word (39 ps), with an error of about 0.83
ns. Because the measurement is repeated before every sync, a converter
reset that restarts the word clock on the other 200 MHz edge cannot move
sample zero.

**Reference.** At the first sync after the side's processing reset, or
after a reference clear through ``TRAIN``, the capture takes as sample zero
the word six whole words before the one whose pin time it measured in the
start cycle. For a measured pin time ``p`` it reads word ``floor(p) - 6``
and stores ``floor(p) - 6 - p`` exactly (the reference). On the left the
fraction of ``p`` is the start fraction, so sample zero reached the pins
the same time before the start at every lock. At every later sync it takes
the word whose pin time lies nearest to the instant that the stored
reference gives. If that word is more than a quarter word (2.5 ns) from
it, the capture sets ``phase_error`` and the link headers show alignment
lost.

**Pairing.** The phase-180 word paired with ``a[n]`` is ``b[n]``, the one
that reached the pins 5 ns later. The capture finds it from both
converters' slip counts and lane-0 delays and delays one converter by 0 to
2 words. If the pair is more than a quarter word from 5 ns apart, training
reports an error.

**Converter reset.** The capture stops its edge clock, holds its gearing
and drives ``adc_rst_n`` low for as long as the reset is requested. It then
waits 2048 cycles (17 us), restarts the word clock on whichever edge comes
first and waits for training. When the side is trained again, it rejoins
the running schedule at the next cycle with ``c mod 6 = 0``, at the word
that the stored reference gives, without a sync. The sample index and the
latency are the same as before the reset. The chain receives zero words
while the side is retrained, and those frames carry alignment lost. The
converters still send the test ramp when the capture rejoins, so the
headers keep alignment lost until the ramp is switched off and for five
blocks after (see Interface, section Converter setup).

Both inputs
-----------

Both chains have the same pipeline and the same rules, so the cycle
counts above hold for both inputs. The right link PLL takes the left
processing clock as its reference, and the bring-up places the right
rising edge in the second half of the left cycle. The left schedule
strobe therefore reaches the right schedule in a fixed time, two cycles
plus the distance ``d`` (4.17 to 8.33 ns) from the left to the right
edge, and the left start is delayed by two cycles to match. The right
schedule then starts ``8.33 ns - d`` ahead of the left, between 0 and
4.17 ns, and the right link leads the left by the same amount.

Equal latency means that word ``n`` of both inputs was sampled on the same
converter clock edge. This assumes that the board clocks all four
converters from one reference edge and that the pin times of the two
inputs differ by at most 1 ns (an assumed figure). The right capture
therefore does not choose its reference on its own. The left publishes the
pin-time fraction of its start cycle, which is the same on every beat, and
the right takes it through a quasi-static crossing, removes the 2.07 ns
centre of the lead window and rounds to the nearest word. If the fraction
has not arrived when a sync comes, the right waits, shows
``REFERENCE_WAIT`` in ``STATUS`` and takes its reference at the next frame
start. The error is at most 2.08 ns from the lead, 0.83 ns from
each side's pin-time measurement and 1 ns between the inputs, 4.75 ns in
all, which is inside the half word (5 ns) that rounding to the nearest
word allows, with 0.25 ns to spare in the worst case. Each side then keeps
its own reference for its later syncs and converter resets, and a
reference clear or reset of the left also clears the right.

Elastic buffer margin
---------------------

The release reads each word several words after the word clock wrote it,
because sample zero lies six words back in pin time. Count the write phase
``w`` in words, so that word ``X`` is written when ``w = X``. The measured
pin time is then ``p = w - 1 + L + e``, where ``L`` is the pairing latency
of training (0 to 783 steps of 1/256 word, at most 3.06 words) and ``e`` is
the error of the gap measurement (at most 1/12 word, 0.83 ns). A start
reads word ``floor(p) - 6`` on the second clock edge after the start cycle
begins, when ``w`` has moved on by 5/3 word, so that read comes

``M = 8 2/3 - L - e + f``

words after the write, where ``f`` is the start fraction in words. Each of
the next four reads of the beat comes 1/6 word closer to its write, and the
sixth cycle reads a word 5/6 word closer, which it discards. On the right
``f`` is the left start fraction less 181/256 plus the part of a word that
its rounding leaves, which is 0.025 to 0.975 word because the rounding has
0.25 ns to spare (Both inputs).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Words
     - Left
     - Right
   * - start fraction ``f`` with the chosen beat
     - 0.41 to 0.59
     - -0.27 to 0.85
   * - least margin of a used read, ``M - 2/3``
     - 5.27 (52.7 ns)
     - 4.59 (45.9 ns)
   * - least margin of a discarded read, ``M - 5/6``
     - 5.10
     - 4.42
   * - largest margin, ``M``
     - 9.34
     - 9.60
   * - least margin of a used read, any left start fraction
     - 4.85
     - 4.17
   * - largest margin, any left start fraction
     - 9.75
     - 10.02

A later sync or a re-entry takes a word up to a quarter word from the
reference before ``phase_error`` rises, which moves these figures by up
to 0.25 word. A used read therefore comes at least 3.9 words (39 ns)
after its write, and at least 4.3 words with the chosen beat, against the
one word period that the crossing needs (Clocks and resets, section
Clock-domain crossings). No read comes more than about 10.3 words after
its write, so the 32-word buffer overwrites none of them. The fill check
compares the read address with the write count seen two cycles earlier
and raises ``phase_error`` if they differ by 0 or by more than 28, which
happens only for a read less than about 2.7 words after its write.

A new reference
---------------

A power-up, a relock of the PLLs, a processing reset of a side or a
reference clear makes the capture take a new reference at the next sync.
The processing clock has no fixed phase to the converter clocks after a
relock, but the beat choice holds the start fraction of input 0 within 44
of 256 (1.72 ns), and the pin-time measurement adds at most 0.83 ns either
way. The new reference therefore lies the same time before the start to
within 3.4 ns, less than one composite sample, and the cycle count never
changes, so the latency is the same to the sample over every lock.
``CAPTURE_REFERENCE`` reports the reference fraction of each input (see
Interface). This is the fraction of the pin time that the capture measured
in the cycle that took the reference, so sample zero reached the pins a
whole number of words plus that fraction before the start. For input 0 the
whole number is fixed and the fraction is 106 to 150, and the latency
follows the fraction at 39 ps a step. Input 1 carries the same sample and
leads by the right link lead.

Over 24 power-ups and relocks of the PLL models in the lock run of the
release (``runs/release-1.0``), on both halves of each word clock, the
latency of input 0 lay between 42.8386 and 42.8398 us, a spread of 1.23 ns
(0.25 composite samples), and its reported fraction was 137 or 138 at
every lock. Before the link pin register the same run gave 42.8303 to
42.8315 us (``runs/locks``). You can
therefore place triggers to the sample after every power-up or relock.

What the testbench must show
----------------------------

The top-level testbench measures the latency in composite samples from the
converter pins to the link pins and checks that it is the same in each of
these cases:

- syncs issued on each of the six cycles of the beat (a sync from the
  control clock meets only five of them in one lock, so the testbench
  forces the synchronized request on each cycle in turn),
- a sweep of the converter data phase over a whole word period, with the
  pairing checked at every step,
- converter resets in mid-traffic on both divider halves and with the data
  phase drifted by up to 2 ns, of both converters of a side and of each
  converter alone,
- a sync after a converter reset that moved the word clock by 5 ns,
- power-ups and relocks of the PLL models over all five phases of the
  left link PLL on both halves of its divider, both phases of the control
  PLL, both halves of the right divider and of each word clock, with a
  sync forced on each beat cycle, so that output word ``n`` of both links
  must carry the same sample at every lock and the latency of input 0 must
  lie within one composite sample over all locks.

It also confirms the two figures marked above.
