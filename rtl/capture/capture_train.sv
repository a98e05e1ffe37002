// Lane training, one side

module capture_train #(
    parameter int SCAN_SAMPLES  = 32,
    parameter int EYE_HALF_TAPS = 47,
    parameter int CHECK_WORDS   = 32768
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic [127:0] history,
    input  logic [11:0]  phase0_last,
    input  logic [11:0]  phase180_last,
    input  logic [1:0]   ramp_ok,

    output logic [7:0]   delay_load_n,
    output logic [7:0]   delay_move,
    output logic [7:0]   delay_down,

    output logic [55:0]  lane_delay,
    output logic [23:0]  lane_slip,
    output logic [7:0]   lane_no_edge,
    output logic         busy,
    output logic         done,
    output logic         error
);

    localparam int SETTLE        = 7;
    localparam int LANE0_SAMPLES = 31;
    localparam int SLIP_LIMIT    = 8191;
    localparam int CHECK_SKIP    = 4;
    localparam int CHECK_LAST    = CHECK_SKIP + CHECK_WORDS;
    localparam int LAST_TAP      = 127;
    localparam int SCANS         = 3;
    localparam int COUNT_BITS    = $clog2(CHECK_LAST + 1) > 13 ? $clog2(CHECK_LAST + 1) : 13;

    typedef enum logic [3:0] {
        IDLE,
        SCAN_LOAD,
        SCAN_SETTLE,
        SCAN_OBSERVE,
        SCAN_JUDGE,
        SCAN_MOVE,
        CENTRE,
        CENTRE_LOAD,
        CENTRE_MOVE,
        SLIP_NEXT,
        SLIP,
        CHECK,
        DONE,
        FAIL
    } state_t;

    state_t      state;
    logic [2:0]  lane;
    logic [COUNT_BITS-1:0] count;
    logic [1:0]  scans;
    logic [6:0]  tap;
    logic [6:0]  position;
    logic [6:0]  delay [8];
    logic [2:0]  slip [8];
    logic [7:0]  no_edge;

    // Select the lane being trained
    logic [15:0] selected;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            selected <= '0;
        else
            selected <= history[16*lane +: 16];

    // Slip candidate k is selected[k+3:k], most significant bit oldest. The
    // window four bits further back is the previous word.
    logic [7:0] step_same;
    logic [7:0] step_up;

    always_comb
        for (int k = 0; k < 8; k++) begin
            step_same[k] = (selected[k +: 4] == selected[k + 4 +: 4]);
            step_up[k]   = (selected[k +: 4] == selected[k + 4 +: 4] + 4'd1);
        end

    // Find carries from the lanes below
    logic [11:0] below;
    logic        carry;

    assign below = lane[2] ? phase180_last : phase0_last;

    always_comb
        case (lane[1:0])
            2'd0:    carry = 1'b1;
            2'd1:    carry = &below[3:0];
            2'd2:    carry = &below[7:0];
            default: carry = &below[11:0];
        endcase

    // A tap is good if some candidate only holds or counts up. The low lane
    // of a converter carries the ramp's low nibble and must count every word.
    logic [7:0] scan_ok;
    logic [7:0] slip_ok;

    assign scan_ok = (lane[1:0] == 2'd0) ? step_up : (step_same | step_up);
    assign slip_ok = carry ? step_up : step_same;

    // Track the longest good run
    logic [7:0] alive;
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
    logic       edge_seen;
    logic       carry_seen;
    logic       carry_last;
    logic [6:0] centre;
    logic [6:0] target;
    logic [6:0] low_lane_centre;

    // A run cut off by either end of the delay line is centred half an eye
    // from its one known edge
    logic [6:0] best_last;

    always_comb
        if (best_start == 7'd0 && best_last != 7'(LAST_TAP))
            centre = (best_last > 7'(EYE_HALF_TAPS)) ? best_last - 7'(EYE_HALF_TAPS) : best_last >> 1;
        else if (best_last == 7'(LAST_TAP) && best_start != 7'd0)
            centre = ({1'b0, best_start} + 8'(EYE_HALF_TAPS) <= 8'(LAST_TAP)) ?
                     best_start + 7'(EYE_HALF_TAPS) : 7'(({1'b0, best_start} + 8'(LAST_TAP)) >> 1);
        else
            centre = 7'(({1'b0, best_start} + {1'b0, best_last}) >> 1);

    function automatic logic single(input logic [7:0] bits);
        single = (bits != 8'd0) && ((bits & (bits - 8'd1)) == 8'd0);
    endfunction

    function automatic logic [2:0] lowest(input logic [7:0] bits);
        lowest = 3'd0;
        for (int k = 7; k >= 0; k--)
            if (bits[k])
                lowest = 3'(k);
    endfunction

    logic [7:0] pair;

    assign pair = {4'd0, alive[5:2]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            lane            <= '0;
            count           <= '0;
            scans           <= '0;
            tap             <= '0;
            no_edge         <= '0;
            alive           <= '1;
            run_start       <= '0;
            run_length      <= '0;
            best_start      <= '0;
            best_last       <= '0;
            best_length     <= '0;
            edge_seen       <= 1'b0;
            carry_seen      <= 1'b0;
            carry_last      <= 1'b0;
            low_lane_centre <= '0;
            target          <= '0;
            position        <= '0;
            delay_load_n    <= '1;
            delay_move      <= '0;
            busy            <= 1'b0;
            done            <= 1'b0;
            error           <= 1'b0;
            for (int l = 0; l < 8; l++) begin
                delay[l] <= '0;
                slip[l]  <= '0;
            end
        end else begin
            delay_load_n <= '1;
            delay_move   <= '0;
            count        <= count + 1'b1;
            carry_last   <= carry;

            if (start) begin
                busy    <= 1'b1;
                done    <= 1'b0;
                error   <= 1'b0;
                lane    <= '0;
                scans   <= '0;
                no_edge <= '0;
                count   <= '0;
                state   <= SCAN_LOAD;
            end else begin
                case (state)
                    // Sweep one lane through the whole delay line
                    SCAN_LOAD: begin
                        delay_load_n[lane] <= 1'b0;
                        tap                <= '0;
                        run_length         <= '0;
                        best_length        <= '0;
                        edge_seen          <= 1'b0;
                        if (count == COUNT_BITS'(3)) begin
                            count <= '0;
                            state <= SCAN_SETTLE;
                        end
                    end

                    SCAN_SETTLE:
                        if (count == COUNT_BITS'(SETTLE)) begin
                            count <= '0;
                            alive <= '1;
                            state <= SCAN_OBSERVE;
                        end

                    SCAN_OBSERVE: begin
                        alive <= alive & scan_ok;
                        if (count == COUNT_BITS'(SCAN_SAMPLES - 1))
                            state <= SCAN_JUDGE;
                    end

                    SCAN_JUDGE: begin
                        if (alive != 8'd0) begin
                            run_length <= run_length + 8'd1;
                            if (run_length == 8'd0)
                                run_start <= tap;
                            if (run_length + 8'd1 > best_length) begin
                                best_length <= run_length + 8'd1;
                                best_start  <= (run_length == 8'd0) ? tap : run_start;
                                best_last   <= tap;
                            end
                        end else begin
                            run_length <= '0;
                            edge_seen  <= 1'b1;
                        end
                        count <= '0;
                        if (tap == 7'(LAST_TAP))
                            state <= CENTRE;
                        else
                            state <= SCAN_MOVE;
                    end

                    SCAN_MOVE: begin
                        delay_move[lane] <= 1'b1;
                        tap              <= tap + 7'd1;
                        count            <= '0;
                        state            <= SCAN_SETTLE;
                    end

                    // A lane that saw no edge held one nibble for the whole
                    // scan. Scan it again, then give it the centre of the
                    // converter's low lane, which toggles on every word.
                    CENTRE: begin
                        count  <= '0;
                        target <= centre;
                        if (edge_seen) begin
                            if (lane[1:0] == 2'd0)
                                low_lane_centre <= centre;
                            scans <= '0;
                            state <= CENTRE_LOAD;
                        end else if (scans != 2'(SCANS - 1)) begin
                            scans <= scans + 2'd1;
                            state <= SCAN_LOAD;
                        end else if (lane[1:0] == 2'd0) begin
                            state <= FAIL;
                        end else begin
                            no_edge[lane] <= 1'b1;
                            target        <= low_lane_centre;
                            scans         <= '0;
                            state         <= CENTRE_LOAD;
                        end
                    end

                    CENTRE_LOAD: begin
                        delay_load_n[lane] <= 1'b0;
                        position           <= '0;
                        if (count == COUNT_BITS'(3)) begin
                            count <= '0;
                            state <= CENTRE_MOVE;
                        end
                    end

                    // Step the delay every second word
                    CENTRE_MOVE:
                        if (count[0]) begin
                            if (position != target) begin
                                delay_move[lane] <= 1'b1;
                                position         <= position + 7'd1;
                            end else if (lane == 3'd7) begin
                                delay[lane] <= position;
                                lane  <= '0;
                                count <= '0;
                                state <= SLIP_NEXT;
                            end else begin
                                delay[lane] <= position;
                                lane        <= lane + 3'd1;
                                count       <= '0;
                                state       <= SCAN_LOAD;
                            end
                        end

                    SLIP_NEXT: begin
                        alive      <= '1;
                        carry_seen <= 1'b0;
                        if (count == COUNT_BITS'(SETTLE)) begin
                            count <= '0;
                            state <= SLIP;
                        end
                    end

                    // The low lane keeps candidates k and k+4, one word
                    // apart, and the one in 2..5 is taken. A higher lane must
                    // hold its nibble and count up exactly when the lanes
                    // below wrap. A window one to three bits off can also
                    // count up at the carry, but it changes again in the next
                    // word, so a candidate is taken only after that word.
                    SLIP: begin
                        alive <= alive & slip_ok;
                        if (carry)
                            carry_seen <= 1'b1;
                        if (lane[1:0] == 2'd0) begin
                            if (count == COUNT_BITS'(LANE0_SAMPLES)) begin
                                count <= '0;
                                if (single(pair)) begin
                                    slip[lane] <= 3'd2 + lowest(pair);
                                    lane       <= lane + 3'd1;
                                    state      <= SLIP_NEXT;
                                end else begin
                                    state <= FAIL;
                                end
                            end
                        end else if (alive == 8'd0 || count == COUNT_BITS'(SLIP_LIMIT)) begin
                            state <= FAIL;
                        end else if (carry_seen && !carry_last && single(alive)) begin
                            slip[lane] <= lowest(alive);
                            count      <= '0;
                            if (lane == 3'd7) begin
                                state <= CHECK;
                            end else begin
                                lane  <= lane + 3'd1;
                                state <= SLIP_NEXT;
                            end
                        end
                    end

                    // Check whole words of both converters. Every ramp bit
                    // must change in the check, bit 15 once per 2^15 words,
                    // so that a lane out of place cannot pass it.
                    CHECK:
                        if (count > COUNT_BITS'(CHECK_SKIP) && ramp_ok != 2'b11)
                            state <= FAIL;
                        else if (count == COUNT_BITS'(CHECK_LAST))
                            state <= DONE;

                    DONE: begin
                        busy <= 1'b0;
                        done <= 1'b1;
                    end

                    FAIL: begin
                        busy  <= 1'b0;
                        error <= 1'b1;
                    end

                    default: ;
                endcase
            end
        end
    end

    always_comb
        for (int l = 0; l < 8; l++) begin
            lane_delay[7*l +: 7] = delay[l];
            lane_slip[3*l +: 3]  = slip[l];
        end

    assign lane_no_edge = no_edge;
    assign delay_down   = '0;

endmodule
