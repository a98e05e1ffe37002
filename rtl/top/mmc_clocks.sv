// Clocks and resets

// Unused PLL outputs and bridge inputs are left open by name
/* verilator lint_off PINCONNECTEMPTY */

module mmc_clocks (
    input  logic ref_clk,
    input  logic board_rst,

    output logic left_clk,
    output logic left_eclk,
    output logic left_link_rst,
    output logic left_rst,

    output logic right_clk,
    output logic right_eclk,
    output logic right_link_rst,
    output logic right_rst,

    output logic accumulator_clk,
    output logic accumulator_rst,

    output logic control_clk,
    output logic control_rst,

    input  logic       soft_reset_valid,
    output logic       soft_reset_ready,
    input  logic [mmc_regs_pkg::RESET_BITS-1:0] soft_reset_mask,

    output logic left_lock,
    output logic right_lock,
    output logic control_lock,
    output logic clocks_ready,
    output logic right_phase_fault
);

    logic ref_rst;
    logic ref_global;
    logic left_pll_clock;
    logic left_bridged;
    logic right_pll_clock;
    logic right_bridged;
    logic left_divider_rst;
    logic left_clock_stop;
    logic left_ready;
    logic right_pll_rst;
    logic right_divider_rst;
    logic right_clock_run;
    logic right_check_request;
    logic right_check_rst;
    logic right_phase_valid;
    logic right_phase_late;
    logic right_slip;
    logic right_slip_busy;
    logic right_slip_pulse;
    logic right_ready;
    logic right_run_seen;
    logic right_clock_stop;

    reset_sync ref_reset (
        .clk    (ref_clk),
        .rst_in (board_rst),
        .rst    (ref_rst)
    );

    // Place the link PLLs by hand. Placement does not follow edge clock users
    // behind an ECLKBRIDGECS and would put the left one next to the reference.

    // Left link PLL: 100 MHz in, VCO 480 MHz, 240 MHz edge clock and 80 MHz
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (12),
        .CLKOP_DIV    (2),
        .CLKOS_DIV    (6),
        .CLKOP_CPHASE (1),
        .CLKOS_CPHASE (5),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) left_pll (
        .CLKI         (ref_clk),
        .CLKFB        (left_pll_clock),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (board_rst),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (left_pll_clock),
        .CLKOS        (accumulator_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (left_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Right link PLL locks to the left processing clock without input
    // division, so the right clock has one phase against the left
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (2),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .FEEDBK_PATH  ("CLKOP")
    ) right_pll (
        .CLKI         (left_clk),
        .CLKFB        (right_pll_clock),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (right_pll_rst),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (right_pll_clock),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (right_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Control PLL: 100 MHz in, VCO 500 MHz, 50 MHz out
    DCCA reference_buffer (
        .CLKI (ref_clk),
        .CE   (1'b1),
        .CLKO (ref_global)
    );

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (2),
        .CLKFB_DIV    (1),
        .CLKOP_DIV    (10),
        .CLKOP_CPHASE (9),
        .FEEDBK_PATH  ("CLKOP")
    ) control_pll (
        .CLKI         (ref_global),
        .CLKFB        (control_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (board_rst),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (control_clk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (control_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Edge clocks through the bridge, which also reaches the converter bank
    // that holds the forwarded clock or frame, then the processing clocks.
    // CLK1 of a bridge stays open, because a tied input cannot be routed on
    // the dedicated edge clock wires.
    ECLKBRIDGECS left_bridge (
        .CLK0   (left_pll_clock),
        .CLK1   (),
        .SEL    (1'b0),
        .ECSOUT (left_bridged)
    );

    ECLKSYNCB left_sync (
        .ECLKI (left_bridged),
        .STOP  (left_clock_stop),
        .ECLKO (left_eclk)
    );

    CLKDIVF #(.DIV("2.0")) left_divider (
        .CLKI    (left_eclk),
        .RST     (left_divider_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (left_clk)
    );

    ECLKBRIDGECS right_bridge (
        .CLK0   (right_pll_clock),
        .CLK1   (),
        .SEL    (1'b0),
        .ECSOUT (right_bridged)
    );

    ECLKSYNCB right_sync (
        .ECLKI (right_bridged),
        .STOP  (right_clock_stop),
        .ECLKO (right_eclk)
    );

    CLKDIVF #(.DIV("2.0")) right_divider (
        .CLKI    (right_eclk),
        .RST     (right_divider_rst),
        .ALIGNWD (right_slip_pulse),
        .CDIVX   (right_clk)
    );

    // Bring the clocks up in order
    clock_bringup bringup (
        .clk               (ref_clk),
        .rst               (ref_rst),
        .left_lock         (left_lock),
        .left_divider_rst  (left_divider_rst),
        .left_clock_stop   (left_clock_stop),
        .left_ready        (left_ready),
        .right_pll_rst     (right_pll_rst),
        .right_lock        (right_lock),
        .right_divider_rst (right_divider_rst),
        .right_clock_run   (right_clock_run),
        .right_check_rst   (right_check_request),
        .right_phase_valid (right_phase_valid),
        .right_phase_late  (right_phase_late),
        .right_slip        (right_slip),
        .right_slip_busy   (right_slip_busy),
        .right_ready       (right_ready),
        .right_phase_fault (right_phase_fault)
    );

    // Register the ready level ahead of its synchronizers
    always_ff @(posedge ref_clk or posedge ref_rst)
        if (ref_rst)
            clocks_ready <= 1'b0;
        else
            clocks_ready <= left_ready && right_ready;

    // Start the right edge clock from a left flop, so the edge it starts on
    // keeps one relation to the left clock
    sync_2ff right_run_sync (
        .clk (left_clk),
        .rst (left_link_rst),
        .d   (right_clock_run),
        .q   (right_run_seen)
    );

    always_ff @(posedge left_clk or posedge left_link_rst) begin
        if (left_link_rst)
            right_clock_stop <= 1'b1;
        else
            right_clock_stop <= !right_run_seen;
    end

    reset_sync right_check_reset (
        .clk    (right_clk),
        .rst_in (right_check_request),
        .rst    (right_check_rst)
    );

    right_phase_check phase_check (
        .left_clk    (left_clk),
        .left_rst    (left_link_rst),
        .right_clk   (right_clk),
        .right_rst   (right_check_rst),
        .phase_valid (right_phase_valid),
        .phase_late  (right_phase_late)
    );

    pulse_sync slip_sync (
        .src_clk   (ref_clk),
        .src_rst   (ref_rst),
        .src_pulse (right_slip),
        .src_busy  (right_slip_busy),
        .dst_clk   (right_clk),
        .dst_rst   (right_check_rst),
        .dst_pulse (right_slip_pulse)
    );

    // Stretch soft resets from the registers
    logic                                soft_valid;
    logic [mmc_regs_pkg::RESET_BITS-1:0] soft_mask;
    logic [mmc_regs_pkg::RESET_BITS-1:0] soft_hold;
    logic [5:0]                          soft_count;

    word_sync #(.WIDTH(mmc_regs_pkg::RESET_BITS)) soft_reset_sync (
        .src_clk   (control_clk),
        .src_rst   (control_rst),
        .src_valid (soft_reset_valid),
        .src_ready (soft_reset_ready),
        .src_data  (soft_reset_mask),
        .dst_clk   (ref_clk),
        .dst_rst   (ref_rst),
        .dst_valid (soft_valid),
        .dst_data  (soft_mask)
    );

    always_ff @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            soft_hold  <= '0;
            soft_count <= '0;
        end else if (soft_valid) begin
            soft_hold  <= soft_mask;
            soft_count <= '1;
        end else if (soft_count != '0) begin
            soft_count <= soft_count - 6'd1;
        end else begin
            soft_hold <= '0;
        end
    end

    // Domain resets, released on their own clock
    // The board reset, a lock and the bring-up assert them at once, because
    // the clock of the domain may be stopped or unlocked by then. A soft reset
    // comes from a reference flop and is synchronized into the clock of its
    // domain first, so that it clears the domain on one of its edges. Logic
    // on that clock that it leaves running, such as the link gearing or
    // theta, then never samples a flop while the reset clears it.
    logic control_clock_rst, control_soft;
    logic left_soft, right_soft;
    logic accumulator_clock_rst, accumulator_soft;

    reset_sync control_clock_reset (
        .clk    (control_clk),
        .rst_in (board_rst || !control_lock),
        .rst    (control_clock_rst)
    );

    sync_2ff control_soft_sync (
        .clk (control_clk),
        .rst (control_clock_rst),
        .d   (soft_hold[mmc_regs_pkg::RESET_CONTROL]),
        .q   (control_soft)
    );

    reset_sync control_reset (
        .clk    (control_clk),
        .rst_in (board_rst || !control_lock || control_soft),
        .rst    (control_rst)
    );

    reset_sync left_link_reset (
        .clk    (left_clk),
        .rst_in (!left_ready),
        .rst    (left_link_rst)
    );

    sync_2ff left_soft_sync (
        .clk (left_clk),
        .rst (left_link_rst),
        .d   (soft_hold[mmc_regs_pkg::RESET_LEFT_PROCESSING]),
        .q   (left_soft)
    );

    reset_sync left_reset (
        .clk    (left_clk),
        .rst_in (!left_ready || left_soft),
        .rst    (left_rst)
    );

    reset_sync right_link_reset (
        .clk    (right_clk),
        .rst_in (!right_ready),
        .rst    (right_link_rst)
    );

    sync_2ff right_soft_sync (
        .clk (right_clk),
        .rst (right_link_rst),
        .d   (soft_hold[mmc_regs_pkg::RESET_RIGHT_PROCESSING]),
        .q   (right_soft)
    );

    reset_sync right_reset (
        .clk    (right_clk),
        .rst_in (!right_ready || right_soft),
        .rst    (right_rst)
    );

    reset_sync accumulator_clock_reset (
        .clk    (accumulator_clk),
        .rst_in (board_rst || !left_lock),
        .rst    (accumulator_clock_rst)
    );

    sync_2ff accumulator_soft_sync (
        .clk (accumulator_clk),
        .rst (accumulator_clock_rst),
        .d   (soft_hold[mmc_regs_pkg::RESET_ACCUMULATOR]),
        .q   (accumulator_soft)
    );

    reset_sync accumulator_reset (
        .clk    (accumulator_clk),
        .rst_in (board_rst || !left_lock || accumulator_soft),
        .rst    (accumulator_rst)
    );

endmodule
