// Capture testbench
`timescale 1ps/1ps

module tb_capture;

    localparam real CYCLE_PS = 25000.0 / 3.0;
    localparam real WORD_PS  = 10000.0;
    localparam real BIT_PS   = 2500.0;
    localparam int  HISTORY  = 4096;

    // Cycles that the alignment lost flag may lag or lead a bad word, two frames
    localparam int  FLAG_WINDOW = 12;

    string  label = "capture";
    string  scenario = "stream";
    bit     full = 1'b0;
    int     seed = 1;
    real    time_limit_us = 3000.0;
    int     passed = 0;
    int     failed = 0;

    task automatic check(input bit condition, input string name, input string detail);
        if (condition) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // Draw numbers the same way on both simulators
    longint unsigned random_state = 64'h2545F4914F6CDD1D;

    function real uniform();
        longint unsigned top;
        real value;
        random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
        top = random_state >> 11;
        value = top;
        return value / 9007199254740992.0;
    endfunction

    function int pick(int count);
        int value;
        value = $rtoi(uniform() * count);
        return value >= count ? count - 1 : value;
    endfunction

    function real wrap_word(real value);
        real wrapped;
        wrapped = value - WORD_PS * $floor(value / WORD_PS);
        return wrapped;
    endfunction

    // Signed distance of two times on the word circle
    function real word_distance(real first, real second);
        real difference;
        difference = wrap_word(first - second);
        return difference > WORD_PS / 2.0 ? difference - WORD_PS : difference;
    endfunction

    // Processing clock, locked to the converter grid in a phase set per run
    real    lock_ps = 0.0;
    logic   clk = 1'b0;
    longint cycle = 0;
    real    edge_ps = 0.0;

    initial begin : processing_clock
        longint half;
        real    due;
        half = 1;
        #1;
        forever begin
            due = lock_ps + half * CYCLE_PS / 2.0;
            if (due > $realtime)
                #(due - $realtime);
            else
                #1;
            clk = ~clk;
            if (clk) begin
                cycle++;
                edge_ps = $realtime;
            end
            half++;
        end
    end

    // Unit under test and its schedule
    logic        rst = 1'b1;
    logic        clock_rst = 1'b1;
    logic        sync_request = 1'b0;
    logic        train_start = 1'b0;
    logic        reference_clear = 1'b0;
    logic [1:0]  conv_reset_req = 2'b00;

    logic [2:0]  beat_count, beat_choice;
    logic        beat_valid;
    logic [10:0] sched_count;
    logic        sched_run, sched_start;

    logic [1:0]  dco;
    logic [7:0]  lane;
    logic [1:0]  conv_reset;
    logic [10:0] chain_count;
    logic        chain_run, chain_valid;
    logic [31:0] chain_word;
    logic        train_busy, trained, train_error;
    logic        conv_reset_ack;
    logic        alignment_lost, phase_error;
    logic [1:0]  clock_active, ramp_ok;
    logic [2:0]  word_phase;
    logic [7:0]  phase_offset;
    logic [55:0] lane_delay;
    logic [23:0] lane_slip;
    logic [7:0]  lane_no_edge;
    logic [2:0]  pair_select;
    logic [7:0]  reference_fraction;
    logic        reference_taken;
    logic [7:0]  published_fraction;
    logic        published_valid, reference_wait;
    logic        edge_clk, word_clk, word_rst, word_ready;
    logic [15:0] word_a, word_b;
    logic        strobe_toggle;

    schedule_left schedule (
        .clk           (clk),
        .clock_rst     (clock_rst),
        .rst           (rst),
        .sync_request  (sync_request),
        .beat_count    (beat_count),
        .beat_choice   (beat_choice),
        .beat_valid    (beat_valid),
        .strobe_toggle (strobe_toggle),
        .sched_count   (sched_count),
        .sched_run     (sched_run),
        .sched_start   (sched_start)
    );

    capture_side #(.FOLLOW(1'b0)) dut (
        .dco                 (dco),
        .lane                (lane),
        .conv_reset          (conv_reset),
        .clk                 (clk),
        .rst                 (rst),
        .clock_rst           (clock_rst),
        .beat_count          (beat_count),
        .sched_count         (sched_count),
        .sched_run           (sched_run),
        .sched_start         (sched_start),
        .chain_count         (chain_count),
        .chain_run           (chain_run),
        .chain_valid         (chain_valid),
        .chain_word          (chain_word),
        .beat_choice         (beat_choice),
        .beat_valid          (beat_valid),
        .train_start         (train_start),
        .train_busy          (train_busy),
        .trained             (trained),
        .train_error         (train_error),
        .conv_reset_req      (conv_reset_req),
        .conv_reset_ack      (conv_reset_ack),
        .reference_clear     (reference_clear),
        .alignment_lost      (alignment_lost),
        .phase_error         (phase_error),
        .clock_active        (clock_active),
        .ramp_ok             (ramp_ok),
        .word_phase          (word_phase),
        .phase_offset        (phase_offset),
        .lane_delay          (lane_delay),
        .lane_slip           (lane_slip),
        .lane_no_edge        (lane_no_edge),
        .pair_select         (pair_select),
        .reference_fraction  (reference_fraction),
        .reference_taken     (reference_taken),
        .published_fraction  (published_fraction),
        .published_valid     (published_valid),
        .left_fraction       (8'd0),
        .left_fraction_valid (1'b0),
        .reference_wait      (reference_wait),
        .edge_clk            (edge_clk),
        .word_clk            (word_clk),
        .word_rst            (word_rst),
        .word_ready          (word_ready),
        .word_a              (word_a),
        .word_b              (word_b)
    );

    // Phase-0 converter on lanes 0 to 3, phase-180 converter on lanes 4 to 7
    tb_capture_converter #(.HISTORY(HISTORY)) converter0 (
        .rst_n (conv_reset[0] !== 1'b1),
        .dco   (dco[0]),
        .lane  (lane[3:0])
    );

    tb_capture_converter #(.HISTORY(HISTORY)) converter1 (
        .rst_n (conv_reset[1] !== 1'b1),
        .dco   (dco[1]),
        .lane  (lane[7:4])
    );

    // Board: phase of the converters, the pair offset and the lane skews
    real board_phase_ps = 0.0;
    real pair_offset_ps = 0.0;
    real drift_ps = 0.0;
    real lane_wander_ps = 200.0;
    real common_wander_ps = 150.0;
    real common_wander_us = 70.0;
    real common_ps = 0.0;

    initial begin : board_phase
        forever begin
            common_ps = drift_ps + common_wander_ps * $sin(6.283185307179586 * $realtime / (common_wander_us * 1.0e6));
            converter0.phase_ps = board_phase_ps + common_ps;
            converter1.phase_ps = board_phase_ps + common_ps + 5000.0 + pair_offset_ps;
            #100000;
        end
    end

    // Draw lane skews. Lane 0 of each converter sets its pin time, and the
    // other lanes of a converter lie up to early unit intervals before it and
    // up to late after it. Every lane of the board is also shifted by whole
    // unit intervals against the data clock.
    real early_bits = 1.0;
    real late_bits = 2.0;

    task automatic draw_board(input real pair_ps, input int shift_bits);
        real base;
        base = 5000.0 + BIT_PS * shift_bits + uniform() * BIT_PS;
        pair_offset_ps = pair_ps;
        converter0.skew_ps[0] = base;
        converter1.skew_ps[0] = base;
        for (int l = 1; l < 4; l++) begin
            converter0.skew_ps[l] = base + BIT_PS * ((early_bits + late_bits) * uniform() - early_bits);
            converter1.skew_ps[l] = base + BIT_PS * ((early_bits + late_bits) * uniform() - early_bits);
        end
        $display("board: phase %0.0f ps, pair offset %0.0f ps, skews %0.0f %0.0f %0.0f %0.0f | %0.0f %0.0f %0.0f %0.0f ps",
                 board_phase_ps, pair_offset_ps,
                 converter0.skew_ps[0], converter0.skew_ps[1], converter0.skew_ps[2], converter0.skew_ps[3],
                 converter1.skew_ps[0], converter1.skew_ps[1], converter1.skew_ps[2], converter1.skew_ps[3]);
    endtask

    task automatic set_wander(input real lane_ps, input real common_ps_value);
        converter0.wander_ps = lane_ps;
        converter1.wander_ps = lane_ps;
        for (int l = 0; l < 4; l++) begin
            converter0.wander_turn[l] = uniform();
            converter1.wander_turn[l] = uniform();
        end
        common_wander_ps = common_ps_value;
    endtask

    // Ramp on both converters, each from its own start value
    task automatic ramp_mode();
        converter0.data_mode = 1'b0;
        converter1.data_mode = 1'b0;
        converter0.ramp_offset = 16'(pick(65536));
        converter1.ramp_offset = 16'(pick(65536));
    endtask

    task automatic data_mode();
        converter0.data_mode = 1'b1;
        converter1.data_mode = 1'b1;
    endtask

    // Sample the processing domain in the middle of each cycle
    longint lost_cycles = 0;
    longint last_lost_cycle = -1000;
    longint valid_errors = 0;

    always @(negedge clk) begin
        if (alignment_lost === 1'b1) begin
            lost_cycles++;
            last_lost_cycle = cycle;
        end
    end

    // Stream checker. Every word on the chain port after a start must be
    // {b[n], a[n]} of the sample that the start took as zero, or be covered
    // by the alignment lost flag within FLAG_WINDOW cycles.
    int     epoch = 0;
    longint block = 0;
    logic [10:0] previous_count = 11'd0;
    bit     zero_known = 1'b0;
    longint sample_zero = 0;
    real    sched_start_ps = 0.0;
    longint sched_start_cycle = 0;
    longint chain_start_cycle = 0;
    longint good_words = 0;
    longint zero_words = 0;
    longint wrong_words = 0;
    longint flagged_words = 0;
    longint unflagged_words = 0;
    longint pending_words = 0;
    longint pending_cycle = 0;
    logic [10:0] first_good_count = 11'd0;
    bit     watch_first_good = 1'b0;
    bit     first_good_seen = 1'b0;
    int     reported = 0;

    // Bench copy of the reference that the capture must keep
    bit     need_reference = 1'b1;
    bit     have_reference = 1'b0;
    longint reference_zero = 0;
    real    reference_start_ps = 0.0;
    real    reference_common_ps = 0.0;
    bit     whole_known = 1'b0;
    int     whole_words = 0;
    bit     zero_event = 1'b0;
    bit     zero_new_reference = 1'b0;
    longint zero_expected = 0;
    real    zero_latency_ps = 0.0;
    bit     zero_paired = 1'b0;
    bit     zero_first = 1'b0;

    // Bits of the expected words that moved between consecutive samples
    // while a stream is checked. A word bit that never rises and falls, or a
    // lane that never changes level between two neighbouring bit times,
    // would hide a lane out of place by a bit or a word. Bit 4l + k of
    // serial_moved is lane l between its bits k + 1 and k, and bit 4l + 3 is
    // lane l between the last bit of a word and the first of the next.
    logic [31:0] bits_rose = '0;
    logic [31:0] bits_fell = '0;
    logic [31:0] serial_moved = '0;
    logic [31:0] moved_last = '0;
    longint      moved_sample = -10;

    // Find the recent phase-0 sample that carried a value, or -1
    function automatic longint find_sample(input logic [15:0] value);
        longint newest;
        newest = converter0.newest;
        for (longint s = newest; s > newest - 200 && s >= 0; s--)
            if (converter0.sent_history[s % HISTORY] && converter0.value_history[s % HISTORY] == value)
                return s;
        return -1;
    endfunction

    always @(negedge clk) begin : stream_checker
        longint n;
        longint s;
        longint found;
        logic [31:0] expected;
        bit     sent;

        if (sched_start === 1'b1) begin
            sched_start_ps = edge_ps;
            sched_start_cycle = cycle;
        end

        // Start of a new schedule on the chain port
        if (chain_count == 11'd0 && previous_count == 11'd2047) begin
            epoch++;
            block = 0;
            zero_known = 1'b0;
            chain_start_cycle = cycle;
        end else if (chain_count == 11'd0 && previous_count == 11'd1151) begin
            block++;
        end
        previous_count = chain_count;

        if (chain_run === 1'b1 && chain_valid !== (chain_count <= 11'd1151 && chain_count % 6 != 5)) begin
            valid_errors++;
            if (valid_errors <= 5)
                $display("  valid %b at count %0d", chain_valid, chain_count);
        end

        if (chain_run === 1'b1 && chain_valid === 1'b1 && epoch > 0) begin
            n = 960 * block + 5 * (chain_count / 6) + chain_count % 6;
            if (!zero_known) begin
                found = chain_word != 32'd0 && alignment_lost === 1'b0 ? find_sample(chain_word[15:0]) : -1;
                if (found >= 0) begin
                    zero_known = 1'b1;
                    sample_zero = found - n;
                    zero_event = 1'b1;
                    zero_paired = chain_word[31:16] == converter1.value_history[found % HISTORY]
                                  && converter1.sent_history[found % HISTORY];
                    zero_latency_ps = sched_start_ps - converter0.pin_history[sample_zero % HISTORY];
                    zero_first = n == 0;
                    zero_new_reference = need_reference;
                    zero_expected = sample_zero;
                    if (need_reference) begin
                        need_reference = 1'b0;
                        have_reference = 1'b1;
                        reference_zero = sample_zero;
                        reference_start_ps = sched_start_ps;
                        reference_common_ps = common_ps;
                    end else if (have_reference) begin
                        zero_expected = reference_zero + $rtoi($floor((sched_start_ps - reference_start_ps) / WORD_PS + 0.5));
                    end
                end
            end
            if (zero_known) begin
                s = sample_zero + n;
                expected = {converter1.value_history[s % HISTORY], converter0.value_history[s % HISTORY]};
                sent = converter0.sent_history[s % HISTORY] && converter1.sent_history[s % HISTORY];
                if (s == moved_sample + 1) begin
                    bits_rose = bits_rose | (expected & ~moved_last);
                    bits_fell = bits_fell | (~expected & moved_last);
                    serial_moved = serial_moved | ((expected ^ (expected >> 1)) & 32'h77777777)
                                   | ((expected ^ (moved_last << 3)) & 32'h88888888);
                end
                moved_last = expected;
                moved_sample = s;
                if (sent && chain_word == expected && s <= converter0.newest) begin
                    good_words++;
                    if (watch_first_good && !first_good_seen) begin
                        first_good_seen = 1'b1;
                        first_good_count = chain_count;
                    end
                end else begin
                    if (chain_word == 32'd0)
                        zero_words++;
                    else
                        wrong_words++;
                    if (cycle - last_lost_cycle <= FLAG_WINDOW) begin
                        flagged_words++;
                    end else begin
                        if (pending_words == 0)
                            pending_cycle = cycle;
                        pending_words++;
                        if (reported < 8) begin
                            reported++;
                            $display("  word n %0d: %08h, expected %08h (sample %0d, sent %0d), alignment lost %b",
                                     n, chain_word, expected, s, sent, alignment_lost);
                        end
                    end
                end
            end
        end

        // Settle words that waited for the flag
        if (pending_words > 0) begin
            if (alignment_lost === 1'b1) begin
                flagged_words += pending_words;
                pending_words = 0;
            end else if (cycle - pending_cycle > FLAG_WINDOW) begin
                unflagged_words += pending_words;
                pending_words = 0;
            end
        end
    end

    // Word clock side: pairing and order of the words handed to the snapshots
    bit     watch_word_side = 1'b0;
    longint word_side_checked = 0;
    longint word_side_errors = 0;
    longint word_side_last = -1;
    real    word_edge_ps = -1.0e9;
    int     restart_half = -1;
    int     halves_seen [2];

    initial begin
        halves_seen[0] = 0;
        halves_seen[1] = 0;
    end

    always @(posedge word_clk) begin : word_side
        longint found;
        real    offset;

        // Which 200 MHz edge of the phase-0 sample the word clock restarted on
        if ($realtime - word_edge_ps > 20000.0) begin
            offset = wrap_word($realtime - converter0.phase_ps);
            restart_half = offset < WORD_PS / 2.0 ? 0 : 1;
        end
        word_edge_ps = $realtime;

        if (watch_word_side && word_ready === 1'b1 && word_rst === 1'b0) begin
            word_side_checked++;
            found = find_sample(word_a);
            if (found < 0) begin
                word_side_errors++;
                if (word_side_errors <= 4)
                    $display("  word side: a %04h not among the recent samples", word_a);
                word_side_last = -1;
            end else begin
                if (word_b != converter1.value_history[found % HISTORY] || (word_side_last >= 0 && found != word_side_last + 1)) begin
                    word_side_errors++;
                    if (word_side_errors <= 4)
                        $display("  word side: a %04h b %04h, sample %0d after %0d, b expected %04h",
                                 word_a, word_b, found, word_side_last, converter1.value_history[found % HISTORY]);
                end
                word_side_last = found;
            end
        end else begin
            word_side_last = -1;
        end
    end

    // Phase-180 data clock as the capture samples it, four samples a word
    bit     watch_clock180 = 1'b0;
    longint clock180_low = 0;
    longint clock180_high = 0;
    longint clock180_moving = 0;

    always @(posedge word_clk) begin : clock180_samples
        if (watch_clock180 && word_rst === 1'b0) begin
            if (dut.dco180_bits === 4'b0000)
                clock180_low++;
            else if (dut.dco180_bits === 4'b1111)
                clock180_high++;
            else
                clock180_moving++;
        end
    end

    // Watchdog in simulated time
    initial begin
        real limit;
        #1;
        if (!$value$plusargs("time_limit_us=%f", limit))
            limit = time_limit_us;
        #(limit * 1.0e6);
        $display("FAIL %s: time limit of %0.0f us reached", label, limit);
        $display("%s: %0d passed, %0d failed", label, passed, failed + 1);
        $fatal(1, "%s timed out", label);
    end

    // Steps

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    localparam int BEAT = 0, BUSY = 1, IDLE = 2, ZERO = 3, LOST = 4, FOUND = 5, TAKEN = 6, NOT_TAKEN = 7,
                   RESET_ON = 8, RESET_OFF = 9, STARTED = 10;

    int start_epoch = 0;

    task automatic wait_for(input int what, input int limit_cycles, output bit seen);
        int waited;
        waited = 0;
        seen = 1'b0;
        while (waited < limit_cycles) begin
            @(negedge clk);
            waited++;
            case (what)
                BEAT:      seen = beat_valid === 1'b1;
                BUSY:      seen = train_busy === 1'b1;
                IDLE:      seen = train_busy === 1'b0 && (trained === 1'b1 || train_error === 1'b1);
                ZERO:      seen = zero_event;
                LOST:      seen = alignment_lost === 1'b1;
                FOUND:     seen = alignment_lost === 1'b0 && first_good_seen;
                TAKEN:     seen = reference_taken === 1'b1;
                NOT_TAKEN: seen = reference_taken === 1'b0;
                RESET_ON:  seen = conv_reset === conv_reset_req;
                RESET_OFF: seen = conv_reset === 2'b00;
                STARTED:   seen = epoch != start_epoch;
                default:   seen = 1'b0;
            endcase
            if (seen)
                break;
        end
    endtask

    task automatic power_up();
        bit seen;
        rst = 1'b1;
        clock_rst = 1'b1;
        cycles(24);
        @(posedge clk) clock_rst <= 1'b0;
        cycles(8);
        @(posedge clk) rst <= 1'b0;
        need_reference = 1'b1;
        have_reference = 1'b0;
        // The left start beat is chosen after the first training (Latency)
        seen = 1'b0;
        for (int waited = 0; waited < 12000 && !seen; waited++) begin
            @(negedge clk);
            seen = clock_active[0] === 1'b1;
        end
        check(seen, "bring-up", "word clock running");
    endtask

    // Slip values seen in trainings that passed
    int slips_seen [8];
    int trainings = 0;

    initial
        for (int i = 0; i < 8; i++)
            slips_seen[i] = 0;

    // Outcomes of the trainings that may be refused
    int right_inside = 0;
    int right_beyond = 0;
    int refused_inside = 0;
    int refused_beyond = 0;
    int trained_wrong = 0;
    int lane0_slips_seen [8];

    initial
        for (int i = 0; i < 8; i++)
            lane0_slips_seen[i] = 0;

    // Bad words of lanes moved on purpose
    longint excused_words = 0;

    task automatic show_results();
        $display("  delays %0d %0d %0d %0d | %0d %0d %0d %0d, slips %0d %0d %0d %0d | %0d %0d %0d %0d, pairing %0d/%0d, no edge %02h",
                 lane_delay[6:0], lane_delay[13:7], lane_delay[20:14], lane_delay[27:21],
                 lane_delay[34:28], lane_delay[41:35], lane_delay[48:42], lane_delay[55:49],
                 lane_slip[2:0], lane_slip[5:3], lane_slip[8:6], lane_slip[11:9],
                 lane_slip[14:12], lane_slip[17:15], lane_slip[20:18], lane_slip[23:21],
                 pair_select[1:0], pair_select[2], lane_no_edge);
    endtask

    // Each lane's sampling edge must sit near the middle of its eye. The
    // lanes move by their wander while the scan runs, so the limit is a
    // quarter unit interval plus the wander amplitude.
    task automatic check_eyes(input string name);
        real worst;
        real centre;
        real data_ps;
        real limit;
        string errors;
        worst = 0.0;
        errors = "";
        limit = BIT_PS / 4.0 + converter0.wander_ps;
        for (int l = 0; l < 8; l++) begin
            data_ps = (l < 4 ? converter0.skew_ps[l] : converter1.skew_ps[l - 4] + 5000.0 + pair_offset_ps)
                      + 25.0 * lane_delay[7 * l +: 7];
            centre = data_ps - BIT_PS * $floor(data_ps / BIT_PS) - BIT_PS / 2.0;
            errors = {errors, $sformatf(" %0.0f", centre)};
            if (centre < 0.0)
                centre = -centre;
            if (centre > worst)
                worst = centre;
        end
        $display("  sampling edge after the eye centre, ps:%s", errors);
        check(worst <= limit, name, $sformatf("every sampling edge within %0.0f ps of its eye centre (limit %0.0f ps)", worst, limit));
    endtask

    task automatic train(input string name, input bit expect_pass);
        bit seen_busy;
        bit seen_idle;
        @(posedge clk) train_start <= 1'b1;
        @(posedge clk) train_start <= 1'b0;
        wait_for(BUSY, 400, seen_busy);
        wait_for(IDLE, 300000, seen_idle);
        cycles(4);
        trainings++;
        training_ended(name);
        show_results();
        if (expect_pass) begin
            check(seen_busy && seen_idle && trained === 1'b1 && train_error === 1'b0 && lane_no_edge == 8'h00, name,
                  $sformatf("trained %b, error %b, busy seen %b, ended %b at %0.1f us", trained, train_error, seen_busy,
                            seen_idle, $realtime / 1.0e6));
            check(beat_valid === 1'b1, name, $sformatf("start beat %0d chosen with trained", beat_choice));
            if (trained === 1'b1) begin
                for (int l = 0; l < 8; l++)
                    slips_seen[lane_slip[3 * l +: 3]]++;
                check_eyes(name);
            end
        end else begin
            check(seen_idle && trained === 1'b0 && train_error === 1'b1, name,
                  $sformatf("training refused: trained %b, error %b, ended %b", trained, train_error, seen_idle));
        end
    endtask

    // Two pin-time measurements of about 0.83 ns error each, and the lane 0
    // wander between the trainings behind them
    real measure_limit_ps = 2.0 * 830.0 + 2.0 * 200.0 + 80.0;
    bit  fraction_known = 1'b0;
    real fraction_first_ps = 0.0;
    real fraction_error_ps = 0.0;
    real fraction_low_ps = 1.0e9;
    real fraction_high_ps = -1.0e9;

    // Range of the pin-to-start times of the references taken
    real latency_low_ps  = 1.0e9;
    real latency_high_ps = -1.0e9;

    task automatic sync(input string name, input bit new_reference, input bit expect_error);
        bit  seen;
        bit  reference_seen;
        real fraction_ps;
        int  whole;
        int  limit;
        need_reference = new_reference;
        zero_event = 1'b0;
        start_epoch = epoch;
        @(posedge clk) sync_request <= 1'b1;
        @(posedge clk) sync_request <= 1'b0;
        if (expect_error) begin
            wait_for(STARTED, 200, seen);
            cycles(40);
            check(seen && phase_error === 1'b1 && alignment_lost === 1'b1, name,
                  $sformatf("started %b, phase error %b, alignment lost %b", seen, phase_error, alignment_lost));
            return;
        end
        wait_for(ZERO, 2000, seen);
        check(seen, name, $sformatf("sample zero found on the chain port, start %0d", epoch));
        if (!seen)
            return;
        check(chain_start_cycle - sched_start_cycle == 3, name,
              $sformatf("chain count starts %0d cycles after the schedule", chain_start_cycle - sched_start_cycle));
        check(zero_first, name, "the first word after the start names its sample");
        check(zero_paired, name, "b[0] is the phase-180 sample 5 ns after a[0]");
        $display("  sample zero %0d, pin to start %0.3f ns, common phase %0.0f ps", sample_zero, zero_latency_ps / 1000.0,
                 common_ps);
        if (zero_new_reference) begin
            limit = 72 - int'(cycle - sched_start_cycle);
            wait_for(TAKEN, limit > 0 ? limit : 1, reference_seen);
            check(reference_seen, name, "reference taken within 0.6 us of the start");
            fraction_ps = reference_fraction * WORD_PS / 256.0;
            fraction_error_ps = word_distance(fraction_ps, zero_latency_ps);
            if (!fraction_known) begin
                fraction_known = 1'b1;
                fraction_first_ps = fraction_error_ps;
            end
            if (fraction_error_ps < fraction_low_ps)
                fraction_low_ps = fraction_error_ps;
            if (fraction_error_ps > fraction_high_ps)
                fraction_high_ps = fraction_error_ps;
            check(fraction_error_ps - fraction_first_ps <= measure_limit_ps && fraction_first_ps - fraction_error_ps <= measure_limit_ps,
                  name, $sformatf("reference fraction %0d (%0.2f ns) is %0.2f ns from the measured pin time modulo a word, %0.2f ns at the first reference",
                                  reference_fraction, fraction_ps / 1000.0, fraction_error_ps / 1000.0, fraction_first_ps / 1000.0));
            whole = $rtoi($floor((zero_latency_ps - fraction_ps) / WORD_PS + 0.5));
            if (!whole_known) begin
                whole_known = 1'b1;
                whole_words = whole;
            end
            check(whole == whole_words, name, $sformatf("%0d whole words before the start, %0d at the first reference",
                                                        whole, whole_words));
            if (zero_latency_ps < latency_low_ps)
                latency_low_ps = zero_latency_ps;
            if (zero_latency_ps > latency_high_ps)
                latency_high_ps = zero_latency_ps;
        end else begin
            check(sample_zero == zero_expected, name,
                  $sformatf("sample zero %0d, the stored reference gives %0d", sample_zero, zero_expected));
        end
        cycles(40);
        check(phase_error === 1'b0 && alignment_lost === 1'b0, name,
              $sformatf("phase error %b, alignment lost %b", phase_error, alignment_lost));
    endtask

    // Stream for a while and measure what arrived. The words are right
    // when every word is the expected one, and the check could see a lane
    // out of place only when every bit moved.
    bit     measured_words = 1'b0;
    bit     measured_flags = 1'b0;
    bit     measured_bits = 1'b0;
    longint measured_wrong = 0;
    longint measured_unflagged = 0;
    string  words_text;
    string  flags_text;
    string  bits_text;

    task automatic stream_measure(input real microseconds);
        longint good_before, unflagged_before, lost_before, valid_before, wrong_before, zero_before;
        longint wanted;
        good_before = good_words;
        unflagged_before = unflagged_words;
        lost_before = lost_cycles;
        valid_before = valid_errors;
        wrong_before = wrong_words;
        zero_before = zero_words;
        bits_rose = '0;
        bits_fell = '0;
        serial_moved = '0;
        cycles($rtoi(microseconds * 120.0));
        wanted = $rtoi(microseconds * 100.0) - 2;
        measured_wrong = wrong_words - wrong_before + zero_words - zero_before;
        measured_unflagged = unflagged_words - unflagged_before;
        measured_words = good_words - good_before >= wanted && measured_wrong == 0;
        measured_flags = lost_cycles == lost_before && valid_errors == valid_before && measured_unflagged == 0;
        measured_bits = &bits_rose && &bits_fell && &serial_moved;
        words_text = $sformatf("%0d words in order over %0.1f us, %0d wrong, %0d zero", good_words - good_before,
                               microseconds, wrong_words - wrong_before, zero_words - zero_before);
        flags_text = $sformatf("alignment lost for %0d cycles, %0d valid errors, %0d unflagged bad words",
                               lost_cycles - lost_before, valid_errors - valid_before, measured_unflagged);
        bits_text = $sformatf("every bit moved in the expected words: rose %08h, fell %08h, lane bit times %08h",
                              bits_rose, bits_fell, serial_moved);
    endtask

    // Stream and check every word and every bit. This is the check that
    // follows every training that ends trained.
    bit     stream_right = 1'b0;
    string  unchecked_training = "";

    task automatic stream(input string name, input real microseconds);
        stream_measure(microseconds);
        check(measured_words, name, words_text);
        check(measured_flags, name, flags_text);
        check(measured_bits, name, bits_text);
        stream_right = measured_words && measured_flags && measured_bits;
        unchecked_training = "";
    endtask

    // Note a training that ended trained, and fail the one before it if no
    // stream checked it
    task automatic training_ended(input string name);
        if (unchecked_training != "")
            check(1'b0, "every-bit check", {"training ", unchecked_training, " ended trained without a stream after it"});
        if (trained === 1'b1)
            unchecked_training = name;
        else
            unchecked_training = "";
    endtask

    // Reset the converters, move their phase while they are held, and
    // retrain. The capture must rejoin at the stored sample zero.
    task automatic converter_reset(input string name, input logic [1:0] which, input real move_ps,
                                   input int release_slot, input bit early_train, input bit expect_error);
        bit  seen;
        longint unflagged_before;
        real deviation_ps;
        real offset_ps;
        int  offset_signed;
        unflagged_before = unflagged_words;
        watch_word_side = 1'b0;
        @(posedge clk);
        while (beat_count != 3'(release_slot))
            @(posedge clk);
        conv_reset_req <= which;
        wait_for(RESET_ON, 16, seen);
        check(seen, name, $sformatf("converter reset pins %b follow the request", conv_reset));
        wait_for(LOST, 64, seen);
        check(seen, name, "alignment lost while the converters are held");
        cycles(200);
        check(trained === 1'b0, name, "trained low while the converters are held");
        drift_ps = drift_ps + move_ps;
        ramp_mode();
        cycles(100);
        @(posedge clk);
        while (beat_count != 3'(release_slot))
            @(posedge clk);
        conv_reset_req <= 2'b00;
        wait_for(RESET_OFF, 16, seen);
        check(seen, name, "converter reset pins released");
        cycles(early_train ? 240 : 2048 + 400);
        watch_first_good = 1'b1;
        first_good_seen = 1'b0;
        train(name, 1'b1);
        check(restart_half >= 0, name, $sformatf("word clock restarted on 200 MHz edge %0d of the sample", restart_half));
        if (restart_half >= 0)
            halves_seen[restart_half]++;
        if (expect_error) begin
            cycles(400);
            check(phase_error === 1'b1 && alignment_lost === 1'b1, name,
                  $sformatf("rejoin more than a quarter word from the reference: phase error %b, alignment lost %b",
                            phase_error, alignment_lost));
        end else begin
            wait_for(FOUND, 2000, seen);
            check(seen, name, $sformatf("rejoined at count %0d, alignment lost low", first_good_count));
            check(seen && first_good_count % 6 == 0, name,
                  $sformatf("first word after the rejoin at count %0d, c mod 6 = %0d", first_good_count, first_good_count % 6));
            // Take the deviation in the sense of CAPTURE_REFERENCE, as time
            // before the start, so pins that arrive later read negative
            deviation_ps = reference_common_ps - common_ps;
            offset_signed = $signed(phase_offset);
            offset_ps = offset_signed * WORD_PS / 256.0;
            check(offset_ps - deviation_ps <= measure_limit_ps && deviation_ps - offset_ps <= measure_limit_ps, name,
                  $sformatf("phase offset %0d (%0.2f ns) against a phase moved by %0.2f ns", offset_signed,
                            offset_ps / 1000.0, deviation_ps / 1000.0));
            check(phase_error === 1'b0, name, $sformatf("phase error %b", phase_error));
        end
        watch_first_good = 1'b0;
        cycles(240);
        data_mode();
        cycles(400);
        check(unflagged_words == unflagged_before, name,
              $sformatf("%0d words without alignment lost over the reset", unflagged_words - unflagged_before));
        watch_word_side = !expect_error;
    endtask

    // Stop one converter in mid-traffic
    task automatic converter_stop(input string name, input int which, input real microseconds);
        bit seen;
        longint unflagged_before;
        longint good_before;
        unflagged_before = unflagged_words;
        watch_word_side = 1'b0;
        if (which == 0)
            converter0.silent = 1'b1;
        else
            converter1.silent = 1'b1;
        wait_for(LOST, 2400, seen);
        check(seen, name, $sformatf("alignment lost within 20 us of converter %0d stopping", which));
        cycles($rtoi(microseconds * 120.0));
        check(clock_active[which] === 1'b0, name, $sformatf("clock activity %b with converter %0d stopped", clock_active, which));
        check(alignment_lost === 1'b1, name, "alignment lost held while the converter is stopped");
        check(unflagged_words == unflagged_before, name,
              $sformatf("%0d words without alignment lost after the stop", unflagged_words - unflagged_before));
        good_before = good_words;
        if (which == 0)
            converter0.silent = 1'b0;
        else
            converter1.silent = 1'b0;
        cycles(1200);
        check(clock_active === 2'b11, name, $sformatf("clock activity %b once the converter sends again", clock_active));
        $display("  %0d good words after the converter started again, before its reset", good_words - good_before);
    endtask

    // The beat is chosen at the first good training after a lock, so after
    // a refused first training there is none yet, and none may appear
    task automatic processing_reset(input string name);
        logic       valid_before;
        logic [2:0] choice_before;
        valid_before = beat_valid;
        choice_before = beat_choice;
        @(posedge clk) rst <= 1'b1;
        watch_word_side = 1'b0;
        cycles(77);
        check(lane_delay == '0 && lane_slip == '0 && lane_no_edge == '0 && pair_select == '0 && trained === 1'b0, name,
              "training results cleared by the processing reset");
        check(reference_taken === 1'b0, name, "reference cleared by the processing reset");
        check(beat_valid === valid_before && (!valid_before || beat_choice === choice_before), name,
              $sformatf("beat choice kept through the processing reset, chosen %b beat %0d before, %b beat %0d after",
                        valid_before, choice_before, beat_valid, beat_choice));
        @(posedge clk) rst <= 1'b0;
        need_reference = 1'b1;
        have_reference = 1'b0;
        cycles(200);
    endtask

    task automatic clear_reference(input string name);
        bit seen;
        @(posedge clk) reference_clear <= 1'b1;
        @(posedge clk) reference_clear <= 1'b0;
        wait_for(NOT_TAKEN, 24, seen);
        check(seen, name, "reference clear takes the reference bit down within 0.2 us");
    endtask

    task automatic finish();
        string slips;
        slips = "";
        for (int i = 0; i < 8; i++)
            slips = {slips, $sformatf(" %0d:%0d", i, slips_seen[i])};
        $display("slips seen over %0d trainings:%s", trainings, slips);
        if (fraction_known) begin
            $display("reference fraction less the measured pin time: %0.3f to %0.3f ns", fraction_low_ps / 1000.0,
                     fraction_high_ps / 1000.0);
            $display("pin to start of the references taken: %0.3f to %0.3f ns", latency_low_ps / 1000.0,
                     latency_high_ps / 1000.0);
        end
        $display("word clock restarts on edge 0: %0d, on edge 1: %0d", halves_seen[0], halves_seen[1]);
        $display("words: %0d good, %0d zero, %0d wrong, %0d covered by alignment lost, %0d not covered, %0d of them excused",
                 good_words, zero_words, wrong_words, flagged_words, unflagged_words, excused_words);
        if (right_inside + right_beyond + refused_inside + refused_beyond + trained_wrong > 0) begin
            $display("outcomes: %0d trained right inside the range, %0d beyond it, %0d refused inside, %0d refused beyond, %0d trained wrong",
                     right_inside, right_beyond, refused_inside, refused_beyond, trained_wrong);
            slips = "";
            for (int i = 0; i < 8; i++)
                slips = {slips, $sformatf(" %0d:%0d", i, lane0_slips_seen[i])};
            $display("lane 0 and lane 4 slips of the trainings that ended trained:%s", slips);
        end
        if (unchecked_training != "")
            check(1'b0, "every-bit check", {"training ", unchecked_training, " ended trained without a stream after it"});
        check(unflagged_words == excused_words, "stream",
              $sformatf("%0d bad words without alignment lost over the run", unflagged_words - excused_words));
        check(valid_errors == 0, "stream", $sformatf("%0d cycles with the word valid off the schedule pattern", valid_errors));
        check(word_side_errors == 0 && (word_side_checked > 0 || good_words == 0), "word side",
              $sformatf("%0d words to the snapshots checked for pairing and order, %0d errors", word_side_checked, word_side_errors));
        $display("%s: %0d passed, %0d failed", label, passed, failed);
        if (failed != 0)
            $fatal(1, "%s failed", label);
        $finish;
    endtask

    // Scenarios

    task automatic start_up(input real pair_ps, input int shift_bits);
        lock_ps = uniform() * 8000.0;
        board_phase_ps = uniform() * WORD_PS;
        draw_board(pair_ps, shift_bits);
        set_wander(lane_wander_ps, common_wander_ps);
        ramp_mode();
        $display("lock phase %0.0f ps", lock_ps);
        power_up();
        train("training", 1'b1);
        cycles(200);
        check(ramp_ok === 2'b11, "training", $sformatf("ramp seen on both converters, %b", ramp_ok));
        data_mode();
        cycles(200);
        sync("first sync", 1'b1, 1'b0);
        watch_word_side = 1'b1;
        stream("streaming", 20.0);
        check(ramp_ok === 2'b00, "streaming", $sformatf("no ramp seen on normal data, %b", ramp_ok));
    endtask

    task automatic run_stream();
        int steps;
        start_up(0.0, pick(8));
        for (int i = 1; i <= (full ? 4 : 2); i++) begin
            sync($sformatf("sync %0d", i), 1'b0, 1'b0);
            stream($sformatf("after sync %0d", i), 10.0);
        end

        // Sweep the data phase over a word, with a new reference at each step
        steps = full ? 8 : 3;
        for (int step = 1; step <= steps; step++) begin
            processing_reset($sformatf("phase step %0d", step));
            drift_ps = drift_ps + WORD_PS / steps;
            ramp_mode();
            train($sformatf("phase step %0d training", step), 1'b1);
            if (restart_half >= 0)
                halves_seen[restart_half]++;
            data_mode();
            cycles(200);
            sync($sformatf("phase step %0d sync", step), 1'b1, 1'b0);
            stream($sformatf("phase step %0d stream", step), 3.0);
        end
    endtask

    // Restart the word clock once with the converters held, and return the
    // 200 MHz edge it restarted on
    task automatic probe_restart(input real drift_value_ps, output int half);
        @(posedge clk) conv_reset_req <= 2'b11;
        cycles(300);
        drift_ps = drift_value_ps;
        cycles(20);
        @(posedge clk);
        while (beat_count != 3'd0)
            @(posedge clk);
        conv_reset_req <= 2'b00;
        restart_half = -1;
        cycles(2048 + 300);
        half = restart_half;
    endtask

    // Find a data phase at which the word clock restarts on the other edge.
    // The reference is then taken 0.6 ns before it, so that a move of 1.2 ns
    // while the converters are held takes the restart to the other edge.
    task automatic place_restart_edge(output real flip_ps);
        int  first;
        int  half;
        real low_ps;
        real high_ps;
        real middle_ps;
        probe_restart(0.0, first);
        low_ps = 0.0;
        high_ps = -1.0;
        for (int k = 1; k <= 8 && high_ps < 0.0; k++) begin
            probe_restart(k * 1250.0, half);
            if (half != first)
                high_ps = k * 1250.0;
            else
                low_ps = k * 1250.0;
        end
        check(first >= 0 && high_ps > 0.0, "restart edge",
              $sformatf("word clock restarted on edge %0d, and on the other edge %0.2f ns later in data phase", first,
                        high_ps / 1000.0));
        for (int i = 0; i < 2 && high_ps > 0.0; i++) begin
            middle_ps = (low_ps + high_ps) / 2.0;
            probe_restart(middle_ps, half);
            if (half != first)
                high_ps = middle_ps;
            else
                low_ps = middle_ps;
        end
        flip_ps = (low_ps + high_ps) / 2.0;
        $display("  word clock restart edge changes at a data phase of %0.2f ns", flip_ps / 1000.0);
    endtask

    // Converter resets with the phase moved by 1.2 ns while held, across the
    // data phase at which the word clock restarts on the other edge
    task automatic run_reset();
        real flip_ps;
        real near_ps;
        real far_ps;
        lock_ps = uniform() * 8000.0;
        board_phase_ps = uniform() * WORD_PS;
        draw_board(0.0, pick(8));
        set_wander(lane_wander_ps, common_wander_ps);
        ramp_mode();
        power_up();
        place_restart_edge(flip_ps);
        near_ps = flip_ps - 600.0;
        far_ps = flip_ps + 600.0;
        drift_ps = near_ps;
        cycles(20);
        converter_reset_plain(2'b11, 0);
        train("training", 1'b1);
        data_mode();
        cycles(200);
        sync("first sync", 1'b1, 1'b0);
        watch_word_side = 1'b1;
        stream("streaming", 10.0);

        for (int i = 0; i < (full ? 6 : 1); i++) begin
            converter_reset($sformatf("both converters reset %0d", 2 * i), 2'b11, far_ps - drift_ps, 0, i == 0, 1'b0);
            stream($sformatf("after reset %0d", 2 * i), 5.0);
            if (full) begin
                converter_reset($sformatf("both converters reset %0d", 2 * i + 1), 2'b11, near_ps - drift_ps, 0, 1'b0, 1'b0);
                stream($sformatf("after reset %0d", 2 * i + 1), 5.0);
            end
        end
        converter_reset("phase-0 converter reset alone", 2'b01, near_ps - drift_ps, 0, 1'b0, 1'b0);
        stream("after the phase-0 reset", 5.0);
        converter_reset("phase-180 converter reset alone", 2'b10, 0.0, 0, 1'b0, 1'b0);
        stream("after the phase-180 reset", 5.0);
        sync("sync after the resets", 1'b0, 1'b0);
        stream("after the sync", 5.0);

        // Move the phase by 4.5 ns, more than a quarter word, while the converters are held
        converter_reset("reset with a 4.5 ns move", 2'b11, near_ps + 4500.0 - drift_ps, 0, 1'b0, 1'b1);
        sync("sync with a 4.5 ns move", 1'b0, 1'b1);
        clear_reference("new reference after the move");
        sync("sync after the reference clear", 1'b1, 1'b0);
        stream("after the new reference", 5.0);
        check(halves_seen[0] > 0 && halves_seen[1] > 0, "resets",
              $sformatf("rejoined %0d times after a restart on edge 0 and %0d times after one on edge 1", halves_seen[0],
                        halves_seen[1]));
    endtask

    // Stop one converter in mid-traffic. The full form then resets both
    // converters and checks the rejoin.
    task automatic run_stop(input int which);
        start_up(0.0, pick(8));
        converter_stop($sformatf("phase-%0d converter stops", which == 0 ? 0 : 180), which, 5.0);
        if (which == 0 || full) begin
            converter_reset("reset after the stop", 2'b11, 0.0, 3, 1'b0, 1'b0);
            stream("after the stop", 5.0);
        end
    endtask

    // Boards with lanes from two unit intervals before lane 0 to three after
    // it, shifted by up to seven unit intervals against the data clock, and
    // the phase-180 lanes offset over a whole unit interval. The capture may
    // refuse such a board, but a training that ends without an error must
    // give a correct stream, and the trainings must use every slip value.
    // The limit of half the boards refused is the bench's own.
    task automatic run_boards();
        int boards;
        int missing;
        int refused;
        boards = full ? 8 : 2;
        early_bits = 2.0;
        late_bits = 3.0;
        refused = 0;
        lock_ps = uniform() * 8000.0;
        board_phase_ps = uniform() * WORD_PS;
        set_wander(lane_wander_ps, common_wander_ps);
        power_up();
        for (int b = 0; b <= boards; b++) begin
            if (b > 0)
                processing_reset($sformatf("board %0d processing reset", b));
            draw_board(-1250.0 + 2500.0 * b / boards, (b * 8 / (boards + 1) + pick(2)) % 8);
            ramp_mode();
            train_either($sformatf("board %0d", b));
            if (trained !== 1'b1)
                refused++;
        end
        missing = 0;
        for (int i = 0; i < 8; i++)
            if (slips_seen[i] == 0)
                missing++;
        check(2 * refused <= boards + 1, "boards", $sformatf("%0d of %0d boards refused, at most half may be", refused,
                                                            boards + 1));
        if (full)
            check(missing == 0, "boards", $sformatf("%0d of the eight slip values not used by any training", missing));
    endtask

    // A board from the boards run on which a training ended without an
    // error and lane 6 one bit out of place. Lanes 1 to 3 of each converter
    // lie 0.2 to 2.9 unit intervals after its lane 0. Every training must
    // either end with an error or give a stream without a wrong word.
    task automatic run_wide_skew();
        int tries;
        tries = full ? 8 : 1;
        lock_ps = uniform() * 8000.0;
        board_phase_ps = 6221.0;
        pair_offset_ps = 625.0;
        converter0.skew_ps[0] = 19058.0;
        converter0.skew_ps[1] = 25345.0;
        converter0.skew_ps[2] = 25046.0;
        converter0.skew_ps[3] = 26081.0;
        converter1.skew_ps[0] = 19058.0;
        converter1.skew_ps[1] = 20198.0;
        converter1.skew_ps[2] = 26206.0;
        converter1.skew_ps[3] = 19601.0;
        set_wander(lane_wander_ps, common_wander_ps);
        ramp_mode();
        power_up();
        for (int i = 0; i < tries; i++) begin
            if (i > 0)
                converter_reset_plain(2'b11, i % 6);
            ramp_mode();
            train_either($sformatf("wide skew training %0d", i));
        end
    endtask

    // Range of lane skew that training corrects, in unit intervals either
    // side of lane 0 of the lane's converter, from Interface (3.075 ns).
    // The bench counts a board as inside when every lane lies within that
    // range less twice the lane wander, because a lane and its lane 0
    // wander independently.
    real range_ui = 3.075 / 2.5;

    function automatic real widest_skew();
        real widest;
        real distance;
        widest = 0.0;
        for (int l = 1; l < 4; l++) begin
            distance = converter0.skew_ps[l] - converter0.skew_ps[0];
            if (distance < 0.0)
                distance = -distance;
            if (distance > widest)
                widest = distance;
            distance = converter1.skew_ps[l] - converter1.skew_ps[0];
            if (distance < 0.0)
                distance = -distance;
            if (distance > widest)
                widest = distance;
        end
        return widest;
    endfunction

    // Train a board that training may refuse. Exactly two outcomes pass:
    // trained with every bit right over the stream after it, or
    // TRAIN_ERROR. A refusal of a board inside the range is a miss of its
    // own, named by the check "range".
    task automatic train_either(input string name);
        bit  seen;
        bit  in_range;
        real widest;
        widest = widest_skew();
        in_range = widest + 2.0 * converter0.wander_ps <= range_ui * BIT_PS;
        @(posedge clk) train_start <= 1'b1;
        @(posedge clk) train_start <= 1'b0;
        wait_for(BUSY, 400, seen);
        wait_for(IDLE, 300000, seen);
        cycles(4);
        trainings++;
        training_ended(name);
        show_results();
        check(seen && ((trained === 1'b1) != (train_error === 1'b1)), name,
              $sformatf("training ended with one of trained %b and error %b, word clock on edge %0d, widest lane %0.2f UI from its lane 0, %0s the range of %0.2f UI",
                        trained, train_error, restart_half, widest / BIT_PS, in_range ? "inside" : "beyond",
                        range_ui - 2.0 * converter0.wander_ps / BIT_PS));
        if (restart_half >= 0)
            halves_seen[restart_half]++;
        if (trained === 1'b1) begin
            for (int l = 0; l < 8; l++)
                slips_seen[lane_slip[3 * l +: 3]]++;
            lane0_slips_seen[lane_slip[2:0]]++;
            lane0_slips_seen[lane_slip[14:12]]++;
            check_eyes(name);
            data_mode();
            cycles(200);
            if (have_reference)
                clear_reference(name);
            stream_right = 1'b0;
            sync(name, 1'b1, 1'b0);
            watch_word_side = 1'b1;
            stream(name, 5.0);
            watch_word_side = 1'b0;
            if (stream_right) begin
                check(1'b1, name, "trained, and every bit of every lane right over the stream");
                if (in_range)
                    right_inside++;
                else
                    right_beyond++;
            end else begin
                check(1'b0, name, $sformatf("trained with no error on a board whose widest lane is %0.2f UI from its lane 0, but the stream is wrong",
                                            widest / BIT_PS));
                trained_wrong++;
            end
        end else begin
            cycles(400);
            check(alignment_lost === 1'b1, name, "alignment lost after the refused training");
            if (in_range) begin
                refused_inside++;
                check(1'b0, "range", $sformatf("%0s: TRAIN_ERROR on a board whose widest lane is %0.2f UI from its lane 0, inside the %0.2f UI that training corrects (%0.2f UI less twice the lane wander)",
                                                name, widest / BIT_PS, range_ui - 2.0 * converter0.wander_ps / BIT_PS, range_ui));
            end else begin
                refused_beyond++;
                $display("  refused with the widest lane %0.2f UI from its lane 0, beyond the range", widest / BIT_PS);
            end
        end
    endtask

    // Sweep one lane of each converter against its lane 0 in equal steps,
    // from inside the range to 8 unit intervals, beyond every slip. The
    // swept lane moves from lane to lane, and the other lanes lie within a
    // quarter unit interval of lane 0, or anywhere inside the range when
    // spread is set, where the swept lane is alternately late and early.
    // The board is shifted by 0 to 3 unit intervals from point to point so
    // that lane 0 takes each of its slips, and each point moves by up to a
    // tenth of a unit interval from its nominal skew.
    function automatic int sweep_points(input bit spread);
        return full ? 24 : (spread ? 3 : 8);
    endfunction

    task automatic run_skew(input real direction, input bit spread);
        int    points;
        real   top_ui;
        real   skew_ps;
        real   base_ps;
        real   other_ps;
        real   inner_ps;
        int    shift;
        int    swept [2];
        points = sweep_points(spread);
        top_ui = 8.0;
        inner_ps = range_ui * BIT_PS - 2.0 * lane_wander_ps;
        lock_ps = uniform() * 8000.0;
        board_phase_ps = uniform() * WORD_PS;
        set_wander(lane_wander_ps, common_wander_ps);
        $display("lock phase %0.0f ps, %0d points up to %0.2f UI", lock_ps, points, top_ui);
        power_up();
        for (int i = 1; i <= points; i++) begin
            if (i > 1)
                processing_reset($sformatf("point %0d processing reset", i));

            // Place lane 0, the swept lanes and the others
            skew_ps = BIT_PS * (top_ui * (i - 0.5) / points + 0.2 * uniform() - 0.1);
            if (spread)
                skew_ps = i % 2 == 1 ? skew_ps : -skew_ps;
            else
                skew_ps = skew_ps * direction;
            shift = (i + (spread ? 2 : 0)) % 4;
            base_ps = 12500.0 + BIT_PS * shift + uniform() * BIT_PS;
            pair_offset_ps = 1200.0 * uniform() - 600.0;
            swept[0] = 1 + i % 3;
            swept[1] = 1 + (i + 1) % 3;
            converter0.skew_ps[0] = base_ps;
            converter1.skew_ps[0] = base_ps;
            for (int l = 1; l < 4; l++) begin
                other_ps = spread ? inner_ps * (2.0 * uniform() - 1.0) : BIT_PS * (0.5 * uniform() - 0.25);
                converter0.skew_ps[l] = base_ps + (l == swept[0] ? skew_ps : other_ps);
                other_ps = spread ? inner_ps * (2.0 * uniform() - 1.0) : BIT_PS * (0.5 * uniform() - 0.25);
                converter1.skew_ps[l] = base_ps + (l == swept[1] ? skew_ps : other_ps);
            end
            $display("point %0d: lanes %0d and %0d at %0.2f UI from their lane 0, shift %0d UI, pair offset %0.0f ps, skews %0.0f %0.0f %0.0f %0.0f | %0.0f %0.0f %0.0f %0.0f ps",
                     i, swept[0], swept[1] + 4, skew_ps / BIT_PS, shift, pair_offset_ps,
                     converter0.skew_ps[0], converter0.skew_ps[1], converter0.skew_ps[2], converter0.skew_ps[3],
                     converter1.skew_ps[0], converter1.skew_ps[1], converter1.skew_ps[2], converter1.skew_ps[3]);
            cycles(60);
            ramp_mode();
            train_either($sformatf("point %0d", i));
        end
    endtask

    // Move a lane by whole bits after a good training, which the capture
    // cannot see. The stream check must fail, and pass again once the lane
    // is back. The bad words of the move are excused from the run's count.
    task automatic misplace(input string name, input int which, input int lane_index, input real move_ps);
        longint unflagged_before;
        unflagged_before = unflagged_words;
        watch_word_side = 1'b0;
        if (which == 0)
            converter0.skew_ps[lane_index] = converter0.skew_ps[lane_index] + move_ps;
        else
            converter1.skew_ps[lane_index] = converter1.skew_ps[lane_index] + move_ps;
        cycles(60);
        stream_measure(3.0);
        check(!measured_words, name, {"the stream check fails: ", words_text});
        if (which == 0)
            converter0.skew_ps[lane_index] = converter0.skew_ps[lane_index] - move_ps;
        else
            converter1.skew_ps[lane_index] = converter1.skew_ps[lane_index] - move_ps;
        cycles(60);
        excused_words += unflagged_words - unflagged_before;
        watch_word_side = 1'b1;
        stream({name, ", lane back"}, 3.0);
    endtask

    // Lanes one bit and one word out of place must fail the stream check,
    // and the ramp, whose upper bits hold still, must fail its every-bit
    // part while its words are right
    task automatic run_misplaced();
        int    which;
        int    lane_index;
        real   move_ps;
        string name;
        start_up(0.0, pick(8));
        for (int move = 0; move < 4; move++) begin
            which = move / 2;
            lane_index = move == 0 ? 0 : (move == 1 ? 2 : (move == 2 ? 3 : 1));
            move_ps = move == 1 ? -BIT_PS : (move == 3 ? WORD_PS : BIT_PS);
            name = $sformatf("phase-%0d lane %0d one %0s %0s", which == 0 ? 0 : 180, lane_index,
                             move == 3 ? "word" : "bit", move_ps < 0.0 ? "early" : "late");
            misplace(name, which, lane_index, move_ps);
        end

        // Stream the ramp
        ramp_mode();
        cycles(60);
        stream_measure(3.0);
        check(measured_words && measured_flags && !measured_bits, "ramp stream",
              $sformatf("words right %b, flags right %b, every bit moved %b: %0s", measured_words, measured_flags,
                        measured_bits, bits_text));
        data_mode();
        cycles(60);
        stream("normal data again", 3.0);
    endtask

    // Place the phase-180 data clock against the sampling edges. Edge 0 is
    // the rising edge of the phase-0 data clock, and the capture samples the
    // phase-180 clock on it and 2.5 ns later. Each placement keeps both of its
    // edges 100 ps clear of the samples, outside the 40 ps window of the
    // IDDRX2F model, with the duty cycle moved by 200 ps (4 %). Placements
    // 0 and 2 hold a high pulse between two samples, so both read low, and
    // 1 and 3 a low pulse, so both read high.
    int clock_level_read = 0;

    task automatic place_clock180(input int placement);
        real offset_ps;
        real high_ps;
        real rise_ps;
        case (placement)
            0:       begin offset_ps = 100.0;  high_ps = -200.0; clock_level_read = 0; end
            1:       begin offset_ps = -100.0; high_ps = 200.0;  clock_level_read = 1; end
            2:       begin offset_ps = 2600.0; high_ps = -200.0; clock_level_read = 0; end
            default: begin offset_ps = 2400.0; high_ps = 200.0;  clock_level_read = 1; end
        endcase
        converter1.clock_offset_ps = offset_ps;
        converter1.high_change_ps = high_ps;
        rise_ps = converter1.phase_ps + offset_ps - converter0.phase_ps;
        rise_ps = rise_ps - 2.0 * BIT_PS * $floor((rise_ps + BIT_PS / 2.0) / (2.0 * BIT_PS));
        $display("phase-180 clock placement %0d: offset %0.0f ps, high time %0.0f ps, rises %0.0f ps after sampling edge 0 and falls %0.0f ps after it",
                 placement, offset_ps, BIT_PS + high_ps, rise_ps, rise_ps + BIT_PS + high_ps);
    endtask

    // Stream while the phase-180 clock reads one level, and check that every
    // word read it, because a run that misses the level proves nothing
    task automatic stream_at_level(input string name, input real microseconds);
        longint words;
        longint level_words;
        clock180_low = 0;
        clock180_high = 0;
        clock180_moving = 0;
        watch_clock180 = 1'b1;
        stream(name, microseconds);
        watch_clock180 = 1'b0;
        words = clock180_low + clock180_high + clock180_moving;
        level_words = clock_level_read == 1 ? clock180_high : clock180_low;
        $display("  phase-180 clock samples: %0d words read 0000, %0d read 1111, %0d moved, clock activity %b",
                 clock180_low, clock180_high, clock180_moving, clock_active);
        check(level_words == words && words >= $rtoi(microseconds * 100.0) - 2, name,
              $sformatf("phase-180 clock read %0d in all four samples of %0d of %0d words", clock_level_read,
                        level_words, words));
    endtask

    // A running phase-180 converter whose data clock reads one level must
    // keep the side aligned, and must still take it out of alignment when it
    // stops. The short form places the clock from power-up. The long form
    // brings the side up with the clock of the other scenarios and moves it
    // to each placement while streaming.
    task automatic run_clock_level();
        if (full)
            $display("phase-180 clock placed as in the other scenarios until the first stream");
        else
            place_clock180(0);
        $display("streaming with normal data (scrambled sample index) on both converters");
        start_up(0.0, pick(8));
        for (int placement = 0; placement < (full ? 4 : 2); placement++) begin
            if (full || placement > 0) begin
                place_clock180(placement);
                cycles(120);
            end
            stream_at_level($sformatf("placement %0d stream", placement), 20.0);
        end

        converter_stop("phase-180 converter stops with its clock at one level", 1, 5.0);
        if (full) begin
            converter_reset("reset after the stop", 2'b11, 0.0, 3, 1'b0, 1'b0);
            stream_at_level("after the stop", 20.0);
        end
    endtask

    task automatic run_errors();
        lock_ps = uniform() * 8000.0;
        board_phase_ps = uniform() * WORD_PS;
        draw_board(0.0, pick(8));
        set_wander(lane_wander_ps, common_wander_ps);

        // Train on normal data, without the ramp
        data_mode();
        power_up();
        train("training without the ramp", 1'b0);

        // The phase-180 lanes 3.75 ns from where the pair should be
        pair_offset_ps = 3750.0;
        ramp_mode();
        train("pair 8.75 ns apart", 1'b0);
        converter_reset_plain(2'b10, 3);
        pair_offset_ps = 0.0;
        ramp_mode();
        train("pair back at 5 ns", 1'b1);
        data_mode();
        cycles(200);
        sync("sync after the errors", 1'b1, 1'b0);
        watch_word_side = 1'b1;
        stream("after the errors", 5.0);
    endtask

    // A lane that never toggles must fail training and show in the edge flags
    task automatic run_no_edge();
        lock_ps = uniform() * 8000.0;
        board_phase_ps = uniform() * WORD_PS;
        draw_board(0.0, pick(8));
        set_wander(lane_wander_ps, common_wander_ps);
        ramp_mode();
        converter1.stuck_lane = 2;
        power_up();
        train("training with lane 6 stuck", 1'b0);
        check(lane_no_edge == 8'h40, "training with lane 6 stuck", $sformatf("no edge flags %02h", lane_no_edge));
        converter1.stuck_lane = -1;
        if (full) begin
            train("training with lane 6 free", 1'b1);
            data_mode();
            cycles(200);
            sync("sync after the stuck lane", 1'b1, 1'b0);
            watch_word_side = 1'b1;
            stream("after the stuck lane", 5.0);
        end
    endtask

    task automatic converter_reset_plain(input logic [1:0] which, input int release_slot);
        @(posedge clk) conv_reset_req <= which;
        cycles(300);
        @(posedge clk);
        while (beat_count != 3'(release_slot))
            @(posedge clk);
        conv_reset_req <= 2'b00;
        cycles(2048 + 400);
    endtask

    initial begin
        string form;
        void'($value$plusargs("label=%s", label));
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("seed=%d", seed));
        full = $test$plusargs("full");
        void'($value$plusargs("lane_wander_ps=%f", lane_wander_ps));
        void'($value$plusargs("common_wander_ps=%f", common_wander_ps));
        void'($value$plusargs("range_ui=%f", range_ui));
        if (scenario == "skew_late" || scenario == "skew_early" || scenario == "skew_spread")
            time_limit_us = 1000.0 + 800.0 * sweep_points(scenario == "skew_spread");
        else if (full)
            time_limit_us = 4.0 * time_limit_us;
        random_state = random_state ^ longint'(seed) * 64'd2654435761;
        for (int i = 0; i < 4; i++)
            void'(uniform());
        form = full ? "full" : "short";
        $display("%s: scenario %s, seed %0d, %s form", label, scenario, seed, form);

        // Icarus compares strings in an if, not in a case
        if (scenario == "stream")
            run_stream();
        else if (scenario == "reset")
            run_reset();
        else if (scenario == "stop")
            run_stop(0);
        else if (scenario == "stop180")
            run_stop(1);
        else if (scenario == "boards")
            run_boards();
        else if (scenario == "errors")
            run_errors();
        else if (scenario == "no_edge")
            run_no_edge();
        else if (scenario == "wide_skew")
            run_wide_skew();
        else if (scenario == "clock_level")
            run_clock_level();
        else if (scenario == "skew_late" || scenario == "skew_early" || scenario == "skew_spread")
            run_skew(scenario == "skew_early" ? -1.0 : 1.0, scenario == "skew_spread");
        else if (scenario == "misplaced")
            run_misplaced();
        else
            check(1'b0, "scenario", {"unknown scenario ", scenario});
        finish();
    end

endmodule
