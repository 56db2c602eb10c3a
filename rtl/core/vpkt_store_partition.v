// One card's partition of the fragment store, 6,144 words of 72 bits in three banks.
module vpkt_store_partition (
    input             clk,
    input             wr_en,
    input      [12:0] wr_addr,
    input      [71:0] wr_data,
    input             rd_en,
    input      [12:0] rd_addr,
    output     [71:0] rd_data   // five cycles after rd_en
);

    // HALVES
    // Each bank is 2,048 x 72 in eight blocks of 2048x9, so the output needs
    // only a 3:1 choice. The partition is cut by data bits into two halves of
    // twelve blocks, and each half registers its own copy of both ports, so
    // no address or enable net spans the partition and no data net leaves its
    // half. The bank write enables are decoded before their registers. A word
    // is never read in the cycle it is written, because the builder reads a
    // fragment only after its commit and frees a slot only after its last
    // read, so no bypass is built for that.
    genvar h;
    genvar b;
    genvar k;
    generate
        for (h = 0; h < 2; h = h + 1) begin : half
            reg [2:0]  bank_we;
            reg [10:0] wr_addr_q;
            reg [35:0] wr_data_q;
            reg [10:0] rd_addr_q;
            reg [2:0]  bank_q;          // one-hot
            reg [2:0]  select_1;
            reg [35:0] out_word;
            wire [107:0] bank_near;     // bank b in [36b+35:36b], zero unless b is read

            // keep stops synthesis merging the two halves' port registers
            (* keep *)
            always @(posedge clk) begin
                bank_we[0] <= wr_en && wr_addr[12:11] == 2'd0;
                bank_we[1] <= wr_en && wr_addr[12:11] == 2'd1;
                bank_we[2] <= wr_en && wr_addr[12:11] == 2'd2;
                wr_addr_q  <= wr_addr[10:0];
                if (rd_en) begin
                    rd_addr_q <= rd_addr[10:0];
                    bank_q    <= {rd_addr[12:11] == 2'd2, rd_addr[12:11] == 2'd1, rd_addr[12:11] == 2'd0};
                end
                select_1 <= bank_q;
            end

            always @(posedge clk)
                wr_data_q <= wr_data[36*h +: 36];

            // The blocks of one half can sit 50 columns apart, so each block's
            // word is registered once beside it, already gated by its bank's
            // select, and the half's output register only ORs three words.
            for (b = 0; b < 3; b = b + 1) begin : bank
                for (k = 0; k < 4; k = k + 1) begin : slice
                    wire [8:0] block_data;
                    reg        select_2;
                    reg  [8:0] near;

                    vpkt_store_block block (
                        .clk     (clk),
                        .wr_en   (bank_we[b]),
                        .wr_addr (wr_addr_q),
                        .wr_data (wr_data_q[9*k +: 9]),
                        .rd_addr (rd_addr_q),
                        .rd_data (block_data)
                    );

                    // keep stops synthesis merging the blocks' select copies
                    (* keep *)
                    always @(posedge clk)
                        select_2 <= select_1[b];

                    always @(posedge clk)
                        near <= select_2 ? block_data : 9'd0;

                    assign bank_near[36*b + 9*k +: 9] = near;
                end
            end

            // OUTPUT
            always @(posedge clk)
                out_word <= bank_near[35:0] | bank_near[71:36] | bank_near[107:72];

            assign rd_data[36*h +: 36] = out_word;
        end
    endgenerate

endmodule
