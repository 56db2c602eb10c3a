`timescale 1ns / 1ps
// Simulation model of the ECP5 4:1 input gearing, Q0 being the earliest bit.
module IDDRX2F #(
    // verilator lint_off UNUSEDPARAM
    parameter GSR           = "ENABLED",   // no global reset in simulation
    // verilator lint_on UNUSEDPARAM
    parameter SIM_MARGIN_NS = 0.2      // warn if SCLK rises this close to the word transfer
) (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);

    // EDGE CLOCK SIDE
    // D is sampled on both ECLK edges. ECLK rising edges are counted from reset, the
    // first one being the SCLK rising edge that CLKDIVF makes from the same reset.
    // The four bits of one SCLK cycle are moved to the word register on the falling
    // edge that ends them, half an ECLK period before SCLK rises again.
    reg [2:0] history;                 // history[2] is the newest bit
    reg [3:0] word;
    reg       sclk_high;
    real      transfer_time;

    // The gearing comes out of configuration in step with CLKDIVF, whose divider also
    // starts low. Without this a four-state simulator keeps the phase unknown until RST,
    // which the CLKDIVF-style cards never pulse.
    initial begin
        sclk_high = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
        Q2 = 1'b0;
        Q3 = 1'b0;
        transfer_time = -1.0;
    end

    always @(posedge ECLK or posedge RST)
        if (RST)
            sclk_high <= 1'b0;
        else
            sclk_high <= ~sclk_high;

    always @(posedge ECLK or negedge ECLK or posedge RST)
        if (RST) begin
            history <= 3'd0;
            word    <= 4'd0;
        end else begin
            history <= {D, history[2:1]};
            if (!ECLK && !sclk_high) begin
                word          <= {D, history};
                transfer_time <= $realtime;
            end
        end

    // SYSTEM CLOCK SIDE
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            {Q3, Q2, Q1, Q0} <= 4'd0;
        end else begin
            {Q3, Q2, Q1, Q0} <= word;
            if (transfer_time >= 0.0 && $realtime - transfer_time < SIM_MARGIN_NS)
                $display("%m: SCLK rose %0.3f ns after the ECLK word transfer at %0.3f ns",
                         $realtime - transfer_time, transfer_time);
        end

    always @(posedge ALIGNWD)
        $display("%m: ALIGNWD is not modelled, tie it low");

endmodule
