// Per-flow fragment rings: pointers, fill counts, descriptors and the ready records.
module vpkt_rings (
    input             clk,
    input             rst,

    // FLUSHES
    input             flush_all,       // scheduler reset
    input      [63:0] flow_card,       // active bank
    input      [3:0]  card_up,         // as each unpacker saw it, in step with its commits
    input             flush_valid,     // commit reached
    input      [31:0] flush_mask,
    input      [31:0] restart_mask,
    input             restart_valid,   // RESTART record passed
    input      [4:0]  restart_flow,
    input      [15:0] restart_frame,

    // FRAGMENT COMMITS FROM THE UNPACKERS
    input      [3:0]   commit_offer,   // each unpacker's commit valid, registered here as commit_valid
    output     [3:0]   commit_accept,
    input      [19:0]  commit_flow,
    input      [19:0]  commit_slot,
    input      [19:0]  commit_next,    // slot after this one, wrapped at N
    input      [127:0] commit_tag,
    input      [43:0]  commit_length,
    input      [3:0]   commit_bank,
    input      [51:0]  commit_addr,    // first store word of the fragment

    // UNPACKER VIEWS
    input      [19:0] view_flow,
    output     [23:0] view_used,
    output     [19:0] view_wr_ptr,
    output     [3:0]  view_wait,       // first line needed
    output     [3:0]  view_record,     // RESTART record needed
    output     [3:0]  view_entry,      // frame at or after the entry's first frame
    output     [3:0]  view_restart,    // frame at or after view_frame
    output     [63:0] view_frame,      // frame of the last RESTART record
    input      [31:0] clear_hit,       // a line has been taken for these flows

    // BUILDER
    input      [4:0]  head_flow,
    input      [31:0] head_hit,        // head_flow one-hot
    output reg        head_nonempty,   // two cycles after head_flow
    output     [61:0] head_desc,       // {address, next, bank, length, tag}, three cycles after head_flow
    input             take,            // head fragment leaves the ring
    input      [31:0] take_hit,        // its flow, one-hot
    input      [4:0]  take_next,
    input             take_free,       // its slot is free at once
    input      [31:0] retire_hit,      // store reads of a taken fragment of this flow issued

    // READY RECORDS
    output            ready_valid,
    output     [36:0] ready_data,      // {flow, tag}
    input             ready_pop
);

    // avail counts fragments not yet taken by a decision and reading counts
    // taken fragments whose store reads are still being issued, at most twelve
    // (the handoff link, header stage, job and issuer). Their sum is the ring's
    // occupancy. A retire only counts while reading is nonzero, so one that
    // arrives after a flush has no effect.
    reg [4:0]  wr_ptr     [0:31];
    reg [4:0]  rd_ptr     [0:31];
    reg [5:0]  avail      [0:31];
    reg [3:0]  reading    [0:31];
    reg [5:0]  used       [0:31];  // avail plus reading, kept as its own count for the views
    reg [31:0] avail_nz;           // avail is not zero, kept beside it
    reg [31:0] reading_nz;         // reading is not zero, kept beside it

    // Line waits: a first line after a flush, a RESTART record after a
    // scheduler reset, and a frame at or after the entry's first frame or the
    // RESTART record's frame after a restart
    reg [31:0] wait_first;
    reg [31:0] wait_record;
    reg [31:0] wait_entry;
    reg [31:0] wait_restart;
    reg [15:0] restart_frames [0:31];

    // COMMIT ARBITER
    // A commit is granted in one cycle, picked in the next and applied in the
    // third, each step from registers. The grant goes back to the unpacker
    // through two hops, and the unpacker counts the fragment as pending until
    // its view of the ring counts it. Its commit stays valid here for six cycles after the
    // grant, and held keeps it from being granted twice. An unpacker always
    // drops its valid for at least a cycle between two commits.
    reg  [3:0]  commit_valid;
    reg  [1:0]  turn;
    reg  [3:0]  eligible;      // commit_valid, not held, and room in the ready queue
    reg  [3:0]  grant;
    reg  [3:0]  grant_q;
    reg  [3:0]  held;
    reg  [3:0]  ready_level;
    reg  [2:0]  ready_below;   // ready_level at most 4, 5 and 6
    reg         ready_popped;
    reg         accepted;
    reg  [3:0]  accept_who;
    reg  [4:0]  accept_flow;
    reg  [31:0] accept_hit;    // accept_flow one-hot, zero when nothing is accepted
    reg  [31:0] commit_hit [0:3];
    reg  [31:0] pick_hit;
    reg  [4:0]  accept_slot;
    reg  [4:0]  accept_next;
    reg  [31:0] accept_tag;
    reg  [10:0] accept_length;
    reg         accept_bank;
    reg  [12:0] accept_addr;
    reg  [4:0]  pick_flow;
    reg  [4:0]  pick_slot;
    reg  [4:0]  pick_next;
    reg  [31:0] pick_tag;
    reg  [10:0] pick_length;
    reg         pick_bank;
    reg  [12:0] pick_addr;
    integer     v;

    always @(*) begin
        case (turn)
            2'd0:    grant = eligible[0] ? 4'b0001 : eligible[1] ? 4'b0010
                           : eligible[2] ? 4'b0100 : eligible[3] ? 4'b1000 : 4'b0000;
            2'd1:    grant = eligible[1] ? 4'b0010 : eligible[2] ? 4'b0100
                           : eligible[3] ? 4'b1000 : eligible[0] ? 4'b0001 : 4'b0000;
            2'd2:    grant = eligible[2] ? 4'b0100 : eligible[3] ? 4'b1000
                           : eligible[0] ? 4'b0001 : eligible[1] ? 4'b0010 : 4'b0000;
            default: grant = eligible[3] ? 4'b1000 : eligible[0] ? 4'b0001
                           : eligible[1] ? 4'b0010 : eligible[2] ? 4'b0100 : 4'b0000;
        endcase
        if (flush_all)
            grant = 4'b0000;
    end

    // The grant is one-hot, so the fields are picked with an AND-OR
    always @(*) begin
        pick_flow   = 5'd0;
        pick_slot   = 5'd0;
        pick_next   = 5'd0;
        pick_tag    = 32'd0;
        pick_length = 11'd0;
        pick_bank   = 1'b0;
        pick_addr   = 13'd0;
        pick_hit    = 32'd0;
        for (v = 0; v < 4; v = v + 1) begin
            pick_hit    = pick_hit    | ({32{grant_q[v]}} & commit_hit[v]);
            pick_flow   = pick_flow   | ({5{grant_q[v]}}  & commit_flow[5*v +: 5]);
            pick_slot   = pick_slot   | ({5{grant_q[v]}}  & commit_slot[5*v +: 5]);
            pick_next   = pick_next   | ({5{grant_q[v]}}  & commit_next[5*v +: 5]);
            pick_tag    = pick_tag    | ({32{grant_q[v]}} & commit_tag[32*v +: 32]);
            pick_length = pick_length | ({11{grant_q[v]}} & commit_length[11*v +: 11]);
            pick_bank   = pick_bank   | (grant_q[v]       & commit_bank[v]);
            pick_addr   = pick_addr   | ({13{grant_q[v]}} & commit_addr[13*v +: 13]);
        end
    end

    assign commit_accept = accept_who;

    // eligible is registered from the values that commit_valid and held take
    // in the same edge, and from the room, so that only the turn and the
    // grant stay in the loop. A grant needs eligible, which implies
    // commit_valid, so the granted unit's next eligible is its term from the
    // offer and held, cleared by its grant. The room asks for a level of at
    // most 5 after the edge, so the three commits not yet counted fit, and is
    // read from the level's registered bounds rather than from its sum. That
    // needs ready_popped only while the level counts the popped record, which
    // holds because a record is popped only from a queue that holds it and
    // a flush clears both.
    wire [3:0] ready_next = ready_level + {3'd0, accepted} - {3'd0, ready_popped};
    wire       room_next  = flush_all || (accepted && !ready_popped ? ready_below[0]
                                          : !accepted && ready_popped ? ready_below[2]
                                          : ready_below[1]);
    wire [3:0] held_next  = (held | grant) & commit_valid;
    wire [3:0] offer_open = commit_offer & ~(held & commit_valid);

    // A commit that meets the flush of its own flow still writes its
    // descriptor, which the flush has already made unreachable
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            commit_valid <= 4'd0;
            eligible     <= 4'd0;
            turn         <= 2'd0;
            grant_q      <= 4'd0;
            accepted     <= 1'b0;
            accept_who   <= 4'd0;
            held         <= 4'd0;
        end else begin
            commit_valid <= commit_offer;
            eligible     <= offer_open & ~grant & {4{room_next}};
            grant_q      <= grant;
            accepted     <= grant_q != 4'd0;
            accept_who   <= grant_q;
            held         <= held_next;
            if (grant != 4'd0)
                turn <= turn + 1'b1;
        end
    end

    // A commit waits at least a cycle here before its grant is registered, so
    // its flow is decoded a cycle ahead
    integer h;

    always @(posedge clk) begin
        for (h = 0; h < 4; h = h + 1)
            commit_hit[h] <= 32'd1 << commit_flow[5*h +: 5];
        accept_flow   <= pick_flow;
        accept_hit    <= pick_hit;
        accept_slot   <= pick_slot;
        accept_next   <= pick_next;
        accept_tag    <= pick_tag;
        accept_length <= pick_length;
        accept_bank   <= pick_bank;
        accept_addr   <= pick_addr;
    end

    // TAKES
    // A take is decoded per flow into a register here before it is applied,
    // because the head stage may sit some way from the per-flow state
    reg [31:0] take_free_hit;  // a take whose slot is free at once, one-hot
    reg [31:0] take_keep_hit;  // a take whose slot stays in use until its reads are issued
    reg [4:0]  take_next_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            take_free_hit <= 32'd0;
            take_keep_hit <= 32'd0;
        end else begin
            take_free_hit <= take && take_free ? take_hit : 32'd0;
            take_keep_hit <= take && !take_free ? take_hit : 32'd0;
        end
    end

    always @(posedge clk)
        take_next_q <= take_next;

    // PER-FLOW STATE
    reg [31:0] flushed;
    reg [31:0] restarted;      // by a commit
    reg [31:0] taken;
    reg [31:0] freed;          // taken with its slot free at once
    reg [31:0] kept;           // taken with its slot still being read
    reg [31:0] retired;
    integer    e;
    integer    f;
    integer    n;

    // A lost card empties its rings for as long as it is down. Its level comes
    // from the unpacker in step with that unpacker's commits, so a commit made
    // before the loss is counted before the first flush.
    reg [31:0] card_gone;

    always @(posedge clk or posedge rst) begin
        if (rst)
            card_gone <= 32'hFFFFFFFF;
        else
            for (f = 0; f < 32; f = f + 1)
                card_gone[f] <= !card_up[flow_card[2*f +: 2]];
    end

    always @(*) begin
        for (e = 0; e < 32; e = e + 1) begin
            flushed[e]   = flush_all || card_gone[e] || (flush_valid && flush_mask[e]);
            restarted[e] = flush_valid && restart_mask[e];
            freed[e]     = take_free_hit[e] && avail_nz[e];
            kept[e]      = take_keep_hit[e] && avail_nz[e];
            taken[e]     = freed[e] || kept[e];
            retired[e]   = retire_hit[e] && reading_nz[e];
        end
    end

    // LINE WAITS
    // A RESTART record is decoded per flow into a register first, so it reaches
    // the waits a cycle after its frame is written
    reg [31:0] restart_hit;

    always @(posedge clk or posedge rst) begin
        if (rst)
            restart_hit <= 32'd0;
        else
            restart_hit <= restart_valid ? 32'd1 << restart_flow : 32'd0;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wait_first   <= 32'hFFFFFFFF;
            wait_record  <= 32'd0;
            wait_entry   <= 32'd0;
            wait_restart <= 32'd0;
        end else begin
            wait_first   <= wait_first & ~clear_hit;
            wait_record  <= wait_record & ~clear_hit;
            wait_entry   <= wait_entry & ~clear_hit;
            wait_restart <= wait_restart & ~clear_hit;

            // Later rules win: a scheduler reset waits for the record alone,
            // and a card loss adds the first line to any wait
            for (n = 0; n < 32; n = n + 1) begin
                if (restart_hit[n]) begin
                    wait_record[n]  <= 1'b0;
                    wait_entry[n]   <= 1'b0;
                    wait_restart[n] <= 1'b1;
                end
                if (restarted[n]) begin
                    wait_first[n]   <= 1'b1;
                    wait_record[n]  <= 1'b0;
                    wait_entry[n]   <= 1'b1;
                    wait_restart[n] <= 1'b0;
                end
                if (flush_all) begin
                    wait_first[n]   <= 1'b0;
                    wait_record[n]  <= 1'b1;
                    wait_entry[n]   <= 1'b0;
                    wait_restart[n] <= 1'b0;
                end
                if (card_gone[n])
                    wait_first[n] <= 1'b1;
            end
        end
    end

    // POINTERS AND COUNTS
    // These take no reset of their own. card_gone is set by the reset and stays
    // set until the unpacker reports its card up again, so every ring is
    // flushed in each cycle of a core reset and for several cycles after it.
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 32; k = k + 1) begin
            if (flushed[k]) begin
                wr_ptr[k]     <= 5'd0;
                rd_ptr[k]     <= 5'd0;
                avail[k]      <= 6'd0;
                avail_nz[k]   <= 1'b0;
                reading[k]    <= 4'd0;
                reading_nz[k] <= 1'b0;
                used[k]       <= 6'd0;
            end else begin
                if (accept_hit[k])
                    avail_nz[k] <= 1'b1;
                else if (taken[k])
                    avail_nz[k] <= avail[k] != 6'd1;
                used[k] <= used[k] + {5'd0, accept_hit[k]}
                           - {5'd0, freed[k]} - {5'd0, retired[k]};
                if (accept_hit[k])
                    wr_ptr[k] <= accept_next;
                if (taken[k])
                    rd_ptr[k] <= take_next_q;
                if (accept_hit[k] && !taken[k])
                    avail[k] <= avail[k] + 6'd1;
                else if (taken[k] && !accept_hit[k])
                    avail[k] <= avail[k] - 6'd1;
                if (kept[k] && !retired[k]) begin
                    reading[k]    <= reading[k] + 4'd1;
                    reading_nz[k] <= 1'b1;
                end else if (retired[k] && !kept[k]) begin
                    reading[k]    <= reading[k] - 4'd1;
                    reading_nz[k] <= reading[k] != 4'd1;
                end
            end
        end
    end

    // VIEWS
    // Each unpacker's view is read in two registered steps, a group of eight
    // flows and then the group, so it trails the ring by two cycles and a
    // change of flow by three. The flow is decoded one-hot into a register
    // beside every group, so that the route from the view port ends at a
    // register and each group is read with an AND-OR of local registers.
    reg [7:0]   view_pick [0:15];  // unpacker x, group y in [4x+y]
    reg [7:0]   view_group_q;      // [2x +: 2]
    reg [7:0]   view_group_b;
    reg [19:0]  view_frame_flow;
    reg [95:0]  group_pick_used;   // unpacker x, group y in [24x+6y +: 6]
    reg [79:0]  group_pick_wr_ptr; // [20x+5y +: 5]
    reg [63:0]  group_pick_waits;  // [16x+4y +: 4], {first, record, entry, restart}
    reg [95:0]  group_used;
    reg [79:0]  group_wr_ptr;
    reg [63:0]  group_waits;
    reg [23:0]  view_used_q;
    reg [19:0]  view_wr_ptr_q;
    reg [15:0]  view_waits_q;      // [4x +: 4]
    reg [63:0]  view_frame_b;
    reg [63:0]  view_frame_q;
    integer     x;
    integer     y;
    integer     i;
    integer     p;
    integer     w;

    // keep stops synthesis merging the four groups' copies of one unpacker's pick
    (* keep *)
    always @(posedge clk) begin
        for (p = 0; p < 16; p = p + 1)
            view_pick[p] <= 8'd1 << view_flow[5*(p/4) +: 3];
    end

    always @(*) begin
        group_pick_used   = 96'd0;
        group_pick_wr_ptr = 80'd0;
        group_pick_waits  = 64'd0;
        for (x = 0; x < 4; x = x + 1)
            for (y = 0; y < 4; y = y + 1)
                for (i = 0; i < 8; i = i + 1) begin
                    group_pick_used[24*x + 6*y +: 6] = group_pick_used[24*x + 6*y +: 6]
                        | ({6{view_pick[4*x+y][i]}} & used[8*y+i]);
                    group_pick_wr_ptr[20*x + 5*y +: 5] = group_pick_wr_ptr[20*x + 5*y +: 5]
                        | ({5{view_pick[4*x+y][i]}} & wr_ptr[8*y+i]);
                    group_pick_waits[16*x + 4*y +: 4] = group_pick_waits[16*x + 4*y +: 4]
                        | ({4{view_pick[4*x+y][i]}} & {wait_first[8*y+i], wait_record[8*y+i],
                                                       wait_entry[8*y+i], wait_restart[8*y+i]});
                end
    end

    always @(posedge clk) begin
        view_frame_flow <= view_flow;
        view_group_b    <= view_group_q;
        group_used      <= group_pick_used;
        group_wr_ptr    <= group_pick_wr_ptr;
        group_waits     <= group_pick_waits;
        for (w = 0; w < 4; w = w + 1) begin
            view_group_q[2*w +: 2] <= view_flow[5*w+3 +: 2];
            case (view_group_b[2*w +: 2])
                2'd0: begin
                    view_used_q[6*w +: 6]   <= group_used[24*w +: 6];
                    view_wr_ptr_q[5*w +: 5] <= group_wr_ptr[20*w +: 5];
                    view_waits_q[4*w +: 4]  <= group_waits[16*w +: 4];
                end
                2'd1: begin
                    view_used_q[6*w +: 6]   <= group_used[24*w + 6 +: 6];
                    view_wr_ptr_q[5*w +: 5] <= group_wr_ptr[20*w + 5 +: 5];
                    view_waits_q[4*w +: 4]  <= group_waits[16*w + 4 +: 4];
                end
                2'd2: begin
                    view_used_q[6*w +: 6]   <= group_used[24*w + 12 +: 6];
                    view_wr_ptr_q[5*w +: 5] <= group_wr_ptr[20*w + 10 +: 5];
                    view_waits_q[4*w +: 4]  <= group_waits[16*w + 8 +: 4];
                end
                default: begin
                    view_used_q[6*w +: 6]   <= group_used[24*w + 18 +: 6];
                    view_wr_ptr_q[5*w +: 5] <= group_wr_ptr[20*w + 15 +: 5];
                    view_waits_q[4*w +: 4]  <= group_waits[16*w + 12 +: 4];
                end
            endcase
        end
    end

    // RESTART FRAMES
    // Distributed RAM, one copy per view
    integer r;

    always @(posedge clk) begin
        if (restart_valid)
            restart_frames[restart_flow] <= restart_frame;
        for (r = 0; r < 4; r = r + 1)
            view_frame_b[16*r +: 16] <= restart_frames[view_frame_flow[5*r +: 5]];
        view_frame_q <= view_frame_b;
    end

    generate
        genvar z;
        for (z = 0; z < 4; z = z + 1) begin : view_out
            assign view_wait[z]    = view_waits_q[4*z + 3];
            assign view_record[z]  = view_waits_q[4*z + 2];
            assign view_entry[z]   = view_waits_q[4*z + 1];
            assign view_restart[z] = view_waits_q[4*z];
        end
    endgenerate

    assign view_used   = view_used_q;
    assign view_wr_ptr = view_wr_ptr_q;
    assign view_frame  = view_frame_q;

    // DESCRIPTORS
    // 1,024 entries indexed by flow and slot, in seven 2048 x 9 blocks whose
    // own output register gives the head stage the descriptor straight from
    // the block. A descriptor is read only once its ring counts it, a cycle
    // after the write.
    reg  [9:0]  desc_addr;
    wire [62:0] desc_in = {1'b0, accept_addr, accept_next, accept_bank, accept_length, accept_tag};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [62:0] desc_out;      // the top bit is padding
    /* verilator lint_on UNUSEDSIGNAL */

    genvar d;
    generate
        for (d = 0; d < 7; d = d + 1) begin : desc_block
            vpkt_store_block block (
                .clk     (clk),
                .wr_en   (accepted),
                .wr_addr ({1'b0, accept_flow, accept_slot}),
                .wr_data (desc_in[9*d +: 9]),
                .rd_addr ({1'b0, desc_addr}),
                .rd_data (desc_out[9*d +: 9])
            );
        end
    endgenerate

    assign head_desc = desc_out[61:0];

    // HEAD COUNT
    // Only whether the head flow's ring holds a fragment is read, in two steps,
    // a group of eight flows and then the group, because the flows' state is
    // spread out
    reg [3:0] group_nonempty;
    reg [1:0] head_group;
    integer   q;

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1)
            group_nonempty[q] <= avail_nz[{q[1:0], head_flow[2:0]}];
        head_group    <= head_flow[4:3];
        head_nonempty <= group_nonempty[head_group];
    end

    // The head's read pointer is picked with an AND-OR of the one-hot flow,
    // which takes fewer levels than a mux on the flow number
    reg [4:0] head_rd_ptr;
    integer   j;

    always @(*) begin
        head_rd_ptr = 5'd0;
        for (j = 0; j < 32; j = j + 1)
            head_rd_ptr = head_rd_ptr | ({5{head_hit[j]}} & rd_ptr[j]);
    end

    always @(posedge clk) begin
        desc_addr <= {head_flow, head_rd_ptr};
    end

    // READY QUEUE
    // A record taken by the ready link leaves the level a cycle late, which
    // keeps the link's pop off the count
    wire       ready_empty;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_level  <= 4'd0;
            ready_below  <= 3'b111;
            ready_popped <= 1'b0;
        end else if (flush_all) begin
            ready_level  <= 4'd0;
            ready_below  <= 3'b111;
            ready_popped <= 1'b0;
        end else begin
            ready_level  <= ready_next;
            ready_below  <= {ready_next <= 4'd6, ready_next <= 4'd5, ready_next <= 4'd4};
            ready_popped <= ready_pop;
        end
    end

    // The level count above keeps the queue from filling
    /* verilator lint_off PINCONNECTEMPTY */
    vpkt_lut_fifo #(
        .WIDTH      (37),
        .DEPTH_BITS (3)
    ) ready_queue (
        .clk     (clk),
        .rst     (rst),
        .clear   (flush_all),
        .wr_en   (accepted),
        .wr_data ({accept_flow, accept_tag}),
        .full    (),
        .rd_en   (ready_pop),
        .rd_data (ready_data),
        .empty   (ready_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign ready_valid = !ready_empty && !flush_all;

endmodule
