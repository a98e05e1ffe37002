# Whole image with the link pin register, four seeds

The first release run (4add6d2, the same netlist as a8815f1) met every
clock on all four seeds, but the committed seed's left processing clock
reached only 121.7 MHz against 120 MHz, 1.4% over its target. Seed 4 ended
on the same path at 127.9 MHz. The chain alone no longer limits the image
since the multipliers use their own registers (`runs/unit-chain`).

```
Info:   clk-to-q  0.40  0.40 Source sides[0].link.slot_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  2.79  3.18 Net sides[0].link.restart_LUT4_Z_D[0] (19,90) -> (5,51)
...
Info:    routing  2.11  7.92 Net sides[0].link.frame_bank_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_10_C[2] (6,42) -> (2,75)
Info:                          Sink sides[0].link.tx_word_TRELLIS_FF_Q_12.DI
Info: 1.29 ns logic, 6.92 ns routing                           (seed 2, 4add6d2)
```

The slot logic of the link picks the header, the training word or the data
word for all 33 bits of the next word, and those flip-flops sit beside the
`ODDRX2F` of their lanes, which span rows 38 to 92 of the left pin column.
Five levels of logic are short, but the routes from the slot counter to the
far ends of the column are not. `link_tx` now registers the word and the
frame bit once more beside the pins (8b972cb), so the word register can sit
next to the slot logic. This adds one processing cycle (8.33 ns) to both
links alike, and the latency window of Latency and of the testbenches moves
by that cycle. The main-path CI case passed 424 checks with every latency
8.33 ns later than before and the same sample zero.

## Timing

Place and route of 8b972cb with `flow/full.sh`, `--placer static`, in a
build folder of its own.

| Clock | Target MHz | 4add6d2, seeds 2 / 1 / 3 / 4 | 8b972cb, seeds 2 / 1 / 3 / 4 |
|---|---:|---|---|
| left_proc_clk | 120 | 121.7 / 147.0 / 141.3 / 127.9 | 146.5 / 147.8 / 140.3 / 152.5 |
| right_proc_clk | 120 | 145.7 / 153.7 / 163.1 / 161.9 | 148.4 / 147.8 / 163.7 / 152.8 |
| left_word_clk | 100 | 130.5 / 137.9 / 132.1 / 140.4 | 123.8 / 132.7 / 125.9 / 130.3 |
| right_word_clk | 100 | 129.0 / 124.8 / 130.1 / 123.2 | 127.0 / 142.2 / 128.7 / 126.8 |
| acc_clk | 80 | 93.8 / 93.4 / 110.9 / 97.5 | 106.1 / 106.6 / 106.5 / 102.1 |
| ctrl_clk | 50 | 79.7 / 83.5 / 82.5 / 84.2 | 83.7 / 83.8 / 76.1 / 82.6 |
| hold violations | 0 | 0 on every seed | 0 on every seed |

The worst processing clock over the four seeds rises from 121.7 to
140.3 MHz. The left clock still ends on the slot logic on seeds 2 and 3,
now with 5.5 to 5.8 ns of routing. Synthesis gives 48,874 LUT4 and
48,599 TRELLIS_FF, 51 and 66 more than before. `flow/report.py` states the
release rule as met, with every crossing within its bound on seed 2.

`placement-seed2.png` is the committed seed of 8b972cb.

## Not checked here

The capture fixes of the same day (a08e73e, f3b6bc6) were not in this
tree. The second release run places and routes the merged tree.
