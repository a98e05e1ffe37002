// Tracking solver divider

module cal_track_divide (
    input  logic        clk,
    input  logic        rst,
    input  logic        load_divisor,
    input  logic        load_dividend,
    input  logic        run,
    input  logic [75:0] value,
    input  logic [7:0]  pointer,
    input  logic [9:0]  count,
    output logic        busy,
    output logic [34:0] quotient,
    output logic        remainder_nonzero
);

    logic [71:0] divisor, remainder;
    logic [75:0] dividend;
    logic [33:0] bits;
    logic        overflow;
    logic [9:0]  left;
    logic signed [8:0] position;
    logic signed [8:0] at;
    logic        next_bit, step;
    logic [72:0] widened;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [73:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    // Bring down the bit under the pointer, zero once it runs out
    assign at         = run ? $signed({pointer[7], pointer}) : position;
    assign next_bit   = at >= 0 && dividend[at[6:0]];
    assign step       = run ? count != '0 : left != '0;
    assign widened    = {remainder, next_bit};
    assign difference = {1'b0, widened} - {2'b00, divisor};

    always_ff @(posedge clk) begin
        if (load_divisor) begin
            divisor   <= value[71:0];
            remainder <= '0;
            bits      <= '0;
            overflow  <= 1'b0;
        end else if (step) begin
            remainder <= difference[73] ? widened[71:0] : difference[71:0];
            bits      <= {bits[32:0], !difference[73]};
            overflow  <= overflow || bits[33];
        end
        if (load_dividend)
            dividend <= value;
        if (run || step)
            position <= at - 9'sd1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            left <= '0;
        else if (run)
            left <= count == '0 ? '0 : count - 10'd1;
        else if (step)
            left <= left - 10'd1;
    end

    assign busy              = left != '0;
    assign quotient          = overflow ? 35'h3ffffffff : {1'b0, bits};
    assign remainder_nonzero = remainder != '0;

endmodule
