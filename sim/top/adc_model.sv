// Converter pin model
`timescale 1ps/1ps

module adc_model #(
    parameter int    SIDE        = 0,
    parameter int    HALF        = 0,
    parameter int    DEPTH       = 65536,
    parameter real   WANDER_PS   = 200.0,
    parameter real   WANDER_US   = 40.0,
    parameter real   WANDER_TURN = 0.0
) (
    input  logic        rst_n,
    input  int          mode,
    input  longint      data_start,
    input  real         offset_ps,
    output logic        dco,
    output logic [3:0]  lane,
    output longint      sample,
    output real         sample_time
);

    localparam real BIT_PS = 2500.0;
    localparam int  MODE_RAMP = 0;
    localparam int  MODE_DATA = 1;

    // First sample that a stopped converter no longer sends, set by the
    // bench (-1 while it runs)
    longint      stop_from = -1;

    logic [31:0] stimulus [0:DEPTH-1];
    string       stimulus_file;
    bit          stimulus_given;
    logic [15:0] word;
    longint      slot;
    real         due;
    int          position;

    // Load the side's stimulus, zero past its end
    initial begin
        for (int i = 0; i < DEPTH; i++)
            stimulus[i] = '0;
        if (SIDE == 0)
            stimulus_given = $value$plusargs("stimulus0=%s", stimulus_file);
        else
            stimulus_given = $value$plusargs("stimulus1=%s", stimulus_file);
        if (stimulus_given)
            $readmemh(stimulus_file, stimulus);
    end

    // Pick the sample of a pin index
    function automatic logic [15:0] value_of(longint index);
        longint position_in_data;
        if (mode == MODE_DATA && index >= data_start) begin
            position_in_data = index - data_start;
            if (position_in_data < DEPTH)
                return HALF == 0 ? stimulus[position_in_data][15:0] : stimulus[position_in_data][31:16];
            return 16'h0000;
        end
        return index[15:0];
    endfunction

    // Slow phase wander common to the clock and the lanes
    function automatic real wander(real time_ps);
        return WANDER_PS * $sin(6.283185307179586 * (time_ps / (WANDER_US * 1.0e6) + WANDER_TURN));
    endfunction

    initial begin
        dco = 1'b0;
        lane = 4'b0000;
        sample = 0;
        sample_time = 0.0;
        slot = 0;
        word = 16'h0;

        // Send bit slots of 2.5 ns, the clock rising with the first bit of each sample
        forever begin
            due = slot * BIT_PS + offset_ps + wander(slot * BIT_PS);
            if (due > $realtime)
                #(due - $realtime);
            else
                #1;
            position = int'(slot % 4);
            if (position == 0) begin
                sample = slot / 4;
                sample_time = $realtime;
                word = value_of(sample);
            end

            // Hold the clock and the lanes from the stop on
            if (stop_from < 0 || slot / 4 < stop_from) begin
                if (rst_n) begin
                    dco <= (position % 2 == 0);
                    for (int l = 0; l < 4; l++)
                        lane[l] <= word[4 * l + 3 - position];
                end else begin
                    dco <= 1'b0;
                    lane <= 4'b0000;
                end
            end
            slot++;
        end
    end

endmodule
