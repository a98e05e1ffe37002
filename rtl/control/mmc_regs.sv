// Control registers

module mmc_regs (
    input  logic        clk,
    input  logic        rst,

    // Host port
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [6:0]  access_address,
    input  logic [31:0] access_data,
    (* keep *) output logic [31:0] read_data,

    // Status, schedules and banks
    input  logic [31:0] status_in,
    input  logic        clocks_ready,
    input  logic [1:0]  active_bank,
    input  logic [1:0]  block_toggle,
    output logic [1:0]  block_tick,
    output logic        sync_pulse,
    output logic [3:0]  bank_request,
    output logic        banks_known,

    // Coefficient write port of both chains
    output logic [1:0]  coef_we,
    output logic        coef_bank,
    output logic [9:0]  coef_addr,
    output logic [71:0] coef_wdata,

    // Converters, capture, links and soft resets
    output logic [3:0]  converter_reset,
    output logic [1:0]  calibrating,
    output logic [1:0]  injection_shape,
    output logic [1:0]  train_start,
    output logic [1:0]  reference_clear,
    output logic [7:0]  link_training,
    output logic        reset_valid,
    input  logic        reset_ready,
    output logic [mmc_regs_pkg::RESET_BITS-1:0] reset_mask,

    // Sequencer
    output logic        sequence_valid,
    output logic [3:0]  sequence_command,
    input  logic        sequence_refused,
    input  logic [3:0]  sequence_state,
    input  logic        sequence_busy,
    input  logic        sequence_failed,
    input  logic        sequence_timeout,
    input  logic        sequence_restarted,
    input  logic [3:0]  passes_done,
    output logic [3:0]  cal_passes,
    output logic [26:0] cal_blocks,
    output logic [3:0]  cal_shift,
    output logic        cal_window,
    output logic        cal_two_spectra,
    output logic [15:0] cal_settle,
    input  logic [1:0]  sequence_inject,
    input  logic [1:0]  sequence_shape,
    input  logic        sequence_sync,
    input  logic [1:0]  sequence_train,
    input  logic        request_valid,
    input  logic        request_chain,
    input  logic        request_bank,
    input  logic        owns_banks,
    input  logic        owns_spi,

    // Tracking
    output logic [26:0] track_blocks,
    output logic [3:0]  track_shift,
    output logic [2:0]  track_update_shift,
    output logic [14:0] track_window,
    output logic [14:0] track_step,
    input  logic        track_begin,
    input  logic [2:0]  track_state [2],
    input  logic [1:0]  track_abandoned,
    input  logic [1:0]  track_report,
    input  logic        track_changed,
    input  logic        track_rejected,
    input  logic        track_few,
    input  logic [2:0]  track_held,
    input  logic        track_clamped,
    input  logic        track_at_window,
    input  logic        track_correlated,
    input  logic [8:0]  track_pairs,
    input  logic [15:0] acc_skipped [2],
    input  logic signed [31:0] reference_theta [2][3],
    input  logic [1:0]  no_reference,

    // Kernel builder
    input  logic        build_we,
    input  logic        build_chain,
    input  logic        build_bank,
    input  logic [9:0]  build_addr,
    input  logic [71:0] build_wdata,

    // Solver and accumulators
    input  logic signed [31:0] theta [2][3],
    input  logic [9:0]  qualified [2],
    input  logic [1:0]  changed,
    input  logic [1:0]  saturated,
    input  logic [1:0]  tilt_missing,
    input  logic [1:0]  injection_missing,
    input  logic [1:0]  acc_busy,
    input  logic [1:0]  acc_done,
    input  logic [15:0] acc_clipped [2],

    // Converter setup master
    output logic        spi_valid,
    output logic [1:0]  spi_converter,
    output logic [23:0] spi_frame,
    input  logic        spi_refused,
    input  logic        spi_busy,
    input  logic [7:0]  spi_received,
    input  logic [3:0]  pattern_flags,
    input  logic [3:0]  pattern_unknown,

    // Snapshots
    output logic        snapshot_trigger,
    output logic [3:0]  snapshot_mask,
    input  logic [3:0]  snapshot_running,
    input  logic [3:0]  snapshot_complete,
    input  logic [3:0]  snapshot_abandoned,
    input  logic [3:0]  snapshot_trained,
    input  logic [7:0]  snapshot_refused,
    output logic [1:0]  snapshot_converter,
    output logic [11:0] snapshot_address,
    input  logic [15:0] snapshot_data,

    // Flash port, addressed in the access cycle
    output logic        flash_valid,
    output logic        flash_write,
    output logic [2:0]  flash_register,
    output logic [31:0] flash_write_data,
    input  logic [31:0] flash_read_data,

    // Capture results from the processing domains, static after training
    input  logic [7:0]  capture_reference [2],
    input  logic [1:0]  capture_reference_taken,
    input  logic [7:0]  capture_phase [2],
    input  logic [2:0]  capture_pairing [2],
    input  logic [55:0] lane_delay [2],
    input  logic [23:0] lane_slip [2],
    input  logic [7:0]  lane_no_edge [2],

    // Word clock activity, already synchronized
    input  logic [1:0]  word_clock_runs
);

    wire write = access_valid && access_write;
    wire read  = access_valid && !access_write;

    // Decode host writes
    wire write_sync             = write && (access_address == mmc_regs_pkg::ADDRESS_SYNC);
    wire write_bank_request     = write && (access_address == mmc_regs_pkg::ADDRESS_BANK_REQUEST);
    wire write_coef_address     = write && (access_address == mmc_regs_pkg::ADDRESS_COEF_ADDRESS);
    wire write_coef_data_low    = write && (access_address == mmc_regs_pkg::ADDRESS_COEF_DATA_LOW);
    wire write_coef_data_mid    = write && (access_address == mmc_regs_pkg::ADDRESS_COEF_DATA_MID);
    wire write_coef_data_high   = write && (access_address == mmc_regs_pkg::ADDRESS_COEF_DATA_HIGH);
    wire write_converter        = write && (access_address == mmc_regs_pkg::ADDRESS_CONVERTER);
    wire write_reset            = write && (access_address == mmc_regs_pkg::ADDRESS_RESET);
    wire write_train            = write && (access_address == mmc_regs_pkg::ADDRESS_TRAIN);
    wire write_sequence         = write && (access_address == mmc_regs_pkg::ADDRESS_SEQUENCE);
    wire write_cal_passes       = write && (access_address == mmc_regs_pkg::ADDRESS_CAL_PASSES);
    wire write_cal_blocks       = write && (access_address == mmc_regs_pkg::ADDRESS_CAL_BLOCKS);
    wire write_cal_setup        = write && (access_address == mmc_regs_pkg::ADDRESS_CAL_SETUP);
    wire write_track_blocks     = write && (access_address == mmc_regs_pkg::ADDRESS_TRACK_BLOCKS);
    wire write_track_setup      = write && (access_address == mmc_regs_pkg::ADDRESS_TRACK_SETUP);
    wire write_track_limit      = write && (access_address == mmc_regs_pkg::ADDRESS_TRACK_LIMIT);
    wire write_adc_spi          = write && (access_address == mmc_regs_pkg::ADDRESS_ADC_SPI);
    wire write_snapshot_trigger = write && (access_address == mmc_regs_pkg::ADDRESS_SNAPSHOT_TRIGGER);
    wire write_snapshot_address = write && (access_address == mmc_regs_pkg::ADDRESS_SNAPSHOT_ADDRESS);
    wire write_link_training    = write && (access_address == mmc_regs_pkg::ADDRESS_LINK_TRAINING);

    // Tick once per block of each side, once the reset has settled
    logic [2:0] reload_wait;
    logic       reloaded;
    logic [1:0] block_seen;
    logic [1:0] block_last;

    sync_2ff #(.WIDTH(2)) block_sync (
        .clk (clk),
        .rst (rst),
        .d   (block_toggle),
        .q   (block_seen)
    );

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            block_last <= '0;
            block_tick <= '0;
        end else begin
            block_last <= block_seen;
            block_tick <= {2{reload_wait == 3'd7}} & (block_seen ^ block_last);
        end

    // Reload the bank requests from the active banks after a reset
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reload_wait  <= '0;
            reloaded     <= 1'b0;
            bank_request <= '0;
        end else if (reload_wait != 3'd7) begin
            reload_wait <= reload_wait + 3'd1;
        end else if (!reloaded) begin
            if (clocks_ready) begin
                reloaded          <= 1'b1;
                bank_request[1:0] <= active_bank[0] ? 2'b10 : 2'b01;
                bank_request[3:2] <= active_bank[1] ? 2'b10 : 2'b01;
            end
        end else if (request_valid) begin
            bank_request[2*request_chain +: 2] <= request_bank ? 2'b10 : 2'b01;
        end else if (write_bank_request && !owns_banks) begin
            bank_request <= access_data[3:0];
        end
    end

    // Take coefficient words from the host or, during a calibration, the builder
    logic        host_chain;
    logic        host_bank;
    logic [9:0]  host_address;
    logic [63:0] host_data;
    logic [7:0]  host_data_high;
    logic        write_refused;

    wire host_busy   = (host_bank == active_bank[host_chain]) || bank_request[{host_chain, host_bank}];
    wire host_accept = write_coef_data_high && !owns_banks && !host_busy;
    wire build_busy  = (build_bank == active_bank[build_chain]) || bank_request[{build_chain, build_bank}];
    wire build_accept = build_we && owns_banks && !build_busy;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_chain     <= 1'b0;
            host_bank      <= 1'b0;
            host_address   <= '0;
            host_data      <= '0;
            host_data_high <= '0;
            write_refused  <= 1'b0;
            coef_we        <= '0;
            coef_bank      <= 1'b0;
            coef_addr      <= '0;
            coef_wdata     <= '0;
        end else begin
            coef_we[0] <= (build_accept && !build_chain) || (host_accept && !host_chain);
            coef_we[1] <= (build_accept &&  build_chain) || (host_accept &&  host_chain);
            if (build_accept) begin
                coef_bank  <= build_bank;
                coef_addr  <= build_addr;
                coef_wdata <= build_wdata;
            end else if (host_accept) begin
                coef_bank  <= host_bank;
                coef_addr  <= host_address;
                coef_wdata <= {access_data[7:0], host_data};
            end

            if (write_coef_data_low)
                host_data[31:0] <= access_data;
            if (write_coef_data_mid)
                host_data[63:32] <= access_data;
            if (write_coef_data_high)
                host_data_high <= access_data[7:0];
            if (host_accept)
                host_address <= host_address + 10'd1;

            if ((write_coef_data_high && !host_accept) || (build_we && !build_accept) ||
                    (write_bank_request && owns_banks))
                write_refused <= 1'b1;

            if (write_coef_address) begin
                host_address  <= access_data[9:0];
                host_bank     <= access_data[12];
                host_chain    <= access_data[16];
                write_refused <= 1'b0;
            end
        end
    end

    // Drive converters, training, sync, link training and soft resets
    logic [1:0] host_injection;
    logic [1:0] host_shape;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_pulse      <= 1'b0;
            converter_reset <= '0;
            host_injection  <= '0;
            host_shape      <= '0;
            calibrating     <= '0;
            injection_shape <= '0;
            train_start     <= '0;
            reference_clear <= '0;
            link_training   <= '0;
            reset_valid     <= 1'b0;
            reset_mask      <= '0;
        end else begin
            sync_pulse <= (write_sync && access_data[0]) || sequence_sync;

            if (write_converter) begin
                converter_reset <= access_data[mmc_regs_pkg::CONVERTER_RESET +: 4];
                host_injection  <= access_data[mmc_regs_pkg::CONVERTER_INJECTION +: 2];
                host_shape      <= access_data[mmc_regs_pkg::CONVERTER_SHAPE +: 2];
            end
            calibrating     <= host_injection | sequence_inject;
            injection_shape <= host_shape | sequence_shape;

            train_start     <= sequence_train;
            reference_clear <= '0;
            if (write_train) begin
                train_start     <= access_data[mmc_regs_pkg::TRAIN_START +: 2] | sequence_train;
                reference_clear <= access_data[mmc_regs_pkg::TRAIN_REFERENCE_CLEAR +: 2];
            end

            if (write_link_training)
                link_training <= access_data[7:0];

            if (reset_valid && reset_ready)
                reset_valid <= 1'b0;
            if (write_reset && reset_ready && !reset_valid) begin
                reset_valid <= |access_data[mmc_regs_pkg::RESET_BITS-1:0];
                reset_mask  <= access_data[mmc_regs_pkg::RESET_BITS-1:0];
            end
        end
    end

    assign banks_known = reloaded;

    // Hold the calibration and tracking settings while a sequence or an
    // accumulation runs
    logic [7:0]  sequence_refusals;
    logic        setup_refused;
    logic [15:0] clipped_pass [2];
    logic [15:0] clipped_last [2];
    logic [3:0]  passes_last;
    (* keep *) logic        cal_window_off;

    wire setup_write = write_cal_passes || write_cal_blocks || write_cal_setup
                    || write_track_blocks || write_track_setup || write_track_limit;
    wire setup_held  = sequence_busy || (|acc_busy);

    function automatic logic [15:0] add_saturated(input logic [15:0] a, input logic [15:0] b);
        logic [16:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        add_saturated = sum[16] ? 16'hffff : sum[15:0];
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sequence_valid     <= 1'b0;
            sequence_command   <= '0;
            sequence_refusals  <= '0;
            setup_refused      <= 1'b0;
            cal_passes         <= mmc_regs_pkg::CAL_PASSES_RESET;
            cal_blocks         <= mmc_regs_pkg::CAL_BLOCKS_RESET;
            cal_shift          <= mmc_regs_pkg::CAL_SHIFT_RESET;
            cal_window_off     <= 1'b0;
            cal_two_spectra    <= 1'b0;
            cal_settle         <= mmc_regs_pkg::CAL_SETTLE_RESET;
            track_blocks       <= mmc_regs_pkg::TRACK_BLOCKS_RESET;
            track_shift        <= mmc_regs_pkg::TRACK_SHIFT_RESET;
            track_update_shift <= mmc_regs_pkg::TRACK_UPDATE_SHIFT_RESET;
            track_window       <= mmc_regs_pkg::TRACK_WINDOW_RESET;
            track_step         <= mmc_regs_pkg::TRACK_STEP_RESET;
            passes_last        <= '0;
            for (int i = 0; i < 2; i++) begin
                clipped_pass[i] <= '0;
                clipped_last[i] <= '0;
            end
        end else begin
            sequence_valid <= write_sequence;
            if (write_sequence)
                sequence_command <= access_data[3:0];
            if (sequence_refused)
                sequence_refusals <= sequence_refusals + 8'd1;

            if (setup_write)
                setup_refused <= setup_held;
            if (!setup_held) begin
                if (write_cal_passes)
                    cal_passes <= access_data[3:0];
                if (write_cal_blocks)
                    cal_blocks <= access_data[26:0];
                if (write_cal_setup) begin
                    cal_shift       <= access_data[mmc_regs_pkg::CAL_SETUP_SHIFT +: 4];
                    cal_window_off  <= access_data[mmc_regs_pkg::CAL_SETUP_WINDOW_OFF];
                    cal_two_spectra <= access_data[mmc_regs_pkg::CAL_SETUP_TWO_SPECTRA];
                    cal_settle      <= access_data[mmc_regs_pkg::CAL_SETUP_SETTLE +: 16];
                end
                if (write_track_blocks)
                    track_blocks <= access_data[26:0];
                if (write_track_setup) begin
                    track_shift        <= access_data[mmc_regs_pkg::TRACK_SETUP_SHIFT +: 4];
                    track_update_shift <= access_data[mmc_regs_pkg::TRACK_SETUP_UPDATE_SHIFT +: 3];
                end
                if (write_track_limit) begin
                    track_window <= access_data[mmc_regs_pkg::TRACK_LIMIT_WINDOW +: 15];
                    track_step   <= access_data[mmc_regs_pkg::TRACK_LIMIT_STEP +: 15];
                end
            end

            // Sum the clipped counts over the accumulations of a pass and
            // show them once the pass is counted
            passes_last <= passes_done;
            for (int i = 0; i < 2; i++)
                if (passes_done != passes_last) begin
                    clipped_pass[i] <= '0;
                    if (passes_done != 4'd0)
                        clipped_last[i] <= clipped_pass[i];
                end else if (acc_done[i]) begin
                    clipped_pass[i] <= add_saturated(clipped_pass[i], acc_clipped[i]);
                end
        end
    end

    assign cal_window = !cal_window_off;

    // Keep the result of each input's last update and count the updates
    logic [15:0] track_result [2];
    logic [8:0]  pairs_last [2];
    logic [15:0] updates [2];

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            for (int i = 0; i < 2; i++) begin
                track_result[i] <= '0;
                pairs_last[i]   <= '0;
                updates[i]      <= '0;
            end
        end else begin
            for (int i = 0; i < 2; i++)
                if (track_begin) begin
                    updates[i] <= '0;
                end else if (track_report[i]) begin
                    updates[i]      <= updates[i] + 16'd1;
                    pairs_last[i]   <= track_pairs;
                    track_result[i] <= '0;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_CHANGED]    <= track_changed;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_REJECTED]   <= track_rejected;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_SATURATED]  <= acc_clipped[i] != 16'd0;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_FEW]        <= track_few;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_HELD +: 3]  <= track_held;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_CLAMPED]    <= track_clamped;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_AT_WINDOW]  <= track_at_window;
                    track_result[i][mmc_regs_pkg::TRACK_STATUS_CORRELATED] <= track_correlated;
                end
        end

    // Pass converter setup writes on
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            spi_valid     <= 1'b0;
            spi_converter <= '0;
            spi_frame     <= '0;
        end else begin
            spi_valid <= write_adc_spi;
            if (write_adc_spi) begin
                spi_converter <= access_data[mmc_regs_pkg::ADC_SPI_CONVERTER +: 2];
                spi_frame     <= access_data[23:0];
            end
        end

    // Trigger snapshots and step the read address
    wire snapshot_read = read && (access_address == mmc_regs_pkg::ADDRESS_SNAPSHOT_DATA);
    wire snapshot_free = !snapshot_running[snapshot_converter];

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            snapshot_trigger   <= 1'b0;
            snapshot_mask      <= '0;
            snapshot_converter <= '0;
            snapshot_address   <= '0;
        end else begin
            snapshot_trigger <= write_snapshot_trigger && (|access_data[3:0]);
            if (write_snapshot_trigger)
                snapshot_mask <= access_data[3:0];
            if (write_snapshot_address) begin
                snapshot_address   <= access_data[11:0];
                snapshot_converter <= access_data[13:12];
            end else if (snapshot_read && snapshot_free) begin
                snapshot_address <= snapshot_address + 12'd1;
            end
        end

    // Pass the flash port registers through in the access cycle
    assign flash_valid      = access_valid && (access_address >= mmc_regs_pkg::ADDRESS_FLASH_FIRST) && (access_address <= mmc_regs_pkg::ADDRESS_FLASH_LAST);
    assign flash_write      = access_write;
    assign flash_register   = access_address[2:0];
    assign flash_write_data = access_data;

    // Assemble read data
    logic [31:0] status;
    logic [31:0] sequence_word;
    logic [31:0] spi_word;
    logic [31:0] pattern_word;
    logic [31:0] snapshot_word;
    logic [15:0] cal_status [2];
    logic [15:0] track_status [2];
    logic [15:0] phase_word [2];
    logic [31:0] lane_delay_word [2][2];

    always_comb begin
        status = status_in;
        status[mmc_regs_pkg::STATUS_WRITE_REFUSED] = write_refused;

        sequence_word = {28'd0, sequence_state};
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_BUSY]          = sequence_busy;
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_FAILED]        = sequence_failed;
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_SETUP_REFUSED] = setup_refused;
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_START_TIMEOUT] = sequence_timeout;
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_REFUSED +: 8]  = sequence_refusals;
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_PASSES +: 4]   = passes_done;
        sequence_word[mmc_regs_pkg::SEQUENCE_STATE_RESTARTED]     = sequence_restarted;

        spi_word = {24'd0, spi_received};
        spi_word[mmc_regs_pkg::ADC_SPI_OWNED]   = owns_spi;
        spi_word[mmc_regs_pkg::ADC_SPI_REFUSED] = spi_refused;
        spi_word[mmc_regs_pkg::ADC_SPI_BUSY]    = spi_busy;

        pattern_word = '0;
        pattern_word[mmc_regs_pkg::ADC_PATTERN_FLAG +: 4]    = pattern_flags;
        pattern_word[mmc_regs_pkg::ADC_PATTERN_UNKNOWN +: 4] = pattern_unknown;

        snapshot_word = '0;
        snapshot_word[mmc_regs_pkg::SNAPSHOT_RUNNING +: 4]   = snapshot_running;
        snapshot_word[mmc_regs_pkg::SNAPSHOT_COMPLETE +: 4]  = snapshot_complete;
        snapshot_word[mmc_regs_pkg::SNAPSHOT_REFUSED +: 8]   = snapshot_refused;
        snapshot_word[mmc_regs_pkg::SNAPSHOT_ABANDONED +: 4] = snapshot_abandoned;
        snapshot_word[mmc_regs_pkg::SNAPSHOT_TRAINED +: 4]   = snapshot_trained;

        for (int i = 0; i < 2; i++) begin
            cal_status[i] = '0;
            cal_status[i][mmc_regs_pkg::CAL_STATUS_QUALIFIED +: 10]     = qualified[i];
            cal_status[i][mmc_regs_pkg::CAL_STATUS_CHANGED]           = changed[i];
            cal_status[i][mmc_regs_pkg::CAL_STATUS_SATURATED]         = saturated[i];
            cal_status[i][mmc_regs_pkg::CAL_STATUS_TILT_MISSING]      = tilt_missing[i];
            cal_status[i][mmc_regs_pkg::CAL_STATUS_INJECTION_MISSING] = injection_missing[i];
            track_status[i] = track_result[i];
            track_status[i][mmc_regs_pkg::TRACK_STATUS_STATE +: 3]   = track_state[i];
            track_status[i][mmc_regs_pkg::TRACK_STATUS_ABANDONED]    = track_abandoned[i];
            track_status[i][mmc_regs_pkg::TRACK_STATUS_NO_REFERENCE] = no_reference[i];
            phase_word[i] = {5'd0, capture_pairing[i], capture_phase[i]};
            phase_word[i][mmc_regs_pkg::CAPTURE_PHASE_WORD_CLOCK] = word_clock_runs[i];
            for (int half = 0; half < 2; half++)
                for (int lane = 0; lane < 4; lane++)
                    lane_delay_word[i][half][8*lane +: 8] = {1'b0, lane_delay[i][7*(4*half + lane) +: 7]};
        end
    end

    always_ff @(posedge clk or posedge rst)
        if (rst)
            read_data <= '0;
        else if (read)
            case (access_address)
                mmc_regs_pkg::ADDRESS_ID:                   read_data <= mmc_regs_pkg::IDENTITY;
                mmc_regs_pkg::ADDRESS_STATUS:               read_data <= status;
                mmc_regs_pkg::ADDRESS_BANK_REQUEST:         read_data <= {28'd0, bank_request};
                mmc_regs_pkg::ADDRESS_COEF_ADDRESS:         read_data <= {15'd0, host_chain, 3'd0, host_bank, 2'd0, host_address};
                mmc_regs_pkg::ADDRESS_COEF_DATA_LOW:        read_data <= host_data[31:0];
                mmc_regs_pkg::ADDRESS_COEF_DATA_MID:        read_data <= host_data[63:32];
                mmc_regs_pkg::ADDRESS_COEF_DATA_HIGH:       read_data <= {24'd0, host_data_high};
                mmc_regs_pkg::ADDRESS_CONVERTER:            read_data <= {20'd0, host_shape, host_injection, 4'd0, converter_reset};
                mmc_regs_pkg::ADDRESS_SEQUENCE_STATE:       read_data <= sequence_word;
                mmc_regs_pkg::ADDRESS_CAL_PASSES:           read_data <= {28'd0, cal_passes};
                mmc_regs_pkg::ADDRESS_CAL_BLOCKS:           read_data <= {5'd0, cal_blocks};
                mmc_regs_pkg::ADDRESS_CAL_SETUP:            read_data <= {cal_settle, 10'd0, cal_two_spectra, cal_window_off, cal_shift};
                mmc_regs_pkg::ADDRESS_CAL_STATUS:           read_data <= {cal_status[1], cal_status[0]};
                mmc_regs_pkg::ADDRESS_CAL_CLIPPED:          read_data <= {clipped_last[1], clipped_last[0]};
                mmc_regs_pkg::ADDRESS_THETA0_GAIN:          read_data <= theta[0][0];
                mmc_regs_pkg::ADDRESS_THETA0_SKEW:          read_data <= theta[0][1];
                mmc_regs_pkg::ADDRESS_THETA0_BANDWIDTH:     read_data <= theta[0][2];
                mmc_regs_pkg::ADDRESS_THETA1_GAIN:          read_data <= theta[1][0];
                mmc_regs_pkg::ADDRESS_THETA1_SKEW:          read_data <= theta[1][1];
                mmc_regs_pkg::ADDRESS_THETA1_BANDWIDTH:     read_data <= theta[1][2];
                mmc_regs_pkg::ADDRESS_TRACK_BLOCKS:         read_data <= {5'd0, track_blocks};
                mmc_regs_pkg::ADDRESS_TRACK_SETUP:          read_data <= {25'd0, track_update_shift, track_shift};
                mmc_regs_pkg::ADDRESS_TRACK_STATUS:         read_data <= {track_status[1], track_status[0]};
                mmc_regs_pkg::ADDRESS_TRACK_UPDATES:        read_data <= {updates[1], updates[0]};
                mmc_regs_pkg::ADDRESS_TRACK_SKIPPED:        read_data <= {acc_skipped[1], acc_skipped[0]};
                mmc_regs_pkg::ADDRESS_TRACK_LIMIT:          read_data <= {1'b0, track_step, 1'b0, track_window};
                mmc_regs_pkg::ADDRESS_TRACK_PAIRS:          read_data <= {7'd0, pairs_last[1], 7'd0, pairs_last[0]};
                mmc_regs_pkg::ADDRESS_REFERENCE0_GAIN:      read_data <= reference_theta[0][0];
                mmc_regs_pkg::ADDRESS_REFERENCE0_SKEW:      read_data <= reference_theta[0][1];
                mmc_regs_pkg::ADDRESS_REFERENCE0_BANDWIDTH: read_data <= reference_theta[0][2];
                mmc_regs_pkg::ADDRESS_REFERENCE1_GAIN:      read_data <= reference_theta[1][0];
                mmc_regs_pkg::ADDRESS_REFERENCE1_SKEW:      read_data <= reference_theta[1][1];
                mmc_regs_pkg::ADDRESS_REFERENCE1_BANDWIDTH: read_data <= reference_theta[1][2];
                mmc_regs_pkg::ADDRESS_ADC_SPI_STATUS:       read_data <= spi_word;
                mmc_regs_pkg::ADDRESS_ADC_PATTERN:          read_data <= pattern_word;
                mmc_regs_pkg::ADDRESS_SNAPSHOT_STATUS:      read_data <= snapshot_word;
                mmc_regs_pkg::ADDRESS_SNAPSHOT_ADDRESS:     read_data <= {18'd0, snapshot_converter, snapshot_address};
                mmc_regs_pkg::ADDRESS_SNAPSHOT_DATA:        read_data <= snapshot_free ? 32'(signed'(snapshot_data)) : '0;
                mmc_regs_pkg::ADDRESS_LINK_TRAINING:        read_data <= {24'd0, link_training};
                mmc_regs_pkg::ADDRESS_CAPTURE_REFERENCE:    read_data <= {capture_reference_taken[1], 7'd0, capture_reference[1],
                                                                         capture_reference_taken[0], 7'd0, capture_reference[0]};
                mmc_regs_pkg::ADDRESS_CAPTURE_PHASE:        read_data <= {phase_word[1], phase_word[0]};
                mmc_regs_pkg::ADDRESS_LANE_DELAY0_LOW:      read_data <= lane_delay_word[0][0];
                mmc_regs_pkg::ADDRESS_LANE_DELAY0_HIGH:     read_data <= lane_delay_word[0][1];
                mmc_regs_pkg::ADDRESS_LANE_DELAY1_LOW:      read_data <= lane_delay_word[1][0];
                mmc_regs_pkg::ADDRESS_LANE_DELAY1_HIGH:     read_data <= lane_delay_word[1][1];
                mmc_regs_pkg::ADDRESS_LANE_SLIP0:           read_data <= {8'd0, lane_slip[0]};
                mmc_regs_pkg::ADDRESS_LANE_SLIP1:           read_data <= {8'd0, lane_slip[1]};
                mmc_regs_pkg::ADDRESS_LANE_EDGE:            read_data <= {16'd0, lane_no_edge[1], lane_no_edge[0]};
                default:                                    read_data <= flash_valid ? flash_read_data : '0;
            endcase

endmodule
