// Converter test pattern flags

module adc_test_pattern (
    input  logic       clk,
    input  logic       rst,
    input  logic       sck,
    input  logic       mosi,
    input  logic [3:0] cs_n,
    output logic [3:0] test_pattern
);

    // Read bit 0 and address 0x000D, a write to the test pattern register
    localparam logic [15:0] PATTERN_WRITE = 16'h000D;

    // Resample the master pins
    // A control reset raises the selects and drops SCK asynchronously, while
    // this unit runs on through it, so the pins pass two flops first.
    logic       sck_seen;
    logic       mosi_seen;
    logic [3:0] cs_seen;

    sync_2ff #(.WIDTH(6), .RESET_VALUE(6'b001111)) pins (
        .clk (clk),
        .rst (rst),
        .d   ({sck, mosi, cs_n}),
        .q   ({sck_seen, mosi_seen, cs_seen})
    );

    // Shift the frame in as the converter does
    logic        sck_last;
    logic [3:0]  cs_last;
    logic [4:0]  bits;
    logic [23:0] frame;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sck_last     <= 1'b0;
            cs_last      <= '1;
            bits         <= '0;
            frame        <= '0;
            test_pattern <= '0;
        end else begin
            sck_last <= sck_seen;
            cs_last  <= cs_seen;

            if (&cs_seen) begin
                bits <= '0;
            end else if (sck_seen && !sck_last && bits != 5'd31) begin
                bits  <= bits + 5'd1;
                frame <= {frame[22:0], mosi_seen};
            end

            // Take a whole frame when its select rises, a cut frame never
            for (int c = 0; c < 4; c++)
                if (cs_seen[c] && !cs_last[c] && bits == 5'd24 && frame[23:8] == PATTERN_WRITE)
                    test_pattern[c] <= (frame[7:0] != 8'h00);
        end
    end

endmodule
