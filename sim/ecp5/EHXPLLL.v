// EHXPLLL behavioural model
`timescale 1ps/1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // The loop is not modelled. The model measures the phase detector period
    // and places a whole number of VCO cycles in it, restarting the VCO on every
    // detector edge, so each output keeps a fixed phase to CLKI. Only the
    // internal feedback paths are modelled and CLKFB is ignored.
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer VCO_PER_DETECTOR = CLKFB_DIV * FEEDBACK_DIV;
    localparam integer LOCK_EDGES = 16;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // Settings that a testbench may change at any time. Each lock takes them
    // once, so they never move a running clock. The clock tree delay after
    // the PLL (ps) keeps derived clocks off the CLKI edge and is a modelling
    // choice, not a device figure. Its whole VCO periods are taken by the
    // output dividers, so the delayed assignments stay shorter than one VCO
    // period whatever the delay. LOCK rises lock_wait CLKI edges after the
    // phase has locked, because the device's lock detector has its own delay.
    real    output_delay;
    integer lock_wait;

    // Record of the last lock, read by testbenches: the detector edge on
    // which the outputs started and the number of locks so far
    realtime lock_time;
    integer  locks;

    event detector_edge;
    integer input_count;
    integer stable_edges;
    integer wait_edges;
    realtime last_edge;
    realtime detector_period;
    real delay_now;
    integer delay_cycles;
    reg vco_run;
    reg vco;

    initial begin
        output_delay = 600.0;
        lock_wait = 0;
        delay_now = output_delay;
        delay_cycles = 0;
        lock_time = 0.0;
        locks = 0;
        input_count = 0;
        stable_edges = 0;
        wait_edges = 0;
        last_edge = 0.0;
        detector_period = 0.0;
        vco_run = 1'b0;
        vco = 1'b0;
        LOCK = 1'b0;
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        if (VCO_PER_DETECTOR < 1)
            $display("EHXPLLL %m: bad divider setting");
    end

    // Measure the detector period and count stable edges
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            input_count = 0;
            stable_edges = 0;
            LOCK <= 1'b0;
            vco_run = 1'b0;
        end else begin
            input_count = input_count + 1;
            if (vco_run && !LOCK) begin
                if (wait_edges <= 0)
                    LOCK <= 1'b1;
                wait_edges = wait_edges - 1;
            end
            if (input_count >= CLKI_DIV) begin
                input_count = 0;
                if (last_edge > 0.0) begin
                    if (detector_period > 0.0 &&
                        ($realtime - last_edge) < 1.01 * detector_period &&
                        ($realtime - last_edge) > 0.99 * detector_period)
                        stable_edges = stable_edges + 1;
                    else
                        stable_edges = 0;
                    detector_period = $realtime - last_edge;
                end
                last_edge = $realtime;
                if (stable_edges >= LOCK_EDGES) begin
                    if (!vco_run) begin
                        delay_cycles = $rtoi(output_delay * VCO_PER_DETECTOR / detector_period);
                        delay_now = output_delay - delay_cycles * detector_period / VCO_PER_DETECTOR;
                        lock_time = $realtime;
                        locks = locks + 1;
                        wait_edges = lock_wait;
                        if (lock_wait <= 0)
                            LOCK <= 1'b1;
                        wait_edges = wait_edges - 1;
                    end
                    vco_run = 1'b1;
                    -> detector_edge;
                end else begin
                    LOCK <= 1'b0;
                    vco_run = 1'b0;
                end
            end
        end
    end

    // Drop lock when the input stops
    always begin
        #1000;
        if (LOCK && detector_period > 0.0 && ($realtime - last_edge) > 2.0 * detector_period) begin
            LOCK <= 1'b0;
            vco_run = 1'b0;
            stable_edges = 0;
            last_edge = 0.0;
        end
    end

    // Run one detector period of VCO half cycles. The last half cycle ends
    // before the next detector edge while the input holds its frequency.
    integer half;
    realtime burst_start;
    always @(detector_edge) begin
        burst_start = $realtime;
        for (half = 0; half < 2 * VCO_PER_DETECTOR; half = half + 1) begin
            if (half > 0)
                #((burst_start + half * detector_period / (2 * VCO_PER_DETECTOR)) - $realtime);
            // Park the VCO low once it stops, so that the next lock starts
            // on a rising edge at its detector edge as every lock before it
            if (vco_run)
                vco = (half % 2 == 0);
            else
                vco = 1'b0;
        end
    end

    // Divide the VCO for each output
    integer count_op, count_os, count_os2, count_os3;
    initial begin
        count_op = 0;
        count_os = 0;
        count_os2 = 0;
        count_os3 = 0;
    end

    function integer phase_offset(input integer div, input integer cphase);
        phase_offset = ((cphase - (div - 1)) % div + div) % div;
    endfunction

    function output_level(input integer count, input integer div, input integer cphase);
        integer position;
        begin
            position = ((count - delay_cycles - phase_offset(div, cphase)) % div + div) % div;
            output_level = position < (div + 1) / 2;
        end
    endfunction

    function realtime fine_delay(input integer fphase);
        fine_delay = detector_period * fphase / (8.0 * VCO_PER_DETECTOR);
    endfunction

    // Stop each output with the delay of its own edges, so that an edge
    // still on its way when the PLL stops lands before the low level and
    // not after it
    always @(posedge vco or negedge vco_run) begin
        if (!vco_run) begin
            count_op = 0;
            count_os = 0;
            count_os2 = 0;
            count_os3 = 0;
            CLKOP <= #(delay_now + fine_delay(CLKOP_FPHASE)) 1'b0;
            CLKOS <= #(delay_now + fine_delay(CLKOS_FPHASE)) 1'b0;
            CLKOS2 <= #(delay_now + fine_delay(CLKOS2_FPHASE)) 1'b0;
            CLKOS3 <= #(delay_now + fine_delay(CLKOS3_FPHASE)) 1'b0;
        end else begin
            if (CLKOP_ENABLE == "ENABLED")
                CLKOP <= #(delay_now + fine_delay(CLKOP_FPHASE)) output_level(count_op, CLKOP_DIV, CLKOP_CPHASE);
            if (CLKOS_ENABLE == "ENABLED")
                CLKOS <= #(delay_now + fine_delay(CLKOS_FPHASE)) output_level(count_os, CLKOS_DIV, CLKOS_CPHASE);
            if (CLKOS2_ENABLE == "ENABLED")
                CLKOS2 <= #(delay_now + fine_delay(CLKOS2_FPHASE)) output_level(count_os2, CLKOS2_DIV, CLKOS2_CPHASE);
            if (CLKOS3_ENABLE == "ENABLED")
                CLKOS3 <= #(delay_now + fine_delay(CLKOS3_FPHASE)) output_level(count_os3, CLKOS3_DIV, CLKOS3_CPHASE);
            count_op = (count_op + 1) % CLKOP_DIV;
            count_os = (count_os + 1) % CLKOS_DIV;
            count_os2 = (count_os2 + 1) % CLKOS2_DIV;
            count_os3 = (count_os3 + 1) % CLKOS3_DIV;
        end
    end

endmodule
