// Transform general rotation

module fft_rotate_general #(
    parameter int BIT = 6,
    parameter int WIDTH = 21
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    in_valid,
    input  logic [9:0]              in_position,
    /* verilator lint_off UNUSEDSIGNAL */ // the table needs only the low BIT + 4 bits
    input  logic [9:0]              table_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic                    out_valid,
    output logic [9:0]              out_position,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im
);

    localparam int INDEX = BIT + 4;
    localparam int DEPTH = 6;
    localparam int OPERAND = WIDTH + 1;
    localparam int PRODUCT = OPERAND + 18;

    logic [53:0] coefficient_word;
    logic signed [17:0] cosine, cosine_minus_sine, cosine_plus_sine;
    logic signed [PRODUCT-1:0] common, by_difference, by_sum;
    logic valid [DEPTH];
    logic [9:0] position [DEPTH];

    // Pass valid and position along
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 0; i < DEPTH; i++) valid[i] <= 1'b0;
        end else begin
            valid[0] <= in_valid;
            for (int i = 1; i < DEPTH; i++) valid[i] <= valid[i-1];
        end
    end

    always_ff @(posedge clk) begin
        position[0] <= in_position;
        for (int i = 1; i < DEPTH; i++) position[i] <= position[i-1];
    end

    assign out_valid = valid[DEPTH-1];
    assign out_position = position[DEPTH-1];

    // Read coefficients
    // The table is addressed two clocks ahead with the position that the
    // stage register takes next, so the word arrives together with the
    // element.
    fft_twiddle_rom #(
        .BIT(BIT)
    ) table_rom (
        .clk,
        .address(table_address[INDEX-1:0]),
        .word(coefficient_word)
    );

    assign {cosine_plus_sine, cosine_minus_sine, cosine} = coefficient_word;

    // Multiply in Gauss form
    // k0 = C (a + b), k1 = b (C - S), k2 = a (C + S), re = k0 - k1 and
    // im = k0 - k2. The rounding constant rides on k0.
    fft_multiply #(
        .DATA_WIDTH(OPERAND),
        .ROUND(1)
    ) common_product (
        .clk,
        .data(OPERAND'(in_re) + OPERAND'(in_im)),
        .coefficient(cosine),
        .product(common)
    );

    fft_multiply #(
        .DATA_WIDTH(OPERAND)
    ) difference_product (
        .clk,
        .data(OPERAND'(in_im)),
        .coefficient(cosine_minus_sine),
        .product(by_difference)
    );

    fft_multiply #(
        .DATA_WIDTH(OPERAND)
    ) sum_product (
        .clk,
        .data(OPERAND'(in_re)),
        .coefficient(cosine_plus_sine),
        .product(by_sum)
    );

    // Combine and drop 16 bits
    always_ff @(posedge clk) begin
        out_re <= WIDTH'((common - by_difference) >>> 16);
        out_im <= WIDTH'((common - by_sum) >>> 16);
    end

endmodule
