// Mismatch solver

module cal_solver (
    input  logic               clk,
    input  logic               rst,

    input  logic               command_valid,
    input  logic [1:0]         command,
    input  logic               input_select,
    input  logic [1:0]         shape,
    input  logic [26:0]        blocks,
    input  logic [15:0]        clipped,
    input  logic [3:0]         shift,
    output logic               busy,
    output logic               done,

    output logic [8:0]         sum_step,
    output logic [1:0]         sum_part,
    input  logic [63:0]        sum_data,

    output logic [11:0]        rom_address,
    input  logic [35:0]        rom_data,

    input  logic signed [31:0] theta [2][3],
    output logic signed [31:0] theta_new [2][3],
    output logic [9:0]         qualified [2],
    output logic [1:0]         changed,
    output logic [1:0]         tilt_missing,
    output logic [1:0]         injection_missing,
    output logic [1:0]         saturated
);

    localparam logic [8:0]  FIRST_STEP    = 9'd32;
    localparam logic [8:0]  LAST_STEP     = 9'd480;
    localparam logic [8:0]  TILT_STEP     = 9'd51;
    localparam logic [16:0] TILT_FACTOR   = 17'd89800;
    localparam logic [5:0]  INJECTION     = 6'd43;
    localparam logic [9:0]  MIN_QUALIFIED = 10'd16;
    localparam logic [9:0]  SCAN_READS    = 10'd898;
    localparam logic [9:0]  READ_DELAY    = 10'd4;
    localparam logic [9:0]  SCAN_END      = SCAN_READS + READ_DELAY;

    typedef enum logic [4:0] {
        IDLE,
        CLEAR,
        TILT_READ,
        TILT_MULTIPLY,
        SCAN,
        INJECT_SHIFT,
        INJECT_RESTORE,
        STEP_READ,
        STEP_NORMALIZE,
        STEP_ROOT,
        STEP_PRODUCT,
        ADD_DRAIN,
        SOLVE_START,
        SOLVE_GATHER,
        SOLVE_SCALE,
        SOLVE_ADJUGATE,
        SOLVE_DETERMINANT,
        SOLVE_NUMERATOR,
        SOLVE_DIVIDE,
        SOLVE_UPDATE,
        SOLVE_COMMIT,
        FINISH
    } state_t;

    // Use of an accumulator read
    typedef enum logic [2:0] {
        READ_NONE,
        READ_WEAK,
        READ_SCAN,
        READ_FIRST,
        READ_SECOND,
        READ_NORMALIZE
    } purpose_t;

    // Start value of the final adder
    typedef enum logic [1:0] {
        FROM_ZERO,
        FROM_ROUNDING,
        FROM_RESULT,
        FROM_RING
    } source_t;

    // Use of a finished result
    typedef enum logic [2:0] {
        TO_NONE,
        TO_REGISTER,
        TO_ROOT,
        TO_DETERMINANT,
        TO_NUMERATOR,
        TO_GATHER,
        TO_SCALE
    } target_t;

    typedef struct packed {
        logic       valid;
        source_t    source;
        target_t    target;
        logic [3:0] address;
        logic       last;
        logic       wide;
        logic       coarse;
    } operation_t;

    typedef struct packed {
        logic       valid;
        purpose_t   purpose;
        logic [1:0] address;
    } read_tag_t;

    // Scratch registers. A step holds u, v and c0 in 0 to 3, ru, rv and c in 4 to 7,
    // and m in 8 to 13. A solve holds n in 0 to 5, bn in 6 to 8 and K in 9 to 14.
    localparam logic [3:0] R_U = 4'd0, R_V = 4'd1, R_RU = 4'd4, R_RV = 4'd5, R_M = 4'd8, R_K = 4'd9;

    // Sequence
    state_t      state;
    logic [9:0]  count;
    logic [8:0]  step;
    logic [1:0]  term;
    logic        pass;
    logic        selected;
    logic [1:0]  shape_q;
    logic [26:0] blocks_q;
    logic        clipped_q;
    logic [5:0]  injection_shift;
    logic        fit_valid, accepted;
    logic        fresh [2];
    logic [9:0]  qualified_count [2];

    // Issue
    logic        read_request;
    logic [8:0]  read_step;
    logic [1:0]  read_part;
    purpose_t    read_purpose;
    logic        rom_request, rom_image;
    logic [11:0] rom_next, term_base;
    logic        issue;
    logic [3:0]  ra0, rb0, ra1, rb1;
    logic        b0_inverse, b0_basis, b1_basis, basis_part;
    logic        single, subtract, zero;
    operation_t  operation;
    logic [3:0]  index;
    logic [11:0] adjugate_row;

    // Reads
    read_tag_t [3:0] read_tag;
    read_tag_t   arriving;
    logic [2:0]  rom_valid, rom_image_q;
    logic [63:0] data;
    logic [35:0] image_chain [3];
    logic [35:0] own_chain [3];
    logic        chain_advance;

    // Checks
    logic signed [81:0] work;
    logic        [81:0] shifted, work_addend;
    logic signed [67:0] floor_level;
    logic               work_clear, work_enable, work_invert, work_from_data;

    // Qualification and bit length
    logic [63:0] first_power;
    logic        first_above, above, step_qualified;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [49:0] first_ratio, ratio;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [71:0] magnitude;
    logic [6:0]  length;

    // Scaling
    logic [5:0]         step_shift, matrix_shift, vector_shift, scale_extra;
    logic               scale_valid, window_valid;
    logic signed [87:0] scale_input;
    logic [5:0]         scale_count;
    logic [3:0]         scale_address, window_address;
    logic signed [36:0] window, by_one;
    logic signed [67:0] by_32;
    logic signed [51:0] by_16;
    logic signed [43:0] by_8;
    logic signed [39:0] by_4;
    logic signed [37:0] by_2;
    logic [34:0]        scaled;

    // Scratch registers and products
    (* ram_style = "block" *)
    logic [34:0]        scratch [16];
    logic [34:0]        word_a0, word_b0, word_a1, word_b1;
    logic               b0_inverse_q, b0_basis_q, b1_basis_q;
    logic [17:0]        image_part_q, own_part_q;
    logic               scratch_write;
    logic [3:0]         scratch_address;
    logic [34:0]        scratch_data, rounded;
    logic signed [34:0] a0, b0, a1, b1;
    logic [33:0]        inverse;
    logic [17:0]        image_part, own_part;
    logic signed [70:0] pair_sum;
    operation_t [5:0]   operation_q;
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t         adding, finished;
    /* verilator lint_on UNUSEDSIGNAL */

    // Final adder and rings
    logic [8:0][71:0]   ring [2];
    logic signed [71:0] head, base, accumulated, result;
    logic        [71:0] result_magnitude;

    // Root, divisions and update
    logic               root_done, divide_start, divide_done, divide_overflow, divide_zero;
    logic [24:0]        root;
    logic [33:0]        quotient;
    logic [70:0]        divisor;
    logic [71:0]        dividend;
    logic               solving, negative, determinant_positive;
    logic [7:0]         fit_iterations;
    logic [31:0]        halved;
    logic [30:0]        fit_magnitude;
    logic               fit_negative;
    logic signed [31:0] theta_old;
    logic        [32:0] fit_term;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [33:0] updated;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [31:0] theta_next [2][3];

    // Normal equation pairs N00 N01 N02 N11 N12 N22 b0 b1 b2
    function automatic logic [15:0] equation_operands(input logic [3:0] j);
        case (j)
            4'd0:    equation_operands = {4'd8,  4'd8,  4'd9,  4'd9};
            4'd1:    equation_operands = {4'd8,  4'd10, 4'd9,  4'd11};
            4'd2:    equation_operands = {4'd8,  4'd12, 4'd9,  4'd13};
            4'd3:    equation_operands = {4'd10, 4'd10, 4'd11, 4'd11};
            4'd4:    equation_operands = {4'd10, 4'd12, 4'd11, 4'd13};
            4'd5:    equation_operands = {4'd12, 4'd12, 4'd13, 4'd13};
            4'd6:    equation_operands = {4'd8,  4'd6,  4'd9,  4'd7};
            4'd7:    equation_operands = {4'd10, 4'd6,  4'd11, 4'd7};
            default: equation_operands = {4'd12, 4'd6,  4'd13, 4'd7};
        endcase
    endfunction

    // Cofactor pairs K00 K01 K02 K11 K12 K22, first product minus second
    function automatic logic [15:0] cofactor_operands(input logic [2:0] j);
        case (j)
            3'd0:    cofactor_operands = {4'd3, 4'd5, 4'd4, 4'd4};
            3'd1:    cofactor_operands = {4'd2, 4'd4, 4'd1, 4'd5};
            3'd2:    cofactor_operands = {4'd1, 4'd4, 4'd2, 4'd3};
            3'd3:    cofactor_operands = {4'd0, 4'd5, 4'd2, 4'd2};
            3'd4:    cofactor_operands = {4'd1, 4'd2, 4'd0, 4'd4};
            default: cofactor_operands = {4'd0, 4'd3, 4'd1, 4'd1};
        endcase
    endfunction

    // Row p of the adjugate, taken against bn0, bn1 and bn2
    function automatic logic [11:0] adjugate_operands(input logic [1:0] p);
        case (p)
            2'd0:    adjugate_operands = {4'd9,  4'd10, 4'd11};
            2'd1:    adjugate_operands = {4'd10, 4'd12, 4'd13};
            default: adjugate_operands = {4'd11, 4'd13, 4'd14};
        endcase
    endfunction

    // Find the top set bit of each byte, then the top nonzero byte
    function automatic logic [6:0] bit_length(input logic [71:0] value);
        logic [8:0] nonzero;
        logic [2:0] inner [9];
        logic [3:0] top;
        for (int g = 0; g < 9; g++) begin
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
            9'b1????????: top = 4'd8;
            9'b01???????: top = 4'd7;
            9'b001??????: top = 4'd6;
            9'b0001?????: top = 4'd5;
            9'b00001????: top = 4'd4;
            9'b000001???: top = 4'd3;
            9'b0000001??: top = 4'd2;
            9'b00000001?: top = 4'd1;
            default:      top = 4'd0;
        endcase
        bit_length = nonzero == '0 ? 7'd0 : {top, inner[top]} + 7'd1;
    endfunction

    // Decode the reads and products of each state
    assign term_base = {count[2:1], 10'd0} + 12'(count[2:1]);

    always_comb begin
        read_request = 1'b0;
        read_step    = step;
        read_part    = count[1:0];
        read_purpose = READ_NONE;
        rom_request  = 1'b0;
        rom_image    = !count[0];
        rom_next     = term_base + (count[0] ? 12'(step) : 12'd1024 - 12'(step));

        issue        = 1'b0;
        ra0          = '0;
        rb0          = '0;
        ra1          = '0;
        rb1          = '0;
        b0_inverse   = 1'b0;
        b0_basis     = 1'b0;
        b1_basis     = 1'b0;
        basis_part   = 1'b0;
        single       = 1'b0;
        subtract     = 1'b0;
        zero         = 1'b0;
        operation    = '0;
        index        = 4'(count);
        adjugate_row = adjugate_operands(term);

        case (state)
            TILT_READ:
                if (count == 10'd0) begin
                    read_request = 1'b1;
                    read_step    = TILT_STEP;
                    read_part    = {1'b0, shape_q == 2'd1};
                    read_purpose = READ_WEAK;
                end

            SCAN:
                if (count < SCAN_READS) begin
                    read_request = 1'b1;
                    read_step    = FIRST_STEP + 9'(count[9:1]);
                    read_part    = {1'b0, count[0]};
                    read_purpose = READ_SCAN;
                end

            STEP_READ:
                if (count < 10'd2) begin
                    read_request = 1'b1;
                    read_part    = {1'b0, count[0]};
                    if (count[0])
                        read_purpose = READ_SECOND;
                    else
                        read_purpose = READ_FIRST;
                end

            STEP_NORMALIZE: begin
                if (count < 10'd4) begin
                    read_request = 1'b1;
                    read_purpose = READ_NORMALIZE;
                end
                if (count < 10'd6)
                    rom_request = 1'b1;

                // Form u v for the square root
                if (count == READ_DELAY + 10'd4) begin
                    issue  = 1'b1;
                    ra0    = R_U;
                    rb0    = R_V;
                    single = 1'b1;
                    operation.target = TO_ROOT;
                end
            end

            STEP_PRODUCT: begin
                // Scale u, v and c0 by the inverse
                if (count < 10'd4) begin
                    issue      = 1'b1;
                    ra0        = 4'(count);
                    b0_inverse = 1'b1;
                    single     = 1'b1;
                    operation.source   = FROM_ROUNDING;
                    operation.target   = TO_REGISTER;
                    operation.address  = R_RU + 4'(count);
                end

                // Form the model vector of each term, re then im
                if (count >= 10'd8 && count < 10'd14) begin
                    index      = 4'(count - 10'd8);
                    issue      = 1'b1;
                    ra0        = R_RU;
                    ra1        = R_RV;
                    b0_basis   = 1'b1;
                    b1_basis   = 1'b1;
                    basis_part = index[0];
                    operation.source   = FROM_ROUNDING;
                    operation.target   = TO_REGISTER;
                    operation.address  = R_M + index;
                end

                // Add the step into the ring of its input
                if (count >= 10'd20 && count < 10'd29) begin
                    index = 4'(count - 10'd20);
                    issue = 1'b1;
                    {ra0, rb0, ra1, rb1} = equation_operands(index);
                    operation.source = FROM_RING;
                    operation.last   = index == 4'd8;
                end
            end

            SOLVE_GATHER:
                if (count < 10'd9) begin
                    issue = 1'b1;
                    zero  = 1'b1;
                    operation.source = FROM_RING;
                    if (pass ? count >= 10'd6 : count == 10'd0 || count == 10'd3 || count == 10'd5)
                        operation.target = TO_GATHER;
                end

            SOLVE_SCALE:
                if (count < 10'd9) begin
                    issue = 1'b1;
                    zero  = 1'b1;
                    operation.source  = FROM_RING;
                    operation.target  = TO_SCALE;
                    operation.address = 4'(count);
                    operation.wide    = count >= 10'd6;
                end

            SOLVE_ADJUGATE:
                if (count < 10'd6) begin
                    issue    = 1'b1;
                    subtract = 1'b1;
                    {ra0, rb0, ra1, rb1} = cofactor_operands(3'(count));
                    operation.source   = FROM_ROUNDING;
                    operation.coarse   = 1'b1;
                    operation.target   = TO_REGISTER;
                    operation.address  = R_K + 4'(count);
                end

            SOLVE_DETERMINANT:
                if (count == 10'd0) begin
                    issue = 1'b1;
                    {ra0, rb0, ra1, rb1} = {4'd0, 4'd9, 4'd1, 4'd10};
                end else if (count == 10'd1) begin
                    issue  = 1'b1;
                    single = 1'b1;
                    {ra0, rb0} = {4'd2, 4'd11};
                    operation.source = FROM_RESULT;
                    operation.target = TO_DETERMINANT;
                end

            SOLVE_NUMERATOR:
                if (count == 10'd0) begin
                    issue = 1'b1;
                    {ra0, ra1} = adjugate_row[11:4];
                    {rb0, rb1} = {4'd6, 4'd7};
                end else if (count == 10'd1) begin
                    issue  = 1'b1;
                    single = 1'b1;
                    ra0    = adjugate_row[3:0];
                    rb0    = 4'd8;
                    operation.source = FROM_RESULT;
                    operation.target = TO_NUMERATOR;
                end

            default: ;
        endcase
        operation.valid = issue;
    end

    // Register the read addresses and the returning sums, and track each read to its data
    always_ff @(posedge clk)
        data <= sum_data;

    assign arriving = read_tag[3];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sum_step    <= '0;
            sum_part    <= '0;
            rom_address <= '0;
            read_tag    <= '0;
            rom_valid   <= '0;
            rom_image_q <= '0;
        end else begin
            if (read_request) begin
                sum_step <= read_step;
                sum_part <= read_part;
            end
            if (rom_request)
                rom_address <= rom_next;
            read_tag    <= {read_tag[2:0], read_request, read_purpose, read_part};
            rom_valid   <= {rom_valid[1:0], rom_request};
            rom_image_q <= {rom_image_q[1:0], rom_image};
        end
    end

    // Keep the basis words of a step, image bins in one chain and own bins in the other
    assign chain_advance = b0_basis && basis_part;

    always_ff @(posedge clk) begin
        if (rom_valid[2] && rom_image_q[2]) begin
            image_chain[0] <= image_chain[1];
            image_chain[1] <= image_chain[2];
            image_chain[2] <= rom_data;
        end else if (chain_advance) begin
            image_chain[0] <= image_chain[1];
            image_chain[1] <= image_chain[2];
        end
        if (rom_valid[2] && !rom_image_q[2]) begin
            own_chain[0] <= own_chain[1];
            own_chain[1] <= own_chain[2];
            own_chain[2] <= rom_data;
        end else if (chain_advance) begin
            own_chain[0] <= own_chain[1];
            own_chain[1] <= own_chain[2];
        end
    end

    // Total of Su + Sv, less weak * 89800 in the first scan and less
    // blocks << (43 - 2 shift) in the second. The sign of each gives a check.
    assign floor_level = work[81:14];

    always_comb begin
        work_clear     = 1'b0;
        work_enable    = 1'b0;
        work_invert    = 1'b0;
        work_from_data = 1'b0;
        if (arriving.valid && arriving.purpose == READ_SCAN) begin
            work_enable    = 1'b1;
            work_from_data = 1'b1;
        end
        case (state)
            TILT_READ:
                work_clear = count == 10'd0;
            SCAN:
                work_clear = count == SCAN_END && !pass;
            TILT_MULTIPLY: begin
                work_enable = TILT_FACTOR[count[4:0]];
                work_invert = 1'b1;
            end
            INJECT_SHIFT: begin
                work_enable = count[5:0] == injection_shift;
                work_invert = 1'b1;
            end
            INJECT_RESTORE:
                work_enable = 1'b1;
            default: ;
        endcase
        work_addend = work_from_data ? {{18{data[63]}}, data} : (work_invert ? ~shifted : shifted);
    end

    always_ff @(posedge clk) begin
        if (work_clear)
            work <= '0;
        else if (work_enable)
            work <= work + $signed(work_addend) + 82'(work_invert);
    end

    // Hold the weak power for the tilt, then the block count for the injection
    always_ff @(posedge clk) begin
        if (arriving.valid && arriving.purpose == READ_WEAK)
            shifted <= {{18{data[63]}}, data};
        else if (state == SCAN && count == SCAN_END && !pass)
            shifted <= 82'(blocks_q);
        else if (state == TILT_MULTIPLY || (state == INJECT_SHIFT && count[5:0] != injection_shift))
            shifted <= {shifted[80:0], 1'b0};
    end

    // Qualify a step on its two powers. A power that is not positive can never
    // pass the ratio rule, so the ratio is compared on positive values only, as
    // u < (v >> 16) + (v mod 2^16 != 0) and the same with u and v swapped.
    assign above       = $signed({{4{data[63]}}, data}) > floor_level;
    assign first_ratio = {1'b0, first_power[47:0], 1'b1} + {1'b1, ~data[63:16], data[15:0] == '0};
    assign ratio       = {1'b0, data[47:0], 1'b1} + {1'b1, ~first_power[63:16], first_power[15:0] == '0};

    always_ff @(posedge clk) begin
        if (arriving.valid && arriving.purpose == READ_FIRST) begin
            first_power <= data;
            first_above <= above;
        end
        if (arriving.valid && arriving.purpose == READ_SECOND)
            step_qualified <= (first_above || above)
                && !first_power[63] && first_power != '0 && !data[63] && data != '0
                && !(first_power[62:48] == '0 && first_ratio[49])
                && !(data[62:48] == '0 && ratio[49]);
    end

    // Collect the largest magnitude of a step or of a group of ring entries
    assign result_magnitude = result[71] ? 72'(-result) : result;
    assign length           = bit_length(magnitude);

    always_ff @(posedge clk) begin
        if (arriving.valid && arriving.purpose == READ_SECOND)
            magnitude <= {8'd0, first_power | data};
        else if (state == SOLVE_START || (state == SOLVE_GATHER && count == 10'd15))
            magnitude <= '0;
        else if (finished.valid && finished.target == TO_GATHER)
            magnitude <= magnitude | result_magnitude;
    end

    // Set the shifts of a step and of the block floating point
    always_ff @(posedge clk) begin
        if (state == STEP_READ && count == READ_DELAY + 10'd2)
            step_shift <= 6'(length - 7'd1);
        if (state == SOLVE_GATHER && count == 10'd15) begin
            if (!pass)
                matrix_shift <= length > 7'd32 ? 6'(length - 7'd32) : 6'd0;
            else begin
                scale_extra  <= length > 7'd32 + 7'(matrix_shift) ? 6'(length - 7'd32 - 7'(matrix_shift)) : 6'd0;
                vector_shift <= length > 7'd32 + 7'(matrix_shift) ? 6'(length - 7'd32) : matrix_shift;
            end
        end
    end

    // Round by a variable shift. A sum S enters as S << 24 and a ring entry E as
    // 2 E, so that ((x >> s) + 1) >> 1 gives rnd(S, s - 23) and rnd(E, s) on one shifter.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scale_valid  <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            scale_valid  <= (arriving.valid && arriving.purpose == READ_NORMALIZE)
                         || (finished.valid && finished.target == TO_SCALE);
            window_valid <= scale_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (arriving.valid && arriving.purpose == READ_NORMALIZE) begin
            scale_input   <= {data, 24'd0};
            scale_count   <= step_shift;
            scale_address <= {2'b00, arriving.address};
        end else begin
            scale_input   <= {{15{result[71]}}, result, 1'b0};
            scale_count   <= finished.wide ? vector_shift : matrix_shift;
            scale_address <= finished.address;
        end
        window         <= by_one;
        window_address <= scale_address;
    end

    // Shift right in stages, keeping at each stage only the bits still needed
    always_comb begin
        by_32 = scale_count[5] ? 68'($signed(scale_input[87:32])) : scale_input[67:0];
        by_16 = scale_count[4] ? by_32[67:16] : by_32[51:0];
        by_8  = scale_count[3] ? by_16[51:8] : by_16[43:0];
        by_4  = scale_count[2] ? by_8[43:4] : by_8[39:0];
        by_2  = scale_count[1] ? by_4[39:2] : by_4[37:0];
        by_one = scale_count[0] ? by_2[37:1] : by_2[36:0];
    end

    assign scaled = 35'((window + 37'sd1) >>> 1);

    // Write the scratch registers from the shifter or from a rounded result
    assign finished = operation_q[5];

    always_comb begin
        rounded = finished.coarse ? result[66:32] : result[58:24];
        scratch_write   = window_valid || (finished.valid && finished.target == TO_REGISTER);
        scratch_address = window_valid ? window_address : finished.address;
        scratch_data    = window_valid ? scaled : rounded;
    end

    always_ff @(posedge clk)
        if (scratch_write)
            scratch[scratch_address] <= scratch_data;

    // Read the operands, which also stand as the first register of the product pair
    always_ff @(posedge clk) begin
        word_a0      <= scratch[ra0];
        word_b0      <= scratch[rb0];
        word_a1      <= scratch[ra1];
        word_b1      <= scratch[rb1];
        b0_inverse_q <= b0_inverse;
        b0_basis_q   <= b0_basis;
        b1_basis_q   <= b1_basis;
        image_part_q <= image_part;
        own_part_q   <= own_part;
    end

    // Select the operands. The basis enters as 16 beta, so that the model vector
    // rounds 24 bits like the products before it, which is rnd(x, 20) exactly.
    assign image_part = basis_part ? image_chain[0][35:18] : image_chain[0][17:0];
    assign own_part   = basis_part ? own_chain[0][35:18] : own_chain[0][17:0];

    always_comb begin
        a0 = word_a0;
        a1 = word_a1;
        if (b0_inverse_q)
            b0 = {1'b0, inverse};
        else if (b0_basis_q)
            b0 = 35'($signed({image_part_q, 4'd0}));
        else
            b0 = word_b0;
        b1 = b1_basis_q ? 35'($signed({own_part_q, 4'd0})) : word_b1;
    end

    cal_solver_multiply pair (
        .clk      (clk),
        .a0       (a0),
        .b0       (b0),
        .a1       (a1),
        .b1       (b1),
        .single   (single),
        .subtract (subtract),
        .zero     (zero),
        .sum      (pair_sum)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            operation_q <= '0;
        else
            operation_q <= {operation_q[4:0], operation};
    end

    // Add the pair to a rounding constant, the previous result or a ring entry.
    // Each input keeps N00 N01 N02 N11 N12 N22 b0 b1 b2 in a ring that turns once
    // per entry, so a pass cut short by a reset leaves the order of a full turn.
    assign adding = operation_q[4];
    assign head   = ring[selected][0];

    always_comb begin
        case (adding.source)
            FROM_ROUNDING: base = adding.coarse ? 72'h80000000 : 72'h800000;
            FROM_RESULT:   base = result;
            FROM_RING:     base = fresh[selected] ? '0 : head;
            default:       base = '0;
        endcase
        accumulated = base + 72'(pair_sum);
    end

    always_ff @(posedge clk)
        if (adding.valid)
            result <= accumulated;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++)
            if (adding.valid && adding.source == FROM_RING && selected == s[0])
                ring[s] <= {accumulated, ring[s][8:1]};
    end

    // Take the square root of u v
    cal_solver_root square_root (
        .clk      (clk),
        .rst      (rst),
        .start    (finished.valid && finished.target == TO_ROOT),
        .radicand (result[49:0]),
        .done     (root_done),
        .root     (root)
    );

    // Divide for the inverse and for each fit. The inverse 2^48 / g starts from
    // the remainder 2^14, because a qualified step has g >= 2^15 and an inverse
    // below 2^34. A fit feeds |num| and then 21 + x zero bits.
    assign solving        = state == SOLVE_DIVIDE;
    assign fit_iterations = 8'd93 + 8'(scale_extra);

    always_ff @(posedge clk) begin
        if (state == STEP_ROOT && root_done)
            divisor <= 71'(root);
        else if (finished.valid && finished.target == TO_DETERMINANT)
            divisor <= result[70:0];
        if (finished.valid && finished.target == TO_DETERMINANT)
            determinant_positive <= !result[71] && result != '0;
        if (finished.valid && finished.target == TO_NUMERATOR) begin
            dividend <= result_magnitude;
            negative <= result[71];
        end
        if (state == STEP_ROOT && divide_done)
            inverse <= quotient;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            divide_start <= 1'b0;
        else
            divide_start <= (state == STEP_ROOT && root_done)
                         || (finished.valid && finished.target == TO_NUMERATOR);
    end

    cal_solver_divide divide (
        .clk             (clk),
        .rst             (rst),
        .start           (divide_start),
        .divisor         (divisor),
        .remainder_start (solving ? 71'd0 : 71'd16384),
        .dividend        (solving ? dividend : 72'd0),
        .iterations      (solving ? fit_iterations : 8'd34),
        .done            (divide_done),
        .quotient        (quotient),
        .overflow        (divide_overflow),
        .remainder_zero  (divide_zero)
    );

    // Round the quotient half up, and for a negative numerator only above one half
    assign halved = {1'b0, quotient[31:1]} + 32'(quotient[0] && (!negative || !divide_zero));

    always_ff @(posedge clk) begin
        if (state == SOLVE_DIVIDE && divide_done) begin
            fit_negative  <= negative;
            fit_magnitude <= (divide_overflow || quotient[33:32] != 2'b00 || halved[31]) ? 31'h7fffffff : halved[30:0];
        end
    end

    // Form each new parameter word, committed only when the pass is accepted
    assign theta_old = theta[selected][term];
    assign fit_term  = fit_negative ? {2'b00, fit_magnitude} : ~{2'b00, fit_magnitude};
    assign updated   = {theta_old[31], theta_old, 1'b1} + {fit_term, !fit_negative};

    always_ff @(posedge clk) begin
        if (state == SOLVE_UPDATE) begin
            if (!updated[33] && updated[32])
                theta_next[selected][term] <= 32'sd2147483647;
            else if (updated[33] && (!updated[32] || updated[31:1] == '0))
                theta_next[selected][term] <= -32'sd2147483647;
            else
                theta_next[selected][term] <= updated[32:1];
        end
    end

    // Run the commands
    assign accepted = fit_valid && !tilt_missing[selected] && !injection_missing[selected] && !saturated[selected];
    assign busy     = state != IDLE;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= IDLE;
            count             <= '0;
            step              <= FIRST_STEP;
            term              <= '0;
            pass              <= 1'b0;
            selected          <= 1'b0;
            shape_q           <= '0;
            blocks_q          <= '0;
            clipped_q         <= 1'b0;
            injection_shift   <= '0;
            fit_valid         <= 1'b0;
            done              <= 1'b0;
            changed           <= '0;
            tilt_missing      <= '0;
            injection_missing <= '0;
            saturated         <= '0;
            for (int s = 0; s < 2; s++) begin
                fresh[s]           <= 1'b1;
                qualified_count[s] <= '0;
                qualified[s]       <= '0;
            end
        end else begin
            done  <= 1'b0;
            count <= count + 10'd1;

            // Leave the fresh state once the first step of a set is in its ring
            if (adding.valid && adding.source == FROM_RING && adding.last)
                fresh[selected] <= 1'b0;

            case (state)
                IDLE: begin
                    count <= '0;
                    if (command_valid) begin
                        selected        <= input_select;
                        shape_q         <= shape;
                        blocks_q        <= blocks;
                        clipped_q       <= clipped != '0;
                        injection_shift <= INJECTION - {1'b0, shift, 1'b0};
                        case (command)
                            2'd0:    state <= CLEAR;
                            2'd1:    state <= TILT_READ;
                            2'd2:    state <= SOLVE_START;
                            default: state <= FINISH;
                        endcase
                    end
                end

                CLEAR: begin
                    fresh[selected]             <= 1'b1;
                    qualified_count[selected]   <= '0;
                    tilt_missing[selected]      <= 1'b0;
                    injection_missing[selected] <= 1'b0;
                    saturated[selected]         <= 1'b0;
                    state <= FINISH;
                end

                TILT_READ:
                    if (count == READ_DELAY) begin
                        count <= '0;
                        pass  <= 1'b0;
                        if (shape_q != 2'd0)
                            state <= TILT_MULTIPLY;
                        else
                            state <= SCAN;
                    end

                TILT_MULTIPLY:
                    if (count == 10'd16) begin
                        count <= '0;
                        state <= SCAN;
                    end

                SCAN:
                    if (count == SCAN_END) begin
                        count <= '0;
                        if (!pass) begin
                            if (shape_q != 2'd0 && work[81])
                                tilt_missing[selected] <= 1'b1;
                            pass  <= 1'b1;
                            state <= INJECT_SHIFT;
                        end else begin
                            if (work[81])
                                injection_missing[selected] <= 1'b1;
                            if (clipped_q)
                                saturated[selected] <= 1'b1;
                            state <= INJECT_RESTORE;
                        end
                    end

                INJECT_SHIFT:
                    if (count[5:0] == injection_shift) begin
                        count <= '0;
                        state <= SCAN;
                    end

                INJECT_RESTORE: begin
                    count <= '0;
                    step  <= FIRST_STEP;
                    state <= STEP_READ;
                end

                STEP_READ:
                    if (count == READ_DELAY + 10'd2) begin
                        count <= '0;
                        if (step_qualified)
                            state <= STEP_NORMALIZE;
                        else if (step == LAST_STEP)
                            state <= ADD_DRAIN;
                        else
                            step <= step + 9'd1;
                    end

                STEP_NORMALIZE:
                    if (count == READ_DELAY + 10'd4)
                        state <= STEP_ROOT;

                STEP_ROOT: begin
                    count <= '0;
                    if (divide_done)
                        state <= STEP_PRODUCT;
                end

                STEP_PRODUCT:
                    if (count == 10'd28) begin
                        count <= '0;
                        if (qualified_count[selected] != '1)
                            qualified_count[selected] <= qualified_count[selected] + 10'd1;
                        if (step == LAST_STEP)
                            state <= ADD_DRAIN;
                        else begin
                            step  <= step + 9'd1;
                            state <= STEP_READ;
                        end
                    end

                ADD_DRAIN:
                    if (count == 10'd8)
                        state <= FINISH;

                SOLVE_START: begin
                    count     <= '0;
                    pass      <= 1'b0;
                    term      <= '0;
                    fit_valid <= 1'b0;
                    if (qualified_count[selected] < MIN_QUALIFIED)
                        state <= SOLVE_COMMIT;
                    else
                        state <= SOLVE_GATHER;
                end

                SOLVE_GATHER:
                    if (count == 10'd15) begin
                        count <= '0;
                        pass  <= 1'b1;
                        if (pass)
                            state <= SOLVE_SCALE;
                    end

                SOLVE_SCALE:
                    if (count == 10'd17) begin
                        count <= '0;
                        state <= SOLVE_ADJUGATE;
                    end

                SOLVE_ADJUGATE:
                    if (count == 10'd12) begin
                        count <= '0;
                        state <= SOLVE_DETERMINANT;
                    end

                SOLVE_DETERMINANT:
                    if (count == 10'd8) begin
                        count <= '0;
                        if (determinant_positive)
                            state <= SOLVE_NUMERATOR;
                        else
                            state <= SOLVE_COMMIT;
                    end

                SOLVE_NUMERATOR:
                    if (count == 10'd7) begin
                        count <= '0;
                        state <= SOLVE_DIVIDE;
                    end

                SOLVE_DIVIDE: begin
                    count <= '0;
                    if (divide_done)
                        state <= SOLVE_UPDATE;
                end

                SOLVE_UPDATE: begin
                    count <= '0;
                    if (term == 2'd2) begin
                        fit_valid <= 1'b1;
                        state     <= SOLVE_COMMIT;
                    end else begin
                        term  <= term + 2'd1;
                        state <= SOLVE_NUMERATOR;
                    end
                end

                SOLVE_COMMIT: begin
                    changed[selected]   <= accepted;
                    qualified[selected] <= qualified_count[selected];
                    state <= FINISH;
                end

                FINISH: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Hold the words of each input for its build and its commit with the
    // bank request, which come after the solves of both inputs
    for (genvar s = 0; s < 2; s++) begin : new_inputs
        for (genvar p = 0; p < 3; p++) begin : new_words
            assign theta_new[s][p] = theta_next[s][p];
        end
    end

endmodule
