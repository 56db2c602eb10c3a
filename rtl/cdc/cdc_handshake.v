// Toggle handshake that carries one record at a time between two clock domains.
module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_link_up,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data,
    output wire             dst_link_up
);

    // RESET COUPLING
    // Either reset clears both sides at once. The destination comes up first and the
    // source only after it has seen the destination up, so no toggle is sent early.
    wire src_reset;
    wire dst_reset;

    wire src_reset_in;
    wire dst_reset_in;
    cdc_reset_join src_reset_join (.a(src_rst), .b(dst_rst), .y(src_reset_in));
    cdc_reset_join dst_reset_join (.a(src_rst), .b(dst_rst), .y(dst_reset_in));
    cdc_reset_sync src_reset_sync (.clk(src_clk), .arst_in(src_reset_in), .rst_out(src_reset));
    cdc_reset_sync dst_reset_sync (.clk(dst_clk), .arst_in(dst_reset_in), .rst_out(dst_reset));

    wire dst_up;
    wire src_up;

    cdc_bit_sync src_alive_sync (.clk(dst_clk), .rst(dst_reset), .d(~src_reset), .q(dst_up));
    cdc_bit_sync dst_up_sync    (.clk(src_clk), .rst(src_reset), .d(dst_up),     .q(src_up));

    assign src_link_up = src_up;
    assign dst_link_up = dst_up;

    // SOURCE
    reg              request;
    reg  [WIDTH-1:0] hold_data;
    reg              acknowledge;
    wire             acknowledge_sync;

    cdc_bit_sync ack_sync (.clk(src_clk), .rst(src_reset), .d(acknowledge), .q(acknowledge_sync));

    assign src_ready = src_up && (request == acknowledge_sync);

    always @(posedge src_clk or posedge src_reset) begin
        if (src_reset) begin
            request   <= 1'b0;
            hold_data <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            request   <= ~request;
            hold_data <= src_data;
        end
    end

    // DESTINATION
    // The edge detector follows the request while the link is down, so a toggle left
    // over from before a reset is never taken as a new record.
    wire request_sync;

    cdc_bit_sync req_sync (.clk(dst_clk), .rst(dst_reset), .d(request), .q(request_sync));

    always @(posedge dst_clk or posedge dst_reset) begin
        if (dst_reset) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            dst_data    <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (!dst_up) begin
                acknowledge <= request_sync;
            end else if (request_sync != acknowledge) begin
                acknowledge <= request_sync;
                dst_valid   <= 1'b1;
                dst_data    <= hold_data;    // stable for two dst cycles by now
            end
        end
    end

endmodule
