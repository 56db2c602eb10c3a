// Simulation model of the DP16KD block RAM, only as the store and the builder's table copy use it.
`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A    = "NOREG",
    parameter REGMODE_B    = "NOREG",
    parameter WRITEMODE_A  = "NORMAL",
    parameter WRITEMODE_B  = "NORMAL",
    parameter GSR          = "ENABLED"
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

    // Port A writes and port B reads, either both 2048x9 with the word address
    // in bits 13:3, or both 512x36 with the address in bits 13:5, the byte
    // enables in port A's bits 3:0 and the word split over the A and B pins
    localparam WIDE = DATA_WIDTH_A == 36;

    initial begin
        if (!((DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
            || (WIDE && REGMODE_A != REGMODE_B)) begin
            $display("DP16KD model: only 2048x9, or 512x36 with one REGMODE, is modelled");
            $finish;
        end
    end

    // The block comes up holding zeros, as its INITVAL parameters default to
    reg  [35:0] mem [0:2047];
    integer     word_index;

    initial
        for (word_index = 0; word_index < 2048; word_index = word_index + 1)
            mem[word_index] = 36'd0;

    reg  [35:0] latch_b;
    reg  [35:0] out_b;
    wire [10:0] addr_a = WIDE ? {2'd0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5}
                              : {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3};
    wire [10:0] addr_b = WIDE ? {2'd0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5}
                              : {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3};
    wire [35:0] data_a = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                          DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [3:0]  bytes_a = WIDE ? {ADA3, ADA2, ADA1, ADA0} : 4'b0001;
    integer     byte_index;

    always @(posedge CLKA)
        if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000)
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                if (bytes_a[byte_index])
                    mem[addr_a][9*byte_index +: 9] <= data_a[9*byte_index +: 9];

    always @(posedge CLKB) begin
        if (CEB && !WEB)
            latch_b <= mem[addr_b];
        if (OCEB)
            out_b <= latch_b;
    end

    wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9} = WIDE ? read_b[35:27] : 9'd0;
    assign {DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0}         = WIDE ? read_b[26:18] : read_b[8:0];
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9} = WIDE ? read_b[17:9] : 9'd0;
    assign {DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0}         = WIDE ? read_b[8:0] : 9'd0;

endmodule
