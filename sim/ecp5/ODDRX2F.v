// ODDRX2F behavioural model
`timescale 1ps/1ps

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output reg Q
);

    // D0 leaves first. A word taken on one SCLK edge is sent during the
    // following SCLK cycle, in four equal slots measured from the SCLK period.
    // ECLK is only watched, because SCLK is its divide-by-2 in every legal use.
    reg [3:0] taken;
    realtime last_sclk;
    realtime sclk_period;
    integer eclk_edges;
    integer edges;

    initial begin
        Q = 1'b0;
        taken = 4'b0;
        last_sclk = 0.0;
        sclk_period = 0.0;
        eclk_edges = 0;
        edges = 0;
    end

    // Send one later slot of a word in a thread of its own. The slot is
    // dropped when an SCLK edge or RST came after the edge that scheduled
    // it, because a delayed assignment cannot be taken back and would
    // otherwise land during the reset.
    task automatic send_slot(input value, input real wait_ps, input integer scheduled);
        #(wait_ps);
        if (scheduled == edges)
            Q <= value;
    endtask

    always @(posedge ECLK)
        eclk_edges = eclk_edges + 1;

    // Hold Q low while RST is high, and measure the period afresh after it,
    // since SCLK stops with the divider reset
    always @(posedge SCLK or posedge RST) begin
        edges = edges + 1;
        if (RST) begin
            taken <= 4'b0;
            Q <= 1'b0;
            last_sclk = 0.0;
            sclk_period = 0.0;
        end else begin
            if (last_sclk > 0.0)
                sclk_period = $realtime - last_sclk;
            last_sclk = $realtime;
            if (sclk_period > 0.0 && eclk_edges == 2) begin
                Q <= taken[0];
                fork
                    send_slot(taken[1], sclk_period / 4.0, edges);
                    send_slot(taken[2], sclk_period / 2.0, edges);
                    send_slot(taken[3], 3.0 * sclk_period / 4.0, edges);
                join_none
            end else if (sclk_period > 0.0) begin
                Q <= 1'bx;
            end
            eclk_edges = 0;
            taken <= {D3, D2, D1, D0};
        end
    end

endmodule
