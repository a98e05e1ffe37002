// Converter lane model for the capture bench
`timescale 1ps/1ps

module tb_capture_converter #(
    parameter int HISTORY = 4096
) (
    input  logic       rst_n,
    output logic       dco,
    output logic [3:0] lane
);

    localparam real BIT_PS  = 2500.0;
    localparam real WORD_PS = 10000.0;
    localparam int  AHEAD   = 4;

    // Settings that the testbench writes
    real         phase_ps = 0.0;
    real         clock_offset_ps = 0.0;
    real         high_change_ps = 0.0;
    real         skew_ps [4];
    real         wander_ps = 0.0;
    real         wander_us = 30.0;
    real         wander_turn [4];
    bit          data_mode = 1'b0;
    bit          silent = 1'b0;
    int          stuck_lane = -1;
    logic [15:0] ramp_offset = 16'h0000;
    logic [15:0] key = 16'h5A3C;

    // Sample history that the testbench reads, indexed by sample modulo HISTORY
    logic [15:0] value_history [0:HISTORY-1];
    bit          sent_history  [0:HISTORY-1];
    real         pin_history   [0:HISTORY-1];
    longint      newest = -1;

    initial begin
        for (int l = 0; l < 4; l++) begin
            skew_ps[l] = 0.0;
            wander_turn[l] = 0.25 * l;
        end
        for (int i = 0; i < HISTORY; i++) begin
            value_history[i] = '0;
            sent_history[i] = 1'b0;
            pin_history[i] = -1.0;
        end
    end

    // Scramble a sample index into a data word, one to one over 16 bits
    function automatic logic [15:0] scramble(longint index);
        logic [31:0] product;
        logic [15:0] mixed;
        product = index[15:0] * 32'd40503;
        mixed = product[15:0];
        mixed = mixed ^ (mixed >> 7);
        return mixed ^ key;
    endfunction

    // Lane wander against the data clock, updated every 100 ns
    real lane_offset_ps [4];

    initial begin : lane_wander
        forever begin
            for (int l = 0; l < 4; l++)
                lane_offset_ps[l] = skew_ps[l] + (wander_ps == 0.0 ? 0.0
                                    : wander_ps * $sin(6.283185307179586 * ($realtime / (wander_us * 1.0e6) + wander_turn[l])));
            #100000;
        end
    end

    // Record each sample a few words before its first bit leaves
    initial begin : recorder
        longint sample;
        longint index;
        real    due;
        sample = 0;
        forever begin
            due = sample * WORD_PS + phase_ps;
            if (due > $realtime)
                #(due - $realtime);
            index = sample + AHEAD;
            value_history[index % HISTORY] = data_mode ? scramble(index) : index[15:0] + ramp_offset;
            sent_history[index % HISTORY] = rst_n && !silent;
            pin_history[index % HISTORY] = -1.0;
            newest = index;
            sample++;
        end
    end

    // Send the data clock, rising with the first bit of each sample
    // clock_offset_ps moves both edges against the data and high_change_ps
    // moves the falling edge alone. Keep the high time within a bit
    // (high_change_ps between -BIT_PS and BIT_PS) so the edges keep their order.
    initial begin : clock_slots
        longint slot;
        longint sample;
        real    due;
        dco = 1'b0;
        slot = AHEAD * 4;
        forever begin
            due = slot * BIT_PS + phase_ps + clock_offset_ps + (slot % 2 == 1 ? high_change_ps : 0.0);
            if (due > $realtime)
                #(due - $realtime);
            sample = slot / 4;
            dco = sent_history[sample % HISTORY] && (slot % 2 == 0);
            slot++;
        end
    end

    // Send each lane most significant bit first, and note when lane 0
    // starts a sample
    for (genvar l = 0; l < 4; l++) begin : lanes
        initial begin
            longint slot;
            longint sample;
            int     position;
            real    due;
            lane[l] = 1'b0;
            slot = AHEAD * 4;
            forever begin
                due = slot * BIT_PS + phase_ps + lane_offset_ps[l];
                if (due > $realtime)
                    #(due - $realtime);
                sample = slot / 4;
                position = int'(slot % 4);
                if (!sent_history[sample % HISTORY] || stuck_lane == l)
                    lane[l] = 1'b0;
                else
                    lane[l] = value_history[sample % HISTORY][4 * l + 3 - position];
                if (l == 0 && position == 0)
                    pin_history[sample % HISTORY] = $realtime;
                slot++;
            end
        end
    end

endmodule
