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

    // Each input keeps three slots: the reference, which only the solver
    // writes, and two that only tracking writes. Theta and the kept word are
    // pointers into them, so a commit or a take-back moves a pointer and no
    // word is copied.
    localparam logic [1:0] SLOT_REFERENCE = 2'd0;
    localparam logic [1:0] SLOT_FIRST     = 2'd1;
    localparam logic [1:0] SLOT_SECOND    = 2'd2;

    logic signed [31:0] first [2][3], second [2][3];
    logic [1:0]         theta_slot [2], kept_slot [2];
    logic [1:0]         free_slot [2];
    logic [1:0]         theta_bank, kept_bank;
    logic [1:0]         pending;
    logic               known_last;

    // Read theta through its pointer
    for (genvar s = 0; s < 2; s++) begin : inputs
        assign free_slot[s] = theta_slot[s] == SLOT_FIRST ? SLOT_SECOND : SLOT_FIRST;

        for (genvar p = 0; p < 3; p++) begin : terms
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
                    first[s][p]           <= '0;
                    second[s][p]          <= '0;
                    reference_theta[s][p] <= '0;
                end
                theta_slot[s] <= SLOT_REFERENCE;
                kept_slot[s]  <= SLOT_REFERENCE;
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
                        theta_slot[s] <= kept_slot[s];
                        theta_bank[s] <= kept_bank[s];
                        pending[s]    <= 1'b0;
                    end
                end

            // Calibrate commit, which is also the reference
            // The calibrate command writes theta at its solve, ahead of its
            // build and swap, so the kept word is set equal to it and a
            // control reset leaves nothing to take back.
            if (solver_write) begin
                for (int p = 0; p < 3; p++)
                    reference_theta[solver_input][p] <= solver_theta[p];
                theta_slot[solver_input]   <= SLOT_REFERENCE;
                kept_slot[solver_input]    <= SLOT_REFERENCE;
                pending[solver_input]      <= 1'b0;
                no_reference[solver_input] <= 1'b0;
            end

            // Tracking commit with its bank request, into the slot that
            // neither theta nor the reference holds
            if (track_write) begin
                for (int p = 0; p < 3; p++)
                    if (free_slot[track_input] == SLOT_SECOND)
                        second[track_input][p] <= track_theta[p];
                    else
                        first[track_input][p] <= track_theta[p];
                kept_slot[track_input]  <= theta_slot[track_input];
                theta_slot[track_input] <= free_slot[track_input];
                kept_bank[track_input]  <= !track_bank;
                theta_bank[track_input] <= track_bank;
                pending[track_input]    <= 1'b1;
            end
        end
    end

    // Check that no tracking commit meets a calibrate commit over the reference
    // Such a commit would have to keep the reference word that the solver
    // overwrites in the same cycle. The sequencer never runs the solver and
    // tracking together.
`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (solver_write && track_write && solver_input == track_input
                && theta_slot[solver_input] == SLOT_REFERENCE)
            $error("cal_theta: calibrate and tracking commits on input %0d in one cycle", solver_input);
`endif

endmodule
