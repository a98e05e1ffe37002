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
                           ADC_SPI = 7'h20, ADC_SPI_STATUS = 7'h21;
    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;
    localparam logic [31:0] PASSES_RESET = 32'h1, BLOCKS_RESET = 32'h200_0000, SETUP_RESET = 32'h0010_0005;

    localparam int S_CLOCKS_READY = 4, S_RUN = 5, S_ACTIVE_BANK = 8, S_TRAINED = 14, S_CHAIN_ORDER = 16,
                   S_WRITE_REFUSED = 20, S_TRAIN_BUSY = 21, S_TRAIN_ERROR = 23;
    localparam int S_ALIGNMENT_LOST = 12;
    localparam int Q_BUSY = 4, Q_FAILED = 5, Q_START_LIMIT = 7, Q_REFUSED = 8, Q_PASSES = 16, Q_RESTARTED = 20;
    localparam int C_CHANGED = 10, C_SATURATED = 11, C_TILT = 12, C_INJECTION = 13;

    localparam int COMMAND_BRING_UP = 1, COMMAND_CALIBRATE = 2;
    localparam int STATE_SETTLING = 4, STATE_ACCUMULATING = 5, STATE_SOLVING = 6, STATE_BUILDING = 7;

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
    int events_file, frames_file [2], taps_file, sums_file, banks_file;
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
        $fdisplay(taps_file, "block %0d %0d %0d", side, acc_id[side], commit_order[side]);
        for (int i = 0; i < TAPS; i++)
            $fdisplay(taps_file, "%014x", tap_block[side][i][55:0]);
        $fflush(taps_file);
    endtask

    bit two_spectra_set = 1'b0;

    for (genvar side = 0; side < 2; side++) begin : probes
        wire proc_clk = side == 0 ? dut.left_proc_clk : dut.right_proc_clk;

        always @(negedge dut.ctrl_clk) begin
            if (`ACCUMULATOR(side).start && `ACCUMULATOR(side).ready) begin
                acc_id[side]++;
                acc_starts[side]++;
                acc_start_time[side] = $realtime;
                commit_order[side] = 0;
                event_line($sformatf("start %0d %0d %0d %0d %0d %0d", side, acc_id[side],
                                     `ACCUMULATOR(side).blocks, `ACCUMULATOR(side).shift,
                                     `ACCUMULATOR(side).window,
                                     two_spectra_set ? (cal_shape[side] === 1'b1 ? 2 : 1) : 0));
            end
            if (`ACCUMULATOR(side).done) begin
                acc_dones[side]++;
                acc_done_time[side] = $realtime;
                dump_sums(side);
                event_line($sformatf("done %0d %0d %0d", side, acc_id[side], `ACCUMULATOR(side).clipped));
            end
        end

        always @(negedge proc_clk) begin
            if (`ACCUMULATOR(side).tap_valid) begin
                if (`ACCUMULATOR(side).tap_first) begin
                    if (tap_count[side] > 0 && tap_count[side] < TAPS)
                        cut_blocks[side]++;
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
    initial begin
        #1;
        #(time_limit_us * US);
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
                                         input logic [1:0] banks_before, input bit theta_kept);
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
        if (theta_kept)
            check(same, {label, ": theta kept"}, $sformatf("%0d %0d %0d, %0d %0d %0d", $signed(theta[0]),
                  $signed(theta[1]), $signed(theta[2]), $signed(theta[3]), $signed(theta[4]), $signed(theta[5])));
        else
            check(!same, {label, ": theta moved by the finished solve"},
                  $sformatf("%0d %0d %0d, %0d %0d %0d", $signed(theta[0]), $signed(theta[1]), $signed(theta[2]),
                            $signed(theta[3]), $signed(theta[4]), $signed(theta[5])));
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
        control_reset_outcome("pass3", theta2, banks, 1'b1);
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
        control_reset_outcome("pass4", theta3, banks, 1'b0);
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
               name == "right_reset";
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
        if (name != "passes") begin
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
        void'($value$plusargs("cases=%s", case_list));
        split_cases();
        foreach (case_names[i])
            if (!known_case(case_names[i]) || (case_names[i] == "passes" && i != 0))
                $fatal(1, "case %s of %s is not a CI case, or the passes do not come first", case_names[i], case_list);

        events_file = $fopen({out, "/events.txt"}, "w");
        frames_file[0] = $fopen({out, "/frames0.txt"}, "w");
        frames_file[1] = $fopen({out, "/frames1.txt"}, "w");
        taps_file = $fopen({out, "/taps.txt"}, "w");
        sums_file = $fopen({out, "/sums.txt"}, "w");
        banks_file = $fopen({out, "/banks.txt"}, "w");
        check(vectors != "" && events_file != 0 && taps_file != 0, "run settings",
              $sformatf("vectors %s, records in %s, sequence %s, cases %s", vectors, out, sequence_name, case_list));
        if (failed != 0 || repeats_failed != 0)
            finish();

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
