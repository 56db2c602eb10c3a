// Asynchronous first-word-fall-through FIFO with Gray-coded pointers.
module cdc_fifo #(
    parameter WIDTH = 72,
    parameter ADDR_BITS = 4,
    parameter READ_AHEAD = 0,       // block RAM only: rd_en takes the head word a cycle later
    parameter WIDE_BLOCK = 0        // 512x36 block RAM at up to 512 words, a word every other read cycle
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire             wr_link_up,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire             rd_link_up
);

    localparam DEPTH = 1 << ADDR_BITS;
    localparam [ADDR_BITS:0] FULL_MASK = {2'b11, {(ADDR_BITS-1){1'b0}}};

    // RESET COUPLING
    // Either reset clears both pointers at once, and each side waits for the other
    // to be out of reset, so a reset of one side alone never exposes stale words.
    wire wr_reset;
    wire rd_reset;

    wire wr_reset_in;
    wire rd_reset_in;
    cdc_reset_join wr_reset_join (.a(wr_rst), .b(rd_rst), .y(wr_reset_in));
    cdc_reset_join rd_reset_join (.a(wr_rst), .b(rd_rst), .y(rd_reset_in));
    cdc_reset_sync wr_reset_sync (.clk(wr_clk), .arst_in(wr_reset_in), .rst_out(wr_reset));
    cdc_reset_sync rd_reset_sync (.clk(rd_clk), .arst_in(rd_reset_in), .rst_out(rd_reset));

    wire wr_up;
    wire rd_up;

    cdc_bit_sync rd_alive_sync (.clk(wr_clk), .rst(wr_reset), .d(~rd_reset), .q(wr_up));
    cdc_bit_sync wr_alive_sync (.clk(rd_clk), .rst(rd_reset), .d(~wr_reset), .q(rd_up));

    assign wr_link_up = wr_up;
    assign rd_link_up = rd_up;

    // WRITE POINTER
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_gray;
    wire [ADDR_BITS:0] rd_gray_sync;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;
    reg                full_q;
    wire               write = wr_en && !wr_full;
    wire [ADDR_BITS:0] wr_gray_next = write ? wr_bin_next ^ (wr_bin_next >> 1) : wr_gray;

    // Full is registered from the pointer after this cycle's write, so the RAM write
    // enable is one gate from registers. The read pointer it sees is a cycle older,
    // which can only make the FIFO look fuller.
    assign wr_full = !wr_up || full_q;

    always @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset) begin
            wr_bin  <= {(ADDR_BITS+1){1'b0}};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
            full_q  <= 1'b0;
        end else begin
            if (write) begin
                wr_bin  <= wr_bin_next;
                wr_gray <= wr_gray_next;
            end
            full_q <= wr_gray_next == (rd_gray_sync ^ FULL_MASK);
        end
    end

    // READ POINTER
    reg  [ADDR_BITS:0] rd_bin;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] wr_gray_sync;
    wire [ADDR_BITS:0] rd_bin_next = rd_bin + 1'b1;
    wire               ram_empty = (rd_gray == wr_gray_sync);
    wire               fetch;

    always @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset) begin
            rd_bin  <= {(ADDR_BITS+1){1'b0}};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (fetch) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // POINTER CROSSINGS
    cdc_bit_sync #(.WIDTH(ADDR_BITS+1)) rd_pointer_sync (
        .clk(wr_clk), .rst(wr_reset), .d(rd_gray), .q(rd_gray_sync));

    cdc_bit_sync #(.WIDTH(ADDR_BITS+1)) wr_pointer_sync (
        .clk(rd_clk), .rst(rd_reset), .d(wr_gray), .q(wr_gray_sync));

    // STORAGE
    generate
        if (WIDE_BLOCK) begin : wide
            wire             advance;
            wire [WIDTH-1:0] ram_data;     // the block's output register
            reg              fresh;        // the read latch holds a word not yet shown
            reg              shown;        // the output register holds the head word

            // HEAD WORD
            // The head word waits in the block's read latch, held by its clock enable,
            // and the output register copies the latch every cycle. The latch may move
            // on only when its word has been popped or was never fetched, so a word
            // leaves at most every other read cycle. The output enables stay tied and
            // only the read clock enable is gated, as in Yosys's own mapping.
            assign advance  = !fresh && (!shown || rd_en);
            assign fetch    = advance && rd_up && !ram_empty;
            assign rd_data  = ram_data;
            assign rd_empty = !rd_up || !shown;

            always @(posedge rd_clk or posedge rd_reset) begin
                if (rd_reset) begin
                    fresh <= 1'b0;
                    shown <= 1'b0;
                end else begin
                    fresh <= fetch;
                    shown <= !advance;
                end
            end

`ifdef SYNTHESIS
            // Each block is a 512x36 pseudo dual-port RAM, written through port A with
            // the write enable on CEA and all four byte enables set, and read through
            // port B with the word address in bits 13:5. Bits 17:0 of a block's word
            // go in on DIA and leave on DOA, bits 35:18 on DIB and DOB.
            localparam BLOCKS = (WIDTH + 35) / 36;

            wire [36*BLOCKS-1:0] write_word;
            wire [36*BLOCKS-1:0] read_word;
            wire [8:0]           write_address = {{(9-ADDR_BITS){1'b0}}, wr_bin[ADDR_BITS-1:0]};
            wire [8:0]           read_address  = {{(9-ADDR_BITS){1'b0}}, rd_bin[ADDR_BITS-1:0]};

            assign write_word[WIDTH-1:0] = wr_data;
            if (36 * BLOCKS > WIDTH) begin : pad
                assign write_word[36*BLOCKS-1:WIDTH] = {(36*BLOCKS-WIDTH){1'b0}};
            end

            genvar b;
            for (b = 0; b < BLOCKS; b = b + 1) begin : ram
                wire [35:0] din  = write_word[36*b +: 36];
                wire [35:0] dout;

                assign read_word[36*b +: 36] = dout;

                DP16KD #(
                    .DATA_WIDTH_A (36),
                    .DATA_WIDTH_B (36),
                    .REGMODE_A    ("OUTREG"),
                    .REGMODE_B    ("OUTREG"),
                    .WRITEMODE_A  ("NORMAL"),
                    .WRITEMODE_B  ("NORMAL"),
                    .GSR          ("DISABLED")
                ) block_ram (
                    .CLKA  (wr_clk),
                    .CEA   (write),
                    .OCEA  (1'b1),
                    .WEA   (1'b1),
                    .RSTA  (1'b0),
                    .CSA0  (1'b0),
                    .CSA1  (1'b0),
                    .CSA2  (1'b0),
                    .ADA13 (write_address[8]),
                    .ADA12 (write_address[7]),
                    .ADA11 (write_address[6]),
                    .ADA10 (write_address[5]),
                    .ADA9  (write_address[4]),
                    .ADA8  (write_address[3]),
                    .ADA7  (write_address[2]),
                    .ADA6  (write_address[1]),
                    .ADA5  (write_address[0]),
                    .ADA4  (1'b0),
                    .ADA3  (1'b1),
                    .ADA2  (1'b1),
                    .ADA1  (1'b1),
                    .ADA0  (1'b1),
                    .DIA0  (din[0]),
                    .DIA1  (din[1]),
                    .DIA2  (din[2]),
                    .DIA3  (din[3]),
                    .DIA4  (din[4]),
                    .DIA5  (din[5]),
                    .DIA6  (din[6]),
                    .DIA7  (din[7]),
                    .DIA8  (din[8]),
                    .DIA9  (din[9]),
                    .DIA10 (din[10]),
                    .DIA11 (din[11]),
                    .DIA12 (din[12]),
                    .DIA13 (din[13]),
                    .DIA14 (din[14]),
                    .DIA15 (din[15]),
                    .DIA16 (din[16]),
                    .DIA17 (din[17]),
                    .DIB0  (din[18]),
                    .DIB1  (din[19]),
                    .DIB2  (din[20]),
                    .DIB3  (din[21]),
                    .DIB4  (din[22]),
                    .DIB5  (din[23]),
                    .DIB6  (din[24]),
                    .DIB7  (din[25]),
                    .DIB8  (din[26]),
                    .DIB9  (din[27]),
                    .DIB10 (din[28]),
                    .DIB11 (din[29]),
                    .DIB12 (din[30]),
                    .DIB13 (din[31]),
                    .DIB14 (din[32]),
                    .DIB15 (din[33]),
                    .DIB16 (din[34]),
                    .DIB17 (din[35]),
                    .CLKB  (rd_clk),
                    .CEB   (advance),
                    .OCEB  (1'b1),
                    .WEB   (1'b0),
                    .RSTB  (1'b0),
                    .CSB0  (1'b0),
                    .CSB1  (1'b0),
                    .CSB2  (1'b0),
                    .ADB13 (read_address[8]),
                    .ADB12 (read_address[7]),
                    .ADB11 (read_address[6]),
                    .ADB10 (read_address[5]),
                    .ADB9  (read_address[4]),
                    .ADB8  (read_address[3]),
                    .ADB7  (read_address[2]),
                    .ADB6  (read_address[1]),
                    .ADB5  (read_address[0]),
                    .ADB4  (1'b0),
                    .ADB3  (1'b0),
                    .ADB2  (1'b0),
                    .ADB1  (1'b0),
                    .ADB0  (1'b0),
                    .DOA0  (dout[0]),
                    .DOA1  (dout[1]),
                    .DOA2  (dout[2]),
                    .DOA3  (dout[3]),
                    .DOA4  (dout[4]),
                    .DOA5  (dout[5]),
                    .DOA6  (dout[6]),
                    .DOA7  (dout[7]),
                    .DOA8  (dout[8]),
                    .DOA9  (dout[9]),
                    .DOA10 (dout[10]),
                    .DOA11 (dout[11]),
                    .DOA12 (dout[12]),
                    .DOA13 (dout[13]),
                    .DOA14 (dout[14]),
                    .DOA15 (dout[15]),
                    .DOA16 (dout[16]),
                    .DOA17 (dout[17]),
                    .DOB0  (dout[18]),
                    .DOB1  (dout[19]),
                    .DOB2  (dout[20]),
                    .DOB3  (dout[21]),
                    .DOB4  (dout[22]),
                    .DOB5  (dout[23]),
                    .DOB6  (dout[24]),
                    .DOB7  (dout[25]),
                    .DOB8  (dout[26]),
                    .DOB9  (dout[27]),
                    .DOB10 (dout[28]),
                    .DOB11 (dout[29]),
                    .DOB12 (dout[30]),
                    .DOB13 (dout[31]),
                    .DOB14 (dout[32]),
                    .DOB15 (dout[33]),
                    .DOB16 (dout[34]),
                    .DOB17 (dout[35])
                );
            end

            assign ram_data = read_word[WIDTH-1:0];
`else
            (* ram_style = "block" *) reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] ram_latch;
            reg [WIDTH-1:0] ram_out;

            always @(posedge wr_clk)
                if (write)
                    mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (advance)
                    ram_latch <= mem[rd_bin[ADDR_BITS-1:0]];

            always @(posedge rd_clk)
                ram_out <= ram_latch;

            assign ram_data = ram_out;
`endif
        end

        if (!WIDE_BLOCK && ADDR_BITS <= 6) begin : distributed
            (* ram_style = "distributed" *) reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge wr_clk)
                if (write)
                    mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

            assign fetch    = rd_en && rd_up && !ram_empty;
            assign rd_data  = mem[rd_bin[ADDR_BITS-1:0]];
            assign rd_empty = !rd_up || ram_empty;
        end

        if (!WIDE_BLOCK && ADDR_BITS > 6) begin : block
            wire [WIDTH-1:0] ram_data;      // word fetched two cycles ago
            reg  [1:0]       in_flight;     // fetched one and two cycles ago
            reg  [WIDTH-1:0] out0, out1, out2, out3;
            reg  [2:0]       out_count;
            reg  [4:0]       out_free;      // one-hot out_count, so the entry selects are flops

            // A word arrives two cycles after its fetch, through the block's own output
            // register, because the 4.3 ns clock-to-output without it leaves no room
            // for a route at the egress clock. The output queue holds four, so a fetch
            // never waits for this cycle's read and one word a cycle keeps moving.
            // The RAM reads every cycle, and only the fetched word is counted, so fetch
            // stays off the block's clock enable.
            wire       pop;
            wire [2:0] kept     = out_count - {2'b00, pop};
            wire       arrive   = in_flight[1];
            wire [2:0] promised = out_count + {2'b00, in_flight[0]} + {2'b00, in_flight[1]};

            assign fetch = rd_up && !ram_empty && promised != 3'd4;

            // POP
            // With READ_AHEAD the pop is decided from rd_en a cycle early and held in a
            // flop, because it selects every bit of the four entries. A word is then
            // taken in the cycle after rd_en whenever rd_empty is low in that cycle.
            if (READ_AHEAD) begin : ahead
                reg  pop_ahead;
                wire head_next = arrive || (pop ? !out_free[1] : !out_free[0]);

                always @(posedge rd_clk or posedge rd_reset)
                    if (rd_reset)
                        pop_ahead <= 1'b0;
                    else
                        pop_ahead <= rd_en && head_next;

                assign pop = pop_ahead;
            end else begin : direct
                assign pop = rd_en && !out_free[0];
            end

`ifdef SYNTHESIS
            // Yosys does not infer the output register, so the RAM is instantiated as
            // 1024x18 blocks. In that mode the word address sits in bits 13:4 and bits
            // 1:0 are the byte write enables. Depths up to 1,024 words fit.
            localparam BLOCKS = (WIDTH + 17) / 18;

            wire [18*BLOCKS-1:0] write_word;
            wire [18*BLOCKS-1:0] read_word;
            wire [9:0]           write_address = wr_bin[ADDR_BITS-1:0];
            wire [9:0]           read_address  = rd_bin[ADDR_BITS-1:0];

            assign write_word[WIDTH-1:0] = wr_data;
            if (18 * BLOCKS > WIDTH) begin : pad
                assign write_word[18*BLOCKS-1:WIDTH] = {(18*BLOCKS-WIDTH){1'b0}};
            end

            genvar b;
            for (b = 0; b < BLOCKS; b = b + 1) begin : ram
                wire [17:0] din  = write_word[18*b +: 18];
                wire [17:0] dout;

                assign read_word[18*b +: 18] = dout;

                /* verilator lint_off PINCONNECTEMPTY */
                DP16KD #(
                    .DATA_WIDTH_A (18),
                    .DATA_WIDTH_B (18),
                    .REGMODE_A    ("NOREG"),
                    .REGMODE_B    ("OUTREG"),
                    .WRITEMODE_A  ("NORMAL"),
                    .WRITEMODE_B  ("NORMAL"),
                    .GSR          ("DISABLED")
                ) block_ram (
                    .CLKA  (wr_clk),
                    .CEA   (1'b1),
                    .OCEA  (1'b1),
                    .WEA   (write),
                    .RSTA  (1'b0),
                    .CSA0  (1'b0),
                    .CSA1  (1'b0),
                    .CSA2  (1'b0),
                    .ADA13 (write_address[9]),
                    .ADA12 (write_address[8]),
                    .ADA11 (write_address[7]),
                    .ADA10 (write_address[6]),
                    .ADA9  (write_address[5]),
                    .ADA8  (write_address[4]),
                    .ADA7  (write_address[3]),
                    .ADA6  (write_address[2]),
                    .ADA5  (write_address[1]),
                    .ADA4  (write_address[0]),
                    .ADA3  (1'b0),
                    .ADA2  (1'b0),
                    .ADA1  (1'b1),
                    .ADA0  (1'b1),
                    .DIA0  (din[0]),
                    .DIA1  (din[1]),
                    .DIA2  (din[2]),
                    .DIA3  (din[3]),
                    .DIA4  (din[4]),
                    .DIA5  (din[5]),
                    .DIA6  (din[6]),
                    .DIA7  (din[7]),
                    .DIA8  (din[8]),
                    .DIA9  (din[9]),
                    .DIA10 (din[10]),
                    .DIA11 (din[11]),
                    .DIA12 (din[12]),
                    .DIA13 (din[13]),
                    .DIA14 (din[14]),
                    .DIA15 (din[15]),
                    .DIA16 (din[16]),
                    .DIA17 (din[17]),
                    .CLKB  (rd_clk),
                    .CEB   (1'b1),
                    .OCEB  (1'b1),
                    .WEB   (1'b0),
                    .RSTB  (1'b0),
                    .CSB0  (1'b0),
                    .CSB1  (1'b0),
                    .CSB2  (1'b0),
                    .ADB13 (read_address[9]),
                    .ADB12 (read_address[8]),
                    .ADB11 (read_address[7]),
                    .ADB10 (read_address[6]),
                    .ADB9  (read_address[5]),
                    .ADB8  (read_address[4]),
                    .ADB7  (read_address[3]),
                    .ADB6  (read_address[2]),
                    .ADB5  (read_address[1]),
                    .ADB4  (read_address[0]),
                    .ADB3  (1'b0),
                    .ADB2  (1'b0),
                    .ADB1  (1'b0),
                    .ADB0  (1'b0),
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
                    .DOB0  (dout[0]),
                    .DOB1  (dout[1]),
                    .DOB2  (dout[2]),
                    .DOB3  (dout[3]),
                    .DOB4  (dout[4]),
                    .DOB5  (dout[5]),
                    .DOB6  (dout[6]),
                    .DOB7  (dout[7]),
                    .DOB8  (dout[8]),
                    .DOB9  (dout[9]),
                    .DOB10 (dout[10]),
                    .DOB11 (dout[11]),
                    .DOB12 (dout[12]),
                    .DOB13 (dout[13]),
                    .DOB14 (dout[14]),
                    .DOB15 (dout[15]),
                    .DOB16 (dout[16]),
                    .DOB17 (dout[17])
                );
                /* verilator lint_on PINCONNECTEMPTY */
            end

            assign ram_data = read_word[WIDTH-1:0];
`else
            (* ram_style = "block" *) reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] ram_q;
            reg [WIDTH-1:0] ram_out;

            always @(posedge wr_clk)
                if (write)
                    mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

            always @(posedge rd_clk)
                ram_q <= mem[rd_bin[ADDR_BITS-1:0]];

            always @(posedge rd_clk)
                ram_out <= ram_q;

            assign ram_data = ram_out;
`endif

            always @(posedge rd_clk or posedge rd_reset) begin
                if (rd_reset) begin
                    in_flight <= 2'b00;
                    out_count <= 3'd0;
                    out_free  <= 5'b00001;
                end else begin
                    in_flight <= {in_flight[0], fetch};
                    out_count <= kept + {2'b00, arrive};
                    case ({pop, arrive})
                        2'b10:   out_free <= {1'b0, out_free[4:1]};
                        2'b01:   out_free <= {out_free[3:0], 1'b0};
                        default: ;
                    endcase
                end
            end

            // ram_data goes into the first free entry every cycle and counts only
            // when a word has arrived. Both outcomes of each entry are formed from
            // flops, and pop picks one, because pop comes late from the reader.
            always @(posedge rd_clk) begin
                out0 <= pop ? (out_free[1] ? ram_data : out1) : (out_free[0] ? ram_data : out0);
                out1 <= pop ? (out_free[2] ? ram_data : out2) : (out_free[1] ? ram_data : out1);
                out2 <= pop ? (out_free[3] ? ram_data : out3) : (out_free[2] ? ram_data : out2);
                out3 <= pop ? (out_free[4] ? ram_data : out3) : (out_free[3] ? ram_data : out3);
            end

            assign rd_data  = out0;
            assign rd_empty = !rd_up || out_free[0];
        end
    endgenerate

endmodule
