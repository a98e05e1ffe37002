// Converter word assembly

module capture_word (
    input  logic        clk,
    input  logic        rst,
    input  logic [63:0] history,
    input  logic [11:0] slip,
    output logic [15:0] word,
    output logic [11:0] low_last,
    output logic        ramp_ok
);

    // Lane l gives bits 4l+3..4l, taken from its history at its slip. The
    // low twelve bits of the previous word tell the trainer about carries.
    logic [15:0] word_next;
    logic [15:0] word_last;

    always_comb
        for (int l = 0; l < 4; l++)
            word_next[4*l +: 4] = history[16*l + 32'(slip[3*l +: 3]) +: 4];

    // Judge the ramp from registered words, one word after the word itself,
    // so the slip multiplexers do not share a cycle with the adder
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            word      <= '0;
            word_last <= '0;
            ramp_ok   <= 1'b0;
        end else begin
            word      <= word_next;
            word_last <= word;
            ramp_ok   <= (word == word_last + 16'd1);
        end
    end

    assign low_last = word_last[11:0];

endmodule
