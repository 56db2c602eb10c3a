// Credit-based register link from a first-word-fall-through source to a queue at the far end.
module vpkt_link #(
    parameter WIDTH      = 72,
    parameter DEPTH_BITS = 3,
    parameter OUTPUT_REG = 0     // registered far end: 1 two places at full rate, 2 one place at half rate
) (
    input              clk,
    input              src_rst,
    input              sink_rst,

    // SOURCE END
    input              clear,        // empties the link, taken at the source
    input              src_valid,
    input  [WIDTH-1:0] src_data,
    output             src_pop,

    // FAR END
    output             sink_valid,
    output [WIDTH-1:0] sink_data,
    input              sink_pop,     // with OUTPUT_REG, the ready of the port
    output             sink_clear    // the clear as the far end sees it, in step with the words
);

    localparam [DEPTH_BITS:0] DEPTH = 1 << DEPTH_BITS;

    // SOURCE END
    // The source holds one credit for every free place in the far queue, so the
    // far end never pushes back in the same cycle. After a clear the source waits
    // four more cycles, so that every credit still in flight has come home
    // before the count starts again.
    reg [DEPTH_BITS:0] credits;
    reg [2:0]          hold;
    reg                fetch_valid;
    reg                fetch_clear;
    reg [WIDTH-1:0]    fetch_data;
    wire               returned;
    wire               held = clear || hold != 3'd0;

    assign src_pop = src_valid && credits != {(DEPTH_BITS+1){1'b0}} && !held;

    always @(posedge clk or posedge src_rst) begin
        if (src_rst) begin
            credits     <= DEPTH;
            hold        <= 3'd4;
            fetch_valid <= 1'b0;
            fetch_clear <= 1'b1;
        end else begin
            hold        <= clear ? 3'd4 : hold - {2'd0, hold != 3'd0};
            fetch_valid <= src_pop;
            fetch_clear <= held;
            if (held)
                credits <= DEPTH;
            else
                credits <= credits - {{DEPTH_BITS{1'b0}}, src_pop} + {{DEPTH_BITS{1'b0}}, returned};
        end
    end

    always @(posedge clk)
        fetch_data <= src_data;

    // HOPS
    reg             hop_valid;
    reg             hop_clear;
    reg [WIDTH-1:0] hop_data;
    reg             give_back;
    reg             give_back_hop;

    always @(posedge clk or posedge sink_rst) begin
        if (sink_rst) begin
            hop_valid     <= 1'b0;
            hop_clear     <= 1'b1;
            give_back_hop <= 1'b0;
        end else begin
            hop_valid     <= fetch_valid;
            hop_clear     <= fetch_clear;
            give_back_hop <= give_back;
        end
    end

    always @(posedge clk)
        hop_data <= fetch_data;

    assign returned   = give_back_hop;
    assign sink_clear = hop_clear;

    // FAR QUEUE
    wire             queue_empty;
    wire [WIDTH-1:0] queue_word;
    wire             queue_pop;

    /* verilator lint_off PINCONNECTEMPTY */
    // The credits keep the queue from overfilling
    vpkt_lut_fifo #(
        .WIDTH      (WIDTH),
        .DEPTH_BITS (DEPTH_BITS),
        .GUARDED    (0)
    ) queue (
        .clk     (clk),
        .rst     (sink_rst),
        .clear   (hop_clear),
        .wr_en   (hop_valid),
        .wr_data (hop_data),
        .full    (),
        .rd_en   (queue_pop),
        .rd_data (queue_word),
        .empty   (queue_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or posedge sink_rst) begin
        if (sink_rst)
            give_back <= 1'b0;
        else
            give_back <= queue_pop;
    end

    generate
        if (OUTPUT_REG == 2) begin : slow_port
            // One place, filled only when it is empty, so neither the queue nor
            // the place's data waits on the far end's ready. A word every other
            // cycle is enough for decisions and handoffs.
            reg             out_valid;
            reg [WIDTH-1:0] out_data;

            assign queue_pop = !queue_empty && !hop_clear && !out_valid;

            always @(posedge clk or posedge sink_rst) begin
                if (sink_rst)
                    out_valid <= 1'b0;
                else if (hop_clear)
                    out_valid <= 1'b0;
                else if (queue_pop)
                    out_valid <= 1'b1;
                else if (sink_pop)
                    out_valid <= 1'b0;
            end

            // An empty place follows the queue's head, so its enable is a
            // register alone
            always @(posedge clk)
                if (!out_valid)
                    out_data <= queue_word;

            assign sink_valid = out_valid;
            assign sink_data  = out_data;
        end else if (OUTPUT_REG == 1) begin : port
            // Two places, so the queue is popped from a count of its own and
            // never waits on the far end's ready
            reg             out_valid;
            reg             spare_valid;
            reg [WIDTH-1:0] out_data;
            reg [WIDTH-1:0] spare_data;

            assign queue_pop = !queue_empty && !hop_clear && !spare_valid;

            always @(posedge clk or posedge sink_rst) begin
                if (sink_rst) begin
                    out_valid   <= 1'b0;
                    spare_valid <= 1'b0;
                end else if (hop_clear) begin
                    out_valid   <= 1'b0;
                    spare_valid <= 1'b0;
                end else begin
                    if (!out_valid || sink_pop)
                        out_valid <= spare_valid || queue_pop;
                    if (!out_valid || sink_pop)
                        spare_valid <= spare_valid && queue_pop;
                    else if (queue_pop)
                        spare_valid <= 1'b1;
                end
            end

            // An empty spare follows the queue's head, so its enable is a
            // register alone
            always @(posedge clk) begin
                if (!out_valid || sink_pop)
                    out_data <= spare_valid ? spare_data : queue_word;
                if (!spare_valid)
                    spare_data <= queue_word;
            end

            assign sink_valid = out_valid;
            assign sink_data  = out_data;
        end else begin : direct
            assign queue_pop  = sink_pop && !queue_empty && !hop_clear;
            assign sink_valid = !queue_empty && !hop_clear;
            assign sink_data  = queue_word;
        end
    endgenerate

endmodule
