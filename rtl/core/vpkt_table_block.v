// One 512 x 36 block for the builder's table copy, with the read data registered in the block.
module vpkt_table_block (
    input             clk,
    input             wr_en,
    input      [8:0]  wr_addr,
    input      [35:0] wr_data,
    input      [8:0]  rd_addr,    // taken straight into the block's address register
    output     [35:0] rd_data     // two cycles after rd_addr
);

`ifdef SYNTHESIS
    // Yosys infers this memory without the block's output register, whose
    // clock-to-out is 0.7 ns against 4.3 ns, so the block is instantiated in
    // its 36-bit pseudo dual-port mode. Port A writes with all four byte
    // enables set in address bits 3:0, port B reads, and the address sits in
    // bits 13:5. Read bits 17:0 leave on DOA and 35:18 on DOB.
    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .GSR          ("DISABLED")
    ) ram (
        .CLKA  (clk),
        .CEA   (wr_en),
        .OCEA  (1'b1),
        .WEA   (1'b1),
        .RSTA  (1'b0),
        .CSA0  (1'b0),
        .CSA1  (1'b0),
        .CSA2  (1'b0),
        .ADA13 (wr_addr[8]),
        .ADA12 (wr_addr[7]),
        .ADA11 (wr_addr[6]),
        .ADA10 (wr_addr[5]),
        .ADA9  (wr_addr[4]),
        .ADA8  (wr_addr[3]),
        .ADA7  (wr_addr[2]),
        .ADA6  (wr_addr[1]),
        .ADA5  (wr_addr[0]),
        .ADA4  (1'b0),
        .ADA3  (1'b1),
        .ADA2  (1'b1),
        .ADA1  (1'b1),
        .ADA0  (1'b1),
        .DIA0  (wr_data[0]),
        .DIA1  (wr_data[1]),
        .DIA2  (wr_data[2]),
        .DIA3  (wr_data[3]),
        .DIA4  (wr_data[4]),
        .DIA5  (wr_data[5]),
        .DIA6  (wr_data[6]),
        .DIA7  (wr_data[7]),
        .DIA8  (wr_data[8]),
        .DIA9  (wr_data[9]),
        .DIA10 (wr_data[10]),
        .DIA11 (wr_data[11]),
        .DIA12 (wr_data[12]),
        .DIA13 (wr_data[13]),
        .DIA14 (wr_data[14]),
        .DIA15 (wr_data[15]),
        .DIA16 (wr_data[16]),
        .DIA17 (wr_data[17]),
        .CLKB  (clk),
        .CEB   (1'b1),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .DIB0  (wr_data[18]),
        .DIB1  (wr_data[19]),
        .DIB2  (wr_data[20]),
        .DIB3  (wr_data[21]),
        .DIB4  (wr_data[22]),
        .DIB5  (wr_data[23]),
        .DIB6  (wr_data[24]),
        .DIB7  (wr_data[25]),
        .DIB8  (wr_data[26]),
        .DIB9  (wr_data[27]),
        .DIB10 (wr_data[28]),
        .DIB11 (wr_data[29]),
        .DIB12 (wr_data[30]),
        .DIB13 (wr_data[31]),
        .DIB14 (wr_data[32]),
        .DIB15 (wr_data[33]),
        .DIB16 (wr_data[34]),
        .DIB17 (wr_data[35]),
        .RSTB  (1'b0),
        .CSB0  (1'b0),
        .CSB1  (1'b0),
        .CSB2  (1'b0),
        .ADB13 (rd_addr[8]),
        .ADB12 (rd_addr[7]),
        .ADB11 (rd_addr[6]),
        .ADB10 (rd_addr[5]),
        .ADB9  (rd_addr[4]),
        .ADB8  (rd_addr[3]),
        .ADB7  (rd_addr[2]),
        .ADB6  (rd_addr[1]),
        .ADB5  (rd_addr[0]),
        .ADB4  (1'b0),
        .ADB3  (1'b0),
        .ADB2  (1'b0),
        .ADB1  (1'b0),
        .ADB0  (1'b0),
        .DOA0  (rd_data[0]),
        .DOA1  (rd_data[1]),
        .DOA2  (rd_data[2]),
        .DOA3  (rd_data[3]),
        .DOA4  (rd_data[4]),
        .DOA5  (rd_data[5]),
        .DOA6  (rd_data[6]),
        .DOA7  (rd_data[7]),
        .DOA8  (rd_data[8]),
        .DOA9  (rd_data[9]),
        .DOA10 (rd_data[10]),
        .DOA11 (rd_data[11]),
        .DOA12 (rd_data[12]),
        .DOA13 (rd_data[13]),
        .DOA14 (rd_data[14]),
        .DOA15 (rd_data[15]),
        .DOA16 (rd_data[16]),
        .DOA17 (rd_data[17]),
        .DOB0  (rd_data[18]),
        .DOB1  (rd_data[19]),
        .DOB2  (rd_data[20]),
        .DOB3  (rd_data[21]),
        .DOB4  (rd_data[22]),
        .DOB5  (rd_data[23]),
        .DOB6  (rd_data[24]),
        .DOB7  (rd_data[25]),
        .DOB8  (rd_data[26]),
        .DOB9  (rd_data[27]),
        .DOB10 (rd_data[28]),
        .DOB11 (rd_data[29]),
        .DOB12 (rd_data[30]),
        .DOB13 (rd_data[31]),
        .DOB14 (rd_data[32]),
        .DOB15 (rd_data[33]),
        .DOB16 (rd_data[34]),
        .DOB17 (rd_data[35])
    );
`else
    (* no_rw_check *)
    reg [35:0] mem [0:511];
    reg [35:0] read_word;
    reg [35:0] read_word_q;
    integer    i;

    initial begin
        for (i = 0; i < 512; i = i + 1)
            mem[i] = 36'd0;
    end

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        read_word   <= mem[rd_addr];
        read_word_q <= read_word;
    end

    assign rd_data = read_word_q;
`endif

endmodule
