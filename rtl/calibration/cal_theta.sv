// Theta store

module cal_theta (
    input  logic               clk,
    input  logic               rst,

    input  logic               solver_write,
    input  logic               solver_input,
    input  logic signed [31:0] solver_theta [3],

    input  logic               track_write,
    input  logic               track_input,
    input  logic               track_bank,
    input  logic signed [31:0] track_theta [3],

    input  logic               banks_known,
    input  logic [1:0]         active_bank,

    output logic signed [31:0] theta [2][3],
    output logic signed [31:0] reference_theta [2][3],
    output logic [1:0]         no_reference
);

    logic signed [31:0] kept [2][3];
    logic [1:0]         theta_bank, kept_bank;
    logic [1:0]         pending;
    logic               known_last;

    // The store has only the board reset, so it keeps its words through a
    // control reset. The banks are read only while the register file shows
    // them reloaded, because the synchronized status reads zero just after
    // a control reset.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int s = 0; s < 2; s++)
                for (int p = 0; p < 3; p++) begin
                    theta[s][p]           <= '0;
                    kept[s][p]            <= '0;
                    reference_theta[s][p] <= '0;
                end
            theta_bank   <= '0;
            kept_bank    <= '0;
            pending      <= '0;
            no_reference <= '1;
            known_last   <= 1'b0;
        end else begin
            known_last <= banks_known;

            // Follow the swap, or take the kept word back after a control reset
            for (int s = 0; s < 2; s++)
                if (banks_known && pending[s]) begin
                    if (active_bank[s] == theta_bank[s]) begin
                        pending[s] <= 1'b0;
                    end else if (!known_last) begin
                        for (int p = 0; p < 3; p++)
                            theta[s][p] <= kept[s][p];
                        theta_bank[s] <= kept_bank[s];
                        pending[s]    <= 1'b0;
                    end
                end

            // Calibrate commit, which is also the reference
            // The calibrate command writes theta at its solve, ahead of its
            // build and swap, so the kept word is set equal to it and a
            // control reset leaves nothing to take back.
            if (solver_write) begin
                for (int p = 0; p < 3; p++) begin
                    theta[solver_input][p]           <= solver_theta[p];
                    kept[solver_input][p]            <= solver_theta[p];
                    reference_theta[solver_input][p] <= solver_theta[p];
                end
                pending[solver_input]      <= 1'b0;
                no_reference[solver_input] <= 1'b0;
            end

            // Tracking commit with its bank request
            if (track_write) begin
                for (int p = 0; p < 3; p++) begin
                    kept[track_input][p]  <= theta[track_input][p];
                    theta[track_input][p] <= track_theta[p];
                end
                kept_bank[track_input]  <= !track_bank;
                theta_bank[track_input] <= track_bank;
                pending[track_input]    <= 1'b1;
            end
        end
    end

endmodule
