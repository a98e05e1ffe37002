// Elastic buffer release

module capture_release #(
    parameter int BACK_WORDS   = 6,
    parameter bit FOLLOW       = 1'b0,
    parameter int LEAD_NOMINAL = 53,
    parameter int START_DELAY  = 4
) (
    input  logic        word_clk,
    input  logic        word_rst,
    input  logic [4:0]  write_count,

    input  logic        clk,
    input  logic        rst,
    input  logic        clock_rst,
    input  logic [2:0]  beat_count,
    input  logic [10:0] sched_count,
    input  logic        sched_run,
    input  logic        sched_start,
    input  logic        ready,
    input  logic        phase180_runs = 1'b1,
    input  logic [9:0]  latency,
    input  logic        reference_clear,

    output logic [4:0]  read_address,
    input  logic [31:0] read_data,

    output logic [10:0] chain_count,
    output logic        chain_run,
    output logic        chain_valid,
    output logic [31:0] chain_word,

    output logic [2:0]  beat_choice,
    output logic        beat_valid,
    output logic        word_clock_runs,
    output logic [2:0]  word_phase,
    (* keep *) output logic [7:0]  phase_offset,
    output logic        alignment_lost,
    output logic        phase_error,

    output logic [7:0]  published_fraction,
    output logic        published_valid,
    output logic [7:0]  report_fraction,
    output logic        report_taken,
    input  logic [7:0]  left_fraction,
    input  logic        left_fraction_valid,
    output logic        reference_wait
);

    // Times are in 1/256 of a word (39 ps). A processing cycle is 213 1/3
    // units, taken as 213 or 214 so that six cycles make exactly five words.
    localparam logic [12:0] CYCLE   = 13'd213;
    localparam logic signed [7:0] QUARTER = 8'sd64;

    // The sampling edge sits 5 to 6.67 ns (128 to 171 units) after the write
    // count changes, and the accumulator is loaded three cycles after that
    // edge
    localparam logic [12:0] ANCHOR = 13'd149 + 13'd640;

    function automatic logic [2:0] beat_add(input logic [2:0] beat, input logic [2:0] step);
        logic [3:0] sum;
        sum = {1'b0, beat} + {1'b0, step};
        beat_add = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
    endfunction

    // Bring the write count over
    logic [4:0] count_seen;
    logic [4:0] seen;

    gray_sync #(.WIDTH(5)) count_crossing (
        .src_clk   (word_clk),
        .src_rst   (word_rst),
        .src_count (write_count),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_count (count_seen)
    );

    always_ff @(posedge clk or posedge rst)
        if (rst)
            seen <= '0;
        else
            seen <= count_seen;

    // Find the one cycle in each beat in which the count did not change. A
    // word clock edge then falls within 1.67 ns after the sampling edge that
    // ends the gap, and the sampling edge two cycles later is 5 to 6.67 ns
    // clear of any write.
    logic       toggle_last;
    logic [2:0] gap_beat;
    logic [2:0] gap_last;
    logic [2:0] same_count;
    logic [3:0] stable;
    logic       same;

    assign same = (seen[0] == toggle_last);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            toggle_last     <= 1'b0;
            gap_beat        <= '0;
            gap_last        <= '0;
            same_count      <= '0;
            stable          <= '0;
            word_clock_runs <= 1'b0;
        end else begin
            toggle_last <= seen[0];
            if (same)
                gap_beat <= beat_count;

            // A beat can show no gap or two while wander carries a word clock
            // edge across a processing clock edge. Only three or more gaps
            // mean that the word clock has stopped.
            if (beat_count == 3'd5) begin
                same_count      <= '0;
                word_clock_runs <= (same_count + 3'(same) <= 3'd2);
                gap_last        <= same ? beat_count : gap_beat;
                if (same_count + 3'(same) == 3'd1 && (same ? beat_count : gap_beat) == gap_last)
                    stable <= (stable == 4'hf) ? stable : stable + 4'd1;
                else
                    stable <= '0;
            end else if (same && same_count != 3'd7) begin
                same_count <= same_count + 3'd1;
            end
        end
    end

    assign word_phase = gap_beat;

    // Treat a stopped phase-180 converter like a stopped word clock
    logic streaming;

    assign streaming = word_clock_runs && phase180_runs;

    // Buffer index of the word whose pin time is now, in words and 1/256 of
    // a word. That word is written one capture latency later than the newest
    // write, so the latency is added. The value is loaded from the write
    // count on the sampling edge once per beat and advanced by one cycle on
    // every other cycle.
    logic [12:0] pin_time;
    logic        anchor;

    assign anchor = word_clock_runs && (beat_count == beat_add(gap_beat, 3'd2));

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pin_time <= '0;
        else if (anchor)
            pin_time <= {seen - 5'd1, 8'd0} + ANCHOR + {3'd0, latency};
        else
            pin_time <= pin_time + CYCLE + 13'(beat_count == 3'd2 || beat_count == 3'd5);
    end

    // Choose the start beat once per lock
    // The start goes on the cycle of the six whose pin-time fraction lies
    // nearest half a word, whichever 200 MHz edge the word clock started on.
    // A choice taken from the gap alone follows that edge and moves the
    // latency by 5 ns from one lock to the next. The fraction falls by
    // 42 2/3 units a cycle, which gives how many cycles ahead that start is.
    localparam logic [7:0] START_FRACTION = 8'd128;

    logic [7:0] start_distance;
    logic [2:0] start_ahead;
    logic [2:0] start_beat;

    // Multiply by six as two shifts, since yosys maps a product by a
    // constant to a MULT18X18D and its 3 ns then sat on the worst path of
    // the processing clock.
    logic [10:0] start_scaled;

    always_comb begin
        start_distance = pin_time[7:0] - START_FRACTION;
        start_scaled   = (11'(start_distance) << 2) + (11'(start_distance) << 1) + 11'd128;
        start_ahead    = 3'(start_scaled >> 8);
        start_beat     = beat_add(beat_count, start_ahead);
    end

    // Wait for a trained side, whose pin time carries its lane latency, and
    // for sixteen beats with the same gap. Only the clock reset clears the
    // choice, so a processing reset or a retrain keeps the frame grid under
    // the other side's running link.
    always_ff @(posedge clk or posedge clock_rst) begin
        if (clock_rst) begin
            beat_choice <= '0;
            beat_valid  <= 1'b0;
        end else if (!beat_valid && ready && stable == 4'hf) begin
            beat_choice <= beat_add(start_beat, 3'((6 - START_DELAY % 6) % 6));
            beat_valid  <= 1'b1;
        end
    end

    // Take the left start fraction
    logic [7:0] fraction_seen;
    logic       fraction_ready;
    logic       fraction_ready_last;
    logic       left_lost;

    if (FOLLOW) begin : follower
        sync_2ff #(.WIDTH(8)) fraction_crossing (
            .clk (clk),
            .rst (rst),
            .d   (left_fraction),
            .q   (fraction_seen)
        );

        sync_2ff valid_crossing (
            .clk (clk),
            .rst (rst),
            .d   (left_fraction_valid),
            .q   (fraction_ready)
        );
    end else begin : leader
        assign fraction_seen  = '0;
        assign fraction_ready = 1'b1;

        // The left makes its own decision, so it has no use for these
        /* verilator lint_off UNUSEDSIGNAL */
        logic left_unused;
        assign left_unused = ^{left_fraction, left_fraction_valid};
        /* verilator lint_on UNUSEDSIGNAL */
    end

    always_ff @(posedge clk or posedge rst)
        if (rst)
            fraction_ready_last <= 1'b0;
        else
            fraction_ready_last <= fraction_ready;

    assign left_lost = fraction_ready_last && !fraction_ready;

    // Sample zero for a start in this cycle, against the stored reference.
    // A new reference on the left puts sample zero BACK_WORDS before the
    // newest word with the pin time centred between two words. The right
    // must take the word that the left takes, so it moves the left fraction
    // by the nominal lead of the right start and rounds to the nearest word.
    // Two floors taken up to 4.17 ns apart would part whenever a word
    // reaches the pins between them.
    logic [12:0]       reference;
    logic              reference_valid;
    logic              reference_pending;
    logic [7:0]        reference_fraction;
    logic [12:0]       offset;
    logic signed [7:0] deviation;
    logic [4:0]        zero;
    logic [4:0]        follow_zero;
    logic [4:0]        zero_fresh;
    logic [12:0]       reference_fresh;

    always_comb begin
        offset          = pin_time + reference;
        zero            = offset[12:8] + 5'(offset[7]);
        deviation       = $signed(offset[7:0]);
        follow_zero     = 5'((pin_time - {5'(BACK_WORDS), 8'd0} - {5'd0, fraction_seen} + 13'(LEAD_NOMINAL + 128)) >> 8);
        zero_fresh      = FOLLOW ? follow_zero : pin_time[12:8] - 5'(BACK_WORDS);
        reference_fresh = {zero_fresh, 8'd0} - pin_time;
    end

    // Track the read pointer
    logic [2:0] phase;
    logic [4:0] address_last;
    logic       release_last;
    logic       release_word;
    logic       aligned;
    logic       running;
    logic       reentry_due;
    logic       ready_last;
    logic       check;
    logic       check_last;
    logic [4:0] zero_last;
    logic       wide;
    logic       release_checked;
    logic [4:0] fill;
    logic       fill_bad;

    // Register the schedule and the candidates
    logic [10:0]       first_count;
    logic              first_run;
    logic              first_start;
    logic              take_reference;
    logic              take_late;
    logic              resync;
    logic              reenter;
    logic              needs_reference;
    logic              starts;
    logic              first_wait;
    logic [4:0]        first_zero;
    logic [4:0]        first_zero_fresh;
    logic [12:0]       first_reference;
    logic [7:0]        first_fraction;
    logic signed [7:0] first_deviation;

    // The right refuses a new reference until the left fraction is valid. It
    // then takes one at the next frame start, where the left would read a
    // word whose pin time has the same fraction.
    assign needs_reference = !reference_valid || reference_pending;
    assign starts          = ready && streaming && (fraction_ready || !needs_reference);
    assign take_late       = FOLLOW && reference_wait && !aligned && !sched_start && running && sched_run &&
                             phase == 3'd5 && ready && streaming && fraction_ready && needs_reference;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            first_count      <= '0;
            first_run        <= 1'b0;
            first_start      <= 1'b0;
            take_reference   <= 1'b0;
            resync           <= 1'b0;
            reenter          <= 1'b0;
            first_zero       <= '0;
            first_zero_fresh <= '0;
            first_reference  <= '0;
            first_fraction   <= '0;
            first_deviation  <= '0;
            first_wait       <= 1'b0;
        end else begin
            first_count      <= sched_count;
            first_run        <= sched_run;
            first_start      <= sched_start;
            take_reference   <= (sched_start && starts && needs_reference) || take_late;
            resync           <= sched_start && starts;
            reenter          <= !sched_start && reentry_due && running && sched_run && phase == 3'd5 &&
                                ready && streaming && reference_valid && !take_late;
            first_zero       <= zero;
            first_zero_fresh <= zero_fresh;
            first_reference  <= reference_fresh;
            first_fraction   <= pin_time[7:0];
            first_deviation  <= deviation;
            first_wait       <= sched_start && ready && streaming && needs_reference && !fraction_ready;
        end
    end

    assign release_word = first_run && (phase != 3'd5);

    assign check = aligned && !first_start && !reenter && !take_reference && first_run && phase == 3'd0;
    assign wide  = (first_deviation > QUARTER) || (first_deviation < -QUARTER);

    always_comb begin
        if (take_reference)
            read_address = first_zero_fresh;
        else if (first_start || reenter)
            read_address = first_zero;
        else
            read_address = address_last + 5'(release_last);
    end

    // A word must have been written and must not yet be overwritten. Both
    // checks look at the previous cycle to keep them off the address path.
    assign fill = seen - address_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase             <= '0;
            address_last      <= '0;
            release_last      <= 1'b0;
            check_last        <= 1'b0;
            zero_last         <= '0;
            release_checked   <= 1'b0;
            fill_bad          <= 1'b0;
            aligned           <= 1'b0;
            running           <= 1'b0;
            reentry_due       <= 1'b0;
            ready_last        <= 1'b0;
            reference          <= '0;
            reference_valid    <= 1'b0;
            reference_pending  <= 1'b0;
            reference_fraction <= '0;
            reference_wait     <= 1'b0;
            phase_error        <= 1'b0;
            phase_offset      <= '0;
        end else begin
            phase           <= sched_start ? 3'd0 : ((phase == 3'd5) ? 3'd0 : phase + 3'd1);
            address_last    <= read_address;
            release_last    <= release_word;
            check_last      <= check;
            zero_last       <= first_zero;
            release_checked <= aligned && release_word;
            fill_bad        <= release_checked && (fill == 5'd0 || fill > 5'd28);
            ready_last      <= ready;

            if (reference_clear)
                reference_pending <= 1'b1;

            if (first_start)
                running <= 1'b1;

            // Re-enter the running schedule after a retrain
            if (ready && !ready_last)
                reentry_due <= 1'b1;

            if (first_start)
                reference_wait <= first_wait;

            if (take_reference) begin
                reference          <= first_reference;
                reference_valid    <= 1'b1;
                reference_pending  <= 1'b0;
                reference_fraction <= first_fraction;
                reference_wait     <= 1'b0;
                aligned            <= 1'b1;
                reentry_due       <= 1'b0;
                phase_error       <= 1'b0;
                phase_offset      <= '0;
            end else if (resync || reenter) begin
                aligned      <= 1'b1;
                reentry_due  <= 1'b0;
                phase_error  <= wide;
                phase_offset <= first_deviation;
            end else if (first_start) begin
                aligned <= 1'b0;
            end else if (!ready || !streaming) begin
                aligned <= 1'b0;
            end else if (check && wide) begin
                phase_error <= 1'b1;
            end

            if (aligned && check_last && zero_last != address_last)
                phase_error <= 1'b1;

            if (aligned && fill_bad)
                phase_error <= 1'b1;

            // Drop the reference whenever the left drops its fraction, which
            // it does when its own reference is cleared or reset
            if (left_lost)
                reference_pending <= 1'b1;
        end
    end

    assign alignment_lost = !aligned || phase_error;

    // Publish the left start fraction. It is the fraction that the next start
    // will use, or the stored one once a reference is held. The valid flag
    // falls before the data changes and rises again only after the data has
    // been stable for four cycles, so the right can pass both through plain
    // two-flop synchronizers.
    if (FOLLOW) begin : silent
        assign published_fraction = '0;
        assign published_valid    = 1'b0;
    end else begin : publisher
        logic [7:0] live_fraction;
        logic       live_loaded;
        logic [7:0] candidate;
        logic       candidate_ok;
        logic [2:0] settle;
        logic [7:0] fraction_held;
        logic       valid_held;

        // Register the candidate so the compare below starts from flops
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                candidate_ok <= 1'b0;
                candidate    <= '0;
            end else begin
                candidate_ok <= (reference_valid && !reference_pending) || live_loaded;
                candidate    <= (reference_valid && !reference_pending) ? reference_fraction : live_fraction;
            end
        end

        // Sample the fraction on the cycle in which a start would arrive
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                live_fraction <= '0;
                live_loaded   <= 1'b0;
            end else if (!ready || !word_clock_runs || !beat_valid) begin
                live_loaded <= 1'b0;
            end else if (beat_count == beat_add(beat_choice, 3'(START_DELAY))) begin
                live_fraction <= pin_time[7:0];
                live_loaded   <= 1'b1;
            end
        end

        // Change the data only while the valid flag is low
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                settle        <= '0;
                fraction_held <= '0;
                valid_held    <= 1'b0;
            end else if (valid_held) begin
                if (reference_clear || !candidate_ok || candidate != fraction_held) begin
                    valid_held <= 1'b0;
                    settle     <= '0;
                end
            end else begin
                settle <= reference_clear ? 3'd0 : settle + 3'd1;
                if (settle == 3'd3)
                    fraction_held <= candidate;
                if (settle == 3'd7)
                    valid_held <= candidate_ok && candidate == fraction_held && !reference_clear;
            end
        end

        assign published_fraction = fraction_held;
        assign published_valid    = valid_held;
    end

    // Report the reference to the control clock
    // The fraction changes only after the taken flag has been low for 16
    // cycles, and the flag rises 16 cycles after the fraction settles, so
    // both can cross through plain two-flop synchronizers.
    logic       report_ok;
    logic [4:0] report_settle;

    assign report_ok = reference_valid && !reference_pending;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            report_settle   <= '0;
            report_fraction <= '0;
            report_taken    <= 1'b0;
        end else if (report_taken) begin
            if (!report_ok || reference_fraction != report_fraction) begin
                report_taken  <= 1'b0;
                report_settle <= '0;
            end
        end else begin
            report_settle <= report_settle + 5'd1;
            if (report_settle == 5'd15)
                report_fraction <= reference_fraction;
            if (report_settle == 5'd31)
                report_taken <= report_ok && reference_fraction == report_fraction;
        end
    end

    // Read the memory, then register the output
    // The count before a start is replaced by a value outside the block, so
    // that the chain and the link see a start that falls on the wrap of the
    // running schedule as a restart.
    localparam logic [10:0] START_MARK = 11'h7ff;

    logic [10:0] second_count;
    logic        second_run;
    logic        second_valid;
    logic        second_good;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            second_count <= '0;
            second_run   <= 1'b0;
            second_valid <= 1'b0;
            second_good  <= 1'b0;
            chain_count  <= '0;
            chain_run    <= 1'b0;
            chain_valid  <= 1'b0;
            chain_word   <= '0;
        end else begin
            second_count <= first_count;
            second_run   <= first_run;
            second_valid <= release_word;
            second_good  <= release_word && (aligned || resync || reenter || take_reference) && !(first_start && !resync);
            chain_count  <= first_start ? START_MARK : second_count;
            chain_run    <= second_run;
            chain_valid  <= second_valid;
            chain_word   <= second_good ? read_data : 32'd0;
        end
    end

endmodule
