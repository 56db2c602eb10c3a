// Line unpacker for one card: finds the flow, cuts fragments and writes them into its ring.
module vpkt_unpacker #(
    parameter [1:0] CARD = 2'd0
) (
    input             clk,
    input             rst,

    // CARD FIFO
    output            rd_en,
    input      [71:0] rd_data,
    input             rd_empty,
    input             card_up,

    // FLOW SEARCH, ACTIVE BANK
    input             bank,
    input      [31:0] flow_enable,
    input      [63:0] flow_card,
    input      [95:0] flow_slot,
    input             flush_all,
    input             flush_valid,
    input      [31:0] flush_mask,

    // TABLE READ
    output            table_req,
    output     [8:0]  table_addr,
    input             table_grant,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [63:0] table_data,     // only some fields of each pair are needed here
    /* verilator lint_on UNUSEDSIGNAL */

    // RING
    output     [4:0]  view_flow,
    input      [5:0]  view_used,      // two cycles behind the ring
    input      [4:0]  view_wr_ptr,    // views are three cycles behind view_flow
    input             view_wait,      // first line needed
    input             view_record,    // RESTART record needed
    input             view_entry,     // frame at or after the entry's first frame
    input             view_restart,   // frame at or after view_frame
    input      [15:0] view_frame,
    output            clear_wait,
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

    localparam [3:0] S_IDLE  = 4'd0;
    localparam [3:0] S_FIND  = 4'd1;
    localparam [3:0] S_PICK  = 4'd11;
    localparam [3:0] S_LOOK  = 4'd12;
    localparam [3:0] S_RANK  = 4'd13;
    localparam [3:0] S_CHECK = 4'd2;
    localparam [3:0] S_TABLE = 4'd3;
    localparam [3:0] S_SETUP = 4'd4;
    localparam [3:0] S_SIZES = 4'd5;
    localparam [3:0] S_PLAN  = 4'd6;
    localparam [3:0] S_START = 4'd7;
    localparam [3:0] S_DATA  = 4'd8;
    localparam [3:0] S_TAIL  = 4'd9;
    localparam [3:0] S_DROP  = 4'd10;

    reg [3:0] state;

    // INPUT REGISTER
    // The FIFO is read only into an empty input register, which keeps the read
    // enable off the realignment logic. That caps the input at one word every
    // two cycles, against one every 5.5 cycles from a full card.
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

    assign rd_en = card_up && !rd_empty && !in_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_word  <= 72'd0;
        end else if (!card_up) begin
            in_valid <= 1'b0;
        end else if (rd_en) begin
            in_valid <= 1'b1;
            in_word  <= rd_data;
        end else if (in_take) begin
            in_valid <= 1'b0;
        end
    end

    // LINE HEADER AND FLOW
    reg [2:0]  line_slot;
    reg        line_first;
    reg [15:0] line_frame;
    reg [11:0] line_number;
    reg [15:0] line_length;
    reg        line_bank;
    reg        found;
    reg [4:0]  flow;

    reg [31:0] match;
    reg [31:0] match_q;
    reg [1:0]  look_wait;
    reg [31:0] match_lowest;   // the lowest flow on this card and slot wins
    reg [4:0]  search_flow;
    integer    f;
    integer    j;
    integer    k;

    // Local copies of the active bank's entries, a cycle behind. The search
    // waits out the cycle of a commit flush, when the copies still show the
    // old bank.
    reg [31:0] on_card;
    reg [95:0] slot_copy;

    always @(posedge clk) begin
        for (f = 0; f < 32; f = f + 1)
            on_card[f] <= flow_enable[f] && flow_card[2*f +: 2] == CARD;
        slot_copy <= flow_slot;
    end

    always @(*) begin
        for (k = 0; k < 32; k = k + 1)
            match[k] = on_card[k] && slot_copy[3*k +: 3] == line_slot;
        search_flow = 5'd0;
        for (j = 0; j < 32; j = j + 1)
            if (match_lowest[j])
                search_flow = search_flow | j[4:0];
    end

    assign view_flow = flow;

    // TABLE FIELDS
    reg [1:0]  pairs_asked;
    reg [1:0]  pairs_back;
    reg [2:0]  grant_1;        // {granted, pair}
    reg [2:0]  grant_2;
    reg [2:0]  grant_3;
    reg [3:0]  frag_count;     // K
    reg [10:0] frag_bytes;     // F
    reg [15:0] table_length;   // L
    reg [15:0] first_frame;
    reg [12:0] ring_base;
    reg [5:0]  ring_slots;     // N

    assign table_req  = state == S_TABLE && pairs_asked != 2'd3;
    assign table_addr = {line_bank, flow, 1'b0, pairs_asked};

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
    reg        entry_good;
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
    reg        space_ok;
    reg        just_committed;
    reg [1:0]  accept_settle;  // granted commit not yet in view_used

    // The word being cut takes bytes offset to offset+chunk-1 of w0 and the
    // input word behind it
    wire [3:0]  chunk      = last_word ? tail_bytes : 4'd8;
    wire [3:0]  need       = last_word ? need_last : {1'b1, offset};
    wire        last_fits  = need_last <= w0_count;
    wire        w0_enough  = last_word ? last_fits : offset == 3'd0 && w0_full;
    wire        w1_enough  = w0_full && in_is_data && {1'b0, need[2:0]} <= in_count;
    wire        bytes_ok   = w0_valid && (w0_enough || w1_enough);

    // Each step is decided in one cycle and carried out in the next, from the
    // registers below, so the decision drives three flip-flops and not the
    // whole data path. That halves the cutting rate to a store word every two
    // cycles, well above the card's rate.
    reg         emit;
    reg         ring_full;
    reg         cut_short;
    wire        decide     = state == S_DATA && !emit && !ring_full && !cut_short;
    wire        load_w0    = decide && !w0_valid && in_is_data;
    wire        may_emit   = decide && bytes_ok
                             && (!first_word || (space_ok && !just_committed))
                             && (!last_word || (!commit_valid && next_ready));
    wire        full_now   = decide && bytes_ok && first_word && !space_ok && !just_committed;
    wire        short_now  = decide && !bytes_ok && in_valid && !in_is_data;
    wire [63:0] aligned    = (w0 >> {offset, 3'b000}) | (in_data << (7'd64 - {1'b0, offset, 3'b000}));

    wire [8:0]  next_words = next_is_end ? end_words : slot_words;
    wire [3:0]  next_tail  = next_is_end ? end_tail : full_tail;

    // ABORTS
    // The flow is also kept one-hot, so a flush is matched with an AND-OR tree
    reg  [31:0] flow_bit;
    wire        flushed = flush_all || (flush_valid && (flush_mask & flow_bit) != 32'd0);
    wire        in_line = found && (state == S_LOOK || state == S_CHECK || state == S_TABLE || state == S_SETUP
                                    || state == S_SIZES || state == S_PLAN || state == S_START
                                    || state == S_DATA || state == S_TAIL);

    // LINE OUTCOME
    // Every line of a found flow counts as received, and its errors and drop
    // reason count as well. The events wait in the note flags and leave one a
    // cycle, and the next line header is held until they have all gone.
    reg        report;         // the line counts
    reg        table_error;    // header length or entry does not fit
    reg        drop_event;
    reg [3:0]  drop_code;
    reg        note_received;
    reg        note_crc;
    reg        note_length;
    reg        note_drop;
    reg [3:0]  note_drop_code;
    reg [4:0]  note_flow;
    wire       notes_left = note_received || note_crc || note_length || note_drop;
    wire       end_crc    = in_is_end && !in_data[0] && !in_data[2];
    wire       end_length = !in_is_end || in_data[1] || in_data[2];

    assign clear_wait = state == S_START && entry_good && !waiting;

    always @(*) begin
        in_take = 1'b0;
        case (state)
            S_IDLE:  in_take = in_valid && !(in_is_head && notes_left);
            S_DATA:  in_take = (emit && need[3] && in_is_data) || load_w0
                               || (cut_short && in_is_end);
            S_TAIL,
            S_DROP:  in_take = in_valid && !in_is_head;
            default: in_take = 1'b0;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_IDLE;
            line_slot      <= 3'd0;
            line_first     <= 1'b0;
            line_frame     <= 16'd0;
            line_number    <= 12'd0;
            line_length    <= 16'd0;
            line_bank      <= 1'b0;
            match_q        <= 32'd0;
            match_lowest   <= 32'd0;
            look_wait      <= 2'd0;
            flow_bit       <= 32'd0;
            found          <= 1'b0;
            flow           <= 5'd0;
            pairs_asked    <= 2'd0;
            pairs_back     <= 2'd0;
            grant_1        <= 3'd0;
            grant_2        <= 3'd0;
            grant_3        <= 3'd0;
            frag_count     <= 4'd0;
            frag_bytes     <= 11'd0;
            table_length   <= 16'd0;
            first_frame    <= 16'd0;
            ring_base      <= 13'd0;
            ring_slots     <= 6'd0;
            slot_words     <= 9'd0;
            last_bytes     <= 17'd0;
            slot           <= 5'd0;
            slot_addr      <= 13'd0;
            multiply_wait  <= 3'd0;
            full_tail      <= 4'd0;
            entry_good     <= 1'b0;
            waiting        <= 1'b0;
            end_tail       <= 4'd0;
            end_words      <= 9'd0;
            frag_index     <= 4'd0;
            frag_is_end    <= 1'b0;
            next_is_end    <= 1'b0;
            words_left     <= 9'd0;
            first_word     <= 1'b0;
            last_word      <= 1'b0;
            tail_bytes     <= 4'd0;
            need_last      <= 4'd0;
            frag_addr      <= 13'd0;
            wraps          <= 1'b0;
            next_slot      <= 5'd0;
            next_addr      <= 13'd0;
            next_settle    <= 2'd0;
            word_addr      <= 13'd0;
            offset         <= 3'd0;
            w0_valid       <= 1'b0;
            w0             <= 64'd0;
            w0_count       <= 4'd0;
            w0_full        <= 1'b0;
            space_ok       <= 1'b0;
            just_committed <= 1'b0;
            emit           <= 1'b0;
            ring_full      <= 1'b0;
            cut_short      <= 1'b0;
            accept_settle  <= 2'd0;
            report         <= 1'b0;
            table_error    <= 1'b0;
            drop_event     <= 1'b0;
            drop_code      <= 4'd0;
            note_received  <= 1'b0;
            note_crc       <= 1'b0;
            note_length    <= 1'b0;
            note_drop      <= 1'b0;
            note_drop_code <= 4'd0;
            note_flow      <= 5'd0;
            commit_valid   <= 1'b0;
            commit_flow    <= 5'd0;
            commit_slot    <= 5'd0;
            commit_next    <= 5'd0;
            commit_tag     <= 32'd0;
            commit_length  <= 11'd0;
            commit_bank    <= 1'b0;
            commit_addr    <= 13'd0;
            st_wr_en       <= 1'b0;
            st_wr_addr     <= 13'd0;
            st_wr_data     <= 72'd0;
            mon_valid      <= 1'b0;
            mon_flow       <= 5'd0;
            mon_code       <= 4'd0;
            mon_amount     <= 16'd0;
        end else begin
            st_wr_en       <= 1'b0;
            emit           <= may_emit;
            ring_full      <= full_now;
            cut_short      <= short_now;
            st_wr_addr     <= word_addr;
            st_wr_data     <= {4'd0, chunk, aligned};

            // Line events, received first
            mon_valid  <= notes_left;
            mon_flow   <= note_flow;
            mon_amount <= 16'd1;
            if (note_received) begin
                mon_code      <= EV_RECEIVED;
                note_received <= 1'b0;
            end else if (note_crc) begin
                mon_code <= EV_CRC;
                note_crc <= 1'b0;
            end else if (note_length) begin
                mon_code    <= EV_LENGTH;
                note_length <= 1'b0;
            end else begin
                mon_code  <= note_drop_code;
                note_drop <= 1'b0;
            end

            just_committed <= 1'b0;
            accept_settle  <= {accept_settle[0], commit_accept};
            space_ok       <= {1'b0, view_used} + {6'd0, commit_valid || accept_settle != 2'd0}
                              < {1'b0, ring_slots};

            // Next slot
            wraps       <= {1'b0, slot} + 6'd1 == ring_slots;
            next_slot   <= wraps ? 5'd0 : slot + 1'b1;
            next_addr   <= wraps ? ring_base : frag_addr + {4'd0, slot_words};
            next_settle <= {next_settle[0], 1'b1};

            if (commit_accept)
                commit_valid <= 1'b0;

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

            // Table reads return three cycles after their grant
            grant_1 <= {table_req && table_grant, pairs_asked};
            grant_2 <= grant_1;
            grant_3 <= grant_2;
            if (table_req && table_grant)
                pairs_asked <= pairs_asked + 1'b1;
            if (grant_3[2]) begin
                pairs_back <= pairs_back + 1'b1;
                case (grant_3[1:0])
                    2'd0: frag_count <= table_data[51:48];
                    2'd1: begin
                        frag_bytes   <= table_data[10:0];
                        table_length <= table_data[31:16];
                        first_frame  <= table_data[63:48];
                    end
                    default: begin
                        ring_base  <= table_data[12:0];
                        ring_slots <= table_data[21:16];
                    end
                endcase
            end

            case (state)
                S_IDLE: begin
                    if (in_is_head && !notes_left) begin
                        line_slot   <= in_data[2:0];
                        line_first  <= in_data[7];
                        line_frame  <= in_data[31:16];
                        line_number <= in_data[43:32];
                        line_length <= in_data[63:48];
                        report      <= 1'b0;
                        table_error <= 1'b0;
                        drop_event  <= 1'b0;
                        state       <= S_FIND;
                    end
                end

                S_FIND: begin
                    match_q   <= match;
                    line_bank <= bank;
                    if (!flush_valid)
                        state <= S_RANK;
                end

                S_RANK: begin
                    match_lowest <= match_q & (~match_q + 32'd1);
                    state        <= flush_valid ? S_FIND : S_PICK;
                end

                // A flush in the middle of the search sends it round again
                S_PICK: begin
                    found     <= match_lowest != 32'd0;
                    flow      <= search_flow;
                    flow_bit  <= match_lowest;
                    look_wait <= 2'd0;
                    state     <= flush_valid ? S_FIND : S_LOOK;
                end

                // The ring's view of the new flow arrives three cycles later
                S_LOOK: begin
                    look_wait <= look_wait + 1'b1;
                    if (look_wait == 2'd1)
                        state <= S_CHECK;
                end

                S_CHECK: begin
                    pairs_asked <= 2'd0;
                    pairs_back  <= 2'd0;
                    report      <= found;
                    state       <= found ? S_TABLE : S_DROP;
                end

                // The last fragment of the line before must be in the ring, so
                // that the write pointer read next is current
                S_TABLE: begin
                    if (pairs_back == 2'd3 && !commit_valid && accept_settle == 2'd0)
                        state <= S_SETUP;
                end

                S_SETUP: begin
                    slot_words    <= words_per_slot;
                    slot          <= view_wr_ptr;
                    multiply_wait <= 3'd0;
                    state         <= S_SIZES;
                end

                S_SIZES: begin
                    multiply_wait <= multiply_wait + 1'b1;
                    if (multiply_wait == 3'd5) begin
                        last_bytes <= {1'b0, table_length} - {2'b00, lead_bytes};
                        slot_addr  <= ring_base + slot_offset[12:0];
                        state      <= S_PLAN;
                    end
                end

                S_PLAN: begin
                    waiting    <= view_record || (view_wait && !line_first)
                                  || (view_entry && entry_lead[15])
                                  || (view_restart && restart_lead[15]);
                    entry_good <= line_length == table_length && frag_count != 4'd0
                                  && !last_bytes[16] && last_bytes != 17'd0
                                  && last_bytes[15:0] <= {5'd0, frag_bytes}
                                  && ring_slots != 6'd0 && {1'b0, slot} < ring_slots;
                    full_tail <= frag_bytes[2:0] == 3'd0 ? 4'd8 : {1'b0, frag_bytes[2:0]};
                    end_tail  <= last_bytes[2:0] == 3'd0 ? 4'd8 : {1'b0, last_bytes[2:0]};
                    end_words <= {1'b0, last_bytes[10:3]} + {8'd0, |last_bytes[2:0]};
                    state     <= S_START;
                end

                // A line whose length disagrees with the entry is not taken, so
                // it leaves any wait as it was
                S_START: begin
                    if (!entry_good) begin
                        table_error <= 1'b1;
                        state       <= S_DROP;
                    end else if (waiting) begin
                        drop_event <= 1'b1;
                        drop_code  <= EV_WAITING;
                        state      <= S_DROP;
                    end else begin
                        frag_index  <= 4'd0;
                        frag_is_end <= frag_count == 4'd1;
                        next_is_end <= frag_count == 4'd2;
                        words_left  <= frag_count == 4'd1 ? end_words : slot_words;
                        tail_bytes  <= frag_count == 4'd1 ? end_tail : full_tail;
                        need_last   <= frag_count == 4'd1 ? end_tail : full_tail;
                        last_word   <= (frag_count == 4'd1 ? end_words : slot_words) == 9'd1;
                        first_word  <= 1'b1;
                        frag_addr   <= slot_addr;
                        word_addr   <= slot_addr;
                        next_settle <= 2'd0;
                        offset      <= 3'd0;
                        w0_valid    <= 1'b0;
                        state       <= S_DATA;
                    end
                end

                S_DATA: begin
                    if (emit) begin
                        st_wr_en   <= 1'b1;
                        word_addr  <= word_addr + 1'b1;
                        words_left <= words_left - 1'b1;
                        last_word  <= words_left == 9'd2;
                        first_word <= 1'b0;
                        offset     <= need[2:0];

                        if (need[3]) begin
                            w0       <= in_data;
                            w0_count <= in_count;
                            w0_full  <= in_count[3];
                            w0_valid <= in_is_data;
                        end

                        if (last_word) begin
                            commit_valid   <= 1'b1;
                            just_committed <= 1'b1;

                            frag_index  <= frag_index + 1'b1;
                            frag_is_end <= next_is_end;
                            next_is_end <= {1'b0, frag_index} + 5'd3 == {1'b0, frag_count};
                            words_left  <= next_words;
                            last_word   <= next_words == 9'd1;
                            first_word  <= 1'b1;
                            tail_bytes  <= next_tail;
                            need_last   <= {1'b0, need[2:0]} + next_tail;
                            slot        <= next_slot;
                            frag_addr   <= next_addr;
                            word_addr   <= next_addr;
                            next_settle <= 2'd0;
                            if (frag_is_end)
                                state <= S_TAIL;
                        end
                    end else if (load_w0) begin
                        w0       <= in_data;
                        w0_count <= in_count;
                        w0_full  <= in_count[3];
                        w0_valid <= 1'b1;
                    end else if (ring_full) begin
                        drop_event <= 1'b1;
                        drop_code  <= EV_RING_FULL;
                        state      <= S_DROP;
                    end else if (cut_short) begin
                        note_received <= 1'b1;
                        note_crc      <= end_crc;
                        note_length   <= 1'b1;
                        note_flow     <= flow;
                        state         <= S_IDLE;
                    end
                end

                // A header in place of the END means the line was cut off
                S_TAIL: begin
                    if (in_is_end || in_is_head) begin
                        note_received <= 1'b1;
                        note_crc      <= end_crc;
                        note_length   <= end_length;
                        note_flow     <= flow;
                        state         <= S_IDLE;
                    end
                end

                S_DROP: begin
                    if (in_is_end || in_is_head) begin
                        note_received  <= report;
                        note_crc       <= report && end_crc;
                        note_length    <= report && (end_length || table_error);
                        note_drop      <= report && drop_event;
                        note_drop_code <= drop_code;
                        note_flow      <= flow;
                        state          <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase

            // A commit that empties this flow's ring ends the line here, and the
            // rest of it is dropped but still counted. Lines met by a scheduler
            // reset are not counted at all.
            if (in_line && flushed) begin
                report      <= !flush_all;
                drop_event  <= 1'b0;
                state       <= S_DROP;
                emit        <= 1'b0;
                ring_full   <= 1'b0;
                cut_short   <= 1'b0;
                if (!commit_valid)
                    commit_valid <= 1'b0;
            end
            if (state == S_DROP && flush_all)
                report <= 1'b0;

            if (commit_valid && (flush_all || (flush_valid && flush_mask[commit_flow])))
                commit_valid <= 1'b0;

            // Card loss drops the partial line
            if (!card_up) begin
                state        <= S_IDLE;
                commit_valid <= 1'b0;
                st_wr_en     <= 1'b0;
                emit         <= 1'b0;
                ring_full    <= 1'b0;
                cut_short    <= 1'b0;
                if (in_line || (state == S_DROP && report)) begin
                    note_received  <= 1'b1;
                    note_crc       <= 1'b0;
                    note_length    <= 1'b1;
                    note_drop      <= state == S_DROP && drop_event;
                    note_drop_code <= drop_code;
                    note_flow      <= flow;
                end
            end
        end
    end

endmodule
