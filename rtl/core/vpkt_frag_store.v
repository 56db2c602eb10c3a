// Fragment store, one partition per card, each with its own write and read port.
module vpkt_frag_store (
    input          clk,
    input  [3:0]   wr_en,
    input  [51:0]  wr_addr,    // partition p in [13p+12:13p]
    input  [287:0] wr_data,    // partition p in [72p+71:72p]
    input  [3:0]   rd_en,
    input  [51:0]  rd_addr,
    output [287:0] rd_data     // five cycles after rd_en
);

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : partition
            vpkt_store_partition store (
                .clk     (clk),
                .wr_en   (wr_en[p]),
                .wr_addr (wr_addr[13*p +: 13]),
                .wr_data (wr_data[72*p +: 72]),
                .rd_en   (rd_en[p]),
                .rd_addr (rd_addr[13*p +: 13]),
                .rd_data (rd_data[72*p +: 72])
            );
        end
    endgenerate

endmodule
