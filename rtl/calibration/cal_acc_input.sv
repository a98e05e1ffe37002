// Accumulator tap input

module cal_acc_input (
    input  logic        clk,
    input  logic        rst,

    input  logic        tap_valid,
    input  logic        tap_first,
    input  logic        tap_half,
    input  logic [55:0] tap_data,
    input  logic        tap_clipped,

    input  logic        run,
    input  logic        alignment_lost,
    input  logic [3:0]  shift,
    input  logic        window,
    input  logic        clean_only,
    input  logic [26:0] blocks,
    output logic        up,
    output logic        active,
    output logic        abandoned,
    output logic        skip_toggle,

    input  logic [10:0] read_pointer,
    output logic [10:0] commit_pointer,
    output logic        fifo_write,
    output logic [9:0]  fifo_address,
    output logic [74:0] fifo_data
);

    localparam int          SCALE_LATENCY = 7;
    localparam logic [10:0] LAST_TAP      = 11'd1025;
    localparam logic [10:0] FIRST_OUTPUT  = 11'd4;
    // A block of 511 entries fits while at most 1024 - 511 entries are held
    localparam logic [10:0] MOST_HELD     = 11'd513;
    localparam logic [10:0] BLOCK_ENTRIES = 11'd511;

    // Register the tap port
    // The last tap is flagged with the index, so the block choice and the
    // FIFO claim do not wait for an 11-bit compare.
    logic               in_valid, in_first, in_half, in_last, in_clipped;
    logic signed [27:0] in_re, in_im;
    logic [10:0]        in_index;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_index <= '1;
            in_last  <= 1'b0;
        end else begin
            in_valid <= tap_valid;
            in_first <= tap_valid && tap_first;
            if (tap_valid && tap_first) begin
                in_index <= '0;
                in_last  <= 1'b0;
            end else if (tap_valid && in_index != '1) begin
                in_index <= in_index + 11'd1;
                in_last  <= (in_index == LAST_TAP - 11'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        in_half    <= tap_half;
        in_clipped <= tap_clipped;
        in_re      <= tap_data[27:0];
        in_im      <= tap_data[55:28];
    end

    // Follow the start level
    // Alignment lost ends the run two cycles after the side's header bit,
    // long before a block that holds a marked word reaches the taps, and
    // the run stays abandoned until the start level falls.
    logic [3:0] scale_shift;
    logic       scale_window;
    logic       lost;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            up        <= 1'b0;
            active    <= 1'b0;
            abandoned <= 1'b0;
            lost      <= 1'b1;
        end else begin
            up        <= 1'b1;
            active    <= run && !abandoned && !lost;
            abandoned <= run && (abandoned || lost);
            lost      <= alignment_lost;
        end
    end

    always_ff @(posedge clk)
        if (run && !active && !abandoned) begin
            scale_shift  <= shift;
            scale_window <= window;
        end

    // Choose blocks
    // A block is taken at its first tap if it is not the one after a taken
    // block and the FIFO has room for all of it. A cut or broken block gives
    // way to the next one, and so does a clipped block in clean mode.
    // clean_only is read directly, like blocks, because the sequencer holds
    // both while the accumulator is busy.
    logic        taking, skip_next, room;
    logic        tap_taken;
    logic [10:0] read_pointer_late, claim_pointer;

    assign tap_taken = (in_first ? active && !skip_next && room && !(clean_only && in_clipped) : taking)
                    && in_half == in_index[0];

    // Count a block as held from its last tap here, ahead of its commit
    // A sync can cut the skipped block after one tap, so the next first tap
    // can come two cycles after the last tap of a taken block.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pointer_late <= '0;
            claim_pointer     <= '0;
            room              <= 1'b0;
        end else begin
            read_pointer_late <= read_pointer;
            if (!active)
                claim_pointer <= commit_pointer;
            else if (in_valid && tap_taken && in_last)
                claim_pointer <= claim_pointer + BLOCK_ENTRIES;
            room <= 11'(claim_pointer - read_pointer_late) <= MOST_HELD;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            taking    <= 1'b0;
            skip_next <= 1'b0;
        end else if (!active) begin
            taking    <= 1'b0;
            skip_next <= 1'b0;
        end else if (in_valid) begin
            taking <= tap_taken && !in_last;
            if (tap_taken && in_last)
                skip_next <= 1'b1;
            else if (in_first)
                skip_next <= 1'b0;
        end
    end

    // Keep the last four taps
    logic signed [27:0] earlier_re [4];
    logic signed [27:0] earlier_im [4];

    always_ff @(posedge clk)
        if (in_valid) begin
            earlier_re[0] <= in_re;
            earlier_im[0] <= in_im;
            for (int i = 1; i < 4; i++) begin
                earlier_re[i] <= earlier_re[i-1];
                earlier_im[i] <= earlier_im[i-1];
            end
        end

    // Window and scale both parts
    logic signed [17:0] scaled_re, scaled_im;
    logic               clipped_re, clipped_im;

    cal_acc_scale scale_re (
        .clk      (clk),
        .shift    (scale_shift),
        .window   (scale_window),
        .next     (in_re),
        .centre   (earlier_re[1]),
        .previous (earlier_re[3]),
        .scaled   (scaled_re),
        .clipped  (clipped_re)
    );

    cal_acc_scale scale_im (
        .clk      (clk),
        .shift    (scale_shift),
        .window   (scale_window),
        .next     (in_im),
        .centre   (earlier_im[1]),
        .previous (earlier_im[3]),
        .scaled   (scaled_im),
        .clipped  (clipped_im)
    );

    // Carry each tap's tags past the scaling
    // An entry for step k comes with the taps of step k + 1.
    logic [SCALE_LATENCY-1:0] tag_valid, tag_first, tag_taken, tag_half, tag_output, tag_last, tag_clipped;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[SCALE_LATENCY-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_first   <= {tag_first[SCALE_LATENCY-2:0], in_first};
        tag_taken   <= {tag_taken[SCALE_LATENCY-2:0], tap_taken};
        tag_half    <= {tag_half[SCALE_LATENCY-2:0], in_index[0]};
        tag_output  <= {tag_output[SCALE_LATENCY-2:0], in_index >= FIRST_OUTPUT && in_index <= LAST_TAP};
        tag_last    <= {tag_last[SCALE_LATENCY-2:0], in_last};
        tag_clipped <= {tag_clipped[SCALE_LATENCY-2:0], in_clipped};
    end

    logic out_valid, out_first, out_taken, out_half, out_output, out_last, out_clipped;

    assign out_valid   = tag_valid[SCALE_LATENCY-1];
    assign out_first   = tag_first[SCALE_LATENCY-1];
    assign out_taken   = tag_taken[SCALE_LATENCY-1];
    assign out_half    = tag_half[SCALE_LATENCY-1];
    assign out_output  = tag_output[SCALE_LATENCY-1];
    assign out_last    = tag_last[SCALE_LATENCY-1];
    assign out_clipped = tag_clipped[SCALE_LATENCY-1];

    // Hold Qu until Qv of the same step
    logic [35:0] held_u;
    logic [1:0]  clipped_u;

    always_ff @(posedge clk)
        if (out_valid && !out_half) begin
            held_u    <= {scaled_im, scaled_re};
            clipped_u <= {1'b0, clipped_re} + {1'b0, clipped_im};
        end

    // Write entries and commit whole blocks
    // A tap that is not taken, a new first tap or a stop drops the entries
    // written since the last commit.
    logic [10:0] write_pointer;
    logic        write_entry;

    assign write_entry = out_valid && out_taken && out_output && out_half;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            fifo_write     <= 1'b0;
        end else begin
            fifo_write <= active && write_entry;
            if (!active || (out_valid && (!out_taken || out_first))) begin
                write_pointer <= commit_pointer;
            end else if (write_entry) begin
                write_pointer <= write_pointer + 11'd1;
                if (out_last)
                    commit_pointer <= write_pointer + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        fifo_address <= write_pointer[9:0];
        fifo_data    <= {3'({1'b0, clipped_u} + {2'b0, clipped_re} + {2'b0, clipped_im}),
                         scaled_im, scaled_re, held_u};
    end

    // Mark each clipped block passed over between the first and last summed block
    // The marks follow the tap stream behind the scaling, so each clipped
    // first tap is ordered against the commits around it. The sums take the
    // first blocks committed in a run, so the marks stop once the block that
    // ends the accumulation is committed. A clipped block ahead of the first
    // commit is not marked.
    logic [26:0] commits;
    logic        committed;

    // Clear the commit count without the unit reset, so the clear maps onto
    // the flops' own set and reset line and not onto a LUT per bit
    always_ff @(posedge clk)
        if (!active)
            commits <= '0;
        else if (write_entry && out_last && commits != blocks)
            commits <= commits + 27'd1;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            committed   <= 1'b0;
            skip_toggle <= 1'b0;
        end else if (!active) begin
            committed <= 1'b0;
        end else begin
            if (write_entry && out_last)
                committed <= 1'b1;
            if (clean_only && out_valid && out_first && out_clipped && committed && commits != blocks)
                skip_toggle <= !skip_toggle;
        end
    end

endmodule
