// Elastic buffer margin monitor
`timescale 1ps/1ps

module buffer_margin #(
    parameter int  SIDE    = 0,
    parameter real WORD_PS = 10000.0
) (
    input logic       word_clk,
    input logic [4:0] write_count,
    input logic       clk,
    input logic [4:0] read_address,
    input logic       used
);

    // Bounds of a used read with the chosen beat, in words after the write
    real    low_words = 4.3;
    real    high_words = 10.3;
    longint reads = 0;
    real    least = 1.0e30;
    real    most = -1.0e30;
    longint outside = 0;

    real    written [32];
    real    written_before [32];
    logic [4:0] write_address = '0;
    real    read_edge = -1.0e30;
    real    write_edge;
    real    words;

    initial begin
        void'($value$plusargs("margin_low_words=%f", low_words));
        void'($value$plusargs("margin_high_words=%f", high_words));
        for (int a = 0; a < 32; a++) begin
            written[a] = -1.0e30;
            written_before[a] = -1.0e30;
        end
    end

    // Keep the last two writes of each address
    // The address is taken half a word clock ahead, and each read is judged
    // half a processing cycle after its edge, so that no register is sampled
    // on the edge that moves it.
    always @(negedge word_clk)
        write_address = write_count;

    always @(posedge word_clk) begin
        written_before[write_address] = written[write_address];
        written[write_address] = $realtime;
    end

    always @(posedge clk)
        read_edge = $realtime;

    // Time the read of the last edge from the write it returns. A write on
    // the read edge itself is not seen by that read, as in the RTL memory.
    always @(negedge clk)
        if (used) begin
            write_edge = written[read_address] < read_edge ? written[read_address] : written_before[read_address];
            words = (read_edge - write_edge) / WORD_PS;
            reads++;
            if (words < least)
                least = words;
            if (words > most)
                most = words;
            if (words < low_words || words > high_words) begin
                outside++;
                if (outside <= 3)
                    $display("[%9.3f us] input %0d: buffer address %0d read %0.3f words after its write, outside %0.1f to %0.1f",
                             read_edge / 1.0e6, SIDE, read_address, words, low_words, high_words);
            end
        end

    // Judge the run for the benches' checks
    function automatic bit passed();
        return reads > 0 && outside == 0;
    endfunction

    function automatic string summary();
        return $sformatf("%0d used reads %0.3f to %0.3f words after their writes, %0d outside %0.1f to %0.1f",
                         reads, least, most, outside, low_words, high_words);
    endfunction

    // Give the MARGIN line that sim/top/lock_summary.py reads
    function automatic string record();
        return $sformatf("MARGIN side=%0d reads=%0d least=%0.4f most=%0.4f outside=%0d low=%0.2f high=%0.2f",
                         SIDE, reads, least, most, outside, low_words, high_words);
    endfunction

endmodule
