// Control plane testbench
`timescale 1ps/1ps

// Internal nets, read only to time an access to the first cycle after a
// reset and to reach the configuration clock pin, which has no port
`define CONTROL_CLOCK dut.ctrl_clk
`define CONTROL_RESET dut.ctrl_rst
`define ACCUMULATOR_RESET dut.acc_rst
`define LEFT_CLOCK dut.left_proc_clk
`define LEFT_RESET dut.left_rst
`define RIGHT_CLOCK dut.right_proc_clk
`define RIGHT_RESET dut.right_rst
`define GEARING(side) dut.sides[side].receiver.gearing
`define CLOCK_ACTIVE(side) dut.sides[side].receiver.clock_active
`ifndef FLASH_CLOCK
`define FLASH_CLOCK dut.flash.flash_clock.mclk
`endif

module tb_control #(
    // Compare 64 ramp words after the slip search, not the 32768 of the image
    parameter int TRAIN_CHECK_WORDS = 64
);

    // Register map
    localparam logic [6:0] ID = 7'h00, STATUS = 7'h01, SYNC = 7'h02, BANK_REQUEST = 7'h03,
                           COEF_ADDRESS = 7'h04, COEF_DATA_LOW = 7'h05, COEF_DATA_MID = 7'h06,
                           COEF_DATA_HIGH = 7'h07, CONVERTER = 7'h08, RESET = 7'h09, TRAIN = 7'h0a,
                           SEQUENCE = 7'h10, SEQUENCE_STATE = 7'h11, CAL_PASSES = 7'h12,
                           CAL_BLOCKS = 7'h13, CAL_SETUP = 7'h14, CAL_STATUS = 7'h15, CAL_CLIPPED = 7'h16,
                           THETA0_GAIN = 7'h18, ADC_SPI = 7'h20, ADC_SPI_STATUS = 7'h21,
                           SNAPSHOT_TRIGGER = 7'h28, SNAPSHOT_STATUS = 7'h29, SNAPSHOT_ADDRESS = 7'h2a,
                           SNAPSHOT_DATA = 7'h2b, FLASH_ADDRESS = 7'h30, FLASH_BUFFER_INDEX = 7'h31,
                           FLASH_BUFFER_DATA = 7'h32, FLASH_COMMAND = 7'h33, FLASH_STATUS = 7'h34,
                           LINK_TRAINING = 7'h38, CAPTURE_REFERENCE = 7'h40, LANE_DELAY0_LOW = 7'h42,
                           LANE_EDGE = 7'h48;
    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;

    localparam int S_CLOCKS_READY = 4, S_RUN = 5, S_ACTIVE_BANK = 8, S_BEAT_CHOSEN = 10, S_ALIGNMENT_LOST = 12,
                   S_TRAINED = 14, S_WRITE_REFUSED = 20, S_TRAIN_BUSY = 21, S_TRAIN_ERROR = 23, S_RAMP_OK = 27;
    localparam int S_CLOCK_SEEN_0 = 7, S_CLOCK_SEEN_1 = 31;
    localparam logic [6:0] CAPTURE_PHASE = 7'h41;
    localparam logic [31:0] WORD_CLOCK_RUNS = 32'h0800_0800;

    localparam int ACCESS_RO = 0, ACCESS_WO = 1, ACCESS_RW = 2, ACCESS_NONE = 3;

    localparam real REF_PS = 10000.0;
    localparam real US = 1.0e6;
    localparam real BLOCK_PS = 9.6e6;
    localparam real LATENCY_PS = 43.0e6;
    localparam int  HOP = 960;
    localparam int  LOG = 65536;
    localparam int  DEPTH = 65536;
    localparam int  MODE_RAMP = 0;
    localparam int  MODE_DATA = 1;
    localparam real FRAME_PS = 50000.0;
    localparam int  TRAINING_FRAMES = 853;

    // Converter setup frames
    localparam logic [23:0] FRAME_RAMP_ON = 24'h000d0f;
    localparam logic [23:0] FRAME_RAMP_OFF = 24'h000d00;

    // Flash model busy times, long enough that the first poll finds the write running
    localparam real PROGRAM_NS = 30000.0;
    localparam real SECTOR_ERASE_NS = 50000.0;
    localparam real BLOCK_ERASE_NS = 100000.0;

    // Run settings
    bit    full = 1'b0;
    real   time_limit_us = 14000.0;
    int    snapshot_words = 24;
    string plant = "";
    string part = "";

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
    wire         flash_miso;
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
        .adc_spi_miso (adc_spi_miso),
        .adc_rst_n    (adc_rst_n),
        .cal_inject   (cal_inject),
        .cal_shape    (cal_shape),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .status_led   (status_led)
    );

    // A weak pull-up on MISO shows when the image leaves it floating
    pullup (host_miso);

    // Reference clock
    initial begin
        #(1300.0);
        forever begin
            ref_clk = 1'b1;
            #(REF_PS / 2);
            ref_clk = 1'b0;
            #(REF_PS / 2);
        end
    end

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
            $fatal(1, "control testbench failed");
        $finish;
    endtask

    // Faults planted in the bench or its models, to see the checks fail.
    // The read inversion (miso) starts at plant_from_us, so later phases run.
    real plant_from_us = 0.0;
    bit  plant_pins = 1'b0;
    bit  plant_link = 1'b0;

    function automatic bit planted(string name);
        if (name == "miso")
            return plant == name && $realtime >= plant_from_us * US;
        return plant == name || (plant == "all" && name != "pins" && name != "link");
    endfunction

    // Stimulus, a different pseudo-random word stream per side
    logic [31:0] stimulus [2][DEPTH];

    initial begin
        logic [31:0] state;
        for (int side = 0; side < 2; side++) begin
            state = 32'h1234_5678 + 32'(side) * 32'h0765_4321;
            for (int i = 0; i < DEPTH; i++) begin
                state = state * 32'd1664525 + 32'd1013904223;
                stimulus[side][i][15:0] = state[31:16];
                state = state * 32'd1664525 + 32'd1013904223;
                stimulus[side][i][31:16] = state[31:16];
            end
        end
    end

    // Converters. Each sends the test ramp while its setup register selects
    // it, and the stimulus otherwise.
    int     converter_mode [4];
    longint converter_start [4];
    real    converter_offset [4];
    longint converter_sample [4];
    real    converter_time [4];
    real    ramp_off_time [4];
    wire [3:0] setup_ramp;
    wire [3:0] setup_miso;
    wire [3:0] setup_drive;
    bit  [3:0] setup_silent = 4'b0000;
    bit  [3:0] setup_float = 4'b0000;
    bit  [3:0] clock_held = 4'b0000;

    for (genvar c = 0; c < 4; c++) begin : converters
        initial begin
            converter_start[c] = 0;
            converter_offset[c] = 3100.0 + ((c % 2) != 0 ? 5000.0 : 0.0);
            #2;
            for (int i = 0; i < DEPTH; i++)
                converter.stimulus[i] = stimulus[c / 2][i];
        end

        // Note the time of a change to normal data. Verilator wakes this block
        // on any bit of setup_ramp, so the mode is compared first.
        always @(setup_ramp[c]) begin
            if (!setup_ramp[c] && converter_mode[c] == MODE_RAMP)
                ramp_off_time[c] = $realtime;
            converter_mode[c] = setup_ramp[c] ? MODE_RAMP : MODE_DATA;
        end

        adc_model #(
            .SIDE        (c / 2),
            .HALF        (c % 2),
            .WANDER_US   (30.0 + 7.0 * c),
            .WANDER_TURN (0.23 * c)
        ) converter (
            .rst_n       (adc_rst_n[c] && !clock_held[c]),
            .mode        (converter_mode[c]),
            .data_start  (converter_start[c]),
            .offset_ps   (converter_offset[c]),
            .dco         (adc_dco[c]),
            .lane        (adc_lane[4 * c +: 4]),
            .sample      (converter_sample[c]),
            .sample_time (converter_time[c])
        );

        // Converters 2 and 3 return to normal data in reset
        adc_spi_model #(
            .NAME              ($sformatf("converter %0d setup", c)),
            .KEEP_TEST_PATTERN (c < 2)
        ) setup (
            .rst_n       (adc_rst_n[c]),
            .sck         (adc_spi_sck),
            .cs_n        (adc_spi_cs_n[c]),
            .mosi        (adc_spi_mosi),
            .bus_idle    (&adc_spi_cs_n),
            .silent      (setup_silent[c]),
            .miso        (setup_miso[c]),
            .miso_drive  (setup_drive[c]),
            .test_ramp   (setup_ramp[c])
        );
    end

    // MISO has the board's pull-up, so a converter that does not drive it reads one
    wire [3:0] setup_driving = setup_drive & ~setup_float;

    assign adc_spi_miso = setup_driving != 4'b0000 ? |(setup_miso & setup_driving) : 1'b1;

    // Configuration flash on the USRMCLK clock
    wire flash_sck;
    wire flash_busy;
    wire flash_write_enabled;

    assign flash_sck = `FLASH_CLOCK;

    spi_flash_model #(
        .PROGRAM_NS      (PROGRAM_NS),
        .SECTOR_ERASE_NS (SECTOR_ERASE_NS),
        .BLOCK_ERASE_NS  (BLOCK_ERASE_NS)
    ) flash (
        .sck           (flash_sck),
        .cs_n          (flash_cs_n),
        .mosi          (flash_mosi),
        .miso          (flash_miso),
        .busy          (flash_busy),
        .write_enabled (flash_write_enabled)
    );

    // Pins as the checks see them
    wire [1:0] inject_seen = cal_inject ^ {2{plant_pins}};
    wire [1:0] shape_seen = cal_shape ^ {2{plant_pins}};
    wire [3:0] reset_seen = adc_rst_n ^ {4{plant_pins}};
    wire       flash_select_seen = flash_cs_n ^ plant_pins;

    // Converter setup access of one model, by constant index
    function automatic int setup_frames(int c);
        case (c)
            0: return converters[0].setup.frame_log.size();
            1: return converters[1].setup.frame_log.size();
            2: return converters[2].setup.frame_log.size();
            default: return converters[3].setup.frame_log.size();
        endcase
    endfunction

    function automatic logic [23:0] setup_frame(int c, int i);
        case (c)
            0: return converters[0].setup.frame_log[i];
            1: return converters[1].setup.frame_log[i];
            2: return converters[2].setup.frame_log[i];
            default: return converters[3].setup.frame_log[i];
        endcase
    endfunction

    function automatic logic [7:0] setup_peek(int c, logic [14:0] address);
        case (c)
            0: return converters[0].setup.peek(address);
            1: return converters[1].setup.peek(address);
            2: return converters[2].setup.peek(address);
            default: return converters[3].setup.peek(address);
        endcase
    endfunction

    function automatic int setup_errors();
        return converters[0].setup.errors + converters[1].setup.errors + converters[2].setup.errors
             + converters[3].setup.errors;
    endfunction

    function automatic int setup_cut();
        return converters[0].setup.cut_frames + converters[1].setup.cut_frames + converters[2].setup.cut_frames
             + converters[3].setup.cut_frames;
    endfunction

    function automatic string setup_history(int c);
        string text;
        text = "";
        for (int i = 0; i < setup_frames(c); i++)
            text = {text, $sformatf(" %06x", setup_frame(c, i))};
        return text;
    endfunction

    // Converter setup bus timing against the frame table of Interface
    int     setup_selects = 0;
    int     setup_timing_errors = 0;
    int     setup_rises = 0;
    realtime setup_fall_time = 0.0;
    realtime setup_rise_time = -1.0e9;
    realtime setup_sck_rise = 0.0;
    realtime setup_sck_fall = 0.0;
    realtime setup_mosi_time = 0.0;
    logic [3:0] setup_last_cs = 4'hf;

    task automatic setup_timing(string text);
        setup_timing_errors++;
        if (setup_timing_errors <= 8)
            note($sformatf("converter setup bus: %s", text));
    endtask

    always @(adc_spi_cs_n) begin
        if (rst_n && $countones(~adc_spi_cs_n) > 1)
            setup_timing("more than one select low");
        if ((setup_last_cs & ~adc_spi_cs_n) != 0) begin
            setup_selects++;
            setup_rises = 0;
            setup_fall_time = $realtime;
            if ($realtime - setup_rise_time < 159000.0)
                setup_timing($sformatf("select high for %0.1f ns between frames", ($realtime - setup_rise_time) / 1000.0));
        end
        if ((~setup_last_cs & adc_spi_cs_n) != 0) begin
            setup_rise_time = $realtime;
            if (!`CONTROL_RESET && setup_rises == 24 && ($realtime - setup_sck_rise < 159000.0 || $realtime - setup_sck_rise > 161000.0))
                setup_timing($sformatf("select rose %0.1f ns after the last rising SCK", ($realtime - setup_sck_rise) / 1000.0));
        end
        setup_last_cs = adc_spi_cs_n;
    end

    always @(posedge adc_spi_sck) begin
        real expected;
        setup_rises++;
        expected = setup_fall_time + (8.0 * (setup_rises - 1) + (planted("setup_timing") ? 5.0 : 4.0)) * 20000.0;
        if (&adc_spi_cs_n)
            setup_timing("SCK rose with every select high");
        else if ($realtime < expected - 500.0 || $realtime > expected + 500.0)
            setup_timing($sformatf("SCK rise %0d at %0.1f ns after the select, table gives %0.1f ns", setup_rises,
                                   ($realtime - setup_fall_time) / 1000.0, (expected - setup_fall_time) / 1000.0));
        if ($realtime - setup_mosi_time < 79000.0)
            setup_timing($sformatf("MOSI moved %0.1f ns before a rising SCK", ($realtime - setup_mosi_time) / 1000.0));
        setup_sck_rise = $realtime;
    end

    always @(adc_spi_mosi) begin
        if (!(&adc_spi_cs_n) && $realtime - setup_sck_rise < 79000.0 && !`CONTROL_RESET)
            setup_timing($sformatf("MOSI moved %0.1f ns after a rising SCK", ($realtime - setup_sck_rise) / 1000.0));
        setup_mosi_time = $realtime;
    end

    // Flash bus timing against Configuration flash, section Frames and timing
    int      flash_timing_errors = 0;
    int      flash_rises = 0;
    realtime flash_fall_time = 0.0;
    realtime flash_rise_time = -1.0e9;
    realtime flash_sck_rise = 0.0;
    realtime flash_sck_fall = 0.0;

    task automatic flash_timing(string text);
        flash_timing_errors++;
        if (flash_timing_errors <= 8)
            note($sformatf("flash bus: %s", text));
    endtask

    always @(negedge flash_cs_n) begin
        flash_rises = 0;
        flash_fall_time = $realtime;
        if ($realtime - flash_rise_time < 159000.0)
            flash_timing($sformatf("select high for %0.1f ns between frames", ($realtime - flash_rise_time) / 1000.0));
    end

    always @(posedge flash_cs_n) begin
        flash_rise_time = $realtime;
        if (!`CONTROL_RESET && flash_rises > 0 && ($realtime - flash_sck_fall < 19000.0 || $realtime - flash_sck_fall > 21000.0))
            flash_timing($sformatf("select rose %0.1f ns after the last falling SCK", ($realtime - flash_sck_fall) / 1000.0));
    end

    always @(posedge flash_sck) begin
        if (flash_cs_n)
            flash_timing("SCK rose with the select high");
        else if (flash_rises == 0 && ($realtime - flash_fall_time < 39000.0 || $realtime - flash_fall_time > 41000.0
                                      || planted("flash_timing")))
            flash_timing($sformatf("first rising SCK %0.1f ns after the select", ($realtime - flash_fall_time) / 1000.0));
        else if (flash_rises > 0 && ($realtime - flash_sck_fall < 39000.0 || $realtime - flash_sck_fall > 41000.0))
            flash_timing($sformatf("SCK low for %0.1f ns", ($realtime - flash_sck_fall) / 1000.0));
        flash_rises++;
        flash_sck_rise = $realtime;
    end

    always @(negedge flash_sck) begin
        if (!`CONTROL_RESET && ($realtime - flash_sck_rise < 39000.0 || $realtime - flash_sck_rise > 41000.0))
            flash_timing($sformatf("SCK high for %0.1f ns", ($realtime - flash_sck_rise) / 1000.0));
        flash_sck_fall = $realtime;
    end

    // Link receivers and their frame logs
    logic         frame_toggle [2];
    logic [191:0] frame_words [2];
    longint       frame_time [2];
    longint       data_time [2];
    int           framing_errors [2];
    longint       frames_seen [2];
    longint       lane_ones [2];
    logic [191:0] log_words [2][LOG];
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
            if (plant_link && frames_seen[side] % 3 == 0)
                log_words[side][(frames_seen[side] - 1) % LOG] = {160'h0, 4'b1110, frame_words[side][27:0]};
            if (plant_link && frames_seen[side] % 3 == 1)
                log_words[side][(frames_seen[side] - 1) % LOG][26] = 1'b1;
            log_data_time[side][(frames_seen[side] - 1) % LOG] = data_time[side];
        end
    end

    // Count data frames and frames with alignment lost since a mark
    function automatic int data_frames(int side, longint from);
        int count;
        count = 0;
        for (longint f = from; f < frames_seen[side]; f++)
            count += log_words[side][f % LOG][31:28] == 4'b1010;
        return count;
    endfunction

    function automatic int lost_frames(int side, longint from);
        int count;
        count = 0;
        for (longint f = from; f < frames_seen[side]; f++)
            count += log_words[side][f % LOG][31:28] == 4'b1010 && log_words[side][f % LOG][26];
        return count;
    endfunction

    // Count data frames and flagged ones whose first data word left in a window
    task automatic window_frames(input int side, input longint from, input real start_ps, input real end_ps,
                                 output int data, output int flagged, output string edges);
        data = 0;
        flagged = 0;
        edges = "";
        for (longint f = from; f < frames_seen[side]; f++) begin
            if (log_words[side][f % LOG][31:28] != 4'b1010 || real'(log_data_time[side][f % LOG]) < start_ps
                || real'(log_data_time[side][f % LOG]) > end_ps)
                continue;
            data++;
            flagged += log_words[side][f % LOG][26];
            if (log_words[side][f % LOG][26] != log_words[side][(f - 1) % LOG][26] && edges.len() < 120)
                edges = {edges, $sformatf(" %0d at %0.2f us", log_words[side][f % LOG][26],
                                      (real'(log_data_time[side][f % LOG]) - start_ps) / US)};
        end
    endtask

    // Check alignment lost for 48 us after the side's test pattern is switched off, and clear after it
    task automatic pattern_hold(input int side, input longint from, input string who);
        real off;
        int held [2];
        int released [2];
        string changes [2];
        real gap;
        off = ramp_off_time[2 * side] > ramp_off_time[2 * side + 1] ? ramp_off_time[2 * side] : ramp_off_time[2 * side + 1];
        gap = 2.0 * off - ramp_off_time[2 * side] - ramp_off_time[2 * side + 1];
        if ($realtime < off + 60.0 * US)
            #(off + 60.0 * US - $realtime);
        window_frames(side, from, off + 2.0 * US, off + 46.0 * US, held[0], held[1], changes[0]);
        window_frames(side, from, off + 50.0 * US, off + 60.0 * US, released[0], released[1], changes[1]);
        check(held[0] > 500 && held[1] == held[0] && released[0] > 100 && released[1] == 0,
              $sformatf("alignment lost held 48 us after %s switches the ramp off", who),
              $sformatf("input %0d: %0d of %0d data frames flagged 2 to 46 us after, %0d of %0d 50 to 60 us after,%s%s (the other converter %0.2f us earlier)",
                        side, held[1], held[0], released[1], released[0], changes[0], changes[1], gap / US));
    endtask

    // Host SPI, mode 0 at 25 MHz, select high for the minimum between frames
    real spi_half_ps = 20000.0;
    real spi_gap_ps = 100000.0;
    bit  spi_stalls = 1'b0;
    int  spi_frames = 0;
    int  miso_outside = 0;
    int  miso_floating = 0;
    bit  host_busy = 1'b0;
    logic [31:0] stall_state = 32'h2545_f491;

    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] result, input int length = 48);
        logic [55:0] bits;
        int stall_bit;
        real stall_ps;
        bit stall_high;
        wait (!host_busy);
        host_busy = 1'b1;
        bits = {read, address, 8'h00, data, 8'h00};
        result = '0;

        // Pause SCK mid-word on a drawn bit, low or high
        stall_bit = -1;
        if (spi_stalls) begin
            stall_state = stall_state * 32'd1664525 + 32'd1013904223;
            stall_bit = 2 + int'(stall_state[31:24]) % 45;
            stall_ps = 200000.0 + real'(stall_state[15:8]) * 7000.0;
            stall_high = stall_state[5];
        end

        host_cs_n = 1'b0;
        for (int e = 1; e <= length; e++) begin
            host_mosi = bits[56 - e];
            #(spi_half_ps);
            if (e == stall_bit && !stall_high)
                #(stall_ps);
            if (e >= 17 && e <= 48)
                result[48 - e] = host_miso;
            else if (host_miso !== 1'b0)
                miso_outside++;
            if (e >= 17 && e <= 48 && planted("miso"))
                result[48 - e] = ~result[48 - e];
            host_sck = 1'b1;
            #(spi_half_ps);
            if (e == stall_bit && stall_high)
                #(stall_ps);
            host_sck = 1'b0;
        end
        #(spi_half_ps);
        if (!read && host_miso !== 1'b0)
            miso_outside++;
        host_cs_n = 1'b1;
        host_mosi = 1'b0;
        #(10000);
        if (host_miso !== 1'b1) begin
            miso_floating++;
            if (miso_floating <= 3)
                note($sformatf("MISO %b with the select high after frame %0d", host_miso, spi_frames));
        end
        #(spi_gap_ps - 10000.0);
        spi_frames++;
        host_busy = 1'b0;
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        spi_frame(1'b0, address, data, ignored);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        spi_frame(1'b1, address, 32'h0, data);
    endtask

    // Poll a register last the masked bits match
    task automatic wait_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] want,
                                 input real timeout_us, output logic [31:0] value, output bit reached);
        real limit;
        real last_print;
        limit = $realtime + timeout_us * US;
        last_print = $realtime;
        reached = 1'b0;
        do begin
            reg_read(address, value);
            if ((value & mask) == want) begin
                reached = 1'b1;
                break;
            end
            if ($realtime > last_print + 200.0 * US) begin
                note($sformatf("waiting for register %02x & %08x == %08x, reads %08x", address, mask, want, value));
                last_print = $realtime;
            end
        end while ($realtime < limit);
    endtask

    // Sequencer state: bits 3:0 state, 4 busy, 5 failed
    task automatic wait_sequence_idle(input real timeout_us, output logic [31:0] value, output bit reached);
        wait_register(SEQUENCE_STATE, 32'h10, 32'h0, timeout_us, value, reached);
    endtask

    // Register table of Interface, section Register map
    int          access_of [128];
    logic [31:0] reset_of [128];
    logic [31:0] mask_of [128];
    string       name_of [128];

    task automatic define_register(input logic [6:0] address, input string name, input int access,
                                   input logic [31:0] reset_value, input logic [31:0] mask);
        access_of[address] = access;
        reset_of[address] = reset_value;
        mask_of[address] = mask;
        name_of[address] = name;
    endtask

    initial begin
        for (int a = 0; a < 128; a++) begin
            access_of[a] = ACCESS_NONE;
            reset_of[a] = '0;
            mask_of[a] = '0;
            name_of[a] = $sformatf("unused 0x%02x", a);
        end
        define_register(7'h00, "ID", ACCESS_RO, IDENTITY, '0);
        define_register(7'h01, "STATUS", ACCESS_RO, '0, '0);
        define_register(7'h02, "SYNC", ACCESS_WO, '0, '0);
        define_register(7'h03, "BANK_REQUEST", ACCESS_RW, 32'h5, 32'hf);
        define_register(7'h04, "COEF_ADDRESS", ACCESS_RW, '0, 32'h0001_13ff);
        define_register(7'h05, "COEF_DATA_LOW", ACCESS_RW, '0, 32'hffff_ffff);
        define_register(7'h06, "COEF_DATA_MID", ACCESS_RW, '0, 32'hffff_ffff);
        define_register(7'h07, "COEF_DATA_HIGH", ACCESS_RW, '0, 32'h0000_00ff);
        define_register(7'h08, "CONVERTER", ACCESS_RW, '0, 32'h0000_0f0f);
        define_register(7'h09, "RESET", ACCESS_WO, '0, '0);
        define_register(7'h0a, "TRAIN", ACCESS_WO, '0, '0);
        define_register(7'h10, "SEQUENCE", ACCESS_WO, '0, '0);
        define_register(7'h11, "SEQUENCE_STATE", ACCESS_RO, '0, '0);
        define_register(7'h12, "CAL_PASSES", ACCESS_RW, 32'h1, 32'hf);
        define_register(7'h13, "CAL_BLOCKS", ACCESS_RW, 32'h0200_0000, 32'h07ff_ffff);
        define_register(7'h14, "CAL_SETUP", ACCESS_RW, 32'h0010_0005, 32'hffff_003f);
        define_register(7'h15, "CAL_STATUS", ACCESS_RO, '0, '0);
        define_register(7'h16, "CAL_CLIPPED", ACCESS_RO, '0, '0);
        define_register(7'h18, "THETA0_GAIN", ACCESS_RO, '0, '0);
        define_register(7'h19, "THETA0_SKEW", ACCESS_RO, '0, '0);
        define_register(7'h1a, "THETA0_BANDWIDTH", ACCESS_RO, '0, '0);
        define_register(7'h1c, "THETA1_GAIN", ACCESS_RO, '0, '0);
        define_register(7'h1d, "THETA1_SKEW", ACCESS_RO, '0, '0);
        define_register(7'h1e, "THETA1_BANDWIDTH", ACCESS_RO, '0, '0);
        define_register(7'h20, "ADC_SPI", ACCESS_WO, '0, '0);
        define_register(7'h21, "ADC_SPI_STATUS", ACCESS_RO, '0, '0);
        define_register(7'h22, "ADC_PATTERN", ACCESS_RO, '0, '0);
        define_register(7'h28, "SNAPSHOT_TRIGGER", ACCESS_WO, '0, '0);
        define_register(7'h29, "SNAPSHOT_STATUS", ACCESS_RO, '0, '0);
        define_register(7'h2a, "SNAPSHOT_ADDRESS", ACCESS_RW, '0, 32'h0000_3fff);
        define_register(7'h2b, "SNAPSHOT_DATA", ACCESS_RO, '0, '0);
        define_register(7'h30, "FLASH_ADDRESS", ACCESS_RW, '0, 32'h00ff_ffff);
        define_register(7'h31, "FLASH_BUFFER_INDEX", ACCESS_RW, '0, 32'h0000_003f);
        define_register(7'h32, "FLASH_BUFFER_DATA", ACCESS_RW, '0, 32'hffff_ffff);
        define_register(7'h33, "FLASH_COMMAND", ACCESS_WO, '0, '0);
        define_register(7'h34, "FLASH_STATUS", ACCESS_RO, '0, '0);
        define_register(7'h38, "LINK_TRAINING", ACCESS_RW, '0, 32'h0000_00ff);
        define_register(7'h40, "CAPTURE_REFERENCE", ACCESS_RO, '0, '0);
        define_register(7'h41, "CAPTURE_PHASE", ACCESS_RO, '0, '0);
        define_register(7'h42, "LANE_DELAY0_LOW", ACCESS_RO, '0, '0);
        define_register(7'h43, "LANE_DELAY0_HIGH", ACCESS_RO, '0, '0);
        define_register(7'h44, "LANE_DELAY1_LOW", ACCESS_RO, '0, '0);
        define_register(7'h45, "LANE_DELAY1_HIGH", ACCESS_RO, '0, '0);
        define_register(7'h46, "LANE_SLIP0", ACCESS_RO, '0, '0);
        define_register(7'h47, "LANE_SLIP1", ACCESS_RO, '0, '0);
        define_register(7'h48, "LANE_EDGE", ACCESS_RO, '0, '0);
        define_register(7'h50, "TRACK_BLOCKS", ACCESS_RW, 32'h0020_0000, 32'h07ff_ffff);
        define_register(7'h51, "TRACK_SETUP", ACCESS_RW, 32'h0000_0029, 32'h0000_007f);
        define_register(7'h52, "TRACK_STATUS", ACCESS_RO, 32'h4000_4000, '0);
        define_register(7'h53, "TRACK_UPDATES", ACCESS_RO, '0, '0);
        define_register(7'h54, "TRACK_SKIPPED", ACCESS_RO, '0, '0);
        define_register(7'h55, "TRACK_LIMIT", ACCESS_RW, 32'h20e8_358d, 32'h7fff_7fff);
        define_register(7'h56, "TRACK_PAIRS", ACCESS_RO, '0, '0);
        define_register(7'h58, "REFERENCE0_GAIN", ACCESS_RO, '0, '0);
        define_register(7'h59, "REFERENCE0_SKEW", ACCESS_RO, '0, '0);
        define_register(7'h5a, "REFERENCE0_BANDWIDTH", ACCESS_RO, '0, '0);
        define_register(7'h5c, "REFERENCE1_GAIN", ACCESS_RO, '0, '0);
        define_register(7'h5d, "REFERENCE1_SKEW", ACCESS_RO, '0, '0);
        define_register(7'h5e, "REFERENCE1_BANDWIDTH", ACCESS_RO, '0, '0);
    end

    // Watchdog
    initial begin
        #1;
        #(time_limit_us * US);
        check(1'b0, "watchdog", $sformatf("no result after %0.0f us", time_limit_us));
        finish();
    end

    // Access in the first control cycle after a reset ends
    task automatic first_access_after(input string name, input int domain, input logic [6:0] address,
                                      output logic [31:0] value);
        case (domain)
            0: begin
                wait (`LEFT_RESET);
                @(negedge `LEFT_RESET);
            end
            1: begin
                wait (`RIGHT_RESET);
                @(negedge `RIGHT_RESET);
            end
            2: begin
                wait (`ACCUMULATOR_RESET);
                @(negedge `ACCUMULATOR_RESET);
            end
            default: begin
                wait (`CONTROL_RESET);
                @(negedge `CONTROL_RESET);
            end
        endcase
        @(posedge `CONTROL_CLOCK);
        note($sformatf("%s reset ended, access in the next control cycle", name));
        reg_read(address, value);
    endtask

    // Reset write with the access in the first cycle after it. The access
    // runs as a detached thread, because Verilator mis-builds fork-join here.
    logic [31:0] after_value;
    bit          after_done;

    task automatic reset_with_access(input string name, input int domain, input logic [6:0] address,
                                     output logic [31:0] value);
        after_done = 1'b0;
        fork
            begin
                first_access_after(name, domain, address, after_value);
                after_done = 1'b1;
            end
        join_none
        reg_write(RESET, 32'h1 << domain);
        wait (after_done);
        value = after_value;
    endtask

    //------------------------------------------------------------------
    // Power-up, register reset values and access types
    //------------------------------------------------------------------

    task automatic power_up();
        logic [31:0] value;
        bit reached;
        #(2.0 * US);
        rst_n = 1'b1;
        note("board reset released");
        wait_register(ID, 32'hffff_ffff, IDENTITY, 200.0, value, reached);
        check(reached, "identity after board reset", $sformatf("%08x", value));
        wait_register(STATUS, 32'h1f, 32'h17, 200.0, value, reached);
        check(reached, "clocks ready without phase fault", $sformatf("status %08x", value));
    endtask

    task automatic register_resets(input string when, input bit defined_only = 1'b0);
        logic [31:0] value;
        int wrong;
        int read;
        string detail;
        wrong = 0;
        read = 0;
        detail = "";
        for (int a = 0; a < 128; a++) begin
            // Skip the registers whose reads step an index, and STATUS
            if (a == STATUS || a == SNAPSHOT_DATA || a == FLASH_BUFFER_DATA || (defined_only && access_of[a] == ACCESS_NONE))
                continue;
            read++;
            reg_read(7'(a), value);

            // The word clock bits of CAPTURE_PHASE are live once the clock runs
            if (7'(a) == CAPTURE_PHASE)
                value &= ~WORD_CLOCK_RUNS;
            if (value !== reset_of[a]) begin
                wrong++;
                if (wrong <= 6)
                    detail = {detail, $sformatf(" %s=%08x (reset %08x)", name_of[a], value, reset_of[a])};
            end
        end
        check(wrong == 0, {"register reset values ", when}, $sformatf("%0d of %0d wrong%s", wrong, read, detail));
    endtask

    task automatic register_access();
        logic [31:0] value;
        logic [31:0] previous;
        logic [31:0] pattern;
        int wrong;
        string detail;

        // Read and write patterns through every writable field
        wrong = 0;
        detail = "";
        for (int a = 0; a < 128; a++) begin
            if (access_of[a] != ACCESS_RW || a == FLASH_BUFFER_DATA)
                continue;
            for (int p = 0; p < 2; p++) begin
                pattern = p == 0 ? 32'ha5c3_5a3c : 32'h5a3c_a5c3;

                // Request levels both set or both clear keep the bank
                if (a == BANK_REQUEST)
                    pattern = p == 0 ? 32'hffff_ffff : 32'h0;
                reg_write(7'(a), pattern);
                reg_read(7'(a), value);
                if (value !== (pattern & mask_of[a])) begin
                    wrong++;
                    if (wrong <= 6)
                        detail = {detail, $sformatf(" %s wrote %08x read %08x", name_of[a], pattern, value)};
                end
            end
            reg_write(7'(a), reset_of[a]);
        end
        check(wrong == 0, "read-write registers keep exactly their fields", $sformatf("%0d wrong%s", wrong, detail));

        // Converter pins follow CONVERTER
        reg_write(CONVERTER, 32'h0000_0f05);
        #(100000);
        check(reset_seen === 4'b1010 && inject_seen === 2'b11 && shape_seen === 2'b11, "CONVERTER drives its pins",
              $sformatf("adc_rst_n %b, cal_inject %b, cal_shape %b", adc_rst_n, cal_inject, cal_shape));
        reg_write(CONVERTER, 32'h0);
        #(100000);
        check(reset_seen === 4'b1111 && inject_seen === 2'b00 && shape_seen === 2'b00, "CONVERTER cleared",
              $sformatf("adc_rst_n %b, cal_inject %b, cal_shape %b", adc_rst_n, cal_inject, cal_shape));

        // Read-only registers ignore writes
        wrong = 0;
        detail = "";
        for (int a = 0; a < 128; a++) begin
            if (access_of[a] != ACCESS_RO || a == STATUS || a == SNAPSHOT_DATA)
                continue;
            reg_read(7'(a), previous);
            reg_write(7'(a), 32'hffff_ffff);
            reg_read(7'(a), value);
            if (value !== previous) begin
                wrong++;
                if (wrong <= 6)
                    detail = {detail, $sformatf(" %s %08x became %08x", name_of[a], previous, value)};
            end
        end
        check(wrong == 0, "read-only registers ignore writes", $sformatf("%0d changed%s", wrong, detail));

        // Write-only registers read zero, with writes that start nothing
        wrong = 0;
        detail = "";
        for (int a = 0; a < 128; a++) begin
            if (access_of[a] != ACCESS_WO)
                continue;
            if (a == SYNC || a == RESET || a == TRAIN || a == SNAPSHOT_TRIGGER)
                reg_write(7'(a), 32'h0);
            reg_read(7'(a), value);
            if (value !== 32'h0) begin
                wrong++;
                detail = {detail, $sformatf(" %s=%08x", name_of[a], value)};
            end
        end
        check(wrong == 0, "write-only registers read zero", $sformatf("%0d wrong%s", wrong, detail));

        // Unused addresses read zero and ignore writes
        wrong = 0;
        detail = "";
        for (int a = 0; a < 128; a++) begin
            if (access_of[a] != ACCESS_NONE || (!full && a % 8 != 3))
                continue;
            reg_write(7'(a), 32'hffff_ffff);
            reg_read(7'(a), value);
            if (value !== 32'h0) begin
                wrong++;
                if (wrong <= 6)
                    detail = {detail, $sformatf(" %02x=%08x", a, value)};
            end
        end
        check(wrong == 0, "unused addresses read zero after a write", $sformatf("%0d wrong%s", wrong, detail));
        if (full)
            register_resets("after the access pass");

        // Indexed reads step their index
        reg_write(SNAPSHOT_ADDRESS, 32'h0000_2ffe);
        reg_read(SNAPSHOT_DATA, value);
        reg_read(SNAPSHOT_DATA, value);
        reg_read(SNAPSHOT_ADDRESS, value);
        check(value == 32'h0000_2000, "SNAPSHOT_DATA read steps the address modulo 4096",
              $sformatf("address %08x after two reads from 0x2ffe", value));
        reg_write(SNAPSHOT_ADDRESS, 32'h0);
        reg_write(FLASH_BUFFER_INDEX, 32'd62);
        reg_write(FLASH_BUFFER_DATA, 32'h1122_3344);
        reg_write(FLASH_BUFFER_DATA, 32'h5566_7788);
        reg_read(FLASH_BUFFER_INDEX, previous);
        reg_write(FLASH_BUFFER_INDEX, 32'd62);
        reg_read(FLASH_BUFFER_DATA, value);
        check(previous == 32'd0 && value == 32'h1122_3344, "FLASH_BUFFER_DATA steps the index modulo 64",
              $sformatf("index %0d after two writes from 62, read back %08x", previous, value));
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
    endtask

    // Frames cut short, frames too long, stalls and the minimum select gap
    task automatic host_frames();
        logic [31:0] value;
        logic [31:0] ignored;
        int wrong;
        reg_write(COEF_DATA_LOW, 32'h1357_9bdf);
        spi_frame(1'b0, COEF_DATA_LOW, 32'hffff_0000, ignored, 47);
        reg_read(COEF_DATA_LOW, value);
        check(value == 32'h1357_9bdf, "write frame of 47 bits writes nothing", $sformatf("%08x", value));
        spi_frame(1'b0, COEF_DATA_LOW, 32'h0246_8ace, ignored, 56);
        reg_read(COEF_DATA_LOW, value);
        check(value == 32'h0246_8ace, "bits after the forty-eighth are ignored", $sformatf("%08x", value));
        spi_frame(1'b1, SNAPSHOT_DATA, 32'h0, ignored, 20);
        reg_read(SNAPSHOT_ADDRESS, value);
        check(value == 32'h1, "cut read of SNAPSHOT_DATA has still read", $sformatf("address %08x", value));
        reg_write(SNAPSHOT_ADDRESS, 32'h0);

        // Stalled frames back to back at the minimum select gap
        spi_stalls = 1'b1;
        wrong = 0;
        for (int i = 0; i < (full ? 24 : 12); i++) begin
            reg_write(i % 2 == 0 ? COEF_DATA_MID : LINK_TRAINING, 32'h9e37_79b9 * (i + 1));
            reg_read(i % 2 == 0 ? COEF_DATA_MID : LINK_TRAINING, value);
            if (value != ((32'h9e37_79b9 * (i + 1)) & (i % 2 == 0 ? 32'hffff_ffff : 32'hff)))
                wrong++;
            reg_read(ID, value);
            if (value != IDENTITY)
                wrong++;
        end
        spi_stalls = 1'b0;
        check(wrong == 0, "stalled frames at the minimum select gap", $sformatf("%0d of %0d frames wrong", wrong, full ? 72 : 36));
        reg_write(COEF_DATA_MID, 32'h0);
        reg_write(COEF_DATA_LOW, 32'h0);
        reg_write(LINK_TRAINING, 32'h0);
    endtask

    // Control reset returns the registers, and a frame during it is dropped
    task automatic control_reset_registers();
        logic [31:0] value;
        reg_write(COEF_ADDRESS, 32'h0001_1155);
        reg_write(CAL_PASSES, 32'h7);
        reg_write(CAL_BLOCKS, 32'h123);
        reg_write(CAL_SETUP, 32'h0003_0029);
        reg_write(LINK_TRAINING, 32'h33);
        reg_write(FLASH_ADDRESS, 32'h00ab_cdef);
        reg_write(SNAPSHOT_ADDRESS, 32'h0000_1234);
        reg_write(CONVERTER, 32'h0000_0300);
        reg_write(RESET, 32'h8);
        wait (`CONTROL_RESET);

        // Sample after the reset's own time step, since the soft reset now
        // rises on a control edge, in the step in which it clears the flops
        #1;
        check(inject_seen === 2'b00, "control reset drops the host injection at once", $sformatf("cal_inject %b", cal_inject));
        reg_write(COEF_DATA_MID, 32'h0bad_0bad);
        reg_read(COEF_DATA_MID, value);
        check(value == 32'h0, "write during a control reset dropped", $sformatf("COEF_DATA_MID %08x", value));
        register_resets("after a control reset", !full);
    endtask

    //------------------------------------------------------------------
    // Bring-up command
    //------------------------------------------------------------------

    int refused_commands = 0;

    task automatic bring_up();
        logic [31:0] value;
        logic [31:0] state;
        bit reached;
        bit seen [16];
        bit ramp_seen;
        bit refused_ok;
        bit snapshot_taken;
        int frames_before [4];
        longint mark [2];
        int wrong;
        string detail;
        for (int c = 0; c < 4; c++)
            frames_before[c] = setup_frames(c);
        for (int i = 0; i < 16; i++)
            seen[i] = 1'b0;
        ramp_seen = 1'b0;
        refused_ok = 1'b0;
        snapshot_taken = 1'b0;

        reg_write(SEQUENCE, 32'h1);
        note("bring-up command written");

        // Converter setup write while the sequencer owns the master
        reg_write(ADC_SPI, {6'd0, 2'd1, 1'b0, 15'h0021, 8'h33});
        reg_read(ADC_SPI_STATUS, value);
        check(value[29] && value[30], "converter setup write refused during the bring-up",
              $sformatf("ADC_SPI_STATUS %08x", value));

        // Command while busy is refused and counted
        reg_write(SEQUENCE, 32'h2);
        refused_commands++;
        reg_read(SEQUENCE_STATE, value);
        check(value[15:8] == 8'(refused_commands) && value[4], "command while busy refused and counted",
              $sformatf("SEQUENCE_STATE %08x, %0d refusals expected", value, refused_commands));

        // Follow the states, trigger two snapshots during the training
        do begin
            reg_read(SEQUENCE_STATE, state);
            seen[state[3:0]] = 1'b1;
            if (state[3:0] == 4'd2) begin
                reg_read(STATUS, value);
                if (value[S_RAMP_OK +: 4] == 4'hf)
                    ramp_seen = 1'b1;
                if (!snapshot_taken && value[S_TRAIN_BUSY +: 2] != 0) begin
                    reg_write(SNAPSHOT_TRIGGER, 32'h3);
                    reg_read(SNAPSHOT_STATUS, value);
                    check(value[1:0] == 2'b11, "snapshot trigger taken during training",
                          $sformatf("SNAPSHOT_STATUS %08x", value));
                    snapshot_taken = 1'b1;
                end
            end
            #(5.0 * US);
        end while (state[4] && $realtime < 3000.0 * US);
        check(!state[4] && !state[5] && state[3:0] == 0, "bring-up ends without failure",
              $sformatf("SEQUENCE_STATE %08x", state));
        check(seen[1] && seen[2] && seen[3], "bring-up states 1, 2, 3 seen",
              $sformatf("setup %0d, training %0d, sync %0d", seen[1], seen[2], seen[3]));
        check(ramp_seen, "ramp seen on all four converters during training");

        // Frames on the wire: ramp on, then ramp off, per converter
        wrong = 0;
        detail = "";
        for (int c = 0; c < 4; c++) begin
            if (setup_frames(c) != frames_before[c] + 2
                || setup_frame(c, frames_before[c]) != (planted("ramp_frame") ? 24'h000d0e : FRAME_RAMP_ON)
                || setup_frame(c, frames_before[c] + 1) != FRAME_RAMP_OFF)
                wrong++;
            detail = {detail, $sformatf(" [%0d]%s", c, setup_history(c))};
        end
        check(wrong == 0, "converter setup frames of the bring-up", detail);
        check(setup_errors() == 0 && setup_timing_errors == 0, "converter setup bus timing",
              $sformatf("%0d model errors, %0d table errors", setup_errors(), setup_timing_errors));
        check(setup_ramp == 4'b0000, "converters back on normal data", $sformatf("ramp %b", setup_ramp));

        reg_read(STATUS, value);
        check(value[S_TRAINED +: 2] == 2'b11 && value[S_RUN +: 2] == 2'b11 && value[S_TRAIN_ERROR +: 2] == 0,
              "both inputs trained and running", $sformatf("status %08x", value));
        check(status_led == 2'b11, "both lamps on", $sformatf("status_led %b", status_led));
        reg_read(SNAPSHOT_STATUS, value);
        check(value[5:4] == 2'b11 && value[21:20] == 2'b00, "snapshot taken in training is complete and not trained",
              $sformatf("SNAPSHOT_STATUS %08x", value));

        // Streaming on both links
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        #(60.0 * US);
        check(data_frames(0, mark[0]) > 900 && data_frames(1, mark[1]) > 900, "both links stream data frames",
              $sformatf("%0d and %0d data frames in 60 us", data_frames(0, mark[0]), data_frames(1, mark[1])));
    endtask

    //------------------------------------------------------------------
    // Converter setup from the host
    //------------------------------------------------------------------

    task automatic setup_transfer(input int c, input logic [23:0] frame, output logic [31:0] value);
        bit reached;
        reg_write(ADC_SPI, {6'd0, 2'(c), frame});
        wait_register(ADC_SPI_STATUS, 32'h8000_0000, 32'h0, 30.0, value, reached);
    endtask

    task automatic host_setup();
        logic [31:0] value;
        int previous;
        int cut;
        bit reached;

        setup_transfer(1, {1'b0, 15'h0020, 8'ha5}, value);
        check(!value[30] && setup_peek(1, 15'h0020) == 8'ha5, "converter setup write",
              $sformatf("ADC_SPI_STATUS %08x, converter 1 register 0x20 = %02x", value, setup_peek(1, 15'h0020)));
        setup_silent[1] = planted("setup_read");
        setup_transfer(1, {1'b1, 15'h0020, 8'h00}, value);
        setup_silent[1] = 1'b0;
        check(value[7:0] == 8'ha5 && !value[30], "converter setup read-back",
              $sformatf("ADC_SPI_STATUS %08x", value));
        setup_transfer(3, {1'b1, 15'h0001, 8'h00}, value);
        check(value[7:0] == 8'h5a, "converter 3 identity read", $sformatf("ADC_SPI_STATUS %08x", value));

        // A second write during the transfer is refused, the first goes on
        previous = setup_frames(0);
        reg_write(ADC_SPI, {6'd0, 2'd0, 1'b0, 15'h0022, 8'h11});
        reg_write(ADC_SPI, {6'd0, 2'd0, 1'b0, 15'h0023, 8'h22});
        reg_read(ADC_SPI_STATUS, value);
        check(value[30] && value[31], "converter setup write during a transfer refused", $sformatf("ADC_SPI_STATUS %08x", value));
        wait_register(ADC_SPI_STATUS, 32'h8000_0000, 32'h0, 30.0, value, reached);
        check(setup_frames(0) == previous + 1 && setup_peek(0, 15'h0022) == 8'h11 && setup_peek(0, 15'h0023) == 8'h00,
              "frame in progress goes on, refused frame not sent",
              $sformatf("%0d frames, registers %02x %02x", setup_frames(0) - previous, setup_peek(0, 15'h0022),
                        setup_peek(0, 15'h0023)));
        setup_transfer(0, {1'b1, 15'h0001, 8'h00}, value);
        check(!value[30], "next accepted write clears the refusal", $sformatf("ADC_SPI_STATUS %08x", value));

        // A converter that does not answer
        setup_silent[2] = 1'b1;
        cut = setup_cut();
        setup_transfer(2, {1'b0, 15'h0024, 8'h77}, value);
        setup_transfer(2, {1'b1, 15'h0024, 8'h00}, value);
        check(!value[31] && value[7:0] == 8'hff && setup_peek(2, 15'h0024) == 8'h00,
              "silent converter: frame ends, stuck MISO read",
              $sformatf("ADC_SPI_STATUS %08x, register %02x", value, setup_peek(2, 15'h0024)));
        setup_silent[2] = 1'b0;
        setup_transfer(2, {1'b1, 15'h0001, 8'h00}, value);
        check(value[7:0] == 8'h5a, "converter answers again", $sformatf("ADC_SPI_STATUS %08x", value));
        check(setup_errors() == 0 && setup_timing_errors == 0, "converter setup bus timing of host frames",
              $sformatf("%0d model errors, %0d table errors", setup_errors(), setup_timing_errors));
    endtask

    //------------------------------------------------------------------
    // Retrain command with a sequencer frame behind a host frame
    //------------------------------------------------------------------

    task automatic retrain_command();
        logic [31:0] value;
        logic [31:0] state;
        int previous [4];
        bit refused_seen;
        bit held;
        for (int c = 0; c < 4; c++)
            previous[c] = setup_frames(c);
        refused_seen = 1'b0;

        reg_write(ADC_SPI, {6'd0, 2'd0, 1'b0, 15'h0025, 8'h3c});
        reg_write(SEQUENCE, 32'h3);
        reg_read(ADC_SPI_STATUS, value);
        held = value[31];
        note("retrain of input 0 written during a host setup frame");
        do begin
            reg_read(SEQUENCE_STATE, state);
            if (state[3:0] == 4'd9 && setup_frames(1) > previous[1] && !refused_seen) begin
                reg_write(ADC_SPI, {6'd0, 2'd3, 1'b0, 15'h0026, 8'h44});
                reg_read(ADC_SPI_STATUS, value);
                check(value[29] && value[30], "converter setup write refused during a retrain",
                      $sformatf("ADC_SPI_STATUS %08x", value));
                refused_seen = 1'b1;
            end
            #(5.0 * US);
        end while (state[4] && $realtime < 4000.0 * US);
        check(!state[4] && !state[5], "retrain of input 0 ends without failure", $sformatf("SEQUENCE_STATE %08x", state));
        check(held && setup_frames(0) == previous[0] + 3 && setup_frame(0, previous[0]) == {1'b0, 15'h0025, 8'h3c}
              && setup_frame(0, previous[0] + 1) == FRAME_RAMP_ON && setup_frame(0, previous[0] + 2) == FRAME_RAMP_OFF,
              "sequencer frame held behind the host frame", $sformatf("busy bit %0d, converter 0:%s", held, setup_history(0)));
        check(setup_frames(1) == previous[1] + 2 && setup_frames(2) == previous[2] && setup_frames(3) == previous[3],
              "retrain sets up only the converters of input 0",
              $sformatf("%0d %0d %0d %0d new frames", setup_frames(0) - previous[0], setup_frames(1) - previous[1],
                        setup_frames(2) - previous[2], setup_frames(3) - previous[3]));
        reg_read(STATUS, value);
        check(value[S_TRAINED +: 2] == 2'b11 && value[S_RUN +: 2] == 2'b11, "input 0 trained again, both running",
              $sformatf("status %08x", value));
        check(setup_errors() == 0 && setup_timing_errors == 0, "converter setup bus timing of the retrain",
              $sformatf("%0d model errors, %0d table errors", setup_errors(), setup_timing_errors));
    endtask

    //------------------------------------------------------------------
    // Coefficient banks
    //------------------------------------------------------------------

    // Unit gain on steps 200 to 207, so the output carries a band of the input
    task automatic write_band(input int chain, input int bank, output bit refused, output int address);
        logic [31:0] value;
        reg_write(COEF_ADDRESS, (chain << 16) | (bank << 12) | 400);
        reg_write(COEF_DATA_LOW, 32'h0001_0000);
        reg_write(COEF_DATA_MID, 32'h0);
        for (int a = 0; a < 16; a++)
            reg_write(COEF_DATA_HIGH, 32'h0);
        reg_read(STATUS, value);
        refused = value[S_WRITE_REFUSED];
        reg_read(COEF_ADDRESS, value);
        address = int'(value[9:0]);
    endtask

    task automatic banks();
        logic [31:0] value;
        logic [31:0] address;
        bit refused;
        bit reached;
        bit judged;
        int target;
        int written;

        // Refused on the active bank, taken on the idle one
        write_band(0, 0, refused, written);
        check(refused && written == 400, "coefficient write to the active bank refused",
              $sformatf("refused %0d, address %0d", refused, written));
        reg_write(COEF_DATA_HIGH, 32'h0000_01a7);
        reg_read(COEF_DATA_HIGH, value);
        check(value == 32'ha7, "COEF_DATA_HIGH takes the bits of a refused write", $sformatf("%08x", value));
        for (int chain = 0; chain < 2; chain++) begin
            write_band(chain, 1, refused, written);
            check(!refused && written == 416, $sformatf("coefficient words taken on chain %0d bank 1", chain),
                  $sformatf("refused %0d, address %0d", refused, written));
        end

        // Coefficient write to the bank being left is refused last the swap
        // shows. A try is judged only when STATUS still shows the old bank
        // after the write, because the pins do not tell where the boundary is.
        judged = 1'b0;
        target = 1;
        for (int attempt = 0; attempt < 6 && !judged; attempt++) begin
            reg_write(COEF_ADDRESS, 32'h10 | ((1 - target) << 12));
            reg_write(BANK_REQUEST, target ? 32'b1010 : 32'b0101);
            reg_write(COEF_DATA_HIGH, 32'h0);
            reg_read(STATUS, value);
            if (value[S_ACTIVE_BANK] != target) begin
                judged = 1'b1;
                check(value[S_WRITE_REFUSED], "write to the bank being left refused before the swap",
                      $sformatf("status %08x, try %0d", value, attempt));
            end
            wait_register(STATUS, 32'h3 << S_ACTIVE_BANK, (target ? 32'h3 : 32'h0) << S_ACTIVE_BANK, 50.0, value, reached);
            if (!judged) begin
                note($sformatf("swap came before the status read on try %0d", attempt));
                target = 1 - target;
            end
        end
        if (!judged)
            check(1'b0, "write to the bank being left refused before the swap", "never judged");
        reg_write(COEF_ADDRESS, 32'h10 | ((1 - target) << 12));
        reg_write(COEF_DATA_HIGH, 32'h0);
        reg_read(STATUS, value);
        reg_read(COEF_ADDRESS, address);
        check(!value[S_WRITE_REFUSED] && address[9:0] == 17, "write to the bank left taken after the swap",
              $sformatf("status %08x, address %08x", value, address));
        if (target == 0) begin
            reg_write(BANK_REQUEST, 32'b1010);
            wait_register(STATUS, 32'h3 << S_ACTIVE_BANK, 32'h3 << S_ACTIVE_BANK, 50.0, value, reached);
        end
        check(reached, "bank 1 active on both chains", $sformatf("status %08x", value));

        // Both levels set, or both clear, keep the bank
        reg_write(BANK_REQUEST, 32'b1111);
        #(3.0 * BLOCK_PS);
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == 2'b11, "both request levels set keep the bank", $sformatf("status %08x", value));
        reg_write(BANK_REQUEST, 32'b0000);
        #(3.0 * BLOCK_PS);
        reg_read(STATUS, value);
        check(value[S_ACTIVE_BANK +: 2] == 2'b11, "both request levels clear keep the bank", $sformatf("status %08x", value));
        reg_write(BANK_REQUEST, 32'b1010);
    endtask

    //------------------------------------------------------------------
    // Snapshots against the stimulus
    //------------------------------------------------------------------

    longint stimulus_origin;
    real    stimulus_time;

    task automatic start_stimulus(input longint origin);
        stimulus_origin = origin;
        for (int c = 0; c < 4; c++)
            converter_start[c] = origin;
        wait (converter_sample[0] >= origin);
        stimulus_time = $realtime;
        note($sformatf("stimulus from pin sample %0d", origin));
    endtask

    // Read words of one converter and find them in the stimulus
    task automatic snapshot_words_of(input int c, input int first, input int count, output longint offset,
                                     output int reads_wrong);
        logic [31:0] value;
        logic [15:0] words [$];
        bit match;
        words.delete();
        reg_write(SNAPSHOT_ADDRESS, (c << 12) | first);
        reads_wrong = 0;
        for (int i = 0; i < count; i++) begin
            reg_read(SNAPSHOT_DATA, value);
            if (value[31:16] != {16{value[15]}})
                reads_wrong++;
            words.push_back(value[15:0]);
        end
        offset = -1;
        for (int o = 0; o + count <= DEPTH && offset < 0; o++) begin
            match = 1'b1;
            for (int i = 0; i < count && match; i++)
                match = words[i] == (c % 2 == 0 ? stimulus[c / 2][o + i][15:0] : stimulus[c / 2][o + i][31:16]);
            if (match)
                offset = o - first;
        end
    endtask

    task automatic snapshots();
        logic [31:0] value;
        bit reached;
        longint offset [4];
        longint tail [4];
        int wrong;
        int reads;
        string detail;

        reg_write(SNAPSHOT_TRIGGER, 32'hf);
        reg_read(SNAPSHOT_STATUS, value);
        check(value[3:0] == 4'hf, "snapshot of all four converters running", $sformatf("SNAPSHOT_STATUS %08x", value));
        wait_register(SNAPSHOT_STATUS, 32'h00f0_00ff, 32'h00f0_00f0, 60.0, value, reached);
        check(reached, "snapshots complete with the lanes trained", $sformatf("SNAPSHOT_STATUS %08x", value));

        wrong = 0;
        detail = "";
        for (int c = 0; c < 4; c++) begin
            snapshot_words_of(c, 0, full ? 4096 : snapshot_words, offset[c], reads);
            wrong += reads;
            if (!full)
                snapshot_words_of(c, 4096 - snapshot_words, snapshot_words, tail[c], reads);
            else
                tail[c] = offset[c];
            wrong += reads;
            detail = {detail, $sformatf(" %0d:%0d/%0d", c, offset[c], tail[c])};
        end
        check(wrong == 0 && offset[0] >= 0 && offset[1] >= 0 && offset[2] >= 0 && offset[3] >= 0
              && offset[0] == tail[0] && offset[1] == tail[1]
              && offset[2] == tail[2] && offset[3] == tail[3],
              $sformatf("snapshot words are the stimulus (%0d words each)", full ? 4096 : 2 * snapshot_words),
              $sformatf("stimulus word of address 0 and of the tail per converter:%s, %0d not sign-extended", detail, wrong));
        check(offset[0] >= 0 && offset[0] == offset[1] && offset[2] >= 0 && offset[2] == offset[3],
              "same word on both converters of a side", detail);
    endtask

    // Read during capture and trigger during a read
    task automatic snapshot_requests();
        logic [31:0] value;
        logic [31:0] first;
        logic [31:0] address;
        bit reached;
        int refusals;

        reg_read(SNAPSHOT_STATUS, value);
        refusals = value[15:8];
        reg_write(SNAPSHOT_ADDRESS, 32'h0000_2010);
        reg_read(SNAPSHOT_DATA, first);
        reg_write(SNAPSHOT_TRIGGER, 32'h4);
        reg_read(SNAPSHOT_DATA, value);
        reg_read(SNAPSHOT_ADDRESS, address);
        check(value == 0 && address == 32'h0000_2011, "read of a converter in capture returns zero without a step",
              $sformatf("data %08x, address %08x", value, address));

        // The other converters can be read
        reg_write(SNAPSHOT_ADDRESS, 32'h0000_3010);
        reg_read(SNAPSHOT_DATA, value);
        reg_read(SNAPSHOT_ADDRESS, address);
        check(address == 32'h0000_3011, "other converter readable during a capture", $sformatf("address %08x", address));

        // A trigger of a running converter is refused and counted
        reg_write(SNAPSHOT_TRIGGER, 32'h4);
        reg_read(SNAPSHOT_STATUS, value);
        check(value[15:8] == 8'(refusals + 1) && value[2], "trigger of a running converter refused and counted",
              $sformatf("SNAPSHOT_STATUS %08x, %0d refusals before", value, refusals));
        wait_register(SNAPSHOT_STATUS, 32'h0000_0044, 32'h0000_0040, 60.0, value, reached);
        reg_write(SNAPSHOT_ADDRESS, 32'h0000_2010);
        reg_read(SNAPSHOT_DATA, value);
        check(reached && value != first, "reads return the new capture once complete",
              $sformatf("SNAPSHOT_STATUS complete, word 0x10 %08x, before the trigger %08x", value, first));
    endtask

    //------------------------------------------------------------------
    // Converter reset with no converter setup traffic
    //------------------------------------------------------------------

    logic [159:0] reference_words [2][longint];
    longint       reference_skew [2];

    // Keep the data words of frames by header index
    task automatic record_frames(input int side, input longint from, input longint last);
        for (longint f = from; f < last; f++)
            if (log_words[side][f % LOG][31:28] == 4'b1010)
                reference_words[side][longint'(log_words[side][f % LOG][23:0])] = log_words[side][f % LOG][191:32];
    endtask

    // Compare frames with the reference moved by whole blocks
    task automatic compare_frames(input int side, input longint from, input longint last, input longint shift,
                                  output int compared, output int differ);
        longint index;
        compared = 0;
        differ = 0;
        for (longint f = from; f < last; f++) begin
            if (log_words[side][f % LOG][31:28] != 4'b1010)
                continue;
            index = (longint'(log_words[side][f % LOG][23:0]) - shift) & 24'hff_ffff;
            if (!reference_words[side].exists(index))
                continue;
            compared++;
            if (reference_words[side][index] != log_words[side][f % LOG][191:32]) begin
                differ++;
                if (differ <= 3)
                    note($sformatf("input %0d header index %0d: %040x, before the reset %040x", side,
                                   log_words[side][f % LOG][23:0], log_words[side][f % LOG][191:32],
                                   reference_words[side][index]));
            end
        end
    endtask

    // Record two blocks of frames once the stimulus has filled the chain
    task automatic record_reference();
        longint from [2];
        start_stimulus(converter_sample[0] + 32);
        #(LATENCY_PS + 3.0 * BLOCK_PS);
        from[0] = frames_seen[0];
        from[1] = frames_seen[1];
        #(2.0 * BLOCK_PS);
        for (int side = 0; side < 2; side++) begin
            reference_words[side].delete();
            record_frames(side, from[side], frames_seen[side]);
            reference_skew[side] = log_data_time[side][from[side] % LOG]
                                 - 5000 * longint'(log_words[side][from[side] % LOG][23:0]);
        end
    endtask

    task automatic converter_reset();
        logic [31:0] value;
        logic [31:0] after;
        bit reached;
        int selects;
        int zero_words;
        longint mark;
        real reset_start;

        record_reference();
        zero_words = 0;
        foreach (reference_words[0][i])
            zero_words += reference_words[0][i] == '0;
        check(reference_words[0].num() > 300 && zero_words < reference_words[0].num() / 4,
              "reference frames carry data", $sformatf("%0d frames of input 0, %0d all zero", reference_words[0].num(), zero_words));

        // Stop the data clock of converter 1 while its word clock runs
        reg_read(STATUS, value);
        check(value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1], "STATUS shows the phase-180 data clock of both inputs",
              $sformatf("status %08x", value));
        clock_held[1] = 1'b1;
        #(3.0 * US);
        reg_read(STATUS, value);
        check(!value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1], "STATUS bit 7 clear after converter 1 stops its data clock",
              $sformatf("status %08x", value));
        clock_held[1] = 1'b0;
        #(3.0 * US);
        reg_read(STATUS, value);
        check(value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1], "STATUS bit 7 set again once converter 1 sends",
              $sformatf("status %08x", value));

        // The converters keep their setup through the reset, so the host
        // selects the ramp for the training previous it resets them
        setup_transfer(0, FRAME_RAMP_ON, value);
        setup_transfer(1, FRAME_RAMP_ON, value);

        // Reset converter 0 alone, so converter 1 keeps its data clock while
        // the word domain of input 0 is held
        selects = setup_selects;
        reset_start = $realtime;
        reg_read(CAPTURE_PHASE, after);
        check((after & WORD_CLOCK_RUNS) == WORD_CLOCK_RUNS, "CAPTURE_PHASE shows the word clock of both inputs",
              $sformatf("CAPTURE_PHASE %08x", after));
        reg_write(CONVERTER, 32'h1);
        #(3.0 * US);
        reg_read(STATUS, value);
        check(reset_seen === 4'b1110 && !value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1],
              "STATUS bit 7 clear while the word domain of input 0 is in reset, converter 1 running",
              $sformatf("status %08x, adc_rst_n %b", value, adc_rst_n));
        reg_read(CAPTURE_PHASE, after);
        check((after & WORD_CLOCK_RUNS) == 32'h0800_0000, "CAPTURE_PHASE bit 11 clear with converter 0 in reset, bit 27 set",
              $sformatf("CAPTURE_PHASE %08x", after));

        // Reset both converters of input 0 and retrain with no setup frame
        reg_write(CONVERTER, 32'h3);
        #(200000);
        check(reset_seen === 4'b1100, "converter reset pins of input 0 low", $sformatf("adc_rst_n %b", adc_rst_n));
        reg_read(SNAPSHOT_STATUS, value);
        reg_write(SNAPSHOT_TRIGGER, 32'h1);
        reg_read(SNAPSHOT_STATUS, after);
        check(after[15:8] == 8'(value[15:8] + 1) && !after[0], "snapshot trigger refused while the word domain is in reset",
              $sformatf("SNAPSHOT_STATUS %08x then %08x", value, after));
        mark = frames_seen[1];
        #(1.0 * US);
        reg_write(CONVERTER, 32'h0);
        #(25.0 * US);
        reg_write(TRAIN, 32'h1);
        wait_register(STATUS, 32'h1 << S_TRAIN_BUSY, 32'h1 << S_TRAIN_BUSY, 50.0, value, reached);
        reg_write(SNAPSHOT_TRIGGER, 32'h3);
        if (planted("setup_traffic"))
            reg_write(ADC_SPI, {6'd0, 2'd2, 1'b1, 15'h0001, 8'h00});
        reg_read(SNAPSHOT_STATUS, after);
        check(reached && after[1:0] == 2'b11, "snapshot trigger taken during a converter retrain",
              $sformatf("status %08x, SNAPSHOT_STATUS %08x", value, after));
        wait_register(STATUS, (32'h1 << S_TRAINED) | (32'h1 << S_TRAIN_BUSY), 32'h1 << S_TRAINED, 2000.0, value, reached);
        check(reached && !value[S_TRAIN_ERROR], "input 0 retrained after the converter reset", $sformatf("status %08x", value));
        check(value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1], "STATUS shows the phase-180 data clock of input 0 after the retrain",
              $sformatf("status %08x", value));
        reg_read(SNAPSHOT_STATUS, after);
        check(after[5:4] == 2'b11 && after[21:20] == 2'b00, "snapshot of the retrain complete and not trained",
              $sformatf("SNAPSHOT_STATUS %08x", after));
        check(setup_selects == selects, "no converter setup traffic during the reset and retrain",
              $sformatf("%0d selects", setup_selects - selects));
        check(data_frames(1, mark) > 0 && lost_frames(1, mark) == 0, "input 1 streams through the reset",
              $sformatf("%0d data frames, %0d with alignment lost", data_frames(1, mark), lost_frames(1, mark)));
        note($sformatf("converter reset and retrain took %0.1f us", ($realtime - reset_start) / US));

        // Frames that leave while input 0 still sends the ramp must carry alignment lost
        mark = frames_seen[0];
        #(LATENCY_PS + 2.0 * BLOCK_PS);
        setup_transfer(0, FRAME_RAMP_OFF, value);
        setup_transfer(1, FRAME_RAMP_OFF, value);
        check(data_frames(0, mark) > 0 && lost_frames(0, mark) == data_frames(0, mark),
              "alignment lost kept while the converter still sends the ramp",
              $sformatf("%0d of %0d data frames after the retrain flagged", lost_frames(0, mark), data_frames(0, mark)));
        pattern_hold(0, mark, "a host write");
    endtask

    task automatic converter_reset_data(input int reset_side, input string suffix = "");
        longint origin;
        longint shift;
        longint from [2];
        int compared [2];
        int differ [2];
        longint skew;

        // Restart the stimulus whole blocks later, so the frames repeat the reference
        shift = ((converter_sample[0] + 64 - stimulus_origin) / HOP + 1) * HOP;
        origin = stimulus_origin + shift;
        if ((reset_side == 0 && planted("reentry")) || (reset_side == 1 && planted("lost_reentry")))
            origin++;
        start_stimulus(origin);
        #(LATENCY_PS + 3.0 * BLOCK_PS);
        from[0] = frames_seen[0];
        from[1] = frames_seen[1];
        #(2.0 * BLOCK_PS);
        for (int side = 0; side < 2; side++) begin
            compare_frames(side, from[side], frames_seen[side], 2 * shift, compared[side], differ[side]);
            check(compared[side] > 300 && differ[side] == 0,
                  side == reset_side ? $sformatf("input %0d re-entry at the same sample after the converter reset%s", side, suffix)
                                     : $sformatf("input %0d unchanged across the input %0d converter reset%s", side, reset_side,
                                                 suffix),
                  $sformatf("%0d frames compared with the reference %0d blocks earlier, %0d differ", compared[side],
                            shift / HOP, differ[side]));
            skew = log_data_time[side][from[side] % LOG] - 5000 * longint'(log_words[side][from[side] % LOG][23:0]);
            check(skew - reference_skew[side] < 200 && reference_skew[side] - skew < 200,
                  $sformatf("input %0d header index against link pin time unchanged%s", side, suffix),
                  $sformatf("moved by %0d ps", skew - reference_skew[side]));
        end
    endtask

    //------------------------------------------------------------------
    // Latency reference
    //------------------------------------------------------------------

    logic [31:0] reference_first;

    // Fold a fraction difference into -128 to 127 steps of 1/256 word
    function automatic int fraction_error(int steps);
        int folded;
        folded = ((steps % 256) + 256) % 256;
        return folded >= 128 ? folded - 256 : folded;
    endfunction

    // Measure the lead of the right link from the latest header of each side
    function automatic real link_lead_ps();
        real lead;
        lead = real'(frame_time[0] - frame_time[1]);
        while (lead > FRAME_PS / 2)
            lead -= FRAME_PS;
        while (lead <= -FRAME_PS / 2)
            lead += FRAME_PS;
        return lead;
    endfunction

    // Input 1 carries the same sample, and its schedule starts earlier by the
    // right link lead, so its fraction is the left one less the lead. Each
    // side measures with an error of 0.83 ns and the converters of the bench
    // wander apart by up to 0.4 ns, which allows 2.06 ns or 53 steps.
    task automatic reference_relation(input string when, input logic [31:0] reference);
        real lead;
        int expected;
        int error;
        lead = link_lead_ps();
        expected = int'(reference[7:0]) - int'($floor(lead * 256.0 / 10000.0 + 0.5));
        if (planted("reference_lead"))
            expected += 128;
        error = fraction_error(int'(reference[23:16]) - expected);
        check(reference[15] && reference[31] && error <= 53 && error >= -53,
              {"right reference follows the left ", when},
              $sformatf("CAPTURE_REFERENCE %08x, right link leads by %0.0f ps, right fraction %0d steps from the left less the lead",
                        reference, lead, error));
    endtask

    task automatic reference_kept(input string when, input logic [31:0] earlier, output logic [31:0] value);
        reg_read(CAPTURE_REFERENCE, value);
        check(value[15] && value[31] && value == earlier, {"CAPTURE_REFERENCE kept ", when},
              $sformatf("%08x, before %08x", value, earlier));
    endtask

    task automatic capture_reference();
        logic [31:0] value;
        reg_read(CAPTURE_REFERENCE, value);
        reference_first = value;
        note($sformatf("reference fractions %0.2f ns and %0.2f ns", real'(value[7:0]) * 10.0 / 256.0,
                       real'(value[23:16]) * 10.0 / 256.0));
        check(value[15] && value[31] && (value & 32'h7f00_7f00) == 0, "latency reference taken on both inputs after the bring-up",
              $sformatf("CAPTURE_REFERENCE %08x", value));
        reference_relation("after the bring-up", value);
    endtask

    // Clear a reference and sync again. The new reference must lie within
    // the quarter word that the phase check of the old one allows.
    task automatic reference_clear(input int side);
        logic [31:0] earlier;
        logic [31:0] cleared;
        logic [31:0] later;
        logic [31:0] value;
        logic [31:0] clear_mask;
        bit reached;
        int moved;
        string name;
        string inputs;
        name = "right";
        inputs = "";
        if (side == 0) begin
            name = "left";
            inputs = " on both inputs";
        end
        clear_mask = side == 0 ? 32'hffff_ffff : 32'hffff_0000;

        // Clear and wait with no sync
        reg_read(CAPTURE_REFERENCE, earlier);
        reg_write(TRAIN, 32'h10 << side);
        reg_read(CAPTURE_REFERENCE, cleared);
        #(20.0 * US);
        reg_read(CAPTURE_REFERENCE, later);
        check(earlier[15] && earlier[31] && (cleared & clear_mask) == 0 && (later & clear_mask) == 0
              && (side == 0 || (later[15] && later[7:0] == earlier[7:0])),
              $sformatf("%s reference clear reads zero until the next sync%s", name, inputs),
              $sformatf("CAPTURE_REFERENCE %08x, then %08x and %08x 20 us later", earlier, cleared, later));

        // Sync to take a new reference
        reg_write(SYNC, 32'h1);
        wait_register(CAPTURE_REFERENCE, 32'h8000_8000, 32'h8000_8000, 20.0, value, reached);
        moved = fraction_error(side == 0 ? int'(value[7:0]) - int'(earlier[7:0]) : int'(value[23:16]) - int'(earlier[23:16]));
        check(reached && moved <= 64 && moved >= -64 && (side == 0 || value[7:0] == earlier[7:0]),
              $sformatf("%s reference taken again at the next sync", name),
              $sformatf("CAPTURE_REFERENCE %08x, before the clear %08x, moved %0d steps", value, earlier, moved));
        reference_relation($sformatf("after a %s reference clear", name), value);
        #(LATENCY_PS);
    endtask

    //------------------------------------------------------------------
    // Link training blocks
    //------------------------------------------------------------------

    // Find the run of training frames that a sync starts and the first data frame after it
    task automatic sync_frames(input int side, input longint from, output int training, output longint first_training,
                               output longint first_data, output int breaks);
        logic [3:0] kind;
        longint step;
        training = 0;
        first_training = -1;
        first_data = -1;
        breaks = 0;
        for (longint f = from; f < frames_seen[side]; f++) begin
            kind = log_words[side][f % LOG][31:28];
            if (first_training < 0) begin
                if (kind == 4'b0101) begin
                    first_training = f;
                    training = 1;
                end
                continue;
            end
            step = log_data_time[side][f % LOG] - log_data_time[side][(f - 1) % LOG];
            if (step < longint'(FRAME_PS) - 200 || step > longint'(FRAME_PS) + 200)
                breaks++;
            if (kind == 4'b1010) begin
                first_data = f;
                break;
            end
            if (kind == 4'b0101)
                training++;
            else
                breaks++;
        end
    endtask

    real    training_offset [2];
    longint sync_skew [2];

    // Sync with a number of training blocks, and check the frames up to the first data frame
    task automatic training_sync(input int blocks);
        longint mark [2];
        int training [2];
        longint first_training [2];
        longint first_data [2];
        int breaks [2];
        longint index [2];
        real offset [2];
        string detail;

        reg_write(LINK_TRAINING, blocks);
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        reg_write(SYNC, 32'h1);
        note($sformatf("sync with LINK_TRAINING %0d", blocks));
        #((TRAINING_FRAMES + 192 * blocks) * FRAME_PS + 5.0 * US);

        detail = "";
        for (int side = 0; side < 2; side++) begin
            sync_frames(side, mark[side], training[side], first_training[side], first_data[side], breaks[side]);
            index[side] = first_data[side] < 0 ? -1 : longint'(log_words[side][first_data[side] % LOG][23:0]);
            offset[side] = first_data[side] < 0 ? 0.0
                         : real'(log_data_time[side][first_data[side] % LOG] - 5000 * index[side]
                                 - log_data_time[side][first_training[side] % LOG]);
            sync_skew[side] = first_data[side] < 0 ? 0 : log_data_time[side][first_data[side] % LOG] - 5000 * index[side];
            detail = {detail, $sformatf(" input %0d: %0d training frames, %0d breaks, first data index %0d, offset %0.0f ps;", side,
                                        training[side], breaks[side], index[side], offset[side])};
        end
        if (blocks == 0) begin
            check(training[0] == TRAINING_FRAMES && training[1] == TRAINING_FRAMES && breaks[0] == 0 && breaks[1] == 0
                  && index[0] == 0 && index[1] == 0, "853 training frames after a plain sync, then block 0", detail);
            training_offset = offset;
        end else begin
            check(training[0] == TRAINING_FRAMES + 192 * blocks && training[1] == TRAINING_FRAMES + 192 * blocks
                  && breaks[0] == 0 && breaks[1] == 0,
                  $sformatf("%0d training frames after a sync with LINK_TRAINING %0d", TRAINING_FRAMES + 192 * blocks, blocks),
                  detail);
            check(index[0] == 1920 * blocks && index[1] == 1920 * blocks,
                  $sformatf("first data frame after LINK_TRAINING %0d starts block %0d", blocks, blocks), detail);
            if (planted("training_time")) begin
                offset[0] += FRAME_PS;
                offset[1] += FRAME_PS;
            end
            check(first_data[0] >= 0 && first_data[1] >= 0 && offset[0] - training_offset[0] < 200.0
                  && training_offset[0] - offset[0] < 200.0 && offset[1] - training_offset[1] < 200.0
                  && training_offset[1] - offset[1] < 200.0,
                  $sformatf("first data word after LINK_TRAINING %0d at the time of the index", blocks),
                  $sformatf("%0.0f and %0.0f ps from the first training frame less the index time, %0.0f and %0.0f ps with none",
                            offset[0], offset[1], training_offset[0], training_offset[1]));
        end
    endtask

    // The sample carried by each header index must not depend on the
    // training blocks. The stimulus is restarted at the place that the
    // schedule moved by, so the frames must repeat those of the plain sync.
    task automatic link_training();
        logic [31:0] earlier;
        logic [31:0] value;
        longint origin;
        longint skew_plain [2];
        longint moved [2];
        longint blocks_later;
        longint from [2];
        int compared [2];
        int differ [2];
        int counts [$];

        reg_read(CAPTURE_REFERENCE, earlier);
        training_sync(0);
        skew_plain = sync_skew;
        reference_kept("across a second sync", earlier, value);
        reference_relation("after a second sync", value);
        record_reference();
        origin = stimulus_origin;

        counts.push_back(2);
        if (full)
            counts.push_back(12);
        foreach (counts[i]) begin
            training_sync(counts[i]);

            // Restart the stimulus where the schedule moved to, whole blocks on
            for (int side = 0; side < 2; side++)
                moved[side] = longint'($floor(real'(sync_skew[side] - skew_plain[side]) / 10000.0 + 0.5));
            blocks_later = (converter_sample[0] + 64 - origin - moved[0]) / HOP + 1;
            start_stimulus(origin + moved[0] + blocks_later * HOP + (planted("training_data") ? 1 : 0));
            #(LATENCY_PS + 3.0 * BLOCK_PS);
            from[0] = frames_seen[0];
            from[1] = frames_seen[1];
            #(2.0 * BLOCK_PS);
            for (int side = 0; side < 2; side++) begin
                compare_frames(side, from[side], frames_seen[side], 2 * blocks_later * HOP, compared[side], differ[side]);
                check(moved[side] == moved[0] && moved[side] % 5 == 0 && compared[side] > 300 && differ[side] == 0,
                      $sformatf("input %0d samples of the data frames unchanged by LINK_TRAINING %0d", side, counts[i]),
                      $sformatf("schedule moved by %0d words, %0d frames compared with the plain sync, %0d differ",
                                moved[side], compared[side], differ[side]));
            end
        end
        reg_write(LINK_TRAINING, 32'h0);
    endtask

    //------------------------------------------------------------------
    // Converter resets and TRAIN writes during a training of input 1
    //------------------------------------------------------------------

    // The capture waits 2048 processing cycles after a converter reset. A
    // training of this build takes at least the 0.43 ms of the delay scans,
    // and at most the 1.51 ms of Lane training less the compare of 32,768
    // words, plus the compare of 64 words. A poll allows two reads more.
    localparam real RESTART_US = 17.07;
    localparam real TRAINING_MIN_US = 430.0;
    localparam real TRAINING_MAX_US = 1180.0;
    localparam real POLL_US = 4.2;

    realtime reset_rise [4] = '{-1.0, -1.0, -1.0, -1.0};
    realtime reset_fall [4] = '{-1.0, -1.0, -1.0, -1.0};

    for (genvar c = 0; c < 4; c++) begin : reset_edges
        always @(posedge adc_rst_n[c])
            reset_rise[c] = $realtime;

        always @(negedge adc_rst_n[c])
            reset_fall[c] = $realtime;
    end

    // Wait for a converter reset pin to take a level, for at most 2 us
    task automatic converter_pin(input int c, input bit level);
        for (int i = 0; i < 200 && adc_rst_n[c] !== level; i++)
            #(10000);
    endtask

    // Follow STATUS through a training of input 1. A read before the
    // outcome bits clear is taken as busy. Busy may clear one read ahead of
    // the outcome, because the bits are synchronized one by one, so only an
    // idle read that the outcome does not follow counts as a gap.
    logic [31:0] training_status;
    bit          training_started;
    bit          training_idle;
    int          training_gaps;
    realtime     training_gap_at;
    realtime     training_end;

    task automatic training_begin();
        training_started = 1'b0;
        training_idle = 1'b0;
        training_gaps = 0;
        training_gap_at = -1.0;
        training_end = -1.0;
    endtask

    task automatic training_gap();
        training_gaps++;
        if (training_gap_at < 0.0)
            training_gap_at = $realtime;
    endtask

    task automatic training_read();
        bit outcome;
        reg_read(STATUS, training_status);
        outcome = training_status[S_TRAINED + 1] || training_status[S_TRAIN_ERROR + 1];
        if (!outcome)
            training_started = 1'b1;
        if (training_end >= 0.0)
            return;
        if (outcome && training_started) begin
            training_end = $realtime;
            training_idle = 1'b0;
        end else if (!outcome && !training_status[S_TRAIN_BUSY + 1]) begin
            if (training_idle)
                training_gap();
            training_idle = 1'b1;
        end else begin
            if (training_idle)
                training_gap();
            training_idle = 1'b0;
        end
    endtask

    // Read STATUS up to a time, or up to the end of the training when asked
    task automatic training_until(input realtime limit, input bit to_end);
        while ($realtime + 2.1 * US < limit && !(to_end && training_end >= 0.0))
            training_read();
        if (!to_end && $realtime < limit)
            #(limit - $realtime);
    endtask

    // Judge a training that must run from a start to its outcome
    task automatic training_judge(input string name, input realtime from, input string from_name, input real least_us);
        string detail;
        string outcome;
        real most_us;
        if (training_idle)
            training_gap();
        detail = $sformatf("%0d idle reads without an outcome", training_gaps);
        if (training_gaps > 0)
            detail = {detail, $sformatf(", the first %0.2f us after %s", (training_gap_at - from) / US, from_name)};
        check(training_gaps == 0 && training_end >= 0.0, {name, ": TRAIN_BUSY of input 1 set until TRAINED or TRAIN_ERROR"},
              $sformatf("%s; status %08x", detail, training_status));
        most_us = least_us + TRAINING_MAX_US - TRAINING_MIN_US + POLL_US;
        outcome = "TRAIN_ERROR";
        if (training_status[S_TRAINED + 1])
            outcome = "TRAINED";
        if (training_end < 0.0)
            detail = $sformatf("no outcome %0.0f us after %s, status %08x", ($realtime - from) / US, from_name, training_status);
        else
            detail = $sformatf("%s %0.1f us after %s, status %08x", outcome, (training_end - from) / US, from_name,
                               training_status);
        check(training_end >= from + least_us * US && training_end <= from + most_us * US,
              {name, $sformatf(": training of input 1 ends %0.0f to %0.0f us after %s", least_us, most_us, from_name)}, detail);
    endtask

    // TRAIN held through a converter reset, and the reset requested again
    // during the restart wait that follows its release
    task automatic train_held_reset(input real gap_us);
        logic [31:0] value;
        realtime released_at;
        realtime fell_at;
        string name;

        name = $sformatf("held TRAIN, converter 2 reset again %0.0f us after its release", gap_us);
        setup_transfer(2, FRAME_RAMP_ON, value);
        setup_transfer(3, FRAME_RAMP_ON, value);
        reg_write(CONVERTER, 32'h4);
        converter_pin(2, 1'b0);
        reg_write(TRAIN, 32'h2);
        training_begin();
        training_read();
        check(training_status[S_TRAIN_BUSY + 1] && reset_seen === 4'b1011, {name, ": TRAIN_BUSY set while the converter is held"},
              $sformatf("status %08x, adc_rst_n %b", training_status, adc_rst_n));

        // Release, then ask again during the restart wait
        reg_write(CONVERTER, 32'h0);
        converter_pin(2, 1'b1);
        released_at = reset_rise[2];
        training_until(released_at + gap_us * US - 2.0 * US, 1'b0);
        reg_write(CONVERTER, 32'h4);
        while (reset_fall[2] < released_at && $realtime < released_at + 25.0 * US)
            training_read();
        fell_at = reset_fall[2];
        check(fell_at > released_at + RESTART_US * US && fell_at < released_at + (RESTART_US + 3.0) * US,
              {name, ": second reset carried out once the capture runs again"},
              $sformatf("adc_rst_n[2] fell %0.2f us after the release", (fell_at - released_at) / US));
        training_until($realtime + 3.0 * US, 1'b0);
        reg_write(CONVERTER, 32'h0);
        converter_pin(2, 1'b1);
        released_at = reset_rise[2];

        // Converter 2 lost the ramp in reset
        setup_transfer(2, FRAME_RAMP_ON, value);
        training_until(released_at + (RESTART_US + TRAINING_MAX_US + POLL_US) * US, 1'b1);
        training_judge(name, released_at, "the last release", RESTART_US + TRAINING_MIN_US);
    endtask

    // Converter reset pulse during a running training
    task automatic train_converter_reset(input int c, input real offset_us, input real pulse_us);
        logic [31:0] value;
        realtime started_at;
        realtime written_at;
        realtime released_at;
        string name;

        name = $sformatf("converter %0d reset %0.0f us into a training", c, offset_us);
        reg_write(TRAIN, 32'h2);
        started_at = $realtime;
        training_begin();
        training_until(started_at + offset_us * US - 2.0 * US, 1'b0);
        reg_write(CONVERTER, 32'h1 << c);
        written_at = $realtime;
        converter_pin(c, 1'b0);
        if (pulse_us > 2.0)
            #((pulse_us - 2.0) * US);
        reg_write(CONVERTER, 32'h0);
        converter_pin(c, 1'b1);
        released_at = reset_rise[c];
        note($sformatf("%s: adc_rst_n[%0d] fell %0.2f us after the write and rose %0.2f us later", name, c,
                       (reset_fall[c] - written_at) / US, (released_at - reset_fall[c]) / US));
        training_read();
        setup_transfer(c, FRAME_RAMP_ON, value);
        training_until(released_at + (RESTART_US + TRAINING_MAX_US + POLL_US) * US, 1'b1);
        training_judge(name, released_at, "the release", RESTART_US + TRAINING_MIN_US);
    endtask

    // Second TRAIN during a running training
    task automatic train_again(input real offset_us);
        realtime started_at;
        realtime again_at;
        string name;

        name = $sformatf("second TRAIN %0.0f us into a training", offset_us);
        reg_write(TRAIN, 32'h2);
        started_at = $realtime;
        training_begin();
        training_until(started_at + offset_us * US - 2.0 * US, 1'b0);
        reg_write(TRAIN, planted("train_again") ? 32'h0 : 32'h2);
        again_at = $realtime;
        training_until(again_at + (TRAINING_MAX_US + POLL_US) * US, 1'b1);
        training_judge(name, again_at, "the second TRAIN", TRAINING_MIN_US);
    endtask

    task automatic training_restarts();
        logic [31:0] value;
        bit reached;

        train_held_reset(4.0);
        train_converter_reset(3, 20.0, 2.0);
        if (full) begin
            train_again(30.0);
            train_held_reset(2.0);
            train_held_reset(10.0);
            train_converter_reset(2, 120.0, 5.0);
            train_converter_reset(3, 420.0, 3.0);
            train_again(200.0);
            train_again(400.0);
        end

        // Leave input 1 trained and on normal output for the cases that follow
        reg_read(STATUS, value);
        if (!value[S_TRAINED + 1] || value[S_TRAIN_BUSY + 1]) begin
            note($sformatf("input 1 left untrained (status %08x), trained again", value));
            wait_register(STATUS, 32'h1 << (S_TRAIN_BUSY + 1), 32'h0, 2000.0, value, reached);
            reg_write(TRAIN, 32'h2);
            #(5.0 * US);
            wait_register(STATUS, (32'h1 << (S_TRAIN_BUSY + 1)) | (32'h1 << (S_TRAINED + 1)), 32'h1 << (S_TRAINED + 1),
                          2000.0, value, reached);
            note($sformatf("input 1 status %08x after the retrain", value));
        end
        setup_transfer(2, FRAME_RAMP_OFF, value);
        setup_transfer(3, FRAME_RAMP_OFF, value);
    endtask

    //------------------------------------------------------------------
    // Converter that loses its test pattern in reset
    //------------------------------------------------------------------

    // Converters 2 and 3 return to normal data in reset, so a TRAIN write
    // finds no ramp and must fail. The retrain command sets the ramp again.
    task automatic converter_lost_setting();
        logic [31:0] value;
        logic [31:0] state;
        logic [31:0] earlier;
        bit reached;
        bit started;
        longint mark [2];
        int previous [4];
        int wrong;

        record_reference();
        reg_read(CAPTURE_REFERENCE, earlier);

        // Select the ramp from the host, then reset both converters of input 1
        setup_transfer(2, FRAME_RAMP_ON, value);
        setup_transfer(3, FRAME_RAMP_ON, value);
        reg_write(CONVERTER, 32'hc);
        #(1.0 * US);
        reg_write(CONVERTER, 32'h0);
        if (planted("lost_ramp")) begin
            setup_transfer(2, FRAME_RAMP_ON, value);
            setup_transfer(3, FRAME_RAMP_ON, value);
        end
        check(setup_ramp == 4'b0000, "converters 2 and 3 lose the test pattern in reset", $sformatf("ramp %b", setup_ramp));
        #(25.0 * US);

        // Train with no ramp
        reg_write(TRAIN, 32'h2);
        wait_register(STATUS, 32'h1 << (S_TRAIN_BUSY + 1), 32'h1 << (S_TRAIN_BUSY + 1), 20.0, value, started);
        wait_register(STATUS, 32'h1 << (S_TRAIN_BUSY + 1), 32'h0, 2000.0, value, reached);
        check(reached && value[S_TRAIN_ERROR + 1] && !value[S_TRAINED + 1],
              "training without the ramp fails after the converter lost it in reset",
              $sformatf("status %08x, training seen %0d, ended %0d", value, started, reached));
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        #(2.0 * BLOCK_PS);
        reg_read(STATUS, value);
        check(value[S_ALIGNMENT_LOST + 1] && data_frames(1, mark[1]) > 0 && lost_frames(1, mark[1]) == data_frames(1, mark[1])
              && data_frames(0, mark[0]) > 0 && lost_frames(0, mark[0]) == 0,
              "input 1 shows alignment lost after the failed training, input 0 streams",
              $sformatf("status %08x, %0d of %0d data frames of input 1 flagged, %0d of %0d of input 0", value,
                        lost_frames(1, mark[1]), data_frames(1, mark[1]), lost_frames(0, mark[0]), data_frames(0, mark[0])));

        // Retrain by command, which sends the ramp again
        for (int c = 0; c < 4; c++)
            previous[c] = setup_frames(c);
        if (planted("retrain_silent")) begin
            converters[2].setup.poke(15'h000d, 8'h00);
            converters[3].setup.poke(15'h000d, 8'h00);
            setup_silent[3:2] = 2'b11;
        end
        reg_write(SEQUENCE, 32'h4);
        wait_sequence_idle(4000.0, state, reached);
        setup_silent[3:2] = 2'b00;
        reg_read(STATUS, value);
        check(reached && !state[5] && value[S_TRAINED + 1] && !value[S_TRAIN_ERROR + 1] && value[S_RUN +: 2] == 2'b11,
              "retrain command trains input 1 after the lost setting",
              $sformatf("SEQUENCE_STATE %08x, status %08x", state, value));
        wrong = 0;
        for (int c = 2; c < 4; c++)
            if (setup_frames(c) != previous[c] + 2
                || setup_frame(c, previous[c]) != (planted("ramp_frame") ? 24'h000d0e : FRAME_RAMP_ON)
                || setup_frame(c, previous[c] + 1) != FRAME_RAMP_OFF)
                wrong++;
        check(wrong == 0 && setup_frames(0) == previous[0] && setup_frames(1) == previous[1] && setup_ramp == 4'b0000,
              "retrain command selects the ramp and then normal data on converters 2 and 3",
              $sformatf("converter 2:%s, converter 3:%s, ramp %b", setup_history(2), setup_history(3), setup_ramp));
        reference_kept("across the input 1 converter reset and retrain", earlier, value);
        if (planted("lost_skew")) begin
            reference_skew[0] += 1000;
            reference_skew[1] += 1000;
        end
        converter_reset_data(1, " that lost its setting");
        pattern_hold(1, mark[1], "the retrain command");
    endtask

    //------------------------------------------------------------------
    // SYNC and TRAIN during a calibrate command
    //------------------------------------------------------------------

    task automatic sequence_requests();
        logic [31:0] value;
        logic [31:0] state;
        logic [31:0] after;
        bit reached;
        bit accumulating;
        longint mark [2];
        int training [2];
        longint first_training [2];
        longint first_data [2];
        int breaks [2];
        longint index [2];

        // Select the ramp on input 1 so that its training can succeed
        if (!planted("train_ramp")) begin
            setup_transfer(2, FRAME_RAMP_ON, value);
            setup_transfer(3, FRAME_RAMP_ON, value);
        end
        reg_write(CAL_BLOCKS, 32'd16);
        reg_write(SEQUENCE, 32'h2);
        wait_register(SEQUENCE_STATE, 32'h1f, 32'h15, 400.0, state, accumulating);

        // Sync while the sequencer is busy
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        reg_write(SYNC, planted("sync_request") ? 32'h0 : 32'h1);
        if (planted("sync_stop"))
            reg_write(SEQUENCE, 32'hf);
        #(TRAINING_FRAMES * FRAME_PS + 5.0 * US);
        for (int side = 0; side < 2; side++) begin
            sync_frames(side, mark[side], training[side], first_training[side], first_data[side], breaks[side]);
            index[side] = first_data[side] < 0 ? -1 : longint'(log_words[side][first_data[side] % LOG][23:0]);
        end
        check(accumulating && training[0] == TRAINING_FRAMES && training[1] == TRAINING_FRAMES && breaks[0] == 0
              && breaks[1] == 0 && index[0] == 0 && index[1] == 0, "SYNC during a calibrate command carried out",
              $sformatf("written in state %0d, training frames %0d and %0d, first data index %0d and %0d", state[3:0],
                        training[0], training[1], index[0], index[1]));

        // Train input 1 while the sequencer is still busy
        reg_write(TRAIN, planted("train_request") ? 32'h0 : 32'h2);
        reg_read(STATUS, value);
        reg_read(SEQUENCE_STATE, state);
        check(state[4] && value[S_TRAIN_BUSY + 1], "TRAIN during a calibrate command carried out",
              $sformatf("SEQUENCE_STATE %08x, status %08x", state, value));

        // Put input 1 back on normal output after its training. No
        // accumulation starts while the ramp flags the input unaligned.
        // Trained follows the end of busy by about 32 processing cycles, so
        // both are waited for.
        wait_register(STATUS, (32'h1 << (S_TRAIN_BUSY + 1)) | (32'h1 << (S_TRAINED + 1)), 32'h1 << (S_TRAINED + 1),
                      2000.0, after, reached);
        check(value[S_TRAIN_BUSY + 1] && reached && after[S_TRAINED + 1] && !after[S_TRAIN_ERROR + 1],
              "input 1 trained after the TRAIN during the calibrate command",
              $sformatf("status %08x after the write, %08x at the end", value, after));
        setup_transfer(2, FRAME_RAMP_OFF, value);
        setup_transfer(3, FRAME_RAMP_OFF, value);

        // Wait for the pass to end
        wait_sequence_idle(1500.0, state, reached);
        check(reached && !state[5] && state[19:16] == 4'd1, "calibrate command ends without failure after a SYNC",
              $sformatf("SEQUENCE_STATE %08x", state));
    endtask

    //------------------------------------------------------------------
    // Flash port
    //------------------------------------------------------------------

    int flash_refusals = 0;

    task automatic flash_command(input logic [7:0] opcode, input int count);
        reg_write(FLASH_COMMAND, (count << 8) | opcode);
    endtask

    task automatic flash_wait(input real timeout_us, output logic [31:0] value, output bit reached);
        wait_register(FLASH_STATUS, 32'h3, 32'h0, timeout_us, value, reached);
    endtask

    task automatic flash_refused(input string name, input logic [23:0] address, input logic [7:0] opcode, input int count);
        logic [31:0] value;
        int commands;
        commands = flash.commands();
        reg_write(FLASH_ADDRESS, address);
        flash_command(opcode, count);
        flash_refusals++;
        reg_read(FLASH_STATUS, value);
        #(2.0 * US);
        check(value[2] && value[15:8] == 8'(flash_refusals) && !value[0] && flash.commands() == commands,
              name, $sformatf("FLASH_STATUS %08x, %0d commands sent", value, flash.commands() - commands));
    endtask

    task automatic fill_buffer(input int words, input logic [31:0] seed);
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
        for (int w = 0; w < words; w++)
            reg_write(FLASH_BUFFER_DATA, seed * 32'(w + 1) ^ 32'h3c5a_7e81);
    endtask

    task automatic read_buffer(input int words, input logic [31:0] seed, output int wrong);
        logic [31:0] value;
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
        wrong = 0;
        for (int w = 0; w < words; w++) begin
            reg_read(FLASH_BUFFER_DATA, value);
            if (value != (seed * 32'(w + 1) ^ 32'h3c5a_7e81))
                wrong++;
        end
    endtask

    function automatic int flash_differ(input int location, input int bytes, input logic [31:0] seed);
        logic [31:0] word;
        int count;
        count = 0;
        for (int b = 0; b < bytes; b++) begin
            word = seed * 32'(b / 4 + 1) ^ 32'h3c5a_7e81;
            if (flash.peek(location + b) != word[31 - 8 * (b % 4) -: 8])
                count++;
        end
        return count;
    endfunction

    function automatic string flash_history();
        string text;
        text = "";
        for (int i = 0; i < flash.commands(); i++)
            text = {text, $sformatf(" %02x", flash.log_opcode[i])};
        return text;
    endfunction

    function automatic int flash_unerased(input int location, input int bytes);
        int count;
        count = 0;
        for (int b = 0; b < bytes; b++)
            count += flash.peek(location + b) != 8'hff;
        return count;
    endfunction

    task automatic flash_program(input logic [23:0] address, input int bytes, input logic [31:0] seed,
                                 input string name);
        logic [31:0] value;
        bit reached;
        int wrong;
        int programs;
        real start;
        fill_buffer((bytes + 3) / 4, seed);
        reg_write(FLASH_ADDRESS, address);
        flash_command(8'h06, 0);
        programs = flash.programs;
        flash_command(8'h02, bytes);
        start = $realtime;
        reg_read(FLASH_STATUS, value);
        check(value[0], {name, ": in progress after the write"}, $sformatf("FLASH_STATUS %08x", value));
        flash_wait(500.0, value, reached);
        if (planted("flash_array"))
            flash.poke(address + bytes + 5, 8'h00);
        check(reached && flash.programs == programs + 1 && flash_differ(address, bytes, seed) == 0 && !flash_busy,
              {name, ": bytes in the flash"},
              $sformatf("FLASH_STATUS %08x after %0.1f us, %0d bytes differ", value, ($realtime - start) / US,
                        flash_differ(address, bytes, seed)));
        check(flash_unerased(address + bytes, 16) == 0 && flash_unerased(address - 16, 16) == 0,
              {name, ": bytes around it erased"});

        // Read back through the port
        reg_write(FLASH_ADDRESS, address);
        flash_command(8'h03, bytes);
        flash_wait(500.0, value, reached);
        read_buffer(bytes / 4, seed, wrong);
        check(reached && wrong == 0, {name, ": read back"}, $sformatf("%0d of %0d words differ", wrong, bytes / 4));
    endtask

    task automatic flash_erase(input logic [7:0] opcode, input logic [23:0] address, input string name);
        logic [31:0] value;
        bit reached;
        int size;
        int base;
        int polls;
        real start;
        size = opcode == 8'h20 ? 4096 : 65536;
        base = int'(address) & ~(size - 1);
        for (int b = 0; b < size; b += size / 8)
            flash.poke(base + b, 8'h00);
        flash.poke(base + size - 1, 8'h00);
        flash.poke(base + size, 8'h00);
        flash.poke(base - 1, 8'h00);
        reg_write(FLASH_ADDRESS, address);
        flash_command(8'h06, 0);
        flash_wait(50.0, value, reached);
        flash.clear_log();
        flash_command(opcode, 0);
        start = $realtime;
        flash_wait(2000.0, value, reached);
        if (planted("flash_array"))
            flash.poke(base + 77, 8'h5a);
        polls = 0;
        for (int i = 0; i < flash.commands(); i++)
            polls += flash.log_opcode[i] == 8'h05;
        check(reached && flash_unerased(base, size) == 0 && flash.peek(base - 1) == 8'h00 && flash.peek(base + size) == 8'h00,
              name, $sformatf("%0d bytes not erased, neighbours %02x %02x, done after %0.1f us and %0d polls",
                              flash_unerased(base, size), flash.peek(base - 1), flash.peek(base + size),
                              ($realtime - start) / US, polls));
        check(polls >= 2 && value[23:16] == 8'h00, {name, ": polled until the write finished"},
              $sformatf("%0d polls, last status byte %02x", polls, value[23:16]));
        flash.poke(base - 1, 8'hff);
        flash.poke(base + size, 8'hff);
    endtask

    task automatic flash_tests();
        logic [31:0] value;
        logic [31:0] queued;
        logic [31:0] index;
        logic [31:0] index_after;
        bit reached;
        int wrong;

        // Identification
        flash_command(8'h9f, 3);
        flash_wait(50.0, value, reached);
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
        reg_read(FLASH_BUFFER_DATA, value);
        check(value[31:8] == (planted("flash_id") ? 24'hef4017 : 24'hef4018), "flash identification", $sformatf("buffer word %08x", value));

        // Status, write enable and disable
        flash_command(8'h06, 0);
        flash_wait(50.0, value, reached);
        check(flash_write_enabled, "write enable reaches the flash");
        flash_command(8'h05, 0);
        flash_wait(50.0, value, reached);
        check(value[23:16] == 8'h02, "status read with write enable", $sformatf("FLASH_STATUS %08x", value));
        flash_command(8'h04, 0);
        flash_command(8'h05, 0);
        flash_wait(50.0, value, reached);
        check(value[23:16] == 8'h00 && !flash_write_enabled, "status read after write disable",
              $sformatf("FLASH_STATUS %08x", value));

        // Read of preset bytes
        for (int b = 0; b < 32; b++)
            flash.poke(32'h12_3450 + b, 8'(b * 37 + 11));
        reg_write(FLASH_ADDRESS, 32'h12_3450);
        flash_command(8'h03, 32);
        flash_wait(50.0, value, reached);
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
        wrong = 0;
        for (int w = 0; w < 8; w++) begin
            reg_read(FLASH_BUFFER_DATA, value);
            for (int b = 0; b < 4; b++)
                wrong += value[31 - 8 * b -: 8] != 8'((4 * w + b) * 37 + 11);
        end
        check(wrong == 0, "flash read of 32 bytes", $sformatf("%0d bytes differ", wrong));

        // Page program with a queued command, a refused third and refused buffer access
        fill_buffer(4, 32'h1111_2222);
        reg_write(FLASH_ADDRESS, 32'h01_0020);
        flash_command(8'h06, 0);
        flash_wait(50.0, value, reached);
        flash.clear_log();
        flash_command(8'h02, 16);
        flash_command(8'h05, 0);
        reg_read(FLASH_STATUS, queued);
        check(queued[0] && queued[1], "command during a program is queued", $sformatf("FLASH_STATUS %08x", queued));
        flash_command(8'h9f, 3);
        flash_refusals++;
        reg_read(FLASH_STATUS, value);
        check(value[2] && value[15:8] == 8'(flash_refusals), "command while another is queued refused",
              $sformatf("FLASH_STATUS %08x", value));
        reg_read(FLASH_BUFFER_INDEX, index);
        reg_write(FLASH_BUFFER_DATA, 32'hdead_beef);
        flash_refusals++;
        reg_read(FLASH_BUFFER_DATA, value);
        flash_refusals++;
        reg_read(FLASH_BUFFER_INDEX, index_after);
        reg_read(FLASH_STATUS, queued);
        check(value == 0 && index == index_after && queued[15:8] == 8'(flash_refusals),
              "buffer access during a command dropped and counted",
              $sformatf("read %08x, index %0d then %0d, FLASH_STATUS %08x", value, index, index_after, queued));
        flash_wait(500.0, value, reached);
        wrong = 0;
        for (int i = 0; i < flash.commands(); i++) begin
            if (i > 0 && flash.log_opcode[i] != 8'h05)
                wrong++;
        end
        check(reached && flash.commands() >= 3 && flash.log_opcode[0] == 8'h02 && wrong == 0 && flash.errors == 0,
              "queued command sent after the program finished",
              $sformatf("opcodes%s, %0d model errors", flash_history(), flash.errors));
        if (planted("flash_array"))
            flash.poke(32'h01_0021, 8'h00);
        check(flash_differ(32'h01_0020, 16, 32'h1111_2222) == 0, "page program of 16 bytes");
        check(flash.log_time[1] - flash.log_time[0] > 21680.0 && flash.log_time[1] - flash.log_time[0] < 21880.0
              && flash.log_bits[1] == 16, "first poll 20.48 us after the program frame, 1.30 us long",
              $sformatf("%0.2f us from select rise to select rise", (flash.log_time[1] - flash.log_time[0]) / 1000.0));
        flash_program(24'h01_0080, 32, 32'h0bad_cafe, "page program of 32 bytes");

        // Erases with busy time, each next to a protected region
        flash_erase(8'h20, 24'h3f_f123, "sector erase below the golden image");
        flash_erase(8'h20, 24'hfe_f800, "sector erase below the last sector");

        // Refusals
        flash_refused("program at the golden image start refused", 24'h40_0000, 8'h02, 16);
        flash_refused("program at the golden image end refused", 24'h7f_fff0, 8'h02, 16);
        flash_refused("sector erase in the golden image refused", 24'h55_5000, 8'h20, 0);
        flash_refused("block erase of the golden image refused", 24'h7f_0000, 8'hd8, 0);
        flash_refused("program in the last sector refused", 24'hff_0000, 8'h02, 16);
        flash_refused("sector erase of the last sector refused", 24'hff_ffff, 8'h20, 0);
        flash_refused("block erase of the last sector refused", 24'hff_8000, 8'hd8, 0);
        flash_refused("program across a page end refused", 24'h01_00f8, 8'h02, 16);
        flash_refused("program of no bytes refused", 24'h01_0000, 8'h02, 0);
        flash_refused("byte count above 256 refused", 24'h01_0000, 8'h03, 257);
        flash_refused("status register write refused", 24'h00_0000, 8'h01, 1);
        flash_refused("chip erase refused", 24'h00_0000, 8'hc7, 0);
        flash_refused("unknown opcode refused", 24'h00_0000, 8'h3b, 4);

        // Long cases
        if (full) begin
            flash_program(24'h02_0000, 256, 32'h7654_3210, "whole page program");
            flash_erase(8'hd8, 24'h83_4567, "64 KB block erase");
        end
        check(flash.errors == 0 && flash_timing_errors == 0, "flash bus timing",
              $sformatf("%0d model errors, %0d table errors", flash.errors, flash_timing_errors));
    endtask

    //------------------------------------------------------------------
    // Calibrate command and its requests
    //------------------------------------------------------------------

    task automatic calibrate_requests();
        logic [31:0] value;
        logic [31:0] state;
        logic [31:0] address;
        bit reached;
        reg_write(CAL_BLOCKS, 32'd2);
        reg_write(CAL_SETUP, 32'h0001_0005);
        reg_write(CAL_PASSES, 32'd1);
        reg_write(SEQUENCE, 32'h2);
        reg_read(SEQUENCE_STATE, state);
        check(state[4], "calibrate command accepted", $sformatf("SEQUENCE_STATE %08x", state));
        #(200000);
        check(inject_seen === 2'b11, "sequencer drives the injection", $sformatf("cal_inject %b", cal_inject));

        // Host shape ORed with the sequencer's
        reg_write(CONVERTER, 32'h0000_0400);
        #(200000);
        check(shape_seen === 2'b01 && inject_seen === 2'b11, "host shape ORed with the sequencer's",
              $sformatf("cal_inject %b, cal_shape %b", cal_inject, cal_shape));

        // Settings, coefficients and requests are held
        reg_write(CAL_PASSES, 32'd3);
        reg_read(SEQUENCE_STATE, state);
        reg_read(CAL_PASSES, value);
        check(state[6] && value == 32'd1, "calibration setting write refused while busy",
              $sformatf("SEQUENCE_STATE %08x, CAL_PASSES %0d", state, value));
        reg_write(COEF_ADDRESS, 32'h0000_0100);
        reg_write(COEF_DATA_HIGH, 32'h0);
        reg_read(STATUS, value);
        reg_read(COEF_ADDRESS, address);
        check(value[S_WRITE_REFUSED] && address == 32'h100, "coefficient write to the idle bank refused during calibrate",
              $sformatf("status %08x, COEF_ADDRESS %08x", value, address));
        reg_write(BANK_REQUEST, 32'b0101);
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b1010, "bank request write refused during calibrate", $sformatf("%x", value[3:0]));
        reg_write(SEQUENCE, 32'h1);
        refused_commands++;
        reg_read(SEQUENCE_STATE, state);
        check(state[15:8] == 8'(refused_commands) && state[4], "second command refused while calibrating",
              $sformatf("SEQUENCE_STATE %08x", state));

        // Stop ends the sequence with the injection off
        reg_write(SEQUENCE, 32'hf);
        #(200000);
        reg_read(SEQUENCE_STATE, state);
        check(!state[4] && inject_seen === 2'b00 && shape_seen === 2'b01, "stop ends the calibration, injection off",
              $sformatf("SEQUENCE_STATE %08x, cal_inject %b, cal_shape %b", state, cal_inject, cal_shape));
        reg_write(CONVERTER, 32'h0);

        // A stop leaves an accumulation to run out, which still holds the settings
        #(6.0 * BLOCK_PS);
        reg_write(CAL_PASSES, 32'd1);
        reg_read(SEQUENCE_STATE, state);
        check(!state[6], "accepted setting write clears the refusal", $sformatf("SEQUENCE_STATE %08x", state));
        reg_write(COEF_ADDRESS, 32'h0);
    endtask

    task automatic calibrate_run();
        logic [31:0] value;
        logic [31:0] state;
        logic [31:0] theta [6];
        bit reached;
        real start;
        start = $realtime;
        reg_write(SEQUENCE, 32'h2);
        wait_sequence_idle(1500.0, state, reached);
        note($sformatf("calibration of two blocks took %0.1f us", ($realtime - start) / US));
        reg_read(CAL_STATUS, value);
        check(reached && !state[5] && state[19:16] == 4'd1 && inject_seen === 2'b00,
              "calibrate pass runs to its end", $sformatf("SEQUENCE_STATE %08x, CAL_STATUS %08x", state, value));
        for (int t = 0; t < 6; t++)
            reg_read(THETA0_GAIN + 7'(t + t / 3), theta[t]);
        check(!value[10] && !value[26] && theta[0] == 0 && theta[1] == 0 && theta[2] == 0 && theta[3] == 0
              && theta[4] == 0 && theta[5] == 0, "pass without injection leaves theta at zero",
              $sformatf("CAL_STATUS %08x (injection missing %0d %0d, qualified %0d %0d)", value, value[13], value[29],
                        value[9:0], value[25:16]));
        reg_read(STATUS, value);
        check(!value[S_WRITE_REFUSED], "calibration leaves no refused write", $sformatf("status %08x", value));
    endtask

    // Accumulator reset during the accumulation
    task automatic accumulator_reset();
        logic [31:0] value;
        logic [31:0] state;
        bit reached;
        reg_write(CAL_BLOCKS, 32'd8);
        reg_write(SEQUENCE, 32'h2);
        wait_register(SEQUENCE_STATE, 32'h1f, 32'h15, 400.0, state, reached);
        check(reached, "calibration accumulating", $sformatf("SEQUENCE_STATE %08x", state));
        reset_with_access("accumulator", 2, ID, value);
        check(value == IDENTITY, "accumulator reset: first access after it", $sformatf("ID %08x", value));
        wait_sequence_idle(1500.0, state, reached);
        check(reached && inject_seen === 2'b00, "calibration ends after the accumulator reset",
              $sformatf("SEQUENCE_STATE %08x (failed %0d, passes %0d)", state, state[5], state[19:16]));
    endtask

    // Control reset during a calibrate command
    task automatic control_reset_calibrate();
        logic [31:0] value;
        logic [31:0] state;
        logic [31:0] theta_before [6];
        logic [31:0] theta_after [6];
        bit reached;
        bit same;
        for (int t = 0; t < 6; t++)
            reg_read(THETA0_GAIN + 7'(t + t / 3), theta_before[t]);
        reg_write(SEQUENCE, 32'h2);
        wait_register(SEQUENCE_STATE, 32'h1f, 32'h15, 400.0, state, reached);
        reset_with_access("control during calibrate", 3, SEQUENCE_STATE, state);
        refused_commands = 0;
        flash_refusals = 0;
        check(state == 32'h0 && inject_seen === 2'b00, "control reset ends the calibration, injection off",
              $sformatf("SEQUENCE_STATE %08x, cal_inject %b", state, cal_inject));
        reg_read(BANK_REQUEST, value);
        check(value[3:0] == 4'b1010, "request levels reloaded from the active banks", $sformatf("%x", value[3:0]));
        reg_read(CAL_BLOCKS, value);
        check(value == 32'h0200_0000, "calibration settings back to reset", $sformatf("CAL_BLOCKS %08x", value));
        same = 1'b1;
        for (int t = 0; t < 6; t++) begin
            reg_read(THETA0_GAIN + 7'(t + t / 3), theta_after[t]);
            same &= theta_after[t] == theta_before[t];
        end
        check(same, "theta kept through a control reset");
    endtask

    //------------------------------------------------------------------
    // Control reset in mid-traffic
    //------------------------------------------------------------------

    task automatic control_reset_traffic();
        logic [31:0] value;
        bit reached;
        int cut_setup;

        // Flash read, converter setup frame and a snapshot in flight
        reg_write(FLASH_ADDRESS, 32'h12_3400);
        flash.clear_log();
        flash_command(8'h03, 256);
        reg_write(SNAPSHOT_TRIGGER, 32'hc);
        reg_write(ADC_SPI, {6'd0, 2'd3, 1'b0, 15'h0027, 8'h55});
        cut_setup = setup_cut();
        fork
            begin
                wait (`CONTROL_RESET);
                #(1000);
                check(flash_select_seen === 1'b1 && adc_spi_cs_n === 4'hf && adc_spi_sck === 1'b0,
                      "control reset raises both selects at once",
                      $sformatf("flash_cs_n %b, adc_spi_cs_n %b, adc_spi_sck %b", flash_cs_n, adc_spi_cs_n, adc_spi_sck));
            end
        join_none
        reset_with_access("control in mid-traffic", 3, ADC_SPI_STATUS, value);
        check(value == 32'h0, "control reset: first access after it, converter setup status zero",
              $sformatf("ADC_SPI_STATUS %08x", value));
        check(setup_cut() == cut_setup + 1 && setup_peek(3, 15'h0027) == 8'h00, "cut converter setup frame ignored",
              $sformatf("%0d cut frames, register %02x", setup_cut() - cut_setup, setup_peek(3, 15'h0027)));
        check(flash.commands() == 1 && flash.log_opcode[0] == 8'h03 && flash.log_bits[0] < 32 + 256 * 8,
              "flash read cut by the reset",
              $sformatf("%0d frames, the last of %0d bits", flash.commands(), flash.commands() > 0 ? flash.log_bits[0] : 0));
        reg_read(SNAPSHOT_STATUS, value);
        check(value[3:2] == 2'b11, "snapshot capture goes on through the control reset", $sformatf("SNAPSHOT_STATUS %08x", value));
        wait_register(SNAPSHOT_STATUS, 32'h0000_00cc, 32'h0000_00c0, 60.0, value, reached);
        check(reached, "snapshot complete after the control reset", $sformatf("SNAPSHOT_STATUS %08x", value));
        reg_read(FLASH_STATUS, value);
        check(value == 32'h0, "flash port idle after the control reset", $sformatf("FLASH_STATUS %08x", value));
        setup_transfer(0, {1'b1, 15'h0001, 8'h00}, value);
        check(value[7:0] == 8'h5a, "converter setup works after the control reset", $sformatf("ADC_SPI_STATUS %08x", value));
        reg_write(FLASH_ADDRESS, 32'h12_3450);
        flash_command(8'h03, 4);
        flash_wait(50.0, value, reached);
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
        reg_read(FLASH_BUFFER_DATA, value);
        check(value == {8'(11), 8'(48), 8'(85), 8'(122)}, "flash works after the control reset", $sformatf("%08x", value));
    endtask

    //------------------------------------------------------------------
    // Processing resets of one side
    //------------------------------------------------------------------

    task automatic processing_reset(input int side, input bit other_streams);
        logic [31:0] value;
        logic [31:0] address;
        longint mark [2];
        string name;
        bit reached;
        name = side == 0 ? "left processing" : "right processing";

        // Snapshot of the side in flight
        reg_write(SNAPSHOT_TRIGGER, 32'h3 << (2 * side));
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        reset_with_access(name, side, STATUS, value);
        check(value[S_RUN + side] == 0 && value[S_TRAINED + side] == 0 && value[S_ACTIVE_BANK + side] == 0,
              {name, " reset: first access after it"}, $sformatf("status %08x", value));

        // Coefficient writes judged against bank 0
        reg_write(COEF_ADDRESS, (side << 16) | 32'h20);
        reg_write(COEF_DATA_HIGH, 32'h0);
        reg_read(STATUS, value);
        reg_read(COEF_ADDRESS, address);
        check(value[S_WRITE_REFUSED] && address[9:0] == 10'h20, {name, " reset: write to bank 0 refused"},
              $sformatf("status %08x, address %08x", value, address));
        reg_read(LANE_DELAY0_LOW + 7'(2 * side), value);
        check(value == 0, {name, " reset: capture results read zero"}, $sformatf("%08x", value));
        reg_read(SNAPSHOT_STATUS, value);
        check(value[2 * side +: 2] == 2'b00 && value[4 + 2 * side +: 2] == 2'b00 && value[16 + 2 * side +: 2] == 2'b11,
              {name, " reset: snapshot abandoned"}, $sformatf("SNAPSHOT_STATUS %08x", value));
        #(20.0 * US);
        if (other_streams)
            check(data_frames(1 - side, mark[1 - side]) > 0 && lost_frames(1 - side, mark[1 - side]) == 0,
                  {name, " reset: other side streams"},
                  $sformatf("%0d data frames, %0d with alignment lost", data_frames(1 - side, mark[1 - side]),
                            lost_frames(1 - side, mark[1 - side])));

        // Triggers are taken again once the word domain runs
        for (int attempt = 0; attempt < 10; attempt++) begin
            reg_write(SNAPSHOT_TRIGGER, 32'h1 << (2 * side));
            reg_read(SNAPSHOT_STATUS, value);
            if (value[2 * side])
                break;
            #(5.0 * US);
        end
        check(value[2 * side], {name, " reset: snapshot trigger taken again"}, $sformatf("SNAPSHOT_STATUS %08x", value));
    endtask

    //------------------------------------------------------------------
    // Test pattern settings after a board reset
    //------------------------------------------------------------------

    localparam logic [6:0]  ADC_PATTERN = 7'h22;
    localparam logic [23:0] FRAME_PATTERN_READ = 24'h800d00;
    localparam real         READ_BACK_US = 17.0;

    // Whole converter setup frames on the pins, with their select times
    string   whole_frames [$];
    realtime whole_frame_start [$];
    realtime whole_frame_end [$];
    realtime control_releases [$];
    int      watch_select = -1;
    int      watch_edges = 0;
    logic [23:0] watch_shift = '0;
    realtime watch_fall = 0.0;
    logic [3:0]  watch_cs = 4'hf;

    always @(posedge adc_spi_sck)
        if (watch_select >= 0) begin
            watch_shift = {watch_shift[22:0], adc_spi_mosi === 1'b1};
            watch_edges++;
        end

    always @(adc_spi_cs_n) begin
        if (watch_select >= 0 && adc_spi_cs_n[watch_select] === 1'b1) begin
            if (watch_edges == 24) begin
                whole_frames.push_back($sformatf("%0d %06x", watch_select, watch_shift));
                whole_frame_start.push_back(watch_fall);
                whole_frame_end.push_back($realtime);
            end
            watch_select = -1;
        end
        for (int c = 0; c < 4; c++)
            if (watch_cs[c] === 1'b1 && adc_spi_cs_n[c] === 1'b0) begin
                watch_select = c;
                watch_edges = 0;
                watch_shift = '0;
                watch_fall = $realtime;
            end
        watch_cs = adc_spi_cs_n;
    end

    always @(negedge `CONTROL_RESET)
        control_releases.push_back($realtime);

    // Frames that started after a time, joined
    function automatic string frames_since(input realtime from);
        string text;
        text = "";
        foreach (whole_frames[i])
            if (whole_frame_start[i] >= from)
                text = {text, text.len() == 0 ? "" : ", ", whole_frames[i]};
        return text;
    endfunction

    function automatic realtime last_frame_end();
        return whole_frame_end.size() > 0 ? whole_frame_end[whole_frame_end.size() - 1] : -1.0;
    endfunction

    // Wait for the next select of the setup bus to fall, for at most a time
    task automatic next_select(input real timeout_us, output int converter);
        logic [3:0] last;
        real limit;
        limit = $realtime + timeout_us * US;
        converter = -1;
        last = adc_spi_cs_n;
        while (converter < 0 && $realtime < limit) begin
            #(20000);
            for (int c = 0; c < 4; c++)
                if (last[c] === 1'b1 && adc_spi_cs_n[c] === 1'b0)
                    converter = c;
            last = adc_spi_cs_n;
        end
    endtask

    function automatic string read_back_frames(input int count);
        string text;
        text = "";
        for (int i = 0; i < count; i++)
            text = {text, i == 0 ? "" : ", ", $sformatf("%0d %06x", i % 4, FRAME_PATTERN_READ)};
        return text;
    endfunction

    // Read-back of four converters after a control reset release: frames in
    // order, the first a few cycles after the release, the last within 17 us
    task automatic read_back_frames_check(input string label, input realtime released_at, input string expected);
        realtime first;
        realtime last;
        first = -1.0;
        foreach (whole_frames[i])
            if (whole_frame_start[i] >= released_at && first < 0.0)
                first = whole_frame_start[i];
        last = last_frame_end();
        check(frames_since(released_at) == expected && first >= released_at && first - released_at < 1.0 * US
              && last - released_at <= READ_BACK_US * US,
              {label, ": one read frame of the test pattern register per converter, converter 0 first, within 17 us"},
              $sformatf("%s; first select %0.2f us and last rise %0.2f us after the release", frames_since(released_at),
                        (first - released_at) / US, (last - released_at) / US));
    endtask

    // The flags and unknown bits that the converters' settings give
    function automatic logic [31:0] pattern_of(input logic [3:0] unknown);
        logic [31:0] value;
        value = '0;
        for (int c = 0; c < 4; c++)
            value[c] = setup_peek(c, 15'h000d) != 8'h00 && !unknown[c];
        value[7:4] = unknown;
        return value;
    endfunction

    // Data frames flagged on a side since a mark, all or none
    task automatic flagged_since(input string name, input int side, input longint from, input bit flagged);
        check(data_frames(side, from) > 100 && lost_frames(side, from) == (flagged ? data_frames(side, from) : 0), name,
              $sformatf("input %0d: %0d of %0d data frames flagged", side, lost_frames(side, from), data_frames(side, from)));
    endtask

    // Alignment lost for 48 us after a setting became normal at a given time, and clear after it
    task automatic hold_after(input string name, input int side, input longint from, input real off);
        int held [2];
        int released [2];
        string changes [2];
        if ($realtime < off + 60.0 * US)
            #(off + 60.0 * US - $realtime);
        window_frames(side, from, off + 2.0 * US, off + 46.0 * US, held[0], held[1], changes[0]);
        window_frames(side, from, off + 50.0 * US, off + 60.0 * US, released[0], released[1], changes[1]);
        check(held[0] > 500 && held[1] == held[0] && released[0] > 100 && released[1] == 0, name,
              $sformatf("input %0d: %0d of %0d data frames flagged 2 to 46 us after, %0d of %0d 50 to 60 us after,%s%s",
                        side, held[1], held[0], released[1], released[0], changes[0], changes[1]));
    endtask

    // Train both inputs on the ramp that the converters kept, then sync
    task automatic train_and_sync(input string label, output longint mark [2]);
        logic [31:0] value;
        bit reached;
        reg_write(TRAIN, 32'h3);
        wait_register(STATUS, (32'h3 << S_TRAINED) | (32'h3 << S_TRAIN_BUSY), 32'h3 << S_TRAINED, 2000.0, value, reached);
        check(reached && value[S_TRAIN_ERROR +: 2] == 2'b00, {label, ": both inputs trained on the kept ramp"},
              $sformatf("status %08x", value));
        reg_write(SYNC, 32'h1);
        #(TRAINING_FRAMES * FRAME_PS + 5.0 * US);
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        #(20.0 * US);
    endtask

    // Read-back at power-up, with every converter on normal output
    task automatic power_up_read_back();
        logic [31:0] state;
        logic [31:0] pattern;
        bit reached;
        wait_sequence_idle(40.0, state, reached);
        read_back_frames_check("power-up read-back", control_releases[0], read_back_frames(4));
        reg_read(ADC_PATTERN, pattern);
        check(reached && state == 32'h0 && pattern == 32'h0, "power-up read-back ends idle with every setting known and normal",
              $sformatf("SEQUENCE_STATE %08x, ADC_PATTERN %08x", state, pattern));
    endtask

    // Board reset of the image alone in mid-traffic, with every converter
    // sending the ramp that the host selected, and a control reset that cuts
    // the read-back
    task automatic board_reset_read_back();
        logic [31:0] value;
        logic [31:0] pattern;
        logic [31:0] state;
        longint mark [2];
        realtime released_at;
        realtime off;
        int cut;
        int cut_converter;
        int errors [3];
        int timing_errors;
        int selects;
        bit reached;
        bit pins_quiet;

        wait_sequence_idle(40.0, state, reached);
        errors[0] = setup_errors();
        timing_errors = setup_timing_errors;
        for (int c = 0; c < 4; c++)
            setup_transfer(c, FRAME_RAMP_ON, value);
        reg_read(ADC_PATTERN, pattern);
        check(pattern == 32'h0000_000f && setup_ramp == 4'hf, "ADC_PATTERN follows the host ramp writes",
              $sformatf("ADC_PATTERN %08x, ramp %b", pattern, setup_ramp));

        // Board reset while the links stream. The left processing reset of
        // the earlier phase stopped both schedules, so a sync restarts them,
        // and input 1, which is still trained, streams again.
        if (part == "") begin
            reg_write(SYNC, 32'h1);
            #(TRAINING_FRAMES * FRAME_PS + 5.0 * US);
        end
        mark[1] = frames_seen[1];
        #(5.0 * US);
        if (part == "")
            check(data_frames(1, mark[1]) > 50, "board reset: input 1 streams before it",
                  $sformatf("%0d data frames", data_frames(1, mark[1])));
        else
            note("board reset: the links do not stream when the case runs alone");
        rst_n = 1'b0;
        note("board reset of the image alone, the converters on the ramp");
        pins_quiet = 1'b1;
        for (int i = 0; i < 10; i++) begin
            #(100000);
            pins_quiet &= reset_seen === 4'hf && adc_spi_cs_n === 4'hf && adc_spi_sck === 1'b0;
        end
        check(pins_quiet && setup_ramp == 4'hf, "board reset: converter resets and setup selects high, the ramp kept",
              $sformatf("adc_rst_n %b, adc_spi_cs_n %b, ramp %b", adc_rst_n, adc_spi_cs_n, setup_ramp));
        rst_n = 1'b1;
        cut = setup_cut();

        // Unknown settings, busy in state 1 and the setup master owned
        first_access_after("board", 3, ADC_PATTERN, pattern);
        released_at = control_releases[control_releases.size() - 1];
        check(pattern == 32'h0000_00f0, "ADC_PATTERN 0xF0 after the board reset", $sformatf("%08x", pattern));
        reg_read(ADC_SPI_STATUS, value);
        check(value[29] && value[31], "read-back owns the setup master", $sformatf("ADC_SPI_STATUS %08x", value));
        reg_read(SEQUENCE_STATE, state);
        check(state == 32'h0000_0011, "read-back shows busy in state 1", $sformatf("SEQUENCE_STATE %08x", state));

        // Control reset in the middle of the next frame of the read-back
        next_select(10.0, cut_converter);
        errors[1] = setup_errors();
        reset_with_access("control during the read-back", 3, ADC_SPI_STATUS, value);
        errors[2] = setup_errors();
        check(value[29] && value[31], "control reset during the read-back: setup master owned again at the first access",
              $sformatf("ADC_SPI_STATUS %08x", value));
        reg_read(ADC_PATTERN, pattern);
        check(cut_converter > 0 && pattern == pattern_of(4'hf << cut_converter),
              "control reset during the read-back: the cut frame leaves its converter unknown",
              $sformatf("frame to converter %0d cut, ADC_PATTERN %08x", cut_converter, pattern));

        // Commands and setup writes during the read-back
        reg_write(SEQUENCE, 32'h2);
        reg_write(ADC_SPI, {6'd0, 2'd2, 1'b0, 15'h0028, 8'h66});
        reg_read(ADC_SPI_STATUS, value);
        reg_read(SEQUENCE_STATE, state);
        check(value[29] && value[30] && state[4:0] == 5'h11 && state[15:8] == 8'd1,
              "command and setup write refused during the read-back",
              $sformatf("ADC_SPI_STATUS %08x, SEQUENCE_STATE %08x", value, state));
        wait_sequence_idle(60.0, state, reached);
        check(reached && state == 32'h0000_0100, "read-back ends idle without failure", $sformatf("SEQUENCE_STATE %08x", state));
        reg_write(SEQUENCE, 32'hf);
        reg_read(SEQUENCE_STATE, state);
        check(state == 32'h0000_0100, "stop while idle: not counted, nothing started", $sformatf("SEQUENCE_STATE %08x", state));
        check(frames_since(released_at) == {read_back_frames(cut_converter), ", ", read_back_frames(4)}
              && setup_cut() == cut + 1 && setup_peek(2, 15'h0028) == 8'h00,
              "control reset during the read-back: cut frame ignored, read-back again from converter 0, refused write not sent",
              $sformatf("%s; %0d cut frames", frames_since(released_at), setup_cut() - cut));
        read_back_frames_check("read-back after the control reset", control_releases[control_releases.size() - 1],
                               read_back_frames(4));
        reg_read(ADC_PATTERN, pattern);
        reg_read(ADC_SPI_STATUS, value);
        check(pattern == pattern_of(4'h0) && pattern == 32'h0000_000f, "read-back finds the ramp on every converter",
              $sformatf("ADC_PATTERN %08x", pattern));
        check(value[7:0] == setup_peek(3, 15'h000d) && !value[29] && !value[31], "ADC_SPI_STATUS holds converter 3's answer",
              $sformatf("ADC_SPI_STATUS %08x", value));

        // Train and sync on the kept ramp: every data frame carries alignment lost
        train_and_sync("after the board reset", mark);
        flagged_since("data frames of input 0 flagged after the read-back found the ramp", 0, mark[0], 1'b1);
        flagged_since("data frames of input 1 flagged after the read-back found the ramp", 1, mark[1], 1'b1);
        reg_read(STATUS, value);
        check(value[S_ALIGNMENT_LOST +: 2] == 2'b11 && value[S_RUN +: 2] == 2'b11, "STATUS shows alignment lost on both inputs",
              $sformatf("status %08x", value));

        // Normal output on input 0 from the host: the hold, then clear
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        setup_transfer(0, FRAME_RAMP_OFF, value);
        setup_transfer(1, FRAME_RAMP_OFF, value);
        pattern_hold(0, mark[0], "a host write after the board reset");
        flagged_since("input 1 stays flagged while its converters send the ramp", 1, mark[1], 1'b1);
        reg_read(STATUS, value);
        reg_read(ADC_PATTERN, pattern);
        check(value[S_ALIGNMENT_LOST +: 2] == 2'b10 && pattern == 32'h0000_000c,
              "STATUS and ADC_PATTERN after input 0 returns to normal output",
              $sformatf("status %08x, ADC_PATTERN %08x", value, pattern));

        // Control reset with every setting known: no read-back, flags kept
        selects = setup_selects;
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        reset_with_access("control with every setting known", 3, SEQUENCE_STATE, state);
        check(state == 32'h0, "control reset with every setting known: idle at the first access",
              $sformatf("SEQUENCE_STATE %08x", state));
        #(20.0 * US);
        reg_read(ADC_PATTERN, pattern);
        check(setup_selects == selects && pattern == 32'h0000_000c,
              "control reset with every setting known: no setup frame, flags kept",
              $sformatf("%0d selects, ADC_PATTERN %08x", setup_selects - selects, pattern));
        flagged_since("input 1 still flagged after the control reset", 1, mark[1], 1'b1);
        flagged_since("input 0 still clear after the control reset", 0, mark[0], 1'b0);

        // Host read frames set and clear a flag from the answer. Converter 1
        // leaves MISO undriven first, so the pull-up reads 0xFF.
        setup_float[1] = 1'b1;
        setup_transfer(1, FRAME_PATTERN_READ, value);
        setup_float[1] = 1'b0;
        reg_read(ADC_PATTERN, pattern);
        check(value[7:0] == 8'hff && pattern == 32'h0000_000e, "converter that does not answer reads 0xFF and sets its flag",
              $sformatf("ADC_SPI_STATUS %08x, ADC_PATTERN %08x", value, pattern));
        mark[0] = frames_seen[0];
        #(10.0 * US);
        flagged_since("input 0 flagged after the read of 0xFF", 0, mark[0], 1'b1);
        setup_transfer(1, FRAME_PATTERN_READ, value);
        off = last_frame_end();
        reg_read(ADC_PATTERN, pattern);
        check(value[7:0] == 8'h00 && pattern == 32'h0000_000c, "host read of normal output clears the flag",
              $sformatf("ADC_SPI_STATUS %08x, ADC_PATTERN %08x", value, pattern));
        hold_after("alignment lost held 48 us after a host read finds normal output", 0, mark[0], off);
        check(setup_errors() - errors[2] + errors[1] - errors[0] == 0 && setup_timing_errors == timing_errors,
              "converter setup bus timing around the board reset, the cut frame aside",
              $sformatf("%0d model errors, %0d table errors", setup_errors() - errors[2] + errors[1] - errors[0],
                        setup_timing_errors - timing_errors));
    endtask

    // Board reset whose read-back is stopped after the first frame, so three
    // settings stay unknown. The headers must treat them as a pattern.
    task automatic board_reset_stopped();
        logic [31:0] value;
        logic [31:0] pattern;
        logic [31:0] state;
        longint mark [2];
        realtime released_at;
        int first_converter;
        bit reached;

        setup_transfer(0, FRAME_RAMP_ON, value);
        setup_transfer(1, FRAME_RAMP_ON, value);
        rst_n = 1'b0;
        #(1.0 * US);
        rst_n = 1'b1;
        note("board reset with every converter on the ramp, read-back to be stopped");
        wait (`CONTROL_RESET);
        @(negedge `CONTROL_RESET);
        released_at = $realtime;
        next_select(10.0, first_converter);
        reg_write(SEQUENCE, 32'hf);
        wait_sequence_idle(20.0, state, reached);
        #(30.0 * US);
        reg_read(ADC_PATTERN, pattern);
        check(first_converter == 0 && reached && state == 32'h0 && frames_since(released_at) == read_back_frames(1)
              && pattern == 32'h0000_00e1,
              "stop ends the read-back after the frame in progress, the rest stay unknown, no restart",
              $sformatf("SEQUENCE_STATE %08x, frames %s, ADC_PATTERN %08x", state, frames_since(released_at), pattern));

        // Streaming with three settings unknown
        train_and_sync("after the stopped read-back", mark);
        flagged_since("data frames of input 0 flagged with converter 1 unknown", 0, mark[0], 1'b1);
        flagged_since("data frames of input 1 flagged with both settings unknown", 1, mark[1], 1'b1);

        // Input 0 known and normal, converter 3 still unknown
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        setup_transfer(0, FRAME_RAMP_OFF, value);
        setup_transfer(1, FRAME_RAMP_OFF, value);
        setup_transfer(2, FRAME_RAMP_OFF, value);
        reg_read(ADC_PATTERN, pattern);
        check(pattern == 32'h0000_0080, "host writes make three settings known", $sformatf("ADC_PATTERN %08x", pattern));
        pattern_hold(0, mark[0], "a host write after the stopped read-back");
        flagged_since("input 1 flagged while converter 3 is unknown", 1, mark[1], 1'b1);

        // A host read makes the last setting known
        setup_transfer(3, FRAME_PATTERN_READ, value);
        reg_read(ADC_PATTERN, pattern);
        check(value[7:0] == 8'h0f && pattern == 32'h0000_0008, "host read makes converter 3 known with its flag set",
              $sformatf("ADC_SPI_STATUS %08x, ADC_PATTERN %08x", value, pattern));
    endtask

    //------------------------------------------------------------------
    // Link pins through a board reset in mid-word
    //------------------------------------------------------------------

    // Watch the pins of each side: 1 for the lanes, frame and clock during
    // the reset, 2 for the lanes and frame until the side's processing reset ends
    int      link_watch [2] = '{0, 0};
    int      link_high [2] = '{0, 0};
    string   link_first_high [2] = '{"", ""};
    realtime link_watch_from [2];
    realtime link_watch_end [2] = '{-1.0, -1.0};

    for (genvar side = 0; side < 2; side++) begin : link_watches
        always @(link_lane[8 * side +: 8] or link_frame[side] or link_clk[side] or link_watch[side])
            if ((link_watch[side] != 0 && (link_lane[8 * side +: 8] !== 8'h00 || link_frame[side] !== 1'b0))
                || (link_watch[side] == 1 && link_clk[side] !== 1'b0)) begin
                link_high[side]++;
                if (link_first_high[side] == "")
                    link_first_high[side] = $sformatf("lanes %02x, frame %b, clock %b at %0.3f us", link_lane[8 * side +: 8],
                                                      link_frame[side], link_clk[side],
                                                      ($realtime - link_watch_from[side]) / US);
            end
    end

    always @(negedge `LEFT_RESET)
        if (link_watch[0] == 2) begin
            link_watch[0] = 0;
            link_watch_end[0] = $realtime;
        end

    always @(negedge `RIGHT_RESET)
        if (link_watch[1] == 2) begin
            link_watch[1] = 0;
            link_watch_end[1] = $realtime;
        end

    function automatic string link_first(input string first);
        string text;
        text = "";
        if (first != "")
            text = {", first ", first};
        return text;
    endfunction

    // Start watching both sides in one mode
    task automatic link_watch_start(input int mode);
        for (int side = 0; side < 2; side++) begin
            link_high[side] = 0;
            link_first_high[side] = "";
            link_watch_from[side] = $realtime;
            link_watch_end[side] = -1.0;
            link_watch[side] = mode;
        end
    endtask

    // Board reset of 3 us while both links send training frames. It starts
    // half a word after a processing clock edge, with the second body word
    // of a left frame on the pins, so the last two bits of that word are
    // still to be sent.
    task automatic board_reset_link();
        longint mark [2];
        int training [2];
        int high [2];
        string first [2];
        realtime released_at;
        logic [31:0] value;
        logic [31:0] state;
        bit ready;
        bit idle;

        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        #(5.0 * US);
        for (int side = 0; side < 2; side++) begin
            training[side] = 0;
            for (longint f = mark[side]; f < frames_seen[side]; f++)
                training[side] += log_words[side][f % LOG][31:28] == 4'b0101;
        end

        // Reset in the middle of a training word
        @(posedge link_frame[0]);
        @(posedge `LEFT_CLOCK);
        @(posedge `LEFT_CLOCK);
        @(negedge `LEFT_CLOCK);
        rst_n = 1'b0;
        note("board reset in mid-word, both links sending training frames");
        #(1000);
        link_watch_start(1);
        #(3.0 * US - 1000.0);
        for (int side = 0; side < 2; side++) begin
            high[side] = link_high[side];
            first[side] = link_first_high[side];
        end
        check(training[0] > 50 && training[1] > 50 && high[0] == 0 && high[1] == 0,
              "board reset in mid-word: link lanes, frame and clock low during the reset",
              $sformatf("training frames %0d and %0d before it; left %0d changes off low%s, right %0d%s", training[0],
                        training[1], high[0], link_first(first[0]), high[1], link_first(first[1])));

        // Lanes and frame low after the release, until each processing reset ends
        link_watch_start(2);
        rst_n = 1'b1;
        released_at = $realtime;
        wait_register(STATUS, 32'h1f, 32'h17, 200.0, value, ready);
        wait_sequence_idle(40.0, state, idle);
        check(ready && idle && link_watch_end[0] > 0.0 && link_watch_end[1] > 0.0 && link_high[0] == 0
              && link_high[1] == 0, "board reset in mid-word: link lanes and frame low until the processing reset of the side ends",
              $sformatf("left reset ended %0.2f us after the release, %0d changes off low%s; right %0.2f us, %0d%s; status %08x, SEQUENCE_STATE %08x",
                        (link_watch_end[0] - released_at) / US, link_high[0], link_first(link_first_high[0]),
                        (link_watch_end[1] - released_at) / US, link_high[1], link_first(link_first_high[1]), value, state));
        link_watch[0] = 0;
        link_watch[1] = 0;
    endtask

    //------------------------------------------------------------------
    // Late data clock and stuck lanes
    //------------------------------------------------------------------

    int gearing_stops [2] = '{0, 0};

    always @(posedge `GEARING(0).edge_stop)
        gearing_stops[0]++;

    // Train input 0 with the ramp and check the outcome. STATUS bits are
    // synchronized one by one, so the wait is for the outcome bit with busy
    // clear rather than for busy alone.
    task automatic train_input0(input string name, input bit expect_error, output logic [31:0] value);
        bit reached;
        int outcome;
        outcome = expect_error ? S_TRAIN_ERROR : S_TRAINED;
        reg_write(TRAIN, 32'h1);
        #(5.0 * US);
        wait_register(STATUS, (32'h1 << S_TRAIN_BUSY) | (32'h1 << outcome), 32'h1 << outcome, 2000.0, value, reached);
        if (expect_error)
            check(reached && value[S_TRAIN_ERROR] && !value[S_TRAINED], {name, ": training of input 0 fails"},
                  $sformatf("status %08x", value));
        else
            check(reached && value[S_TRAINED] && !value[S_TRAIN_ERROR], {name, ": input 0 trained"},
                  $sformatf("status %08x", value));
    endtask

    // Both converters of input 0 keep their data clocks off after a reset,
    // longer than the gearing waits for the word clock. The phase-180 clock
    // comes back last, so the word side sees it missing for a while.
    task automatic converter_clock_late();
        logic [31:0] value;
        int stops;
        longint mark;

        record_reference();
        setup_transfer(0, FRAME_RAMP_ON, value);
        setup_transfer(1, FRAME_RAMP_ON, value);
        clock_held[1:0] = 2'b11;
        mark = frames_seen[1];
        reg_write(CONVERTER, 32'h3);
        #(1.0 * US);
        stops = gearing_stops[0];
        reg_write(CONVERTER, 32'h0);
        #(80.0 * US);
        check(gearing_stops[0] - stops >= 2, "late data clock: gearing of input 0 started again",
              $sformatf("%0d restarts while the clock was missing", gearing_stops[0] - stops));
        reg_read(STATUS, value);
        check(!value[S_TRAINED] && value[S_TRAINED + 1], "late data clock: input 0 untrained, input 1 trained",
              $sformatf("status %08x", value));

        // Release the phase-0 clock first
        clock_held[0] = 1'b0;
        #(30.0 * US);
        check(`CLOCK_ACTIVE(0) == 2'b01, "late data clock: phase-180 clock missing while the word clock runs",
              $sformatf("clock_active %b", `CLOCK_ACTIVE(0)));
        reg_read(STATUS, value);
        check(!value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1], "late data clock: STATUS bit 7 clear, bit 31 set",
              $sformatf("status %08x", value));
        clock_held[1] = 1'b0;
        #(5.0 * US);
        check(`CLOCK_ACTIVE(0) == 2'b11, "late data clock: both clocks seen again",
              $sformatf("clock_active %b", `CLOCK_ACTIVE(0)));
        reg_read(STATUS, value);
        check(value[S_CLOCK_SEEN_0] && value[S_CLOCK_SEEN_1], "late data clock: STATUS bit 7 set again",
              $sformatf("status %08x", value));

        train_input0("late data clock", 1'b0, value);
        check(data_frames(1, mark) > 0 && lost_frames(1, mark) == 0, "late data clock: input 1 streams throughout",
              $sformatf("%0d data frames, %0d with alignment lost", data_frames(1, mark), lost_frames(1, mark)));
        #(LATENCY_PS + 2.0 * BLOCK_PS);
        setup_transfer(0, FRAME_RAMP_OFF, value);
        setup_transfer(1, FRAME_RAMP_OFF, value);
    endtask

    // One lane of converter 0 held low through a training. A stuck lane 0
    // fails the scan, and a stuck upper lane takes the centre of lane 0 and
    // then fails the slip search, because it never shows the ramp's carry.
    task automatic lane_stuck(input int lane);
        logic [31:0] value;
        string name;

        name = $sformatf("stuck lane %0d", lane);
        setup_transfer(0, FRAME_RAMP_ON, value);
        setup_transfer(1, FRAME_RAMP_ON, value);
        if (lane == 0)
            force adc_lane[0] = 1'b0;
        else
            force adc_lane[1] = 1'b0;
        train_input0(name, 1'b1, value);
        release adc_lane[0];
        release adc_lane[1];

        // Train again with the lane free
        train_input0({name, " released"}, 1'b0, value);
        #(LATENCY_PS + 2.0 * BLOCK_PS);
        setup_transfer(0, FRAME_RAMP_OFF, value);
        setup_transfer(1, FRAME_RAMP_OFF, value);
    endtask

    // Move the data phase of input 0 by a total of step_ps in steps of 250 ps
    task automatic move_phase(input real step_ps);
        int steps;
        steps = int'($floor((step_ps < 0.0 ? -step_ps : step_ps) / 250.0 + 0.5));
        for (int i = 0; i < steps; i++) begin
            converter_offset[0] += step_ps / steps;
            converter_offset[1] += step_ps / steps;
            #(1.0 * US);
        end
    endtask

    // Input 0 moves by more than a quarter word after its reference was
    // taken. The next sync must raise PHASE_ERROR and alignment lost on
    // input 0 alone, and a sync after the move back must clear both.
    localparam int S_PHASE_ERROR = 25;

    task automatic phase_moved();
        logic [31:0] value;
        longint mark [2];

        move_phase(3500.0);
        reg_write(SYNC, 32'h1);
        #(LATENCY_PS + 2.0 * BLOCK_PS);
        reg_read(STATUS, value);
        check(value[S_PHASE_ERROR] && !value[S_PHASE_ERROR + 1], "phase moved 3.5 ns: PHASE_ERROR of input 0 alone",
              $sformatf("status %08x", value));
        mark[0] = frames_seen[0];
        mark[1] = frames_seen[1];
        #(1.0 * BLOCK_PS);
        check(data_frames(0, mark[0]) > 0 && lost_frames(0, mark[0]) == data_frames(0, mark[0])
              && data_frames(1, mark[1]) > 0 && lost_frames(1, mark[1]) == 0,
              "phase moved 3.5 ns: alignment lost on input 0 only",
              $sformatf("%0d of %0d and %0d of %0d data frames flagged", lost_frames(0, mark[0]), data_frames(0, mark[0]),
                        lost_frames(1, mark[1]), data_frames(1, mark[1])));

        move_phase(-3500.0);
        reg_write(SYNC, 32'h1);
        #(LATENCY_PS + 2.0 * BLOCK_PS);
        reg_read(STATUS, value);
        check(!value[S_PHASE_ERROR] && !value[S_PHASE_ERROR + 1] && value[S_RUN +: 2] == 2'b11,
              "phase moved back: PHASE_ERROR clear, both running", $sformatf("status %08x", value));
        mark[0] = frames_seen[0];
        #(1.0 * BLOCK_PS);
        check(data_frames(0, mark[0]) > 0 && lost_frames(0, mark[0]) == 0, "phase moved back: no alignment lost on input 0",
              $sformatf("%0d of %0d data frames flagged", lost_frames(0, mark[0]), data_frames(0, mark[0])));
    endtask

    //------------------------------------------------------------------
    // Sequence
    //------------------------------------------------------------------

    logic [31:0] value;
    logic [31:0] state;
    bit reached;
    real phase_start;

    initial begin
        full = $test$plusargs("full");
        void'($value$plusargs("part=%s", part));
        void'($value$plusargs("time_limit_us=%f", time_limit_us));
        void'($value$plusargs("snapshot_words=%d", snapshot_words));
        void'($value$plusargs("plant=%s", plant));
        void'($value$plusargs("plant_from_us=%f", plant_from_us));
        plant_pins = plant == "pins";
        plant_link = plant == "link";
        if (plant != "")
            note($sformatf("planted fault: %s", plant));
        #10;
        if (planted("reset_value"))
            reset_of[7'h14] = 32'h0010_0006;
        if (planted("snapshot"))
            for (int i = 0; i < DEPTH; i += 2)
                stimulus[0][i][20] = ~stimulus[0][i][20];

        power_up();
        check(miso_floating == 0, "MISO floats while the select is high", $sformatf("%0d frames", miso_floating));
        power_up_read_back();
        board_reset_link();

        // Run the board reset cases alone
        if (part == "pattern") begin
            board_reset_read_back();
            if (full)
                board_reset_stopped();
            finish();
        end

        if (part != "training") begin
            phase_start = $realtime;
            register_resets("after the board reset");
            register_access();
            host_frames();
            control_reset_registers();
            note($sformatf("register phase took %0.1f us", ($realtime - phase_start) / US));
        end

        // Refused sequencer code counted
        reg_write(SEQUENCE, 32'h0);
        refused_commands++;
        reg_read(SEQUENCE_STATE, value);
        check(value[15:8] == 8'(refused_commands) && !value[4], "unknown sequencer code refused and counted",
              $sformatf("SEQUENCE_STATE %08x", value));

        phase_start = $realtime;
        bring_up();
        capture_reference();
        note($sformatf("bring-up phase took %0.1f us", ($realtime - phase_start) / US));

        // Run the training restart cases alone
        if (part == "training") begin
            phase_start = $realtime;
            training_restarts();
            note($sformatf("training restart phase took %0.1f us", ($realtime - phase_start) / US));
            finish();
        end

        host_setup();
        if (full) begin
            phase_start = $realtime;
            retrain_command();
            note($sformatf("retrain phase took %0.1f us", ($realtime - phase_start) / US));
        end

        banks();
        start_stimulus(converter_sample[0] + 32);
        #(2.0 * US);
        snapshots();
        snapshot_requests();

        phase_start = $realtime;
        converter_reset();
        converter_reset_data(0);
        reference_kept("across the input 0 converter reset", reference_first, value);
        note($sformatf("converter reset phase took %0.1f us", ($realtime - phase_start) / US));

        if (full) begin
            phase_start = $realtime;
            converter_clock_late();
            converter_reset_data(0, " after a late data clock");
            record_reference();
            lane_stuck(0);
            lane_stuck(1);
            converter_reset_data(0, " after the stuck lanes");
            phase_moved();
            note($sformatf("late clock and stuck lane phase took %0.1f us", ($realtime - phase_start) / US));
        end

        phase_start = $realtime;
        link_training();
        reference_clear(1);
        reference_clear(0);
        note($sformatf("link training and reference phase took %0.1f us", ($realtime - phase_start) / US));

        phase_start = $realtime;
        training_restarts();
        note($sformatf("training restart phase took %0.1f us", ($realtime - phase_start) / US));

        phase_start = $realtime;
        converter_lost_setting();
        note($sformatf("lost setting phase took %0.1f us", ($realtime - phase_start) / US));

        phase_start = $realtime;
        flash_tests();
        note($sformatf("flash phase took %0.1f us", ($realtime - phase_start) / US));

        phase_start = $realtime;
        calibrate_requests();
        calibrate_run();
        sequence_requests();
        accumulator_reset();
        control_reset_calibrate();
        note($sformatf("calibrate phase took %0.1f us", ($realtime - phase_start) / US));

        control_reset_traffic();
        processing_reset(1, 1'b1);
        processing_reset(0, 1'b0);

        phase_start = $realtime;
        board_reset_read_back();
        if (full)
            board_reset_stopped();
        note($sformatf("board reset phase took %0.1f us", ($realtime - phase_start) / US));

        check(miso_outside == 0, "MISO low outside the data field and in write frames", $sformatf("%0d bits high", miso_outside));
        check(miso_floating == 0, "MISO floats between frames", $sformatf("%0d frames", miso_floating));
        note($sformatf("%0d host frames", spi_frames));
        finish();
    end

endmodule
