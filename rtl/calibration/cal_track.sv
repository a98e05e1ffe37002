// Tracking solver

/* verilator lint_off SYMRSVDWORD */
module cal_track (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               abort,
    input  logic [26:0]        blocks,
    input  logic [2:0]         update_shift,
    input  logic [14:0]        window_bits,
    input  logic [14:0]        step_bits,
    input  logic               saturated,
    input  logic signed [31:0] theta [3],
    input  logic signed [31:0] reference [3],
    output logic               busy,
    output logic               done,
    output logic [8:0]         sum_step,
    output logic [1:0]         sum_part,
    input  logic [63:0]        sum_data,
    output logic [11:0]        rom_address,
    input  logic [35:0]        rom_data,
    output logic signed [31:0] result [3],
    output logic               changed,
    output logic [8:0]         pairs,
    output logic               few,
    output logic [2:0]         held,
    output logic               rejected,
    output logic               clamped,
    output logic               at_window,
    output logic               correlated
);
    /* verilator lint_on SYMRSVDWORD */

    // Instruction types and fields, as model/track_program.py encodes them
    localparam logic [2:0] T_MUL = 3'd0, T_PUT = 3'd1, T_IDX = 3'd2, T_IO = 3'd3, T_BR = 3'd4,
                           T_UNIT = 3'd5, T_FLAG = 3'd6;
    localparam logic [1:0] B_ZERO = 2'd0, B_ACC = 2'd1, B_SHR = 2'd2, B_RING = 2'd3;
    localparam logic [2:0] U_WAIT = 3'd0, U_ROOT = 3'd1, U_DIVISOR = 3'd2, U_DIVIDEND = 3'd3,
                           U_DIVRUN = 3'd4, U_WAITUNITS = 3'd5;
    localparam logic [3:0] F_STICKY_CLEAR = 4'd0, F_STICKY_SET = 4'd1, F_SET = 4'd2, F_RESULT = 4'd3,
                           F_PAIRS = 4'd4, F_CLEAR = 4'd5, F_DONE = 4'd6, F_HELD = 4'd7;
    localparam int RING = 21;

    // Settings taken at start
    logic [26:0] blocks_q;
    logic [2:0]  shift_q;
    logic [14:0] window_q, step_q;
    logic        saturated_q;

    // Machine state
    logic signed [75:0] acc, shifted;
    logic               guard;
    logic [RING-1:0][75:0] ring;
    logic [9:0]  index_x, index_y, index_k, index_c, index_h, index_s;
    logic        sticky;
    logic [63:0] slot [4];
    logic [35:0] basis [6];
    logic [8:0]  flags;

    // Sequencer
    logic [10:0] pc, fetch, stack [2];
    logic [1:0]  depth;
    logic [35:0] word;
    logic [9:0]  wait_count;
    logic        running;

    // Pipeline: stage n holds the op issued n cycles ago
    logic [5:1]  valid;
    logic [35:0] op [5:1];

    // Decode at issue
    logic [2:0]  kind;
    logic [3:0]  cond;
    logic        cond_met, draining, behind, units_busy, issue, advance;
    logic [4:0]  delay;

    logic control_unit;

    assign kind         = word[35:33];
    assign control_unit = word[32:30] == U_WAIT || word[32:30] == U_WAITUNITS;

    always_comb begin
        case (kind)
            T_PUT, T_FLAG: delay = word[19:15];
            T_IDX:         delay = word[16:12];
            T_IO:          delay = word[18:14];
            T_UNIT:        delay = control_unit ? 5'd0 : word[12:8];
            default:       delay = 5'd0;
        endcase
    end

    // Evaluate a branch condition on the accumulator's sign, zero and low bit
    logic acc_negative, acc_zero;

    assign acc_negative = acc[75];
    assign acc_zero     = acc == '0;

    function automatic logic condition(input logic [3:0] code, input logic negative, input logic zero,
                                       input logic odd, input logic sticky_bit, input logic [9:0] imm,
                                       input logic [9:0] k, input logic [9:0] c, input logic s,
                                       input logic sat);
        case (code)
            4'd0:    condition = 1'b1;
            4'd1:    condition = negative;
            4'd2:    condition = !negative;
            4'd3:    condition = !negative && !zero;
            4'd4:    condition = negative || zero;
            4'd5:    condition = zero;
            4'd6:    condition = !zero;
            4'd7:    condition = sticky_bit;
            4'd8:    condition = !sticky_bit;
            4'd9:    condition = c != imm;
            4'd10:   condition = k != imm;
            4'd11:   condition = s;
            4'd12:   condition = sat;
            4'd13:   condition = odd;
            4'd14:   condition = !odd;
            default: condition = 1'b0;
        endcase
    endfunction

    assign cond       = word[30:27];
    assign cond_met   = condition(cond, acc_negative, acc_zero, acc[0], sticky, word[26:17], index_k, index_c,
                                  index_s[0], saturated_q);
    assign draining   = |valid;
    assign behind     = kind == T_MUL && word[12:11] == B_SHR && valid[1] && op[1][35:33] == T_MUL;
    assign issue      = running && wait_count == '0 && !behind && !(kind == T_BR && draining)
                     && !(kind == T_UNIT && word[32:30] == U_WAITUNITS && (draining || units_busy))
                     && kind != T_BR && !(kind == T_UNIT && control_unit);
    assign advance    = running && wait_count == '0 && !behind
                     && !(kind == T_BR && draining)
                     && !(kind == T_UNIT && word[32:30] == U_WAITUNITS && (draining || units_busy));

    // Choose the next instruction
    always_comb begin
        fetch = pc;
        if (!running)
            fetch = '0;
        else if (advance) begin
            if (kind == T_BR) begin
                if (word[32:31] == 2'd2)
                    fetch = stack[depth == 2'd2];
                else if (cond_met)
                    fetch = word[10:0];
                else
                    fetch = pc + 11'd1;
            end else
                fetch = pc + 11'd1;
        end
    end

    cal_track_program program_rom (
        .clk     (clk),
        .address (fetch),
        .word    (word)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            running      <= 1'b0;
            pc           <= '0;
            wait_count   <= '0;
            depth        <= '0;
            valid        <= '0;
        end else begin
            valid <= {valid[4:1], issue};
            if (abort || (running && valid[5] && op[5][35:33] == T_FLAG && op[5][32:29] == F_DONE)) begin
                running      <= 1'b0;
                valid        <= '0;
                wait_count   <= '0;
            end else if (!running) begin
                pc    <= '0;
                depth <= '0;
                if (start)
                    running <= 1'b1;
            end else begin
                pc <= fetch;
                if (wait_count != '0)
                    wait_count <= wait_count - 10'd1;
                else if (advance) begin
                    if (kind == T_UNIT && word[32:30] == U_WAIT)
                        wait_count <= word[26:17] - 10'd1;
                    else if (issue)
                        wait_count <= {5'd0, delay};
                    // Two levels of call, which the program never exceeds
                    if (kind == T_BR && word[32:31] == 2'd1 && cond_met) begin
                        stack[depth[0]] <= pc + 11'd1;
                        depth           <= depth + 2'd1;
                    end else if (kind == T_BR && word[32:31] == 2'd2)
                        depth <= depth - 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        op[1] <= word;
        for (int n = 2; n <= 5; n++)
            op[n] <= op[n-1];
    end

    // Register file, read at issue
    logic [8:0]  read_a, read_b, write_address;
    logic [35:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] data_a, data_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        write;

    assign read_a = word[32:24] + (word[14] ? index_x[8:0] : 9'd0);
    assign read_b = {1'b0, word[23:16]} + (word[13] ? index_y[8:0] : 9'd0);

    cal_track_registers registers (
        .clk           (clk),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_data),
        .address_a     (read_a),
        .data_a        (data_a),
        .address_b     (read_b),
        .data_b        (data_b)
    );

    // Operand A from the register file or from outside, in stage 1
    logic signed [34:0] operand_a, operand_b, external;
    logic [63:0] sum_slot;
    logic [35:0] basis_word;
    logic [24:0] root;
    logic [34:0] quotient;
    logic        remainder_nonzero;
    logic [8:0]  source;

    assign source     = op[1][32:24];
    assign sum_slot   = slot[source[1:0]];
    assign basis_word = basis[3'((source - 9'd8) >> 1)];

    always_comb begin
        external = '0;
        if (source < 9'd4)
            external = {3'd0, sum_slot[31:0]};
        else if (source < 9'd8)
            external = 35'($signed(sum_slot[63:32]));
        else if (source < 9'd20)
            external = source[0] ? 35'($signed(basis_word[35:18])) : 35'($signed(basis_word[17:0]));
        else
            case (source)
                9'd20:   external = {10'd0, root};
                9'd21:   external = quotient;
                9'd22:   external = {34'd0, remainder_nonzero};
                9'd25:   external = 35'(theta[0]);
                9'd26:   external = 35'(theta[1]);
                9'd27:   external = 35'(theta[2]);
                9'd28:   external = 35'(reference[0]);
                9'd29:   external = 35'(reference[1]);
                9'd30:   external = 35'(reference[2]);
                9'd31:   external = {8'd0, blocks_q};
                9'd32:   external = {32'd0, shift_q};
                9'd33:   external = {30'd0, window_q[4:0]};
                9'd34:   external = {30'd0, window_q[9:5]};
                9'd35:   external = {30'd0, window_q[14:10]};
                9'd36:   external = {30'd0, step_q[4:0]};
                9'd37:   external = {30'd0, step_q[9:5]};
                9'd38:   external = {30'd0, step_q[14:10]};
                default: external = '0;
            endcase
    end

    always_ff @(posedge clk) begin
        operand_a <= op[1][15] ? external : data_a[34:0];
        operand_b <= data_b[34:0];
    end

    // Product in three more stages, on four MULT18X18D
    logic signed [17:0] a_top, b_top, a_bottom, b_bottom;
    logic signed [35:0] high_high, high_low, low_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] low_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [36:0] middle;
    logic signed [35:0] top_late;
    logic        [33:0] bottom_late;
    logic signed [69:0] product;

    assign a_top    = operand_a[34:17];
    assign b_top    = operand_b[34:17];
    assign a_bottom = {1'b0, operand_a[16:0]};
    assign b_bottom = {1'b0, operand_b[16:0]};

    always_ff @(posedge clk) begin
        high_high   <= a_top * b_top;
        high_low    <= a_top * b_bottom;
        low_high    <= a_bottom * b_top;
        low_low     <= a_bottom * b_bottom;
        middle      <= 37'(high_low) + 37'(low_high);
        top_late    <= high_high;
        bottom_late <= low_low[33:0];
        product     <= $signed({top_late, bottom_late}) + (70'(middle) <<< 17);
    end

    // Shift the accumulator in stage 4 for the op behind it
    logic [1:0]  amount_source;
    logic [5:0]  amount;
    logic        want_bitlen;
    logic signed [76:0] spread_32;
    logic signed [75:0] spread_16;
    logic signed [67:0] spread_8;
    logic signed [63:0] spread_4;
    logic signed [61:0] spread_2;
    logic signed [60:0] spread;

    assign amount_source = op[4][7:6];
    assign want_bitlen   = amount_source == 2'd0 && op[4][5:0] == 6'd63;

    always_comb begin
        case (amount_source)
            2'd1:    amount = index_x[5:0];
            2'd2:    amount = index_y[5:0];
            2'd3:    amount = index_h[5:0];
            default: amount = op[4][5:0];
        endcase
    end

    // Find the top set bit of each byte, then the top nonzero byte
    function automatic logic [6:0] bit_length(input logic [79:0] value);
        logic [9:0] nonzero;
        logic [2:0] inner [10];
        logic [3:0] top;
        for (int g = 0; g < 10; g++) begin
            nonzero[g] = |value[8*g +: 8];
            casez (value[8*g +: 8])
                8'b1???????: inner[g] = 3'd7;
                8'b01??????: inner[g] = 3'd6;
                8'b001?????: inner[g] = 3'd5;
                8'b0001????: inner[g] = 3'd4;
                8'b00001???: inner[g] = 3'd3;
                8'b000001??: inner[g] = 3'd2;
                8'b0000001?: inner[g] = 3'd1;
                default:     inner[g] = 3'd0;
            endcase
        end
        casez (nonzero)
            10'b1?????????: top = 4'd9;
            10'b01????????: top = 4'd8;
            10'b001???????: top = 4'd7;
            10'b0001??????: top = 4'd6;
            10'b00001?????: top = 4'd5;
            10'b000001????: top = 4'd4;
            10'b0000001???: top = 4'd3;
            10'b00000001??: top = 4'd2;
            10'b000000001?: top = 4'd1;
            default:        top = 4'd0;
        endcase
        bit_length = nonzero == '0 ? 7'd0 : {top, inner[top]} + 7'd1;
    endfunction

    // Shift in stages and keep at each only the bits that can still reach the
    // 60-bit result and its guard bit, because no shifted value is wider
    always_comb begin
        spread_32 = amount[5] ? $signed({acc, 1'b0}) >>> 32 : $signed({acc, 1'b0});
        spread_16 = amount[4] ? 76'($signed(spread_32[76:16])) : spread_32[75:0];
        spread_8  = amount[3] ? 68'($signed(spread_16[75:8])) : spread_16[67:0];
        spread_4  = amount[2] ? 64'($signed(spread_8[67:4])) : spread_8[63:0];
        spread_2  = amount[1] ? 62'($signed(spread_4[63:2])) : spread_4[61:0];
        spread    = amount[0] ? 61'($signed(spread_2[61:1])) : spread_2[60:0];
    end

    always_ff @(posedge clk) begin
        if (want_bitlen) begin
            shifted <= {69'd0, bit_length({4'd0, acc})};
            guard   <= 1'b0;
        end else begin
            shifted <= 76'($signed(spread[60:1]));
            guard   <= spread[0] && op[4][8];
        end
    end

    // Retire in stage 5
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]  last_kind;
    logic signed [75:0] base, addend, total;

    assign last      = op[5];
    assign last_kind = last[35:33];

    always_comb begin
        case (last[12:11])
            B_ZERO:  base = '0;
            B_ACC:   base = acc;
            B_SHR:   base = shifted;
            default: base = $signed(ring[0]);
        endcase
        addend = last[9] ? $signed({product[43:0], 32'd0}) : 76'(product);
        total  = base + (last[10] ? ~addend : addend) + 76'(last[10] || (last[12:11] == B_SHR && guard));
    end

    // Saturate to a width as model.calibration.sat does, so the most negative code is
    // clamped too
    function automatic logic [35:0] saturate(input logic signed [75:0] value, input int width);
        logic ones, zeros, low_zero;
        ones     = &(value >>> (width - 1));
        zeros    = ~|(value >>> (width - 1));
        low_zero = ~|(value & ((76'sd1 <<< (width - 1)) - 76'sd1));
        if (!value[75] && !zeros)
            saturate = 36'((76'sd1 <<< (width - 1)) - 76'sd1);
        else if (value[75] && (!ones || low_zero))
            saturate = 36'(-((76'sd1 <<< (width - 1)) - 76'sd1));
        else
            saturate = value[35:0];
    endfunction

    always_comb begin
        write         = valid[5] && last_kind == T_PUT;
        write_address = last[32:24] + (last[23] ? index_x[8:0] : 9'd0);
        case (last[22:20])
            3'd1:    write_data = {4'd0, acc[31:0]};
            3'd2:    write_data = saturate(acc, 32);
            3'd4:    write_data = saturate(acc, 35);
            default: write_data = acc[35:0];
        endcase
    end

    // Index registers
    logic [9:0] index_value, index_sum, index_self, index_base;
    logic [9:0] imm;

    assign imm = last[26:17];

    always_comb begin
        case (last[32:30])
            3'd0:    index_self = index_x;
            3'd1:    index_self = index_y;
            3'd2:    index_self = index_k;
            3'd3:    index_self = index_c;
            3'd4:    index_self = index_h;
            default: index_self = index_s;
        endcase
        case (last[29:27])
            3'd0:    index_base = '0;
            3'd1:    index_base = acc[9:0];
            3'd2:    index_base = index_c;
            3'd4:    index_base = index_s;
            3'd5:    index_base = index_self;
            default: index_base = index_k;
        endcase
        index_sum = index_base + imm;
        case (last[29:27])
            3'd6:    index_value = {5'd0, index_sum[9:5]};
            3'd7:    index_value = {5'd0, index_sum[4:0]};
            default: index_value = index_sum;
        endcase
    end

    // Units
    logic        root_start, divide_run;
    logic [4:0]  root_left;
    logic        divide_busy;
    logic [9:0]  divide_count;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        root_done;
    /* verilator lint_on UNUSEDSIGNAL */

    assign root_start   = valid[5] && last_kind == T_UNIT && last[32:30] == U_ROOT;
    assign divide_run   = valid[5] && last_kind == T_UNIT && last[32:30] == U_DIVRUN;
    assign divide_count = {2'd0, last[21:14]} + (last[13] ? index_x : 10'd0);
    assign units_busy   = root_left != '0 || divide_busy;

    cal_solver_root square_root (
        .clk      (clk),
        .rst      (rst),
        .start    (root_start),
        .radicand (acc[49:0]),
        .done     (root_done),
        .root     (root)
    );

    cal_track_divide divide (
        .clk               (clk),
        .rst               (rst),
        .load_divisor      (valid[5] && last_kind == T_UNIT && last[32:30] == U_DIVISOR),
        .load_dividend     (valid[5] && last_kind == T_UNIT && last[32:30] == U_DIVIDEND),
        .run               (divide_run),
        .value             (acc),
        .pointer           (last[29:22]),
        .count             (divide_count),
        .busy              (divide_busy),
        .quotient          (quotient),
        .remainder_nonzero (remainder_nonzero)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            root_left <= '0;
        else if (root_start)
            root_left <= 5'd25;
        else if (root_left != '0)
            root_left <= root_left - 5'd1;
    end

    // Reads of the sums and the basis, captured three cycles after the request
    logic [2:0] capture_valid, capture_rom;
    logic [2:0] capture_slot [3];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            capture_valid <= '0;
            sum_step      <= '0;
            sum_part      <= '0;
            rom_address   <= '0;
        end else begin
            capture_valid <= {capture_valid[1:0], valid[5] && last_kind == T_IO && last[32:31] != 2'd2};
            if (valid[5] && last_kind == T_IO && last[32:31] == 2'd0) begin
                sum_step <= 9'(index_k + 10'($signed(last[26:19])));
                sum_part <= last[30:29];
            end
            if (valid[5] && last_kind == T_IO && last[32:31] == 2'd1)
                rom_address <= {last[27:26], 10'd0} + 12'(last[27:26])
                             + (last[25] ? 12'd1024 - 12'(index_k) : 12'(index_k));
        end
    end

    always_ff @(posedge clk) begin
        capture_rom     <= {capture_rom[1:0], last[32:31] == 2'd1};
        capture_slot[0] <= last[32:31] == 2'd1 ? last[30:28] : {1'b0, last[28:27]};
        capture_slot[1] <= capture_slot[0];
        capture_slot[2] <= capture_slot[1];
        if (capture_valid[2]) begin
            if (capture_rom[2])
                basis[capture_slot[2]] <= rom_data;
            else
                slot[capture_slot[2][1:0]] <= sum_data;
        end
    end

    // Accumulator, ring, index registers and flags
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            acc     <= '0;
            index_x <= '0;
            index_y <= '0;
            index_k <= '0;
            index_c <= '0;
            index_h <= '0;
            index_s <= '0;
            sticky  <= 1'b0;
        end else if (valid[5]) begin
            case (last_kind)
                T_MUL:
                    acc <= total;
                T_IDX:
                    case (last[32:30])
                        3'd0:    index_x <= index_value;
                        3'd1:    index_y <= index_value;
                        3'd2:    index_k <= index_value;
                        3'd3:    index_c <= index_value;
                        3'd4:    index_h <= index_value;
                        default: index_s <= index_value;
                    endcase
                T_FLAG:
                    if (last[32:29] == F_STICKY_CLEAR)
                        sticky <= 1'b0;
                    else if (last[32:29] == F_STICKY_SET)
                        sticky <= sticky || condition(last[28:25], acc_negative, acc_zero, acc[0], sticky,
                                                      '0, '0, '0, 1'b0, 1'b0);
                default: ;
            endcase
        end
    end

    // Keep the ring out of reset, so its clear and shift sit on the flip-flops' own
    // reset and enable
    always_ff @(posedge clk) begin
        if (valid[5] && last_kind == T_IO && last[32:31] == 2'd2)
            ring <= '0;
        else if (valid[5] && last_kind == T_MUL && last[12:11] == B_RING)
            ring <= {total, ring[RING-1:1]};
    end

    // Outputs
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy        <= 1'b0;
            done        <= 1'b0;
            flags       <= '0;
            pairs       <= '0;
            blocks_q    <= '0;
            shift_q     <= '0;
            window_q    <= '0;
            step_q      <= '0;
            saturated_q <= 1'b0;
            for (int p = 0; p < 3; p++)
                result[p] <= '0;
        end else begin
            done <= 1'b0;
            if (!running && start) begin
                busy        <= 1'b1;
                blocks_q    <= blocks;
                shift_q     <= update_shift;
                window_q    <= window_bits;
                step_q      <= step_bits;
                saturated_q <= saturated;
            end
            if (abort)
                busy <= 1'b0;
            else if (valid[5] && last_kind == T_FLAG)
                case (last[32:29])
                    F_SET:    flags <= flags | last[28:20];
                    F_CLEAR:  flags <= '0;
                    F_HELD:   flags[7:5] <= acc[2:0];
                    F_PAIRS:  pairs <= acc[8:0];
                    F_RESULT:
                        for (int p = 0; p < 3; p++)
                            if ((last[28:27] == 2'd3 ? index_x[1:0] : last[28:27]) == 2'(p))
                                result[p] <= acc[31:0];
                    F_DONE: begin
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                    default: ;
                endcase
        end
    end

    assign few        = flags[0];
    assign rejected   = flags[1];
    assign clamped    = flags[2];
    assign at_window  = flags[3];
    assign correlated = flags[4];
    assign held       = flags[7:5];
    assign changed    = flags[8];

endmodule
