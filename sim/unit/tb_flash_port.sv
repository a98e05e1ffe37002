// Flash port testbench

`timescale 1ns / 1ps

module tb_flash_port #(
    parameter int  POLL_GAP   = 1024,
    parameter int  POLL_LIMIT = 262144,
    parameter real ERASE_NS   = 200000.0
);

    localparam real PERIOD = 20.0;

    localparam logic [6:0] ADDRESS_FLASH_ADDRESS = 7'h30;
    localparam logic [6:0] ADDRESS_BUFFER_INDEX  = 7'h31;
    localparam logic [6:0] ADDRESS_BUFFER_DATA   = 7'h32;
    localparam logic [6:0] ADDRESS_COMMAND       = 7'h33;
    localparam logic [6:0] ADDRESS_STATUS        = 7'h34;

    localparam int BIT_BUSY    = 0;
    localparam int BIT_QUEUED  = 1;
    localparam int BIT_REFUSED = 2;
    localparam int BIT_LIMIT   = 3;

    localparam logic [7:0] PROGRAM       = 8'h02;
    localparam logic [7:0] READ          = 8'h03;
    localparam logic [7:0] WRITE_DISABLE = 8'h04;
    localparam logic [7:0] READ_STATUS   = 8'h05;
    localparam logic [7:0] WRITE_ENABLE  = 8'h06;
    localparam logic [7:0] SECTOR_ERASE  = 8'h20;
    localparam logic [7:0] IDENTIFY      = 8'h9F;
    localparam logic [7:0] BLOCK_ERASE   = 8'hD8;

    // Frame times in control cycles
    localparam int HALF_SCK      = 2;
    localparam int FIRST_RISE    = 2;
    localparam int LAST_TO_RISE  = 1;
    localparam int SELECT_HIGH   = 8;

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

    logic        flash_valid;
    logic        flash_write;
    logic [2:0]  flash_register;
    logic [31:0] flash_write_data;
    logic [31:0] flash_read_data;

    // Pins, the clock taken from the USRMCLK model inside the port
    logic flash_cs_n;
    logic flash_mosi;
    logic flash_miso;
    logic flash_busy;
    logic flash_write_enabled;
    wire  flash_sck = dut.flash_clock.mclk;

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
        .owns_spi                (1'b0),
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
        .spi_valid               (),
        .spi_converter           (),
        .spi_frame               (),
        .spi_refused             (1'b0),
        .spi_busy                (1'b0),
        .spi_received            (8'd0),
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
        .flash_valid             (flash_valid),
        .flash_write             (flash_write),
        .flash_register          (flash_register),
        .flash_write_data        (flash_write_data),
        .flash_read_data         (flash_read_data),
        .capture_reference       (capture_reference),
        .capture_reference_taken (2'b00),
        .capture_phase           (capture_phase),
        .capture_pairing         (capture_pairing),
        .lane_delay              (lane_delay),
        .lane_slip               (lane_slip),
        .lane_no_edge            (lane_no_edge),
        .word_clock_runs         (2'b00)
    );

    flash_port #(
        .POLL_GAP   (POLL_GAP),
        .POLL_LIMIT (POLL_LIMIT)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .access_valid    (flash_valid),
        .access_write    (flash_write),
        .access_register (flash_register),
        .access_data     (flash_write_data),
        .read_data       (flash_read_data),
        .flash_cs_n      (flash_cs_n),
        .flash_mosi      (flash_mosi),
        .flash_miso      (flash_miso)
    );

    // The flash drives MISO late in the bit, 30 ns after the falling SCK
    spi_flash_model #(
        .NAME            ("flash"),
        .PROGRAM_NS      (50000.0),
        .SECTOR_ERASE_NS (100000.0),
        .BLOCK_ERASE_NS  (ERASE_NS),
        .MIN_HALF_NS     (35.0),
        .OUTPUT_NS       (30.0)
    ) flash (
        .sck           (flash_sck),
        .cs_n          (flash_cs_n),
        .mosi          (flash_mosi),
        .miso          (flash_miso),
        .busy          (flash_busy),
        .write_enabled (flash_write_enabled)
    );

    string label = "flash";
    int passed = 0;
    int failed = 0;
    int limit_case = 0;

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

    int      wire_errors = 0;
    bit      selected = 1'b0;
    int      rises = 0;
    realtime select_fall = 0.0;
    realtime select_rise = -1.0e9;
    realtime last_rise = 0.0;
    realtime last_fall = 0.0;
    realtime poll_times [$];
    realtime poll_lengths [$];
    logic [7:0] frame_opcode;

    // Registers hold random values until the first clock edge of the reset
    bit armed = 1'b0;
    initial begin
        repeat (2) @(posedge clk);
        armed = 1'b1;
    end

    function automatic int cycles_between(input realtime start, input realtime finish);
        return $rtoi((finish - start) / PERIOD + 0.5);
    endfunction

    task automatic wire_error(input string text);
        wire_errors++;
        if (wire_errors <= 10)
            $display("    wire error at %0.1f ns: %s", $realtime, text);
    endtask

    always @(negedge flash_cs_n) begin
        if (armed) begin
            if (flash_sck !== 1'b0)
                wire_error("select fell with SCK high");
            if (cycles_between(select_rise, $realtime) < SELECT_HIGH)
                wire_error($sformatf("select high for %0d cycles between frames", cycles_between(select_rise, $realtime)));
            selected = 1'b1;
            select_fall = $realtime;
            rises = 0;
            frame_opcode = '0;
        end
    end

    always @(posedge flash_cs_n) begin
        if (selected) begin
            selected = 1'b0;
            select_rise = $realtime;
            if (!rst) begin
                if (flash_sck !== 1'b0)
                    wire_error("select rose with SCK high");
                if (rises > 0 && cycles_between(last_fall, $realtime) != LAST_TO_RISE)
                    wire_error($sformatf("select rose %0d cycles after the last falling SCK",
                                         cycles_between(last_fall, $realtime)));
            end
            if (frame_opcode == READ_STATUS && rises == 16) begin
                poll_times.push_back(select_fall);
                poll_lengths.push_back($realtime - select_fall);
            end
        end
    end

    always @(posedge flash_sck) begin
        if (armed && !selected) begin
            wire_error("rising SCK with the select high");
        end else if (armed) begin
            if (rises == 0 && cycles_between(select_fall, $realtime) != FIRST_RISE)
                wire_error($sformatf("first rising SCK %0d cycles after the select fell",
                                     cycles_between(select_fall, $realtime)));
            if (rises > 0 && cycles_between(last_fall, $realtime) != HALF_SCK)
                wire_error($sformatf("SCK low for %0d cycles", cycles_between(last_fall, $realtime)));
            if (rises < 8)
                frame_opcode = {frame_opcode[6:0], flash_mosi};
            rises++;
        end
        last_rise = $realtime;
    end

    always @(negedge flash_sck) begin
        if (armed && selected && !rst && cycles_between(last_rise, $realtime) != HALF_SCK)
            wire_error($sformatf("SCK high for %0d cycles", cycles_between(last_rise, $realtime)));
        last_fall = $realtime;
    end

    // Look a picosecond later, because SCK reaches the pin through the USRMCLK model one step behind
    always @(flash_mosi) begin
        realtime moved;
        moved = $realtime;
        #0.001;
        if (armed && selected && !rst && moved != select_fall && moved != last_fall)
            wire_error("MOSI moved away from a falling SCK");
    end

    // Host register frames, timed as host_spi hands them over
    `include "host_frames.svh"

    task automatic command(input logic [7:0] opcode, input int bytes);
        write_register(ADDRESS_COMMAND, {15'd0, 9'(bytes), opcode});
    endtask

    task automatic wait_done(output logic [31:0] status, output int reads);
        reads = 0;
        do begin
            read_register(ADDRESS_STATUS, status);
            reads++;
        end while ((status[BIT_BUSY] || status[BIT_QUEUED]) && reads < 5000);
    endtask

    // Fill or read the page buffer through the stepping data register
    logic [7:0] page [256];
    logic [7:0] buffer [256];

    task automatic fill_buffer(input int seed);
        write_register(ADDRESS_BUFFER_INDEX, 32'd0);
        for (int w = 0; w < 64; w++) begin
            for (int b = 0; b < 4; b++)
                page[4 * w + b] = 8'(seed * 37 + (4 * w + b) * 13 + (4 * w + b) / 7);
            write_register(ADDRESS_BUFFER_DATA, {page[4 * w], page[4 * w + 1], page[4 * w + 2], page[4 * w + 3]});
        end
    endtask

    task automatic read_buffer();
        logic [31:0] value;
        write_register(ADDRESS_BUFFER_INDEX, 32'd0);
        for (int w = 0; w < 64; w++) begin
            read_register(ADDRESS_BUFFER_DATA, value);
            {buffer[4 * w], buffer[4 * w + 1], buffer[4 * w + 2], buffer[4 * w + 3]} = value;
        end
    endtask

    // Run a whole command and return its final status
    logic [31:0] status;
    logic [31:0] value;
    int reads;
    int sent;
    int refusals = 0;
    int errors;
    bit cut_at_once;

    task automatic run_command(input logic [23:0] address, input logic [7:0] opcode, input int bytes);
        write_register(ADDRESS_FLASH_ADDRESS, {8'd0, address});
        command(opcode, bytes);
        wait_done(status, reads);
    endtask

    // Expect a command to be refused without reaching the flash
    task automatic refuse(input logic [23:0] address, input logic [7:0] opcode, input int bytes, input string what);
        sent = flash.commands();
        write_register(ADDRESS_FLASH_ADDRESS, {8'd0, address});
        command(opcode, bytes);
        read_register(ADDRESS_STATUS, status);
        refusals++;
        repeat (200) @(negedge clk);
        check(status[BIT_REFUSED] && !status[BIT_BUSY] && status[15:8] == 8'(refusals) && flash.commands() == sent,
              $sformatf("%s refused, counted and not sent (status 0x%08h)", what, status));
    endtask

    // Expect a program or erase to be sent whole
    realtime write_rise;

    task automatic accept_write(input logic [23:0] address, input logic [7:0] opcode, input int bytes,
                                input string what);
        run_command(address, WRITE_ENABLE, 0);
        sent = flash.commands();
        run_command(address, opcode, bytes);
        write_rise = flash.commands() > sent ? flash.log_time[sent] : 0.0;
        check(!status[BIT_REFUSED] && flash.commands() > sent && flash.log_opcode[sent] == opcode
              && flash.log_address[sent] == address && flash.log_bytes[sent] == (opcode == PROGRAM ? bytes : 0),
              $sformatf("%s sent (status 0x%08h)", what, status));
    endtask

    function automatic int last_opcode_count(input logic [7:0] opcode, input int from);
        int total;
        total = 0;
        for (int i = from; i < flash.commands(); i++)
            if (flash.log_opcode[i] == opcode)
                total++;
        return total;
    endfunction

    task automatic reset_pulse();
        #3;
        rst = 1'b1;
        #0.5;
        cut_at_once = flash_cs_n === 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
    endtask

    task automatic main_cases();
        int polls_before;

        $display("  reset values");
        for (int r = 0; r < 5; r++) begin
            // The page buffer is undefined after power-up, so its data register is left out
            if (r != 2) begin
                read_register(ADDRESS_FLASH_ADDRESS + 7'(r), value);
                check(value == 32'd0, $sformatf("register 0x%02h reads 0x%08h after reset", 8'h30 + r, value));
            end
        end
        check(flash_cs_n === 1'b1, "select high while idle");

        $display("  page buffer");
        fill_buffer(1);
        read_register(ADDRESS_BUFFER_INDEX, value);
        check(value == 32'd0, "64 writes step the index round to 0");
        write_register(ADDRESS_BUFFER_INDEX, 32'hFFFF_FFC5);
        read_register(ADDRESS_BUFFER_INDEX, value);
        check(value == 32'd5, $sformatf("index keeps bits 5:0 (0x%08h)", value));
        read_buffer();
        errors = 0;
        for (int b = 0; b < 256; b++)
            if (buffer[b] !== page[b])
                errors++;
        check(errors == 0, $sformatf("buffer reads back (%0d bytes wrong)", errors));

        $display("  identification and status");
        sent = flash.commands();
        run_command(24'h0, IDENTIFY, 3);
        write_register(ADDRESS_BUFFER_INDEX, 32'd0);
        read_register(ADDRESS_BUFFER_DATA, value);
        check(value[31:8] == 24'hEF4018, $sformatf("identification 0x%06h in buffer bytes 0 to 2", value[31:8]));
        check(flash.commands() == sent + 1 && flash.log_opcode[sent] == IDENTIFY && flash.log_bits[sent] == 32,
              "one identification frame of 4 bytes");
        run_command(24'h0, READ_STATUS, 1);
        check(status[23:16] == 8'h00 && !status[BIT_REFUSED], $sformatf("status byte 0x%02h", status[23:16]));
        run_command(24'h0, WRITE_ENABLE, 0);
        run_command(24'h0, READ_STATUS, 1);
        check(status[23:16] == 8'h02 && flash_write_enabled, "write enable sets the latch");
        run_command(24'h0, WRITE_DISABLE, 0);
        run_command(24'h0, READ_STATUS, 1);
        check(status[23:16] == 8'h00 && !flash_write_enabled, "write disable clears it");

        $display("  page program and read back");
        fill_buffer(2);
        polls_before = poll_times.size();
        accept_write(24'h000100, PROGRAM, 256, "page program of 256 bytes at 0x000100");
        errors = 0;
        for (int b = 0; b < 256; b++)
            if (flash.peek(32'h100 + b) !== page[b])
                errors++;
        check(errors == 0, $sformatf("flash holds the buffer, first byte at the lowest address (%0d wrong)", errors));
        check(status[23:16] == 8'h00 && !status[BIT_LIMIT], "done with the poll that read the write finished");
        check(poll_times.size() - polls_before >= 2, $sformatf("%0d status polls", poll_times.size() - polls_before));
        if (poll_times.size() - polls_before >= 2) begin
            check(cycles_between(write_rise, poll_times[polls_before]) == POLL_GAP,
                  $sformatf("first poll %0.2f us after the program frame",
                            (poll_times[polls_before] - write_rise) / 1000.0));
            check(cycles_between(poll_times[polls_before], poll_times[polls_before + 1]) == POLL_GAP + 65,
                  $sformatf("one poll every %0.2f us", (poll_times[polls_before + 1] - poll_times[polls_before]) / 1000.0));
            check(cycles_between(0.0, poll_lengths[polls_before]) == 65,
                  $sformatf("select low for %0.2f us per poll", poll_lengths[polls_before] / 1000.0));
        end
        fill_buffer(3);
        run_command(24'h000100, READ, 256);
        read_buffer();
        errors = 0;
        for (int b = 0; b < 256; b++)
            if (buffer[b] !== flash.peek(32'h100 + b))
                errors++;
        check(errors == 0, $sformatf("read of 256 bytes fills the buffer from byte 0 (%0d wrong)", errors));
        fill_buffer(4);
        accept_write(24'h0002F0, PROGRAM, 16, "page program of the last 16 bytes of a page");
        check(flash.peek(32'h2F0) == page[0] && flash.peek(32'h2FF) == page[15] && flash.peek(32'h300) == 8'hFF,
              "the 16 bytes land at 0x0002F0 and stop at the page end");

        $display("  reads anywhere, including the protected regions");
        flash.poke(32'hFFFF00, 8'hA5);
        flash.poke(32'h400000, 8'h5A);
        run_command(24'hFFFF00, READ, 4);
        write_register(ADDRESS_BUFFER_INDEX, 32'd0);
        read_register(ADDRESS_BUFFER_DATA, value);
        check(value == 32'hA5FF_FFFF, $sformatf("jump table page reads 0x%08h", value));
        run_command(24'h3FFFFE, READ, 4);
        write_register(ADDRESS_BUFFER_INDEX, 32'd0);
        read_register(ADDRESS_BUFFER_DATA, value);
        check(value == 32'hFFFF_5AFF, $sformatf("read across 0x400000 gives 0x%08h", value));
        sent = flash.commands();
        run_command(24'h000000, READ, 0);
        check(flash.commands() == sent + 1 && flash.log_bits[sent] == 32, "a read of 0 bytes sends its header");

        $display("  erases");
        accept_write(24'h000123, SECTOR_ERASE, 0, "sector erase at 0x000123");
        check(flash.peek(32'h100) == 8'hFF && flash.peek(32'h1F0) == 8'hFF, "sector 0 erased");
        flash.poke(32'h3F1234, 8'h00);
        flash.poke(32'h3EFFFF, 8'h00);
        accept_write(24'h3F0000, BLOCK_ERASE, 0, "block erase of the last block below the golden image");
        check(flash.peek(32'h3F1234) == 8'hFF && flash.peek(32'h3EFFFF) == 8'h00, "only that block erased");
        accept_write(24'h3FF000, SECTOR_ERASE, 0, "sector erase of the last sector below the golden image");
        accept_write(24'h800000, SECTOR_ERASE, 0, "sector erase at the start of the free region");
        accept_write(24'h800000, BLOCK_ERASE, 0, "block erase at the start of the free region");
        accept_write(24'hFEF000, SECTOR_ERASE, 0, "sector erase just below the last sector");
        accept_write(24'hFE0000, BLOCK_ERASE, 0, "block erase just below the last sector");

        $display("  programs at the edges of the protected regions");
        accept_write(24'h3FFF00, PROGRAM, 256, "page program of the last page below the golden image");
        accept_write(24'h3FFFFF, PROGRAM, 1, "one byte at 0x3FFFFF");
        accept_write(24'h800000, PROGRAM, 1, "one byte at 0x800000");
        accept_write(24'hFEFFFF, PROGRAM, 1, "one byte at 0xFEFFFF");

        $display("  refusals");
        run_command(24'h0, WRITE_ENABLE, 0);
        refuse(24'h400000, PROGRAM, 1, "page program at 0x400000");
        refuse(24'h4000F0, PROGRAM, 16, "page program inside the golden image");
        refuse(24'h7FFF00, PROGRAM, 256, "page program of the last golden page");
        refuse(24'hFF0000, PROGRAM, 1, "page program at 0xFF0000");
        refuse(24'hFFFF00, PROGRAM, 58, "page program of the jump table");
        refuse(24'hFFFFFF, PROGRAM, 1, "page program of the last byte");
        refuse(24'h400000, SECTOR_ERASE, 0, "sector erase at 0x400000");
        refuse(24'h7FF000, SECTOR_ERASE, 0, "sector erase of the last golden sector");
        refuse(24'h7FFFFF, SECTOR_ERASE, 0, "sector erase at 0x7FFFFF");
        refuse(24'hFF0000, SECTOR_ERASE, 0, "sector erase at 0xFF0000");
        refuse(24'hFFFF00, SECTOR_ERASE, 0, "sector erase of the jump table");
        refuse(24'h400000, BLOCK_ERASE, 0, "block erase at 0x400000");
        refuse(24'h7F0000, BLOCK_ERASE, 0, "block erase of the last golden block");
        refuse(24'h5ABCDE, BLOCK_ERASE, 0, "block erase inside the golden image");
        refuse(24'hFF0000, BLOCK_ERASE, 0, "block erase of the last sector");
        refuse(24'h0000F0, PROGRAM, 32, "page program running past its page");
        refuse(24'h000000, PROGRAM, 0, "page program of 0 bytes");
        refuse(24'h000000, READ, 257, "read of 257 bytes");
        refuse(24'h000000, READ, 511, "read of 511 bytes");
        refuse(24'h000000, 8'h01, 1, "status register write (0x01)");
        refuse(24'h000000, 8'hC7, 0, "chip erase (0xC7)");
        refuse(24'h000000, 8'h60, 0, "chip erase (0x60)");
        refuse(24'h000000, 8'h0B, 4, "fast read (0x0B)");
        refuse(24'h000000, 8'h52, 0, "32 KB erase (0x52)");
        refuse(24'h000000, 8'hB9, 0, "deep power-down (0xB9)");
        refuse(24'h000000, 8'h00, 0, "opcode 0x00");
        refuse(24'h000000, 8'hFF, 0, "opcode 0xFF");
        check(flash.peek(32'h400000) == 8'h5A && flash.peek(32'hFFFF00) == 8'hA5, "protected bytes untouched");
        run_command(24'h0, READ_STATUS, 1);
        check(!status[BIT_REFUSED] && status[15:8] == 8'(refusals) && status[23:16] == 8'h02,
              "an accepted command clears the refusal flag and keeps the count");
        run_command(24'h0, WRITE_DISABLE, 0);

        $display("  commands queued behind an erase");
        write_register(ADDRESS_BUFFER_INDEX, 32'd3);
        run_command(24'h0, WRITE_ENABLE, 0);
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0080_0000);
        sent = flash.commands();
        command(BLOCK_ERASE, 0);
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0000_0100);
        command(READ, 8);
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0000_0200);
        read_register(ADDRESS_STATUS, status);
        check(status[BIT_BUSY] && status[BIT_QUEUED] && !status[BIT_REFUSED],
              $sformatf("read queued behind the erase (0x%08h)", status));
        command(READ_STATUS, 1);
        read_register(ADDRESS_STATUS, status);
        refusals++;
        check(status[BIT_REFUSED] && status[BIT_QUEUED] && status[15:8] == 8'(refusals),
              $sformatf("a second command while one is queued is refused (0x%08h)", status));

        $display("  page buffer while a command waits");
        write_register(ADDRESS_BUFFER_DATA, 32'h1234_5678);
        read_register(ADDRESS_BUFFER_DATA, value);
        check(value == 32'd0, "buffer reads zero");
        read_register(ADDRESS_BUFFER_INDEX, value);
        refusals += 2;
        check(value == 32'd3, $sformatf("the index did not step (%0d)", value));
        read_register(ADDRESS_STATUS, status);
        check(status[15:8] == 8'(refusals), $sformatf("both accesses counted as refused (%0d)", status[15:8]));
        write_register(ADDRESS_BUFFER_INDEX, 32'd7);
        read_register(ADDRESS_BUFFER_INDEX, value);
        read_register(ADDRESS_STATUS, status);
        check(value == 32'd7 && status[15:8] == 8'(refusals) && status[BIT_BUSY],
              "the index can be written meanwhile, and that is no refusal");
        wait_done(status, reads);
        for (int i = sent; i < flash.commands(); i++)
            if (flash.log_opcode[i] != READ_STATUS)
                $display("    flash frame %0d: opcode 0x%02h address 0x%06h, %0d data bytes", i, flash.log_opcode[i],
                         flash.log_address[i], flash.log_bytes[i]);
        check(flash.commands() >= sent + 2 && flash.log_opcode[sent] == BLOCK_ERASE
              && flash.log_opcode[flash.commands() - 1] == READ && flash.log_address[flash.commands() - 1] == 24'h000100,
              "the queued read went out after the erase, at the address it was written with");
        check(last_opcode_count(READ_STATUS, sent) >= 5, $sformatf("erase of 200 us took %0d polls",
                                                                 last_opcode_count(READ_STATUS, sent)));
        write_register(ADDRESS_BUFFER_INDEX, 32'd0);
        read_buffer();
        check({buffer[0], buffer[1], buffer[2], buffer[3], buffer[4], buffer[5], buffer[6], buffer[7]}
              == {flash.peek(32'h100), flash.peek(32'h101), flash.peek(32'h102), flash.peek(32'h103),
                  flash.peek(32'h104), flash.peek(32'h105), flash.peek(32'h106), flash.peek(32'h107)},
              "the queued read filled buffer bytes 0 to 7");
        check({buffer[12], buffer[13], buffer[14], buffer[15]} == {page[12], page[13], page[14], page[15]},
              "the dropped write left the buffer alone");

        $display("  command queued behind a long read");
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0000_0000);
        sent = flash.commands();
        command(READ, 256);
        command(READ_STATUS, 1);
        read_register(ADDRESS_STATUS, status);
        check(status[BIT_BUSY] && status[BIT_QUEUED] && !status[BIT_REFUSED],
              $sformatf("status read queued behind a read of 256 bytes (0x%08h)", status));
        wait_done(status, reads);
        check(flash.commands() == sent + 2 && flash.log_opcode[sent] == READ && flash.log_bytes[sent] == 256
              && flash.log_opcode[sent + 1] == READ_STATUS, "both sent in order, the read whole");

        $display("  control reset during a read frame, access in the first cycle after");
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0000_0000);
        command(READ, 256);
        repeat (300) @(negedge clk);
        reset_pulse();
        check(cut_at_once, "select rose at once");
        rst = 1'b0;
        sent = flash.commands();
        pulse_access(1'b1, ADDRESS_COMMAND, {15'd0, 9'd1, READ_STATUS});
        repeat (400) @(negedge clk);
        check(flash.commands() == sent + 1 && flash.log_opcode[sent] == READ_STATUS,
              "status read written in the first cycle after the reset is sent");
        read_register(ADDRESS_STATUS, status);
        check(status[15:0] == 16'd0, $sformatf("status flags and count reset (0x%08h)", status));
        read_register(ADDRESS_FLASH_ADDRESS, value);
        check(value == 32'd0, "FLASH_ADDRESS reset");

        $display("  control reset while the port waits for an erase");
        run_command(24'h0, WRITE_ENABLE, 0);
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0081_0000);
        command(BLOCK_ERASE, 0);
        write_register(ADDRESS_FLASH_ADDRESS, 32'h0000_0100);
        command(READ, 4);
        repeat (1500) @(negedge clk);
        check(flash_busy, "the flash is erasing");
        reset_pulse();
        rst = 1'b0;
        sent = flash.commands();
        pulse_access(1'b1, ADDRESS_COMMAND, {15'd0, 9'd1, READ_STATUS});
        repeat (400) @(negedge clk);
        read_register(ADDRESS_STATUS, status);
        check(status[23:16] == 8'h03 && !status[BIT_BUSY] && !status[BIT_QUEUED],
              $sformatf("status read after the reset shows the erase going on (0x%08h)", status));
        do begin
            command(READ_STATUS, 1);
            read_register(ADDRESS_STATUS, status);
        end while (status[23:16] != 8'h00);
        check(last_opcode_count(READ, sent) == 0, "the queued read was dropped by the reset");
        fill_buffer(5);
        accept_write(24'h810000, PROGRAM, 256, "page program after the erase");
        errors = 0;
        for (int b = 0; b < 256; b++)
            if (flash.peek(32'h810000 + b) !== page[b])
                errors++;
        check(errors == 0, "programmed after the reset");
    endtask

    // A flash that never finishes its erase, with the port's poll limit made short
    task automatic limit_cases();
        $display("  erase that never finishes");
        run_command(24'h0, WRITE_ENABLE, 0);
        sent = flash.commands();
        run_command(24'h820000, BLOCK_ERASE, 0);
        check(status[BIT_LIMIT] && !status[BIT_BUSY] && status[23:16] == 8'h03,
              $sformatf("poll limit flag set and the command counted done (0x%08h)", status));
        check(last_opcode_count(READ_STATUS, sent) == POLL_LIMIT,
              $sformatf("%0d polls, the limit is %0d", last_opcode_count(READ_STATUS, sent), POLL_LIMIT));
        run_command(24'h0, READ_STATUS, 1);
        check(!status[BIT_LIMIT] && status[23:16] == 8'h03, "the next accepted command clears the flag");
    endtask

    initial begin : run
        void'($value$plusargs("label=%s", label));
        void'($value$plusargs("limit=%d", limit_case));
        $display("%s: flash port behind the register file, flash model", label);
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);

        if (limit_case == 0)
            main_cases();
        else
            limit_cases();

        $display("  closing checks");
        repeat (50) @(negedge clk);
        check(wire_errors == 0, $sformatf("frame timing as Configuration flash gives it (%0d errors)", wire_errors));
        check(flash.errors == flash.cut_commands && flash.cut_commands <= 2,
              $sformatf("flash model: %0d errors, %0d commands cut by a reset", flash.errors, flash.cut_commands));
        $display("%s: %0d passed, %0d failed", label, passed, failed);
        if (failed != 0)
            $fatal(1, "%s failed", label);
        $finish;
    end

    initial begin
        #100ms;
        $display("%s: timed out", label);
        $display("%s: %0d passed, %0d failed", label, passed, failed + 1);
        $fatal(1, "%s timed out", label);
    end

endmodule
