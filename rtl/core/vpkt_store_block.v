// One 2048 x 9 block of the fragment store, with the read data registered in the block.
module vpkt_store_block (
    input             clk,
    input             wr_en,
    input      [10:0] wr_addr,
    input      [8:0]  wr_data,
    input      [10:0] rd_addr,
    output     [8:0]  rd_data    // two cycles after rd_addr
);

`ifdef SYNTHESIS
    // The block's own output register has a 0.7 ns clock-to-out against 4.3 ns
    // without it, and Yosys does not infer it, so the block is instantiated.
    // In 2048x9 mode the address sits in bits 13:3.
    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
        .DATA_WIDTH_A (9),
        .DATA_WIDTH_B (9),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("OUTREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .GSR          ("DISABLED")
    ) ram (
        .CLKA  (clk),
        .CEA   (1'b1),
        .OCEA  (1'b1),
        .WEA   (wr_en),
        .RSTA  (1'b0),
        .CSA0  (1'b0),
        .CSA1  (1'b0),
        .CSA2  (1'b0),
        .ADA13 (wr_addr[10]),
        .ADA12 (wr_addr[9]),
        .ADA11 (wr_addr[8]),
        .ADA10 (wr_addr[7]),
        .ADA9  (wr_addr[6]),
        .ADA8  (wr_addr[5]),
        .ADA7  (wr_addr[4]),
        .ADA6  (wr_addr[3]),
        .ADA5  (wr_addr[2]),
        .ADA4  (wr_addr[1]),
        .ADA3  (wr_addr[0]),
        .ADA2  (1'b0),
        .ADA1  (1'b0),
        .ADA0  (1'b0),
        .DIA0  (wr_data[0]),
        .DIA1  (wr_data[1]),
        .DIA2  (wr_data[2]),
        .DIA3  (wr_data[3]),
        .DIA4  (wr_data[4]),
        .DIA5  (wr_data[5]),
        .DIA6  (wr_data[6]),
        .DIA7  (wr_data[7]),
        .DIA8  (wr_data[8]),
        .DIA9  (1'b0),
        .DIA10 (1'b0),
        .DIA11 (1'b0),
        .DIA12 (1'b0),
        .DIA13 (1'b0),
        .DIA14 (1'b0),
        .DIA15 (1'b0),
        .DIA16 (1'b0),
        .DIA17 (1'b0),
        .CLKB  (clk),
        .CEB   (1'b1),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .DIB0  (1'b0),
        .DIB1  (1'b0),
        .DIB2  (1'b0),
        .DIB3  (1'b0),
        .DIB4  (1'b0),
        .DIB5  (1'b0),
        .DIB6  (1'b0),
        .DIB7  (1'b0),
        .DIB8  (1'b0),
        .DIB9  (1'b0),
        .DIB10 (1'b0),
        .DIB11 (1'b0),
        .DIB12 (1'b0),
        .DIB13 (1'b0),
        .DIB14 (1'b0),
        .DIB15 (1'b0),
        .DIB16 (1'b0),
        .DIB17 (1'b0),
        .RSTB  (1'b0),
        .CSB0  (1'b0),
        .CSB1  (1'b0),
        .CSB2  (1'b0),
        .ADB13 (rd_addr[10]),
        .ADB12 (rd_addr[9]),
        .ADB11 (rd_addr[8]),
        .ADB10 (rd_addr[7]),
        .ADB9  (rd_addr[6]),
        .ADB8  (rd_addr[5]),
        .ADB7  (rd_addr[4]),
        .ADB6  (rd_addr[3]),
        .ADB5  (rd_addr[2]),
        .ADB4  (rd_addr[1]),
        .ADB3  (rd_addr[0]),
        .ADB2  (1'b0),
        .ADB1  (1'b0),
        .ADB0  (1'b0),
        .DOB0  (rd_data[0]),
        .DOB1  (rd_data[1]),
        .DOB2  (rd_data[2]),
        .DOB3  (rd_data[3]),
        .DOB4  (rd_data[4]),
        .DOB5  (rd_data[5]),
        .DOB6  (rd_data[6]),
        .DOB7  (rd_data[7]),
        .DOB8  (rd_data[8])
    );
    /* verilator lint_on PINCONNECTEMPTY */
`else
    (* no_rw_check *)
    reg [8:0] mem [0:2047];
    reg [8:0] read_word;
    reg [8:0] read_word_q;

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        read_word   <= mem[rd_addr];
        read_word_q <= read_word;
    end

    assign rd_data = read_word_q;
`endif

endmodule
