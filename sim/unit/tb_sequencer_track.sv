// Tracking command testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_sequencer_track #(
    parameter int BLOCK_CYCLES  = 60,
    parameter int ACC_TAKEN     = 3,
    parameter int TRACK_CYCLES  = 200,
    parameter int SOLVER_CYCLES = 30,
    parameter int BUILD_WORDS   = 40,
    parameter int SYNC_CYCLES   = 90,
    parameter int TRAIN_CYCLES  = 150,
    parameter int RESET_CYCLES  = 40,
    parameter int START_LIMIT   = 14
);

    localparam int BRING_UP = 1, CALIBRATE = 2, RETRAIN0 = 3, RETRAIN1 = 4, TRACK = 5, STOP = 15;
    localparam int IDLE = 0, WAITING = 1, ACCUMULATING = 2, SOLVING = 3, BUILDING = 4, SWAPPING = 5;

    // Tracking registers
    localparam logic [6:0] TRACK_BLOCKS  = 7'h50;
    localparam logic [6:0] TRACK_SETUP   = 7'h51;
    localparam logic [6:0] TRACK_STATUS  = 7'h52;
    localparam logic [6:0] TRACK_UPDATES = 7'h53;
    localparam logic [6:0] TRACK_SKIPPED = 7'h54;
    localparam logic [6:0] TRACK_LIMIT   = 7'h55;
    localparam logic [6:0] TRACK_PAIRS   = 7'h56;
    localparam logic [6:0] REFERENCE0    = 7'h58;
    localparam logic [6:0] REFERENCE1    = 7'h5c;

    localparam logic [31:0] IDENTITY     = 32'h4d4d_4303;
    localparam logic [26:0] BLOCKS_RESET = 27'h20_0000;
    localparam logic [31:0] SETUP_RESET  = 32'h29;
    localparam logic [31:0] LIMIT_RESET  = 32'h20e8_358d;
    localparam logic [31:0] NO_REFERENCE = 32'h4000_4000;

    // Bench settings used while tracking
    localparam logic [26:0] BENCH_BLOCKS = 27'd1024;
    localparam logic [31:0] BENCH_SETUP  = 32'h37;
    localparam logic [31:0] BENCH_LIMIT  = {1'b0, 5'd6, 5'd5, 5'd4, 1'b0, 5'd11, 5'd10, 5'd9};

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic theta_rst = 1'b1;
    int   cycle = 0;

    always #10 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Results
    int passed = 0;
    int failed_checks = 0;
    int faults [string];

    task automatic check(input bit ok, input string name, input string detail = "");
        if (ok)
            passed++;
        else
            failed_checks++;
        $display("[%8.2f us] %s %s\t%s", $realtime / 1000.0, ok ? "PASS" : "FAIL", name, detail);
    endtask

    // Count a protocol fault seen by a monitor, and show the first few
    task automatic fault(input string kind, input string detail);
        if (!faults.exists(kind))
            faults[kind] = 0;
        faults[kind]++;
        if (faults[kind] <= 3)
            $display("[%8.2f us] fault %s: %s", $realtime / 1000.0, kind, detail);
    endtask

    function automatic int fault_count(input string kind);
        return faults.exists(kind) ? faults[kind] : 0;
    endfunction

    // Host port
    logic        access_valid = 1'b0;
    logic        access_write = 1'b0;
    logic [6:0]  access_address = '0;
    logic [31:0] access_data = '0;
    logic [31:0] read_data;

    // Signals between the units under test and the bench models
    logic [31:0] status_in;
    logic [1:0]  active_bank = 2'b00;
    logic [1:0]  active_seen;
    logic [1:0]  block_toggle = 2'b00;
    logic [1:0]  block_tick;
    logic        sync_pulse;
    logic [3:0]  bank_request;
    logic [1:0]  coef_we;
    logic        coef_bank;
    logic [9:0]  coef_addr;
    logic [71:0] coef_wdata;
    logic [3:0]  converter_reset;
    logic [1:0]  train_start;
    logic        reset_valid;
    logic [3:0]  reset_mask;
    logic [3:0]  sequence_state;
    logic        sequence_busy;
    logic        owns_banks;

    logic [1:0]  acc_start, acc_cancel;
    logic [1:0]  acc_ready, acc_busy = '0, acc_done = '0, acc_valid = '0;
    logic [15:0] acc_clipped [2] = '{16'd0, 16'd0};
    logic [15:0] acc_skipped [2] = '{16'd0, 16'd0};
    logic        acc_read_select;

    logic        solver_valid;
    logic [1:0]  solver_command;
    logic        solver_input;
    logic [1:0]  solver_shape;
    logic        solver_busy = 1'b0, solver_done = 1'b0;
    logic [1:0]  solver_changed = '0;
    logic signed [31:0] solver_theta [2][3];
    logic        solver_theta_valid = 1'b0;
    logic        solver_theta_input = 1'b0;

    logic        track_start, track_abort;
    logic [26:0] track_blocks;
    logic [2:0]  track_update_shift;
    logic [14:0] track_window_bits, track_step_bits;
    logic        track_saturated;
    logic signed [31:0] track_theta [3], track_reference [3];
    logic        track_busy = 1'b0, track_done = 1'b0;
    logic signed [31:0] track_result [3];
    logic        track_changed = 1'b0;
    logic [8:0]  track_pairs = '0;
    logic        track_few = 1'b0, track_rejected = 1'b0, track_clamped = 1'b0;
    logic        track_at_window = 1'b0, track_correlated = 1'b0;
    logic [2:0]  track_held = '0;

    logic        build_start, build_chain, build_bank;
    logic signed [31:0] build_theta [3];
    logic        build_busy = 1'b0, build_done = 1'b0;
    logic        build_we = 1'b0, build_coef_chain = 1'b0, build_coef_bank = 1'b0;
    logic [9:0]  build_addr = '0;
    logic [71:0] build_wdata = '0;

    logic signed [31:0] theta [2][3];
    logic signed [31:0] reference [2][3];

    initial
        for (int t = 0; t < 3; t++) begin
            track_result[t] = '0;
            solver_theta[0][t] = '0;
            solver_theta[1][t] = '0;
        end

    // Sides: schedule, capture and training of each input
    logic [1:0] running = 2'b00;
    logic [1:0] in_reset = 2'b00;
    logic [1:0] needs_sync = 2'b00;
    logic [1:0] trained = 2'b11;
    logic [1:0] train_busy = 2'b00;
    logic [1:0] train_pending = 2'b00;
    logic [1:0] forced_lost = 2'b00;
    logic [1:0] hold_ticks = 2'b00;
    logic [1:0] side_tick = 2'b00;
    logic [1:0] converter_held;
    logic [1:0] alignment_lost;
    logic [1:0] held_last = 2'b00;
    int tick_phase [2] = '{0, 0};
    int tick_offset [2] = '{0, 0};
    int sync_wait [2] = '{0, 0};
    int reset_wait [2] = '{0, 0};
    int train_wait [2] = '{0, 0};
    int side_ticks [2] = '{0, 0};
    int seen_ticks [2] = '{0, 0};
    int aligned_ticks [2] = '{1000, 1000};

    for (genvar s = 0; s < 2; s++) begin : sides
        assign converter_held[s] = |converter_reset[2*s +: 2];
        assign alignment_lost[s] = in_reset[s] || !trained[s] || needs_sync[s] || converter_held[s] || forced_lost[s];
    end

    always @(posedge clk)
        for (int s = 0; s < 2; s++) begin
            side_tick[s] <= 1'b0;

            // Restart both schedules at a sync, except a side in reset
            if (sync_pulse && !in_reset[s]) begin
                running[s] <= 1'b0;
                sync_wait[s] = SYNC_CYCLES;
            end else if (sync_wait[s] > 0) begin
                sync_wait[s]--;
                if (sync_wait[s] == 0) begin
                    running[s] <= 1'b1;
                    tick_phase[s] = tick_offset[s];
                    if (trained[s] && !converter_held[s])
                        needs_sync[s] <= 1'b0;
                end
            end else if (running[s] && !hold_ticks[s] && !in_reset[s]) begin
                if (tick_phase[s] == BLOCK_CYCLES - 1) begin
                    tick_phase[s] = 0;
                    side_tick[s] <= 1'b1;
                    block_toggle[s] <= !block_toggle[s];
                    side_ticks[s]++;
                end else begin
                    tick_phase[s]++;
                end
            end
            if (block_tick[s])
                seen_ticks[s]++;
            if (status_in[mmc_regs_pkg::STATUS_ALIGNMENT_LOST + s])
                aligned_ticks[s] = 0;
            else if (block_tick[s])
                aligned_ticks[s]++;

            // Processing reset: schedule stopped, lanes untrained, no reference
            if (reset_wait[s] > 0) begin
                reset_wait[s]--;
                if (reset_wait[s] == 0)
                    in_reset[s] <= 1'b0;
            end

            // Lane training, held while a converter of the side is in reset
            if (rst)
                continue;
            if (converter_held[s] && !held_last[s])
                trained[s] <= 1'b0;
            held_last[s] = converter_held[s];
            if (train_start[s] || train_pending[s] && !converter_held[s] && !in_reset[s]) begin
                if (converter_held[s] || in_reset[s]) begin
                    train_pending[s] <= 1'b1;
                    train_busy[s] <= 1'b1;
                end else begin
                    train_pending[s] <= 1'b0;
                    train_busy[s] <= 1'b1;
                    trained[s] <= 1'b0;
                    train_wait[s] = TRAIN_CYCLES;
                end
            end else if (train_wait[s] > 0) begin
                train_wait[s]--;
                if (train_wait[s] == 0) begin
                    train_busy[s] <= 1'b0;
                    trained[s] <= 1'b1;
                end
            end
        end

    // Soft resets from the RESET register
    logic acc_reset = 1'b0;
    int   acc_reset_wait = 0;
    bit   control_reset_request = 1'b0;

    always @(posedge clk) begin
        if (reset_valid && !rst) begin
            for (int s = 0; s < 2; s++)
                if (reset_mask[s]) begin
                    in_reset[s] <= 1'b1;
                    running[s] <= 1'b0;
                    needs_sync[s] <= 1'b1;
                    trained[s] <= 1'b0;
                    train_wait[s] = 0;
                    sync_wait[s] = 0;
                    reset_wait[s] = RESET_CYCLES;
                end
            if (reset_mask[2]) begin
                acc_reset <= 1'b1;
                acc_reset_wait = RESET_CYCLES;
            end
            if (reset_mask[3])
                control_reset_request = 1'b1;
        end else if (acc_reset_wait > 0) begin
            acc_reset_wait--;
            if (acc_reset_wait == 0)
                acc_reset <= 1'b0;
        end
    end

    always begin
        @(posedge clk);
        if (control_reset_request) begin
            control_reset_request = 1'b0;
            @(negedge clk);
            rst = 1'b1;
            repeat (RESET_CYCLES) @(negedge clk);
            rst = 1'b0;
        end
    end

    // Status as the control domain sees it, two cycles late
    logic [31:0] status_now;
    logic [31:0] status_delay [2];

    always_comb begin
        status_now = '0;
        status_now[mmc_regs_pkg::STATUS_LEFT_LOCK]    = 1'b1;
        status_now[mmc_regs_pkg::STATUS_RIGHT_LOCK]   = 1'b1;
        status_now[mmc_regs_pkg::STATUS_CONTROL_LOCK] = 1'b1;
        status_now[mmc_regs_pkg::STATUS_CLOCKS_READY] = 1'b1;
        status_now[mmc_regs_pkg::STATUS_BEAT_CHOSEN]  = 1'b1;
        status_now[mmc_regs_pkg::STATUS_RUN +: 2]            = running & ~in_reset;
        status_now[mmc_regs_pkg::STATUS_ACTIVE_BANK +: 2]    = active_bank;
        status_now[mmc_regs_pkg::STATUS_ALIGNMENT_LOST +: 2] = alignment_lost;
        status_now[mmc_regs_pkg::STATUS_TRAINED +: 2]        = trained;
        status_now[mmc_regs_pkg::STATUS_TRAIN_BUSY +: 2]     = train_busy;
    end

    always @(posedge clk) begin
        status_delay[0] <= status_now;
        status_delay[1] <= status_delay[0];
    end

    assign status_in   = status_delay[1];
    assign active_seen = status_in[mmc_regs_pkg::STATUS_ACTIVE_BANK +: 2];

    // Chains: banks, swaps at the side's block boundary, and the words each bank holds.
    // Every build writes its serial number in each word, so a bank is complete
    // only when every word of one build has landed in order.
    logic [1:0] stuck = 2'b00;
    bit   bank_valid [2][2] = '{'{1'b1, 1'b1}, '{1'b1, 1'b1}};
    logic signed [31:0] bank_theta [2][2][3];
    int   fill_serial [2][2];
    int   fill_count [2][2];
    int   swaps [2] = '{0, 0};
    int   swap_cycle [2] = '{0, 0};
    int   host_words = 0;
    int   reset_cycle [2] = '{-100, -100};
    bit   active_reset [2] = '{1'b0, 1'b0};
    int   completed [2] = '{0, 0};
    bit   completing [2] = '{1'b0, 1'b0};
    logic signed [31:0] build_log [1024][3];
    string events [$];

    initial
        for (int s = 0; s < 2; s++)
            for (int b = 0; b < 2; b++) begin
                fill_serial[s][b] = -1;
                fill_count[s][b] = 0;
                for (int t = 0; t < 3; t++)
                    bank_theta[s][b][t] = '0;
            end

    always @(posedge clk)
        for (int s = 0; s < 2; s++) begin
            if (in_reset[s]) begin
                if (!active_reset[s])
                    reset_cycle[s] = cycle;
                active_bank[s] <= 1'b0;
            end else if (side_tick[s] && !stuck[s] && bank_request[2*s +: 2] == (active_bank[s] ? 2'b01 : 2'b10)) begin
                active_bank[s] <= !active_bank[s];
                swaps[s]++;
                swap_cycle[s] = cycle;
                if (completing[s]) begin
                    completed[s]++;
                    completing[s] = 1'b0;
                end
                events.push_back($sformatf("swap %0d %0d", s, !active_bank[s]));
            end

            active_reset[s] = in_reset[s];

            if (coef_we[s] && !rst) begin
                int serial;
                int b;
                b = int'(coef_bank);
                serial = int'(coef_wdata[61:52]);
                if (coef_wdata[71:64] == 8'ha5)
                    host_words++;
                // Note a word that reaches the bank a processing reset has
                // just returned the chain to, because STATUS shows that bank
                // to the register file three cycles later
                if (cycle - reset_cycle[s] <= 4 && b == 0)
                    $display("[%8.2f us] note: word to bank 0 of chain %0d %0d cycles after its processing reset",
                             $realtime / 1000.0, s, cycle - reset_cycle[s]);
                else if (coef_bank == active_bank[s] || bank_request[2*s + b])
                    fault("chain write", $sformatf("word to bank %0d of chain %0d, active %0d, levels %b", b, s,
                                                   active_bank[s], bank_request[2*s +: 2]));
                if (!sequence_busy)
                    fault("word after the command", $sformatf("chain %0d bank %0d address %0d", s, b, coef_addr));
                bank_valid[s][b] = 1'b0;
                if (coef_addr == 10'd0) begin
                    fill_serial[s][b] = serial;
                    fill_count[s][b] = 1;
                end else if (serial == fill_serial[s][b] && int'(coef_addr) == fill_count[s][b]) begin
                    fill_count[s][b]++;
                end else begin
                    fill_serial[s][b] = -1;
                end
                if (fill_serial[s][b] >= 0 && fill_count[s][b] == BUILD_WORDS) begin
                    bank_valid[s][b] = 1'b1;
                    bank_theta[s][b] = build_log[serial];
                end
            end
        end

    // Accumulators. A run takes every second block of its side, passes over
    // clipped blocks, and is abandoned with no done by alignment lost, a reset
    // of its side, of the accumulators or of the control domain.
    bit   clip_every [2] = '{1'b0, 1'b0};
    logic [15:0] clipped_plan [2] = '{16'd0, 16'd0};
    int   acc_taken [2] = '{0, 0};
    bit   acc_take_next [2] = '{1'b1, 1'b1};
    int   acc_hold [2] = '{0, 0};
    int   acc_starts [2] = '{0, 0};
    int   acc_abandons [2] = '{0, 0};
    int   acc_start_cycle [2] = '{0, 0};
    int   acc_start_bank [2] = '{0, 0};
    int   acc_end_cycle [2] = '{0, 0};

    for (genvar i = 0; i < 2; i++) begin : ready_flags
        assign acc_ready[i] = !acc_busy[i] && acc_hold[i] == 0 && !acc_reset && !in_reset[i] && !rst;
    end

    always @(posedge clk)
        for (int i = 0; i < 2; i++) begin
            acc_done[i] <= 1'b0;
            if (acc_hold[i] > 0)
                acc_hold[i]--;
            if (rst || acc_reset || in_reset[i] || acc_busy[i] && (alignment_lost[i] || acc_cancel[i])) begin
                if (acc_busy[i]) begin
                    acc_abandons[i]++;
                    events.push_back($sformatf("abandon %0d", i));
                end
                acc_busy[i] <= 1'b0;
                if (rst || acc_reset || in_reset[i])
                    acc_valid[i] <= 1'b0;
                if (acc_busy[i])
                    acc_hold[i] = 4;
            end else if (acc_start[i] && acc_ready[i]) begin
                acc_busy[i] <= 1'b1;
                acc_valid[i] <= 1'b0;
                acc_taken[i] = 0;
                acc_take_next[i] = 1'b1;
                acc_skipped[i] <= '0;
                acc_starts[i]++;
                acc_start_cycle[i] = cycle;
                acc_start_bank[i] = int'(active_bank[i]);
                events.push_back($sformatf("start %0d", i));
            end else if (acc_busy[i] && side_tick[i]) begin
                if (clip_every[i]) begin
                    if (acc_skipped[i] != 16'hffff)
                        acc_skipped[i] <= acc_skipped[i] + 16'd1;
                    acc_take_next[i] = 1'b1;
                end else if (acc_take_next[i]) begin
                    acc_taken[i]++;
                    acc_take_next[i] = 1'b0;
                    if (acc_taken[i] == ACC_TAKEN) begin
                        acc_busy[i] <= 1'b0;
                        acc_done[i] <= 1'b1;
                        acc_valid[i] <= 1'b1;
                        acc_clipped[i] <= clipped_plan[i];
                        acc_end_cycle[i] = cycle;
                        events.push_back($sformatf("done %0d", i));
                        if (int'(active_bank[i]) != acc_start_bank[i] || swap_cycle[i] > acc_start_cycle[i])
                            fault("accumulation spans a swap", $sformatf("input %0d", i));
                    end
                end else begin
                    acc_take_next[i] = 1'b1;
                end
            end
        end

    // Tracking solver. Each update is answered from a plan of the input, or
    // changes theta by a step of its own when the plan is empty. A saturated
    // accumulation keeps theta, as the unit does.
    typedef struct packed {
        logic              changed;
        logic signed [15:0] gain;
        logic signed [15:0] skew;
        logic signed [15:0] bandwidth;
        logic [8:0]        pairs;
        logic              few;
        logic [2:0]        held;
        logic              rejected;
        logic              clamped;
        logic              at_window;
        logic              correlated;
    } answer_t;

    answer_t answer_plan [2][$];
    answer_t answer_last [2];
    int   track_input = 0;
    int   track_remaining = 0;
    int   track_starts [2] = '{0, 0};
    int   track_answers [2] = '{0, 0};
    int   track_aborts = 0;
    int   changed_answers [2] = '{0, 0};
    int   default_step = 1;
    logic signed [31:0] result_last [2][3];
    bit   saturated_seen [2] = '{1'b0, 1'b0};

    function automatic answer_t plain_answer(input bit changed, input int step);
        answer_t answer;
        answer = '0;
        answer.changed = changed;
        answer.gain = 16'(3 * step);
        answer.skew = 16'(-2 * step);
        answer.bandwidth = 16'(step);
        answer.pairs = 9'(100 + step);
        answer.held = changed ? 3'b100 : 3'b111;
        return answer;
    endfunction

    always @(posedge clk) begin
        track_done <= 1'b0;
        if (rst) begin
            track_busy <= 1'b0;
            track_remaining = 0;
        end else if (track_abort) begin
            if (track_busy)
                track_aborts++;
            track_busy <= 1'b0;
            track_remaining = 0;
        end else if (track_start && !track_busy) begin
            track_busy <= 1'b1;
            track_remaining = TRACK_CYCLES;
            track_input = int'(track_select);
            track_starts[track_input]++;
            saturated_seen[track_input] = track_saturated;
            events.push_back($sformatf("solve %0d", track_input));
        end else if (track_remaining > 0) begin
            track_remaining--;
            if (track_remaining == 0) begin
                answer_t answer;
                logic signed [31:0] next [3];
                bit moved;
                default_step++;
                answer = answer_plan[track_input].size() > 0 ? answer_plan[track_input].pop_front() :
                         plain_answer(1'b1, default_step);
                if (track_saturated)
                    answer.changed = 1'b0;
                next[0] = track_theta[0] + (answer.changed ? 32'(answer.gain) : 32'sd0);
                next[1] = track_theta[1] + (answer.changed ? 32'(answer.skew) : 32'sd0);
                next[2] = track_theta[2] + (answer.changed ? 32'(answer.bandwidth) : 32'sd0);
                moved = next[0] != track_theta[0] || next[1] != track_theta[1] || next[2] != track_theta[2];
                answer.changed = moved;
                if (moved)
                    changed_answers[track_input]++;
                answer_last[track_input] = answer;
                result_last[track_input] = next;
                track_answers[track_input]++;
                track_busy <= 1'b0;
                track_done <= 1'b1;
                track_result <= next;
                track_changed <= moved;
                track_pairs <= answer.pairs;
                track_few <= answer.few;
                track_held <= answer.held;
                track_rejected <= answer.rejected;
                track_clamped <= answer.clamped;
                track_at_window <= answer.at_window;
                track_correlated <= answer.correlated;
                events.push_back($sformatf("solved %0d %s", track_input, moved ? "changed" : "kept"));
            end
        end
    end

    // Calibration solver, with the changed flag of each solve from a plan
    bit   cal_changed_plan [2][$];
    int   solver_remaining = 0;
    int   solver_solving = -1;
    int   cal_step = 1000;

    always @(posedge clk) begin
        solver_done <= 1'b0;
        solver_theta_valid <= 1'b0;
        if (rst) begin
            solver_busy <= 1'b0;
            solver_remaining = 0;
        end else if (solver_valid && !solver_busy) begin
            solver_busy <= 1'b1;
            solver_remaining = SOLVER_CYCLES;
            solver_solving = solver_command == 2'd2 ? int'(solver_input) : -1;
        end else if (solver_remaining > 0) begin
            solver_remaining--;
            if (solver_remaining == 0) begin
                solver_busy <= 1'b0;
                solver_done <= 1'b1;
                if (solver_solving >= 0) begin
                    bit changed;
                    changed = cal_changed_plan[solver_solving].size() > 0 ? cal_changed_plan[solver_solving].pop_front() : 1'b1;
                    solver_changed[solver_solving] <= changed;
                    if (changed) begin
                        cal_step += 1000;
                        solver_theta_input <= 1'(solver_solving);
                        solver_theta[solver_solving][0] <= theta[solver_solving][0] + 32'(cal_step);
                        solver_theta[solver_solving][1] <= theta[solver_solving][1] - 32'(cal_step / 2);
                        solver_theta[solver_solving][2] <= theta[solver_solving][2] + 32'(cal_step / 4);
                        solver_theta_valid <= 1'b1;
                    end
                end
            end
        end
    end

    // Kernel builder, one word every third cycle from address 0
    int   build_serial = 0;
    int   build_remaining = 0;
    int   build_gap = 0;
    int   word_cycles = 3;
    int   builds [2] = '{0, 0};

    always @(posedge clk) begin
        build_done <= 1'b0;
        build_we <= 1'b0;
        if (rst) begin
            build_busy <= 1'b0;
            build_remaining = 0;
        end else if (build_start && !build_busy) begin
            build_serial = (build_serial + 1) % 1024;
            build_log[build_serial] = build_theta;
            build_busy <= 1'b1;
            build_coef_chain <= build_chain;
            build_coef_bank <= build_bank;
            build_remaining = BUILD_WORDS;
            build_gap = word_cycles - 1;
            builds[build_chain]++;
            events.push_back($sformatf("build %0d %0d", build_chain, build_bank));
        end else if (build_remaining > 0) begin
            if (build_gap > 0) begin
                build_gap--;
            end else begin
                build_we <= 1'b1;
                build_addr <= 10'(BUILD_WORDS - build_remaining);
                build_wdata <= {10'd0, 10'(build_serial), 42'd0, 10'(BUILD_WORDS - build_remaining)};
                build_remaining--;
                build_gap = word_cycles - 1;
                if (build_remaining == 0) begin
                    build_busy <= 1'b0;
                    build_done <= 1'b1;
                end
            end
        end
    end

    // Control plane under test, wired as mmc_top wires it
    logic [3:0]  sequence_command_bus;
    logic        sequence_valid, sequence_refused, sequence_failed, sequence_timeout, sequence_restarted;
    logic [3:0]  passes_done;
    logic [3:0]  cal_passes, cal_shift;
    logic [26:0] cal_blocks;
    logic        cal_window, cal_two_spectra;
    logic [15:0] cal_settle;
    logic [1:0]  sequence_inject, sequence_shape, sequence_train;
    logic        sequence_sync;
    logic        request_valid, request_chain, request_bank, owns_spi;
    logic        banks_known;
    logic [1:0]  no_reference;
    logic        tracking, track_begin, track_select, cal_commit, theta_commit, build_drop;
    logic [2:0]  track_state [2];
    logic [1:0]  track_abandoned, track_report, acc_track;
    logic [3:0]  track_shift;
    logic [9:0]  qualified_tie [2] = '{10'd0, 10'd0};
    logic [15:0] snapshot_data_tie = '0;
    logic [7:0]  byte_tie [2] = '{8'd0, 8'd0};
    logic [2:0]  pairing_tie [2] = '{3'd0, 3'd0};
    logic [55:0] delay_tie [2] = '{56'd0, 56'd0};
    logic [23:0] slip_tie [2] = '{24'd0, 24'd0};

    mmc_regs regs (
        .clk                     (clk),
        .rst                     (rst),
        .access_valid            (access_valid),
        .access_write            (access_write),
        .access_address          (access_address),
        .access_data             (access_data),
        .read_data               (read_data),
        .status_in               (status_in),
        .clocks_ready            (status_in[mmc_regs_pkg::STATUS_CLOCKS_READY]),
        .active_bank             (active_seen),
        .block_toggle            (block_toggle),
        .block_tick              (block_tick),
        .sync_pulse              (sync_pulse),
        .bank_request            (bank_request),
        .banks_known             (banks_known),
        .coef_we                 (coef_we),
        .coef_bank               (coef_bank),
        .coef_addr               (coef_addr),
        .coef_wdata              (coef_wdata),
        .converter_reset         (converter_reset),
        .calibrating             (),
        .injection_shape         (),
        .train_start             (train_start),
        .reference_clear         (),
        .link_training           (),
        .reset_valid             (reset_valid),
        .reset_ready             (1'b1),
        .reset_mask              (reset_mask),
        .sequence_valid          (sequence_valid),
        .sequence_command        (sequence_command_bus),
        .sequence_refused        (sequence_refused),
        .sequence_state          (sequence_state),
        .sequence_busy           (sequence_busy),
        .sequence_failed         (sequence_failed),
        .sequence_timeout        (sequence_timeout),
        .sequence_restarted      (sequence_restarted),
        .passes_done             (passes_done),
        .cal_passes              (cal_passes),
        .cal_blocks              (cal_blocks),
        .cal_shift               (cal_shift),
        .cal_window              (cal_window),
        .cal_two_spectra         (cal_two_spectra),
        .cal_settle              (cal_settle),
        .track_blocks            (track_blocks),
        .track_shift             (track_shift),
        .track_update_shift      (track_update_shift),
        .track_window            (track_window_bits),
        .track_step              (track_step_bits),
        .track_begin             (track_begin),
        .track_state             (track_state),
        .track_abandoned         (track_abandoned),
        .track_report            (track_report),
        .track_changed           (track_changed),
        .track_rejected          (track_rejected),
        .track_few               (track_few),
        .track_held              (track_held),
        .track_clamped           (track_clamped),
        .track_at_window         (track_at_window),
        .track_correlated        (track_correlated),
        .track_pairs             (track_pairs),
        .acc_skipped             (acc_skipped),
        .reference_theta         (reference),
        .no_reference            (no_reference),
        .sequence_inject         (sequence_inject),
        .sequence_shape          (sequence_shape),
        .sequence_sync           (sequence_sync),
        .sequence_train          (sequence_train),
        .request_valid           (request_valid),
        .request_chain           (request_chain),
        .request_bank            (request_bank),
        .owns_banks              (owns_banks),
        .owns_spi                (owns_spi),
        .build_we                (build_we && !build_drop),
        .build_chain             (build_coef_chain),
        .build_bank              (build_coef_bank),
        .build_addr              (build_addr),
        .build_wdata             (build_wdata),
        .theta                   (theta),
        .qualified               (qualified_tie),
        .changed                 (solver_changed),
        .saturated               (2'b00),
        .tilt_missing            (2'b00),
        .injection_missing       (2'b00),
        .acc_busy                (acc_busy),
        .acc_done                (acc_done),
        .acc_clipped             (acc_clipped),
        .spi_valid               (),
        .spi_converter           (),
        .spi_frame               (),
        .spi_refused             (1'b0),
        .spi_busy                (1'b0),
        .spi_received            (8'd0),
        .pattern_flags           (4'd0),
        .pattern_unknown         (4'd0),
        .snapshot_trigger        (),
        .snapshot_mask           (),
        .snapshot_running        (4'd0),
        .snapshot_complete       (4'd0),
        .snapshot_abandoned      (4'd0),
        .snapshot_trained        (4'd0),
        .snapshot_refused        (8'd0),
        .snapshot_converter      (),
        .snapshot_address        (),
        .snapshot_data           (snapshot_data_tie),
        .flash_valid             (),
        .flash_write             (),
        .flash_register          (),
        .flash_write_data        (),
        .flash_read_data         (32'd0),
        .capture_reference       (byte_tie),
        .capture_reference_taken (2'b00),
        .capture_phase           (byte_tie),
        .capture_pairing         (pairing_tie),
        .lane_delay              (delay_tie),
        .lane_slip               (slip_tie),
        .lane_no_edge            (byte_tie),
        .word_clock_runs         (2'b11)
    );

    sequencer #(
        .START_LIMIT (START_LIMIT)
    ) sequence_control (
        .clk             (clk),
        .rst             (rst),
        .command_valid   (sequence_valid),
        .command         (sequence_command_bus),
        .command_refused (sequence_refused),
        .passes          (cal_passes),
        .blocks          (cal_blocks),
        .shift           (cal_shift),
        .window          (cal_window),
        .two_spectra     (cal_two_spectra),
        .settle          (cal_settle),
        .track_blocks    (track_blocks),
        .no_reference    (no_reference),
        .state           (sequence_state),
        .busy            (sequence_busy),
        .failed          (sequence_failed),
        .start_timeout   (sequence_timeout),
        .restarted       (sequence_restarted),
        .passes_done     (passes_done),
        .tracking        (tracking),
        .track_begin     (track_begin),
        .track_state     (track_state),
        .track_abandoned (track_abandoned),
        .track_report    (track_report),
        .inject          (sequence_inject),
        .shape           (sequence_shape),
        .acc_start       (acc_start),
        .acc_cancel       (acc_cancel),
        .acc_track       (acc_track),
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
        .track_start     (track_start),
        .track_abort     (track_abort),
        .track_select    (track_select),
        .track_busy      (track_busy),
        .track_done      (track_done),
        .track_changed   (track_changed),
        .build_start     (build_start),
        .build_chain     (build_chain),
        .build_bank      (build_bank),
        .build_drop      (build_drop),
        .build_busy      (build_busy),
        .build_done      (build_done),
        .active_bank     (active_seen),
        .bank_request    (bank_request),
        .request_valid   (request_valid),
        .request_chain   (request_chain),
        .request_bank    (request_bank),
        .cal_commit      (cal_commit),
        .theta_commit    (theta_commit),
        .owns_banks      (owns_banks),
        .spi_valid       (),
        .spi_converter   (),
        .spi_frame       (),
        .spi_busy        (1'b0),
        .owns_spi        (owns_spi),
        .pattern_unknown (4'd0),
        .train_start     (sequence_train),
        .train_busy      (status_in[mmc_regs_pkg::STATUS_TRAIN_BUSY +: 2]),
        .trained         (status_in[mmc_regs_pkg::STATUS_TRAINED +: 2]),
        .train_error     (2'b00),
        .sync            (sequence_sync),
        .running         (status_in[mmc_regs_pkg::STATUS_RUN +: 2]),
        .alignment_lost  (status_in[mmc_regs_pkg::STATUS_ALIGNMENT_LOST +: 2]),
        .block_tick      (block_tick)
    );

    cal_theta theta_store (
        .clk              (clk),
        .rst              (theta_rst),
        .solver_theta     (solver_theta),
        .calibrate_commit (cal_commit),
        .track_commit     (theta_commit),
        .commit_input     (request_chain),
        .commit_bank      (request_bank),
        .track_theta      (track_result),
        .banks_known      (banks_known),
        .active_bank      (active_seen),
        .theta            (theta),
        .reference_theta  (reference),
        .no_reference     (no_reference)
    );

    // Serve the tracking solver and the builder as mmc_top does
    for (genvar t = 0; t < 3; t++) begin : terms
        assign track_theta[t]     = track_select ? theta[1][t] : theta[0][t];
        assign track_reference[t] = track_select ? reference[1][t] : reference[0][t];
        assign build_theta[t]     = tracking ? track_result[t] : solver_theta[build_chain][t];
    end

    assign track_saturated = acc_clipped[track_select] != 16'd0;


    // Settings the bench last wrote and saw accepted
    logic [26:0] shadow_blocks = BLOCKS_RESET;
    logic [31:0] shadow_setup = SETUP_RESET;
    logic [31:0] shadow_limit = LIMIT_RESET;
    logic signed [31:0] reference_expected [2][3];

    initial
        for (int i = 0; i < 2; i++)
            for (int t = 0; t < 3; t++)
                reference_expected[i][t] = '0;

    function automatic bit theta_equal(input logic signed [31:0] a [3], input logic signed [31:0] b [3]);
        return a[0] == b[0] && a[1] == b[1] && a[2] == b[2];
    endfunction

    function automatic string theta_text(input logic signed [31:0] value [3]);
        return $sformatf("(%0d, %0d, %0d)", value[0], value[1], value[2]);
    endfunction

    // Theta of the input describes the bank its chain uses
    function automatic bit theta_of_bank(input int s);
        return bank_valid[s][active_bank[s]] && theta_equal(theta[s], bank_theta[s][active_bank[s]]);
    endfunction

    // Accumulations that ended and wait for the solver, oldest first.
    // Inputs that end in one cycle are queued input 0 first.
    int   pending [$];
    bit   stopping = 1'b0;
    int   idle_cycles = 0;
    bit   no_build [2] = '{1'b0, 1'b0};
    bit   update_open [2] = '{1'b0, 1'b0};
    bit   update_changed [2] = '{1'b0, 1'b0};
    int   update_end_cycle [2] = '{0, 0};
    bit   timing_watch = 1'b0;
    logic signed [31:0] theta_seen [2][3];
    logic signed [31:0] cal_solved [2][3];
    logic [3:0] request_seen = '0;
    logic [3:0] state_seen = '0;

    task automatic drop_pending(input int s);
        for (int k = pending.size() - 1; k >= 0; k--)
            if (pending[k] == s)
                pending.delete(k);
        update_open[s] = 1'b0;
    endtask

    always @(posedge clk) begin
        idle_cycles = sequence_busy ? 0 : idle_cycles + 1;
        if (rst || !sequence_busy) begin
            pending.delete();
            update_open = '{1'b0, 1'b0};
        end else begin
            bit tracking;
            tracking = sequence_state == 4'd10;

            // Queue ends of accumulations
            if (tracking)
                for (int i = 0; i < 2; i++)
                    if (acc_done[i])
                        pending.push_back(i);

            // Solver starts in the order the accumulations ended, with the
            // theta of the bank in use and the current settings
            if (track_start) begin
                int served;
                served = int'(track_select);
                if (track_busy)
                    fault("solver start while busy", "");
                if (build_busy || solver_busy)
                    fault("overlap", "tracking solver started beside the builder or the calibration solver");
                if (pending.size() == 0)
                    fault("order", $sformatf("input %0d solved with no accumulation waiting", served));
                else if (pending[0] != served)
                    fault("order", $sformatf("input %0d solved before input %0d", served, pending[0]));
                drop_pending(served);
                if (!bank_valid[served][active_bank[served]] ||
                    !theta_equal(track_theta, bank_theta[served][active_bank[served]]))
                    fault("solver theta", $sformatf("input %0d: %s, bank in use %s", served, theta_text(track_theta),
                                                    theta_text(bank_theta[served][active_bank[served]])));
                if (!theta_equal(track_reference, reference_expected[served]))
                    fault("solver reference", $sformatf("input %0d: %s", served, theta_text(track_reference)));
                if (track_blocks != shadow_blocks || track_update_shift != shadow_setup[6:4] ||
                    track_window_bits != shadow_limit[14:0] || track_step_bits != shadow_limit[30:16])
                    fault("solver settings", $sformatf("blocks %0d, m %0d, window %h, step %h", track_blocks,
                                                       track_update_shift, track_window_bits, track_step_bits));
                if (track_saturated != (acc_clipped[served] != 16'd0))
                    fault("solver saturated", $sformatf("input %0d: %b with %0d clipped", served, track_saturated,
                                                        acc_clipped[served]));
                if (stopping)
                    fault("request while stopping", "tracking solver");
            end
            if (track_busy && (build_busy || solver_busy || build_start || solver_valid))
                fault("overlap", "builder or calibration solver while the tracking solver runs");
            if (track_busy && (int'(acc_read_select) != track_input || int'(track_select) != track_input))
                fault("read select", $sformatf("input %0d solved, sums of %0d", track_input, acc_read_select));

            // An update ends with a build only when theta changed
            if (tracking && track_done) begin
                no_build[track_input] = !track_changed;
                update_open[track_input] = 1'b1;
                update_changed[track_input] = track_changed;
                update_end_cycle[track_input] = cycle;
                if (track_changed)
                    completing[track_input] = 1'b1;
                else
                    completed[track_input]++;
            end
            // A calibrate build takes the words of the last solve of its input
            if (solver_theta_valid)
                cal_solved[solver_theta_input] = solver_theta[solver_theta_input];
            if (!tracking && build_start && !theta_equal(build_theta, cal_solved[build_chain]))
                fault("build theta", $sformatf("chain %0d: %s, solved %s", build_chain, theta_text(build_theta),
                                               theta_text(cal_solved[build_chain])));
            if (tracking && build_start) begin
                int c;
                c = int'(build_chain);
                if (no_build[c])
                    fault("build without change", $sformatf("chain %0d", c));
                if (build_bank == active_bank[c] || bank_request[2*c + int'(build_bank)])
                    fault("build bank", $sformatf("chain %0d bank %0d, active %0d, levels %b", c, build_bank,
                                                  active_bank[c], bank_request[2*c +: 2]));
                if (!theta_equal(build_theta, result_last[c]))
                    fault("build theta", $sformatf("chain %0d: %s, solved %s", c, theta_text(build_theta),
                                                   theta_text(result_last[c])));
                if (stopping)
                    fault("request while stopping", "build");
            end

            // Theta is committed in the cycle the levels come to name the
            // other bank, and moves at no other time during a calibrate or
            // tracking command
            if (sequence_state inside {[4'd4:4'd8], 4'd10} && state_seen inside {[4'd4:4'd8], 4'd10})
                for (int c = 0; c < 2; c++) begin
                    bit moved;
                    bit requested;
                    moved = !theta_equal(theta[c], theta_seen[c]);
                    requested = bank_request[2*c +: 2] != request_seen[2*c +: 2] &&
                                bank_request[2*c +: 2] == (active_bank[c] ? 2'b01 : 2'b10);
                    if (moved != requested)
                        fault("commit", $sformatf("input %0d: theta %s, request levels %b to %b", c,
                                                  moved ? "moved" : "kept", request_seen[2*c +: 2],
                                                  bank_request[2*c +: 2]));
                end

            // Accumulations start only when ready, aligned for 8 whole blocks,
            // with the tracking settings and after any pending swap
            for (int i = 0; i < 2; i++)
                if (acc_start[i]) begin
                    if (tracking) begin
                        if (!acc_ready[i])
                            fault("start not ready", $sformatf("input %0d", i));
                        if (aligned_ticks[i] < 9)
                            fault("early start", $sformatf("input %0d after %0d aligned ticks", i, aligned_ticks[i]));
                        if (!running[i])
                            fault("start without schedule", $sformatf("input %0d", i));
                        if (!acc_track[i] || track_blocks != shadow_blocks || track_shift != shadow_setup[3:0])
                            fault("start settings", $sformatf("input %0d: tracking settings %b, blocks %0d, shift %0d",
                                                              i, acc_track[i], track_blocks, track_shift));
                        if (bank_request[2*i +: 2] == (active_bank[i] ? 2'b01 : 2'b10))
                            fault("start before swap", $sformatf("input %0d, levels %b, bank %0d", i,
                                                                 bank_request[2*i +: 2], active_bank[i]));
                        if (timing_watch && update_open[i]) begin
                            int late;
                            late = update_changed[i] ? cycle - swap_cycle[i] : cycle - update_end_cycle[i];
                            if (update_changed[i] && swap_cycle[i] < update_end_cycle[i])
                                fault("start before swap", $sformatf("input %0d", i));
                            else if (late > (update_changed[i] ? 12 : 12))
                                fault("late start", $sformatf("input %0d, %0d cycles after the %s", i, late,
                                                              update_changed[i] ? "swap" : "solve"));
                        end
                    end else if (acc_track[i]) begin
                        fault("start settings", $sformatf("input %0d: clean blocks only outside tracking", i));
                    end
                    update_open[i] = 1'b0;
                    no_build[i] = 1'b0;
                    if (stopping)
                        fault("request while stopping", $sformatf("start %0d", i));
                end

            // Nothing is asked for while idle, and no partly built bank is requested
            if (!sequence_busy && (acc_start != 2'b00 || track_start || build_start || request_valid || solver_valid))
                fault("request while idle", $sformatf("start %b, solver %b, build %b, request %b, calibration %b",
                                                      acc_start, track_start, build_start, request_valid, solver_valid));
            for (int s = 0; s < 2; s++)
                for (int b = 0; b < 2; b++)
                    if (bank_request[2*s +: 2] == (b == 1 ? 2'b10 : 2'b01) && b != int'(active_bank[s]) &&
                        !bank_valid[s][b])
                        fault("partial bank requested", $sformatf("chain %0d bank %0d", s, b));
        end
        theta_seen = theta;
        request_seen = bank_request;
        state_seen = sequence_state;
    end

    // Host port, one access every other cycle
    task automatic write_register(input logic [6:0] address, input logic [31:0] data);
        @(negedge clk);
        access_valid = 1'b1;
        access_write = 1'b1;
        access_address = address;
        access_data = data;
        @(negedge clk);
        access_valid = 1'b0;
        access_write = 1'b0;
    endtask

    task automatic read_register(input logic [6:0] address, output logic [31:0] data);
        @(negedge clk);
        access_valid = 1'b1;
        access_write = 1'b0;
        access_address = address;
        @(negedge clk);
        access_valid = 1'b0;
        data = read_data;
    endtask

    function automatic int state_of(input logic [31:0] word, input int s);
        return int'(word[16*s +: 3]);
    endfunction

    task automatic read_theta(input int s, output logic signed [31:0] value [3]);
        logic [31:0] word;
        for (int t = 0; t < 3; t++) begin
            read_register(7'(24 + 4*s + t), word);
            value[t] = word;
        end
    endtask

    task automatic read_reference(input int s, output logic signed [31:0] value [3]);
        logic [31:0] word;
        for (int t = 0; t < 3; t++) begin
            read_register(7'(int'(REFERENCE0) + 4*s + t), word);
            value[t] = word;
        end
    endtask

    // Poll TRACK_STATUS until an input shows a state
    task automatic wait_state(input int s, input int state, input int limit, output bit reached);
        logic [31:0] word;
        int start;
        start = cycle;
        reached = 1'b0;
        while (!reached && cycle - start < limit) begin
            read_register(TRACK_STATUS, word);
            reached = state_of(word, s) == state;
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_until_ticks(input int s, input int count);
        int target;
        target = side_ticks[s] + count;
        while (side_ticks[s] < target)
            @(negedge clk);
    endtask

    // Command port, judged from the refusal count of SEQUENCE_STATE
    task automatic issue(input int code, output bit refused);
        logic [31:0] earlier, after;
        read_register(mmc_regs_pkg::ADDRESS_SEQUENCE_STATE, earlier);
        write_register(mmc_regs_pkg::ADDRESS_SEQUENCE, 32'(code));
        wait_cycles(4);
        read_register(mmc_regs_pkg::ADDRESS_SEQUENCE_STATE, after);
        refused = after[15:8] != earlier[15:8];
    endtask

    task automatic sequence_word(output logic [31:0] word);
        read_register(mmc_regs_pkg::ADDRESS_SEQUENCE_STATE, word);
    endtask

    // Wait until every model unit is idle and the sequencer has ended
    task automatic quiet();
        int start;
        start = cycle;
        while ((sequence_busy || acc_busy != 0 || track_busy || build_busy || solver_busy || rst ||
                train_busy != 0 || sync_wait[0] > 0 || sync_wait[1] > 0) && cycle - start < 200000)
            @(negedge clk);
        wait_cycles(8);
    endtask

    task automatic accept_tracking(input string label);
        bit refused;
        logic [31:0] word;
        events.delete();
        issue(TRACK, refused);
        sequence_word(word);
        check(!refused && word[4] && word[3:0] == 4'd10 && !word[5], {label, ": tracking taken, busy in state 10"},
              $sformatf("refused %b, SEQUENCE_STATE %h", refused, word));
    endtask

    task automatic stop_command();
        bit refused;
        issue(STOP, refused);
    endtask

    task automatic end_tracking(input string label);
        logic [31:0] word;
        stop_command();
        wait_cycles(4);
        sequence_word(word);
        check(!word[4] && word[3:0] == 4'd0 && !word[5], {label, ": stop ends the command"},
              $sformatf("SEQUENCE_STATE %h", word));
        quiet();
    endtask

    // Check that theta describes the bank in use on both inputs, in the
    // store and in the THETA registers
    task automatic theta_in_use(input string label);
        logic signed [31:0] value [3];
        for (int s = 0; s < 2; s++) begin
            read_theta(s, value);
            check(theta_of_bank(s) && theta_equal(value, theta[s]),
                  $sformatf("%s: theta %0d describes bank %0d in use", label, s, active_bank[s]),
                  $sformatf("THETA %s, store %s, bank %s (complete %b)", theta_text(value), theta_text(theta[s]),
                            theta_text(bank_theta[s][active_bank[s]]), bank_valid[s][active_bank[s]]));
        end
    endtask

    task automatic levels_on_active(input string label);
        check(bank_request == {active_bank[1] ? 2'b10 : 2'b01, active_bank[0] ? 2'b10 : 2'b01},
              {label, ": request levels name the active banks"},
              $sformatf("levels %b, active %b", bank_request, active_bank));
    endtask

    // Calibrate once, with the changed flag of each input
    task automatic calibrate(input string label, input bit changed0, input bit changed1);
        bit refused;
        logic [31:0] word;
        logic signed [31:0] value [3];
        int start;
        cal_changed_plan[0].delete();
        cal_changed_plan[1].delete();
        cal_changed_plan[0].push_back(changed0);
        cal_changed_plan[1].push_back(changed1);
        write_register(mmc_regs_pkg::ADDRESS_CAL_PASSES, 32'd1);
        write_register(mmc_regs_pkg::ADDRESS_CAL_BLOCKS, 32'd4);
        write_register(mmc_regs_pkg::ADDRESS_CAL_SETUP, {16'd2, 12'd0, 4'd5});
        events.delete();
        issue(CALIBRATE, refused);
        start = cycle;
        while (sequence_busy && cycle - start < 100000)
            @(negedge clk);
        quiet();
        sequence_word(word);
        check(!refused && !word[5] && word[19:16] == 4'd1, {label, ": one pass done"},
              $sformatf("refused %b, SEQUENCE_STATE %h, %s", refused, word, first_events()));
        if (changed0)
            reference_expected[0] = theta[0];
        if (changed1)
            reference_expected[1] = theta[1];
        for (int s = 0; s < 2; s++) begin
            read_reference(s, value);
            check(theta_equal(value, reference_expected[s]) && theta_equal(reference[s], reference_expected[s]),
                  $sformatf("%s: REFERENCE%0d %s", label, s, (s == 0 ? changed0 : changed1) ? "takes theta" : "kept"),
                  $sformatf("%s, expected %s", theta_text(value), theta_text(reference_expected[s])));
        end
        theta_in_use(label);
    endtask

    // Write a setting, expected to be taken while idle
    task automatic setting(input logic [6:0] address, input logic [31:0] data);
        write_register(address, data);
        if (address == TRACK_BLOCKS)
            shadow_blocks = data[26:0];
        else if (address == TRACK_SETUP)
            shadow_setup = data & 32'h7f;
        else if (address == TRACK_LIMIT)
            shadow_limit = data & 32'h7fff_7fff;
    endtask

    task automatic bench_settings();
        setting(TRACK_BLOCKS, 32'(BENCH_BLOCKS));
        setting(TRACK_SETUP, BENCH_SETUP);
        setting(TRACK_LIMIT, BENCH_LIMIT);
    endtask

    task automatic plan(input int s, input answer_t answer);
        answer_plan[s].push_back(answer);
    endtask

    function automatic logic [15:0] status_half(input answer_t answer, input bit saturated, input int state);
        logic [15:0] half;
        half = 16'(state);
        half[4] = answer.changed;
        half[5] = answer.rejected;
        half[6] = saturated;
        half[7] = answer.few;
        half[10:8] = answer.held;
        half[11] = answer.clamped;
        half[12] = answer.at_window;
        half[13] = answer.correlated;
        return half;
    endfunction

    // Register values after the board reset
    task automatic reset_values();
        logic [31:0] word;
        logic signed [31:0] value [3];
        read_register(mmc_regs_pkg::ADDRESS_ID, word);
        check(word == IDENTITY, "reset: ID reads the map version 3", $sformatf("%h", word));
        read_register(TRACK_BLOCKS, word);
        check(word == 32'(BLOCKS_RESET), "reset: TRACK_BLOCKS 2^21", $sformatf("%h", word));
        read_register(TRACK_SETUP, word);
        check(word == SETUP_RESET, "reset: TRACK_SETUP shift 9, m 2", $sformatf("%h", word));
        read_register(TRACK_LIMIT, word);
        check(word == LIMIT_RESET, "reset: TRACK_LIMIT windows 13, 12, 13 and steps 8, 7, 8", $sformatf("%h", word));
        read_register(TRACK_STATUS, word);
        check(word == NO_REFERENCE, "reset: TRACK_STATUS idle with no reference on either input", $sformatf("%h", word));
        read_register(TRACK_UPDATES, word);
        check(word == 0, "reset: TRACK_UPDATES zero", $sformatf("%h", word));
        read_register(TRACK_SKIPPED, word);
        check(word == 0, "reset: TRACK_SKIPPED zero", $sformatf("%h", word));
        read_register(TRACK_PAIRS, word);
        check(word == 0, "reset: TRACK_PAIRS zero", $sformatf("%h", word));
        for (int s = 0; s < 2; s++) begin
            read_reference(s, value);
            check(value[0] == 0 && value[1] == 0 && value[2] == 0, $sformatf("reset: REFERENCE%0d zero", s),
                  theta_text(value));
        end
        read_register(7'h57, word);
        check(word == 0, "reset: unused address 0x57 reads zero", $sformatf("%h", word));
    endtask

    // Tracking without a calibration, and the references a calibration sets
    task automatic references();
        bit refused;
        logic [31:0] word;
        issue(TRACK, refused);
        sequence_word(word);
        check(refused && !word[4] && events.size() == 0, "no calibration: tracking refused and counted, nothing starts",
              $sformatf("refused %b, SEQUENCE_STATE %h, %0d events", refused, word, events.size()));

        calibrate("calibration of input 0", 1'b1, 1'b0);
        read_register(TRACK_STATUS, word);
        check(!word[14] && word[30], "calibration of input 0: TRACK_STATUS shows a reference on input 0 only",
              $sformatf("%h", word));
        events.delete();
        issue(TRACK, refused);
        check(refused && !sequence_busy && events.size() == 0, "input 1 without a reference: tracking refused",
              $sformatf("refused %b, busy %b", refused, sequence_busy));
        if (sequence_busy) begin
            stop_command();
            quiet();
        end

        calibrate("calibration of input 1", 1'b0, 1'b1);
        read_register(TRACK_STATUS, word);
        check(word == 0, "calibration of input 1: TRACK_STATUS shows both references", $sformatf("%h", word));
    endtask

    // TRACK_BLOCKS outside 2^10 to 2^26 refuses the command
    task automatic blocks_range();
        bit refused;
        logic [31:0] word;
        logic [26:0] refused_values [3] = '{27'd0, 27'd1023, 27'((1 << 26) + 1)};
        logic [26:0] taken_values [2] = '{27'd1024, 27'(1 << 26)};
        foreach (refused_values[k]) begin
            setting(TRACK_BLOCKS, 32'(refused_values[k]));
            read_register(TRACK_BLOCKS, word);
            events.delete();
            issue(TRACK, refused);
            check(word == 32'(refused_values[k]) && refused && !sequence_busy && events.size() == 0,
                  $sformatf("TRACK_BLOCKS %0d: stored, tracking refused", refused_values[k]),
                  $sformatf("reads %0d, refused %b, busy %b", word, refused, sequence_busy));
        end
        foreach (taken_values[k]) begin
            setting(TRACK_BLOCKS, 32'(taken_values[k]));
            accept_tracking($sformatf("TRACK_BLOCKS %0d", taken_values[k]));
            wait_cycles(40);
            end_tracking($sformatf("TRACK_BLOCKS %0d", taken_values[k]));
        end

        bench_settings();
        read_register(TRACK_BLOCKS, word);
        check(word == 32'(BENCH_BLOCKS), "idle: TRACK_BLOCKS written", $sformatf("%h", word));
        read_register(TRACK_SETUP, word);
        check(word == BENCH_SETUP, "idle: TRACK_SETUP written", $sformatf("%h", word));
        read_register(TRACK_LIMIT, word);
        check(word == BENCH_LIMIT, "idle: TRACK_LIMIT written", $sformatf("%h", word));
        sequence_word(word);
        check(!word[6], "idle: settings writes taken, SEQUENCE_STATE bit 6 clear", $sformatf("%h", word));
    endtask

    // Updates of both inputs: the states of each, the solver order, the
    // flags, counts and theta after each update
    task automatic updates(input string label);
        answer_t kept, moved;
        string seen [2];
        int last [2];
        int built [2];
        int changes [2];
        int done_at_start [2];
        int start;
        int returns [2];
        bit flags_ok [2];
        bit pairs_ok [2];
        bit theta_ok [2];
        bit solved [2];
        string flag_text [2];
        logic [31:0] word;
        logic signed [31:0] value [3];

        kept = plain_answer(1'b0, 0);
        kept.pairs = 9'd2;
        kept.few = 1'b1;
        kept.held = 3'b111;
        kept.rejected = 1'b1;
        kept.correlated = 1'b1;
        moved = plain_answer(1'b1, 9);
        moved.pairs = 9'd300;
        moved.held = 3'b100;
        moved.clamped = 1'b1;
        moved.at_window = 1'b1;
        plan(0, plain_answer(1'b1, 5));
        plan(0, kept);
        plan(0, moved);
        plan(1, plain_answer(1'b1, 6));
        plan(1, plain_answer(1'b1, 7));
        plan(1, plain_answer(1'b0, 0));

        built = builds;
        changes = changed_answers;
        done_at_start = completed;
        seen = '{"", ""};
        last = '{-1, -1};
        returns = '{0, 0};
        flags_ok = '{1'b1, 1'b1};
        pairs_ok = '{1'b1, 1'b1};
        theta_ok = '{1'b1, 1'b1};
        flag_text = '{"", ""};
        solved = '{1'b0, 1'b0};
        timing_watch = 1'b1;
        accept_tracking(label);
        start = cycle;
        while ((returns[0] < 3 || returns[1] < 3) && cycle - start < 40000) begin
            read_register(TRACK_STATUS, word);
            for (int s = 0; s < 2; s++) begin
                int state;
                state = state_of(word, s);
                if (state != last[s]) begin
                    if (returns[s] < 3)
                        seen[s] = {seen[s], seen[s] == "" ? "" : " ", $sformatf("%0d", state)};
                    if (state == SOLVING)
                        solved[s] = 1'b1;
                    if (state == ACCUMULATING && solved[s] && returns[s] < 3) begin
                        logic [31:0] pairs;
                        logic [15:0] expected;
                        returns[s]++;
                        solved[s] = 1'b0;
                        expected = status_half(answer_last[s], 1'b0, ACCUMULATING);
                        if (word[16*s +: 16] != expected) begin
                            flags_ok[s] = 1'b0;
                            flag_text[s] = {flag_text[s], $sformatf(" update %0d reads %h, expected %h", returns[s],
                                                                    word[16*s +: 16], expected)};
                        end
                        read_register(TRACK_PAIRS, pairs);
                        if (pairs[16*s +: 9] != answer_last[s].pairs)
                            pairs_ok[s] = 1'b0;
                        read_theta(s, value);
                        if (!theta_equal(value, result_last[s]) || !theta_of_bank(s))
                            theta_ok[s] = 1'b0;
                    end
                    last[s] = state;
                end
            end
        end
        timing_watch = 1'b0;

        // Read the count again if an update ended during the read
        for (int attempt = 0; attempt < 4; attempt++) begin
            int counted [2];
            counted = completed;
            read_register(TRACK_UPDATES, word);
            wait_cycles(4);
            if (completed == counted)
                break;
        end
        check(word == {16'(completed[1] - done_at_start[1]), 16'(completed[0] - done_at_start[0])} &&
              completed[0] - done_at_start[0] >= 3 && completed[1] - done_at_start[1] >= 3,
              {label, ": TRACK_UPDATES counts the updates of each input"},
              $sformatf("%h, bench counts %0d and %0d", word, completed[0] - done_at_start[0],
                        completed[1] - done_at_start[1]));
        for (int s = 0; s < 2; s++) begin
            string expected;
            expected = s == 0 ? "2 3 4 5 2 3 2 3 4 5 2" : "2 3 4 5 2 3 4 5 2 3 2";
            check(seen[s] == expected || seen[s] == {"1 ", expected},
                  $sformatf("%s: input %0d shows accumulating, solving, building, swapping, and back", label, s),
                  seen[s]);
            check(flags_ok[s], $sformatf("%s: TRACK_STATUS flags of input %0d after each update", label, s),
                  flag_text[s]);
            check(pairs_ok[s], $sformatf("%s: TRACK_PAIRS of input %0d after each update", label, s));
            check(theta_ok[s], $sformatf("%s: THETA of input %0d is the new theta and the bank in use", label, s));
            check(builds[s] - built[s] == changed_answers[s] - changes[s] && fault_count("build without change") == 0,
                  $sformatf("%s: input %0d built a bank for each changed theta only", label, s),
                  $sformatf("%0d builds, %0d changed", builds[s] - built[s], changed_answers[s] - changes[s]));
        end
        check(fault_count("order") == 0 && events.size() > 1 && events[0] != "" && first_solve() == 0,
              {label, ": both inputs end together, input 0 is solved first"}, first_events());
        check(fault_count("late start") == 0 && fault_count("start before swap") == 0,
              {label, ": each next accumulation starts at the swap, or at once when theta is kept"});

        // A new command counts its updates from zero
        end_tracking(label);
        answer_plan[0].delete();
        answer_plan[1].delete();
        read_register(TRACK_UPDATES, word);
        check(word != 0, {label, ": TRACK_UPDATES kept after the stop"}, $sformatf("%h", word));
        accept_tracking({label, ", again"});
        read_register(TRACK_UPDATES, word);
        check(word == 0, {label, ", again: TRACK_UPDATES starts from zero"}, $sformatf("%h", word));
        end_tracking({label, ", again"});
        theta_in_use(label);
        levels_on_active(label);
    endtask

    function automatic int first_solve();
        foreach (events[k])
            if (events[k].len() >= 7 && events[k].substr(0, 5) == "solve ")
                return events[k].substr(6, 6).atoi();
        return -1;
    endfunction

    function automatic string first_events();
        string text = "";
        for (int k = 0; k < events.size() && k < 12; k++)
            text = {text, k == 0 ? "" : ", ", events[k]};
        return text;
    endfunction

    // Restart both schedules, each side with its own tick phase
    task automatic resync(input int offset0, input int offset1);
        tick_offset = '{offset0, offset1};
        write_register(mmc_regs_pkg::ADDRESS_SYNC, 32'd1);
        wait_cycles(SYNC_CYCLES + 8);
    endtask

    // The input whose accumulation ends first is solved first
    task automatic first_to_end(input string label);
        bit reached;
        int first;
        resync(0, 25);
        accept_tracking(label);
        wait_state(0, SOLVING, 4000, reached);
        first = first_solve();
        check(reached && track_busy && track_input == 1 && first == 1,
              {label, ": input 1 ends first and is solved while input 0 waits in state 3"},
              $sformatf("reached %b, solving %0d, %s", reached, track_input, first_events()));
        end_tracking(label);
        resync(0, 0);
    endtask

    // Commands, coefficient writes, bank requests and settings refused while tracking
    task automatic busy_refusals(input string label);
        bit refused;
        bit all_refused;
        bit reached;
        int earlier;
        int idle;
        logic [31:0] word;
        logic [31:0] old_value;
        logic [3:0] levels;
        logic [6:0] addresses [6] = '{TRACK_BLOCKS, TRACK_SETUP, TRACK_LIMIT, mmc_regs_pkg::ADDRESS_CAL_PASSES,
                                      mmc_regs_pkg::ADDRESS_CAL_BLOCKS, mmc_regs_pkg::ADDRESS_CAL_SETUP};
        int codes [5] = '{BRING_UP, CALIBRATE, RETRAIN0, RETRAIN1, 6};
        accept_tracking(label);
        wait_state(0, ACCUMULATING, 4000, reached);

        sequence_word(word);
        earlier = int'(word[15:8]);
        all_refused = 1'b1;
        foreach (codes[k]) begin
            issue(codes[k], refused);
            all_refused &= refused;
        end
        sequence_word(word);
        check(all_refused && int'(word[15:8]) == (earlier + 5) % 256 && word[4] && word[3:0] == 4'd10,
              {label, ": bring-up, calibrate, retrain and code 6 refused and counted, tracking goes on"},
              $sformatf("SEQUENCE_STATE %h, count before %0d", word, earlier));

        // Coefficient word to the idle bank of chain 0
        wait_state(0, ACCUMULATING, 4000, reached);
        idle = !active_bank[0];
        write_register(mmc_regs_pkg::ADDRESS_COEF_ADDRESS, {15'd0, 1'b0, 3'd0, 1'(idle), 2'd0, 10'd5});
        write_register(mmc_regs_pkg::ADDRESS_COEF_DATA_LOW, 32'h1234);
        write_register(mmc_regs_pkg::ADDRESS_COEF_DATA_MID, 32'h0);
        write_register(mmc_regs_pkg::ADDRESS_COEF_DATA_HIGH, 32'ha5);
        wait_cycles(4);
        read_register(mmc_regs_pkg::ADDRESS_STATUS, word);
        read_register(mmc_regs_pkg::ADDRESS_COEF_ADDRESS, old_value);
        check(word[mmc_regs_pkg::STATUS_WRITE_REFUSED] && old_value[9:0] == 10'd5 && host_words == 0,
              {label, ": coefficient write refused, address kept, nothing written"},
              $sformatf("STATUS %h, COEF_ADDRESS %h, %0d words", word, old_value, host_words));

        // Bank request write naming the idle bank of chain 1
        write_register(mmc_regs_pkg::ADDRESS_COEF_ADDRESS, 32'd0);
        levels = bank_request;
        write_register(mmc_regs_pkg::ADDRESS_BANK_REQUEST, {28'd0, ~levels[3:2], levels[1:0]});
        wait_cycles(4);
        read_register(mmc_regs_pkg::ADDRESS_STATUS, word);
        check(word[mmc_regs_pkg::STATUS_WRITE_REFUSED] && bank_request == levels,
              {label, ": BANK_REQUEST write refused, levels kept"},
              $sformatf("STATUS %h, levels %b to %b", word, levels, bank_request));
        write_register(mmc_regs_pkg::ADDRESS_COEF_ADDRESS, 32'd0);

        // Settings held while busy
        foreach (addresses[k]) begin
            logic [31:0] after;
            read_register(addresses[k], old_value);
            write_register(addresses[k], old_value ^ 32'h0000_0403);
            read_register(addresses[k], after);
            sequence_word(word);
            check(after == old_value && word[6], $sformatf("%s: write to 0x%02h refused, SEQUENCE_STATE bit 6", label,
                                                           addresses[k]),
                  $sformatf("%h to %h, SEQUENCE_STATE %h", old_value, after, word));
        end

        // Held while an accumulator still runs after the stop
        wait_state(1, ACCUMULATING, 4000, reached);
        stop_command();
        read_register(TRACK_SETUP, old_value);
        write_register(TRACK_SETUP, 32'h15);
        read_register(TRACK_SETUP, word);
        check(acc_busy != 2'b00 && !sequence_busy && word == old_value,
              {label, ": TRACK_SETUP held while an accumulator runs after the stop"},
              $sformatf("accumulators %b, reads %h", acc_busy, word));
        quiet();
        setting(TRACK_SETUP, BENCH_SETUP);
        read_register(TRACK_SETUP, word);
        sequence_word(old_value);
        check(word == BENCH_SETUP && !old_value[6], {label, ": settings taken once idle, bit 6 cleared"},
              $sformatf("TRACK_SETUP %h, SEQUENCE_STATE %h", word, old_value));
        theta_in_use(label);
    endtask

    // Bring input s into one tracking state, with a changed theta planned
    localparam int AT_WAITING = 0, AT_ACCUMULATING = 1, AT_SOLVING = 2, AT_QUEUED = 3, AT_BUILDING = 4,
                   AT_SWAPPING = 5, AT_SWAPPING_DOWN = 6;

    function automatic string place_name(input int place);
        case (place)
            AT_WAITING:      return "waiting for alignment";
            AT_ACCUMULATING: return "accumulating";
            AT_SOLVING:      return "solving";
            AT_QUEUED:       return "waiting for the solver";
            AT_BUILDING:     return "building";
            AT_SWAPPING:     return "swapping";
            default:         return "swapping with its schedule down";
        endcase
    endfunction

    task automatic wait_for(input int limit, output bit reached, input int kind, input int s);
        int start;
        start = cycle;
        reached = 1'b0;
        while (!reached && cycle - start < limit) begin
            @(negedge clk);
            case (kind)
                AT_SOLVING: reached = track_busy && track_input == s;
                AT_BUILDING: reached = build_busy && build_coef_chain == 1'(s) && build_remaining > BUILD_WORDS / 2;
                default: reached = 1'b0;
            endcase
        end
    endtask

    task automatic reach(input string label, input int s, input int place, output bit reached);
        answer_plan[0].delete();
        answer_plan[1].delete();
        plan(s, plain_answer(1'b1, 20 + s));
        plan(1 - s, plain_answer(1'b1, 30 + s));
        case (place)
            AT_WAITING: begin
                forced_lost[s] = 1'b1;
                accept_tracking(label);
                wait_state(s, WAITING, 4000, reached);
            end
            AT_ACCUMULATING: begin
                accept_tracking(label);
                wait_state(s, ACCUMULATING, 4000, reached);
            end
            AT_SOLVING: begin
                accept_tracking(label);
                wait_for(8000, reached, AT_SOLVING, s);
            end
            AT_QUEUED: begin
                resync(0, s == 0 ? 25 : 0);
                accept_tracking(label);
                wait_for(8000, reached, AT_SOLVING, 1 - s);
                if (reached)
                    wait_state(s, SOLVING, 400, reached);
                reached &= track_busy && track_input == 1 - s;
            end
            AT_BUILDING: begin
                accept_tracking(label);
                wait_for(8000, reached, AT_BUILDING, s);
            end
            default: begin
                accept_tracking(label);
                wait_for(8000, reached, AT_BUILDING, s);
                stuck[s] = 1'b1;
                if (reached)
                    wait_state(s, SWAPPING, 2000, reached);
            end
        endcase
        check(reached, $sformatf("%s: input %0d reaches %s", label, s, place_name(place)));
    endtask

    // Stop in one state of one input
    task automatic stop_in(input int s, input int place);
        string label;
        bit reached;
        int start;
        int swap_count;
        logic signed [31:0] earlier [3];
        logic [31:0] word;
        label = $sformatf("stop, input %0d %s", s, place_name(place));
        quiet();
        earlier = theta[s];
        reach(label, s, place, reached);
        swap_count = swaps[s];

        if (place == AT_SWAPPING) begin
            stop_command();
            stopping = 1'b1;
            wait_until_ticks(s, 5);
            check(sequence_busy && swaps[s] == swap_count, {label, ": the stop waits for the swap"},
                  $sformatf("busy %b", sequence_busy));
            stuck[s] = 1'b0;
            start = cycle;
            while (swaps[s] == swap_count && cycle - start < 4 * BLOCK_CYCLES)
                @(negedge clk);
            start = cycle;
            while (sequence_busy && cycle - start < 4 * BLOCK_CYCLES)
                @(negedge clk);
            check(swaps[s] == swap_count + 1 && !sequence_busy && cycle - start <= 12,
                  {label, ": the command ends once STATUS shows the swap"},
                  $sformatf("swaps %0d, busy %b, %0d cycles after the swap", swaps[s] - swap_count, sequence_busy,
                            cycle - start));
            check(theta_equal(theta[s], result_last[s]), {label, ": theta is the one committed with the request"},
                  theta_text(theta[s]));
        end else if (place == AT_SWAPPING_DOWN) begin
            write_register(mmc_regs_pkg::ADDRESS_SYNC, 32'd1);
            while (running[s])
                @(negedge clk);
            wait_cycles(6);
            stuck[s] = 1'b0;
            stop_command();
            stopping = 1'b1;
            wait_cycles(6);
            check(!sequence_busy && !running[s], {label, ": the stop ends at once while the schedule is down"},
                  $sformatf("busy %b, running %b", sequence_busy, running[s]));
            start = cycle;
            while (swaps[s] == swap_count && cycle - start < SYNC_CYCLES + 3 * BLOCK_CYCLES)
                @(negedge clk);
            check(swaps[s] == swap_count + 1 && theta_equal(theta[s], result_last[s]),
                  {label, ": the chain takes the requested bank at its first block"},
                  $sformatf("swaps %0d", swaps[s] - swap_count));
        end else begin
            bit other_swapping;
            other_swapping = track_state[1 - s] == 3'(SWAPPING);
            stop_command();
            stopping = 1'b1;
            wait_cycles(4);
            start = cycle;
            while (other_swapping && sequence_busy && cycle - start < 3 * BLOCK_CYCLES)
                @(negedge clk);
            check(!sequence_busy && (place != AT_SOLVING || !track_busy),
                  {label, place == AT_SOLVING ? ": the command ends and the solve is dropped" : ": the command ends"},
                  $sformatf("busy %b, solver busy %b", sequence_busy, track_busy));
            check(theta_equal(theta[s], earlier), {label, ": theta unchanged"},
                  $sformatf("%s, before %s", theta_text(theta[s]), theta_text(earlier)));
        end
        sequence_word(word);
        check(!word[4] && !word[5] && word[3:0] == 4'd0, {label, ": idle, not failed"}, $sformatf("%h", word));
        forced_lost = 2'b00;
        quiet();
        wait_cycles(2 * BLOCK_CYCLES);
        stopping = 1'b0;
        theta_in_use(label);
        levels_on_active(label);
        if (place == AT_QUEUED)
            resync(0, 0);
    endtask

    // Syncs during tracking, one of them during a swap
    task automatic syncs(input string label);
        int answers [2];
        int abandons [2];
        int start;
        bit reached;
        logic [31:0] word;
        answer_plan[0].delete();
        answer_plan[1].delete();
        answers = track_answers;
        abandons = acc_abandons;
        accept_tracking(label);
        for (int k = 0; k < 6; k++) begin
            wait_cycles(300 + 170 * k);
            write_register(mmc_regs_pkg::ADDRESS_SYNC, 32'd1);
        end

        wait_for(20000, reached, AT_BUILDING, 0);
        stuck[0] = 1'b1;
        wait_state(0, SWAPPING, 2000, reached);
        write_register(mmc_regs_pkg::ADDRESS_SYNC, 32'd1);
        wait_cycles(8);
        stuck[0] = 1'b0;
        start = side_ticks[0];
        wait_state(0, ACCUMULATING, SYNC_CYCLES + 20 * BLOCK_CYCLES, reached);
        check(reached && theta_of_bank(0) && side_ticks[0] - start <= 2,
              {label, ": a swap cut by a sync ends at the first block after it, and the next accumulation starts"},
              $sformatf("reached %b after %0d blocks, bank %0d, theta %s", reached, side_ticks[0] - start,
                        active_bank[0], theta_text(theta[0])));
        wait_cycles(4000);
        sequence_word(word);
        check(word[4] && word[3:0] == 4'd10 && !word[5] && acc_abandons == abandons &&
              track_answers[0] - answers[0] >= 4 && track_answers[1] - answers[1] >= 4,
              {label, ": tracking goes on through 7 syncs, no accumulation abandoned"},
              $sformatf("SEQUENCE_STATE %h, %0d and %0d updates, %0d abandoned", word, track_answers[0] - answers[0],
                        track_answers[1] - answers[1], acc_abandons[0] + acc_abandons[1] - abandons[0] - abandons[1]));
        end_tracking(label);
        theta_in_use(label);
    endtask

    // Wait for the next accumulation start of one input and give the
    // blocks of its side since its alignment returned
    task automatic restart_ticks(input int s, input int aligned_at, input int limit, output int ticks);
        int starts;
        int start;
        starts = acc_starts[s];
        start = cycle;
        while (acc_starts[s] == starts && cycle - start < limit)
            @(negedge clk);
        ticks = acc_starts[s] == starts ? -1 : seen_ticks[s] - aligned_at;
    endtask

    task automatic wait_aligned(input int s, output int aligned_at);
        int start;
        start = cycle;
        while (status_in[mmc_regs_pkg::STATUS_ALIGNMENT_LOST + s] && cycle - start < 20000)
            @(negedge clk);
        aligned_at = seen_ticks[s];
    endtask

    // Converter reset held on input 1 across several start waits, a TRAIN
    // and an alignment loss on input 0, each while the other input updates
    task automatic alignment_events(input string label);
        bit reached;
        int done_other;
        int starts;
        int aligned_at;
        int ticks;
        logic [31:0] word;
        answer_plan[0].delete();
        answer_plan[1].delete();
        accept_tracking(label);

        // Converters 2 and 3 held in reset for four start waits
        wait_state(1, ACCUMULATING, 4000, reached);
        write_register(mmc_regs_pkg::ADDRESS_CONVERTER, 32'hc);
        wait_state(1, WAITING, 400, reached);
        read_register(TRACK_STATUS, word);
        check(reached && word[19] && acc_busy[1] == 1'b0, {label, ": converter reset abandons input 1, bit 19 set"},
              $sformatf("TRACK_STATUS %h", word));
        done_other = completed[0];
        starts = acc_starts[1];
        wait_until_ticks(1, 36);
        read_register(TRACK_STATUS, word);
        check(sequence_busy && !sequence_failed && completed[0] - done_other >= 3 && acc_starts[1] == starts &&
              state_of(word, 1) == WAITING && word[19],
              {label, ": input 0 updates while input 1 waits in reset for 36 blocks"},
              $sformatf("%0d updates of input 0, %0d starts of input 1, TRACK_STATUS %h", completed[0] - done_other,
                        acc_starts[1] - starts, word));
        write_register(mmc_regs_pkg::ADDRESS_CONVERTER, 32'h0);
        wait_cycles(10);
        write_register(mmc_regs_pkg::ADDRESS_TRAIN, 32'h2);
        wait_aligned(1, aligned_at);
        restart_ticks(1, aligned_at, 20 * BLOCK_CYCLES, ticks);
        wait_cycles(8);
        read_register(TRACK_STATUS, word);
        check(ticks == 9 && !word[19] && state_of(word, 1) == ACCUMULATING,
              {label, ": input 1 starts 8 whole blocks after its training, bit 19 cleared"},
              $sformatf("%0d ticks, TRACK_STATUS %h", ticks, word));
        done_other = completed[1];
        while (completed[1] == done_other && sequence_busy)
            @(negedge clk);
        check(completed[1] > done_other, {label, ": input 1 updates again"});

        // TRAIN of input 0 in mid-accumulation
        wait_state(0, ACCUMULATING, 4000, reached);
        done_other = completed[1];
        write_register(mmc_regs_pkg::ADDRESS_TRAIN, 32'h1);
        wait_state(0, WAITING, 400, reached);
        read_register(TRACK_STATUS, word);
        check(reached && word[3], {label, ": TRAIN abandons input 0, bit 3 set"}, $sformatf("%h", word));
        wait_aligned(0, aligned_at);
        restart_ticks(0, aligned_at, 20 * BLOCK_CYCLES, ticks);
        check(ticks == 9, {label, ": input 0 starts 8 whole blocks after its training"},
              $sformatf("%0d ticks", ticks));

        // Alignment lost on input 0 for three blocks
        wait_state(0, ACCUMULATING, 4000, reached);
        forced_lost[0] = 1'b1;
        wait_until_ticks(0, 3);
        forced_lost[0] = 1'b0;
        wait_aligned(0, aligned_at);
        restart_ticks(0, aligned_at, 20 * BLOCK_CYCLES, ticks);
        check(ticks == 9 && completed[1] > done_other,
              {label, ": alignment lost on input 0 restarts it after 8 whole blocks, input 1 goes on"},
              $sformatf("%0d ticks, %0d updates of input 1", ticks, completed[1] - done_other));
        end_tracking(label);
        theta_in_use(label);
    endtask

    // Processing reset of one side in one state of its input
    task automatic processing_reset(input int s, input int place);
        string label;
        bit reached;
        int done_other;
        int builds_before;
        int aligned_at;
        int ticks;
        int start;
        logic signed [31:0] earlier [3];
        logic [31:0] word;
        label = $sformatf("processing reset of side %0d, %s", s, place_name(place));
        quiet();
        earlier = theta[s];
        reach(label, s, place, reached);
        done_other = completed[1 - s];
        builds_before = builds[s];
        write_register(mmc_regs_pkg::ADDRESS_RESET, 32'(1 << s));
        drop_pending(s);
        while (!in_reset[s])
            @(negedge clk);
        stuck[s] = 1'b0;
        while (in_reset[s])
            @(negedge clk);
        wait_cycles(10);
        read_register(TRACK_STATUS, word);
        if (place == AT_SWAPPING) begin
            check(state_of(word, s) == WAITING && theta_equal(theta[s], result_last[s]),
                  {label, ": the update ends with theta committed, the input waits"},
                  $sformatf("TRACK_STATUS %h, theta %s", word, theta_text(theta[s])));
        end else begin
            check(state_of(word, s) == WAITING && word[16*s + 3] && theta_equal(theta[s], earlier) &&
                  (place == AT_BUILDING || builds[s] == builds_before),
                  {label, ": the update is abandoned, theta unchanged, bit 3 set"},
                  $sformatf("TRACK_STATUS %h, theta %s, %0d builds", word, theta_text(theta[s]), builds[s] - builds_before));
        end

        // Retrain and sync the side, as its reset needs
        write_register(mmc_regs_pkg::ADDRESS_TRAIN, 32'(1 << s));
        start = cycle;
        while (!trained[s] && cycle - start < 2 * TRAIN_CYCLES)
            @(negedge clk);
        write_register(mmc_regs_pkg::ADDRESS_SYNC, 32'd1);
        wait_aligned(s, aligned_at);
        wait_cycles(BLOCK_CYCLES + 4);
        check(theta_of_bank(s), {label, ": theta describes the bank in use after the sync"},
              $sformatf("bank %0d, theta %s", active_bank[s], theta_text(theta[s])));
        restart_ticks(s, aligned_at, 20 * BLOCK_CYCLES, ticks);
        check(ticks == 9 && sequence_busy && !sequence_failed && completed[1 - s] > done_other,
              {label, ": the input starts 8 whole blocks after it is aligned, the other went on"},
              $sformatf("%0d ticks, busy %b, failed %b, %0d updates of the other", ticks, sequence_busy,
                        sequence_failed, completed[1 - s] - done_other));
        end_tracking(label);
        wait_cycles(2 * BLOCK_CYCLES);
        theta_in_use(label);
        levels_on_active(label);
    endtask

    // Accumulator reset in one state of one input
    task automatic accumulator_reset(input int s, input int place);
        string label;
        bit reached;
        int starts [2];
        int builds_before;
        int start;
        logic signed [31:0] earlier [3];
        label = $sformatf("accumulator reset, input %0d %s", s, place_name(place));
        quiet();
        earlier = theta[s];
        reach(label, s, place, reached);
        builds_before = builds[s];
        write_register(mmc_regs_pkg::ADDRESS_RESET, 32'h4);
        if (place != AT_SWAPPING) begin
            drop_pending(0);
            drop_pending(1);
        end
        while (!acc_reset)
            @(negedge clk);
        starts = acc_starts;
        if (place == AT_SWAPPING) begin
            wait_cycles(2 * BLOCK_CYCLES);
            stuck[s] = 1'b0;
            wait_state(s, ACCUMULATING, 4 * BLOCK_CYCLES, reached);
            check(reached && theta_equal(theta[s], result_last[s]) && theta_of_bank(s),
                  {label, ": the swap finishes with the new theta"}, theta_text(theta[s]));
        end else begin
            wait_cycles(4);
            check(acc_busy == 2'b00 && theta_equal(theta[s], earlier) && builds[s] == builds_before,
                  {label, ": every accumulation abandoned, theta unchanged, nothing built"},
                  $sformatf("accumulators %b, theta %s", acc_busy, theta_text(theta[s])));
        end
        start = cycle;
        while ((acc_starts[0] == starts[0] || acc_starts[1] == starts[1]) && cycle - start < 20 * BLOCK_CYCLES)
            @(negedge clk);
        check(acc_starts[0] > starts[0] && acc_starts[1] > starts[1] && sequence_busy && !sequence_failed,
              {label, ": both inputs start again"},
              $sformatf("%0d and %0d starts", acc_starts[0] - starts[0], acc_starts[1] - starts[1]));
        end_tracking(label);
        theta_in_use(label);
        levels_on_active(label);
    endtask

    // Control reset during tracking. Places: accumulating, between the
    // request and the swap, and just after the swap.
    localparam int AT_AFTER_SWAP = 7;

    task automatic control_reset(input int place);
        string label;
        bit reached;
        int swap_count;
        int start;
        logic signed [31:0] earlier [3];
        logic signed [31:0] value [3];
        logic [31:0] word;
        label = $sformatf("control reset, input 0 %s", place == AT_AFTER_SWAP ? "just after its swap" : place_name(place));
        quiet();
        earlier = theta[0];
        reach(label, 0, place == AT_AFTER_SWAP ? AT_BUILDING : place, reached);
        if (place == AT_AFTER_SWAP) begin
            swap_count = swaps[0];
            start = cycle;
            while (swaps[0] == swap_count && cycle - start < 4000)
                @(negedge clk);
            wait_cycles(6);
        end
        write_register(mmc_regs_pkg::ADDRESS_RESET, 32'h8);
        while (!rst)
            @(negedge clk);
        while (rst)
            @(negedge clk);

        // Access in the first cycle after the release
        read_register(mmc_regs_pkg::ADDRESS_ID, word);
        check(word == IDENTITY, {label, ": ID read in the first cycle after the reset"}, $sformatf("%h", word));
        wait_cycles(12);
        sequence_word(word);
        check(!word[4] && word[3:0] == 4'd0, {label, ": the command ends"}, $sformatf("SEQUENCE_STATE %h", word));
        levels_on_active(label);
        if (place == AT_SWAPPING) begin
            check(theta_equal(theta[0], earlier) && theta_of_bank(0),
                  {label, ": theta returns to the value kept for the bank in use"},
                  $sformatf("%s, kept %s, committed %s", theta_text(theta[0]), theta_text(earlier), theta_text(result_last[0])));
            swap_count = swaps[0];
            stuck[0] = 1'b0;
            wait_until_ticks(0, 3);
            check(swaps[0] == swap_count && theta_of_bank(0), {label, ": the chain keeps its bank"});
        end else if (place == AT_AFTER_SWAP) begin
            check(theta_equal(theta[0], result_last[0]) && theta_of_bank(0),
                  {label, ": theta keeps the committed value of the bank in use"}, theta_text(theta[0]));
        end else begin
            check(theta_equal(theta[0], earlier), {label, ": theta kept"}, theta_text(theta[0]));
        end

        // Settings back to their reset values, references kept
        read_register(TRACK_BLOCKS, word);
        check(word == 32'(BLOCKS_RESET), {label, ": TRACK_BLOCKS back to 2^21"}, $sformatf("%h", word));
        read_register(TRACK_SETUP, word);
        check(word == SETUP_RESET, {label, ": TRACK_SETUP back to its reset value"}, $sformatf("%h", word));
        read_register(TRACK_LIMIT, word);
        check(word == LIMIT_RESET, {label, ": TRACK_LIMIT back to its reset value"}, $sformatf("%h", word));
        read_register(TRACK_STATUS, word);
        check(word == 0, {label, ": TRACK_STATUS idle, both references kept"}, $sformatf("%h", word));
        read_register(TRACK_UPDATES, word);
        check(word == 0, {label, ": TRACK_UPDATES zero"}, $sformatf("%h", word));
        for (int s = 0; s < 2; s++) begin
            read_reference(s, value);
            check(theta_equal(value, reference_expected[s]), $sformatf("%s: REFERENCE%0d kept", label, s),
                  theta_text(value));
        end
        shadow_blocks = BLOCKS_RESET;
        shadow_setup = SETUP_RESET;
        shadow_limit = LIMIT_RESET;
        quiet();
        theta_in_use(label);
        bench_settings();
    endtask

    // An input that clips in every block never completes an update
    task automatic clipping(input string label);
        int done_other;
        int answers;
        logic signed [31:0] earlier [3];
        logic [31:0] word;
        logic [31:0] status;
        quiet();
        answer_plan[0].delete();
        answer_plan[1].delete();
        earlier = theta[0];
        answers = track_answers[0];
        clip_every[0] = 1'b1;
        done_other = completed[1];
        accept_tracking(label);
        wait_until_ticks(0, 40);
        while (tick_phase[0] != BLOCK_CYCLES / 2)
            @(negedge clk);
        read_register(TRACK_SKIPPED, word);
        read_register(TRACK_STATUS, status);
        check(word[15:0] == acc_skipped[0] && acc_skipped[0] >= 16'd38 && word[31:16] == acc_skipped[1],
              {label, ": TRACK_SKIPPED counts the clipped blocks"},
              $sformatf("%h, accumulators %0d and %0d", word, acc_skipped[0], acc_skipped[1]));
        check(state_of(status, 0) == ACCUMULATING && track_answers[0] == answers && theta_equal(theta[0], earlier) &&
              completed[1] - done_other >= 3,
              {label, ": input 0 stays accumulating with theta unchanged, input 1 goes on"},
              $sformatf("TRACK_STATUS %h, %0d updates of input 1", status, completed[1] - done_other));
        end_tracking(label);
        clip_every[0] = 1'b0;
    endtask

    // A saturated accumulation is solved and keeps theta
    task automatic saturation(input string label);
        bit reached;
        int answers;
        int builds_before;
        logic signed [31:0] earlier [3];
        logic [31:0] word;
        quiet();
        answer_plan[0].delete();
        answer_plan[1].delete();
        plan(1, plain_answer(1'b1, 40));
        plan(1, plain_answer(1'b1, 41));
        earlier = theta[1];
        answers = track_answers[1];
        builds_before = builds[1];
        clipped_plan[1] = 16'd7;
        accept_tracking(label);
        while (track_answers[1] == answers)
            @(negedge clk);
        clipped_plan[1] = 16'd0;
        wait_state(1, ACCUMULATING, 400, reached);
        read_register(TRACK_STATUS, word);
        check(saturated_seen[1] && word[31:16] == status_half(answer_last[1], 1'b1, ACCUMULATING) &&
              theta_equal(theta[1], earlier) && builds[1] == builds_before,
              {label, ": bit 22 set, bit 20 clear, theta unchanged, nothing built"},
              $sformatf("TRACK_STATUS %h, solver saw saturated %b", word, saturated_seen[1]));
        while (track_answers[1] == answers + 1)
            @(negedge clk);
        wait_state(1, ACCUMULATING, 4000, reached);
        read_register(TRACK_STATUS, word);
        check(!word[22] && word[20] && !saturated_seen[1], {label, ": the next update is not saturated and moves theta"},
              $sformatf("%h", word));
        end_tracking(label);
    endtask

    // A swap that the running schedule does not show within 64 blocks fails the command
    task automatic swap_timeout(input string label);
        bit reached;
        int requested_at;
        int start;
        logic [3:0] levels;
        logic [31:0] word;
        quiet();
        reach(label, 0, AT_BUILDING, reached);
        stuck[0] = 1'b1;
        levels = bank_request;
        while (bank_request[1:0] == levels[1:0])
            @(negedge clk);
        requested_at = side_ticks[0];
        start = cycle;
        while (sequence_busy && cycle - start < 70 * BLOCK_CYCLES)
            @(negedge clk);
        sequence_word(word);
        check(!sequence_busy && word[5] && !word[4] && side_ticks[0] - requested_at >= 64 &&
              side_ticks[0] - requested_at <= 65,
              {label, ": the command fails 64 blocks after the request, bit 5 set"},
              $sformatf("SEQUENCE_STATE %h, %0d blocks", word, side_ticks[0] - requested_at));
        stuck[0] = 1'b0;
        wait_until_ticks(0, 2);
        quiet();
        check(theta_of_bank(0), {label, ": theta describes the bank once the chain swaps"});
        levels_on_active(label);
    endtask


    // Both inputs end while the builder still finishes a dropped build. A
    // slow builder stands in for this, which needs an accumulation shorter
    // than a build.
    task automatic order_behind_builder(input string label);
        bit reached;
        int solves;
        int faults_before;
        quiet();
        answer_plan[0].delete();
        answer_plan[1].delete();
        word_cycles = 40;
        resync(0, 25);
        accept_tracking(label);
        wait_for(20000, reached, AT_BUILDING, 0);
        write_register(mmc_regs_pkg::ADDRESS_RESET, 32'h4);
        drop_pending(0);
        drop_pending(1);
        faults_before = fault_count("order");
        solves = track_starts[0] + track_starts[1];
        while (acc_done == 2'b00 && sequence_busy)
            @(negedge clk);
        check(reached && build_busy && acc_done[1] && !acc_done[0],
              {label, ": input 1 ends first while the builder is still busy"},
              $sformatf("builder busy %b, done %b", build_busy, acc_done));
        while (track_starts[0] + track_starts[1] == solves && sequence_busy)
            @(negedge clk);
        check(track_input == 1 && fault_count("order") == faults_before,
              {label, ": input 1 is solved first once the builder is free"},
              $sformatf("input %0d solved first", track_input));
        word_cycles = 3;
        end_tracking(label);
        resync(0, 0);
        theta_in_use(label);
    endtask

    // Both request levels of both chains set by the host before tracking
    task automatic both_levels(input string label);
        int done_at [2];
        int start;
        quiet();
        answer_plan[0].delete();
        answer_plan[1].delete();
        write_register(mmc_regs_pkg::ADDRESS_BANK_REQUEST, 32'hf);
        wait_cycles(4);
        check(bank_request == 4'hf, {label, ": both levels of both chains set while idle"},
              $sformatf("levels %b", bank_request));
        done_at = completed;
        accept_tracking(label);
        start = cycle;
        while ((completed[0] == done_at[0] || completed[1] == done_at[1]) && cycle - start < 20000)
            @(negedge clk);
        check(completed[0] > done_at[0] && completed[1] > done_at[1] && fault_count("build bank") == 0 &&
              fault_count("chain write") == 0,
              {label, ": both inputs build the idle bank and swap"},
              $sformatf("%0d and %0d updates", completed[0] - done_at[0], completed[1] - done_at[1]));
        end_tracking(label);
        theta_in_use(label);
        levels_on_active(label);
    endtask

    initial begin
        string kinds [$] = '{"chain write", "word after the command", "accumulation spans a swap",
                             "solver start while busy", "overlap", "order", "solver theta", "solver reference",
                             "solver settings", "solver saturated", "read select", "build without change",
                             "build bank", "build theta", "commit", "start not ready", "early start",
                             "start without schedule", "start settings", "start before swap", "late start",
                             "request while idle", "request while stopping", "partial bank requested"};
        bit known;

        repeat (5) @(negedge clk);
        theta_rst = 1'b0;
        rst = 1'b0;
        repeat (20) @(negedge clk);
        reset_values();
        resync(0, 0);

        references();
        blocks_range();
        updates("updates of both inputs");
        first_to_end("input 1 ends first");
        busy_refusals("refusals while tracking");
        saturation("saturated accumulation of input 1");
        clipping("input 0 clipped in every block");

        for (int s = 0; s < 2; s++)
            for (int place = AT_WAITING; place <= AT_SWAPPING_DOWN; place++)
                stop_in(s, place);

        syncs("syncs while tracking");
        alignment_events("alignment lost on one input");
        processing_reset(1, AT_ACCUMULATING);
        processing_reset(0, AT_SOLVING);
        processing_reset(1, AT_BUILDING);
        processing_reset(1, AT_SWAPPING);
        accumulator_reset(0, AT_ACCUMULATING);
        accumulator_reset(0, AT_SOLVING);
        accumulator_reset(1, AT_SWAPPING);
        order_behind_builder("order behind a dropped build");
        both_levels("request levels both set");
        control_reset(AT_ACCUMULATING);
        control_reset(AT_SWAPPING);
        control_reset(AT_AFTER_SWAP);
        swap_timeout("swap time-out");

        // Faults counted over the whole run
        foreach (kinds[k])
            check(fault_count(kinds[k]) == 0, {"whole run: no fault '", kinds[k], "'"},
                  $sformatf("%0d seen", fault_count(kinds[k])));
        foreach (faults[kind]) begin
            known = 1'b0;
            foreach (kinds[k])
                known |= kinds[k] == kind;
            check(known, {"whole run: fault kind '", kind, "' is listed"});
        end
        $display("tracking: %0d passed, %0d failed", passed, failed_checks);
        if (failed_checks != 0)
            $fatal(1, "sequencer tracking failed");
        $finish;
    end

    initial begin
        #200ms;
        $display("tracking: %0d passed, %0d failed", passed, failed_checks + 1);
        $fatal(1, "sequencer tracking timed out");
    end

endmodule

`default_nettype wire
