// Per-flow lateness histogram in two block RAM banks, with snapshot flips and a background clear.
module vpkt_histogram (
    input  wire         clk,
    input  wire         core_rst,           // monitors' copy of the core reset
    input  wire         core_rst_level,     // another copy, taken as data only

    input  wire         update_valid,       // the builder's packet event
    input  wire [4:0]   update_flow,
    input  wire [3:0]   update_bin,

    input  wire         snapshot,
    output reg          refused,            // a snapshot came while busy, one cycle
    output reg          saturated,          // an update left its bin at 0xFFFFFFFF, one cycle
    output reg          valid,
    output wire         busy,
    output reg  [15:0]  snapshots,

    input  wire         req,
    input  wire [8:0]   addr,               // {flow, bin} of the frozen bank
    output reg          ack,
    output reg  [31:0]  rdata
);

    localparam [1:0] OP_UPDATE = 2'd0;
    localparam [1:0] OP_WALK   = 2'd1;
    localparam [1:0] OP_READ   = 2'd3;

    // Every word is {epoch, count}. A word whose epoch differs from its bank's counts as
    // zero. The block RAM keeps its words through every reset and is zero only after
    // configuration, so the banks, epochs, walk and flags below take no reset at all and
    // start from their configuration values, which match a RAM of zero words.

    // CORE RESET EVENT
    // The core reset asserts asynchronously, so its level is synchronized before its
    // rising edge restarts the live bank. A host reset always comes with a core reset.
    (* keep *) reg core_reset_sync_stage0;      // may go metastable
    (* keep *) reg core_reset_sync_stage1;
    reg            core_reset_seen;

    initial begin
        core_reset_sync_stage0 = 1'b1;
        core_reset_sync_stage1 = 1'b1;
        core_reset_seen        = 1'b1;
    end

    always @(posedge clk) begin
        core_reset_sync_stage0 <= core_rst_level;
        core_reset_sync_stage1 <= core_reset_sync_stage0;
        core_reset_seen        <= core_reset_sync_stage1;
    end

    wire core_restart = core_reset_sync_stage1 && !core_reset_seen;

    // BANKS, EPOCHS AND THE WALK
    reg        live;                        // bank that takes updates
    reg  [3:0] epoch0;
    reg  [3:0] epoch1;
    reg  [8:0] walk_index;
    reg  [9:0] walk_left;                   // words of the circle still to visit
    reg        updated;                     // live bank updated since its epoch was taken
    reg        reset_since_flip;
    wire       select_update;
    wire       select_walk;

    initial begin
        live             = 1'b0;
        epoch0           = 4'd0;
        epoch1           = 4'd0;
        walk_index       = 9'd0;
        walk_left        = 10'd0;
        updated          = 1'b0;
        reset_since_flip = 1'b1;
        valid            = 1'b0;
        refused          = 1'b0;
        snapshots        = 16'd0;
    end

    assign busy = walk_left != 10'd0;

    // Each bank's new epoch follows its own last one, so the tags in a bank are a run of
    // its own recent epochs whatever the other bank took, and it skips the other bank's.
    wire [3:0] live_epoch       = live ? epoch1 : epoch0;
    wire [3:0] frozen_epoch     = live ? epoch0 : epoch1;
    wire [3:0] live_step        = live_epoch + 4'd1;
    wire [3:0] frozen_step      = frozen_epoch + 4'd1;
    wire [3:0] epoch_at_restart = live_step == frozen_epoch ? live_epoch + 4'd2 : live_step;
    wire [3:0] epoch_at_flip    = frozen_step == live_epoch ? frozen_epoch + 4'd2 : frozen_step;

    wire flip                = snapshot && !busy && !core_restart;
    wire restart_takes_epoch = updated || select_update;

    always @(posedge clk) begin
        refused <= snapshot && !flip;

        if (select_walk) begin
            walk_index <= walk_index + 9'd1;
            walk_left  <= walk_left - 10'd1;
        end

        if (select_update)
            updated <= 1'b1;

        // A restart makes the walk go round the whole circle again from where it is,
        // so a word it visited under the old epoch is visited once more. Without an
        // update since the last new epoch the live bank holds only zero words, so the
        // epoch is kept, and a burst of short resets uses one epoch.
        if (core_restart) begin
            if (restart_takes_epoch) begin
                if (live)
                    epoch1 <= epoch_at_restart;
                else
                    epoch0 <= epoch_at_restart;
                updated <= 1'b0;
            end
            walk_left        <= 10'd512;
            valid            <= 1'b0;
            reset_since_flip <= 1'b1;
        end else if (flip) begin
            if (live)
                epoch0 <= epoch_at_flip;
            else
                epoch1 <= epoch_at_flip;
            live             <= !live;
            updated          <= 1'b0;
            walk_left        <= 10'd512;
            valid            <= !reset_since_flip;
            reset_since_flip <= 1'b0;
            snapshots        <= snapshots + 16'd1;
        end
    end

    // REQUESTS
    // An update or a host read waits here for its cycle. Turns come at least 15 cycles
    // apart and host reads once a transfer, so a waiting request is never overwritten.
    // Both are dropped at the restart, never asynchronously, because a select cut short
    // on the edge could start a write with a mixed address and kind. The synchronized
    // level lags the release by two cycles, and a read in the first cycle after the
    // release must be kept, so only the restart edge drops them.
    reg       update_pending;
    reg [8:0] update_index;
    reg       read_pending;
    reg [8:0] read_index;

    // An operation reads its word three cycles before it writes it, and nothing is
    // forwarded, because the increment alone fills the compute cycle at 165 MHz. So an
    // update or a read waits while an update is in flight, and the walk waits while an
    // update of its word is. An update or a read behind a walk step of its word reads
    // the word before the step writes it, which changes nothing that it counts, but it
    // must not read on the edge of that write, so it waits a cycle while the step is in
    // p3.
    reg       p1_update, p2_update, p3_update, p4_update;
    reg [8:0] p1_index, p2_index, p3_index, p4_index;
    reg       p3_writes;

    wire update_in_flight = p1_update || p2_update || p3_update || p4_update;
    wire walk_in_flight   = p1_update && p1_index == walk_index || p2_update && p2_index == walk_index ||
                            p3_update && p3_index == walk_index || p4_update && p4_index == walk_index;
    wire read_collides    = p3_writes && p3_index == read_index;
    wire update_collides  = p3_writes && p3_index == update_index;

    wire select_read = read_pending && !update_in_flight && !read_collides;
    assign select_update = update_pending && !read_pending && !update_in_flight && !update_collides;
    assign select_walk   = busy && !update_pending && !read_pending && !walk_in_flight;

    always @(posedge clk) begin
        if (core_restart)
            update_pending <= 1'b0;
        else if (update_valid)
            update_pending <= 1'b1;
        else if (select_update)
            update_pending <= 1'b0;

        if (core_restart)
            read_pending <= 1'b0;
        else if (req)
            read_pending <= 1'b1;
        else if (select_read)
            read_pending <= 1'b0;

        if (update_valid)
            update_index <= {update_flow, update_bin};
        if (req)
            read_index <= addr;
    end

    // SELECT
    // An operation takes its bank and that bank's epoch when it is selected, so a flip
    // falls between two operations, and one selected before a restart finishes under the
    // old epoch and leaves a stale word.
    reg       p1_valid;
    reg [1:0] p1_kind;
    reg       p1_bank;
    reg [3:0] p1_epoch;

    initial begin
        update_pending = 1'b0;
        read_pending   = 1'b0;
        p1_valid       = 1'b0;
        p1_update      = 1'b0;
    end

    always @(posedge clk) begin
        p1_valid  <= select_read || select_update || select_walk;
        p1_update <= select_update;
        if (select_read) begin
            p1_kind  <= OP_READ;
            p1_bank  <= !live;
            p1_epoch <= frozen_epoch;
            p1_index <= read_index;
        end else if (select_update) begin
            p1_kind  <= OP_UPDATE;
            p1_bank  <= live;
            p1_epoch <= live_epoch;
            p1_index <= update_index;
        end else begin
            p1_kind  <= OP_WALK;
            p1_bank  <= live;
            p1_epoch <= live_epoch;
            p1_index <= walk_index;
        end
    end

    // RAM READ
    // Both banks are read at the operation's word, and the word reaches the compute
    // stage two cycles later. No read ever meets a write of its word on one edge, so
    // no collision logic is built.
    reg       p2_valid, p3_valid, p4_valid;
    reg [1:0] p2_kind, p3_kind;
    reg       p2_bank, p3_bank, p4_bank;
    reg [3:0] p2_epoch, p3_epoch;
    reg  [35:0] p4_word;
    reg         p4_write;
    wire        bank0_write = p4_valid && p4_write && !p4_bank;
    wire        bank1_write = p4_valid && p4_write && p4_bank;

`ifdef VPKT_KEEP_GATES
    // scripts/synth.sh instantiates each bank as a block with its own output register,
    // whose 0.7 ns clock-to-out leaves the compute stage its cycle. Inferred, the read
    // came out of the block at 4.1 ns and missed the core clock on its route to the
    // fabric register. The simulations and equivalence checks read the model below,
    // which has the same two-cycle read.
    wire [35:0] bank0_q;
    wire [35:0] bank1_q;

    vpkt_table_block bank0_block (
        .clk     (clk),
        .wr_en   (bank0_write),
        .wr_addr (p4_index),
        .wr_data (p4_word),
        .rd_addr (p1_index),
        .rd_data (bank0_q)
    );

    vpkt_table_block bank1_block (
        .clk     (clk),
        .wr_en   (bank1_write),
        .wr_addr (p4_index),
        .wr_data (p4_word),
        .rd_addr (p1_index),
        .rd_data (bank1_q)
    );
`else
    // The block RAM output goes straight into a register, because its clock-to-output
    // leaves no room for logic in that cycle.
    (* no_rw_check *) reg [35:0] bank0 [0:511];
    (* no_rw_check *) reg [35:0] bank1 [0:511];
    reg [35:0] bank0_out;
    reg [35:0] bank1_out;
    reg [35:0] bank0_q;
    reg [35:0] bank1_q;

    integer word;

    initial
        for (word = 0; word < 512; word = word + 1) begin
            bank0[word] = 36'd0;
            bank1[word] = 36'd0;
        end

    always @(posedge clk) begin
        bank0_out <= bank0[p1_index];
        bank1_out <= bank1[p1_index];
        bank0_q   <= bank0_out;
        bank1_q   <= bank1_out;
    end

    always @(posedge clk) begin
        if (bank0_write)
            bank0[p4_index] <= p4_word;
        if (bank1_write)
            bank1[p4_index] <= p4_word;
    end
`endif

    initial begin
        p2_valid  = 1'b0;
        p3_valid  = 1'b0;
        p4_valid  = 1'b0;
        p2_update = 1'b0;
        p3_update = 1'b0;
        p4_update = 1'b0;
        p3_writes = 1'b0;
    end

    always @(posedge clk) begin
        p2_valid  <= p1_valid;
        p3_valid  <= p2_valid;
        p4_valid  <= p3_valid;
        p2_update <= p1_update;
        p3_update <= p2_update;
        p4_update <= p3_update;
        p2_kind   <= p1_kind;
        p2_bank   <= p1_bank;
        p2_index  <= p1_index;
        p2_epoch  <= p1_epoch;
        p3_kind   <= p2_kind;
        p3_writes <= p2_valid && p2_kind != OP_READ;
        p3_bank   <= p2_bank;
        p3_index  <= p2_index;
        p3_epoch  <= p2_epoch;
    end

    // COMPUTE
    // Both banks' counts are incremented straight from their registers, and the bank is
    // chosen after the carry.
    wire [32:0] count0_next = {1'b0, bank0_q[31:0]} + 33'd1;
    wire [32:0] count1_next = {1'b0, bank1_q[31:0]} + 33'd1;
    wire        fresh0      = bank0_q[35:32] == p3_epoch;
    wire        fresh1      = bank1_q[35:32] == p3_epoch;
    wire [35:0] seen        = p3_bank ? bank1_q : bank0_q;
    wire        fresh       = p3_bank ? fresh1 : fresh0;
    wire [32:0] count_next  = p3_bank ? count1_next : count0_next;

    reg [35:0] result;

    always @(*) begin
        case (p3_kind)
            OP_UPDATE: result = !fresh ? {p3_epoch, 32'd1} :
                                count_next[32] ? seen : {p3_epoch, count_next[31:0]};
            OP_WALK:   result = {p3_epoch, 32'd0};
            default:   result = seen;
        endcase
    end

    always @(posedge clk) begin
        p4_bank  <= p3_bank;
        p4_index <= p3_index;
        p4_write <= p3_kind != OP_READ && (p3_kind != OP_WALK || !fresh);
        p4_word  <= result;
    end

    // SATURATION
    initial saturated = 1'b0;

    always @(posedge clk)
        saturated <= p4_update && &p4_word[31:0];

    // HOST READ
    // A read that the core reset overtakes is not answered, because the control block
    // has already answered it with an error.
    always @(posedge clk or posedge core_rst) begin
        if (core_rst) begin
            ack   <= 1'b0;
            rdata <= 32'd0;
        end else begin
            ack <= p3_valid && p3_kind == OP_READ;
            if (p3_valid && p3_kind == OP_READ)
                rdata <= fresh ? seen[31:0] : 32'd0;
        end
    end

endmodule
