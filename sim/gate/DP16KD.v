// DP16KD block RAM model
`timescale 1ps/1ps

module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // The array holds 1024 words of 18 bits, the layout of INITVAL (16 words
    // of 20 bits each, the top two unused). A 9-bit entry is one half of a
    // word, and a 36-bit entry of the pseudo dual port mode is two words, the
    // DIA half first. Entries narrower than 9 bits fill the low 8 bits of each
    // half. Only equal port widths are modelled, so this layout is never seen
    // from outside except through INITVAL.
    reg [17:0] mem [0:1023];

    localparam PSEUDO = DATA_WIDTH_A == 36;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    // Chip selects against the three-bit decode string
    function [2:0] decode(input [39:0] text);
        integer i;
        begin
            for (i = 0; i < 3; i = i + 1)
                decode[i] = text[8 * i +: 8] == "1";
        end
    endfunction

    wire selected_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire selected_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    reg [17:0] latch_a;
    reg [17:0] latch_b;
    reg [17:0] read_low;

    // Load INITVAL and refuse the modes that are not modelled
    reg [319:0] line;
    integer index;
    integer slot;
    reg narrow_init;

    initial begin
        narrow_init = 1'b0;
        for (index = 0; index < 64; index = index + 1) begin
            case (index)
                'h00: line = INITVAL_00; 'h01: line = INITVAL_01; 'h02: line = INITVAL_02; 'h03: line = INITVAL_03;
                'h04: line = INITVAL_04; 'h05: line = INITVAL_05; 'h06: line = INITVAL_06; 'h07: line = INITVAL_07;
                'h08: line = INITVAL_08; 'h09: line = INITVAL_09; 'h0A: line = INITVAL_0A; 'h0B: line = INITVAL_0B;
                'h0C: line = INITVAL_0C; 'h0D: line = INITVAL_0D; 'h0E: line = INITVAL_0E; 'h0F: line = INITVAL_0F;
                'h10: line = INITVAL_10; 'h11: line = INITVAL_11; 'h12: line = INITVAL_12; 'h13: line = INITVAL_13;
                'h14: line = INITVAL_14; 'h15: line = INITVAL_15; 'h16: line = INITVAL_16; 'h17: line = INITVAL_17;
                'h18: line = INITVAL_18; 'h19: line = INITVAL_19; 'h1A: line = INITVAL_1A; 'h1B: line = INITVAL_1B;
                'h1C: line = INITVAL_1C; 'h1D: line = INITVAL_1D; 'h1E: line = INITVAL_1E; 'h1F: line = INITVAL_1F;
                'h20: line = INITVAL_20; 'h21: line = INITVAL_21; 'h22: line = INITVAL_22; 'h23: line = INITVAL_23;
                'h24: line = INITVAL_24; 'h25: line = INITVAL_25; 'h26: line = INITVAL_26; 'h27: line = INITVAL_27;
                'h28: line = INITVAL_28; 'h29: line = INITVAL_29; 'h2A: line = INITVAL_2A; 'h2B: line = INITVAL_2B;
                'h2C: line = INITVAL_2C; 'h2D: line = INITVAL_2D; 'h2E: line = INITVAL_2E; 'h2F: line = INITVAL_2F;
                'h30: line = INITVAL_30; 'h31: line = INITVAL_31; 'h32: line = INITVAL_32; 'h33: line = INITVAL_33;
                'h34: line = INITVAL_34; 'h35: line = INITVAL_35; 'h36: line = INITVAL_36; 'h37: line = INITVAL_37;
                'h38: line = INITVAL_38; 'h39: line = INITVAL_39; 'h3A: line = INITVAL_3A; 'h3B: line = INITVAL_3B;
                'h3C: line = INITVAL_3C; 'h3D: line = INITVAL_3D; 'h3E: line = INITVAL_3E; default: line = INITVAL_3F;
            endcase
            for (slot = 0; slot < 16; slot = slot + 1)
                mem[16 * index + slot] = line[20 * slot +: 18];
            narrow_init = narrow_init | (line != 320'h0);
        end
        latch_a = 18'h0;
        latch_b = 18'h0;
        read_low = 18'h0;
        // Ports of 9 and 18 bits share the layout of the 18-bit word, so
        // they may differ, as in a ROM that yosys reads on one port only
        if (DATA_WIDTH_A != DATA_WIDTH_B && !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) &&
                                              (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
            $fatal(1, "DP16KD %m: port widths %0d and %0d differ, which is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 &&
            DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD %m: width %0d does not exist", DATA_WIDTH_A);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers are not modelled");
        if (DATA_WIDTH_A < 9 && narrow_init)
            $fatal(1, "DP16KD %m: INITVAL with entries narrower than 9 bits is not modelled");
    end

    // Entry of a true dual port within its word, widths 1 to 18
    function [17:0] pick(input [17:0] word, input [13:0] address, input integer width);
        case (width)
            18:      pick = word;
            9:       pick = {9'h0, word[9 * address[3] +: 9]};
            4:       pick = {14'h0, word[9 * address[3] + 4 * address[2] +: 4]};
            2:       pick = {16'h0, word[9 * address[3] + 2 * address[2:1] +: 2]};
            default: pick = {17'h0, word[9 * address[3] + address[2:0]]};
        endcase
    endfunction

    // Word after a write to one port; in the 18-bit mode ADx1 and ADx0 enable the bytes
    function [17:0] written(input [17:0] word, input [13:0] address, input [17:0] data, input integer width);
        begin
            written = word;
            case (width)
                18: begin
                    if (address[0])
                        written[8:0] = data[8:0];
                    if (address[1])
                        written[17:9] = data[17:9];
                end
                9:       written[9 * address[3] +: 9] = data[8:0];
                4:       written[9 * address[3] + 4 * address[2] +: 4] = data[3:0];
                2:       written[9 * address[3] + 2 * address[2:1] +: 2] = data[1:0];
                default: written[9 * address[3] + address[2:0]] = data[0];
            endcase
        end
    endfunction

    // Lowest bit of an entry narrower than 18 bits within its word
    function integer offset(input [13:0] address, input integer width);
        case (width)
            9:       offset = 9 * address[3];
            4:       offset = 9 * address[3] + 4 * address[2];
            2:       offset = 9 * address[3] + 2 * address[2:1];
            default: offset = 9 * address[3] + address[2:0];
        endcase
    endfunction

    // Port A: true dual port, or the write side of the 36-bit mode
    // Writes and read latches use nonblocking assignments, so a read on the
    // other port at the same edge returns the old data, as the RTL memory does.
    // Each write touches only its own bits, because both ports may write one
    // word at the same edge.
    always @(posedge clock_a)
        if (PSEUDO) begin
            if (CEA && selected_a && WEA) begin
                if (ada[0])
                    mem[{ada[13:5], 1'b0}][8:0] <= dia[8:0];
                if (ada[1])
                    mem[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
                if (ada[2])
                    mem[{ada[13:5], 1'b1}][8:0] <= dib[8:0];
                if (ada[3])
                    mem[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
            end
        end else if (CEA && selected_a) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= pick(mem[ada[13:4]], ada, DATA_WIDTH_A);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= pick(written(mem[ada[13:4]], ada, dia, DATA_WIDTH_A), ada, DATA_WIDTH_A);
            if (WEA)
                case (DATA_WIDTH_A)
                    18: begin
                        if (ada[0])
                            mem[ada[13:4]][8:0] <= dia[8:0];
                        if (ada[1])
                            mem[ada[13:4]][17:9] <= dia[17:9];
                    end
                    9:       mem[ada[13:4]][offset(ada, 9) +: 9] <= dia[8:0];
                    4:       mem[ada[13:4]][offset(ada, 4) +: 4] <= dia[3:0];
                    2:       mem[ada[13:4]][offset(ada, 2) +: 2] <= dia[1:0];
                    default: mem[ada[13:4]][offset(ada, 1)] <= dia[0];
                endcase
        end

    // Port B: true dual port, or the read side of the 36-bit mode
    always @(posedge clock_b)
        if (PSEUDO) begin
            if (CEB && selected_b) begin
                read_low <= mem[{adb[13:5], 1'b0}];
                latch_b <= mem[{adb[13:5], 1'b1}];
            end
        end else if (CEB && selected_b) begin
            if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= pick(mem[adb[13:4]], adb, DATA_WIDTH_B);
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= pick(written(mem[adb[13:4]], adb, dib, DATA_WIDTH_B), adb, DATA_WIDTH_B);
            if (WEB)
                case (DATA_WIDTH_B)
                    18: begin
                        if (adb[0])
                            mem[adb[13:4]][8:0] <= dib[8:0];
                        if (adb[1])
                            mem[adb[13:4]][17:9] <= dib[17:9];
                    end
                    9:       mem[adb[13:4]][offset(adb, 9) +: 9] <= dib[8:0];
                    4:       mem[adb[13:4]][offset(adb, 4) +: 4] <= dib[3:0];
                    2:       mem[adb[13:4]][offset(adb, 2) +: 2] <= dib[1:0];
                    default: mem[adb[13:4]][offset(adb, 1)] <= dib[0];
                endcase
        end

    // Stop on an output reset, which is not modelled
    always @(posedge RSTA or posedge RSTB)
        $fatal(1, "DP16KD %m: reset of the output latches is not modelled");

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = PSEUDO ? read_low : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = latch_b;

endmodule
