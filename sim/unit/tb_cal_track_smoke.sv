// Tracking solver smoke bench

module tb_cal_track_smoke;

    localparam int HEAD = 15;
    localparam int STEPS = 511;
    localparam int CASE_WORDS = HEAD + 4 * STEPS;
    localparam int MAX_CASES = 128;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #10 clk = !clk;

    logic               start = 1'b0, abort = 1'b0;
    logic [26:0]        blocks;
    logic [2:0]         update_shift;
    logic [14:0]        window_bits, step_bits;
    logic               saturated;
    logic signed [31:0] theta [3], reference [3], result [3];
    logic               busy, done, changed, few, rejected, clamped, at_window, correlated;
    logic [8:0]         sum_step, pairs;
    logic [1:0]         sum_part;
    logic [63:0]        sum_data;
    logic [11:0]        rom_address;
    logic [35:0]        rom_data, rom_unused;
    logic [2:0]         held;

    cal_track dut (.*);

    cal_basis_rom basis (
        .clk       (clk),
        .address_a (rom_address),
        .data_a    (rom_data),
        .address_b (12'd0),
        .data_b    (rom_unused)
    );

    // Sums with the read latency of the accumulator's control port
    logic [63:0] inputs [MAX_CASES * CASE_WORDS];
    logic [255:0] sums [512];
    logic [255:0] row;
    logic [1:0]   part_q;

    always_ff @(posedge clk) begin
        row      <= sums[sum_step];
        part_q   <= sum_part;
        sum_data <= row[64*part_q +: 64];
    end

    string folder;
    int    handle, cases, passed, failed, cycles;
    logic [31:0] want_result [3];
    logic [8:0]  want_pairs, want_flags, got_flags;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/track/vectors";
        $readmemh({folder, "/inputs.hex"}, inputs);
        handle = $fopen({folder, "/expected.txt"}, "r");
        if (handle == 0) begin
            $display("smoke: FAIL, no %s/expected.txt", folder);
            $display("0 passed, 1 failed");
            $finish;
        end
        passed = 0;
        failed = 0;
        cases  = 0;
        repeat (4) @(posedge clk);
        rst = 1'b0;
        while ($fscanf(handle, "%h %h %h %h %h", want_result[0], want_result[1], want_result[2],
                       want_pairs, want_flags) == 5) begin

            // Load the settings and the sums of one case
            blocks       = inputs[cases * CASE_WORDS][26:0];
            update_shift = inputs[cases * CASE_WORDS + 1][2:0];
            saturated    = inputs[cases * CASE_WORDS + 2][0];
            for (int p = 0; p < 3; p++) begin
                window_bits[5*p +: 5] = inputs[cases * CASE_WORDS + 3 + p][4:0];
                step_bits[5*p +: 5]   = inputs[cases * CASE_WORDS + 6 + p][4:0];
                theta[p]              = inputs[cases * CASE_WORDS + 9 + p][31:0];
                reference[p]          = inputs[cases * CASE_WORDS + 12 + p][31:0];
            end
            for (int k = 1; k <= STEPS; k++)
                for (int part = 0; part < 4; part++)
                    sums[k][64*part +: 64] = inputs[cases * CASE_WORDS + HEAD + 4 * (k - 1) + part];

            // Abort the first case part way, which must leave no done behind
            if (cases == 0) begin
                @(posedge clk);
                start <= 1'b1;
                @(posedge clk);
                start <= 1'b0;
                repeat (5000) @(posedge clk);
                abort <= 1'b1;
                @(posedge clk);
                abort <= 1'b0;
                repeat (2000) begin
                    @(posedge clk);
                    if (done || busy) begin
                        failed++;
                        $display("smoke: abort FAILED, busy %b done %b", busy, done);
                        break;
                    end
                end
                if (!busy)
                    $display("smoke: abort left the unit idle");
            end

            // Run the update
            @(posedge clk);
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            cycles = 0;
            while (!done && cycles < 400000) begin
                @(posedge clk);
                cycles++;
            end
            got_flags = {changed, held, correlated, at_window, clamped, rejected, few};
            if (done && result[0] == want_result[0] && result[1] == want_result[1]
                && result[2] == want_result[2] && pairs == want_pairs && got_flags == want_flags) begin
                passed++;
                $display("smoke: case %0d passed in %0d cycles, pairs %0d, flags %h", cases, cycles, pairs,
                         got_flags);
            end else begin
                failed++;
                $display("smoke: case %0d FAILED: result %h %h %h pairs %h flags %h, expected %h %h %h %h %h",
                         cases, result[0], result[1], result[2], pairs, got_flags, want_result[0],
                         want_result[1], want_result[2], want_pairs, want_flags);
            end
            cases++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
