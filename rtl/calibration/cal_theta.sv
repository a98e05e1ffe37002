// Theta store

module cal_theta (
    input  logic               clk,
    input  logic               rst,

    input  logic               solver_write,
    input  logic               solver_input,
    input  logic signed [31:0] solver_theta [3],

    input  logic               calibrate_commit,
    input  logic               track_commit,
    input  logic               commit_input,
    input  logic               commit_bank,
    input  logic signed [31:0] track_theta [3],

    input  logic               solved_input,
    output logic signed [31:0] solved_theta [3],

    input  logic               banks_known,
    input  logic [1:0]         active_bank,

    output logic signed [31:0] theta [2][3],
    output logic signed [31:0] reference_theta [2][3],
    output logic [1:0]         no_reference
);

    // Each input keeps four slots: two that only the solver writes and two
    // that only tracking writes. Theta, the reference and the kept words are
    // pointers into them, so a commit or a take-back moves pointers and no
    // word is copied. The solver writes the calibrate slot that the
    // reference does not hold, and the commit with the bank request makes
    // that slot both theta and the reference.
    localparam logic [1:0] SLOT_TRACK_FIRST  = 2'd2;
    localparam logic [1:0] SLOT_TRACK_SECOND = 2'd3;

    (* keep *) logic signed [31:0] calibrated [2][2][3];
    (* keep *) logic signed [31:0] tracked [2][2][3];
    (* keep *) logic [1:0]         theta_slot [2], kept_slot [2];
    logic [1:0]                    free_slot [2];
    (* keep *) logic [1:0]         reference_slot, kept_reference, kept_no_reference;
    (* keep *) logic [1:0]         theta_bank, kept_bank, pending;
    (* keep *) logic               known_last;

    // Read theta, the reference and the solved words through their pointers
    for (genvar s = 0; s < 2; s++) begin : inputs
        assign free_slot[s] = theta_slot[s] == SLOT_TRACK_FIRST ? SLOT_TRACK_SECOND : SLOT_TRACK_FIRST;

        for (genvar p = 0; p < 3; p++) begin : terms
            assign theta[s][p] = theta_slot[s][1] ? tracked[s][theta_slot[s][0]][p]
                                                  : calibrated[s][theta_slot[s][0]][p];
            assign reference_theta[s][p] = calibrated[s][reference_slot[s]][p];
        end
    end

    for (genvar p = 0; p < 3; p++) begin : solved_terms
        assign solved_theta[p] = calibrated[solved_input][!reference_slot[solved_input]][p];
    end

    // The store has only the board reset, so it keeps its words through a
    // control reset. The banks are read only while the register file shows
    // them reloaded, because the synchronized status reads zero just after
    // a control reset.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int s = 0; s < 2; s++) begin
                for (int k = 0; k < 2; k++)
                    for (int p = 0; p < 3; p++) begin
                        calibrated[s][k][p] <= '0;
                        tracked[s][k][p]    <= '0;
                    end
                theta_slot[s] <= '0;
                kept_slot[s]  <= '0;
            end
            reference_slot    <= '0;
            kept_reference    <= '0;
            kept_no_reference <= '1;
            theta_bank        <= '0;
            kept_bank         <= '0;
            pending           <= '0;
            no_reference      <= '1;
            known_last        <= 1'b0;
        end else begin
            known_last <= banks_known;

            // Follow the swap, or take the kept words back after a control reset
            for (int s = 0; s < 2; s++)
                if (banks_known && pending[s]) begin
                    if (active_bank[s] == theta_bank[s]) begin
                        pending[s] <= 1'b0;
                    end else if (!known_last) begin
                        theta_slot[s]     <= kept_slot[s];
                        theta_bank[s]     <= kept_bank[s];
                        reference_slot[s] <= kept_reference[s];
                        no_reference[s]   <= kept_no_reference[s];
                        pending[s]        <= 1'b0;
                    end
                end

            // Hold the solved words until the commit
            if (solver_write)
                for (int p = 0; p < 3; p++)
                    calibrated[solver_input][!reference_slot[solver_input]][p] <= solver_theta[p];

            // Keep the words of the bank in use at either commit
            if (calibrate_commit || track_commit) begin
                kept_slot[commit_input]         <= theta_slot[commit_input];
                kept_reference[commit_input]    <= reference_slot[commit_input];
                kept_no_reference[commit_input] <= no_reference[commit_input];
                kept_bank[commit_input]         <= !commit_bank;
                theta_bank[commit_input]        <= commit_bank;
                pending[commit_input]           <= 1'b1;
            end

            // Calibrate commit, which is also the reference
            if (calibrate_commit) begin
                theta_slot[commit_input]     <= {1'b0, !reference_slot[commit_input]};
                reference_slot[commit_input] <= !reference_slot[commit_input];
                no_reference[commit_input]   <= 1'b0;
            end

            // Tracking commit into the tracking slot that theta does not hold
            if (track_commit) begin
                for (int p = 0; p < 3; p++)
                    tracked[commit_input][free_slot[commit_input][0]][p] <= track_theta[p];
                theta_slot[commit_input] <= free_slot[commit_input];
            end
        end
    end

    // Check that the two commits never meet
    // The sequencer never runs a calibrate and a tracking command together.
`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (calibrate_commit && track_commit)
            $error("cal_theta: calibrate and tracking commits on input %0d in one cycle", commit_input);
`endif

endmodule
