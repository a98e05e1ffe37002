# Theta store on slot pointers, upgrade growth under its bar

On d2ca0be the upgrade image grew by 4,978 LUT4 against release 1.2
(404d457), 80 LUT4 over the bar of 4,898. The theta store `cal_theta` alone
took 1,176 LUT4. It kept three words per input and term (`theta`, the kept
word and the reference) and copied them into each other, so `theta` had a
three-way write mux and the kept word a two-way one on all 192 bits.

In d89a35d each input has three slots instead: the reference, which only the
calibrate commit writes, and two slots that only the tracking commit writes.
`theta` and the kept word are two-bit pointers into them. A tracking commit
writes the slot that neither `theta` nor the reference holds and moves both
pointers, a take-back after a control reset moves the `theta` pointer, and a
calibrate commit points both at the reference. No slot has a data mux, and
`theta` is read through one three-way mux. The ports and every register
read-back are unchanged.

The one case that the slots cannot follow is a tracking commit in the same
cycle as a calibrate commit on the same input while `theta` points at the
reference. The sequencer never runs the solver and tracking together, and
`cal_theta` carries a simulation check for that case. You can see it fire
with a two-commit stimulus (it reports `cal_theta: calibrate and tracking
commits on input 0 in one cycle`). A random comparison of the old and new
store over 200,000 cycles with four board resets gave no difference at the
outputs, and 1,032 differences once coinciding commits were let through.

## Sizes

`flow/unit_sizes.py --jobs 3`, 304 s on d2ca0be and 209 s on d89a35d (the
release 1.2 syntheses were reused).

```
theta_store   cal_theta   0   433   433   0   593   593
unit_sizes: ok, LUT4 grows by 4,421 against at most 4,898
```

| Figure | d2ca0be | d89a35d |
|---|---:|---:|
| `theta_store` LUT4 | 1,176 | 433 |
| `theta_store` FF | 585 | 593 |
| sum of the units, LUT4 | 55,189 | 54,447 |
| image, flattened, LUT4 | 53,962 | 53,405 |
| growth against 404d457, LUT4 (bar 4,898) | 4,978 | 4,421 |
| growth, DP16KD (bar 16) | 6 | 6 |
| growth, MULT18X18D (bar 11) | 4 | 4 |

## Tests

All on d89a35d with Verilator unless noted.

| Run | Result |
|---|---|
| `scripts/lint.sh` | clean |
| `sim/unit/run.sh sequencer tracking track accumulator` | 22 passed, tracking with its 2 listed misses (360 of 362 checks) |
| `sim/top/run_calibration.sh ci` | 353 passed, 0 failed, 822 s |
| `sim/top/run_control.sh ci` | 220 passed, 0 failed, 797 s |
| `flow/ci.sh` (synthesis, crossing check, pack) | passed, 218 s |
| `sim/top/run_four_state.sh` (Icarus) | 93 passed, 0 failed |

Not run: place and route of the image, so the control clock's margin
through the new read mux is unchecked, and coverage.
