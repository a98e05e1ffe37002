// Gray-coded counter synchronizer

module gray_sync #(
    parameter int WIDTH = 4,
    parameter bit REGISTER_OUTPUT = 1'b0
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic [WIDTH-1:0] src_count,

    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic [WIDTH-1:0] dst_count
);

    logic [WIDTH-1:0] src_gray;
    logic [WIDTH-1:0] dst_gray;

    // Encode in a flop so no combinational glitch reaches the far side
    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            src_gray <= '0;
        else
            src_gray <= src_count ^ (src_count >> 1);
    end

    sync_2ff #(.WIDTH(WIDTH)) bits (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_gray),
        .q   (dst_gray)
    );

    // Decode back to binary
    logic [WIDTH-1:0] decoded;

    always_comb
        for (int i = 0; i < WIDTH; i++)
            decoded[i] = ^(dst_gray >> i);

    // Register the decode for users far from the synchronizer
    // The count then arrives one destination cycle later.
    if (REGISTER_OUTPUT) begin : registered
        always_ff @(posedge dst_clk or posedge dst_rst)
            if (dst_rst)
                dst_count <= '0;
            else
                dst_count <= decoded;
    end else begin : direct
        assign dst_count = decoded;
    end

endmodule
