// Theta store

module cal_theta (
    input  logic               clk,
    input  logic               rst,

    input  logic signed [31:0] solver_theta [2][3],
    input  logic               calibrate_commit,
    input  logic               track_commit,
    input  logic               commit_input,
    input  logic               commit_bank,
    input  logic signed [31:0] track_theta [3],

    input  logic               banks_known,
    input  logic [1:0]         active_bank,

    output logic signed [31:0] theta [2][3],
    output logic signed [31:0] reference_theta [2][3],
    (* keep *) output logic [1:0] no_reference
);

    // Each input keeps four slots: two that only the calibrate commit writes
    // and two that only the tracking commit writes. The reference is one of
    // the calibrate slots, and theta and the kept word are pointers to the
    // reference or a tracking slot, so a commit writes the slot that nothing
    // points at and a take-back moves pointers only.
    localparam logic [1:0] SLOT_REFERENCE = 2'd0;
    localparam logic [1:0] SLOT_FIRST     = 2'd1;
    localparam logic [1:0] SLOT_SECOND    = 2'd2;

    (* keep *) logic signed [31:0] calibrated [2][2][3], first [2][3], second [2][3];
    (* keep *) logic [1:0]         theta_slot [2], kept_slot [2];
    logic [1:0]                    free_slot [2];
    (* keep *) logic [1:0]         reference_slot, kept_reference, kept_no_reference;
    (* keep *) logic [1:0]         theta_bank, kept_bank, pending;
    (* keep *) logic               known_last;

    // Read the reference and theta through their pointers
    for (genvar s = 0; s < 2; s++) begin : inputs
        assign free_slot[s] = theta_slot[s] == SLOT_FIRST ? SLOT_SECOND : SLOT_FIRST;

        for (genvar p = 0; p < 3; p++) begin : terms
            assign reference_theta[s][p] = reference_slot[s] ? calibrated[s][1][p] : calibrated[s][0][p];
            assign theta[s][p] = theta_slot[s] == SLOT_SECOND ? second[s][p] :
                                 theta_slot[s] == SLOT_FIRST  ? first[s][p]  : reference_theta[s][p];
        end
    end

    // The store has only the board reset, so it keeps its words through a
    // control reset. The banks are read only while the register file shows
    // them reloaded, because the synchronized status reads zero just after
    // a control reset.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int s = 0; s < 2; s++) begin
                for (int p = 0; p < 3; p++) begin
                    calibrated[s][0][p] <= '0;
                    calibrated[s][1][p] <= '0;
                    first[s][p]         <= '0;
                    second[s][p]        <= '0;
                end
                theta_slot[s] <= SLOT_REFERENCE;
                kept_slot[s]  <= SLOT_REFERENCE;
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

            // Keep the words of the bank in use at either commit
            if (calibrate_commit || track_commit) begin
                kept_slot[commit_input]         <= theta_slot[commit_input];
                kept_reference[commit_input]    <= reference_slot[commit_input];
                kept_no_reference[commit_input] <= no_reference[commit_input];
                kept_bank[commit_input]         <= !commit_bank;
                theta_bank[commit_input]        <= commit_bank;
                pending[commit_input]           <= 1'b1;
            end

            // Calibrate commit into the calibrate slot that the reference
            // does not hold, which becomes both theta and the reference
            for (int s = 0; s < 2; s++)
                if (calibrate_commit && commit_input == 1'(s)) begin
                    for (int p = 0; p < 3; p++)
                        if (reference_slot[s])
                            calibrated[s][0][p] <= solver_theta[s][p];
                        else
                            calibrated[s][1][p] <= solver_theta[s][p];
                    theta_slot[s]     <= SLOT_REFERENCE;
                    reference_slot[s] <= !reference_slot[s];
                    no_reference[s]   <= 1'b0;
                end

            // Tracking commit into the tracking slot that theta does not hold
            if (track_commit) begin
                for (int p = 0; p < 3; p++)
                    if (free_slot[commit_input] == SLOT_SECOND)
                        second[commit_input][p] <= track_theta[p];
                    else
                        first[commit_input][p] <= track_theta[p];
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
