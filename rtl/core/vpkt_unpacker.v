// Line unpacker for one card: finds the flow, cuts fragments and writes them into its ring.
module vpkt_unpacker #(
    parameter [1:0] CARD = 2'd0
) (
    input             clk,
    input             rst,
    input             flush_all,      // scheduler in reset

    // CARD WORDS
    output            word_pop,
    input             word_valid,
    input      [71:0] word_data,
    input             card_up,

    // FLOW LOOKUP
    output reg        lookup_req,
    output reg        lookup_id,
    output reg [2:0]  lookup_slot,
    input             answer_valid,
    input      [1:0]  answer_card,
    input             answer_id,
    input             answer_found,
    input      [4:0]  answer_flow,
    input             answer_bank,
    input      [65:0] answer_entry,   // {K, F, L, first frame, ring base, N}
    input             flush_valid,    // commit reached, in step with the answers
    input      [31:0] flush_mask,

    // RING
    output     [4:0]  view_flow,
    input      [5:0]  view_used,      // every view seven cycles behind view_flow
    input      [4:0]  view_wr_ptr,
    input             view_wait,      // first line needed
    input             view_record,    // RESTART record needed
    input             view_entry,     // frame at or after the entry's first frame
    input             view_restart,   // frame at or after view_frame
    input      [15:0] view_frame,
    output reg        clear_wait,
    output reg        commit_valid,
    input             commit_accept,
    output reg [4:0]  commit_flow,
    output reg [4:0]  commit_slot,
    output reg [4:0]  commit_next,
    output reg [31:0] commit_tag,
    output reg [10:0] commit_length,
    output reg        commit_bank,
    output reg [12:0] commit_addr,

    // STORE WRITE PORT
    output reg        st_wr_en,
    output reg [12:0] st_wr_addr,
    output reg [71:0] st_wr_data,

    // MONITOR
    output reg        mon_valid,
    output reg [4:0]  mon_flow,
    output reg [3:0]  mon_code,
    output reg [15:0] mon_amount
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_HEAD = 2'd1;
    localparam [1:0] KIND_END  = 2'd2;

    localparam [3:0] EV_RECEIVED  = 4'd5;
    localparam [3:0] EV_RING_FULL = 4'd6;
    localparam [3:0] EV_CRC       = 4'd7;
    localparam [3:0] EV_LENGTH    = 4'd8;
    localparam [3:0] EV_WAITING   = 4'd9;

    // Synthesis recodes the state one-hot, so each state is a single flip-flop
    localparam [4:0] S_IDLE  = 5'd0;
    localparam [4:0] S_FIND  = 5'd1;
    localparam [4:0] S_DROP  = 5'd2;
    localparam [4:0] S_NOTES = 5'd3;
    localparam [4:0] S_LOOK  = 5'd16;
    localparam [4:0] S_CHECK = 5'd17;
    localparam [4:0] S_TABLE = 5'd18;
    localparam [4:0] S_SETUP = 5'd19;
    localparam [4:0] S_SIZES = 5'd20;
    localparam [4:0] S_PLAN  = 5'd21;
    localparam [4:0] S_START = 5'd22;
    localparam [4:0] S_LOAD  = 5'd23;
    localparam [4:0] S_DATA  = 5'd24;
    localparam [4:0] S_TAIL  = 5'd25;

    (* fsm_encoding = "one-hot" *)
    reg [4:0] state;

    // INPUT REGISTER
    // A word is taken only into an empty input register, which keeps the pop off
    // the realignment logic. That caps the input at one word every two cycles,
    // against one every 5.5 cycles from a full card.
    reg        in_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [71:0] in_word;               // bits 65:64 are not defined for card words
    /* verilator lint_on UNUSEDSIGNAL */
    reg        in_take;

    wire [1:0]  in_kind    = in_word[71:70];
    wire [3:0]  in_count   = in_word[69:66];
    wire [63:0] in_data    = in_word[63:0];
    wire        in_is_data = in_valid && in_kind == KIND_DATA;
    wire        in_is_head = in_valid && in_kind == KIND_HEAD;
    wire        in_is_end  = in_valid && in_kind == KIND_END;

    assign word_pop = card_up && word_valid && !in_valid;

    always @(posedge clk or posedge rst) begin
        if (rst)
            in_valid <= 1'b0;
        else if (!card_up)
            in_valid <= 1'b0;
        else if (word_pop)
            in_valid <= 1'b1;
        else if (in_take)
            in_valid <= 1'b0;
    end

    // An empty input register follows the queue's head, so its enable is a
    // register alone
    always @(posedge clk)
        if (!in_valid)
            in_word <= word_data;

    // LINE HEADER AND FLOW
    reg        line_first;
    reg [15:0] line_frame;
    reg [11:0] line_number;
    reg [15:0] line_length;
    reg        line_bank;
    reg        found;
    reg [4:0]  flow;
    reg [31:0] flow_bit;       // one-hot, so a flush is matched with an AND-OR tree
    reg [2:0]  look_wait;
    reg [2:0]  flush_recent;

    // ANSWERS
    // Every answer is registered here before it is looked at, and the flush,
    // which comes in step with the answers, is registered with it
    reg        answer_take;    // the answer to this card's pending request
    reg        taken_found;
    reg [4:0]  taken_flow;
    reg        taken_bank;
    reg [65:0] taken_entry;
    reg [31:0] taken_bit;      // the answer's flow, one-hot
    reg        taken_hit;      // the flush mask holds the answer's flow
    reg        cur_hit;        // the flush mask holds the line's flow
    reg        commit_hit;     // the flush mask holds the pending commit's flow
    reg        flush_seen;
    reg        flush_line;     // the flush takes the flow of the line
    reg        flush_commit;   // the flush takes the flow of the pending commit
    wire       taking = state == S_FIND && answer_take;

    // The flush is matched here with the flows that the line and the pending
    // commit will have in the cycle it is seen, from hits kept for each, so only
    // its outcome is registered. The mask holds from one commit to the next,
    // long before and after its flush.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            answer_take  <= 1'b0;
            flush_seen   <= 1'b0;
            flush_line   <= 1'b0;
            flush_commit <= 1'b0;
        end else begin
            answer_take  <= answer_valid && answer_card == CARD && answer_id == lookup_id
                            && lookup_req && state == S_FIND;
            flush_seen   <= flush_valid;
            flush_line   <= flush_valid && (taking ? taken_hit : cur_hit);
            flush_commit <= flush_valid && (commit_valid ? commit_hit : cur_hit);
        end
    end

    always @(posedge clk) begin
        taken_hit  <= flush_mask[answer_flow];
        cur_hit    <= taking ? taken_hit : (flush_mask & flow_bit) != 32'd0;
        commit_hit <= commit_valid ? flush_mask[commit_flow] : cur_hit;
    end

    always @(posedge clk) begin
        taken_found <= answer_found;
        taken_flow  <= answer_flow;
        taken_bit   <= 32'd1 << answer_flow;
        taken_bank  <= answer_bank;
        taken_entry <= answer_entry;
    end

    assign view_flow = flow;

    // ENTRY FIELDS
    reg [3:0]  frag_count;     // K
    reg [10:0] frag_bytes;     // F
    reg [15:0] table_length;   // L
    reg [15:0] first_frame;
    reg [12:0] ring_base;
    reg [5:0]  ring_slots;     // N
    reg [5:0]  ring_last;      // N - 1

    // LINE PLAN
    // Every word of a fragment holds eight bytes but the last, so a fragment is
    // described by its word count and the bytes in its last word. Full
    // fragments and the line's last fragment each have their own pair.
    reg [8:0]  slot_words;     // ceil(F/8)
    reg [16:0] last_bytes;     // L - (K-1)F, negative when the entry is inconsistent
    reg [4:0]  slot;
    reg [12:0] slot_addr;
    reg [2:0]  multiply_wait;
    reg [3:0]  full_tail;
    reg [3:0]  end_tail;
    reg [8:0]  end_words;
    reg        end_single;     // end_words is 1, a cycle after it
    reg        slot_single;    // slot_words is 1, a cycle after it
    reg        length_ok;      // parts of entry_good, each worked out where its inputs settle
    reg        count_ok;
    reg        ring_ok;
    reg        last_ok;
    wire       entry_good = length_ok && count_ok && ring_ok && last_ok;
    reg        waiting;

    // A restarted flow takes no line of a frame before its entry's first frame
    // or before the frame of its RESTART record, compared as serial numbers.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] entry_lead   = line_frame - first_frame;   // only the sign is used
    wire [15:0] restart_lead = line_frame - view_frame;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [8:0]  words_per_slot = {1'b0, frag_bytes[10:3]} + {8'd0, |frag_bytes[2:0]};
    wire [3:0]  lead_count     = frag_count - 4'd1;
    wire        multiply       = state == S_SETUP;
    wire [14:0] lead_bytes;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] slot_offset;   // rings stay below 8,192 words
    /* verilator lint_on UNUSEDSIGNAL */

    vpkt_times lead_times (
        .clk     (clk),
        .start   (multiply),
        .value   (frag_bytes),
        .count   ({1'b0, lead_count}),
        .product (lead_bytes)
    );

    vpkt_times slot_times (
        .clk     (clk),
        .start   (multiply),
        .value   ({2'd0, words_per_slot}),
        .count   (view_wr_ptr),
        .product (slot_offset)
    );

    // FRAGMENT CUTTING
    reg [3:0]  frag_index;
    reg        frag_is_end;    // last fragment of the line
    reg        next_is_end;
    reg [8:0]  words_left;
    reg        first_word;
    reg        last_word;
    reg [3:0]  tail_bytes;
    reg [3:0]  need_last;      // offset plus tail_bytes
    reg [12:0] frag_addr;
    reg        wraps;          // this slot is the ring's last
    reg [4:0]  next_slot;
    reg [12:0] next_addr;
    reg [1:0]  next_settle;    // next slot and address are worked out two cycles after a change
    wire       next_ready = next_settle[1];
    reg [12:0] word_addr;
    reg [2:0]  offset;         // line byte position mod 8
    reg        w0_valid;
    reg [63:0] w0;
    reg [3:0]  w0_count;
    reg        w0_full;
    reg [5:0]  space_used;     // the view and the pending commit, a cycle before space_ok
    reg        space_pending;
    reg        space_ok;
    reg [1:0]  just_committed; // space_ok does not count the new commit for two cycles
    reg [1:0]  accept_settle;  // granted commit not yet in view_used

    // The word being cut takes bytes offset to offset+chunk-1 of w0 and the
    // input word behind it
    wire [3:0]  chunk      = last_word ? tail_bytes : 4'd8;
    wire [3:0]  need       = last_word ? need_last : {1'b1, offset};

    // Both cases are tested before last_word chooses, so that the flag is one
    // gate from the emit
    wire        last_fits       = need_last <= w0_count;
    wire        input_data      = w0_full && in_is_data;
    wire        last_bytes_ok   = last_fits || input_data && {1'b0, need_last[2:0]} <= in_count;
    wire        middle_bytes_ok = offset == 3'd0 && w0_full || input_data && {1'b0, offset} <= in_count;
    wire        bytes_ok        = w0_valid && (last_word ? last_bytes_ok : middle_bytes_ok);

    // Each step is decided in one cycle and carried out in the next, from the
    // registers below, so the decision drives three flip-flops and not the
    // whole data path. That halves the cutting rate to a store word every two
    // cycles, well above the card's rate.
    reg         emit;
    reg         emit_last;     // emit of a fragment's last word
    reg         ring_full;
    reg         cut_short;
    wire        decide     = state == S_DATA && !emit && !ring_full && !cut_short;
    wire        load_w0    = decide && !w0_valid && in_is_data;
    wire        may_emit   = decide && bytes_ok
                             && (!first_word || (space_ok && just_committed == 2'd0))
                             && (!last_word || (!commit_valid && next_ready));
    wire        full_now   = decide && bytes_ok && first_word && !space_ok && just_committed == 2'd0;
    wire        short_now  = decide && !bytes_ok && in_valid && !in_is_data;
    // Byte k of the word cut is byte k + offset of w0 followed by the input word.
    // Each byte mux takes its own copy of offset, a cycle late. That is exact
    // wherever the cut word is stored, because offset changes only with an emit
    // and the next emit is at least two cycles later, so a copy has always
    // caught up by then.
    wire [63:0]  aligned;
    wire [127:0] window = {in_data, w0};

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : lane
            reg [2:0] lane_offset;

            // keep stops synthesis merging the copies
            (* keep *)
            always @(posedge clk)
                lane_offset <= offset;

            assign aligned[8*b +: 8] = window[8*b + 8*lane_offset +: 8];
        end
    endgenerate

    wire [8:0]  next_words = next_is_end ? end_words : slot_words;
    wire [3:0]  next_tail  = next_is_end ? end_tail : full_tail;

    // ABORTS
    wire        flushed = flush_all || flush_line;
    wire        in_line = found && (state == S_LOOK || state == S_CHECK || state == S_TABLE || state == S_SETUP
                                    || state == S_SIZES || state == S_PLAN || state == S_START
                                    || state == S_LOAD || state == S_DATA || state == S_TAIL);
    wire        cut_off = in_line && flushed;
    wire        commit_flushed = flush_all || flush_commit;

    // LINE OUTCOME
    // Every line of a found flow counts as received, and its errors and drop
    // reason count as well. The events wait in the note flags and leave one a
    // cycle, and the next line header is held until they have all gone. The
    // events take the flow and drop code straight from the line's registers,
    // because neither changes from the end of a line until its notes have
    // gone: the flow is set only in S_FIND and the code only in S_START and
    // S_DATA.
    reg        report;         // the line counts
    reg        table_error;    // header length or entry does not fit
    reg        drop_event;
    reg [3:0]  drop_code;
    reg        note_received;
    reg        note_crc;
    reg        note_length;
    reg        note_drop;
    wire       notes_left = note_received || note_crc || note_length || note_drop;
    wire       end_crc    = in_is_end && !in_data[0] && !in_data[1] && !in_data[2];
    wire       end_length = !in_is_end || in_data[1] || in_data[2];
    wire       line_ends  = in_is_end || in_is_head;

    always @(*) begin
        in_take = 1'b0;
        case (state)
            S_IDLE:  in_take = in_valid;
            S_NOTES: in_take = in_valid && !in_is_head;
            S_DATA:  in_take = (emit && need[3] && in_is_data) || load_w0
                               || (cut_short && in_is_end);
            S_TAIL,
            S_DROP:  in_take = in_valid && !in_is_head;
            default: in_take = 1'b0;
        endcase
    end

    // CONTROL
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_IDLE;
            lookup_req     <= 1'b0;
            lookup_id      <= 1'b0;
            found          <= 1'b0;
            look_wait      <= 3'd0;
            flush_recent   <= 3'd0;
            multiply_wait  <= 3'd0;
            w0_valid       <= 1'b0;
            next_settle    <= 2'd0;
            just_committed <= 2'd0;
            emit           <= 1'b0;
            emit_last      <= 1'b0;
            ring_full      <= 1'b0;
            cut_short      <= 1'b0;
            accept_settle  <= 2'd0;
            report         <= 1'b0;
            table_error    <= 1'b0;
            drop_event     <= 1'b0;
            note_received  <= 1'b0;
            note_crc       <= 1'b0;
            note_length    <= 1'b0;
            note_drop      <= 1'b0;
            clear_wait     <= 1'b0;
            commit_valid   <= 1'b0;
            st_wr_en       <= 1'b0;
            mon_valid      <= 1'b0;
        end else begin
            st_wr_en       <= 1'b0;
            emit           <= may_emit;
            emit_last      <= may_emit && last_word;
            ring_full      <= full_now;
            cut_short      <= short_now;
            clear_wait     <= state == S_START && entry_good && !waiting;
            just_committed <= {just_committed[0], 1'b0};
            accept_settle  <= {accept_settle[0], commit_accept};
            next_settle    <= {next_settle[0], 1'b1};

            // Line events, received first
            mon_valid <= notes_left;
            if (note_received)
                note_received <= 1'b0;
            else if (note_crc)
                note_crc <= 1'b0;
            else if (note_length)
                note_length <= 1'b0;
            else
                note_drop <= 1'b0;

            // The rings' flush follows the unpackers', so a ring is looked at
            // only once any flush that has reached this unpacker has reached it
            if (flush_seen)
                flush_recent <= 3'd7;
            else if (flush_recent != 3'd0)
                flush_recent <= flush_recent - 1'b1;

            if (commit_accept)
                commit_valid <= 1'b0;

            case (state)
                // A line's events leave before the next header is taken
                S_NOTES: begin
                    if (!notes_left)
                        state <= S_IDLE;
                end

                S_IDLE: begin
                    if (in_is_head) begin
                        report      <= 1'b0;
                        table_error <= 1'b0;
                        drop_event  <= 1'b0;
                        lookup_req  <= 1'b1;
                        lookup_id   <= !lookup_id;
                        state       <= S_FIND;
                    end
                end

                // The answer carries the bank it was looked up in. A commit that
                // comes after it reaches this unpacker after it, and is met below.
                S_FIND: begin
                    if (answer_take) begin
                        found      <= taken_found;
                        lookup_req <= 1'b0;
                        look_wait  <= 3'd0;
                        state      <= S_LOOK;
                    end
                end

                // The ring's views of the new flow arrive seven cycles later
                S_LOOK: begin
                    look_wait <= flush_recent != 3'd0 ? 3'd0 : look_wait + 1'b1;
                    if (look_wait == 3'd6 && flush_recent == 3'd0)
                        state <= S_CHECK;
                end

                S_CHECK: begin
                    report <= found;
                    state  <= found ? S_TABLE : S_DROP;
                end

                // The last fragment of the line before must be in the ring, so
                // that the write pointer read next is current
                S_TABLE: begin
                    if (!commit_valid && accept_settle == 2'd0)
                        state <= S_SETUP;
                end

                S_SETUP: begin
                    multiply_wait <= 3'd0;
                    state         <= S_SIZES;
                end

                S_SIZES: begin
                    multiply_wait <= multiply_wait + 1'b1;
                    if (multiply_wait == 3'd5)
                        state <= S_PLAN;
                end

                S_PLAN: state <= S_START;

                // A line whose length disagrees with the entry is not taken, so
                // it leaves any wait as it was
                S_START: begin
                    if (!entry_good) begin
                        table_error <= 1'b1;
                        state       <= S_DROP;
                    end else if (waiting) begin
                        drop_event <= 1'b1;
                        state      <= S_DROP;
                    end else begin
                        state <= S_LOAD;
                    end
                end

                // The cutting registers are loaded in a state of their own, so
                // their enables come from the state register alone
                S_LOAD: begin
                    next_settle <= 2'd0;
                    w0_valid    <= 1'b0;
                    state       <= S_DATA;
                end

                S_DATA: begin
                    if (emit) begin
                        st_wr_en <= 1'b1;
                        if (need[3])
                            w0_valid <= in_is_data;
                        if (emit_last) begin
                            commit_valid   <= 1'b1;
                            just_committed <= 2'b01;
                            next_settle    <= 2'd0;
                            if (frag_is_end)
                                state <= S_TAIL;
                        end
                    end else if (load_w0) begin
                        w0_valid <= 1'b1;
                    end else if (ring_full) begin
                        drop_event <= 1'b1;
                        state      <= S_DROP;
                    end else if (cut_short) begin
                        note_received <= 1'b1;
                        note_crc      <= end_crc;
                        note_length   <= 1'b1;
                        state         <= S_NOTES;
                    end
                end

                // A header in place of the END means the line was cut off
                S_TAIL: begin
                    if (line_ends) begin
                        note_received <= 1'b1;
                        note_crc      <= end_crc;
                        note_length   <= end_length;
                        state         <= S_NOTES;
                    end
                end

                S_DROP: begin
                    if (line_ends) begin
                        note_received <= report;
                        note_crc      <= report && end_crc;
                        note_length   <= report && (end_length || table_error);
                        note_drop     <= report && drop_event;
                        state         <= S_NOTES;
                    end
                end

                default: state <= S_IDLE;
            endcase

            // A commit that empties this flow's ring ends the line here, and the
            // rest of it is dropped but still counted. Lines met by a scheduler
            // reset are not counted at all.
            if (cut_off) begin
                report     <= !flush_all;
                drop_event <= 1'b0;
                state      <= S_DROP;
                emit       <= 1'b0;
                emit_last  <= 1'b0;
                ring_full  <= 1'b0;
                cut_short  <= 1'b0;
            end
            if (state == S_DROP && flush_all)
                report <= 1'b0;

            if (commit_valid && commit_flushed)
                commit_valid <= 1'b0;

            // Card loss drops the partial line
            if (!card_up) begin
                state        <= S_NOTES;
                lookup_req   <= 1'b0;
                commit_valid <= 1'b0;
                st_wr_en     <= 1'b0;
                emit         <= 1'b0;
                emit_last    <= 1'b0;
                ring_full    <= 1'b0;
                cut_short    <= 1'b0;
                if (in_line || (state == S_DROP && report)) begin
                    note_received <= 1'b1;
                    note_crc      <= 1'b0;
                    note_length   <= 1'b1;
                    note_drop     <= state == S_DROP && drop_event;
                end
            end
        end
    end

    // FIRST WORD
    // An empty w0 follows the input word, so its enable comes from registers
    // alone. Only a valid w0 is ever cut from or counted, so what it holds
    // while empty does not matter. An emit happens only in S_DATA.
    always @(posedge clk) begin
        if (!w0_valid || (emit && need[3])) begin
            w0       <= in_data;
            w0_count <= in_count;
            w0_full  <= in_count[3];
        end
    end

    // DATA
    always @(posedge clk) begin
        st_wr_addr <= word_addr;
        st_wr_data <= {4'd0, chunk, aligned};

        mon_flow   <= flow;
        mon_amount <= 16'd1;
        if (note_received)
            mon_code <= EV_RECEIVED;
        else if (note_crc)
            mon_code <= EV_CRC;
        else if (note_length)
            mon_code <= EV_LENGTH;
        else
            mon_code <= drop_code;

        // The used count plus the pending commit is below N, with the pending
        // commit taken in the last gate only
        space_used    <= view_used;
        space_pending <= commit_valid || accept_settle != 2'd0;
        space_ok      <= space_used < ring_slots && !(space_pending && space_used == ring_last);

        // The word counts are set in S_SETUP and S_PLAN, at least a cycle
        // before S_LOAD reads these
        end_single  <= end_words == 9'd1;
        slot_single <= slot_words == 9'd1;

        // Next slot
        wraps     <= {1'b0, slot} == ring_last;
        next_slot <= wraps ? 5'd0 : slot + 1'b1;
        next_addr <= wraps ? ring_base : frag_addr + {4'd0, slot_words};

        // The commit fields follow the fragment being cut and hold while a
        // commit is pending, which keeps them off the emit decision
        if (!commit_valid) begin
            commit_flow   <= flow;
            commit_slot   <= slot;
            commit_next   <= next_slot;
            commit_tag    <= {line_frame, line_number, frag_index};
            commit_length <= frag_is_end ? last_bytes[10:0] : frag_bytes;
            commit_bank   <= line_bank;
            commit_addr   <= frag_addr;
        end

        case (state)
            S_IDLE: begin
                if (in_is_head) begin
                    line_first  <= in_data[7];
                    line_frame  <= in_data[31:16];
                    line_number <= in_data[43:32];
                    line_length <= in_data[63:48];
                    lookup_slot <= in_data[2:0];
                end
            end

            S_FIND: begin
                if (answer_take) begin
                    flow         <= taken_flow;
                    flow_bit     <= taken_bit;
                    line_bank    <= taken_bank;
                    frag_count   <= taken_entry[65:62];
                    frag_bytes   <= taken_entry[61:51];
                    table_length <= taken_entry[50:35];
                    first_frame  <= taken_entry[34:19];
                    ring_base    <= taken_entry[18:6];
                    ring_slots   <= taken_entry[5:0];
                    ring_last    <= taken_entry[5:0] - 6'd1;
                end
            end

            S_SETUP: begin
                slot_words <= words_per_slot;
                slot       <= view_wr_ptr;
            end

            S_SIZES: begin
                length_ok <= line_length == table_length;
                count_ok  <= frag_count != 4'd0;
                ring_ok   <= ring_slots != 6'd0 && {1'b0, slot} < ring_slots;
                if (multiply_wait == 3'd5) begin
                    last_bytes <= {1'b0, table_length} - {2'b00, lead_bytes};
                    slot_addr  <= ring_base + slot_offset[12:0];
                end
            end

            S_PLAN: begin
                waiting    <= view_record || (view_wait && !line_first)
                              || (view_entry && entry_lead[15])
                              || (view_restart && restart_lead[15]);
                last_ok <= !last_bytes[16] && last_bytes != 17'd0
                           && last_bytes[15:0] <= {5'd0, frag_bytes};
                full_tail <= frag_bytes[2:0] == 3'd0 ? 4'd8 : {1'b0, frag_bytes[2:0]};
                end_tail  <= last_bytes[2:0] == 3'd0 ? 4'd8 : {1'b0, last_bytes[2:0]};
                end_words <= {1'b0, last_bytes[10:3]} + {8'd0, |last_bytes[2:0]};
            end

            S_START: begin
                if (entry_good && waiting)
                    drop_code <= EV_WAITING;
            end

            S_LOAD: begin
                frag_index  <= 4'd0;
                frag_is_end <= frag_count == 4'd1;
                next_is_end <= frag_count == 4'd2;
                words_left  <= frag_count == 4'd1 ? end_words : slot_words;
                tail_bytes  <= frag_count == 4'd1 ? end_tail : full_tail;
                need_last   <= frag_count == 4'd1 ? end_tail : full_tail;
                last_word   <= frag_count == 4'd1 ? end_single : slot_single;
                first_word  <= 1'b1;
                frag_addr   <= slot_addr;
                word_addr   <= slot_addr;
                offset      <= 3'd0;
            end

            S_DATA: begin
                if (emit) begin
                    word_addr  <= word_addr + 1'b1;
                    words_left <= words_left - 1'b1;
                    last_word  <= words_left == 9'd2;
                    first_word <= 1'b0;
                    offset     <= need[2:0];

                    if (emit_last) begin
                        frag_index  <= frag_index + 1'b1;
                        frag_is_end <= next_is_end;
                        next_is_end <= {1'b0, frag_index} + 5'd3 == {1'b0, frag_count};
                        words_left  <= next_words;
                        last_word   <= next_is_end ? end_single : slot_single;
                        first_word  <= 1'b1;
                        tail_bytes  <= next_tail;
                        need_last   <= {1'b0, need[2:0]} + next_tail;
                        slot        <= next_slot;
                        frag_addr   <= next_addr;
                        word_addr   <= next_addr;
                    end
                end else if (ring_full) begin
                    drop_code <= EV_RING_FULL;
                end
            end

            default: ;
        endcase
    end

endmodule
