// Packet builder: turns handed-off sends into egress words with header, payload and CRC.
module vpkt_builder #(
    parameter HAND_BITS = 179
) (
    input                  clk,
    input                  rst,
    input                  flush_all,      // scheduler reset

    // HANDOFFS FROM THE HEAD STAGE
    input                  hand_valid,
    input  [HAND_BITS-1:0] hand_data,      // {bin, found, flow, bank, seq, tag, start, next-send ns, address, length}
    output                 hand_pop,
    output reg             job_done,       // the last item of a handoff has been issued

    // HEAD STAGE EVENTS
    input                  event_valid,
    input  [4:0]           event_flow,
    input  [3:0]           event_code,

    // TABLE COPY WRITES
    input                  copy_we,
    input                  copy_shadow,
    input  [8:0]           copy_addr,
    input  [31:0]          copy_wdata,

    // RINGS
    output reg             retire,
    output reg [4:0]       retire_flow,

    // STORE READ PORTS
    output reg [3:0]       st_rd_en,
    output reg [51:0]      st_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [287:0]         st_rd_data,     // seven cycles after st_rd_en, side bits unused
    /* verilator lint_on UNUSEDSIGNAL */

    // EGRESS WORDS
    output                 eg_valid,
    output [71:0]          eg_data,
    input                  eg_pop,

    // MONITOR
    output reg             mon_valid,
    output reg [4:0]       mon_flow,
    output reg [3:0]       mon_code,
    output reg [15:0]      mon_amount,
    output reg [3:0]       mon_bin         // lateness bin of a packet event
);

    localparam [3:0] EV_SENT = 4'd0;

    localparam       OUT_DEPTH_BITS = 5;

    // Issue to the builder's own copy of the store data: the read port register,
    // a hop, the partition's port register, the block's address and output
    // registers, the register beside each block, the partition's output
    // register, a hop and the copy here.
    localparam       ITEMS = 9;

    // TABLE COPY
    // Even and odd fields sit in separate 512 x 32 blocks, so a read returns a
    // pair of fields four cycles after it is asked. The address goes straight
    // into the blocks, whose output registers give the pair at once, and the
    // pair is registered twice more, because the blocks can sit far from the
    // header stage. Writes go to the shadow bank and are refused during a
    // commit, so no read meets a write to the same word.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] even_word;     // the top four bits are padding
    wire [35:0] odd_word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [63:0] table_near;
    reg  [63:0] table_data;
    wire        table_req;
    wire [8:0]  table_addr;

    wire [8:0] write_index = {copy_shadow, copy_addr[8:4], copy_addr[3:1]};

    vpkt_table_block even_block (
        .clk     (clk),
        .wr_en   (copy_we && !copy_addr[0]),
        .wr_addr (write_index),
        .wr_data ({4'd0, copy_wdata}),
        .rd_addr (table_addr),
        .rd_data (even_word)
    );

    vpkt_table_block odd_block (
        .clk     (clk),
        .wr_en   (copy_we && copy_addr[0]),
        .wr_addr (write_index),
        .wr_data ({4'd0, copy_wdata}),
        .rd_addr (table_addr),
        .rd_data (odd_word)
    );

    always @(posedge clk) begin
        table_near <= {odd_word[31:0], even_word[31:0]};
        table_data <= table_near;
    end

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
    reg        grant_1;
    reg        grant_2;
    reg        grant_3;
    reg        grant_4;
    reg [1:0]  order_1;
    reg [1:0]  order_2;
    reg [1:0]  order_3;
    reg [1:0]  order_4;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] pair_0;         // {FORMAT, CTRL}
    reg [63:0] pair_1;         // {LINES, SIZES}
    reg [63:0] pair_2;         // {DEST, RING}
    /* verilator lint_on UNUSEDSIGNAL */

    // The handoff at the head of the queue, copied when it is taken
    reg        hand_found;
    reg [3:0]  hand_bin;
    reg [4:0]  hand_flow;
    reg        hand_bank;
    reg [15:0] hand_seq;
    reg [31:0] hand_tag;
    reg [31:0] hand_start;
    reg [63:0] hand_next_ns;
    reg [12:0] hand_addr;
    reg [10:0] hand_length;

    wire       next_bank = hand_data[168];
    wire [4:0] next_flow = hand_data[173:169];

    // HANDOFF PORT
    // The link's output place sits with the handoff's fields, away from the
    // header stage, so its valid and the pop are each registered on the way.
    // The place holds its word until the pop arrives, so a valid seen a cycle
    // late still names the word on hand_data, and a word taken but not yet
    // popped is not seen again.
    reg  hand_seen;
    reg  hand_taken;
    wire hand_take = hdr_state == X_IDLE && hand_seen && !flush_all;

    assign hand_pop = hand_taken;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hand_seen  <= 1'b0;
            hand_taken <= 1'b0;
        end else begin
            hand_seen  <= hand_valid && !hand_take && !hand_taken && !flush_all;
            hand_taken <= hand_take;
        end
    end

    // Sizes first, so the offset can start before the destination is back. The
    // first pair is asked for in the cycle the handoff is taken.
    wire [1:0] pair_order = pairs_asked == 2'd0 ? 2'd1 : pairs_asked == 2'd1 ? 2'd0 : 2'd2;

    assign table_req  = (hdr_state == X_READ || hand_take) && pairs_asked != 2'd3;
    assign table_addr = hdr_state == X_IDLE ? {next_bank, next_flow, 1'b0, pair_order}
                                            : {hand_bank, hand_flow, 1'b0, pair_order};

    wire [1:0]  e_card       = pair_0[2:1];
    wire [7:0]  e_group      = pair_0[39:32];
    wire [7:0]  e_packing    = pair_0[47:40];
    wire [3:0]  e_frags      = pair_0[51:48];
    wire [10:0] e_frag_bytes = pair_1[10:0];
    wire [10:0] e_line_bytes = pair_1[26:16];   // low bits suffice for the last fragment
    wire [11:0] e_lines      = pair_1[43:32];
    wire [31:0] e_dest       = pair_2[63:32];

    wire [3:0]  t_index      = hand_tag[3:0];
    wire [11:0] t_line       = hand_tag[15:4];
    wire [15:0] t_frame      = hand_tag[31:16];

    wire [3:0]  c_lead_count = e_frags - 4'd1;

    // Offset and flags
    reg [12:0]  c_offset_low;
    reg [12:0]  c_offset_high;
    reg         c_last_of_line;
    reg         c_first_of_frame;
    reg         c_last_of_frame;
    reg [14:0]  c_offset;

    // Payload length, header and checksum
    reg [10:0]  c_payload;
    reg [239:0] c_header;      // bytes 0 to 29, byte 0 in [7:0]
    reg [16:0]  c_ns_high;     // next-send time, sequence, frame and line, summed
    reg [16:0]  c_ns_low;      // while the table is read
    reg [16:0]  c_seq_frame;
    reg [11:0]  c_line;
    reg [17:0]  c_early_a;
    reg [17:0]  c_early_b;
    reg [19:0]  c_early;
    reg [19:0]  c_sum_a;
    reg [19:0]  c_sum_b;
    reg [19:0]  c_sum;
    reg [16:0]  c_sum_once;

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

    // Job for the issuer. The header, body length and start column go into one
    // of two slots, in turn, and the issuer reads them from its own slot, so
    // taking a job loads only the small fields.
    reg         job_valid;
    reg         job_empty;
    reg [4:0]   job_flow;
    reg [3:0]   job_bin;
    reg [1:0]   job_part;
    reg [12:0]  job_addr;
    reg [8:0]   job_words;     // payload words
    reg [3:0]   job_tail;      // payload bytes in the last payload word, 1 to 8
    reg [15:0]  job_body;      // header, payload and CRC bytes
    reg [255:0] header_0, header_1;
    reg [15:0]  body_0, body_1;
    reg [31:0]  start_0, start_1;
    reg         push_slot;
    reg         cur_slot;
    reg  [1:0]  slot_load;     // a push into slot 0 or 1 a cycle ago

    wire issue_takes_job;
    wire [1:0] header_shift;   // a header word of slot 0 or 1 is issued
    wire push = hdr_state == X_PUSH && !job_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hdr_state   <= X_IDLE;
            pairs_asked <= 2'd0;
            pairs_back  <= 2'd0;
            grant_1     <= 1'b0;
            grant_2     <= 1'b0;
            grant_3     <= 1'b0;
            grant_4     <= 1'b0;
            job_valid   <= 1'b0;
            push_slot   <= 1'b0;
            slot_load   <= 2'b00;
        end else begin
            if (issue_takes_job)
                job_valid <= 1'b0;
            if (push)
                push_slot <= !push_slot;
            slot_load <= {push && push_slot, push && !push_slot};

            grant_1 <= table_req;
            grant_2 <= grant_1;
            grant_3 <= grant_2;
            grant_4 <= grant_3;
            if (table_req)
                pairs_asked <= pairs_asked + 1'b1;
            if (grant_4)
                pairs_back <= pairs_back + 1'b1;

            case (hdr_state)
                X_IDLE:  if (hand_take) hdr_state <= X_READ;
                X_READ:  if (pairs_back >= 2'd2) hdr_state <= X_CALC1;
                X_CALC1: hdr_state <= X_CALC2;
                X_CALC2: hdr_state <= X_CALC3;
                X_CALC3: hdr_state <= X_CALC4;
                X_CALC4: hdr_state <= X_CALC5;
                X_CALC5: hdr_state <= X_CALC6;
                X_CALC6: hdr_state <= X_PUSH;
                X_PUSH: begin
                    if (push) begin
                        job_valid   <= 1'b1;
                        pairs_asked <= 2'd0;
                        pairs_back  <= 2'd0;
                        hdr_state   <= X_IDLE;
                    end
                end
                default: hdr_state <= X_IDLE;
            endcase

            if (flush_all) begin
                job_valid   <= 1'b0;
                push_slot   <= 1'b0;
                hdr_state   <= X_IDLE;
                pairs_asked <= 2'd0;
                pairs_back  <= 2'd0;
                grant_1     <= 1'b0;
                grant_2     <= 1'b0;
                grant_3     <= 1'b0;
                grant_4     <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (hand_take) begin
            hand_bin     <= hand_data[178:175];
            hand_found   <= hand_data[174];
            hand_flow    <= hand_data[173:169];
            hand_bank    <= hand_data[168];
            hand_seq     <= hand_data[167:152];
            hand_tag     <= hand_data[151:120];
            hand_start   <= hand_data[119:88];
            hand_next_ns <= hand_data[87:24];
            hand_addr    <= hand_data[23:11];
            hand_length  <= hand_data[10:0];
        end

        order_1 <= pair_order;
        order_2 <= order_1;
        order_3 <= order_2;
        order_4 <= order_3;
        if (grant_4) begin
            case (order_4)
                2'd0:    pair_0 <= table_data;
                2'd1:    pair_1 <= table_data;
                default: pair_2 <= table_data;
            endcase
        end

        // The handoff holds still until it is pushed, and these sums of its
        // header words are ready three cycles after it is taken, one add a step
        c_ns_high   <= {1'b0, hand_next_ns[63:48]} + {1'b0, hand_next_ns[47:32]};
        c_ns_low    <= {1'b0, hand_next_ns[31:16]} + {1'b0, hand_next_ns[15:0]};
        c_seq_frame <= {1'b0, hand_seq} + {1'b0, t_frame};
        c_line      <= t_line;
        c_early_a   <= {1'b0, c_ns_high} + {1'b0, c_ns_low};
        c_early_b   <= {1'b0, c_seq_frame} + {6'd0, c_line};
        c_early     <= {2'd0, c_early_a} + {2'd0, c_early_b};

        // Fragment offset, index times F, in two steps of adds
        if (hdr_state == X_CALC1) begin
            c_offset_low     <= ({13{t_index[0]}} & {2'd0, e_frag_bytes})
                                + ({13{t_index[1]}} & {1'b0, e_frag_bytes, 1'b0});
            c_offset_high    <= ({13{t_index[2]}} & {2'd0, e_frag_bytes})
                                + ({13{t_index[3]}} & {1'b0, e_frag_bytes, 1'b0});
            c_last_of_line   <= t_index == c_lead_count;
            c_first_of_frame <= t_line == 12'd0 && t_index == 4'd0;
            c_last_of_frame  <= t_index == c_lead_count && t_line == e_lines - 12'd1;
        end

        if (hdr_state == X_CALC2)
            c_offset <= {2'd0, c_offset_low} + {c_offset_high, 2'd0};

        // A missing fragment still gets the length that it would have had.
        // For the last fragment of a line its offset is (K-1)F.
        if (hdr_state == X_CALC3) begin
            if (hand_found)
                c_payload <= hand_length;
            else if (c_last_of_line)
                c_payload <= e_line_bytes - c_offset[10:0];
            else
                c_payload <= e_frag_bytes;
        end

        if (hdr_state == X_CALC4) begin
            c_header <= {16'd0, swap16({4'd0, e_lines}), e_packing, e_group,
                         swap16(c_payload_16), swap16({1'b0, c_offset}), swap16({4'd0, t_line}), swap16(t_frame),
                         swap64(hand_next_ns),
                         swap32(e_dest), swap16(hand_seq), c_flags_word[7:0], c_flags_word[15:8]};
            c_sum_a  <= c_early + {4'd0, c_flags_word}
                        + {4'd0, e_dest[31:16]} + {4'd0, e_dest[15:0]};
            c_sum_b  <= {5'd0, c_offset} + {4'd0, c_payload_16}
                        + {4'd0, e_group, e_packing} + {8'd0, e_lines};
        end

        // Ones' complement sum, its carries folded back in two steps
        if (hdr_state == X_CALC5)
            c_sum <= c_sum_a + c_sum_b;

        if (hdr_state == X_CALC6)
            c_sum_once <= {1'b0, c_sum[15:0]} + {13'd0, c_sum[19:16]};

        if (push) begin
            job_empty  <= !hand_found;
            job_flow   <= hand_flow;
            job_bin    <= hand_bin;
            job_part   <= e_card;
            job_addr   <= hand_addr;
            job_words  <= {1'b0, c_payload[10:3]} + {8'd0, |c_payload[2:0]};
            job_tail   <= c_payload[2:0] == 3'd0 ? 4'd8 : {1'b0, c_payload[2:0]};
            job_body   <= {5'd0, c_payload} + 16'd36;
        end

        // A slot is filled a cycle after its push, so its wide enables come
        // from a register. The header stage's sums and the handoff hold for
        // that cycle, and the issuer reads the slot's descriptor fields two
        // cycles after the push at the earliest and its header a cycle later.
        if (slot_load[0]) begin
            body_0   <= {5'd0, c_payload} + 16'd36;
            start_0  <= hand_start;
            header_0 <= {swap16(~(c_sum_once[15:0] + {15'd0, c_sum_once[16]})), c_header};
        end else if (header_shift[0]) begin
            header_0 <= {64'd0, header_0[255:64]};
        end
        if (slot_load[1]) begin
            body_1   <= {5'd0, c_payload} + 16'd36;
            start_1  <= hand_start;
            header_1 <= {swap16(~(c_sum_once[15:0] + {15'd0, c_sum_once[16]})), c_header};
        end else if (header_shift[1]) begin
            header_1 <= {64'd0, header_1[255:64]};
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
    // Each issued header word shifts its slot down, so the word to issue is
    // always in the slot's low 64 bits and the item mux is one slot select.
    // A push never fills the slot being issued from.
    wire [63:0]  cur_header = cur_slot ? header_1[63:0] : header_0[63:0];
    wire [15:0]  cur_body   = cur_slot ? body_1 : body_0;
    wire [31:0]  cur_start  = cur_slot ? start_1 : start_0;

    // The kind of the next item is kept in flags, worked out one item ahead
    reg         at_desc;
    reg         at_hdr;
    reg [1:0]   hdr_index;
    reg         at_pay;
    reg         at_lastpay;
    reg         at_spill;
    reg         at_last;

    reg [OUT_DEPTH_BITS:0] outstanding;
    reg                    credit;         // outstanding below the queue depth, worked out a cycle ahead

    wire issue = cur_valid && credit;

    assign header_shift = {issue && at_hdr && cur_slot, issue && at_hdr && !cur_slot};

    assign issue_takes_job = job_valid && (!cur_valid || (issue && at_last)) && !flush_all;

    // Item pipeline, matched to the store read latency
    reg [ITEMS-1:0] item_valid;
    reg [ITEMS-1:0] item_is_desc;
    reg [ITEMS-1:0] item_is_pay;
    reg [ITEMS-1:0] item_is_spill;
    reg [ITEMS-1:0] item_first;
    reg [ITEMS-1:0] item_last;
    reg [3:0]       item_tail  [0:ITEMS-1];
    reg [1:0]       item_part  [0:ITEMS-1];
    reg [63:0]      item_word  [0:ITEMS-1];
    reg [7:0]       item_ctl   [0:ITEMS-1];

    reg         sent_taken;    // a job with a packet was taken a cycle ago
    reg         sent_pending;
    reg [4:0]   sent_flow;
    reg [3:0]   sent_bin;
    reg [15:0]  sent_amount;
    integer     s;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cur_valid    <= 1'b0;
            cur_slot     <= 1'b1;
            st_rd_en     <= 4'd0;
            retire       <= 1'b0;
            job_done     <= 1'b0;
            item_valid   <= {ITEMS{1'b0}};
            sent_taken   <= 1'b0;
            sent_pending <= 1'b0;
        end else begin
            st_rd_en   <= 4'd0;
            retire     <= 1'b0;
            job_done   <= issue && at_last;
            item_valid <= {item_valid[ITEMS-2:0], issue};

            if (issue && at_pay) begin
                st_rd_en[cur_part] <= 1'b1;
                retire             <= at_lastpay;
            end

            if (issue && at_last)
                cur_valid <= 1'b0;

            if (issue_takes_job) begin
                cur_valid <= 1'b1;
                cur_slot  <= !cur_slot;
            end

            // The sent event is raised a cycle after the job is taken, so the
            // monitor fields load from a register and not from the take. The
            // job fields still hold the taken job then, because the next push
            // waits for job_valid to fall.
            sent_taken <= issue_takes_job && !job_empty;
            if (sent_taken)
                sent_pending <= 1'b1;
            else if (sent_pending && !event_valid)
                sent_pending <= 1'b0;

            if (flush_all) begin
                cur_valid    <= 1'b0;
                cur_slot     <= 1'b1;
                item_valid   <= {ITEMS{1'b0}};
                sent_taken   <= 1'b0;
                sent_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        // Issue
        item_is_desc[0]  <= at_desc;
        item_is_pay[0]   <= at_pay;
        item_is_spill[0] <= at_spill;
        item_first[0]    <= at_hdr && hdr_index == 2'd0;
        item_last[0]     <= at_lastpay;
        item_tail[0]     <= cur_tail;
        item_part[0]     <= cur_part;
        item_ctl[0]      <= cur_empty ? 8'h60 : 8'h20;
        item_word[0]     <= at_desc ? {16'd0, cur_body, cur_start} : cur_header;

        if (issue && at_pay) begin
            st_rd_addr[13*cur_part +: 13] <= cur_read;
            retire_flow                   <= cur_flow;
        end

        for (s = 1; s < ITEMS; s = s + 1) begin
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
        end

        if (issue_takes_job) begin
            cur_empty  <= job_empty;
            cur_flow   <= job_flow;
            cur_part   <= job_part;
            cur_read   <= job_addr;
            cur_left   <= job_words;
            cur_spill  <= job_tail >= 4'd5;
            cur_tail   <= job_tail;
            at_desc    <= 1'b1;
            at_hdr     <= 1'b0;
            at_pay     <= 1'b0;
            at_lastpay <= 1'b0;
            at_spill   <= 1'b0;
            at_last    <= job_empty;
            hdr_index  <= 2'd0;
        end

        if (sent_taken) begin
            sent_flow   <= job_flow;
            sent_bin    <= job_bin;
            sent_amount <= job_body;
        end
    end

    // STORE DATA
    // Every partition's data bits are registered here before the select. The
    // side bits are not needed, because the job knows every word's count.
    reg [255:0] read_copy;

    always @(posedge clk)
        read_copy <= {st_rd_data[279:216], st_rd_data[207:144], st_rd_data[135:72], st_rd_data[63:0]};

    // CRC AND MERGE
    // Full words advance the CRC by eight bytes in one step. A short last
    // payload word takes four, two and one byte steps in three more stages,
    // and the CRC is then merged into it and the spill word.
    reg  [63:0] pay_data;

    always @(*) begin
        case (item_part[ITEMS-1])
            2'd0:    pay_data = read_copy[63:0];
            2'd1:    pay_data = read_copy[127:64];
            2'd2:    pay_data = read_copy[191:128];
            default: pay_data = read_copy[255:192];
        endcase
    end

    reg        w_valid, w_desc, w_spill, w_first, w_last;
    reg [3:0]  w_tail;
    reg [7:0]  w_ctl;
    reg [63:0] w_word;
    reg [31:0] crc_state;

    wire        w_full_step = w_valid && !w_desc && !w_spill && !(w_last && w_tail != 4'd8);

    // The eight-byte step is linear, so the word's share is worked out two
    // stages ahead, first as the shares of its four 16-bit quarters, and only
    // the state's share stays in the loop
    reg        v_valid, v_desc, v_spill, v_first, v_last, v_full;
    reg [3:0]  v_tail;
    reg [7:0]  v_ctl;
    reg [63:0] v_word;
    reg [127:0] v_shares;      // quarter q in [32q+31:32q]
    wire [127:0] quarter_share;

    reg        t_valid, t_desc, t_spill, t_first, t_last, t_full;
    reg [3:0]  t_tail;
    reg [7:0]  t_ctl;
    reg [63:0] t_word;
    reg [31:0] t_share;
    wire [31:0] state_share;
    wire [31:0] crc_base  = t_first ? 32'hFFFFFFFF : crc_state;
    wire [31:0] crc_eight = state_share ^ t_share;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarter
            vpkt_crc32_update #(.BYTES(8)) word_step (
                .crc_in  (32'd0),
                .data    (w_word & (64'hFFFF << (16 * q))),
                .crc_out (quarter_share[32*q +: 32])
            );
        end
    endgenerate

    vpkt_crc32_update #(.BYTES(8)) state_step (
        .crc_in  (crc_base),
        .data    (64'd0),
        .crc_out (state_share)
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
    reg        s4_last;
    reg [63:0] s4_word;
    reg [31:0] s4_crc;
    reg [7:0]  s4_out_ctl;     // the merged word's control byte
    reg [7:0]  s4_keep;        // payload bytes kept, by byte
    reg [7:0]  s4_crc_at;      // a short last word's CRC starts at byte k, one-hot
    reg [3:0]  s4_spill_at;    // a spill word takes the CRC's top j + 1 bytes, one-hot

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
            w_valid  <= 1'b0;
            v_valid  <= 1'b0;
            t_valid  <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            w_valid  <= item_valid[ITEMS-1] && !flush_all;
            v_valid  <= w_valid && !flush_all;
            t_valid  <= v_valid && !flush_all;
            s1_valid <= t_valid && !flush_all;
            s2_valid <= s1_valid && !flush_all;
            s3_valid <= s2_valid && !flush_all;
            s4_valid <= s3_valid && !flush_all;
        end
    end

    always @(posedge clk) begin
        w_desc  <= item_is_desc[ITEMS-1];
        w_spill <= item_is_spill[ITEMS-1];
        w_first <= item_first[ITEMS-1];
        w_last  <= item_last[ITEMS-1];
        w_tail  <= item_tail[ITEMS-1];
        w_ctl   <= item_ctl[ITEMS-1];
        w_word  <= item_is_pay[ITEMS-1] ? pay_data : item_word[ITEMS-1];

        v_desc   <= w_desc;
        v_spill  <= w_spill;
        v_first  <= w_first;
        v_last   <= w_last;
        v_full   <= w_full_step;
        v_tail   <= w_tail;
        v_ctl    <= w_ctl;
        v_word   <= w_word;
        v_shares <= quarter_share;

        t_desc  <= v_desc;
        t_spill <= v_spill;
        t_first <= v_first;
        t_last  <= v_last;
        t_full  <= v_full;
        t_tail  <= v_tail;
        t_ctl   <= v_ctl;
        t_word  <= v_word;
        t_share <= v_shares[31:0] ^ v_shares[63:32] ^ v_shares[95:64] ^ v_shares[127:96];

        if (t_valid && t_full)
            crc_state <= crc_eight;

        s1_desc  <= t_desc;
        s1_spill <= t_spill;
        s1_last  <= t_last;
        s1_tail  <= t_tail;
        s1_ctl   <= t_ctl;
        s1_word  <= t_word;
        s1_rest  <= t_word[55:0];
        s1_crc   <= t_valid && t_full ? crc_eight : crc_state;

        s2_desc  <= s1_desc;
        s2_spill <= s1_spill;
        s2_last  <= s1_last;
        s2_tail  <= s1_tail;
        s2_ctl   <= s1_ctl;
        s2_word  <= s1_word;
        s2_rest  <= s1_last && s1_tail[2] ? s1_rest[55:32] : s1_rest[23:0];
        s2_crc   <= s1_last && s1_tail[2] ? crc_four : s1_crc;

        s3_desc  <= s2_desc;
        s3_spill <= s2_spill;
        s3_last  <= s2_last;
        s3_tail  <= s2_tail;
        s3_ctl   <= s2_ctl;
        s3_word  <= s2_word;
        s3_rest  <= s2_last && s2_tail[1] ? s2_rest[23:16] : s2_rest[7:0];
        s3_crc   <= s2_last && s2_tail[1] ? crc_two : s2_crc;

        s4_last  <= s3_last;
        s4_word  <= s3_word;
        s4_crc   <= s3_last && s3_tail[0] ? crc_one : s3_crc;

        // The merge is decoded here from the item's kind and tail, so the
        // merge stage only picks bytes
        s4_crc_at   <= 8'd0;
        s4_spill_at <= 4'd0;
        if (s3_desc) begin
            s4_out_ctl <= s3_ctl;
            s4_keep    <= 8'hFF;
        end else if (s3_spill) begin
            s4_out_ctl  <= {3'b000, 1'b1, s3_tail - 4'd4};
            s4_keep     <= 8'h00;
            s4_spill_at <= 4'd1 << (s3_tail[1:0] - 2'd1);
        end else if (s3_last && s3_tail != 4'd8) begin
            s4_out_ctl <= {3'b000, s3_tail <= 4'd4, s3_tail <= 4'd4 ? s3_tail + 4'd4 : 4'd8};
            s4_keep    <= ~(8'hFF << s3_tail[2:0]);
            s4_crc_at  <= 8'd1 << s3_tail[2:0];
        end else begin
            s4_out_ctl <= {3'b000, 1'b0, 4'd8};
            s4_keep    <= 8'hFF;
        end
    end

    // Merge
    // The word's kept bytes and the CRC's bytes are placed in one stage and
    // ORed in the next. A spill follows its last payload word, whose CRC is
    // in crc_hold by then. Spills come only with tails of 5 to 8 bytes, so
    // the spill word holds the CRC's top 1 to 4 bytes.
    wire [31:0] crc_final = ~s4_crc;
    reg  [31:0] crc_hold;
    reg  [63:0] out_data;
    reg  [63:0] out_crc;
    integer     k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            out_data[8*k +: 8] = s4_word[8*k +: 8] & {8{s4_keep[k]}};
        out_crc = 64'd0;
        for (k = 0; k < 8; k = k + 1)
            out_crc = out_crc | ({64{s4_crc_at[k]}} & ({32'd0, crc_final} << (8 * k)));
        for (k = 0; k < 4; k = k + 1)
            out_crc = out_crc | ({64{s4_spill_at[k]}} & {32'd0, crc_hold >> (32 - 8 * k - 8)});
    end

    reg         m_valid;
    reg  [7:0]  m_ctl;
    reg  [63:0] m_data;
    reg  [63:0] m_crc;

    // The merged word is registered before it is written into the queue
    reg         s5_valid;
    reg  [71:0] s5_word;

    always @(posedge clk) begin
        if (s4_valid && s4_last)
            crc_hold <= crc_final;
        m_ctl   <= s4_out_ctl;
        m_data  <= out_data;
        m_crc   <= out_crc;
        s5_word <= {m_ctl, m_data | m_crc};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            m_valid  <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            m_valid  <= s4_valid && !flush_all;
            s5_valid <= m_valid && !flush_all;
        end
    end

    // OUTPUT QUEUE
    // Items are issued only against free places in the queue, so the pipeline
    // above never stalls. The egress link takes words from its head.
    wire queue_empty;

    // Credits keep the queue from filling, so its full flag is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    vpkt_lut_fifo #(
        .WIDTH      (72),
        .DEPTH_BITS (OUT_DEPTH_BITS)
    ) out_queue (
        .clk     (clk),
        .rst     (rst),
        .clear   (flush_all),
        .wr_en   (s5_valid),
        .wr_data (s5_word),
        .full    (),
        .rd_en   (eg_pop),
        .rd_data (eg_data),
        .empty   (queue_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign eg_valid = !queue_empty && !flush_all;

    // A word taken by the egress link frees its place a cycle late, which
    // keeps the link's pop off the count. Both sums are formed from registers,
    // and the issue of this cycle only picks one, so the credit loop through
    // issue is one multiplexer and not a carry chain.
    reg                     popped;
    wire [OUT_DEPTH_BITS:0] outstanding_kept   = outstanding - {{OUT_DEPTH_BITS{1'b0}}, popped};
    wire [OUT_DEPTH_BITS:0] outstanding_issued = outstanding + {{OUT_DEPTH_BITS{1'b0}}, !popped};
    wire [OUT_DEPTH_BITS:0] outstanding_next   = issue ? outstanding_issued : outstanding_kept;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            outstanding <= 0;
            credit      <= 1'b1;
            popped      <= 1'b0;
        end else if (flush_all) begin
            outstanding <= 0;
            credit      <= 1'b1;
            popped      <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            credit      <= !outstanding_next[OUT_DEPTH_BITS];
            popped      <= eg_pop;
        end
    end

    // MONITOR
    // Events from the head stage go out at once, ahead of the issuer's
    always @(posedge clk or posedge rst) begin
        if (rst)
            mon_valid <= 1'b0;
        else
            mon_valid <= event_valid || sent_pending;
    end

    always @(posedge clk) begin
        if (event_valid) begin
            mon_flow   <= event_flow;
            mon_code   <= event_code;
            mon_amount <= 16'd1;
            mon_bin    <= 4'd0;
        end else begin
            mon_flow   <= sent_flow;
            mon_code   <= EV_SENT;
            mon_amount <= sent_amount;
            mon_bin    <= sent_bin;
        end
    end

endmodule
