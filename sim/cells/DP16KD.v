// DP16KD block RAM model for simulating the synthesized netlist.
`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'd0,
    parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0,
    parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0,
    parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0,
    parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0,
    parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0,
    parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0,
    parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0,
    parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0,
    parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0,
    parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0,
    parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0,
    parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0,
    parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0,
    parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0,
    parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0,
    parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0,
    parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0,
    parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0,
    parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0,
    parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0,
    parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0,
    parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0,
    parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0,
    parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0,
    parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0,
    parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0,
    parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0,
    parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0,
    parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0,
    parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0,
    parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0,
    parameter [319:0] INITVAL_3F = 320'd0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // The array is held as 2048 nine-bit bytes. A 36-bit port writes through A and
    // reads through B, with the low half of the word on the A pins.
    localparam WIDE_READ = DATA_WIDTH_B == 36;

    // CONFIGURATION CHECK
    initial begin
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: inverted clocks are not modelled");
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD model: a 36-bit read needs a 36-bit write port");
    end

    // INITIAL CONTENTS
    // Each INITVAL word holds sixteen 18-bit words in 20-bit fields.
    localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    reg  [8:0]  mem [0:2047];
    integer     word;
    initial
        for (word = 0; word < 1024; word = word + 1) begin
            mem[2 * word]     = INIT_ALL[20 * word +: 9];
            mem[2 * word + 1] = INIT_ALL[20 * word + 9 +: 9];
        end

    // ACCESS
    function [35:0] read_word(input integer width, input [13:0] address);
        reg [8:0] value;
        begin
            read_word = 36'd0;
            case (width)
                1:  begin value = mem[address[13:3]]; read_word[0]   = value[address[2:0]]; end
                2:  begin value = mem[address[13:3]]; read_word[1:0] = value[2 * address[2:1] +: 2]; end
                4:  begin value = mem[address[13:3]]; read_word[3:0] = value[4 * address[2] +: 4]; end
                9:  read_word[8:0]  = mem[address[13:3]];
                18: read_word[17:0] = {mem[{address[13:4], 1'b1}], mem[{address[13:4], 1'b0}]};
                default: read_word = {mem[{address[13:5], 2'd3}], mem[{address[13:5], 2'd2}],
                                      mem[{address[13:5], 2'd1}], mem[{address[13:5], 2'd0}]};
            endcase
        end
    endfunction

    // Byte enables sit in address bits 1:0 of an 18-bit port and 3:0 of a 36-bit one.
    task write_word(input integer width, input [13:0] address, input [35:0] data);
        reg [8:0] value;
        integer   part;
        begin
            case (width)
                1:  begin value = mem[address[13:3]]; value[address[2:0]] = data[0];
                          mem[address[13:3]] <= value; end
                2:  begin value = mem[address[13:3]]; value[2 * address[2:1] +: 2] = data[1:0];
                          mem[address[13:3]] <= value; end
                4:  begin value = mem[address[13:3]]; value[4 * address[2] +: 4] = data[3:0];
                          mem[address[13:3]] <= value; end
                9:  mem[address[13:3]] <= data[8:0];
                18: for (part = 0; part < 2; part = part + 1)
                        if (address[part]) mem[{address[13:4], part[0]}] <= data[9 * part +: 9];
                default:
                    for (part = 0; part < 4; part = part + 1)
                        if (address[part]) mem[{address[13:5], part[1:0]}] <= data[9 * part +: 9];
            endcase
        end
    endtask

    function selected(input [39:0] decode, input [2:0] pins);
        selected = pins == {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
    endfunction

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [35:0] data_a    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [35:0] data_b    = {18'd0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire        select_a  = selected(CSDECODE_A, {CSA2, CSA1, CSA0});
    wire        select_b  = selected(CSDECODE_B, {CSB2, CSB1, CSB0});

    // PORT A
    // A write leaves the output latch alone in NORMAL mode, and shows the old or the
    // new word in READBEFOREWRITE and WRITETHROUGH.
    reg [35:0] latch_a, out_a;
    initial begin latch_a = 36'd0; out_a = 36'd0; end
    always @(posedge CLKA) begin
        if (CEA && select_a) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= data_a;
            if (WEA)
                write_word(DATA_WIDTH_A, address_a, data_a);
        end
        if (OCEA) out_a <= latch_a;
        if (RSTA && RESETMODE == "SYNC") begin latch_a <= 36'd0; out_a <= 36'd0; end
    end
    always @(posedge RSTA)
        if (RESETMODE == "ASYNC") $fatal(1, "DP16KD model: the asynchronous reset is not modelled");

    // PORT B
    reg [35:0] latch_b, out_b;
    initial begin latch_b = 36'd0; out_b = 36'd0; end
    always @(posedge CLKB) begin
        if (CEB && select_b) begin
            if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= data_b;
            if (WEB && !WIDE_READ)
                write_word(DATA_WIDTH_B, address_b, data_b);
        end
        if (OCEB) out_b <= latch_b;
        if (RSTB && RESETMODE == "SYNC") begin latch_b <= 36'd0; out_b <= 36'd0; end
    end
    always @(posedge RSTB)
        if (RESETMODE == "ASYNC") $fatal(1, "DP16KD model: the asynchronous reset is not modelled");

    // OUTPUTS
    wire [35:0] read_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE_READ ? read_b[17:0] : read_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE_READ ? read_b[35:18] : read_b[17:0];

endmodule
