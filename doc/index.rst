Mismatch corrector
==================

The mismatch corrector removes the interleaving images of a two-input,
16-bit digitizer. Each input is sampled by two converters at 100 MS/s on
opposite phases of the 200 MS/s composite clock. Small differences in gain,
sample time and bandwidth between the two converters of an input fold a
copy of every signal at ``f`` to ``fs/2 - f``, about 50 dB below it. The
image corrects every spectral bin together with its image bin, so that the
images fall at least 80 dB below a full-scale tone over the lower 90% of
the band, and sends the corrected streams to the acquisition board.

The image runs on an LFE5U-85F, speed grade 8, in the CABGA381 package.

.. toctree::
   :maxdepth: 1

   datapath
   numerics
   clocks
   pins
   floorplan
   latency
   calibration
   interface
   budgets
   flash
   model
   verification
   design_review

How it works
------------

Each input has its own chain on its own side of the die. The chain packs
the two converter streams into one complex word, ``z[n] = a[n] + j b[n]``,
and cuts the stream into overlapping blocks of 1024 words (2048 composite
samples). A 1024-point transform and a real-spectrum split give the
2048-point spectrum ``Y`` of the composite stream. Bin ``k`` and its image
``1024 - k`` come out of the split together, so the correction works on that
pair with a 2x2 matrix of coefficients from the active kernel bank. The
merge and a 1024-point inverse transform return to the time domain, the
wrapped ends of the block are discarded, and the link sends ten composite
samples per six-word frame.

The calibration path averages the cross-spectrum of every bin and its image
while the front end injects a broadband signal, fits a small set of
mismatch parameters per input, builds new coefficients for the idle bank,
and requests a swap that takes effect at the next block boundary.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - composite rate per input
     - 200 MS/s
     - two converters at 100 MS/s
   * - block length
     - 2048 composite samples (1024 words)
     - transform size
   * - overlap
     - 128 composite samples (64 words)
     - kernels of 128 taps on lags -64 to 63
   * - hop
     - 1920 composite samples (960 words)
     - 2048 - 128
   * - block period
     - 9.6 us
     - 1920 / 200 MS/s
   * - processing cycles per block
     - 1152
     - 9.6 us at 120 MHz
   * - transform load
     - 1024 of 1152 cycles (88.9%)
     - 106.7 M words/s at 120 MHz
   * - pair-unit load
     - 1026 of 1152 cycles
     - 513 steps of two cycles
   * - accumulated bins
     - 53.3 M/s per input
     - 1026 values every second block
   * - link frame
     - 6 word cycles, 10 samples
     - 1 header and 5 data words
   * - link frames per block
     - 192
     - 1152 / 6

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Function
   * - converter capture and word alignment
     - 4
     - side word clock, 100 MHz
     - IDDRX2F gearing, lane delay and bit-slip training, word assembly,
       pairing, elastic buffer into the processing clock
   * - framing, forward transform, real-spectrum split
     - 2
     - 120 MHz
     - overlap-save buffer, radix-2^4 transform, reorder to pair order,
       split
   * - image-pair correction and inverse transform
     - 2
     - 120 MHz
     - two coefficient banks, 2x2 correction, merge, inverse transform,
       overlap discard
   * - output reassembly and LVDS link
     - 1
     - 120 MHz, 240 MHz edge
     - frames, header, training, ODDRX2F lanes, forwarded clock and frame
   * - cross-spectrum accumulators
     - 2
     - 80 MHz
     - windowed pair powers and cross-spectrum, read-modify-write in block
       RAM
   * - mismatch solver
     - 1
     - 50 MHz
     - per-bin normalization, weighted least-squares fit, parameter update
   * - kernel builder
     - 1
     - 50 MHz
     - per-bin coefficients from the fitted parameters, idle-bank write,
       swap request
   * - host port, registers, sequencer, snapshot, flash access
     - 1
     - 50 MHz, host SPI clock
     - SPI slave, register file, converter setup, start-up and calibration
       sequencing, snapshots, configuration flash
