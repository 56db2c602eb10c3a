// Per-flow fragment rings: pointers, fill counts, descriptors and the ready records.
module vpkt_rings (
    input             clk,
    input             rst,

    // FLUSHES
    input             flush_all,       // scheduler reset
    input      [63:0] flow_card,       // active bank
    input      [3:0]  card_up,
    input             flush_valid,     // commit reached
    input      [31:0] flush_mask,
    input      [31:0] restart_mask,
    input             restart_valid,   // RESTART record passed
    input      [4:0]  restart_flow,
    input      [15:0] restart_frame,

    // FRAGMENT COMMITS FROM THE UNPACKERS
    input      [3:0]   commit_valid,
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
    input      [3:0]  clear_wait,      // line taken for view_flow

    // BUILDER
    input      [4:0]  head_flow,
    output reg [5:0]  head_avail,      // a cycle after head_flow
    output reg [61:0] head_desc,       // {address, next, bank, length, tag}, three cycles after head_flow
    input             take,            // head fragment leaves the ring
    input      [4:0]  take_flow,
    input      [4:0]  take_next,
    input             take_free,       // its slot is free at once
    input             retire,          // store reads of a taken fragment issued
    input      [4:0]  retire_flow,

    // READY RECORDS
    output            ready_valid,
    output     [36:0] ready_data,      // {flow, tag}
    input             ready_ready
);

    // avail counts fragments not yet taken by a decision and reading counts
    // taken fragments whose store reads are still being issued, at most three
    // (header stage, job and issuer). Their sum is the ring's occupancy. A retire
    // only counts while reading is nonzero, so one that arrives after a flush
    // has no effect.
    reg [4:0]  wr_ptr     [0:31];
    reg [4:0]  rd_ptr     [0:31];
    reg [5:0]  avail      [0:31];
    reg [1:0]  reading    [0:31];

    // Line waits: a first line after a flush, a RESTART record after a
    // scheduler reset, and a frame at or after the entry's first frame or the
    // RESTART record's frame after a restart
    reg [31:0] wait_first;
    reg [31:0] wait_record;
    reg [31:0] wait_entry;
    reg [31:0] wait_restart;
    reg [15:0] restart_frames [0:31];

    // COMMIT ARBITER
    // A commit is granted in one cycle and applied in the next, from registers.
    // The grant is returned to the unpacker in the cycle it is applied, so the
    // unpacker counts the fragment as pending until the ring counts it.
    reg  [1:0]  turn;
    reg  [3:0]  eligible;
    reg  [3:0]  grant;
    reg  [3:0]  ready_level;
    reg         ready_room;    // level at most 5, so two more commits fit
    reg         accepted;
    reg  [3:0]  accept_who;
    reg  [4:0]  accept_flow;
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
    integer     u;
    integer     v;

    always @(*) begin
        for (u = 0; u < 4; u = u + 1)
            eligible[u] = commit_valid[u] && !accept_who[u] && ready_room && !flush_all;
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
        for (v = 0; v < 4; v = v + 1) begin
            pick_flow   = pick_flow   | ({5{grant[v]}}  & commit_flow[5*v +: 5]);
            pick_slot   = pick_slot   | ({5{grant[v]}}  & commit_slot[5*v +: 5]);
            pick_next   = pick_next   | ({5{grant[v]}}  & commit_next[5*v +: 5]);
            pick_tag    = pick_tag    | ({32{grant[v]}} & commit_tag[32*v +: 32]);
            pick_length = pick_length | ({11{grant[v]}} & commit_length[11*v +: 11]);
            pick_bank   = pick_bank   | (grant[v]       & commit_bank[v]);
            pick_addr   = pick_addr   | ({13{grant[v]}} & commit_addr[13*v +: 13]);
        end
    end

    assign commit_accept = accept_who;

    // A commit that meets the flush of its own flow still writes its
    // descriptor, which the flush has already made unreachable
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            turn          <= 2'd0;
            accepted      <= 1'b0;
            accept_who    <= 4'd0;
            accept_flow   <= 5'd0;
            accept_slot   <= 5'd0;
            accept_next   <= 5'd0;
            accept_tag    <= 32'd0;
            accept_length <= 11'd0;
            accept_bank   <= 1'b0;
            accept_addr   <= 13'd0;
        end else begin
            accepted      <= grant != 4'd0;
            accept_who    <= grant;
            accept_flow   <= pick_flow;
            accept_slot   <= pick_slot;
            accept_next   <= pick_next;
            accept_tag    <= pick_tag;
            accept_length <= pick_length;
            accept_bank   <= pick_bank;
            accept_addr   <= pick_addr;
            if (grant != 4'd0)
                turn <= turn + 1'b1;
        end
    end

    // PER-FLOW STATE
    reg [31:0] flushed;
    reg [31:0] restarted;      // by a commit
    reg [31:0] taken;
    reg [31:0] retired;
    integer    e;
    integer    f;
    integer    n;
    integer    w;

    // A lost card empties its rings a cycle after card_up falls. Its unpacker
    // has stopped by then and commits nothing more.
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
            taken[e]     = take && take_flow == e[4:0] && avail[e] != 6'd0;
            retired[e]   = retire && retire_flow == e[4:0] && reading[e] != 2'd0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wait_first   <= 32'hFFFFFFFF;
            wait_record  <= 32'd0;
            wait_entry   <= 32'd0;
            wait_restart <= 32'd0;
            for (n = 0; n < 32; n = n + 1) begin
                wr_ptr[n] <= 5'd0;
                rd_ptr[n] <= 5'd0;
                avail[n]   <= 6'd0;
                reading[n] <= 2'd0;
            end
        end else begin
            for (w = 0; w < 4; w = w + 1) begin
                if (clear_wait[w]) begin
                    wait_first[view_flow[5*w +: 5]]   <= 1'b0;
                    wait_record[view_flow[5*w +: 5]]  <= 1'b0;
                    wait_entry[view_flow[5*w +: 5]]   <= 1'b0;
                    wait_restart[view_flow[5*w +: 5]] <= 1'b0;
                end
            end

            // Later rules win: a scheduler reset waits for the record alone,
            // and a card loss adds the first line to any wait
            if (restart_valid) begin
                wait_record[restart_flow]  <= 1'b0;
                wait_entry[restart_flow]   <= 1'b0;
                wait_restart[restart_flow] <= 1'b1;
            end

            for (n = 0; n < 32; n = n + 1) begin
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

                if (flushed[n]) begin
                    wr_ptr[n]  <= 5'd0;
                    rd_ptr[n]  <= 5'd0;
                    avail[n]   <= 6'd0;
                    reading[n] <= 2'd0;
                end else begin
                    if (accepted && accept_flow == n[4:0])
                        wr_ptr[n] <= accept_next;
                    if (taken[n])
                        rd_ptr[n] <= take_next;
                    if (accepted && accept_flow == n[4:0] && !taken[n])
                        avail[n] <= avail[n] + 6'd1;
                    else if (taken[n] && !(accepted && accept_flow == n[4:0]))
                        avail[n] <= avail[n] - 6'd1;
                    if (taken[n] && !take_free && !retired[n])
                        reading[n] <= reading[n] + 2'd1;
                    else if (retired[n] && !(taken[n] && !take_free))
                        reading[n] <= reading[n] - 2'd1;
                end
            end
        end
    end

    // VIEWS
    // Each unpacker's view is registered, so it trails a change of flow by a
    // few cycles. The occupancy takes a second stage, a group of eight flows
    // and then the group, and is two cycles behind the ring.
    reg [19:0] view_flow_q;
    reg [95:0] view_group;     // unpacker x, group y in [24x+6y +: 6]
    reg [23:0] view_used_q;
    reg [19:0] view_wr_ptr_q;
    reg [3:0]  view_wait_q;
    reg [3:0]  view_record_q;
    reg [3:0]  view_entry_q;
    reg [3:0]  view_restart_q;
    reg [63:0] view_frame_q;
    integer    x;
    integer    y;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            view_flow_q    <= 20'd0;
            view_group     <= 96'd0;
            view_used_q    <= 24'd0;
            view_wr_ptr_q  <= 20'd0;
            view_wait_q    <= 4'd0;
            view_record_q  <= 4'd0;
            view_entry_q   <= 4'd0;
            view_restart_q <= 4'd0;
        end else begin
            view_flow_q <= view_flow;
            for (x = 0; x < 4; x = x + 1) begin
                for (y = 0; y < 4; y = y + 1)
                    view_group[24*x + 6*y +: 6] <= avail[{y[1:0], view_flow_q[5*x +: 3]}]
                                                   + {4'd0, reading[{y[1:0], view_flow_q[5*x +: 3]}]};
                case (view_flow_q[5*x+3 +: 2])
                    2'd0:    view_used_q[6*x +: 6] <= view_group[24*x      +: 6];
                    2'd1:    view_used_q[6*x +: 6] <= view_group[24*x + 6  +: 6];
                    2'd2:    view_used_q[6*x +: 6] <= view_group[24*x + 12 +: 6];
                    default: view_used_q[6*x +: 6] <= view_group[24*x + 18 +: 6];
                endcase
                view_wr_ptr_q[5*x +: 5] <= wr_ptr[view_flow_q[5*x +: 5]];
                view_wait_q[x]          <= wait_first[view_flow_q[5*x +: 5]];
                view_record_q[x]        <= wait_record[view_flow_q[5*x +: 5]];
                view_entry_q[x]         <= wait_entry[view_flow_q[5*x +: 5]];
                view_restart_q[x]       <= wait_restart[view_flow_q[5*x +: 5]];
            end
        end
    end

    // RESTART FRAMES
    // Distributed RAM, one copy per view
    integer r;

    always @(posedge clk) begin
        if (restart_valid)
            restart_frames[restart_flow] <= restart_frame;
        for (r = 0; r < 4; r = r + 1)
            view_frame_q[16*r +: 16] <= restart_frames[view_flow_q[5*r +: 5]];
    end

    assign view_used    = view_used_q;
    assign view_wr_ptr  = view_wr_ptr_q;
    assign view_wait    = view_wait_q;
    assign view_record  = view_record_q;
    assign view_entry   = view_entry_q;
    assign view_restart = view_restart_q;
    assign view_frame   = view_frame_q;


    // DESCRIPTORS
    // 1,024 entries indexed by flow and slot, four blocks in 1024x18 mode. A
    // descriptor is read only once its ring counts it, a cycle after the write.
    (* no_rw_check *)
    reg [61:0] desc_mem [0:1023];
    reg [61:0] desc_word;
    reg [9:0]  desc_addr;

    always @(posedge clk) begin
        if (accepted)
            desc_mem[{accept_flow, accept_slot}] <= {accept_addr, accept_next, accept_bank, accept_length, accept_tag};
    end

    always @(posedge clk) begin
        head_avail <= avail[head_flow];
        desc_addr  <= {head_flow, rd_ptr[head_flow]};
        desc_word  <= desc_mem[desc_addr];
        head_desc  <= desc_word;
    end

    // READY QUEUE
    wire       ready_empty;
    wire [3:0] ready_next = ready_level + {3'd0, accepted} - {3'd0, ready_valid && ready_ready};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_level <= 4'd0;
            ready_room  <= 1'b1;
        end else if (flush_all) begin
            ready_level <= 4'd0;
            ready_room  <= 1'b1;
        end else begin
            ready_level <= ready_next;
            ready_room  <= ready_next <= 4'd5;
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
        .rd_en   (ready_ready),
        .rd_data (ready_data),
        .empty   (ready_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign ready_valid = !ready_empty;

endmodule
