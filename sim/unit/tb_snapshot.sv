// Snapshot testbench

`timescale 1ns / 1ps

module tb_snapshot;

    localparam real PERIOD = 20.0;
    localparam int  DEPTH = 4096;

    localparam logic [6:0] ADDRESS_TRIGGER = 7'h28;
    localparam logic [6:0] ADDRESS_STATUS  = 7'h29;
    localparam logic [6:0] ADDRESS_ADDRESS = 7'h2a;
    localparam logic [6:0] ADDRESS_DATA    = 7'h2b;

    // A soft control reset lasts 64 reference cycles
    localparam int RESET_CYCLES = 32;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    // Word clocks of both sides, 100 MHz with a slight drift between them
    real  word_half [2];
    logic [1:0] word_clk = 2'b00;
    logic [1:0] word_stop = 2'b00;
    logic [1:0] word_rst = 2'b11;
    logic [1:0] word_ready = 2'b00;
    logic [1:0] trained_level = 2'b00;
    logic [15:0] word_a [2];
    logic [15:0] word_b [2];
    logic [15:0] count [2];
    longint words [2];

    initial begin
        word_half[0] = 5.0;
        word_half[1] = 5.0067;
        count[0] = 16'h7E00;
        count[1] = 16'hFC00;
        words[0] = 0;
        words[1] = 0;
        for (int s = 0; s < 2; s++) begin
            word_a[s] = '0;
            word_b[s] = '0;
        end
    end

    always begin
        #3.1;
        forever begin
            #(word_half[0]);
            if (!word_stop[0])
                word_clk[0] = ~word_clk[0];
        end
    end

    always begin
        #7.3;
        forever begin
            #(word_half[1]);
            if (!word_stop[1])
                word_clk[1] = ~word_clk[1];
        end
    end

    // Send a counting word pair on each side, phase-180 word the complement of the phase-0 word
    for (genvar s = 0; s < 2; s++) begin : side
        always @(posedge word_clk[s]) begin
            count[s] <= count[s] + 16'd1;
            words[s] <= words[s] + 1;
            word_a[s] <= word_rst[s] ? 16'd0 : count[s];
            word_b[s] <= word_rst[s] ? 16'd0 : ~count[s];
            word_ready[s] <= !word_rst[s] && trained_level[s];
        end
    end

    // Register access port
    logic        access_valid = 1'b0;
    logic        access_write = 1'b0;
    logic [6:0]  access_address = '0;
    logic [31:0] access_data = '0;
    logic [31:0] read_data;

    logic        snapshot_trigger;
    logic [3:0]  snapshot_mask;
    logic [3:0]  snapshot_running;
    logic [3:0]  snapshot_complete;
    logic [3:0]  snapshot_abandoned;
    logic [3:0]  snapshot_trained;
    logic [7:0]  snapshot_refused;
    logic [1:0]  snapshot_converter;
    logic [11:0] snapshot_address;
    logic [15:0] snapshot_data;

    // Tie-offs of the register file
    logic signed [31:0] theta [2][3];
    logic [9:0]  qualified [2];
    logic [15:0] acc_clipped [2];
    logic [7:0]  capture_reference [2];
    logic [7:0]  capture_phase [2];
    logic [2:0]  capture_pairing [2];
    logic [55:0] lane_delay [2];
    logic [23:0] lane_slip [2];
    logic [7:0]  lane_no_edge [2];

    initial begin
        for (int i = 0; i < 2; i++) begin
            for (int p = 0; p < 3; p++)
                theta[i][p] = '0;
            qualified[i] = '0;
            acc_clipped[i] = '0;
            capture_reference[i] = '0;
            capture_phase[i] = '0;
            capture_pairing[i] = '0;
            lane_delay[i] = '0;
            lane_slip[i] = '0;
            lane_no_edge[i] = '0;
        end
    end

    mmc_regs registers (
        .clk                     (clk),
        .rst                     (rst),
        .access_valid            (access_valid),
        .access_write            (access_write),
        .access_address          (access_address),
        .access_data             (access_data),
        .read_data               (read_data),
        .status_in               (32'd0),
        .clocks_ready            (1'b1),
        .active_bank             (2'b00),
        .block_toggle            (1'b0),
        .block_tick              (),
        .sync_pulse              (),
        .bank_request            (),
        .coef_we                 (),
        .coef_bank               (),
        .coef_addr               (),
        .coef_wdata              (),
        .converter_reset         (),
        .calibrating             (),
        .injection_shape         (),
        .train_start             (),
        .reference_clear         (),
        .link_training           (),
        .reset_valid             (),
        .reset_ready             (1'b1),
        .reset_mask              (),
        .sequence_valid          (),
        .sequence_command        (),
        .sequence_refused        (1'b0),
        .sequence_state          (4'd0),
        .sequence_busy           (1'b0),
        .sequence_failed         (1'b0),
        .sequence_restarted      (1'b0),
        .passes_done             (4'd0),
        .cal_passes              (),
        .cal_blocks              (),
        .cal_shift               (),
        .cal_window              (),
        .cal_two_spectra         (),
        .cal_settle              (),
        .sequence_inject         (2'b00),
        .sequence_shape          (2'b00),
        .sequence_sync           (1'b0),
        .sequence_train          (2'b00),
        .request_valid           (1'b0),
        .request_chain           (1'b0),
        .request_bank            (1'b0),
        .owns_banks              (1'b0),
        .owns_spi                (1'b0),
        .build_we                (1'b0),
        .build_chain             (1'b0),
        .build_bank              (1'b0),
        .build_addr              (10'd0),
        .build_wdata             (72'd0),
        .theta                   (theta),
        .qualified               (qualified),
        .changed                 (2'b00),
        .saturated               (2'b00),
        .tilt_missing            (2'b00),
        .injection_missing       (2'b00),
        .acc_busy                (2'b00),
        .acc_done                (2'b00),
        .acc_clipped             (acc_clipped),
        .spi_valid               (),
        .spi_converter           (),
        .spi_frame               (),
        .spi_refused             (1'b0),
        .spi_busy                (1'b0),
        .spi_received            (8'd0),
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
        .flash_valid             (),
        .flash_write             (),
        .flash_register          (),
        .flash_write_data        (),
        .flash_read_data         (32'd0),
        .capture_reference       (capture_reference),
        .capture_reference_taken (2'b00),
        .capture_phase           (capture_phase),
        .capture_pairing         (capture_pairing),
        .lane_delay              (lane_delay),
        .lane_slip               (lane_slip),
        .lane_no_edge            (lane_no_edge),
        .word_clock_runs         (2'b00)
    );

    snapshot dut (
        .clk            (clk),
        .rst            (rst),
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
        .word_clk       (word_clk),
        .word_rst       (word_rst),
        .word_ready     (word_ready),
        .word_a         (word_a),
        .word_b         (word_b)
    );

    string label = "snapshot";
    int passed = 0;
    int failed = 0;
    int bulk_read = 24;
    int control_reset = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
            $display("    ok   %s", name);
        end else begin
            failed++;
            $display("    FAIL %s", name);
        end
    endtask

    // Host register frames, timed as host_spi hands them over
    `include "host_frames.svh"

    // Expected memory contents, known from checked captures
    logic [15:0] shadow [4][DEPTH];

    // Sample a converter's word as the bench sent it, from the side's count value
    function automatic logic [15:0] sample_of(input int converter, input logic [15:0] value);
        return converter % 2 == 0 ? value : ~value;
    endfunction

    function automatic logic [31:0] extended(input logic [15:0] value);
        return {{16{value[15]}}, value};
    endfunction

    // Icarus can return 1 from $isunknown inside a larger expression, so the reduction is used
    function automatic bit unknown(input logic [31:0] value);
        return (^value) === 1'bx;
    endfunction

    // Trigger a mask and note the count of each side at the write
    logic [15:0] trigger_count [2];
    realtime     trigger_time;

    task automatic trigger(input logic [3:0] mask);
        repeat (HOST_WRITE_AT) @(negedge clk);
        trigger_count[0] = count[0];
        trigger_count[1] = count[1];
        trigger_time = $realtime;
        pulse_access(1'b1, ADDRESS_TRIGGER, {28'd0, mask});
        repeat (HOST_FRAME - HOST_WRITE_AT - 1) @(negedge clk);
    endtask

    task automatic wait_status(input logic [3:0] done_mask, output logic [31:0] status, output real waited);
        realtime start;
        int reads;
        start = $realtime;
        reads = 0;
        do begin
            read_register(ADDRESS_STATUS, status);
            reads++;
        end while ((status[7:4] & done_mask) != done_mask && reads < 100);
        waited = ($realtime - start) / 1000.0;
    endtask

    // Read a run of samples through the stepping data register
    // Whole memories are read a read every 24 cycles, faster than host frames can, to keep the run short.
    logic [31:0] samples [DEPTH];

    task automatic read_samples(input int converter, input int first, input int length);
        write_register(ADDRESS_ADDRESS, {18'd0, 2'(converter), 12'(first)});
        repeat (HOST_READ_AT) @(negedge clk);
        for (int k = 0; k < length; k++) begin
            pulse_access(1'b0, ADDRESS_DATA, 32'd0);
            repeat (HOST_SAMPLE - 1) @(negedge clk);
            samples[(first + k) % DEPTH] = read_data;
            repeat (bulk_read - HOST_SAMPLE) @(negedge clk);
        end
    endtask

    // Check a whole capture, or its first length samples, against consecutive counts
    task automatic check_capture(input int converter, input int length, input logic [15:0] low, input int window,
                                 input bit remember);
        logic [15:0] first;
        int errors;
        int offset;
        first = samples[0][15:0];
        first = converter % 2 == 0 ? first : ~first;
        offset = int'(16'(first - low));
        errors = 0;
        for (int k = 0; k < length; k++)
            if (unknown(samples[k]) || samples[k] !== extended(sample_of(converter, first + 16'(k))))
                errors++;
        check(errors == 0, $sformatf("converter %0d: %0d consecutive sign-extended words (%0d wrong)",
                                     converter, length, errors));
        check(offset >= 0 && offset <= window,
              $sformatf("converter %0d: first word %0d words after the trigger write", converter, offset));
        if (remember)
            for (int k = 0; k < DEPTH; k++)
                shadow[converter][k] = sample_of(converter, first + 16'(k));
    endtask

    logic [31:0] status;
    logic [31:0] value;
    logic [15:0] first_a;
    logic [15:0] first_b;
    logic [15:0] low [4];
    real waited;
    int refusals;
    int errors;
    int cut;
    int reads;
    longint words_before;

    task automatic main_cases();
        $display("  reset values");
        read_register(ADDRESS_STATUS, status);
        check(status == 32'd0, $sformatf("SNAPSHOT_STATUS reads 0x%08h", status));
        read_register(ADDRESS_ADDRESS, value);
        check(value == 32'd0, $sformatf("SNAPSHOT_ADDRESS reads 0x%08h", value));
        read_register(ADDRESS_TRIGGER, value);
        check(value == 32'd0, "SNAPSHOT_TRIGGER reads zero");

        $display("  all four converters in one write");
        trigger(4'hF);
        read_register(ADDRESS_STATUS, status);
        check(status[3:0] == 4'hF && status[7:4] == 4'h0, $sformatf("running, status 0x%08h", status));
        wait (snapshot_complete == 4'hF);
        waited = ($realtime - trigger_time) / 1000.0;
        $display("    complete %0.3f us after the trigger write", waited);
        check(waited > 40.96 && waited < 41.5, "complete 40.96 us after the start, within 0.5 us");
        wait_status(4'hF, status, waited);
        check(status[3:0] == 4'h0 && status[7:4] == 4'hF && status[23:20] == 4'hF && status[15:8] == 8'd0
              && status[19:16] == 4'h0, $sformatf("complete and trained, status 0x%08h", status));
        for (int c = 0; c < 4; c++) begin
            read_samples(c, 0, DEPTH);
            check_capture(c, DEPTH, trigger_count[c / 2], 20, 1'b1);
            if (c % 2 == 0)
                first_a = samples[0][15:0];
            else
                check(~samples[0][15:0] == first_a,
                      $sformatf("converters %0d and %0d start on the same word", c - 1, c));
        end
        read_register(ADDRESS_ADDRESS, value);
        check(value == {18'd0, 2'd3, 12'd0}, $sformatf("address wrapped to 0 of converter 3 (0x%08h)", value));

        $display("  address and converter fields");
        write_register(ADDRESS_ADDRESS, {16'hFFFF, 2'b11, 2'd1, 12'hFFE});
        read_register(ADDRESS_ADDRESS, value);
        check(value == {18'd0, 2'd1, 12'hFFE}, $sformatf("SNAPSHOT_ADDRESS keeps bits 13:0 only (0x%08h)", value));
        read_register(ADDRESS_DATA, value);
        read_register(ADDRESS_DATA, value);
        check(value == extended(shadow[1][4095]), "last word of converter 1");
        read_register(ADDRESS_DATA, value);
        check(value == extended(shadow[1][0]), "the read after the last word wraps to word 0");

        $display("  one converter per write, a host frame apart");
        trigger(4'h4);
        low[2] = trigger_count[1];
        trigger(4'h8);
        low[3] = trigger_count[1];
        wait_status(4'hC, status, waited);
        check(status[7:6] == 2'b11 && status[15:8] == 8'd0, $sformatf("both complete, status 0x%08h", status));
        read_samples(3, 0, 64);
        check_capture(3, 64, low[3], 20, 1'b1);
        first_b = ~samples[0][15:0];
        read_samples(2, 0, 64);
        check_capture(2, 64, low[2], 20, 1'b1);
        first_a = samples[0][15:0];
        $display("    converter 3 started %0d words after converter 2", 16'(first_b - first_a));
        check(16'(first_b - first_a) > 16'd190 && 16'(first_b - first_a) < 16'd215,
              "separate writes start a host frame apart");

        $display("  read during a capture");
        write_register(ADDRESS_ADDRESS, {18'd0, 2'd0, 12'd100});
        trigger(4'h1);
        read_register(ADDRESS_DATA, value);
        check(value == 32'd0, $sformatf("converter 0 reads zero while it captures (0x%08h)", value));
        read_register(ADDRESS_ADDRESS, value);
        check(value == {18'd0, 2'd0, 12'd100}, "and the address does not step");
        write_register(ADDRESS_ADDRESS, {18'd0, 2'd2, 12'd200});
        read_register(ADDRESS_DATA, value);
        check(value == extended(shadow[2][200]), "converter 2 reads its stored word meanwhile");
        read_register(ADDRESS_ADDRESS, value);
        check(value == {18'd0, 2'd2, 12'd201}, "and its address steps");
        first_a = trigger_count[0];
        wait_status(4'h1, status, waited);
        read_samples(0, 0, 32);
        check_capture(0, 32, first_a, 20, 1'b1);

        $display("  trigger during a read, and a trigger refused while running");
        write_register(ADDRESS_ADDRESS, {18'd0, 2'd1, 12'd10});
        read_register(ADDRESS_DATA, value);
        check(value == extended(shadow[1][10]), "converter 1 read before the trigger");
        trigger(4'h2);
        first_b = trigger_count[0];
        read_register(ADDRESS_DATA, value);
        check(value == 32'd0, "reads zero once triggered");
        trigger(4'h3);
        read_register(ADDRESS_STATUS, status);
        check(status[15:8] == 8'd1 && status[1:0] == 2'b11,
              $sformatf("trigger of the running converter refused and counted, the other taken (0x%08h)", status));
        first_a = trigger_count[0];
        wait_status(4'h3, status, waited);
        read_register(ADDRESS_ADDRESS, value);
        check(value == {18'd0, 2'd1, 12'd11}, $sformatf("address stepped by the one served read (0x%08h)", value));
        read_samples(1, 0, 32);
        check_capture(1, 32, first_b, 20, 1'b1);
        read_samples(0, 0, 32);
        check_capture(0, 32, first_a, 20, 1'b1);

        // A trigger 200 ns after the other converter's may meet the hand-over, one 0.6 us after may not
        $display("  other converter of the side 200 ns and 0.6 us later");
        refusals = 1;
        for (int gap = 10; gap <= 30; gap += 20) begin
            repeat (HOST_WRITE_AT) @(negedge clk);
            pulse_access(1'b1, ADDRESS_TRIGGER, 32'h1);
            repeat (gap - 1) @(negedge clk);
            pulse_access(1'b1, ADDRESS_TRIGGER, 32'h2);
            repeat (HOST_FRAME) @(negedge clk);
            read_register(ADDRESS_STATUS, status);
            if (status[1:0] == 2'b01)
                refusals++;
            if (status[1:0] == 2'b01)
                $display("    second trigger %0d ns later refused", gap * 20);
            else
                $display("    second trigger %0d ns later taken", gap * 20);
            check(status[1:0] == 2'b11 && status[15:8] == 8'(refusals)
                  || gap < 25 && status[1:0] == 2'b01 && status[15:8] == 8'(refusals),
                  $sformatf("taken, or refused and counted within the hand-over (0x%08h)", status));
            wait_status({2'b00, status[1:0]}, status, waited);
        end

        $display("  refusal count wraps at 256");
        trigger(4'hF);
        for (int i = 0; i < 64; i++) begin
            pulse_access(1'b1, ADDRESS_TRIGGER, 32'hF);
            repeat (8) @(negedge clk);
        end
        read_register(ADDRESS_STATUS, status);
        check(status[15:8] == 8'(refusals),
              $sformatf("256 more refusals leave the count at %0d", status[15:8]));
        first_a = trigger_count[0];
        first_b = trigger_count[1];
        wait_status(4'hF, status, waited);
        for (int c = 0; c < 4; c++) begin
            read_samples(c, 0, 32);
            check_capture(c, 32, c < 2 ? first_a : first_b, 20, 1'b1);
        end

        $display("  word domain reset of side 1 during a capture");
        trigger(4'hC);
        first_b = trigger_count[1];
        words_before = words[1];
        repeat (800) @(negedge clk);
        word_rst[1] = 1'b1;
        cut = int'(words[1] - words_before);
        repeat (20) @(negedge clk);
        word_stop[1] = 1'b1;
        repeat (50) @(negedge clk);
        read_register(ADDRESS_STATUS, status);
        check(status[3:2] == 2'b00 && status[7:6] == 2'b00 && status[19:18] == 2'b11,
              $sformatf("abandoned, neither running nor complete (0x%08h)", status));
        trigger(4'h8);
        read_register(ADDRESS_STATUS, status);
        refusals++;
        check(status[15:8] == 8'(refusals) && status[3] == 1'b0,
              $sformatf("trigger refused and counted during the reset (0x%08h)", status));
        word_stop[1] = 1'b0;
        repeat (20) @(negedge clk);
        @(posedge word_clk[1]);
        #1;
        word_rst[1] = 1'b0;
        // A trigger in the first cycle after the reset may be refused, and if taken it must run
        @(negedge clk);
        trigger_count[1] = count[1];
        pulse_access(1'b1, ADDRESS_TRIGGER, 32'h4);
        low[2] = trigger_count[1];
        read_register(ADDRESS_STATUS, status);
        if (!status[2]) begin
            $display("    trigger in the first cycle after the reset refused");
            refusals++;
            check(status[15:8] == 8'(refusals) && status[18] == 1'b1,
                  $sformatf("refused, counted, and the abandoned bit kept (0x%08h)", status));
        end else begin
            $display("    trigger in the first cycle after the reset taken");
            check(status[15:8] == 8'(refusals) && status[18] == 1'b0,
                  $sformatf("taken, and the abandoned bit cleared (0x%08h)", status));
            wait_status(4'h4, status, waited);
            read_samples(2, 0, 64);
            check_capture(2, 64, low[2], 20, 1'b0);
        end

        // Trigger again 400 ns after another word reset, which must be taken
        @(posedge word_clk[1]);
        #1;
        word_rst[1] = 1'b1;
        repeat (10) @(posedge word_clk[1]);
        #1;
        word_rst[1] = 1'b0;
        @(negedge clk);
        repeat (20) @(negedge clk);
        pulse_access(1'b1, ADDRESS_TRIGGER, 32'h4);
        read_register(ADDRESS_STATUS, status);
        check(status[15:8] == 8'(refusals) && status[2] == 1'b1 && status[18] == 1'b0,
              $sformatf("trigger 400 ns after the reset taken (0x%08h)", status));
        repeat (20) @(negedge clk);
        read_samples(3, 0, DEPTH);
        first_a = ~samples[0][15:0];
        check(16'(first_a - first_b) <= 16'd20, "the abandoned capture started on time");
        errors = 0;
        for (int k = 0; k < DEPTH; k++) begin
            logic [15:0] expected;
            expected = k < cut - 20 ? sample_of(3, first_a + 16'(k)) : shadow[3][k];
            if (k < cut - 20 || k > cut + 20) begin
                if (unknown(samples[k]) || samples[k] !== extended(expected))
                    errors++;
            end
        end
        check(errors == 0, $sformatf("converter 3 holds the %0d words before the reset, then older ones (%0d wrong)",
                                     cut, errors));
        trigger(4'hC);
        first_b = trigger_count[1];
        read_register(ADDRESS_STATUS, status);
        check(status[3:2] == 2'b11 && status[19:18] == 2'b00, "a new trigger clears the abandoned bits");
        wait_status(4'hC, status, waited);
        read_samples(2, 0, 64);
        check_capture(2, 64, first_b, 20, 1'b1);
        read_samples(3, 0, 64);
        check_capture(3, 64, first_b, 20, 1'b1);

        $display("  word clock stalls during a capture");
        trigger(4'h3);
        first_a = trigger_count[0];
        repeat (500) @(negedge clk);
        word_stop[0] = 1'b1;
        repeat (250) @(negedge clk);
        read_register(ADDRESS_STATUS, status);
        check(status[1:0] == 2'b11, "still running while the clock stands");
        word_stop[0] = 1'b0;
        wait_status(4'h3, status, waited);
        check(status[7:4] == 4'hF && status[21:20] == 2'b11, $sformatf("complete after the stall (0x%08h)", status));
        read_samples(0, 0, DEPTH);
        check_capture(0, DEPTH, first_a, 20, 1'b1);

        $display("  capture while the lanes are not trained");
        trained_level[1] = 1'b0;
        trigger(4'h4);
        first_b = trigger_count[1];
        repeat (600) @(negedge clk);
        trained_level[1] = 1'b1;
        wait_status(4'h4, status, waited);
        check(status[6] == 1'b1 && status[22] == 1'b0, $sformatf("complete, trained bit clear (0x%08h)", status));
        read_samples(2, 0, 64);
        check_capture(2, 64, first_b, 20, 1'b1);
        trigger(4'h4);
        wait_status(4'h4, status, waited);
        check(status[22] == 1'b1, "trained again on the next capture");
        trained_level[1] = 1'b0;
        repeat (5) @(negedge clk);
        trigger(4'h8);
        repeat (5) @(negedge clk);
        trained_level[1] = 1'b1;
        wait_status(4'h8, status, waited);
        check(status[7] == 1'b1 && status[23] == 1'b0, "a capture that starts untrained keeps its trained bit clear");
    endtask

    task automatic control_reset_case();
        $display("  control reset during a capture, trigger in the first cycle after it");
        trigger(4'h2);
        first_a = trigger_count[0];
        repeat (300) @(negedge clk);
        #3;
        rst = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        rst = 1'b0;
        trigger_count[1] = count[1];
        pulse_access(1'b1, ADDRESS_TRIGGER, 32'h4);
        first_b = trigger_count[1];
        repeat (10) @(negedge clk);
        read_register(ADDRESS_STATUS, status);
        check(status[7:4] == 4'h0 && status[23:20] == 4'h0 && status[19:16] == 4'h0,
              $sformatf("the captures that ended before the reset read zero (0x%08h)", status));
        check(status[2:1] == 2'b11, "the capture goes on and the trigger after the reset is taken");
        check(status[15:8] == 8'd0, "no refusal counted");
        read_register(ADDRESS_ADDRESS, value);
        check(value == 32'd0, "SNAPSHOT_ADDRESS reset");
        wait_status(4'h6, status, waited);
        check(status[7:4] == 4'h6 && status[22:21] == 2'b11, $sformatf("both complete (0x%08h)", status));
        read_samples(1, 0, DEPTH);
        check_capture(1, DEPTH, first_a, 20, 1'b1);
        read_samples(2, 0, 64);
        check_capture(2, 64, first_b, 20, 1'b1);
        read_samples(0, 0, 256);
        errors = 0;
        for (int k = 0; k < 256; k++)
            if (unknown(samples[k]) || samples[k] !== extended(shadow[0][k]))
                errors++;
        check(errors == 0, "converter 0 still holds its capture from before the reset");
    endtask

    initial begin : run
        void'($value$plusargs("label=%s", label));
        void'($value$plusargs("bulk_read=%d", bulk_read));
        void'($value$plusargs("control_reset=%d", control_reset));
        $display("%s: four converter snapshots behind the register file", label);
        repeat (5) @(negedge clk);
        rst = 1'b0;
        word_rst = 2'b00;
        trained_level = 2'b11;
        repeat (20) @(negedge clk);

        if (control_reset == 0) begin
            main_cases();
        end else begin
            $display("  capture of converter 0 before the reset");
            trigger(4'h1);
            first_a = trigger_count[0];
            wait_status(4'h1, status, waited);
            read_samples(0, 0, 256);
            check_capture(0, 256, first_a, 20, 1'b1);
            control_reset_case();
        end

        $display("%s: %0d passed, %0d failed", label, passed, failed);
        if (failed != 0)
            $fatal(1, "%s failed", label);
        $finish;
    end

    initial begin
        #200ms;
        $display("%s: timed out", label);
        $display("%s: %0d passed, %0d failed", label, passed, failed + 1);
        $fatal(1, "%s timed out", label);
    end

endmodule
