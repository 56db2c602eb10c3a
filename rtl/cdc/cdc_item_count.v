// Outcomes of the items written into a FIFO crossing, counted on its write side with the items that its resets throw away.
module cdc_item_count #(
    parameter EVENTS    = 3,
    parameter OPEN_BITS = 12,
    parameter SETTLE    = 8             // write cycles from the link loss to the move into wr_lost
) (
    input  wire                 wr_clk,
    input  wire                 wr_rst,
    input  wire                 wr_item,        // an item is written into the FIFO in this cycle
    input  wire                 wr_link_up,     // the FIFO's wr_link_up
    output reg  [4*EVENTS-1:0]  wr_count,       // items ended this cycle, 4 bits per event
    output reg  [OPEN_BITS-1:0] wr_lost,        // items thrown away, once per link loss

    input  wire                 rd_clk,
    input  wire [EVENTS-1:0]    rd_event        // one item ended, at most once a cycle per event
);

    // READ SIDE
    // The events are registered and counted in Gray code under a copy of the write
    // reset, never under the read reset. An event decided in the last read cycle
    // before a read reset is therefore still counted.
    wire count_reset;

    cdc_reset_sync count_reset_sync (.clk(rd_clk), .arst_in(wr_rst), .rst_out(count_reset));

    reg  [EVENTS-1:0]   rd_taken;
    wire [4*EVENTS-1:0] rd_gray;
    wire [4*EVENTS-1:0] binary;
    wire [4*EVENTS-1:0] gray_sync;

    always @(posedge rd_clk or posedge count_reset)
        if (count_reset)
            rd_taken <= {EVENTS{1'b0}};
        else
            rd_taken <= rd_event;

    genvar e;
    generate
        for (e = 0; e < EVENTS; e = e + 1) begin : events
            reg  [3:0] rd_binary;
            reg  [3:0] rd_code;
            wire [3:0] rd_next = rd_binary + {3'd0, rd_taken[e]};

            always @(posedge rd_clk or posedge count_reset)
                if (count_reset) begin
                    rd_binary <= 4'd0;
                    rd_code   <= 4'd0;
                end else begin
                    rd_binary <= rd_next;
                    rd_code   <= rd_next ^ {1'b0, rd_next[3:1]};
                end

            assign rd_gray[4*e +: 4] = rd_code;

            wire [3:0] code = gray_sync[4*e +: 4];

            assign binary[4*e +: 4] = {code[3], ^code[3:2], ^code[3:1], ^code};
        end
    endgenerate

    // ENDED ITEMS
    reg  [4*EVENTS-1:0] binary_seen;
    integer             k;

    cdc_bit_sync #(.WIDTH(4*EVENTS)) count_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(gray_sync));

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            binary_seen <= {4*EVENTS{1'b0}};
            wr_count    <= {4*EVENTS{1'b0}};
        end else begin
            binary_seen <= binary;
            for (k = 0; k < EVENTS; k = k + 1)
                wr_count[4*k +: 4] <= binary[4*k +: 4] - binary_seen[4*k +: 4];
        end
    end

    // OPEN ITEMS
    localparam CHANGE_BITS = 8;

    reg                    item_q;
    reg  [CHANGE_BITS-1:0] ended;
    reg  [CHANGE_BITS-1:0] ended_sum;
    reg  [CHANGE_BITS-1:0] change;
    reg  [OPEN_BITS-1:0]   open;
    integer                j;

    always @(*) begin
        ended_sum = {CHANGE_BITS{1'b0}};
        for (j = 0; j < EVENTS; j = j + 1)
            ended_sum = ended_sum + {{(CHANGE_BITS-4){1'b0}}, wr_count[4*j +: 4]};
    end

    // LINK LOSS
    // A link loss is taken once it has lasted SETTLE cycles, which is longer than the
    // last read-side event takes to reach open. wr_link_up falls asynchronously with
    // either reset, so only link_q sees it change. It comes from the FIFO's far end,
    // so it is registered before any logic. It rises on a write clock edge, before
    // which no item can be written, and an item written then reaches open two cycles
    // after the last move. The move repeats every cycle while the link stays down, and
    // moves nothing after the first.
    reg               link_q;
    reg  [SETTLE-1:0] down;
    wire              move = down[SETTLE-1];

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            item_q  <= 1'b0;
            ended   <= {CHANGE_BITS{1'b0}};
            change  <= {CHANGE_BITS{1'b0}};
            open    <= {OPEN_BITS{1'b0}};
            link_q  <= 1'b0;
            down    <= {SETTLE{1'b0}};
            wr_lost <= {OPEN_BITS{1'b0}};
        end else begin
            link_q  <= wr_link_up;
            item_q  <= wr_item;
            ended   <= ended_sum;
            change  <= {{(CHANGE_BITS-1){1'b0}}, item_q} - ended;
            open    <= (move ? {OPEN_BITS{1'b0}} : open) +
                       {{(OPEN_BITS-CHANGE_BITS){change[CHANGE_BITS-1]}}, change};

            if (link_q)
                down <= {SETTLE{1'b0}};
            else
                down <= {down[SETTLE-2:0], 1'b1};

            wr_lost <= move ? open : {OPEN_BITS{1'b0}};
        end
    end

endmodule
