// Tracking solver stand-in

// Answers a few cycles after each start with theta moved by STEP on the
// gain term, so the sequencer and the top level can be run before the
// tracking solver itself is built. It reads no sums and no basis words.
module cal_track #(
    parameter int STEP    = 0,
    parameter int LATENCY = 40
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               abort,
    input  logic [26:0]        blocks,
    input  logic [2:0]         update_shift,
    input  logic [14:0]        window_bits,
    input  logic [14:0]        step_bits,
    input  logic               saturated,
    input  logic signed [31:0] theta [3],
    input  logic signed [31:0] reference [3],
    output logic               busy,
    output logic               done,
    output logic [8:0]         sum_step,
    output logic [1:0]         sum_part,
    input  logic [63:0]        sum_data,
    output logic [11:0]        rom_address,
    input  logic [35:0]        rom_data,
    output logic signed [31:0] result [3],
    output logic               changed,
    output logic [8:0]         pairs,
    output logic               few,
    output logic [2:0]         held,
    output logic               rejected,
    output logic               clamped,
    output logic               at_window,
    output logic               correlated
);

    logic [15:0] count;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            busy    <= 1'b0;
            done    <= 1'b0;
            count   <= '0;
            changed <= 1'b0;
            pairs   <= '0;
            for (int p = 0; p < 3; p++)
                result[p] <= '0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                busy <= 1'b0;
            end else if (start && !busy) begin
                busy  <= 1'b1;
                count <= '0;
            end else if (busy) begin
                count <= count + 16'd1;
                if (count == 16'(LATENCY)) begin
                    busy      <= 1'b0;
                    done      <= 1'b1;
                    changed   <= STEP != 0 && !saturated;
                    pairs     <= 9'd433;
                    result[0] <= saturated ? theta[0] : theta[0] - 32'(STEP);
                    result[1] <= theta[1];
                    result[2] <= theta[2];
                end
            end
        end

    assign sum_step    = '0;
    assign sum_part    = '0;
    assign rom_address = '0;
    assign few         = 1'b0;
    assign held        = 3'b100;
    assign rejected    = 1'b0;
    assign clamped     = 1'b0;
    assign at_window   = 1'b0;
    assign correlated  = 1'b0;

    // Inputs that the stand-in does not read
    logic unused;
    assign unused = ^{blocks, update_shift, window_bits, step_bits, reference[0], reference[1], reference[2],
                      sum_data, rom_data};

endmodule
