// Cross-spectrum accumulator

module cal_accumulator (
    input  logic        proc_clk,
    input  logic        proc_rst,
    input  logic        tap_valid,
    input  logic        tap_first,
    input  logic        tap_half,
    input  logic [55:0] tap_data,
    input  logic        tap_clipped,
    input  logic        alignment_lost,

    input  logic        acc_clk,
    input  logic        acc_rst,

    input  logic        ctrl_clk,
    input  logic        ctrl_rst,
    input  logic        start,
    input  logic        cancel,
    input  logic [26:0] blocks,
    input  logic [3:0]  shift,
    input  logic        window,
    input  logic        clean_only,
    output logic        ready,
    output logic        busy,
    output logic        done,
    output logic        valid,
    output logic [15:0] clipped,
    output logic [15:0] skipped,
    input  logic [8:0]  read_step,
    input  logic [1:0]  read_sum,
    output logic [63:0] read_data
);

    // Reset all three sides together
    // A reset of any one domain resets the unit in every domain, so the FIFO
    // pointers and the start handshake always restart from one known state
    // and no side can wait on a level that the other side has lost. The
    // resets of the other two domains reach each side through a synchronizer,
    // so they clear its flops on its own clock edges.
    logic [1:0] proc_far_rst, acc_far_rst, ctrl_far_rst;
    logic       proc_side_rst, acc_side_rst, ctrl_side_clear;

    sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) proc_reset_sync (
        .clk (proc_clk),
        .rst (proc_rst),
        .d   ({acc_rst, ctrl_rst}),
        .q   (proc_far_rst)
    );

    reset_sync proc_reset (
        .clk    (proc_clk),
        .rst_in (proc_rst || proc_far_rst != 2'b00),
        .rst    (proc_side_rst)
    );

    sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) acc_reset_sync (
        .clk (acc_clk),
        .rst (acc_rst),
        .d   ({proc_rst, ctrl_rst}),
        .q   (acc_far_rst)
    );

    reset_sync acc_reset (
        .clk    (acc_clk),
        .rst_in (acc_rst || acc_far_rst != 2'b00),
        .rst    (acc_side_rst)
    );

    // Clear the control side on a control edge
    // The sequencer is not reset with the flags and reads them in every
    // cycle, so a far reset clears them as a synchronous clear. The settings
    // of a run are left alone, because no side reads them before a start.
    sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) ctrl_reset_sync (
        .clk (ctrl_clk),
        .rst (ctrl_rst),
        .d   ({proc_rst, acc_rst}),
        .q   (ctrl_far_rst)
    );

    assign ctrl_side_clear = (ctrl_far_rst != 2'b00);

    // Control side
    logic        run;
    logic        proc_up, proc_active, proc_abandoned;
    logic        acc_up, acc_busy, acc_finished;
    logic        proc_up_seen, proc_active_seen, proc_abandoned_seen;
    logic        acc_up_seen, acc_busy_seen, acc_finished_seen;
    logic [15:0] acc_clipped;
    logic        skip_toggle, skip_seen, skip_last;

    sync_2ff #(.WIDTH(3)) proc_state_sync (
        .clk (ctrl_clk),
        .rst (ctrl_rst),
        .d   ({proc_up, proc_active, proc_abandoned}),
        .q   ({proc_up_seen, proc_active_seen, proc_abandoned_seen})
    );

    sync_2ff #(.WIDTH(3)) acc_state_sync (
        .clk (ctrl_clk),
        .rst (ctrl_rst),
        .d   ({acc_up, acc_busy, acc_finished}),
        .q   ({acc_up_seen, acc_busy_seen, acc_finished_seen})
    );

    // Accept a start only when both far sides are up and show the last run over
    assign ready = !ctrl_side_clear && !run && proc_up_seen && acc_up_seen
                && !proc_active_seen && !proc_abandoned_seen && !acc_busy_seen && !acc_finished_seen;
    assign busy  = run;

    // Hold the settings of a run from its start
    // The far sides read them only after the run level has crossed, so each
    // crossing starts from a register of its own that is static for the run.
    // Keep their names for the crossing table, which names them as sources.
    (* keep *) logic [26:0] run_blocks;
    (* keep *) logic [3:0]  run_shift;
    (* keep *) logic        run_window;
    (* keep *) logic        run_clean;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            run_blocks <= '0;
            run_shift  <= '0;
            run_window <= 1'b0;
            run_clean  <= 1'b0;
        end else if (start && ready) begin
            run_blocks <= blocks;
            run_shift  <= shift;
            run_window <= window;
            run_clean  <= clean_only;
        end
    end

    // Take the clipped count once finished is seen, when it no longer changes
    // An abandoned or cancelled run ends with no done and valid low, as after
    // a reset. A cancel drops the run level, which the far sides follow as
    // they follow an abandonment: the input side stops taking blocks and
    // commits no partial one, and the sums go idle and drop what the FIFO
    // holds. The next start waits until both far sides show the run over.
    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            run     <= 1'b0;
            done    <= 1'b0;
            valid   <= 1'b0;
            clipped <= '0;
        end else begin
            done <= 1'b0;
            if (ctrl_side_clear) begin
                run     <= 1'b0;
                valid   <= 1'b0;
                clipped <= '0;
            end else if (start && ready) begin
                run     <= 1'b1;
                valid   <= 1'b0;
                clipped <= '0;
            end else if (run && (cancel || proc_abandoned_seen)) begin
                run <= 1'b0;
            end else if (run && acc_finished_seen) begin
                run     <= 1'b0;
                done    <= 1'b1;
                valid   <= 1'b1;
                clipped <= acc_clipped;
            end
        end
    end

    // Count the clipped blocks passed over, up to 65535
    // The processing side flips its toggle at most once a block and never
    // after the commit that ends the run, a whole block of sums ahead of
    // finished, so the count is final at done and holds to the next start.
    sync_2ff skip_sync (
        .clk (ctrl_clk),
        .rst (ctrl_rst),
        .d   (skip_toggle),
        .q   (skip_seen)
    );

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            skip_last <= 1'b0;
            skipped   <= '0;
        end else begin
            skip_last <= skip_seen;
            if (ctrl_side_clear || (start && ready))
                skipped <= '0;
            else if (run && skip_seen != skip_last && skipped != '1)
                skipped <= skipped + 16'd1;
        end
    end

    // Processing side
    logic        proc_run;
    logic [10:0] commit_pointer, read_pointer_seen;
    logic        fifo_write;
    logic [9:0]  fifo_write_address;
    logic [74:0] fifo_write_data;

    sync_2ff proc_run_sync (
        .clk (proc_clk),
        .rst (proc_side_rst),
        .d   (run),
        .q   (proc_run)
    );

    cal_acc_input input_side (
        .clk            (proc_clk),
        .rst            (proc_side_rst),
        .tap_valid      (tap_valid),
        .tap_first      (tap_first),
        .tap_half       (tap_half),
        .tap_data       (tap_data),
        .tap_clipped    (tap_clipped),
        .run            (proc_run),
        .alignment_lost (alignment_lost),
        .shift          (run_shift),
        .window         (run_window),
        .clean_only     (run_clean),
        .blocks         (run_blocks),
        .up             (proc_up),
        .active         (proc_active),
        .abandoned      (proc_abandoned),
        .skip_toggle    (skip_toggle),
        .read_pointer   (read_pointer_seen),
        .commit_pointer (commit_pointer),
        .fifo_write     (fifo_write),
        .fifo_address   (fifo_write_address),
        .fifo_data      (fifo_write_data)
    );

    // FIFO into the accumulator clock
    logic [10:0] read_pointer, commit_pointer_seen;
    logic [74:0] fifo_read_data;

    cal_acc_fifo fifo (
        .write_clk     (proc_clk),
        .write_enable  (fifo_write),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_clk      (acc_clk),
        .read_address  (read_pointer[9:0]),
        .read_data     (fifo_read_data)
    );

    // Register the commit pointer after its decode
    // The gray decode and the issue logic of the sums then take a cycle
    // each. A waiting block starts up to two cycles later, well within the
    // 6.45 us that the sums idle between taken blocks.
    gray_sync #(.WIDTH(11), .REGISTER_OUTPUT(1'b1)) commit_sync (
        .src_clk   (proc_clk),
        .src_rst   (proc_side_rst),
        .src_count (commit_pointer),
        .dst_clk   (acc_clk),
        .dst_rst   (acc_side_rst),
        .dst_count (commit_pointer_seen)
    );

    gray_sync #(.WIDTH(11)) read_sync (
        .src_clk   (acc_clk),
        .src_rst   (acc_side_rst),
        .src_count (read_pointer),
        .dst_clk   (proc_clk),
        .dst_rst   (proc_side_rst),
        .dst_count (read_pointer_seen)
    );

    // Accumulator side
    logic         acc_run;
    logic [8:0]   sum_address;
    logic         sum_write;
    logic [255:0] sum_write_data, sum_read_data;

    sync_2ff acc_run_sync (
        .clk (acc_clk),
        .rst (acc_side_rst),
        .d   (run),
        .q   (acc_run)
    );

    cal_acc_sums sums (
        .clk            (acc_clk),
        .rst            (acc_side_rst),
        .run            (acc_run),
        .blocks         (run_blocks),
        .up             (acc_up),
        .busy           (acc_busy),
        .finished       (acc_finished),
        .clipped        (acc_clipped),
        .commit_pointer (commit_pointer_seen),
        .read_pointer   (read_pointer),
        .fifo_data      (fifo_read_data),
        .sum_address    (sum_address),
        .sum_write      (sum_write),
        .sum_write_data (sum_write_data),
        .sum_read_data  (sum_read_data)
    );

    cal_acc_sum_ram sum_ram (
        .clk           (acc_clk),
        .address       (sum_address),
        .write_enable  (sum_write),
        .write_data    (sum_write_data),
        .read_data     (sum_read_data),
        .read_clk      (ctrl_clk),
        .read_step     (read_step),
        .read_sum      (read_sum),
        .read_sum_data (read_data)
    );

endmodule
