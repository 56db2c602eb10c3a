// Pipelined 32-way search for the smallest key with a rotating tie order.
module vpkt_sched_pick #(
    parameter KEY_BITS = 17,
    parameter [4:0] REG_LEVELS = 5'b11111   // bit n set: register after level n+1
) (
    input  wire                    clk,
    input  wire [31:0]             valid,
    input  wire [32*KEY_BITS-1:0]  key,
    input  wire [31:0]             wrapped,        // flow below the rotating index
    output wire                    found,
    output wire [4:0]              flow,
    output wire [3:0]              flow_low_half,  // registered winner of flows 0-15, a cycle ahead
    output wire [3:0]              flow_high_half  // and of flows 16-31
);

    // Each candidate carries {valid, key, wrapped, index}. A flow below the rotating
    // index is wrapped and loses ties to any flow at or after it, and within one
    // class the lower index wins, which gives the rotated order.
    localparam ENTRY = KEY_BITS + 7;

    wire [32*ENTRY-1:0] leaf;

    genvar i, level;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_leaf
            wire [4:0] index = i;
            assign leaf[i*ENTRY +: ENTRY] = {valid[i], key[i*KEY_BITS +: KEY_BITS], wrapped[i], index};
        end

        for (level = 1; level <= 5; level = level + 1) begin : g_level
            localparam COUNT = 32 >> level;
            wire [2*COUNT*ENTRY-1:0] in_entries;
            wire [COUNT*ENTRY-1:0]   out_entries;
            reg  [COUNT*ENTRY-1:0]   held;

            if (level == 1) begin : g_first
                assign in_entries = leaf;
            end else begin : g_next
                assign in_entries = g_level[level-1].out_entries;
            end

            for (i = 0; i < COUNT; i = i + 1) begin : g_node
                wire [ENTRY-1:0]    left  = in_entries[(2*i)*ENTRY +: ENTRY];
                wire [ENTRY-1:0]    right = in_entries[(2*i+1)*ENTRY +: ENTRY];
                wire [KEY_BITS:0]   diff  = right[ENTRY-2:5] - left[ENTRY-2:5];
                wire                take_right = right[ENTRY-1] & (~left[ENTRY-1] | diff[KEY_BITS]);
                wire [ENTRY-1:0]    winner = take_right ? right : left;

                if (REG_LEVELS[level-1]) begin : g_reg
                    always @(posedge clk)
                        held[i*ENTRY +: ENTRY] <= winner;
                    assign out_entries[i*ENTRY +: ENTRY] = held[i*ENTRY +: ENTRY];
                end else begin : g_comb
                    always @(*)
                        held[i*ENTRY +: ENTRY] = winner;
                    assign out_entries[i*ENTRY +: ENTRY] = held[i*ENTRY +: ENTRY];
                end
            end
        end
    endgenerate

    assign found      = g_level[5].out_entries[ENTRY-1];
    assign flow       = g_level[5].out_entries[4:0];
    assign flow_low_half  = g_level[4].out_entries[3:0];
    assign flow_high_half = g_level[4].out_entries[ENTRY +: 4];

endmodule
