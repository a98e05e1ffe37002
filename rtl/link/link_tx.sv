// Link transmitter

module link_tx (
    input  logic        clk,
    input  logic        rst,
    input  logic        link_rst,
    input  logic        eclk,

    input  logic [10:0] sched_count,
    input  logic        out_valid,
    input  logic [31:0] out_word,
    input  logic        out_frame,
    input  logic        out_frame_sat,
    input  logic        out_live,
    input  logic [23:0] out_index,
    input  logic        frame_bank,
    input  logic        alignment_lost,
    input  logic        calibrating,
    input  logic [7:0]  training_blocks,
    input  logic        test_pattern,

    output logic [7:0]  lane,
    output logic        frame,
    output logic        link_clk,
    output logic        order_error,
    output logic        header_lost
);

    localparam logic [3:0]  DATA_MARK     = 4'b1010;
    localparam logic [3:0]  TRAINING_MARK = 4'b0101;
    localparam logic [31:0] TRAINING_WORD = 32'h3c3c3c3c;

    logic pattern_lost;

    // Register the schedule and the chain outputs next to the pins
    // The count arrives from the capture, which sits far from the link, so
    // only its two decoded states cross in a cycle of their own. Everything
    // else takes the same cycle to keep the words on their slots.
    logic        count_zero;
    logic        count_last;
    logic        word_valid;
    logic [31:0] word;
    logic        frame_mark;
    logic        frame_sat;
    logic        frame_data;
    logic [23:0] frame_index;
    logic        bank;
    logic        lost;
    logic        injecting;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count_zero <= 1'b1;
            count_last <= 1'b0;
            word_valid <= 1'b0;
            frame_mark <= 1'b0;
            frame_sat  <= 1'b0;
            frame_data <= 1'b0;
            bank       <= 1'b0;
            lost       <= 1'b1;
            injecting  <= 1'b0;
        end else begin
            count_zero <= (sched_count == '0);
            count_last <= (sched_count == 11'd1151);
            word_valid <= out_valid;
            frame_mark <= out_frame;
            frame_sat  <= out_frame_sat;
            frame_data <= out_live;
            bank       <= frame_bank;
            lost       <= alignment_lost || pattern_lost;
            injecting  <= calibrating;
        end
    end

    always_ff @(posedge clk) begin
        word        <= out_word;
        frame_index <= out_index;
    end

    logic [2:0]  slot;
    logic [2:0]  slot_last;
    logic [2:0]  place;
    logic [2:0]  place_last;
    logic        tx_frame;
    logic        frame_live;
    logic        restart_frame;

    // Follow the count modulo 6 with a small counter, which restarts with
    // the count at every sync. A divider here does not meet the clock.
    assign slot = (count_zero || slot_last == 3'd5) ? 3'd0 : slot_last + 3'd1;
    wire header_slot = (slot == 3'd0);

    // Finish every frame that was started
    // A sync off the old frame grid (the first after a processing reset)
    // would cut the frame in progress. Its remaining words are sent as
    // training words instead, and the frame lane then stays low until the
    // next header slot of the new grid. Place 5 also stands for no frame.
    wire in_frame    = (place_last != 3'd5);
    wire send_header = header_slot && !in_frame;

    assign place = in_frame ? place_last + 3'd1 : (header_slot ? 3'd0 : 3'd5);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_last  <= 3'd5;
            place_last <= 3'd5;
        end else begin
            slot_last  <= slot;
            place_last <= place;
        end
    end

    // Tell a sync from the wrap of a running schedule
    // At a sync the chain still sends the header of a frame from the old
    // schedule and is flushed before its data words, so that frame is sent
    // as a training frame.
    logic count_was_last;
    wire  restart = count_zero && !count_was_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            count_was_last <= 1'b0;
        else
            count_was_last <= count_last;
    end

    // Hold alignment lost after a test pattern
    // A pattern word takes up to 5142 cycles to the pins, so the flag is
    // held for five blocks after the converter is switched back. A sync
    // flushes the chain and ends the hold, unless the flag fell so shortly
    // before it that sample zero may still be a pattern word.
    localparam logic [12:0] PATTERN_HOLD  = 13'd5760;
    localparam logic [12:0] PATTERN_GUARD = 13'd16;

    logic [12:0] pattern_hold;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pattern_hold <= '0;
            pattern_lost <= 1'b0;
        end else begin
            if (test_pattern)
                pattern_hold <= PATTERN_HOLD;
            else if (restart && pattern_hold <= PATTERN_HOLD - PATTERN_GUARD)
                pattern_hold <= '0;
            else if (pattern_hold != '0)
                pattern_hold <= pattern_hold - 13'd1;
            pattern_lost <= test_pattern || pattern_hold != '0;
        end
    end

    assign header_lost = lost;

    // Send the first blocks after a sync as training frames
    // The block count is loaded on every cycle until the first data frame
    // after the sync, which comes 853 frames later, so it is taken long
    // after the register crossing has settled.
    logic        live_header;
    logic        training_armed;
    logic [15:0] training_total;
    logic [15:0] training_left;
    logic        training_more;

    assign live_header = send_header && frame_mark && frame_data && !restart;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            training_total <= '0;
            training_armed <= 1'b0;
            training_left  <= '0;
            training_more  <= 1'b0;
        end else begin
            training_total <= {1'b0, training_blocks, 7'd0} + {2'b0, training_blocks, 6'd0};

            if (restart)
                training_armed <= 1'b1;
            else if (live_header)
                training_armed <= 1'b0;

            if (training_armed && !live_header)
                training_left <= training_total;
            else if (live_header && training_more)
                training_left <= training_left - 16'd1;

            training_more <= (training_left != '0);
        end
    end

    // Choose the word of each slot
    // The choice is registered on its own and applied beside the pins, so
    // the slot logic drives four flip-flops rather than every lane of the
    // pin column.
    logic        pick_data_header;
    logic        pick_training_header;
    logic        pick_word;
    logic        pick_training_word;
    logic [31:0] data_word;
    logic [27:0] header_fields;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pick_data_header     <= 1'b0;
            pick_training_header <= 1'b0;
            pick_word            <= 1'b0;
            pick_training_word   <= 1'b0;
            tx_frame             <= 1'b0;
            frame_live           <= 1'b0;
            restart_frame        <= 1'b0;
            order_error          <= 1'b0;
        end else begin
            tx_frame <= send_header;
            if (header_slot) begin
                frame_live    <= live_header && !training_more;
                restart_frame <= restart;
            end

            pick_data_header     <= 1'b0;
            pick_training_header <= 1'b0;
            pick_word            <= 1'b0;
            pick_training_word   <= 1'b0;
            if (live_header && !training_more)
                pick_data_header <= 1'b1;
            else if (send_header)
                pick_training_header <= 1'b1;
            else if (frame_live && word_valid)
                pick_word <= 1'b1;
            else
                pick_training_word <= 1'b1;

            // Flag a header or data word outside its slot
            // The frame that a sync starts is skipped, because the chain is
            // still flushing the old schedule during it.
            if (!restart && !(restart_frame && !header_slot) &&
                ((frame_mark && !header_slot) || (word_valid && header_slot) ||
                 (frame_live && !header_slot && !word_valid)))
                order_error <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        data_word     <= word;
        header_fields <= {frame_sat, lost, injecting, bank, frame_index};
    end

    // Build the word beside the pins
    // The lanes and the frame lane of the left link span rows 38 to 92 of
    // its pin column, so only registered choices and fields reach this
    // stage. It adds one cycle to both links alike.
    logic [31:0] pin_word;
    logic        pin_frame;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pin_word  <= '0;
            pin_frame <= 1'b0;
        end else begin
            pin_word  <= ({32{pick_data_header}}     & {DATA_MARK, header_fields}) |
                         ({32{pick_training_header}} & {TRAINING_MARK, 1'b0, header_fields[26:24], 24'd0}) |
                         ({32{pick_word}}            & data_word) |
                         ({32{pick_training_word}}   & TRAINING_WORD);
            pin_frame <= tx_frame;
        end
    end

    // Copy the link reset beside each gearing cell
    // Each copy is set with the link reset and released one cycle after it,
    // so no net from the reset source has to span the pin column within a
    // cycle. The copies are kept apart so that each is placed next to its
    // own cell. They power up set, as the link reset does, because the
    // processing clock starts only after the link reset is already high.
    /* verilator lint_off PROCASSINIT */
    logic [9:0] gear_rst = '1;
    /* verilator lint_on PROCASSINIT */

    for (genvar g = 0; g < 10; g++) begin : gear_reset
        (* keep *)
        always_ff @(posedge clk or posedge link_rst)
            if (link_rst)
                gear_rst[g] <= 1'b1;
            else
                gear_rst[g] <= 1'b0;
    end

    // Send each lane lowest bit first
    for (genvar l = 0; l < 8; l++) begin : lanes
        ODDRX2F gear (
            .SCLK (clk),
            .ECLK (eclk),
            .RST  (gear_rst[l]),
            .D0   (pin_word[4*l]),
            .D1   (pin_word[4*l+1]),
            .D2   (pin_word[4*l+2]),
            .D3   (pin_word[4*l+3]),
            .Q    (lane[l])
        );
    end

    ODDRX2F frame_gear (
        .SCLK (clk),
        .ECLK (eclk),
        .RST  (gear_rst[8]),
        .D0   (pin_frame),
        .D1   (pin_frame),
        .D2   (pin_frame),
        .D3   (pin_frame),
        .Q    (frame)
    );

    // Forward the edge clock as 1010 so it is edge-aligned with the data
    ODDRX2F clock_gear (
        .SCLK (clk),
        .ECLK (eclk),
        .RST  (gear_rst[9]),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (link_clk)
    );

endmodule
