// Four-state testbench
`timescale 1ps/1ps

// Internal paths. The domain resets start the check of each port, and the
// coefficient memories are written directly.
`define REFERENCE_RESET dut.clocks.ref_rst
`define CONTROL_RESET dut.ctrl_rst
`define LEFT_RESET dut.left_rst
`define LEFT_LINK_RESET dut.left_link_rst
`define RIGHT_RESET dut.right_rst
`define RIGHT_LINK_RESET dut.right_link_rst
`define CHAIN(side) dut.sides[side].chain

module tb_four_state #(
    // Compare 64 ramp words after the slip search, not the 32768 of the image
    parameter int TRAIN_CHECK_WORDS = 64
);

    localparam logic [6:0] ID = 7'h00, STATUS = 7'h01, SYNC = 7'h02, CONVERTER = 7'h08, TRAIN = 7'h0a,
                           ADC_SPI = 7'h20, ADC_SPI_STATUS = 7'h21, SNAPSHOT_TRIGGER = 7'h28,
                           SNAPSHOT_STATUS = 7'h29, SNAPSHOT_ADDRESS = 7'h2a, SNAPSHOT_DATA = 7'h2b,
                           FLASH_BUFFER_INDEX = 7'h31, FLASH_COMMAND = 7'h33, FLASH_STATUS = 7'h34;
    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;
    localparam int S_BEAT_CHOSEN = 10, S_TRAINED = 14, S_TRAIN_ERROR = 23, S_RAMP_OK = 27;

    // Every address of the register map
    localparam int MAP_SIZE = 46;
    localparam logic [7 * MAP_SIZE - 1:0] MAP = {
        7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0a,
        7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h18, 7'h19, 7'h1a, 7'h1c, 7'h1d, 7'h1e,
        7'h20, 7'h21, 7'h22, 7'h28, 7'h29, 7'h2a, 7'h2b, 7'h30, 7'h31, 7'h32, 7'h33, 7'h34, 7'h38,
        7'h40, 7'h41, 7'h42, 7'h43, 7'h44, 7'h45, 7'h46, 7'h47, 7'h48
    };

    localparam real REF_PS = 10000.0;
    localparam real SPI_HALF_PS = 20000.0;
    localparam real US = 1.0e6;

    // Identity bank words: step 0, the rest of half 0, and half 1 (1.0 at 65536)
    localparam logic [71:0] IDENTITY_FIRST = 72'h00_0000_0004_0001_0000;
    localparam logic [71:0] IDENTITY_LOW   = 72'h00_0000_0000_0001_0000;
    localparam logic [71:0] IDENTITY_HIGH  = 72'h00_0010_0000_0000_0000;

    real   time_limit_us = 2000.0;
    string plant = "";

    // Pins
    logic        ref_clk = 1'b0;
    logic        rst_n;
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
        .adc_spi_miso (1'b1),
        .adc_rst_n    (adc_rst_n),
        .cal_inject   (cal_inject),
        .cal_shape    (cal_shape),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (1'b1),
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

    // Converters, sending the test ramp for the whole run
    int     converter_mode [4];
    longint converter_start [4];
    real    converter_offset [4];
    longint converter_sample [4];
    real    converter_time [4];

    initial
        for (int c = 0; c < 4; c++) begin
            converter_mode[c] = 0;
            converter_start[c] = 0;
            converter_offset[c] = 3100.0 + ((c % 2) != 0 ? 5000.0 : 0.0);
        end

    for (genvar c = 0; c < 4; c++) begin : converters
        adc_model #(
            .SIDE        (c / 2),
            .HALF        (c % 2),
            .DEPTH       (16),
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

    // Results
    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string name, string detail = "");
        if (condition) begin
            passed++;
            $display("[%9.3f us] PASS %s %s", $realtime / US, name, detail);
        end else begin
            failed++;
            $display("[%9.3f us] FAIL %s %s", $realtime / US, name, detail);
        end
        $fflush();
    endtask

    task automatic note(string text);
        $display("[%9.3f us] %s", $realtime / US, text);
        $fflush();
    endtask

    // Start each port's check when the reset of its domain ends
    // A port is judged from the first release after the board reset to the
    // end of the run, so a later reset of its domain would not stop it.
    logic reference_armed = 1'b0;
    logic control_armed = 1'b0;
    logic left_armed = 1'b0;
    logic right_armed = 1'b0;
    logic left_link_armed = 1'b0;
    logic right_link_armed = 1'b0;
    logic both_armed;
    real  released_at [6];

    assign both_armed = left_armed && right_armed;

    initial begin
        wait (rst_n === 1'b1);
        wait (`REFERENCE_RESET === 1'b0);
        released_at[0] = $realtime;
        reference_armed = 1'b1;
    end

    initial begin
        wait (rst_n === 1'b1);
        wait (`CONTROL_RESET === 1'b0);
        released_at[1] = $realtime;
        control_armed = 1'b1;
    end

    initial begin
        wait (rst_n === 1'b1);
        wait (`LEFT_RESET === 1'b0);
        released_at[2] = $realtime;
        left_armed = 1'b1;
    end

    initial begin
        wait (rst_n === 1'b1);
        wait (`RIGHT_RESET === 1'b0);
        released_at[3] = $realtime;
        right_armed = 1'b1;
    end

    initial begin
        wait (rst_n === 1'b1);
        wait (`LEFT_LINK_RESET === 1'b0 && `LEFT_RESET === 1'b0);
        released_at[4] = $realtime;
        left_link_armed = 1'b1;
    end

    initial begin
        wait (rst_n === 1'b1);
        wait (`RIGHT_LINK_RESET === 1'b0 && `RIGHT_RESET === 1'b0);
        released_at[5] = $realtime;
        right_link_armed = 1'b1;
    end

    // Watch every output port but the host MISO
    port_watch #(.WIDTH(8)) watch_left_lanes (.value(link_lane[7:0]), .armed(left_link_armed));
    port_watch #(.WIDTH(8)) watch_right_lanes (.value(link_lane[15:8]), .armed(right_link_armed));
    port_watch #(.WIDTH(2)) watch_left_link (.value({link_frame[0], link_clk[0]}), .armed(left_link_armed));
    port_watch #(.WIDTH(2)) watch_right_link (.value({link_frame[1], link_clk[1]}), .armed(right_link_armed));
    port_watch #(.WIDTH(6)) watch_setup (.value({adc_spi_sck, adc_spi_mosi, adc_spi_cs_n}), .armed(control_armed));
    port_watch #(.WIDTH(2)) watch_left_converters (.value(adc_rst_n[1:0]), .armed(left_armed));
    port_watch #(.WIDTH(2)) watch_right_converters (.value(adc_rst_n[3:2]), .armed(right_armed));
    port_watch #(.WIDTH(4)) watch_injection (.value({cal_shape, cal_inject}), .armed(control_armed));
    port_watch #(.WIDTH(2)) watch_flash (.value({flash_mosi, flash_cs_n}), .armed(control_armed));
    port_watch #(.WIDTH(1)) watch_clocks_lamp (.value(status_led[0]), .armed(reference_armed));
    port_watch #(.WIDTH(1)) watch_run_lamp (.value(status_led[1]), .armed(both_armed));

    // Host MISO: driven while selected, high impedance otherwise
    // Each change is judged a picosecond later, once select and data have
    // both settled.
    int miso_unknown = 0;
    int miso_driven = 0;
    bit miso_low = 1'b0;
    bit miso_high = 1'b0;
    bit miso_float = 1'b0;

    always @(host_miso or host_cs_n)
        if (rst_n === 1'b1) begin
            #1;
            if (host_cs_n === 1'b1) begin
                if (host_miso === 1'bz) begin
                    miso_float = 1'b1;
                end else begin
                    miso_driven++;
                    if (miso_driven <= 3)
                        note($sformatf("host_miso is %b while deselected", host_miso));
                end
            end else if ($isunknown(host_miso)) begin
                miso_unknown++;
                if (miso_unknown <= 3)
                    note($sformatf("host_miso is %b while selected", host_miso));
            end else begin
                miso_low = miso_low || host_miso == 1'b0;
                miso_high = miso_high || host_miso == 1'b1;
            end
        end

    // Link receivers, for the first data frames
    logic         frame_toggle [2];
    logic [191:0] frame_words [2];
    longint       frame_time [2];
    longint       data_time [2];
    int           framing_errors [2];
    longint       frames_seen [2];
    longint       lane_ones [2];
    bit           synced = 1'b0;
    int           training_frames [2] = '{0, 0};
    int           data_frames [2] = '{0, 0};
    logic [31:0]  first_header [2];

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
            if (synced) begin
                if (frame_words[side][31:28] == 4'b0101 && data_frames[side] == 0)
                    training_frames[side]++;
                if (frame_words[side][31:28] == 4'b1010) begin
                    if (data_frames[side] == 0)
                        first_header[side] = frame_words[side][31:0];
                    data_frames[side]++;
                end
            end
    end

    // Host SPI frame, mode 0
    int reads = 0;
    int reads_unknown = 0;
    int reads_in_reset = 0;
    int reads_in_reset_unknown = 0;

    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] result);
        logic [47:0] bits;
        bit          judged;
        bits = {read, address, 8'h00, data};
        result = '0;
        judged = control_armed;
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

        // Judge the read data once the control reset has ended
        if (read && !judged) begin
            reads_in_reset++;
            reads_in_reset_unknown += $isunknown(result);
        end else if (read) begin
            reads++;
            if ($isunknown(result)) begin
                reads_unknown++;
                check(1'b0, $sformatf("register %02x read without X or Z", address), $sformatf("%08x", result));
            end
        end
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
        limit = $realtime + timeout_us * US;
        last_print = $realtime;
        do begin
            reg_read(address, seen);
            if ((seen & mask) == value)
                break;
            if ($realtime > last_print + 100.0 * US) begin
                note($sformatf("waiting for %s, register %02x reads %08x", name, address, seen));
                last_print = $realtime;
            end
            #(2.0 * US);
        end while ($realtime < limit);
        check((seen & mask) == value, name, $sformatf("register %02x reads %08x", address, seen));
    endtask

    // Load the identity kernels into both banks of both chains
    // The memories have no reset, and a host loads them over SPI before it
    // streams, which would take 6.4 ms per bank here.
    task automatic preload_banks();
        logic [71:0] word;
        for (int a = 0; a < 2048; a++) begin
            if (a % 1024 == 0)
                word = IDENTITY_FIRST;
            else if (a % 2 == 0 || a % 1024 == 1)
                word = IDENTITY_LOW;
            else
                word = IDENTITY_HIGH;
            `CHAIN(0).coefficients.memory[a] = word;
            `CHAIN(1).coefficients.memory[a] = word;
        end
    endtask

    // Release the board reset and bring the clocks up
    task automatic power_up();
        logic [31:0] value;
        real limit;
        #1;
        rst_n = 1'b0;
        preload_banks();
        #(2.0 * US);
        do
            @(posedge ref_clk);
        while (ref_edges % 5 != 0);
        #(370.0);
        check(`REFERENCE_RESET === 1'b1 && `CONTROL_RESET === 1'b1 && `LEFT_RESET === 1'b1 &&
              `RIGHT_RESET === 1'b1 && `LEFT_LINK_RESET === 1'b1 && `RIGHT_LINK_RESET === 1'b1,
              "every domain in reset during the board reset",
              $sformatf("reference %b, control %b, left %b, right %b, left link %b, right link %b",
                        `REFERENCE_RESET, `CONTROL_RESET, `LEFT_RESET, `RIGHT_RESET, `LEFT_LINK_RESET,
                        `RIGHT_LINK_RESET));
        rst_n = 1'b1;
        note("board reset released");
        limit = $realtime + 200.0 * US;
        do
            reg_read(ID, value);
        while (value !== IDENTITY && $realtime < limit);
        check(value === IDENTITY, "identity after the board reset", $sformatf("%08x", value));
        wait_register(STATUS, 32'h1f, 32'h17, 100.0, "clocks ready without phase fault", value);
    endtask

    // Toggle the converter resets and the front-end pins through CONVERTER
    task automatic converter_pins();
        logic [31:0] value;
        reg_write(CONVERTER, 32'h0000_0f0f);
        reg_read(CONVERTER, value);
        check(value === 32'h0000_0f0f && adc_rst_n === 4'b0000 && cal_inject === 2'b11 && cal_shape === 2'b11,
              "converter resets and front-end pins set",
              $sformatf("CONVERTER %08x, adc_rst_n %b, cal_inject %b, cal_shape %b", value, adc_rst_n, cal_inject,
                        cal_shape));
        #(2.0 * US);
        reg_write(CONVERTER, 32'h0);
        reg_read(CONVERTER, value);
        check(value === 32'h0 && adc_rst_n === 4'b1111 && cal_inject === 2'b00 && cal_shape === 2'b00,
              "converter resets and front-end pins clear",
              $sformatf("CONVERTER %08x, adc_rst_n %b, cal_inject %b, cal_shape %b", value, adc_rst_n, cal_inject,
                        cal_shape));
    endtask

    // Send one setup read frame to each converter
    task automatic setup_frames();
        logic [31:0] value;
        for (int c = 0; c < 4; c++) begin
            reg_write(ADC_SPI, (32'(c) << 24) | 32'h80_0001);
            wait_register(ADC_SPI_STATUS, 32'h8000_0000, 32'h0, 20.0, $sformatf("setup frame to converter %0d", c),
                          value);
        end
        check(value[7:0] === 8'hff, "setup byte received", $sformatf("ADC_SPI_STATUS %08x", value));
    endtask

    // Read the flash identification into the page buffer
    task automatic flash_identification();
        logic [31:0] value;
        reg_write(FLASH_COMMAND, (32'd4 << 8) | 32'h9f);
        wait_register(FLASH_STATUS, 32'h1, 32'h0, 20.0, "flash identification read", value);
    endtask

    // Train both inputs on the ramp
    task automatic train();
        logic [31:0] value;
        reg_write(TRAIN, 32'h33);
        wait_register(STATUS, 32'h3 << S_TRAINED, 32'h3 << S_TRAINED, 1500.0, "both inputs trained", value);
        check(value[S_TRAIN_ERROR +: 2] == 0 && value[S_RAMP_OK +: 4] == 4'hf && value[S_BEAT_CHOSEN],
              "training results", $sformatf("status %08x", value));
    endtask

    // Sync and wait for the first data frames on both links
    task automatic sync_links();
        real limit;
        synced = 1'b1;
        reg_write(SYNC, 32'h1);
        note("sync written");
        limit = $realtime + 200.0 * US;
        while ((data_frames[0] == 0 || data_frames[1] == 0) && $realtime < limit)
            #(1.0 * US);
        for (int side = 0; side < 2; side++)
            check(data_frames[side] > 0 && first_header[side][23:0] == 24'd0 && training_frames[side] > 0,
                  $sformatf("input %0d first data frame", side),
                  $sformatf("%0d training frames, then header %08x", training_frames[side], first_header[side]));
    endtask

    // Read every register of the map, then the first word of each snapshot
    // FLASH_BUFFER_INDEX points at the first buffer word, which the
    // identification read filled.
    task automatic read_map();
        logic [31:0] value;
        wait_register(SNAPSHOT_STATUS, 32'hf0, 32'hf0, 100.0, "snapshots complete", value);
        reg_write(FLASH_BUFFER_INDEX, 32'h0);
        for (int i = MAP_SIZE - 1; i >= 0; i--) begin
            reg_read(MAP[7 * i +: 7], value);
            check(!$isunknown(value), $sformatf("register %02x has no X or Z", MAP[7 * i +: 7]), $sformatf("%08x", value));
        end
        for (int c = 0; c < 4; c++) begin
            reg_write(SNAPSHOT_ADDRESS, 32'(c) << 12);
            reg_read(SNAPSHOT_DATA, value);
            check(!$isunknown(value), $sformatf("snapshot of converter %0d has no X or Z", c),
                  $sformatf("%08x", value));
        end
    endtask

    // Judge each port at the end of the run
    task automatic judge_port(input string name, input real released, input int unknown, input bit reached,
                              input string domain);
        check(released > 0.0 && unknown == 0, {name, " no X or Z after its reset"},
              $sformatf("%s reset ended at %0.3f us, X or Z seen %0d times", domain, released / US, unknown));
        check(reached, {name, " reached 0 and 1 on every bit"});
    endtask

    task automatic closing_checks();
        judge_port("link_lane[7:0]", released_at[4], watch_left_lanes.unknown,
                   &watch_left_lanes.seen_low && &watch_left_lanes.seen_high, "left link and processing");
        judge_port("link_lane[15:8]", released_at[5], watch_right_lanes.unknown,
                   &watch_right_lanes.seen_low && &watch_right_lanes.seen_high, "right link and processing");
        judge_port("link_clk[0], link_frame[0]", released_at[4], watch_left_link.unknown,
                   &watch_left_link.seen_low && &watch_left_link.seen_high, "left link and processing");
        judge_port("link_clk[1], link_frame[1]", released_at[5], watch_right_link.unknown,
                   &watch_right_link.seen_low && &watch_right_link.seen_high, "right link and processing");
        judge_port("adc_spi_sck, adc_spi_mosi, adc_spi_cs_n", released_at[1], watch_setup.unknown,
                   &watch_setup.seen_low && &watch_setup.seen_high, "control");
        judge_port("adc_rst_n[1:0]", released_at[2], watch_left_converters.unknown,
                   &watch_left_converters.seen_low && &watch_left_converters.seen_high, "left processing");
        judge_port("adc_rst_n[3:2]", released_at[3], watch_right_converters.unknown,
                   &watch_right_converters.seen_low && &watch_right_converters.seen_high, "right processing");
        judge_port("cal_inject, cal_shape", released_at[1], watch_injection.unknown,
                   &watch_injection.seen_low && &watch_injection.seen_high, "control");
        judge_port("flash_cs_n, flash_mosi", released_at[1], watch_flash.unknown,
                   &watch_flash.seen_low && &watch_flash.seen_high, "control");
        judge_port("status_led[0]", released_at[0], watch_clocks_lamp.unknown,
                   watch_clocks_lamp.seen_low && watch_clocks_lamp.seen_high, "reference");
        judge_port("status_led[1]", left_armed && right_armed ? (released_at[2] > released_at[3] ? released_at[2] :
                   released_at[3]) : 0.0, watch_run_lamp.unknown, watch_run_lamp.seen_low && watch_run_lamp.seen_high,
                   "left and right processing");
        check(miso_unknown == 0 && miso_driven == 0, "host_miso no X or Z while selected, high impedance otherwise",
              $sformatf("%0d unknown while selected, %0d driven while deselected", miso_unknown, miso_driven));
        check(miso_low && miso_high && miso_float, "host_miso reached 0, 1 and high impedance");
        check(reads > 0 && reads_unknown == 0, "every register read without X or Z",
              $sformatf("%0d reads after the control reset, %0d with X or Z, and %0d before it (%0d with X or Z) not judged",
                        reads, reads_unknown, reads_in_reset, reads_in_reset_unknown));
    endtask

    task automatic finish();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "four-state testbench failed");
        $finish;
    endtask

    // Watchdog
    initial begin
        void'($value$plusargs("time_limit_us=%f", time_limit_us));
        #(time_limit_us * US);
        check(1'b0, "watchdog", $sformatf("run not finished after %0.0f us", time_limit_us));
        closing_checks();
        finish();
    end

    initial begin
        void'($value$plusargs("plant=%s", plant));
        check(plant == "" || plant == "no_flash", "plant name", plant);
        if (failed != 0)
            finish();
        power_up();
        converter_pins();
        setup_frames();
        if (plant == "no_flash")
            note("plant: no flash command");
        else
            flash_identification();
        train();
        reg_write(SNAPSHOT_TRIGGER, 32'hf);
        sync_links();
        read_map();
        closing_checks();
        finish();
    end

endmodule

// X and Z watch of one output port
module port_watch #(
    parameter int WIDTH = 1
) (
    input logic [WIDTH-1:0] value,
    input logic             armed
);

    int               unknown = 0;
    logic [WIDTH-1:0] seen_low = '0;
    logic [WIDTH-1:0] seen_high = '0;
    real              known_since = -1.0;

    // Note when the port last became known, for the report
    always @(value)
        if (!$isunknown(value) && known_since < 0.0)
            known_since = $realtime;
        else if ($isunknown(value))
            known_since = -1.0;

    // Judge every change from the end of the reset on
    always @(value or posedge armed)
        if (armed === 1'b1) begin
            if ($isunknown(value)) begin
                unknown++;
                if (unknown <= 3)
                    $display("[%9.3f us] %m: %b after the reset ended", $realtime / 1.0e6, value);
            end
            for (int b = 0; b < WIDTH; b++) begin
                seen_low[b] = seen_low[b] | (value[b] === 1'b0);
                seen_high[b] = seen_high[b] | (value[b] === 1'b1);
            end
        end

    always @(posedge armed)
        if (known_since < 0.0)
            $display("[%9.3f us] %m: reset ended, value %b", $realtime / 1.0e6, value);
        else
            $display("[%9.3f us] %m: reset ended, value %b, known since %0.3f us", $realtime / 1.0e6, value,
                     known_since / 1.0e6);

endmodule
