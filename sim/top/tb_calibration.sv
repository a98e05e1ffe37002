// Calibration testbench
`timescale 1ps/1ps

// Internal paths. The accumulator is probed for the blocks it takes and its
// sums, the builder and solver for the timing of the control resets, and
// the chains for the bank preload and the request levels they see.
`define ACCUMULATOR(side) dut.sides[side].accumulator
`define ACC_COMMIT(side) `ACCUMULATOR(side).commit_pointer
`define ACC_PROC_RESET(side) `ACCUMULATOR(side).proc_side_rst
`define ACC_SUMS(side) `ACCUMULATOR(side).sum_ram.memory
`define SOLVER dut.solver
`define BUILDER dut.builder
`define SEQUENCER dut.sequence_control
`define CHAIN(side) dut.sides[side].chain
`define SYNC_REQUEST dut.sync_request
`define SIDE(side) dut.sides[side]
`ifdef TOP_TRACK_ACCUMULATOR
`define ACC_CLEAN(side) `ACCUMULATOR(side).clean_only
`define ACC_SKIPPED(side) `ACCUMULATOR(side).skipped
`else
`define ACC_CLEAN(side) 1'b0
`define ACC_SKIPPED(side) 16'd0
`endif

module tb_calibration #(
    parameter int STREAM_DEPTH = 1 << 21,
    parameter int START_LIMIT  = 26,

    // Compare 64 ramp words after the slip search, not the 32768 of the image
    parameter int TRAIN_CHECK_WORDS = 64
);

    localparam logic [6:0] ID = 7'h00, STATUS = 7'h01, SYNC = 7'h02, BANK_REQUEST = 7'h03,
                           COEF_ADDRESS = 7'h04, CONVERTER = 7'h08, RESET = 7'h09, TRAIN = 7'h0a,
                           SEQUENCE = 7'h10, SEQUENCE_STATE = 7'h11, CAL_PASSES = 7'h12,
                           CAL_BLOCKS = 7'h13, CAL_SETUP = 7'h14, CAL_STATUS = 7'h15,
                           CAL_CLIPPED = 7'h16, THETA0_GAIN = 7'h18, THETA1_GAIN = 7'h1c,
                           ADC_SPI = 7'h20, ADC_SPI_STATUS = 7'h21, COEF_DATA_HIGH = 7'h07,
                           TRACK_BLOCKS = 7'h50, TRACK_SETUP = 7'h51, TRACK_STATUS = 7'h52,
                           TRACK_UPDATES = 7'h53, TRACK_SKIPPED = 7'h54, TRACK_LIMIT = 7'h55,
                           TRACK_PAIRS = 7'h56, REFERENCE0_GAIN = 7'h58, REFERENCE1_GAIN = 7'h5c;

    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;
    localparam logic [31:0] PASSES_RESET = 32'h1, BLOCKS_RESET = 32'h200_0000, SETUP_RESET = 32'h0010_0005;

    localparam int S_CLOCKS_READY = 4, S_RUN = 5, S_ACTIVE_BANK = 8, S_TRAINED = 14, S_CHAIN_ORDER = 16,
                   S_WRITE_REFUSED = 20, S_TRAIN_BUSY = 21, S_TRAIN_ERROR = 23;
    localparam int S_ALIGNMENT_LOST = 12;
    localparam int Q_BUSY = 4, Q_FAILED = 5, Q_SETTING_REFUSED = 6, Q_START_LIMIT = 7, Q_REFUSED = 8, Q_PASSES = 16,
                   Q_RESTARTED = 20;
    localparam int C_CHANGED = 10, C_SATURATED = 11, C_TILT = 12, C_INJECTION = 13;

    localparam int COMMAND_BRING_UP = 1, COMMAND_CALIBRATE = 2, COMMAND_TRACK = 5, COMMAND_STOP = 15;
    localparam int STATE_SETTLING = 4, STATE_ACCUMULATING = 5, STATE_SOLVING = 6, STATE_BUILDING = 7,
                   STATE_TRACKING = 10;

    localparam real REF_PS = 10000.0;
    localparam real SPI_HALF_PS = 20000.0;
    localparam real US = 1.0e6;
    localparam int  LOG = 65536;
    localparam int  MODE_RAMP = 0;
    localparam int  MODE_DATA = 1;
    localparam int  TAPS = 1026;
    localparam int  BLOCK_INDEX = 1920;

    // Run settings
    string  vectors = "";
    string  out = ".";
    string  sequence_name = "ci";
    bit     host_bring_up = 1'b0;
    bit     shaping = 1'b0;
    int     cal_blocks = 4;
    int     cal_passes = 1;
    int     cal_setup = 32'h0010_0005;
    real    latency_centre_us = 42.8381;
    real    time_limit_us = 16000.0;
    int     build_words_at_reset = 400;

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
    wire         adc_spi_miso;
    wire  [3:0]  adc_rst_n;
    wire  [1:0]  cal_inject;
    wire  [1:0]  cal_shape;
    wire         flash_cs_n;
    wire         flash_mosi;
    wire  [1:0]  status_led;

    // The script shortens the start limit when mmc_top takes it as a parameter
`ifdef TOP_START_LIMIT
    mmc_top #(.START_LIMIT(START_LIMIT), .TRAIN_CHECK_WORDS(TRAIN_CHECK_WORDS)) dut (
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
        .adc_spi_miso (adc_spi_miso),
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

    // Converter setup ports, which switch the test ramp
    wire [3:0] spi_miso, spi_drive, test_ramp;

    for (genvar c = 0; c < 4; c++) begin : setup_ports
        adc_spi_model port (
            .sck        (adc_spi_sck),
            .cs_n       (adc_spi_cs_n[c]),
            .mosi       (adc_spi_mosi),
            .bus_idle   (&adc_spi_cs_n),
            .silent     (1'b0),
            .miso       (spi_miso[c]),
            .miso_drive (spi_drive[c]),
            .test_ramp  (test_ramp[c])
        );
    end

    assign adc_spi_miso = |(spi_miso & spi_drive);

    // Front ends and converters
    bit     armed = 1'b0;
    bit     host_ramp = 1'b1;
    longint data_start = 0;
    int     converter_mode [4];
    real    converter_offset [4];
    longint converter_sample [4];
    real    converter_time [4];
    bit     ignore_inject [2] = '{1'b0, 1'b0};
    bit     live [2] = '{1'b0, 1'b0};
    bit     bench_ramp [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit     shape_stuck = 1'b0;
    wire [1:0] shape_seen = shape_stuck ? 2'b00 : cal_shape;

    always @* begin
        for (int c = 0; c < 4; c++) begin
            converter_offset[c] = 3100.0 + ((c % 2) != 0 ? 5000.0 : 0.0);
            if (!armed || bench_ramp[c] || (host_bring_up ? host_ramp : test_ramp[c] === 1'b1))
                converter_mode[c] = MODE_RAMP;
            else
                converter_mode[c] = MODE_DATA;
        end
    end

    for (genvar side = 0; side < 2; side++) begin : inputs
        front_end_model #(.SIDE(side), .DEPTH(STREAM_DEPTH)) front_end (
            .inject        (cal_inject[side]),
            .shape         (shape_seen[side]),
            .ignore_inject (ignore_inject[side]),
            .shaping       (shaping),
            .live          (live[side]),
            .rst_n         (adc_rst_n[2 * side +: 2]),
            .mode          (converter_mode[2 * side +: 2]),
            .data_start    (data_start),
            .offset_ps     (converter_offset[2 * side +: 2]),
            .dco           (adc_dco[2 * side +: 2]),
            .lane          (adc_lane[8 * side +: 8]),
            .sample        (converter_sample[2 * side +: 2]),
            .sample_time   (converter_time[2 * side +: 2])
        );
    end

    // Pin time of every phase-0 sample
    real pin_time [2][LOG];

    always @(converter_sample[0])
        pin_time[0][converter_sample[0] % LOG] = converter_time[0];

    always @(converter_sample[2])
        pin_time[1][converter_sample[2] % LOG] = converter_time[2];

    // Records for the checker, closed before the cases that the checker does not model
    int events_file, frames_file [2], taps_file, sums_file, banks_file, tracked_file;
    bit records_open = 1'b1;

    task automatic event_line(input string text);
        if (records_open) begin
            $fdisplay(events_file, "%s", text);
            $fflush(events_file);
        end
    endtask

    // Injection pins for the checker
    always @(cal_inject)
        if (events_file != 0)
            event_line($sformatf("inject %0d %0d %0d", cal_inject[0] === 1'b1, cal_inject[1] === 1'b1,
                                 longint'($realtime)));

    // Link receivers, each frame recorded from the sync of the bring-up on
    logic         frame_toggle [2];
    logic [191:0] frame_words [2];
    longint       frame_time [2];
    longint       data_time [2];
    int           framing_errors [2];
    longint       frames_seen [2];
    longint       lane_ones [2];
    bit           recording = 1'b0;
    bit           zero_seen [2] = '{1'b0, 1'b0};
    int           framing_at_start [2] = '{0, 0};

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
            watch_header(side, frame_words[side][31:0]);
            if (recording && records_open) begin
                $fdisplay(frames_file[side], "%0d %048x", data_time[side], frame_words[side]);
                if (!zero_seen[side] && frame_words[side][31:28] == 4'b1010 && frame_words[side][23:0] == 0) begin
                    zero_seen[side] = 1'b1;
                    event_line($sformatf("zero %0d %0d", side, nearest_sample(side, data_time[side])));
                end
            end
        end
    end

    // Pin sample whose latency lies nearest the nominal one
    function automatic longint nearest_sample(input int side, input longint arrival);
        longint best;
        real distance;
        real best_distance;
        best = 0;
        best_distance = 1.0e30;
        for (longint p = converter_sample[2 * side]; p > converter_sample[2 * side] - 20000 && p >= 0; p--) begin
            distance = arrival - pin_time[side][p % LOG] - latency_centre_us * US;
            if (distance < 0.0)
                distance = -distance;
            if (distance < best_distance) begin
                best_distance = distance;
                best = p;
            end
        end
        return best;
    endfunction

    // Link headers, watched by the cases after the records close
    int header_bank [2] = '{-1, -1};
    int bank_changes [2] = '{0, 0};
    int changes_off_boundary [2] = '{0, 0};
    int training_seen [2] = '{0, 0};
    bit restarted [2] = '{1'b0, 1'b0};
    int data_seen [2] = '{0, 0};
    int lost_seen [2] = '{0, 0};

    // Changes of the alignment lost bit in the data headers, with the time
    // and the pin sample of the phase-0 converter at each
    bit      lost_now [2] = '{1'b0, 1'b0};
    int      lost_rises [2] = '{0, 0};
    realtime lost_rise_time [2] = '{-1.0, -1.0};
    realtime lost_fall_time [2] = '{-1.0, -1.0};
    longint  lost_rise_entry [2];
    longint  lost_fall_entry [2];

    task automatic watch_header(input int side, input logic [31:0] header);
        if (header[31:28] == 4'b0101) begin
            training_seen[side]++;
        end else if (header[31:28] == 4'b1010) begin
            if (training_seen[side] > 0 && header[23:0] == 0)
                restarted[side] = 1'b1;
            data_seen[side]++;
            if (header[26] && !lost_now[side]) begin
                lost_rises[side]++;
                if (lost_rise_time[side] < 0.0) begin
                    lost_rise_time[side] = $realtime;
                    lost_rise_entry[side] = converter_sample[2 * side] - data_start;
                end
            end else if (!header[26] && lost_now[side]) begin
                lost_fall_time[side] = $realtime;
                lost_fall_entry[side] = converter_sample[2 * side] - data_start;
            end
            lost_now[side] = header[26];
            if (header[26])
                lost_seen[side]++;
            if (header_bank[side] >= 0 && int'(header[24]) != header_bank[side]) begin
                bank_changes[side]++;
                if (header[23:0] % BLOCK_INDEX != 0)
                    changes_off_boundary[side]++;
            end
            header_bank[side] = int'(header[24]);
        end
    endtask

    // Bank used by each pair unit, which may change only on a block start
    int  unit_swaps [2] = '{0, 0};
    int  unit_swaps_off_boundary [2] = '{0, 0};

    for (genvar side = 0; side < 2; side++) begin : bank_watch
        wire proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;
        logic last_bank;
        logic last_start;

        always @(negedge proc_clk) begin
            if (`CHAIN(side).coefficients.active_bank !== last_bank && !$isunknown(last_bank)) begin
                unit_swaps[side]++;
                if (last_start !== 1'b1)
                    unit_swaps_off_boundary[side]++;
            end
            last_bank = `CHAIN(side).coefficients.active_bank;
            last_start = `CHAIN(side).coefficients.block_start;
        end
    end

    task automatic clear_watch();
        for (int side = 0; side < 2; side++) begin
            lost_rises[side] = 0;
            lost_rise_time[side] = -1.0;
            lost_fall_time[side] = -1.0;
            unit_swaps[side] = 0;
            unit_swaps_off_boundary[side] = 0;
            header_bank[side] = -1;
            bank_changes[side] = 0;
            changes_off_boundary[side] = 0;
            training_seen[side] = 0;
            restarted[side] = 1'b0;
            data_seen[side] = 0;
            lost_seen[side] = 0;
        end
    endtask

    // Results
    // With +repeat_shared the checks made outside the selected cases (the
    // bring-up, the closing of the records and the last MISO check) are
    // repeats of those that another run of the same build counts. They are
    // printed and their misses listed apart, so a sum over several runs
    // counts each check once.
    int passed = 0;
    int failed = 0;
    string misses [$];
    bit repeat_shared = 1'b0;
    bit in_case = 1'b0;
    int repeats_passed = 0;
    int repeats_failed = 0;
    string repeat_misses [$];

    task automatic check(bit condition, string name, string detail = "");
        string kind;
        kind = repeat_shared && !in_case ? "(repeat) " : "";
        if (condition && kind != "") begin
            repeats_passed++;
        end else if (kind != "") begin
            repeats_failed++;
            repeat_misses.push_back(name);
        end else if (condition) begin
            passed++;
        end else begin
            failed++;
            misses.push_back(name);
        end
        $display("[%9.3f us] %s %s%s %s", $realtime / US, condition ? "PASS" : "FAIL", kind, name, detail);
        $fflush();
    endtask

    task automatic note(string text);
        $display("[%9.3f us] %s", $realtime / US, text);
        $fflush();
    endtask

    task automatic finish();
        $fclose(events_file);
        $fclose(frames_file[0]);
        $fclose(frames_file[1]);
        $fclose(taps_file);
        $fclose(sums_file);
        $fclose(banks_file);
        $fclose(tracked_file);
        foreach (misses[i])
            $display("missed: %s", misses[i]);
        foreach (repeat_misses[i])
            $display("repeat missed: %s", repeat_misses[i]);
        if (repeat_shared)
            $display("%0d repeated checks passed, %0d failed", repeats_passed, repeats_failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    endtask

    // Host SPI frame, mode 0
    int miso_outside = 0;

    // The tracking cases read registers from a second process, so every
    // frame takes the bus first
    bit spi_busy = 1'b0;

    task automatic spi_take();
        while (spi_busy)
            #(1000);
        spi_busy = 1'b1;
    endtask

    // A frame can hold its last SCK rise until a bench event, so that a write
    // lands within a few control cycles of it
    bit spi_hold = 1'b0;

    // One process drives every frame, and the frame task only hands it the
    // request. Inlined at each of several hundred calls the frame made one
    // coroutine that the C++ compiler took over ten minutes on.
    bit          spi_go = 1'b0;
    bit          spi_done = 1'b0;
    bit          spi_read = 1'b0;
    bit          spi_hold_frame = 1'b0;
    logic [6:0]  spi_address;
    logic [31:0] spi_data;
    logic [31:0] spi_result;

    initial forever begin
        logic [47:0] bits;
        wait (spi_go);
        bits = {spi_read, spi_address, 8'h00, spi_data};
        spi_result = '0;
        host_cs_n = 1'b0;
        for (int e = 1; e <= 48; e++) begin
            host_mosi = bits[48 - e];
            if (e == 48 && spi_hold_frame)
                while (spi_hold)
                    #(1000);
            #(SPI_HALF_PS);
            if (e >= 17)
                spi_result[48 - e] = host_miso;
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
        spi_go = 1'b0;
        spi_done = 1'b1;
    end

    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] result, input bit hold = 1'b0);
        spi_take();
        spi_read = read;
        spi_address = address;
        spi_data = data;
        spi_hold_frame = hold;
        spi_done = 1'b0;
        spi_go = 1'b1;
        wait (spi_done);
        result = spi_result;
        spi_busy = 1'b0;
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
        real last_print;
        last_print = $realtime;
        limit = $realtime + timeout_us * US;
        do begin
            reg_read(address, seen);
            if ((seen & mask) == value)
                break;
            if ($realtime > last_print + 200.0 * US) begin
                note($sformatf("waiting for %s, register %02x reads %08x", name, address, seen));
                last_print = $realtime;
            end
            #(5.0 * US);
        end while ($realtime < limit);
        check((seen & mask) == value, name, $sformatf("register %02x reads %08x", address, seen));
    endtask

    // Coefficient banks loaded before the bring-up
    logic [71:0] bank_file [1024];

    task automatic preload_banks();
        for (int bank = 0; bank < 2; bank++) begin
            $readmemh($sformatf("%s/bank%0d.hex", vectors, bank), bank_file);
            for (int a = 0; a < 1024; a++) begin
                `CHAIN(0).coefficients.memory[{bank[0], a[9:0]}] = bank_file[a];
                `CHAIN(1).coefficients.memory[{bank[0], a[9:0]}] = bank_file[a];
            end
        end
    endtask

    task automatic dump_bank(input int side, input int bank, input string label, input string state);
        $fdisplay(banks_file, "bank %0d %0d %s %s", side, bank, label, state);
        for (int a = 0; a < 1024; a++)
            $fdisplay(banks_file, "%018x", side == 0 ? `CHAIN(0).coefficients.memory[{bank[0], a[9:0]}]
                                                     : `CHAIN(1).coefficients.memory[{bank[0], a[9:0]}]);
        $fflush(banks_file);
    endtask

    // Accumulator probes: accepted starts, committed tap blocks and the sums
    int          acc_id [2] = '{0, 0};
    int          acc_starts [2] = '{0, 0};
    realtime     acc_start_time [2] = '{-1.0, -1.0};
    realtime     acc_done_time [2] = '{-1.0, -1.0};
    int          acc_commits [2] = '{0, 0};
    logic [56:0] tap_block [2][TAPS];
    int          tap_count [2] = '{0, 0};
    logic [10:0] commit_last [2];
    int          commit_order [2] = '{0, 0};
    int          acc_dones [2] = '{0, 0};
    int          short_commits [2] = '{0, 0};
    int          cut_blocks [2] = '{0, 0};

    function automatic logic [245:0] sum_row(input int side, input int step);
        return side == 0 ? `ACC_SUMS(0)[step] : `ACC_SUMS(1)[step];
    endfunction

    task automatic dump_sums(input int side);
        logic [245:0] row;
        if (!records_open)
            return;
        $fdisplay(sums_file, "sums %0d %0d", side, acc_id[side]);
        for (int step = 1; step <= 511; step++) begin
            row = sum_row(side, step);
            $fdisplay(sums_file, "%016x", {3'b000, row[60:0]});
            $fdisplay(sums_file, "%016x", {3'b000, row[121:61]});
            $fdisplay(sums_file, "%016x", {{2{row[183]}}, row[183:122]});
            $fdisplay(sums_file, "%016x", {{2{row[245]}}, row[245:184]});
        end
        $fflush(sums_file);
    endtask

    task automatic dump_taps(input int side);
        bit halves;
        halves = tap_count[side] == TAPS;
        for (int i = 0; i < TAPS && halves; i++)
            halves = tap_block[side][i][56] == i[0];
        if (!halves) begin
            short_commits[side]++;
            note($sformatf("input %0d: committed block %0d has %0d taps or misplaced halves", side,
                           commit_order[side], tap_count[side]));
        end
        commit_order[side]++;
        if (!records_open)
            return;

        // Keep two taps of a tracking block, whose sums check the rest
        if (clean[side]) begin
            $fdisplay(tracked_file, "commit %0d %0d %0d %0d %0d %0d %014x %014x", side, acc_id[side], epoch[side],
                      block_index[side], tap_count[side], side == 0 ? `ACC_SKIPPED(0) : `ACC_SKIPPED(1),
                      tap_block[side][0][55:0], tap_block[side][1][55:0]);
            $fflush(tracked_file);
            return;
        end
        $fdisplay(taps_file, "block %0d %0d %0d", side, acc_id[side], commit_order[side]);
        for (int i = 0; i < TAPS; i++)
            $fdisplay(taps_file, "%014x", tap_block[side][i][55:0]);
        $fflush(taps_file);
    endtask

    bit two_spectra_set = 1'b0;

    // Tap blocks numbered from block 0 of each sync. A block whose first tap
    // comes more than 2 us after a sync request is block 0 of the new
    // schedule, because the new block 0 reaches the taps some 15 us later.
    int      epoch [2] = '{-1, -1};
    int      block_index [2] = '{-1, -1};
    bit      sync_pending [2] = '{1'b0, 1'b0};
    realtime sync_seen_time = -1.0;
    bit      sync_request_last = 1'b0;
    bit      clean [2] = '{1'b0, 1'b0};
    bit      first_tap_pending [2] = '{1'b0, 1'b0};
    realtime clean_start_time [2];
    bit      skipped_read_pending [2] = '{1'b0, 1'b0};
    event    tracked_done;

    always @(posedge dut.left_proc_clk) begin
        if (`SYNC_REQUEST === 1'b1 && !sync_request_last) begin
            sync_pending = '{1'b1, 1'b1};
            sync_seen_time = $realtime;
        end
        sync_request_last = `SYNC_REQUEST === 1'b1;
    end

    function automatic int next_epoch(input int side);
        return sync_pending[side] ? epoch[side] + 1 : epoch[side];
    endfunction

    function automatic int next_block(input int side);
        return sync_pending[side] ? 0 : block_index[side] + 1;
    endfunction

    for (genvar side = 0; side < 2; side++) begin : probes
        wire proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;

        always @(negedge dut.ctrl_clk) begin
            if (`ACCUMULATOR(side).start && `ACCUMULATOR(side).ready) begin
                acc_id[side]++;
                acc_starts[side]++;
                acc_start_time[side] = $realtime;
                commit_order[side] = 0;
                clean[side] = `ACC_CLEAN(side);
                event_line($sformatf("start %0d %0d %0d %0d %0d %0d %0d %0d %0d", side, acc_id[side],
                                     `ACCUMULATOR(side).blocks, `ACCUMULATOR(side).shift,
                                     `ACCUMULATOR(side).window,
                                     two_spectra_set ? (cal_shape[side] === 1'b1 ? 2 : 1) : 0, clean[side],
                                     next_epoch(side), next_block(side)));
                first_tap_pending[side] = clean[side];
                clean_start_time[side] = $realtime;
            end
            if (`ACCUMULATOR(side).done) begin
                acc_dones[side]++;
                acc_done_time[side] = $realtime;
                dump_sums(side);
                event_line($sformatf("done %0d %0d %0d %0d", side, acc_id[side], `ACCUMULATOR(side).clipped,
                                     `ACC_SKIPPED(side)));
                if (clean[side]) begin
                    skipped_read_pending[side] = 1'b1;
                    -> tracked_done;
                end
            end
        end

        always @(negedge proc_clk) begin
            if (`ACCUMULATOR(side).tap_valid) begin
                if (`ACCUMULATOR(side).tap_first) begin
                    if (tap_count[side] > 0 && tap_count[side] < TAPS)
                        cut_blocks[side]++;
                    if (sync_pending[side] && $realtime - sync_seen_time > 2.0 * US) begin
                        event_line($sformatf("epoch %0d %0d %0d %0d", side, epoch[side] + 1, block_index[side],
                                             tap_count[side]));
                        epoch[side]++;
                        block_index[side] = 0;
                        sync_pending[side] = 1'b0;
                    end else begin
                        block_index[side]++;
                    end
                    if (first_tap_pending[side]) begin
                        event_line($sformatf("first_tap %0d %0d %0d %0d %0d", side, acc_id[side], epoch[side],
                                             block_index[side], longint'(($realtime - clean_start_time[side]) / 1000.0)));
                        first_tap_pending[side] = 1'b0;
                    end
                    tap_count[side] = 0;
                end
                if (tap_count[side] < TAPS)
                    tap_block[side][tap_count[side]] = {`ACCUMULATOR(side).tap_half, `ACCUMULATOR(side).tap_data};
                tap_count[side]++;
            end
            if (`ACC_COMMIT(side) !== commit_last[side] && !`ACC_PROC_RESET(side) && !$isunknown(commit_last[side])) begin
                acc_commits[side]++;
                dump_taps(side);
            end
            commit_last[side] = `ACC_COMMIT(side);
        end
    end

    // Stream entry of word 0 of each schedule, found from the first eight
    // chain input words, so that the tracking cases can place bursts on exact
    // words of a block. The search fails where the stimulus repeats, as in
    // converter noise alone, and then logs -1.
    localparam int ZERO_WORDS = 8;
    localparam int ZERO_SEARCH = 8192;
    longint chain_zero [2] = '{-1, -1};
    int     chain_epoch [2] = '{-1, -1};

    function automatic logic [31:0] sent_word(input int side, input longint entry);
        return side == 0 ? inputs[0].front_end.converters[0].converter.stimulus[entry]
                         : inputs[1].front_end.converters[0].converter.stimulus[entry];
    endfunction

    function automatic longint filled_entry(input int side);
        return side == 0 ? inputs[0].front_end.filled : inputs[1].front_end.filled;
    endfunction

    task automatic find_chain_zero(input int side, input logic [31:0] words [ZERO_WORDS]);
        longint found;
        int hits;
        bit same;
        found = -1;
        hits = 0;
        for (longint entry = filled_entry(side) - ZERO_WORDS; entry >= 0 && entry > filled_entry(side) - ZERO_SEARCH;
             entry--) begin
            same = 1'b1;
            for (int i = 0; i < ZERO_WORDS && same; i++)
                same = sent_word(side, entry + i) == words[i];
            if (same) begin
                found = entry;
                hits++;
            end
        end
        chain_epoch[side]++;
        chain_zero[side] = hits == 1 ? found : -1;
        event_line($sformatf("chainzero %0d %0d %0d %0d", side, chain_epoch[side], chain_zero[side], hits));
    endtask

    for (genvar side = 0; side < 2; side++) begin : zero_watch
        wire proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;
        bit          armed_zero = 1'b0;
        bit          was_running = 1'b0;
        int          last_count;
        int          taken_words = 0;
        logic [31:0] words [ZERO_WORDS];

        always @(posedge proc_clk) begin
            if (`SIDE(side).chain_run && `SIDE(side).chain_count == 0 && (!was_running || last_count != 1151)) begin
                armed_zero = 1'b1;
                taken_words = 0;
            end
            was_running = `SIDE(side).chain_run;
            last_count = `SIDE(side).chain_count;
            if (armed_zero && `SIDE(side).chain_valid) begin
                words[taken_words] = `SIDE(side).chain_word;
                taken_words++;
                if (taken_words == ZERO_WORDS) begin
                    armed_zero = 1'b0;
                    if (recording)
                        find_chain_zero(side, words);
                end
            end
        end
    end

    // Builder and solver probes, read to time the control resets
    int  build_words = 0;
    int  build_starts = 0;
    int  build_words_at_ctrl_reset = -1;
    bit  builder_busy_at_ctrl_reset = 1'b0;
    bit  solver_busy_at_ctrl_reset = 1'b0;
    int  build_chain_seen = -1;
    int  build_bank_seen = -1;

    always @(negedge dut.ctrl_clk) begin
        if (`BUILDER.start && !`BUILDER.busy) begin
            build_words = 0;
            build_starts++;
        end
        if (`BUILDER.coef_we) begin
            build_words++;
            build_chain_seen = `BUILDER.coef_chain;
            build_bank_seen = `BUILDER.coef_bank;
        end
    end

    always @(posedge dut.ctrl_rst) begin
        builder_busy_at_ctrl_reset = `BUILDER.busy;
        solver_busy_at_ctrl_reset = `SOLVER.busy;
        build_words_at_ctrl_reset = build_words;
    end

    // Request levels seen by each chain, watched for a forbidden bank
    int forbidden [2] = '{-1, -1};
    int forbidden_cycles [2] = '{0, 0};

    always @(negedge dut.left_proc_clk)
        if (forbidden[0] >= 0 && `CHAIN(0).bank_req == 2'(1 << forbidden[0]))
            forbidden_cycles[0]++;

    always @(negedge dut.right_proc_clk)
        if (forbidden[1] >= 0 && `CHAIN(1).bank_req == 2'(1 << forbidden[1]))
            forbidden_cycles[1]++;

    // Request levels of chain 0 while two requests meet
    logic [1:0] replaced_level = 2'b00;
    logic [1:0] kept_level = 2'b00;
    real        replaced_seen = -1.0;
    real        kept_seen = -1.0;
    real        boundary_from = 1.0e30;
    real        boundary_after = -1.0;

    always @(posedge `CHAIN(0).coefficients.block_start)
        if ($realtime > boundary_from && boundary_after < 0.0)
            boundary_after = $realtime;

    always @(negedge dut.left_proc_clk)
        if (replaced_level != 2'b00) begin
            if (replaced_seen < 0.0 && `CHAIN(0).bank_req == replaced_level)
                replaced_seen = $realtime;
            else if (replaced_seen > 0.0 && kept_seen < 0.0 && `CHAIN(0).bank_req == kept_level)
                kept_seen = $realtime;
        end

    // Pass boundaries inside one calibrate command
    string pass_base = "";
    string pass_kind = "";
    int    pass_total = 1;
    logic [3:0] passes_done_last = '0;

    always @(negedge dut.ctrl_clk) begin
        if (`SEQUENCER.busy && `SEQUENCER.passes_done != passes_done_last && `SEQUENCER.passes_done != 0 &&
            int'(`SEQUENCER.passes_done) < pass_total)
            event_line($sformatf("pass %s.%0d %s", pass_base, `SEQUENCER.passes_done + 1, pass_kind));
        passes_done_last = `SEQUENCER.passes_done;
    end

    // Watchdog
    // Watchdog, which a long case can move on
    initial begin
        #1;
        while ($realtime < time_limit_us * US)
            #(100.0 * US);
        check(1'b0, "watchdog", $sformatf("no result after %0.0f us", time_limit_us));
        finish();
    end

    // Power up and wait for the clocks
    task automatic power_up();
        logic [31:0] value;
        real limit;
        rst_n = 1'b0;
        #(2.0 * US + 370.0);
        rst_n = 1'b1;
        note("board reset released");
        limit = $realtime + 200.0 * US;
        do
            reg_read(ID, value);
        while (value != IDENTITY && $realtime < limit);
        check(value == IDENTITY, "identity after board reset", $sformatf("%08x", value));
        wait_register(STATUS, 32'h1f, 32'h17, 100.0, "clocks ready without phase fault", value);
        wait_register(SEQUENCE_STATE, 32'h1 << Q_BUSY, 32'h0, 100.0, "test pattern read-back ends", value);
    endtask

    // Bring-up by the sequencer, or by the host as the main-path bench does
    task automatic bring_up();
        logic [31:0] value;
        data_start = converter_sample[0] + 16;
        event_line($sformatf("stream %0d", data_start));
        if (host_bring_up) begin
            reg_write(TRAIN, 32'h33);
            wait_register(STATUS, 32'h3 << S_TRAINED, 32'h3 << S_TRAINED, 1500.0, "both inputs trained", value);
            armed = 1'b1;
            host_ramp = 1'b0;
            #(1.0 * US);
            reg_write(SYNC, 32'h1);
        end else begin
            armed = 1'b1;
            reg_write(SEQUENCE, COMMAND_BRING_UP);
            reg_read(SEQUENCE_STATE, value);
            check(value[Q_BUSY], "bring-up command taken", $sformatf("SEQUENCE_STATE %08x", value));
            wait_register(SEQUENCE_STATE, 32'h1 << Q_BUSY, 32'h0, 2500.0, "bring-up ends", value);
            check(!value[Q_FAILED], "bring-up without failure", $sformatf("SEQUENCE_STATE %08x", value));
            check(test_ramp == 4'b0000, "test ramp off on every converter", $sformatf("%b", test_ramp));
        end
        wait_register(STATUS, 32'h3 << S_RUN, 32'h3 << S_RUN, 200.0, "both schedules run", value);
        check(value[S_TRAINED +: 2] == 2'b11 && value[S_TRAIN_ERROR +: 2] == 2'b00, "both inputs trained",
              $sformatf("status %08x", value));
    endtask

    // Start recording at the sync, then wait for block 0 of both links
    always @(posedge dut.left_proc_clk)
        if (armed && `SYNC_REQUEST && !recording && records_open) begin
            recording = 1'b1;
            framing_at_start[0] = framing_errors[0];
            framing_at_start[1] = framing_errors[1];
        end

    task automatic wait_block_zero();
        real limit;
        limit = $realtime + 200.0 * US;
        while (!(zero_seen[0] && zero_seen[1]) && $realtime < limit)
            #(1.0 * US);
        check(zero_seen[0] && zero_seen[1], "block 0 on both links after the sync",
              $sformatf("input 0 %0d, input 1 %0d", zero_seen[0], zero_seen[1]));
    endtask

    task automatic set_calibration(input string name);
        logic [31:0] passes, blocks, setup;
        reg_write(CAL_PASSES, cal_passes);
        reg_write(CAL_BLOCKS, cal_blocks);
        reg_write(CAL_SETUP, cal_setup);
        reg_read(CAL_PASSES, passes);
        reg_read(CAL_BLOCKS, blocks);
        reg_read(CAL_SETUP, setup);
        check(passes == cal_passes && blocks == cal_blocks && setup == cal_setup, {name, ": settings taken"},
              $sformatf("CAL_PASSES %0d, CAL_BLOCKS %0d, CAL_SETUP %08x", passes, blocks, setup));
        two_spectra_set = setup[5];
    endtask

    // Parameter words through the THETA registers
    task automatic read_theta(input string label, output logic [31:0] theta [6]);
        for (int i = 0; i < 3; i++) begin
            reg_read(THETA0_GAIN + 7'(i), theta[i]);
            reg_read(THETA1_GAIN + 7'(i), theta[3 + i]);
        end
        event_line($sformatf("theta %s %0d %0d %0d %0d %0d %0d", label, $signed(theta[0]), $signed(theta[1]),
                             $signed(theta[2]), $signed(theta[3]), $signed(theta[4]), $signed(theta[5])));
    endtask

    // Set when a case leaves SEQUENCE_STATE bit 20 set for the next command to clear
    bit restart_flag_left = 1'b0;

    // Start a calibrate command and log the pass for the checker
    task automatic start_calibrate(input string label, input string kind, input int passes);
        logic [31:0] value;
        pass_base = label;
        pass_kind = kind;
        pass_total = passes;
        event_line($sformatf("pass %s %s", passes > 1 ? {label, ".1"} : label, kind));
        reg_write(SEQUENCE, COMMAND_CALIBRATE);
        reg_read(SEQUENCE_STATE, value);
        check(value[Q_BUSY], {label, ": calibrate command taken"}, $sformatf("SEQUENCE_STATE %08x", value));
        if (restart_flag_left) begin
            check(!value[Q_RESTARTED], {label, ": SEQUENCE_STATE bit 20 of the last command cleared by this one"},
                  $sformatf("SEQUENCE_STATE %08x", value));
            restart_flag_left = 1'b0;
        end
    endtask

    // Poll the sequencer state until it shows a step, sampling the injection pins there
    task automatic wait_state(input string label, input int code, input real timeout_us, output bit reached);
        logic [31:0] value;
        real limit;
        limit = $realtime + timeout_us * US;
        reached = 1'b0;
        do begin
            reg_read(SEQUENCE_STATE, value);
            if (value[3:0] == 4'(code))
                reached = 1'b1;
            else if (!value[Q_BUSY])
                break;
            else
                #(2.0 * US);
        end while (!reached && $realtime < limit);
        check(reached, $sformatf("%s: sequencer reaches state %0d", label, code), $sformatf("SEQUENCE_STATE %08x", value));
    endtask

    task automatic wait_idle(input string label, input real timeout_us, output logic [31:0] value);
        real limit;
        real last_print;
        limit = $realtime + timeout_us * US;
        last_print = $realtime;
        do begin
            #(20.0 * US);
            reg_read(SEQUENCE_STATE, value);
            if ($realtime > last_print + 500.0 * US) begin
                note($sformatf("%s: SEQUENCE_STATE %08x", label, value));
                last_print = $realtime;
            end
        end while (value[Q_BUSY] && $realtime < limit);
        check(!value[Q_BUSY] && !value[Q_FAILED], {label, ": calibrate command ends without failure"},
              $sformatf("SEQUENCE_STATE %08x", value));
    endtask

    // Results of a finished pass
    task automatic pass_results(input string label, output logic [31:0] status, output logic [31:0] theta [6]);
        logic [31:0] clipped;
        reg_read(CAL_STATUS, status);
        reg_read(CAL_CLIPPED, clipped);
        event_line($sformatf("cal_status %s %08x", label, status));
        event_line($sformatf("cal_clipped %s %08x", label, clipped));
        read_theta(label, theta);
        note($sformatf("%s: CAL_STATUS %08x, CAL_CLIPPED %08x, theta %0d %0d %0d, %0d %0d %0d", label, status,
                       clipped, $signed(theta[0]), $signed(theta[1]), $signed(theta[2]), $signed(theta[3]),
                       $signed(theta[4]), $signed(theta[5])));
    endtask

    // Register access in the first control cycle after a reset ends
    function automatic bit domain_in_reset(input int domain);
        case (domain)
            0: return dut.left_rst;
            1: return dut.right_rst;
            2: return dut.acc_rst;
            default: return dut.ctrl_rst;
        endcase
    endfunction

    task automatic domain_reset(input string name, input int domain);
        logic [31:0] value;
        bit ready_seen;
        reg_write(RESET, 1 << domain);
        while (!domain_in_reset(domain))
            #(1000);
        note($sformatf("%s reset asserted", name));
        ready_seen = 1'b0;
        while (domain_in_reset(domain)) begin
            ready_seen |= `ACCUMULATOR(0).ready || `ACCUMULATOR(1).ready;
            #(1000);
        end
        if (domain == 2)
            check(!ready_seen, {name, " reset: no accumulator ready during it"});
        @(posedge dut.ctrl_clk);
        reg_read(ID, value);
        check(value == IDENTITY, {name, " reset: first access after it"}, $sformatf("ID %08x", value));
    endtask

    // Outcome of a control reset during a calibrate command
    task automatic control_reset_outcome(input string label, input logic [31:0] theta_before [6],
                                         input logic [1:0] banks_before);
        logic [31:0] value;
        logic [31:0] theta [6];
        bit same;
        check(cal_inject === 2'b00, {label, ": injection off after the reset"}, $sformatf("cal_inject %b", cal_inject));
        reg_read(SEQUENCE_STATE, value);
        check(value[4:0] == 5'd0, {label, ": sequencer idle"}, $sformatf("SEQUENCE_STATE %08x", value));
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == banks_before, {label, ": active banks kept"},
              $sformatf("status %08x, before %b", value, banks_before));
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == {banks_before[1], !banks_before[1], banks_before[0], !banks_before[0]},
              {label, ": request levels reloaded from the active banks"}, $sformatf("BANK_REQUEST %x", value[3:0]));
        begin
            logic [31:0] passes, blocks, setup, status;
            reg_read(CAL_PASSES, passes);
            reg_read(CAL_BLOCKS, blocks);
            reg_read(CAL_SETUP, setup);
            reg_read(CAL_STATUS, status);
            check(passes == PASSES_RESET && blocks == BLOCKS_RESET && setup == SETUP_RESET,
                  {label, ": calibration settings back to their reset values"},
                  $sformatf("CAL_PASSES %0d, CAL_BLOCKS %08x, CAL_SETUP %08x", passes, blocks, setup));
            check(status == 0, {label, ": CAL_STATUS at its reset value"}, $sformatf("%08x", status));
        end
        read_theta(label, theta);
        same = 1'b1;
        for (int i = 0; i < 6; i++)
            same &= theta[i] == theta_before[i];
        check(same, {label, ": theta kept"}, $sformatf("%0d %0d %0d, %0d %0d %0d", $signed(theta[0]),
              $signed(theta[1]), $signed(theta[2]), $signed(theta[3]), $signed(theta[4]), $signed(theta[5])));
    endtask

    // Sequence of the CI run
    task automatic run_ci();
        logic [31:0] value, status;
        logic [31:0] theta1 [6];
        logic [31:0] theta2 [6];
        logic [31:0] theta3 [6];
        bit reached;
        logic [1:0] banks;
        int starts_before [2];
        int commits_before [2];
        real limit;

        // Pass 1 from the identity kernels, both inputs changed and swapped
        set_calibration("pass1");
        start_calibrate("pass1", "complete", 1);
        wait_state("pass1", STATE_ACCUMULATING, 400.0, reached);
        check(cal_inject === 2'b11, "pass1: injection on both inputs while accumulating", $sformatf("%b", cal_inject));
        wait_idle("pass1", 6000.0, value);
        check(value[Q_PASSES +: 4] == 1, "pass1: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        check(cal_inject === 2'b00, "pass1: injection off at the end", $sformatf("%b", cal_inject));
        pass_results("pass1", status, theta1);
        check(status[C_CHANGED] && status[16 + C_CHANGED] && status[C_INJECTION:C_SATURATED] == 0 &&
              status[16 + C_INJECTION:16 + C_SATURATED] == 0, "pass1: theta of both inputs changed, no flag",
              $sformatf("CAL_STATUS %08x", status));
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == 2'b11 && !value[S_WRITE_REFUSED], "pass1: both chains swapped to bank 1",
              $sformatf("status %08x", value));
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b1010, "pass1: request levels name bank 1 only", $sformatf("%x", value[3:0]));
        dump_bank(0, 1, "pass1", "built");
        dump_bank(1, 1, "pass1", "built");

        // Pass 2 with an accumulator reset in mid-accumulation and shift 0.
        // Input 0 gets no injection and input 1 saturates, so neither theta
        // changes.
        ignore_inject[0] = 1'b1;
        reg_write(CAL_SETUP, cal_setup & ~32'hf);
        starts_before = acc_starts;
        start_calibrate("pass2", "complete", 1);
        wait_state("pass2", STATE_ACCUMULATING, 400.0, reached);
        commits_before = acc_commits;
        limit = $realtime + 100.0 * US;
        while ((acc_commits[0] == commits_before[0] || acc_commits[1] == commits_before[1]) && $realtime < limit)
            #(1.0 * US);
        check(acc_commits[0] > commits_before[0] && acc_commits[1] > commits_before[1],
              "pass2: accumulation under way before the reset",
              $sformatf("%0d and %0d blocks committed", acc_commits[0] - commits_before[0],
                        acc_commits[1] - commits_before[1]));
        domain_reset("pass2: accumulator", 2);
        wait_idle("pass2", 6000.0, value);
        check(acc_starts[0] - starts_before[0] == 2 && acc_starts[1] - starts_before[1] == 2,
              "pass2: accumulation restarted after the reset",
              $sformatf("%0d and %0d starts in the pass", acc_starts[0] - starts_before[0],
                        acc_starts[1] - starts_before[1]));
        check(value[Q_PASSES +: 4] == 1, "pass2: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        pass_results("pass2", status, theta2);
        check(status[C_INJECTION] && !status[C_CHANGED], "pass2: injection missing on input 0, theta kept",
              $sformatf("CAL_STATUS %08x", status));
        check(status[16 + C_SATURATED] && !status[16 + C_CHANGED], "pass2: saturation on input 1, theta kept",
              $sformatf("CAL_STATUS %08x", status));
        check(theta2[0] == theta1[0] && theta2[1] == theta1[1] && theta2[2] == theta1[2] &&
              theta2[3] == theta1[3] && theta2[4] == theta1[4] && theta2[5] == theta1[5],
              "pass2: THETA registers unchanged",
              $sformatf("%0d %0d %0d, %0d %0d %0d", $signed(theta2[0]), $signed(theta2[1]), $signed(theta2[2]),
                        $signed(theta2[3]), $signed(theta2[4]), $signed(theta2[5])));
        reg_read(CAL_CLIPPED, value);
        check(value[15:0] == 0 && value[31:16] != 0, "pass2: saturated parts counted on input 1 only",
              $sformatf("CAL_CLIPPED %08x", value));
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == 2'b11, "pass2: no swap", $sformatf("status %08x", value));
        ignore_inject[0] = 1'b0;
        reg_write(CAL_SETUP, cal_setup);

        // Pass 3 cut by a control reset in mid-solve
        reg_read(STATUS, value);
        banks = value[S_ACTIVE_BANK +: 2];
        start_calibrate("pass3", "reset_solve", 1);
        wait_state("pass3", STATE_SOLVING, 600.0, reached);
        #(20.0 * US);
        domain_reset("pass3: control", 3);
        check(solver_busy_at_ctrl_reset, "pass3: the reset came while the solver was busy");
        control_reset_outcome("pass3", theta2, banks);
        theta3 = theta2;

        // Pass 4 cut by a control reset in mid-build, bank 0 half written.
        // The reset write takes about 2 us, in which the builder writes some
        // 35 more words.
        set_calibration("pass4");
        reg_read(STATUS, value);
        banks = value[S_ACTIVE_BANK +: 2];
        start_calibrate("pass4", "reset_build", 1);
        forbidden[0] = !banks[0];
        forbidden[1] = !banks[1];
        limit = $realtime + 6000.0 * US;
        while (!(`BUILDER.busy && build_words >= build_words_at_reset) && $realtime < limit)
            #(0.2 * US);
        check(`BUILDER.busy, "pass4: builder under way", $sformatf("%0d words written", build_words));
        domain_reset("pass4: control", 3);
        check(builder_busy_at_ctrl_reset && build_words_at_ctrl_reset > 0 && build_words_at_ctrl_reset < 1024,
              "pass4: the reset came in mid-build",
              $sformatf("%0d words of chain %0d bank %0d written", build_words_at_ctrl_reset, build_chain_seen,
                        build_bank_seen));
        control_reset_outcome("pass4", theta3, banks);
        if (build_chain_seen >= 0)
            dump_bank(build_chain_seen, build_bank_seen, "pass4", "partial");

        // Let twelve blocks pass to see the output stay on the old bank
        #(12 * 9.6 * US);
        check(forbidden_cycles[0] == 0 && forbidden_cycles[1] == 0, "pass4: the half-written bank never requested",
              $sformatf("%0d and %0d processing cycles", forbidden_cycles[0], forbidden_cycles[1]));
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == banks, "pass4: active banks kept after the reset",
              $sformatf("status %08x, before %b", value, banks));

        // Pass 5 with a converter reset in mid-accumulation
        converter_reset_in_accumulation();
    endtask

    // Closed loop of several passes, with plain input before and after
    task automatic run_loop();
        logic [31:0] value, status;
        logic [31:0] theta [6];
        #(20 * 9.6 * US);
        set_calibration("loop");
        start_calibrate("loop", "complete", cal_passes);
        wait_idle("loop", 40000.0, value);
        check(value[Q_PASSES +: 4] == cal_passes, "loop: every pass done", $sformatf("SEQUENCE_STATE %08x", value));
        pass_results($sformatf("loop.%0d", cal_passes), status, theta);
        check(status[C_CHANGED] && status[16 + C_CHANGED], "loop: last pass changed theta of both inputs",
              $sformatf("CAL_STATUS %08x", status));
        #(20 * 9.6 * US);
    endtask


    // Cases after the records close. They ignore the injection and use
    // shift 15, so every scaled value rounds to zero and the solver has no
    // qualified step to work through. A pass then ends within a few blocks
    // of its accumulation, with injection missing on both inputs.
    localparam logic [31:0] QUICK_SETUP = 32'h0000_000f;

    task automatic close_records();
        logic [31:0] value;
        check(framing_errors[0] == framing_at_start[0] && framing_errors[1] == framing_at_start[1], "link framing",
              $sformatf("%0d and %0d framing errors since the sync", framing_errors[0] - framing_at_start[0],
                        framing_errors[1] - framing_at_start[1]));
        reg_read(STATUS, value);
        check(value[S_CHAIN_ORDER +: 4] == 0 && !value[S_WRITE_REFUSED], "no order error and no refused write",
              $sformatf("status %08x", value));
        note("records closed, the checker sees nothing after this line");
        records_open = 1'b0;
        recording = 1'b0;
        forbidden = '{-1, -1};
        $fflush(events_file);
    endtask

    task automatic quick_settings(input string label, input int settle);
        logic [31:0] passes, blocks, setup;
        reg_write(CAL_PASSES, 1);
        reg_write(CAL_BLOCKS, 4);
        reg_write(CAL_SETUP, QUICK_SETUP | (settle << 16));
        reg_read(CAL_PASSES, passes);
        reg_read(CAL_BLOCKS, blocks);
        reg_read(CAL_SETUP, setup);
        check(passes == 1 && blocks == 4 && setup == (QUICK_SETUP | (settle << 16)), {label, ": settings taken"},
              $sformatf("CAL_PASSES %0d, CAL_BLOCKS %0d, CAL_SETUP %08x", passes, blocks, setup));
        two_spectra_set = 1'b0;
    endtask

    function automatic logic [1:0] level(input bit bank);
        return bank ? 2'b10 : 2'b01;
    endfunction

    // Wait for a committed block on both inputs since the counts given
    task automatic wait_commits(input string label, input int counted [2]);
        real limit;
        limit = $realtime + 100.0 * US;
        while ((acc_commits[0] == counted[0] || acc_commits[1] == counted[1]) && $realtime < limit)
            #(1.0 * US);
        check(acc_commits[0] > counted[0] && acc_commits[1] > counted[1], {label, ": accumulation under way"},
              $sformatf("%0d and %0d blocks committed", acc_commits[0] - counted[0], acc_commits[1] - counted[1]));
    endtask

    // Select the test ramp or normal output on one converter through ADC_SPI
    task automatic converter_ramp(input string label, input int converter, input bit on);
        logic [31:0] value;
        reg_write(ADC_SPI, {6'd0, 2'(converter), 1'b0, 15'h000d, on ? 8'h0f : 8'h00});
        wait_register(ADC_SPI_STATUS, 32'h8000_0000, 32'h0, 50.0,
                      $sformatf("%s: setup frame to converter %0d sent", label, converter), value);
        check(test_ramp[converter] === on, $sformatf("%s: converter %0d ramp %s", label, converter, on ? string'("on") : string'("off")),
              $sformatf("test_ramp %b", test_ramp));
    endtask

    // Train one input with the ramp, then put its converters back on normal output
    task automatic retrain(input string label, input int side);
        logic [31:0] value;
        converter_ramp(label, 2 * side, 1'b1);
        converter_ramp(label, 2 * side + 1, 1'b1);
        reg_write(TRAIN, 32'h1 << side);
        reg_read(STATUS, value);
        check(value[S_TRAIN_BUSY + side] || !value[S_TRAINED + side], $sformatf("%s: training of input %0d starts", label, side),
              $sformatf("status %08x", value));
        wait_register(STATUS, 32'h1 << (S_TRAIN_BUSY + side) | 32'h1 << (S_TRAINED + side), 32'h1 << (S_TRAINED + side),
                      1500.0, $sformatf("%s: input %0d trained", label, side), value);
        check(!value[S_TRAIN_ERROR + side], $sformatf("%s: no training error on input %0d", label, side),
              $sformatf("status %08x", value));
        converter_ramp(label, 2 * side, 1'b0);
        converter_ramp(label, 2 * side + 1, 1'b0);
    endtask

    // Two bank requests within one block, the second replacing the first
    task automatic request_replaced();
        logic [31:0] value;
        logic [1:0] banks;
        logic [3:0] replaced, replacing;
        real limit;
        reg_read(STATUS, value);
        banks = value[S_ACTIVE_BANK +: 2];
        replaced = {level(banks[1]), level(!banks[0])};
        replacing = {level(!banks[1]), level(banks[0])};
        note($sformatf("request: active banks %b, BANK_REQUEST %x then %x within one block", banks, replaced, replacing));

        // Start both writes just after a boundary of chain 0
        replaced_level = replaced[1:0];
        kept_level = replacing[1:0];
        replaced_seen = -1.0;
        kept_seen = -1.0;
        boundary_after = -1.0;
        @(posedge `CHAIN(0).coefficients.block_start);
        boundary_from = $realtime;
        #(0.3 * US);
        clear_watch();
        reg_write(BANK_REQUEST, replaced);
        reg_write(BANK_REQUEST, replacing);
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == replacing, "request: BANK_REQUEST holds the later write", $sformatf("%x", value[3:0]));
        limit = $realtime + 20.0 * US;
        while (boundary_after < 0.0 && $realtime < limit)
            #(0.2 * US);
        check(replaced_seen > 0.0 && kept_seen > replaced_seen && kept_seen < boundary_after,
              "request: both requests reached chain 0 before the same boundary",
              $sformatf("first at %0.3f us, second at %0.3f us, boundary at %0.3f us", replaced_seen / US, kept_seen / US,
                        boundary_after / US));
        replaced_level = 2'b00;

        // Let the link carry six blocks after the boundary
        #(6 * 9.6 * US + 50.0 * US);
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == {!banks[1], banks[0]}, "request: chain 0 kept its bank, chain 1 swapped",
              $sformatf("status %08x, before %b", value, banks));
        check(unit_swaps[0] == 0 && unit_swaps[1] == 1 && unit_swaps_off_boundary[1] == 0,
              "request: pair units swap only chain 1, on a block start",
              $sformatf("%0d and %0d swaps, %0d off a block start", unit_swaps[0], unit_swaps[1],
                        unit_swaps_off_boundary[0] + unit_swaps_off_boundary[1]));
        check(bank_changes[0] == 0 && header_bank[0] == int'(banks[0]) && data_seen[0] > 0,
              "request: input 0 output words stay on the old bank",
              $sformatf("%0d frames, %0d bank changes, bank %0d", data_seen[0], bank_changes[0], header_bank[0]));
        check(bank_changes[1] == 1 && changes_off_boundary[1] == 0 && header_bank[1] == int'(!banks[1]),
              "request: input 1 output words swap once at a block boundary",
              $sformatf("%0d frames, %0d bank changes, %0d off a boundary, bank %0d", data_seen[1], bank_changes[1],
                        changes_off_boundary[1], header_bank[1]));

        // Put chain 1 back
        reg_write(BANK_REQUEST, {level(banks[1]), level(banks[0])});
        #(3 * 9.6 * US);
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == banks, "request: chain 1 back on its bank", $sformatf("status %08x", value));
    endtask

    // A sync while both accumulators take blocks
    task automatic sync_in_accumulation();
        logic [31:0] value;
        bit reached;
        int starts_before [2], commits_before [2], dones_before [2], cuts_before [2], short_before [2];
        int framing_before [2];
        quick_settings("sync", 8);
        starts_before = acc_starts;
        commits_before = acc_commits;
        dones_before = acc_dones;
        short_before = short_commits;
        if (!restart_flag_left)
            check(1'b0, "sync: SEQUENCE_STATE bit 20 of the last command cleared by this one",
                  "no case before this one left bit 20 set");
        start_calibrate("sync", "later", 1);
        wait_state("sync", STATE_ACCUMULATING, 400.0, reached);
        wait_commits("sync", commits_before);

        // Aim the sync at the middle of the taps of the next block
        @(posedge `ACCUMULATOR(0).tap_first);
        #(3.0 * US);
        cuts_before = cut_blocks;
        framing_before = framing_errors;
        clear_watch();
        reg_write(SYNC, 32'h1);
        wait_idle("sync", 2000.0, value);
        check(value[Q_PASSES +: 4] == 1, "sync: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        check(restarted[0] && restarted[1], "sync: carried out, training frames then block 0 on both links",
              $sformatf("%0d and %0d training frames", training_seen[0], training_seen[1]));
        check(cut_blocks[0] > cuts_before[0] && cut_blocks[1] > cuts_before[1], "sync: a tap block cut short on both inputs",
              $sformatf("%0d and %0d cut", cut_blocks[0] - cuts_before[0], cut_blocks[1] - cuts_before[1]));
        check(acc_starts[0] - starts_before[0] == 1 && acc_starts[1] - starts_before[1] == 1,
              "sync: accumulation not started again",
              $sformatf("%0d and %0d starts", acc_starts[0] - starts_before[0], acc_starts[1] - starts_before[1]));
        check(acc_dones[0] - dones_before[0] == 1 && acc_dones[1] - dones_before[1] == 1,
              "sync: both accumulations done", $sformatf("%0d and %0d", acc_dones[0] - dones_before[0],
                                                         acc_dones[1] - dones_before[1]));
        check(acc_commits[0] - commits_before[0] == 4 && acc_commits[1] - commits_before[1] == 4 &&
              short_commits[0] == short_before[0] && short_commits[1] == short_before[1],
              "sync: CAL_BLOCKS complete blocks committed, no cut one",
              $sformatf("%0d and %0d committed, %0d and %0d short", acc_commits[0] - commits_before[0],
                        acc_commits[1] - commits_before[1], short_commits[0] - short_before[0],
                        short_commits[1] - short_before[1]));
        check(framing_errors[0] == framing_before[0] && framing_errors[1] == framing_before[1], "sync: link framing",
              $sformatf("%0d and %0d framing errors", framing_errors[0] - framing_before[0],
                        framing_errors[1] - framing_before[1]));
        reg_read(STATUS, value);
        check(value[S_RUN +: 2] == 2'b11 && value[S_TRAINED +: 2] == 2'b11, "sync: both schedules run",
              $sformatf("status %08x", value));
    endtask

    // TRAIN of input 0 while the calibrate command waits for the injection
    // to settle. The settle time of 64 blocks covers the training, so the
    // ramp is off again before the accumulation.
    task automatic train_in_settling();
        logic [31:0] value;
        bit reached;
        int starts_before [2], dones_before [2];
        quick_settings("train", 64);
        starts_before = acc_starts;
        dones_before = acc_dones;
        start_calibrate("train", "later", 1);
        wait_state("train", STATE_SETTLING, 100.0, reached);
        retrain("train", 0);
        reg_read(SEQUENCE_STATE, value);
        check(value[Q_BUSY] && !value[Q_FAILED], "train: calibrate command still running after the training",
              $sformatf("SEQUENCE_STATE %08x", value));
        #(50.0 * US);
        clear_watch();
        wait_idle("train", 2000.0, value);
        check(value[Q_PASSES +: 4] == 1, "train: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        check(acc_starts[0] - starts_before[0] == 1 && acc_starts[1] - starts_before[1] == 1 &&
              acc_dones[0] - dones_before[0] == 1 && acc_dones[1] - dones_before[1] == 1,
              "train: one accumulation on each input",
              $sformatf("%0d and %0d starts, %0d and %0d done", acc_starts[0] - starts_before[0],
                        acc_starts[1] - starts_before[1], acc_dones[0] - dones_before[0], acc_dones[1] - dones_before[1]));
        reg_read(STATUS, value);
        check(value[S_RUN +: 2] == 2'b11 && value[S_TRAINED +: 2] == 2'b11 && value[S_TRAIN_ERROR +: 2] == 0,
              "train: both inputs trained and running", $sformatf("status %08x", value));
        check(data_seen[0] > 0 && lost_seen[0] == 0, "train: input 0 streams without alignment lost",
              $sformatf("%0d frames, %0d with alignment lost", data_seen[0], lost_seen[0]));
    endtask

    // Right processing reset while both accumulators take blocks, then the
    // retrain and sync that the reset needs, all within the command
    task automatic processing_reset_in_accumulation();
        logic [31:0] value;
        logic [1:0] banks;
        bit reached;
        int starts_before [2], commits_before [2], dones_before [2], framing_before [2];
        reg_read(STATUS, value);
        banks = value[S_ACTIVE_BANK +: 2];
        quick_settings("right reset", 8);
        starts_before = acc_starts;
        commits_before = acc_commits;
        dones_before = acc_dones;
        start_calibrate("right reset", "later", 1);
        wait_state("right reset", STATE_ACCUMULATING, 400.0, reached);
        wait_commits("right reset", commits_before);
        framing_before = framing_errors;
        domain_reset("right reset: right processing", 1);
        check(acc_dones[1] == dones_before[1] && !`ACCUMULATOR(1).busy,
              "right reset: accumulation of input 1 abandoned without done",
              $sformatf("%0d done, busy %b", acc_dones[1] - dones_before[1], `ACCUMULATOR(1).busy));
        reg_read(STATUS, value);
        check(!value[S_RUN + 1] && !value[S_TRAINED + 1] && !value[S_ACTIVE_BANK + 1] && value[S_RUN],
              "right reset: input 1 stopped, not trained, bank 0 active, input 0 running", $sformatf("status %08x", value));
        reg_read(SEQUENCE_STATE, value);
        check(value[Q_BUSY] && !value[Q_FAILED], "right reset: calibrate command goes on",
              $sformatf("SEQUENCE_STATE %08x", value));

        // Retrain and sync as the reset requires
        retrain("right reset", 1);
        clear_watch();
        reg_write(SYNC, 32'h1);
        wait_idle("right reset", 3000.0, value);
        restart_flag_left = value[Q_RESTARTED];
        check(value[Q_PASSES +: 4] == 1, "right reset: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        check(acc_starts[0] - starts_before[0] == 2 && acc_starts[1] - starts_before[1] == 2,
              "right reset: accumulation started again once",
              $sformatf("%0d and %0d starts", acc_starts[0] - starts_before[0], acc_starts[1] - starts_before[1]));
        // Input 0 was not reset, so its first accumulation also ends with done
        check(acc_dones[0] - dones_before[0] == 2 && acc_dones[1] - dones_before[1] == 1,
              "right reset: every start done on input 0, the new start done on input 1",
              $sformatf("%0d and %0d", acc_dones[0] - dones_before[0], acc_dones[1] - dones_before[1]));
        #(60.0 * US);
        reg_read(STATUS, value);
        check(value[S_RUN +: 2] == 2'b11 && value[S_TRAINED +: 2] == 2'b11 && value[S_ACTIVE_BANK +: 2] == banks,
              "right reset: both schedules run on the requested banks", $sformatf("status %08x, before %b", value, banks));
        check(restarted[0] && restarted[1], "right reset: block 0 on both links after the sync",
              $sformatf("%0d and %0d training frames", training_seen[0], training_seen[1]));
        check(data_seen[1] > 0 && header_bank[1] == int'(banks[1]), "right reset: input 1 streams on the requested bank",
              $sformatf("%0d frames, bank %0d", data_seen[1], header_bank[1]));
        check(framing_errors[0] == framing_before[0], "right reset: input 0 link framing",
              $sformatf("%0d framing errors", framing_errors[0] - framing_before[0]));
    endtask

    // Tap blocks of each accumulator, recorded while a case watches them:
    // the time of the first and last tap, the number of taps and whether a
    // commit followed before the next first tap
    bit          block_watch = 1'b0;
    int          watch_taps [2][$];
    bit          watch_committed [2][$];
    realtime     watch_first [2][$];
    realtime     watch_last [2][$];
    realtime     watch_start [2] = '{-1.0, -1.0};
    realtime     sync_times [$];

    for (genvar side = 0; side < 2; side++) begin : block_records
        wire proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;
        logic [10:0] commit_seen;

        always @(negedge proc_clk) begin
            if (block_watch) begin
                if (`ACCUMULATOR(side).tap_valid) begin
                    if (`ACCUMULATOR(side).tap_first) begin
                        watch_taps[side].push_back(0);
                        watch_committed[side].push_back(1'b0);
                        watch_first[side].push_back($realtime);
                        watch_last[side].push_back($realtime);
                    end
                    if (watch_taps[side].size() > 0) begin
                        watch_taps[side][watch_taps[side].size() - 1]++;
                        watch_last[side][watch_last[side].size() - 1] = $realtime;
                    end
                end
                if (`ACC_COMMIT(side) !== commit_seen && !`ACC_PROC_RESET(side) && !$isunknown(commit_seen)
                    && watch_committed[side].size() > 0)
                    watch_committed[side][watch_committed[side].size() - 1] = 1'b1;
            end
            commit_seen = `ACC_COMMIT(side);
        end

        always @(negedge dut.ctrl_clk)
            if (block_watch && watch_start[side] < 0.0 && `ACCUMULATOR(side).start && `ACCUMULATOR(side).ready)
                watch_start[side] = $realtime;
    end

    task automatic clear_blocks();
        for (int side = 0; side < 2; side++) begin
            watch_taps[side].delete();
            watch_committed[side].delete();
            watch_first[side].delete();
            watch_last[side].delete();
            watch_start[side] = -1.0;
        end
        sync_times.delete();
    endtask

    // Blocks taken by the rule of Calibration, section Blocks taken, from
    // block first on: a block is taken unless the one before it was taken
    // whole, and only whole blocks count. Returns the indices of the whole
    // blocks taken, and the decision for every block in taken.
    function automatic string blocks_by_rule(input int side, input int first, input int wanted, output bit taken [$]);
        string text;
        bit before_whole;
        int count;
        text = "";
        before_whole = 1'b0;
        count = 0;
        taken.delete();
        for (int b = 0; b < watch_taps[side].size(); b++) begin
            if (b < first || count == wanted) begin
                taken.push_back(1'b0);
                continue;
            end
            taken.push_back(!before_whole);
            if (taken[b] && watch_taps[side][b] == TAPS) begin
                text = {text, $sformatf(" %0d", b)};
                count++;
            end
            before_whole = taken[b] && watch_taps[side][b] == TAPS;
        end
        return text;
    endfunction

    function automatic string blocks_committed(input int side);
        string text;
        text = "";
        foreach (watch_committed[side][b])
            if (watch_committed[side][b])
                text = {text, $sformatf(" %0d", b)};
        return text;
    endfunction

    // Where a sync fell on one input's tap blocks, by the rule's decisions
    function automatic string sync_place(input int side, input realtime at, input bit taken [$]);
        int b;
        b = -1;
        foreach (watch_first[side][i])
            if (watch_first[side][i] < at)
                b = i;
        if (b < 0)
            return "before the first block";
        if (watch_taps[side][b] < TAPS)
            return taken[b] ? "in a taken block" : "in a skipped block";
        return taken[b] ? "after a whole taken block" : "after a whole skipped block";
    endfunction

    // Sync request forced on the left processing clock. The request is a
    // flop, which keeps a released value until its next edge, so it is
    // forced low for one cycle before the release.
    task automatic force_sync();
        @(negedge dut.left_proc_clk);
        force `SYNC_REQUEST = 1'b1;
        sync_times.push_back($realtime);
        @(negedge dut.left_proc_clk);
        force `SYNC_REQUEST = 1'b0;
        @(negedge dut.left_proc_clk);
        release `SYNC_REQUEST;
    endtask

    // Wait for the first tap of one block of input 0
    task automatic wait_block(input int index);
        real limit;
        limit = $realtime + 200.0 * US;
        while (watch_first[0].size() <= index && $realtime < limit)
            #(0.1 * US);
    endtask

    // Wait for a commit on input 0 in a block that started after a time
    task automatic wait_commit_after(input realtime from, output int index);
        real limit;
        limit = $realtime + 300.0 * US;
        index = -1;
        do begin
            #(0.2 * US);
            foreach (watch_committed[0][b])
                if (index < 0 && watch_committed[0][b] && watch_first[0][b] > from)
                    index = b;
        end while (index < 0 && $realtime < limit);
    endtask

    // Sync aimed so that the taps stop in the middle of the gap after one block
    task automatic sync_after_block(input int index, input real cut_delay);
        realtime aim;
        wait_block(index);
        aim = watch_first[0][index] + (TAPS + 62) * 8333.3 - cut_delay;
        if (aim > $realtime)
            #(aim - $realtime);
        force_sync();
    endtask

    // Syncs placed in a skipped block, in a taken block, after a whole taken
    // block and after a whole skipped block of one accumulation
    task automatic sync_blocks_taken();
        logic [31:0] value;
        bit reached;
        bit taken [$];
        string rule [2][2];
        string seen;
        string places;
        real cut_delay;
        int index;
        int first;
        int starts_before [2], dones_before [2], short_before [2];
        reg_write(CAL_PASSES, 1);
        reg_write(CAL_BLOCKS, 8);
        reg_write(CAL_SETUP, QUICK_SETUP | (2 << 16));
        two_spectra_set = 1'b0;
        starts_before = acc_starts;
        dones_before = acc_dones;
        short_before = short_commits;
        clear_blocks();
        block_watch = 1'b1;
        start_calibrate("blocks", "later", 1);
        wait_state("blocks", STATE_ACCUMULATING, 400.0, reached);

        // In the block that follows a taken one
        wait_commit_after(0.0, index);
        wait_block(index + 1);
        #(3.0 * US);
        force_sync();

        // In the second block after the first one taken after the sync
        wait_commit_after(sync_times[0], index);
        wait_block(index + 2);
        #(3.0 * US);
        force_sync();
        cut_delay = 0.0;
        for (int s = 0; s < 2; s++)
            foreach (watch_first[0][b])
                if (watch_first[0][b] < sync_times[s] && watch_taps[0][b] < TAPS && watch_last[0][b] - sync_times[s] > cut_delay)
                    cut_delay = watch_last[0][b] - sync_times[s];
        note($sformatf("blocks: taps stop %0.1f ns after a forced sync", cut_delay / 1000.0));

        // In the gap after the block that follows a skipped one, then in the
        // gap after the skipped block that follows a taken one
        wait_commit_after(sync_times[1], index);
        sync_after_block(index + 2, cut_delay);
        wait_commit_after(sync_times[2], index);
        sync_after_block(index + 1, cut_delay);

        wait_idle("blocks", 2000.0, value);
        block_watch = 1'b0;
        check(value[Q_PASSES +: 4] == 1 && acc_starts[0] - starts_before[0] == 1 && acc_starts[1] - starts_before[1] == 1
              && acc_dones[0] - dones_before[0] == 1 && acc_dones[1] - dones_before[1] == 1,
              "blocks: one accumulation per input across four syncs, pass done",
              $sformatf("SEQUENCE_STATE %08x, %0d and %0d starts, %0d and %0d done", value, acc_starts[0] - starts_before[0],
                        acc_starts[1] - starts_before[1], acc_dones[0] - dones_before[0], acc_dones[1] - dones_before[1]));
        for (int side = 0; side < 2; side++) begin
            first = 0;
            while (first < watch_first[side].size() && watch_first[side][first] < watch_start[side])
                first++;
            seen = blocks_committed(side);
            rule[side][0] = blocks_by_rule(side, first, 8, taken);
            places = "";
            foreach (sync_times[s])
                places = {places, s == 0 ? "" : ", ", sync_place(side, sync_times[s], taken)};
            rule[side][1] = first + 1 < watch_first[side].size() && watch_first[side][first] - watch_start[side] < 1.0 * US ?
                            blocks_by_rule(side, first + 1, 8, taken) : rule[side][0];
            check(places == "in a skipped block, in a taken block, after a whole taken block, after a whole skipped block",
                  $sformatf("blocks: syncs placed on input %0d", side), places);
            check(watch_start[side] > 0.0 && (seen == rule[side][0] || seen == rule[side][1]),
                  $sformatf("blocks: input %0d took the blocks of the rule across the syncs", side),
                  $sformatf("committed%s, rule%s (or%s); taps per block%s", seen, rule[side][0], rule[side][1],
                            taps_text(side, first)));
        end
        check(short_commits[0] == short_before[0] && short_commits[1] == short_before[1], "blocks: no cut block committed",
              $sformatf("%0d and %0d", short_commits[0] - short_before[0], short_commits[1] - short_before[1]));
        clear_blocks();
    endtask

    function automatic string taps_text(input int side, input int first);
        string text;
        text = "";
        for (int b = first; b < watch_taps[side].size() && b < first + 40; b++)
            text = {text, $sformatf(" %0d", watch_taps[side][b])};
        return text;
    endfunction

    // Injection and the calibrating header bit through a command of several
    // passes: both stay set from the first settle until the command ends
    bit      pass_watch = 1'b0;
    realtime inject_since = -1.0;
    int      inject_low_cycles = 0;
    int      inject_drops = 0;
    int      between_frames [2] = '{0, 0};
    int      uncalibrated_frames [2] = '{0, 0};
    int      window_frames_seen [2] = '{0, 0};

    always @(negedge dut.ctrl_clk)
        if (pass_watch && `SEQUENCER.busy) begin
            if (cal_inject === 2'b11) begin
                if (inject_since < 0.0)
                    inject_since = $realtime;
                inject_low_cycles = 0;
            end else if (inject_since >= 0.0) begin
                inject_low_cycles++;
                if (inject_low_cycles == 3)
                    inject_drops++;
            end
        end else begin
            inject_since = -1.0;
            inject_low_cycles = 0;
        end

    for (genvar side = 0; side < 2; side++) begin : calibrating_watch
        always @(frame_toggle[side])
            if (pass_watch && `SEQUENCER.busy && inject_since >= 0.0 && $realtime - inject_since > 2.0 * US
                && frame_words[side][31:28] == 4'b1010) begin
                window_frames_seen[side]++;
                uncalibrated_frames[side] += !frame_words[side][25];
                between_frames[side] += `SEQUENCER.passes_done != 0;
            end
    end

    task automatic pass_watch_start();
        inject_drops = 0;
        between_frames = '{0, 0};
        uncalibrated_frames = '{0, 0};
        window_frames_seen = '{0, 0};
        pass_watch = 1'b1;
    endtask

    task automatic pass_watch_check(input string label);
        pass_watch = 1'b0;
        check(inject_drops == 0, {label, ": cal_inject held on both inputs between the passes"},
              $sformatf("%0d drops", inject_drops));
        check(window_frames_seen[0] > 0 && window_frames_seen[1] > 0 && between_frames[0] > 0 && between_frames[1] > 0
              && uncalibrated_frames[0] == 0 && uncalibrated_frames[1] == 0,
              {label, ": calibrating bit in every data header of the command, between the passes too"},
              $sformatf("%0d and %0d frames, %0d and %0d after the first pass, %0d and %0d without the bit",
                        window_frames_seen[0], window_frames_seen[1], between_frames[0], between_frames[1],
                        uncalibrated_frames[0], uncalibrated_frames[1]));
    endtask


    // Alignment lost during an accumulation. Each case disturbs one input
    // in mid-accumulation and checks that its accumulation is abandoned,
    // that both accumulators start again only once the input has been
    // aligned for 8 blocks of the left schedule, and SEQUENCE_STATE bit 20.
    localparam real BLOCK_US = 9.6;
    localparam int  ALIGNED_BLOCKS = 8;

    // The fall is taken from the first data header without the bit. The
    // start must lie 8 to 9 blocks after it: 0.6 us is allowed below for
    // the frame and the link's header path, 1 us above for the crossings
    // into the control domain.
    localparam real RESTART_EARLY_US = 0.6;
    localparam real RESTART_LATE_US = 1.0;

    // Start limit of the sequencer in control cycles, as the bench builds it
`ifdef TOP_START_LIMIT
    int start_limit_cycles = 1 << START_LIMIT;
`else
    int start_limit_cycles = 1 << 26;
`endif

    function automatic bit accumulator_busy(input int side);
        return side == 0 ? `ACCUMULATOR(0).busy : `ACCUMULATOR(1).busy;
    endfunction

    task automatic abandoned_now(input string label, input int side, input int dones_before [2], input string cause);
        check(acc_dones[side] == dones_before[side] && !accumulator_busy(side),
              $sformatf("%s: accumulation of input %0d abandoned without done at the %s", label, side, cause),
              $sformatf("%0d done, busy %b", acc_dones[side] - dones_before[side], accumulator_busy(side)));
        check(accumulator_busy(1 - side) || acc_dones[1 - side] > dones_before[1 - side],
              $sformatf("%s: accumulation of input %0d goes on", label, 1 - side),
              $sformatf("%0d done, busy %b", acc_dones[1 - side] - dones_before[1 - side], accumulator_busy(1 - side)));
    endtask

    // Wait for the headers of one input to show alignment again, then for
    // both accumulators to start again, and judge the start time
    task automatic restart_after_alignment(input string label, input int side, input int starts_before [2]);
        real limit;
        real earliest, latest;
        bit in_window;
        limit = $realtime + 300.0 * US;
        while ((lost_rises[side] == 0 || lost_now[side]) && $realtime < limit)
            #(0.5 * US);
        check(lost_rises[side] > 0 && !lost_now[side], $sformatf("%s: input %0d aligned again in the headers", label, side),
              $sformatf("%0d rises, alignment lost from %0.3f us to %0.3f us", lost_rises[side], lost_rise_time[side] / US,
                        lost_fall_time[side] / US));
        event_line($sformatf("unaligned %0d %0d %0d %0d %0d", side, lost_rise_entry[side], lost_fall_entry[side],
                             longint'(lost_rise_time[side]), longint'(lost_fall_time[side])));
        limit = $realtime + (ALIGNED_BLOCKS + 4) * BLOCK_US * US;
        while ((acc_starts[0] - starts_before[0] < 2 || acc_starts[1] - starts_before[1] < 2) && $realtime < limit)
            #(0.2 * US);
        earliest = lost_fall_time[side] + (ALIGNED_BLOCKS * BLOCK_US - RESTART_EARLY_US) * US;
        latest = lost_fall_time[side] + ((ALIGNED_BLOCKS + 1) * BLOCK_US + RESTART_LATE_US) * US;
        in_window = 1'b1;
        for (int i = 0; i < 2; i++)
            in_window &= acc_start_time[i] >= earliest && acc_start_time[i] <= latest;
        check(acc_starts[0] - starts_before[0] == 2 && acc_starts[1] - starts_before[1] == 2 && in_window,
              $sformatf("%s: both accumulators started again 8 to 9 left blocks after input %0d is aligned", label, side),
              $sformatf("%0d and %0d starts, last at %0.1f and %0.1f us after the fall, window %0.1f to %0.1f us",
                        acc_starts[0] - starts_before[0], acc_starts[1] - starts_before[1],
                        (acc_start_time[0] - lost_fall_time[side]) / US, (acc_start_time[1] - lost_fall_time[side]) / US,
                        (earliest - lost_fall_time[side]) / US, (latest - lost_fall_time[side]) / US));
    endtask

    // The pass after a restart: done without failure, bit 20 set and kept
    // by a refused command
    task automatic restarted_pass(input string label, input int side, input int starts_before [2], input int dones_before [2],
                                  output logic [31:0] value);
        logic [31:0] refused;
        wait_idle(label, 1500.0, value);
        check(value[Q_PASSES +: 4] == 1, {label, ": one pass done"}, $sformatf("SEQUENCE_STATE %08x", value));
        check(acc_starts[0] - starts_before[0] == 2 && acc_starts[1] - starts_before[1] == 2 &&
              acc_dones[side] - dones_before[side] == 1 && acc_dones[1 - side] - dones_before[1 - side] == 2,
              $sformatf("%s: started again once, done on the new start of input %0d and on both starts of input %0d", label,
                        side, 1 - side),
              $sformatf("%0d and %0d starts, %0d and %0d done", acc_starts[0] - starts_before[0],
                        acc_starts[1] - starts_before[1], acc_dones[0] - dones_before[0], acc_dones[1] - dones_before[1]));
        check(value[Q_RESTARTED] && !value[Q_FAILED] && !value[Q_START_LIMIT],
              {label, ": SEQUENCE_STATE bit 20 set, bits 5 and 7 clear"}, $sformatf("SEQUENCE_STATE %08x", value));
        reg_write(SEQUENCE, 32'h0);
        reg_read(SEQUENCE_STATE, refused);
        check(refused[Q_RESTARTED] && refused[Q_REFUSED +: 8] == 8'(value[Q_REFUSED +: 8] + 1),
              {label, ": bit 20 kept by a refused command"}, $sformatf("SEQUENCE_STATE %08x", refused));
        restart_flag_left = 1'b1;
    endtask

    // Converter reset of input 0 while both accumulators take blocks, then
    // its retrain with the ramp. Runs while the records are open, so the
    // checker compares the taps of every block committed with the model
    // and finds none from the unaligned interval.
    task automatic converter_reset_in_accumulation();
        logic [31:0] value, status;
        logic [31:0] theta [6];
        bit reached;
        int starts_before [2], commits_before [2], dones_before [2];
        ignore_inject = '{1'b1, 1'b1};
        quick_settings("pass5", 8);
        starts_before = acc_starts;
        commits_before = acc_commits;
        dones_before = acc_dones;
        start_calibrate("pass5", "quiet", 1);
        wait_state("pass5", STATE_ACCUMULATING, 400.0, reached);
        wait_commits("pass5", commits_before);
        clear_watch();

        // Reset both converters of input 0
        reg_write(CONVERTER, 32'h3);
        #(1.0 * US);
        reg_write(CONVERTER, 32'h0);
        abandoned_now("pass5", 0, dones_before, "converter reset");

        retrain("pass5", 0);
        restart_after_alignment("pass5", 0, starts_before);
        restarted_pass("pass5", 0, starts_before, dones_before, value);
        pass_results("pass5", status, theta);
        ignore_inject = '{1'b0, 1'b0};
    endtask

    // TRAIN of input 1 while both accumulators take blocks. The bench puts
    // the converters of input 1 on the ramp itself, with no setup frame, so
    // that the training alone takes the input out of alignment.
    task automatic train_in_accumulation();
        logic [31:0] value;
        bit reached;
        int starts_before [2], commits_before [2], dones_before [2];
        ignore_inject = '{1'b1, 1'b1};
        quick_settings("train in accumulation", 2);
        starts_before = acc_starts;
        commits_before = acc_commits;
        dones_before = acc_dones;
        start_calibrate("train in accumulation", "later", 1);
        wait_state("train in accumulation", STATE_ACCUMULATING, 400.0, reached);
        wait_commits("train in accumulation", commits_before);
        clear_watch();

        // Train input 1, the ramp following the write
        reg_write(TRAIN, 32'h2);
        bench_ramp[2] = 1'b1;
        bench_ramp[3] = 1'b1;
        #(2.0 * US);
        abandoned_now("train in accumulation", 1, dones_before, "TRAIN");
        wait_register(STATUS, 32'h1 << (S_TRAIN_BUSY + 1) | 32'h1 << (S_TRAINED + 1), 32'h1 << (S_TRAINED + 1), 1500.0,
                      "train in accumulation: input 1 trained", value);
        bench_ramp[2] = 1'b0;
        bench_ramp[3] = 1'b0;
        check(!value[S_TRAIN_ERROR + 1] && test_ramp == 4'b0000, "train in accumulation: no training error, no setup frame",
              $sformatf("status %08x, test_ramp %b", value, test_ramp));

        restart_after_alignment("train in accumulation", 1, starts_before);
        restarted_pass("train in accumulation", 1, starts_before, dones_before, value);
        ignore_inject = '{1'b0, 1'b0};
    endtask

    // Wait for a calibrate command to end with a failure
    task automatic wait_failed(input string label, input real timeout_us, output logic [31:0] value,
                               output realtime ended);
        real limit;
        limit = $realtime + timeout_us * US;
        do begin
            #(5.0 * US);
            reg_read(SEQUENCE_STATE, value);
        end while (value[Q_BUSY] && $realtime < limit);
        ended = $realtime;
        check(!value[Q_BUSY] && value[Q_FAILED] && cal_inject === 2'b00, {label, ": command fails with the injection off"},
              $sformatf("SEQUENCE_STATE %08x, cal_inject %b", value, cal_inject));
    endtask

    // Wait for an input's headers to show alignment again after the ramp is off
    task automatic realign(input string label, input int side);
        real limit;
        limit = $realtime + 150.0 * US;
        while (lost_now[side] && $realtime < limit)
            #(1.0 * US);
        check(!lost_now[side], $sformatf("%s: input %0d aligned again", label, side));
    endtask

    // The accumulation of input 0 abandoned twice by its test pattern flag.
    // The second abandonment fails the command with bit 5 only.
    task automatic abandoned_twice();
        logic [31:0] value;
        realtime ended;
        bit reached;
        int starts_before [2], commits_before [2], dones_before [2];
        ignore_inject = '{1'b1, 1'b1};
        quick_settings("twice", 2);
        starts_before = acc_starts;
        commits_before = acc_commits;
        dones_before = acc_dones;
        start_calibrate("twice", "later", 1);
        wait_state("twice", STATE_ACCUMULATING, 400.0, reached);
        wait_commits("twice", commits_before);
        clear_watch();

        // First abandonment, ramp selected on converter 0
        converter_ramp("twice", 0, 1'b1);
        abandoned_now("twice", 0, dones_before, "ramp selection");
        converter_ramp("twice", 0, 1'b0);
        restart_after_alignment("twice", 0, starts_before);

        // Second abandonment of the restarted accumulation
        commits_before = acc_commits;
        wait_commits("twice: restart", commits_before);
        dones_before = acc_dones;
        converter_ramp("twice", 0, 1'b1);
        wait_failed("twice", 200.0, value, ended);
        check(!value[Q_START_LIMIT] && value[Q_RESTARTED] && acc_starts[0] - starts_before[0] == 2 &&
              acc_dones[0] == dones_before[0],
              "twice: second abandonment fails with bit 5, bit 7 clear, bit 20 set, no third start",
              $sformatf("SEQUENCE_STATE %08x, %0d starts, %0d done since", value, acc_starts[0] - starts_before[0],
                        acc_dones[0] - dones_before[0]));
        converter_ramp("twice", 0, 1'b0);
        realign("twice", 0);
        restart_flag_left = value[Q_RESTARTED];
        ignore_inject = '{1'b0, 1'b0};
    endtask

    // Input 1 kept on its test pattern after its accumulation is abandoned,
    // so it never regains alignment. The command fails at the start limit,
    // counted from the end of the accumulation of input 0.
    task automatic unaligned_at_start_limit();
        logic [31:0] value;
        realtime ended;
        real waited_us, limit_us;
        bit reached;
        int starts_before [2], commits_before [2], dones_before [2];
        if (start_limit_cycles > 1 << 18) begin
            check(1'b0, "start limit: limit short enough to reach", $sformatf("%0d control cycles", start_limit_cycles));
            return;
        end
        ignore_inject = '{1'b1, 1'b1};
        quick_settings("start limit", 2);
        starts_before = acc_starts;
        commits_before = acc_commits;
        dones_before = acc_dones;
        start_calibrate("start limit", "later", 1);
        wait_state("start limit", STATE_ACCUMULATING, 400.0, reached);
        wait_commits("start limit", commits_before);
        clear_watch();
        converter_ramp("start limit", 2, 1'b1);
        abandoned_now("start limit", 1, dones_before, "ramp selection");

        // Fail at the limit after input 0 ends, polled every 5 us
        limit_us = start_limit_cycles * 0.02;
        wait (acc_dones[0] > dones_before[0]);
        wait_failed("start limit", limit_us + 500.0, value, ended);
        waited_us = (ended - acc_done_time[0]) / US;
        check(value[Q_START_LIMIT] && acc_starts[0] - starts_before[0] == 1 && acc_starts[1] - starts_before[1] == 1 &&
              waited_us >= limit_us - 0.2 && waited_us <= limit_us + 12.0,
              "start limit: fails with bits 5 and 7 at the limit after input 0 ends, no accumulator started again",
              $sformatf("SEQUENCE_STATE %08x, %0d and %0d starts, failure seen %0.1f us after the end, limit %0.1f us", value,
                        acc_starts[0] - starts_before[0], acc_starts[1] - starts_before[1], waited_us, limit_us));
        converter_ramp("start limit", 2, 1'b0);
        realign("start limit", 1);
        ignore_inject = '{1'b0, 1'b0};
    endtask

    task automatic run_alignment();
        train_in_accumulation();
        abandoned_twice();
        unaligned_at_start_limit();
    endtask

    // Background tracking. The cases read the registers after every update,
    // and the checker follows each update through the model from the blocks
    // that the accumulators committed.
    localparam logic [31:0] TRACK_BLOCKS_RESET = 32'h0020_0000, TRACK_SETUP_RESET = 32'h0000_0029;
    localparam logic [31:0] TRACK_LIMIT_RESET = 13 | 12 << 5 | 13 << 10 | 8 << 16 | 7 << 21 | 8 << 26;
    localparam logic [31:0] NO_REFERENCE = 32'h4000_4000;
    localparam int T_ABANDONED = 3, T_CHANGED = 4, T_NO_REFERENCE = 14;
    localparam int TRACK_IDLE = 0, TRACK_WAITING = 1, TRACK_ACCUMULATING = 2, TRACK_SOLVING = 3,
                   TRACK_BUILDING = 4, TRACK_SWAPPING = 5;
    localparam real UPDATE_US = 21000.0;

    int    track_blocks = 1024;
    int    track_setup = 32'h49;
    int    track_limit = TRACK_LIMIT_RESET;
    int    track_cal_blocks = 4;
    bit    track_two_spectra = 1'b0;
    string track_label = "";
    bit    track_watch = 1'b0;
    bit    track_readers = 1'b0;
    int    track_updates_seen [2] = '{0, 0};
    int    track_updates_recorded [2] = '{0, 0};

    function automatic int track_state(input logic [31:0] status, input int side);
        return int'(status[16 * side +: 3]);
    endfunction

    function automatic string theta_text(input logic [31:0] theta [6]);
        return $sformatf("%0d %0d %0d, %0d %0d %0d", $signed(theta[0]), $signed(theta[1]), $signed(theta[2]),
                         $signed(theta[3]), $signed(theta[4]), $signed(theta[5]));
    endfunction

    // Dump the bank that each chain uses
    task automatic dump_banks_in_use(input string label);
        logic [31:0] value;
        reg_read(STATUS, value);
        for (int side = 0; side < 2; side++)
            dump_bank(side, value[S_ACTIVE_BANK + side], label, "inuse");
    endtask

    // Register values before any calibration
    task automatic track_reset_values(input string label);
        logic [31:0] blocks, setup, limit, status, updates, skipped, pairs, reference;
        bit zero;
        reg_read(TRACK_BLOCKS, blocks);
        reg_read(TRACK_SETUP, setup);
        reg_read(TRACK_LIMIT, limit);
        check(blocks == TRACK_BLOCKS_RESET && setup == TRACK_SETUP_RESET && limit == TRACK_LIMIT_RESET,
              {label, ": tracking settings at their reset values"},
              $sformatf("TRACK_BLOCKS %08x, TRACK_SETUP %08x, TRACK_LIMIT %08x", blocks, setup, limit));
        reg_read(TRACK_STATUS, status);
        reg_read(TRACK_UPDATES, updates);
        reg_read(TRACK_SKIPPED, skipped);
        reg_read(TRACK_PAIRS, pairs);
        check(status == NO_REFERENCE && updates == 0 && skipped == 0 && pairs == 0,
              {label, ": TRACK_STATUS shows no reference on both inputs, counts zero"},
              $sformatf("TRACK_STATUS %08x, TRACK_UPDATES %08x, TRACK_SKIPPED %08x, TRACK_PAIRS %08x", status,
                        updates, skipped, pairs));
        zero = 1'b1;
        for (int i = 0; i < 3; i++) begin
            reg_read(REFERENCE0_GAIN + 7'(i), reference);
            zero &= reference == 0;
            reg_read(REFERENCE1_GAIN + 7'(i), reference);
            zero &= reference == 0;
        end
        check(zero, {label, ": references zero after the board reset"});
    endtask

    // A tracking command that must be refused and counted, with nothing started
    task automatic track_refused(input string label);
        logic [31:0] previous, after, status;
        int starts_before [2];
        reg_read(SEQUENCE_STATE, previous);
        starts_before = acc_starts;
        reg_write(SEQUENCE, COMMAND_TRACK);
        reg_read(SEQUENCE_STATE, after);
        check(!after[Q_BUSY] && after[3:0] == 0 && after[Q_REFUSED +: 8] == 8'(previous[Q_REFUSED +: 8] + 1),
              {label, ": tracking command refused and counted"},
              $sformatf("SEQUENCE_STATE %08x, before %08x", after, previous));
        #(30.0 * US);
        reg_read(TRACK_STATUS, status);
        check(acc_starts == starts_before && track_state(status, 0) == TRACK_IDLE && track_state(status, 1) == TRACK_IDLE
              && cal_inject === 2'b00, {label, ": nothing started"},
              $sformatf("%0d and %0d starts, TRACK_STATUS %08x, cal_inject %b", acc_starts[0] - starts_before[0],
                        acc_starts[1] - starts_before[1], status, cal_inject));
    endtask

    // The short calibration that sets the references, followed by the checker as a pass
    task automatic track_calibration(input string label, output logic [31:0] theta [6]);
        logic [31:0] value, status;
        cal_passes = 1;
        cal_blocks = track_cal_blocks;
        cal_setup = 32'h5 | (track_two_spectra ? 32'h20 : 32'h0) | (8 << 16);
        shaping = track_two_spectra;
        set_calibration(label);
        start_calibrate(label, "complete", 1);
        wait_idle(label, 8000.0, value);
        check(value[Q_PASSES +: 4] == 1, {label, ": one pass done"}, $sformatf("SEQUENCE_STATE %08x", value));
        pass_results(label, status, theta);
        check(status[C_CHANGED] && status[16 + C_CHANGED], {label, ": theta of both inputs changed"},
              $sformatf("CAL_STATUS %08x", status));
    endtask

    task automatic track_references(input string label, input logic [31:0] theta [6]);
        logic [31:0] status;
        logic [31:0] reference [6];
        bit same;
        reg_read(TRACK_STATUS, status);
        check(!status[T_NO_REFERENCE] && !status[16 + T_NO_REFERENCE], {label, ": TRACK_STATUS bits 14 and 30 clear"},
              $sformatf("TRACK_STATUS %08x", status));
        same = 1'b1;
        for (int i = 0; i < 3; i++) begin
            reg_read(REFERENCE0_GAIN + 7'(i), reference[i]);
            reg_read(REFERENCE1_GAIN + 7'(i), reference[3 + i]);
        end
        for (int i = 0; i < 6; i++)
            same &= reference[i] == theta[i];
        event_line($sformatf("reference %s %0d %0d %0d %0d %0d %0d", label, $signed(reference[0]), $signed(reference[1]),
                             $signed(reference[2]), $signed(reference[3]), $signed(reference[4]), $signed(reference[5])));
        check(same, {label, ": references equal THETA"}, theta_text(reference));
    endtask

    // Settings, the command, and both inputs accumulating
    task automatic start_tracking(input string label);
        logic [31:0] blocks, setup, limit, value, status;
        real limit_time;
        reg_write(TRACK_BLOCKS, track_blocks);
        reg_write(TRACK_SETUP, track_setup);
        reg_write(TRACK_LIMIT, track_limit);
        reg_read(TRACK_BLOCKS, blocks);
        reg_read(TRACK_SETUP, setup);
        reg_read(TRACK_LIMIT, limit);
        check(blocks == track_blocks && setup == track_setup && limit == track_limit, {label, ": tracking settings taken"},
              $sformatf("TRACK_BLOCKS %0d, TRACK_SETUP %08x, TRACK_LIMIT %08x", blocks, setup, limit));
        track_label = label;
        track_updates_seen = '{0, 0};
        track_updates_recorded = '{0, 0};
        event_line($sformatf("track_command %s %0d %0d %0d", label, blocks, setup, limit));
        reg_write(SEQUENCE, COMMAND_TRACK);
        reg_read(SEQUENCE_STATE, value);
        check(value[Q_BUSY] && value[3:0] == STATE_TRACKING, {label, ": tracking command taken, busy in state 10"},
              $sformatf("SEQUENCE_STATE %08x", value));
        track_watch = 1'b1;
        if (!track_readers) begin
            track_readers = 1'b1;
            fork
                track_monitor();
                skipped_reader();
            join_none
        end
        limit_time = $realtime + 300.0 * US;
        do begin
            reg_read(TRACK_STATUS, status);
            #(2.0 * US);
        end while (!(track_state(status, 0) == TRACK_ACCUMULATING && track_state(status, 1) == TRACK_ACCUMULATING)
                   && $realtime < limit_time);
        check(track_state(status, 0) == TRACK_ACCUMULATING && track_state(status, 1) == TRACK_ACCUMULATING &&
              accumulator_busy(0) && accumulator_busy(1) && clean[0] && clean[1],
              {label, ": both inputs accumulating clean blocks"},
              $sformatf("TRACK_STATUS %08x, accumulators busy %b%b, clean blocks only %b%b", status, accumulator_busy(1),
                        accumulator_busy(0), clean[1], clean[0]));
        check(cal_inject === 2'b00, {label, ": no injection"}, $sformatf("cal_inject %b", cal_inject));
    endtask

    // Everything that tracking refuses while it runs
    task automatic track_refusals(input string label);
        logic [31:0] value, blocks, levels, previous;
        logic [71:0] word_before;
        logic [1:0] banks;
        reg_write(TRACK_BLOCKS, 2 * track_blocks);
        reg_read(SEQUENCE_STATE, value);
        reg_read(TRACK_BLOCKS, blocks);
        check(value[Q_SETTING_REFUSED] && blocks == track_blocks, {label, ": TRACK_BLOCKS write refused with bit 6"},
              $sformatf("SEQUENCE_STATE %08x, TRACK_BLOCKS %0d", value, blocks));
        reg_write(CAL_BLOCKS, 8);
        reg_read(SEQUENCE_STATE, value);
        reg_read(CAL_BLOCKS, blocks);
        check(value[Q_SETTING_REFUSED] && blocks == cal_blocks, {label, ": CAL_BLOCKS write refused with bit 6"},
              $sformatf("SEQUENCE_STATE %08x, CAL_BLOCKS %0d", value, blocks));

        // Coefficient and bank request writes to the idle bank of chain 0
        reg_read(STATUS, value);
        banks = value[S_ACTIVE_BANK +: 2];
        reg_read(BANK_REQUEST, levels);
        word_before = `CHAIN(0).coefficients.memory[{!banks[0], 10'd5}];
        reg_write(COEF_ADDRESS, {15'd0, 1'b0, 3'd0, !banks[0], 2'd0, 10'd5});
        reg_write(COEF_DATA_HIGH, 32'h0000_00a5);
        reg_read(STATUS, value);
        check(value[S_WRITE_REFUSED] && `CHAIN(0).coefficients.memory[{!banks[0], 10'd5}] == word_before,
              {label, ": coefficient write refused"}, $sformatf("status %08x", value));
        reg_write(COEF_ADDRESS, {15'd0, 1'b0, 3'd0, !banks[0], 2'd0, 10'd5});
        reg_write(BANK_REQUEST, {level(!banks[1]), level(!banks[0])});
        reg_read(STATUS, value);
        reg_read(BANK_REQUEST, previous);
        check(value[S_WRITE_REFUSED] && previous[3:0] == levels[3:0], {label, ": BANK_REQUEST write refused"},
              $sformatf("status %08x, BANK_REQUEST %x, before %x", value, previous[3:0], levels[3:0]));
        reg_write(COEF_ADDRESS, {15'd0, 1'b0, 3'd0, !banks[0], 2'd0, 10'd5});
        reg_read(STATUS, value);
        check(!value[S_WRITE_REFUSED], {label, ": WRITE_REFUSED cleared by COEF_ADDRESS"}, $sformatf("status %08x", value));

        // A calibrate command, sent only while tracking runs, because an
        // idle sequencer would start a calibration that the checker does not follow
        reg_read(SEQUENCE_STATE, previous);
        if (previous[Q_BUSY] && previous[3:0] == STATE_TRACKING)
            reg_write(SEQUENCE, COMMAND_CALIBRATE);
        reg_read(SEQUENCE_STATE, value);
        check(value[Q_BUSY] && value[3:0] == STATE_TRACKING && value[Q_REFUSED +: 8] == 8'(previous[Q_REFUSED +: 8] + 1)
              && cal_inject === 2'b00, {label, ": calibrate command refused and counted, tracking goes on"},
              $sformatf("SEQUENCE_STATE %08x, before %08x, cal_inject %b", value, previous, cal_inject));
    endtask

    // Full-scale words written into the live stream of one input, at word
    // offsets from the start of the hop of each block (960 m). The checker
    // applies the same words from the burst lines.
    typedef struct {
        int block;
        int word;
        int count;
        int half;
        int code;
    } burst_t;

    task automatic place_bursts(input string label, input int side, input int first_block, input burst_t plan [$]);
        longint entry;
        logic [31:0] word;
        bit ready;
        ready = chain_zero[side] >= 0 && chain_epoch[side] == next_epoch(side);
        check(ready, $sformatf("%s: word 0 of input %0d found in the stimulus", label, side),
              $sformatf("schedule %0d, entry %0d", chain_epoch[side], chain_zero[side]));
        if (!ready)
            return;
        foreach (plan[i]) begin
            entry = chain_zero[side] + 960 * longint'(first_block + plan[i].block) + plan[i].word;
            for (int n = 0; n < plan[i].count; n++) begin
                word = side == 0 ? inputs[0].front_end.live_words[entry + n] : inputs[1].front_end.live_words[entry + n];
                word[16 * plan[i].half +: 16] = 16'(plan[i].code);
                if (side == 0)
                    inputs[0].front_end.live_words[entry + n] = word;
                else
                    inputs[1].front_end.live_words[entry + n] = word;
            end
            event_line($sformatf("burst %0d %0d %0d %0d %0d %0d", side, chain_epoch[side], entry, plan[i].count,
                                 plan[i].half, plan[i].code));
        end
        note($sformatf("%s: %0d bursts on input %0d from block %0d of schedule %0d, entries from %0d", label, plan.size(),
                       side, first_block, chain_epoch[side], chain_zero[side] + 960 * longint'(first_block)));
    endtask

    // Bursts on both ends of each hop part and of each block, and on two
    // adjacent blocks. A hop's words 928 to 991 lie in two blocks.
    function automatic void burst_plan(output burst_t plan [$]);
        plan.delete();
        plan.push_back(burst_t'{0, 500, 4, 0, 32767});
        plan.push_back(burst_t'{4, 927, 1, 0, 32767});
        plan.push_back(burst_t'{8, 928, 1, 1, -32768});
        plan.push_back(burst_t'{12, 991, 1, 0, -32768});
        plan.push_back(burst_t'{16, 992, 1, 1, 32767});
        plan.push_back(burst_t'{20, 928, 64, 0, 32767});
        plan.push_back(burst_t'{25, -32, 1, 0, -32768});
        plan.push_back(burst_t'{29, -33, 1, 1, -32768});
        plan.push_back(burst_t'{33, 300, 2, 0, 32767});
        plan.push_back(burst_t'{34, 300, 2, 1, 32767});
        plan.push_back(burst_t'{39, 0, 1, 0, 32767});
        plan.push_back(burst_t'{43, -1, 1, 1, 32767});
    endfunction

    task automatic bursts_ahead(input string label, input int side);
        burst_t plan [$];
        burst_plan(plan);
        place_bursts(label, side, next_block(side) + 6, plan);
    endtask

    // Read every result of an update once it has ended
    task automatic record_update(input int side, input int count);
        logic [31:0] status, pairs, updates, value;
        logic [31:0] theta [3];
        string label;
        reg_read(TRACK_STATUS, status);
        reg_read(TRACK_PAIRS, pairs);
        reg_read(TRACK_UPDATES, updates);
        for (int i = 0; i < 3; i++)
            reg_read((side == 0 ? THETA0_GAIN : THETA1_GAIN) + 7'(i), theta[i]);
        reg_read(STATUS, value);
        label = $sformatf("%s.%0d.%0d", track_label, side, count);
        event_line($sformatf("update %s %0d %0d %08x %08x %08x %0d %0d %0d %0d", label, side, count, status, pairs, updates,
                             $signed(theta[0]), $signed(theta[1]), $signed(theta[2]), value[S_ACTIVE_BANK + side]));
        dump_bank(side, value[S_ACTIVE_BANK + side], label, "update");
        note($sformatf("%s: update %0d of input %0d, TRACK_STATUS %08x, TRACK_PAIRS %08x, theta %0d %0d %0d", track_label,
                       count, side, status, pairs, $signed(theta[0]), $signed(theta[1]), $signed(theta[2])));
        check(count == track_updates_seen[side] + 1, $sformatf("%s: TRACK_UPDATES of input %0d counts one update", label, side),
              $sformatf("%0d after %0d", count, track_updates_seen[side]));
        track_updates_recorded[side]++;
    endtask

    // Poll TRACK_UPDATES, and when an input counts one more, wait until it
    // waits or accumulates again, so that theta and the bank are final
    task automatic track_monitor();
        logic [31:0] updates, status, state;
        int count;
        real limit;
        forever begin
            #(10.0 * US);
            if (track_watch) begin
                reg_read(TRACK_UPDATES, updates);
                for (int side = 0; side < 2; side++) begin
                    count = int'(updates[16 * side +: 16]);
                    if (count != track_updates_seen[side] && track_watch) begin
                        limit = $realtime + 2000.0 * US;
                        do begin
                            reg_read(TRACK_STATUS, status);
                            reg_read(SEQUENCE_STATE, state);
                        end while (track_state(status, side) >= TRACK_SOLVING && state[Q_BUSY] && $realtime < limit);
                        record_update(side, count);
                        track_updates_seen[side] = count;
                    end
                end
            end
        end
    endtask

    // Read TRACK_SKIPPED as soon as a tracking accumulation is done
    task automatic skipped_reader();
        logic [31:0] value;
        forever begin
            @(tracked_done);
            reg_read(TRACK_SKIPPED, value);
            for (int side = 0; side < 2; side++)
                if (skipped_read_pending[side]) begin
                    event_line($sformatf("skipped_read %0d %0d %0d", side, acc_id[side], value[16 * side +: 16]));
                    skipped_read_pending[side] = 1'b0;
                end
        end
    endtask

    task automatic wait_track_state(input string label, input int side, input int state, input real timeout_us,
                                    output logic [31:0] status);
        real limit;
        limit = $realtime + timeout_us * US;
        do
            reg_read(TRACK_STATUS, status);
        while (track_state(status, side) != state && $realtime < limit);
        check(track_state(status, side) == state, $sformatf("%s: input %0d reaches tracking state %0d", label, side, state),
              $sformatf("TRACK_STATUS %08x", status));
    endtask

    task automatic wait_updates(input string label, input int side, input int count, input real timeout_us);
        real limit;
        limit = $realtime + timeout_us * US;
        while (track_updates_recorded[side] < count && $realtime < limit)
            #(20.0 * US);
        check(track_updates_recorded[side] >= count, $sformatf("%s: %0d updates of input %0d", label, count, side),
              $sformatf("%0d recorded", track_updates_recorded[side]));
    endtask

    // Stop the command and judge what each input keeps. An input that swaps
    // holds the command until STATUS shows the swap, at most 64 blocks.
    task automatic stop_tracking(input string label, input int states [2], input bit sent = 1'b0);
        logic [31:0] value, status;
        logic [31:0] theta [6];
        real limit;
        if (!sent)
            reg_write(SEQUENCE, COMMAND_STOP);
        event_line($sformatf("stop %s %0d %0d", label, states[0], states[1]));
        limit = $realtime + (64 * BLOCK_US + 20.0) * US;
        do
            reg_read(SEQUENCE_STATE, value);
        while (value[Q_BUSY] && $realtime < limit);
        track_watch = 1'b0;
        check(!value[Q_BUSY] && !value[Q_FAILED] && value[3:0] == 0, {label, ": tracking ends without failure"},
              $sformatf("SEQUENCE_STATE %08x", value));
        reg_read(TRACK_STATUS, status);
        check(track_state(status, 0) == TRACK_IDLE && track_state(status, 1) == TRACK_IDLE && cal_inject === 2'b00,
              {label, ": both inputs idle, no injection"}, $sformatf("TRACK_STATUS %08x, cal_inject %b", status, cal_inject));
        #(2.0 * US);
        check(!accumulator_busy(0) && !accumulator_busy(1), {label, ": both accumulations ended"});
        read_theta(label, theta);
        dump_banks_in_use(label);
        note($sformatf("%s: stopped with input states %0d and %0d, theta %s", label, states[0], states[1], theta_text(theta)));
    endtask

    // Stop while one input swaps. The stop frame is sent up to its last SCK
    // rise and held there until the chain sees the new request level, so the
    // stop lands within a few control cycles of the request.
    logic [1:0] request_before [2];
    bit         request_armed [2] = '{1'b0, 1'b0};
    bit         request_seen [2] = '{1'b0, 1'b0};

    always @(negedge dut.left_proc_clk)
        if (request_armed[0] && `CHAIN(0).bank_req !== request_before[0])
            request_seen[0] = 1'b1;

    always @(negedge dut.right_proc_clk)
        if (request_armed[1] && `CHAIN(1).bank_req !== request_before[1])
            request_seen[1] = 1'b1;

    task automatic stop_at_request(input string label, input int side, input real timeout_us, output bit seen);
        logic [31:0] ignored;
        real limit;
        request_before[0] = `CHAIN(0).bank_req;
        request_before[1] = `CHAIN(1).bank_req;
        request_seen = '{1'b0, 1'b0};
        request_armed[side] = 1'b1;
        spi_hold = 1'b1;
        fork
            spi_frame(1'b0, SEQUENCE, COMMAND_STOP, ignored, 1'b1);
            begin
                limit = $realtime + timeout_us * US;
                while (!request_seen[side] && $realtime < limit)
                    #(10);
                spi_hold = 1'b0;
            end
        join
        request_armed[side] = 1'b0;
        seen = request_seen[side];
        check(seen, $sformatf("%s: stop sent at the request of input %0d", label, side));
    endtask

    // Converters of input 1 held in reset across several start limits while
    // input 0 goes on, then released, retrained and started again after its
    // own 8 aligned blocks
    task automatic converter_held(input string label, input int limits);
        logic [31:0] status, state;
        int starts_before [2], dones_before [2];
        bit waited;
        bit other;
        real hold_end;
        real limit;
        real earliest, latest;
        starts_before = acc_starts;
        dones_before = acc_dones;
        clear_watch();
        reg_write(CONVERTER, 32'hc);
        #(5.0 * US);
        reg_read(TRACK_STATUS, status);
        check(track_state(status, 1) == TRACK_WAITING && status[16 + T_ABANDONED] && !accumulator_busy(1) &&
              acc_dones[1] == dones_before[1], {label, ": input 1 abandoned and waiting, bit 19 set"},
              $sformatf("TRACK_STATUS %08x, busy %b", status, accumulator_busy(1)));
        waited = 1'b1;
        other = 1'b1;
        hold_end = $realtime + limits * start_limit_cycles * 0.02 * US;
        while ($realtime < hold_end) begin
            #(100.0 * US);
            reg_read(TRACK_STATUS, status);
            reg_read(SEQUENCE_STATE, state);
            waited &= track_state(status, 1) == TRACK_WAITING && state[Q_BUSY] && !state[Q_FAILED];
            other &= track_state(status, 0) != TRACK_WAITING && track_state(status, 0) != TRACK_IDLE;
        end
        check(waited && acc_starts[1] == starts_before[1],
              $sformatf("%s: input 1 waits through %0d start limits without failing the command", label, limits),
              $sformatf("TRACK_STATUS %08x, SEQUENCE_STATE %08x", status, state));
        check(other && acc_starts[0] >= starts_before[0], {label, ": input 0 goes on updating"},
              $sformatf("TRACK_STATUS %08x, %0d updates recorded", status, track_updates_recorded[0]));
        reg_write(CONVERTER, 32'h0);
        retrain(label, 1);

        // Start again 8 to 9 blocks after alignment returns in the headers
        limit = $realtime + 300.0 * US;
        while ((lost_rises[1] == 0 || lost_now[1]) && $realtime < limit)
            #(0.5 * US);
        event_line($sformatf("unaligned %0d %0d %0d %0d %0d", 1, lost_rise_entry[1], lost_fall_entry[1],
                             longint'(lost_rise_time[1]), longint'(lost_fall_time[1])));
        limit = $realtime + (ALIGNED_BLOCKS + 4) * BLOCK_US * US;
        while (acc_starts[1] == starts_before[1] && $realtime < limit)
            #(0.2 * US);
        earliest = lost_fall_time[1] + (ALIGNED_BLOCKS * BLOCK_US - RESTART_EARLY_US) * US;
        latest = lost_fall_time[1] + ((ALIGNED_BLOCKS + 1) * BLOCK_US + RESTART_LATE_US) * US;
        check(acc_starts[1] == starts_before[1] + 1 && acc_start_time[1] >= earliest && acc_start_time[1] <= latest,
              {label, ": input 1 starts again 8 to 9 blocks after it is aligned"},
              $sformatf("%0d starts, %0.1f us after the fall", acc_starts[1] - starts_before[1],
                        (acc_start_time[1] - lost_fall_time[1]) / US));
        #(3.0 * US);
        reg_read(TRACK_STATUS, status);
        check(track_state(status, 1) == TRACK_ACCUMULATING && !status[16 + T_ABANDONED],
              {label, ": input 1 accumulating, bit 19 cleared by the start"}, $sformatf("TRACK_STATUS %08x", status));
    endtask

    // A sync while both inputs accumulate: the cut tap block is dropped and
    // the same accumulations go on
    task automatic sync_in_tracking(input string label);
        logic [31:0] value, status;
        int starts_before [2], cuts_before [2], epochs_before [2];
        real limit;
        starts_before = acc_starts;
        epochs_before = chain_epoch;
        @(posedge `ACCUMULATOR(0).tap_first);
        #(3.0 * US);
        cuts_before = cut_blocks;
        clear_watch();
        reg_write(SYNC, 32'h1);
        limit = $realtime + 100.0 * US;
        while (!(restarted[0] && restarted[1] && chain_epoch[0] > epochs_before[0] && chain_epoch[1] > epochs_before[1])
               && $realtime < limit)
            #(1.0 * US);
        check(restarted[0] && restarted[1], {label, ": sync carried out, training frames then block 0 on both links"},
              $sformatf("%0d and %0d training frames", training_seen[0], training_seen[1]));
        check(cut_blocks[0] > cuts_before[0] && cut_blocks[1] > cuts_before[1], {label, ": a tap block cut short on both inputs"},
              $sformatf("%0d and %0d cut", cut_blocks[0] - cuts_before[0], cut_blocks[1] - cuts_before[1]));
        reg_read(TRACK_STATUS, status);
        reg_read(SEQUENCE_STATE, value);
        check(acc_starts == starts_before && value[Q_BUSY] && value[3:0] == STATE_TRACKING &&
              track_state(status, 0) == TRACK_ACCUMULATING && track_state(status, 1) == TRACK_ACCUMULATING,
              {label, ": the same accumulations go on"},
              $sformatf("%0d and %0d starts, SEQUENCE_STATE %08x, TRACK_STATUS %08x", acc_starts[0] - starts_before[0],
                        acc_starts[1] - starts_before[1], value, status));
    endtask

    // TRACK_SKIPPED follows the accumulator's count during an accumulation
    task automatic skipped_follows(input string label);
        logic [31:0] value;
        logic [15:0] probe [2];
        reg_read(TRACK_SKIPPED, value);
        probe[0] = `ACC_SKIPPED(0);
        probe[1] = `ACC_SKIPPED(1);
        event_line($sformatf("skipped_now %s %0d %0d", label, value[15:0], value[31:16]));
        check(value[15:0] == probe[0] && value[31:16] == probe[1] && value != 0,
              {label, ": TRACK_SKIPPED follows the clipped blocks passed over"},
              $sformatf("TRACK_SKIPPED %08x, accumulators %0d and %0d", value, probe[0], probe[1]));
    endtask

    // Wait until input 0 has taken blocks past the last burst
    task automatic wait_blocks(input int side, input int blocks);
        int target;
        real limit;
        target = block_index[side] + blocks;
        limit = $realtime + (blocks + 4) * BLOCK_US * US;
        while (block_index[side] < target && $realtime < limit)
            #(1.0 * US);
    endtask

    // CI form: refusals, the calibration, one accumulation with bursts and
    // a sync, then a stop with input 1 waiting after a converter reset and
    // input 0 accumulating
    task automatic track_short();
        logic [31:0] value, status;
        logic [31:0] theta [6];
        int states [2];
        real limit;
        track_reset_values("track");
        track_refused("track: no reference");
        track_calibration("track.cal", theta);
        track_references("track.cal", theta);
        reg_write(TRACK_BLOCKS, 1023);
        track_refused("track: TRACK_BLOCKS 1023");
        start_tracking("track");
        track_refusals("track");
        bursts_ahead("track", 0);
        bursts_ahead("track", 1);
        wait_blocks(0, 56);
        skipped_follows("track");
        sync_in_tracking("track: sync");
        bursts_ahead("track: after the sync", 0);
        wait_blocks(0, 56);

        // Converter reset of input 1, then the stop. Input 1 is not trained
        // again, so its stretch without alignment stays open to the end.
        clear_watch();
        reg_write(CONVERTER, 32'hc);
        #(5.0 * US);
        reg_read(TRACK_STATUS, status);
        check(track_state(status, 1) == TRACK_WAITING && status[16 + T_ABANDONED] && track_state(status, 0) ==
              TRACK_ACCUMULATING, "track: input 1 abandoned and waiting after its converter reset, input 0 accumulating",
              $sformatf("TRACK_STATUS %08x", status));
        states = '{track_state(status, 0), track_state(status, 1)};
        stop_tracking("track.stop", states);
        limit = $realtime + 20.0 * US;
        while (lost_rises[1] == 0 && $realtime < limit)
            #(1.0 * US);
        event_line($sformatf("unaligned 1 %0d %0d %0d %0d", lost_rise_entry[1], 64'd1 << 40, longint'(lost_rise_time[1]),
                             64'd1 << 60));
        reg_read(TRACK_UPDATES, value);
        check(value == 0 && acc_dones[0] == acc_starts[0] - 1 && acc_dones[1] == acc_starts[1] - 1,
              "track.stop: no update done", $sformatf("TRACK_UPDATES %08x", value));
        reg_write(CONVERTER, 32'h0);
    endtask

    // Full form: updates with a sync every few and a converter held in
    // reset, then a stop in each of solving, building and swapping
    task automatic track_long();
        logic [31:0] value, status, previous;
        logic [31:0] theta [6];
        int states [2];
        int dones_before;
        real limit;
        bit seen;
        if (time_limit_us < 160000.0)
            time_limit_us = 160000.0;
        track_reset_values("track");
        track_refused("track: no reference");
        track_calibration("track.cal", theta);
        track_references("track.cal", theta);

        // Command A: updates, syncs, a converter held in reset, stop in solving
        start_tracking("trackA");
        bursts_ahead("trackA", 0);
        bursts_ahead("trackA", 1);
        wait_updates("trackA", 0, 1, UPDATE_US);
        wait_updates("trackA", 1, 1, 2000.0);
        wait_blocks(0, 400);
        sync_in_tracking("trackA: sync in update 2");
        bursts_ahead("trackA: update 2", 0);
        bursts_ahead("trackA: update 2", 1);
        wait_blocks(0, 100);
        converter_held("trackA: converter reset", 3);
        wait_updates("trackA", 0, 2, UPDATE_US);
        wait_blocks(0, 200);
        sync_in_tracking("trackA: sync in update 3");
        bursts_ahead("trackA: update 3", 0);
        wait_updates("trackA", 1, 2, UPDATE_US);
        wait_track_state("trackA", 0, TRACK_SOLVING, UPDATE_US, status);
        states = '{track_state(status, 0), track_state(status, 1)};
        stop_tracking("trackA.stop", states);

        // Command B: stop in building
        start_tracking("trackB");
        bursts_ahead("trackB", 0);
        wait_track_state("trackB", 0, TRACK_BUILDING, UPDATE_US, status);
        states = '{track_state(status, 0), track_state(status, 1)};
        reg_read(STATUS, previous);
        forbidden[0] = !previous[S_ACTIVE_BANK];
        stop_tracking("trackB.stop", states);
        #(12 * BLOCK_US * US);
        reg_read(STATUS, value);
        check(forbidden_cycles[0] == 0 && value[S_ACTIVE_BANK] == previous[S_ACTIVE_BANK],
              "trackB.stop: the part-built bank never requested, chain 0 keeps its bank",
              $sformatf("%0d cycles, status %08x", forbidden_cycles[0], value));
        forbidden[0] = -1;

        // Command C: stop in swapping, once input 0 has read its count
        dones_before = acc_dones[0];
        start_tracking("trackC");
        limit = $realtime + UPDATE_US * US;
        while ((acc_dones[0] == dones_before || skipped_read_pending[0]) && $realtime < limit)
            #(5.0 * US);
        reg_read(STATUS, previous);
        stop_at_request("trackC", 0, 2000.0, seen);
        states = '{TRACK_SWAPPING, -1};
        stop_tracking("trackC.stop", states, 1'b1);
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK] != previous[S_ACTIVE_BANK], "trackC.stop: chain 0 swapped before the command ended",
              $sformatf("status %08x, before %08x", value, previous));
    endtask

    // Cases of the CI run, in their order in one simulation. A run can take
    // any of them with +cases. The passes need the records from the
    // bring-up on, so they come first. The sync case checks that its
    // command clears the bit 20 that pass 5 or the right reset left, so it
    // must follow one of them.
    localparam string CI_CASES = "passes,request,sync,blocks,train,right_reset";
    string case_list = "";
    string case_names [$];

    function automatic bit known_case(input string name);
        return name == "passes" || name == "request" || name == "sync" || name == "blocks" || name == "train" ||
               name == "right_reset" || name == "track" || name == "track_full";
    endfunction

    // Cases that the checker follows from the bring-up, which must come first in a run
    function automatic bit recorded_case(input string name);
        return name == "passes" || name == "track" || name == "track_full";
    endfunction

    // Split the comma-separated case list
    function automatic void split_cases();
        int from;
        case_names.delete();
        from = 0;
        for (int i = 0; i <= case_list.len(); i++)
            if (i == case_list.len() || case_list[i] == 8'h2c) begin
                if (i > from)
                    case_names.push_back(case_list.substr(from, i - 1));
                from = i + 1;
            end
    endfunction

    task automatic run_case(input string name);
        logic [31:0] value;

        // Close the records before a later case
        if (!recorded_case(name)) begin
            if (records_open)
                close_records();
            ignore_inject = '{1'b1, 1'b1};
        end

        note($sformatf("case %s started", name));
        in_case = 1'b1;
        case (name)
            "passes": begin
                run_ci();
                close_records();
            end
            "track": begin
                track_short();
                close_records();
            end
            "track_full": begin
                track_long();
                close_records();
            end
            "request":
                request_replaced();
            "sync":
                sync_in_accumulation();
            "blocks":
                sync_blocks_taken();
            "train":
                train_in_settling();
            default: begin
                processing_reset_in_accumulation();
                reg_read(STATUS, value);
                check(value[S_CHAIN_ORDER +: 4] == 0 && !value[S_WRITE_REFUSED],
                      "later cases: no order error and no refused write", $sformatf("status %08x", value));
            end
        endcase
        in_case = 1'b0;
        note($sformatf("case %s ended", name));
    endtask

    // Two-spectrum pass with a front end that keeps the falling shape, so
    // the rising half has no tilt
    task automatic run_tilt();
        logic [31:0] value, status, banks, levels;
        logic [31:0] theta_before [6];
        logic [31:0] theta [6];
        int builds_before;
        bit shape_high;
        bit same;
        read_theta("tilt.before", theta_before);
        reg_read(STATUS, banks);
        reg_read(BANK_REQUEST, levels);
        cal_passes = 1;
        cal_setup |= 32'h20;
        set_calibration("tilt");
        check(two_spectra_set, "tilt: two-spectrum mode set");
        shape_stuck = 1'b1;
        builds_before = build_starts;
        start_calibrate("tilt", "complete", 1);
        shape_high = 1'b0;
        do begin
            #(2.0 * US);
            shape_high |= cal_shape === 2'b11;
            reg_read(SEQUENCE_STATE, value);
        end while (value[Q_BUSY] && !shape_high && $realtime < time_limit_us * US);
        check(shape_high, "tilt: cal_shape high on both inputs for the rising half", $sformatf("SEQUENCE_STATE %08x", value));
        wait_idle("tilt", 12000.0, value);
        shape_stuck = 1'b0;
        check(value[Q_PASSES +: 4] == 1, "tilt: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        pass_results("tilt", status, theta);
        check(status[C_TILT] && status[16 + C_TILT], "tilt: tilt missing on both inputs", $sformatf("CAL_STATUS %08x", status));
        same = 1'b1;
        for (int i = 0; i < 6; i++)
            same &= theta[i] == theta_before[i];
        check(!status[C_CHANGED] && !status[16 + C_CHANGED] && same, "tilt: theta kept",
              $sformatf("CAL_STATUS %08x", status));
        check(build_starts == builds_before, "tilt: no bank built", $sformatf("%0d builds", build_starts - builds_before));
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == banks[S_ACTIVE_BANK +: 2], "tilt: no swap",
              $sformatf("status %08x, before %08x", value, banks));
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == levels[3:0], "tilt: request levels unchanged", $sformatf("%x, before %x", value[3:0], levels[3:0]));
        #(20 * 9.6 * US);
    endtask

    // Two-spectrum pass at shift 0 after the records close. Each half clips
    // more than 65535 parts, so the count of each accumulation and the sum
    // of the pass both stop at 65535.
    task automatic clipped_saturation();
        logic [31:0] value, status;
        logic [31:0] theta_before [6];
        logic [31:0] theta [6];
        bit same;
        read_theta("clipped.before", theta_before);
        cal_passes = 1;
        cal_blocks = 96;
        cal_setup = (cal_setup & ~32'hf) | 32'h20;
        set_calibration("clipped");
        start_calibrate("clipped", "complete", 1);
        wait_idle("clipped", 12000.0, value);
        check(value[Q_PASSES +: 4] == 1, "clipped: one pass done", $sformatf("SEQUENCE_STATE %08x", value));
        pass_results("clipped", status, theta);
        check(`ACCUMULATOR(0).clipped == 16'hffff && `ACCUMULATOR(1).clipped == 16'hffff,
              "clipped: accumulator counts stop at 65535",
              $sformatf("%0d and %0d", `ACCUMULATOR(0).clipped, `ACCUMULATOR(1).clipped));
        reg_read(CAL_CLIPPED, value);
        check(value == 32'hffff_ffff, "clipped: CAL_CLIPPED stops at 65535 on both inputs",
              $sformatf("CAL_CLIPPED %08x", value));
        same = 1'b1;
        for (int i = 0; i < 6; i++)
            same &= theta[i] == theta_before[i];
        check(status[C_SATURATED] && status[16 + C_SATURATED] && !status[C_CHANGED] && !status[16 + C_CHANGED] && same,
              "clipped: saturation on both inputs, theta kept", $sformatf("CAL_STATUS %08x", status));
    endtask

    logic [31:0] value;

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        void'($value$plusargs("out=%s", out));
        void'($value$plusargs("sequence=%s", sequence_name));
        void'($value$plusargs("part=%s", sequence_name));
        void'($value$plusargs("cal_blocks=%d", cal_blocks));
        void'($value$plusargs("cal_passes=%d", cal_passes));
        void'($value$plusargs("cal_setup=%d", cal_setup));
        void'($value$plusargs("time_limit_us=%f", time_limit_us));
        void'($value$plusargs("latency_centre_us=%f", latency_centre_us));
        void'($value$plusargs("build_words_at_reset=%d", build_words_at_reset));
        void'($value$plusargs("track_blocks=%d", track_blocks));
        void'($value$plusargs("track_setup=%d", track_setup));
        void'($value$plusargs("track_limit=%d", track_limit));
        void'($value$plusargs("track_cal_blocks=%d", track_cal_blocks));
        track_two_spectra = $test$plusargs("track_two_spectra");
        host_bring_up = $test$plusargs("host_bring_up");
        shaping = $test$plusargs("shaping");
        repeat_shared = $test$plusargs("repeat_shared");

        // Take the CI cases to run, stopping at once on a name that is not one
        if (sequence_name == "later")
            case_list = "request,blocks,train,right_reset,sync";
        else if (sequence_name == "ci")
            case_list = CI_CASES;
        else if (!(sequence_name inside {"loop", "tilt", "clipped", "align", "converter"}))
            $fatal(1, "no sequence or part named %s", sequence_name);
        if ($value$plusargs("cases=%s", case_list) && sequence_name == "loop")
            sequence_name = "ci";
        split_cases();
        foreach (case_names[i])
            if (!known_case(case_names[i]) || (recorded_case(case_names[i]) && i != 0))
                $fatal(1, "case %s of %s is not a CI case, or a recorded case does not come first", case_names[i],
                       case_list);

        events_file = $fopen({out, "/events.txt"}, "w");
        frames_file[0] = $fopen({out, "/frames0.txt"}, "w");
        frames_file[1] = $fopen({out, "/frames1.txt"}, "w");
        taps_file = $fopen({out, "/taps.txt"}, "w");
        tracked_file = $fopen({out, "/tracked.txt"}, "w");
        sums_file = $fopen({out, "/sums.txt"}, "w");
        banks_file = $fopen({out, "/banks.txt"}, "w");
        check(vectors != "" && events_file != 0 && taps_file != 0, "run settings",
              $sformatf("vectors %s, records in %s, sequence %s, cases %s", vectors, out, sequence_name, case_list));
        if (failed != 0 || repeats_failed != 0)
            finish();

        // Send the live tones from the power-up in a tracking run, so that
        // word 0 of the first schedule can be found in the stimulus
        if (case_names.size() > 0 && case_names[0].substr(0, 4) == "track")
            live = '{1'b1, 1'b1};
        power_up();
        preload_banks();
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b0101, "bank request reloaded after reset", $sformatf("%x", value[3:0]));
        bring_up();
        wait_block_zero();

        case (sequence_name)
            "loop": begin
                pass_watch_start();
                run_loop();
                pass_watch_check("loop");
                run_tilt();
                close_records();
                clipped_saturation();
                run_alignment();
            end
            "tilt": begin
                run_tilt();
                close_records();
            end
            "clipped": begin
                close_records();
                clipped_saturation();
            end
            "align": begin
                close_records();
                run_alignment();
            end
            "converter": begin
                converter_reset_in_accumulation();
                close_records();
            end
            default:
                foreach (case_names[i])
                    run_case(case_names[i]);
        endcase

        check(miso_outside == 0, "MISO low outside the data field", $sformatf("%0d bits high", miso_outside));
        finish();
    end

endmodule
