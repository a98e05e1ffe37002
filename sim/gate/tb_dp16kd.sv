// DP16KD model check
`timescale 1ps/1ps

// One block RAM in one mode against a plain array of entries
module dp16kd_case #(
    parameter string NAME = "",
    parameter int    WIDTH = 18,
    parameter int    OPERATIONS = 4000
) (
    input  logic clk,
    output int   checked,
    output int   errors,
    output bit   done
);

    localparam bit PSEUDO = WIDTH == 36;
    localparam int LOW = WIDTH >= 36 ? 5 : WIDTH >= 18 ? 4 : WIDTH >= 9 ? 3 : WIDTH >= 4 ? 2 : WIDTH >= 2 ? 1 : 0;
    localparam int ENTRIES = 1 << (14 - LOW);
    localparam int BYTES = WIDTH >= 18 ? WIDTH / 9 : 1;
    localparam int TOP = WIDTH >= 18 ? 17 : WIDTH - 1;

    // INITVAL pattern, the same 20-bit fields in every line but the first
    localparam logic [319:0] FIRST = {16{20'h2_5a3c}} ^ {320'h1_2345_6789_abcd_ef01};
    localparam logic [319:0] OTHER = {16{20'h3_c3a5}};

    logic [17:0] dia, dib;
    logic [13:0] ada, adb;
    logic        wea, web;
    wire  [17:0] doa, dob;

    DP16KD #(
        .DATA_WIDTH_A (WIDTH),
        .DATA_WIDTH_B (WIDTH),
        .WRITEMODE_A  (PSEUDO ? "NORMAL" : "READBEFOREWRITE"),
        .WRITEMODE_B  (PSEUDO ? "NORMAL" : "READBEFOREWRITE"),
        .RESETMODE    ("ASYNC"),
        .GSR          ("DISABLED"),
        .INITVAL_00   (WIDTH >= 9 ? FIRST : 320'h0),
        .INITVAL_01   (WIDTH >= 9 ? OTHER : 320'h0),
        .INITVAL_3F   (WIDTH >= 9 ? OTHER : 320'h0)
    ) ram (
        .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]),
        .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]),
        .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]),
        .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]),
        .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]),
        .ADA1(ada[1]), .ADA0(ada[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(wea), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
        .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
        .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
        .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]), .DIB13(dib[13]), .DIB12(dib[12]),
        .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]),
        .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]),
        .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]),
        .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]),
        .ADB1(adb[1]), .ADB0(adb[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(web), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
        .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
        .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
    );

    // Expected contents, entry by entry, from the INITVAL layout that yosys writes
    logic [35:0] entries [ENTRIES];

    function automatic logic [17:0] field(input int word);
        logic [319:0] line;
        line = word < 16 ? FIRST : (word < 32 || word >= 1008) ? OTHER : 320'h0;
        return line[20 * (word % 16) +: 18];
    endfunction

    initial
        for (int e = 0; e < ENTRIES; e++) begin
            logic [17:0] word;
            word = field(WIDTH == 9 ? e / 2 : e);
            case (WIDTH)
                36:      entries[e] = {field(2 * e + 1), field(2 * e)};
                18:      entries[e] = {18'h0, word};
                9:       entries[e] = {27'h0, word[9 * (e % 2) +: 9]};
                default: entries[e] = '0;
            endcase
        end

    // Random traffic on a few entries, so reads meet writes often
    function automatic logic [13:0] address(input int e, input logic [3:0] enables);
        address = 14'(e) << LOW;
        if (WIDTH >= 18)
            address[3:0] = enables;
        return address;
    endfunction

    int          entry_a, entry_b;
    logic [35:0] expect_a, expect_b;
    bit          read_a, read_b;
    logic [3:0]  enables;
    logic [35:0] data;

    initial begin
        checked = 0;
        errors = 0;
        done = 1'b0;
        wea = 1'b0;
        web = 1'b0;
        dia = '0;
        dib = '0;
        ada = '0;
        adb = '0;
        read_a = 1'b0;
        read_b = 1'b0;
        for (int n = 0; n < OPERATIONS; n++) begin
            @(negedge clk);

            // Judge the reads of the last edge
            if (read_a) begin
                checked++;
                if (doa[TOP:0] !== expect_a[TOP:0]) begin
                    errors++;
                    if (errors <= 5)
                        $display("FAIL %s port A read %0h, expected %0h", NAME, doa, expect_a);
                end
            end
            if (read_b) begin
                checked++;
                if (PSEUDO ? {dob, doa} !== expect_b : dob[TOP:0] !== expect_b[TOP:0]) begin
                    errors++;
                    if (errors <= 5)
                        $display("FAIL %s port B read %0h %0h, expected %0h", NAME, dob, doa, expect_b);
                end
            end

            // Pick the next operations; the two ports never write one entry together
            entry_a = n < 64 ? n : (n % 7 == 0 ? ENTRIES - 1 - $urandom_range(0, 3) : $urandom_range(0, 15));
            entry_b = n < 64 ? n : (n % 5 == 0 ? entry_a : $urandom_range(0, 15));
            enables = WIDTH >= 18 ? 4'($urandom_range(1, 15)) : 4'h0;
            data = {$urandom, $urandom};
            wea = PSEUDO ? 1'b1 : n >= 64 && $urandom_range(0, 2) == 0;
            web = !PSEUDO && n >= 64 && entry_b != entry_a && $urandom_range(0, 2) == 0;
            if (PSEUDO && (n < 64 || $urandom_range(0, 2) != 0))
                enables = 4'h0;
            ada = address(entry_a, enables);
            adb = address(entry_b, WIDTH >= 18 ? 4'hf : 4'h0);
            dia = data[17:0];
            dib = data[35:18];
            read_a = !PSEUDO;
            read_b = 1'b1;
            expect_a = entries[entry_a];
            expect_b = entries[entry_b];

            // Update the expected contents as the edge will
            @(posedge clk);
            if (wea)
                entries[entry_a] = merge(entries[entry_a], PSEUDO ? {dib, dia} : {18'h0, dia}, enables);
            if (web)
                entries[entry_b] = merge(entries[entry_b], {18'h0, dib}, WIDTH >= 18 ? 4'hf : 4'h0);
        end
        done = 1'b1;
    end

    function automatic logic [35:0] merge(input logic [35:0] old, input logic [35:0] value, input logic [3:0] enables);
        merge = old;
        if (WIDTH < 18)
            merge = value & ((36'h1 << WIDTH) - 1);
        else
            for (int b = 0; b < BYTES; b++)
                if (enables[b])
                    merge[9 * b +: 9] = value[9 * b +: 9];
    endfunction

endmodule

module tb_dp16kd;

    logic clk = 1'b0;
    int   checked [5];
    int   errors [5];
    bit   done [5];

    always #5000 clk = ~clk;

    dp16kd_case #(.NAME("4-bit"), .WIDTH(4)) width4 (.clk(clk), .checked(checked[0]), .errors(errors[0]), .done(done[0]));
    dp16kd_case #(.NAME("9-bit"), .WIDTH(9)) width9 (.clk(clk), .checked(checked[1]), .errors(errors[1]), .done(done[1]));
    dp16kd_case #(.NAME("18-bit"), .WIDTH(18)) width18 (.clk(clk), .checked(checked[2]), .errors(errors[2]), .done(done[2]));
    dp16kd_case #(.NAME("36-bit"), .WIDTH(36)) width36 (.clk(clk), .checked(checked[3]), .errors(errors[3]), .done(done[3]));
    dp16kd_case #(.NAME("1-bit"), .WIDTH(1)) width1 (.clk(clk), .checked(checked[4]), .errors(errors[4]), .done(done[4]));

    initial begin
        int passed;
        int failed;
        wait (done[0] && done[1] && done[2] && done[3] && done[4]);
        passed = 0;
        failed = 0;
        foreach (errors[i]) begin
            if (errors[i] == 0 && checked[i] > 0) begin
                passed++;
                $display("PASS DP16KD case %0d, %0d reads", i, checked[i]);
            end else begin
                failed++;
                $display("FAIL DP16KD case %0d, %0d of %0d reads wrong", i, errors[i], checked[i]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "DP16KD model check failed");
        $finish;
    end

endmodule
