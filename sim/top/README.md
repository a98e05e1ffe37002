# Top-level testbench

The testbench drives `mmc_top` only through its pins. Four converter models send 16-bit samples bit by bit at 400 Mb/s on their lanes, each with its 200 MHz data clock, and two link receivers take the eight lanes, the frame and the forwarded clock of each side back apart into frames. Every clock in the testbench is derived from the 100 MHz reference, so a converter sample has a fixed pin time that the testbench logs. An instrument controller model talks to the host SPI port in mode 0 at 25 MHz.

The expected link output comes from the bit-exact model. `top_vectors.py` writes the stimulus of each input and runs the chain model for every candidate sample zero in a small window and for both banks, so the testbench can find which pin sample became word 0 after a sync and then check every word of the following blocks. The candidate that matches the first data frame must be the one that the latency window of the specification predicts. If no candidate matches exactly, a candidate within 16 LSB on every sample of that frame, with every other candidate more than 1024 LSB away, is taken as sample zero so that the latency checks can still be made, and the data check fails with the largest difference it saw.

The bank of each block is taken from its data, and the bank bit of every header is checked against it. Latency is measured from the pin time of the phase-0 sample to the first bit of the link word that carries it.

## Running

You run the testbench from the repository root.

```
sim/top/run.sh          # CI size, Verilator, about 5 minutes
sim/top/run.sh full     # every case, Verilator, about 20 minutes
sim/top/run.sh locks    # 24 power-ups and relocks in three parallel runs, about 15 minutes
SIMULATOR=icarus sim/top/run.sh
```

The script writes the vectors, builds the testbench and runs it in `main` under `$TOP_BUILD` (`/var/cache/mmc-build/top-tb` by default). `TOP_JOBS` sets the Verilator build jobs (all cores by default). It prints every check as it is made and ends with `N passed, N failed`, counting the vector run and the build as checks. Icarus runs the same testbench about twelve times slower than Verilator, so the CI size takes about 35 minutes there.

Extra plusargs can be passed in `TOP_PLUSARGS`.

Every top-level testbench (`tb_top`, `tb_control`, `tb_calibration`, `tb_rates` and `tb_four_state`) builds `mmc_top` with a shortened lane training. Its parameter `TRAIN_CHECK_WORDS` is 64 in the benches, so the ramp check at the end of each training compares 64 words of both converters instead of the image's 32,768. A training then takes 0.43 to 0.54 ms instead of 0.76 to 0.87 ms (Interface, section Lane training). The short check sees a lane out of place only when a carry into that lane falls within its 64 words, so in these benches the slip search alone guards lanes 2, 3, 6 and 7. The capture unit testbench keeps the image's length and is the test of the long check. The gate-level run also keeps it, because the netlist is synthesized with the image's defaults and has no parameters. To run a bench at the image's length, build it with `-GTRAIN_CHECK_WORDS=32768`.

With `COVERAGE=1` each of the three run scripts builds with Verilator's `--coverage-line` in a folder of its own (`verilator_coverage`) and writes `coverage_<mode>.dat` beside its logs. The run fails if that file is missing at the end. Under coverage the testbenches leave through `$finish` even after a failed check, because Verilator writes the file only then, and the script still judges the run by its summary line. `make coverage` runs the three benches this way and merges the files (see `runs/coverage`).

| Plusarg | Default | Use |
|---|---|---|
| `+latency_min_us`, `+latency_max_us` | 42.828, 42.845 | latency window of the specification |
| `+latency_centre_us` | 42.8381 | latency of input 0 at the nominal data phase, used to predict sample zero (input 1 is predicted half of `+lead_limit_ps` earlier) |
| `+training_frames` | 853 | training frames expected after a sync while streaming |
| `+lead_limit_ps` | 4170 | largest lead of the right link over the left |
| `+pll_phase` | 0 | reference cycle (0 to 4, counted from the first reference edge) on which the board reset is released, which is the lock phase of the left link PLL |
| `+locks`, `+lock_first` | 0, 0 | run only the locks from `+lock_first` on, `+locks` of them (see Locks) |
| `+time_limit_us` | 6000 | watchdog, in simulated time |
| `+dump=FILE` | | writes every checked data word with its input, candidate and index |
| `+margin_low_words`, `+margin_high_words` | 4.3, 10.3 | bounds of the elastic buffer margin (see Elastic buffer margin) |
| `+part=stop` | | the power-up and the phase-180 stops alone, with both banks written straight into memory, for work on that case |

## Cases

The case files are `tests/cases/top_ci.json` and `tests/cases/top_full.json`. They use the signal and bank keys of the chain-model cases, once per input, plus the window of candidate sample zeros (`candidates`, first and count) and the number of coefficient words sent over SPI per bank (`spi_words`). The testbench writes the remaining words of each bank straight into the coefficient memory before the first sync, because a whole bank takes 6.4 ms over SPI. The words sent over SPI are zeroed in memory first, so a lost SPI write shows as wrong data.

## Sequence

| Step | What is checked |
|---|---|
| Power-up | `ID`, clocks ready without phase fault, training of both inputs, ramp seen on all four converters |
| Bank loading | SPI writes to the idle bank taken, a write to the active bank refused, bank request reloaded after reset |
| Syncs on shifted SPI timing (6 in CI, 12 in full) | training frames and their count, block 0 found in the data, latency window, equal latency of both inputs, right link lead |
| Syncs forced on each of the six beat cycles | the same checks for every sync, one request on the wanted cycle, and a latency spread of each input under 1 ns over the six |
| Sync on the block boundary | a request forced so that the new schedule starts on the cycle in which the running one wraps to 0, with the same checks |
| Swaps (10 blocks) | every word of both inputs, two bank swaps at block boundaries, header bank, a control reset after one swap, an accumulator reset, and a control reset across a block boundary with bank 1 active and bank 0 half written |
| Left converter reset | word clock restarted on the other 200 MHz edge with the data phase drifted by 1.5 ns, alignment lost during the retrain, re-entry checked word for word at the old sample zero, then a sync |
| Converter 2 reset alone | the same re-entry checks on the right, and the same sample on both inputs afterwards |
| Left processing reset | link quiet during the reset, other side streaming, first access after it, retrain and sync |
| Phase-180 converter stop (see below) | converter 1 stopped at word 959 of a block after a sync, the frames of both links judged against the stop, then a sync with both converters sending |
| Full only | right processing reset, right converter reset on the same edge, converters 0, 1 and 3 reset alone with re-entry checks, converter 1 stopped at words 0, 1, 31, 32, 480 and 896 of a block and converter 3 at words 959 and 0, data phase swept over a word in eight steps with the phase-180 skew varied by 1 ns, five power-ups, one on each lock phase of the left link PLL, with every phase read from the PLL model |

The link framing check counts every framing error of the receivers except those of a processing reset or of a board reset after the first, which stop the link in mid-frame. A frame cut at the first power-up or at any sync fails it.

## Phase-180 converter stop

A stopped converter holds its data clock and its lanes at their last levels, as a real converter does when it stops. The stop is a setting of the converter model (`stop_from`, the first pin sample that it no longer sends). After a sync and the check of block 0, the testbench stops the phase-180 converter of one input from the word at the chosen offset of the first block that lies at least 2 us ahead of the pins. Output word `n` carries the samples of pin sample `sample_zero + n`, so the header index of each frame gives its samples. Block `m` sends words `960 m` to `960 m + 959` but is computed from words `960 m - 32` to `960 m + 991` (Signal path, section Units), so a block holds the stop when the last of those words was sent at or after it. A stop in the first 32 words of a block therefore also holds the block before it.

The testbench decodes every frame of both links from block 0 to the end of the block after the stop and makes these checks.

| Check | Passes when |
|---|---|
| stopped words only in flagged blocks | every frame of every block that holds the stop carries alignment lost (header bit 26), with no frame missing or out of sequence |
| frames sent before the stop good | every frame that reached the link pins before the stop carries a good header |
| earlier blocks keep good headers | every frame of the blocks before the first one that holds the stop carries a good header |
| earlier blocks match the model | every word of those blocks equals the model |
| input N unaffected | every frame of the other input carries a good header and the model's words |

The converter then sends again on its old bit grid, and the next sync realigns the side without a retrain, which the sync case of the next stop and the closing sync check word for word. On the current RTL the header takes alignment lost from the capture when the frame is sent, about 0.3 us after the stop, so the frames of the four to five blocks still in the chain carry it although their samples all came before the stop. `earlier blocks keep good headers` fails at every stop position for that reason and is listed in `known_misses.txt`.

## Elastic buffer margin

Every used read of each capture's elastic buffer is timed from the word clock edge that wrote its word, in words of 10 ns, by `buffer_margin.sv`. A read is used when its word goes into the chain (`second_good` in `capture_release`). The check fails if any used read of the run comes less than 4.3 or more than 10.3 words after its write, which are the bounds of Latency, section Elastic buffer margin, with the chosen beat. Every start of this testbench falls on the chosen beat. The write address is taken half a word clock ahead of its edge and each read is judged half a processing cycle after its edge, so that no register is sampled on the edge that moves it. A read of a word that was overwritten shows as a read less than one word after its write. The first three reads outside the bounds are printed. At the end each input prints a `MARGIN` line with its number of used reads and the least and largest margin, and the check `input N elastic buffer margin`. The rates bench makes the same check.

## Locks

`sim/top/run.sh locks` runs power-ups and relocks only (`tests/cases/top_locks.json`, `LOCKS` in all, 24 by default, split over `LOCK_JOBS` parallel runs, 3 by default). Each run starts with a power-up, and lock `k` is a relock when `k` is odd. A relock holds the reference low for 30 to 39 whole cycles, so every PLL loses lock and locks again with its detector moved by that many cycles, while the converters keep running. After each lock the testbench trains both inputs, writes `SYNC`, which takes the new reference, reads `CAPTURE_REFERENCE`, and forces a second sync on one beat cycle. Both syncs get the checks of the main sequence, and the second must keep the latency of the first within 1 ns.

| Lock `k` sets | Value | Reaches |
|---|---|---|
| left link PLL phase | `k` mod 5, by the reference cycle of the release or the cycles held low | all five phases |
| left lock delay (`lock_wait` of the model) | `k / 5` mod 5 reference cycles | both left divider halves, both halves of each word clock |
| control PLL phase | `k / 2` mod 2 | both phases |
| right link PLL clock tree delay (`output_delay` of the model) | 600 ps plus 0 to 3 steps of 1.04 ns | both right divider halves, right link lead of 0.44 to 3.57 ns |
| forced sync | beat cycle `k` mod 6 | all six beat cycles |

Each lock prints a `LOCK` line with the phases that it reached and its latencies. `lock_summary.py` then reads the `LOCK` lines of every run and checks that each phase above was reached, that both inputs carried the same sample at every lock, and that the latency of input 0 lies within one composite sample (5 ns) over all locks, both as measured and less the reported reference fraction. Input 1 is judged by the same-sample check, because the run moves the right link lead on purpose. It also takes the `MARGIN` lines of every run and checks the least and largest margin of each input over all locks against the bounds that the runs applied. Its misses are judged against `known_misses.txt` with the testbench's own.

## Internal signals

A few internal signals are read where the pins cannot show what is needed. The reset of each domain is read to start an SPI frame in the first control cycle after it ends, and the pair unit's block start is read to time a control reset across a block boundary. The word clock of each capture is read to tell which 200 MHz edge it restarted on after a converter reset, and the beat counter is read to record which beat cycle each sync request met. The first chain input word after each sync is read and reported with the stage latencies, which you can compare with the latency chapter when the data check cannot find sample zero. After every power-up or relock the testbench reads the lock record of each PLL model (`lock_time`, the detector edge on which the model started its outputs), the right divider's slip count in the clock bring-up and the left beat choice, and before a lock of the lock run it sets the left link PLL's `lock_wait` and the right link PLL's `output_delay`, which are settings of the model, not of the design. The elastic buffer margin reads the word clock and write count of each capture and the read address and word use that its release registers (`address_last`, `second_good`), and decides only that check. None of these signals decides a data or latency result. The paths are defined once at the top of `tb_top.sv`. The netlist run leaves the margin check out, because `gate_paths.svh` does not give those registers.

One signal is driven. The control clock meets only five of the six beat cycles in one lock and cannot aim a sync at one cycle of the schedule, so for the syncs on each beat cycle and the sync on the block boundary the testbench forces the synchronized sync request (`sync_request` in `mmc_top`, the output of the control-to-left synchronizer) high for one left processing cycle on the wanted beat cycle or schedule count, instead of writing `SYNC`. Everything after that synchronizer is the RTL's own.

The coefficient memory is written directly for the words that are not sent over SPI.

## Control bench

`tb_control.sv` tests the control plane of `mmc_top` from the pins: the host port and the register file, the sequencer, the converter setup master, the snapshots and the flash port, with the calibration units running behind them. It reuses the converter models and link receivers of `tb_top.sv` and adds one converter setup model per converter select and the flash model from `sim/models/`. A converter sends the test ramp while its setup model holds 0x0F in the test pattern register (0x000D), and a pseudo-random stimulus otherwise, so the sequencer's setup frames switch the lanes as a real converter would. Each setup model sees its converter's `adc_rst_n`. The models of converters 0 and 1 keep the test pattern register through a converter reset, as the image assumes, and those of converters 2 and 3 return it to normal data (`KEEP_TEST_PATTERN` 0). The flash model takes its clock from the USRMCLK net in the flash port, because the configuration clock has no port. MISO has a weak pull-up in the bench, so a pin left floating reads one, and `adc_spi_miso` has the board's pull-up, so a converter that does not drive it reads one as well.

You run it from the repository root.

```
sim/top/run_control.sh          # CI size, Verilator, about 13 minutes and 3 minutes to build
sim/top/run_control.sh full     # long cases added, about 50 minutes
TOP_PLUSARGS=+plant=all sim/top/run_control.sh
```

The script builds in `control` under `$TOP_BUILD`, prints every check as it is made and ends with `N passed, N failed`, counting the build as a check. It compiles the model's fast path with `-O2` instead of Verilator's `-Os`. The CI size then took 662 s of simulation against 996 s, with the same 220 checks and details, though under different loads of a shared machine. Failing checks that are known are listed in `known_misses_control.txt`, in the format of `known_misses.txt`.

| Plusarg | Default | Use |
|---|---|---|
| `+full` | off | long cases, set by `full` |
| `+time_limit_us` | 14000 | watchdog, in simulated time (60000 in `full`) |
| `+snapshot_words` | 24 | words read at each end of every snapshot in CI size |
| `+plant=NAME` | | a fault planted in the bench or its models, see below |
| `+plant_from_us` | 0 | time from which the `miso` fault acts |
| `+part=pattern` | | the power-up and the board reset cases alone (with `+full` the stopped read-back too), for work on those cases. The links do not stream before the board reset, so that check is not made |
| `+part=training` | | the power-up, the bring-up and the training restart cases alone (with `+full` every position), for work on those cases |

### Sequence

| Step | What is checked |
|---|---|
| Board reset in mid-word | after the power-up read-back, with both links sending training frames, `rst_n` held low for 3 us from the middle of a training word: `link_lane`, `link_frame` and `link_clk` low during the reset, and the lanes and frame low after it until the processing reset of each side ends |
| Registers | reset value of every address after the board reset and after a control reset, every field of the read-write registers, writes ignored by read-only registers and unused addresses, write-only registers read zero, the index steps of `SNAPSHOT_DATA` and `FLASH_BUFFER_DATA`, frames of 47 and 56 bits, a cut read, frames with SCK paused mid-word at the minimum select gap, a write dropped during a control reset, MISO floating between frames |
| Bring-up | `SEQUENCE` 1 end to end: setup frames on the wire (ramp on, then off, on every converter, with the timing table of Converter setup), training with the ramp seen on all four converters, sync, both links streaming, a setup write and a second command refused while busy, a snapshot taken during the training, `CAPTURE_REFERENCE` taken on both inputs with the right fraction following the left |
| Converter setup | host write, read-back, identity read, a write refused during a transfer, a converter that does not answer (its MISO stuck high) |
| Banks | coefficient writes refused on the active bank and taken on the idle one, the bank being left refused until `STATUS` shows the swap, both request levels set or clear keep the bank |
| Snapshots | all four converters against the stimulus, the same stimulus word on both converters of a side, a read during a capture, a trigger during a read, a trigger of a running converter |
| Converter reset | `STATUS` bits 7 and 31 set on both inputs, bit 7 clear 3 us after converter 1 stops its data clock and set again 3 us after it sends, bit 7 clear with converter 0 alone in reset while converter 1 runs, and set after the retrain. `CAPTURE_PHASE` bits 11 and 27 (word clock runs) set on both inputs, and bit 11 clear with converter 0 in reset. The register reset checks leave these two bits out, because they follow the word clock. Then reset of both converters of input 0 and a retrain with no setup frame, re-entry at the same sample, input 1 streaming through it, a trigger refused during the reset and taken during the retrain, alignment lost while the converter still sends the ramp that a host write selected and for 48 us after a host write switches it off, `CAPTURE_REFERENCE` unchanged |
| Link training | a plain sync and syncs with `LINK_TRAINING` 2 (and 12 in `full`): 853 + 192 N training frames without a break, the first data frame at index 1920 N and at the same time from the sync frame, every data frame carrying the same samples as after the plain sync, `CAPTURE_REFERENCE` unchanged by the sync |
| Reference clear | `TRAIN` bit 5, then bit 4: the register reads zero for the cleared inputs (both for bit 4) until the next sync, and the new reference lies within a quarter word of the old |
| Training restarts | input 1 on the ramp. A `TRAIN` written while converter 2 is held in reset, the reset released and requested again 4 us later, carried out once the capture runs again, and released 3 us after that. A reset of converter 3 for 2 us, 20 us into a training. `TRAIN_BUSY` of input 1 must stay set until `TRAINED` or `TRAIN_ERROR` shows, and the outcome must come within the time of a restarted training after the last release (below) |
| Lost setting | converters 2 and 3 reset after a host write selected the ramp, which they lose: `TRAIN` fails with alignment lost on input 1 and input 0 streaming, then `SEQUENCE` 4 sets the ramp again and retrains, re-entry at the same sample on input 1, input 0 unchanged, `CAPTURE_REFERENCE` unchanged, alignment lost held 48 us after the sequencer switches the ramp off |
| Flash | identification, status, write enable and disable, read, page program and sector erase with their polls, a queued command, a command refused while one is queued, buffer accesses refused during a command, refused programs and erases over the golden image and the last sector, a page overrun, byte counts of 0 and 257, refused opcodes, the frame timing of Configuration flash |
| Calibrate | `SEQUENCE` 2 with the injection ORed with the host bits, settings, coefficient and request writes refused, a command refused, stop, a pass run to its end, a `SYNC` and then a `TRAIN` of input 1 during the accumulation (both carried out, the pass ends without failure), an accumulator reset during the accumulation and a control reset during it |
| Resets | a control reset with a flash read, a setup frame and two snapshots in flight, then a right and a left processing reset with a snapshot in flight, each with an access in the first control cycle after it |
| Board reset | the power-up read-back (one 0x800D00 frame per converter, converter 0 first, within 17 us of the control reset's release), then the ramp selected on every converter and a board reset of the image alone while input 1 streams: `adc_rst_n` high and the setup bus idle during it, `ADC_PATTERN` 0xF0 at the first access, the setup master owned and busy in state 1, a control reset in the middle of a read-back frame (the cut frame ignored, the read-back again from converter 0, bits 29 and 31 at the first access), a command and a setup write refused during the read-back, `ADC_PATTERN` and converter 3's answer after it, every data frame flagged after `TRAIN` and `SYNC` on the kept ramp, the 48 us hold on input 0 after the host selects normal output while input 1 stays flagged, a control reset with every setting known (no frame, idle at the first access, flags kept), a converter that leaves MISO undriven (0xFF, flag set), a host read of normal output (flag clear, then the hold) |
| Full only, training restarts | the held `TRAIN` with the second reset 2 and 10 us after the release, converter 2 reset for 5 us 120 us into a training and converter 3 for 3 us at 420 us, and a second `TRAIN` 30, 200 and 400 us into a training, whose outcome must come within the time of a training after it |
| Full only | every snapshot read in full (4096 words each), the retrain command with a sequencer frame held behind a host frame, a whole page program, a 64 KB erase, and a second board reset whose read-back a stop ends after the first frame: no restart, three settings unknown, and input 1 flagged while converter 3 alone is unknown, until a host read makes it known |
| Full only, late data clock | both converters of input 0 keep their data clocks off for 80 us after a converter reset: the input gearing starts again while the word clock is missing, input 0 untrained and input 1 streaming, the phase-180 clock seen missing while the word clock runs, in `STATUS` bit 7 too, then a retrain and re-entry at the same sample |
| Full only, stuck lanes | lane 0 and then lane 1 of converter 0 held low through a `TRAIN` of input 0: the training fails with `TRAIN_ERROR`, and once the lane is released it trains again, with re-entry at the same sample after both |

The re-entry after the converter reset is judged from the data. Bank 1 of each chain passes steps 200 to 207 at unit gain (16 words sent over SPI). The bench records two blocks of frames before the reset, restarts the stimulus a whole number of blocks later after the retrain, and requires every frame at the shifted header index to repeat bit for bit. Input 1, which is not reset, must repeat in the same way, which shows that the comparison itself works.

Training needs the ramp, so the bench selects the ramp of converters 0 and 1 through `ADC_SPI` before their reset and turns it off after the retrain, and the check is that no select falls from the reset write to the end of the training. Converters 2 and 3 lose the ramp in their reset, so a `TRAIN` write finds normal data. The image still holds their test pattern flags from the host frames, which keeps alignment lost set on input 1 until the retrain command switches the ramp off.

In the training restart cases the bench selects the ramp again on a converter of input 1 after each of its resets, because the converter loses it there. It reads `STATUS` back to back, about 2.1 us apart, from the `TRAIN` write to the outcome. A read with neither busy nor an outcome is allowed only directly before the outcome, because the bits are synchronized one by one. A training of this build takes at least the 0.43 ms of the delay scans and at most 1.18 ms (the 1.51 ms of Lane training less the compare of 32,768 words, plus the compare of 64), and the capture waits 17.07 us (2048 processing cycles) after a converter reset before it restarts the word clock. The outcome must therefore come 447 to 1201 us after the last release of a converter reset and 430 to 1184 us after a second `TRAIN`, with two reads allowed. An earlier outcome would belong to the training that the request should have restarted. The slip search ends at a carry of the ramp into lane 3, which comes every 4,096 words (41 us), so a training restarted 30 us into another can end at the same carry as the one it replaced. The second `TRAIN` at 30 us therefore checks only that busy holds to an outcome, and those at 200 and 400 us show the restart by the time. After the cases the bench trains input 1 again if it is left untrained, so that the cases after them start as before.

The link training checks do not need the model. After the plain sync the bench records two blocks of frames. After a sync with training blocks it takes the move of the schedule from the link time of header index 0, which is a whole number of beats, restarts the stimulus at that distance plus whole blocks, and requires every frame to repeat the recorded one at the shifted header index.

The right reference fraction must equal the left one less the right link lead, measured from the headers, within 53 steps (two pin-time errors of 0.83 ns and 0.4 ns of converter wander). The left fraction itself is checked only for stability, because the bench cannot find sample zero without the model.

### Internal signals

The reset of each domain and the control clock are read to start a frame in the first control cycle after a reset ends, and the USRMCLK net is read as the flash clock pin. The late data clock case counts the rising edges of the input gearing's `edge_stop` and reads the capture's `clock_active`, which no pin shows. The paths are defined at the top of `tb_control.sv`. Nothing is driven inside the design. The stuck lane case forces a converter lane pin in the bench.

### Not tested

A processing reset lasts 64 reference cycles, shorter than one host frame, so a `SYNC` or `TRAIN` write cannot land inside it from the pins. A host frame and a sequencer frame cannot be made to meet in the same control cycle, and a `RESET` write cannot follow another within 100 ns. A bank request replacing a pending one is not exercised. A sync during calibration is checked here only for being carried out and for the pass ending. The calibration bench checks the blocks that the accumulators take across syncs. An unknown setting alone is shown to flag the headers only in the full run. A `LINK_TRAINING` write between a sync and its first data frame and a control reset in that time are not exercised, and neither is the latency against the reference fraction.

### Planted faults

`+plant=NAME` plants one fault in the bench or its models, and the checks named below must fail. `all` plants every fault of the table except `miso`, `pins` and `link`. `miso` starts at `+plant_from_us` (default 0), so that the later phases can be reached before every read goes wrong.

| Plant | Fault | Checks that fail |
|---|---|---|
| `reset_value` | expected reset value of the `CAL_SETUP` shift changed to 6 | register reset values |
| `ramp_frame` | expected ramp frame changed to 0x000D0E | setup frames of the bring-up and of the retrain of input 1 |
| `setup_timing` | every SCK rise expected one control cycle later | converter setup bus timing |
| `setup_read` | converter 1 silent during the read-back | setup read-back |
| `snapshot` | bit 20 of every second stimulus word of input 0 flipped in the bench's copy | snapshot words, same word on both converters |
| `reentry` | stimulus restarted one word late after the converter reset | re-entry of input 0, input 1 unchanged |
| `setup_traffic` | a host setup frame during the retrain | no setup traffic during the reset and retrain |
| `flash_id` | expected identity changed | flash identification |
| `flash_array` | stray bytes in the flash model after the programs and erases | page programs, sector erases |
| `flash_timing` | the first flash clock edge always judged late | flash bus timing |
| `miso` | every data bit of every read inverted | every check that reads a register |
| `pins` | `cal_inject`, `cal_shape`, `adc_rst_n` and `flash_cs_n` inverted as the checks see them | the pin checks of `CONVERTER`, the calibrate command and the resets |
| `link` | every third received frame loses its data and type, and the next is marked alignment lost | data frames, reference data, streaming through the resets, training frames after a sync |
| `reference_lead` | expected right reference fraction moved by half a word | right reference follows the left |
| `training_data` | stimulus restarted one word late after a sync with training blocks | samples of the data frames unchanged by `LINK_TRAINING` |
| `training_time` | first data frame after a sync with training blocks taken one frame later | first data word at the time of the index |
| `lost_ramp` | ramp selected again by the host after the reset of converters 2 and 3 | converters 2 and 3 lose the test pattern, training without the ramp fails |
| `retrain_silent` | converters 2 and 3 send normal data and ignore the setup frames of the retrain command | retrain command trains input 1 after the lost setting |
| `lost_reentry` | stimulus restarted one word late after the retrain of input 1 | re-entry of input 1, input 0 unchanged |
| `lost_skew` | link time of the recorded frames moved by 1 ns before the retrain of input 1 is judged | header index against link pin time of both inputs after the lost setting |
| `sync_request` | `SYNC` written as 0 during the calibrate command | `SYNC` during a calibrate command carried out |
| `sync_stop` | a stop written with the `SYNC` | the calibrate command ends without failure after a `SYNC` |
| `train_request` | `TRAIN` written as 0 during the calibrate command | `TRAIN` during a calibrate command carried out, input 1 trained after it |
| `train_ramp` | no ramp selected on input 1 before that `TRAIN` | input 1 trained after the `TRAIN` during the calibrate command |
| `train_again` | the second `TRAIN` of each training restart case written as 0 (full only) | the outcome of the second `TRAIN` at 200 and 400 us, which then comes too early. At 30 us the unrestarted training ended at the same read as the restarted one |

The plant runs of the first 145 CI checks left 21 of them without a fault that makes them fail, mostly checks that compare two reads of the same register (which `miso` inverts alike), the bank swap checks, the two checks of the header index against the link pin time, and the MISO checks. The checks of the latency reference, the training blocks, the lost setting and the requests during a calibration each fail under a plant of the table or against an RTL that lacks the rule they test (no `CAPTURE_REFERENCE` source, no training blocks, no test pattern flag).

## Calibration bench

`tb_calibration.sv` runs the calibration loop of `mmc_top` from the pins, and `calibration_vectors.py` checks what it recorded against the model once the simulation has ended. Each input has a front-end model (`front_end_model.sv`) that holds the input's two converter models and switches their stimulus from the plain input to broadband noise at `CAL_LEVEL` while `cal_inject` is high, about 40 ns after the pin changes. The bench can tell a front end to ignore `cal_inject`. With `+shaping` the front end injects the falling spectrum while `cal_shape` is low and the rising one while it is high. Without it the front end injects flat noise whatever `cal_shape` says, because the pin has no code for the flat spectrum of the default mode. Four converter setup port models (`sim/models/adc_spi_model.sv`) follow the sequencer's test-ramp frames, so the design is brought up with the `SEQUENCE` command. `+host_bring_up` brings it up with `TRAIN` and `SYNC` writes instead, as `tb_top.sv` does.

The vector writer takes the streams of every source from `model/`: the requirements' mismatch (with opposite signs on input 1), the model's converter noise, and the injected noise. Two banks are loaded into both chains before the bring-up: the identity kernels in bank 0, which is active, and random kernels in bank 1, so that a word the builder misses shows in the output.

### Running

```
sim/top/run_calibration.sh          # CI size, three runs side by side, about 14 minutes
sim/top/run_calibration.sh full     # two-spectrum loop with images and the tilt pass, and tracking, two runs
```

The script writes the vectors, builds with Verilator, and runs the bench and then the checker in `calibration` under `$TOP_BUILD`. The model's fast path is compiled with `-O2` instead of Verilator's `-Os`, which runs the bench about 1.6 times faster with the same log and records. Every check is printed, and the run ends with `N passed, N failed`. Misses listed in `sim/top/known_misses_calibration.txt` are counted apart, as in `run.sh`. The checker uses three processes (`CHECK_WORKERS`). Most of the CI time is the solver, which takes about 1 ms of simulated time per input and pass, and three passes of the CI run solve in full. Pass 5 and the cases after it run with shift 15 and both front ends ignoring `cal_inject`, so every scaled value rounds to zero and the solver finds no qualified step. Each of those passes ends within a few blocks of its accumulation, with injection missing on both inputs. The two stop cases are the exception, because they need a solve that changes `theta`, and each of them solves both inputs in full. The bench runs on Verilator only, because Icarus Verilog 13 does not take its unpacked array ports and task arguments.

The CI run splits its cases into groups. Each group is one run of the same binary, side by side with the others, and `+cases` names the cases that a run takes, in order. `CAL_GROUPS` sets the groups, one comma-separated case list each, by default `passes request,blocks,train,right_reset,sync,stop_build,stop_swap track` in CI and `all track_full` in the full run. A group whose first case is `passes`, `all`, `track` or `track_full` keeps its records, and the checker runs on each of them.

| Case | Steps of the CI table below |
|---|---|
| `passes` | passes 1 to 5, then the framing and order checks that close the records |
| `request` | two `BANK_REQUEST` writes within one block |
| `sync` | `SYNC` in mid-accumulation |
| `blocks` | four syncs in one accumulation |
| `train` | `TRAIN` while the command settles |
| `right_reset` | right processing reset in mid-accumulation, then the order and refused-write check of the later cases |
| `stop_build` | stop in the build of input 0 |
| `stop_swap` | stop at the bank request of input 0 |
| `track` | the tracking case of Background tracking below, in a run of its own because it needs a design with no calibration since the board reset |

Every run powers up and brings the design up. The first group counts those checks and keeps the records, and it must start with `passes`, because the checker follows the loop from the bring-up. The other runs get `+repeat_shared`. They make the checks of the bring-up, of the closing of the records and the last MISO check again, print them as `PASS (repeat)`, list their misses as `repeat missed:` and leave them out of their count, so the sum over the groups counts each check of the CI run once: 365 with the vectors, the build and the checker, the same names as in one run. A repeated check that fails counts as a failure unless it is listed. The `sync` case checks that its command clears the `SEQUENCE_STATE` bit 20 that pass 5 or the right reset left, so it must follow one of them in its run, or that check fails.

The passes cannot be split over runs, because each pass starts from the `theta`, the banks and the accumulation count that the one before left. Their group therefore sets the time of the CI run. On a machine of 15 cores shared with other jobs it took 567 s of simulation and the other group 231 s, after a build of 216 s. The two stop cases, which solve both inputs in full, were added to the second group for this reason. In one run on the same shared machine they took 319 s of it, from 244 s to 563 s, and the group still ended before the passes (596 s), so they left the CI time unchanged in that run. One run of all cases with the `-Os` build took 1421 s on the same machine under a heavier load. The `track` group took 278 s of simulation (4.8 ms simulated) on the RTL without tracking, where its command is refused, and the build with the tracking cases took 216 to 221 s against 142 s before them.

The script fails a group that exits with an error, that runs past `TOP_TIMEOUT` (7200 s by default), that prints no count line or that lacks the line `case NAME ended` for one of its cases. An unknown case name stops the bench before the power-up. Each group writes `logs/run_ci_NAME.log` and its records in `run_ci/NAME`, where `NAME` is its first case. With `COVERAGE=1` each group writes its own coverage file, and the script merges them into `coverage_ci.dat`. The full run is one group, `all`.

You can run one part of the bench alone after the bring-up with the binary of a CI run. The later cases take about 4 minutes, and the tilt part took about 6 with the `-Os` build. Run the binary directly rather than through the script, because the script counts the listed misses of the CI run, which a part run does not reach.

```
build=/var/cache/mmc-build/top-tb/calibration
mkdir -p $build/run_tilt
$build/verilator_ci/tb_calibration $(python3 sim/top/calibration_vectors.py --case tests/cases/top_cal_ci.json \
    --out $build/vectors/top_cal_ci --plusargs) +part=tilt +out=$build/run_tilt
python3 sim/top/calibration_vectors.py --case tests/cases/top_cal_ci.json --out $build/vectors/top_cal_ci \
    --check $build/run_tilt
```

| Step of the CI run (`tests/cases/top_cal_ci.json`) | What is checked |
|---|---|
| Bring-up by `SEQUENCE` | the command ends without failure, test ramp off, both inputs trained and running, block 0 on both links |
| Pass 1 from the identity kernels, `CAL_BLOCKS` 4 | taps, sums, `theta`, `CAL_STATUS` and `CAL_CLIPPED` bit for bit, both banks as built, one swap on each chain at a block boundary, injection on while accumulating and off at the end |
| Pass 2 with shift 0 and input 0 ignoring `cal_inject` | an accumulator reset in mid-accumulation with an access in the first cycle after it, the accumulation started again and its sums bit for bit, injection missing on input 0 and saturation on input 1 with `theta` kept, no swap |
| Pass 3 | a control reset in mid-solve with an access in the first cycle after it: injection off, sequencer idle, request levels from the active banks, settings and `CAL_STATUS` at their reset values, `theta` kept |
| Pass 4 | a control reset in mid-build (design review R7 and S4): the same checks, `theta` and the references of the banks in use kept although the solve changed them, the idle bank half written and never requested, the output on the old bank |
| Pass 5 with shift 15 and both front ends ignoring `cal_inject` | a reset of both converters of input 0 through `CONVERTER` in mid-accumulation, then its retrain with the ramp selected through `ADC_SPI`: the accumulation of input 0 abandoned with no `done` at once, input 1 running to its end, both accumulators started again once 8 to 9 left blocks after alignment lost falls in the headers of input 0, the pass done, `SEQUENCE_STATE` bit 20 set and kept by a refused command. The checker compares the taps of every block committed, before the abandonment too, with the model and finds none that holds a sample of the unaligned stretch |
| Bring-up to pass 5 | every word of every complete block of both links, except the blocks of input 0 whose input lies in the unaligned stretch, the calibrating header bit against `cal_inject`, alignment lost in no header outside that stretch, link framing, order errors. The records close here, and the checker sees nothing that follows |
| Two `BANK_REQUEST` writes within one block | the second replaces the first before the boundary: chain 0 keeps its bank and chain 1 swaps once, on a block start, in `STATUS`, at both pair units and in the bank bit of every link header |
| `SYNC` in mid-accumulation | bit 20 of pass 5, or of the right reset when the case follows it, cleared by the calibrate command, the sync carried out (training frames, then block 0 on both links), a tap block cut short on both inputs, exactly `CAL_BLOCKS` complete blocks committed and none short, no new start, the pass done without failure, no framing error |
| `TRAIN` of input 0 while the command settles (`settle` 64 blocks) | ramp selected through `ADC_SPI`, the training carried out within the command, ramp off, one accumulation per input, the pass done without failure, input 0 streaming without alignment lost |
| Four syncs in one accumulation (`CAL_BLOCKS` 8) | the first in a skipped block, the second in a taken block, the third after the last tap of a whole taken block and the fourth after a whole skipped block, on both inputs. The whole blocks that each accumulator committed must be those of Calibration, section Blocks taken (a block is taken unless the one before it was taken whole), with one accumulation per input, no cut block committed and the pass done |
| Right processing reset in mid-accumulation | an access in the first cycle after it, the accumulation of input 1 abandoned with no `done`, input 1 stopped with bank 0 active, the command going on, retrain of input 1 and a sync inside the start limit, both accumulators started again once, the pass done, both links at block 0 on the requested banks |
| Stop in the build (`stop_build`) | a calibrate command with `CAL_BLOCKS` 4 at shift 5 and the injection on both inputs, stopped 4 us after `SEQUENCE_STATE` shows state 7, before the request of input 0: the command ended with the injection off, both chains on their banks three blocks later, `THETA0_*`, `THETA1_*` and the references of both inputs as before the command, and `TRACK_STATUS` bits 14 and 30 still set where they were |
| Stop at the swap (`stop_swap`) | the same command stopped at the bank request of input 0, in state 8, by holding the stop frame before its last SCK rise until chain 0 sees the new level: chain 0 swapped three blocks later and chain 1 kept its bank, `THETA0_*` changed and `REFERENCE0_*` equal to it, `THETA1_*` and `REFERENCE1_*` as before |

The full run (`tests/cases/top_cal_full.json`) has three tones of -12 dBFS as the plain input and runs three passes of the two-spectrum loop with `CAL_BLOCKS` 32. It measures the image of each tone at the link output before and after the loop. The uncorrected images must lie within 1.5 dB of `quality.image_level`, the worst image must fall by at least 15 dB, and it must lie within 6 dB of the range that `calibrate` gives over six seeds for the same passes. The default mode is not used here, because one spectrum over the few hundred blocks that a simulation can afford leaves the images worse than the identity kernels, in the model as well. Through the loop `cal_inject` must stay high on both inputs from its rise until the command ends, and every data header in that time must carry the calibrating bit, also after the first pass.

After the loop, the full run makes one more two-spectrum pass with `cal_shape` held low at both front ends, so both halves inject the falling spectrum and the rising half has no tilt (design review C1a and C1b). The solver must report the missing tilt of both inputs in `CAL_STATUS`, `theta` must stay, no bank is built, and the active banks and request levels must not change. The checker follows this pass like the others, so `CAL_STATUS` and `THETA` are compared with the model bit for bit. With `+part=tilt` and the CI case the same pass runs after the bring-up, and both front ends inject the same flat noise in both halves.

After the records close, the full run makes a two-spectrum pass of 96 blocks per half at shift 0, in which both inputs clip. The clipped count of each accumulator and each half of `CAL_CLIPPED` must stop at 65535, both inputs must report saturation and `theta` must stay. With `+part=clipped` the same pass runs after the bring-up of the CI case.

The full run then takes an input out of alignment in mid-accumulation in three cases, with the settings of the later CI cases. With `+part=align` these cases run alone after the bring-up of the CI case, and with `+part=converter` pass 5 of the CI run does, with the records open.

| Case of the full run | What is checked |
|---|---|
| `TRAIN` of input 1 in mid-accumulation | the bench puts converters 2 and 3 on the ramp itself when the write is sent, so no test pattern flag is set and the training alone takes the input out of alignment: the accumulation of input 1 abandoned with no `done`, input 0 running to its end, no setup frame, both accumulators started again once 8 to 9 left blocks after the training ends, the pass done, bit 20 set, kept by a refused command and cleared by the next calibrate command |
| Two abandonments of one accumulation | the ramp selected on converter 0 abandons the accumulation of input 0, and once the input is aligned again and both have started again, the ramp selected a second time fails the command with bit 5, bit 7 clear, bit 20 set and the injection off, with no third start |
| An input that stays unaligned | the ramp selected on converter 2 in mid-accumulation and kept: no accumulator started again, and the command fails with bits 5 and 7 and the injection off at the start limit, counted from the `done` of input 0, seen by polling every 7 us |

The start limit of 2^26 control cycles (1.34 s) is out of reach of a simulation. When `mmc_top` declares a `START_LIMIT` parameter, `run_calibration.sh` builds the bench with it set to 16 (2^16 cycles, 1.31 ms), which every other case of both runs fits. Without that parameter the case fails with `start limit: limit short enough to reach`.

The restart is timed from the first data header without alignment lost to the accumulator's start. It must come 76.8 to 86.4 us later, 8 to 9 blocks of the left schedule, with 0.6 us allowed below for the frame and the link's header path and 1 us above for the crossings into the control domain.

### Records and checks

The bench writes what it sees into the run folder, and the checker rebuilds the loop from it.

| Record | Written | Checked against |
|---|---|---|
| `frontend0.txt`, `frontend1.txt` | at each change of source or of `cal_inject`, by stream entry | rebuilds the stream that reached each converter |
| `frames0.txt`, `frames1.txt` | every link frame after the sync of the bring-up | each word of every complete block against the chain model, with the bank that its headers name |
| `taps.txt` | every block that an accumulator commits | the chain model's taps of the matching block |
| `sums.txt` | at the `done` of every accumulation | `Accumulator` on the model's taps of exactly the blocks committed after the start |
| `banks.txt` | after pass 1 and after the reset in mid-build | `build_bank` of the `theta` that the model solved in that pass |
| `events.txt` | starts, passes, `cal_inject`, the stretches with alignment lost, and the `THETA`, `CAL_STATUS` and `CAL_CLIPPED` reads | the model's loop, pass by pass |

The checker finds sample zero by matching block 0 of each link with the chain model for every stream entry within `search` of the entry that the latency predicts. For each pass it then forms every accumulation from the model's taps of the blocks that the RTL took, applies the pass checks, `solve_normal` and `update`, and builds the new banks. A pass that a control reset cuts before its bank request keeps the model's `theta`, because `THETA` must describe the banks in use, and its half-written bank is compared with the bank built from the solve. Only the last accumulation of each input and spectrum goes into the solve, because the sequencer starts both accumulators again after an abandonment. Each change of the header bank bit must take the next built bank, and every block must match its bank on every word, so a swap shows at a block boundary.

An `unaligned` event gives the stream entries at the pins and the link times at which alignment lost rose and fell in the headers of one input. The checker widens the stretch by 32 entries and 1 us on each side. It leaves the link blocks whose input lies in the stretch out of the data check and accepts alignment lost in the headers sent within it. Every block that an accumulation of that pass committed, also one abandoned later, must match a model block and hold no entry of the stretch. Pass 5 has the kind `quiet`: it is checked like a complete pass, except that the fit is not required to be valid under its flags, because its sums are zero.

After pass 5 the checker can compare the taps of the blocks taken after the restart bit for bit, and the zero sums, `CAL_STATUS` and `THETA` that follow from them. The injection and a full solve are left out of that pass, because a solve of both inputs takes about 2 ms of simulated time, about three minutes of the CI run.

| Plusarg | Default | Use |
|---|---|---|
| `+sequence` | from the case | `ci` or `loop` |
| `+cases` | all CI cases | the CI cases to run after the bring-up, comma-separated, `passes`, `track` or `track_full` first if given. It overrides `+sequence=loop` |
| `+repeat_shared` | off | checks outside the cases are repeats, printed but not counted |
| `+part` | | `later` (the cases after pass 5, as `+cases=request,blocks,train,right_reset,sync`), `tilt` (the tilt pass), `clipped` (the clipped pass), `align` (the full run's alignment cases) or `converter` (pass 5), run alone after the bring-up. It overrides `+sequence` |
| `+cal_blocks`, `+cal_passes`, `+cal_setup` | from the case | settings of each pass |
| `+shaping` | from the case | the front end shapes the injection by `cal_shape` |
| `+host_bring_up` | off | bring-up by `TRAIN` and `SYNC` |
| `+build_words_at_reset` | 400 | words written by the builder when the reset write of pass 4 starts |
| `+time_limit_us` | 16000 (40000 in the full run) | watchdog |

### Background tracking

The tracking cases run the tracking command (`SEQUENCE` 5) at the pins with `TRACK_BLOCKS` 1024, the least that the command takes, and the checker follows every update through `model.tracking`. Each input then sends the live source of the case (`tracking.live` in the case file), which holds tones through the model's converters and never reaches a full-scale code by itself. The bench selects the live source from the power-up, so that it can find word 0 of every schedule in the stimulus (below), and the calibration before tracking still injects as usual. An update of 1024 taken blocks lasts at least 2048 blocks (19.7 ms of simulated time, about 18 minutes of a run), so the CI run does not complete one.

| Case | Run | What is checked |
|---|---|---|
| `track` | CI, a third group | register reset values and the command refused and counted without a reference, a calibration of `tracking.cal_blocks` blocks, references equal to `THETA`, the command refused with `TRACK_BLOCKS` 1023, the command taken in state 10 with both inputs accumulating clean blocks and no injection, settings, coefficient, `BANK_REQUEST` and calibrate writes refused, twelve bursts on each input, `TRACK_SKIPPED` against the accumulator's count, a `SYNC` (one tap block cut, the same accumulations go on), a converter reset of input 1 (input 1 waiting with bit 19), then a stop with input 0 accumulating and input 1 waiting |
| `track_full` | full, a second group | the same start from a two-spectrum calibration of 32 blocks per half, then command A with bursts in every update, two complete updates of each input, a sync in the second and third update of input 0 and the converters of input 1 held in reset for three start limits while input 0 goes on, then released, retrained and started again 8 to 9 blocks after alignment returns, and a stop while input 0 is solved. Command B stops while input 0's bank is built, and command C while it swaps |

Every burst is a full-scale code on one or more words of converter `a` or `b`, placed on a word of block `m` relative to its hop (`960 m`). The plan covers a body word, words 927 and 928 and 991 and 992 of a hop (the ends of the words that two blocks hold), the 64 words 928 to 991 at once, words -33 and -32 and 0 and -1 (both sides of a block's first word) and bodies of two adjacent blocks. A burst is written into the bench's copy of the live stream at least six blocks ahead of the framing and logged, and the checker writes the same words into its copy.

#### Word 0 of each schedule

The bench reads the first eight chain input words after every schedule start and finds them in the stimulus that the converters sent, which gives the stream entry of word 0 of that schedule. The search succeeds only where the stimulus does not repeat, so with converter noise alone it logs -1. The checker requires the entry of the first schedule to equal the sample zero it finds in the link data, and it takes the later ones from the bench. Tap blocks are numbered from 0 in every schedule. A block whose first tap comes more than 2 us after a sync request is block 0 of the new schedule, because the new block 0 reaches the taps about 15 us after the request.

#### Tracking records and checks

| Record | Written | Checked against |
|---|---|---|
| `start` line of a tracking accumulation | at the start, with the accumulator's `clean_only` and the schedule and block that come next | the first block that `taken_blocks` takes from there, or the block after it when the first tap came within 200 ns of the start |
| `tracked.txt` | one line per committed block: schedule, block, taps, the accumulator's `skipped` and the first two taps | the blocks of `taken_blocks` over every schedule, with each clipped block and each cut block skipped, the clipped blocks passed over at each commit, the first two taps of the model block |
| `sums.txt`, `done` line | at `done` | `Accumulator` with the tracking shift on the model taps of the taken blocks, each with the bank that its headers name |
| `skipped_read` line | `TRACK_SKIPPED` read at once after `done` | the clipped blocks from the first to the last taken block, as `accumulate_stream` counts them |
| `update` line, `banks.txt` | after `TRACK_UPDATES` counts one more and the input waits or accumulates again | theta, `TRACK_STATUS` bits 14:3, `TRACK_PAIRS` and `TRACK_UPDATES` from `equations`, `solve` and `step` of the model, the bank in use against `build_bank` of the new theta |
| `stop` line, `theta` line, `banks.txt` | after each stop | theta unchanged by a stop while waiting, accumulating, solving or building and moved by a stop while swapping, and the bank in use of both chains against `build_bank` of `THETA` |

`TRACK_STATUS` bit 12 is expected when a term of the new theta lies exactly at its reference plus or minus `2^window`, and bit 11 when the step limit stopped a term, as `step` reports it for an update that moved theta. Every complete link block of every schedule is compared with the model on the bank that its headers name, and each change of bank must take the next bank built, whether a calibration or an update built it.

The stop while the bank swaps is timed by holding the stop frame before its last SCK rise until the chain sees the new request level, so it lands within a few control cycles of the request. The state of input 1 at that stop is not read, and the checker accepts either a finished swap or a dropped solve there, as long as the bank in use matches `THETA`.

The tracking probes need the accumulator's `clean_only` input and `skipped` output. `run_calibration.sh` builds them only when `rtl/calibration/cal_accumulator.sv` declares `clean_only`, and it expects the ID 0x4D4D4303 only when the control RTL holds it. Without the tracking RTL the tracking cases fail on their first register checks. `tests/bench/test_track_checker.py` runs the checker's block rule and sums on model streams, compares them with `accumulate_stream`, and sees a taken clipped block, a clipped count one short, a late count at one commit and one wrong sum fail.

| Plusarg | Default | Use |
|---|---|---|
| `+track_blocks`, `+track_setup`, `+track_limit` | from the case | tracking settings |
| `+track_cal_blocks`, `+track_two_spectra` | from the case | the calibration before tracking |

### Internal signals

The pins cannot show the sums or which blocks were taken, so the bench reads the accumulator's tap port, its commit pointer and its sum memory. It reads the builder's busy and write strobe and the solver's busy to time the control resets and to show that they hit the build and the solve, and the sequencer's pass count to split a command into passes. It also reads the request levels at each chain, and it writes and dumps the coefficient memories for the preload and the bank records. For the two bank requests it reads the pair unit's block start, to place both writes within one block, and the active bank of each pair unit, which must change only on a block start. The accumulator's first tap is read to aim the sync into a block of taps, and its busy, start and `done` are read to show an abandonment at once and to time a restart. The sequencer's busy bounds the window in which the injection and the calibrating bit must stay set. One signal is driven: for the four syncs in one accumulation the bench forces the synchronized sync request (`sync_request` in `mmc_top`) high for one left processing cycle, as the main-path bench does, so that a sync can be placed in the 126 cycles between two tap blocks. The paths are defined once at the top of `tb_calibration.sv`.

### Planted faults

Each fault below was planted in a copy of the tree, and the CI run of that copy failed.

| Fault | Checks that failed |
|---|---|
| `mmc_regs` reloads chain 0's request for the other bank | bank request after reset, the swaps of pass 1, request levels after both control resets, half-written bank requested, active banks after the reset, sample zero in the checker |
| `sequencer` never starts an abandoned accumulation again | pass 2 ends with a failure, no restart, no flags, no clipped count |
| `sequencer` injects on input 0 only | injection while accumulating, `theta` of both inputs, the swaps, the flags of pass 2, and in the checker the settle time and the calibrating bit of input 1 |
| `cal_builder` with `Ga` one LSB low | none of the bench's own checks, and in the checker the banks as built, every block after the swap, the taps of later passes and `THETA` |
| `cal_solver` clearing `theta` on the control reset, `CAL_BLOCKS` reset to 4 | settings at their reset values, `theta` kept, `THETA` in the checker |
| `cal_solver` keeping `changed` through the control reset, `ready` ignoring the far sides, `sequencer` keeping the injection after a pass | `CAL_STATUS` after both control resets, no accumulator ready during the reset, injection off at the end, the restart of pass 2 |
| `coef_bank` switching on a request at any cycle (`+part=later`) | the pair units swap only chain 1, on a block start |
| `mmc_regs` dropping a host `SYNC` while the sequencer is busy (`+part=later`) | the sync carried out, a tap block cut short |
| `mmc_regs` ORing a `BANK_REQUEST` write into the levels, dropping a host `TRAIN` while the sequencer is busy, `cal_acc_input` committing a block cut short (`+part=later`) | the later write held, both requests at chain 0 before one boundary, chain 1 swapped, input 1 swapping once, no short block committed, training of input 0 starts |
| `cal_solver` never setting the tilt flag (`+part=tilt`) | tilt missing, `theta` kept, no bank built, no swap, request levels unchanged, and in the checker `THETA`, `CAL_STATUS`, the link data and the swaps |

Every kind of checker result was also seen to fail on a copy of the records of a passing run with one fault planted (a sum, a tap, a block order, `THETA`, `CAL_STATUS`, `CAL_CLIPPED`, the predicted sample zero, a bank word, a data word, a header bank bit, a block's bank, a clip flag, a calibrating bit, a late `cal_inject`, a missing record), and the image checks failed with their tolerances tightened. Checks of the bring-up and of the step timing (commands taken, states reached, the first access after each reset, framing, MISO and order errors) were not seen to fail in this bench, and neither were `same sample zero on both inputs` and `one bank content`.

With the `coef_bank` fault the header checks of the two bank requests still passed, because the header takes the bank once per block and both switches fell within one block. The check on the bank of each pair unit was added for this reason. Of the later cases, these checks were not seen to fail: chain 1 back on its bank, the sync case's single start, both accumulations done, framing and schedules, the training case's checks after the training starts, and the right reset checks that follow the failure of the command.

## Rates bench

`tb_rates.sv` runs the main path at full rate for 2000 blocks per input and counts what crosses each interface. It reuses the converter models and link receivers of `tb_top.sv`, with the same wander of the converter clocks (200 ps, periods of 30 to 51 us), brings the design up with `TRAIN` and `SYNC` writes, and starts one calibration over the host port early in the run. Both banks of each chain are written straight into the coefficient memories, and bank 0 stays active. `top_vectors.py --rates` writes the stimulus (tones and noise through the model's converters, with their mismatch) and the banks, and checks the recorded link frames against the model once the simulation has ended.

```
sim/top/run_rates.sh          # 2000 blocks, about 27 minutes, the step of make rates
sim/top/run_rates.sh short    # 90 blocks, about 4 minutes, for work on the bench itself
TOP_PLUSARGS=+plant=drop_sample sim/top/run_rates.sh short
```

The script builds in `rates` under `$TOP_BUILD`, prints every check as it is made and ends with `N passed, N failed`, counting the vectors, the build and the checker. The cases are `tests/cases/top_rates_full.json` and `top_rates_short.json`. Only the full case is a rates run, because the short one allows a window of 80 blocks.

### Counts

Each side has its own window of whole blocks on its own link, from the header of block `window_first` to the header of block `window_last`. Both edges lie 500 ps ahead of the header edge, where no edge of the link or processing clocks falls. Every count in the window must equal the rate of the specification times the window's length. The converter pins may differ by one, because their clocks wander against the window.

| Count | Where | Rate |
|---|---|---|
| words and data clock rising edges | each converter's pins | 100 MS/s, 200 MHz |
| words of the capture output, twice for samples | `chain_valid` of each side | 200 MS/s |
| processing clock cycles, first taps of each block | each side's clock and tap port | 120 MHz, 104.17 k blocks/s |
| clock edges, bits of every lane, frame pulses | link pins | 240 MHz, 480 Mb/s, 20 M frames/s |
| data frames, samples and blocks by header index | link receivers | 20 M frames/s, 200 MS/s, 104.17 k blocks/s |
| accumulator clock cycles | `acc_clk` | 80 MHz |

Over the whole run, every word of the capture output must be the next word of the stimulus, from the word that starts the first block, and every data frame's header index must follow the one before by ten. The checker then finds sample zero from block 0 of each link alone, among the first 2048 stimulus words, requires it to be the capture output's first word, and compares every link word of the 2000 blocks and every clip flag with the model. A lost or repeated sample anywhere from the pins to the link breaks one of these.

Over the whole run every used read of each elastic buffer must come 4.3 to 10.3 words after its write, as in the main-path bench (`+margin_low_words`, `+margin_high_words`).

During the calibration the bench counts, per accumulator, the blocks offered and taken at its input, the taps of each taken block, the blocks and steps summed at 80 MHz and the cycles between the first and the last summed block. It then stops the command once the solve starts, so that no bank is built and every block stays on bank 0 for the data check.

| Plusarg | Default | Use |
|---|---|---|
| `+blocks`, `+window_first`, `+window_last`, `+min_window_blocks` | from the case | run length and window |
| `+cal_blocks`, `+cal_start` | from the case | accumulated blocks, link block at which the command is written |
| `+time_limit_us` | from the case | watchdog, which still prints every count |
| `+plant=NAME`, `+plant_block` | none, 20 | a fault planted in the bench, see below |

### Internal signals

The capture output (`chain_valid`, `chain_word`, `chain_run`, `chain_count`) and the tap port (`tap_valid`, `tap_first`) of each side are read, and so are the input side (`in_valid`, `in_first`, `active`, `tap_taken`) and the sum side (`issue`, `step`) of each accumulator. None of them decides a pin count. The elastic buffer margin reads the same registers as in the main-path bench. The coefficient memories are written directly.

### Planted faults

| Plant | Fault | Checks that fail |
|---|---|---|
| `drop_sample` | every converter skips one stimulus word once the left link reaches block 20 | capture output in stimulus order, and in the checker data bit for bit |
| `count` | one capture output word counted twice | samples at the capture output, samples conserved in the window |
| `drop_frame` | one data frame of input 0 lost between the receiver and the record | data frames, samples and samples per block at the link, samples conserved, header index in sequence, and in the checker every sample index once and data bit for bit |
