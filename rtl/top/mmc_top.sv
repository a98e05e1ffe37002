// Mismatch corrector top level

// Unused outputs of primitives and units are left open by name
/* verilator lint_off PINCONNECTEMPTY */

module mmc_top #(
    parameter int START_LIMIT       = 26,
    parameter int TRAIN_CHECK_WORDS = 32768
) (
    input  logic        ref_clk,
    input  logic        rst_n,

    input  logic [3:0]  adc_dco,
    input  logic [15:0] adc_lane,

    output logic [15:0] link_lane,
    output logic [1:0]  link_clk,
    output logic [1:0]  link_frame,

    input  logic        host_sck,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output tri          host_miso,

    output logic        adc_spi_sck,
    output logic [3:0]  adc_spi_cs_n,
    output logic        adc_spi_mosi,
    input  logic        adc_spi_miso,
    output logic [3:0]  adc_rst_n,
    output logic [1:0]  cal_inject,
    output logic [1:0]  cal_shape,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,

    output logic [1:0]  status_led
);

    logic board_rst;
    assign board_rst = !rst_n;

    // Clocks and resets
    logic left_proc_clk, left_link_eclk, left_link_rst, left_rst;
    logic right_proc_clk, right_link_eclk, right_link_rst, right_rst;
    logic acc_clk, acc_rst;
    logic ctrl_clk, ctrl_rst;
    logic soft_reset_valid, soft_reset_ready;
    logic [mmc_regs_pkg::RESET_BITS-1:0] soft_reset_mask;
    logic left_lock, right_lock, control_lock, clocks_ready, right_phase_fault;

    mmc_clocks clocks (
        .ref_clk            (ref_clk),
        .board_rst          (board_rst),
        .left_clk           (left_proc_clk),
        .left_eclk          (left_link_eclk),
        .left_link_rst      (left_link_rst),
        .left_rst           (left_rst),
        .right_clk          (right_proc_clk),
        .right_eclk         (right_link_eclk),
        .right_link_rst     (right_link_rst),
        .right_rst          (right_rst),
        .accumulator_clk    (acc_clk),
        .accumulator_rst    (acc_rst),
        .control_clk        (ctrl_clk),
        .control_rst        (ctrl_rst),
        .soft_reset_valid   (soft_reset_valid),
        .soft_reset_ready   (soft_reset_ready),
        .soft_reset_mask    (soft_reset_mask),
        .left_lock          (left_lock),
        .right_lock         (right_lock),
        .control_lock       (control_lock),
        .clocks_ready       (clocks_ready),
        .right_phase_fault  (right_phase_fault)
    );

    // Host port and registers
    logic        access_valid, access_write;
    logic [6:0]  access_address;
    logic [31:0] access_data, read_data;
    logic        host_miso_bit, host_miso_enable;

    host_spi host (
        .board_rst      (board_rst),
        .sck            (host_sck),
        .cs_n           (host_cs_n),
        .mosi           (host_mosi),
        .miso           (host_miso_bit),
        .miso_enable    (host_miso_enable),
        .clk            (ctrl_clk),
        .rst            (ctrl_rst),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .read_data      (read_data)
    );

    assign host_miso = host_miso_enable ? host_miso_bit : 1'bz;

    logic [31:0] status;
    logic [mmc_regs_pkg::STATUS_BITS-1:0] status_levels, status_seen;
    logic [1:0]  active_bank, active_bank_seen;
    logic        sync_pulse;
    logic [3:0]  bank_request;
    logic [1:0]  coef_we;
    logic        coef_bank;
    logic [9:0]  coef_addr;
    logic [71:0] coef_wdata;
    logic [3:0]  converter_reset;
    logic [1:0]  calibrating, injection_shape, train_start, reference_clear;
    logic [7:0]  link_training;
    logic [1:0]  block_toggle, block_tick;

    // Control plane signals
    logic        sequence_valid, sequence_refused, sequence_busy, sequence_failed, sequence_sync;
    logic        sequence_timeout;
    logic        sequence_restarted;
    logic [3:0]  sequence_command, sequence_state, passes_done;
    logic [3:0]  cal_passes, cal_shift;
    logic [26:0] cal_blocks;
    logic        cal_window, cal_two_spectra;
    logic [15:0] cal_settle;
    logic [1:0]  sequence_inject, sequence_shape, sequence_train;
    logic        request_valid, request_chain, request_bank, owns_banks, owns_spi;
    logic        build_start, build_chain, build_bank, build_busy, build_done;
    logic        build_we, build_coef_chain, build_coef_bank;
    logic [9:0]  build_addr;
    logic [71:0] build_wdata;
    logic signed [31:0] build_theta [3];
    logic [1:0]  acc_start, acc_cancel, acc_track;
    logic        acc_read_select;
    logic [1:0]  acc_ready, acc_busy, acc_done, acc_valid;
    logic [15:0] acc_clipped [2];
    logic [63:0] acc_read_data [2];

    logic        solver_valid, solver_input, solver_busy, solver_done;
    logic [1:0]  solver_command, solver_shape, solver_changed;
    logic [8:0]  sum_step, solver_sum_step, track_sum_step;
    logic [1:0]  sum_part, solver_sum_part, track_sum_part;
    logic signed [31:0] theta [2][3];
    logic signed [31:0] reference_theta [2][3];
    logic [1:0]  no_reference;
    logic        cal_commit, theta_commit, banks_known;
    logic signed [31:0] solver_theta [2][3];
    logic signed [31:0] track_result [3];
    logic        tracking, track_begin, track_start, track_abort, track_select, track_busy, track_done;
    logic        track_changed, track_rejected, track_few, track_clamped, track_at_window, track_correlated;
    logic [2:0]  track_state [2];
    logic [2:0]  track_held;
    logic [8:0]  track_pairs;
    logic [1:0]  track_abandoned, track_report;
    logic [26:0] track_blocks;
    logic [3:0]  track_shift;
    logic [2:0]  track_update_shift;
    logic [14:0] track_window, track_step;
    logic [15:0] acc_skipped [2];
    logic        build_drop;
    logic [9:0]  qualified [2];
    logic [1:0]  tilt_missing, injection_missing, saturated;
    logic [11:0] rom_address_a, rom_address_b, solver_rom_address, track_rom_address;
    logic [35:0] rom_data_a, rom_data_b;
    logic        theta_rst;
    logic        seq_spi_valid, host_spi_valid, spi_refused, spi_busy;
    logic [1:0]  seq_spi_converter, host_spi_converter;
    logic [23:0] seq_spi_frame, host_spi_frame;
    logic [7:0]  spi_received;
    logic [3:0]  test_pattern, pattern_unknown;
    logic [1:0]  pattern_lost;
    logic        snapshot_trigger;
    logic [3:0]  snapshot_mask, snapshot_running, snapshot_complete, snapshot_abandoned, snapshot_trained;
    logic [7:0]  snapshot_refused;
    logic [1:0]  snapshot_converter;
    logic [11:0] snapshot_address;
    logic [15:0] snapshot_data;
    logic        flash_valid, flash_write;
    logic [2:0]  flash_register;
    logic [31:0] flash_write_data, flash_read_data;
    logic [1:0]  side_word_rst, side_word_ready;
    logic [1:0]  clock180_active, word_clock_seen;
    logic [15:0] side_word_a [2], side_word_b [2];
    logic [7:0]  capture_reference [2], capture_phase [2], lane_no_edge [2];
    logic [1:0]  capture_reference_taken;
    logic [2:0]  capture_pairing [2];
    logic [55:0] lane_delay [2];
    logic [23:0] lane_slip [2];

    mmc_regs regs (
        .clk                     (ctrl_clk),
        .rst                     (ctrl_rst),
        .access_valid            (access_valid),
        .access_write            (access_write),
        .access_address          (access_address),
        .access_data             (access_data),
        .read_data               (read_data),
        .status_in               (status),
        .clocks_ready            (status_seen[mmc_regs_pkg::STATUS_CLOCKS_READY]),
        .active_bank             (active_bank_seen),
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
        .calibrating             (calibrating),
        .injection_shape         (injection_shape),
        .train_start             (train_start),
        .reference_clear         (reference_clear),
        .link_training           (link_training),
        .reset_valid             (soft_reset_valid),
        .reset_ready             (soft_reset_ready),
        .reset_mask              (soft_reset_mask),
        .sequence_valid          (sequence_valid),
        .sequence_command        (sequence_command),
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
        .sequence_inject         (sequence_inject),
        .sequence_shape          (sequence_shape),
        .sequence_sync           (sequence_sync),
        .sequence_train          (sequence_train),
        .request_valid           (request_valid),
        .request_chain           (request_chain),
        .request_bank            (request_bank),
        .owns_banks              (owns_banks),
        .owns_spi                (owns_spi),
        .track_blocks            (track_blocks),
        .track_shift             (track_shift),
        .track_update_shift      (track_update_shift),
        .track_window            (track_window),
        .track_step              (track_step),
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
        .reference_theta         (reference_theta),
        .no_reference            (no_reference),
        .build_we                (build_we && !build_drop),
        .build_chain             (build_coef_chain),
        .build_bank              (build_coef_bank),
        .build_addr              (build_addr),
        .build_wdata             (build_wdata),
        .theta                   (theta),
        .qualified               (qualified),
        .changed                 (solver_changed),
        .saturated               (saturated),
        .tilt_missing            (tilt_missing),
        .injection_missing       (injection_missing),
        .acc_busy                (acc_busy),
        .acc_done                (acc_done),
        .acc_clipped             (acc_clipped),
        .spi_valid               (host_spi_valid),
        .spi_converter           (host_spi_converter),
        .spi_frame               (host_spi_frame),
        .spi_refused             (spi_refused),
        .spi_busy                (spi_busy),
        .spi_received            (spi_received),
        .pattern_flags           (test_pattern),
        .pattern_unknown         (pattern_unknown),
        .snapshot_trigger        (snapshot_trigger),
        .snapshot_mask           (snapshot_mask),
        .snapshot_running        (snapshot_running),
        .snapshot_complete       (snapshot_complete),
        .snapshot_abandoned      (snapshot_abandoned),
        .snapshot_trained        (snapshot_trained),
        .snapshot_refused        (snapshot_refused),
        .snapshot_converter      (snapshot_converter),
        .snapshot_address        (snapshot_address),
        .snapshot_data           (snapshot_data),
        .flash_valid             (flash_valid),
        .flash_write             (flash_write),
        .flash_register          (flash_register),
        .flash_write_data        (flash_write_data),
        .flash_read_data         (flash_read_data),
        .capture_reference       (capture_reference),
        .capture_reference_taken (capture_reference_taken),
        .capture_phase           (capture_phase),
        .capture_pairing         (capture_pairing),
        .lane_delay              (lane_delay),
        .lane_slip               (lane_slip),
        .lane_no_edge            (lane_no_edge),
        .word_clock_runs         (word_clock_seen)
    );

    // Take the training blocks at each sync
    // The links read the value only at the first data frame after the sync,
    // 853 frames later, so it crosses as a static level.
    logic [7:0] training_blocks;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst)
        if (ctrl_rst)
            training_blocks <= '0;
        else if (sync_pulse)
            training_blocks <= link_training;

    assign cal_inject = calibrating;
    assign cal_shape  = injection_shape;

    sequencer #(
        .START_LIMIT (START_LIMIT)
    ) sequence_control (
        .clk             (ctrl_clk),
        .rst             (ctrl_rst),
        .command_valid   (sequence_valid),
        .command         (sequence_command),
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
        .active_bank     (active_bank_seen),
        .bank_request    (bank_request),
        .request_valid   (request_valid),
        .request_chain   (request_chain),
        .request_bank    (request_bank),
        .cal_commit      (cal_commit),
        .theta_commit    (theta_commit),
        .owns_banks      (owns_banks),
        .spi_valid       (seq_spi_valid),
        .spi_converter   (seq_spi_converter),
        .spi_frame       (seq_spi_frame),
        .spi_busy        (spi_busy),
        .owns_spi        (owns_spi),
        .pattern_unknown (pattern_unknown),
        .train_start     (sequence_train),
        .train_busy      (status_seen[mmc_regs_pkg::STATUS_TRAIN_BUSY +: 2]),
        .trained         (status_seen[mmc_regs_pkg::STATUS_TRAINED +: 2]),
        .train_error     (status_seen[mmc_regs_pkg::STATUS_TRAIN_ERROR +: 2]),
        .sync            (sequence_sync),
        .running         (status_seen[mmc_regs_pkg::STATUS_RUN +: 2]),
        .alignment_lost  (status_seen[mmc_regs_pkg::STATUS_ALIGNMENT_LOST +: 2]),
        .block_tick      (block_tick)
    );

    // Theta survives a control reset and is cleared by the board reset only
    reset_sync theta_reset (
        .clk    (ctrl_clk),
        .rst_in (board_rst),
        .rst    (theta_rst)
    );

    cal_solver solver (
        .clk               (ctrl_clk),
        .rst               (ctrl_rst),
        .command_valid     (solver_valid),
        .command           (solver_command),
        .input_select      (solver_input),
        .shape             (solver_shape),
        .blocks            (cal_blocks),
        .clipped           (acc_clipped[acc_read_select]),
        .shift             (cal_shift),
        .busy              (solver_busy),
        .done              (solver_done),
        .sum_step          (solver_sum_step),
        .sum_part          (solver_sum_part),
        .sum_data          (acc_read_data[acc_read_select]),
        .rom_address       (solver_rom_address),
        .rom_data          (rom_data_a),
        .theta             (theta),
        .theta_new         (solver_theta),
        .qualified         (qualified),
        .changed           (solver_changed),
        .tilt_missing      (tilt_missing),
        .injection_missing (injection_missing),
        .saturated         (saturated)
    );

    cal_theta theta_store (
        .clk              (ctrl_clk),
        .rst              (theta_rst),
        .solver_theta     (solver_theta),
        .calibrate_commit (cal_commit),
        .track_commit     (theta_commit),
        .commit_input     (request_chain),
        .commit_bank      (request_bank),
        .track_theta      (track_result),
        .banks_known      (banks_known),
        .active_bank      (active_bank_seen),
        .theta            (theta),
        .reference_theta  (reference_theta),
        .no_reference     (no_reference)
    );

    // Tracking solver on the input that the sequencer serves
    logic signed [31:0] track_theta [3], track_reference [3];

    for (genvar term = 0; term < 3; term++) begin : track_words
        assign track_theta[term]     = track_select ? theta[1][term] : theta[0][term];
        assign track_reference[term] = track_select ? reference_theta[1][term] : reference_theta[0][term];
    end

    cal_track tracker (
        .clk          (ctrl_clk),
        .rst          (ctrl_rst),
        .start        (track_start),
        .abort        (track_abort),
        .blocks       (track_blocks),
        .update_shift (track_update_shift),
        .window_bits  (track_window),
        .step_bits    (track_step),
        .saturated    (acc_clipped[track_select] != 16'd0),
        .theta        (track_theta),
        .reference    (track_reference),
        .busy         (track_busy),
        .done         (track_done),
        .sum_step     (track_sum_step),
        .sum_part     (track_sum_part),
        .sum_data     (acc_read_data[acc_read_select]),
        .rom_address  (track_rom_address),
        .rom_data     (rom_data_a),
        .result       (track_result),
        .changed      (track_changed),
        .pairs        (track_pairs),
        .few          (track_few),
        .held         (track_held),
        .rejected     (track_rejected),
        .clamped      (track_clamped),
        .at_window    (track_at_window),
        .correlated   (track_correlated)
    );

    // Share the basis port and the sum read port between the two solvers,
    // which the sequencer never runs together
    assign rom_address_a = track_busy ? track_rom_address : solver_rom_address;
    assign sum_step      = track_busy ? track_sum_step : solver_sum_step;
    assign sum_part      = track_busy ? track_sum_part : solver_sum_part;

    cal_basis_rom basis (
        .clk       (ctrl_clk),
        .address_a (rom_address_a),
        .data_a    (rom_data_a),
        .address_b (rom_address_b),
        .data_b    (rom_data_b)
    );

    // Build from the tracking result or the words that the calibration
    // solver holds, selected term by term because Icarus takes no
    // conditional of whole unpacked arrays
    for (genvar term = 0; term < 3; term++) begin : builder_theta
        assign build_theta[term] = tracking ? track_result[term] : solver_theta[build_chain][term];
    end

    cal_builder builder (
        .clk          (ctrl_clk),
        .rst          (ctrl_rst),
        .start        (build_start),
        .chain_select (build_chain),
        .bank         (build_bank),
        .theta        (build_theta),
        .busy         (build_busy),
        .done         (build_done),
        .rom_address  (rom_address_b),
        .rom_data     (rom_data_b),
        .coef_we      (build_we),
        .coef_chain   (build_coef_chain),
        .coef_bank    (build_coef_bank),
        .coef_addr    (build_addr),
        .coef_wdata   (build_wdata)
    );

    adc_spi_master converter_setup (
        .clk                 (ctrl_clk),
        .rst                 (ctrl_rst),
        .host_valid          (host_spi_valid),
        .host_converter      (host_spi_converter),
        .host_frame          (host_spi_frame),
        .host_refused        (spi_refused),
        .sequencer_valid     (seq_spi_valid),
        .sequencer_converter (seq_spi_converter),
        .sequencer_frame     (seq_spi_frame),
        .sequencer_owns      (owns_spi),
        .busy                (spi_busy),
        .received            (spi_received),
        .sck                 (adc_spi_sck),
        .mosi                (adc_spi_mosi),
        .cs_n                (adc_spi_cs_n),
        .miso                (adc_spi_miso)
    );

    // Watch the setup frames for the test pattern of each converter
    // The converters keep their setup through a control reset, so the flags
    // are reset by the board reset only, which leaves every setting unknown
    // until a frame writes or reads it back.
    adc_test_pattern pattern_watch (
        .clk          (ctrl_clk),
        .rst          (theta_rst),
        .sck          (adc_spi_sck),
        .mosi         (adc_spi_mosi),
        .miso         (adc_spi_miso),
        .cs_n         (adc_spi_cs_n),
        .test_pattern (test_pattern),
        .unknown      (pattern_unknown)
    );

    // Register each side's level for the links
    // A read-back can set a flag and clear its unknown bit on one edge, and
    // a gate between those flops and the link synchronizer could glitch.
    always_ff @(posedge ctrl_clk or posedge theta_rst)
        if (theta_rst)
            pattern_lost <= '1;
        else
            for (int side = 0; side < 2; side++)
                pattern_lost[side] <= |(test_pattern[2*side +: 2] | pattern_unknown[2*side +: 2]);

    flash_port flash (
        .clk             (ctrl_clk),
        .rst             (ctrl_rst),
        .access_valid    (flash_valid),
        .access_write    (flash_write),
        .access_register (flash_register),
        .access_data     (flash_write_data),
        .read_data       (flash_read_data),
        .flash_cs_n      (flash_cs_n),
        .flash_mosi      (flash_mosi),
        .flash_miso      (flash_miso)
    );

    // Sides. The vector names sort after the left and right names, which the
    // netlist then keeps for the clock nets in the constraints and reports.
    logic [1:0]  side_proc_clk, side_proc_rst, side_link_rst;
    logic [1:0]  side_link_eclk;
    logic [10:0] sched_count [2];
    logic [1:0]  sched_run, sched_start;
    logic [2:0]  beat_count [2];
    logic [2:0]  beat_choice;
    logic        beat_valid;
    logic        strobe_toggle;
    logic        sync_request;
    logic [1:0]  alignment_lost, header_lost, trained, train_busy, train_error, phase_error;
    logic [1:0]  chain_order_error, link_order_error;
    logic [3:0]  ramp_ok;
    logic [7:0]  left_fraction;
    logic        left_fraction_valid;
    logic        reference_wait;

    assign side_proc_clk   = {right_proc_clk, left_proc_clk};

    // Name the converter clocks for the constraint file
    // These nets only carry the names that the clock constraints refer to.
    logic [1:0] side_adc_eclk, side_word_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       left_adc_eclk, left_word_clk, right_adc_eclk, right_word_clk;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {right_adc_eclk, left_adc_eclk} = side_adc_eclk;
    assign {right_word_clk, left_word_clk} = side_word_clk;
    assign side_proc_rst   = {right_rst, left_rst};
    assign side_link_rst   = {right_link_rst, left_link_rst};
    assign side_link_eclk  = {right_link_eclk, left_link_eclk};

    // Sync into the left side, which strobes the right
    pulse_sync sync_to_left (
        .src_clk   (ctrl_clk),
        .src_rst   (ctrl_rst),
        .src_pulse (sync_pulse),
        .src_busy  (),
        .dst_clk   (left_proc_clk),
        .dst_rst   (left_rst),
        .dst_pulse (sync_request)
    );

    schedule_left left_schedule (
        .clk           (left_proc_clk),
        .clock_rst     (left_link_rst),
        .rst           (left_rst),
        .sync_request  (sync_request),
        .beat_count    (beat_count[0]),
        .beat_choice   (beat_choice),
        .beat_valid    (beat_valid),
        .strobe_toggle (strobe_toggle),
        .sched_count   (sched_count[0]),
        .sched_run     (sched_run[0]),
        .sched_start   (sched_start[0])
    );

    schedule_right right_schedule (
        .clk           (right_proc_clk),
        .clock_rst     (right_link_rst),
        .rst           (right_rst),
        .strobe_toggle (strobe_toggle),
        .beat_count    (beat_count[1]),
        .sched_count   (sched_count[1]),
        .sched_run     (sched_run[1]),
        .sched_start   (sched_start[1])
    );

    for (genvar side = 0; side < 2; side++) begin : sides
        logic [10:0] chain_count;
        logic        chain_run, chain_valid;
        logic [31:0] chain_word;
        // The right side beat choice is measured but not used
        /* verilator lint_off UNUSEDSIGNAL */
        logic [2:0]  side_beat_choice;
        logic        side_beat_valid;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [1:0]  conv_reset, conv_reset_request;
        logic        calibrating_seen, pattern_seen, train_request, clear_request;
        logic [7:0]  training_seen;
        logic [7:0]  reference_fraction, reference_fraction_seen;
        logic        reference_taken;
        logic [7:0]  side_fraction;
        logic        side_fraction_valid, side_reference_wait;
        logic        out_valid, out_frame, out_frame_sat, out_live;
        logic [31:0] out_word;
        logic [23:0] out_index;
        logic        frame_bank;
        logic        bank;

        // The link sends the frame clip flag only
        /* verilator lint_off UNUSEDSIGNAL */
        logic        out_sat;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        tap_valid, tap_first, tap_half, tap_clipped;
        logic [55:0] tap_data;
        logic [1:0]  clock_active;
        logic        side_trained, side_train_busy, side_train_error;
        logic        trained_level, busy_level, error_level, word_clock_level;

        link_tx link (
            .clk            (side_proc_clk[side]),
            .rst            (side_proc_rst[side]),
            .link_rst       (side_link_rst[side]),
            .eclk           (side_link_eclk[side]),
            .sched_count    (chain_count),
            .out_valid      (out_valid),
            .out_word       (out_word),
            .out_frame      (out_frame),
            .out_frame_sat  (out_frame_sat),
            .out_live       (out_live),
            .out_index      (out_index),
            .frame_bank     (frame_bank),
            .alignment_lost  (alignment_lost[side]),
            .calibrating     (calibrating_seen),
            .training_blocks (training_seen),
            .test_pattern    (pattern_seen),
            .lane            (link_lane[8*side +: 8]),
            .frame           (link_frame[side]),
            .link_clk        (link_clk[side]),
            .order_error     (link_order_error[side]),
            .header_lost     (header_lost[side])
        );

        // Control levels and pulses into this side
        sync_2ff #(.WIDTH(12)) control_levels (
            .clk (side_proc_clk[side]),
            .rst (side_proc_rst[side]),
            .d   ({training_blocks, pattern_lost[side], calibrating[side], converter_reset[2*side +: 2]}),
            .q   ({training_seen, pattern_seen, calibrating_seen, conv_reset_request})
        );

        pulse_sync train_sync (
            .src_clk   (ctrl_clk),
            .src_rst   (ctrl_rst),
            .src_pulse (train_start[side]),
            .src_busy  (),
            .dst_clk   (side_proc_clk[side]),
            .dst_rst   (side_proc_rst[side]),
            .dst_pulse (train_request)
        );

        pulse_sync clear_sync (
            .src_clk   (ctrl_clk),
            .src_rst   (ctrl_rst),
            .src_pulse (reference_clear[side]),
            .src_busy  (),
            .dst_clk   (side_proc_clk[side]),
            .dst_rst   (side_proc_rst[side]),
            .dst_pulse (clear_request)
        );

        // Keep this instance name after "link". Placement hands out bank edge
        // clocks in the name order of the netlist, and the bridged link clock
        // must take its index in both banks of the side before the capture.
        capture_side #(
            .FOLLOW            (side == 1),
            .TRAIN_CHECK_WORDS (TRAIN_CHECK_WORDS)
        ) receiver (
            .dco             (adc_dco[2*side +: 2]),
            .lane            (adc_lane[8*side +: 8]),
            .conv_reset      (conv_reset),
            .clk             (side_proc_clk[side]),
            .rst             (side_proc_rst[side]),
            .clock_rst       (side_link_rst[side]),
            .beat_count      (beat_count[side]),
            .sched_count     (sched_count[side]),
            .sched_run       (sched_run[side]),
            .sched_start     (sched_start[side]),
            .chain_count     (chain_count),
            .chain_run       (chain_run),
            .chain_valid     (chain_valid),
            .chain_word      (chain_word),
            .beat_choice     (side_beat_choice),
            .beat_valid      (side_beat_valid),
            .train_start     (train_request),
            .train_busy      (side_train_busy),
            .trained         (side_trained),
            .train_error     (side_train_error),
            .ramp_ok         (ramp_ok[2*side +: 2]),
            .conv_reset_req  (conv_reset_request),
            .conv_reset_ack  (),
            .reference_clear (clear_request),
            .alignment_lost  (alignment_lost[side]),
            .phase_error     (phase_error[side]),
            .clock_active    (clock_active),
            .word_phase      (),
            .phase_offset    (capture_phase[side]),
            .lane_delay      (lane_delay[side]),
            .lane_slip       (lane_slip[side]),
            .lane_no_edge    (lane_no_edge[side]),
            .pair_select     (capture_pairing[side]),
            .reference_fraction  (reference_fraction),
            .reference_taken     (reference_taken),
            .published_fraction  (side_fraction),
            .published_valid     (side_fraction_valid),
            .left_fraction       (left_fraction),
            .left_fraction_valid (left_fraction_valid),
            .reference_wait      (side_reference_wait),
            .edge_clk        (side_adc_eclk[side]),
            .word_clk        (side_word_clk[side]),
            .word_rst        (side_word_rst[side]),
            .word_ready      (side_word_ready[side]),
            .word_a          (side_word_a[side]),
            .word_b          (side_word_b[side])
        );

        assign adc_rst_n[2*side +: 2] = ~conv_reset;

        // Register the capture levels that the control synchronizers take
        // The capture forms them in gates of several processing flops, which
        // can glitch into a first stage.
        always_ff @(posedge side_proc_clk[side] or posedge side_proc_rst[side])
            if (side_proc_rst[side]) begin
                trained_level    <= 1'b0;
                busy_level       <= 1'b0;
                error_level      <= 1'b0;
                word_clock_level <= 1'b0;
            end else begin
                trained_level    <= side_trained;
                busy_level       <= side_train_busy;
                error_level      <= side_train_error;
                word_clock_level <= clock_active[0];
            end

        assign trained[side]     = trained_level;
        assign train_busy[side]  = busy_level;
        assign train_error[side] = error_level;

        // Bring the clock activity over, the phase-180 bit through STATUS
        assign clock180_active[side] = clock_active[1];

        sync_2ff word_clock_crossing (
            .clk (ctrl_clk),
            .rst (ctrl_rst),
            .d   (word_clock_level),
            .q   (word_clock_seen[side])
        );

        // Bring the reference over to the registers
        sync_2ff #(.WIDTH(9)) reference_crossing (
            .clk (ctrl_clk),
            .rst (ctrl_rst),
            .d   ({reference_taken, reference_fraction}),
            .q   ({capture_reference_taken[side], reference_fraction_seen})
        );

        assign capture_reference[side] = capture_reference_taken[side] ? reference_fraction_seen : '0;

        // The left side chooses the beat for both
        if (side == 0) begin : beat
            assign beat_choice = side_beat_choice;
            assign beat_valid  = side_beat_valid;
        end

        // The right side takes its sample zero from the left start fraction
        if (side == 0) begin : leader
            assign left_fraction       = side_fraction;
            assign left_fraction_valid = side_fraction_valid;

            // The left never waits for a fraction
            /* verilator lint_off UNUSEDSIGNAL */
            logic wait_unused;
            assign wait_unused = side_reference_wait;
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : follower
            assign reference_wait = side_reference_wait;

            // The right publishes nothing
            /* verilator lint_off UNUSEDSIGNAL */
            logic fraction_unused;
            assign fraction_unused = ^{side_fraction, side_fraction_valid};
            /* verilator lint_on UNUSEDSIGNAL */
        end

        chain chain (
            .clk           (side_proc_clk[side]),
            .rst           (side_proc_rst[side]),
            .sched_count   (chain_count),
            .sched_run     (chain_run),
            .in_valid      (chain_valid),
            .in_word       (chain_word),
            .out_valid     (out_valid),
            .out_word      (out_word),
            .out_sat       (out_sat),
            .out_frame     (out_frame),
            .out_frame_sat (out_frame_sat),
            .out_live      (out_live),
            .out_index     (out_index),
            .out_bank      (frame_bank),
            .coef_clk      (ctrl_clk),
            .coef_we       (coef_we[side]),
            .coef_bank     (coef_bank),
            .coef_addr     (coef_addr),
            .coef_wdata    (coef_wdata),
            .bank_req      (bank_request[2*side +: 2]),
            .active_bank   (bank),
            .tap_valid     (tap_valid),
            .tap_first     (tap_first),
            .tap_half      (tap_half),
            .tap_data      (tap_data),
            .tap_clipped   (tap_clipped),
            .order_error   (chain_order_error[side])
        );

        assign active_bank[side] = bank;

        cal_accumulator accumulator (
            .proc_clk       (side_proc_clk[side]),
            .proc_rst       (side_proc_rst[side]),
            .tap_valid      (tap_valid),
            .tap_first      (tap_first),
            .tap_half       (tap_half),
            .tap_data       (tap_data),
            .tap_clipped    (tap_clipped),
            .alignment_lost (header_lost[side]),
            .acc_clk        (acc_clk),
            .acc_rst        (acc_rst),
            .ctrl_clk       (ctrl_clk),
            .ctrl_rst       (ctrl_rst),
            .start          (acc_start[side]),
            .cancel         (acc_cancel[side]),
            .blocks         (acc_track[side] ? track_blocks : cal_blocks),
            .shift          (acc_track[side] ? track_shift : cal_shift),
            .window         (acc_track[side] || cal_window),
            .clean_only     (acc_track[side]),
            .ready          (acc_ready[side]),
            .busy           (acc_busy[side]),
            .done           (acc_done[side]),
            .valid          (acc_valid[side]),
            .clipped        (acc_clipped[side]),
            .skipped        (acc_skipped[side]),
            .read_step      (sum_step),
            .read_sum       (sum_part),
            .read_data      (acc_read_data[side])
        );

        // Block ticks for the sequencer from each side's tap stream. The
        // toggle has no reset, so a processing reset never fakes a block.
        begin : blocks
            /* verilator lint_off PROCASSINIT */
            logic toggle = 1'b0;
            /* verilator lint_on PROCASSINIT */

            always_ff @(posedge side_proc_clk[side])
                if (tap_valid && tap_first)
                    toggle <= !toggle;

            assign block_toggle[side] = toggle;
        end
    end

    // Snapshots of the converter words
    snapshot snapshots (
        .clk            (ctrl_clk),
        .rst            (ctrl_rst),
        .trigger_valid  (snapshot_trigger),
        .trigger_mask   (snapshot_mask),
        .running        (snapshot_running),
        .complete       (snapshot_complete),
        .abandoned      (snapshot_abandoned),
        .trained        (snapshot_trained),
        .refused        (snapshot_refused),
        .read_converter (snapshot_converter),
        .read_address   (snapshot_address),
        .read_data      (snapshot_data),
        .word_clk       (side_word_clk),
        .word_rst       (side_word_rst),
        .word_ready     (side_word_ready),
        .word_a         (side_word_a),
        .word_b         (side_word_b)
    );

    // Status into the control clock
    assign status_levels[mmc_regs_pkg::STATUS_LEFT_LOCK]             = left_lock;
    assign status_levels[mmc_regs_pkg::STATUS_RIGHT_LOCK]            = right_lock;
    assign status_levels[mmc_regs_pkg::STATUS_CONTROL_LOCK]          = control_lock;
    assign status_levels[mmc_regs_pkg::STATUS_PHASE_FAULT]           = right_phase_fault;
    assign status_levels[mmc_regs_pkg::STATUS_CLOCKS_READY]          = clocks_ready;
    assign status_levels[mmc_regs_pkg::STATUS_RUN +: 2]              = sched_run;
    assign status_levels[mmc_regs_pkg::STATUS_CLOCK180_LEFT]         = clock180_active[0];
    assign status_levels[mmc_regs_pkg::STATUS_ACTIVE_BANK +: 2]      = active_bank;
    assign status_levels[mmc_regs_pkg::STATUS_BEAT_CHOSEN]           = beat_valid;
    assign status_levels[mmc_regs_pkg::STATUS_REFERENCE_WAIT]        = reference_wait;
    assign status_levels[mmc_regs_pkg::STATUS_ALIGNMENT_LOST +: 2]   = header_lost;
    assign status_levels[mmc_regs_pkg::STATUS_TRAINED +: 2]          = trained;
    assign status_levels[mmc_regs_pkg::STATUS_CHAIN_ORDER +: 2]      = chain_order_error;
    assign status_levels[mmc_regs_pkg::STATUS_LINK_ORDER +: 2]       = link_order_error;
    assign status_levels[mmc_regs_pkg::STATUS_WRITE_REFUSED]         = 1'b0;
    assign status_levels[mmc_regs_pkg::STATUS_TRAIN_BUSY +: 2]       = train_busy;
    assign status_levels[mmc_regs_pkg::STATUS_TRAIN_ERROR +: 2]      = train_error;
    assign status_levels[mmc_regs_pkg::STATUS_PHASE_ERROR +: 2]      = phase_error;
    assign status_levels[mmc_regs_pkg::STATUS_RAMP_OK +: 4]          = ramp_ok;
    assign status_levels[mmc_regs_pkg::STATUS_CLOCK180_RIGHT]        = clock180_active[1];

    sync_2ff #(.WIDTH(mmc_regs_pkg::STATUS_BITS)) status_sync (
        .clk (ctrl_clk),
        .rst (ctrl_rst),
        .d   (status_levels),
        .q   (status_seen)
    );

    assign status           = 32'(status_seen);
    assign active_bank_seen = status_seen[mmc_regs_pkg::STATUS_ACTIVE_BANK +: 2];

    // Lamps: clocks up, and both schedules running
    assign status_led[0] = clocks_ready;
    assign status_led[1] = &sched_run;

endmodule
