// Full-length rates testbench
`timescale 1ps/1ps

// Internal paths. The capture output, the tap port and the accumulators are
// read to count what the pins cannot show.
`define SIDE(side) dut.sides[side]
`define CHAIN(side) dut.sides[side].chain
`define ACC_INPUT(side) dut.sides[side].accumulator.input_side
`define ACC_SUMS(side) dut.sides[side].accumulator.sums
`define CAPTURE(side) dut.sides[side].receiver
`define RELEASE(side) dut.sides[side].receiver.release_side

module tb_rates #(
    parameter int STREAM_DEPTH = 1 << 21,

    // Compare 64 ramp words after the slip search, not the 32768 of the image
    parameter int TRAIN_CHECK_WORDS = 64
);

    localparam logic [6:0] ID = 7'h00, STATUS = 7'h01, SYNC = 7'h02, BANK_REQUEST = 7'h03, TRAIN = 7'h0a,
                           SEQUENCE = 7'h10, SEQUENCE_STATE = 7'h11, CAL_PASSES = 7'h12, CAL_BLOCKS = 7'h13,
                           CAL_SETUP = 7'h14;
    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;
    localparam logic [31:0] SETUP_RESET = 32'h0010_0005;
    localparam int S_ACTIVE_BANK = 8, S_BEAT_CHOSEN = 10, S_TRAINED = 14, S_CHAIN_ORDER = 16, S_TRAIN_ERROR = 23,
                   S_RAMP_OK = 27;
    localparam int Q_BUSY = 4, Q_FAILED = 5;
    localparam int COMMAND_CALIBRATE = 2, COMMAND_STOP = 15;
    localparam int STATE_ACCUMULATING = 5, STATE_SOLVING = 6;

    localparam real REF_PS = 10000.0;
    localparam real SPI_HALF_PS = 20000.0;
    localparam real US = 1.0e6;
    localparam int  MODE_RAMP = 0;
    localparam int  MODE_DATA = 1;
    localparam int  HOP = 960;
    localparam int  BLOCK_INDEX = 1920;
    localparam int  FRAME_SAMPLES = 10;
    localparam int  TRAINING_FRAMES = 853;
    localparam int  TAPS = 1026;
    localparam int  SUM_STEPS = 511;

    // Figures of the specification
    localparam real CONVERTER_RATE = 100.0e6;
    localparam real DATA_CLOCK = 200.0e6;
    localparam real INPUT_RATE = 200.0e6;
    localparam real BLOCK_RATE = INPUT_RATE / BLOCK_INDEX;
    localparam real PROCESSING_CLOCK = 120.0e6;
    localparam real LINK_CLOCK = 240.0e6;
    localparam real LANE_RATE = 480.0e6;
    localparam real FRAME_RATE = PROCESSING_CLOCK / 6.0;
    localparam real ACCUMULATOR_CLOCK = 80.0e6;
    localparam real BINS_NEEDED = 53.3e6;
    localparam real BLOCK_PS = 1.0e12 / BLOCK_RATE;
    localparam int  PAIR_CYCLES = 1536;  // accumulator cycles per two blocks

    // Open and close each window 500 ps ahead of a header edge, so that no
    // edge of the link or processing clocks falls on its boundary
    localparam real FRAME_PS = 50000.0;
    localparam real WINDOW_MARGIN_PS = 500.0;

    // Run settings
    string  vectors = "";
    string  out = ".";
    int     blocks = 0;
    int     window_first = 2;
    int     window_last = 0;
    int     min_window_blocks = 1000;
    int     cal_blocks = 0;
    int     cal_start = 8;
    real    time_limit_us = 30000.0;
    string  plant = "";
    int     plant_block = 20;
    bit     plant_drop_sample = 1'b0;
    bit     plant_count = 1'b0;
    bit     plant_drop_frame = 1'b0;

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
    wire  [1:0]  cal_shape;
    wire         flash_cs_n;
    wire         flash_mosi;
    wire  [1:0]  status_led;

    mmc_top #(.TRAIN_CHECK_WORDS(TRAIN_CHECK_WORDS)) dut (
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
        .cal_shape    (cal_shape),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (1'b0),
        .status_led   (status_led)
    );

    // Reference clock
    localparam real REF_OFFSET_PS = 1300.0;

    initial begin
        #(REF_OFFSET_PS);
        forever begin
            ref_clk = 1'b1;
            #(REF_PS / 2);
            ref_clk = 1'b0;
            #(REF_PS / 2);
        end
    end

    longint ref_edges = 0;

    always @(posedge ref_clk)
        ref_edges++;

    // Converters, wandering as in the main-path bench
    int     converter_mode [4];
    longint converter_start [4];
    real    converter_offset [4];
    longint converter_sample [4];
    real    converter_time [4];

    initial
        for (int c = 0; c < 4; c++) begin
            converter_mode[c] = MODE_RAMP;
            converter_start[c] = 0;
            converter_offset[c] = 3100.0 + ((c % 2) != 0 ? 5000.0 : 0.0);
        end

    for (genvar c = 0; c < 4; c++) begin : converters
        adc_model #(
            .SIDE        (c / 2),
            .HALF        (c % 2),
            .DEPTH       (STREAM_DEPTH),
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

    // Stimulus, as the bench's own copy for the capture output check
    logic [31:0] stimulus0 [STREAM_DEPTH];
    logic [31:0] stimulus1 [STREAM_DEPTH];

    function automatic logic [31:0] stimulus_word(input int side, input longint index);
        if (index < 0 || index >= STREAM_DEPTH)
            return 32'h0;
        return side == 0 ? stimulus0[index] : stimulus1[index];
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

    int summary_file = 0;
    int frames_file [2] = '{0, 0};

    task automatic close_frames();
        for (int side = 0; side < 2; side++)
            if (frames_file[side] != 0) begin
                $fclose(frames_file[side]);
                frames_file[side] = 0;
            end
    endtask

    task automatic finish();
        foreach (misses[i])
            $display("missed: %s", misses[i]);
        $display("%0d passed, %0d failed", passed, failed);
        close_frames();
        if (summary_file != 0)
            $fclose(summary_file);
        if (failed != 0)
            $fatal(1, "rates testbench failed");
        $finish;
    endtask

    // Measurement window of each side, whole blocks of its own link
    real window_start [2] = '{1.0e30, 1.0e30};
    real window_end [2] = '{1.0e30, 1.0e30};

    function automatic bit in_window(input int side, input real at);
        return at >= window_start[side] && at < window_end[side];
    endfunction

    // Converter pins: words and data clock edges
    longint pin_words [4] = '{0, 0, 0, 0};
    longint pin_edges [4] = '{0, 0, 0, 0};

    for (genvar c = 0; c < 4; c++) begin : pin_counters
        always @(converter_sample[c])
            if (adc_rst_n[c] === 1'b1 && in_window(c / 2, $realtime))
                pin_words[c]++;

        always @(posedge adc_dco[c])
            if (in_window(c / 2, $realtime))
                pin_edges[c]++;
    end

    // Capture output, tap port and processing clock of each side
    longint capture_words [2] = '{0, 0};
    longint capture_checked [2] = '{0, 0};
    longint capture_wrong [2] = '{0, 0};
    longint chain_zero [2] = '{-1, -1};
    longint proc_cycles [2] = '{0, 0};
    longint tap_blocks [2] = '{0, 0};
    bit     synced = 1'b0;
    bit     planted_count = 1'b0;
    longint block_times [2][$];

    for (genvar side = 0; side < 2; side++) begin : capture_counters
        wire    proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;
        bit     armed = 1'b0;
        bit     was_running = 1'b0;
        longint position = 0;

        always @(posedge proc_clk) begin
            if (in_window(side, $realtime))
                proc_cycles[side]++;

            // Arm at the schedule start that follows the sync
            if (synced && chain_zero[side] < 0 && `SIDE(side).chain_run && `SIDE(side).chain_count == 0 &&
                !was_running)
                armed = 1'b1;
            was_running = `SIDE(side).chain_run;

            if (`SIDE(side).chain_valid) begin
                if (in_window(side, $realtime)) begin
                    capture_words[side]++;
                    if (plant_count && side == 0 && !planted_count) begin
                        planted_count = 1'b1;
                        capture_words[side]++;
                        note("plant: one capture output word counted twice");
                    end
                end
                if (armed) begin
                    armed = 1'b0;
                    for (int i = 0; i < 4096 && chain_zero[side] < 0; i++)
                        if (stimulus_word(side, i) == `SIDE(side).chain_word)
                            chain_zero[side] = i;
                    note($sformatf("input %0d: first chain word %08x is stimulus word %0d", side,
                                   `SIDE(side).chain_word, chain_zero[side]));
                    if (chain_zero[side] < 0)
                        capture_wrong[side]++;
                    position = 1;
                    capture_checked[side]++;
                end else if (chain_zero[side] >= 0) begin
                    if (`SIDE(side).chain_word !== stimulus_word(side, chain_zero[side] + position)) begin
                        capture_wrong[side]++;
                        if (capture_wrong[side] <= 3)
                            note($sformatf("input %0d: chain word %0d is %08x, stimulus word %0d is %08x", side,
                                           position, `SIDE(side).chain_word, chain_zero[side] + position,
                                           stimulus_word(side, chain_zero[side] + position)));
                    end
                    position++;
                    capture_checked[side]++;
                end
            end

            if (`SIDE(side).tap_valid && `SIDE(side).tap_first) begin
                block_times[side].push_back(longint'($realtime));
                if (in_window(side, $realtime))
                    tap_blocks[side]++;
            end
        end
    end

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

    // Accumulators: blocks offered and taken at the input, steps summed at 80 MHz
    longint acc_cycles = 0;
    int     acc_offered [2] = '{0, 0};
    int     acc_taken [2] = '{0, 0};
    int     acc_back_to_back [2] = '{0, 0};
    int     acc_two_skipped [2] = '{0, 0};
    int     acc_short [2] = '{0, 0};
    longint acc_taps [2] = '{0, 0};
    longint acc_first_block [2] = '{-1, -1};
    longint acc_issues [2] = '{0, 0};
    int     acc_summed [2] = '{0, 0};
    longint acc_first_cycle [2] = '{-1, -1};
    longint acc_last_cycle [2] = '{-1, -1};
    longint acc_issues_before_last [2] = '{0, 0};

    longint acc_window_cycles = 0;

    always @(posedge dut.acc_clk) begin
        acc_cycles++;
        if (in_window(0, $realtime))
            acc_window_cycles++;
    end

    for (genvar side = 0; side < 2; side++) begin : accumulator_counters
        wire proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;
        bit  last_taken = 1'b0;
        int  block_taps = 0;
        bit  in_taken = 1'b0;

        always @(posedge proc_clk) begin
            if (`ACC_INPUT(side).in_valid && `ACC_INPUT(side).in_first) begin
                if (in_taken && acc_taken[side] <= cal_blocks && block_taps != TAPS)
                    acc_short[side]++;
                in_taken = 1'b0;
                block_taps = 0;
                if (`ACC_INPUT(side).active) begin
                    if (`ACC_INPUT(side).tap_taken) begin
                        if (acc_taken[side] == 0)
                            acc_first_block[side] = block_times[side].size() - 1;
                        acc_taken[side]++;
                        if (last_taken)
                            acc_back_to_back[side]++;
                        in_taken = 1'b1;
                    end else if (acc_taken[side] > 0 && !last_taken && acc_taken[side] < cal_blocks) begin
                        acc_two_skipped[side]++;
                    end
                    if (acc_taken[side] > 0)
                        acc_offered[side]++;
                    last_taken = `ACC_INPUT(side).tap_taken;
                end
            end
            if (`ACC_INPUT(side).in_valid && `ACC_INPUT(side).active && `ACC_INPUT(side).tap_taken) begin
                block_taps++;
                if (acc_taken[side] <= cal_blocks)
                    acc_taps[side]++;
            end
        end

        // Steps issued into the sum memory, one every second cycle
        always @(posedge dut.acc_clk)
            if (`ACC_SUMS(side).issue) begin
                acc_issues[side]++;
                if (`ACC_SUMS(side).step == 9'd1) begin
                    if (acc_first_cycle[side] < 0)
                        acc_first_cycle[side] = acc_cycles;
                    acc_last_cycle[side] = acc_cycles;
                    acc_issues_before_last[side] = acc_issues[side] - 1;
                end
                if (`ACC_SUMS(side).step == 9'(SUM_STEPS))
                    acc_summed[side]++;
            end
    end

    // Link pins: clock edges, lane bits and frame pulses
    longint link_edges [2] = '{0, 0};
    longint lane_bits [16];
    longint lane_toggles [16];
    longint frame_pulses [2] = '{0, 0};
    real    edge_gap_low [2] = '{1.0e30, 1.0e30};
    real    edge_gap_high [2] = '{0.0, 0.0};

    initial
        for (int l = 0; l < 16; l++) begin
            lane_bits[l] = 0;
            lane_toggles[l] = 0;
        end

    for (genvar side = 0; side < 2; side++) begin : link_counters
        real        edge_at;
        real        last_edge = 0.0;
        logic [7:0] bits;
        logic [7:0] last_bits = '0;

        always @(link_clk[side])
            if (link_clk[side] === 1'b0 || link_clk[side] === 1'b1) begin
                edge_at = $realtime;
                if (in_window(side, edge_at)) begin
                    link_edges[side]++;
                    if (edge_at - last_edge < edge_gap_low[side])
                        edge_gap_low[side] = edge_at - last_edge;
                    if (edge_at - last_edge > edge_gap_high[side])
                        edge_gap_high[side] = edge_at - last_edge;
                end
                last_edge = edge_at;

                // Take the bits in the middle of the 2.08 ns bit, as the receiver does
                #(700);
                bits = link_lane[8 * side +: 8];
                if (in_window(side, edge_at))
                    for (int l = 0; l < 8; l++) begin
                        lane_bits[8 * side + l]++;
                        if (bits[l] !== last_bits[l])
                            lane_toggles[8 * side + l]++;
                    end
                last_bits = bits;
            end

        always @(posedge link_frame[side])
            if (in_window(side, $realtime))
                frame_pulses[side]++;
    end

    // Link receivers and the frame records
    logic         frame_toggle [2];
    logic [191:0] frame_words [2];
    longint       frame_time [2];
    longint       data_time [2];
    int           framing_errors [2];
    longint       frames_seen [2];
    longint       lane_ones [2];
    bit           recording = 1'b0;

    int     training_frames [2] = '{0, 0};
    int     training_late [2] = '{0, 0};
    int     other_frames [2] = '{0, 0};
    longint data_frames [2] = '{0, 0};
    longint index_breaks [2] = '{0, 0};
    logic [23:0] next_index [2] = '{24'd0, 24'd0};
    longint lost_frames [2] = '{0, 0};
    longint bank_frames [2] = '{0, 0};
    longint calibrating_frames [2] = '{0, 0};
    longint window_frames [2] = '{0, 0};
    longint window_samples [2] = '{0, 0};
    longint window_blocks [2] = '{0, 0};
    longint block_reached [2] = '{0, 0};
    bit     run_complete [2] = '{1'b0, 1'b0};
    bit     planted_frame = 1'b0;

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

        always @(frame_toggle[side])
            take_frame(side);
    end

    task automatic take_frame(input int side);
        logic [31:0] header;
        logic [23:0] index;
        header = frame_words[side][31:0];
        index = header[23:0];
        if (!recording || run_complete[side])
            return;

        // Lose one data frame between the receiver and the record
        if (plant_drop_frame && side == 0 && !planted_frame && header[31:28] == 4'b1010 &&
            index == 24'(BLOCK_INDEX * plant_block + 100)) begin
            planted_frame = 1'b1;
            note($sformatf("plant: data frame at index %0d dropped", index));
            return;
        end

        if (frames_file[side] != 0)
            $fdisplay(frames_file[side], "%048x", frame_words[side]);
        if (header[31:28] == 4'b0101) begin
            if (data_frames[side] == 0)
                training_frames[side]++;
            else
                training_late[side]++;
            return;
        end
        if (header[31:28] != 4'b1010) begin
            other_frames[side]++;
            return;
        end

        // Header index against the count of frames since the sync
        if (index != next_index[side]) begin
            index_breaks[side]++;
            if (index_breaks[side] <= 3)
                note($sformatf("input %0d: data frame %0d has index %0d, %0d due", side, data_frames[side], index,
                               next_index[side]));
        end
        next_index[side] = index + 24'(FRAME_SAMPLES);
        data_frames[side]++;
        lost_frames[side] += header[26];
        calibrating_frames[side] += header[25];
        bank_frames[side] += header[24];
        if (index % BLOCK_INDEX == 0)
            block_reached[side] = index / BLOCK_INDEX;

        if (in_window(side, real'(frame_time[side]))) begin
            window_frames[side]++;
            window_samples[side] += FRAME_SAMPLES;
            if (index % BLOCK_INDEX == 0)
                window_blocks[side]++;
        end

        // Set the window edges a frame ahead of the blocks that bound it
        if (index == 24'(BLOCK_INDEX * window_first - FRAME_SAMPLES))
            window_start[side] = real'(frame_time[side]) + FRAME_PS - WINDOW_MARGIN_PS;
        if (index == 24'(BLOCK_INDEX * window_last - FRAME_SAMPLES))
            window_end[side] = real'(frame_time[side]) + FRAME_PS - WINDOW_MARGIN_PS;
        if (index == 24'(BLOCK_INDEX * blocks - FRAME_SAMPLES))
            run_complete[side] = 1'b1;
    endtask

    // Drop one stimulus word at every converter at once
    // The start moves 2.5 ns after a phase-180 sample, halfway to the next
    // phase-0 sample, so all four converters skip the same word.
    bit planted_drop = 1'b0;

    always @(converter_sample[1])
        if (plant_drop_sample && !planted_drop && block_reached[0] >= plant_block) begin
            planted_drop = 1'b1;
            #(2500);
            for (int c = 0; c < 4; c++)
                converter_start[c] = converter_start[c] - 1;
            note($sformatf("plant: one stimulus word dropped after pin sample %0d", converter_sample[0]));
        end

    // Host SPI frame, mode 0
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
            host_sck = 1'b1;
            #(SPI_HALF_PS);
            host_sck = 1'b0;
        end
        #(SPI_HALF_PS);
        host_cs_n = 1'b1;
        host_mosi = 1'b0;
        #(120000);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        spi_frame(1'b0, address, data, ignored);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        spi_frame(1'b1, address, 32'h0, data);
    endtask

    // Poll a register until the masked bits match
    task automatic wait_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input real timeout_us, input string name, output logic [31:0] seen);
        real limit;
        limit = $realtime + timeout_us * US;
        do begin
            reg_read(address, seen);
            if ((seen & mask) == value)
                break;
            #(2.0 * US);
        end while ($realtime < limit);
        check((seen & mask) == value, name, $sformatf("register %02x reads %08x", address, seen));
    endtask

    // Coefficient banks, written straight into the memories
    logic [71:0] bank_file [1024];

    task automatic preload_bank(input int side, input int bank);
        $readmemh($sformatf("%s/bank%0d%0d.hex", vectors, side, bank), bank_file);
        for (int a = 0; a < 1024; a++)
            if (side == 0)
                `CHAIN(0).coefficients.memory[{bank[0], a[9:0]}] = bank_file[a];
            else
                `CHAIN(1).coefficients.memory[{bank[0], a[9:0]}] = bank_file[a];
    endtask

    // Expected count of a stream over a window, from the specification's rate
    // The cast rounds to the nearest count.
    function automatic longint expected_count(input real rate, input real duration_ps);
        return longint'(rate * duration_ps * 1.0e-12);
    endfunction

    function automatic longint difference(input longint a, input longint b);
        return a > b ? a - b : b - a;
    endfunction

    // Count of a stream against the rate of the specification
    task automatic rate_check(input string name, input longint count, input real duration_ps, input real rate,
                              input int slack, input string unit, input real scale);
        longint due;
        due = expected_count(rate, duration_ps);
        check(difference(count, due) <= slack, name,
              $sformatf("%0d in %0.6f us, %0.6f %s against %0.6f %s (%0d due, slack %0d)", count,
                        duration_ps / US, count / (duration_ps * 1.0e-12) / scale, unit, rate / scale, unit, due,
                        slack));
        $fdisplay(summary_file, "rate %s|%0d|%0.3f|%0.6f|%0.6f|%s", name, count, duration_ps,
                  count / (duration_ps * 1.0e-12) / scale, rate / scale, unit);
    endtask

    // Power up, train, and sync with the stimulus on
    task automatic power_up();
        logic [31:0] value;
        real limit;
        rst_n = 1'b0;
        #(2.0 * US);
        do
            @(posedge ref_clk);
        while (ref_edges % 5 != 0);
        #(370.0);
        rst_n = 1'b1;
        note("board reset released");
        limit = $realtime + 200.0 * US;
        do
            reg_read(ID, value);
        while (value != IDENTITY && $realtime < limit);
        check(value == IDENTITY, "identity after board reset", $sformatf("%08x", value));
        wait_register(STATUS, 32'h1f, 32'h17, 100.0, "clocks ready without phase fault", value);
        reg_write(TRAIN, 32'h33);
        wait_register(STATUS, 32'h3 << S_TRAINED, 32'h3 << S_TRAINED, 1500.0, "both inputs trained", value);
        check(value[S_TRAIN_ERROR +: 2] == 0 && value[S_RAMP_OK +: 4] == 4'hf && value[S_BEAT_CHOSEN],
              "training results", $sformatf("status %08x", value));
    endtask

    // Start a calibration over the host port and stop it once both accumulations end
    // The stop keeps the builder off, so every block stays on bank 0 for the
    // data check.
    real cal_taken_at;

    task automatic calibrate();
        logic [31:0] value;
        real limit;
        reg_write(CAL_PASSES, 32'd1);
        reg_write(CAL_BLOCKS, cal_blocks);
        reg_write(CAL_SETUP, SETUP_RESET);
        reg_write(SEQUENCE, COMMAND_CALIBRATE);
        reg_read(SEQUENCE_STATE, value);
        check(value[Q_BUSY] && !value[Q_FAILED], "calibrate command taken", $sformatf("SEQUENCE_STATE %08x", value));
        cal_taken_at = $realtime;
        wait_register(SEQUENCE_STATE, 32'hf, STATE_ACCUMULATING, 1000.0, "accumulating", value);
        check(cal_inject == 2'b11, "injection on while accumulating", $sformatf("cal_inject %b", cal_inject));

        // Poll until the solve starts, then stop
        limit = $realtime + (2.0 * cal_blocks + 64.0) * BLOCK_PS;
        do begin
            reg_read(SEQUENCE_STATE, value);
            if (value[3:0] != STATE_ACCUMULATING)
                break;
            #(20.0 * US);
        end while ($realtime < limit);
        check(value[3:0] == STATE_SOLVING && !value[Q_FAILED], "both accumulations end, solve starts",
              $sformatf("SEQUENCE_STATE %08x after %0.1f us", value, ($realtime - cal_taken_at) / US));
        reg_write(SEQUENCE, COMMAND_STOP);
        reg_read(SEQUENCE_STATE, value);
        check(value[4:0] == 5'd0, "stop before the build", $sformatf("SEQUENCE_STATE %08x", value));
        #(1.0 * US);
        check(cal_inject == 2'b00, "injection off after the stop", $sformatf("cal_inject %b", cal_inject));
    endtask

    // Watchdog, with every count printed as far as the run got
    initial begin
        #1;
        #(time_limit_us * US);
        check(1'b0, "watchdog", $sformatf("no result after %0.0f us", time_limit_us));
        close_frames();
        if (recording)
            evaluate();
        finish();
    end

    // Print and check every count once the run is complete
    task automatic evaluate();
        real    duration [2];
        longint window_count;
        longint words_in;
        string  label;

        for (int side = 0; side < 2; side++) begin
            label = $sformatf("input %0d", side);
            duration[side] = window_end[side] - window_start[side];
            window_count = window_last - window_first;
            if (window_end[side] > 1.0e29)
                check(1'b0, {label, " window"}, $sformatf("block %0d not reached", window_last));
            else
                check(window_count >= min_window_blocks, {label, " window"},
                      $sformatf("blocks %0d to %0d, %0.6f us from %0.3f us, at least %0d blocks", window_first,
                                window_last, duration[side] / US, window_start[side] / US, min_window_blocks));
            $fdisplay(summary_file, "window %0d %0d %0d %0.3f %0.3f", side, window_first, window_last,
                      window_start[side], window_end[side]);
            if (window_end[side] > 1.0e29)
                continue;

            // Converter pins, each within a word of its rate because the clocks wander against the window
            for (int c = 2 * side; c < 2 * side + 2; c++) begin
                rate_check($sformatf("converter %0d words at the pins", c), pin_words[c], duration[side],
                           CONVERTER_RATE, 1, "MS/s", 1.0e6);
                rate_check($sformatf("converter %0d data clock edges", c), pin_edges[c], duration[side],
                           DATA_CLOCK, 1, "MHz", 1.0e6);
            end

            // Capture output, processing clock and tap port, all on the schedule of the window
            rate_check({label, " composite samples at the capture output"}, 2 * capture_words[side],
                       duration[side], INPUT_RATE, 0, "MS/s", 1.0e6);
            rate_check({label, " processing clock cycles"}, proc_cycles[side], duration[side], PROCESSING_CLOCK, 0,
                       "MHz", 1.0e6);
            rate_check({label, " blocks at the tap port"}, tap_blocks[side], duration[side], BLOCK_RATE, 0,
                       "k blocks/s", 1.0e3);

            // Link pins
            rate_check({label, " link clock"}, link_edges[side] / 2, duration[side], LINK_CLOCK, 0, "MHz", 1.0e6);
            for (int l = 8 * side; l < 8 * side + 8; l++)
                rate_check($sformatf("link lane %0d bits", l), lane_bits[l], duration[side], LANE_RATE, 0, "Mb/s",
                           1.0e6);
            rate_check({label, " frame pulses"}, frame_pulses[side], duration[side], FRAME_RATE, 0, "M frames/s",
                       1.0e6);
            rate_check({label, " data frames received"}, window_frames[side], duration[side], FRAME_RATE, 0,
                       "M frames/s", 1.0e6);
            rate_check({label, " composite samples at the link"}, window_samples[side], duration[side], INPUT_RATE,
                       0, "MS/s", 1.0e6);
            rate_check({label, " blocks at the link"}, window_blocks[side], duration[side], BLOCK_RATE, 0,
                       "k blocks/s", 1.0e3);
            check(window_blocks[side] > 0 && window_samples[side] == BLOCK_INDEX * window_blocks[side],
                  {label, " new samples per block"},
                  $sformatf("%0d samples in %0d blocks", window_samples[side], window_blocks[side]));
            check(edge_gap_low[side] > 2073.0 && edge_gap_high[side] < 2093.0, {label, " link clock edge spacing"},
                  $sformatf("%0.0f to %0.0f ps", edge_gap_low[side], edge_gap_high[side]));
            begin
                int quiet;
                quiet = 0;
                for (int l = 8 * side; l < 8 * side + 8; l++)
                    quiet += lane_toggles[l] < lane_bits[l] / 8;
                check(quiet == 0, {label, " every lane toggles"}, $sformatf("%0d lanes toggle on fewer than one bit in eight", quiet));
            end

            // Samples kept from the pins through the capture to the link
            words_in = pin_words[2 * side] < pin_words[2 * side + 1] ? pin_words[2 * side] : pin_words[2 * side + 1];
            check(difference(2 * words_in, 2 * capture_words[side]) <= 2 &&
                  window_samples[side] == 2 * capture_words[side], {label, " samples conserved in the window"},
                  $sformatf("%0d and %0d words at the pins, %0d samples at the capture output, %0d at the link",
                            pin_words[2 * side], pin_words[2 * side + 1], 2 * capture_words[side],
                            window_samples[side]));
        end

        if (window_end[0] < 1.0e29)
            rate_check("accumulator clock cycles", acc_window_cycles, window_end[0] - window_start[0],
                       ACCUMULATOR_CLOCK, 0, "MHz", 1.0e6);

        // Whole run, sample by sample
        for (int side = 0; side < 2; side++) begin
            label = $sformatf("input %0d", side);
            check(chain_zero[side] >= 0 && capture_wrong[side] == 0 && capture_checked[side] >= longint'(blocks) * HOP,
                  {label, " capture output in stimulus order"},
                  $sformatf("%0d words from stimulus word %0d, %0d out of order", capture_checked[side],
                            chain_zero[side], capture_wrong[side]));
            check(training_frames[side] >= TRAINING_FRAMES && training_late[side] == 0 && other_frames[side] == 0,
                  {label, " training frames then data"},
                  $sformatf("%0d training frames, %0d after the first data frame, %0d of no type",
                            training_frames[side], training_late[side], other_frames[side]));
            check(data_frames[side] == longint'(blocks) * (BLOCK_INDEX / FRAME_SAMPLES) && index_breaks[side] == 0,
                  {label, " header index in sequence"},
                  $sformatf("%0d data frames, %0d due, %0d breaks", data_frames[side],
                            longint'(blocks) * (BLOCK_INDEX / FRAME_SAMPLES), index_breaks[side]));
            check(lost_frames[side] == 0 && bank_frames[side] == 0, {label, " alignment and bank in the headers"},
                  $sformatf("%0d frames with alignment lost, %0d on bank 1", lost_frames[side], bank_frames[side]));
            check(framing_errors[side] == 0, {label, " link framing"}, $sformatf("%0d errors", framing_errors[side]));
            $fdisplay(summary_file, "zero %0d %0d", side, chain_zero[side]);
            $fdisplay(summary_file, "frames %0d %0d %0d", side, training_frames[side], data_frames[side]);
        end

        // Buffer margin over the whole run
        check(margins[0].monitor.passed(), "input 0 elastic buffer margin", margins[0].monitor.summary());
        check(margins[1].monitor.passed(), "input 1 elastic buffer margin", margins[1].monitor.summary());

        // Accumulators during the calibration
        for (int side = 0; side < 2; side++) begin
            real span_ps;
            real span_taps;
            label = $sformatf("input %0d accumulator", side);
            check(calibrating_frames[side] > 0, {label, " calibrating bit in the headers"},
                  $sformatf("%0d frames", calibrating_frames[side]));
            check(acc_summed[side] == cal_blocks && acc_issues[side] == longint'(cal_blocks) * SUM_STEPS,
                  {label, " blocks summed"}, $sformatf("%0d blocks, %0d steps, %0d due", acc_summed[side],
                                                       acc_issues[side], cal_blocks));
            check(acc_taken[side] >= cal_blocks && acc_back_to_back[side] == 0 && acc_two_skipped[side] == 0 &&
                  acc_short[side] == 0, {label, " every second block taken"},
                  $sformatf("%0d taken of %0d offered from the first, %0d back to back, %0d gaps of two, %0d not of %0d taps",
                            acc_taken[side], acc_offered[side], acc_back_to_back[side], acc_two_skipped[side],
                            acc_short[side], TAPS));
            if (acc_first_block[side] < 0 || acc_first_block[side] + 2 * cal_blocks >= block_times[side].size()) begin
                check(1'b0, {label, " bins per second"}, "accumulation not inside the run");
                continue;
            end

            // From the first taken block to the block after the last one's skipped partner
            span_ps = block_times[side][acc_first_block[side] + 2 * cal_blocks] - block_times[side][acc_first_block[side]];
            span_taps = acc_taps[side];
            check(acc_taps[side] == longint'(cal_blocks) * TAPS &&
                  span_taps / (span_ps * 1.0e-12) >= BINS_NEEDED &&
                  difference(longint'(span_ps), longint'(2.0 * cal_blocks * BLOCK_PS)) <= 4,
                  {label, " bins per second"},
                  $sformatf("%0d values in %0d blocks over %0.6f us, %0.4f M/s, %0.1f M/s needed", acc_taps[side],
                            cal_blocks, span_ps / US, span_taps / (span_ps * 1.0e-12) / 1.0e6, BINS_NEEDED / 1.0e6));
            $fdisplay(summary_file, "rate input %0d accumulated values|%0d|%0.3f|%0.6f|%0.6f|M/s", side,
                      acc_taps[side], span_ps, span_taps / (span_ps * 1.0e-12) / 1.0e6, BINS_NEEDED / 1.0e6);
            check(acc_summed[side] > 1 && acc_issues_before_last[side] == longint'(acc_summed[side] - 1) * SUM_STEPS &&
                  difference(acc_last_cycle[side] - acc_first_cycle[side],
                             longint'(acc_summed[side] - 1) * PAIR_CYCLES) <= 4,
                  {label, " sum port load at 80 MHz"},
                  $sformatf("%0d steps in %0d cycles between the first and the last block, %0.2f%% of the port",
                            acc_issues_before_last[side], acc_last_cycle[side] - acc_first_cycle[side],
                            200.0 * acc_issues_before_last[side] / real'(acc_last_cycle[side] - acc_first_cycle[side])));
        end
    endtask

    logic [31:0] value;
    longint      segment_start;

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        void'($value$plusargs("out=%s", out));
        void'($value$plusargs("blocks=%d", blocks));
        void'($value$plusargs("window_first=%d", window_first));
        void'($value$plusargs("window_last=%d", window_last));
        void'($value$plusargs("min_window_blocks=%d", min_window_blocks));
        void'($value$plusargs("cal_blocks=%d", cal_blocks));
        void'($value$plusargs("cal_start=%d", cal_start));
        void'($value$plusargs("time_limit_us=%f", time_limit_us));
        void'($value$plusargs("plant=%s", plant));
        void'($value$plusargs("plant_block=%d", plant_block));
        plant_drop_sample = plant == "drop_sample";
        plant_count = plant == "count";
        plant_drop_frame = plant == "drop_frame";
        if (window_last == 0)
            window_last = blocks - 2;

        // Load the stimulus and open the records
        for (int i = 0; i < STREAM_DEPTH; i++) begin
            stimulus0[i] = 'x;
            stimulus1[i] = 'x;
        end
        $readmemh($sformatf("%s/stim0.hex", vectors), stimulus0);
        $readmemh($sformatf("%s/stim1.hex", vectors), stimulus1);
        frames_file[0] = $fopen($sformatf("%s/frames0.txt", out), "w");
        frames_file[1] = $fopen($sformatf("%s/frames1.txt", out), "w");
        summary_file = $fopen($sformatf("%s/summary.txt", out), "w");
        check(frames_file[0] != 0 && frames_file[1] != 0 && summary_file != 0, "records open", out);
        check(blocks > 0 && window_first > 0 && window_last > window_first && window_last <= blocks &&
              cal_blocks > 0 && cal_start + 2 * cal_blocks + 40 < blocks &&
              blocks * HOP + 8192 <= STREAM_DEPTH && !$isunknown(stimulus0[blocks * HOP + 4096]) &&
              !$isunknown(stimulus1[blocks * HOP + 4096]), "run settings",
              $sformatf("%0d blocks, window %0d to %0d, %0d accumulated from block %0d, %0d stimulus words",
                        blocks, window_first, window_last, cal_blocks, cal_start, STREAM_DEPTH));
        check(plant == "" || plant_drop_sample || plant_count || plant_drop_frame, "plant name", plant);
        if (plant != "")
            note($sformatf("plant %s at block %0d", plant, plant_block));
        if (failed != 0)
            finish();

        // Bring-up and banks
        power_up();
        for (int side = 0; side < 2; side++)
            for (int bank = 0; bank < 2; bank++)
                preload_bank(side, bank);
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b0101, "bank 0 requested on both chains", $sformatf("%x", value[3:0]));

        // Sync with the stimulus starting a little ahead of the write
        do
            @(posedge ref_clk);
        while (ref_edges % 10 != 0);
        segment_start = converter_sample[0] + 16;
        for (int c = 0; c < 4; c++) begin
            converter_start[c] = segment_start;
            converter_mode[c] = MODE_DATA;
        end
        recording = 1'b1;
        synced = 1'b1;
        note($sformatf("sync, stimulus from pin sample %0d", segment_start));
        $fdisplay(summary_file, "start %0d", segment_start);
        reg_write(SYNC, 32'h1);

        // Calibration once the window runs
        wait (block_reached[0] >= cal_start && block_reached[1] >= cal_start);
        note($sformatf("block %0d on both links, calibration starts", cal_start));
        calibrate();

        wait (run_complete[0] && run_complete[1]);
        note($sformatf("%0d blocks on both links", blocks));
        reg_read(STATUS, value);
        check(value[S_CHAIN_ORDER +: 4] == 0 && value[S_ACTIVE_BANK +: 2] == 0, "no order error, bank 0 active",
              $sformatf("status %08x", value));
        close_frames();
        evaluate();
        finish();
    end

endmodule
