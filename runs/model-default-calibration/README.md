# Default calibration at full length

The default calibration injects one broadband spectrum and averages 2^25
blocks in one pass from the identity kernels, the length that Calibration,
section Default calibration with one spectrum, derives for a white
injection at three standard deviations of margin. This run checks that
length on the bit-exact chain: three white seeds and one seed of the
coloured signal w[n] + 0.5 w[n-1], each followed by the 40-tone sweep of
`model.quality` (full-scale tones from 0.54 to 89.99 MHz, each image
against -80 dBc).

Commands, from the repository root, on the model of commit 101e503 (the
passes in resumable pieces of 2^21 blocks, about four hours each
with four worker processes on a machine of 15 cores shared with other work):

    python3 -m model.quality --long white --seed 1 --prefixes --out build/quality/white-1.json
    python3 -m model.quality --long white --seed 2 --prefixes --out build/quality/white-2.json
    python3 -m model.quality --long white --seed 3 --prefixes --out build/quality/white-3.json
    python3 -m model.quality --long coloured --seed 1 --prefixes --out build/quality/coloured-1.json

`make model-long` runs the same four. The prefix figures solve the same
saved sums again on the first 2^21, 2^22, ... blocks.

`model.sha256` holds the SHA-256 of every `model/*.py` as committed with
this record (c536379). The passes ran on the model of 101e503; the two
later changes before the record added the prefix report and renamed the
converter's noise power attribute beside a new noise method, and neither
touches the arithmetic of a pass. A release cites this record only while
every file listed there is unchanged and every model module that
`python3 -m model.quality` imports is listed (`scripts/model_record.py`,
which traces the imports). A changed listed file makes the release run
`make model-long` again, and an imported module that is not listed fails
the step. Model files that `model.quality` does not import, such as the
tracking model, leave the record standing.

## Results

Accumulation time is 2^25 x 2 x 9.6 us = 644.2 s per pass. Every run
qualified 449 steps and saturated no accumulator input.

| Injected signal | Seed | Worst image | At | Median image | Fitted gain, skew, bandwidth | Target |
|---|---|---|---|---|---|---|
| white | 1 | -91.7 dBc | 14.31 MHz | -97.1 dBc | 0.005038, 5.87 ps, 0.0171 | met |
| white | 2 | -83.9 dBc | 89.99 MHz | -88.8 dBc | 0.005091, 7.25 ps, 0.0130 | met |
| white | 3 | -85.6 dBc | 87.70 MHz | -92.5 dBc | 0.005059, 6.64 ps, 0.0148 | met |
| w[n] + 0.5 w[n-1] | 1 | -84.1 dBc | 89.99 MHz | -96.9 dBc | 0.004979, 3.57 ps, 0.0245 | met |

The converters carry 0.5% gain, 5 ps skew and 2% bandwidth mismatch. The
fitted skew and bandwidth still trade against each other along the weak
direction of the basis (seed 2 reads 7.25 ps and 0.0130), but the images
that this error leaves are below the target, because the length was chosen
for it.

Worst image against the number of averaged blocks, from the same sums:

| Blocks | white 1 | white 2 | white 3 | coloured 1 |
|---:|---:|---:|---:|---:|
| 2,097,152 | -68.7 dBc | -80.0 dBc | -92.7 dBc | -64.9 dBc |
| 4,194,304 | -74.7 dBc | -77.5 dBc | -85.3 dBc | -69.0 dBc |
| 8,388,608 | -82.1 dBc | -86.9 dBc | -96.8 dBc | -74.3 dBc |
| 16,777,216 | -86.5 dBc | -83.1 dBc | -83.4 dBc | -78.0 dBc |
| 33,554,432 | -91.7 dBc | -83.9 dBc | -85.6 dBc | -84.1 dBc |

The coloured run falls steadily, by 4 to 6 dB per doubling, and the white
runs fall on average but not on every doubling, because each prefix is a
single random outcome whose standard deviation falls by 3 dB per doubling.
Runs of 2^21 to 2^24 blocks miss the target on some seeds, which is the
behaviour that made the earlier three-pass runs of 1.4 million blocks
unreliable (`runs/model-quality`). At 2^25 blocks every run meets it, the
closest by 3.9 dB (white seed 2) and the coloured run by 4.1 dB, which is
less margin than the white arithmetic gives (the coloured signal needs
4.8e7 blocks for three standard deviations).

The integer solver agreed with a floating-point least-squares solve of the
same sums to within 90 LSB of the Q24 parameter words (white seed 3,
bandwidth), about 5e-6 of a unit.

## Not checked

* Only one coloured seed was run, and no other colour.
* The runs start from the identity kernels. A second pass of the same
  length averages again and was not run.
* The spread of the worst image over many seeds at 2^25 blocks is known
  from the arithmetic, not from a run of many seeds.
