// Small synchronous first-word-fall-through FIFO in distributed RAM.
module vpkt_lut_fifo #(
    parameter WIDTH      = 72,
    parameter DEPTH_BITS = 5,
    parameter GUARDED    = 1     // 0: the writer never overfills, so the full test is left out
) (
    input                   clk,
    input                   rst,
    input                   clear,
    input                   wr_en,
    input  [WIDTH-1:0]      wr_data,
    output                  full,
    input                   rd_en,
    output [WIDTH-1:0]      rd_data,
    output                  empty
);

    reg [WIDTH-1:0]      mem [0:(1<<DEPTH_BITS)-1];
    reg [DEPTH_BITS:0]   wr_ptr;
    reg [DEPTH_BITS:0]   rd_ptr;

    wire [DEPTH_BITS:0]  count = wr_ptr - rd_ptr;
    wire                 write = wr_en && (!GUARDED || !full);

    assign full    = count[DEPTH_BITS];
    assign empty   = wr_ptr == rd_ptr;
    assign rd_data = mem[rd_ptr[DEPTH_BITS-1:0]];

    always @(posedge clk) begin
        if (write)
            mem[wr_ptr[DEPTH_BITS-1:0]] <= wr_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr <= 0;
            rd_ptr <= 0;
        end else if (clear) begin
            wr_ptr <= 0;
            rd_ptr <= 0;
        end else begin
            if (write)
                wr_ptr <= wr_ptr + 1'b1;
            if (rd_en && !empty)
                rd_ptr <= rd_ptr + 1'b1;
        end
    end

endmodule
