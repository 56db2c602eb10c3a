// Due set of the scheduler: per-flow states, bucket counts, joins, late and mute flags.
module vpkt_sched_due (
    input  wire           clk,
    input  wire           rst,
    input  wire [3:0]     mute,             // synchronized card levels
    input  wire           core_up,

    input  wire           jump,
    input  wire [2:0]     delta,
    input  wire [2:0]     delta_next,
    input  wire [6:0]     t_low,
    input  wire           join_one,
    input  wire           join_two,
    input  wire [9:0]     join_first,
    input  wire [9:0]     join_second,
    input  wire [31:0]    join_hold_first,
    input  wire [31:0]    join_hold_second,
    input  wire [16:0]    late_base,
    input  wire           late_all,

    input  wire           s4_valid,         // filing of the next cycle, by the advance
    input  wire [4:0]     s4_flow,
    input  wire           engine_calc,      // or by the engine
    input  wire [4:0]     e_flow,
    input  wire [31:0]    file_ns,
    input  wire [2:0]     file_class,
    input  wire [9:0]     file_count,
    input  wire           file_reached,
    input  wire           s5_valid,
    input  wire [4:0]     s5_flow,
    input  wire           s5_at_start,
    input  wire           s5_ready,
    input  wire           s5_late,
    input  wire           e_write_now,      // restart by the engine

    input  wire           tag_valid,
    input  wire [4:0]     tag_flow,
    input  wire           tag_ready,

    input  wire           apply_commit,
    input  wire           reset_apply,
    input  wire [31:0]    next_enable,
    input  wire [31:0]    next_restart,
    input  wire [63:0]    next_card,

    output reg  [31:0]    due_now,
    output reg  [31:0]    late_now,
    output reg  [31:0]    muted_now,
    output reg  [31:0]    flow_ready,
    output reg  [31:0]    flow_has_tag,
    output wire [1023:0]  key_bus,          // ns of next send, low word, per flow
    output reg  [31:0]    state_restart,
    output reg  [31:0]    state_refile,
    output reg  [31:0]    state_far
);

    // SLOT PHASE
    // A copy of the one-hot phase of the time unit, kept beside this unit's logic.
    // It is reset and released with the others, so all copies stay in step.
    // verilator lint_off UNUSEDSIGNAL
    reg [11:0] at_phase;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk)
        if (rst)
            at_phase <= 12'd1;
        else
            at_phase <= {at_phase[10:0], at_phase[11]};

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_FAR     = 3'd1;    // beyond the horizon, checked by the engine
    localparam [2:0] ST_WAIT    = 3'd2;    // filed in the wheel
    localparam [2:0] ST_CSET    = 3'd3;    // in the due set
    localparam [2:0] ST_REFILE  = 3'd4;    // to be filed again by the engine
    localparam [2:0] ST_RESTART = 3'd5;    // to be restarted by the engine

    wire slot_end = at_phase[11];

    // PER-FLOW SEARCH STATE
    reg  [2:0]  flow_state [0:31];
    reg  [9:0]  flow_cnt   [0:31];              // bucket of next send less current bucket
    reg  [6:0]  flow_low   [0:31];              // ns of next send within its bucket
    reg  [9:0]  flow_index [0:31];              // wheel bucket while filed
    reg  [31:0] key_low    [0:31];              // ns of next send, low word
    reg  [1:0]  flow_card  [0:31];
    reg  [31:0] flow_wait;                      // card returned, frame start not reached
    reg  [31:0] flow_start;                     // current packet opens a frame
    reg  [31:0] join_match_first;
    reg  [31:0] join_match_second;
    reg  [3:0]  mute_slot;

    // Due and late from the bucket count and the low bits. The comparisons are kept
    // in flags written with every count and low-bits write, so phase 3 only combines.
    reg  [31:0] cnt_negative;                   // count below 0
    reg  [31:0] cnt_zero;                       // count 0
    reg  [31:0] cnt_far;                        // count -384 or below, late whatever the lead
    reg  [31:0] low_reached;                    // time's low bits at or after the flow's
    reg  [31:0] late_cmp;                       // next send before the slot's late boundary
    integer f, u, v, c;
    always @(*)
        for (f = 0; f < 32; f = f + 1) begin
            due_now[f]   = flow_state[f] == ST_CSET && (cnt_negative[f] || (cnt_zero[f] && low_reached[f]));
            late_now[f]  = flow_state[f] == ST_CSET && (cnt_far[f] || late_cmp[f] || late_all);
            muted_now[f] = mute_slot[flow_card[f]] || (flow_wait[f] && !flow_start[f]);
            state_restart[f] = flow_state[f] == ST_RESTART;
            state_refile[f]  = flow_state[f] == ST_REFILE;
            state_far[f]     = flow_state[f] == ST_FAR;
        end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_keys
            assign key_bus[32*g +: 32] = key_low[g];
        end
    endgenerate

    // FILING
    // one-hot of the flow filed in the next cycle, decoded a cycle ahead
    reg  [31:0] file_hit;
    always @(posedge clk)
        if (rst)
            file_hit <= 32'd0;
        else if (s4_valid)
            file_hit <= 32'd1 << s4_flow;
        else if (engine_calc)
            file_hit <= 32'd1 << e_flow;
        else
            file_hit <= 32'd0;
    wire [2:0]  file_flags = count_flags(file_count);

    // PER-FLOW UPDATES
    wire [9:0] delta_wide = {{7{delta[2]}}, delta};
    // The counts moved by the next slot's bucket step are formed at phase 6 and their
    // flags at phase 7, after the last filing of the slot, so phase 0 only copies.
    reg  [9:0] cnt_stepped [0:31];
    reg  [2:0] flags_stepped [0:31];
    wire [9:0] delta_ahead = {{7{delta_next[2]}}, delta_next};

    always @(posedge clk) begin
        if (at_phase[6])
            for (c = 0; c < 32; c = c + 1)
                cnt_stepped[c] <= count_step(flow_cnt[c], delta_ahead);
        if (at_phase[7])
            for (c = 0; c < 32; c = c + 1)
                flags_stepped[c] <= count_flags(cnt_stepped[c]);
    end

    // States and the flags that gate them
    always @(posedge clk)
        if (rst) begin
            for (u = 0; u < 32; u = u + 1) begin
                flow_state[u] <= ST_IDLE;
                flow_card[u]  <= 2'd0;
            end
            flow_wait    <= 32'd0;
            flow_start   <= 32'd0;
            flow_ready   <= 32'd0;
            flow_has_tag <= 32'd0;
            mute_slot    <= 4'hf;
        end else begin
            if (slot_end)
                mute_slot <= mute | {4{~core_up}};

            for (u = 0; u < 32; u = u + 1) begin
                // time jump
                if (at_phase[0] && jump && (flow_state[u] == ST_WAIT || flow_state[u] == ST_CSET))
                    flow_state[u] <= ST_REFILE;

                // joins of the crossed buckets
                if (at_phase[1] && join_match_first[u] && join_hold_first[u])
                    flow_state[u] <= ST_CSET;
                if (at_phase[2] && join_match_second[u] && join_hold_second[u])
                    flow_state[u] <= ST_CSET;

                // waiting for a frame start after the card returns
                if (at_phase[3])
                    flow_wait[u] <= mute_slot[flow_card[u]] || (flow_wait[u] && !flow_start[u]);

                // ready record
                if (tag_valid && tag_flow == u[4:0]) begin
                    flow_has_tag[u] <= 1'b1;
                    flow_ready[u]   <= tag_ready;
                end

                // filing by the advance or the engine
                if (file_hit[u])
                    flow_state[u] <= file_class;
                if (s5_valid && s5_flow == u[4:0]) begin
                    flow_start[u] <= s5_at_start;
                    flow_ready[u] <= s5_ready;
                end

                // restart by the engine
                if (e_write_now && e_flow == u[4:0]) begin
                    flow_start[u]   <= 1'b1;
                    flow_wait[u]    <= 1'b0;
                    flow_ready[u]   <= 1'b0;
                    flow_has_tag[u] <= 1'b0;
                end

                // commit and reset scan
                if (apply_commit || reset_apply) begin
                    flow_card[u] <= next_card[2*u +: 2];
                    if (!next_enable[u])
                        flow_state[u] <= ST_IDLE;
                    else if (next_restart[u])
                        flow_state[u] <= ST_RESTART;
                end
            end
        end

    // Counts, keys and compare flags. They are read only in the due set or the
    // wheel, where a flow arrives by a filing that writes them, so none is reset.
    always @(posedge clk)
        for (v = 0; v < 32; v = v + 1) begin
            // the slot's bucket step
            if (at_phase[0] && !jump && flow_state[v] == ST_CSET) begin
                flow_cnt[v] <= cnt_stepped[v];
                {cnt_negative[v], cnt_zero[v], cnt_far[v]} <= flags_stepped[v];
            end
            if (at_phase[0])
                low_reached[v] <= t_low >= flow_low[v];

            // joins, matched a cycle ahead of the wheel data
            if (at_phase[0]) begin
                join_match_first[v]  <= join_one && flow_state[v] == ST_WAIT && flow_index[v] == join_first;
                join_match_second[v] <= join_two && flow_state[v] == ST_WAIT && flow_index[v] == join_second;
            end
            if (at_phase[1] && join_match_first[v] && join_hold_first[v]) begin
                flow_cnt[v] <= 10'd1 - delta_wide;
                {cnt_negative[v], cnt_zero[v], cnt_far[v]} <= {delta == 3'd2, delta != 3'd2, 1'b0};
            end
            if (at_phase[2] && join_match_second[v] && join_hold_second[v]) begin
                flow_cnt[v] <= 10'd0;
                {cnt_negative[v], cnt_zero[v], cnt_far[v]} <= 3'b010;
            end

            // late flags against the slot's boundary, the flow filed at phase 2 from its own word
            if (at_phase[2])
                late_cmp[v] <= file_hit[v] ? s5_late : after17(late_base, key_low[v][16:0]);

            // filing by the advance or the engine
            if (file_hit[v]) begin
                flow_cnt[v]    <= file_count;
                {cnt_negative[v], cnt_zero[v], cnt_far[v]} <= file_flags;
                low_reached[v] <= file_reached;
                flow_low[v]    <= file_ns[6:0];
                flow_index[v]  <= file_ns[16:7];
                key_low[v]     <= file_ns;
            end
        end

    function [2:0] count_flags;                 // negative, zero, -384 or below
        input [9:0] count;
        count_flags = {count[9], count == 10'd0, count[9] && count <= 10'd640};
    endfunction

    function [9:0] count_step;
        input [9:0] count;
        input [9:0] step;
        reg   [10:0] value;
        begin
            value = {count[9], count} - {step[9], step};
            if (value[10] && !value[9])
                count_step = 10'd512;
            else if (!value[10] && value[9])
                count_step = 10'd511;
            else
                count_step = value[9:0];
        end
    endfunction

    // a is after b, from the sign of the difference
    // verilator lint_off UNUSEDSIGNAL
    function after17;
        input [16:0] a;
        input [16:0] b;
        reg   [16:0] d;
        begin
            d = b - a;
            after17 = d[16];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

endmodule
