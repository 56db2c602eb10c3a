// Packet builder: turns decision records into egress words with header, payload and CRC.
module vpkt_builder #(
    parameter DEC_BITS = 154
) (
    input                 clk,
    input                 rst,
    input                 flush_all,      // scheduler reset

    // DECISIONS
    input                 dec_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [DEC_BITS-1:0] dec_data,       // the reason field only takes 0 and 1
    /* verilator lint_on UNUSEDSIGNAL */
    output                dec_ready,

    // TABLE READ
    output                table_req,
    output [8:0]          table_addr,
    input                 table_grant,
    input  [63:0]         table_data,

    // RINGS
    output [4:0]          head_flow,
    input  [5:0]          head_avail,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [61:0]         head_desc,      // {address, next, bank, length, tag}, the header uses the decision's bank
    /* verilator lint_on UNUSEDSIGNAL */
    output reg            take,
    output reg [4:0]      take_flow,
    output reg [4:0]      take_next,
    output reg            take_free,
    output reg            retire,
    output reg [4:0]      retire_flow,

    // COMMIT AND RESTART
    output reg            apply,
    output reg            apply_bank,
    output reg            restart_valid,
    output reg [4:0]      restart_flow,
    output reg [15:0]     restart_frame,

    // STORE READ PORTS
    output reg [3:0]      st_rd_en,
    output reg [51:0]     st_rd_addr,
    input  [287:0]        st_rd_data,     // four cycles after st_rd_en

    // EGRESS WORDS
    output                eg_valid,
    output [71:0]         eg_data,
    input                 eg_ready,

    // MONITOR
    output reg            mon_valid,
    output reg [4:0]      mon_flow,
    output reg [3:0]      mon_code,
    output reg [15:0]     mon_amount
);

    localparam [1:0] KIND_SEND   = 2'd0;
    localparam [1:0] KIND_SKIP   = 2'd1;
    localparam [1:0] KIND_COMMIT = 2'd2;
    localparam [1:0] KIND_RESTART = 2'd3;

    localparam [3:0] EV_SENT    = 4'd0;
    localparam [3:0] EV_LATE    = 4'd1;
    localparam [3:0] EV_MUTED   = 4'd2;
    localparam [3:0] EV_MISSING = 4'd3;
    localparam [3:0] EV_STALE   = 4'd4;

    localparam       OUT_DEPTH_BITS = 5;

    // HEAD STAGE
    localparam [2:0] H_IDLE   = 3'd0;
    localparam [2:0] H_READ   = 3'd1;
    localparam [2:0] H_WAIT   = 3'd2;
    localparam [2:0] H_CHECK  = 3'd3;
    localparam [2:0] H_COMMIT = 3'd4;
    localparam [2:0] H_SETTLE = 3'd5;
    localparam [2:0] H_DECIDE = 3'd6;
    localparam [2:0] H_DESC   = 3'd7;

    reg [2:0]  head_state;
    reg [1:0]  dec_kind;
    reg        dec_reason;
    reg [4:0]  dec_flow;
    reg        dec_bank;
    reg [15:0] dec_seq;
    reg [31:0] dec_tag;
    reg [31:0] dec_start;
    reg [63:0] dec_next_ns;
    reg        head_present;
    reg        head_was_stale;
    reg        head_was_match;

    // Handoff to the header stage
    reg        hand_valid;
    reg        hand_found;
    reg [4:0]  hand_flow;
    reg        hand_bank;
    reg [15:0] hand_seq;
    reg [31:0] hand_tag;
    reg [31:0] hand_start;
    reg [63:0] hand_next_ns;
    reg [12:0] hand_addr;
    reg [10:0] hand_length;

    wire        drain_done;
    wire [31:0] head_tag    = head_desc[31:0];
    wire [10:0] head_length = head_desc[42:32];
    wire [4:0]  head_next   = head_desc[48:44];
    wire [12:0] head_addr   = head_desc[61:49];
    wire [31:0] tag_diff    = head_tag - dec_tag;
    wire        head_stale  = head_present && tag_diff[31];
    wire        head_match  = head_present && tag_diff == 32'd0;

    assign dec_ready = head_state == H_IDLE && !flush_all;
    assign head_flow = dec_flow;

    // Monitor events from this stage go out at once, ahead of the issuer's
    reg        head_event;
    reg [3:0]  head_event_code;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_state   <= H_IDLE;
            dec_kind     <= 2'd0;
            dec_reason   <= 1'b0;
            dec_flow     <= 5'd0;
            dec_bank     <= 1'b0;
            dec_seq      <= 16'd0;
            dec_tag      <= 32'd0;
            dec_start    <= 32'd0;
            dec_next_ns  <= 64'd0;
            head_present <= 1'b0;
            head_was_stale <= 1'b0;
            head_was_match <= 1'b0;
            take         <= 1'b0;
            take_flow    <= 5'd0;
            take_next    <= 5'd0;
            take_free    <= 1'b0;
            apply        <= 1'b0;
            apply_bank   <= 1'b0;
            restart_valid <= 1'b0;
            restart_flow  <= 5'd0;
            restart_frame <= 16'd0;
            head_event      <= 1'b0;
            head_event_code <= 4'd0;
        end else begin
            take          <= 1'b0;
            apply         <= 1'b0;
            restart_valid <= 1'b0;
            head_event    <= 1'b0;

            case (head_state)
                // A RESTART record goes straight to the rings, which let the
                // flow's lines in again from the frame in its tag
                H_IDLE: begin
                    if (dec_valid && !flush_all && dec_data[153:152] == KIND_RESTART) begin
                        restart_valid <= 1'b1;
                        restart_flow  <= dec_data[149:145];
                        restart_frame <= dec_data[127:112];
                    end else if (dec_valid && !flush_all) begin
                        dec_next_ns <= dec_data[63:0];
                        dec_start   <= dec_data[95:64];
                        dec_tag     <= dec_data[127:96];
                        dec_seq     <= dec_data[143:128];
                        dec_bank    <= dec_data[144];
                        dec_flow    <= dec_data[149:145];
                        dec_reason  <= dec_data[150];
                        dec_kind    <= dec_data[153:152];
                        head_state  <= dec_data[153:152] == KIND_COMMIT ? H_COMMIT : H_READ;
                    end
                end

                // The ring's count comes a cycle after the flow, its head
                // descriptor three cycles after
                H_READ: head_state <= H_WAIT;

                H_WAIT: begin
                    head_present <= head_avail != 6'd0;
                    head_state   <= H_DESC;
                end

                H_DESC: head_state <= H_CHECK;

                // The ring takes the drop a cycle later, so its head is read after that
                H_SETTLE: head_state <= H_READ;

                // The tag comparison gets a cycle of its own
                H_CHECK: begin
                    head_was_stale <= head_stale;
                    head_was_match <= head_match;
                    head_state     <= H_DECIDE;
                end

                H_DECIDE: begin
                    if (head_was_stale) begin
                        take            <= 1'b1;
                        take_flow       <= dec_flow;
                        take_next       <= head_next;
                        take_free       <= 1'b1;
                        head_event      <= 1'b1;
                        head_event_code <= EV_STALE;
                        head_state      <= H_SETTLE;
                    end else if (dec_kind == KIND_SKIP) begin
                        if (head_was_match) begin
                            take      <= 1'b1;
                            take_flow <= dec_flow;
                            take_next <= head_next;
                            take_free <= 1'b1;
                        end
                        head_event      <= 1'b1;
                        head_event_code <= dec_reason ? EV_MUTED : EV_LATE;
                        head_state      <= H_IDLE;
                    end else if (dec_kind == KIND_SEND) begin
                        if (!hand_valid) begin
                            if (head_was_match) begin
                                take      <= 1'b1;
                                take_flow <= dec_flow;
                                take_next <= head_next;
                                take_free <= 1'b0;
                            end else begin
                                head_event      <= 1'b1;
                                head_event_code <= EV_MISSING;
                            end
                            head_state <= H_IDLE;
                        end
                    end else begin
                        head_state <= H_IDLE;
                    end
                end

                // Every earlier decision must have issued its store reads before
                // the rings of removed and restarted flows are emptied.
                H_COMMIT: begin
                    if (drain_done) begin
                        apply      <= 1'b1;
                        apply_bank <= dec_bank;
                        head_state <= H_IDLE;
                    end
                end

                default: head_state <= H_IDLE;
            endcase

            if (flush_all)
                head_state <= H_IDLE;
        end
    end

    wire hand_load = head_state == H_DECIDE && dec_kind == KIND_SEND && !head_was_stale && !hand_valid
                     && !flush_all;

    // HEADER STAGE
    localparam [3:0] X_IDLE  = 4'd0;
    localparam [3:0] X_READ  = 4'd1;
    localparam [3:0] X_CALC1 = 4'd2;
    localparam [3:0] X_CALC2 = 4'd3;
    localparam [3:0] X_CALC3 = 4'd4;
    localparam [3:0] X_CALC4 = 4'd5;
    localparam [3:0] X_CALC5 = 4'd6;
    localparam [3:0] X_CALC6 = 4'd7;
    localparam [3:0] X_PUSH  = 4'd8;

    reg [3:0]  hdr_state;
    reg [1:0]  pairs_asked;
    reg [1:0]  pairs_back;
    reg [2:0]  grant_1;
    reg [2:0]  grant_2;
    reg [2:0]  grant_3;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] pair_0;         // {FORMAT, CTRL}
    reg [63:0] pair_1;         // {LINES, SIZES}
    reg [63:0] pair_2;         // {DEST, RING}
    /* verilator lint_on UNUSEDSIGNAL */

    // Sizes first, so the offset can start before the destination is back
    wire [1:0] pair_order = pairs_asked == 2'd0 ? 2'd1 : pairs_asked == 2'd1 ? 2'd0 : 2'd2;

    assign table_req  = (hdr_state == X_READ || (hdr_state == X_IDLE && hand_valid))
                        && pairs_asked != 2'd3;
    assign table_addr = {hand_bank, hand_flow, 1'b0, pair_order};

    wire [1:0]  e_card      = pair_0[2:1];
    wire [7:0]  e_group     = pair_0[39:32];
    wire [7:0]  e_packing   = pair_0[47:40];
    wire [3:0]  e_frags     = pair_0[51:48];
    wire [10:0] e_frag_bytes = pair_1[10:0];
    wire [10:0] e_line_bytes = pair_1[26:16];   // low bits suffice for the last fragment
    wire [11:0] e_lines     = pair_1[43:32];
    wire [31:0] e_dest      = pair_2[63:32];

    wire [3:0]  t_index     = hand_tag[3:0];
    wire [11:0] t_line      = hand_tag[15:4];
    wire [15:0] t_frame     = hand_tag[31:16];



    wire [3:0]  c_lead_count = e_frags - 4'd1;

    // Offset and flags
    reg [12:0] c_offset_low;
    reg [12:0] c_offset_high;
    reg        c_last_of_line;
    reg        c_first_of_frame;
    reg        c_last_of_frame;
    reg [14:0] c_offset;

    // Payload length, header and checksum
    reg [10:0] c_payload;
    reg [239:0] c_header;      // bytes 0 to 29, byte 0 in [7:0]
    reg [17:0] c_early_a;      // next-send time, sequence, frame and line, summed
    reg [17:0] c_early_b;      // while the table is read
    reg [19:0] c_early;
    reg [19:0] c_sum_a;
    reg [19:0] c_sum_b;
    reg [19:0] c_sum;
    reg [16:0] c_sum_once;

    wire [15:0] c_flags_word = {8'h10, c_first_of_frame, c_last_of_frame, c_last_of_line, hand_flow};
    wire [15:0] c_payload_16 = {5'd0, c_payload};

    function [15:0] swap16;
        input [15:0] value;
        swap16 = {value[7:0], value[15:8]};
    endfunction

    function [31:0] swap32;
        input [31:0] value;
        swap32 = {swap16(value[15:0]), swap16(value[31:16])};
    endfunction

    function [63:0] swap64;
        input [63:0] value;
        swap64 = {swap32(value[31:0]), swap32(value[63:32])};
    endfunction

    // Job for the issuer
    reg         job_valid;
    reg         job_empty;
    reg [4:0]   job_flow;
    reg [1:0]   job_part;
    reg [12:0]  job_addr;
    reg [8:0]   job_words;     // payload words
    reg [3:0]   job_tail;      // payload bytes in the last payload word, 1 to 8
    reg [15:0]  job_body;      // header, payload and CRC bytes
    reg [31:0]  job_start;
    reg [255:0] job_header;

    wire issue_takes_job;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hdr_state    <= X_IDLE;
            hand_valid   <= 1'b0;
            hand_found   <= 1'b0;
            hand_flow    <= 5'd0;
            hand_bank    <= 1'b0;
            hand_seq     <= 16'd0;
            hand_tag     <= 32'd0;
            hand_start   <= 32'd0;
            hand_next_ns <= 64'd0;
            hand_addr    <= 13'd0;
            hand_length  <= 11'd0;
            pairs_asked  <= 2'd0;
            pairs_back   <= 2'd0;
            grant_1      <= 3'd0;
            grant_2      <= 3'd0;
            grant_3      <= 3'd0;
            pair_0       <= 64'd0;
            pair_1       <= 64'd0;
            pair_2       <= 64'd0;
            c_offset         <= 15'd0;
            c_offset_low     <= 13'd0;
            c_offset_high    <= 13'd0;
            c_last_of_line   <= 1'b0;
            c_first_of_frame <= 1'b0;
            c_last_of_frame  <= 1'b0;
            c_payload    <= 11'd0;
            c_header     <= 240'd0;
            c_early_a    <= 18'd0;
            c_early_b    <= 18'd0;
            c_early      <= 20'd0;
            c_sum_a      <= 20'd0;
            c_sum_b      <= 20'd0;
            c_sum        <= 20'd0;
            c_sum_once   <= 17'd0;
            job_valid    <= 1'b0;
            job_empty    <= 1'b0;
            job_flow     <= 5'd0;
            job_part     <= 2'd0;
            job_addr     <= 13'd0;
            job_words    <= 9'd0;
            job_tail     <= 4'd0;
            job_body     <= 16'd0;
            job_start    <= 32'd0;
            job_header   <= 256'd0;
        end else begin
            if (issue_takes_job)
                job_valid <= 1'b0;

            // The handoff follows the head stage until it is loaded
            if (hand_load)
                hand_valid <= 1'b1;
            if (!hand_valid) begin
                hand_found   <= head_was_match;
                hand_flow    <= dec_flow;
                hand_bank    <= dec_bank;
                hand_seq     <= dec_seq;
                hand_tag     <= dec_tag;
                hand_start   <= dec_start;
                hand_next_ns <= dec_next_ns;
                hand_addr    <= head_addr;
                hand_length  <= head_length;
            end

            grant_1 <= {table_req && table_grant, pair_order};
            grant_2 <= grant_1;
            grant_3 <= grant_2;

            // The handoff holds still until it is pushed, and these sums of its
            // header words are ready two cycles after it arrives
            c_early_a <= {2'd0, hand_next_ns[63:48]} + {2'd0, hand_next_ns[47:32]}
                         + {2'd0, hand_next_ns[31:16]} + {2'd0, hand_next_ns[15:0]};
            c_early_b <= {2'd0, hand_seq} + {2'd0, t_frame} + {6'd0, t_line};
            c_early   <= {2'd0, c_early_a} + {2'd0, c_early_b};
            if (table_req && table_grant)
                pairs_asked <= pairs_asked + 1'b1;
            if (grant_3[2]) begin
                pairs_back <= pairs_back + 1'b1;
                case (grant_3[1:0])
                    2'd0:    pair_0 <= table_data;
                    2'd1:    pair_1 <= table_data;
                    default: pair_2 <= table_data;
                endcase
            end

            case (hdr_state)
                X_IDLE: begin
                    if (hand_valid)
                        hdr_state <= X_READ;
                end

                X_READ: begin
                    if (pairs_back >= 2'd2)
                        hdr_state <= X_CALC1;
                end

                // Fragment offset, index times F, in two steps of adds
                X_CALC1: begin
                    c_offset_low     <= ({13{t_index[0]}} & {2'd0, e_frag_bytes})
                                        + ({13{t_index[1]}} & {1'b0, e_frag_bytes, 1'b0});
                    c_offset_high    <= ({13{t_index[2]}} & {2'd0, e_frag_bytes})
                                        + ({13{t_index[3]}} & {1'b0, e_frag_bytes, 1'b0});
                    c_last_of_line   <= t_index == c_lead_count;
                    c_first_of_frame <= t_line == 12'd0 && t_index == 4'd0;
                    c_last_of_frame  <= t_index == c_lead_count && t_line == e_lines - 12'd1;
                    hdr_state        <= X_CALC2;
                end

                X_CALC2: begin
                    c_offset  <= {2'd0, c_offset_low} + {c_offset_high, 2'd0};
                    hdr_state <= X_CALC3;
                end

                // A missing fragment still gets the length that it would have had.
                // For the last fragment of a line its offset is (K-1)F.
                X_CALC3: begin
                    if (hand_found)
                        c_payload <= hand_length;
                    else if (c_last_of_line)
                        c_payload <= e_line_bytes - c_offset[10:0];
                    else
                        c_payload <= e_frag_bytes;
                    hdr_state <= X_CALC4;
                end

                X_CALC4: begin
                    c_header <= {16'd0, swap16({4'd0, e_lines}), e_packing, e_group,
                                 swap16(c_payload_16), swap16({1'b0, c_offset}), swap16({4'd0, t_line}), swap16(t_frame),
                                 swap64(hand_next_ns),
                                 swap32(e_dest), swap16(hand_seq), c_flags_word[7:0], c_flags_word[15:8]};
                    c_sum_a  <= c_early + {4'd0, c_flags_word}
                                + {4'd0, e_dest[31:16]} + {4'd0, e_dest[15:0]};
                    c_sum_b  <= {5'd0, c_offset} + {4'd0, c_payload_16}
                                + {4'd0, e_group, e_packing} + {8'd0, e_lines};
                    hdr_state <= X_CALC5;
                end

                // Ones' complement sum, its carries folded back in two steps
                X_CALC5: begin
                    c_sum     <= c_sum_a + c_sum_b;
                    hdr_state <= X_CALC6;
                end

                X_CALC6: begin
                    c_sum_once <= {1'b0, c_sum[15:0]} + {13'd0, c_sum[19:16]};
                    hdr_state  <= X_PUSH;
                end

                X_PUSH: begin
                    if (!job_valid) begin
                        job_valid  <= 1'b1;
                        job_empty  <= !hand_found;
                        job_flow   <= hand_flow;
                        job_part   <= e_card;
                        job_addr   <= hand_addr;
                        job_words  <= {1'b0, c_payload[10:3]} + {8'd0, |c_payload[2:0]};
                        job_tail   <= c_payload[2:0] == 3'd0 ? 4'd8 : {1'b0, c_payload[2:0]};
                        job_body   <= {5'd0, c_payload} + 16'd36;
                        job_start  <= hand_start;
                        job_header <= {swap16(~(c_sum_once[15:0] + {15'd0, c_sum_once[16]})), c_header};
                        hand_valid <= 1'b0;
                        pairs_asked <= 2'd0;
                        pairs_back  <= 2'd0;
                        hdr_state  <= X_IDLE;
                    end
                end

                default: hdr_state <= X_IDLE;
            endcase

            if (flush_all) begin
                hand_valid  <= 1'b0;
                job_valid   <= 1'b0;
                hdr_state   <= X_IDLE;
                pairs_asked <= 2'd0;
                pairs_back  <= 2'd0;
                grant_1     <= 3'd0;
                grant_2     <= 3'd0;
                grant_3     <= 3'd0;
            end
        end
    end


    // ISSUER
    // One item a cycle: the descriptor, four header words, the payload reads
    // and a spill word when the CRC does not fit the last payload word. The
    // next job is loaded in the cycle that issues the last item, so packets
    // follow each other without a gap.
    reg         cur_valid;
    reg         cur_empty;
    reg [4:0]   cur_flow;
    reg [1:0]   cur_part;
    reg [12:0]  cur_read;      // next payload word in the store
    reg [8:0]   cur_left;      // payload words still to read
    reg         cur_spill;     // the CRC needs a word of its own
    reg [3:0]   cur_tail;
    reg [15:0]  cur_body;
    reg [31:0]  cur_start;
    reg [255:0] cur_header;

    // The kind of the next item is kept in flags, worked out one item ahead
    reg         at_desc;
    reg         at_hdr;
    reg [1:0]   hdr_index;
    reg         at_pay;
    reg         at_lastpay;
    reg         at_spill;
    reg         at_last;

    reg [OUT_DEPTH_BITS:0] outstanding;
    wire out_pop;

    wire credit = !outstanding[OUT_DEPTH_BITS];
    wire issue  = cur_valid && credit;

    assign issue_takes_job = job_valid && (!cur_valid || (issue && at_last)) && !flush_all;

    // Item pipeline, matched to the store read latency
    reg [4:0]  item_valid;
    reg [4:0]  item_is_desc;
    reg [4:0]  item_is_pay;
    reg [4:0]  item_is_spill;
    reg [4:0]  item_first;
    reg [4:0]  item_last;
    reg [3:0]  item_tail  [0:4];
    reg [1:0]  item_part  [0:4];
    reg [63:0] item_word  [0:4];
    reg [7:0]  item_ctl   [0:4];

    reg         sent_pending;
    reg [4:0]   sent_flow;
    reg [15:0]  sent_amount;
    integer     s;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cur_valid   <= 1'b0;
            cur_empty   <= 1'b0;
            cur_flow    <= 5'd0;
            cur_part    <= 2'd0;
            cur_read    <= 13'd0;
            cur_left    <= 9'd0;
            cur_spill   <= 1'b0;
            cur_tail    <= 4'd0;
            cur_body    <= 16'd0;
            cur_start   <= 32'd0;
            cur_header  <= 256'd0;
            at_desc     <= 1'b0;
            at_hdr      <= 1'b0;
            hdr_index   <= 2'd0;
            at_pay      <= 1'b0;
            at_lastpay  <= 1'b0;
            at_spill    <= 1'b0;
            at_last     <= 1'b0;
            st_rd_en    <= 4'd0;
            st_rd_addr  <= 52'd0;
            retire      <= 1'b0;
            retire_flow <= 5'd0;
            item_valid    <= 5'd0;
            item_is_desc  <= 5'd0;
            item_is_pay   <= 5'd0;
            item_is_spill <= 5'd0;
            item_first    <= 5'd0;
            item_last     <= 5'd0;
            for (s = 0; s < 5; s = s + 1) begin
                item_tail[s] <= 4'd0;
                item_part[s] <= 2'd0;
                item_word[s] <= 64'd0;
                item_ctl[s]  <= 8'd0;
            end
            sent_pending <= 1'b0;
            sent_flow    <= 5'd0;
            sent_amount  <= 16'd0;
        end else begin
            st_rd_en <= 4'd0;
            retire   <= 1'b0;

            // Issue
            item_valid[0]    <= issue;
            item_is_desc[0]  <= at_desc;
            item_is_pay[0]   <= at_pay;
            item_is_spill[0] <= at_spill;
            item_first[0]    <= at_hdr && hdr_index == 2'd0;
            item_last[0]     <= at_lastpay;
            item_tail[0]     <= cur_tail;
            item_part[0]     <= cur_part;
            item_ctl[0]      <= cur_empty ? 8'h60 : 8'h20;
            case (hdr_index)
                2'd0:    item_word[0] <= cur_header[63:0];
                2'd1:    item_word[0] <= cur_header[127:64];
                2'd2:    item_word[0] <= cur_header[191:128];
                default: item_word[0] <= cur_header[255:192];
            endcase
            if (at_desc)
                item_word[0] <= {16'd0, cur_body, cur_start};

            if (issue && at_pay) begin
                st_rd_en[cur_part]            <= 1'b1;
                st_rd_addr[13*cur_part +: 13] <= cur_read;
                if (at_lastpay) begin
                    retire      <= 1'b1;
                    retire_flow <= cur_flow;
                end
            end

            for (s = 1; s < 5; s = s + 1) begin
                item_valid[s]    <= item_valid[s-1];
                item_is_desc[s]  <= item_is_desc[s-1];
                item_is_pay[s]   <= item_is_pay[s-1];
                item_is_spill[s] <= item_is_spill[s-1];
                item_first[s]    <= item_first[s-1];
                item_last[s]     <= item_last[s-1];
                item_tail[s]     <= item_tail[s-1];
                item_part[s]     <= item_part[s-1];
                item_word[s]     <= item_word[s-1];
                item_ctl[s]      <= item_ctl[s-1];
            end

            // Next item
            if (issue) begin
                if (at_desc) begin
                    at_desc   <= 1'b0;
                    at_hdr    <= 1'b1;
                    hdr_index <= 2'd0;
                end else if (at_hdr) begin
                    hdr_index <= hdr_index + 1'b1;
                    if (hdr_index == 2'd3) begin
                        at_hdr     <= 1'b0;
                        at_pay     <= 1'b1;
                        at_lastpay <= cur_left == 9'd1;
                        at_last    <= cur_left == 9'd1 && !cur_spill;
                    end
                end else if (at_pay) begin
                    cur_read <= cur_read + 1'b1;
                    cur_left <= cur_left - 1'b1;
                    if (at_lastpay) begin
                        at_pay     <= 1'b0;
                        at_lastpay <= 1'b0;
                        at_spill   <= cur_spill;
                        at_last    <= cur_spill;
                    end else begin
                        at_lastpay <= cur_left == 9'd2;
                        at_last    <= cur_left == 9'd2 && !cur_spill;
                    end
                end else begin
                    at_spill <= 1'b0;
                end
                if (at_last)
                    cur_valid <= 1'b0;
            end

            if (issue_takes_job) begin
                cur_valid  <= 1'b1;
                cur_empty  <= job_empty;
                cur_flow   <= job_flow;
                cur_part   <= job_part;
                cur_read   <= job_addr;
                cur_left   <= job_words;
                cur_spill  <= job_tail >= 4'd5;
                cur_tail   <= job_tail;
                cur_body   <= job_body;
                cur_start  <= job_start;
                cur_header <= job_header;
                at_desc    <= 1'b1;
                at_hdr     <= 1'b0;
                at_pay     <= 1'b0;
                at_lastpay <= 1'b0;
                at_spill   <= 1'b0;
                at_last    <= job_empty;
                hdr_index  <= 2'd0;
                if (!job_empty) begin
                    sent_pending <= 1'b1;
                    sent_flow    <= job_flow;
                    sent_amount  <= job_body;
                end
            end

            if (sent_pending && !head_event && !(issue_takes_job && !job_empty))
                sent_pending <= 1'b0;

            if (flush_all) begin
                cur_valid    <= 1'b0;
                item_valid   <= 5'd0;
                sent_pending <= 1'b0;
            end
        end
    end

    // CRC AND MERGE
    // Full words advance the CRC by eight bytes in one step. A short last
    // payload word takes four, two and one byte steps in three more stages,
    // and the CRC is then merged into it and the spill word.
    wire [63:0] pay_data = st_rd_data[72*item_part[4] +: 64];

    reg        w_valid, w_desc, w_spill, w_first, w_last;
    reg [3:0]  w_tail;
    reg [7:0]  w_ctl;
    reg [63:0] w_word;
    reg [31:0] crc_state;

    wire        w_full_step = w_valid && !w_desc && !w_spill && !(w_last && w_tail != 4'd8);
    wire [31:0] crc_base    = w_first ? 32'hFFFFFFFF : crc_state;
    wire [31:0] crc_eight;

    vpkt_crc32_update #(.BYTES(8)) step_eight (
        .crc_in  (crc_base),
        .data    (w_word),
        .crc_out (crc_eight)
    );

    reg        s1_valid;
    reg        s1_desc;
    reg        s1_spill;
    reg        s1_last;
    reg [3:0]  s1_tail;
    reg [7:0]  s1_ctl;
    reg [63:0] s1_word;
    reg [55:0] s1_rest;   // a short last word holds at most seven bytes
    reg [31:0] s1_crc;

    reg        s2_valid;
    reg        s2_desc;
    reg        s2_spill;
    reg        s2_last;
    reg [3:0]  s2_tail;
    reg [7:0]  s2_ctl;
    reg [63:0] s2_word;
    reg [23:0] s2_rest;
    reg [31:0] s2_crc;

    reg        s3_valid;
    reg        s3_desc;
    reg        s3_spill;
    reg        s3_last;
    reg [3:0]  s3_tail;
    reg [7:0]  s3_ctl;
    reg [63:0] s3_word;
    reg [7:0]  s3_rest;
    reg [31:0] s3_crc;

    reg        s4_valid;
    reg        s4_desc;
    reg        s4_spill;
    reg        s4_last;
    reg [3:0]  s4_tail;
    reg [7:0]  s4_ctl;
    reg [63:0] s4_word;
    reg [31:0] s4_crc;

    wire [31:0] crc_four;
    wire [31:0] crc_two;
    wire [31:0] crc_one;

    vpkt_crc32_update #(.BYTES(4)) step_four (
        .crc_in  (s1_crc),
        .data    (s1_rest[31:0]),
        .crc_out (crc_four)
    );

    vpkt_crc32_update #(.BYTES(2)) step_two (
        .crc_in  (s2_crc),
        .data    (s2_rest[15:0]),
        .crc_out (crc_two)
    );

    vpkt_crc32_update #(.BYTES(1)) step_one (
        .crc_in  (s3_crc),
        .data    (s3_rest),
        .crc_out (crc_one)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            w_valid   <= 1'b0;
            w_desc    <= 1'b0;
            w_spill   <= 1'b0;
            w_first   <= 1'b0;
            w_last    <= 1'b0;
            w_tail    <= 4'd0;
            w_ctl     <= 8'd0;
            w_word    <= 64'd0;
            crc_state <= 32'd0;
            s1_valid <= 1'b0;
            s1_desc  <= 1'b0;
            s1_spill <= 1'b0;
            s1_last  <= 1'b0;
            s1_tail  <= 4'd0;
            s1_ctl   <= 8'd0;
            s1_word  <= 64'd0;
            s1_rest  <= 56'd0;
            s1_crc   <= 32'd0;
            s2_valid <= 1'b0;
            s2_desc  <= 1'b0;
            s2_spill <= 1'b0;
            s2_last  <= 1'b0;
            s2_tail  <= 4'd0;
            s2_ctl   <= 8'd0;
            s2_word  <= 64'd0;
            s2_rest  <= 24'd0;
            s2_crc   <= 32'd0;
            s3_valid <= 1'b0;
            s3_desc  <= 1'b0;
            s3_spill <= 1'b0;
            s3_last  <= 1'b0;
            s3_tail  <= 4'd0;
            s3_ctl   <= 8'd0;
            s3_word  <= 64'd0;
            s3_rest  <= 8'd0;
            s3_crc   <= 32'd0;
            s4_valid <= 1'b0;
            s4_desc  <= 1'b0;
            s4_spill <= 1'b0;
            s4_last  <= 1'b0;
            s4_tail  <= 4'd0;
            s4_ctl   <= 8'd0;
            s4_word  <= 64'd0;
            s4_crc   <= 32'd0;
        end else begin
            w_valid <= item_valid[4] && !flush_all;
            w_desc  <= item_is_desc[4];
            w_spill <= item_is_spill[4];
            w_first <= item_first[4];
            w_last  <= item_last[4];
            w_tail  <= item_tail[4];
            w_ctl   <= item_ctl[4];
            w_word  <= item_is_pay[4] ? pay_data : item_word[4];

            if (w_full_step)
                crc_state <= crc_eight;

            s1_valid <= w_valid && !flush_all;
            s1_desc  <= w_desc;
            s1_spill <= w_spill;
            s1_last  <= w_last;
            s1_tail  <= w_tail;
            s1_ctl   <= w_ctl;
            s1_word  <= w_word;
            s1_rest  <= w_word[55:0];
            s1_crc   <= w_full_step ? crc_eight : crc_state;

            s2_valid <= s1_valid && !flush_all;
            s2_desc  <= s1_desc;
            s2_spill <= s1_spill;
            s2_last  <= s1_last;
            s2_tail  <= s1_tail;
            s2_ctl   <= s1_ctl;
            s2_word  <= s1_word;
            s2_rest  <= s1_last && s1_tail[2] ? s1_rest[55:32] : s1_rest[23:0];
            s2_crc   <= s1_last && s1_tail[2] ? crc_four : s1_crc;

            s3_valid <= s2_valid && !flush_all;
            s3_desc  <= s2_desc;
            s3_spill <= s2_spill;
            s3_last  <= s2_last;
            s3_tail  <= s2_tail;
            s3_ctl   <= s2_ctl;
            s3_word  <= s2_word;
            s3_rest  <= s2_last && s2_tail[1] ? s2_rest[23:16] : s2_rest[7:0];
            s3_crc   <= s2_last && s2_tail[1] ? crc_two : s2_crc;

            s4_valid <= s3_valid && !flush_all;
            s4_desc  <= s3_desc;
            s4_spill <= s3_spill;
            s4_last  <= s3_last;
            s4_tail  <= s3_tail;
            s4_ctl   <= s3_ctl;
            s4_word  <= s3_word;
            s4_crc   <= s3_last && s3_tail[0] ? crc_one : s3_crc;
        end
    end

    // Merge
    wire [31:0] crc_final = ~s4_crc;
    reg  [31:0] crc_hold;
    reg  [71:0] out_word;

    wire [5:0]  tail_shift  = {s4_tail[2:0], 3'b000};
    wire [63:0] tail_mask   = ~(64'hFFFFFFFFFFFFFFFF << tail_shift);
    wire [5:0]  spill_shift = {3'd0, 3'd0} - tail_shift;

    always @(*) begin
        if (s4_desc)
            out_word = {s4_ctl, s4_word};
        else if (s4_spill)
            out_word = {3'b000, 1'b1, s4_tail - 4'd4, 32'd0, crc_hold >> spill_shift};
        else if (s4_last && s4_tail != 4'd8)
            out_word = {3'b000, s4_tail <= 4'd4, s4_tail <= 4'd4 ? s4_tail + 4'd4 : 4'd8,
                        (s4_word & tail_mask) | ({32'd0, crc_final} << tail_shift)};
        else
            out_word = {3'b000, 1'b0, 4'd8, s4_word};
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            crc_hold <= 32'd0;
        else if (s4_valid && s4_last)
            crc_hold <= crc_final;
    end

    // OUTPUT QUEUE
    // Items are issued only against free places in the queue and the output
    // register behind it, so the pipeline above never stalls.
    wire        queue_empty;
    wire [71:0] queue_word;
    reg         out_valid;
    reg  [71:0] out_data;
    wire        queue_pop = !queue_empty && (!out_valid || eg_ready);

    // Credits keep the queue from filling, so its full flag is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    vpkt_lut_fifo #(
        .WIDTH      (72),
        .DEPTH_BITS (OUT_DEPTH_BITS)
    ) out_queue (
        .clk     (clk),
        .rst     (rst),
        .clear   (flush_all),
        .wr_en   (s4_valid),
        .wr_data (out_word),
        .full    (),
        .rd_en   (queue_pop),
        .rd_data (queue_word),
        .empty   (queue_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_data  <= 72'd0;
        end else if (flush_all) begin
            out_valid <= 1'b0;
        end else if (queue_pop) begin
            out_valid <= 1'b1;
            out_data  <= queue_word;
        end else if (eg_ready) begin
            out_valid <= 1'b0;
        end
    end

    assign eg_valid = out_valid;
    assign eg_data  = out_data;
    assign out_pop  = out_valid && eg_ready;

    always @(posedge clk or posedge rst) begin
        if (rst)
            outstanding <= 0;
        else if (flush_all)
            outstanding <= 0;
        else
            outstanding <= outstanding + {{OUT_DEPTH_BITS{1'b0}}, issue} - {{OUT_DEPTH_BITS{1'b0}}, out_pop};
    end

    assign drain_done = !hand_valid && hdr_state == X_IDLE && !job_valid && !cur_valid;

    // MONITOR
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mon_valid  <= 1'b0;
            mon_flow   <= 5'd0;
            mon_code   <= 4'd0;
            mon_amount <= 16'd0;
        end else begin
            mon_valid <= 1'b0;
            if (head_event) begin
                mon_valid  <= 1'b1;
                mon_flow   <= dec_flow;
                mon_code   <= head_event_code;
                mon_amount <= 16'd1;
            end else if (sent_pending) begin
                mon_valid  <= 1'b1;
                mon_flow   <= sent_flow;
                mon_code   <= EV_SENT;
                mon_amount <= sent_amount;
            end
        end
    end

endmodule
