// Line frame parser: header, payload packing into card words, CRC and length checks.
module vpkt_rx_parser (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,           // link trained and the card FIFO up
    input  wire        col_valid,
    input  wire [23:0] col_bytes,
    input  wire [2:0]  col_k,
    input  wire [2:0]  col_err,
    input  wire [2:0]  col_start,        // per lane /S/ without error
    input  wire [2:0]  col_term,

    output wire        wr_en,
    output wire [71:0] wr_data,
    input  wire        wr_full,

    output reg         stat_crc_error,
    output reg         stat_length_error
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_HEAD = 2'd1;
    localparam [1:0] KIND_END  = 2'd2;

    // CRC-32 residues after the FCS and 0, 1 or 2 zero pad bytes
    localparam [31:0] RESIDUE_PAD0 = 32'hDEBB20E3;
    localparam [31:0] RESIDUE_PAD1 = 32'h39DD08E2;
    localparam [31:0] RESIDUE_PAD2 = 32'h4E3D5E5C;

    // verilator coverage_off
    // They run only at elaboration, for the localparam masks below, so no simulation counts them.

    // Effect of 24 bits on a CRC register that holds them in its low bits. The
    // update is linear, so the part due to each lane byte is formed a stage early.
    function [31:0] crc_spread;
        input [23:0] low;
        integer b;
        begin
            crc_spread = {8'd0, low};
            for (b = 0; b < 24; b = b + 1)
                crc_spread = crc_spread[0] ? {1'b0, crc_spread[31:1]} ^ 32'hEDB88320 :
                                             {1'b0, crc_spread[31:1]};
        end
    endfunction

    // Input bits that reach result bit 'index' of crc_spread
    function [23:0] spread_mask;
        input [4:0] index;
        integer b;
        reg [31:0] column;
        begin
            for (b = 0; b < 24; b = b + 1) begin
                column         = crc_spread(24'd1 << b);
                spread_mask[b] = column[index];
            end
        end
    endfunction

    // verilator coverage_on

    // SPREAD TERMS
    // Each result bit is the parity of the masked input, which synthesis maps to a
    // balanced tree. The shift-and-add form of the function came out five LUTs deep.
    wire [31:0] col_spread0;
    wire [31:0] col_spread1;
    wire [31:0] col_spread2;
    wire [31:0] crc_spread_low;
    wire [31:0] crc_spread_high;
    reg  [31:0] crc;

    genvar t;
    generate
        for (t = 0; t < 32; t = t + 1) begin : spread_terms
            localparam [23:0] MASK = spread_mask(t);

            assign col_spread0[t]     = ^({16'd0, col_bytes[7:0]} & MASK);
            assign col_spread1[t]     = ^({8'd0, col_bytes[15:8], 8'd0} & MASK);
            assign col_spread2[t]     = ^({col_bytes[23:16], 16'd0} & MASK);
            assign crc_spread_low[t]  = ^({12'd0, crc[11:0]} & MASK);
            assign crc_spread_high[t] = ^({crc[23:12], 12'd0} & MASK);
        end
    endgenerate

    // COLUMN CLASS
    // One flag for each kind of column, already qualified by enable
    reg        seen_data;
    reg        seen_start;
    reg        seen_term;
    reg        seen_other;
    reg        live;                     // enable, registered for its fanout
    reg [23:0] bytes;
    reg [31:0] spread0;                  // CRC effect of each lane byte
    reg [31:0] spread1;
    reg [31:0] spread2;

    // A column with a code error stays data, and the CRC rejects it.
    wire is_data  = col_k == 3'b000 || col_err != 3'b000;
    wire is_start = col_start == 3'b111;
    wire is_term  = col_term == 3'b111;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            live       <= 1'b0;
            seen_data  <= 1'b0;
            seen_start <= 1'b0;
            seen_term  <= 1'b0;
            seen_other <= 1'b0;
        end else begin
            live       <= enable;
            seen_data  <= col_valid && enable && is_data;
            seen_start <= col_valid && enable && is_start;
            seen_term  <= col_valid && enable && is_term;
            seen_other <= col_valid && enable && !is_data && !is_start && !is_term;
        end
    end

    always @(posedge clk) begin
        if (col_valid) begin
            bytes   <= col_bytes;
            spread0 <= col_spread0;
            spread1 <= col_spread1;
            spread2 <= col_spread2;
        end
    end

    // FRAME STATE
    reg        in_frame;
    reg [1:0]  header_col;               // 3 once the header is in
    reg        head_done;                // header_col is 3
    reg [15:0] payload_left;
    reg [2:0]  crc_left;
    reg        complete;                 // every payload and CRC byte is in
    reg        overrun;                  // data columns after completion
    reg [1:0]  pad;
    reg [31:0] crc_low;                  // effect of crc[11:0], a cycle behind crc
    reg [31:0] crc_high;                 // effect of crc[23:12]
    reg        residue_match;            // crc is the residue for the pad, a cycle behind
    reg        other_match;              // crc is the residue for another pad, a cycle behind
    reg [2:0]  end_status;               // aborted, length error, CRC good, from the hold

    // PAYLOAD SPLIT OF ONE COLUMN
    // payload_take is min(3, payload_left), kept in registers beside the count.
    reg  [1:0]  payload_take;
    reg         payload_short;           // at most 3 bytes left
    reg         payload_none;
    wire [1:0]  after_payload     = 2'd3 - payload_take;
    wire [2:0]  crc_take          = ({1'b0, after_payload} < crc_left) ? {1'b0, after_payload} : crc_left;
    wire [2:0]  crc_left_next     = crc_left - crc_take;
    wire        crc_finish        = crc_left <= {1'b0, after_payload};   // crc_left_next is 0
    wire [15:0] payload_left_next = payload_left - {14'd0, payload_take};
    wire        payload_end       = payload_short && !payload_none;
    wire [15:0] length_field      = {bytes[7:0], bytes[15:8]};
    wire        length_short      = length_field[15:2] == 14'd0;
    wire [1:0]  length_take       = (length_short && length_field[1:0] != 2'd3) ? length_field[1:0] : 2'd3;

    // The flags for the next count come from the present one, without the subtraction.
    // They are registered, because the count changes only on data columns, which
    // come at least two cycles apart.
    wire        left_upto5   = payload_left[15:3] == 13'd0 && payload_left[2:0] <= 3'd5;
    reg         left_upto6;
    reg  [1:0]  next_take;

    always @(posedge clk) begin
        left_upto6 <= payload_left[15:3] == 13'd0 && payload_left[2:0] != 3'd7;
        next_take  <= payload_short ? 2'd0 : left_upto5 ? payload_left[1:0] + 2'd1 : 2'd3;
    end

    // A residue that checks only with another pad means a line one or two bytes
    // short or long that still filled the expected columns.
    wire        length_ok = complete && !overrun && (residue_match || !other_match);
    wire        crc_ok    = length_ok && residue_match;

    wire data_col   = seen_data && in_frame;
    wire term_col   = seen_term && in_frame;
    wire start_col  = seen_start;
    wire other_col  = seen_other && in_frame;
    wire frame_stop = term_col || other_col || (start_col && in_frame);
    wire pack_col   = data_col && head_done && !payload_none;
    wire head_col   = data_col && !head_done;
    wire any_col    = seen_data || seen_start || seen_term || seen_other;
    wire good_end   = term_col && head_done && length_ok;

    // COLUMN HOLD
    // The CRC and the pad can take the last two data columns, and only the end
    // column tells whether the line was short, so every column waits two columns
    // here before it is packed. A frame that does not end well loses the payload
    // of the two columns still held.
    reg        hold_head   [0:2];        // header column, with its number
    reg [1:0]  hold_number [0:2];
    reg        hold_pack   [0:2];        // payload column, with its byte count
    reg [1:0]  hold_take   [0:2];
    reg        hold_end    [0:2];        // last payload column
    reg        hold_stop   [0:2];
    reg        hold_start  [0:2];
    reg        hold_headed [0:2];        // the stopped frame had its header
    reg [2:0]  hold_status [0:2];        // END bits of the stopped frame
    reg [23:0] hold_bytes  [0:2];
    reg        out_valid;

    wire       drop_tail = frame_stop && !good_end;

    always @(posedge clk or posedge rst) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= live && any_col;
    end

    // Stage 0 takes the present column, and stage 2 is the one being packed.
    always @(posedge clk) begin
        if (!live) begin
            hold_head[0]  <= 1'b0;
            hold_pack[0]  <= 1'b0;
            hold_stop[0]  <= 1'b0;
            hold_start[0] <= 1'b0;
            hold_head[1]  <= 1'b0;
            hold_pack[1]  <= 1'b0;
            hold_stop[1]  <= 1'b0;
            hold_start[1] <= 1'b0;
            hold_head[2]  <= 1'b0;
            hold_pack[2]  <= 1'b0;
            hold_stop[2]  <= 1'b0;
            hold_start[2] <= 1'b0;
        end else if (any_col) begin
            hold_head[0]   <= head_col;
            hold_number[0] <= header_col;
            hold_pack[0]   <= pack_col;
            hold_take[0]   <= payload_take;
            hold_end[0]    <= payload_end;
            hold_stop[0]   <= frame_stop;
            hold_start[0]  <= start_col;
            hold_headed[0] <= head_done;
            hold_status[0] <= {!term_col, term_col && !length_ok, term_col && crc_ok};
            hold_bytes[0]  <= bytes;

            hold_head[1]   <= hold_head[0];
            hold_number[1] <= hold_number[0];
            hold_pack[1]   <= hold_pack[0] && !drop_tail;
            hold_take[1]   <= hold_take[0];
            hold_end[1]    <= hold_end[0];
            hold_stop[1]   <= hold_stop[0];
            hold_start[1]  <= hold_start[0];
            hold_headed[1] <= hold_headed[0];
            hold_status[1] <= hold_status[0];
            hold_bytes[1]  <= hold_bytes[0];

            hold_head[2]   <= hold_head[1];
            hold_number[2] <= hold_number[1];
            hold_pack[2]   <= hold_pack[1] && !drop_tail;
            hold_take[2]   <= hold_take[1];
            hold_end[2]    <= hold_end[1];
            hold_stop[2]   <= hold_stop[1];
            hold_start[2]  <= hold_start[1];
            hold_headed[2] <= hold_headed[1];
            hold_status[2] <= hold_status[1];
            hold_bytes[2]  <= hold_bytes[1];
        end
    end

    // The packing side sees each column one cycle after it leaves the hold.
    wire        out_head   = out_valid && hold_head[2];
    wire [1:0]  out_number = hold_number[2];
    wire        out_pack   = out_valid && hold_pack[2];
    wire [1:0]  out_take   = hold_take[2];
    wire        out_end    = hold_end[2];
    wire        out_stop   = out_valid && hold_stop[2];
    wire        out_start  = out_valid && hold_start[2];
    wire [23:0] out_bytes  = hold_bytes[2];
    reg         pack_open;               // frame open on the packing side

    // WORD SEQUENCE
    // A column asks for at most two writes, taken in the next two cycles. Columns
    // leave the hold at most every other cycle, and a second write is only ever a
    // short DATA or an END, whose column is followed by no payload column.
    localparam [1:0] WRITE_NONE = 2'd0;
    localparam [1:0] WRITE_HEAD = 2'd1;
    localparam [1:0] WRITE_DATA = 2'd2;
    localparam [1:0] WRITE_END  = 2'd3;

    reg [1:0] write_now;
    reg [1:0] write_next;
    reg [1:0] column_first;
    reg [1:0] column_second;
    reg       column_writes;

    // PACKING
    // Bytes land straight in the word register at pack_count onward, and bytes that
    // spill past a full word wait in carry until the full word has been written.
    // The line header is assembled in the same register as the HEAD word.
    reg  [63:0] pack;                    // bytes at and above pack_count are zero
    reg  [3:0]  pack_count;              // 8 while a full word waits
    reg  [15:0] carry;
    reg  [1:0]  carry_count;
    wire [3:0]  total = pack_count + {2'd0, out_take};
    wire        pack_written = write_now == WRITE_DATA || write_now == WRITE_HEAD;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : pack_bytes
            // Header byte placed here: slot and flags, frame, line and length fields
            localparam [1:0] HEAD_COL  = (g == 0 || g == 3) ? 2'd0 :
                                         (g == 2 || g == 4 || g == 5) ? 2'd1 :
                                         (g >= 6) ? 2'd2 : 2'd3;
            localparam [1:0] HEAD_LANE = (g == 0 || g == 2 || g == 7) ? 2'd0 :
                                         (g == 5 || g == 6) ? 2'd1 : 2'd2;
            localparam [3:0] POSITION  = g;
            localparam [7:0] HEAD_MASK = (g == 0) ? 8'hC7 : 8'hFF;

            // A header byte comes from a fixed lane, so only payload bytes need the
            // offset select, and that select depends on flops alone.
            wire [3:0] offset       = POSITION - pack_count;
            wire       take_head    = out_head && out_number == HEAD_COL;
            wire       take_payload = out_pack && offset < {2'd0, out_take};
            wire [7:0] head_byte    = HEAD_MASK & ((HEAD_LANE == 2'd0) ? out_bytes[7:0] :
                                                   (HEAD_LANE == 2'd1) ? out_bytes[15:8] : out_bytes[23:16]);
            wire [7:0] payload_byte = (offset[1:0] == 2'd0) ? out_bytes[7:0] :
                                      (offset[1:0] == 2'd1) ? out_bytes[15:8] : out_bytes[23:16];

            always @(posedge clk) begin
                if (pack_written || !pack_open)
                    pack[g*8 +: 8] <= (g < 2 && pack_written && pack_count == 4'd8 &&
                                       {2'd0, carry_count} > POSITION) ? carry[(g % 2)*8 +: 8] : 8'd0;
                else if (take_head)
                    pack[g*8 +: 8] <= head_byte;
                else if (take_payload)
                    pack[g*8 +: 8] <= payload_byte;
            end
        end
    endgenerate

    // A full word spills byte 2 at pack_count 6, bytes 1 and 2 at pack_count 7.
    always @(posedge clk)
        if (out_pack)
            carry <= (pack_count == 4'd7) ? out_bytes[23:8] : {8'd0, out_bytes[23:16]};

    // A good line has written its last DATA word two columns before its END, so
    // a word still open at the end is the cut-off payload of a bad one.
    always @(*) begin
        column_writes = 1'b0;
        column_first  = WRITE_NONE;
        column_second = WRITE_NONE;
        if (out_stop) begin
            column_writes = 1'b1;
            if (hold_headed[2]) begin
                column_first  = (pack_count != 4'd0) ? WRITE_DATA : WRITE_END;
                column_second = (column_first == WRITE_DATA) ? WRITE_END : WRITE_NONE;
            end
        end else if (out_head && out_number == 2'd2) begin
            column_writes = 1'b1;
            column_first  = WRITE_HEAD;
        end else if (out_pack) begin
            column_writes = 1'b1;
            column_first  = (total >= 4'd8 || out_end) ? WRITE_DATA : WRITE_NONE;
            column_second = (out_end && total > 4'd8) ? WRITE_DATA : WRITE_NONE;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_frame          <= 1'b0;
            header_col        <= 2'd0;
            head_done         <= 1'b0;
            payload_left      <= 16'd0;
            payload_take      <= 2'd0;
            payload_short     <= 1'b1;
            payload_none      <= 1'b1;
            crc_left          <= 3'd0;
            complete          <= 1'b0;
            overrun           <= 1'b0;
            pad               <= 2'd0;
            end_status        <= 3'd0;
            pack_open         <= 1'b0;
            pack_count        <= 4'd0;
            carry_count       <= 2'd0;
            write_now         <= WRITE_NONE;
            write_next        <= WRITE_NONE;
            stat_crc_error    <= 1'b0;
            stat_length_error <= 1'b0;
        end else begin
            stat_crc_error    <= 1'b0;
            stat_length_error <= 1'b0;

            if (column_writes) begin
                write_now  <= live ? column_first : WRITE_NONE;
                write_next <= live ? column_second : WRITE_NONE;
            end else begin
                write_now  <= write_next;
                write_next <= WRITE_NONE;
            end

            // Word count after a write, and after each payload column
            if (pack_written)
                pack_count <= (pack_count == 4'd8) ? {2'd0, carry_count} : 4'd0;
            else if (!pack_open)
                pack_count <= 4'd0;
            else if (out_pack) begin
                pack_count  <= (total >= 4'd8) ? 4'd8 : total;
                carry_count <= (total >= 4'd8) ? total[1:0] : 2'd0;
            end

            // The packing side follows the frame two columns behind
            if (!live)
                pack_open <= 1'b0;
            else if (out_stop || out_start)
                pack_open <= out_start;
            if (out_stop)
                end_status <= hold_status[2];

            if (!live) begin
                in_frame <= 1'b0;
            end else if (frame_stop) begin
                stat_crc_error    <= term_col && head_done && length_ok && !crc_ok;
                stat_length_error <= !(term_col && head_done && length_ok);
                in_frame          <= start_col;
                header_col        <= 2'd0;
                head_done         <= 1'b0;
            end else if (start_col) begin
                in_frame   <= 1'b1;
                header_col <= 2'd0;
                head_done  <= 1'b0;
            end else if (data_col) begin
                if (!head_done) begin
                    header_col <= header_col + 1'b1;
                    if (header_col == 2'd2) begin
                        head_done     <= 1'b1;
                        payload_left  <= length_field;
                        payload_take  <= length_take;
                        payload_short <= length_short;
                        payload_none  <= length_field == 16'd0;
                        crc_left      <= 3'd4;
                        complete      <= 1'b0;
                        overrun       <= 1'b0;
                        pad           <= 2'd0;
                    end
                end else begin
                    payload_left  <= payload_left_next;
                    payload_take  <= next_take;
                    payload_short <= payload_short || left_upto6;
                    payload_none  <= payload_short;
                    crc_left      <= crc_left_next;
                    if (complete)
                        overrun <= 1'b1;
                    else if (payload_short && crc_finish) begin
                        complete <= 1'b1;
                        pad      <= after_payload - crc_take[1:0];
                    end
                end
            end
        end
    end

    // The CRC starts again at every frame start, so it needs no reset.
    always @(posedge clk)
        if (live && (frame_stop || start_col))
            crc <= 32'hFFFFFFFF;
        else if (live && data_col)
            crc <= {24'd0, crc[31:24]} ^ crc_low ^ crc_high ^ spread0 ^ spread1 ^ spread2;

    // CRC TERMS
    // Data columns come at least two cycles apart, and crc changes only on them, so
    // terms taken from it a cycle late are still current when the next one comes.
    // pad is set by the same column as the last crc update, so both matches are
    // taken with it a cycle later, before the next column.
    wire [2:0] residue_hit = {crc == RESIDUE_PAD2, crc == RESIDUE_PAD1, crc == RESIDUE_PAD0};

    always @(posedge clk) begin
        crc_low       <= crc_spread_low;
        crc_high      <= crc_spread_high;
        residue_match <= (pad == 2'd0) ? residue_hit[0] :
                         (pad == 2'd1) ? residue_hit[1] : residue_hit[2];
        other_match   <= (pad == 2'd0) ? residue_hit[1] || residue_hit[2] :
                         (pad == 2'd1) ? residue_hit[0] || residue_hit[2] : residue_hit[0] || residue_hit[1];
    end

    // FIFO WRITE
    // A word meeting a full FIFO is lost. A lost HEAD drops its whole line, and any
    // other loss turns the END into aborted without a good CRC.
    reg dropping;
    reg broken;

    // The register is clear when an END is written, so only its status bits differ.
    wire [1:0] write_kind  = (write_now == WRITE_HEAD) ? KIND_HEAD :
                             (write_now == WRITE_DATA) ? KIND_DATA : KIND_END;
    wire [2:0] status_bits = (write_now != WRITE_END) ? 3'd0 :
                             broken ? {1'b1, end_status[1], 1'b0} : end_status;

    assign wr_en   = write_now != WRITE_NONE && !(dropping && write_now != WRITE_HEAD);
    assign wr_data = {write_kind, (write_now == WRITE_DATA) ? pack_count : 4'd0, 2'b00,
                      pack[63:3], pack[2:0] | status_bits};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            dropping <= 1'b0;
            broken   <= 1'b0;
        end else if (!live) begin
            dropping <= 1'b0;
            broken   <= 1'b0;
        end else if (write_now == WRITE_HEAD) begin
            dropping <= wr_full;
            broken   <= 1'b0;
        end else if (write_now == WRITE_END) begin
            dropping <= 1'b0;
            broken   <= 1'b0;
        end else if (write_now == WRITE_DATA && wr_full && !dropping) begin
            broken <= 1'b1;
        end
    end

endmodule
