// Bring-up, calibration and tracking sequencer

module sequencer #(
    parameter int START_LIMIT = 26
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        command_valid,
    input  logic [3:0]  command,
    output logic        command_refused,
    input  logic [3:0]  passes,
    input  logic [26:0] blocks,
    input  logic [3:0]  shift,
    input  logic        window,
    input  logic        two_spectra,
    input  logic [15:0] settle,
    input  logic [26:0] track_blocks,
    input  logic [1:0]  no_reference,
    output logic [3:0]  state,
    output logic        busy,
    output logic        failed,
    output logic        start_timeout,
    output logic        restarted,
    output logic [3:0]  passes_done,

    output logic        tracking,
    output logic        track_begin,
    output logic [2:0]  track_state [2],
    output logic [1:0]  track_abandoned,
    output logic [1:0]  track_report,

    output logic [1:0]  inject,
    output logic [1:0]  shape,

    output logic [1:0]  acc_start,
    output logic [1:0]  acc_cancel,
    output logic [1:0]  acc_track,
    input  logic [1:0]  acc_ready,
    input  logic [1:0]  acc_busy,
    input  logic [1:0]  acc_done,
    input  logic [1:0]  acc_valid,
    input  logic [15:0] acc_clipped [2],
    output logic        acc_read_select,

    output logic        solver_valid,
    output logic [1:0]  solver_command,
    output logic        solver_input,
    output logic [1:0]  solver_shape,
    input  logic        solver_busy,
    input  logic        solver_done,
    input  logic [1:0]  solver_changed,

    output logic        track_start,
    output logic        track_abort,
    output logic        track_select,
    input  logic        track_busy,
    input  logic        track_done,
    input  logic        track_changed,

    output logic        build_start,
    output logic        build_chain,
    output logic        build_bank,
    output logic        build_drop,
    input  logic        build_busy,
    input  logic        build_done,

    input  logic [1:0]  active_bank,
    input  logic [3:0]  bank_request,
    output logic        request_valid,
    output logic        request_chain,
    output logic        request_bank,
    output logic        cal_commit,
    output logic        theta_commit,
    output logic        owns_banks,

    output logic        spi_valid,
    output logic [1:0]  spi_converter,
    output logic [23:0] spi_frame,
    input  logic        spi_busy,
    output logic        owns_spi,
    input  logic [3:0]  pattern_unknown,

    output logic [1:0]  train_start,
    input  logic [1:0]  train_busy,
    input  logic [1:0]  trained,
    input  logic [1:0]  train_error,
    output logic        sync,
    input  logic [1:0]  running,
    input  logic [1:0]  alignment_lost,
    input  logic [1:0]  block_tick
);

    // Commands of SEQUENCE
    localparam logic [3:0] COMMAND_BRING_UP  = 4'd1;
    localparam logic [3:0] COMMAND_CALIBRATE = 4'd2;
    localparam logic [3:0] COMMAND_RETRAIN_0 = 4'd3;
    localparam logic [3:0] COMMAND_RETRAIN_1 = 4'd4;
    localparam logic [3:0] COMMAND_TRACK     = 4'd5;
    localparam logic [3:0] COMMAND_STOP      = 4'd15;

    // Solver commands
    localparam logic [1:0] SOLVER_CLEAR = 2'd0;
    localparam logic [1:0] SOLVER_ADD   = 2'd1;
    localparam logic [1:0] SOLVER_SOLVE = 2'd2;

    // Converter setup frame: write, test pattern register, ramp or normal data
    localparam logic [15:0] PATTERN_REGISTER = 16'h000D;
    localparam logic [7:0]  PATTERN_RAMP     = 8'h0F;
    localparam logic [7:0]  PATTERN_NORMAL   = 8'h00;
    localparam logic [23:0] PATTERN_READ     = 24'h800D00;

    // Time-outs in control cycles (powers of two) and blocks
    localparam int TIMER_BITS     = 26;
    localparam int SPI_ANSWER     = 16;
    localparam int SPI_LIMIT      = 12;
    localparam int TRAIN_LIMIT    = 25;
    localparam int SYNC_LIMIT     = 20;
    localparam int SOLVER_LIMIT   = 23;
    localparam int BUILD_LIMIT    = 14;
    localparam int SWAP_LIMIT     = 17;
    localparam int SWAP_BLOCKS    = 64;
    localparam int SYNC_BLOCKS    = 2;
    localparam int HOLD_BLOCKS    = 3;
    localparam int ACC_GUARD      = 8;
    localparam int ALIGN_BLOCKS   = 8;

    typedef enum logic [4:0] {
        IDLE,
        SPI_SEND,
        SPI_WAIT,
        TRAIN_SEND,
        TRAIN_WAIT,
        SYNC_SEND,
        SYNC_WAIT,
        INJECT,
        SETTLE,
        ACC_SEND,
        ACC_WAIT,
        SOLVER_SEND,
        SOLVER_WAIT,
        CHOOSE,
        BANK_CHECK,
        BANK_HOLD,
        BUILD_SEND,
        BUILD_WAIT,
        SWAP_SEND,
        SWAP_WAIT,
        PASS_END,
        TRACK
    } step_t;

    typedef enum logic [2:0] {
        TASK_BRING_UP,
        TASK_CALIBRATE,
        TASK_RETRAIN,
        TASK_READ_BACK,
        TASK_TRACK
    } task_t;

    step_t step;
    task_t job;

    // Judge the command against the current step and settings
    logic stop, startable, settings_bad, track_ready, refuse;

    assign stop         = command_valid && command == COMMAND_STOP;
    assign startable    = command == COMMAND_BRING_UP || command == COMMAND_CALIBRATE
                       || command == COMMAND_RETRAIN_0 || command == COMMAND_RETRAIN_1
                       || (command == COMMAND_TRACK && track_ready);
    assign track_ready  = no_reference == '0 && track_blocks >= 27'd1024 && track_blocks <= 27'h400_0000;
    assign settings_bad = passes == '0 || blocks == '0 || (blocks[26] && blocks[25:0] != '0);
    assign refuse       = command_valid && !stop
                       && (busy || !startable || (command == COMMAND_CALIBRATE && settings_bad));

    // Count time and blocks within a step. Each sending step clears both,
    // so every wait that follows starts from zero.
    logic [TIMER_BITS-1:0] timer;
    logic [15:0]           ticks;
    logic                  sending;

    assign sending = step == IDLE || step == SPI_SEND || step == TRAIN_SEND || step == SYNC_SEND
                  || step == INJECT || step == ACC_SEND || step == SOLVER_SEND || step == BANK_CHECK
                  || step == BUILD_SEND || step == SWAP_SEND;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            timer <= '0;
            ticks <= '0;
        end else if (sending) begin
            timer <= '0;
            ticks <= '0;
        end else begin
            if (timer != '1)
                timer <= timer + 1'b1;
            if (block_tick[0] && ticks != '1)
                ticks <= ticks + 16'd1;
        end
    end

    // Time the wait for an accumulation start, settle included, apart from
    // the step timer, which the start step clears on every cycle
    logic [START_LIMIT:0] start_wait;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            start_wait <= '0;
        else if (step != SETTLE && step != ACC_SEND)
            start_wait <= '0;
        else if (!start_wait[START_LIMIT])
            start_wait <= start_wait + 1'b1;
    end

    // Count left blocks with both sides aligned
    // The first tick after alignment returns ends a part block, so the
    // count needs one tick more than the whole blocks it stands for.
    localparam logic [3:0] ALIGN_TICKS = 4'(ALIGN_BLOCKS + 1);

    logic [3:0] aligned_ticks;
    logic       aligned;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            aligned_ticks <= '0;
            aligned       <= 1'b0;
        end else begin
            if (alignment_lost != '0)
                aligned_ticks <= '0;
            else if (block_tick[0] && aligned_ticks != ALIGN_TICKS)
                aligned_ticks <= aligned_ticks + 4'd1;
            aligned <= alignment_lost == '0 && aligned_ticks == ALIGN_TICKS;
        end
    end

    // Training ends per side once its busy was seen and has fallen with a result
    logic [1:0] sides;
    logic [1:0] train_seen;
    logic [1:0] train_over;

    assign train_over = ~sides | (train_seen & ~train_busy & (trained | train_error));

    // An accumulation is judged after a guard, so the start has cleared valid.
    // Busy and valid both low for two cycles without done means it was abandoned.
    logic       guard_over;
    logic [1:0] acc_finished;
    logic [1:0] acc_quiet, acc_quiet_last;
    logic [1:0] acc_abandoned;

    assign guard_over = timer >= TIMER_BITS'(ACC_GUARD);
    assign acc_quiet  = {2{guard_over}} & ~acc_busy & ~acc_valid & ~acc_done & ~acc_finished;

    // Bank state of the chain being rebuilt
    logic       chain;
    logic [1:0] chain_request;
    logic       chain_active;
    logic       chain_settled;

    assign chain_request = bank_request[2*chain +: 2];
    assign chain_active  = active_bank[chain];
    assign chain_settled = chain_request == (chain_active ? 2'b10 : 2'b01);

    // State codes of SEQUENCE_STATE
    function automatic logic [3:0] state_code(input step_t code_step, input task_t code_job);
        case (code_step)
            SPI_SEND, SPI_WAIT:                            state_code = (code_job == TASK_RETRAIN) ? 4'd9 : 4'd1;
            TRAIN_SEND, TRAIN_WAIT:                        state_code = (code_job == TASK_RETRAIN) ? 4'd9 : 4'd2;
            SYNC_SEND, SYNC_WAIT:                          state_code = 4'd3;
            INJECT, SETTLE:                                state_code = 4'd4;
            ACC_SEND, ACC_WAIT:                            state_code = 4'd5;
            SOLVER_SEND, SOLVER_WAIT, CHOOSE, PASS_END:    state_code = 4'd6;
            BANK_CHECK, BANK_HOLD, BUILD_SEND, BUILD_WAIT: state_code = 4'd7;
            SWAP_SEND, SWAP_WAIT:                          state_code = 4'd8;
            TRACK:                                         state_code = 4'd10;
            default:                                       state_code = 4'd0;
        endcase
    endfunction

    // Sequence
    logic [1:0]  first_converter, last_converter;
    logic        ramp;
    logic        spi_seen;
    logic        owns_spi_last;
    logic [3:0]  passes_set;
    logic        two_set;
    logic [15:0] settle_set;
    logic        half;
    logic        retried;
    logic        rebuild_second;
    logic        target;
    logic        checked;
    logic        calibrate_start;
    logic        cal_request, cal_request_chain, cal_request_bank;
    logic        cal_build, cal_build_chain, cal_build_bank;

    // Tracking state that the sequence reads
    logic        stopping;
    logic        track_fail;
    logic [1:0]  swapping;

    always_ff @(posedge clk or posedge rst) begin
        step_t next;
        task_t next_job;

        next     = step;
        next_job = job;
        if (rst) begin
            step              <= IDLE;
            busy              <= 1'b0;
            state             <= '0;
            job               <= TASK_BRING_UP;
            command_refused   <= 1'b0;
            failed            <= 1'b0;
            start_timeout     <= 1'b0;
            restarted         <= 1'b0;
            passes_done       <= '0;
            inject            <= '0;
            shape             <= '0;
            calibrate_start   <= 1'b0;
            solver_valid      <= 1'b0;
            solver_command    <= SOLVER_CLEAR;
            solver_input      <= 1'b0;
            solver_shape      <= '0;
            cal_build         <= 1'b0;
            cal_build_chain   <= 1'b0;
            cal_build_bank    <= 1'b0;
            cal_request       <= 1'b0;
            cal_request_chain <= 1'b0;
            cal_request_bank  <= 1'b0;
            cal_commit        <= 1'b0;
            spi_valid         <= 1'b0;
            spi_converter     <= '0;
            spi_frame         <= '0;
            train_start       <= '0;
            sync              <= 1'b0;
            sides             <= '0;
            train_seen        <= '0;
            acc_finished      <= '0;
            acc_quiet_last    <= '0;
            acc_abandoned     <= '0;
            chain             <= 1'b0;
            first_converter   <= '0;
            last_converter    <= '0;
            ramp              <= 1'b0;
            spi_seen          <= 1'b0;
            passes_set        <= '0;
            two_set           <= 1'b0;
            settle_set        <= '0;
            half              <= 1'b0;
            retried           <= 1'b0;
            rebuild_second    <= 1'b0;
            target            <= 1'b0;
            checked           <= 1'b0;
            track_begin       <= 1'b0;
        end else begin
            command_refused <= refuse;
            track_begin     <= 1'b0;
            calibrate_start <= 1'b0;
            solver_valid    <= 1'b0;
            cal_build       <= 1'b0;
            cal_request     <= 1'b0;
            cal_commit      <= 1'b0;
            spi_valid       <= 1'b0;
            train_start     <= '0;
            sync            <= 1'b0;

            case (step)
                // Read the test pattern settings back once after a reset
                // that left one of them unknown
                IDLE: begin
                    checked <= 1'b1;
                    if (!checked && pattern_unknown != '0) begin
                        next_job        = TASK_READ_BACK;
                        first_converter <= 2'd0;
                        last_converter  <= 2'd3;
                        spi_converter   <= 2'd0;
                        ramp            <= 1'b0;
                        next            = SPI_SEND;
                    end
                end

                // Converter setup, one frame per converter
                SPI_SEND: begin
                    spi_seen <= 1'b0;
                    if (owns_spi_last && !spi_busy) begin
                        spi_valid <= 1'b1;
                        if (job == TASK_READ_BACK)
                            spi_frame <= PATTERN_READ;
                        else
                            spi_frame <= {PATTERN_REGISTER, ramp ? PATTERN_RAMP : PATTERN_NORMAL};
                        next = SPI_WAIT;
                    end
                end

                SPI_WAIT: begin
                    if (spi_busy)
                        spi_seen <= 1'b1;
                    if (spi_seen && !spi_busy) begin
                        if (spi_converter != last_converter) begin
                            spi_converter <= spi_converter + 2'd1;
                            next          = SPI_SEND;
                        end else if (ramp) begin
                            next = TRAIN_SEND;
                        end else if (failed || job == TASK_RETRAIN || job == TASK_READ_BACK) begin
                            next = IDLE;
                        end else begin
                            next = SYNC_SEND;
                        end
                    end else if ((!spi_seen && !spi_busy && timer == TIMER_BITS'(SPI_ANSWER)) || timer[SPI_LIMIT]) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end
                end

                // Training with the ramp, which is switched off again even after a failure
                TRAIN_SEND: begin
                    train_start <= sides;
                    train_seen  <= '0;
                    next        = TRAIN_WAIT;
                end

                TRAIN_WAIT: begin
                    train_seen <= train_seen | (train_busy & sides);
                    if (train_over == 2'b11 || timer[TRAIN_LIMIT]) begin
                        if (!(train_over == 2'b11) || (train_error & sides) != '0)
                            failed <= 1'b1;
                        ramp          <= 1'b0;
                        spi_converter <= first_converter;
                        next          = SPI_SEND;
                    end
                end

                // Sync, then both schedules must run
                SYNC_SEND: begin
                    sync <= 1'b1;
                    next = SYNC_WAIT;
                end

                SYNC_WAIT: begin
                    if (running == 2'b11 && ticks >= 16'(SYNC_BLOCKS)) begin
                        next = IDLE;
                    end else if (timer[SYNC_LIMIT]) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end
                end

                // Injection with the shape of this half, then settle
                INJECT: begin
                    inject  <= 2'b11;
                    shape   <= {2{two_set && half}};
                    retried <= 1'b0;
                    next    = SETTLE;
                end

                // Block ticks stop while the left side is in reset
                SETTLE:
                    if (ticks == settle_set) begin
                        next = ACC_SEND;
                    end else if (start_wait[START_LIMIT]) begin
                        failed        <= 1'b1;
                        start_timeout <= 1'b1;
                        next          = IDLE;
                    end

                // Both accumulators start together
                ACC_SEND: begin
                    acc_finished   <= '0;
                    acc_quiet_last <= '0;
                    acc_abandoned  <= '0;
                    if (running != 2'b11 && !retried) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end else if (running == 2'b11 && acc_ready == 2'b11 && aligned) begin
                        calibrate_start <= 1'b1;
                        if (retried)
                            restarted <= 1'b1;
                        next = ACC_WAIT;
                    end else if (start_wait[START_LIMIT]) begin
                        failed        <= 1'b1;
                        start_timeout <= 1'b1;
                        next          = IDLE;
                    end
                end

                // An abandoned accumulation is started again once. After a
                // processing reset or a loss of alignment the new start waits
                // until both schedules run and both sides are aligned again,
                // which can take a retrain and a sync from the host, and
                // gives up at the start limit.
                ACC_WAIT: begin
                    acc_finished   <= acc_finished | acc_done | ({2{guard_over}} & acc_valid);
                    acc_quiet_last <= acc_quiet;
                    acc_abandoned  <= acc_abandoned | (acc_quiet & acc_quiet_last);
                    if ((acc_finished | acc_abandoned) == 2'b11) begin
                        if (acc_abandoned == '0) begin
                            solver_command <= SOLVER_ADD;
                            solver_input   <= 1'b0;
                            solver_shape   <= two_set ? {half, !half} : 2'd0;
                            next           = SOLVER_SEND;
                        end else if (!retried) begin
                            retried <= 1'b1;
                            next    = ACC_SEND;
                        end else begin
                            failed <= 1'b1;
                            next   = IDLE;
                        end
                    end
                end

                // Solver commands: clear, add each input, solve each input
                SOLVER_SEND:
                    if (!solver_busy) begin
                        solver_valid <= 1'b1;
                        next         = SOLVER_WAIT;
                    end

                SOLVER_WAIT:
                    if (solver_done) begin
                        if (!solver_input) begin
                            solver_input <= 1'b1;
                            next         = SOLVER_SEND;
                        end else if (solver_command == SOLVER_CLEAR) begin
                            next = INJECT;
                        end else if (solver_command == SOLVER_ADD && two_set && !half) begin
                            half <= 1'b1;
                            next = INJECT;
                        end else if (solver_command == SOLVER_ADD) begin
                            solver_command <= SOLVER_SOLVE;
                            solver_input   <= 1'b0;
                            next           = SOLVER_SEND;
                        end else begin
                            next = CHOOSE;
                        end
                    end else if (timer[SOLVER_LIMIT]) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end

                // Rebuild each input whose parameters changed
                CHOOSE: begin
                    rebuild_second <= solver_changed[1];
                    chain          <= !solver_changed[0];
                    if (solver_changed != '0)
                        next = BANK_CHECK;
                    else
                        next = PASS_END;
                end

                // Build into the bank that is neither active nor requested.
                // A request that does not match the active bank is first set
                // to it, and the chain is given three blocks to settle.
                BANK_CHECK:
                    if (chain_settled) begin
                        target <= !chain_active;
                        next   = BUILD_SEND;
                    end else begin
                        cal_request       <= 1'b1;
                        cal_request_chain <= chain;
                        cal_request_bank  <= chain_active;
                        next              = BANK_HOLD;
                    end

                BANK_HOLD:
                    if (ticks >= 16'(HOLD_BLOCKS) && chain_settled) begin
                        target <= !chain_active;
                        next   = BUILD_SEND;
                    end else if (ticks >= 16'(SWAP_BLOCKS) || timer[SWAP_LIMIT]) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end

                BUILD_SEND:
                    if (!build_busy) begin
                        cal_build       <= 1'b1;
                        cal_build_chain <= chain;
                        cal_build_bank  <= target;
                        next            = BUILD_WAIT;
                    end

                BUILD_WAIT:
                    if (build_done) begin
                        next = SWAP_SEND;
                    end else if (timer[BUILD_LIMIT]) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end

                // Request the new bank only, commit theta in the cycle of
                // the request and wait until the chain uses the bank
                SWAP_SEND: begin
                    cal_request       <= 1'b1;
                    cal_request_chain <= chain;
                    cal_request_bank  <= target;
                    cal_commit        <= 1'b1;
                    next              = SWAP_WAIT;
                end

                SWAP_WAIT:
                    if (chain_active == target) begin
                        if (!chain && rebuild_second) begin
                            chain <= 1'b1;
                            next  = BANK_CHECK;
                        end else begin
                            next = PASS_END;
                        end
                    end else if (ticks >= 16'(SWAP_BLOCKS) || timer[SWAP_LIMIT]) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end

                PASS_END: begin
                    passes_done    <= passes_done + 4'd1;
                    half           <= 1'b0;
                    solver_command <= SOLVER_CLEAR;
                    solver_input   <= 1'b0;
                    if (passes_done + 4'd1 == passes_set)
                        next = IDLE;
                    else
                        next = SOLVER_SEND;
                end

                // The update machines below run the inputs
                TRACK:
                    if (track_fail) begin
                        failed <= 1'b1;
                        next   = IDLE;
                    end else if (stopping && swapping == '0) begin
                        next = IDLE;
                    end

                default:
                    next = IDLE;
            endcase

            // Accept a command while idle, stop at any time
            // A stop also withdraws the request of its own cycle, so that no
            // unit starts after busy has fallen.
            // A tracking input whose bank is requested finishes its swap first.
            if (stop) begin
                failed          <= 1'b0;
                start_timeout   <= 1'b0;
                restarted       <= 1'b0;
                calibrate_start <= 1'b0;
                solver_valid    <= 1'b0;
                cal_build       <= 1'b0;
                cal_request     <= 1'b0;
                cal_commit      <= 1'b0;
                spi_valid       <= 1'b0;
                train_start     <= '0;
                sync            <= 1'b0;
                if (step == TRACK && swapping != '0)
                    next = TRACK;
                else
                    next = IDLE;
            end else if (command_valid && !refuse) begin
                failed        <= 1'b0;
                start_timeout <= 1'b0;
                restarted     <= 1'b0;
                case (command)
                    COMMAND_CALIBRATE: begin
                        next_job       = TASK_CALIBRATE;
                        passes_done    <= '0;
                        passes_set     <= passes;
                        two_set        <= two_spectra;
                        settle_set     <= settle;
                        half           <= 1'b0;
                        solver_command <= SOLVER_CLEAR;
                        solver_input   <= 1'b0;
                        next           = SOLVER_SEND;
                    end
                    COMMAND_TRACK: begin
                        next_job    = TASK_TRACK;
                        track_begin <= 1'b1;
                        next        = TRACK;
                    end
                    COMMAND_RETRAIN_0, COMMAND_RETRAIN_1: begin
                        next_job        = TASK_RETRAIN;
                        sides           <= (command == COMMAND_RETRAIN_0) ? 2'b01 : 2'b10;
                        first_converter <= (command == COMMAND_RETRAIN_0) ? 2'd0 : 2'd2;
                        last_converter  <= (command == COMMAND_RETRAIN_0) ? 2'd1 : 2'd3;
                        spi_converter   <= (command == COMMAND_RETRAIN_0) ? 2'd0 : 2'd2;
                        ramp            <= 1'b1;
                        next            = SPI_SEND;
                    end
                    default: begin
                        next_job        = TASK_BRING_UP;
                        sides           <= 2'b11;
                        first_converter <= 2'd0;
                        last_converter  <= 2'd3;
                        spi_converter   <= 2'd0;
                        ramp            <= 1'b1;
                        next            = SPI_SEND;
                    end
                endcase
            end

            // Injection ends together with busy
            step  <= next;
            job   <= next_job;
            busy  <= next != IDLE;
            state <= state_code(next, next_job);
            if (next == IDLE) begin
                inject <= '0;
                shape  <= '0;
            end
        end
    end

    // Tracking: an update machine per input, and the engine (cal_track and
    // the builder) that serves one input at a time, from its solve to its
    // bank request
    typedef enum logic [2:0] {
        UPDATE_IDLE       = 3'd0,
        UPDATE_WAIT       = 3'd1,
        UPDATE_ACCUMULATE = 3'd2,
        UPDATE_SOLVE      = 3'd3,
        UPDATE_BUILD      = 3'd4,
        UPDATE_SWAP       = 3'd5
    } update_t;

    typedef enum logic [2:0] {
        ENGINE_IDLE,
        ENGINE_SOLVE,
        ENGINE_CHECK,
        ENGINE_HOLD,
        ENGINE_BUILD_SEND,
        ENGINE_BUILD,
        ENGINE_COMMIT
    } engine_t;

    localparam logic [2:0] START_GUARD = 3'd7;

    update_t    update [2];
    engine_t    engine;
    logic       track_run, go;
    logic [1:0] committing;
    logic       older;
    logic       engine_target;
    logic [2:0] guard [2];
    logic [6:0] swap_ticks [2];
    logic [6:0] hold_ticks;
    logic [1:0] swap_bank;
    logic [1:0] swap_shown;
    logic [3:0] input_ticks [2];
    logic [1:0] input_aligned;
    logic [1:0] track_acc_start;
    logic [1:0] acc_mode;
    logic [1:0] waiting;
    logic [1:0] lost;
    logic       serving_settled;
    logic       track_request, track_request_chain, track_request_bank;
    logic       track_build, track_build_chain, track_build_bank;
    logic [SOLVER_LIMIT:0] engine_timer;

    assign track_run = step == TRACK && !stopping;
    assign go        = track_run && !stop && !track_fail;

    // An input waits for the engine from the end of its accumulation until
    // the engine takes it
    for (genvar s = 0; s < 2; s++) begin : inputs
        assign waiting[s]       = update[s] == UPDATE_SOLVE && !(engine != ENGINE_IDLE && track_select == 1'(s));
        assign committing[s]    = engine == ENGINE_COMMIT && track_select == 1'(s);
        assign swapping[s]      = update[s] == UPDATE_SWAP || committing[s];
        assign input_aligned[s] = !alignment_lost[s] && input_ticks[s] == ALIGN_TICKS;
        assign track_state[s]   = update[s];
        assign lost[s]          = (update[s] == UPDATE_SOLVE || update[s] == UPDATE_BUILD) && !acc_valid[s];
        assign swap_shown[s]    = bank_request[2*s +: 2] != (active_bank[s] ? 2'b01 : 2'b10);
    end

    assign serving_settled = bank_request[2*track_select +: 2] == (active_bank[track_select] ? 2'b10 : 2'b01);

    // Fail on a swap or bank that a running schedule does not show in 64
    // blocks, and on a solve or build past its limit
    always_comb begin
        track_fail = 1'b0;
        for (int s = 0; s < 2; s++)
            if (update[s] == UPDATE_SWAP && swap_ticks[s] >= 7'(SWAP_BLOCKS))
                track_fail = 1'b1;
        if ((engine == ENGINE_SOLVE && engine_timer[SOLVER_LIMIT])
                || (engine == ENGINE_BUILD && engine_timer[BUILD_LIMIT])
                || (engine == ENGINE_HOLD && hold_ticks >= 7'(SWAP_BLOCKS)))
            track_fail = 1'b1;
        if (step != TRACK)
            track_fail = 1'b0;
    end

    always_ff @(posedge clk or posedge rst) begin
        update_t next_update [2];
        engine_t next_engine;
        logic    drop_served;
        logic [1:0] again;

        if (rst) begin
            for (int s = 0; s < 2; s++) begin
                update[s]      <= UPDATE_IDLE;
                guard[s]       <= '0;
                swap_ticks[s]  <= '0;
                input_ticks[s] <= '0;
            end
            engine              <= ENGINE_IDLE;
            stopping            <= 1'b0;
            older               <= 1'b0;
            engine_target       <= 1'b0;
            hold_ticks          <= '0;
            swap_bank           <= '0;
            engine_timer        <= '0;
            track_acc_start     <= '0;
            acc_cancel          <= '0;
            acc_mode            <= '0;
            track_abandoned     <= '0;
            track_report        <= '0;
            track_start         <= 1'b0;
            track_abort         <= 1'b0;
            track_select        <= 1'b0;
            track_request       <= 1'b0;
            track_request_chain <= 1'b0;
            track_request_bank  <= 1'b0;
            track_build         <= 1'b0;
            track_build_chain   <= 1'b0;
            track_build_bank    <= 1'b0;
            build_drop          <= 1'b0;
            theta_commit        <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++)
                next_update[s] = update[s];
            next_engine     = engine;
            drop_served     = 1'b0;
            again           = '0;
            track_acc_start <= '0;
            track_report    <= '0;
            track_start     <= 1'b0;
            track_abort     <= 1'b0;
            track_request   <= 1'b0;
            track_build     <= 1'b0;
            theta_commit    <= 1'b0;
            stopping        <= step == TRACK && (stopping || stop);

            // Count whole aligned blocks of each side's own schedule
            for (int s = 0; s < 2; s++)
                if (alignment_lost[s])
                    input_ticks[s] <= '0;
                else if (block_tick[s] && input_ticks[s] != ALIGN_TICKS)
                    input_ticks[s] <= input_ticks[s] + 4'd1;

            // Keep the mode of each accumulator's last start for its settings
            for (int s = 0; s < 2; s++)
                if (acc_start[s])
                    acc_mode[s] <= track_acc_start[s];

            // Step each input
            for (int s = 0; s < 2; s++) begin
                if (guard[s] != START_GUARD)
                    guard[s] <= guard[s] + 3'd1;
                if (block_tick[s] && swap_ticks[s] != '1)
                    swap_ticks[s] <= swap_ticks[s] + 7'd1;

                case (update[s])
                    UPDATE_IDLE:
                        if (track_run)
                            next_update[s] = UPDATE_WAIT;

                    // Started below, with the inputs that end an update
                    UPDATE_WAIT: ;

                    // Busy low after the guard with no done means the
                    // accumulation was abandoned or its start not taken
                    UPDATE_ACCUMULATE:
                        if (acc_done[s]) begin
                            next_update[s] = UPDATE_SOLVE;
                        end else if (guard[s] == START_GUARD && !acc_busy[s]) begin
                            track_abandoned[s] <= 1'b1;
                            input_ticks[s]     <= '0;
                            next_update[s]     = UPDATE_WAIT;
                        end

                    // Sums lost to a processing or accumulator reset end the update
                    UPDATE_SOLVE, UPDATE_BUILD:
                        if (lost[s] && !committing[s]) begin
                            track_abandoned[s] <= 1'b1;
                            input_ticks[s]     <= '0;
                            next_update[s]     = UPDATE_WAIT;
                            if (engine != ENGINE_IDLE && track_select == 1'(s))
                                drop_served = 1'b1;
                        end

                    // A side that does not run takes its requested bank at
                    // its first block after the sync, and the next start
                    // waits while the levels still request the other bank
                    UPDATE_SWAP:
                        if (active_bank[s] == swap_bank[s]) begin
                            again[s]       = 1'b1;
                            next_update[s] = UPDATE_WAIT;
                        end else if (!running[s]) begin
                            next_update[s] = UPDATE_WAIT;
                        end

                    default:
                        next_update[s] = UPDATE_IDLE;
                endcase
            end

            // Keep the order in which the accumulations ended, input 0 on a tie
            if (update[0] == UPDATE_ACCUMULATE && acc_done[0] && !waiting[1])
                older <= 1'b0;
            else if (update[1] == UPDATE_ACCUMULATE && acc_done[1] && !waiting[0])
                older <= 1'b1;

            // Run the engine for the input it serves
            if (engine_timer != '1)
                engine_timer <= engine_timer + 1'b1;
            if (block_tick[track_select] && hold_ticks != '1)
                hold_ticks <= hold_ticks + 7'd1;

            case (engine)
                ENGINE_IDLE:
                    if (go && waiting != '0 && !track_busy && !solver_busy && !build_busy) begin
                        track_select <= (waiting == 2'b11) ? older : waiting[1];
                        track_start  <= 1'b1;
                        engine_timer <= '0;
                        next_engine  = ENGINE_SOLVE;
                    end

                ENGINE_SOLVE:
                    if (track_done && track_changed) begin
                        next_update[track_select] = UPDATE_BUILD;
                        next_engine               = ENGINE_CHECK;
                    end else if (track_done) begin
                        track_report[track_select] <= 1'b1;
                        again[track_select]        = 1'b1;
                        next_update[track_select]  = UPDATE_WAIT;
                        next_engine                = ENGINE_IDLE;
                    end

                // Settle the requests on the active bank before the build,
                // as the calibrate command does
                ENGINE_CHECK:
                    if (serving_settled) begin
                        engine_target <= !active_bank[track_select];
                        next_engine   = ENGINE_BUILD_SEND;
                    end else begin
                        track_request       <= 1'b1;
                        track_request_chain <= track_select;
                        track_request_bank  <= active_bank[track_select];
                        hold_ticks          <= '0;
                        next_engine         = ENGINE_HOLD;
                    end

                ENGINE_HOLD:
                    if (hold_ticks >= 7'(HOLD_BLOCKS) && serving_settled) begin
                        engine_target <= !active_bank[track_select];
                        next_engine   = ENGINE_BUILD_SEND;
                    end

                ENGINE_BUILD_SEND:
                    if (!build_busy) begin
                        track_build       <= 1'b1;
                        track_build_chain <= track_select;
                        track_build_bank  <= engine_target;
                        build_drop        <= 1'b0;
                        engine_timer      <= '0;
                        next_engine       = ENGINE_BUILD;
                    end

                ENGINE_BUILD:
                    if (build_done)
                        next_engine = ENGINE_COMMIT;

                // Commit theta in the cycle of the request
                ENGINE_COMMIT:
                    if (step == TRACK && !track_fail) begin
                        track_request              <= 1'b1;
                        track_request_chain        <= track_select;
                        track_request_bank         <= engine_target;
                        theta_commit               <= 1'b1;
                        track_report[track_select] <= 1'b1;
                        swap_bank[track_select]    <= engine_target;
                        swap_ticks[track_select]   <= '0;
                        next_update[track_select]  = UPDATE_SWAP;
                        next_engine                = ENGINE_IDLE;
                    end else begin
                        next_engine = ENGINE_IDLE;
                    end

                default:
                    next_engine = ENGINE_IDLE;
            endcase

            // Start each waiting input, and at once an input whose update
            // ends with its sums intact, so its state goes straight back to
            // accumulating
            for (int s = 0; s < 2; s++)
                if ((update[s] == UPDATE_WAIT || (again[s] && acc_valid[s])) && next_update[s] == UPDATE_WAIT
                        && go && running[s] && acc_ready[s] && input_aligned[s] && swap_shown[s]) begin
                    track_acc_start[s] <= 1'b1;
                    track_abandoned[s] <= 1'b0;
                    guard[s]           <= '0;
                    next_update[s]     = UPDATE_ACCUMULATE;
                end

            // A stop ends every input that has not requested its bank, and a
            // failure or the end of the command ends them all
            for (int s = 0; s < 2; s++)
                if (step != TRACK || track_fail || ((stop || stopping) && next_update[s] != UPDATE_SWAP))
                    next_update[s] = UPDATE_IDLE;

            // Cancel the accumulation of an input that the stop, a failure or
            // the end of the command takes out of accumulating. The cancel
            // comes a cycle after the start at the earliest, so the
            // accumulator has taken the start before it sees the cancel.
            for (int s = 0; s < 2; s++)
                acc_cancel[s] <= update[s] == UPDATE_ACCUMULATE && next_update[s] == UPDATE_IDLE;

            // Drop the engine's work for an input that has left it, and
            // stop the builder's words from reaching the bank
            if (engine != ENGINE_IDLE && engine != ENGINE_COMMIT && next_update[track_select] == UPDATE_IDLE)
                drop_served = 1'b1;
            if (cal_build)
                build_drop <= 1'b0;
            if (drop_served) begin
                if (engine == ENGINE_SOLVE)
                    track_abort <= 1'b1;
                if (engine == ENGINE_BUILD || engine == ENGINE_BUILD_SEND)
                    build_drop <= 1'b1;
                track_start   <= 1'b0;
                track_build   <= 1'b0;
                track_request <= 1'b0;
                next_engine   = ENGINE_IDLE;
            end

            for (int s = 0; s < 2; s++)
                update[s] <= next_update[s];
            engine <= next_engine;
        end
    end

    assign tracking  = busy && job == TASK_TRACK;
    assign acc_start = {2{calibrate_start}} | track_acc_start;
    assign acc_track = (acc_start & track_acc_start) | (~acc_start & acc_mode);

    // Hand the banks and the builder to the command that runs
    assign request_valid = cal_request || track_request;
    assign request_chain = track_request ? track_request_chain : cal_request_chain;
    assign request_bank  = track_request ? track_request_bank : cal_request_bank;
    assign build_start   = cal_build || track_build;
    assign build_chain   = (job == TASK_TRACK) ? track_build_chain : cal_build_chain;
    assign build_bank    = (job == TASK_TRACK) ? track_build_bank : cal_build_bank;

    // A calibration solve left running by a stop keeps its own input
    assign acc_read_select = (job == TASK_TRACK && !solver_busy) ? track_select : solver_input;

    // Keep each resource until its last transfer has ended, so a stop never
    // hands the setup master or the write port over in mid-transfer. The
    // first frame waits a cycle after taking the master, so a host frame
    // accepted just before shows as busy.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            owns_spi      <= 1'b0;
            owns_spi_last <= 1'b0;
            owns_banks    <= 1'b0;
        end else begin
            owns_spi      <= (busy && job != TASK_CALIBRATE && job != TASK_TRACK) || (owns_spi && spi_busy);
            owns_spi_last <= owns_spi;
            owns_banks    <= (busy && (job == TASK_CALIBRATE || job == TASK_TRACK)) || build_busy;
        end
    end

    // The accumulators and the solver take these settings from the register file
    logic unused;
    assign unused = ^{shift, window, acc_clipped[0], acc_clipped[1]};

endmodule
