// Correction chain of one input

module chain (
    input  logic        clk,
    input  logic        rst,
    input  logic [10:0] sched_count,
    input  logic        sched_run,

    input  logic        in_valid,
    input  logic [31:0] in_word,

    output logic        out_valid,
    output logic [31:0] out_word,
    output logic        out_sat,
    output logic        out_frame,
    output logic        out_frame_sat,
    output logic        out_live,
    output logic [23:0] out_index,
    output logic        out_bank,

    input  logic        coef_clk,
    input  logic        coef_we,
    input  logic        coef_bank,
    input  logic [9:0]  coef_addr,
    input  logic [71:0] coef_wdata,
    input  logic [1:0]  bank_req,
    output logic        active_bank,

    output logic        tap_valid,
    output logic        tap_first,
    output logic        tap_half,
    output logic [55:0] tap_data,
    output logic        tap_clipped,

    output logic        order_error
);

    // Block schedule, in cycles t from the first active cycle after a sync
    // (three cycles after the port sees c = 0). Block m adds 1152 m.
    //
    //   t       event
    //   166     framing starts reading, word 960 m + 991 is written at 1189
    //   169     forward transform takes element 0
    //   1233    forward element 0 leaves, elements 1 to 1023 at 1362 to 2384
    //   2386    pair reorder starts, its block is complete
    //   2389    pair unit takes step 0 and sends Z'[0] at 2426
    //   2940    natural reorder starts, bin 512 can be read from 3453
    //   2943    inverse transform takes element 0
    //   4007    inverse element 0 leaves, elements 1 to 1023 at 4136 to 5158
    //   5145    output reorder reads sample 63 of word 31 as soon as it can
    //
    // A transform sends element j of block m TRANSFORM_DELAY (41) cycles
    // after it takes element 1023 + j counted from block m. The pair start
    // waits for forward element 1023, the natural start for bin 512 (the
    // last step), and sample 63 (position 1008) sets the latency. Words stay
    // on the data slots only if the latency is 1 mod 6.
    localparam int TRANSFORM_DELAY = 41;
    localparam int PAIR_LATENCY    = 37;
    localparam int FRAME_START     = 166;
    localparam int PAIR_START      = FRAME_START + 2179 + TRANSFORM_DELAY;
    localparam int NATURAL_START   = PAIR_START + 517 + PAIR_LATENCY;
    localparam int LATENCY_LEAST   = NATURAL_START + 2138 + TRANSFORM_DELAY;
    localparam int LATENCY         = LATENCY_LEAST + (((1 - LATENCY_LEAST) % 6) + 6) % 6;
    localparam int PERIOD          = 1152;

    // Register the schedule and the input
    logic [10:0] count, count_before;
    logic        run, run_before;
    logic        word_valid [1:3];
    logic [31:0] word       [1:3];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count        <= '0;
            count_before <= '0;
            run          <= 1'b0;
            run_before   <= 1'b0;
            for (int i = 1; i <= 3; i++)
                word_valid[i] <= 1'b0;
        end else begin
            count        <= sched_count;
            count_before <= count;
            run          <= sched_run;
            run_before   <= run;
            word_valid[1] <= in_valid;
            for (int i = 2; i <= 3; i++)
                word_valid[i] <= word_valid[i-1];
        end
    end

    always_ff @(posedge clk) begin
        word[1] <= in_word;
        for (int i = 2; i <= 3; i++)
            word[i] <= word[i-1];
    end

    // Restart every unit at a sync, so block 0 follows the new schedule
    logic restart, synced, flush;

    assign restart = run && count == 11'd0 && !(run_before && count_before == 11'(PERIOD - 1));

    // Hold the units after a reset until a real sync, even if the schedule kept running
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            synced <= 1'b0;
        else if (!run)
            synced <= 1'b0;
        else if (restart)
            synced <= 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            flush <= 1'b1;
        else
            flush <= !run || restart || !synced;
    end

    // Count cycles and periods since the sync
    logic [10:0] phase;
    logic [1:0]  period;

    always_ff @(posedge clk or posedge flush) begin
        if (flush) begin
            phase  <= '0;
            period <= '0;
        end else if (phase == 11'(PERIOD - 1)) begin
            phase  <= '0;
            period <= (period == 2'd3) ? period : period + 2'd1;
        end else begin
            phase <= phase + 11'd1;
        end
    end

    // Start each reader at its fixed offset once its first block can exist
    logic frame_start, pair_start, natural_start;

    initial begin
        if (FRAME_START % PERIOD == 0 || PAIR_START % PERIOD == 0 || NATURAL_START % PERIOD == 0)
            $fatal(1, "a reader cannot start on the first cycle of a period");
    end

    // Decode each start a cycle early, so the units see a flop
    always_ff @(posedge clk or posedge flush) begin
        if (flush) begin
            frame_start   <= 1'b0;
            pair_start    <= 1'b0;
            natural_start <= 1'b0;
        end else begin
            frame_start   <= phase == 11'(FRAME_START - 1);
            pair_start    <= phase == 11'(PAIR_START % PERIOD - 1) && period >= 2'(PAIR_START / PERIOD);
            natural_start <= phase == 11'(NATURAL_START % PERIOD - 1)
                          && period >= 2'(NATURAL_START / PERIOD);
        end
    end

    // Framing
    logic               frame_valid, frame_first, frame_error;
    logic signed [15:0] frame_re, frame_im;

    chain_framing framing (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (word_valid[3]),
        .in_word     (word[3]),
        .read_start  (frame_start),
        .out_valid   (frame_valid),
        .out_first   (frame_first),
        .out_re      (frame_re),
        .out_im      (frame_im),
        .order_error (frame_error)
    );

    // Forward transform
    logic               spectrum_valid, spectrum_first, forward_error;
    logic signed [26:0] spectrum_re, spectrum_im;

    fft_sdf #(.INVERSE(0)) forward (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (frame_valid),
        .in_first    (frame_first),
        .in_re       (frame_re),
        .in_im       (frame_im),
        .out_valid   (spectrum_valid),
        .out_first   (spectrum_first),
        .out_re      (spectrum_re),
        .out_im      (spectrum_im),
        .order_error (forward_error)
    );

    // Pair order
    logic               pair_valid, pair_first, pair_order_error;
    logic signed [26:0] pair_re, pair_im;

    reorder_pair pair_order (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (spectrum_valid),
        .in_first    (spectrum_first),
        .in_re       (spectrum_re),
        .in_im       (spectrum_im),
        .read_start  (pair_start),
        .out_valid   (pair_valid),
        .out_first   (pair_first),
        .out_re      (pair_re),
        .out_im      (pair_im),
        .order_error (pair_order_error)
    );

    // Split, correction and merge
    logic               block_start;
    logic [9:0]         step_addr;
    logic [71:0]        step_coef;
    logic               merged_valid, merged_first, pair_error;
    logic [9:0]         merged_addr;
    logic signed [27:0] merged_re, merged_im;

    pair_correct pair (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (pair_valid),
        .in_first    (pair_first),
        .in_re       (pair_re),
        .in_im       (pair_im),
        .block_start (block_start),
        .coef_addr   (step_addr),
        .coef_data   (step_coef),
        .out_valid   (merged_valid),
        .out_first   (merged_first),
        .out_addr    (merged_addr),
        .out_re      (merged_re),
        .out_im      (merged_im),
        .tap_valid   (tap_valid),
        .tap_first   (tap_first),
        .tap_half    (tap_half),
        .tap_data    (tap_data),
        .order_error (pair_error)
    );

    // Flag blocks that hold a full-scale word
    chain_full_scale full_scale (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (word_valid[3]),
        .in_word     (word[3]),
        .tap_valid   (tap_valid),
        .tap_first   (tap_first),
        .tap_clipped (tap_clipped)
    );

    // Keep the active bank across a sync, only the processing reset clears it
    coef_bank coefficients (
        .clk          (clk),
        .rst          (rst),
        .write_clk    (coef_clk),
        .write_enable (coef_we),
        .write_bank   (coef_bank),
        .write_addr   (coef_addr),
        .write_data   (coef_wdata),
        .bank_req     (bank_req),
        .block_start  (block_start),
        .read_addr    (step_addr),
        .read_data    (step_coef),
        .active_bank  (active_bank)
    );

    // Natural order
    logic               natural_valid, natural_first, natural_error;
    logic signed [28:0] natural_re, natural_im;

    reorder_natural natural_order (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (merged_valid),
        .in_first    (merged_first),
        .in_addr     (merged_addr),
        .in_re       (merged_re),
        .in_im       (merged_im),
        .read_start  (natural_start),
        .out_valid   (natural_valid),
        .out_first   (natural_first),
        .out_re      (natural_re),
        .out_im      (natural_im),
        .order_error (natural_error)
    );

    // Inverse transform
    logic               time_valid, time_first, inverse_error;
    logic signed [28:0] time_re, time_im;

    fft_sdf #(.INVERSE(1)) inverse (
        .clk         (clk),
        .rst         (flush),
        .in_valid    (natural_valid),
        .in_first    (natural_first),
        .in_re       (natural_re),
        .in_im       (natural_im),
        .out_valid   (time_valid),
        .out_first   (time_first),
        .out_re      (time_re),
        .out_im      (time_im),
        .order_error (inverse_error)
    );

    // Output order and frame slots
    logic output_error;

    reorder_output #(.LATENCY(LATENCY)) output_order (
        .clk           (clk),
        .rst           (flush),
        .in_valid      (time_valid),
        .in_first      (time_first),
        .in_re         (time_re),
        .in_im         (time_im),
        .out_valid     (out_valid),
        .out_word      (out_word),
        .out_sat       (out_sat),
        .out_frame     (out_frame),
        .out_frame_sat (out_frame_sat),
        .out_live      (out_live),
        .out_index     (out_index),
        .order_error   (output_error)
    );

    // Carry the bank of each block to its frames
    // The pair unit is about two blocks ahead of the output, so the bank it
    // takes at each block start is queued until that block's first live
    // frame. Training frames report the bank in use.
    logic       bank_push;
    logic [1:0] bank_write, bank_read;
    logic [3:0] bank_queue;
    logic [7:0] frame_count;
    logic       block_bank;
    logic       block_first;

    assign block_first = out_frame && out_live && frame_count == 8'd0;

    always_ff @(posedge clk or posedge flush) begin
        if (flush) begin
            bank_push   <= 1'b0;
            bank_write  <= '0;
            bank_read   <= '0;
            bank_queue  <= '0;
            frame_count <= '0;
            block_bank  <= 1'b0;
        end else begin
            bank_push <= block_start;
            if (bank_push) begin
                bank_queue[bank_write] <= active_bank;
                bank_write             <= bank_write + 2'd1;
            end
            if (out_frame && out_live)
                frame_count <= (frame_count == 8'd191) ? 8'd0 : frame_count + 8'd1;
            if (block_first) begin
                block_bank <= bank_queue[bank_read];
                bank_read  <= bank_read + 2'd1;
            end
        end
    end

    assign out_bank = !out_live ? active_bank : block_first ? bank_queue[bank_read] : block_bank;

    // Hold any unit's order error until the processing reset
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            order_error <= 1'b0;
        else if (frame_error || forward_error || pair_order_error || pair_error
                 || natural_error || inverse_error || output_error)
            order_error <= 1'b1;
    end

endmodule
