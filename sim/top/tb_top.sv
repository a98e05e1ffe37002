// Top-level testbench
`timescale 1ps/1ps

// Internal paths, read only to time resets and to show coverage
// The netlist run defines them in its own include file.
`ifndef GATE_LEVEL
`define SIDE(side) dut.sides[side]
`define CAPTURE(side) dut.sides[side].receiver
`define CHAIN(side) dut.sides[side].chain
`define LEFT_BEAT dut.beat_count[0]
`define LEFT_COUNT dut.sched_count[0]
`define SYNC_REQUEST dut.sync_request
`define LEFT_PLL dut.clocks.left_pll
`define RIGHT_PLL dut.clocks.right_pll
`define CONTROL_PLL dut.clocks.control_pll
`define RIGHT_SLIPS dut.clocks.bringup.slips
`define BEAT_CHOICE dut.beat_choice
`define RELEASE(side) dut.sides[side].receiver.release_side
`endif

module tb_top #(
    // Compare 64 ramp words after the slip search, not the 32768 of the image
    parameter int TRAIN_CHECK_WORDS = 64
);

    localparam logic [6:0] ID = 7'h00, STATUS = 7'h01, SYNC = 7'h02, BANK_REQUEST = 7'h03,
                           COEF_ADDRESS = 7'h04, COEF_DATA_LOW = 7'h05, COEF_DATA_MID = 7'h06,
                           COEF_DATA_HIGH = 7'h07, CONVERTER = 7'h08, RESET = 7'h09, TRAIN = 7'h0a,
                           CAPTURE_REFERENCE = 7'h40;
    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;

    localparam int S_LEFT_LOCK = 0, S_RIGHT_LOCK = 1, S_CONTROL_LOCK = 2, S_PHASE_FAULT = 3,
                   S_CLOCKS_READY = 4, S_RUN = 5, S_ACTIVE_BANK = 8, S_BEAT_CHOSEN = 10,
                   S_ALIGNMENT_LOST = 12, S_TRAINED = 14, S_CHAIN_ORDER = 16, S_LINK_ORDER = 18,
                   S_WRITE_REFUSED = 20, S_TRAIN_BUSY = 21, S_TRAIN_ERROR = 23, S_PHASE_ERROR = 25,
                   S_RAMP_OK = 27;

    localparam real REF_PS = 10000.0;
    localparam real SPI_HALF_PS = 20000.0;
    localparam real US = 1.0e6;
    localparam int  HOP = 960;
    localparam int  BLOCK_TAIL = 991;
    localparam int  TRAINING_FRAMES = 853;
    localparam int  LOG = 65536;
    localparam int  EXPECT_DEPTH = 1 << 21;
    localparam int  MODE_RAMP = 0;
    localparam int  MODE_DATA = 1;
    localparam int  NEAR_LSB = 16;

    // Wander of the pin times within one lock, well under the 1.67 ns step
    // that a schedule start on another beat cycle would add
    localparam real BEAT_SPREAD_PS = 1000.0;

    // Run settings
    string  vectors = "";
    bit     full = 1'b0;
    int     blocks = 0;
    int     candidate_first = 0;
    int     candidate_count = 0;
    int     spi_words = 8;
    int     pll_phase = 0;
    int     lock_first = 0;
    int     lock_count = 0;
    real    latency_min_us = 42.828;
    real    latency_max_us = 42.845;
    real    latency_centre_us = 42.8381;
    real    time_limit_us = 6000.0;
    int     training_frames = TRAINING_FRAMES;
    int     lead_limit_ps = 4170;
    int     words_per_run;
    string  dump_name;
    string  part = "";
    int     dump_file = 0;

    // Pins
    logic        ref_clk = 1'b0;
    logic        rst_n = 1'b0;
    wire  [3:0]  adc_dco;
    wire  [15:0] adc_lane;
    wire  [15:0] link_lane;
    wire  [1:0]  link_clk;
    wire  [1:0]  link_frame;
    logic        host_sck = 1'b0;
    logic        host_cs_n = 1'b1;
    logic        host_mosi = 1'b0;
    wire         host_miso;
    wire         adc_spi_sck;
    wire  [3:0]  adc_spi_cs_n;
    wire         adc_spi_mosi;
    wire  [3:0]  adc_rst_n;
    wire  [1:0]  cal_inject;
    wire         flash_cs_n;
    wire         flash_mosi;
    wire  [1:0]  status_led;

    // The netlist keeps the check length of the image
`ifdef GATE_LEVEL
    mmc_top dut (
`else
    mmc_top #(.TRAIN_CHECK_WORDS(TRAIN_CHECK_WORDS)) dut (
`endif
        .ref_clk      (ref_clk),
        .rst_n        (rst_n),
        .adc_dco      (adc_dco),
        .adc_lane     (adc_lane),
        .link_lane    (link_lane),
        .link_clk     (link_clk),
        .link_frame   (link_frame),
        .host_sck     (host_sck),
        .host_cs_n    (host_cs_n),
        .host_mosi    (host_mosi),
        .host_miso    (host_miso),
        .adc_spi_sck  (adc_spi_sck),
        .adc_spi_cs_n (adc_spi_cs_n),
        .adc_spi_mosi (adc_spi_mosi),
        .adc_spi_miso (1'b0),
        .adc_rst_n    (adc_rst_n),
        .cal_inject   (cal_inject),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (1'b0),
        .status_led   (status_led)
    );

`ifdef GATE_LEVEL
`include "gate_paths.svh"
`endif

    // Reference clock, the time base of every converter
    localparam real REF_OFFSET_PS = 1300.0;

    // A relock holds the reference low for whole periods, keeping its grid
    bit ref_hold = 1'b0;

    initial begin
        #(REF_OFFSET_PS);
        forever begin
            ref_clk = !ref_hold;
            #(REF_PS / 2);
            ref_clk = 1'b0;
            #(REF_PS / 2);
        end
    end

    longint ref_edges = 0;

    always @(posedge ref_clk)
        ref_edges++;

    // Converters
    int     converter_mode [4];
    longint converter_start [4];
    real    converter_offset [4];
    longint converter_sample [4];
    real    converter_time [4];
    real    side_phase_ps [2];
    real    phase180_skew_ps = 0.0;

    initial begin
        side_phase_ps[0] = 3100.0;
        side_phase_ps[1] = 3100.0;
        for (int c = 0; c < 4; c++) begin
            converter_mode[c] = MODE_RAMP;
            converter_start[c] = 0;
        end
    end

    always @* begin
        for (int c = 0; c < 4; c++)
            converter_offset[c] = side_phase_ps[c / 2] + ((c % 2) != 0 ? 5000.0 + phase180_skew_ps : 0.0);
    end

    for (genvar c = 0; c < 4; c++) begin : converters
        adc_model #(
            .SIDE        (c / 2),
            .HALF        (c % 2),
            .WANDER_US   (30.0 + 7.0 * c),
            .WANDER_TURN (0.23 * c)
        ) converter (
            .rst_n       (adc_rst_n[c]),
            .mode        (converter_mode[c]),
            .data_start  (converter_start[c]),
            .offset_ps   (converter_offset[c]),
            .dco         (adc_dco[c]),
            .lane        (adc_lane[4 * c +: 4]),
            .sample      (converter_sample[c]),
            .sample_time (converter_time[c])
        );
    end

    // Pin time of every phase-0 sample
    real pin_time [2][LOG];

    always @(converter_sample[0])
        pin_time[0][converter_sample[0] % LOG] = converter_time[0];

    always @(converter_sample[2])
        pin_time[1][converter_sample[2] % LOG] = converter_time[2];

    // Link receivers and their frame logs
    logic         frame_toggle [2];
    logic [191:0] frame_words [2];
    longint       frame_time [2];
    longint       data_time [2];
    int           framing_errors [2];
    longint       frames_seen [2];
    longint       lane_ones [2];
    logic [191:0] log_words [2][LOG];
    int           align_lost_frames [2] = '{0, 0};
    longint       log_data_time [2][LOG];

    for (genvar side = 0; side < 2; side++) begin : receivers
        link_rx receiver (
            .link_clk       (link_clk[side]),
            .frame          (link_frame[side]),
            .lane           (link_lane[8 * side +: 8]),
            .frame_toggle   (frame_toggle[side]),
            .frame_words    (frame_words[side]),
            .frame_time     (frame_time[side]),
            .data_time      (data_time[side]),
            .framing_errors (framing_errors[side]),
            .frames_seen    (frames_seen[side]),
            .lane_ones      (lane_ones[side])
        );

        always @(frame_toggle[side]) begin
            log_words[side][(frames_seen[side] - 1) % LOG] = frame_words[side];
            log_data_time[side][(frames_seen[side] - 1) % LOG] = data_time[side];
            if (frame_words[side][26])
                align_lost_frames[side]++;
        end
    end

    // Expected output of every candidate sample zero and bank
    logic [32:0] expected0 [EXPECT_DEPTH];
    logic [32:0] expected1 [EXPECT_DEPTH];

    function automatic logic [32:0] expect_word(input int side, input longint index);
        return side == 0 ? expected0[index] : expected1[index];
    endfunction

    // Results
    int passed = 0;
    int failed = 0;
    string misses [$];

    task automatic check(bit condition, string name, string detail = "");
        if (condition) begin
            passed++;
            $display("[%9.3f us] PASS %s %s", $realtime / US, name, detail);
        end else begin
            failed++;
            misses.push_back(name);
            $display("[%9.3f us] FAIL %s %s", $realtime / US, name, detail);
        end
        $fflush();
    endtask

    task automatic note(string text);
        $display("[%9.3f us] %s", $realtime / US, text);
        $fflush();
    endtask

    task automatic finish();
        foreach (misses[i])
            $display("missed: %s", misses[i]);
        $display("%0d passed, %0d failed", passed, failed);
        // Leave through $finish under coverage, because Verilator writes the
        // coverage file only then. The run script judges the summary line.
        if (failed != 0 && !$test$plusargs("coverage"))
            $fatal(1, "top-level testbench failed");
        $finish;
    endtask

    // Host SPI frame, mode 0
    logic [31:0] miso_outside;

    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] result);
        logic [47:0] bits;
        bits = {read, address, 8'h00, data};
        result = '0;
        host_cs_n = 1'b0;
        for (int e = 1; e <= 48; e++) begin
            host_mosi = bits[48 - e];
            #(SPI_HALF_PS);
            if (e >= 17)
                result[48 - e] = host_miso;
            else if (host_miso !== 1'b0)
                miso_outside++;
            host_sck = 1'b1;
            #(SPI_HALF_PS);
            host_sck = 1'b0;
        end
        #(SPI_HALF_PS);
        host_cs_n = 1'b1;
        host_mosi = 1'b0;
        #(120000 + $urandom_range(0, 19000));
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        spi_frame(1'b0, address, data, ignored);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        spi_frame(1'b1, address, 32'h0, data);
    endtask

    // Poll STATUS until the masked bits match
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                               input string name, output logic [31:0] status);
        real limit;
        real last_print;
        last_print = $realtime;
        limit = $realtime + timeout_us * US;
        do begin
            reg_read(STATUS, status);
            if ((status & mask) == value)
                break;
            if ($realtime > last_print + 100.0 * US) begin
                note($sformatf("waiting for %s, status %08x", name, status));
                last_print = $realtime;
            end
            #(500000);
        end while ($realtime < limit);
        check((status & mask) == value, name, $sformatf("status %08x", status));
    endtask

    // Coefficient banks, hierarchical preload for the words not sent over SPI
    logic [71:0] bank_file [1024];

    task automatic preload_bank(input int side, input int bank, input bit whole = 1'b0);
        $readmemh($sformatf("%s/bank%0d%0d.hex", vectors, side, bank), bank_file);
        for (int a = 0; a < 1024; a++) begin
            if (a < spi_words && !whole)
                poke_bank(side, bank, a, 72'h0);
            else
                poke_bank(side, bank, a, bank_file[a]);
        end
    endtask

    task automatic poke_bank(input int side, input int bank, input int address, input logic [71:0] word);
`ifdef GATE_LEVEL
        gate_poke_bank(side, bank, address, word);
`else
        if (side == 0)
            `CHAIN(0).coefficients.memory[{bank[0], address[9:0]}] = word;
        else
            `CHAIN(1).coefficients.memory[{bank[0], address[9:0]}] = word;
`endif
    endtask

    // Send words of one bank over SPI, the rest stay as preloaded
    task automatic spi_bank(input int side, input int bank, input int first, input int count,
                            input bit garbage, input bit refused = 1'b0);
        logic [31:0] status;
        $readmemh($sformatf("%s/bank%0d%0d.hex", vectors, side, bank), bank_file);
        reg_write(COEF_ADDRESS, (side << 16) | (bank << 12) | first);
        for (int a = first; a < first + count; a++) begin
            logic [71:0] word;
            word = garbage ? {8'h5a, 32'(a) * 32'h9e3779b9, 32'hdeadbeef ^ 32'(a)} : bank_file[a];
            reg_write(COEF_DATA_LOW, word[31:0]);
            reg_write(COEF_DATA_MID, word[63:32]);
            reg_write(COEF_DATA_HIGH, {24'h0, word[71:64]});
        end
        reg_read(STATUS, status);
        check(status[S_WRITE_REFUSED] == refused,
              $sformatf("coefficient write chain %0d bank %0d %s", side, bank, refused ? "refused" : "taken"),
              $sformatf("%0d words from %0d%s", count, first, garbage ? ", garbage" : ""));
    endtask

    // Segment state shared with the per-side checkers
    logic [31:0] stimulus0 [LOG];
    logic [31:0] stimulus1 [LOG];
    logic [31:0] chain_first_word [2];
    longint      chain_zero [2];
    bit          found_in_data [2];
    real         chain_first_time [2];
    event   segment_go;
    event   rebase_go;
    longint segment_from [2];
    longint segment_start;
    int     segment_blocks;
    bit     segment_done [2];
    longint sample_zero [2];
    int     chosen [2];
    real    latency_ps [2];
    int     segment_swaps [2];
    int     segment_last_bank [2];
    longint rebase_shift;
    longint block0_time [2];
    int     framing_before [2];
    int     framing_allowed [2] = '{0, 0};
    bit     powered = 1'b0;
    bit     new_reference [2] = '{1'b1, 1'b1};
    real    lock_latency_ps [2];
    bit     data_ok [2];
    longint rebase_from [2];
    longint block0_position [2];

    // Find block 0 after a sync and check it with the blocks that follow
    task automatic check_segment(input int side);
        longint position;
        longint limit_ps;
        logic [31:0] header;
        int training;
        bit streaming;
        bit training_bad;
        longint zero;
        int hits;
        string detail;
        bit near;
        int best;
        int runner_up;
        int distance;
        int predicted;
        int found;
        string label;
        label = $sformatf("input %0d", side);
        position = segment_from[side];
        training = 0;
        streaming = 1'b0;
        training_bad = 1'b0;
        found = -1;
        sample_zero[side] = -1;
        chosen[side] = -1;
        limit_ps = longint'($realtime) + 80 * 1000000;

        // Skip the old stream, count the training frames, stop at index 0
        forever begin
            while (frames_seen[side] <= position && longint'($realtime) < limit_ps)
                #(10000);
            if (frames_seen[side] <= position)
                break;
            header = log_words[side][position % LOG][31:0];
            if (header[31:28] == 4'b0101) begin
                if (header[27] || header[23:0] != 0 ||
                    log_words[side][position % LOG][191:32] != {5{32'h3c3c3c3c}}) begin
                    if (!training_bad)
                        note($sformatf("input %0d: training frame %0d is %048x", side, training,
                                       log_words[side][position % LOG]));
                    training_bad = 1'b1;
                end
                training++;
            end else if (header[31:28] == 4'b1010 && training == 0) begin
                streaming = 1'b1;
            end else if (header[31:28] == 4'b1010 && header[23:0] == 0) begin
                found = 1;
                break;
            end else begin
                training_bad = 1'b1;
            end
            position++;
        end
        block0_position[side] = position;
        check(found == 1, {label, " block 0 arrives"}, $sformatf("%0d training frames", training));
        if (found != 1) begin
            segment_done[side] = 1'b1;
            return;
        end
        check(!training_bad, {label, " training frames"}, "header and 3c3c3c3c data words");
        if (streaming)
            check(training == training_frames, {label, " training frame count"},
                  $sformatf("%0d after a sync while streaming", training));
        else
            check(training >= training_frames, {label, " training frame count"},
                  $sformatf("%0d after a start", training));

        // Predict sample zero from the latency window
        zero = nearest_sample(side, log_data_time[side][position % LOG]);
        predicted = int'(zero - segment_start);

        // Match the first frame against every candidate
        hits = 0;
        for (int d = candidate_first; d < candidate_first + candidate_count; d++)
            if (frame_matches_bank(side, position, d, 0, 0) || frame_matches_bank(side, position, d, 0, 1)) begin
                hits++;
                chosen[side] = d;
            end

        // Without an exact match take a unique candidate within a few LSB
        near = 0;
        if (hits == 0) begin
            best = 1 << 30;
            runner_up = 1 << 30;
            for (int d = candidate_first; d < candidate_first + candidate_count; d++) begin
                distance = frame_distance(side, position, d, 0, 0);
                if (frame_distance(side, position, d, 0, 1) < distance)
                    distance = frame_distance(side, position, d, 0, 1);
                if (distance < best) begin
                    runner_up = best;
                    best = distance;
                    chosen[side] = d;
                end else if (distance < runner_up) begin
                    runner_up = distance;
                end
            end
            near = best <= NEAR_LSB && runner_up > 64 * NEAR_LSB;
            note($sformatf("input %0d: no exact match, closest candidate %0d within %0d LSB, next %0d LSB",
                           side, chosen[side], best, runner_up));
        end
        check((hits == 1 || near) && (new_reference[side] || chosen[side] == predicted), {label, " alignment"},
              $sformatf("%0d exact, %s, chosen %0d, %s predicts %0d", hits, near ? "one near" : "no near",
                        chosen[side], new_reference[side] ? "new reference, window centre" : "latency of the lock",
                        predicted));
        if (hits != 1 && !near)
            chosen[side] = predicted;

        // Latency of sample zero as found in the data
        found_in_data[side] = hits == 1 || near;
        block0_time[side] = log_data_time[side][position % LOG];
        sample_zero[side] = segment_start + chosen[side];
        latency_ps[side] = block0_time[side] - pin_time[side][sample_zero[side] % LOG];
        diagnose_capture(side, position);
        if (found_in_data[side])
            detail = $sformatf("%0.3f ns (%0.3f composite samples) from pin sample %0d",
                               latency_ps[side] / 1000.0, latency_ps[side] / 5000.0, sample_zero[side]);
        else
            detail = "sample zero not found in the data";
        check(found_in_data[side] && latency_ps[side] >= latency_min_us * US && latency_ps[side] < latency_max_us * US,
              {label, " latency window"}, detail);
        if (found_in_data[side]) begin
            lock_latency_ps[side] = latency_ps[side];
            new_reference[side] = 1'b0;
        end

        check_frames(side, position, segment_blocks * HOP - 5, 0, 0, segment_blocks > 1);
        segment_done[side] = 1'b1;
    endtask

    // Stage latencies from the chain input, for the record only

    task automatic diagnose_capture(input int side, input longint position);
        int index;
        index = -1;
        chain_zero[side] = -1;
        for (int i = 0; i < 4096 && index < 0; i++)
            if ((side == 0 ? stimulus0[i] : stimulus1[i]) == chain_first_word[side])
                index = i;
        if (index < 0) begin
            note($sformatf("input %0d: chain word 0 %08x is not in the stimulus", side, chain_first_word[side]));
            return;
        end
        chain_zero[side] = segment_start + index;
        note($sformatf("input %0d: chain word 0 is stimulus word %0d, pins to chain %0.3f ns, chain to link pins %0.3f ns, total %0.3f ns",
                       side, index, (chain_first_time[side] - pin_time[side][(segment_start + index) % LOG]) / 1000.0,
                       (log_data_time[side][position % LOG] - chain_first_time[side]) / 1000.0,
                       (log_data_time[side][position % LOG] - pin_time[side][(segment_start + index) % LOG]) / 1000.0));
    endtask

    // Pin sample whose latency lies nearest the latency of the lock
    // A new reference may take any latency in the window, so until the
    // first sync with it the centre of the window stands in. The right link
    // leads the left by up to the lead limit, so input 1 is centred half
    // that limit earlier, as the right capture does.
    function automatic longint nearest_sample(input int side, input longint arrival);
        longint best;
        real centre;
        real distance;
        real best_distance;
        if (new_reference[side])
            centre = latency_centre_us * US - (side == 1 ? lead_limit_ps / 2.0 : 0.0);
        else
            centre = lock_latency_ps[side];
        best = 0;
        best_distance = 1.0e30;
        for (longint p = converter_sample[2 * side]; p > converter_sample[2 * side] - 20000 && p >= 0; p--) begin
            distance = arrival - pin_time[side][p % LOG] - centre;
            if (distance < 0.0)
                distance = -distance;
            if (distance < best_distance) begin
                best_distance = distance;
                best = p;
            end
        end
        return best;
    endfunction

    // Largest difference of the ten samples of a frame from a candidate, in LSB
    function automatic int frame_distance(input int side, input longint position, input int d,
                                          input longint shift, input int bank);
        logic [191:0] words;
        logic [32:0] want;
        longint n;
        longint base;
        int worst;
        int difference;
        words = log_words[side][position % LOG];
        n = words[23:0] / 2;
        if (d < candidate_first || d >= candidate_first + candidate_count || n - shift < 0 ||
            n - shift + 5 > words_per_run)
            return 1 << 30;
        base = longint'((d - candidate_first) * 2 + bank) * words_per_run + n - shift;
        worst = 0;
        for (int i = 0; i < 5; i++) begin
            want = expect_word(side, base + i);
            for (int h = 0; h < 2; h++) begin
                difference = int'($signed(words[32 * (i + 1) + 16 * h +: 16])) - int'($signed(want[16 * h +: 16]));
                if (difference < 0)
                    difference = -difference;
                if (difference > worst)
                    worst = difference;
            end
        end
        return worst;
    endfunction

    function automatic bit frame_matches(input int side, input longint position, input int d, input longint shift);
        logic [191:0] words;
        words = log_words[side][position % LOG];
        return frame_matches_bank(side, position, d, shift, words[24]);
    endfunction

    function automatic bit frame_matches_bank(input int side, input longint position, input int d,
                                              input longint shift, input int bank);
        logic [191:0] words;
        logic [32:0] want;
        longint n;
        longint base;
        words = log_words[side][position % LOG];
        n = words[23:0] / 2;
        if (d < candidate_first || d >= candidate_first + candidate_count || n - shift < 0 ||
            n - shift + 5 > words_per_run)
            return 1'b0;
        base = longint'((d - candidate_first) * 2 + bank) * words_per_run + n - shift;
        for (int i = 0; i < 5; i++) begin
            want = expect_word(side, base + i);
            if (words[32 * (i + 1) +: 32] !== want[31:0])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Check data frames word for word against the chosen candidate
    task automatic check_frames(input int side, input longint position, input longint last_word,
                                input longint shift, input longint first_word, input bit expect_swap);
        logic [191:0] words;
        logic [31:0] header;
        logic [32:0] want;
        longint n;
        longint base;
        longint limit_ps;
        longint checked;
        string how;
        int bad_words;
        int largest;
        int difference;
        int bad_headers;
        int late;
        int bank;
        int block_bank;
        int swaps;
        int misplaced;
        bit sat;
        real latency;
        real latency_low;
        real latency_high;
        string label;
        label = $sformatf("input %0d", side);
        checked = 0;
        largest = 0;
        bad_words = 0;
        bad_headers = 0;
        late = 0;
        swaps = 0;
        misplaced = 0;
        block_bank = -1;
        latency_low = 1.0e30;
        latency_high = -1.0e30;
        limit_ps = longint'($realtime) + longint'((last_word - first_word) / 5 + 2000) * 50000;

        forever begin
            while (frames_seen[side] <= position && longint'($realtime) < limit_ps)
                #(10000);
            if (frames_seen[side] <= position)
                break;
            words = log_words[side][position % LOG];
            header = words[31:0];
            position++;
            n = header[23:0] / 2;
            if (header[31:28] != 4'b1010) begin
                bad_headers++;
                if (bad_headers < 4)
                    note($sformatf("input %0d: frame %08x where a data frame is due", side, header));
                continue;
            end
            if (n < first_word)
                continue;
            if (n > last_word)
                break;

            // Bank of the block from its data, then the header's bank against it
            if (n % HOP == 0 || block_bank < 0) begin
                bank = header[24];
                if (frame_distance(side, position - 1, chosen[side], shift, 1 - bank) <
                    frame_distance(side, position - 1, chosen[side], shift, bank))
                    bank = 1 - bank;
                if (block_bank >= 0 && bank != block_bank) begin
                    swaps++;
                    note($sformatf("input %0d: data of bank %0d from block %0d", side, bank, n / HOP));
                end
                block_bank = bank;
            end
            bank = block_bank;
            if (header[24] != bank) begin
                misplaced++;
                if (misplaced == 1)
                    note($sformatf("input %0d: header %08x says bank %0d in a block computed with bank %0d",
                                   side, header, header[24], bank));
            end

            // Data words and clip flag
            base = longint'((chosen[side] - candidate_first) * 2 + bank) * words_per_run + n - shift;
            sat = 1'b0;
            for (int i = 0; i < 5; i++) begin
                want = expect_word(side, base + i);
                if (words[32 * (i + 1) +: 32] !== want[31:0]) begin
                    for (int h = 0; h < 2; h++) begin
                        difference = int'($signed(words[32 * (i + 1) + 16 * h +: 16])) - int'($signed(want[16 * h +: 16]));
                        if (difference < 0)
                            difference = -difference;
                        if (difference > largest)
                            largest = difference;
                    end
                    bad_words++;
                    if (bad_words <= 5)
                        note($sformatf("input %0d word %0d: %08x, expected %08x", side, n + i,
                                       words[32 * (i + 1) +: 32], want[31:0]));
                end
                sat |= want[32];
            end
            if (header[27] != sat || header[26] || header[25] || header[23:0] != 24'(2 * n)) begin
                bad_headers++;
                if (bad_headers < 4)
                    note($sformatf("input %0d: header %08x at word %0d, clip expected %0d", side, header, n, sat));
            end

            if (dump_file != 0)
                for (int i = 0; i < 5; i++)
                    $fdisplay(dump_file, "%0d %0d %0d %08x", side, chosen[side], n + i, words[32 * (i + 1) +: 32]);

            // Pin-to-pin latency of the first word of the frame
            latency = log_data_time[side][(position - 1) % LOG] - pin_time[side][(sample_zero[side] + n) % LOG];
            if (latency < latency_low)
                latency_low = latency;
            if (latency > latency_high)
                latency_high = latency;
            if (latency < latency_min_us * US || latency >= latency_max_us * US)
                late++;
            checked += 5;
        end

        data_ok[side] = checked > 0 && checked == last_word - first_word + 5 && bad_words == 0 && late == 0;
        check(checked > 0 && checked == last_word - first_word + 5 && bad_words == 0, {label, " data bit for bit"},
              $sformatf("%0d of %0d words checked, %0d differ, by up to %0d LSB", checked,
                        last_word - first_word + 5, bad_words, largest));
        check(bad_headers == 0, {label, " frame headers"}, $sformatf("%0d bad", bad_headers));
        check(expect_swap ? swaps > 0 : 1'b1, {label, " bank changes at block boundaries"},
              $sformatf("%0d changes, last bank %0d", swaps, block_bank));
        check(misplaced == 0, {label, " header bank"}, $sformatf("%0d frames name the other bank", misplaced));
        how = found_in_data[side] ? "found" : "predicted";
        check(late == 0 && checked > 0, {label, " latency constant"},
              $sformatf("%0.3f to %0.3f ns over %0d frames, from the %s sample zero", latency_low / 1000.0,
                        latency_high / 1000.0, checked / 5, how));
        segment_swaps[side] = swaps;
        segment_last_bank[side] = block_bank;
    endtask

    // Check frames after a converter reset against blocks moved by whole blocks
    task automatic check_rebased(input int side);
        longint position;
        position = rebase_from[side];
        check_frames(side, position, rebase_shift + segment_blocks * HOP - 5, rebase_shift,
                     rebase_shift + HOP, 1'b0);
        segment_done[side] = 1'b1;
    endtask

    for (genvar side = 0; side < 2; side++) begin : checkers
        always @(segment_go)
            check_segment(side);

        always @(rebase_go)
            check_rebased(side);
    end

    // Start both checkers on a sync
    task automatic sync_segment(input string name, input int check_blocks, input real delay_ps,
                                input int forced_beat = -1, input int forced_count = -1);
        segment_blocks = check_blocks;
        for (int side = 0; side < 2; side++) begin
            segment_from[side] = frames_seen[side];
            segment_done[side] = 1'b0;
        end

        // Start the write on a 100 ns grid of the reference, so the delay sets the beat cycle
        // A request forced at a schedule count waits for that count instead,
        // starting the stimulus as long before it as a SYNC write takes.
        if (forced_count >= 0)
            wait_left_count((forced_count + 1152 - 240) % 1152);
        else
            do
                @(posedge ref_clk);
            while (ref_edges % 10 != 0);

        // Start the stimulus a little ahead of the sync write
        segment_start = converter_sample[0] + 16;
        for (int c = 0; c < 4; c++) begin
            converter_start[c] = segment_start;
            converter_mode[c] = MODE_DATA;
        end
        #(delay_ps);
        note($sformatf("%s: sync, stimulus from pin sample %0d", name, segment_start));
        if (forced_count >= 0) begin
            wait_left_count(forced_count);
            pulse_sync_request();
        end else if (forced_beat >= 0) begin
            force_sync(forced_beat);
        end else begin
            reg_write(SYNC, 32'h1);
        end
        -> segment_go;
    endtask

    // Sync request forced on one left beat cycle
    // The control clock meets only five of the six beat cycles in one lock,
    // so this hook drives the synchronized request straight into the left
    // schedule. It waits as long as a SYNC write takes, to keep sample zero
    // inside the candidate window. The request is a flop, which keeps a
    // released value until its next clock edge, so it is forced low for one
    // cycle before the release.
    task automatic force_sync(input int beat);
        #(48.0 * 2.0 * SPI_HALF_PS + 60000.0);
        do
            @(negedge dut.left_proc_clk);
        while (`LEFT_BEAT != 3'(beat));
        pulse_sync_request();
    endtask

    task automatic pulse_sync_request();
        force `SYNC_REQUEST = 1'b1;
        @(negedge dut.left_proc_clk);
        force `SYNC_REQUEST = 1'b0;
        @(negedge dut.left_proc_clk);
        release `SYNC_REQUEST;
    endtask

    // Wait for a count of the running left schedule, just before the edge that samples it
    task automatic wait_left_count(input int count);
        do
            @(negedge dut.left_proc_clk);
        while (`LEFT_COUNT != 11'(count));
    endtask

    task automatic wait_segment(input string name);
        string detail;
        wait (segment_done[0] && segment_done[1]);
        if (found_in_data[0] && found_in_data[1])
            detail = $sformatf("sample zero at pin samples %0d and %0d", sample_zero[0], sample_zero[1]);
        else
            detail = $sformatf("sample zero not found in the data, chain inputs start at pin samples %0d and %0d",
                               chain_zero[0], chain_zero[1]);
        check(found_in_data[0] && found_in_data[1] && sample_zero[0] == sample_zero[1], {name, " equal latency"},
              detail);
        check(block0_time[0] - block0_time[1] >= 0 && block0_time[0] - block0_time[1] <= lead_limit_ps,
              {name, " right link leads the left"}, $sformatf("%0d ps", block0_time[0] - block0_time[1]));
    endtask

    // Diagnostics from inside the design, used only to time resets and to
    // show coverage that the pins cannot show
    int  beat_seen [6];
    real word_edge [2];

    initial
        for (int i = 0; i < 6; i++)
            beat_seen[i] = 0;

    always @(posedge dut.left_proc_clk)
        if (`SYNC_REQUEST)
            beat_seen[`LEFT_BEAT]++;

    always @(posedge `CAPTURE(0).word_clk)
        word_edge[0] = $realtime;

    always @(posedge `CAPTURE(1).word_clk)
        word_edge[1] = $realtime;

`ifndef GATE_LEVEL
    // Elastic buffer margin of every used read
    for (genvar side = 0; side < 2; side++) begin : margins
        buffer_margin #(.SIDE(side)) monitor (
            .word_clk     (`CAPTURE(side).word_clk),
            .write_count  (`CAPTURE(side).write_count),
            .clk          (`CAPTURE(side).clk),
            .read_address (`RELEASE(side).address_last),
            .used         (`RELEASE(side).second_good)
        );
    end
`endif

    // Divider half of a side's word clock against its phase-0 samples
    function automatic int word_half(input int side);
        real since;
        since = word_edge[side] - pin_time[side][converter_sample[2 * side] % LOG];
        while (since < 0.0)
            since += 10000.0;
        while (since >= 10000.0)
            since -= 10000.0;
        return since < 5000.0 ? 0 : 1;
    endfunction

    // First chain input word after each schedule start
    bit chain_armed [2] = '{1'b0, 1'b0};
    bit chain_was_running [2] = '{1'b0, 1'b0};
    int chain_last_count [2];

    always @(posedge dut.left_proc_clk) begin
        if (`SIDE(0).chain_run && `SIDE(0).chain_count == 0 &&
            (!chain_was_running[0] || chain_last_count[0] != 1151))
            chain_armed[0] = 1'b1;
        chain_was_running[0] = `SIDE(0).chain_run;
        chain_last_count[0] = `SIDE(0).chain_count;
        if (chain_armed[0] && `SIDE(0).chain_valid) begin
            chain_first_word[0] = `SIDE(0).chain_word;
            chain_first_time[0] = $realtime;
            chain_armed[0] = 1'b0;
        end
    end

    always @(posedge dut.right_proc_clk) begin
        if (`SIDE(1).chain_run && `SIDE(1).chain_count == 0 &&
            (!chain_was_running[1] || chain_last_count[1] != 1151))
            chain_armed[1] = 1'b1;
        chain_was_running[1] = `SIDE(1).chain_run;
        chain_last_count[1] = `SIDE(1).chain_count;
        if (chain_armed[1] && `SIDE(1).chain_valid) begin
            chain_first_word[1] = `SIDE(1).chain_word;
            chain_first_time[1] = $realtime;
            chain_armed[1] = 1'b0;
        end
    end

    // Watchdog
    initial begin
        #1;
        #(time_limit_us * US);
        check(1'b0, "watchdog", $sformatf("no result after %0.0f us", time_limit_us));
        finish();
    end

    // Record of the last lock, from the PLL models' own lock edges
    int  left_phase = 0;
    int  control_phase = 0;
    int  divider_half = 0;
    real clock_ps = 0.0;
    int  right_slips = 0;
    real right_edge_ps = 0.0;
    int  pll_phases [$];
    real left_clock_edge = 0.0;

    always @(posedge dut.left_proc_clk)
        left_clock_edge = $realtime;

    // Reference cycle of a time, counted from the first reference edge
    function automatic longint reference_cycle(input real at);
        return (longint'(at) - longint'(REF_OFFSET_PS) + 5000) / 10000;
    endfunction

    // Position of a time within a period that divides 50 ns, on the reference grid
    function automatic real grid_phase(input real at, input real period);
        real offset;
        offset = real'((longint'(at) - longint'(REF_OFFSET_PS)) % 50000);
        return offset - period * $floor(offset / period);
    endfunction

    // Read where each PLL model locked. The left link PLL starts its outputs
    // on a detector edge every fifth reference cycle and the control PLL on
    // every second, so the reference cycle of that edge is the lock phase.
    task automatic record_lock();
        real since;
        left_phase = int'(reference_cycle(`LEFT_PLL.lock_time) % 5);
        control_phase = int'(reference_cycle(`CONTROL_PLL.lock_time) % 2);
        pll_phases.push_back(left_phase);
        @(posedge dut.right_proc_clk);
        right_edge_ps = $realtime - left_clock_edge;
        clock_ps = grid_phase(left_clock_edge, 25000.0 / 3.0);
        since = left_clock_edge - `LEFT_PLL.lock_time - `LEFT_PLL.delay_now;
        divider_half = int'($floor(since / (25000.0 / 6.0) + 0.5)) % 2;
        right_slips = int'(`RIGHT_SLIPS);
        note($sformatf("left link PLL phase %0d, divider half %0d, processing clock at %0.0f ps of the reference cycle",
                       left_phase, divider_half, clock_ps));
        note($sformatf("control PLL phase %0d, right divider %0d slips, right edge %0.0f ps after the left",
                       control_phase, right_slips, right_edge_ps));
    endtask

    // Release the board reset on the reference cycle that gives the left
    // link PLL the wanted phase, and the control PLL its own if given
    task automatic board_reset(input int phase, input int control);
        rst_n = 1'b0;
        for (int c = 0; c < 4; c++)
            converter_mode[c] = MODE_RAMP;
        #(2.0 * US);
        do
            @(posedge ref_clk);
        while (reference_cycle($realtime) % 5 != phase || (control >= 0 && reference_cycle($realtime) % 2 != control));
        #(370.0);
        rst_n = 1'b1;
        note($sformatf("board reset released, reference phase %0d", phase));
    endtask

    // Hold the reference low for whole cycles. Every PLL loses lock and
    // locks again with its detector moved by that many cycles, at least 300
    // ns so that the left link PLL sees the gap.
    task automatic reference_relock(input int phase, input int control);
        int held;
        held = 30;
        while ((left_phase + held) % 5 != phase || (control_phase + held) % 2 != control)
            held++;
        for (int c = 0; c < 4; c++)
            converter_mode[c] = MODE_RAMP;
        @(negedge ref_clk);
        ref_hold = 1'b1;
        #(held * REF_PS);
        ref_hold = 1'b0;
        note($sformatf("reference held low for %0d cycles", held));
    endtask

    // Power up or relock, train, and wait for the clocks
    task automatic power_up(input int phase, input int control = -1, input bit relock = 1'b0);
        logic [31:0] value;
        real limit;
        int torn;
        int errors_before [2];
        errors_before = framing_errors;
        if (relock)
            reference_relock(phase, control);
        else
            board_reset(phase, control);
        torn = 0;
        limit = $realtime + 200.0 * US;
        do begin
            reg_read(ID, value);
            if (value != IDENTITY && value != 0)
                torn++;
        end while (value != IDENTITY && $realtime < limit);
        check(value == IDENTITY && torn == 0, relock ? "identity after the relock" : "identity after board reset",
              $sformatf("%08x, %0d reads neither zero nor the identity", value, torn));
        wait_status(32'h1f, 32'h17, 100.0, "clocks ready without phase fault", value);

        // Allow the frame that a later board reset or relock cut, since it stops every clock
        if (powered)
            for (int side = 0; side < 2; side++)
                framing_allowed[side] += framing_errors[side] - errors_before[side];
        powered = 1'b1;

        record_lock();
        reg_write(TRAIN, 32'h33);
        new_reference = '{1'b1, 1'b1};
        wait_status(32'h3 << S_TRAINED, 32'h3 << S_TRAINED, 1500.0, "both inputs trained", value);
        check(value[S_TRAIN_ERROR +: 2] == 0 && value[S_RAMP_OK +: 4] == 4'hf && value[S_BEAT_CHOSEN],
              "training results", $sformatf("status %08x", value));
    endtask

    // Power-ups and relocks over every lock phase and beat cycle
    // The left lock delay changes every five locks, which starts the left
    // divider and the word clocks on other edges, and the right clock tree
    // delay every three, which moves the right divider half and the lead.
    // Each lock prints a LOCK line for sim/top/lock_summary.py.
    task automatic run_locks();
        logic [31:0] value;
        for (int k = lock_first; k < lock_first + lock_count; k++) begin
            bit relock;
            string kind;
            int lock_wait;
            int right_step;
            int beat;
            int seen_before [6];
            int landed [2];
            real first_latency [2];
            longint first_zero [2];
            bit first_found [2];
            bit same_sample;
            bit taken [2];
            int fraction [2];
            longint lead;
            string name;
            relock = k != lock_first && k % 2 == 1;
            kind = "power-up";
            if (relock)
                kind = "relock";
            lock_wait = (k / 5) % 5;
            right_step = (k / 3) % 4;
            beat = k % 6;
            name = $sformatf("lock %0d", k);

            // Set the models, then lock
            `LEFT_PLL.lock_wait = lock_wait;
            `RIGHT_PLL.output_delay = 600.0 + right_step * 25000.0 / 24.0;
            note($sformatf("%s: %s to left link PLL phase %0d, control PLL phase %0d, left lock delay %0d, right clock tree %0.0f ps",
                           name, kind, k % 5, (k / 2) % 2, lock_wait,
                           `RIGHT_PLL.output_delay));
            power_up(k % 5, (k / 2) % 2, relock);
            if (k == lock_first)
                for (int side = 0; side < 2; side++)
                    for (int bank = 0; bank < 2; bank++)
                        preload_bank(side, bank);

            // SYNC write, which takes the new reference
            seen_before = beat_seen;
            sync_segment(name, 1, (k % 5) * 20000.0 + ((k / 5) % 4) * 7000.0);
            wait_segment(name);
            for (int side = 0; side < 2; side++) begin
                first_latency[side] = latency_ps[side];
                first_zero[side] = sample_zero[side];
                first_found[side] = found_in_data[side];
            end
            same_sample = first_found[0] && first_found[1] && first_zero[0] == first_zero[1];
            lead = block0_time[0] - block0_time[1];
            landed[0] = -1;
            for (int i = 0; i < 6; i++)
                if (beat_seen[i] != seen_before[i])
                    landed[0] = i;
            reg_read(CAPTURE_REFERENCE, value);
            taken[0] = value[15];
            taken[1] = value[31];
            fraction[0] = value[7:0];
            fraction[1] = value[23:16];
            check(taken[0] && taken[1], {name, " reference taken on both inputs"},
                  $sformatf("CAPTURE_REFERENCE %08x", value));

            // Sync forced on one beat cycle, which must keep the latency
            seen_before = beat_seen;
            sync_segment({name, $sformatf(" beat cycle %0d", beat)}, 1, 0.0, beat);
            wait_segment({name, $sformatf(" beat cycle %0d", beat)});
            landed[1] = -1;
            for (int i = 0; i < 6; i++)
                if (beat_seen[i] != seen_before[i])
                    landed[1] = i;
            for (int side = 0; side < 2; side++)
                check(found_in_data[side] && first_found[side] &&
                      latency_ps[side] - first_latency[side] < BEAT_SPREAD_PS &&
                      first_latency[side] - latency_ps[side] < BEAT_SPREAD_PS,
                      $sformatf("%s input %0d latency kept at the next sync", name, side),
                      $sformatf("%0.3f then %0.3f ns", first_latency[side] / 1000.0, latency_ps[side] / 1000.0));

            $display("LOCK index=%0d kind=%s left_phase=%0d lock_wait=%0d divider_half=%0d clock_ps=%0.0f control_phase=%0d right_delay_ps=%0.0f right_slips=%0d right_edge_ps=%0.0f word_half=%0d,%0d beat_choice=%0d landed=%0d,%0d found=%0d,%0d same_sample=%0d latency0_ps=%0.0f latency1_ps=%0.0f again0_ps=%0.0f again1_ps=%0.0f fraction0=%0d fraction1=%0d taken=%0d,%0d lead_ps=%0d",
                     k, kind, left_phase, lock_wait, divider_half, clock_ps, control_phase,
                     `RIGHT_PLL.output_delay, right_slips, right_edge_ps, word_half(0), word_half(1), `BEAT_CHOICE,
                     landed[0], landed[1], first_found[0], first_found[1], same_sample, first_latency[0], first_latency[1],
                     latency_ps[0], latency_ps[1], fraction[0], fraction[1], taken[0], taken[1], lead);
            $fflush();
        end
    endtask

    // Control reset across a block boundary of the pair unit
    task automatic control_reset_at_boundary(input string name);
        logic [31:0] value;
        real boundary;
        bit spanned;
        @(posedge `CHAIN(0).coefficients.block_start);
        boundary = $realtime + 9.6 * US;
        #(boundary - $realtime - 2.45 * US);
        reg_write(RESET, 32'h8);
        spanned = 1'b0;
        fork
            begin
                @(posedge `CHAIN(0).coefficients.block_start);
                spanned = dut.ctrl_rst;
            end
            access_after_reset(name, 1);
        join
        check(spanned, {name, " reset spans a block boundary"});
    endtask

    // Register access in the first control cycle after a reset ends
    task automatic access_after_reset(input string name, input bit control);
        logic [31:0] value;
        if (control) begin
            @(negedge dut.ctrl_rst);
            @(posedge dut.ctrl_clk);
        end
        reg_read(ID, value);
        check(value == IDENTITY, {name, " first access after the reset"}, $sformatf("ID %08x", value));
    endtask

    function automatic bit domain_in_reset(input int domain);
        case (domain)
            0: return dut.left_rst;
            1: return dut.right_rst;
            2: return dut.acc_rst;
            default: return dut.ctrl_rst;
        endcase
    endfunction

    // Soft reset of one domain in mid-traffic
    task automatic domain_reset(input string name, input int domain);
        logic [31:0] value;
        reg_write(RESET, 1 << domain);
        while (!domain_in_reset(domain))
            #(1000);
        note($sformatf("%s reset asserted", name));
        while (domain_in_reset(domain))
            #(1000);
        @(posedge dut.ctrl_clk);
        reg_read(ID, value);
        check(value == IDENTITY, {name, " reset: first access after it"}, $sformatf("ID %08x", value));
    endtask

    // A frame whose chip select falls during a control reset is dropped
    task automatic control_reset_drops_frame();
        logic [31:0] value;
        reg_write(COEF_ADDRESS, 32'h0);
        reg_write(RESET, 32'h8);
        while (!dut.ctrl_rst)
            #(1000);
        reg_write(COEF_ADDRESS, 32'h155);
        reg_read(COEF_ADDRESS, value);
        check(value == 0, "write during a control reset dropped", $sformatf("COEF_ADDRESS %08x", value));
    endtask

    // Converter reset of one side, repeated until the word clock restarts on
    // the wanted half. The data phase drifts while the converter is held.
    // The restart follows the control clock edge that ends the reset, and
    // most of the five phases of that edge give the same half, so up to 16
    // attempts are made.
    task automatic converter_reset(input int side, input logic [1:0] converters, input bit move, input real drift_ps,
                                   output bit reached);
        int half_before;
        int after;
        half_before = word_half(side);
        reached = 1'b0;
        for (int attempt = 0; attempt < 16 && !reached; attempt++) begin
            converter_mode[2 * side] = MODE_RAMP;
            converter_mode[2 * side + 1] = MODE_RAMP;
            reg_write(CONVERTER, 32'(converters) << (2 * side));
            side_phase_ps[side] += drift_ps;
            drift_ps = 0.0;
            #(1.0 * US + attempt * 20000.0);
            reg_write(CONVERTER, 32'h0);
            #(25.0 * US);
            after = word_half(side);
            note($sformatf("input %0d converter reset %0d: word clock half %0d, before %0d", side, attempt,
                           after, half_before));
            reached = (after != half_before) == move;
        end
    endtask

    // Retrain after a converter reset and check the re-entry without a sync
    task automatic reentry(input int side, input logic [1:0] converters, input bit move, input real drift_ps);
        logic [31:0] value;
        bit reached;
        longint shift;
        string name;
        string verdict;
        name = converters == 2'b11 ? $sformatf("input %0d converter reset", side)
                                   : $sformatf("converter %0d reset", 2 * side + (converters == 2'b10));
        align_lost_frames[0] = 0;
        align_lost_frames[1] = 0;
        converter_reset(side, converters, move, drift_ps, reached);
        check(reached, $sformatf("%s %s the word clock half", name, move ? "moved" : "kept"));
        reg_write(TRAIN, 32'h1 << side);
        wait_status(32'h1 << (S_TRAINED + side), 32'h1 << (S_TRAINED + side), 1500.0,
                    $sformatf("input %0d retrained", side), value);
        check(align_lost_frames[side] > 0 && align_lost_frames[1 - side] == 0, "alignment lost during the retrain",
              $sformatf("%0d left and %0d right frames", align_lost_frames[0], align_lost_frames[1]));

        // Restart the stimulus whole blocks later, so that the blocks after
        // the re-entry repeat those of the last sync, as far as the vectors go
        segment_blocks = blocks;
        for (int s = 0; s < 2; s++) begin
            rebase_from[s] = frames_seen[s];
            segment_done[s] = 1'b0;
        end
        shift = ((converter_sample[0] + 300 - segment_start) / HOP + 1) * HOP;
        rebase_shift = shift;
        for (int c = 0; c < 4; c++) begin
            converter_start[c] = segment_start + shift;
            converter_mode[c] = MODE_DATA;
        end
        note($sformatf("stimulus restarted %0d words later for the re-entry check", shift));
        -> rebase_go;
        wait (segment_done[0] && segment_done[1]);
        verdict = data_ok[0] && data_ok[1] ? "matches it" : "does not match it";
        check(data_ok[0] && data_ok[1] && sample_zero[0] == sample_zero[1], {name, ": same sample on both inputs"},
              $sformatf("sample zero at pin samples %0d and %0d before the reset, re-entry data %s", sample_zero[0],
                        sample_zero[1], verdict));
    endtask

    // Processing reset of one side alone, then retrain and sync
    task automatic processing_reset(input int side);
        logic [31:0] value;
        longint frames_before [2];
        longint frames_during [2];
        longint ones_before;
        longint ones_during;
        string name;
        name = side == 0 ? "left processing" : "right processing";
        framing_before[side] = framing_errors[side];
        reg_write(RESET, 1 << side);
        while (!domain_in_reset(side))
            #(1000);
        #(100000);
        frames_before[0] = frames_seen[0];
        frames_before[1] = frames_seen[1];
        ones_before = lane_ones[side];
        while (domain_in_reset(side))
            #(1000);
        frames_during[0] = frames_seen[0] - frames_before[0];
        frames_during[1] = frames_seen[1] - frames_before[1];
        ones_during = lane_ones[side] - ones_before;
        @(posedge dut.ctrl_clk);
        reg_read(STATUS, value);
        check(value[S_RUN + side] == 0 && value[S_TRAINED + side] == 0 && value[S_ACTIVE_BANK + side] == 0,
              {name, " reset: first access after it"}, $sformatf("status %08x", value));
        reg_write(TRAIN, 32'h1 << side);

        // Take new references, on both sides after a left reset
        new_reference[side] = 1'b1;
        if (side == 0)
            new_reference[1] = 1'b1;
        check(frames_during[side] == 0 && ones_during == 0, {name, " reset: link quiet during it"},
              $sformatf("%0d frames, %0d ones", frames_during[side], ones_during));
        check(frames_during[1 - side] > 0, {name, " reset: other side streams"},
              $sformatf("%0d frames", frames_during[1 - side]));
        framing_allowed[side] += framing_errors[side] - framing_before[side];
        for (int c = 2 * side; c < 2 * side + 2; c++)
            converter_mode[c] = MODE_RAMP;
        wait_status(32'h1 << (S_TRAINED + side), 32'h1 << (S_TRAINED + side), 1500.0,
                    $sformatf("input %0d trained after the reset", side), value);
        sync_segment({name, " reset then sync"}, 1, 0.0);
        wait_segment({name, " reset then sync"});
    endtask

    // Converter stop, a setting of its model
    task automatic set_stop(input int converter, input longint sample);
        case (converter)
            0: converters[0].converter.stop_from = sample;
            1: converters[1].converter.stop_from = sample;
            2: converters[2].converter.stop_from = sample;
            default: converters[3].converter.stop_from = sample;
        endcase
    endtask

    // Frame counts of one input in a stop case
    typedef struct {
        int  frames;
        int  breaks;
        int  stopped;
        int  stopped_good;
        int  holding_good;
        int  earlier;
        int  earlier_lost;
        int  earlier_wrong;
        int  sent_before;
        int  sent_before_lost;
        real first_lost_ps;
    } stop_tally_t;

    // Judge the frames of one input from block 0 of the segment to a last
    // word against a stop at a pin sample (-1 for none). A block holds the
    // stop when the last word of its transform input was sent at or after
    // it, because every output word of a block is computed from all of that
    // input. Block m takes words 960 m - 32 to 960 m + 991 and sends words
    // 960 m to 960 m + 959.
    task automatic tally_stop(input int side, input longint stop, input real stop_time, input longint last_word,
                              output stop_tally_t tally);
        logic [191:0] words;
        logic [31:0] header;
        longint position;
        longint limit_ps;
        longint n;
        longint expected;
        real sent;
        tally = '{default: 0};
        tally.first_lost_ps = -1.0;
        position = block0_position[side];
        expected = 0;
        limit_ps = longint'($realtime) + longint'(last_word / 5 + 2000) * 50000;
        while (expected <= last_word) begin
            while (frames_seen[side] <= position && longint'($realtime) < limit_ps)
                #(10000);
            if (frames_seen[side] <= position)
                break;
            words = log_words[side][position % LOG];
            header = words[31:0];
            sent = real'(log_data_time[side][position % LOG]);
            position++;
            n = header[23:0] / 2;
            if (header[31:28] != 4'b1010 || n != expected) begin
                tally.breaks++;
                if (header[31:28] == 4'b1010 && n > expected)
                    expected = n + 5;
                continue;
            end
            expected = n + 5;
            tally.frames++;
            if (header[26] && tally.first_lost_ps < 0.0 && stop >= 0)
                tally.first_lost_ps = sent - stop_time;

            // Blocks with a stopped word, then the blocks before them
            if (stop >= 0 && sample_zero[side] + (n / HOP) * HOP + BLOCK_TAIL >= stop) begin
                tally.stopped++;
                if (!header[26]) begin
                    tally.stopped_good++;
                    if (sample_zero[side] + n + 4 >= stop)
                        tally.holding_good++;
                end
            end else begin
                tally.earlier++;
                tally.earlier_lost += header[26];
                tally.earlier_wrong += !frame_matches(side, position - 1, chosen[side], 0);
                if (stop >= 0 && sent < stop_time) begin
                    tally.sent_before++;
                    tally.sent_before_lost += header[26];
                end
            end
        end
    endtask

    // Stop the phase-180 converter of one input at a word of a block
    // The converter holds its data clock and lanes, as a real one does when
    // it stops, and sends again once the frames are judged. The next sync
    // realigns the side, because the model resumes on its old bit grid.
    task automatic phase180_stop(input int side, input int offset);
        string name;
        int other;
        int stop_block;
        int first_held;
        longint stop;
        longint last_word;
        real stop_time;
        bit placed;
        stop_tally_t stopped;
        stop_tally_t running;
        string rise;
        other = 1 - side;
        name = $sformatf("input %0d phase-180 stop at block word %0d", side, offset);
        sync_segment(name, 1, 0.0);
        wait_segment(name);

        // Put the stop on the first block whose word lies 2 us ahead of the pins
        stop_block = int'((converter_sample[2 * side] + 200 - sample_zero[side] - offset + HOP - 1) / HOP);
        stop = sample_zero[side] + longint'(stop_block) * HOP + offset;
        first_held = offset + HOP > BLOCK_TAIL ? stop_block : stop_block - 1;
        last_word = longint'(stop_block + 2) * HOP - 5;
        placed = found_in_data[side] && found_in_data[other] && last_word + 5 <= words_per_run;
        check(placed, {name, ": stop placed"}, $sformatf("pin sample %0d, word %0d of block %0d, vectors of %0d blocks",
                                                         stop, offset, stop_block, blocks));
        if (!placed)
            return;
        set_stop(2 * side + 1, stop);
        wait (converter_sample[2 * side + 1] >= stop);
        stop_time = converter_time[2 * side + 1];
        note($sformatf("converter %0d stopped before pin sample %0d", 2 * side + 1, stop));

        // Judge both links through the block after the stop
        tally_stop(side, stop, stop_time, last_word, stopped);
        tally_stop(other, -1, stop_time, last_word, running);
        set_stop(2 * side + 1, -1);
        note($sformatf("converter %0d sends again", 2 * side + 1));
        rise = stopped.first_lost_ps < 0.0 ? "never" : $sformatf("%0.3f us after the stop", stopped.first_lost_ps / US);
        check(stopped.frames == last_word / 5 + 1 && stopped.breaks == 0 && stopped.stopped > 0 &&
              stopped.stopped_good == 0, {name, ": stopped words only in flagged blocks"},
              $sformatf("%0d frames of blocks %0d to %0d, %0d with a good header, %0d of those holding a stopped word, %0d frames out of sequence",
                        stopped.stopped, first_held, stop_block + 1, stopped.stopped_good, stopped.holding_good,
                        stopped.breaks));
        check(stopped.sent_before > 0 && stopped.sent_before_lost == 0, {name, ": frames sent before the stop good"},
              $sformatf("%0d frames, %0d with alignment lost", stopped.sent_before, stopped.sent_before_lost));
        check(stopped.earlier > 0 && stopped.earlier_lost == 0, {name, ": earlier blocks keep good headers"},
              $sformatf("%0d frames of blocks 0 to %0d, %0d with alignment lost, the link flagging %s", stopped.earlier,
                        first_held - 1, stopped.earlier_lost, rise));
        check(stopped.earlier > 0 && stopped.earlier_wrong == 0, {name, ": earlier blocks match the model"},
              $sformatf("%0d frames of blocks 0 to %0d, %0d differ", stopped.earlier, first_held - 1,
                        stopped.earlier_wrong));
        check(running.frames == last_word / 5 + 1 && running.breaks == 0 && running.earlier_lost == 0 &&
              running.earlier_wrong == 0, $sformatf("%s: input %0d unaffected", name, other),
              $sformatf("%0d frames of blocks 0 to %0d, %0d with alignment lost, %0d differ, %0d out of sequence",
                        running.frames, stop_block + 1, running.earlier_lost, running.earlier_wrong, running.breaks));
    endtask

    // Stops around a block boundary, at the end of the transform input of
    // the block before, and within the block, then a sync with both
    // converters sending
    task automatic phase180_stops();
        phase180_stop(0, 959);
        if (full) begin
            phase180_stop(0, 0);
            phase180_stop(0, 1);
            phase180_stop(0, 31);
            phase180_stop(0, 32);
            phase180_stop(0, 480);
            phase180_stop(0, 896);
            phase180_stop(1, 959);
            phase180_stop(1, 0);
        end
        sync_segment("sync after the phase-180 stops", 1, 0.0);
        wait_segment("sync after the phase-180 stops");
    endtask

    logic [31:0] value;
    logic [32:0] first_word;
    logic [32:0] last_word;
    bit          moved;
    int          beats;
    real         beat_latency [2][6];
    longint      shift;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "";
        full = $test$plusargs("full");
        void'($value$plusargs("blocks=%d", blocks));
        void'($value$plusargs("candidate_first=%d", candidate_first));
        void'($value$plusargs("candidate_count=%d", candidate_count));
        void'($value$plusargs("spi_words=%d", spi_words));
        void'($value$plusargs("pll_phase=%d", pll_phase));
        void'($value$plusargs("lock_first=%d", lock_first));
        void'($value$plusargs("locks=%d", lock_count));
        void'($value$plusargs("time_limit_us=%f", time_limit_us));
        void'($value$plusargs("training_frames=%d", training_frames));
        void'($value$plusargs("lead_limit_ps=%d", lead_limit_ps));
        void'($value$plusargs("latency_min_us=%f", latency_min_us));
        void'($value$plusargs("latency_max_us=%f", latency_max_us));
        void'($value$plusargs("latency_centre_us=%f", latency_centre_us));
        void'($value$plusargs("part=%s", part));
        words_per_run = blocks * HOP;
        miso_outside = 0;
        if ($value$plusargs("dump=%s", dump_name))
            dump_file = $fopen(dump_name, "w");
        $readmemh($sformatf("%s/stim0.hex", vectors), stimulus0);
        $readmemh($sformatf("%s/stim1.hex", vectors), stimulus1);

        // Load the expected outputs
        check(vectors != "" && blocks > 0 && candidate_count > 0, "vector settings",
              $sformatf("%s, %0d blocks, candidates %0d + %0d", vectors, blocks, candidate_first, candidate_count));
        for (int i = 0; i < candidate_count * 2 * words_per_run; i++) begin
            expected0[i] = 'x;
            expected1[i] = 'x;
        end
        $readmemh($sformatf("%s/expect0.hex", vectors), expected0, 0, candidate_count * 2 * words_per_run - 1);
        $readmemh($sformatf("%s/expect1.hex", vectors), expected1, 0, candidate_count * 2 * words_per_run - 1);
        for (int side = 0; side < 2; side++) begin
            first_word = expect_word(side, 0);
            last_word = expect_word(side, candidate_count * 2 * words_per_run - 1);
            check(!$isunknown(first_word) && !$isunknown(last_word),
                  $sformatf("expected outputs of input %0d loaded", side));
        end
        if (failed != 0)
            finish();

        // Repeated locks alone
        if (lock_count > 0) begin
            run_locks();
            closing_checks();
            finish();
        end

        // Bring-up
        power_up(pll_phase);

        // Phase-180 stops alone, for work on that case
        if (part == "stop") begin
            for (int side = 0; side < 2; side++)
                for (int bank = 0; bank < 2; bank++)
                    preload_bank(side, bank, 1'b1);
            phase180_stops();
            closing_checks();
            finish();
        end

        // Bank 1 over SPI while bank 0 is active, then request it
        for (int side = 0; side < 2; side++)
            for (int bank = 0; bank < 2; bank++)
                preload_bank(side, bank);
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b0101, "bank request reloaded after reset", $sformatf("%x", value[3:0]));
        spi_bank(0, 1, 0, spi_words, 1'b0);
        spi_bank(1, 1, 0, spi_words, 1'b0);
        spi_bank(0, 0, 0, 1, 1'b0, 1'b1);
        reg_write(BANK_REQUEST, 32'b1010);

        // Syncs across the beat cycles, bank 0 written while bank 1 is active
        beats = full ? 12 : 6;
        for (int k = 0; k < beats; k++) begin
            sync_segment($sformatf("sync %0d", k), 1, (k % 5) * 20000.0 + (k / 5) * 7000.0);
            if (k == 0) begin
                wait_status(32'h3 << S_ACTIVE_BANK, 32'h3 << S_ACTIVE_BANK, 30.0, "bank 1 active after the sync", value);
                spi_bank(0, 0, 0, spi_words, 1'b0);
                spi_bank(1, 0, 0, spi_words, 1'b0);
            end
            wait_segment($sformatf("sync %0d", k));
        end
        for (int i = 0; i < 6; i++)
            note($sformatf("sync requests on beat cycle %0d: %0d", i, beat_seen[i]));
        beats = 0;
        for (int i = 0; i < 6; i++)
            beats += beat_seen[i] > 0;
        check(beats >= 5, "syncs on five beat cycles, all that one lock reaches", $sformatf("%0d of 6 cycles", beats));

        // Syncs forced on each of the six beat cycles, latency compared in time
        for (int beat = 0; beat < 6; beat++) begin
            int seen_before [6];
            bit landed;
            seen_before = beat_seen;
            sync_segment($sformatf("beat cycle %0d", beat), 1, 0.0, beat);
            wait_segment($sformatf("beat cycle %0d", beat));
            landed = 1'b1;
            for (int i = 0; i < 6; i++)
                landed &= beat_seen[i] == seen_before[i] + (i == beat);
            check(landed, $sformatf("beat cycle %0d sync request landed", beat), "one request, on that cycle only");
            for (int side = 0; side < 2; side++)
                beat_latency[side][beat] = found_in_data[side] ? latency_ps[side] : -1.0e9;
        end
        for (int side = 0; side < 2; side++) begin
            real lowest;
            real highest;
            lowest = beat_latency[side][0];
            highest = beat_latency[side][0];
            for (int beat = 1; beat < 6; beat++) begin
                lowest = beat_latency[side][beat] < lowest ? beat_latency[side][beat] : lowest;
                highest = beat_latency[side][beat] > highest ? beat_latency[side][beat] : highest;
            end
            check(lowest > 0.0 && highest - lowest < BEAT_SPREAD_PS,
                  $sformatf("input %0d latency on all six beat cycles", side),
                  $sformatf("%0.3f to %0.3f ns", lowest / 1000.0, highest / 1000.0));
        end
        beats = 0;
        for (int i = 0; i < 6; i++)
            beats += beat_seen[i] > 0;
        check(beats == 6, "syncs on all six beat cycles", $sformatf("%0d of 6 cycles", beats));

        // Sync whose schedule start falls where the running schedule wraps
        // A request on counts 1142 to 1147 meets the beat at 1148, and the
        // start follows four cycles later, on the wrap to 0.
        sync_segment("sync on the block boundary", 1, 0.0, -1, 1145);
        wait_segment("sync on the block boundary");

        // Two swaps and two control resets while streaming
        sync_segment("swaps", blocks, 0.0);
        #(30.0 * US);
        reg_write(BANK_REQUEST, 32'b0101);
        #(10.0 * US);
        domain_reset("control after one swap", 3);
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b0101, "bank request reloaded after one swap", $sformatf("%x", value[3:0]));
        domain_reset("accumulator", 2);
        control_reset_drops_frame();
        reg_write(BANK_REQUEST, 32'b1010);
        wait_status(32'h3 << S_ACTIVE_BANK, 32'h3 << S_ACTIVE_BANK, 30.0, "bank 1 active again", value);
        spi_bank(0, 0, 100, 2, 1'b1);
        control_reset_at_boundary("control with bank 0 half written");
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b1010, "bank request reloaded after two swaps", $sformatf("%x", value[3:0]));
        wait_segment("swaps");
        check(segment_swaps[0] == 2 && segment_swaps[1] == 2 && segment_last_bank[0] == 1 &&
              segment_last_bank[1] == 1, "two swaps and no swap from a control reset",
              $sformatf("%0d and %0d swaps, last banks %0d %0d", segment_swaps[0], segment_swaps[1],
                        segment_last_bank[0], segment_last_bank[1]));
        spi_bank(0, 0, 100, 2, 1'b0);

        // Converter reset on the left with drift, re-entry without a sync, then a sync
        reentry(0, 2'b11, 1'b1, 1500.0);
        sync_segment("sync after converter reset", 1, 0.0);
        wait_segment("sync after converter reset");

        // One right converter alone, re-entry without a sync
        reentry(1, 2'b01, 1'b1, 1000.0);

        // Processing resets alone
        processing_reset(0);
        if (full)
            processing_reset(1);

        // Right converter reset keeping its half, then a sync
        if (full) begin
            reentry(1, 2'b11, 1'b0, -1500.0);
            sync_segment("sync after right converter reset", 1, 0.0);
            wait_segment("sync after right converter reset");
        end

        // Every other converter alone, on both divider halves
        if (full) begin
            reentry(0, 2'b01, 1'b0, -1000.0);
            reentry(0, 2'b10, 1'b1, 500.0);
            reentry(1, 2'b10, 1'b0, -500.0);
        end

        // Phase-180 converter stops
        phase180_stops();

        // Data phase over a whole word, new reference at each step
        if (full)
            for (int step = 1; step <= 8; step++) begin
                side_phase_ps[0] += 1250.0;
                side_phase_ps[1] += 1250.0;
                phase180_skew_ps = (step % 3 - 1) * 1000.0;
                for (int c = 0; c < 4; c++)
                    converter_mode[c] = MODE_RAMP;
                reg_write(TRAIN, 32'h33);
                new_reference = '{1'b1, 1'b1};
                #(5.0 * US);
                wait_status(32'h3 << S_TRAINED, 32'h3 << S_TRAINED, 1500.0, $sformatf("phase step %0d trained", step), value);
                sync_segment($sformatf("phase step %0d", step), 1, 0.0);
                wait_segment($sformatf("phase step %0d", step));
            end

        // Power-ups with every phase of the left link PLL
        if (full)
            for (int phase = 1; phase <= 5; phase++) begin
                power_up((pll_phase + phase) % 5);
                reg_write(BANK_REQUEST, 32'b0101);
                sync_segment($sformatf("power-up %0d", phase), 1, phase * 20000.0);
                wait_segment($sformatf("power-up %0d", phase));
            end

        if (full) begin
            int distinct;
            beats = 0;
            for (int i = 0; i < 6; i++) begin
                note($sformatf("sync requests on beat cycle %0d: %0d", i, beat_seen[i]));
                beats += beat_seen[i] > 0;
            end
            check(beats == 6, "syncs on all six beat cycles over every lock", $sformatf("%0d of 6 cycles", beats));
            distinct = 0;
            for (int phase = 0; phase < 5; phase++) begin
                bit seen;
                seen = 1'b0;
                foreach (pll_phases[i])
                    seen |= pll_phases[i] == phase;
                distinct += seen;
            end
            check(distinct == 5 && pll_phases.size() == 6, "all five left link PLL phases",
                  $sformatf("%0d distinct over %0d locks", distinct, pll_phases.size()));
        end

        closing_checks();
        finish();
    end

    // Checks over the whole run
    task automatic closing_checks();
        logic [31:0] value;
        check(framing_errors[0] == framing_allowed[0] && framing_errors[1] == framing_allowed[1], "link framing",
              $sformatf("%0d and %0d framing errors outside processing resets and later board resets",
                        framing_errors[0] - framing_allowed[0], framing_errors[1] - framing_allowed[1]));
        check(miso_outside == 0, "MISO low outside the data field", $sformatf("%0d bits high", miso_outside));
        reg_read(STATUS, value);
        check(value[S_CHAIN_ORDER +: 4] == 0, "no chain or link order error", $sformatf("status %08x", value));
`ifndef GATE_LEVEL
        $display("%s", margins[0].monitor.record());
        check(margins[0].monitor.passed(), "input 0 elastic buffer margin", margins[0].monitor.summary());
        $display("%s", margins[1].monitor.record());
        check(margins[1].monitor.passed(), "input 1 elastic buffer margin", margins[1].monitor.summary());
`endif
    endtask

endmodule
