// Sequencer testbench

`timescale 1ns / 1ps

module tb_sequencer #(
    parameter int BLOCK_CYCLES  = 40,
    parameter int SPI_CYCLES    = 25,
    parameter int TRAIN_CYCLES  = 200,
    parameter int SYNC_CYCLES   = 60,
    parameter int ACC_TICKS     = 4,
    parameter int SOLVER_CYCLES = 30,
    parameter int BUILD_CYCLES  = 50,
    parameter int START_LIMIT   = 12
);

    localparam int BRING_UP = 1, CALIBRATE = 2, RETRAIN0 = 3, RETRAIN1 = 4, STOP = 15;
    localparam int READ_BACK = 16;
    localparam logic [23:0] PATTERN_READ = 24'h800d00;
    localparam int LIMIT_CYCLES = 1 << START_LIMIT;
    localparam logic [23:0] RAMP_ON = 24'h000d0f, RAMP_OFF = 24'h000d00;
    localparam int SETTLE = 3;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #10 clk = ~clk;

    // Ports
    logic        command_valid = 1'b0;
    logic [3:0]  command = '0;
    logic        command_refused;
    logic [3:0]  passes = 4'd1;
    logic [26:0] blocks = 27'd4;
    logic [3:0]  shift = 4'd5;
    logic        window = 1'b1;
    logic        two_spectra = 1'b0;
    logic [15:0] settle = 16'(SETTLE);
    logic [3:0]  state;
    logic        busy;
    logic        failed;
    logic        start_timeout;
    logic        restarted;
    logic [3:0]  passes_done;
    logic [1:0]  inject;
    logic [1:0]  shape;
    logic        acc_start;
    logic [1:0]  acc_ready, acc_busy = '0, acc_done = '0, acc_valid = '0;
    logic [15:0] acc_clipped [2] = '{16'd0, 16'd0};
    logic        acc_read_select;
    logic        solver_valid;
    logic [1:0]  solver_command;
    logic        solver_input;
    logic [1:0]  solver_shape;
    logic        solver_busy = 1'b0, solver_done = 1'b0;
    logic [1:0]  solver_changed = '0;
    logic        build_start;
    logic        build_chain;
    logic        build_bank;
    logic        build_busy = 1'b0, build_done = 1'b0;
    logic [1:0]  active_bank = 2'b00;
    logic [3:0]  bank_request = 4'b0101;
    logic        request_valid;
    logic        request_chain;
    logic        request_bank;
    logic        cal_commit;
    logic        owns_banks;
    logic        spi_valid;
    logic [1:0]  spi_converter;
    logic [23:0] spi_frame;
    logic        spi_busy = 1'b0;
    logic        owns_spi;
    logic [3:0]  pattern_unknown = '0;
    logic [1:0]  train_start;
    logic [1:0]  train_busy = '0, trained = 2'b11, train_error = '0;
    logic        sync;
    logic [1:0]  running = 2'b11;
    logic [1:0]  alignment_lost = 2'b00;
    logic        block_tick = 1'b0;

    // A short start limit, so that the bench can reach it
    sequencer #(.START_LIMIT(START_LIMIT)) dut (
        .clk             (clk),
        .rst             (rst),
        .command_valid   (command_valid),
        .command         (command),
        .command_refused (command_refused),
        .passes          (passes),
        .blocks          (blocks),
        .shift           (shift),
        .window          (window),
        .two_spectra     (two_spectra),
        .settle          (settle),
        .state           (state),
        .busy            (busy),
        .failed          (failed),
        .start_timeout   (start_timeout),
        .restarted       (restarted),
        .passes_done     (passes_done),
        .inject          (inject),
        .shape           (shape),
        .acc_start       (acc_start),
        .acc_ready       (acc_ready),
        .acc_busy        (acc_busy),
        .acc_done        (acc_done),
        .acc_valid       (acc_valid),
        .acc_clipped     (acc_clipped),
        .acc_read_select (acc_read_select),
        .solver_valid    (solver_valid),
        .solver_command  (solver_command),
        .solver_input    (solver_input),
        .solver_shape    (solver_shape),
        .solver_busy     (solver_busy),
        .solver_done     (solver_done),
        .solver_changed  (solver_changed),
        .build_start     (build_start),
        .build_chain     (build_chain),
        .build_bank      (build_bank),
        .build_busy      (build_busy),
        .build_done      (build_done),
        .active_bank     (active_bank),
        .bank_request    (bank_request),
        .request_valid   (request_valid),
        .request_chain   (request_chain),
        .request_bank    (request_bank),
        .cal_commit      (cal_commit),
        .owns_banks      (owns_banks),
        .spi_valid       (spi_valid),
        .spi_converter   (spi_converter),
        .spi_frame       (spi_frame),
        .spi_busy        (spi_busy),
        .owns_spi        (owns_spi),
        .pattern_unknown (pattern_unknown),
        .train_start     (train_start),
        .train_busy      (train_busy),
        .trained         (trained),
        .train_error     (train_error),
        .sync            (sync),
        .running         (running),
        .alignment_lost  (alignment_lost),
        .block_tick      (block_tick)
    );

    // Results
    int passed = 0;
    int failed_checks = 0;

    task automatic check(input bit ok, input string name, input string detail = "");
        if (ok)
            passed++;
        else
            failed_checks++;
        $display("[%8.2f us] %s %s %s", $realtime / 1000.0, ok ? "PASS" : "FAIL", name, detail);
    endtask

    // Block ticks, which stop while the left side is held in reset
    int tick_phase = 0;
    int ticks = 0;
    bit ticks_stopped = 1'b0;

    always @(posedge clk) begin
        block_tick <= !ticks_stopped && tick_phase == BLOCK_CYCLES - 1;
        if (!ticks_stopped) begin
            if (tick_phase == BLOCK_CYCLES - 1)
                ticks <= ticks + 1;
            tick_phase <= tick_phase == BLOCK_CYCLES - 1 ? 0 : tick_phase + 1;
        end
    end

    // Trace of what the sequencer asks for
    int    states [$];
    string work [$];
    string frames [$];
    string start_pins [$];
    int    settle_seen [$];
    int    inject_tick = 0;
    int    settling_tick = 0;
    int    settle_state [$];
    int    last_state = 0;
    int    current = 0;
    int    busy_cycles = 0;
    int    stray = 0;
    int    owns_errors = 0;
    int    owns_wrong = 0;
    int    protocol_errors = 0;
    int    static_errors = 0;
    int    idle_bank_errors = 0;
    int    start_not_ready = 0;
    logic [1:0] last_inject = '0;
    logic [1:0] last_shape = '0;
    logic  add_input;
    bit    adding = 1'b0;
    logic [1:0] build_seen;

    function automatic bit setup_command(input int code);
        return code == BRING_UP || code == RETRAIN0 || code == RETRAIN1 || code == READ_BACK;
    endfunction

    function automatic string solver_text();
        case (solver_command)
            2'd0: return "clear";
            2'd1: return $sformatf("add %0d %0d", solver_input, solver_shape);
            2'd2: return $sformatf("solve %0d", solver_input);
            default: return "solver 3";
        endcase
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            last_state = 0;
            busy_cycles = 0;
        end else begin
            busy_cycles = busy ? busy_cycles + 1 : 0;
            if (state != 4'(last_state)) begin
                states.push_back(int'(state));
                last_state = int'(state);
                if (state == 4'd4)
                    settling_tick = ticks;
            end

            // Requests to the units
            if (inject != last_inject || shape != last_shape)
                inject_tick = ticks;
            if (acc_start) begin
                work.push_back("start");
                start_pins.push_back($sformatf("%b %b", inject, shape));
                settle_seen.push_back(ticks - inject_tick);
                settle_state.push_back(ticks - settling_tick);
                if (acc_ready != 2'b11)
                    start_not_ready++;
            end
            if (solver_valid) begin
                if (solver_busy)
                    protocol_errors++;
                work.push_back(solver_text());
                add_input = solver_input;
                adding = solver_command == 2'd1;
            end
            if (build_start) begin
                if (build_busy)
                    protocol_errors++;
                work.push_back($sformatf("build %0d %0d", build_chain, build_bank));
                build_seen = {build_chain, build_bank};
                if (build_bank == active_bank[build_chain] || bank_request[2 * build_chain + build_bank])
                    idle_bank_errors++;
            end
            if (request_valid && cal_commit)
                work.push_back($sformatf("request %0d %0d commit", request_chain, request_bank));
            else if (request_valid)
                work.push_back($sformatf("request %0d %0d", request_chain, request_bank));
            else if (cal_commit)
                work.push_back("commit without a request");
            if (train_start != 2'b00)
                work.push_back($sformatf("train %0d", train_start));
            if (sync)
                work.push_back("sync");

            // Inputs that must hold while a unit works
            if (solver_busy && adding && acc_read_select != add_input)
                static_errors++;
            if (build_busy && {build_chain, build_bank} != build_seen)
                static_errors++;

            // Ownership and quiet outputs
            if (owns_banks && current != CALIBRATE && !build_busy ||
                owns_spi && !setup_command(current) && !spi_busy ||
                busy_cycles > 2 && (owns_banks != (current == CALIBRATE) ||
                                    owns_spi != setup_command(current)) ||
                spi_valid && !owns_spi) begin
                owns_wrong++;
            end else begin
                owns_wrong = 0;
            end

            // Ownership may follow the end of the command or of the unit by a cycle
            if (owns_wrong > 1) begin
                if (owns_errors < 4)
                    $display("[%8.2f us] ownership: banks %b, setup %b, command %0d, busy for %0d cycles", $realtime / 1000.0,
                             owns_banks, owns_spi, current, busy_cycles);
                owns_errors++;
            end
            if (!busy && (acc_start || solver_valid || build_start || request_valid || cal_commit || spi_valid ||
                          train_start != 0 || sync || inject != 0)) begin
                if (stray == 0)
                    $display("[%8.2f us] request while idle: %b%b%b%b%b%b%b inject %b", $realtime / 1000.0, acc_start,
                             solver_valid, build_start, request_valid, spi_valid, train_start != 0, sync, inject);
                stray++;
            end
        end
        last_inject = inject;
        last_shape = shape;
    end

    // Cycles since both alignment lost bits were last set, as the sequencer
    // samples them, and every start judged against 8 whole blocks of it
    int      aligned_cycles = 1 << 30;
    int      early_starts = 0;
    realtime aligned_since = -1.0;
    realtime last_start_time = -1.0;

    always @(posedge clk) begin
        if (acc_start) begin
            last_start_time = $realtime;
            if (aligned_cycles < 8 * BLOCK_CYCLES - 1) begin
                if (early_starts < 4)
                    $display("[%8.2f us] start %0d cycles after alignment returned", $realtime / 1000.0, aligned_cycles);
                early_starts++;
            end
        end
        if (alignment_lost != 2'b00) begin
            aligned_cycles = 0;
            aligned_since = -1.0;
        end else begin
            if (aligned_since < 0.0)
                aligned_since = $realtime;
            if (aligned_cycles < 1 << 30)
                aligned_cycles++;
        end
    end

    // Ends of the accumulations, the failure and the first settle cycle, as
    // the sequencer sees them on a clock edge
    realtime acc_end_time [2];
    bit      acc_end_seen [2] = '{1'b0, 1'b0};
    logic [1:0] acc_busy_seen = '0;
    realtime fail_time = -1.0;
    bit      failed_seen = 1'b0;
    realtime settle_time = -1.0;
    int      settle_entries = 0;
    logic [3:0] state_seen = '0;

    always @(posedge clk) begin
        if (!rst) begin
            for (int i = 0; i < 2; i++)
                if (acc_busy_seen[i] && !acc_busy[i] && !acc_end_seen[i]) begin
                    acc_end_seen[i] = 1'b1;
                    acc_end_time[i] = $realtime;
                end
            if (failed && !failed_seen)
                fail_time = $realtime;
            if (state == 4'd4 && state_seen != 4'd4) begin
                settle_time = $realtime;
                settle_entries++;
            end
        end
        acc_busy_seen = acc_busy;
        failed_seen = failed;
        state_seen = state;
    end

    function automatic real later_end();
        return acc_end_time[0] > acc_end_time[1] ? acc_end_time[0] : acc_end_time[1];
    endfunction

    function automatic int cycles_between(input real from, input real to);
        return int'((to - from) / 20.0);
    endfunction

    // Injection within a command: once raised it stays on both inputs until
    // busy falls, on both inputs through every settle, with the shape of the
    // half, and it is low in every cycle without busy and in reset. The
    // injection and the shape may follow the state by one cycle.
    int inject_errors = 0;
    int idle_inject_errors = 0;
    bit inject_raised = 1'b0;
    int reset_edges = 0;
    int settle_cycles = 0;
    int settles_seen = 0;

    always @(posedge clk)
        reset_edges = rst ? reset_edges + 1 : 0;

    always @(negedge clk) begin
        if (rst ? reset_edges > 0 : !busy) begin
            if (inject != 2'b00 || shape != 2'b00) begin
                if (idle_inject_errors < 4)
                    $display("[%8.2f us] injection %b, shape %b without busy", $realtime / 1000.0, inject, shape);
                idle_inject_errors++;
            end
            inject_raised = 1'b0;
        end else if (!rst) begin
            inject_raised |= inject != 2'b00;
            if (state == 4'd4) begin
                settles_seen += settle_cycles == 0;
                settle_cycles++;
            end else begin
                settle_cycles = 0;
            end
            if (inject_raised && inject != 2'b11 || settle_cycles > 1 &&
                (inject != 2'b11 || shape != (two_spectra && settles_seen % 2 == 0 ? 2'b11 : 2'b00))) begin
                if (inject_errors < 4)
                    $display("[%8.2f us] injection %b, shape %b in state %0d, settle %0d", $realtime / 1000.0, inject,
                             shape, state, settles_seen);
                inject_errors++;
            end
        end
        if (!busy)
            settles_seen = 0;
    end

    // Converter setup master, which holds one frame that comes while it is busy.
    // A whole frame to the test pattern register makes that converter's
    // setting known, as the flag unit does, and a frame cut by a control
    // reset leaves it unknown.
    int   spi_remaining = 0;
    bit   spi_held = 1'b0;
    string spi_held_text;
    int   lost_frames = 0;
    realtime frame_times [$];
    int   spi_converter_sent, spi_converter_held;
    logic [23:0] spi_frame_sent, spi_frame_held;

    always @(posedge clk) begin
        if (rst) begin
            spi_remaining = 0;
            spi_held = 1'b0;
        end else begin
            if (spi_remaining > 0) begin
                spi_remaining--;
                if (spi_remaining == 0 && spi_frame_sent[22:8] == 15'h000d)
                    pattern_unknown[spi_converter_sent] = 1'b0;
            end
            if (spi_remaining == 0 && spi_held) begin
                frames.push_back(spi_held_text);
                frame_times.push_back($realtime);
                spi_converter_sent = spi_converter_held;
                spi_frame_sent = spi_frame_held;
                spi_held = 1'b0;
                spi_remaining = SPI_CYCLES;
            end
            if (spi_valid) begin
                if (spi_remaining == 0) begin
                    frames.push_back($sformatf("%0d %06x", spi_converter, spi_frame));
                    frame_times.push_back($realtime);
                    spi_converter_sent = int'(spi_converter);
                    spi_frame_sent = spi_frame;
                    spi_remaining = SPI_CYCLES;
                end else if (!spi_held) begin
                    spi_held = 1'b1;
                    spi_held_text = $sformatf("%0d %06x", spi_converter, spi_frame);
                    spi_converter_held = int'(spi_converter);
                    spi_frame_held = spi_frame;
                end else begin
                    lost_frames++;
                end
            end
        end
        spi_busy <= spi_remaining > 0 || spi_held;
    end

    // Lane training of both inputs
    int train_remaining [2] = '{0, 0};
    bit train_fail [2] = '{1'b0, 1'b0};

    always @(posedge clk)
        for (int i = 0; i < 2; i++) begin
            if (train_start[i]) begin
                train_remaining[i] = TRAIN_CYCLES;
                train_busy[i] <= 1'b1;
                trained[i] <= 1'b0;
                train_error[i] <= 1'b0;
            end else if (train_remaining[i] > 0) begin
                train_remaining[i]--;
                if (train_remaining[i] == 0) begin
                    train_busy[i] <= 1'b0;
                    trained[i] <= !train_fail[i];
                    train_error[i] <= train_fail[i];
                end
            end
        end

    // Schedules, stopped by a sync and running again after it
    int sync_remaining = 0;

    always @(posedge clk)
        if (sync) begin
            sync_remaining = SYNC_CYCLES;
            running <= 2'b00;
        end else if (sync_remaining > 0) begin
            sync_remaining--;
            if (sync_remaining == 0)
                running <= 2'b11;
        end

    // Accumulators. An abandoned accumulation drops busy with no done, and
    // ready can stay low after it, as while a far side is still in reset.
    int acc_remaining [2] = '{0, 0};
    int ready_hold = 0;
    int hold_remaining [2] = '{0, 0};
    int abandon [2] = '{0, 0};
    bit abandon_plan [2][$];
    bit abandoning [2] = '{1'b0, 1'b0};
    int starts_taken [2] = '{0, 0};
    int lost_abandons [2] = '{0, 0};
    int starts_at_accept = 0;
    logic [15:0] clipped_plan [2] = '{16'd0, 16'd0};

    always_comb
        for (int i = 0; i < 2; i++)
            acc_ready[i] = !acc_busy[i] && hold_remaining[i] == 0;

    always @(posedge clk)
        for (int i = 0; i < 2; i++) begin
            acc_done[i] <= 1'b0;
            if (rst) begin
                acc_busy[i] <= 1'b0;
                acc_remaining[i] = 0;
            end else if (hold_remaining[i] > 0) begin
                hold_remaining[i]--;
            end else if (acc_start && !acc_busy[i]) begin
                starts_taken[i]++;
                acc_busy[i] <= 1'b1;
                acc_valid[i] <= 1'b0;
                acc_remaining[i] = ACC_TICKS;
                if (abandon_plan[i].size() > 0) begin
                    abandoning[i] = abandon_plan[i].pop_front();
                end else begin
                    abandoning[i] = abandon[i] > 0;
                    if (abandon[i] > 0)
                        abandon[i]--;
                end
            end else if (acc_busy[i] && alignment_lost[i]) begin
                acc_busy[i] <= 1'b0;
                acc_remaining[i] = 0;
                lost_abandons[i]++;
            end else if (acc_busy[i] && block_tick) begin
                acc_remaining[i]--;
                if (abandoning[i] && acc_remaining[i] == ACC_TICKS / 2) begin
                    acc_busy[i] <= 1'b0;
                    acc_remaining[i] = 0;
                    hold_remaining[i] = ready_hold;
                end else if (acc_remaining[i] == 0) begin
                    acc_busy[i] <= 1'b0;
                    acc_done[i] <= 1'b1;
                    acc_valid[i] <= 1'b1;
                    acc_clipped[i] <= clipped_plan[i];
                end
            end
        end

    // Solver, with the changed flag of each solve taken from a plan
    int solver_remaining = 0;
    int solved_input = -1;
    bit changed_plan [2][$];

    always @(posedge clk) begin
        solver_done <= 1'b0;
        if (rst) begin
            solver_busy <= 1'b0;
            solver_remaining = 0;
        end else if (solver_valid && !solver_busy) begin
            solver_busy <= 1'b1;
            solver_remaining = SOLVER_CYCLES;
            solved_input = solver_command == 2'd2 ? int'(solver_input) : -1;
        end else if (solver_remaining > 0) begin
            solver_remaining--;
            if (solver_remaining == 0) begin
                solver_busy <= 1'b0;
                solver_done <= 1'b1;
                if (solved_input >= 0)
                    solver_changed[solved_input] <= changed_plan[solved_input].size() > 0 ?
                                                    changed_plan[solved_input].pop_front() : 1'b1;
            end
        end
    end

    // Kernel builder
    int build_remaining = 0;

    always @(posedge clk) begin
        build_done <= 1'b0;
        if (rst) begin
            build_busy <= 1'b0;
            build_remaining = 0;
        end else if (build_start && !build_busy) begin
            build_busy <= 1'b1;
            build_remaining = BUILD_CYCLES;
        end else if (build_remaining > 0) begin
            build_remaining--;
            if (build_remaining == 0) begin
                build_busy <= 1'b0;
                build_done <= 1'b1;
            end
        end
    end

    // Request levels and banks. A chain swaps at a block tick when its
    // levels name the other bank only.
    always @(posedge clk) begin
        if (request_valid)
            bank_request[2 * request_chain +: 2] <= request_bank ? 2'b10 : 2'b01;
        if (block_tick)
            for (int c = 0; c < 2; c++)
                if (bank_request[2 * c +: 2] == (active_bank[c] ? 2'b01 : 2'b10)) begin
                    active_bank[c] <= !active_bank[c];
                    work.push_back($sformatf("swap %0d %0d", c, !active_bank[c]));
                end
    end

    // Command port
    task automatic issue(input int code, output bit refused);
        @(negedge clk);
        command = 4'(code);
        command_valid = 1'b1;
        @(negedge clk);
        command_valid = 1'b0;
        refused = command_refused;
        repeat (3) begin
            @(negedge clk);
            refused |= command_refused;
        end
    endtask

    function automatic string joined_states();
        string text = "";
        foreach (states[i])
            text = {text, i == 0 ? "" : " ", $sformatf("%0d", states[i])};
        return text;
    endfunction

    function automatic string joined(input string items [$]);
        string text = "";
        foreach (items[i])
            text = {text, i == 0 ? "" : ", ", items[i]};
        return text;
    endfunction

    task automatic clear_trace();
        states.delete();
        work.delete();
        frames.delete();
        frame_times.delete();
        start_pins.delete();
        settle_seen.delete();
        settle_state.delete();
        acc_end_seen = '{1'b0, 1'b0};
        fail_time = -1.0;
        settle_time = -1.0;
        settle_entries = 0;
    endtask

    // Start a command that must be taken
    task automatic accept(input string label, input int code);
        bit refused;
        clear_trace();
        current = code;
        starts_at_accept = starts_taken[0] + starts_taken[1];
        issue(code, refused);
        check(!refused && busy && !failed, {label, ": command taken"},
              $sformatf("refused %b, busy %b, failed %b, state %0d", refused, busy, failed, state));
    endtask

    task automatic wait_idle(input string label, input int limit);
        int cycles = 0;
        while (busy && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        repeat (2) @(negedge clk);
        check(!busy && state == 0 && inject == 2'b00, {label, ": ends idle with the injection off"},
              $sformatf("busy %b, state %0d, inject %b after %0d cycles", busy, state, inject, cycles));
        current = 0;
    endtask

    task automatic wait_units_idle();
        while (solver_busy || build_busy || acc_busy != 0 || spi_busy || train_busy != 0 || sync_remaining > 0)
            @(negedge clk);
        repeat (BLOCK_CYCLES + 2) @(negedge clk);
    endtask

    task automatic wait_state(input int code, input int limit, output bit reached);
        int cycles = 0;
        reached = 1'b0;
        while (cycles < limit && !reached) begin
            @(negedge clk);
            reached = state == 4'(code);
            cycles++;
        end
    endtask

    // Refusals while idle
    task automatic idle_refusals();
        bit refused;
        int codes [$] = '{0, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
        foreach (codes[i]) begin
            issue(codes[i], refused);
            check(refused && !busy, $sformatf("idle: code %0d refused", codes[i]), $sformatf("busy %b", busy));
        end

        // Calibrate settings out of range
        passes = 4'd0;
        issue(CALIBRATE, refused);
        check(refused && !busy, "idle: calibrate with 0 passes refused");
        passes = 4'd1;
        blocks = 27'd0;
        issue(CALIBRATE, refused);
        check(refused && !busy, "idle: calibrate with 0 blocks refused");
        blocks = 27'(1 << 26) + 27'd1;
        issue(CALIBRATE, refused);
        check(refused && !busy, "idle: calibrate with 2^26 + 1 blocks refused");
        blocks = 27'(1 << 26);
        accept("idle: calibrate with 2^26 blocks", CALIBRATE);
        issue(STOP, refused);
        wait_idle("idle: calibrate with 2^26 blocks, stopped", 20);
        blocks = 27'd4;
        wait_units_idle();

        // Stop while idle starts nothing
        clear_trace();
        issue(STOP, refused);
        repeat (20) @(negedge clk);
        check(!refused && !busy && work.size() == 0 && states.size() == 0, "idle: stop starts nothing and is not counted",
              $sformatf("refused %b, busy %b, %0d requests", refused, busy, work.size()));
    endtask

    // Refuse every command but stop while busy
    task automatic busy_refusals(input string label);
        bit refused;
        int codes [$] = '{BRING_UP, CALIBRATE, RETRAIN0, RETRAIN1, 0, 9};
        foreach (codes[i]) begin
            issue(codes[i], refused);
            check(refused && busy, $sformatf("%s: code %0d refused while busy", label, codes[i]),
                  $sformatf("state %0d", state));
        end
    endtask

    // Converter setup frames of one kind, one per converter in the mask
    function automatic bit frames_cover(input string items [$], input logic [23:0] frame, input logic [3:0] mask);
        int seen [4] = '{0, 0, 0, 0};
        int converter;
        logic [23:0] value;
        foreach (items[i]) begin
            if ($sscanf(items[i], "%d %h", converter, value) != 2 || value != frame || !mask[converter])
                return 1'b0;
            seen[converter]++;
        end
        for (int c = 0; c < 4; c++)
            if (seen[c] != int'(mask[c]))
                return 1'b0;
        return 1'b1;
    endfunction

    // Order of frames, trainings and the sync within one command
    int frames_at_first_train = -1;
    int frames_at_last_train = -1;
    int frames_at_sync = -1;

    always @(posedge clk)
        if (!rst) begin
            if (train_start != 0) begin
                if (frames_at_first_train < 0)
                    frames_at_first_train = frames.size();
                frames_at_last_train = frames.size();
            end
            if (sync)
                frames_at_sync = frames.size();
        end

    task automatic clear_order();
        frames_at_first_train = -1;
        frames_at_last_train = -1;
        frames_at_sync = -1;
    endtask

    // Bring-up: ramp on, train, ramp off, sync, schedules running
    task automatic bring_up(input string label, input bit refusals);
        string on [$], off [$];
        string trains [$];
        string seen_states;
        bit running_when_idle;
        clear_order();
        running = 2'b00;
        accept(label, BRING_UP);
        if (refusals) begin
            bit reached;
            wait_state(2, 2000, reached);
            busy_refusals({label, " in training"});
        end
        while (busy) begin
            @(negedge clk);
            running_when_idle = running == 2'b11;
        end
        wait_idle(label, 1);
        seen_states = joined_states();
        check(seen_states == "1 2 3 0" || seen_states == "1 2 1 3 0",
              {label, ": states setup, training, sync, idle"}, seen_states);
        for (int i = 0; i < frames_at_first_train && i < frames.size(); i++)
            on.push_back(frames[i]);
        for (int i = frames_at_last_train; i >= 0 && i < frames.size() && (frames_at_sync < 0 || i < frames_at_sync); i++)
            off.push_back(frames[i]);
        check(frames_at_first_train == 4 && frames_cover(on, RAMP_ON, 4'hf), {label, ": ramp on, one frame per converter, before training"},
              joined(on));
        foreach (work[i])
            if (work[i].substr(0, 4) == "train")
                trains.push_back(work[i]);
        check(joined(trains) == "train 3" || joined(trains) == "train 1, train 2" || joined(trains) == "train 2, train 1",
              {label, ": both inputs trained"}, joined(trains));
        check(frames_at_sync == frames.size() && frames_at_sync == frames_at_last_train + 4 && frames_cover(off, RAMP_OFF, 4'hf),
              {label, ": ramp off on every converter after training, then the sync"},
              $sformatf("%s; %0d frames, sync after %0d", joined(off), frames.size(), frames_at_sync));
        check(work.size() > 0 && work[$] == "sync" && running_when_idle, {label, ": ends once both schedules run"},
              joined(work));
        check(lost_frames == 0, {label, ": no setup frame lost"}, $sformatf("%0d lost", lost_frames));
    endtask

    // Retrain of one input: ramp on both converters of the side, train, ramp off
    task automatic retrain(input string label, input int side);
        string on [$], off [$];
        clear_order();
        accept(label, side == 0 ? RETRAIN0 : RETRAIN1);
        wait_idle(label, 5000);
        check(joined_states() == "9 0", {label, ": state retraining, then idle"}, joined_states());
        for (int i = 0; i < frames_at_first_train && i < frames.size(); i++)
            on.push_back(frames[i]);
        for (int i = frames_at_last_train; i >= 0 && i < frames.size(); i++)
            off.push_back(frames[i]);
        check(frames_at_first_train == 2 && frames_cover(on, RAMP_ON, 4'b11 << (2 * side)),
              {label, ": ramp on for both converters of the side"}, joined(on));
        check(joined(work) == $sformatf("train %0d", 1 << side), {label, ": that side trained alone, no sync"},
              joined(work));
        check(frames.size() == frames_at_last_train + 2 && frames_cover(off, RAMP_OFF, 4'b11 << (2 * side)),
              {label, ": ramp off after training"}, joined(off));
    endtask

    // Expected requests of a calibrate command from the changed plan
    function automatic void expect_calibrate(input int count, input bit two, input bit changed [8][2],
                                             inout logic [1:0] active, output string items [$],
                                             output string states_text);
        items.delete();
        states_text = "";
        for (int p = 0; p < count; p++) begin
            if (p == 0 || states_text.substr(states_text.len() - 2, states_text.len() - 2) != "6")
                states_text = {states_text, "6 "};
            for (int h = 0; h < (two ? 2 : 1); h++) begin
                items.push_back("start");
                for (int i = 0; i < 2; i++)
                    items.push_back($sformatf("add %0d %0d", i, two ? h + 1 : 0));
                states_text = {states_text, "4 5 6 "};
            end
            items.push_back("solve 0");
            items.push_back("solve 1");
            for (int i = 0; i < 2; i++)
                if (changed[p][i]) begin
                    items.push_back($sformatf("build %0d %0d", i, !active[i]));
                    items.push_back($sformatf("request %0d %0d commit", i, !active[i]));
                    items.push_back($sformatf("swap %0d %0d", i, !active[i]));
                    active[i] = !active[i];
                    states_text = {states_text, "7 8 "};
                end
        end
        if (states_text.substr(states_text.len() - 2, states_text.len() - 2) != "6")
            states_text = {states_text, "6 "};
        states_text = {states_text, "0"};
    endfunction

    // Every pass clears the equations before its first add and not between its adds
    function automatic int clear_errors();
        int errors = 0;
        int phase = 0;
        bit cleared = 1'b0;
        foreach (work[i]) begin
            if (work[i] == "clear") begin
                if (phase == 1)
                    errors++;
                phase = 0;
                cleared = 1'b1;
            end else if (work[i].substr(0, 2) == "add") begin
                if (phase != 1 && !cleared)
                    errors++;
                phase = 1;
            end else if (work[i].substr(0, 4) == "solve") begin
                phase = 2;
                cleared = 1'b0;
            end
        end
        return errors;
    endfunction

    task automatic calibrate(input string label, input int count, input bit two, input bit changed [8][2],
                             input bit refusals);
        string expected [$], seen [$];
        string expected_states;
        logic [1:0] active;
        int passes_seen;
        bit reached;
        bit settle_ok;
        bit pins_ok;
        int inject_before;
        int idle_before;
        passes = 4'(count);
        two_spectra = two;
        for (int p = 0; p < count; p++)
            for (int i = 0; i < 2; i++)
                changed_plan[i].push_back(changed[p][i]);
        active = active_bank;
        expect_calibrate(count, two, changed, active, expected, expected_states);
        inject_before = inject_errors;
        idle_before = idle_inject_errors;
        accept(label, CALIBRATE);
        check(passes_done == 0, {label, ": pass count cleared"}, $sformatf("%0d", passes_done));
        if (refusals) begin
            wait_state(5, 2000, reached);
            busy_refusals({label, " while accumulating"});
        end
        wait_idle(label, 20000 * count);
        check(passes_done == 4'(count) && !failed && !restarted, {label, ": every pass done without failure or restart"},
              $sformatf("%0d passes, failed %b, restarted %b", passes_done, failed, restarted));
        check(joined_states() == expected_states, {label, ": states"}, {joined_states(), ", expected ", expected_states, " | ", joined(work)});
        foreach (work[i])
            if (work[i] != "clear")
                seen.push_back(work[i]);
        check(joined(seen) == joined(expected), {label, ": accumulator, solver, builder and bank requests in order"},
              {joined(seen), " | expected ", joined(expected)});
        check(clear_errors() == 0, {label, ": equations cleared before the first add of every pass"}, joined(work));
        settle_ok = settle_state.size() > 0;
        foreach (settle_state[i])
            settle_ok &= settle_state[i] == SETTLE || settle_state[i] == SETTLE + 1;
        foreach (settle_seen[i])
            settle_ok &= settle_seen[i] >= SETTLE;
        check(settle_ok, {label, ": settle blocks in state 4 before each start, none fewer after an injection change"},
              $sformatf("%p, %p", settle_state, settle_seen));
        pins_ok = start_pins.size() == count * (two ? 2 : 1);
        foreach (start_pins[i])
            pins_ok &= start_pins[i] == (two && i % 2 == 1 ? "11 11" : "11 00");
        check(pins_ok, {label, ": injection on both inputs with the shape of each half at every start"},
              joined(start_pins));
        check(active_bank == active, {label, ": active banks"}, $sformatf("%b, expected %b", active_bank, active));
        check(inject_errors == inject_before && idle_inject_errors == idle_before,
              {label, ": injection held on both inputs from its rise through solve, build and swap, shape of each half in its settle, both low with busy"},
              $sformatf("%0d cycles wrong while busy, %0d while idle", inject_errors - inject_before,
                        idle_inject_errors - idle_before));
        check(static_errors == 0 && protocol_errors == 0 && idle_bank_errors == 0,
              {label, ": unit inputs static while busy, no command to a busy unit, only idle banks built"},
              $sformatf("%0d, %0d, %0d", static_errors, protocol_errors, idle_bank_errors));
        wait_units_idle();
    endtask

    // Stop in one state
    task automatic stop_in(input int code);
        bit reached;
        bit refused;
        int strays;
        string label;
        bit changed [8][2];
        label = $sformatf("stop in state %0d", code);
        changed[0] = '{1'b1, 1'b1};
        clear_order();
        if (code <= 3) begin
            running = 2'b00;
            accept(label, BRING_UP);
        end else if (code == 9) begin
            accept(label, RETRAIN0);
        end else begin
            passes = 4'd1;
            two_spectra = 1'b0;
            changed_plan[0].push_back(1'b1);
            changed_plan[1].push_back(1'b1);
            accept(label, CALIBRATE);
        end
        wait_state(code, 5000, reached);
        check(reached, {label, ": state reached"}, joined_states());
        strays = stray;
        issue(STOP, refused);
        check(!refused && !busy && state == 0 && inject == 2'b00, {label, ": sequence ended with the injection off"},
              $sformatf("refused %b, busy %b, state %0d, inject %b", refused, busy, state, inject));
        current = 0;
        repeat (8 * BLOCK_CYCLES) @(negedge clk);
        check(stray == strays && !busy, {label, ": nothing asked from the stop on"},
              $sformatf("%0d cycles with a request", stray - strays));
        wait_units_idle();
        check(!owns_banks && !owns_spi, {label, ": ownership released"},
              $sformatf("owns %b %b", owns_banks, owns_spi));
        changed_plan[0].delete();
        changed_plan[1].delete();
        running = 2'b11;
    endtask

    // Accumulations abandoned once and twice in one pass
    task automatic abandoned(input int count, input int hold);
        string label;
        int starts;
        int taken [2];
        label = hold == 0 ? $sformatf("abandoned %0d", count) : $sformatf("abandoned %0d, ready low for %0d cycles", count, hold);
        ready_hold = hold;
        taken = starts_taken;
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        abandon[0] = count;
        accept(label, CALIBRATE);
        wait_idle(label, 20000);
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        if (count == 1) begin
            check(starts == 2 && !failed && passes_done == 1, {label, ": accumulation started again once, pass done"},
                  $sformatf("%s, failed %b", joined(work), failed));
            check(starts_taken[0] - taken[0] == 2 && starts_taken[1] - taken[1] == 2,
                  {label, ": both accumulators started again"},
                  $sformatf("%0d and %0d starts taken", starts_taken[0] - taken[0], starts_taken[1] - taken[1]));
        end else begin
            check(starts == 2 && failed, {label, ": second abandonment fails the command"},
                  $sformatf("%s, failed %b", joined(work), failed));
        end
        check(restarted, {label, ": restart flag set"}, $sformatf("restarted %b", restarted));
        abandon[0] = 0;
        ready_hold = 0;
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // Processing reset of input 1 in mid-accumulation: that accumulation is
    // abandoned and the schedule stops until a retrain and a sync
    task automatic processing_reset();
        int taken [2];
        int starts;
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        taken = starts_taken;
        abandon[1] = 1;
        ready_hold = 10 * BLOCK_CYCLES;
        accept("processing reset", CALIBRATE);
        @(negedge acc_busy[1]);
        running[1] = 1'b0;
        repeat (10 * BLOCK_CYCLES) @(negedge clk);
        running[1] = 1'b1;
        wait_idle("processing reset", 20000);
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        check(!failed && passes_done == 1 && starts == 2 && starts_taken[1] - taken[1] == 2,
              "processing reset: accumulation started again once, pass done",
              $sformatf("%s, failed %b, %0d starts taken on input 1", joined(work), failed, starts_taken[1] - taken[1]));
        abandon[1] = 0;
        ready_hold = 0;
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // Pass checks that keep theta are not a failure
    task automatic flagged();
        passes = 4'd1;
        two_spectra = 1'b0;
        clipped_plan = '{16'd12, 16'd0};
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b1);
        accept("flagged", CALIBRATE);
        wait_idle("flagged", 20000);
        check(!failed && passes_done == 1, "flagged: saturated and unchanged input 0 is not a failure",
              $sformatf("failed %b, passes %0d", failed, passes_done));
        check(build_count("build 0") == 0 && build_count("build 1") == 1, "flagged: only input 1 built",
              joined(work));
        clipped_plan = '{16'd0, 16'd0};
        wait_units_idle();
    endtask

    function automatic int build_count(input string prefix);
        int count = 0;
        foreach (work[i])
            count += work[i].substr(0, prefix.len() - 1) == prefix;
        return count;
    endfunction

    // Training errors fail the bring-up and the retrain
    task automatic training_errors();
        bit refused;
        train_fail[1] = 1'b1;
        running = 2'b00;
        accept("bring-up with a training error", BRING_UP);
        wait_idle("bring-up with a training error", 5000);
        check(failed, "bring-up with a training error: failed");
        accept("retrain 1 with a training error", RETRAIN1);
        check(!failed, "retrain 1 with a training error: failed cleared by the accepted command");
        wait_idle("retrain 1 with a training error", 5000);
        check(failed, "retrain 1 with a training error: failed");
        train_fail[1] = 1'b0;
        wait_units_idle();
        accept("retrain 1", RETRAIN1);
        wait_idle("retrain 1", 5000);
        check(!failed, "retrain 1: succeeds after the errors");
        running = 2'b11;
        wait_units_idle();
    endtask

    // Control reset while the builder works
    task automatic control_reset();
        bit reached;
        bit changed [8][2];
        int strays;
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b1);
        changed_plan[1].push_back(1'b1);
        accept("control reset", CALIBRATE);
        wait_state(7, 5000, reached);
        check(reached, "control reset: building reached");
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        current = 0;
        @(negedge clk);
        check(!busy && state == 0 && inject == 2'b00 && !owns_banks && !owns_spi && passes_done == 0,
              "control reset: idle with the injection off",
              $sformatf("busy %b, state %0d, inject %b, owns %b %b, passes %0d", busy, state, inject, owns_banks,
                        owns_spi, passes_done));
        strays = stray;
        repeat (4 * BLOCK_CYCLES) @(negedge clk);
        check(stray == strays, "control reset: nothing asked after it");
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
        changed[0] = '{1'b1, 1'b1};
        calibrate("calibrate after the control reset", 1, 1'b0, changed, 1'b0);
    endtask

    // Start limit after an abandoned accumulation. Input 1 is abandoned and
    // its schedule stops, as after a processing reset. The schedule comes
    // back a number of cycles after the later accumulation ends, or never.
    task automatic limit_after_abandon(input string label, input int restore_after, input bit ready_low = 1'b0);
        int starts;
        int waited;
        real later;
        bit in_time;
        in_time = restore_after >= 0 && restore_after < LIMIT_CYCLES - 8;
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        abandon[1] = 1;
        ready_hold = ready_low ? 2 * LIMIT_CYCLES : 0;
        accept(label, CALIBRATE);
        @(negedge acc_busy[1]);
        if (!ready_low)
            running[1] = 1'b0;
        wait (acc_end_seen[0] && acc_end_seen[1]);
        later = later_end();
        if (restore_after >= 0) begin
            @(negedge clk);
            while (cycles_between(later, $realtime) < restore_after)
                @(negedge clk);
            running[1] = 1'b1;
        end else begin
            repeat (LIMIT_CYCLES / 2) @(negedge clk);
            check(busy && state == 4'd5 && inject == 2'b11, {label, ": shows accumulating while it waits"},
                  $sformatf("busy %b, state %0d, inject %b", busy, state, inject));
        end
        wait_idle(label, 2 * LIMIT_CYCLES);
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        waited = cycles_between(later, fail_time);
        if (in_time) begin
            check(!failed && !start_timeout && passes_done == 1 && starts == 2,
                  {label, ": accumulation started again inside the limit, pass done"},
                  $sformatf("%s, failed %b, start limit %b, passes %0d", joined(work), failed, start_timeout, passes_done));
        end else begin
            check(failed && start_timeout && fail_time > 0.0 && waited >= LIMIT_CYCLES - 1 && waited <= LIMIT_CYCLES + 4,
                  {label, ": fails with bits 5 and 7 at the start limit after the later accumulation ends"},
                  $sformatf("failed %b, start limit %b, %0d cycles after the later end (limit %0d)", failed, start_timeout,
                            waited, LIMIT_CYCLES));
            check(starts == 1 && passes_done == 0, {label, ": no accumulator started again, pass count unchanged"},
                  $sformatf("%s, passes %0d", joined(work), passes_done));
        end
        abandon[1] = 0;
        ready_hold = 0;
        running[1] = 1'b1;
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait (hold_remaining[1] == 0);
        wait_units_idle();
    endtask

    // Start a one-pass calibration and wait for its first settle
    task automatic calibrate_into_settle(input string label);
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        accept(label, CALIBRATE);
        while (settle_entries == 0)
            @(negedge clk);
    endtask

    // Block ticks stopped in the first settle, as while the left side is in
    // reset. Ticks that resume inside the limit let the pass go on.
    task automatic limit_in_settle(input string label, input bit resume);
        int starts;
        int waited;
        calibrate_into_settle(label);
        ticks_stopped = 1'b1;
        if (resume) begin
            while (cycles_between(settle_time, $realtime) < LIMIT_CYCLES - 6 * BLOCK_CYCLES)
                @(negedge clk);
            ticks_stopped = 1'b0;
        end
        wait_idle(label, 2 * LIMIT_CYCLES);
        ticks_stopped = 1'b0;
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        waited = cycles_between(settle_time, fail_time);
        if (resume)
            check(!failed && !start_timeout && passes_done == 1 && starts == 1,
                  {label, ": ticks back inside the limit, pass done"},
                  $sformatf("%s, failed %b, start limit %b, passes %0d", joined(work), failed, start_timeout, passes_done));
        else
            check(failed && start_timeout && fail_time > 0.0 && waited >= LIMIT_CYCLES - 2 && waited <= LIMIT_CYCLES + 4
                  && starts == 0 && passes_done == 0,
                  {label, ": fails with bits 5 and 7 at the start limit after the first settle cycle, nothing started"},
                  $sformatf("failed %b, start limit %b, %0d cycles after the settle began (limit %0d), %s", failed,
                            start_timeout, waited, LIMIT_CYCLES, joined(work)));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // A schedule that does not run when a settle ends fails the command at
    // once, and one that stops only inside the settle does not
    task automatic settle_not_running(input string label, input bit second_half, input bit back_in_settle = 1'b0);
        int starts;
        int waited;
        passes = 4'd1;
        two_spectra = second_half;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        accept(label, CALIBRATE);
        while (settle_entries < (second_half ? 2 : 1))
            @(negedge clk);
        running[1] = 1'b0;
        if (back_in_settle) begin
            repeat (BLOCK_CYCLES) @(negedge clk);
            running[1] = 1'b1;
        end
        wait_idle(label, 2 * LIMIT_CYCLES);
        running[1] = 1'b1;
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        waited = cycles_between(settle_time, fail_time);
        if (back_in_settle)
            check(!failed && passes_done == 1 && starts == 1, {label, ": pass done"},
                  $sformatf("failed %b, passes %0d, %s", failed, passes_done, joined(work)));
        else
            check(failed && !start_timeout && fail_time > 0.0 && waited >= (SETTLE - 1) * BLOCK_CYCLES &&
                  waited <= (SETTLE + 1) * BLOCK_CYCLES + 8 && starts == (second_half ? 1 : 0),
                  {label, ": fails at the end of the settle with bit 5 only"},
                  $sformatf("failed %b, start limit %b, %0d cycles after the settle began, %s", failed, start_timeout,
                            waited, joined(work)));
        two_spectra = 1'b0;
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // The accumulation itself has no limit: ticks stopped while both accumulators run
    task automatic long_accumulation();
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        accept("accumulation longer than the start limit", CALIBRATE);
        wait (acc_busy == 2'b11);
        ticks_stopped = 1'b1;
        repeat (LIMIT_CYCLES + 500) @(negedge clk);
        ticks_stopped = 1'b0;
        wait_idle("accumulation longer than the start limit", 2 * LIMIT_CYCLES);
        check(!failed && !start_timeout && passes_done == 1, "accumulation longer than the start limit: pass done",
              $sformatf("failed %b, start limit %b, passes %0d", failed, start_timeout, passes_done));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // Bits 5 and 7 after a start limit failure: kept by a refused command,
    // cleared by a stop while idle and by an accepted command
    task automatic failure_bits();
        bit refused;
        issue(0, refused);
        check(refused && failed && start_timeout, "refused command keeps bits 5 and 7",
              $sformatf("refused %b, failed %b, start limit %b", refused, failed, start_timeout));
        passes = 4'd0;
        issue(CALIBRATE, refused);
        passes = 4'd1;
        check(refused && failed && start_timeout, "calibrate refused for its settings keeps bits 5 and 7",
              $sformatf("refused %b, failed %b, start limit %b", refused, failed, start_timeout));
        clear_trace();
        issue(STOP, refused);
        repeat (20) @(negedge clk);
        check(!refused && !busy && !failed && !start_timeout && work.size() == 0 && states.size() == 0 && frames.size() == 0,
              "stop while idle: not counted, nothing started, bits 5 and 7 cleared",
              $sformatf("refused %b, busy %b, failed %b, start limit %b, %0d requests", refused, busy, failed, start_timeout,
                        work.size()));

        // Fail again, then take a command and stop it
        limit_after_abandon("start limit passed before the schedule returns", LIMIT_CYCLES + 8);
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        accept("command after a start limit failure", CALIBRATE);
        check(!failed && !start_timeout, "accepted command clears bits 5 and 7",
              $sformatf("failed %b, start limit %b", failed, start_timeout));
        issue(STOP, refused);
        current = 0;
        check(!refused && !busy && !failed && !start_timeout && inject == 2'b00, "stop while busy leaves bits 5 and 7 clear",
              $sformatf("refused %b, busy %b, failed %b, start limit %b, inject %b", refused, busy, failed, start_timeout,
                        inject));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // Abandonments in the two-spectrum mode, planned start by start on input 0
    task automatic abandoned_halves(input string label, input bit plan [$], input bit fails);
        int starts;
        string adds [$];
        passes = 4'd1;
        two_spectra = 1'b1;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        abandon_plan[0] = plan;
        accept(label, CALIBRATE);
        wait_idle(label, 40000);
        starts = 0;
        foreach (work[i]) begin
            starts += work[i] == "start";
            if (work[i].substr(0, 2) == "add")
                adds.push_back(work[i]);
        end
        if (fails)
            check(failed && !start_timeout && starts == 3, {label, ": second abandonment of one half fails with bit 5 only"},
                  $sformatf("%s, failed %b, start limit %b", joined(work), failed, start_timeout));
        else
            check(!failed && passes_done == 1 && starts == 4 && joined(adds) == "add 0 1, add 1 1, add 0 2, add 1 2"
                  && joined(start_pins) == "11 00, 11 00, 11 11, 11 11",
                  {label, ": each half started again once with its own shape, pass done"},
                  $sformatf("%s; pins %s; failed %b", joined(work), joined(start_pins), failed));
        abandon_plan[0].delete();
        two_spectra = 1'b0;
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // Wait within a block so that a change falls half a block from a tick
    task automatic mid_block();
        while (tick_phase != BLOCK_CYCLES / 2)
            @(negedge clk);
    endtask

    // Alignment lost on one input through the first settle. Nothing starts
    // while it is set, and the start follows 8 whole blocks after it clears.
    task automatic lost_in_settle(input string label, input int side);
        int starts;
        int waited;
        calibrate_into_settle(label);
        alignment_lost[side] = 1'b1;
        repeat ((SETTLE + 3) * BLOCK_CYCLES) @(negedge clk);
        check(busy && !failed && starts_taken_since() == 0, {label, ": no start while the input is unaligned"},
              $sformatf("state %0d, failed %b, %s", state, failed, joined(work)));
        mid_block();
        alignment_lost[side] = 1'b0;
        @(posedge clk);
        wait_idle(label, 20000);
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        waited = cycles_between(aligned_since, last_start_time);
        check(!failed && !restarted && passes_done == 1 && starts == 1 && waited >= 8 * BLOCK_CYCLES - 1 &&
              waited <= 9 * BLOCK_CYCLES + 8,
              {label, ": one start 8 to 9 blocks after the input is aligned, pass done, no restart flag"},
              $sformatf("%s, %0d cycles after, failed %b, restarted %b", joined(work), waited, failed, restarted));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    function automatic int starts_taken_since();
        return starts_taken[0] + starts_taken[1] - starts_at_accept;
    endfunction

    // Alignment lost on one input in mid-accumulation. Its accumulator
    // abandons, and both start again 8 whole blocks after it clears.
    task automatic lost_in_accumulation(input string label, input int side, input int blocks_lost);
        int starts;
        int waited;
        int taken [2];
        bit refused;
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        taken = starts_taken;
        accept(label, CALIBRATE);
        wait (acc_busy == 2'b11);
        repeat (BLOCK_CYCLES + 5) @(negedge clk);
        alignment_lost[side] = 1'b1;
        repeat (blocks_lost * BLOCK_CYCLES) @(negedge clk);
        check(busy && state == 4'd5 && starts_taken[side] - taken[side] == 1, {label, ": no start while the input is unaligned"},
              $sformatf("state %0d, %s", state, joined(work)));
        mid_block();
        alignment_lost[side] = 1'b0;
        @(posedge clk);
        wait_idle(label, 20000);
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        waited = cycles_between(aligned_since, last_start_time);
        check(!failed && passes_done == 1 && starts == 2 && starts_taken[0] - taken[0] == 2 && starts_taken[1] - taken[1] == 2,
              {label, ": both accumulators started again once, pass done"},
              $sformatf("%s, failed %b, %0d and %0d starts taken", joined(work), failed, starts_taken[0] - taken[0],
                        starts_taken[1] - taken[1]));
        check(waited >= 8 * BLOCK_CYCLES - 1 && waited <= 9 * BLOCK_CYCLES + 8,
              {label, ": started again 8 to 9 blocks after the input is aligned"},
              $sformatf("%0d cycles after, block %0d cycles", waited, BLOCK_CYCLES));
        check(restarted && !start_timeout, {label, ": restart flag set, bit 7 clear"},
              $sformatf("restarted %b, start limit %b", restarted, start_timeout));

        // Kept by a refused command and a refused setting, cleared by the next accepted command
        issue(0, refused);
        check(refused && restarted, {label, ": restart flag kept by a refused command"}, $sformatf("restarted %b", restarted));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        accept({label, ", next command"}, CALIBRATE);
        check(!restarted, {label, ": restart flag cleared by the next accepted command"}, $sformatf("restarted %b", restarted));
        wait_idle({label, ", next command"}, 20000);
        check(!restarted && !failed && passes_done == 1, {label, ": next command undisturbed, no restart flag"},
              $sformatf("restarted %b, failed %b", restarted, failed));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // An input that stays unaligned after its abandonment fails the command
    // at the start limit, counted from the end of the later accumulation
    task automatic lost_at_limit(input string label);
        int starts;
        int waited;
        passes = 4'd1;
        two_spectra = 1'b0;
        changed_plan[0].push_back(1'b0);
        changed_plan[1].push_back(1'b0);
        accept(label, CALIBRATE);
        wait (acc_busy == 2'b11);
        repeat (BLOCK_CYCLES + 5) @(negedge clk);
        alignment_lost[0] = 1'b1;
        wait (acc_end_seen[0] && acc_end_seen[1]);
        wait_idle(label, 2 * LIMIT_CYCLES);
        alignment_lost[0] = 1'b0;
        starts = 0;
        foreach (work[i])
            starts += work[i] == "start";
        waited = cycles_between(later_end(), fail_time);
        check(failed && start_timeout && fail_time > 0.0 && waited >= LIMIT_CYCLES - 1 && waited <= LIMIT_CYCLES + 4 &&
              starts == 1 && passes_done == 0,
              {label, ": fails with bits 5 and 7 at the start limit after the later accumulation ends, nothing started again"},
              $sformatf("failed %b, start limit %b, %0d cycles after the later end (limit %0d), %s", failed, start_timeout,
                        waited, LIMIT_CYCLES, joined(work)));
        changed_plan[0].delete();
        changed_plan[1].delete();
        wait_units_idle();
    endtask

    // Test pattern read-back after a control reset with settings unknown.
    // Actions: 0 none, 1 commands during it, 2 stop after the first frame,
    // 3 control reset during the third frame.
    task automatic read_back(input string label, input logic [3:0] unknown, input int action);
        string expected [$];
        int codes [$] = '{CALIBRATE, BRING_UP, RETRAIN1};
        bit refused;
        bit refusals_ok;
        int frames_before_stop;
        realtime release_time;
        int cycles;
        clear_trace();
        @(negedge clk);
        rst = 1'b1;
        pattern_unknown = unknown;
        repeat (4) @(negedge clk);
        current = unknown != 0 ? READ_BACK : 0;
        rst = 1'b0;
        release_time = $realtime;
        if (unknown == 0) begin
            repeat (10 * SPI_CYCLES) @(negedge clk);
            check(!busy && states.size() == 0 && frames.size() == 0 && !owns_spi, {label, ": no frame, idle at once"},
                  $sformatf("busy %b, states %s, %0d frames", busy, joined_states(), frames.size()));
            return;
        end
        repeat (2) @(negedge clk);
        check(busy && state == 4'd1 && owns_spi && !failed, {label, ": busy in state 1 with the setup master"},
              $sformatf("busy %b, state %0d, owns %b", busy, state, owns_spi));
        cycles = 0;
        while (frame_times.size() == 0 && cycles < 20) begin
            @(negedge clk);
            cycles++;
        end
        check(frame_times.size() > 0 && cycles_between(release_time, frame_times[0]) <= 8,
              {label, ": first frame a few cycles after the release"},
              $sformatf("%0d frames, first %0d cycles after", frame_times.size(),
                        frame_times.size() > 0 ? cycles_between(release_time, frame_times[0]) : -1));

        case (action)
            1: begin
                refusals_ok = 1'b1;
                foreach (codes[i]) begin
                    issue(codes[i], refused);
                    refusals_ok &= refused && busy && state == 4'd1;
                end
                check(refusals_ok, {label, ": commands refused and counted during it"},
                      $sformatf("busy %b, state %0d", busy, state));
            end
            2: begin
                while (frames.size() < 2)
                    @(negedge clk);
                frames_before_stop = frames.size();
                issue(STOP, refused);
                cycles = 0;
                while (busy && cycles < SPI_CYCLES + 8) begin
                    @(negedge clk);
                    cycles++;
                end
                current = 0;
                repeat (12 * SPI_CYCLES) @(negedge clk);
                check(!refused && !busy && !failed && frames.size() == frames_before_stop && pattern_unknown == (unknown & 4'b1100),
                      {label, ": stop ends it after the frame in progress, the rest stay unknown, no restart"},
                      $sformatf("refused %b, busy %b, frames %s, unknown %b", refused, busy, joined(frames), pattern_unknown));
                wait_units_idle();
                return;
            end
            3: begin
                while (frames.size() < 3)
                    @(negedge clk);
                repeat (SPI_CYCLES / 2) @(negedge clk);
                rst = 1'b1;
                repeat (4) @(negedge clk);
                clear_trace();
                rst = 1'b0;
                repeat (2) @(negedge clk);
                check(busy && state == 4'd1 && owns_spi, {label, ": read-back starts again after the reset"},
                      $sformatf("busy %b, state %0d, owns %b", busy, state, owns_spi));
            end
            default: ;
        endcase

        cycles = 0;
        while (busy && cycles < 8 * SPI_CYCLES + 200) begin
            @(negedge clk);
            cycles++;
        end
        current = 0;
        repeat (2) @(negedge clk);
        for (int c = 0; c < 4; c++)
            expected.push_back($sformatf("%0d %06x", c, PATTERN_READ));
        check(!busy && state == 4'd0 && !failed && !owns_spi && joined(frames) == joined(expected) && pattern_unknown == 0,
              {label, ": one read frame per converter from converter 0, then idle"},
              $sformatf("busy %b, state %0d, failed %b, frames %s, unknown %b", busy, state, failed, joined(frames),
                        pattern_unknown));
        wait_units_idle();
    endtask

    initial begin
        bit changed [8][2];
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (5) @(negedge clk);
        check(!busy && state == 0 && !failed && !restarted && inject == 0 && shape == 0 && passes_done == 0 && !owns_banks &&
              !owns_spi, "idle after reset");

        idle_refusals();
        bring_up("bring-up", 1'b1);
        retrain("retrain 0", 0);
        retrain("retrain 1", 1);

        changed[0] = '{1'b1, 1'b1};
        calibrate("calibrate, one pass", 1, 1'b0, changed, 1'b1);
        changed[0] = '{1'b1, 1'b1};
        changed[1] = '{1'b0, 1'b1};
        changed[2] = '{1'b0, 1'b0};
        calibrate("calibrate, three passes", 3, 1'b0, changed, 1'b0);
        changed[0] = '{1'b1, 1'b0};
        changed[1] = '{1'b1, 1'b1};
        calibrate("calibrate, two spectra, two passes", 2, 1'b1, changed, 1'b1);
        two_spectra = 1'b0;

        abandoned(1, 0);
        abandoned(1, 100);
        abandoned(2, 0);
        processing_reset();
        flagged();
        training_errors();
        for (int code = 1; code <= 9; code++)
            stop_in(code);
        control_reset();

        // Start limit and the failure bits
        limit_after_abandon("start limit, schedule not back", -1);
        limit_after_abandon("start limit, accumulator not ready", -1, 1'b1);
        limit_after_abandon("schedule back just inside the start limit", LIMIT_CYCLES - 16);
        limit_in_settle("start limit, ticks stopped in the settle", 1'b0);
        failure_bits();
        limit_in_settle("ticks stopped in the settle, back inside the start limit", 1'b1);
        long_accumulation();
        settle_not_running("schedule down at the end of the settle", 1'b0);
        settle_not_running("schedule down at the end of the second settle", 1'b1);
        settle_not_running("schedule down inside the settle only", 1'b0, 1'b1);
        abandoned_halves("two spectra, one abandonment in each half", '{1'b1, 1'b0, 1'b1, 1'b0}, 1'b0);
        abandoned_halves("two spectra, two abandonments in the second half", '{1'b0, 1'b1, 1'b1}, 1'b1);

        // Alignment lost on an input
        lost_in_settle("alignment lost in the settle", 1);
        lost_in_accumulation("alignment lost on input 0 in mid-accumulation", 0, 3);
        lost_in_accumulation("alignment lost on input 1 in mid-accumulation", 1, 12);
        lost_at_limit("input 0 unaligned until the start limit");

        // Test pattern read-back after a control reset
        read_back("reset with every setting known", 4'h0, 0);
        read_back("read-back", 4'hf, 0);
        read_back("read-back with one setting unknown", 4'b1000, 1);
        read_back("read-back stopped", 4'hf, 2);
        read_back("read-back cut by a control reset", 4'hf, 3);
        changed[0] = '{1'b1, 1'b1};
        calibrate("calibrate after the read-back", 1, 1'b0, changed, 1'b0);

        check(inject_errors == 0 && idle_inject_errors == 0,
              "whole run: injection held while a command runs, low without busy and in reset",
              $sformatf("%0d cycles wrong while busy, %0d without busy", inject_errors, idle_inject_errors));
        check(stray == 0 && owns_errors == 0, "no request while idle, ownership only during its commands",
              $sformatf("%0d stray cycles, %0d ownership errors", stray, owns_errors));
        check(static_errors == 0 && protocol_errors == 0 && idle_bank_errors == 0 && start_not_ready == 0,
              "whole run: inputs static, no command to a busy unit, idle banks only, starts only when ready",
              $sformatf("%0d, %0d, %0d, %0d", static_errors, protocol_errors, idle_bank_errors, start_not_ready));
        check(early_starts == 0, "whole run: no start within 8 blocks of alignment lost",
              $sformatf("%0d early starts", early_starts));
        $display("sequencer: %0d passed, %0d failed", passed, failed_checks);
        if (failed_checks != 0)
            $fatal(1, "sequencer failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("sequencer: %0d passed, %0d failed", passed, failed_checks + 1);
        $fatal(1, "sequencer timed out");
    end

endmodule
