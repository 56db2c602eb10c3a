// One card's partition of the fragment store, 6,144 words of 72 bits in three banks.
module vpkt_store_partition (
    input             clk,
    input             wr_en,
    input      [12:0] wr_addr,
    input      [71:0] wr_data,
    input             rd_en,
    input      [12:0] rd_addr,
    output reg [71:0] rd_data   // four cycles after rd_en
);

    // PORT REGISTERS
    // Both ports are registered at the partition, so the far partitions take one
    // hop across the die on the way in and one on the way out.
    reg        wr_en_q;
    reg [12:0] wr_addr_q;
    reg [71:0] wr_data_q;
    reg [12:0] rd_addr_q;
    reg [1:0]  select_1;
    reg [1:0]  select_2;

    always @(posedge clk) begin
        wr_en_q   <= wr_en;
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
        if (rd_en)
            rd_addr_q <= rd_addr;
        select_1  <= rd_addr_q[12:11];
        select_2  <= select_1;
    end

    // BANKS
    // Each bank is 2,048 x 72 in eight blocks of 2048x9, so the output needs
    // only a 3:1 mux. The block output is registered inside the block. A word
    // is never read in the cycle it is written, because the builder reads a
    // fragment only after its commit and frees a slot only after its last
    // read, so no bypass is built for that.
    wire [71:0] bank_data [0:2];

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 3; b = b + 1) begin : bank
            for (k = 0; k < 8; k = k + 1) begin : slice
                vpkt_store_block block (
                    .clk     (clk),
                    .wr_en   (wr_en_q && wr_addr_q[12:11] == b),
                    .wr_addr (wr_addr_q[10:0]),
                    .wr_data (wr_data_q[9*k +: 9]),
                    .rd_addr (rd_addr_q[10:0]),
                    .rd_data (bank_data[b][9*k +: 9])
                );
            end
        end
    endgenerate

    // OUTPUT
    always @(posedge clk) begin
        case (select_2)
            2'd0:    rd_data <= bank_data[0];
            2'd1:    rd_data <= bank_data[1];
            default: rd_data <= bank_data[2];
        endcase
    end

endmodule
