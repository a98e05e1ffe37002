// Converter setup master testbench

`timescale 1ns / 1ps

module tb_adc_spi;

    localparam real PERIOD = 20.0;

    localparam logic [6:0] ADDRESS_ADC_SPI        = 7'h20;
    localparam logic [6:0] ADDRESS_ADC_SPI_STATUS = 7'h21;

    localparam int BIT_OWNED   = 29;
    localparam int BIT_REFUSED = 30;
    localparam int BIT_BUSY    = 31;

    // Frame events in control cycles after the select falls
    localparam int RISE_FIRST   = 4;
    localparam int CYCLES_BIT   = 8;
    localparam int SELECT_RISE  = 196;
    localparam int MASTER_FREE  = 204;

    // A soft control reset lasts 64 reference cycles
    localparam int RESET_CYCLES = 32;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    // Register access port
    logic        access_valid = 1'b0;
    logic        access_write = 1'b0;
    logic [6:0]  access_address = '0;
    logic [31:0] access_data = '0;
    logic [31:0] read_data;

    // Sequencer requests
    logic        owns_spi = 1'b0;
    logic        sequencer_valid = 1'b0;
    logic [1:0]  sequencer_converter = '0;
    logic [23:0] sequencer_frame = '0;

    // Register file to master
    logic        host_spi_valid;
    logic [1:0]  host_spi_converter;
    logic [23:0] host_spi_frame;
    logic        spi_refused;
    logic        spi_busy;
    logic [7:0]  spi_received;

    // Pins
    logic        sck;
    logic        mosi;
    logic [3:0]  cs_n;
    logic        miso;
    logic [3:0]  silent = '0;
    logic [3:0]  miso_each;
    logic [3:0]  drive_each;
    logic [3:0]  ramp;

    // Pull the shared MISO line up when no converter drives it
    assign miso = |drive_each ? |(miso_each & drive_each) : 1'b1;

    // Tie-offs of the register file
    logic signed [31:0] theta [2][3];
    logic [9:0]  qualified [2];
    logic [15:0] acc_clipped [2];
    logic [7:0]  capture_reference [2];
    logic [7:0]  capture_phase [2];
    logic [2:0]  capture_pairing [2];
    logic [55:0] lane_delay [2];
    logic [23:0] lane_slip [2];
    logic [7:0]  lane_no_edge [2];

    initial begin
        for (int i = 0; i < 2; i++) begin
            for (int p = 0; p < 3; p++)
                theta[i][p] = '0;
            qualified[i] = '0;
            acc_clipped[i] = '0;
            capture_reference[i] = '0;
            capture_phase[i] = '0;
            capture_pairing[i] = '0;
            lane_delay[i] = '0;
            lane_slip[i] = '0;
            lane_no_edge[i] = '0;
        end
    end

    mmc_regs registers (
        .clk                     (clk),
        .rst                     (rst),
        .access_valid            (access_valid),
        .access_write            (access_write),
        .access_address          (access_address),
        .access_data             (access_data),
        .read_data               (read_data),
        .status_in               (32'd0),
        .clocks_ready            (1'b1),
        .active_bank             (2'b00),
        .block_toggle            (1'b0),
        .block_tick              (),
        .sync_pulse              (),
        .bank_request            (),
        .coef_we                 (),
        .coef_bank               (),
        .coef_addr               (),
        .coef_wdata              (),
        .converter_reset         (),
        .calibrating             (),
        .injection_shape         (),
        .train_start             (),
        .reference_clear         (),
        .link_training           (),
        .reset_valid             (),
        .reset_ready             (1'b1),
        .reset_mask              (),
        .sequence_valid          (),
        .sequence_command        (),
        .sequence_refused        (1'b0),
        .sequence_state          (4'd0),
        .sequence_busy           (1'b0),
        .sequence_failed         (1'b0),
        .sequence_restarted      (1'b0),
        .passes_done             (4'd0),
        .cal_passes              (),
        .cal_blocks              (),
        .cal_shift               (),
        .cal_window              (),
        .cal_two_spectra         (),
        .cal_settle              (),
        .sequence_inject         (2'b00),
        .sequence_shape          (2'b00),
        .sequence_sync           (1'b0),
        .sequence_train          (2'b00),
        .request_valid           (1'b0),
        .request_chain           (1'b0),
        .request_bank            (1'b0),
        .owns_banks              (1'b0),
        .owns_spi                (owns_spi),
        .build_we                (1'b0),
        .build_chain             (1'b0),
        .build_bank              (1'b0),
        .build_addr              (10'd0),
        .build_wdata             (72'd0),
        .theta                   (theta),
        .qualified               (qualified),
        .changed                 (2'b00),
        .saturated               (2'b00),
        .tilt_missing            (2'b00),
        .injection_missing       (2'b00),
        .acc_busy                (2'b00),
        .acc_done                (2'b00),
        .acc_clipped             (acc_clipped),
        .spi_valid               (host_spi_valid),
        .spi_converter           (host_spi_converter),
        .spi_frame               (host_spi_frame),
        .spi_refused             (spi_refused),
        .spi_busy                (spi_busy),
        .spi_received            (spi_received),
        .snapshot_trigger        (),
        .snapshot_mask           (),
        .snapshot_running        (4'd0),
        .snapshot_complete       (4'd0),
        .snapshot_abandoned      (4'd0),
        .snapshot_trained        (4'd0),
        .snapshot_refused        (8'd0),
        .snapshot_converter      (),
        .snapshot_address        (),
        .snapshot_data           (16'd0),
        .flash_valid             (),
        .flash_write             (),
        .flash_register          (),
        .flash_write_data        (),
        .flash_read_data         (32'd0),
        .capture_reference       (capture_reference),
        .capture_reference_taken (2'b00),
        .capture_phase           (capture_phase),
        .capture_pairing         (capture_pairing),
        .lane_delay              (lane_delay),
        .lane_slip               (lane_slip),
        .lane_no_edge            (lane_no_edge),
        .word_clock_runs         (2'b00)
    );

    adc_spi_master dut (
        .clk                 (clk),
        .rst                 (rst),
        .host_valid          (host_spi_valid),
        .host_converter      (host_spi_converter),
        .host_frame          (host_spi_frame),
        .host_refused        (spi_refused),
        .sequencer_valid     (sequencer_valid),
        .sequencer_converter (sequencer_converter),
        .sequencer_frame     (sequencer_frame),
        .sequencer_owns      (owns_spi),
        .busy                (spi_busy),
        .received            (spi_received),
        .sck                 (sck),
        .mosi                (mosi),
        .cs_n                (cs_n),
        .miso                (miso)
    );

    // Converters 0 and 1 leave the line high when they do not answer, 2 and 3 pull it low. Converters 0
    // and 2 drive MISO late in the bit and 1 and 3 early, so a master that samples off the rising edge misses.
    adc_spi_model #(.NAME("converter 0"), .STUCK_LEVEL(1'b1), .OUTPUT_NS(70.0)) converter0 (
        .sck(sck), .cs_n(cs_n[0]), .mosi(mosi), .bus_idle(&cs_n), .silent(silent[0]),
        .miso(miso_each[0]), .miso_drive(drive_each[0]), .test_ramp(ramp[0]));
    adc_spi_model #(.NAME("converter 1"), .STUCK_LEVEL(1'b1)) converter1 (
        .sck(sck), .cs_n(cs_n[1]), .mosi(mosi), .bus_idle(&cs_n), .silent(silent[1]),
        .miso(miso_each[1]), .miso_drive(drive_each[1]), .test_ramp(ramp[1]));
    adc_spi_model #(.NAME("converter 2"), .STUCK_LEVEL(1'b0), .OUTPUT_NS(70.0)) converter2 (
        .sck(sck), .cs_n(cs_n[2]), .mosi(mosi), .bus_idle(&cs_n), .silent(silent[2]),
        .miso(miso_each[2]), .miso_drive(drive_each[2]), .test_ramp(ramp[2]));
    adc_spi_model #(.NAME("converter 3"), .STUCK_LEVEL(1'b0)) converter3 (
        .sck(sck), .cs_n(cs_n[3]), .mosi(mosi), .bus_idle(&cs_n), .silent(silent[3]),
        .miso(miso_each[3]), .miso_drive(drive_each[3]), .test_ramp(ramp[3]));

    string label = "adcspi";
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
            $display("    ok   %s", name);
        end else begin
            failed++;
            $display("    FAIL %s", name);
        end
    endtask

    // Watch the pins against the frame table

    logic [25:0] expected_frames [$];
    int      wire_errors = 0;
    int      unexpected_frames = 0;
    int      cut_allowed = 0;
    int      frames_seen = 0;
    int      selected = -1;
    int      rises = 0;
    int      falls = 0;
    logic [23:0] sampled = '0;
    realtime select_fall = 0.0;
    realtime select_rise = -1.0e9;

    function automatic int cycles_since(input realtime start);
        return $rtoi(($realtime - start) / PERIOD + 0.5);
    endfunction

    task automatic wire_error(input string text);
        wire_errors++;
        if (wire_errors <= 10)
            $display("    wire error at %0.1f ns: %s", $realtime, text);
    endtask

    function automatic int selects_low(input logic [3:0] value);
        return int'(!value[0]) + int'(!value[1]) + int'(!value[2]) + int'(!value[3]);
    endfunction

    // Registers hold random values until the first clock edge of the reset
    bit armed = 1'b0;
    initial begin
        repeat (2) @(posedge clk);
        armed = 1'b1;
    end

    always @(cs_n) begin
        if (armed && selects_low(cs_n) > 1)
            wire_error($sformatf("selects %b low together", cs_n));
        if (armed && sck !== 1'b0 && !rst)
            wire_error("a select changed with SCK high");
        if (armed && selected < 0 && selects_low(cs_n) == 1) begin
            for (int c = 0; c < 4; c++)
                if (!cs_n[c])
                    selected = c;
            if (cycles_since(select_rise) < MASTER_FREE - SELECT_RISE)
                wire_error($sformatf("select high for %0d cycles between frames", cycles_since(select_rise)));
            select_fall = $realtime;
            rises = 0;
            falls = 0;
            sampled = '0;
        end else if (selected >= 0 && cs_n[selected]) begin
            select_rise = $realtime;
            end_frame();
            selected = -1;
        end
    end

    task automatic end_frame();
        logic [25:0] expected;
        if (rises != 24 || cycles_since(select_fall) != SELECT_RISE) begin
            if (cut_allowed > 0) begin
                cut_allowed--;
                $display("    frame to converter %0d cut after %0d bits by the reset", selected, rises);
                return;
            end
            wire_error($sformatf("select rose %0d cycles after it fell, with %0d rising edges",
                                 cycles_since(select_fall), rises));
        end
        frames_seen++;
        if (expected_frames.size() == 0) begin
            unexpected_frames++;
            $display("    unexpected frame 0x%06h to converter %0d", sampled, selected);
            return;
        end
        expected = expected_frames.pop_front();
        if (expected !== {2'(selected), sampled}) begin
            unexpected_frames++;
            $display("    frame 0x%06h to converter %0d, expected 0x%06h to converter %0d",
                     sampled, selected, expected[23:0], expected[25:24]);
        end
    endtask

    always @(posedge sck) begin
        if (armed && selected < 0) begin
            wire_error("rising SCK with no select low");
        end else if (armed) begin
            if (cycles_since(select_fall) != RISE_FIRST + CYCLES_BIT * rises)
                wire_error($sformatf("SCK rise %0d at cycle %0d, not %0d", rises, cycles_since(select_fall),
                                     RISE_FIRST + CYCLES_BIT * rises));
            sampled = {sampled[22:0], mosi};
            rises++;
        end
    end

    always @(negedge sck) begin
        if (selected >= 0 && !rst) begin
            falls++;
            if (cycles_since(select_fall) != CYCLES_BIT * falls)
                wire_error($sformatf("SCK fall %0d at cycle %0d, not %0d", falls, cycles_since(select_fall),
                                     CYCLES_BIT * falls));
        end else if (armed && !rst) begin
            wire_error("falling SCK with no select low");
        end
    end

    always @(mosi) begin
        if (selected >= 0 && !rst
            && !(cycles_since(select_fall) % CYCLES_BIT == 0 && cycles_since(select_fall) <= CYCLES_BIT * 24))
            wire_error($sformatf("MOSI moved at cycle %0d of the frame", cycles_since(select_fall)));
    end

    // Host register frames, timed as host_spi hands them over
    `include "host_frames.svh"

    // Send one host frame and expect it on the wire
    task automatic send(input int converter, input logic [23:0] frame);
        expected_frames.push_back({2'(converter), frame});
        write_register(ADDRESS_ADC_SPI, {6'd0, 2'(converter), frame});
    endtask

    task automatic wait_idle(output logic [31:0] status, output int reads);
        reads = 0;
        do begin
            read_register(ADDRESS_ADC_SPI_STATUS, status);
            reads++;
        end while (status[BIT_BUSY] && reads < 40);
    endtask

    function automatic logic [23:0] write_frame(input logic [14:0] address, input logic [7:0] value);
        return {1'b0, address, value};
    endfunction

    function automatic logic [23:0] read_frame(input logic [14:0] address);
        return {1'b1, address, 8'h00};
    endfunction

    function automatic logic [7:0] model_register(input int converter, input logic [14:0] address);
        case (converter)
            0: return converter0.peek(address);
            1: return converter1.peek(address);
            2: return converter2.peek(address);
            default: return converter3.peek(address);
        endcase
    endfunction

    function automatic int model_errors();
        return converter0.errors + converter1.errors + converter2.errors + converter3.errors;
    endfunction

    function automatic int model_cuts();
        return converter0.cut_frames + converter1.cut_frames + converter2.cut_frames + converter3.cut_frames;
    endfunction

    // Pulse a sequencer frame at the next falling edge
    task automatic sequencer_send(input int converter, input logic [23:0] frame);
        expected_frames.push_back({2'(converter), frame});
        sequencer_valid = 1'b1;
        sequencer_converter = 2'(converter);
        sequencer_frame = frame;
        @(negedge clk);
        sequencer_valid = 1'b0;
    endtask

    // Reset the control domain at a given cycle of a host frame and release it at a falling edge
    task automatic reset_in_frame(input int converter, input logic [23:0] frame, input int cycle,
                                  output bit cut_at_once);
        cut_allowed++;
        write_register(ADDRESS_ADC_SPI, {6'd0, 2'(converter), frame});
        wait (selected >= 0);
        repeat (cycle) @(posedge clk);
        #3;
        rst = 1'b1;
        #0.5;
        cut_at_once = cs_n === 4'hF && sck === 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
    endtask

    logic [31:0] status;
    int reads;
    int frames_before;
    int errors_before;
    bit cut_at_once;
    bit busy_gap;
    realtime start_time;

    // Track the master's busy level across a queued sequencer frame
    bit watch_busy = 1'b0;
    always @(posedge clk)
        if (watch_busy && spi_busy !== 1'b1)
            busy_gap = 1'b1;

    initial begin : run
        void'($value$plusargs("label=%s", label));
        $display("%s: converter setup master with four converter models", label);
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);

        $display("  reset values");
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status == 32'd0, $sformatf("ADC_SPI_STATUS reads 0x%08h after reset", status));
        read_register(ADDRESS_ADC_SPI, status);
        check(status == 32'd0, "ADC_SPI reads zero");
        check(cs_n === 4'hF && sck === 1'b0, "every select high and SCK low while idle");

        $display("  host write to every converter");
        for (int c = 0; c < 4; c++) begin
            send(c, write_frame(15'h0010 + 15'(c), 8'hA0 + 8'(c)));
            wait_idle(status, reads);
            check(!status[BIT_BUSY] && !status[BIT_REFUSED] && !status[BIT_OWNED],
                  $sformatf("converter %0d write done, status 0x%08h", c, status));
            check(status[7:0] == 8'hFF,
                  $sformatf("received byte 0x%02h after a write frame holds the pulled-up line", status[7:0]));
        end
        for (int c = 0; c < 4; c++)
            for (int a = 0; a < 4; a++)
                check(model_register(a, 15'h0010 + 15'(c)) == (a == c ? 8'hA0 + 8'(c) : 8'h00),
                      $sformatf("converter %0d register 0x%04h holds 0x%02h", a, 16'h0010 + 16'(c),
                                model_register(a, 15'h0010 + 15'(c))));

        $display("  host read back");
        for (int c = 0; c < 4; c++) begin
            send(c, read_frame(15'h0010 + 15'(c)));
            wait_idle(status, reads);
            check(status[7:0] == 8'hA0 + 8'(c),
                  $sformatf("converter %0d read back 0x%02h", c, status[7:0]));
        end
        send(1, read_frame(15'h0001));
        wait_idle(status, reads);
        check(status[7:0] == 8'h5A, $sformatf("converter 1 chip identity 0x%02h", status[7:0]));

        $display("  test pattern register");
        send(1, write_frame(15'h000D, 8'h0F));
        wait_idle(status, reads);
        check(ramp == 4'b0010, $sformatf("converter 1 alone sends the ramp (%b)", ramp));
        send(1, read_frame(15'h000D));
        wait_idle(status, reads);
        check(status[7:0] == 8'h0F, $sformatf("test pattern reads 0x%02h", status[7:0]));
        send(1, write_frame(15'h000D, 8'h00));
        wait_idle(status, reads);
        check(ramp == 4'b0000, "normal data selected again");

        $display("  busy flag and frame time");
        expected_frames.push_back({2'd2, write_frame(15'h0020, 8'h55)});
        repeat (HOST_WRITE_AT) @(negedge clk);
        start_time = $realtime;
        pulse_access(1'b1, ADDRESS_ADC_SPI, {6'd0, 2'd2, write_frame(15'h0020, 8'h55)});
        wait (selected >= 0);
        $display("    select fell %0d cycles after the write access", cycles_since(start_time));
        check(cycles_since(start_time) <= 4, "select falls within 4 cycles of the write access");
        start_time = select_fall;
        repeat (HOST_FRAME - HOST_WRITE_AT - 1) @(negedge clk);
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_BUSY], "busy read in the first host frame after the write");
        wait (spi_busy === 1'b0);
        $display("    busy fell %0d cycles after the select fell", cycles_since(start_time));
        check(cycles_since(start_time) >= SELECT_RISE && cycles_since(start_time) <= MASTER_FREE,
              "busy falls between the select rise and the free cycle");
        repeat (20) @(negedge clk);

        $display("  host write during a transfer");
        frames_before = frames_seen;
        send(3, write_frame(15'h0021, 8'h66));
        write_register(ADDRESS_ADC_SPI, {6'd0, 2'd0, write_frame(15'h0022, 8'h77)});
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_REFUSED] && status[BIT_BUSY], $sformatf("refused and busy, status 0x%08h", status));
        wait_idle(status, reads);
        check(status[BIT_REFUSED], "refusal stays until the next accepted write");
        check(frames_seen == frames_before + 1 && model_register(0, 15'h0022) == 8'h00,
              "the refused frame was not sent");
        check(model_register(3, 15'h0021) == 8'h66, "the frame in progress went on");
        send(0, write_frame(15'h0023, 8'h88));
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(!status[BIT_REFUSED], "the next accepted write clears the refusal");
        wait_idle(status, reads);

        $display("  converters that do not answer");
        silent[1] = 1'b1;
        silent[2] = 1'b1;
        send(1, read_frame(15'h0001));
        wait_idle(status, reads);
        check(!status[BIT_BUSY] && status[7:0] == 8'hFF,
              $sformatf("MISO stuck high reads 0x%02h and the master is free", status[7:0]));
        send(2, read_frame(15'h0001));
        wait_idle(status, reads);
        check(!status[BIT_BUSY] && status[7:0] == 8'h00,
              $sformatf("MISO stuck low reads 0x%02h and the master is free", status[7:0]));
        silent = '0;
        send(2, read_frame(15'h0001));
        wait_idle(status, reads);
        check(status[7:0] == 8'h5A, "the converter answers again");

        $display("  sequencer owns the master");
        owns_spi = 1'b1;
        repeat (2) @(negedge clk);
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_OWNED] && !status[BIT_REFUSED], "owned bit set");
        frames_before = frames_seen;
        write_register(ADDRESS_ADC_SPI, {6'd0, 2'd3, write_frame(15'h0030, 8'h11)});
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_OWNED] && status[BIT_REFUSED] && !status[BIT_BUSY],
              $sformatf("host write refused while owned, status 0x%08h", status));
        sequencer_send(3, write_frame(15'h000D, 8'h0F));
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_BUSY], "busy during a sequencer frame");
        wait (selected < 0 && spi_busy === 1'b0);
        @(negedge clk);
        sequencer_send(3, read_frame(15'h000D));
        wait (selected >= 0);
        wait (selected < 0 && spi_busy === 1'b0);
        repeat (2) @(negedge clk);
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[7:0] == 8'h0F && ramp == 4'b1000, "sequencer write and read of the test pattern");
        check(frames_seen == frames_before + 2 && model_register(3, 15'h0030) == 8'h00,
              "only the sequencer frames were sent");
        owns_spi = 1'b0;
        repeat (2) @(negedge clk);
        send(3, write_frame(15'h000D, 8'h00));
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(!status[BIT_OWNED] && !status[BIT_REFUSED], "host write accepted after the sequencer let go");
        wait_idle(status, reads);

        $display("  host and sequencer in the same cycle");
        frames_before = frames_seen;
        fork
            write_register(ADDRESS_ADC_SPI, {6'd0, 2'd0, write_frame(15'h0040, 8'h22)});
            begin
                // Present the sequencer frame on the same rising edge as the host request
                @(posedge host_spi_valid);
                #1;
                sequencer_valid = 1'b1;
                sequencer_converter = 2'd1;
                sequencer_frame = write_frame(15'h0041, 8'h33);
                expected_frames.push_back({2'd1, write_frame(15'h0041, 8'h33)});
                @(posedge clk);
                #1;
                sequencer_valid = 1'b0;
            end
        join
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_REFUSED], $sformatf("host write refused, status 0x%08h", status));
        wait_idle(status, reads);
        check(frames_seen == frames_before + 1 && model_register(1, 15'h0041) == 8'h33
              && model_register(0, 15'h0040) == 8'h00, "the sequencer frame alone was sent");

        $display("  sequencer frame during a host frame");
        frames_before = frames_seen;
        send(2, write_frame(15'h0050, 8'h44));
        wait (selected == 2);
        repeat (60) @(negedge clk);
        owns_spi = 1'b1;
        busy_gap = 1'b0;
        watch_busy = 1'b1;
        sequencer_send(0, write_frame(15'h0051, 8'h45));
        wait (selected < 0);
        wait (selected == 0);
        wait (selected < 0);
        @(negedge clk);
        watch_busy = 1'b0;
        check(!busy_gap, "busy stayed set until the held sequencer frame was done");
        check(frames_seen == frames_before + 2 && model_register(2, 15'h0050) == 8'h44
              && model_register(0, 15'h0051) == 8'h45, "host frame, then the held sequencer frame");
        repeat (20) @(negedge clk);
        owns_spi = 1'b0;
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(!status[BIT_BUSY] && !status[BIT_OWNED], "idle afterwards");

        $display("  control reset with SCK high, then a write in the first cycle");
        errors_before = model_errors();
        reset_in_frame(1, write_frame(15'h0060, 8'h5A), 8 * 11 + 5, cut_at_once);
        check(cut_at_once, "select and SCK dropped at once");
        // Release on a falling edge and present the write on the next rising edge
        expected_frames.push_back({2'd1, write_frame(15'h0061, 8'h5B)});
        rst = 1'b0;
        pulse_access(1'b1, ADDRESS_ADC_SPI, {6'd0, 2'd1, write_frame(15'h0061, 8'h5B)});
        repeat (HOST_FRAME) @(negedge clk);
        read_register(ADDRESS_ADC_SPI_STATUS, status);
        check(status[BIT_BUSY] && !status[BIT_REFUSED], "write in the first cycle after the reset accepted");
        wait_idle(status, reads);
        check(model_register(1, 15'h0060) == 8'h00 && model_register(1, 15'h0061) == 8'h5B,
              "the cut frame wrote nothing, the next one was written");
        check(model_cuts() == 1 && model_errors() - errors_before == 1,
              $sformatf("converter saw one short frame and no other error (%0d errors)",
                        model_errors() - errors_before));

        $display("  control reset with SCK low, then a status read in the first cycle");
        reset_in_frame(2, write_frame(15'h0062, 8'h5C), 8 * 20 + 1, cut_at_once);
        check(cut_at_once, "select dropped at once");
        rst = 1'b0;
        pulse_access(1'b0, ADDRESS_ADC_SPI_STATUS, 32'd0);
        repeat (HOST_SAMPLE - 1) @(negedge clk);
        check(read_data == 32'd0, $sformatf("ADC_SPI_STATUS reads 0x%08h after the reset", read_data));
        check(model_register(2, 15'h0062) == 8'h00 && model_cuts() == 2, "the cut frame wrote nothing");
        send(2, read_frame(15'h0001));
        wait_idle(status, reads);
        check(status[7:0] == 8'h5A && !status[BIT_REFUSED], "next frame after the reset");

        $display("  control reset while a sequencer frame is held");
        write_register(ADDRESS_ADC_SPI, {6'd0, 2'd3, write_frame(15'h0070, 8'h01)});
        wait (selected == 3);
        owns_spi = 1'b1;
        cut_allowed++;
        expected_frames.push_back({2'd0, write_frame(15'h0071, 8'h02)});
        sequencer_valid = 1'b1;
        sequencer_converter = 2'd0;
        sequencer_frame = write_frame(15'h0071, 8'h02);
        @(negedge clk);
        sequencer_valid = 1'b0;
        repeat (30) @(negedge clk);
        #3;
        rst = 1'b1;
        owns_spi = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst = 1'b0;
        void'(expected_frames.pop_back());
        repeat (400) @(negedge clk);
        check(model_register(0, 15'h0071) == 8'h00 && selected < 0 && spi_busy === 1'b0,
              "the held frame was dropped by the reset");

        $display("  closing checks");
        repeat (20) @(negedge clk);
        check(expected_frames.size() == 0, $sformatf("%0d expected frames never sent", expected_frames.size()));
        check(unexpected_frames == 0, "no unexpected frame on the wire");
        check(wire_errors == 0, $sformatf("frame timing as the table gives (%0d errors)", wire_errors));
        check(model_errors() == model_cuts() && model_cuts() == 3,
              $sformatf("converter models: %0d errors, %0d short frames from resets", model_errors(), model_cuts()));
        $display("%s: %0d passed, %0d failed", label, passed, failed);
        if (failed != 0)
            $fatal(1, "%s failed", label);
        $finish;
    end

    initial begin
        #5ms;
        $display("%s: timed out", label);
        $display("%s: %0d passed, %0d failed", label, passed, failed + 1);
        $fatal(1, "%s timed out", label);
    end

endmodule
