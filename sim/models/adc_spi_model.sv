// Converter setup port model

`timescale 1ns / 1ps

module adc_spi_model #(
    parameter string NAME        = "converter",
    parameter int    SHOWN       = 8,
    parameter real   MIN_HALF_NS = 70.0,
    parameter real   SETUP_NS    = 10.0,
    parameter real   HOLD_NS     = 10.0,
    parameter real   SELECT_NS   = 20.0,
    parameter real   OUTPUT_NS   = 15.0,
    parameter bit    STUCK_LEVEL = 1'b1,
    parameter logic [7:0] CHIP_ID = 8'h5A,
    parameter bit    KEEP_TEST_PATTERN = 1'b1
) (
    input  logic rst_n = 1'b1,
    input  logic sck,
    input  logic cs_n,
    input  logic mosi,
    input  logic bus_idle,
    input  logic silent,
    output logic miso,
    output logic miso_drive,
    output logic test_ramp
);

    localparam int FRAME_BITS = 24;
    localparam logic [14:0] ADDRESS_CHIP_ID = 15'h0001;
    localparam logic [14:0] ADDRESS_TEST_PATTERN = 15'h000D;
    localparam logic [7:0] PATTERN_RAMP = 8'h0F;

    bit [7:0] registers [0:32767];

    int unsigned frames = 0;
    int unsigned reads = 0;
    int unsigned writes = 0;
    int unsigned cut_frames = 0;
    int unsigned errors = 0;
    logic [23:0] last_frame = '0;
    logic [23:0] frame_log [$];

    logic [23:0] shift = '0;
    int          bits = 0;
    logic [7:0]  answer = '0;
    bit          reading = 1'b0;
    bit          selected = 1'b0;
    realtime     last_rise = 0.0;
    realtime     last_fall = 0.0;
    realtime     last_mosi = 0.0;
    realtime     select_time = 0.0;
    realtime     deselect_time = -1.0e9;
    realtime     idle_time = -1.0e9;

    initial begin
        registers[ADDRESS_CHIP_ID] = CHIP_ID;
        miso = 1'b0;
        miso_drive = 1'b0;
    end

    assign test_ramp = registers[ADDRESS_TEST_PATTERN] == PATTERN_RAMP;

    // Return the test pattern to normal data in a converter reset, unless it is kept
    always @(negedge rst_n)
        if (rst_n === 1'b0 && !KEEP_TEST_PATTERN)
            registers[ADDRESS_TEST_PATTERN] = 8'h00;

    // Write or read one register from the bench
    task automatic poke(input logic [14:0] address, input logic [7:0] value);
        registers[address] = value;
    endtask

    function automatic logic [7:0] peek(input logic [14:0] address);
        return registers[address];
    endfunction

    task automatic error(input string text);
        errors++;
        if (errors <= SHOWN)
            $display("  %s: error at %0.1f ns: %s", NAME, $realtime, text);
    endtask

    // Start a frame
    always @(negedge cs_n) begin
        if (cs_n === 1'b0) begin
            if (sck !== 1'b0)
                error("select fell with SCK not low (mode 0)");
            if ($realtime - deselect_time < SELECT_NS)
                error($sformatf("select high for only %0.1f ns between frames", $realtime - deselect_time));
            selected = 1'b1;
            select_time = $realtime;
            bits = 0;
            shift = '0;
            reading = 1'b0;
        end
    end

    // End a frame, write on exactly 24 bits
    // A master in reset drops SCK and the select in the same step, so SCK is looked at a picosecond later.
    always @(posedge cs_n) begin
        if (selected) begin
            selected = 1'b0;
            deselect_time = $realtime;
            miso_drive = 1'b0;
            #0.001;
            if (sck !== 1'b0)
                error("select rose with SCK not low (mode 0)");
            if (bits > 0 && $realtime - last_rise < SELECT_NS)
                error($sformatf("select rose %0.1f ns after the last rising SCK", $realtime - last_rise));
            if (bits != FRAME_BITS) begin
                cut_frames++;
                error($sformatf("frame of %0d bits, not %0d", bits, FRAME_BITS));
            end else begin
                frames++;
                last_frame = shift;
                frame_log.push_back(shift);
                if (!silent && shift[23] == 1'b0) begin
                    registers[shift[22:8]] = shift[7:0];
                    writes++;
                end else if (!silent) begin
                    reads++;
                end
            end
        end
    end

    // Sample MOSI on the rising edge
    always @(posedge sck) begin
        if (selected) begin
            if (sck === 1'b1 && last_fall > select_time && $realtime - last_fall < MIN_HALF_NS)
                error($sformatf("SCK low for only %0.1f ns", $realtime - last_fall));
            if (bits == 0 && $realtime - select_time < SELECT_NS)
                error($sformatf("first rising SCK %0.1f ns after the select fell", $realtime - select_time));
            if ($realtime - last_mosi < SETUP_NS)
                error($sformatf("MOSI changed %0.1f ns before the rising SCK", $realtime - last_mosi));
            if (mosi !== 1'b0 && mosi !== 1'b1)
                error("MOSI unknown at the rising SCK");
            if (bits < FRAME_BITS)
                shift = {shift[22:0], mosi === 1'b1};
            bits++;
            if (bits == 16) begin
                reading = shift[15];
                answer = registers[shift[14:0]];
            end
        end else if (bus_idle === 1'b1) begin
            error("rising SCK while every select is high");
        end
        last_rise = $realtime;
    end

    // Shift read data out after the falling edge
    // A short high time that ends with the select is a cut frame, reported once as such.
    always @(negedge sck) begin
        realtime high_time;
        high_time = $realtime - last_rise;
        last_fall = $realtime;
        #0.001;
        if (selected && cs_n === 1'b0) begin
            if (last_rise > select_time && high_time < MIN_HALF_NS)
                error($sformatf("SCK high for only %0.1f ns", high_time));
        end else if (!selected && bus_idle === 1'b1 && $realtime - idle_time > 0.002) begin
            error("falling SCK while every select is high");
        end

        // Drive the answer a little after the edge, as a real output would
        if (selected && bits >= 16 && bits < FRAME_BITS && (reading || silent)) begin
            #(OUTPUT_NS);
            if (selected) begin
                miso = silent ? STUCK_LEVEL : answer[7];
                answer = {answer[6:0], 1'b0};
                miso_drive = 1'b1;
            end
        end
    end

    always @(posedge bus_idle)
        idle_time = $realtime;

    // Hold MOSI after the rising edge
    always @(mosi) begin
        if (selected && bits > 0 && $realtime - last_rise < HOLD_NS)
            error($sformatf("MOSI changed %0.1f ns after the rising SCK", $realtime - last_rise));
        last_mosi = $realtime;
    end

endmodule
