// Output order buffer

module reorder_output #(
    // Cycles from chain input word n to chain output word n
    parameter int LATENCY = 4663
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               in_valid,
    input  logic               in_first,
    input  logic signed [28:0] in_re,
    input  logic signed [28:0] in_im,

    output logic               out_valid,
    output logic [31:0]        out_word,
    output logic               out_sat,
    output logic               out_frame,
    output logic               out_frame_sat,
    output logic               out_live,
    output logic [23:0]        out_index,

    output logic               order_error
);

    localparam int HOP     = 960;
    localparam int PERIOD  = 1152;
    localparam int AHEAD   = 8;

    function automatic int floor_mod(input int value, input int base);
        floor_mod = ((value % base) + base) % base;
    endfunction

    function automatic int floor_div(input int value, input int base);
        floor_div = (value - floor_mod(value, base)) / base;
    endfunction

    // Place the read side at reset release. The first active cycle after a
    // sync is three cycles after the port sees c = 0, and a word is read
    // AHEAD cycles before it leaves, so the read side starts at schedule
    // position START, which lies before the sync.
    localparam int START        = 3 + AHEAD - LATENCY;
    localparam int START_PERIOD = floor_div(START, PERIOD);
    localparam int START_CYCLE  = floor_mod(START, PERIOD);
    localparam int START_SLOT   = START_CYCLE % 6;
    localparam int START_WORD   = HOP * START_PERIOD + 5 * (START_CYCLE / 6) + START_SLOT;
    localparam int START_BLOCK  = floor_div(START_WORD, HOP);
    localparam int START_SAMPLE = START_WORD - HOP * START_BLOCK + 32;

    // Data starts with the header of word 0, one cycle before the sync
    localparam int LIVE_DELAY   = -1 - START;

    initial begin
        if (LATENCY % 6 != 1)
            $fatal(1, "LATENCY must leave words on the data slots");
        if (START_SLOT > 4 || LIVE_DELAY < 1)
            $fatal(1, "LATENCY too short for the read side");
    end

    function automatic logic [9:0] reverse(input logic [9:0] value);
        for (int position = 0; position < 10; position++)
            reverse[position] = value[9-position];
    endfunction

    function automatic logic signed [15:0] clip16(input logic signed [28:0] value);
        if (value > 29'sd32767)
            clip16 = 16'sd32767;
        else if (value < -29'sd32768)
            clip16 = -16'sd32768;
        else
            clip16 = value[15:0];
    endfunction

    logic [32:0] memory [0:2047];

    // Register the input
    logic               write_valid;
    logic               write_first;
    logic signed [28:0] write_re, write_im;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_first <= 1'b0;
        end else begin
            write_valid <= in_valid;
            write_first <= in_valid && in_first;
        end
    end

    always_ff @(posedge clk) begin
        write_re <= in_re;
        write_im <= in_im;
    end

    // Saturate and write each sample at its time index
    logic        write_bank, write_locked;
    logic [10:0] written;
    logic        write_bank_now;
    logic [9:0]  write_position;
    logic        write_enable;
    logic        clipped;

    assign write_bank_now = write_first ? ~write_bank : write_bank;
    assign write_position = write_first ? 10'd0 : written[9:0];
    assign write_enable   = write_valid && (write_first || (write_locked && !written[10]));
    assign clipped        = write_re != 29'(clip16(write_re)) || write_im != 29'(clip16(write_im));

    always_ff @(posedge clk)
        if (write_enable)
            memory[{write_bank_now, reverse(write_position)}] <= {clipped, clip16(write_im), clip16(write_re)};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_bank   <= 1'b1;
            write_locked <= 1'b0;
            written      <= '0;
        end else if (write_enable) begin
            write_bank   <= write_bank_now;
            write_locked <= 1'b1;
            written      <= 11'(write_position) + 11'd1;
        end
    end

    // Step the read side through header and data slots
    logic [2:0]  slot;
    logic [9:0]  sample;
    logic        read_bank;
    logic [23:0] index;
    logic        live;
    logic [12:0] live_wait;
    logic        data_slot;

    // Register the slot decode
    // It enables some 40 flops, so it leaves a flop rather than a LUT.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            data_slot <= START_SLOT != 5;
        else
            data_slot <= slot != 3'd4;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot      <= 3'(START_SLOT);
            sample    <= 10'(START_SAMPLE);
            read_bank <= 1'(floor_mod(START_BLOCK, 2));
            index     <= 24'(floor_mod(2 * START_WORD, 1 << 24));
            live      <= 1'b0;
            live_wait <= 13'(LIVE_DELAY);
        end else begin
            slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
            if (data_slot) begin
                index <= index + 24'd2;
                if (sample == 10'd991) begin
                    sample    <= 10'd32;
                    read_bank <= ~read_bank;
                end else begin
                    sample    <= sample + 10'd1;
                end
            end
            // Set live a cycle ahead, so it is a flop in the cycle of the first live header
            if (live_wait == 13'd1)
                live <= 1'b1;
            if (live_wait != '0)
                live_wait <= live_wait - 13'd1;
        end
    end

    // Read ahead of the output
    logic [32:0] read_word;

    always_ff @(posedge clk)
        read_word <= memory[{read_bank, sample}];

    // Carry each slot through the look-ahead line
    logic        line_header [1:AHEAD-1];
    logic        line_live   [1:AHEAD-1];
    logic [23:0] line_index  [1:AHEAD-1];
    logic [32:0] line_word   [2:AHEAD-1];
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 1; i < AHEAD; i++) begin
                line_header[i] <= 1'b0;
                line_live[i]   <= 1'b0;
            end
        end else begin
            line_header[1] <= !data_slot;
            line_live[1]   <= live;
            for (int i = 2; i < AHEAD; i++) begin
                line_header[i] <= line_header[i-1];
                line_live[i]   <= line_live[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        line_index[1] <= index;
        line_word[2]  <= read_word;
        for (int i = 2; i < AHEAD; i++)
            line_index[i] <= line_index[i-1];
        for (int i = 3; i < AHEAD; i++)
            line_word[i] <= line_word[i-1];
    end

    // Collect the clip flags of the five words behind each header
    logic frame_clipped;

    assign frame_clipped = line_word[2][32] || line_word[3][32] || line_word[4][32]
                        || line_word[5][32] || line_word[6][32];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid     <= 1'b0;
            out_sat       <= 1'b0;
            out_frame     <= 1'b0;
            out_frame_sat <= 1'b0;
            out_live      <= 1'b0;
        end else begin
            out_valid     <= !line_header[AHEAD-1] && line_live[AHEAD-1];
            out_sat       <= !line_header[AHEAD-1] && line_live[AHEAD-1] && line_word[AHEAD-1][32];
            out_frame     <= line_header[AHEAD-1];
            out_frame_sat <= line_header[AHEAD-1] && line_live[AHEAD-1] && frame_clipped;
            out_live      <= line_live[AHEAD-1];
        end
    end

    always_ff @(posedge clk) begin
        out_word  <= line_word[AHEAD-1][31:0];
        out_index <= line_index[AHEAD-1];
    end

    // Flag a live read ahead of its write, or a misplaced first
    logic        check_read, check_same_bank, check_other_done;
    logic [10:0] check_written, check_position;
    logic        read_early, first_misplaced;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            check_read <= 1'b0;
        else
            check_read <= data_slot && live;
    end

    // Compare one cycle later, on values taken in the cycle of the read
    always_ff @(posedge clk) begin
        check_same_bank  <= write_bank == read_bank;
        check_other_done <= write_locked;
        check_written    <= written;
        check_position   <= 11'(reverse(sample));
    end

    assign read_early      = check_read && (check_same_bank ? check_written <= check_position
                                                            : !check_other_done);
    assign first_misplaced = write_valid && write_locked
                          && (write_first != (written == 11'd1024));

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            order_error <= 1'b0;
        else if (read_early || first_misplaced)
            order_error <= 1'b1;
    end

endmodule
