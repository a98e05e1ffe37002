// Radix-2^4 delay feedback transform

module fft_sdf #(
    parameter bit INVERSE = 0
) (
    input  logic                                  clk,
    input  logic                                  rst,
    input  logic                                  in_valid,
    input  logic                                  in_first,
    input  logic signed [(INVERSE ? 29 : 16)-1:0] in_re,
    input  logic signed [(INVERSE ? 29 : 16)-1:0] in_im,
    output logic                                  out_valid,
    output logic                                  out_first,
    output logic signed [(INVERSE ? 29 : 27)-1:0] out_re,
    output logic signed [(INVERSE ? 29 : 27)-1:0] out_im,
    output logic                                  order_error
);

    localparam int IN_WIDTH = INVERSE ? 29 : 16;
    localparam int OUT_WIDTH = INVERSE ? 29 : 27;

    // Widths per stage
    function automatic int stage_in_width(input int stage);
        stage_in_width = INVERSE ? 29 : (stage == 1) ? 16 : 16 + stage;
    endfunction

    function automatic int stage_out_width(input int stage);
        stage_out_width = INVERSE ? 29 : 17 + stage;
    endfunction

    logic                 link_valid [0:10];
    logic [9:0]           link_position [0:10];
    logic signed [28:0]   link_re [0:10];
    logic signed [28:0]   link_im [0:10];

    logic                 input_valid, input_first;
    logic signed [IN_WIDTH-1:0] input_re, input_im;
    logic [9:0]           count;
    logic                 started;

    // Register inputs
    // The inverse transform works on the swapped word (Im, Re) and swaps
    // back at the output, so the caller sees Z' in and (a', b') out.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_first <= in_first;
        input_re <= INVERSE ? in_im : in_re;
        input_im <= INVERSE ? in_re : in_im;
    end

    // Count positions and check block starts
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count <= '0;
            order_error <= 1'b0;
        end else if (input_valid) begin
            count <= count + 10'd1;
            if (input_first != (count == '0)) order_error <= 1'b1;
        end
    end

    assign link_valid[0] = input_valid;
    assign link_position[0] = count;
    assign link_re[0] = 29'(input_re);
    assign link_im[0] = 29'(input_im);

    // Stages
    for (genvar s = 1; s <= 10; s++) begin : stage
        localparam int IN = stage_in_width(s);
        localparam int BUTTERFLY = INVERSE ? 29 : IN + 1;
        localparam int OUT = stage_out_width(s);
        localparam int BIT = 10 - s;

        logic butterfly_valid;
        logic [9:0] butterfly_position;
        logic signed [BUTTERFLY-1:0] butterfly_re, butterfly_im;
        logic signed [OUT-1:0] rotated_re, rotated_im;

        fft_stage #(
            .DEPTH_LOG(BIT),
            .IN_WIDTH(IN),
            .OUT_WIDTH(BUTTERFLY),
            .HALVE(INVERSE)
        ) butterfly (
            .clk,
            .rst,
            .in_valid(link_valid[s-1]),
            .in_position(link_position[s-1]),
            .in_re(link_re[s-1][IN-1:0]),
            .in_im(link_im[s-1][IN-1:0]),
            .out_valid(butterfly_valid),
            .out_position(butterfly_position),
            .out_re(butterfly_re),
            .out_im(butterfly_im)
        );

        if (s == 2 || s == 6) begin : constant_rotation
            fft_rotate_constant #(
                .BIT(BIT),
                .WIDTH(OUT)
            ) rotation (
                .clk,
                .rst,
                .in_valid(butterfly_valid),
                .in_position(butterfly_position),
                .in_re(butterfly_re),
                .in_im(butterfly_im),
                .out_valid(link_valid[s]),
                .out_position(link_position[s]),
                .out_re(rotated_re),
                .out_im(rotated_im)
            );
        end else if (s == 4 || s == 8) begin : general_rotation
            logic [9:0] table_address;

            // Register the table address two stages early
            // The butterfly and the trivial rotation before this stage move
            // the position along on every clock, so this register holds the
            // position that link_position[s-1] - 2^BIT takes one clock later,
            // and the table can spend two clocks on its read. The check
            // below compares the two.
            always_ff @(posedge clk) begin
                table_address <= link_position[s-2] - 10'(3 * 2 ** BIT);
            end

`ifndef SYNTHESIS
            logic [9:0] table_address_seen;

            always_ff @(posedge clk) begin
                table_address_seen <= table_address;
                if (link_valid[s-1] && table_address_seen != link_position[s-1] - 10'(2 ** BIT))
                    $error("stage %0d table address %0d differs from %0d", s,
                           table_address_seen, link_position[s-1] - 10'(2 ** BIT));
            end
`endif

            fft_rotate_general #(
                .BIT(BIT),
                .WIDTH(OUT)
            ) rotation (
                .clk,
                .rst,
                .in_valid(butterfly_valid),
                .in_position(butterfly_position),
                .table_address(table_address),
                .in_re(butterfly_re),
                .in_im(butterfly_im),
                .out_valid(link_valid[s]),
                .out_position(link_position[s]),
                .out_re(rotated_re),
                .out_im(rotated_im)
            );
        end else if (s < 10) begin : trivial_rotation
            fft_rotate_trivial #(
                .BIT(BIT),
                .IN_WIDTH(BUTTERFLY),
                .OUT_WIDTH(OUT)
            ) rotation (
                .clk,
                .rst,
                .in_valid(butterfly_valid),
                .in_position(butterfly_position),
                .in_re(butterfly_re),
                .in_im(butterfly_im),
                .out_valid(link_valid[s]),
                .out_position(link_position[s]),
                .out_re(rotated_re),
                .out_im(rotated_im)
            );
        end else begin : no_rotation
            assign link_valid[s] = butterfly_valid;
            assign link_position[s] = butterfly_position;
            assign rotated_re = butterfly_re;
            assign rotated_im = butterfly_im;
        end

        assign link_re[s] = 29'(rotated_re);
        assign link_im[s] = 29'(rotated_im);
    end

    // Drive the output from block 0 on
    // The first 1023 elements after reset belong to no block and are dropped.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            started <= 1'b0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            if (link_valid[10] && link_position[10] == '0) started <= 1'b1;
            out_valid <= link_valid[10] && (started || link_position[10] == '0);
            out_first <= link_valid[10] && link_position[10] == '0;
        end
    end

    always_ff @(posedge clk) begin
        out_re <= INVERSE ? OUT_WIDTH'(link_im[10]) : OUT_WIDTH'(link_re[10]);
        out_im <= INVERSE ? OUT_WIDTH'(link_re[10]) : OUT_WIDTH'(link_im[10]);
    end

endmodule
