// Converter capture, one side

module capture_side #(
    parameter int SCAN_SAMPLES  = 32,
    parameter int EYE_HALF_TAPS = 47,
    parameter int WAKE_CYCLES   = 2048,
    parameter int BACK_WORDS    = 6,

    // Ramp words that training compares after the slip search. Benches that
    // cannot spend the production length shorten it.
    parameter int TRAIN_CHECK_WORDS = 32768,

    // The right side follows the left start. LEAD_NOMINAL is how far its own
    // start leads the left start, in 1/256 word, and START_DELAY the cycles
    // from the chosen beat cycle to the left start.
    parameter bit FOLLOW        = 1'b0,
    parameter int LEAD_NOMINAL  = 53,
    parameter int START_DELAY   = 4
) (
    // Converter pins, only the _p side of each pair
    input  logic [1:0]  dco,
    input  logic [7:0]  lane,
    output logic [1:0]  conv_reset,

    // Processing clock domain
    input  logic        clk,
    input  logic        rst,
    input  logic        clock_rst,
    input  logic [2:0]  beat_count,
    input  logic [10:0] sched_count,
    input  logic        sched_run,
    input  logic        sched_start,
    output logic [10:0] chain_count,
    output logic        chain_run,
    output logic        chain_valid,
    output logic [31:0] chain_word,

    output logic [2:0]  beat_choice,
    output logic        beat_valid,

    input  logic        train_start,
    output logic        train_busy,
    output logic        trained,
    output logic        train_error,
    input  logic [1:0]  conv_reset_req,
    output logic        conv_reset_ack,
    input  logic        reference_clear,
    output logic        alignment_lost,
    output logic        phase_error,
    output logic [1:0]  clock_active,
    output logic [1:0]  ramp_ok,
    output logic [2:0]  word_phase,
    output logic [7:0]  phase_offset,
    (* keep *) output logic [55:0] lane_delay,
    (* keep *) output logic [23:0] lane_slip,
    (* keep *) output logic [7:0]  lane_no_edge,
    (* keep *) output logic [2:0]  pair_select,
    output logic [7:0]  reference_fraction,
    output logic        reference_taken,

    // Left start fraction, published by the left and taken by the right
    output logic [7:0]  published_fraction,
    output logic        published_valid,
    input  logic [7:0]  left_fraction,
    input  logic        left_fraction_valid,
    output logic        reference_wait,

    // Edge and word clock domain, for the snapshot memories and constraints
    output logic        edge_clk,
    output logic        word_clk,
    output logic        word_rst,
    output logic        word_ready,
    output logic [15:0] word_a,
    output logic [15:0] word_b
);

    // Start the gearing and reset converters
    logic edge_stop;
    logic gear_rst;
    logic word_hold;
    logic word_running;

    capture_gearing #(.WAKE_CYCLES(WAKE_CYCLES)) gearing (
        .clk            (clk),
        .rst            (rst),
        .conv_reset_req (conv_reset_req),
        .conv_reset_ack (conv_reset_ack),
        .conv_reset     (conv_reset),
        .word_running   (word_running),
        .edge_stop      (edge_stop),
        .gear_rst       (gear_rst),
        .word_hold      (word_hold)
    );

    // Derive the edge and word clocks
    ECLKSYNCB edge_sync (
        .ECLKI (dco[0]),
        .STOP  (edge_stop),
        .ECLKO (edge_clk)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI    (edge_clk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (word_clk)
    );

    reset_sync word_reset (
        .clk    (word_clk),
        .rst_in (word_hold),
        .rst    (word_rst)
    );

    // Capture the lanes
    logic [127:0] history;
    logic [7:0]   delay_load_n;
    logic [7:0]   delay_move;
    logic [7:0]   delay_down;

    for (genvar l = 0; l < 8; l++) begin : lanes
        capture_lane lane_input (
            .pin          (lane[l]),
            .edge_clk     (edge_clk),
            .word_clk     (word_clk),
            .word_rst     (word_rst),
            .gear_rst     (gear_rst),
            .delay_load_n (delay_load_n[l]),
            .delay_move   (delay_move[l]),
            .delay_down   (delay_down[l]),
            .history      (history[16*l +: 16])
        );
    end

    // Watch the phase-180 data clock
    logic [3:0] dco180_bits;
    logic [3:0] dco180_quiet;
    logic       dco180_toggles;

    // Put the phase-180 clock through a fixed delay like every other input
    // An IDDRX2F on a pin without a DELAYF makes nextpnr hand out the bank's
    // edge clocks in an order that leaves the bridged link without its own,
    // and packing stops.
    logic dco180_delayed;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) dco180_delay (
        .A         (dco[1]),
        .LOADN     (1'b1),
        .MOVE      (1'b0),
        .DIRECTION (1'b0),
        .Z         (dco180_delayed),
        .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F dco180_gearing (
        .D       (dco180_delayed),
        .SCLK    (word_clk),
        .ECLK    (edge_clk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .Q0      (dco180_bits[0]),
        .Q1      (dco180_bits[1]),
        .Q2      (dco180_bits[2]),
        .Q3      (dco180_bits[3])
    );

    // Count a word as quiet only when the phase-180 lanes hold still too
    // The data clock is sampled without a trained delay, and its edges lie
    // about one period from those of the edge clock. On some boards both
    // of its samples can fall on edges and read the same level, and the
    // clock alone would then look stopped while it runs. A running
    // converter's noise moves its low lane within four words, even with
    // its input at rest near zero.
    logic dco180_level;
    logic lanes180_level;

    logic [3:0] lane180_level;

    assign dco180_level = (dco180_bits == 4'b0000 || dco180_bits == 4'b1111);

    for (genvar l = 0; l < 4; l++) begin : phase180_lanes
        wire [15:0] lane_history = history[64 + 16*l +: 16];
        assign lane180_level[l] = (lane_history == 16'h0000 || lane_history == 16'hffff);
    end

    assign lanes180_level = &lane180_level;

    always_ff @(posedge word_clk or posedge word_rst) begin
        if (word_rst) begin
            dco180_quiet   <= '0;
            dco180_toggles <= 1'b0;
        end else begin
            if (dco180_level && lanes180_level)
                dco180_quiet <= (dco180_quiet == 4'hf) ? dco180_quiet : dco180_quiet + 4'd1;
            else
                dco180_quiet <= '0;
            dco180_toggles <= (dco180_quiet != 4'hf);
        end
    end

    // Pass the training request over
    // A word domain reset clears the trainer with neither result. While a
    // training is wanted the request is therefore raised again through every
    // such reset, and the handshake holds it until the word domain runs.
    logic train_wanted;
    logic train_send;
    logic train_request;
    logic train_request_busy;

    assign train_send = train_start || (train_wanted && word_hold);

    pulse_sync train_crossing (
        .src_clk   (clk),
        .src_rst   (rst),
        .src_pulse (train_send),
        .src_busy  (train_request_busy),
        .dst_clk   (word_clk),
        .dst_rst   (word_rst),
        .dst_pulse (train_request)
    );

    // Assemble words and train lanes
    logic [15:0] phase0_word;
    logic [15:0] phase180_word;
    logic [11:0] phase0_last;
    logic [11:0] phase180_last;
    logic [1:0]  converter_ramp;
    logic        train_busy_word;
    logic        train_done;
    logic        train_failed;
    logic [55:0] delays;
    logic [23:0] slips;
    logic [7:0]  no_edges;

    capture_word phase0_assembly (
        .clk       (word_clk),
        .rst       (word_rst),
        .history   (history[63:0]),
        .slip      (slips[11:0]),
        .word      (phase0_word),
        .low_last  (phase0_last),
        .ramp_ok   (converter_ramp[0])
    );

    capture_word phase180_assembly (
        .clk       (word_clk),
        .rst       (word_rst),
        .history   (history[127:64]),
        .slip      (slips[23:12]),
        .word      (phase180_word),
        .low_last  (phase180_last),
        .ramp_ok   (converter_ramp[1])
    );

    capture_train #(
        .SCAN_SAMPLES  (SCAN_SAMPLES),
        .EYE_HALF_TAPS (EYE_HALF_TAPS),
        .CHECK_WORDS   (TRAIN_CHECK_WORDS)
    ) training (
        .clk           (word_clk),
        .rst           (word_rst),
        .start         (train_request),
        .history       (history),
        .phase0_last   (phase0_last),
        .phase180_last (phase180_last),
        .ramp_ok       (converter_ramp),
        .delay_load_n  (delay_load_n),
        .delay_move    (delay_move),
        .delay_down    (delay_down),
        .lane_delay    (delays),
        .lane_slip     (slips),
        .lane_no_edge  (no_edges),
        .busy          (train_busy_word),
        .done          (train_done),
        .error         (train_failed)
    );

    // Pair b[n] with a[n]
    logic [1:0] phase0_words;
    logic       phase180_words;
    logic [9:0] latency;
    logic       pair_done;
    logic       pair_wide;

    capture_pair pairing (
        .clk              (word_clk),
        .rst              (word_rst),
        .start            (train_request),
        .trained          (train_done),
        .phase0_slip      (slips[2:0]),
        .phase0_delay     (delays[6:0]),
        .phase180_slip    (slips[14:12]),
        .phase180_delay   (delays[34:28]),
        .phase0_words     (phase0_words),
        .phase180_words   (phase180_words),
        .latency          (latency),
        .done             (pair_done),
        .wide             (pair_wide)
    );

    // Write paired words to the buffer
    logic [15:0] phase0_once;
    logic [15:0] phase0_twice;
    logic [15:0] phase180_once;
    logic [15:0] phase0_paired;
    logic [15:0] phase180_paired;
    logic [4:0]  write_count;

    always_ff @(posedge word_clk) begin
        phase0_once   <= phase0_word;
        phase0_twice  <= phase0_once;
        phase180_once <= phase180_word;
    end

    always_comb begin
        case (phase0_words)
            2'd0:    phase0_paired = phase0_word;
            2'd1:    phase0_paired = phase0_once;
            default: phase0_paired = phase0_twice;
        endcase
        phase180_paired = phase180_words ? phase180_once : phase180_word;
    end

    always_ff @(posedge word_clk or posedge word_rst) begin
        if (word_rst)
            write_count <= '0;
        else
            write_count <= write_count + 5'd1;
    end

    logic [4:0]  read_address;
    logic [31:0] read_data;

    capture_buffer buffer (
        .write_clk     (word_clk),
        .write_address (write_count),
        .write_data    ({phase180_paired, phase0_paired}),
        .read_clk      (clk),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // Pass status to the processing clock
    logic side_trained;
    logic side_busy;
    logic side_error;
    logic trained_seen;
    logic busy_seen;
    logic error_seen;
    logic dco180_seen;

    always_ff @(posedge word_clk or posedge word_rst) begin
        if (word_rst) begin
            side_trained <= 1'b0;
            side_busy    <= 1'b0;
            side_error   <= 1'b0;
        end else begin
            side_trained <= train_done && pair_done;
            side_busy    <= train_busy_word || (train_done && !pair_done);
            side_error   <= train_failed;
        end
    end

    sync_2ff #(.WIDTH(6)) status_crossing (
        .clk (clk),
        .rst (rst),
        .d   ({side_trained, side_busy, side_error, dco180_toggles, converter_ramp}),
        .q   ({trained_seen, busy_seen, error_seen, dco180_seen, ramp_ok})
    );

    // Take the static results once trained is seen. The side is called
    // ready only after the pin-time estimate has been anchored with the new
    // latency.
    logic [4:0] ready_count;
    logic       ready;
    logic       error_last;
    wire        take_results = trained_seen && ready_count == 5'd2;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_count  <= '0;
            ready        <= 1'b0;
            error_last   <= 1'b0;
            lane_delay   <= '0;
            lane_slip    <= '0;
            lane_no_edge <= '0;
            pair_select  <= '0;
        end else begin
            if (!trained_seen)
                ready_count <= '0;
            else if (ready_count != 5'd31)
                ready_count <= ready_count + 5'd1;
            ready      <= (ready_count == 5'd31);
            error_last <= error_seen;

            if (take_results) begin
                lane_delay  <= delays;
                lane_slip   <= slips;
                pair_select <= {phase180_words, phase0_words};
            end

            // Take the no-edge flags of a failed training as well. They are
            // set well before the error and cleared only by the next start,
            // so they are static when the error is seen.
            if (take_results || (error_seen && !error_last))
                lane_no_edge <= no_edges;
        end
    end

    logic [9:0] release_latency;
    logic       pair_wide_taken;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            release_latency <= '0;
        else if (take_results)
            release_latency <= latency;

    // Take the pairing range flag with the other results
    always_ff @(posedge clk or posedge rst)
        if (rst)
            pair_wide_taken <= 1'b0;
        else if (!trained_seen)
            pair_wide_taken <= 1'b0;
        else if (take_results)
            pair_wide_taken <= pair_wide;

    // Report the left side trained only once it has chosen the start beat,
    // which waits for the trained lane latency, so a host that sees it
    // trained can sync at once
    assign trained      = ready && (FOLLOW || beat_valid);
    assign train_busy   = train_wanted || busy_seen || train_request_busy;
    assign train_error  = error_seen || pair_wide_taken;

    // Want the training from its request until trained or the error shows
    // The result of the last training still shows until the new request has
    // been taken, and the trainer's busy is seen before the handshake ends.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            train_wanted <= 1'b0;
        else if (train_start)
            train_wanted <= 1'b1;
        else if (!train_request_busy && !busy_seen && (trained || train_error))
            train_wanted <= 1'b0;

    // Release words on the schedule
    logic word_clock_runs;

    capture_release #(
        .BACK_WORDS   (BACK_WORDS),
        .FOLLOW       (FOLLOW),
        .LEAD_NOMINAL (LEAD_NOMINAL),
        .START_DELAY  (START_DELAY)
    ) release_side (
        .word_clk            (word_clk),
        .word_rst            (word_rst),
        .write_count         (write_count),
        .clk                 (clk),
        .rst                 (rst),
        .clock_rst           (clock_rst),
        .beat_count          (beat_count),
        .sched_count         (sched_count),
        .sched_run           (sched_run),
        .sched_start         (sched_start),
        .ready               (ready),
        .phase180_runs       (dco180_seen),
        .latency             (release_latency),
        .reference_clear     (reference_clear),
        .read_address        (read_address),
        .read_data           (read_data),
        .chain_count         (chain_count),
        .chain_run           (chain_run),
        .chain_valid         (chain_valid),
        .chain_word          (chain_word),
        .beat_choice         (beat_choice),
        .beat_valid          (beat_valid),
        .word_clock_runs     (word_clock_runs),
        .word_phase          (word_phase),
        .phase_offset        (phase_offset),
        .alignment_lost      (alignment_lost),
        .phase_error         (phase_error),
        .published_fraction  (published_fraction),
        .published_valid     (published_valid),
        .report_fraction     (reference_fraction),
        .report_taken        (reference_taken),
        .left_fraction       (left_fraction),
        .left_fraction_valid (left_fraction_valid),
        .reference_wait      (reference_wait)
    );

    assign word_running = word_clock_runs;
    assign clock_active = {dco180_seen, word_clock_runs && !word_hold};

    // Tap words for snapshots
    assign word_a     = phase0_paired;
    assign word_b     = phase180_paired;
    assign word_ready = side_trained;

endmodule
