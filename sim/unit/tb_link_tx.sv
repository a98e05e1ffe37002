// Link transmitter testbench

`timescale 1ps / 1ps

module tb_link_tx;

    localparam int  PERIOD      = 8334;
    localparam int  BLOCK       = 1152;
    localparam int  FIRST_LIVE  = 853;
    localparam int  HOLD        = 5760;
    localparam logic [3:0] DATA_MARK     = 4'b1010;
    localparam logic [3:0] TRAINING_MARK = 4'b0101;
    localparam logic [31:0] TRAINING_WORD = 32'h3c3c3c3c;

    logic clk = 1'b0;
    logic eclk = 1'b0;
    logic rst = 1'b1;

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 4) eclk = ~eclk;

    // Chain stand-in
    // Frames run on the schedule count, which restarts with the reset as the
    // schedule does. Every frame is live from frame 853 after a sync or
    // reset, and each data word carries its word index.
    logic [10:0] sched_count = '0;
    logic        sched_restart = 1'b0;
    int          frames_since_sync = 0;
    logic        out_valid, out_frame, out_live;
    logic [31:0] out_word;
    logic [23:0] out_index;
    int          word_index;
    logic        alignment_lost = 1'b0;
    logic        calibrating = 1'b0;
    logic [7:0]  training_blocks = '0;
    logic        test_pattern = 1'b0;

    always_ff @(posedge clk) begin
        if (rst || sched_restart) begin
            sched_count       <= '0;
            frames_since_sync <= 0;
        end else begin
            sched_count <= (sched_count == 11'd1151) ? '0 : sched_count + 11'd1;
            if (sched_count % 6 == 5)
                frames_since_sync <= frames_since_sync + 1;
        end
    end

    always_comb begin
        out_frame  = (sched_count % 6 == 0);
        out_live   = frames_since_sync >= FIRST_LIVE;
        word_index = 5 * (frames_since_sync - FIRST_LIVE) + (sched_count % 6) - 1;
        out_valid  = out_live && !out_frame;
        out_index  = out_live ? 24'(10 * (frames_since_sync - FIRST_LIVE)) : 24'd0;
        out_word   = out_valid ? {8'ha5, 24'(word_index)} : 32'd0;
    end

    logic [7:0] lane;
    logic       frame, link_clk, order_error, header_lost;

    link_tx dut (
        .clk             (clk),
        .rst             (rst),
        .link_rst        (rst),
        .eclk            (eclk),
        .sched_count     (sched_count),
        .out_valid       (out_valid),
        .out_word        (out_word),
        .out_frame       (out_frame),
        .out_frame_sat   (1'b0),
        .out_live        (out_live),
        .out_index       (out_index),
        .frame_bank      (1'b0),
        .alignment_lost  (alignment_lost),
        .calibrating     (calibrating),
        .training_blocks (training_blocks),
        .test_pattern    (test_pattern),
        .lane            (lane),
        .frame           (frame),
        .link_clk        (link_clk),
        .order_error     (order_error),
        .header_lost     (header_lost)
    );

    // Collect the frames that the link sends
    // The pin register in front of the gearing is read by name, which
    // spares a deserializer here. The gearing is covered by the top bench.
    int          frames = 0;
    int          data_frames = 0;
    int          training_frames = 0;
    int          lost_headers = 0;
    int          first_data_index = -1;
    int          word_errors = 0;
    int          slot = -1;
    logic [31:0] header;
    bit          sending_data = 1'b0;
    int          expected_word;

    always_ff @(posedge clk) begin
        if (!rst) begin
            if (dut.pin_frame) begin
                header = dut.pin_word;
                slot <= 0;
                frames <= frames + 1;
                if (header[26])
                    lost_headers <= lost_headers + 1;
                sending_data <= header[31:28] == DATA_MARK;
                if (header[31:28] == DATA_MARK) begin
                    data_frames <= data_frames + 1;
                    if (first_data_index < 0)
                        first_data_index <= int'(header[23:0]);
                    expected_word <= int'(header[23:0]) / 2;
                end else if (header[31:28] == TRAINING_MARK) begin
                    training_frames <= training_frames + 1;
                end
            end else if (slot >= 0 && slot < 5) begin
                slot <= slot + 1;
                if (sending_data ? dut.pin_word != {8'ha5, 24'(expected_word + slot)} : dut.pin_word != TRAINING_WORD)
                    word_errors <= word_errors + 1;
            end
        end
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name, input string detail);
        if (condition) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    task automatic clear_counts();
        @(negedge clk);
        frames           = 0;
        data_frames      = 0;
        training_frames  = 0;
        lost_headers     = 0;
        first_data_index = -1;
        word_errors      = 0;
    endtask

    // Restart the schedule on the frame grid
    task automatic sync();
        // A restart on the wrap of the running count is the capture's case, not this one
        @(negedge clk);
        while (sched_count % 6 != 5 || sched_count == 11'd1151)
            @(negedge clk);
        sched_restart = 1'b1;
        @(negedge clk);
        sched_restart = 1'b0;
    endtask

    task automatic run_frames(input int count);
        repeat (6 * count) @(negedge clk);
    endtask

    // Send N extra training blocks and compare the first data frame
    task automatic training_case(input int blocks);
        int expected;
        training_blocks = 8'(blocks);
        run_frames(4);
        sync();
        clear_counts();
        run_frames(FIRST_LIVE + 192 * blocks + 60);
        expected = FIRST_LIVE + 192 * blocks;
        check(training_frames >= expected - 2 && training_frames <= expected + 1 && first_data_index == 1920 * blocks,
              $sformatf("%0d training blocks", blocks),
              $sformatf("%0d training frames, first data index %0d", training_frames, first_data_index));
        check(data_frames > 50 && word_errors == 0, $sformatf("data words after %0d training blocks", blocks),
              $sformatf("%0d data frames, %0d words wrong", data_frames, word_errors));
    endtask

    initial begin
        $display("link_tx bench");
        repeat (20) @(negedge clk);
        rst <= 1'b0;
        repeat (20) @(negedge clk);

        // Training blocks after a sync
        training_case(0);
        training_case(1);
        training_case(3);

        // A change between syncs waits for the next sync
        training_blocks = 8'd2;
        clear_counts();
        run_frames(400);
        check(training_frames == 0 && data_frames >= 399, "training blocks taken at the sync only",
              $sformatf("%0d training and %0d data frames after a change", training_frames, data_frames));
        training_case(0);

        // Alignment lost while the converter sends a pattern
        test_pattern = 1'b1;
        run_frames(2);
        clear_counts();
        run_frames(100);
        check(lost_headers == frames && frames > 90, "alignment lost during a pattern",
              $sformatf("%0d of %0d headers", lost_headers, frames));

        // The flag is held for five blocks after the pattern ends
        test_pattern = 1'b0;
        clear_counts();
        repeat (HOLD - 30) @(negedge clk);
        check(lost_headers == frames && header_lost, "alignment lost held after the pattern",
              $sformatf("%0d of %0d headers", lost_headers, frames));
        repeat (60) @(negedge clk);
        clear_counts();
        run_frames(100);
        check(lost_headers == 0 && !header_lost, "alignment lost cleared after the hold",
              $sformatf("%0d of %0d headers", lost_headers, frames));

        // A sync ends the hold once the flag has been low for a while
        test_pattern = 1'b1;
        run_frames(10);
        test_pattern = 1'b0;
        run_frames(20);
        sync();
        repeat (20) @(negedge clk);
        check(!header_lost, "a later sync ends the hold", $sformatf("header_lost %b", header_lost));

        // A sync right after the pattern keeps it
        test_pattern = 1'b1;
        run_frames(10);
        test_pattern = 1'b0;
        sync();
        repeat (20) @(negedge clk);
        check(header_lost, "a sync right after the pattern keeps the hold", $sformatf("header_lost %b", header_lost));
        repeat (HOLD) @(negedge clk);
        check(!header_lost, "the hold ends after five blocks", $sformatf("header_lost %b", header_lost));

        // The capture flag still reaches the headers
        alignment_lost = 1'b1;
        run_frames(2);
        clear_counts();
        run_frames(20);
        check(lost_headers == frames && frames > 0, "capture alignment lost in the headers",
              $sformatf("%0d of %0d headers", lost_headers, frames));
        alignment_lost = 1'b0;

        check(!order_error, "no word outside its slot", $sformatf("order_error %b", order_error));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
