// Asynchronous first-word-fall-through FIFO with Gray-coded pointers.
module cdc_fifo #(
    parameter WIDTH = 72,
    parameter ADDR_BITS = 4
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

    cdc_reset_sync wr_reset_sync (.clk(wr_clk), .arst_in(wr_rst | rd_rst), .rst_out(wr_reset));
    cdc_reset_sync rd_reset_sync (.clk(rd_clk), .arst_in(wr_rst | rd_rst), .rst_out(rd_reset));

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
        if (ADDR_BITS <= 6) begin : distributed
            (* ram_style = "distributed" *) reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge wr_clk)
                if (write)
                    mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

            assign fetch    = rd_en && rd_up && !ram_empty;
            assign rd_data  = mem[rd_bin[ADDR_BITS-1:0]];
            assign rd_empty = !rd_up || ram_empty;
        end else begin : block
            (* ram_style = "block" *) reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] ram_q;
            reg [WIDTH-1:0] ram_data;
            reg [1:0]       in_flight;      // fetched one and two cycles ago
            reg [WIDTH-1:0] out0, out1, out2, out3;
            reg [2:0]       out_count;

            // The block RAM output is copied into ram_data every cycle with no logic
            // in between, because its clock-to-output (about 4.3 ns) leaves no room
            // for any. A word arrives two cycles after its fetch. The output queue
            // holds four, so a fetch never waits for this cycle's read and one word
            // a cycle keeps moving.
            wire       pop      = rd_en && out_count != 3'd0;
            wire [2:0] kept     = out_count - {2'b00, pop};
            wire       arrive   = in_flight[1];
            wire [2:0] promised = out_count + {2'b00, in_flight[0]} + {2'b00, in_flight[1]};

            assign fetch = rd_up && !ram_empty && promised != 3'd4;

            always @(posedge wr_clk)
                if (write)
                    mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (fetch)
                    ram_q <= mem[rd_bin[ADDR_BITS-1:0]];

            always @(posedge rd_clk)
                ram_data <= ram_q;

            always @(posedge rd_clk or posedge rd_reset) begin
                if (rd_reset) begin
                    in_flight <= 2'b00;
                    out_count <= 3'd0;
                end else begin
                    in_flight <= {in_flight[0], fetch};
                    out_count <= kept + {2'b00, arrive};
                end
            end

            // ram_data goes into the first free entry every cycle and counts only
            // when a word has arrived.
            always @(posedge rd_clk) begin
                if (pop) begin
                    out0 <= out1;
                    out1 <= out2;
                    out2 <= out3;
                end
                case (kept)
                    3'd0:    out0 <= ram_data;
                    3'd1:    out1 <= ram_data;
                    3'd2:    out2 <= ram_data;
                    3'd3:    out3 <= ram_data;
                    default: ;
                endcase
            end

            assign rd_data  = out0;
            assign rd_empty = !rd_up || out_count == 3'd0;
        end
    endgenerate

endmodule
