// Event counts carried from one clock domain to another through a handshake.
module vpkt_stat_sync #(
    parameter EVENTS = 4,
    parameter COUNT_BITS = 8
) (
    input  wire                         src_clk,
    input  wire                         src_rst,
    input  wire [EVENTS-1:0]            src_event,

    input  wire                         dst_clk,
    input  wire                         dst_rst,
    output wire                         dst_valid,
    output wire [EVENTS*COUNT_BITS-1:0] dst_count
);

    localparam [COUNT_BITS-1:0] FULL = {COUNT_BITS{1'b1}};

    reg  [EVENTS*COUNT_BITS-1:0] pending;
    wire                         ready;
    wire                         link_up;
    wire                         send = ready;

    // SOURCE EVENTS
    // The events are registered twice on arrival, because the crossing can be placed
    // far from the logic that raises them.
    reg [EVENTS-1:0] event_near;
    reg [EVENTS-1:0] event_q;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            event_near <= {EVENTS{1'b0}};
            event_q    <= {EVENTS{1'b0}};
        end else begin
            event_near <= src_event;
            event_q    <= event_near;
        end
    end

    // SOURCE COUNTS
    // The counts go across whenever the handshake is free, zero or not, which keeps a wide
    // zero test out of the count adders. Counts saturate, and events seen while the link is
    // down are dropped because the far side is in reset and would clear them anyway.
    integer i;
    reg [EVENTS*COUNT_BITS-1:0] pending_next;
    reg [COUNT_BITS-1:0]        base;

    always @(*) begin
        for (i = 0; i < EVENTS; i = i + 1) begin
            base = send ? {COUNT_BITS{1'b0}} : pending[i*COUNT_BITS +: COUNT_BITS];
            pending_next[i*COUNT_BITS +: COUNT_BITS] = base + {{(COUNT_BITS-1){1'b0}}, event_q[i] && base != FULL};
        end
    end

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            pending <= {EVENTS*COUNT_BITS{1'b0}};
        else if (!link_up)
            pending <= {EVENTS*COUNT_BITS{1'b0}};
        else
            pending <= pending_next;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_handshake #(.WIDTH(EVENTS*COUNT_BITS)) link (
        .src_clk     (src_clk),
        .src_rst     (src_rst),
        .src_valid   (send),
        .src_ready   (ready),
        .src_data    (pending),
        .src_link_up (link_up),
        .dst_clk     (dst_clk),
        .dst_rst     (dst_rst),
        .dst_valid   (dst_valid),
        .dst_data    (dst_count),
        .dst_link_up ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
