// Right processing clock phase check

module right_phase_check (
    input  logic left_clk,
    input  logic left_rst,

    input  logic right_clk,
    input  logic right_rst,
    output logic phase_valid,
    output logic phase_late
);

    logic beat;
    logic beat_half;
    logic early;
    logic early_last;
    logic [3:0] agree;

    // Toggle every left cycle, and copy the toggle half a cycle later. The
    // falling-edge flop is a measurement point only and feeds no logic on the
    // left side.
    always_ff @(posedge left_clk or posedge left_rst) begin
        if (left_rst)
            beat <= 1'b0;
        else
            beat <= ~beat;
    end

    // Leave the copy without a reset, because a release from the left reset
    // tree would be a half-cycle path into a flop that the floorplan fixes
    // in place, wherever the placer puts that tree. The copy follows the
    // held toggle within half a cycle.
    always_ff @(negedge left_clk)
        beat_half <= beat;

    // Sample both on the right rising edge. The two differ only when that edge
    // falls in the first half of the left cycle. Their arrivals here must lie
    // within 0.5 ns of each other, and flow/skews.csv checks that after
    // routing under the names beat and beat_half.
    logic [1:0] sampled;

    sync_2ff #(.WIDTH(2)) samples (
        .clk (right_clk),
        .rst (right_rst),
        .d   ({beat, beat_half}),
        .q   (sampled)
    );

    assign early = sampled[1] ^ sampled[0];

    // Call the phase known after sixteen equal answers
    always_ff @(posedge right_clk or posedge right_rst) begin
        if (right_rst) begin
            early_last  <= 1'b0;
            agree       <= '0;
            phase_valid <= 1'b0;
            phase_late  <= 1'b0;
        end else begin
            early_last <= early;
            if (early != early_last)
                agree <= '0;
            else if (agree != 4'hf)
                agree <= agree + 4'd1;
            phase_valid <= (agree == 4'hf);
            phase_late  <= !early_last;
        end
    end

endmodule
