// Slot engine of the scheduler: time, wheel, search, flow advance and link schedule.
module vpkt_sched_core #(
    parameter DEC_BITS = 154
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                ready_valid,    // {flow, tag} at the head of the ready FIFO
    input  wire [36:0]         ready_data,
    output wire                ready_pop,

    output wire                rec_valid,
    output wire [DEC_BITS-1:0] rec_data,
    input  wire                rec_ready,

    input  wire [3:0]          mute,           // synchronized card levels
    input  wire                core_up,        // ready FIFO out of reset on both sides
    input  wire                rec_link_up,    // decision FIFO out of reset on both sides
    input  wire                reset_bank,     // the core's bank, taken while in reset

    input  wire                tbl_we,
    input  wire [8:0]          tbl_addr,
    input  wire [31:0]         tbl_wdata,
    input  wire                rx_we,
    input  wire [5:0]          rx_addr,
    input  wire [31:0]         rx_wdata,

    input  wire                commit_req,
    input  wire [63:0]         commit_time,
    input  wire [15:0]         tau_min,
    output reg                 commit_taken,
    output reg                 commit_refused,
    output wire                bank,

    input  wire                time_load_valid,
    input  wire [95:0]         time_load_data,
    input  wire                inc_valid,
    input  wire [63:0]         inc_data,

    input  wire                pause,          // synchronized bridge_pause
    input  wire                egress_up,
    output reg                 sync_valid,
    output reg  [31:0]         sync_col,
    input  wire                sync_ready,

    output wire [95:0]         sched_time,
    output wire [31:0]         slot_count,
    output wire [3:0]          slot_phase,
    output reg                 stat_send,
    output reg                 stat_skip_late,
    output reg                 stat_skip_mute,
    output reg                 stat_stall,
    output reg                 stat_resync
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_FAR     = 3'd1;    // beyond the horizon, checked by the engine
    localparam [2:0] ST_WAIT    = 3'd2;    // filed in the wheel
    localparam [2:0] ST_CSET    = 3'd3;    // in the due set
    localparam [2:0] ST_REFILE  = 3'd4;    // to be filed again by the engine
    localparam [2:0] ST_RESTART = 3'd5;    // to be restarted by the engine

    localparam [1:0] KIND_SEND   = 2'd0;
    localparam [1:0] KIND_SKIP   = 2'd1;
    localparam [1:0] KIND_COMMIT = 2'd2;
    localparam [1:0] KIND_RESTART = 2'd3;

    // State word: next send, frame start, frame, line, fragment, sequence, columns
    localparam S_FSTART = 96;
    localparam S_FRAME  = 192;
    localparam S_LINE   = 208;
    localparam S_FRAG   = 220;
    localparam S_SEQ    = 224;
    localparam S_COLS   = 240;
    localparam S_BITS   = 253;

    // Parameter word: spacing, period, K-1, lines-1, columns of a full and last fragment
    localparam P_PERIOD = 64;
    localparam P_KM1    = 128;
    localparam P_LINES  = 132;
    localparam P_COLSF  = 144;
    localparam P_COLSL  = 157;
    localparam P_BITS   = 170;

    // Each loop has its own index, because yosys keeps an initial value for every
    // integer written by an initial block.
    integer table_index, param_index, state_index, wheel_index, ready_index, scan_index;

    // ---------------------------------------------------------------------------------
    // PHASE AND SLOT
    // ---------------------------------------------------------------------------------
    // Phase plan of slot k, with the advance of slot k-1's picks finishing early in it:
    //   0     new time, bucket step applied, join read 1, send of k-1 classified
    //   1     join 1 applied, join read 2, send of k-1 filed, x
    //   2     join 2 applied, skip of k-1 filed, conformance of every receiver
    //   3     due, late, muted and ready sampled, blocked flows
    //   4-8   both searches, one tree level a cycle
    //   9     send picked, 10 skip picked, records at 10 and 11
    reg  [3:0]  phase;
    reg  [11:0] at_phase;                       // one-hot copy of phase for wide address selects
    reg  [31:0] slot;
    reg  [31:0] rawcol;
    reg  [31:0] rawcol_next;                    // rawcol(k+1), kept a slot ahead
    reg  [4:0]  rawrem_next;                    // 192 (k+1) mod 25
    wire        slot_end;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase       <= 4'd0;
            at_phase    <= 12'd1;
            slot        <= 32'd0;
            rawcol      <= 32'd0;
            rawcol_next <= 32'd7;
            rawrem_next <= 5'd17;
        end else begin
            phase    <= slot_end ? 4'd0 : phase + 4'd1;
            at_phase <= slot_end ? 12'd1 : {at_phase[10:0], 1'b0};
            if (slot_end) begin
                slot        <= slot + 32'd1;
                rawcol      <= rawcol_next;
                rawcol_next <= rawcol_next + (rawrem_next >= 5'd8 ? 32'd8 : 32'd7);
                rawrem_next <= rawrem_next >= 5'd8 ? rawrem_next - 5'd8 : rawrem_next + 5'd17;
            end
        end

    assign slot_end   = at_phase[11];
    assign slot_count = slot;
    assign slot_phase = phase;

    // ---------------------------------------------------------------------------------
    // SCHEDULING TIME
    // ---------------------------------------------------------------------------------
    // The next slot's time is built in phases 0 and 1, so a load or increment seen
    // before phase 0 of slot k takes effect in slot k+1.
    reg         time_valid;
    reg  [95:0] sched_t;
    reg  [95:0] t_sum;                          // copy of the time kept next to its adder
    reg  [95:0] t_next;
    reg  [48:0] t_next_low;
    reg  [47:0] t_next_high, t_next_carried;    // high half without and with the low carry
    reg  [63:0] t_loaded;                       // ns of a load taken at phase 0
    reg         t_next_load;
    reg         load_pending;
    reg  [95:0] load_value;
    reg  [63:0] inc_active;
    reg  [63:0] inc_pending;
    reg  [63:0] inc_chosen;
    reg  [56:0] bucket_step;
    reg  [2:0]  delta_next;                     // buckets crossed, signed
    reg         jump_next;
    reg  [2:0]  delta;
    reg         jump;
    reg  [9:0]  bucket_prev;
    reg  [56:0] bucket_now;                     // copy of the current bucket for the filing compares
    reg  [6:0]  t_low;                          // copy of the time's ns within its bucket
    reg  [56:0] bucket_far, bucket_far_next;    // current bucket + 1023
    reg  [56:0] bucket_sat, bucket_sat_next;    // current bucket - 512
    reg         inc_switch;                     // the slot after this one is a multiple of 256
    wire [63:0] inc_for_next = inc_switch ? inc_pending : inc_active;
    wire        step_small = (bucket_step[56:2] == 55'd0 && bucket_step[1:0] != 2'd3) ||
                             (&bucket_step[56:2] && bucket_step[1]);

    always @(posedge clk or posedge rst)
        if (rst) begin
            time_valid   <= 1'b0;
            sched_t      <= 96'd0;
            t_sum        <= 96'd0;
            t_next       <= 96'd0;
            t_next_low   <= 49'd0;
            t_next_high  <= 48'd0;
            t_next_carried <= 48'd0;
            t_loaded     <= 64'd0;
            t_next_load  <= 1'b0;
            load_pending <= 1'b0;
            load_value   <= 96'd0;
            inc_active   <= {32'd128, 32'd0};
            inc_pending  <= {32'd128, 32'd0};
            inc_chosen   <= {32'd128, 32'd0};
            inc_switch   <= 1'b0;
            bucket_step  <= 57'd0;
            delta_next   <= 3'd0;
            jump_next    <= 1'b0;
            delta        <= 3'd0;
            jump         <= 1'b0;
            bucket_prev  <= 10'd0;
            bucket_now      <= 57'd0;
            t_low           <= 7'd0;
            bucket_far      <= 57'd1023;
            bucket_far_next <= 57'd1023;
            bucket_sat      <= -57'd512;
            bucket_sat_next <= -57'd512;
        end else begin
            if (time_load_valid) begin
                load_pending <= 1'b1;
                load_value   <= time_load_data;
            end else if (at_phase[0]) begin
                load_pending <= 1'b0;
            end

            if (inc_valid)
                inc_pending <= inc_data;

            if (at_phase[0]) begin
                    inc_chosen  <= inc_for_next;
                    t_next_load <= load_pending;
                    t_next_low  <= {1'b0, t_sum[47:0]} + {1'b0, inc_for_next[47:0]};
                    t_next_high <= t_sum[95:48] + {32'd0, inc_for_next[63:48]};
                    t_next_carried <= t_sum[95:48] + {32'd0, inc_for_next[63:48]} + 48'd1;
                    t_next      <= load_value;
                    t_loaded    <= load_value[95:32];
            end
            if (at_phase[1])
                    if (!t_next_load)
                        t_next <= time_valid ? {t_next_low[48] ? t_next_carried : t_next_high, t_next_low[47:0]}
                                             : t_sum;
            if (at_phase[2])
                bucket_step <= t_next[95:39] - sched_t[95:39];
            if (at_phase[3]) begin
                delta_next <= bucket_step[2:0];
                jump_next  <= !step_small || (t_next_load && !time_valid);
            end
            if (at_phase[4]) begin
                bucket_far_next <= t_next[95:39] + 57'd1023;
                bucket_sat_next <= t_next[95:39] - 57'd512;
            end

            if (slot_end) begin
                inc_switch  <= slot[7:0] == 8'hfe;
                sched_t     <= t_next;
                t_sum       <= t_next;
                time_valid  <= time_valid | t_next_load;
                inc_active  <= inc_chosen;
                delta       <= delta_next;
                jump        <= jump_next;
                bucket_prev <= sched_t[48:39];
                bucket_now  <= t_next[95:39];
                t_low       <= t_next[38:32];
                bucket_far  <= bucket_far_next;
                bucket_sat  <= bucket_sat_next;
            end
        end

    assign sched_time = sched_t;


    // ---------------------------------------------------------------------------------
    // LINK SCHEDULE AND PAUSE
    // ---------------------------------------------------------------------------------
    reg         paused;
    reg  [31:0] pause_total;
    reg  [31:0] pause_col;                      // raw column of the slot the pause began
    reg  [31:0] link_time;
    reg  [31:0] col_lead;                       // rawcol(k) + 64
    reg  [31:0] col_limit;                      // rawcol(k) + 64 + 188
    reg  [31:0] link_free;
    reg  [31:0] start_col;
    reg  [31:0] x_col;
    reg  [31:0] pause_gap;                      // rawcol(k+1) less the column the pause began
    reg         send_room;
    wire        pause_now = pause | ~egress_up;
    wire        adv_send_start;
    reg         s2_valid;
    reg  [12:0] s2_cols;

    always @(posedge clk or posedge rst)
        if (rst) begin
            paused      <= 1'b1;
            pause_total <= 32'd0;
            pause_col   <= 32'd0;
            link_time   <= 32'd0;
            col_lead    <= 32'd64;
            col_limit   <= 32'd252;
            link_free   <= 32'd0;
            pause_gap   <= 32'd0;
            start_col   <= 32'd64;
            x_col       <= 32'd64;
            send_room   <= 1'b0;
        end else begin
            if (at_phase[5])
                pause_gap <= rawcol_next - pause_col;
            if (slot_end) begin
                if (pause_now && !paused)
                    pause_col <= rawcol_next;
                if (!pause_now && paused)
                    pause_total <= pause_total + pause_gap;
                paused    <= pause_now;
                col_lead  <= rawcol_next + 32'd64;
                col_limit <= rawcol_next + 32'd252;
            end

            // x is formed from both candidates at once, so the conformance of every
            // receiver can be taken in phase 1
            if (at_phase[0]) begin
                link_time <= paused ? pause_col - pause_total : rawcol - pause_total;
                start_col <= after(link_free, col_lead) ? link_free : col_lead;
                x_col     <= after(link_free, col_lead) ? link_free - pause_total : col_lead - pause_total;
                send_room <= !after(link_free, col_limit);
            end

            if (at_phase[10] && s2_valid)
                link_free <= start_col + {19'd0, s2_cols};
            else if (at_phase[0] && after(rawcol, link_free))
                link_free <= rawcol;
        end

    // Late boundary. The lead of the start column over rawcol(k) follows link free:
    // it grows by the columns of a send, falls by the next slot's column step and
    // never drops below 64, so it is known at phase 10 for the next slot. A due flow
    // is late when its next send is before ns(T) - 50,000 + 17 lead. Within 383
    // buckets of the time the 17-bit serial compare is exact. A lead of 2,942 columns
    // or more (only with fragments beyond 1,440 bytes) makes every due flow late.
    reg  [12:0] lead;                           // start - rawcol(k), the next slot's from phase 10
    reg  [12:0] lead_less;                      // lead less the next slot's column step
    reg  [16:0] lead_late;                      // 17 lead
    reg         lead_long;
    reg  [16:0] late_time;                      // ns(T) - 50,000 of the next slot
    reg  [16:0] late_base;
    reg         late_all;
    wire [3:0]  col_step = rawcol_next[3:0] - rawcol[3:0];
    wire [12:0] lead_sum = lead_less + (s2_valid ? s2_cols : 13'd0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            lead      <= 13'd64;
            lead_less <= 13'd56;
            lead_late <= 17'd1088;
            lead_long <= 1'b0;
            late_time <= 17'd0;
            late_base <= 17'd0;
            late_all  <= 1'b0;
        end else begin
            if (at_phase[5])
                lead_less <= lead - {9'd0, col_step};
            if (at_phase[10])
                lead <= lead_sum[12:6] == 7'd0 ? 13'd64 : lead_sum;
            if (at_phase[11]) begin
                lead_late <= {lead, 4'd0} + {4'd0, lead};
                lead_long <= lead >= 13'd2942;
            end
            if (at_phase[3])
                late_time <= t_next[48:32] - 17'd50000;
            if (at_phase[0]) begin
                late_base <= late_time + lead_late;
                late_all  <= lead_long;
            end
        end

    // Link sync record, repeated every 256 slots until the egress reports it is in step.
    // It is offered for one cycle after phase 0 and offered again in the next slot if
    // the crossing did not take it, because a record that waits names a stale column.
    reg [7:0] sync_wait;
    reg       sync_open;                        // sync_ready, registered for the decision

    always @(posedge clk or posedge rst)
        if (rst) begin
            sync_valid <= 1'b0;
            sync_col   <= 32'd0;
            sync_wait  <= 8'd0;
            sync_open  <= 1'b0;
        end else begin
            sync_open <= sync_ready;
            if (sync_valid)
                sync_valid <= 1'b0;
            if (egress_up) begin
                sync_wait <= 8'd0;
            end else if (sync_valid && sync_ready) begin
                sync_wait <= 8'd255;
            end else if (at_phase[0]) begin
                if (sync_wait != 8'd0) begin
                    sync_wait <= sync_wait - 8'd1;
                end else if (sync_open) begin
                    sync_valid <= 1'b1;
                    sync_col   <= rawcol + 32'd32;
                end
            end
        end

    // ---------------------------------------------------------------------------------
    // TABLES
    // ---------------------------------------------------------------------------------
    // Flow table, both banks, one word per address {bank, flow, field}. Port A takes
    // host writes into the shadow bank and the scan and engine reads, port B reads
    // the send pick's receiver mask at phases 9 and 10 and scan words otherwise.
    reg         bank_reg;                       // loaded from the core while in reset
    reg  [31:0] table_mem [0:1023];
    reg  [9:0]  ta_addr;
    reg         ta_we;
    reg  [31:0] ta_rdata;
    reg  [9:0]  tb_addr;
    reg  [31:0] tb_rdata;

    initial
        for (table_index = 0; table_index < 1024; table_index = table_index + 1)
            table_mem[table_index] = 32'd0;

    // Both outputs are registered once more next to the RAM, because its read is slow.
    reg  [31:0] ta_hold, tb_hold;

    always @(posedge clk) begin
        if (ta_we)
            table_mem[ta_addr] <= tbl_wdata;
        ta_rdata <= table_mem[ta_addr];
        ta_hold  <= ta_rdata;
    end

    always @(posedge clk) begin
        tb_rdata <= table_mem[tb_addr];
        tb_hold  <= tb_rdata;
    end

    assign bank = bank_reg;

    // Advance parameters per bank and flow, computed by the scan. Flows 0-15 and
    // 16-31 are in separate memories, so the send's word is read from both halves'
    // candidates at phase 8 and the final pick only selects.
    (* ram_style = "block" *) reg [P_BITS-1:0] param_low_mem  [0:31];   // small, but kept out of LUTs
    (* ram_style = "block" *) reg [P_BITS-1:0] param_high_mem [0:31];
    reg  [5:0]        param_waddr;              // {bank, flow}
    reg               param_we;
    reg  [P_BITS-1:0] param_wdata;
    reg  [4:0]        param_low_addr, param_high_addr;
    reg  [P_BITS-1:0] param_low_rdata, param_high_rdata;
    reg  [P_BITS-1:0] param_low_hold, param_high_hold;
    wire [P_BITS-1:0] param_hold;               // the half of the flow in stage 2 or the engine

    initial
        for (param_index = 0; param_index < 32; param_index = param_index + 1) begin
            param_low_mem[param_index]  = {P_BITS{1'b0}};
            param_high_mem[param_index] = {P_BITS{1'b0}};
        end

    always @(posedge clk) begin
        if (param_we && !param_waddr[4])
            param_low_mem[{param_waddr[5], param_waddr[3:0]}] <= param_wdata;
        param_low_rdata <= param_low_mem[param_low_addr];
        param_low_hold  <= param_low_rdata;
    end

    always @(posedge clk) begin
        if (param_we && param_waddr[4])
            param_high_mem[{param_waddr[5], param_waddr[3:0]}] <= param_wdata;
        param_high_rdata <= param_high_mem[param_high_addr];
        param_high_hold  <= param_high_rdata;
    end

    // Flow state, read at the advance and by the engine. Flows 0-15 and 16-31 are in
    // separate memories, read into registers with the half winners of the searches
    // (the send's at phase 8, the skip's at 9), so the final pick only selects.
    (* ram_style = "distributed" *) reg [S_BITS-1:0] state_low_mem  [0:15];
    (* ram_style = "distributed" *) reg [S_BITS-1:0] state_high_mem [0:15];
    reg  [3:0]        state_low_addr, state_high_addr;
    reg  [S_BITS-1:0] state_low_hold, state_high_hold;
    reg               state_we;
    reg  [4:0]        state_waddr;
    reg  [S_BITS-1:0] state_wdata;
    wire [S_BITS-1:0] state_low_rdata  = state_low_mem[state_low_addr];
    wire [S_BITS-1:0] state_high_rdata = state_high_mem[state_high_addr];

    initial
        for (state_index = 0; state_index < 16; state_index = state_index + 1) begin
            state_low_mem[state_index]  = {S_BITS{1'b0}};
            state_high_mem[state_index] = {S_BITS{1'b0}};
        end

    always @(posedge clk) begin
        if (state_we && !state_waddr[4])
            state_low_mem[state_waddr[3:0]] <= state_wdata;
        if (state_we && state_waddr[4])
            state_high_mem[state_waddr[3:0]] <= state_wdata;
        state_low_hold  <= state_low_rdata;
        state_high_hold <= state_high_rdata;
    end

    // ---------------------------------------------------------------------------------
    // WHEEL
    // ---------------------------------------------------------------------------------
    // Port B reads, port A writes, so the wheel stays in block RAM. A filing is a
    // read, a register and a write. The buckets the next slot may cross are read at
    // phases 10 and 11 and held, after every filing of this slot has been written.
    //   port B reads   2 send, 5 skip, 6 engine, 10 and 11 the next slot's joins
    //   port A writes  3 clear join 1, 4 send, 6 clear join 2, 7 skip, 8 engine
    // The engine's filing overlaps the skip's, so it adds the skip's flow when both
    // go to one bucket.
    reg  [31:0] wheel_mem [0:1023];
    reg  [9:0]  wa_addr;
    reg         wa_we;
    reg  [31:0] wa_wdata;
    reg  [9:0]  wb_addr;
    reg  [31:0] wb_rdata;
    reg  [31:0] wheel_hold;
    reg  [31:0] join_hold_first, join_hold_second;

    initial
        for (wheel_index = 0; wheel_index < 1024; wheel_index = wheel_index + 1)
            wheel_mem[wheel_index] = 32'd0;

    always @(posedge clk)
        if (wa_we)
            wheel_mem[wa_addr] <= wa_wdata;

    always @(posedge clk) begin
        wb_rdata   <= wheel_mem[wb_addr];
        wheel_hold <= wb_rdata;
        if (at_phase[11])
            join_hold_first <= wb_rdata;
        if (at_phase[0])
            join_hold_second <= wb_rdata;
    end

    wire [9:0] join_first  = bucket_prev + 10'd1;
    wire [9:0] join_second = bucket_prev + 10'd2;
    wire [9:0] ahead_first  = sched_t[48:39] + 10'd1;    // next slot's joins
    wire [9:0] ahead_second = sched_t[48:39] + 10'd2;
    wire       join_one    = !jump && (delta == 3'd1 || delta == 3'd2);
    wire       join_two    = !jump && delta == 3'd2;

    // pending filings: send, skip, engine
    reg        fs_valid, fk_valid, fe_valid;
    reg  [9:0] fs_bucket, fk_bucket, fe_bucket;
    reg  [4:0] fs_flow, fk_flow, fe_flow;

    always @(*) begin
        wb_addr = fe_bucket;
        if (at_phase[2])
            wb_addr = fs_bucket;
        else if (at_phase[5])
            wb_addr = fk_bucket;
        else if (at_phase[10])
            wb_addr = ahead_first;
        else if (at_phase[11])
            wb_addr = ahead_second;

        wa_we    = 1'b0;
        wa_addr  = fe_bucket;
        wa_wdata = wheel_hold | (32'd1 << fe_flow);
        if (at_phase[3]) begin
            wa_we    = join_one;
            wa_addr  = join_first;
            wa_wdata = 32'd0;
        end else if (at_phase[4]) begin
            wa_we    = fs_valid;
            wa_addr  = fs_bucket;
            wa_wdata = wheel_hold | (32'd1 << fs_flow);
        end else if (at_phase[6]) begin
            wa_we    = join_two;
            wa_addr  = join_second;
            wa_wdata = 32'd0;
        end else if (at_phase[7]) begin
            wa_we    = fk_valid;
            wa_addr  = fk_bucket;
            wa_wdata = wheel_hold | (32'd1 << fk_flow);
        end else if (at_phase[8]) begin
            wa_we = fe_valid;
            if (fk_valid && fk_bucket == fe_bucket)
                wa_wdata = wheel_hold | (32'd1 << fe_flow) | (32'd1 << fk_flow);
        end
    end

    // ---------------------------------------------------------------------------------
    // PER-FLOW SEARCH STATE
    // ---------------------------------------------------------------------------------
    reg  [2:0]  flow_state [0:31];
    reg  [9:0]  flow_cnt   [0:31];              // bucket of next send less current bucket
    reg  [6:0]  flow_low   [0:31];              // ns of next send within its bucket
    reg  [9:0]  flow_index [0:31];              // wheel bucket while filed
    reg  [31:0] key_low    [0:31];              // ns of next send, low word
    reg  [1:0]  flow_card  [0:31];
    reg  [31:0] flow_wait;                      // card returned, frame start not reached
    reg  [31:0] flow_start;                     // current packet opens a frame
    reg  [31:0] flow_ready;
    reg  [31:0] flow_has_tag;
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
    reg  [31:0] due_now, late_now, muted_now;
    integer f, flow_mask, u, w;
    always @(*)
        for (f = 0; f < 32; f = f + 1) begin
            due_now[f]   = flow_state[f] == ST_CSET && (cnt_negative[f] || (cnt_zero[f] && low_reached[f]));
            late_now[f]  = flow_state[f] == ST_CSET && (cnt_far[f] || late_cmp[f] || late_all);
            muted_now[f] = mute_slot[flow_card[f]] || (flow_wait[f] && !flow_start[f]);
        end

    // ---------------------------------------------------------------------------------
    // SEARCH
    // ---------------------------------------------------------------------------------
    reg  [31:0] send_cand;
    reg  [31:0] skip_cand;
    reg  [31:0] muted_snap;                     // skip reason, muted where both hold
    reg  [4:0]  rotate;
    reg  [31:0] wrapped;                        // flows below the rotating index
    reg         dec_room;
    reg         send_ok;
    wire [31:0] blocked;

    always @(posedge clk or posedge rst)
        if (rst) begin
            send_cand <= 32'd0;
            skip_cand <= 32'd0;
            muted_snap <= 32'd0;
        end else if (at_phase[3]) begin
            send_cand <= due_now & ~late_now & ~muted_now & flow_ready & {32{send_ok}};
            skip_cand <= due_now & (late_now | muted_now) & {32{dec_room}};
            muted_snap <= muted_now;
        end

    wire [32*17-1:0] send_keys;
    wire [32*32-1:0] skip_keys;
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_keys
            assign send_keys[g*17 +: 17] = key_low[g][16:0];
            assign skip_keys[g*32 +: 32] = key_low[g];
        end
    endgenerate

    wire       send_found;
    wire [4:0] send_pick;
    wire [3:0] send_low_half, send_high_half;
    wire       skip_found;
    wire [4:0] skip_pick;
    wire [3:0] skip_low_half, skip_high_half;
    reg  [3:0] skip_low_held, skip_high_held;  // half winners at phase 8, for the state read

    always @(posedge clk)
        if (at_phase[8]) begin
            skip_low_held  <= skip_low_half;
            skip_high_held <= skip_high_half;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            wrapped <= 32'd0;
        else
            for (w = 0; w < 32; w = w + 1)
                wrapped[w] <= w < rotate;

    vpkt_sched_pick #(.KEY_BITS(17)) send_search (
        .clk(clk), .valid(send_cand & ~blocked), .key(send_keys), .wrapped(wrapped),
        .found(send_found), .flow(send_pick),
        .flow_low_half(send_low_half), .flow_high_half(send_high_half));

    // verilator lint_off PINCONNECTEMPTY
    vpkt_sched_pick #(.KEY_BITS(32)) skip_search (
        .clk(clk), .valid(skip_cand), .key(skip_keys), .wrapped(wrapped),
        .found(skip_found), .flow(skip_pick),
        .flow_low_half(skip_low_half), .flow_high_half(skip_high_half));
    // verilator lint_on PINCONNECTEMPTY

    // ---------------------------------------------------------------------------------
    // ADVANCE PIPELINE
    // ---------------------------------------------------------------------------------
    // Send: stage 1 at phase 9 through stage 5 at phase 1 of the next slot. Skip one
    // cycle behind. Both are classified against the slot in which they are filed.
    assign      adv_send_start = at_phase[9] && send_found;
    wire        adv_skip_start = at_phase[10] && skip_found;
    wire [4:0]  adv_flow       = at_phase[9] ? send_pick : skip_pick;
    wire        apply_commit;
    reg  [31:0] next_enable;
    reg  [31:0] next_restart;

    reg              s3_valid, s4_valid, s5_valid;
    reg              s2_send,  s3_send;
    reg              s2_muted;
    reg  [4:0]       s2_flow,  s3_flow,  s4_flow,  s5_flow;
    reg  [S_COLS-1:0] s2_state;
    reg  [31:0]      s2_start;

    reg  [95:32] s3_next;
    reg  [95:0] s3_fstart;
    reg  [32:0] s3_next_low, s3_fstart_low;
    reg  [63:0] s3_spacing_high, s3_period_high;
    reg         s3_last_frag, s3_frame_end;
    reg  [15:0] s3_frame, s3_seq;
    reg  [11:0] s3_line;
    reg  [3:0]  s3_frag, s3_km1;
    reg  [12:0] s3_cols_full, s3_cols_last;

    reg  [S_BITS-1:0] s4_word, s5_word;
    reg               s4_at_start, s5_at_start;
    reg  [2:0]        s5_class;
    reg  [9:0]        s5_count;
    reg               s5_ready;
    reg               s5_late;                  // the skip's filing against the late boundary

    // stage 2
    wire [15:0] s2_seq       = s2_state[S_SEQ +: 16];
    wire [31:0] s2_tag       = {s2_state[S_FRAME +: 16], s2_state[S_LINE +: 12], s2_state[S_FRAG +: 4]};
    wire [3:0]  s2_km1       = param_hold[P_KM1 +: 4];
    wire [11:0] s2_lines     = param_hold[P_LINES +: 12];
    wire        s2_last_frag = s2_state[S_FRAG +: 4] == s2_km1;
    wire        s2_last_line = s2_state[S_LINE +: 12] == s2_lines;

    // stage 3
    wire [63:0] s3_next_high   = s3_next[95:32]   + s3_spacing_high + {63'd0, s3_next_low[32]};
    wire [63:0] s3_fstart_high = s3_fstart[95:32] + s3_period_high  + {63'd0, s3_fstart_low[32]};
    wire [95:0] s3_fstart_sum  = {s3_fstart_high, s3_fstart_low[31:0]};
    wire [95:0] s3_next_new    = s3_frame_end ? s3_fstart_sum : {s3_next_high, s3_next_low[31:0]};
    wire [95:0] s3_fstart_new  = s3_frame_end ? s3_fstart_sum : s3_fstart;
    wire [3:0]  s3_frag_new    = s3_last_frag ? 4'd0 : s3_frag + 4'd1;
    wire [11:0] s3_line_new    = s3_frame_end ? 12'd0 : s3_last_frag ? s3_line + 12'd1 : s3_line;
    wire [15:0] s3_frame_new   = s3_frame + {15'd0, s3_frame_end};
    wire [15:0] s3_seq_new     = s3_seq + {15'd0, s3_send};
    wire [12:0] s3_cols_new    = s3_frag_new == s3_km1 ? s3_cols_last : s3_cols_full;

    // A commit that stops or restarts a flow drops its advance in flight
    function flow_cut;
        input [4:0] which;
        flow_cut = apply_commit && (!next_enable[which] || next_restart[which]);
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            rotate   <= 5'd0;
        end else begin
            s2_valid <= adv_send_start || adv_skip_start;
            s3_valid <= s2_valid && !flow_cut(s2_flow);
            s4_valid <= s3_valid && !flow_cut(s3_flow);
            s5_valid <= s4_valid;
            if (adv_send_start)
                rotate <= send_pick + 5'd1;
        end

    always @(posedge clk) begin
        // stage 1: state read, parameters registered
        s2_send  <= adv_send_start;
        s2_flow  <= adv_flow;
        s2_state <= adv_flow[4] ? state_high_hold[S_COLS-1:0] : state_low_hold[S_COLS-1:0];
        s2_cols  <= adv_flow[4] ? state_high_hold[S_COLS +: 13] : state_low_hold[S_COLS +: 13];
        s2_start <= start_col;
        s2_muted <= muted_snap[adv_flow];

        // stage 2: low words of both sums
        s3_send         <= s2_send;
        s3_flow         <= s2_flow;
        s3_next         <= s2_state[95:32];
        s3_fstart       <= s2_state[S_FSTART +: 96];
        s3_next_low     <= {1'b0, s2_state[31:0]} + {1'b0, param_hold[31:0]};
        s3_fstart_low   <= {1'b0, s2_state[S_FSTART +: 32]} + {1'b0, param_hold[P_PERIOD +: 32]};
        s3_spacing_high <= {32'd0, param_hold[63:32]};
        s3_period_high  <= {32'd0, param_hold[P_PERIOD+32 +: 32]};
        s3_last_frag    <= s2_last_frag;
        s3_frame_end    <= s2_last_frag && s2_last_line;
        s3_frame        <= s2_state[S_FRAME +: 16];
        s3_line         <= s2_state[S_LINE +: 12];
        s3_frag         <= s2_state[S_FRAG +: 4];
        s3_seq          <= s2_seq;
        s3_km1          <= s2_km1;
        s3_cols_full    <= param_hold[P_COLSF +: 13];
        s3_cols_last    <= param_hold[P_COLSL +: 13];

        // stage 3: high words and the new position
        s4_flow     <= s3_flow;
        s4_word     <= {s3_cols_new, s3_seq_new, s3_frag_new, s3_line_new, s3_frame_new,
                        s3_fstart_new, s3_next_new};
        s4_at_start <= s3_frag_new == 4'd0 && s3_line_new == 12'd0;

        // stage 4: classified against the slot of the filing, and the ready bit
        s5_flow     <= s4_flow;
        s5_word     <= s4_word;
        s5_at_start <= s4_at_start;
        s5_class    <= class_state(s4_word[95:39]);
        s5_count    <= class_count(s4_word[95:39]);
        s5_late     <= after17(late_base, s4_word[48:32]);
    end

    // Classification of a flow by the bucket of its next send, from three parallel
    // comparisons with thresholds set once a slot, so no subtraction is followed
    // by a zero test.
    function [2:0] class_state;
        input [56:0] bucket;
        begin
            if (!after57(bucket, bucket_now))
                class_state = ST_CSET;
            else if (after57(bucket, bucket_far))
                class_state = ST_FAR;
            else
                class_state = ST_WAIT;
        end
    endfunction

    function [9:0] class_count;
        input [56:0] bucket;
        begin
            if (after57(bucket, bucket_now))
                class_count = 10'd0;
            else if (after57(bucket_sat, bucket))
                class_count = 10'd512;
            else
                class_count = bucket[9:0] - bucket_now[9:0];
        end
    endfunction

    // ---------------------------------------------------------------------------------
    // DECISION RECORDS
    // ---------------------------------------------------------------------------------
    reg                 out_we;
    reg  [DEC_BITS-1:0] out_wdata;
    reg  [DEC_BITS-1:0] out_mem [0:15];
    reg  [3:0]          out_wr_ptr, out_rd_ptr;
    reg  [4:0]          out_count;
    wire                out_take = rec_valid && rec_ready;
    reg                 commit_record;
    reg                 refused_record;         // the commit of this record was refused
    wire                restart_record;         // engine restarts a flow after a reset
    wire [4:0]          restart_flow;
    wire [15:0]         restart_frame;

    always @(posedge clk)
        if (out_we)
            out_mem[out_wr_ptr] <= out_wdata;

    assign rec_valid = out_count != 5'd0;
    assign rec_data  = out_mem[out_rd_ptr];

    always @(*) begin
        out_we    = 1'b0;
        out_wdata = {DEC_BITS{1'b0}};
        if (at_phase[0] && commit_record) begin
            out_we    = 1'b1;
            out_wdata = {KIND_COMMIT, 1'b0, refused_record, 5'd0, bank_reg, 16'd0, 32'd0, 32'd0, 64'd0};
        end else if (s2_valid) begin
            out_we    = 1'b1;
            out_wdata = {s2_send ? KIND_SEND : KIND_SKIP, 1'b0, !s2_send && s2_muted, s2_flow, bank_reg,
                         s2_seq, s2_tag, s2_send ? s2_start : 32'd0, s2_state[95:32]};
        end else if (restart_record) begin
            out_we    = 1'b1;
            out_wdata = {KIND_RESTART, 2'd0, restart_flow, bank_reg, 16'd0, restart_frame, 16'd0,
                         32'd0, 64'd0};
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_wr_ptr     <= 4'd0;
            out_rd_ptr     <= 4'd0;
            out_count      <= 5'd0;
            dec_room       <= 1'b0;
            send_ok        <= 1'b0;
            stat_send      <= 1'b0;
            stat_skip_late <= 1'b0;
            stat_skip_mute <= 1'b0;
            stat_stall     <= 1'b0;
        end else begin
            // Records made while the core is in reset are dropped, and so are those
            // still queued when it went, because the core has lost their context.
            if (!rec_link_up) begin
                out_wr_ptr <= 4'd0;
                out_rd_ptr <= 4'd0;
                out_count  <= 5'd0;
            end else begin
                if (out_we)
                    out_wr_ptr <= out_wr_ptr + 4'd1;
                if (out_take)
                    out_rd_ptr <= out_rd_ptr + 4'd1;
                out_count <= out_count + {4'd0, out_we} - {4'd0, out_take};
            end
            if (at_phase[2]) begin
                dec_room <= out_count <= 5'd10;
                send_ok  <= time_valid && !paused && send_room && out_count <= 5'd10;
            end
            stat_send      <= s2_valid && s2_send;
            stat_skip_late <= s2_valid && !s2_send && !s2_muted;
            stat_skip_mute <= s2_valid && !s2_send && s2_muted;
            stat_stall     <= at_phase[2] && out_count > 5'd10;
        end

    // ---------------------------------------------------------------------------------
    // RECEIVER CHARGE
    // ---------------------------------------------------------------------------------
    reg  [31:0] charge_low;
    reg  [63:0] charged;
    reg         send_taken;

    always @(posedge clk or posedge rst)
        if (rst) begin
            charge_low  <= 32'd0;
            charged     <= 64'd0;
            send_taken  <= 1'b0;
        end else begin
            if (at_phase[11])
                charge_low <= tb_hold;
            if (at_phase[9])
                send_taken <= adv_send_start;
            if (at_phase[0])
                charged <= send_taken ? {tb_hold, charge_low} : 64'd0;
        end

    // ---------------------------------------------------------------------------------
    // SCAN OF A TABLE BANK
    // ---------------------------------------------------------------------------------
    // A commit request scans the shadow bank: advance parameters, enables, masks and
    // the tolerance check. After a reset the active bank is scanned the same way.
    localparam [2:0] SC_IDLE = 3'd0, SC_READ = 3'd1, SC_CALC = 3'd2, SC_LAST = 3'd3,
                     SC_COLS = 3'd4, SC_WRITE = 3'd5, SC_TOL = 3'd6, SC_DONE = 3'd7;

    reg  [2:0]  scan_state;
    reg         scan_reset;                     // scanning the active bank after a reset
    reg         scan_bank;
    reg  [4:0]  scan_flow;
    reg  [3:0]  scan_issue;
    reg         scan_back_valid, scan_held_valid;
    reg         scan_back_second, scan_held_second;
    reg  [3:0]  scan_back, scan_held;
    reg  [31:0] scan_word [0:10];
    reg  [63:0] scan_union;
    reg  [3:0]  scan_group;
    reg  [1:0]  next_card [0:31];
    reg         req_pending;
    reg  [63:0] req_time;
    reg         armed;
    reg  [63:0] armed_time;
    reg         commit_next;
    reg         reset_apply;
    reg  [14:0] scan_product;
    reg  [15:0] scan_last;                      // payload of the last fragment
    reg  [12:0] scan_cols_full;
    reg  [12:0] scan_cols_last;
    reg         mask_we;
    reg  [63:0] mask_wdata;
    reg  [4:0]  mask_flow;

    wire         scan_target = scan_reset ? bank_reg : scan_bank;
    wire [127:0] tol_data;
    reg  [127:0] tol_hold;                      // tolerances of one group, reduced over three cycles
    reg  [7:0]   tol_union;
    reg  [63:0]  tol_pairs;
    reg  [31:0]  tol_quads;
    reg  [2:0]   tol_stage;                     // a group in each reduction stage
    reg  [15:0]  tol_least;                     // least tolerance of an enabled flow's receiver
    reg  [15:0]  armed_least;
    wire [2:0]   tol_group = scan_group[2:0];
    wire         tol_phase = at_phase[11] || (|at_phase[2:0]);
    wire         restarts_left;

    // Word order: control, format, sizes, lines, period, spacing, masks, old control
    function [3:0] scan_field;
        input [3:0] index;
        case (index)
            4'd4:    scan_field = 4'd9;
            4'd5:    scan_field = 4'd10;
            4'd6:    scan_field = 4'd11;
            4'd7:    scan_field = 4'd12;
            4'd8:    scan_field = 4'd13;
            4'd9:    scan_field = 4'd14;
            4'd10:   scan_field = 4'd0;
            default: scan_field = index;
        endcase
    endfunction

    function [9:0] scan_address;
        input [3:0] index;
        scan_address = {index == 4'd10 ? bank_reg : scan_target, scan_flow, scan_field(index)};
    endfunction

    // verilator lint_off UNUSEDSIGNAL
    function [12:0] packet_cols;              // ceil((P + 38) / 16) + 1
        input [15:0] payload;
        reg   [16:0] sum;                     // low bits dropped by the division
        begin
            sum = {1'b0, payload} + 17'd53;
            packet_cols = sum[16:4] + 13'd1;
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    wire [3:0]  sw_km1     = scan_word[1][19:16] - 4'd1;
    wire [10:0] sw_full    = scan_word[2][10:0];
    wire [15:0] sw_line    = scan_word[2][31:16];
    wire [11:0] sw_lines   = scan_word[3][11:0] - 12'd1;
    wire        sw_enable  = scan_word[0][0];
    wire        sw_old_en  = scan_word[10][0];
    wire        sw_restart = sw_enable && (scan_reset || !sw_old_en || scan_word[0][15:8] != scan_word[10][15:8]);
    wire [63:0] sw_mask    = {scan_word[9], scan_word[8]};

    // Port A reads one word a cycle unless the host writes, port B a second one
    // outside the charge reads of phases 9 and 10.
    wire scan_first  = scan_state == SC_READ && scan_issue <= 4'd10 && !tbl_we;
    wire scan_second = scan_first && scan_issue <= 4'd9 && !at_phase[9] && !at_phase[10];

    wire [9:0] engine_table_addr;

    always @(*) begin
        ta_we   = tbl_we;
        ta_addr = {~bank_reg, tbl_addr};
        if (!tbl_we)
            ta_addr = scan_first ? scan_address(scan_issue) : engine_table_addr;

        tb_addr = {bank_reg, (at_phase[9] ? send_pick : s2_flow), (at_phase[9] ? 4'd13 : 4'd14)};
        if (scan_second)
            tb_addr = scan_address(scan_issue + 4'd1);
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            scan_state       <= SC_READ;
            scan_reset       <= 1'b1;
            scan_bank        <= 1'b0;
            scan_flow        <= 5'd0;
            scan_issue       <= 4'd0;
            scan_back_valid  <= 1'b0;
            scan_back_second <= 1'b0;
            scan_back        <= 4'd0;
            scan_held_valid  <= 1'b0;
            scan_held_second <= 1'b0;
            scan_held        <= 4'd0;
            scan_union       <= 64'd0;
            scan_group       <= 4'd0;
            next_enable      <= 32'd0;
            next_restart     <= 32'd0;
            req_pending      <= 1'b0;
            req_time         <= 64'd0;
            armed            <= 1'b0;
            armed_time       <= 64'd0;
            armed_least      <= 16'hffff;
            reset_apply      <= 1'b0;
            param_we         <= 1'b0;
            param_waddr      <= 6'd0;
            param_wdata      <= {P_BITS{1'b0}};
            mask_we          <= 1'b0;
            mask_flow        <= 5'd0;
            mask_wdata       <= 64'd0;
            scan_product     <= 15'd0;
            scan_last        <= 16'd0;
            scan_cols_full   <= 13'd0;
            scan_cols_last   <= 13'd0;
            tol_stage        <= 3'd0;
            tol_least        <= 16'hffff;
            for (scan_index = 0; scan_index < 32; scan_index = scan_index + 1)
                next_card[scan_index] <= 2'd0;
            for (scan_index = 0; scan_index < 11; scan_index = scan_index + 1)
                scan_word[scan_index] <= 32'd0;
        end else begin
            reset_apply      <= 1'b0;
            param_we         <= 1'b0;
            mask_we          <= 1'b0;
            scan_back_valid  <= scan_first;
            scan_back_second <= scan_second;
            scan_back        <= scan_issue;
            scan_held_valid  <= scan_back_valid;
            scan_held_second <= scan_back_second;
            scan_held        <= scan_back;
            if (scan_held_valid)
                scan_word[scan_held] <= ta_hold;
            if (scan_held_second)
                scan_word[scan_held + 4'd1] <= tb_hold;

            if (commit_req) begin
                req_pending <= 1'b1;
                req_time    <= commit_time;
            end

            case (scan_state)
                SC_IDLE:
                    if (req_pending && !commit_next && !restarts_left) begin
                        req_pending <= 1'b0;
                        armed       <= 1'b0;
                        scan_state  <= SC_READ;
                        scan_reset  <= 1'b0;
                        scan_bank   <= ~bank_reg;
                        scan_flow   <= 5'd0;
                        scan_issue  <= 4'd0;
                        scan_union  <= 64'd0;
                        tol_least   <= 16'hffff;
                    end
                SC_READ: begin
                    if (scan_first)
                        scan_issue <= scan_issue + (scan_second ? 4'd2 : 4'd1);
                    if ((scan_held_valid && scan_held == 4'd10) || (scan_held_second && scan_held == 4'd9))
                        scan_state <= SC_CALC;
                end
                SC_CALC: begin
                    scan_product   <= sw_km1 * sw_full;
                    scan_cols_full <= packet_cols({5'd0, sw_full});
                    scan_state     <= SC_LAST;
                end
                SC_LAST: begin
                    scan_last  <= sw_line - {1'b0, scan_product};
                    scan_state <= SC_COLS;
                end
                SC_COLS: begin
                    scan_cols_last <= packet_cols(scan_last);
                    scan_state     <= SC_WRITE;
                end
                SC_WRITE: begin
                    param_we    <= 1'b1;
                    param_waddr <= {scan_target, scan_flow};
                    param_wdata <= {scan_cols_last, scan_cols_full, sw_lines, sw_km1,
                                    scan_word[4], scan_word[5], scan_word[6], scan_word[7]};
                    mask_we     <= 1'b1;
                    mask_flow   <= scan_flow;
                    mask_wdata  <= sw_mask;
                    next_enable[scan_flow]  <= sw_enable;
                    next_restart[scan_flow] <= sw_restart;
                    next_card[scan_flow]    <= scan_word[0][2:1];
                    if (sw_enable)
                        scan_union <= scan_union | sw_mask;
                    scan_issue <= 4'd0;
                    scan_flow  <= scan_flow + 5'd1;
                    if (scan_flow == 5'd31) begin
                        scan_group <= 4'd0;
                        scan_state <= scan_reset ? SC_DONE : SC_TOL;
                    end else begin
                        scan_state <= SC_READ;
                    end
                end
                // The least tolerance is kept rather than a verdict, so that tau_min
                // is compared when the commit is due. A group is read in each
                // cycle that the pass leaves the memories free.
                SC_TOL: begin
                    tol_stage <= {tol_stage[1:0], tol_phase && scan_group <= 4'd7};
                    if (tol_phase && scan_group <= 4'd7)
                        scan_group <= scan_group + 4'd1;
                    if (tol_stage[2])
                        tol_least <= least(tol_least, least(tol_quads[15:0], tol_quads[31:16]));
                    if (scan_group == 4'd8 && tol_stage == 3'd0)
                        scan_state <= SC_DONE;
                end
                SC_DONE: begin
                    scan_state <= SC_IDLE;
                    if (scan_reset) begin
                        reset_apply <= 1'b1;
                    end else begin
                        armed       <= 1'b1;
                        armed_time  <= req_time;
                        armed_least <= tol_least;
                    end
                end
                default: scan_state <= SC_IDLE;
            endcase

            if (commit_next && slot_end)
                armed <= 1'b0;
        end

    // Least tolerance of a group, unused receivers counting as the largest. The group
    // is taken every cycle, without an enable, and tol_stage marks the valid ones.
    integer pair;
    always @(posedge clk) begin
        tol_hold  <= tol_data;
        tol_union <= scan_union[{scan_group[2:0], 3'd0} +: 8];
        for (pair = 0; pair < 4; pair = pair + 1)
            tol_pairs[16*pair +: 16] <= least(tol_union[2*pair]     ? tol_hold[32*pair +: 16]      : 16'hffff,
                                              tol_union[2*pair + 1] ? tol_hold[32*pair + 16 +: 16] : 16'hffff);
        tol_quads <= {least(tol_pairs[63:48], tol_pairs[47:32]), least(tol_pairs[31:16], tol_pairs[15:0])};
    end

    function [15:0] least;
        input [15:0] a;
        input [15:0] b;
        least = a < b ? a : b;
    endfunction

    // Commit decision for the next slot at phase 2, so the limiter can take the new
    // tolerances for the next slot's conformance. The commit time is compared in
    // phase 1 with both candidate sums of the adder and with a load, each in 32-bit
    // halves (the high half with and without the low half's borrow), and phase 2
    // picks by the borrows and the carry. A refused commit reaches its slot like a
    // taken one, but swaps nothing.
    reg [2:0] reach_load, reach_high, reach_carried;    // {borrow, high reached, high reached with borrow}
    wire      load_reached    = reach_load[2] ? reach_load[0] : reach_load[1];
    wire      high_reached    = reach_high[2] ? reach_high[0] : reach_high[1];
    wire      carried_reached = reach_carried[2] ? reach_carried[0] : reach_carried[1];
    reg commit_short;                           // an enabled flow's receiver is below tau_min
    reg commit_swap;
    always @(posedge clk or posedge rst)
        if (rst) begin
            commit_next    <= 1'b0;
            commit_swap    <= 1'b0;
            commit_record  <= 1'b0;
            refused_record <= 1'b0;
            commit_taken   <= 1'b0;
            commit_refused <= 1'b0;
            commit_short   <= 1'b0;
            reach_load     <= 3'd0;
            reach_high     <= 3'd0;
            reach_carried  <= 3'd0;
        end else begin
            commit_taken   <= 1'b0;
            commit_refused <= 1'b0;
            if (at_phase[1]) begin
                reach_load    <= reached(t_loaded);
                reach_high    <= reached({t_next_high, t_next_low[47:32]});
                reach_carried <= reached({t_next_carried, t_next_low[47:32]});
                commit_short  <= armed_least < tau_min;
            end
            if (at_phase[2]) begin
                commit_next <= armed && (t_next_load ? load_reached :
                                         time_valid && (t_next_low[48] ? carried_reached : high_reached));
                commit_swap <= armed && !commit_short &&
                               (t_next_load ? load_reached :
                                time_valid && (t_next_low[48] ? carried_reached : high_reached));
            end
            if (slot_end) begin
                commit_record  <= commit_next;
                refused_record <= commit_next && !commit_swap;
                commit_next    <= 1'b0;
                commit_swap    <= 1'b0;
            end
            if (at_phase[0] && commit_record) begin
                commit_record  <= 1'b0;
                commit_taken   <= !refused_record;
                commit_refused <= refused_record;
            end
        end

    assign apply_commit = slot_end && commit_swap;

    // time at or after the commit time, in halves: {low borrow, high at or after, high
    // at or after with the borrow}
    // verilator lint_off UNUSEDSIGNAL
    function [2:0] reached;
        input [63:0] time_ns;
        reg   [32:0] low;
        reg   [31:0] high, high_borrowed;
        begin
            low           = {1'b0, time_ns[31:0]} - {1'b0, armed_time[31:0]};
            high          = time_ns[63:32] - armed_time[63:32];
            high_borrowed = time_ns[63:32] - armed_time[63:32] - 32'd1;
            reached       = {low[32], !high[31], !high_borrowed[31]};
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // The bank follows the core's through the reset and the first cycle after it
    reg bank_take;
    always @(posedge clk or posedge rst)
        if (rst)
            bank_take <= 1'b1;
        else
            bank_take <= 1'b0;

    always @(posedge clk)
        if (bank_take)
            bank_reg <= reset_bank;
        else if (apply_commit)
            bank_reg <= ~bank_reg;

    // ---------------------------------------------------------------------------------
    // ENGINE
    // ---------------------------------------------------------------------------------
    // Files flows outside the advance: restarts (reading the first start, and after a
    // reset stepping it by whole periods up to the current time), flows to be filed
    // again after a time jump, and one flow beyond the horizon per slot. It files at
    // most one flow a slot, at phase 5. Its masks of flows to restart or refile are
    // registered, with the lowest flow of each, and it rests two cycles after each
    // filing so it never acts on a stale one.
    localparam [3:0] E_IDLE = 4'd0, E_READ = 4'd1, E_PARAM = 4'd2, E_ITER_A = 4'd3,
                     E_ITER_B = 4'd4, E_ITER_C = 4'd5, E_WRITE = 4'd6, E_LOAD = 4'd7,
                     E_CALC = 4'd8, E_FILE = 4'd9, E_REST = 4'd10, E_REST2 = 4'd11,
                     E_TAKE = 4'd12;

    reg  [3:0]  e_state;
    reg  [4:0]  e_flow;
    reg         e_reset_mode;
    reg  [2:0]  e_issue;
    reg         e_back_valid, e_held_valid;
    reg  [2:0]  e_back, e_held_index;
    reg  [95:0] e_next;
    reg  [15:0] e_frame;
    reg  [63:0] e_period;
    reg  [12:0] e_cols;
    reg         e_param_ok;                     // parameters fetched during the table reads
    reg  [1:0]  e_age;                          // cycles in the table reads, up to 2
    reg  [48:0] e_sum_low;
    reg  [95:0] e_sum;
    reg         e_behind;
    reg  [2:0]  e_class;
    reg  [9:0]  e_count;
    reg  [4:0]  far_pointer;
    reg         far_check;
    reg         param_engine;                   // param_rdata was addressed by the engine
    reg         param_engine_held;              // and param_hold holds it

    // The masks lag the flow states by a cycle and their summary by two, so they are
    // trusted only three cycles after a commit or reset scan changes the states.
    reg  [31:0] restart_mask, refile_mask;
    reg         restart_any, refile_any;
    reg  [4:0]  restart_pick, refile_pick;
    reg  [1:0]  settle;
    always @(posedge clk or posedge rst)
        if (rst) begin
            restart_mask <= 32'd0;
            refile_mask  <= 32'd0;
            restart_any  <= 1'b0;
            refile_any   <= 1'b0;
            restart_pick <= 5'd0;
            refile_pick  <= 5'd0;
            settle       <= 2'd3;
        end else begin
            for (flow_mask = 0; flow_mask < 32; flow_mask = flow_mask + 1) begin
                restart_mask[flow_mask] <= flow_state[flow_mask] == ST_RESTART;
                refile_mask[flow_mask]  <= flow_state[flow_mask] == ST_REFILE;
            end
            restart_any  <= |restart_mask;
            refile_any   <= |refile_mask;
            restart_pick <= lowest(restart_mask);
            refile_pick  <= lowest(refile_mask);
            if (apply_commit || reset_apply)
                settle <= 2'd3;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
        end

    assign restarts_left = restart_any || settle != 2'd0;

    // Lowest set bit: isolated by the carry chain, then encoded by OR trees
    function [4:0] lowest;
        input [31:0] bits;
        reg   [31:0] single;
        integer b;
        begin
            single = bits & (~bits + 32'd1);
            lowest = 5'd0;
            for (b = 0; b < 32; b = b + 1)
                lowest = lowest | ({5{single[b]}} & b[4:0]);
        end
    endfunction

    function [3:0] engine_field;
        input [2:0] index;
        case (index)
            3'd0:    engine_field = 4'd6;
            3'd1:    engine_field = 4'd7;
            3'd2:    engine_field = 4'd8;
            default: engine_field = 4'd3;
        endcase
    endfunction

    wire engine_table_read = e_state == E_READ && e_issue <= 3'd3 && !tbl_we && scan_state == SC_IDLE;
    assign engine_table_addr = {bank_reg, e_flow, engine_field(e_issue)};

    wire        e_state_read  = !at_phase[8] && !at_phase[9];
    // A restart after a reset also writes a RESTART record, so it keeps to phases
    // 3 to 9, clear of the other records, and waits for room in the queue.
    reg         e_state_write;                  // this cycle may write the state, decided a cycle ahead
    wire        e_write_now   = e_state == E_WRITE && e_state_write;

    always @(posedge clk or posedge rst)
        if (rst)
            e_state_write <= 1'b0;
        else
            e_state_write <= e_reset_mode ? |at_phase[8:2] && dec_room : !at_phase[0] && !at_phase[1];

    assign restart_record = e_write_now && e_reset_mode;
    assign restart_flow   = e_flow;
    assign restart_frame  = e_frame;
    wire        e_file_now    = e_state == E_FILE;

    always @(posedge clk or posedge rst)
        if (rst) begin
            e_state      <= E_IDLE;
            e_flow       <= 5'd0;
            e_reset_mode <= 1'b0;
            e_issue      <= 3'd0;
            e_back_valid <= 1'b0;
            e_back       <= 3'd0;
            e_held_valid <= 1'b0;
            e_held_index <= 3'd0;
            e_next       <= 96'd0;
            e_frame      <= 16'd0;
            e_period     <= 64'd0;
            e_cols       <= 13'd0;
            e_param_ok   <= 1'b0;
            e_age        <= 2'd0;
            e_sum_low    <= 49'd0;
            e_sum        <= 96'd0;
            e_behind     <= 1'b0;
            e_class      <= ST_IDLE;
            e_count      <= 10'd0;
            far_pointer  <= 5'd0;
            far_check    <= 1'b0;
            param_engine <= 1'b0;
            param_engine_held <= 1'b0;
        end else begin
            e_back_valid <= engine_table_read;
            e_back       <= e_issue;
            e_held_valid <= e_back_valid;
            e_held_index <= e_back;
            param_engine      <= !at_phase[8] && !at_phase[9];
            param_engine_held <= param_engine;

            if (reset_apply)
                e_reset_mode <= 1'b1;
            else if (!restarts_left && e_state == E_IDLE)
                e_reset_mode <= 1'b0;


            if (at_phase[0]) begin
                far_pointer <= far_pointer + 5'd1;
                far_check   <= flow_state[far_pointer] == ST_FAR;
            end

            case (e_state)
                E_IDLE:
                    if (settle != 2'd0) begin
                        e_state <= E_IDLE;
                    end else if (time_valid && restart_any) begin
                        e_flow     <= restart_pick;
                        e_issue    <= 3'd0;
                        e_param_ok <= 1'b0;
                        e_age      <= 2'd0;
                        e_state    <= E_READ;
                    end else if (refile_any) begin
                        e_flow  <= refile_pick;
                        e_state <= E_LOAD;
                    end else if (far_check && !at_phase[0]) begin
                        e_flow    <= far_pointer - 5'd1;
                        far_check <= 1'b0;
                        e_state   <= E_LOAD;
                    end
                E_READ: begin
                    if (engine_table_read)
                        e_issue <= e_issue + 3'd1;
                    // the parameter word of this flow is in param_hold two cycles after
                    // the first read, when the engine owned the address
                    if (e_age != 2'd2)
                        e_age <= e_age + 2'd1;
                    if (param_engine_held && e_age == 2'd2) begin
                        e_period   <= param_hold[P_PERIOD +: 64];
                        e_cols     <= param_hold[P_KM1 +: 4] == 4'd0 ? param_hold[P_COLSL +: 13]
                                                                     : param_hold[P_COLSF +: 13];
                        e_param_ok <= 1'b1;
                    end
                    if (e_held_valid)
                        case (e_held_index)
                            3'd0: e_next[95:64] <= ta_hold;
                            3'd1: e_next[63:32] <= ta_hold;
                            3'd2: e_next[31:0]  <= ta_hold;
                            default: begin
                                e_frame <= ta_hold[31:16];
                                e_state <= e_param_ok ? (e_reset_mode ? E_ITER_A : E_WRITE) : E_PARAM;
                            end
                        endcase
                end
                E_PARAM:
                    if (param_engine_held) begin
                        e_period <= param_hold[P_PERIOD +: 64];
                        e_cols   <= param_hold[P_KM1 +: 4] == 4'd0 ? param_hold[P_COLSL +: 13]
                                                                   : param_hold[P_COLSF +: 13];
                        e_state  <= e_reset_mode ? E_ITER_A : E_WRITE;
                    end
                E_ITER_A: begin
                    e_sum_low <= {1'b0, e_next[47:0]} + {1'b0, e_period[47:0]};
                    e_behind  <= after64(sched_t[95:32], e_next[95:32]);
                    e_state   <= E_ITER_B;
                end
                E_ITER_B: begin
                    e_sum   <= {e_next[95:48] + {32'd0, e_period[63:48]} + {47'd0, e_sum_low[48]},
                                e_sum_low[47:0]};
                    e_state <= E_ITER_C;
                end
                E_ITER_C:
                    if (e_behind) begin
                        e_next  <= e_sum;
                        e_frame <= e_frame + 16'd1;
                        e_state <= E_ITER_A;
                    end else begin
                        e_state <= E_WRITE;
                    end
                E_WRITE:
                    if (e_state_write)
                        e_state <= E_CALC;
                E_LOAD:
                    if (e_state_read)
                        e_state <= E_TAKE;
                E_TAKE: begin
                    e_next  <= e_flow[4] ? state_high_hold[95:0] : state_low_hold[95:0];
                    e_state <= E_CALC;
                end
                E_CALC:
                    if (at_phase[4]) begin
                        e_class <= class_state(e_next[95:39]);
                        e_count <= class_count(e_next[95:39]);
                        e_state <= E_FILE;
                    end
                E_FILE:
                    e_state <= E_REST;
                E_REST:
                    e_state <= E_REST2;
                E_REST2:
                    e_state <= E_IDLE;
                default:
                    e_state <= E_IDLE;
            endcase

            if (apply_commit || reset_apply)
                e_state <= E_IDLE;
        end

    always @(*) begin
        param_low_addr  = {bank_reg, e_flow[3:0]};
        param_high_addr = {bank_reg, e_flow[3:0]};
        if (at_phase[8]) begin
            param_low_addr  = {bank_reg, send_low_half};
            param_high_addr = {bank_reg, send_high_half};
        end else if (at_phase[9]) begin
            param_low_addr  = {bank_reg, skip_pick[3:0]};
            param_high_addr = {bank_reg, skip_pick[3:0]};
        end
    end

    // the half of the held word: stage 2 of the advance in phases 10 and 11, the
    // engine otherwise, chosen a cycle ahead
    reg param_high_half;
    always @(posedge clk or posedge rst)
        if (rst)
            param_high_half <= 1'b0;
        else
            param_high_half <= (at_phase[9] || at_phase[10]) ? adv_flow[4] : e_flow[4];

    assign param_hold = param_high_half ? param_high_hold : param_low_hold;

    // ---------------------------------------------------------------------------------
    // FILING PORT AND STATE MEMORY
    // ---------------------------------------------------------------------------------
    // The advance files at phases 1 (send) and 2 (skip), the engine at phase 5
    wire        file_valid = s5_valid | e_file_now;
    wire [4:0]  file_flow  = s5_valid ? s5_flow : e_flow;
    wire [31:0] file_ns    = s5_valid ? s5_word[63:32] : e_next[63:32];
    wire [2:0]  file_class = s5_valid ? s5_class : e_class;
    wire [9:0]  file_count = s5_valid ? s5_count : e_count;
    wire        file_wheel = file_valid && file_class == ST_WAIT;

    // one-hot of the flow filed in the next cycle, decoded a cycle ahead
    reg  [31:0] file_hit;
    always @(posedge clk or posedge rst)
        if (rst)
            file_hit <= 32'd0;
        else if (s4_valid)
            file_hit <= 32'd1 << s4_flow;
        else if (e_state == E_CALC && at_phase[4])
            file_hit <= 32'd1 << e_flow;
        else
            file_hit <= 32'd0;
    wire [2:0]  file_flags = count_flags(file_count);
    wire        file_reached = t_low >= file_ns[6:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            fs_valid  <= 1'b0;
            fk_valid  <= 1'b0;
            fe_valid  <= 1'b0;
            fs_bucket <= 10'd0;
            fk_bucket <= 10'd0;
            fe_bucket <= 10'd0;
            fs_flow   <= 5'd0;
            fk_flow   <= 5'd0;
            fe_flow   <= 5'd0;
        end else begin
            if (at_phase[1]) begin
                fs_valid  <= file_wheel;
                fs_bucket <= file_ns[16:7];
                fs_flow   <= file_flow;
            end
            if (at_phase[2]) begin
                fk_valid  <= file_wheel;
                fk_bucket <= file_ns[16:7];
                fk_flow   <= file_flow;
            end
            if (at_phase[5]) begin
                fe_valid  <= file_wheel;
                fe_bucket <= file_ns[16:7];
                fe_flow   <= file_flow;
            end
        end

    always @(*) begin
        state_low_addr  = e_flow[3:0];
        state_high_addr = e_flow[3:0];
        if (at_phase[8]) begin
            state_low_addr  = send_low_half;
            state_high_addr = send_high_half;
        end else if (at_phase[9]) begin
            state_low_addr  = skip_low_held;
            state_high_addr = skip_high_held;
        end

        state_we    = 1'b0;
        state_waddr = s5_flow;
        state_wdata = s5_word;
        if (s5_valid) begin
            state_we = 1'b1;
        end else if (e_write_now) begin
            state_we    = 1'b1;
            state_waddr = e_flow;
            state_wdata = {e_cols, 16'd0, 4'd0, 12'd0, e_frame, e_next, e_next};
        end
    end

    // ---------------------------------------------------------------------------------
    // READY TAGS
    // ---------------------------------------------------------------------------------
    // A record is taken in phases 3 to 9, compared with the flow's current tag in the
    // next cycle and applied in the one after. The advance reads the newest tags in
    // phases 0 and 1 and writes the current tags in 1 and 2, so the two never meet
    // and no forwarding is needed.
    reg  [31:0] newest_mem [0:31];
    reg  [31:0] current_mem [0:31];
    reg         pop_valid;
    reg  [4:0]  pop_flow;
    reg  [31:0] pop_tag;
    reg         tag_valid;
    reg  [4:0]  tag_flow;
    reg         tag_ready;

    initial
        for (ready_index = 0; ready_index < 32; ready_index = ready_index + 1) begin
            newest_mem[ready_index]  = 32'd0;
            current_mem[ready_index] = 32'd0;
        end

    wire [31:0] s4_tag    = {s4_word[S_FRAME +: 16], s4_word[S_LINE +: 12], s4_word[S_FRAG +: 4]};
    wire [31:0] s5_tag    = {s5_word[S_FRAME +: 16], s5_word[S_LINE +: 12], s5_word[S_FRAG +: 4]};

    reg  [31:0] s4_newest;                      // read at stage 3, after every record of the slot

    always @(posedge clk) begin
        s4_newest <= newest_mem[s3_flow];
        s5_ready  <= flow_has_tag[s4_flow] && !after(s4_tag, s4_newest);
    end

    assign ready_pop = ready_valid && !rst && (|at_phase[9:3]);

    always @(posedge clk or posedge rst)
        if (rst) begin
            pop_valid <= 1'b0;
            pop_flow  <= 5'd0;
            pop_tag   <= 32'd0;
            tag_valid <= 1'b0;
            tag_flow  <= 5'd0;
            tag_ready <= 1'b0;
        end else begin
            pop_valid <= ready_pop;
            pop_flow  <= ready_data[36:32];
            pop_tag   <= ready_data[31:0];
            tag_valid <= pop_valid;
            tag_flow  <= pop_flow;
            tag_ready <= !after(current_mem[pop_flow], pop_tag);
        end

    always @(posedge clk) begin
        if (pop_valid)
            newest_mem[pop_flow] <= pop_tag;
        if (s5_valid)
            current_mem[s5_flow] <= s5_tag;
        else if (e_write_now)
            current_mem[e_flow] <= {e_frame, 16'd0};
    end

    // ---------------------------------------------------------------------------------
    // PER-FLOW UPDATES
    // ---------------------------------------------------------------------------------
    wire [9:0] delta_wide = {{7{delta[2]}}, delta};
    // The counts moved by the next slot's bucket step are formed at phase 6 and their
    // flags at phase 7, after the last filing of the slot, so phase 0 only copies.
    reg  [9:0] cnt_stepped [0:31];
    reg  [2:0] flags_stepped [0:31];
    wire [9:0] delta_ahead = {{7{delta_next[2]}}, delta_next};
    integer c;

    always @(posedge clk) begin
        if (at_phase[6])
            for (c = 0; c < 32; c = c + 1)
                cnt_stepped[c] <= count_step(flow_cnt[c], delta_ahead);
        if (at_phase[7])
            for (c = 0; c < 32; c = c + 1)
                flags_stepped[c] <= count_flags(cnt_stepped[c]);
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (u = 0; u < 32; u = u + 1) begin
                flow_state[u] <= ST_IDLE;
                flow_cnt[u]   <= 10'd0;
                flow_low[u]   <= 7'd0;
                flow_index[u] <= 10'd0;
                key_low[u]    <= 32'd0;
                flow_card[u]  <= 2'd0;
            end
            flow_wait         <= 32'd0;
            flow_start        <= 32'd0;
            cnt_negative      <= 32'd0;
            cnt_zero          <= 32'hffffffff;
            cnt_far           <= 32'd0;
            low_reached       <= 32'hffffffff;
            late_cmp          <= 32'd0;
            flow_ready        <= 32'd0;
            flow_has_tag      <= 32'd0;
            join_match_first  <= 32'd0;
            join_match_second <= 32'd0;
            mute_slot         <= 4'hf;
        end else begin
            if (slot_end)
                mute_slot <= mute | {4{~core_up}};

            for (u = 0; u < 32; u = u + 1) begin
                // time jump, and the slot's bucket step
                if (at_phase[0] && jump && (flow_state[u] == ST_WAIT || flow_state[u] == ST_CSET)) begin
                    flow_state[u] <= ST_REFILE;
                end else if (at_phase[0] && flow_state[u] == ST_CSET) begin
                    flow_cnt[u] <= cnt_stepped[u];
                    {cnt_negative[u], cnt_zero[u], cnt_far[u]} <= flags_stepped[u];
                end
                if (at_phase[0]) begin
                    low_reached[u] <= t_low >= flow_low[u];
                end

                // joins of the crossed buckets, matched a cycle ahead of the wheel data
                if (at_phase[0]) begin
                    join_match_first[u]  <= join_one && flow_state[u] == ST_WAIT && flow_index[u] == join_first;
                    join_match_second[u] <= join_two && flow_state[u] == ST_WAIT && flow_index[u] == join_second;
                end
                if (at_phase[1] && join_match_first[u] && join_hold_first[u]) begin
                    flow_state[u] <= ST_CSET;
                    flow_cnt[u]   <= 10'd1 - delta_wide;
                    {cnt_negative[u], cnt_zero[u], cnt_far[u]} <= {delta == 3'd2, delta != 3'd2, 1'b0};
                end
                if (at_phase[2] && join_match_second[u] && join_hold_second[u]) begin
                    flow_state[u] <= ST_CSET;
                    flow_cnt[u]   <= 10'd0;
                    {cnt_negative[u], cnt_zero[u], cnt_far[u]} <= 3'b010;
                end

                // late flags against the slot's boundary, the flow filed at phase 2 from its own word
                if (at_phase[2])
                    late_cmp[u] <= file_hit[u] ? s5_late : after17(late_base, key_low[u][16:0]);

                // waiting for a frame start after the card returns
                if (at_phase[3])
                    flow_wait[u] <= mute_slot[flow_card[u]] || (flow_wait[u] && !flow_start[u]);

                // ready record
                if (tag_valid && tag_flow == u[4:0]) begin
                    flow_has_tag[u] <= 1'b1;
                    flow_ready[u]   <= tag_ready;
                end

                // filing by the advance or the engine
                if (file_hit[u]) begin
                    flow_state[u] <= file_class;
                    flow_cnt[u]   <= file_count;
                    {cnt_negative[u], cnt_zero[u], cnt_far[u]} <= file_flags;
                    low_reached[u] <= file_reached;
                    flow_low[u]   <= file_ns[6:0];
                    flow_index[u] <= file_ns[16:7];
                    key_low[u]    <= file_ns;
                end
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
                    flow_card[u] <= next_card[u];
                    if (!next_enable[u])
                        flow_state[u] <= ST_IDLE;
                    else if (next_restart[u])
                        flow_state[u] <= ST_RESTART;
                end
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

    // Serial comparisons: a is after b, from the sign of the difference
    // verilator lint_off UNUSEDSIGNAL
    function after;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] d;
        begin
            d = b - a;
            after = d[31];
        end
    endfunction

    function after17;
        input [16:0] a;
        input [16:0] b;
        reg   [16:0] d;
        begin
            d = b - a;
            after17 = d[16];
        end
    endfunction

    function after57;
        input [56:0] a;
        input [56:0] b;
        reg   [56:0] d;
        begin
            d = b - a;
            after57 = d[56];
        end
    endfunction

    function after64;
        input [63:0] a;
        input [63:0] b;
        reg   [63:0] d;
        begin
            d = b - a;
            after64 = d[63];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // ---------------------------------------------------------------------------------
    // LIMITER
    // ---------------------------------------------------------------------------------
    vpkt_sched_limiter limiter (
        .clk        (clk),
        .rst        (rst),
        .at_phase   (at_phase[9:1]),
        .init       (!time_valid),
        .x          (x_col),
        .link_time  (link_time),
        .scrub      (slot[5:0]),
        .sweep      (!paused),
        .bank       (bank_reg),
        .tau_bank   (commit_swap ? ~bank_reg : bank_reg),
        .charged    (charged),
        .rx_we      (rx_we),
        .rx_addr    (rx_addr),
        .rx_wdata   (rx_wdata),
        .mask_we    (mask_we),
        .mask_flow  (mask_flow),
        .mask_wdata (mask_wdata),
        .mask_swap  (apply_commit || reset_apply),
        .tol_group  (tol_group),
        .tol_data   (tol_data),
        .blocked    (blocked)
    );

    always @(posedge clk or posedge rst)
        if (rst)
            stat_resync <= 1'b0;
        else
            stat_resync <= at_phase[0] && jump;

endmodule
