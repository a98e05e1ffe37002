// Accumulator products and sums

module cal_acc_sums (
    input  logic         clk,
    input  logic         rst,

    input  logic         run,
    input  logic [26:0]  blocks,
    output logic         up,
    output logic         busy,
    output logic         finished,
    (* keep *) output logic [15:0]  clipped,

    input  logic [10:0]  commit_pointer,
    output logic [10:0]  read_pointer,
    input  logic [74:0]  fifo_data,

    output logic [8:0]   sum_address,
    output logic         sum_write,
    output logic [255:0] sum_write_data,
    input  logic [255:0] sum_read_data
);

    localparam int         DEPTH     = 9;
    localparam logic [8:0] LAST_STEP = 9'd511;

    // Issue one step every second cycle
    // Steps start only on even cycles, so the sum RAM port reads on even
    // cycles and writes on odd ones and never has to do both at once.
    logic        phase;
    logic [8:0]  step;
    logic [26:0] remaining;
    logic        remaining_zero;
    logic        fresh;
    logic        issue;
    logic        in_block;
    logic        available;

    logic [DEPTH-1:0] stage;
    logic [8:0]       stage_step [8];
    logic [4:0]       stage_fresh;

    assign in_block  = step != 9'd1;
    assign available = commit_pointer != read_pointer;
    assign issue     = run && busy && !finished && !phase && (in_block || (!remaining_zero && available));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            up           <= 1'b0;
            busy         <= 1'b0;
            finished     <= 1'b0;
            phase        <= 1'b0;
            step         <= 9'd1;
            remaining    <= '0;
            remaining_zero <= 1'b1;
            fresh        <= 1'b0;
            read_pointer <= '0;
        end else begin
            up    <= 1'b1;
            phase <= !phase;

            // Drop whatever the FIFO holds while idle
            if (!busy) begin
                read_pointer <= commit_pointer;
                step         <= 9'd1;
            end

            if (run && !busy) begin
                busy      <= 1'b1;
                remaining      <= blocks;
                remaining_zero <= (blocks == '0);
                fresh     <= 1'b1;
            end else if (!run) begin
                busy     <= 1'b0;
                finished <= 1'b0;
            end else if (issue) begin
                read_pointer <= read_pointer + 11'd1;
                if (step == LAST_STEP) begin
                    step      <= 9'd1;
                    remaining      <= remaining - 27'd1;
                    remaining_zero <= (remaining == 27'd1);
                    fresh     <= 1'b0;
                end else begin
                    step <= step + 9'd1;
                end
            end else if (!finished && !in_block && remaining_zero && stage == '0) begin
                finished <= 1'b1;
            end
        end
    end

    // Check that the zero flag follows the count it stands for
`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (remaining_zero != (remaining == '0))
            $error("cal_acc_sums: remaining_zero %b with remaining %0d", remaining_zero, remaining);
`endif

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            stage <= '0;
        else
            stage <= {stage[DEPTH-2:0], issue};
    end

    always_ff @(posedge clk) begin
        stage_step[0] <= step;
        stage_fresh   <= {stage_fresh[3:0], fresh};
        for (int i = 1; i < 8; i++)
            stage_step[i] <= stage_step[i-1];
    end

    // Take the entry
    logic signed [17:0] u_re, u_im, v_re, v_im;
    logic [2:0]         entry_clipped;

    always_ff @(posedge clk)
        if (stage[0])
            {entry_clipped, v_im, v_re, u_im, u_re} <= fifo_data;

    // Count saturated parts up to 65535
    // The count has no reset. The control side takes it without a
    // synchronizer once finished is seen, and a reset of this domain reaches
    // the control side two control edges later, so clearing the count would
    // change it under that take.
    logic [16:0] clipped_sum;

    assign clipped_sum = {1'b0, clipped} + 17'(entry_clipped);

    always_ff @(posedge clk) begin
        if (run && !busy)
            clipped <= '0;
        else if (stage[1])
            clipped <= clipped_sum[16] ? 16'hffff : clipped_sum[15:0];
    end

    // Multiply powers on the first cycle of a step and the cross terms on the second
    logic signed [17:0] left [4];
    logic signed [17:0] right [4];
    logic signed [35:0] product [4];
    logic signed [35:0] product_late [4];

    always_ff @(posedge clk) begin
        left[0]  <= u_re;
        right[0] <= stage[1] ? u_re : v_re;
        left[1]  <= u_im;
        right[1] <= stage[1] ? u_im : v_im;
        left[2]  <= stage[1] ? v_re : u_im;
        right[2] <= v_re;
        left[3]  <= stage[1] ? v_im : u_re;
        right[3] <= v_im;
    end

    always_ff @(posedge clk)
        for (int i = 0; i < 4; i++) begin
            product[i]      <= left[i] * right[i];
            product_late[i] <= product[i];
        end

    // Pair the products into pu, pv and then cr, ci
    logic signed [35:0] pair [2];
    logic signed [35:0] power [2];

    always_ff @(posedge clk) begin
        pair[0] <= product_late[0] + product_late[1];
        pair[1] <= stage[5] ? product_late[2] - product_late[3] : product_late[2] + product_late[3];
        if (stage[5]) begin
            power[0] <= pair[0];
            power[1] <= pair[1];
        end
    end

    // Read the old sums, or zero in the first block
    logic [63:0] old [4];

    always_ff @(posedge clk)
        if (stage[4])
            for (int i = 0; i < 4; i++)
                old[i] <= stage_fresh[4] ? 64'd0 : sum_read_data[64*i +: 64];

    // Add in two halves
    logic signed [35:0] addend [4];
    logic [31:0]        low [4];
    logic [31:0]        old_high [4];
    logic [3:0]         addend_high [4];
    logic [3:0]         carry;
    logic [32:0]        low_sum [4];

    assign addend[0] = power[0];
    assign addend[1] = power[1];
    assign addend[2] = pair[0];
    assign addend[3] = pair[1];

    always_comb
        for (int i = 0; i < 4; i++)
            low_sum[i] = {1'b0, old[i][31:0]} + {1'b0, addend[i][31:0]};

    always_ff @(posedge clk)
        for (int i = 0; i < 4; i++) begin
            low[i]         <= low_sum[i][31:0];
            carry[i]       <= low_sum[i][32];
            old_high[i]    <= old[i][63:32];
            addend_high[i] <= addend[i][35:32];
        end

    // Write the row back
    // The carry enters below a spare bit that is set in one operand, so one
    // adder takes it.
    logic [32:0] high_sum [4];

    always_comb
        for (int i = 0; i < 4; i++)
            high_sum[i] = {old_high[i], 1'b1} + {{28{addend_high[i][3]}}, addend_high[i], carry[i]};

    always_ff @(posedge clk)
        for (int i = 0; i < 4; i++)
            sum_write_data[64*i +: 64] <= {high_sum[i][32:1], low[i]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sum_write   <= 1'b0;
            sum_address <= '0;
        end else begin
            sum_write <= stage[7];
            if (stage[2])
                sum_address <= stage_step[2];
            else if (stage[7])
                sum_address <= stage_step[7];
        end
    end

endmodule
