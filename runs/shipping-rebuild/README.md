# Shipping image rebuild and release 1.2 comparisons

The field upgrade's flash image needs release 1.2 as its golden image, and
no bitstream is kept in the repository. `make shipping` therefore rebuilds
it from an export of 404d457 (`git archive`) with that commit's own flow on
its committed seed 2, and requires the result to equal the seed 2 bitstream
of the release 1.2 run. The first rebuild ran for 1115 s on one core (994 s
of place and route) with yosys 0.69 and nextpnr 0.11.1, the versions of the
release run, and gave that bitstream exactly:

```
report: seed2: pass
shipping: rebuilt sha256 6a011b800a0454cfd7227c23092bb1664f42c4edcdb53e2f23e17b289d22bd88, released 6a011b800a0454cfd7227c23092bb1664f42c4edcdb53e2f23e17b289d22bd88
shipping: .../build/shipping/top.bit is the release bitstream of 404d457 seed 2
```

The hash is kept in `flow/releases.txt`. With one digit of it changed the
step failed with `shipping: FAIL, the rebuild differs from the release
run's bitstream`, and for a commit that the file does not list it failed
before the export.

## Flash image

`make flash-image` then ran end to end on the tree of this record (RTL of
404d457, flow scripts changed), from an empty `build/flow`, in 23 min 18 s
on four cores. Synthesis took 131 s, the crossing check passed 959
destinations, all four seeds met every clock with no hold violation (the
release rule met with seed 2 and three others), `make shipping` found its
build up to date, and the image passed its check with five damaged copies
caught:

```
check_flash_image: ok, update bitstream equals .../build/flow/mmc_top/seed2/top.bit at 0x000100
check_flash_image: ok, shipping bitstream equals .../build/shipping/top.bit at 0x400100
check_flash_image: ok, jump target is the golden image at 0x400000
10 passed, 0 failed
flash_image: ok, fault 'crc' caught: shipping bitstream: CRC 0x2160 at 0x402145 (frame 191), expected 0xA7CF
7 passed, 0 failed
```

Because the RTL is still that of 404d457, all four bitstreams have the
hashes of the release run's four, so the update equals the shipping image,
and the place and route summary is the release run's line for line.

## Comparisons with release 1.2

`make shipping-compare` passes on the working tree with 11 groups the same
(66 pins, 66 I/O buffers, 16 clock constraints, 7 bank voltages, 12 clock
primitives, 5 nextpnr options and the regions of 8 shipping instances). Its
seven flow tests fail it on each planted difference.

`python3 flow/unit_sizes.py --tree build/shipping/src` measured 404d457
against itself in 141 s, one flattened and one hierarchical synthesis side
by side. Every growth is 0 and the three bars are met. The main rows:

| Unit | LUT4 | FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|
| `sides[0].receiver` (capture) | 1,405 | 946 | 1 | 0 |
| `sides[0].chain` | 17,599 | 17,484 | 49 | 46 |
| `sides[0].link` | 169 | 225 | 0 | 0 |
| `sides[0].accumulator` | 1,673 | 2,745 | 19 | 4 |
| `solver` | 3,703 | 3,990 | 4 | 8 |
| `basis` | 226 | 86 | 6 | 0 |
| `builder` | 731 | 608 | 0 | 4 |
| `sequence_control` | 547 | 182 | 0 | 0 |
| `regs` | 1,080 | 425 | 0 | 0 |
| `snapshots` | 349 | 278 | 16 | 0 |
| sum of all 35 units | 49,789 | 49,272 | 164 | 112 |
| image, flattened | 48,984 | 48,780 | 164 | 112 |
| bar, a tenth of the image | 4,898 | | 16 | 11 |

The right side's units are within two LUT4 and nine FF of the left side's.
The hierarchical sum lies 805 LUT4 above the image, because that run keeps
every unit boundary.

## What was not run

No growth over the bar was produced by a real synthesis. The judgement was
shown to fail only by a flow test on given figures. The tracking RTL of
the field upgrade was not measured, since it is not on this tree. The
shipping compare does not probe the floorplan's handling of boundary cells
and carry chains.
