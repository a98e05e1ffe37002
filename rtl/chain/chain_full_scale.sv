// Full-scale detector and clip flag delay

module chain_full_scale (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic [31:0] in_word,

    input  logic        tap_valid,
    input  logic        tap_first,
    output logic        tap_clipped
);

    localparam int HOP            = 960;
    localparam int SHARED         = 64;
    localparam int FIRST_POSITION = 32;

    // Follow the framing's word slots
    // Position counts words from 960 m - 32, the first word of block m, so
    // positions 0 to 63 are the words that block m shares with block m - 1.
    logic [2:0] slot;
    logic [9:0] position;
    logic       written;

    assign written = in_valid && slot != 3'd5;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot     <= '0;
            position <= 10'(FIRST_POSITION);
        end else begin
            slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
            if (slot != 3'd5)
                position <= (position == 10'(HOP - 1)) ? 10'd0 : position + 10'd1;
        end
    end

    // Register the word and its place
    logic        word_valid, word_shared, word_last;
    logic [31:0] word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid  <= 1'b0;
            word_shared <= 1'b0;
            word_last   <= 1'b0;
        end else begin
            word_valid  <= written;
            word_shared <= position < 10'(SHARED);
            word_last   <= position == 10'(SHARED - 1) && slot != 3'd5;
        end
    end

    always_ff @(posedge clk)
        word <= in_word;

    // Compare each half with the two rail codes in two steps
    logic [1:0] ones, zeros, sign;
    logic       rail_valid, rail_shared, rail_last;

    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            ones[half]  <= &word[16*half +: 15];
            zeros[half] <= ~|word[16*half +: 15];
            sign[half]  <= word[16*half + 15];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rail_valid  <= 1'b0;
            rail_shared <= 1'b0;
            rail_last   <= 1'b0;
        end else begin
            rail_valid  <= word_valid;
            rail_shared <= word_shared;
            rail_last   <= word_last;
        end
    end

    logic clipped;

    assign clipped = rail_valid && |((ones & ~sign) | (zeros & sign));

    // Collect the flag of each block
    // A block is complete with its last shared word (position 63 of the
    // next hop). Its flag then holds every word since position 0 of its own
    // hop, and the shared words of the next hop start the flag after it.
    // The first completion after a sync belongs to no block, because the
    // words before word 0 come from the framing's zeros.
    logic pending, shared, first_hop;
    logic block_done, block_clipped;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending       <= 1'b0;
            shared        <= 1'b0;
            first_hop     <= 1'b1;
            block_done    <= 1'b0;
            block_clipped <= 1'b0;
        end else begin
            block_done <= 1'b0;
            if (rail_last) begin
                pending       <= shared || clipped;
                shared        <= 1'b0;
                first_hop     <= 1'b0;
                block_done    <= !first_hop;
                block_clipped <= pending || clipped;
            end else begin
                pending <= pending || clipped;
                shared  <= shared || (clipped && rail_shared);
            end
        end
    end

    // Hold each flag until its block's first tap
    // A block completes 1224 cycles before its first tap, which is one
    // period and 72 cycles, so two flags wait at most. They take turns in
    // two registers, and a sync clears both turns with the taps.
    logic [1:0] waiting;
    logic       write_turn, read_turn;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            waiting    <= '0;
            write_turn <= 1'b0;
            read_turn  <= 1'b0;
        end else begin
            if (block_done) begin
                waiting[write_turn] <= block_clipped;
                write_turn          <= !write_turn;
            end
            if (tap_valid && tap_first)
                read_turn <= !read_turn;
        end
    end

    assign tap_clipped = waiting[read_turn];

endmodule
