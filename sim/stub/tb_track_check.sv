// Tracking command development check

`timescale 1ns / 1ps

module tb_track_check;

    localparam int ACC_CYCLES   = 400;
    localparam int TICK_CYCLES  = 40;
    localparam int BUILD_CYCLES = 60;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic theta_rst = 1'b1;

    always #10 clk = !clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("[%0t] PASS %s", $time, what);
        end else begin
            failed++;
            $display("[%0t] FAIL %s", $time, what);
        end
    endtask

    // Sequencer
    logic        command_valid = 1'b0;
    logic [3:0]  command = '0;
    logic        command_refused;
    logic [26:0] track_blocks = 27'd1024;
    logic [3:0]  state;
    logic        busy, failed_flag, start_timeout, restarted;
    logic [3:0]  passes_done;
    logic        tracking, track_begin;
    logic [2:0]  track_state [2];
    logic [1:0]  track_abandoned, track_report;
    logic [1:0]  inject, shape;
    logic [1:0]  acc_start, acc_track;
    logic [1:0]  acc_ready, acc_busy, acc_done, acc_valid;
    logic [15:0] acc_clipped [2];
    logic        acc_read_select;
    logic        solver_valid, solver_input;
    logic [1:0]  solver_command, solver_shape;
    logic        track_start, track_abort, track_select, track_busy, track_done, track_changed;
    logic        build_start, build_chain, build_bank, build_drop;
    logic        build_busy = 1'b0;
    logic        build_done = 1'b0;
    logic [1:0]  active_bank = 2'b00;
    logic [3:0]  bank_request = 4'b0101;
    logic        request_valid, request_chain, request_bank, theta_commit, owns_banks;
    logic        spi_valid, owns_spi;
    logic [1:0]  spi_converter;
    logic [23:0] spi_frame;
    logic [1:0]  train_start;
    logic        sync;
    logic [1:0]  running = 2'b11;
    logic [1:0]  alignment_lost = 2'b00;
    logic [1:0]  block_tick = 2'b00;

    // Theta store and tracking solver
    logic               calibrate_input = 1'b0;
    logic               calibrate_commit = 1'b0;
    logic signed [31:0] solver_theta [2][3] = '{'{100, 200, 300}, '{100, 200, 300}};
    logic               banks_known = 1'b0;
    logic signed [31:0] theta [2][3];
    logic signed [31:0] reference_theta [2][3];
    logic [1:0]         no_reference;
    logic signed [31:0] served_theta [3], served_reference [3], result [3];
    logic [8:0]         pairs;
    logic [2:0]         held;
    logic               few, rejected, clamped, at_window, correlated;

    for (genvar p = 0; p < 3; p++) begin : served
        assign served_theta[p]     = track_select ? theta[1][p] : theta[0][p];
        assign served_reference[p] = track_select ? reference_theta[1][p] : reference_theta[0][p];
    end

    sequencer dut (
        .clk (clk), .rst (rst),
        .command_valid (command_valid), .command (command), .command_refused (command_refused),
        .passes (4'd1), .blocks (27'd1024), .shift (4'd5), .window (1'b1), .two_spectra (1'b0), .settle (16'd2),
        .track_blocks (track_blocks), .no_reference (no_reference),
        .state (state), .busy (busy), .failed (failed_flag), .start_timeout (start_timeout),
        .restarted (restarted), .passes_done (passes_done),
        .tracking (tracking), .track_begin (track_begin), .track_state (track_state),
        .track_abandoned (track_abandoned), .track_report (track_report),
        .inject (inject), .shape (shape),
        .acc_start (acc_start), .acc_track (acc_track), .acc_ready (acc_ready), .acc_busy (acc_busy),
        .acc_done (acc_done), .acc_valid (acc_valid), .acc_clipped (acc_clipped), .acc_read_select (acc_read_select),
        .solver_valid (solver_valid), .solver_command (solver_command), .solver_input (solver_input),
        .solver_shape (solver_shape), .solver_busy (1'b0), .solver_done (1'b0), .solver_changed (2'b00),
        .track_start (track_start), .track_abort (track_abort), .track_select (track_select),
        .track_busy (track_busy), .track_done (track_done), .track_changed (track_changed),
        .build_start (build_start), .build_chain (build_chain), .build_bank (build_bank), .build_drop (build_drop),
        .build_busy (build_busy), .build_done (build_done),
        .active_bank (active_bank), .bank_request (bank_request),
        .request_valid (request_valid), .request_chain (request_chain), .request_bank (request_bank),
        .cal_commit (), .theta_commit (theta_commit), .owns_banks (owns_banks),
        .spi_valid (spi_valid), .spi_converter (spi_converter), .spi_frame (spi_frame), .spi_busy (1'b0),
        .owns_spi (owns_spi), .pattern_unknown (4'd0),
        .train_start (train_start), .train_busy (2'b00), .trained (2'b11), .train_error (2'b00),
        .sync (sync), .running (running), .alignment_lost (alignment_lost), .block_tick (block_tick)
    );

    cal_theta store (
        .clk (clk), .rst (theta_rst),
        .solver_theta (solver_theta), .calibrate_commit (calibrate_commit), .track_commit (theta_commit),
        .commit_input (calibrate_commit ? calibrate_input : request_chain), .commit_bank (request_bank),
        .track_theta (result),
        .banks_known (banks_known), .active_bank (active_bank),
        .theta (theta), .reference_theta (reference_theta), .no_reference (no_reference)
    );

    cal_track #(.STEP(5)) tracker (
        .clk (clk), .rst (rst), .start (track_start), .abort (track_abort),
        .blocks (track_blocks), .update_shift (3'd2), .window_bits (15'd0), .step_bits (15'd0),
        .saturated (acc_clipped[track_select] != 0), .theta (served_theta), .reference (served_reference),
        .busy (track_busy), .done (track_done), .sum_step (), .sum_part (), .sum_data (64'd0),
        .rom_address (), .rom_data (36'd0), .result (result), .changed (track_changed), .pairs (pairs),
        .few (few), .held (held), .rejected (rejected), .clamped (clamped), .at_window (at_window),
        .correlated (correlated)
    );

    // Block ticks of each running side
    int tick_count [2] = '{0, 17};
    logic [1:0] swap_stuck = 2'b00;

    always @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            block_tick[s] <= 1'b0;
            if (running[s]) begin
                tick_count[s] = tick_count[s] + 1;
                if (tick_count[s] >= TICK_CYCLES) begin
                    tick_count[s] = 0;
                    block_tick[s] <= 1'b1;
                    if (bank_request[2*s +: 2] == 2'b01 && !swap_stuck[s])
                        active_bank[s] <= 1'b0;
                    else if (bank_request[2*s +: 2] == 2'b10 && !swap_stuck[s])
                        active_bank[s] <= 1'b1;
                end
            end
        end
    end

    // Request levels as the register file keeps them
    always @(posedge clk)
        if (request_valid)
            bank_request[2*request_chain +: 2] <= request_bank ? 2'b10 : 2'b01;

    // Accumulators
    int   acc_count [2] = '{0, 0};
    logic [1:0] acc_kill = 2'b00;
    logic [1:0] acc_reset = 2'b00;
    logic [1:0] acc_ready_hold = 2'b00;
    int   acc_length [2] = '{ACC_CYCLES, ACC_CYCLES + 150};

    assign acc_ready = ~acc_busy & ~acc_ready_hold;

    always @(posedge clk)
        for (int s = 0; s < 2; s++) begin
            acc_done[s] <= 1'b0;
            if (acc_reset[s]) begin
                acc_busy[s]  <= 1'b0;
                acc_valid[s] <= 1'b0;
            end else if (acc_start[s] && acc_ready[s]) begin
                acc_busy[s]  <= 1'b1;
                acc_valid[s] <= 1'b0;
                acc_count[s] = 0;
            end else if (acc_busy[s] && acc_kill[s]) begin
                acc_busy[s] <= 1'b0;
            end else if (acc_busy[s]) begin
                acc_count[s] = acc_count[s] + 1;
                if (acc_count[s] == acc_length[s]) begin
                    acc_busy[s]  <= 1'b0;
                    acc_done[s]  <= 1'b1;
                    acc_valid[s] <= 1'b1;
                end
            end
        end

    initial begin
        acc_busy  = 2'b00;
        acc_valid = 2'b00;
        acc_done  = 2'b00;
        acc_clipped[0] = '0;
        acc_clipped[1] = '0;
    end

    // Builder
    int build_count = 0;
    int build_words_dropped = 0;
    logic build_target_bad = 1'b0;

    always @(posedge clk) begin
        build_done <= 1'b0;
        if (build_start && !build_busy) begin
            build_busy  <= 1'b1;
            build_count = 0;
            if (build_bank == active_bank[build_chain] || bank_request[2*build_chain + build_bank])
                build_target_bad <= 1'b1;
        end else if (build_busy) begin
            build_count++;
            if (build_drop)
                build_words_dropped++;
            if (build_count == BUILD_CYCLES) begin
                build_busy <= 1'b0;
                build_done <= 1'b1;
            end
        end
    end

    // Watch the rules that hold in every cycle
    int overlap = 0;
    int commit_apart = 0;
    int reports [2] = '{0, 0};

    always @(posedge clk) begin
        if (track_busy && build_busy)
            overlap++;
        if (theta_commit && !request_valid)
            commit_apart++;
        for (int s = 0; s < 2; s++)
            if (track_report[s])
                reports[s]++;
    end

    // Drive a command and wait for it to be taken
    task automatic send(input logic [3:0] code);
        @(negedge clk);
        command_valid = 1'b1;
        command       = code;
        @(negedge clk);
        command_valid = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic wait_state(input int s, input logic [2:0] code, input int limit, input string what);
        int cycles = 0;
        while (track_state[s] != code && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        check(track_state[s] == code, $sformatf("%s: input %0d reaches state %0d", what, s, code));
    endtask

    initial begin
        logic signed [31:0] theta_before [3];
        logic before_bank;
        int refusals;

        $display("tracking development check with the cal_track stand-in");
        repeat (4) @(negedge clk);
        theta_rst = 1'b0;
        rst       = 1'b0;
        banks_known = 1'b1;
        repeat (4) @(negedge clk);

        // Refusals
        refusals = 0;
        fork
            forever @(posedge clk) if (command_refused) refusals++;
        join_none
        send(4'd5);
        check(!busy && refusals == 1, "tracking refused without a reference");
        @(negedge clk);
        calibrate_commit = 1'b1;
        calibrate_input = 1'b0;
        @(negedge clk);
        calibrate_input = 1'b1;
        @(negedge clk);
        calibrate_commit = 1'b0;
        @(negedge clk);
        check(no_reference == 2'b00 && reference_theta[1][2] == 300, "calibrate commit sets both references");
        track_blocks = 27'd1023;
        send(4'd5);
        check(!busy && refusals == 2, "tracking refused with TRACK_BLOCKS 1023");
        track_blocks = 27'h400_0001;
        send(4'd5);
        check(!busy && refusals == 3, "tracking refused with TRACK_BLOCKS 2^26 + 1");
        track_blocks = 27'h400_0000;

        // Normal updates of both inputs
        send(4'd5);
        check(busy && state == 4'd10 && tracking, "tracking runs in state 10");
        check(acc_track == 2'b00, "accumulator settings follow the last start");
        wait_state(0, 3'd2, 600, "first update");
        check(acc_track == 2'b11, "both accumulators started for tracking");
        send(4'd2);
        check(refusals == 4, "calibrate refused while tracking");
        wait_state(0, 3'd3, 1000, "first update");
        before_bank = active_bank[0];
        wait_state(0, 3'd5, 1000, "first update");
        repeat (2) @(negedge clk);
        check(theta[0][0] == 95 && theta[1][0] == 100, "theta of input 0 committed with its request");
        check(bank_request[1:0] == (before_bank ? 2'b01 : 2'b10), "request set to the built bank");
        wait_state(1, 3'd5, 2000, "first update");
        wait_state(0, 3'd2, 2000, "second update");
        check(active_bank[0] != before_bank, "input 0 swapped before its next accumulation");
        wait_state(1, 3'd2, 2000, "second update");
        check(theta[1][0] == 95, $sformatf("theta of input 1 committed, gain %0d", theta[1][0]));

        // Stop in accumulation
        send(4'd15);
        check(!busy && track_state[0] == 0 && track_state[1] == 0, "stop while accumulating ends at once");
        repeat (1200) @(negedge clk);

        // Stop while input 0 swaps waits for the swap
        send(4'd5);
        wait_state(0, 3'd5, 5000, "stop in swap");
        swap_stuck[0] = 1'b1;
        repeat (2) @(negedge clk);
        theta_before = theta[0];
        send(4'd15);
        check(busy && track_state[0] == 3'd5, "stop while swapping keeps the command busy");
        repeat (3 * TICK_CYCLES) @(negedge clk);
        swap_stuck[0] = 1'b0;
        repeat (2 * TICK_CYCLES) @(negedge clk);
        check(!busy && !failed_flag, "stop ends once the swap is seen");
        check(theta[0][0] == theta_before[0], "theta kept through the stop in swap");
        repeat (1200) @(negedge clk);

        // Swap that never shows fails the command after 64 blocks
        send(4'd5);
        wait_state(0, 3'd5, 5000, "swap time-out");
        swap_stuck[0] = 1'b1;
        repeat (66 * TICK_CYCLES) @(negedge clk);
        check(!busy && failed_flag, "swap not shown in 64 blocks fails the command");
        swap_stuck[0] = 1'b0;
        repeat (3 * TICK_CYCLES) @(negedge clk);

        // Control reset between the request and the swap
        repeat (1200) @(negedge clk);
        send(4'd5);
        wait_state(0, 3'd5, 5000, "control reset before the swap");
        swap_stuck[0] = 1'b1;
        repeat (2) @(negedge clk);
        before_bank = active_bank[0];
        theta_before = theta[0];
        @(negedge clk);
        rst = 1'b1;
        banks_known = 1'b0;
        bank_request = {active_bank[1] ? 2'b10 : 2'b01, active_bank[0] ? 2'b10 : 2'b01};
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (7) @(negedge clk);
        banks_known = 1'b1;
        swap_stuck[0] = 1'b0;
        repeat (3) @(negedge clk);
        check(theta[0][0] == theta_before[0] + 5, "theta returns to the word kept for the bank in use");
        check(active_bank[0] == before_bank, "chain stays on its bank after the control reset");
        repeat (1200) @(negedge clk);

        // Accumulation abandoned on input 1 while input 0 goes on
        send(4'd5);
        wait_state(1, 3'd2, 2000, "abandon");
        repeat (20) @(negedge clk);
        acc_kill[1] = 1'b1;
        alignment_lost[1] = 1'b1;
        @(negedge clk);
        acc_kill[1] = 1'b0;
        repeat (4) @(negedge clk);
        check(track_state[1] == 3'd1 && track_abandoned[1], "abandoned accumulation waits with bit 3");
        repeat (20 * TICK_CYCLES) @(negedge clk);
        check(track_state[1] == 3'd1, "input 1 waits for ever while unaligned");
        check(track_state[0] != 3'd1 && track_state[0] != 3'd0, "input 0 goes on");
        alignment_lost[1] = 1'b0;
        repeat (8 * TICK_CYCLES) @(negedge clk);
        check(track_state[1] == 3'd1, "input 1 still waits before 8 whole blocks");
        repeat (2 * TICK_CYCLES) @(negedge clk);
        check(track_state[1] == 3'd2 && !track_abandoned[1], "input 1 starts again after 8 aligned blocks");

        // Sums lost while being solved
        wait_state(0, 3'd3, 5000, "lost sums");
        @(negedge clk);
        acc_reset[0] = 1'b1;
        @(negedge clk);
        acc_reset[0] = 1'b0;
        @(negedge clk);
        check(track_state[0] == 3'd1 && track_abandoned[0], "solve dropped when the sums are lost");
        repeat (2000) @(negedge clk);
        send(4'd15);
        repeat (3 * TICK_CYCLES) @(negedge clk);

        check(overlap == 0, "cal_track never runs with the builder");
        check(commit_apart == 0, "theta committed only with a bank request");
        check(!build_target_bad, "only the bank neither active nor requested is built");
        check(reports[0] > 0 && reports[1] > 0, $sformatf("updates reported, %0d and %0d", reports[0], reports[1]));
        $display("tracking check: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
