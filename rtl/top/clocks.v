`timescale 1ns / 1ps
// Internal clocks from the 25 MHz oscillator: core, scheduler, time base and egress.
// verilator lint_off DECLFILENAME
// File names drop the vpkt_ prefix of the module names.
module vpkt_clocks (
    input  osc_25m,
    output clk_core,         // 125 MHz
    output clk_sched,        // 93.75 MHz
    output clk_time,         // 100 MHz
    input  clk_time_global,  // clk_time after its global buffer
    output clk_egress,       // 150 MHz egress SCLK
    output eclk_egress,      // 300 MHz egress edge clock
    output egress_gear_rst,  // reset for the egress ODDRX2F, released with the divider
    output pll_ur_locked,
    output pll_lr_locked
);

    // CORE AND SCHEDULER PLL
    // 25 MHz x 5 x 6 gives a 750 MHz VCO, /6 for the core and /8 for the scheduler.
    wire ur_feedback;

    (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (6),
        .CLKOP_CPHASE  (5),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (8),
        .CLKOS_CPHASE  (7),
        .CLKOS_FPHASE  (0),
        .FEEDBK_PATH   ("INT_OP")
    ) pll_ur (
        .CLKI          (osc_25m),
        .CLKFB         (ur_feedback),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (clk_core),
        .CLKOS         (clk_sched),
        // Spare outputs are left open.
        // verilator lint_off PINCONNECTEMPTY
        .CLKOS2        (),
        .CLKOS3        (),
        .INTLOCK       (),
        .REFCLK        (),
        // verilator lint_on PINCONNECTEMPTY
        .LOCK          (pll_ur_locked),
        .CLKINTFB      (ur_feedback)
    );

    // EGRESS AND TIME BASE PLL
    // 25 MHz x 12 x 2 gives a 600 MHz VCO, /2 for the edge clock and /6 for the time base.
    // No top pin has a dedicated path to this corner, so the reference arrives on
    // the oscillator's global when nextpnr promotes it, or on general routing. A
    // hand-placed DCCA must not be used here: it needs one of globals 0 to 7, and
    // nextpnr leaves the PLL input unrouted without an error when those are taken.
    wire lr_feedback;
    wire egress_pll_clock;

    (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (12),
        .CLKOP_DIV     (2),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (6),
        .CLKOS_CPHASE  (5),
        .CLKOS_FPHASE  (0),
        .FEEDBK_PATH   ("INT_OP")
    ) pll_lr (
        .CLKI          (osc_25m),
        .CLKFB         (lr_feedback),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (egress_pll_clock),
        .CLKOS         (clk_time),
        // Spare outputs are left open.
        // verilator lint_off PINCONNECTEMPTY
        .CLKOS2        (),
        .CLKOS3        (),
        .INTLOCK       (),
        .REFCLK        (),
        // verilator lint_on PINCONNECTEMPTY
        .LOCK          (pll_lr_locked),
        .CLKINTFB      (lr_feedback)
    );

    // EGRESS GEARING START
    // The divider and the ODDRX2F leave reset while the edge clock is stopped, so
    // the divider and every output gearbox start on the same ECLK edge. clk_time
    // comes from the same PLL and keeps running through the stop.
    wire hold = ~pll_lr_locked;

    reg [1:0] release_sync;
    reg [3:0] start_count;
    reg       gear_rst_q;
    reg       eclk_stop_q;

    always @(posedge clk_time_global or posedge hold)
        if (hold)
            release_sync <= 2'b00;
        else
            release_sync <= {release_sync[0], 1'b1};

    always @(posedge clk_time_global or posedge hold)
        if (hold) begin
            start_count <= 4'd0;
            gear_rst_q  <= 1'b1;
            eclk_stop_q <= 1'b0;
        end else begin
            if (release_sync[1] && start_count != 4'd15)
                start_count <= start_count + 4'd1;
            gear_rst_q  <= start_count < 4'd8;
            eclk_stop_q <= start_count >= 4'd4 && start_count < 4'd12;
        end

    assign egress_gear_rst = gear_rst_q;

    ECLKSYNCB egress_sync (
        .ECLKI   (egress_pll_clock),
        .STOP    (eclk_stop_q),
        .ECLKO   (eclk_egress)
    );

    CLKDIVF #(
        .DIV     ("2.0")
    ) egress_divider (
        .CLKI    (eclk_egress),
        .RST     (gear_rst_q),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_egress)
    );

endmodule
