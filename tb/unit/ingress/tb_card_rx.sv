`timescale 1ns/1fs

module tb_card_rx;

    `include "enc8b10b.svh"

    // RUN OPTIONS
    integer seed        = 1;
    integer ppm         = 0;       // card clock offset against nominal
    integer frame_count = 200;     // frames after the first quiet point
    integer max_length  = 1500;
    integer card_resets = 0;       // card resets in mid-line
    integer clock_stops = 0;       // card clock losses in mid-line
    integer core_resets = 0;
    integer slips       = 0;       // lane slips on a trained link, by a character or by 3 bits
    integer closed      = 0;       // every tap fails until the first align_rst
    integer skew_bits   = -1;      // fixed spread of lane offsets, or random
    integer bad_input   = 0;       // send one corrupted payload byte that is expected intact
    integer overflow_run = 0;      // stall the reader past the FIFO depth now and then
    integer expect_relock = 0;     // the seed is known to make a lock that needs undoing
    integer align_gap   = 0;       // /A/ spacing in idle runs and before lines, or 0 for 16 and 8
    integer bad_column  = 0;       // record one data column wrongly after it is sent
    integer false_align = 0;       // searches that get a false /A/ on one lane
    integer idle_training = 0;     // send idle runs alone while the link is down
    integer min_searches = 0;      // deskew searches that must run, some dropping a held /A/
    integer redraw      = 0;       // new lane offsets and phases at every card reset
    integer false_lead  = 0;       // columns from the false /A/ to the real one, or 0 for 1 to 3 in turn
    integer directed    = 0;       // send the directed frames once the link is first up
    integer rs;

    localparam integer UI_PS     = 1667;
    localparam integer TAP_PS    = 25;
    localparam integer EYE_HALF  = 450;
    localparam integer HISTORY   = 1024;
    localparam integer MAX_WORDS  = 1000000;
    localparam integer MAX_FRAMES = 16384;

    function integer rnd(input integer n);
        rnd = $unsigned($random(rs)) % n;
    endfunction

    // CLOCKS AND RESETS
    real sclk_half;
    reg  sclk = 1'b0;
    reg  core_clk = 1'b0;
    reg  sclk_enable = 1'b1;
    reg  rst = 1'b1;
    reg  core_rst = 1'b1;

    initial begin
        #1;
        forever begin
            #(sclk_half);
            if (sclk_enable)
                sclk = ~sclk;
        end
    end

    always #4.0 core_clk = ~core_clk;

    // DUT
    reg  [11:0] rx_bits = 12'd0;
    wire [2:0]  delay_move;
    wire [2:0]  delay_direction;
    wire        delay_loadn;
    wire        align_rst;
    wire        aligned;
    reg         fifo_rd_en = 1'b0;
    wire [71:0] fifo_rd_data;
    wire        fifo_rd_empty;
    wire        card_up;
    wire        stat_crc_error;
    wire        stat_length_error;
    wire        stat_realign;
    wire        stat_symbol_error;

    vpkt_card_rx #(
        .WINDOW_CYCLES      (64),
        .COMMA_TIMEOUT      (4096),
        .DESKEW_TIMEOUT     (8192),
        .SETTLE_CYCLES      (8),
        .ALIGN_RESET_CYCLES (4)
    ) dut (
        .sclk              (sclk),
        .rst               (rst),
        .rx_bits           (rx_bits),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
        .delay_loadn       (delay_loadn),
        .align_rst         (align_rst),
        .aligned           (aligned),
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .fifo_rd_en        (fifo_rd_en),
        .fifo_rd_data      (fifo_rd_data),
        .fifo_rd_empty     (fifo_rd_empty),
        .card_up           (card_up),
        .stat_crc_error    (stat_crc_error),
        .stat_length_error (stat_length_error),
        .stat_realign      (stat_realign),
        .stat_symbol_error (stat_symbol_error)
    );

    integer errors = 0;
    integer trainings = 0;
    integer gear_resets = 0;
    reg [7:0] stream [0:70000];      // line frame being built

    task fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t ERROR %0s", $realtime, message);
        end
    endtask

    // DISRUPTIONS
    // Every event that may lose words bumps the epoch. A frame must arrive whole
    // when the link was up as its /S/ left and the epoch has not moved since.
    integer epoch = 0;
    reg     card_up_last = 1'b0;
    reg     aligned_last = 1'b0;

    always @(posedge core_clk) begin
        if (card_up_last && !card_up)
            epoch = epoch + 1;
        card_up_last <= card_up;
    end

    always @(posedge sclk) begin
        if (aligned_last && !aligned)
            epoch = epoch + 1;
        aligned_last <= aligned;
    end

    // FRAME RECORDS
    reg [71:0] expect_word [0:MAX_WORDS-1];
    integer    word_total = 0;
    integer    frame_total = 0;
    integer    frame_line [0:MAX_FRAMES-1];
    integer    frame_start [0:MAX_FRAMES-1];
    integer    frame_words [0:MAX_FRAMES-1];
    integer    frame_mask_word [0:MAX_FRAMES-1];
    integer    frame_mask_byte [0:MAX_FRAMES-1];
    integer    frame_epoch [0:MAX_FRAMES-1];
    integer    frame_pulse [0:MAX_FRAMES-1];
    integer    frame_directed [0:MAX_FRAMES-1];   // directed frame number, or -1
    reg        frame_up [0:MAX_FRAMES-1];
    integer    runts = 0;
    reg        bad_done = 1'b0;
    reg [8*48-1:0] directed_label [0:255];
    reg [2:0]  directed_fault [0:255];       // words, arrival, event pulses
    integer    directed_total = 0;
    integer    frames_up = 0;
    integer    injected = 0;

    // CRC-32 of the IEEE, reflected
    function [31:0] crc32(input integer first, input integer count);
        integer n, b;
        reg [31:0] c;
        begin
            c = 32'hFFFFFFFF;
            for (n = first; n < first + count; n = n + 1)
                for (b = 0; b < 8; b = b + 1)
                    c = (c[0] ^ stream[n][b]) ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
            crc32 = ~c;
        end
    endfunction

    // TRANSMITTER
    // A column is {0, inject lane, inject, frame start, k[2:0], byte2, byte1, byte0}.
    reg  [31:0] columns [$];
    reg         traffic_on = 1'b1;
    reg         start_next = 1'b0;     // next frame follows an aborting /S/ at once
    integer     since_align = 0;       // columns queued since the last /A/
    integer     frame_number = 0;

    localparam [7:0] K_I = 8'hBC;
    localparam [7:0] K_A = 8'h7C;
    localparam [7:0] K_S = 8'hFB;
    localparam [7:0] K_T = 8'hFD;

    task push_column(input [31:0] column);
        begin
            columns.push_back(column);
            since_align = (column[26:24] == 3'b111 && column[7:0] == K_A) ? 0 : since_align + 1;
        end
    endtask

    task push_control(input [7:0] code);
        push_column({5'd0, 3'b111, code, code, code});
    endtask

    // An idle run has an /A/ at least every 16 columns, and /A/ columns are never
    // less than 8 apart. A run with align_gap set places them exactly that far apart.
    task push_idles(input integer n);
        integer i;
        for (i = 0; i < n; i = i + 1)
            push_control((since_align >= ((align_gap > 0) ? align_gap : 16) - 1) ? K_A : K_I);
    endtask

    task push_align;
        begin
            while (since_align < ((align_gap > 0) ? align_gap : 8) - 1)
                push_control(K_I);
            push_control(K_A);
        end
    endtask

    task expect_push(input [1:0] kind, input [3:0] count, input [63:0] data);
        begin
            expect_word[word_total] = {kind, count, 2'b00, data};
            word_total = word_total + 1;
        end
    endtask

    // Frame ends
    localparam integer ENDING_TERM  = 0;
    localparam integer ENDING_START = 1;     // the next frame's /S/ follows at once
    localparam integer ENDING_IDLE  = 2;
    localparam integer ENDING_MIXED = 3;

    // Event pulse that a frame must give
    localparam integer PULSE_NONE   = 0;
    localparam integer PULSE_CRC    = 1;
    localparam integer PULSE_LENGTH = 2;

    // The CRC checks when the 4 bytes after the first count bytes are their CRC and
    // every byte after those up to received is a zero pad byte.
    function crc_checks(input integer count, input integer received);
        integer i;
        begin
            crc_checks = crc32(0, count) == {stream[count + 3], stream[count + 2],
                                             stream[count + 1], stream[count]};
            for (i = count + 4; i < received; i = i + 1)
                if (stream[i] != 8'h00)
                    crc_checks = 1'b0;
        end
    endfunction

    task make_frame;
        integer kind, length, field, n;
        begin
            // 0 clean, 1 CRC, 2 length too long, 3 too short, 4 /S/ abort, 5 /I/ abort,
            // 6 mixed column abort, 7 cut in the header, 8 symbol error
            n = rnd(100);
            kind = (n < 68) ? 0 : (n < 75) ? 1 : (n < 80) ? 2 : (n < 85) ? 3 : (n < 89) ? 4 :
                   (n < 92) ? 5 : (n < 94) ? 6 : (n < 96) ? 7 : 8;
            n = rnd(10);
            length = (n < 4) ? rnd(41) : (n < 8) ? rnd(600) : rnd(max_length + 1);
            // Symbol errors only on a trained link, where they cannot spoil an eye scan
            if (kind == 8 && !aligned)
                kind = 0;
            if (kind == 8 && length == 0)
                length = 1 + rnd(100);
            field = length;
            if (kind == 2)
                field = length + 1 + rnd(20);
            if (kind == 3)
                field = (length == 0) ? 5 : length - 1 - rnd((length < 20) ? length : 20);
            build_frame(kind, length, field, -1, -1, -1);
        end
    endtask

    // A frame of the given kind with length payload bytes and L = field. A cut or an
    // ending of -1 is drawn as the kind draws it.
    task build_frame(input integer kind, input integer length, input integer field,
                     input integer cut_asked, input integer ending_asked, input integer directed_index);
        integer total, data_cols, cut, ending, i, n, take, w;
        integer field_cols, field_pad, pad;
        integer inject_byte;
        reg [1:0] inject_lane;
        reg [31:0] crc;
        reg [63:0] word;
        reg        aborted, length_error, crc_good, other_pad;
        begin
            if (frame_total >= MAX_FRAMES - 1 || word_total >= MAX_WORDS - 10000) begin
                fail("testbench records full");
                $finish;
            end

            // Header with random reserved bits, which HEAD must not carry
            stream[0] = rnd(256);
            stream[1] = rnd(256);
            stream[2] = frame_number[15:8];
            stream[3] = frame_number[7:0];
            stream[4] = frame_total[15:8];
            stream[5] = frame_total[7:0];
            stream[6] = field[15:8];
            stream[7] = field[7:0];
            stream[8] = rnd(256);
            for (i = 0; i < length; i = i + 1)
                stream[9 + i] = rnd(256);
            inject_byte = -1;
            if (kind == 8) begin
                inject_byte = rnd(length);
                stream[9 + inject_byte][4:0] = 5'd21;   // neutral 6b code to replace
            end
            crc = crc32(0, 9 + length);
            if (kind == 1)
                crc = crc ^ (32'd1 << rnd(32));
            for (i = 0; i < 4; i = i + 1)
                stream[9 + length + i] = crc[8*i +: 8];
            total = 13 + length;
            while (total % 3 != 0) begin
                stream[total] = 8'h00;
                total = total + 1;
            end
            data_cols = total / 3;

            cut = data_cols;
            if (cut_asked >= 0)
                cut = cut_asked;
            else if (kind >= 4 && kind <= 6)
                cut = 3 + rnd(data_cols - 2);
            else if (kind == 7)
                cut = rnd(3);
            ending = (ending_asked >= 0) ? ending_asked : (kind == 4) ? ENDING_START :
                     (kind == 5) ? ENDING_IDLE : (kind == 6) ? ENDING_MIXED :
                     (kind == 7) ? -1 : ENDING_TERM;

            // EXPECTED WORDS
            // The last two data columns are held until the frame ends. A frame that ends
            // in /T/ with its length right packs their payload bytes, and every other frame
            // loses them. Its length is right when the column count is the one L gives and
            // the CRC does not check with another pad length instead.
            frame_line[frame_total]      = frame_total % 65536;
            frame_start[frame_total]     = word_total;
            frame_mask_word[frame_total] = -1;
            frame_mask_byte[frame_total] = -1;
            frame_directed[frame_total]  = directed_index;
            if (cut < 3) begin
                runts = runts + 1;
                frame_pulse[frame_total] = PULSE_LENGTH;
            end else begin
                expect_push(2'd1, 4'd0, {stream[6], stream[7], stream[4], stream[5], stream[2],
                                         stream[3], 8'd0, stream[0][7:6], 3'd0, stream[0][2:0]});
                field_cols   = (13 + field + 2) / 3;
                field_pad    = 3 * field_cols - 13 - field;
                aborted      = ending != ENDING_TERM;
                length_error = !aborted && cut != field_cols;
                crc_good     = 1'b0;
                if (!aborted && cut == field_cols && kind != 8) begin
                    crc_good  = crc_checks(9 + field, 3 * cut);
                    other_pad = 1'b0;
                    for (pad = 0; pad < 3; pad = pad + 1)
                        if (pad != field_pad && crc_checks(3 * cut - 4 - pad, 3 * cut))
                            other_pad = 1'b1;
                    length_error = !crc_good && other_pad;
                end

                take = (aborted || length_error) ? 3 * (cut - 2) - 9 : field;
                if (take > field)
                    take = field;
                for (w = 0; w < take; w = w + 8) begin
                    word = 64'd0;
                    n = (take - w < 8) ? take - w : 8;
                    for (i = 0; i < n; i = i + 1)
                        word[8*i +: 8] = stream[9 + w + i];
                    if (inject_byte >= w && inject_byte < w + 8 && inject_byte < take) begin
                        frame_mask_word[frame_total] = 1 + w / 8;
                        frame_mask_byte[frame_total] = inject_byte - w;
                    end
                    expect_push(2'd0, n[3:0], word);
                end
                expect_push(2'd2, 4'd0, {61'd0, aborted, length_error, crc_good});
                frame_pulse[frame_total] = (aborted || length_error) ? PULSE_LENGTH :
                                           crc_good ? PULSE_NONE : PULSE_CRC;
            end
            frame_words[frame_total] = word_total - frame_start[frame_total];

            // The deliberate fault corrupts one clean line after its expectation is fixed.
            if (card_up)
                frames_up = frames_up + 1;
            if (bad_input != 0 && !bad_done && frames_up >= 20 && kind == 0 && length > 0 &&
                directed_index < 0) begin
                stream[9] = stream[9] ^ 8'h01;
                bad_done  = 1'b1;
            end

            // COLUMNS
            push_column({1'b0, 2'd0, 1'b0, 1'b1, 3'b111, K_S, K_S, K_S});
            for (i = 0; i < cut; i = i + 1) begin
                inject_lane = (9 + inject_byte) % 3;
                if (inject_byte >= 0 && 9 + inject_byte >= 3 * i && 9 + inject_byte < 3 * i + 3)
                    push_column({1'b0, inject_lane, 1'b1, 1'b0, 3'b000,
                                       stream[3*i + 2], stream[3*i + 1], stream[3*i]});
                else
                    push_column({5'd0, 3'b000, stream[3*i + 2], stream[3*i + 1], stream[3*i]});
            end
            // A random frame cut in its header draws its end only here, which keeps each
            // seed's sequence of frames.
            if (ending < 0)
                ending = (rnd(2) == 0) ? ENDING_TERM : ENDING_START;
            case (ending)
                ENDING_START: start_next = 1'b1;
                ENDING_IDLE:  push_control(K_I);
                ENDING_MIXED: push_column({5'd0, 3'b001, 8'h00, 8'h00, K_I});
                default:      push_control(K_T);
            endcase
            if (kind == 8)
                injected = injected + 1;
            frame_number = frame_number + 1 + rnd(3);
            frame_total  = frame_total + 1;
        end
    endtask

    // Idle gap, /A/ and a frame, or idles alone while traffic is off
    task generate_more;
        begin
            if (!traffic_on || (idle_training != 0 && !aligned)) begin
                push_idles(16);
            end else if (start_next) begin
                start_next = 1'b0;
                make_frame;
            end else begin
                push_idles(rnd(20));
                push_align;
                make_frame;
            end
        end
    endtask

    // SENT COLUMNS
    // The last SENT_HISTORY columns as they left the card, with a flag on each /A/ that
    // came exactly 8 columns after the one before it.
    localparam integer SENT_HISTORY = 4096;
    reg [26:0] sent_column [0:SENT_HISTORY-1];
    reg        sent_after_8 [0:SENT_HISTORY-1];
    integer    sent_cycle [0:SENT_HISTORY-1];   // card cycle in which the column was taken
    integer    sent_total = 0;
    integer    last_align_sent = -100;
    reg        bad_column_done = 1'b0;

    task record_sent(input [31:0] column);
        reg is_align;
        begin
            is_align = column[26:24] == 3'b111 && column[23:0] == {3{K_A}};
            sent_column[sent_total % SENT_HISTORY]  = column[26:0];
            sent_after_8[sent_total % SENT_HISTORY] = is_align && sent_total - last_align_sent == 8;
            // The deliberate fault records one clean data column of a running link wrongly.
            if (bad_column != 0 && !bad_column_done && aligned && frames_up >= 20 &&
                column[26:24] == 3'b000 && !column[28]) begin
                sent_column[sent_total % SENT_HISTORY] = column[26:0] ^ 27'h000100;
                bad_column_done = 1'b1;
            end
            if (is_align)
                last_align_sent = sent_total;
            sent_total = sent_total + 1;
        end
    endtask

    // SERIALIZER AND LINE MODEL
    // Four bits a lane per cycle. Each lane sees its own fixed offset plus the bit
    // slips and bit errors that its DELAYF setting gives in the eye model below.
    reg     line_bits [0:2][0:HISTORY-1];
    reg     lane_rd [0:2];
    reg [9:0] lane_code [0:2];
    integer bit_position = 10;
    integer tx_index = 0;
    integer lane_offset [0:2];
    integer lane_base [0:2];
    integer tap [0:2];
    reg [2:0] move_last = 3'd0;
    integer serial_frame = 0;
    reg     tx_in_frame = 1'b0;

    task next_column;
        reg [31:0] column;
        reg [10:0] code;
        integer l;
        begin
            if (false_align != 0) begin
                search_column(column);
            end else begin
                if (columns.size() == 0)
                    generate_more;
                column = columns.pop_front();
            end
            record_sent(column);
            sent_cycle[(sent_total - 1) % SENT_HISTORY] = tx_index / 4;
            if (column[27]) begin
                frame_up[serial_frame]    = card_up && aligned;
                frame_epoch[serial_frame] = epoch;
                serial_frame = serial_frame + 1;
                tx_in_frame  = 1'b1;
            end else if (column[26:24] != 3'b000) begin
                tx_in_frame = 1'b0;
            end
            for (l = 0; l < 3; l = l + 1) begin
                code = encode(column[8*l +: 8], column[24 + l], lane_rd[l]);
                // An injected error swaps the neutral 6b block for an invalid one with
                // the same effect on the running disparity, so only one symbol is bad.
                if (column[28] && column[30:29] == l[1:0])
                    code[5:0] = lane_rd[l] ? 6'b001111 : 6'b110000;
                lane_code[l] = code[9:0];
                lane_rd[l]   = code[10];
            end
        end
    endtask

    always @(posedge sclk) begin : line
        integer l, i, d, slip, phase, m;
        reg     b;
        reg [11:0] bits;
        for (i = 0; i < 4; i = i + 1) begin
            if (bit_position == 10) begin
                next_column;
                bit_position = 0;
            end
            for (l = 0; l < 3; l = l + 1)
                line_bits[l][(tx_index + i) % HISTORY] = lane_code[l][bit_position];
            bit_position = bit_position + 1;
        end
        for (l = 0; l < 3; l = l + 1) begin
            d     = lane_base[l] + tap[l] * TAP_PS;
            slip  = (d + UI_PS - 1) / UI_PS;
            phase = (UI_PS - d % UI_PS) % UI_PS;
            for (i = 0; i < 4; i = i + 1) begin
                m = tx_index + i - 4 - lane_offset[l] - slip;
                b = (m >= 0) ? line_bits[l][m % HISTORY] : 1'b0;
                if ((phase < UI_PS / 2 - EYE_HALF || phase > UI_PS / 2 + EYE_HALF ||
                     (closed != 0 && gear_resets == 0)) && rnd(4) == 0)
                    b = ~b;
                bits[4*l + i] = b;
            end
        end
        tx_index = tx_index + 4;
        rx_bits <= bits;

        // DELAYF MODEL
        for (l = 0; l < 3; l = l + 1) begin
            if (!delay_loadn)
                tap[l] = 0;
            else if (delay_move[l] && !move_last[l])
                tap[l] = (delay_direction[l] == 1'b0) ? ((tap[l] < 127) ? tap[l] + 1 : 127) :
                                                        ((tap[l] > 0) ? tap[l] - 1 : 0);
        end
        move_last <= delay_move;
    end

    always @(posedge align_rst)
        gear_resets = gear_resets + 1;

    // FALSE /A/
    // One lane's idle is turned into /A/, as a bit error could do, 1 to 3 columns ahead
    // of a real /A/ column with idles between them. The lane with the largest offset
    // carries it, so the false column is within 3 characters of the real one on the
    // other lanes and the search takes it.
    // To make it the first /A/ that the search meets, the card sends idles in place of
    // its queue from the lock settling time until the deskew is enabled and no /A/ is
    // in flight. That idle run can go up to HOLD_COLUMNS without an /A/, beyond the 16
    // columns of the card link, because otherwise an /A/ sent just before the enable
    // would often be taken first. A line goes longer still without an /A/.
    integer false_sent = 0;
    integer false_locks = 0;             // locks taken on a false /A/
    integer false_lane = 0;
    integer align_tx_cycle = -1000;      // last column sent with /A/ on any lane
    integer flight_max = 0;
    reg     search_spoiled = 1'b0;       // the search has met an /A/ or had its false one
    reg     search_hold = 1'b0;          // idles in place of the queue
    integer hold_columns = 0;
    reg     false_arriving = 1'b0;
    integer false_pointer = -1;          // lane FIFO pointer of the false /A/
    reg     enable_last = 1'b0;
    reg [31:0] search_columns [$];
    localparam integer IN_FLIGHT = 24;            // sclk cycles from sending an /A/ to the deskew
    localparam integer HOLD_COLUMNS = 64;
    localparam integer TRAIN_SETTLE_LOCK = 10;    // training state bits
    localparam integer TRAIN_LOCK = 11;

    function is_real_align(input [31:0] column);
        is_real_align = column[26:24] == 3'b111 && column[23:0] == {3{K_A}};
    endfunction

    task search_column(output [31:0] column);
        integer l, i, lead, gap;
        reg     settling;
        begin
            settling = dut.train.state[TRAIN_SETTLE_LOCK] === 1'b1 || dut.train.state[TRAIN_LOCK] === 1'b1 ||
                       (dut.deskew.enable === 1'b1 && dut.deskew.locked === 1'b0);
            gap = sent_total - last_align_sent;
            if (false_sent < false_align && !search_spoiled && settling && search_columns.size() == 0 &&
                !search_hold) begin
                search_hold  = 1'b1;
                hold_columns = 0;
            end
            if (search_hold && (search_spoiled || !settling))
                search_hold = 1'b0;

            if (search_hold && search_columns.size() == 0) begin
                lead = (false_lead > 0) ? false_lead : 1 + false_sent % 3;
                if (dut.deskew.enable === 1'b1 && dut.deskew.locked === 1'b0 &&
                    tx_index / 4 - align_tx_cycle > IN_FLIGHT && hold_columns + lead <= HOLD_COLUMNS) begin
                    false_lane = 0;
                    for (l = 1; l < 3; l = l + 1)
                        if (lane_offset[l] > lane_offset[false_lane])
                            false_lane = l;
                    column = {5'd0, 3'b111, K_I, K_I, K_I};
                    column[8*false_lane +: 8] = K_A;
                    search_columns.push_back(column);
                    for (i = 1; i < lead; i = i + 1)
                        search_columns.push_back({5'd0, 3'b111, K_I, K_I, K_I});
                    search_columns.push_back({5'd0, 3'b111, K_A, K_A, K_A});
                    search_spoiled = 1'b1;
                    search_hold    = 1'b0;
                    false_arriving = 1'b1;
                    false_sent     = false_sent + 1;
                    $display("%0t false /A/ on lane %0d, %0d columns ahead of an /A/", $realtime,
                             false_lane, lead);
                end else begin
                    search_columns.push_back({5'd0, 3'b111, K_I, K_I, K_I});
                    hold_columns = hold_columns + 1;
                    if (hold_columns >= HOLD_COLUMNS) begin
                        search_columns[0] = {5'd0, 3'b111, K_A, K_A, K_A};
                        hold_columns = 0;
                    end
                end
            end

            // Queued /A/ columns keep their spacing from the ones sent here
            if (search_columns.size() != 0) begin
                column = search_columns.pop_front();
            end else begin
                if (columns.size() == 0)
                    generate_more;
                column = columns.pop_front();
                if (is_real_align(column) && gap < ((align_gap > 0) ? align_gap : 8)) begin
                    columns.push_front(column);
                    column = {5'd0, 3'b111, K_I, K_I, K_I};
                end
            end

            for (l = 0; l < 3; l = l + 1)
                if (column[24 + l] && column[8*l +: 8] == K_A)
                    align_tx_cycle = tx_index / 4;
        end
    endtask

    always @(posedge sclk) begin : search_watch
        integer l;
        if (dut.train.state[TRAIN_SETTLE_LOCK] === 1'b1 || (dut.deskew.enable === 1'b1 && !enable_last))
            search_spoiled = 1'b0;
        enable_last <= dut.deskew.enable === 1'b1;
        for (l = 0; l < 3; l = l + 1)
            if (dut.deskew.lane_valid[l] === 1'b1 && dut.deskew.is_align[l] === 1'b1) begin
                if (dut.deskew.enable === 1'b1 && tx_index / 4 - align_tx_cycle > flight_max)
                    flight_max = tx_index / 4 - align_tx_cycle;
                if (dut.deskew.enable === 1'b1)
                    search_spoiled = 1'b1;
            end
    end

    // Locks that the next /A/ column did not confirm
    integer relocks = 0;
    reg     locked_last = 1'b0;

    // Each lock is classed by the entry that lane false_lane pops with it.
    reg     lock_on_false = 1'b0;
    integer false_undone = 0;

    function [3:0] write_pointer(input integer l);
        write_pointer = (l == 0) ? dut.deskew.wr_ptr0 : (l == 1) ? dut.deskew.wr_ptr1 : dut.deskew.wr_ptr2;
    endfunction

    function [3:0] read_pointer(input integer l);
        read_pointer = (l == 0) ? dut.deskew.rd_ptr0 : (l == 1) ? dut.deskew.rd_ptr1 : dut.deskew.rd_ptr2;
    endfunction

    integer searches = 0;
    integer drop_searches = 0;           // searches that dropped a held /A/
    reg     drop_seen = 1'b0;

    always @(posedge sclk) begin : lock_watch
        reg [3:0] depth;
        if (dut.deskew.enable === 1'b1 && !enable_last)
            searches = searches + 1;
        if (dut.deskew.enable === 1'b1 && dut.deskew.search_drop !== 3'b000)
            drop_seen = 1'b1;
        if (dut.deskew.enable !== 1'b1 || dut.deskew.done === 1'b1) begin
            if (drop_seen)
                drop_searches = drop_searches + 1;
            drop_seen = 1'b0;
        end
        if (false_arriving && dut.deskew.lane_valid[false_lane] === 1'b1 &&
            dut.deskew.is_align[false_lane] === 1'b1) begin
            false_pointer  = write_pointer(false_lane);
            false_arriving = 1'b0;
        end
        if (dut.deskew.enable === 1'b1 && dut.deskew.locked === 1'b0 && dut.deskew.search_lock === 1'b1) begin
            depth = write_pointer(false_lane) - false_pointer;
            lock_on_false = false_pointer >= 0 && read_pointer(false_lane) == false_pointer && depth < 8;
            if (lock_on_false) begin
                false_locks = false_locks + 1;
                $display("%0t lock on the false /A/", $realtime);
            end
            false_pointer = -1;
        end
        if (locked_last && !dut.deskew.locked && dut.deskew.enable) begin
            relocks = relocks + 1;
            if (lock_on_false)
                false_undone = false_undone + 1;
            $display("%0t lock undone", $realtime);
        end
        if (dut.deskew.done === 1'b1 && lock_on_false)
            fail("a lock on a false /A/ was confirmed");
        locked_last <= dut.deskew.locked;
    end

    // DESKEW PAIRING
    // While the link is up, every column that leaves the deskew must be one column as it was
    // sent, its three lanes from the same place in the stream, and each must be the column
    // sent after the one before it. Identical idle columns leave several places open until a
    // distinct column settles them. A lane with a code error matches anything.
    integer candidates [$];
    integer following [$];
    integer pairing_columns = 0;
    integer pairing_starts = 0;          // link-up periods in which the check ran
    reg     pairing_started = 1'b0;
    integer align_8_checked = 0;
    integer latency_min = 1000000;
    integer latency_max = 0;
    reg     slip_pending = 1'b0;

    function column_matches(input integer index, input [23:0] data, input [2:0] k, input [2:0] err);
        reg [26:0] sent;
        integer l;
        begin
            sent = sent_column[index % SENT_HISTORY];
            column_matches = 1'b1;
            for (l = 0; l < 3; l = l + 1)
                if (!err[l] && (k[l] != sent[24 + l] || data[8*l +: 8] != sent[8*l +: 8]))
                    column_matches = 1'b0;
        end
    endfunction

    always @(negedge aligned)
        slip_pending = 1'b0;

    always @(posedge sclk) begin : pairing
        integer i, n;
        reg [23:0] data;
        reg [2:0]  k, err;
        data = dut.deskew.col_data;
        k    = dut.deskew.col_k;
        err  = dut.deskew.col_err;
        if (aligned !== 1'b1)
            pairing_started = 1'b0;
        if (aligned !== 1'b1 || slip_pending) begin
            candidates.delete();
        end else if (dut.deskew.col_valid === 1'b1) begin
            if (!pairing_started)
                pairing_starts = pairing_starts + 1;
            pairing_started = 1'b1;
            if (candidates.size() == 0) begin
                for (i = (sent_total > 256) ? sent_total - 256 : 0; i < sent_total; i = i + 1)
                    if (column_matches(i, data, k, err))
                        candidates.push_back(i);
                if (candidates.size() == 0)
                    fail("deskewed column matches no column sent");
            end else begin
                following.delete();
                for (n = 0; n < candidates.size(); n = n + 1)
                    if (candidates[n] + 1 < sent_total && column_matches(candidates[n] + 1, data, k, err))
                        following.push_back(candidates[n] + 1);
                if (following.size() == 0) begin
                    fail("deskewed column is not the column sent after the last one");
                    if (errors <= 20)
                        $display("    got data %h k %b err %b", data, k, err);
                end
                candidates = following;
            end
            if (candidates.size() == 1 && sent_after_8[candidates[0] % SENT_HISTORY])
                align_8_checked = align_8_checked + 1;
            // Latency from the card to the deskew output, for comparing receiver versions
            if (candidates.size() == 1) begin
                n = tx_index / 4 - sent_cycle[candidates[0] % SENT_HISTORY];
                if (n < latency_min) latency_min = n;
                if (n > latency_max) latency_max = n;
            end
            pairing_columns = pairing_columns + 1;
        end
    end

    // CENTRING CHECK
    // On every rise of aligned, each lane must sample near the middle of its eye.
    always @(posedge aligned) begin : centring
        integer l, d, phase;
        for (l = 0; l < 3; l = l + 1) begin
            d     = lane_base[l] + tap[l] * TAP_PS;
            phase = (UI_PS - d % UI_PS) % UI_PS;
            if (phase < UI_PS / 2 - 3 * TAP_PS || phase > UI_PS / 2 + 3 * TAP_PS)
                fail("lane not centred in its eye");
        end
        trainings = trainings + 1;
        $display("%0t trained: taps %0d %0d %0d, offsets %0d %0d %0d bits", $realtime,
                 tap[0], tap[1], tap[2], lane_offset[0], lane_offset[1], lane_offset[2]);
    end

    // READER AND CHECKER
    integer next_frame = 0;
    integer current = -1;
    integer position = 0;
    integer received = 0;
    integer received_words = 0;
    integer skipped = 0;
    integer partial = 0;
    integer stall = 0;
    integer stall_gap = 0;
    integer broken = 0;
    integer garbage = 0;
    integer matched_epoch = 0;
    localparam integer GARBAGE = -2;
    reg     line_broken = 1'b0;
    integer end_crc_bad = 0;
    integer end_length_bad = 0;
    reg     up_seen = 1'b0;
    reg     core_rst_last = 1'b1;

    function required(input integer f);
        required = frame_up[f] && frame_epoch[f] == epoch;
    endfunction

    task note_directed(input integer f, input [2:0] fault);
        if (f >= 0 && frame_directed[f] >= 0) begin
            directed_fault[frame_directed[f]] = directed_fault[frame_directed[f]] | fault;
            if (errors <= 20)
                $display("    directed frame %0d: %0s", frame_directed[f], directed_label[frame_directed[f]]);
        end
    endtask

    always @(posedge core_clk) begin : reader
        reg [71:0] word;
        reg [71:0] want;
        integer f;
        // Stalls of up to 1.6 us with at least as long between them, or up to 14 us
        // in the overflow run
        if (stall > 0) begin
            stall = stall - 1;
            if (stall == 0)
                stall_gap = 200;
        end else if (stall_gap > 0) begin
            stall_gap = stall_gap - 1;
        end else if (rnd(400) == 0) begin
            stall = (overflow_run != 0 && rnd(4) == 0) ? 300 + rnd(1500) : 1 + rnd(200);
        end
        fifo_rd_en <= ((stall == 0) && rnd(10) < 8) || core_rst;

        // A read in the first cycle after a core reset must find the FIFO empty.
        if (core_rst_last && !core_rst && !fifo_rd_empty)
            fail("card FIFO not empty in the first cycle after a core reset");
        core_rst_last <= core_rst;

        if (up_seen && !card_up && current != -1) begin
            partial = partial + 1;
            if (current >= 0)
                next_frame = current + 1;
            current = -1;
        end
        up_seen <= card_up;

        if (fifo_rd_en && !fifo_rd_empty) begin
            word = fifo_rd_data;
            received_words = received_words + 1;
            if (!card_up)
                fail("word read while card_up is low");
            if (word[71:70] == 2'd1) begin
                if (current >= 0 && frame_epoch[current] == epoch && !line_broken)
                    fail("HEAD inside a line");
                line_broken = 1'b0;
                f = next_frame;
                while (f < serial_frame && (frame_words[f] == 0 || frame_line[f] != word[47:32]))
                    f = f + 1;
                if (f >= serial_frame) begin
                    // A header read while a lane slips can be anything.
                    if (epoch == matched_epoch)
                        fail("HEAD of no line that was sent");
                    current = GARBAGE;
                    garbage = garbage + 1;
                end else begin
                    while (next_frame < f) begin
                        if (frame_words[next_frame] != 0 && required(next_frame)) begin
                            fail("line missing");
                            note_directed(next_frame, 3'b010);
                        end
                        if (frame_words[next_frame] != 0)
                            skipped = skipped + 1;
                        next_frame = next_frame + 1;
                    end
                    current       = f;
                    position      = 0;
                    matched_epoch = frame_epoch[f];
                end
            end
            if (current == GARBAGE) begin
                if (word[71:70] == 2'd2) begin
                    if (word[0])
                        fail("line with a garbled header ends with a good CRC");
                    current = -1;
                end
            end else if (current < 0) begin
                if (word[71:70] != 2'd1)
                    fail("word outside a line");
            end else begin
                want = expect_word[frame_start[current] + position];
                if (frame_mask_word[current] == position)
                    word[8*frame_mask_byte[current] +: 8] = want[8*frame_mask_byte[current] +: 8];
                // A line that differs after a disruption must not end as good, and
                // after an overflow it must end aborted.
                if (!line_broken && word !== want && frame_epoch[current] != epoch &&
                    word[71:70] != 2'd1) begin
                    line_broken = 1'b1;
                    broken = broken + 1;
                end
                if (line_broken) begin
                    if (word[71:70] == 2'd2 && word[0])
                        fail("broken line ends with a good CRC");
                    if (word[71:70] == 2'd2 && overflow_run != 0 && !word[2])
                        fail("line with lost words not marked aborted");
                    want = word;
                end
                if (word !== want) begin
                    fail("card word differs");
                    if (errors <= 20)
                        $display("    line %0d word %0d: got %h want %h", current, position, word, want);
                    note_directed(current, 3'b001);
                end
                position = position + 1;
                if (word[71:70] == 2'd2 || (!line_broken && position >= frame_words[current])) begin
                    if (word[71:70] == 2'd2) begin
                        received = received + 1;
                        if (word[2] || word[1])
                            end_length_bad = end_length_bad + 1;
                        else if (!word[0])
                            end_crc_bad = end_crc_bad + 1;
                    end
                    next_frame = current + 1;
                    current = -1;
                end
            end
        end
    end

    // Only the overflow run stalls the reader long enough to fill the card FIFO.
    // There a word lost to a full FIFO is a disruption like any other.
    integer overflows = 0;

    always @(posedge sclk)
        if (dut.fifo_wr_en === 1'b1 && dut.fifo_wr_full === 1'b1 && dut.fifo_wr_link_up === 1'b1) begin
            if (overflow_run == 0)
                fail("card FIFO full");
            overflows = overflows + 1;
            epoch = epoch + 1;
        end

    // STATISTICS
    integer count_crc = 0;
    integer count_length = 0;
    integer count_realign = 0;
    integer count_symbol = 0;

    always @(posedge sclk) begin
        count_crc     <= count_crc + (stat_crc_error === 1'b1);
        count_length  <= count_length + (stat_length_error === 1'b1);
        count_realign <= count_realign + (stat_realign === 1'b1);
        count_symbol  <= count_symbol + (stat_symbol_error === 1'b1);
    end

    // SEQUENCE
    task wait_up(input integer limit_us);
        integer t;
        begin
            t = 0;
            while (!card_up && t < limit_us * 1000) begin
                #100;
                t = t + 100;
            end
            // Nothing further can be checked on a link that never came up.
            if (!card_up) begin
                fail("card_up did not rise");
                $display("FAIL tb_card_rx seed %0d: %0d errors", seed, errors);
                $finish;
            end
        end
    endtask

    task quiet;
        begin
            traffic_on = 1'b0;
            #30000;
        end
    endtask

    task wait_frames(input integer n);
        integer target;
        begin
            target = frame_total + n;
            while (frame_total < target)
                #1000;
        end
    endtask

    task wait_mid_line;
        begin
            @(posedge sclk);
            while (!tx_in_frame)
                @(posedge sclk);
            repeat (20 + rnd(200)) @(posedge sclk);
        end
    endtask

    task draw_lanes;
        integer l;
        begin
            for (l = 0; l < 3; l = l + 1) begin
                lane_base[l]   = rnd(UI_PS);
                lane_offset[l] = (skew_bits >= 0) ? rnd(skew_bits + 1) : rnd(31);
            end
            if (skew_bits >= 0)
                lane_offset[rnd(3)] = 0;
            if (skew_bits >= 0)
                lane_offset[(lane_offset[0] == 0) ? 1 : 0] = skew_bits;
        end
    endtask

    // DIRECTED FRAMES
    // Each frame goes alone, and its event pulses are counted once it has left the
    // parser. A frame that ends in /S/ is closed by a short clean frame, whose pulses
    // are counted with it. The list is built first and sent from one place, because
    // each call of the frame builder is inlined, which tripled the build time.
    localparam integer PARSE_CYCLES = 64;
    integer directed_kind [0:255];
    integer directed_length [0:255];
    integer directed_field [0:255];
    integer directed_cut [0:255];
    integer directed_ending [0:255];

    function [8*5-1:0] ending_name(input integer ending);
        ending_name = (ending == ENDING_TERM) ? "/T/" : (ending == ENDING_START) ? "/S/" :
                      (ending == ENDING_IDLE) ? "/I/" : "mixed";
    endfunction

    task plan(input integer kind, input integer length, input integer field,
              input integer cut, input integer ending, input [8*48-1:0] label);
        begin
            directed_kind[directed_total]   = kind;
            directed_length[directed_total] = length;
            directed_field[directed_total]  = field;
            directed_cut[directed_total]    = cut;
            directed_ending[directed_total] = ending;
            directed_label[directed_total]  = label;
            directed_fault[directed_total]  = 3'b000;
            directed_total = directed_total + 1;
        end
    endtask

    // Payload lengths 32, 31 and 30 give pads of 0, 1 and 2 in 15 data columns.
    task plan_directed;
        integer shortfall, pad, cut, ending, n;
        reg [8*48-1:0] label;
        begin
            // Right length
            for (pad = 0; pad < 3; pad = pad + 1) begin
                $sformat(label, "right length, pad %0d", pad);
                plan(0, 32 - pad, 32 - pad, -1, ENDING_TERM, label);
                $sformat(label, "right length, pad %0d, CRC error", pad);
                plan(1, 32 - pad, 32 - pad, -1, ENDING_TERM, label);
            end
            plan(0, 0, 0, -1, ENDING_TERM, "no payload");

            // Short of L, by the line's own pad and by more
            for (shortfall = 1; shortfall <= 11; shortfall = shortfall + 1)
                for (pad = 0; pad < 3; pad = pad + 1)
                    if (shortfall <= 6 || pad == shortfall % 3) begin
                        $sformat(label, "short by %0d, line pad %0d", shortfall, pad);
                        plan(0, 32 - pad, 32 - pad + shortfall, -1, ENDING_TERM, label);
                    end
            plan(1, 31, 32, -1, ENDING_TERM, "short by 1, line pad 1, CRC error");
            plan(1, 30, 31, -1, ENDING_TERM, "short by 1, line pad 2, CRC error");
            plan(1, 30, 32, -1, ENDING_TERM, "short by 2, line pad 2, CRC error");
            plan(0, 200, 1200, -1, ENDING_TERM, "short by 1000");
            plan(0, 0, 1, -1, ENDING_TERM, "no payload, L 1");
            plan(0, 0, 2, -1, ENDING_TERM, "no payload, L 2");
            plan(0, 0, 3, -1, ENDING_TERM, "no payload, L 3");
            plan(0, 0, 1500, -1, ENDING_TERM, "no payload, L 1500");

            // Long for L
            for (shortfall = 1; shortfall <= 2; shortfall = shortfall + 1)
                for (pad = 0; pad < 3; pad = pad + 1) begin
                    $sformat(label, "long by %0d, line pad %0d", shortfall, pad);
                    plan(0, 32 - pad, 32 - pad - shortfall, -1, ENDING_TERM, label);
                end
            plan(1, 32, 31, -1, ENDING_TERM, "long by 1, line pad 0, CRC error");
            plan(1, 31, 30, -1, ENDING_TERM, "long by 1, line pad 1, CRC error");
            plan(1, 32, 30, -1, ENDING_TERM, "long by 2, line pad 0, CRC error");
            plan(0, 1, 0, -1, ENDING_TERM, "long by 1, L 0");
            plan(0, 2, 0, -1, ENDING_TERM, "long by 2, L 0");
            plan(0, 40, 33, -1, ENDING_TERM, "long by 7");

            // Aborted in the last four data columns, the last two of which hold the CRC
            n = 0;
            for (pad = 0; pad < 3; pad = pad + 1)
                for (cut = 12; cut <= 15; cut = cut + 1) begin
                    ending = ENDING_START + n % 3;
                    $sformat(label, "%0s after %0d of 15 columns, pad %0d", ending_name(ending), cut, pad);
                    plan(0, 32 - pad, 32 - pad, cut, ending, label);
                    n = n + 1;
                end

            // Cut in the header or just after it
            for (cut = 0; cut <= 5; cut = cut + 1)
                for (ending = ENDING_TERM; ending <= ENDING_MIXED; ending = ending + 1)
                    if (cut < 3 ? ending != ENDING_MIXED : ending != ENDING_IDLE) begin
                        $sformat(label, "%0s after %0d of 15 columns", ending_name(ending), cut);
                        plan(0, 32, 32, cut, ending, label);
                    end
        end
    endtask

    task send_directed;
        integer index, part, first, last, f, crc_want, length_want, crc_before, length_before;
        integer start_epoch;
        begin
            plan_directed;
            start_epoch = epoch;
            start_next  = 1'b0;
            for (index = 0; index < directed_total; index = index + 1) begin
                crc_before    = count_crc;
                length_before = count_length;
                first         = frame_total;
                push_align;
                for (part = 0; part < 2; part = part + 1)
                    if (part == 0 || start_next) begin
                        start_next = 1'b0;
                        build_frame((part == 0) ? directed_kind[index] : 0,
                                    (part == 0) ? directed_length[index] : 3,
                                    (part == 0) ? directed_field[index] : 3,
                                    (part == 0) ? directed_cut[index] : -1,
                                    (part == 0) ? directed_ending[index] : ENDING_TERM, index);
                    end

                last = sent_total + columns.size();
                while (sent_total < last)
                    @(posedge sclk);
                repeat (PARSE_CYCLES) @(posedge sclk);

                crc_want    = 0;
                length_want = 0;
                for (f = first; f < frame_total; f = f + 1) begin
                    crc_want    = crc_want + (frame_pulse[f] == PULSE_CRC);
                    length_want = length_want + (frame_pulse[f] == PULSE_LENGTH);
                end
                if (count_crc - crc_before != crc_want || count_length - length_before != length_want) begin
                    fail("event pulses differ for a directed frame");
                    directed_fault[index] = directed_fault[index] | 3'b100;
                    if (errors <= 20)
                        $display("    directed frame %0d: %0s: stat_crc_error %0d want %0d, stat_length_error %0d want %0d",
                                 index, directed_label[index], count_crc - crc_before, crc_want,
                                 count_length - length_before, length_want);
                end
            end
            if (epoch != start_epoch)
                fail("link disturbed during the directed frames");
        end
    endtask

    integer snap_crc, snap_length, snap_symbol, snap_realign, snap_end_crc, snap_end_length;
    integer snap_runts, snap_injected, snap_epoch;
    integer event_index;
    integer events;
    integer failed;
    integer slip_lane;
    integer slip_bits;
    integer realign_before;
    real    stop_time;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("ppm=%d", ppm)) ppm = 0;
        if (!$value$plusargs("frames=%d", frame_count)) frame_count = 200;
        if (!$value$plusargs("max_length=%d", max_length)) max_length = 1500;
        if (!$value$plusargs("card_resets=%d", card_resets)) card_resets = 0;
        if (!$value$plusargs("clock_stops=%d", clock_stops)) clock_stops = 0;
        if (!$value$plusargs("core_resets=%d", core_resets)) core_resets = 0;
        if (!$value$plusargs("slips=%d", slips)) slips = 0;
        if (!$value$plusargs("closed=%d", closed)) closed = 0;
        if (!$value$plusargs("skew=%d", skew_bits)) skew_bits = -1;
        if (!$value$plusargs("bad=%d", bad_input)) bad_input = 0;
        if (!$value$plusargs("overflow=%d", overflow_run)) overflow_run = 0;
        if (!$value$plusargs("expect_relock=%d", expect_relock)) expect_relock = 0;
        if (!$value$plusargs("align_gap=%d", align_gap)) align_gap = 0;
        if (!$value$plusargs("bad_column=%d", bad_column)) bad_column = 0;
        if (!$value$plusargs("false_align=%d", false_align)) false_align = 0;
        if (!$value$plusargs("false_lead=%d", false_lead)) false_lead = 0;
        if (!$value$plusargs("idle_training=%d", idle_training)) idle_training = 0;
        if (!$value$plusargs("min_searches=%d", min_searches)) min_searches = 0;
        if (!$value$plusargs("redraw=%d", redraw)) redraw = 0;
        if (!$value$plusargs("directed=%d", directed)) directed = 0;
        rs = seed;
        sclk_half = 10.0 / 3.0 * (1.0 + ppm * 1.0e-6);

        lane_rd[0] = 1'b0;
        lane_rd[1] = 1'b0;
        lane_rd[2] = 1'b0;
        lane_code[0] = 10'd0;
        lane_code[1] = 10'd0;
        lane_code[2] = 10'd0;
        for (event_index = 0; event_index < 3; event_index = event_index + 1)
            tap[event_index] = 0;
        draw_lanes;
        $display("seed %0d ppm %0d lane offsets %0d %0d %0d bits, bases %0d %0d %0d ps", seed, ppm,
                 lane_offset[0], lane_offset[1], lane_offset[2],
                 lane_base[0], lane_base[1], lane_base[2]);

        #100 core_rst = 1'b0;
        #50;
        @(negedge sclk) rst = 1'b0;

        wait_up(2000);
        quiet;
        snap_crc = count_crc; snap_length = count_length; snap_symbol = count_symbol;
        snap_realign = count_realign; snap_end_crc = end_crc_bad; snap_end_length = end_length_bad;
        snap_runts = runts; snap_injected = injected; snap_epoch = epoch;
        if (directed != 0)
            send_directed;
        traffic_on = 1'b1;

        events = card_resets + clock_stops + core_resets + slips;
        for (event_index = 0; event_index < events; event_index = event_index + 1) begin
            wait_frames(frame_count / (events + 1));
            wait_mid_line;
            if (event_index < card_resets) begin
                $display("%0t card reset in mid-line", $realtime);
                epoch = epoch + 1;
                rst = 1'b1;
                if (redraw != 0)
                    draw_lanes;
                repeat (10) @(posedge core_clk);
                @(negedge sclk) rst = 1'b0;
            end else if (event_index < card_resets + clock_stops) begin
                $display("%0t card clock stopped in mid-line", $realtime);
                epoch = epoch + 1;
                sclk_enable = 1'b0;
                stop_time = $realtime;
                while (card_up && $realtime - stop_time < 3000.0)
                    @(posedge core_clk);
                if (card_up)
                    fail("card_up still high 3 us after the card clock stopped");
                else
                    $display("%0t card_up fell %0.0f ns after the clock stopped", $realtime,
                             $realtime - stop_time);
                #2000;
                sclk_enable = 1'b1;
            end else if (event_index >= card_resets + clock_stops + core_resets) begin
                // A slip by a whole character keeps the words and breaks the deskew,
                // a slip by 3 bits breaks the words.
                slip_lane = rnd(3);
                slip_bits = (event_index % 2 == 0) ? 10 : 3;
                if (lane_offset[slip_lane] + slip_bits > 30)
                    slip_bits = -slip_bits;
                $display("%0t lane %0d slips by %0d bits", $realtime, slip_lane, slip_bits);
                realign_before = count_realign;
                epoch = epoch + 1;
                slip_pending = 1'b1;
                lane_offset[slip_lane] = lane_offset[slip_lane] + slip_bits;
                stop_time = $realtime;
                while (aligned && $realtime - stop_time < 200000.0)
                    @(posedge sclk);
                repeat (4) @(posedge sclk);
                if (count_realign == realign_before)
                    fail("no stat_realign after a lane slip");
                else
                    $display("%0t link dropped %0.0f ns after the slip", $realtime, $realtime - stop_time);
            end else begin
                $display("%0t core reset in mid-line", $realtime);
                epoch = epoch + 1;
                core_rst = 1'b1;
                repeat (20) @(posedge core_clk);
                @(negedge core_clk) core_rst = 1'b0;
                if (!aligned)
                    fail("core reset disturbed the card side");
            end
            wait_up(3000);
        end

        // A search that meets a real /A/ first gets no false one, so further card resets
        // follow until every false /A/ asked for has been sent.
        event_index = 0;
        while (false_sent < false_align && event_index < 20) begin
            wait_frames(frame_count / (events + 1));
            wait_mid_line;
            $display("%0t card reset in mid-line for a further search", $realtime);
            epoch = epoch + 1;
            rst = 1'b1;
            repeat (10) @(posedge core_clk);
            @(negedge sclk) rst = 1'b0;
            wait_up(3000);
            event_index = event_index + 1;
        end

        wait_frames(frame_count / (events + 1));
        quiet;
        #20000;

        // Every line still owed must have been excused by an event
        while (next_frame < serial_frame) begin
            if (frame_words[next_frame] != 0 && required(next_frame)) begin
                fail("line never arrived");
                note_directed(next_frame, 3'b010);
            end
            next_frame = next_frame + 1;
        end

        if (epoch == snap_epoch) begin
            if (count_crc - snap_crc != end_crc_bad - snap_end_crc)
                fail("stat_crc_error count differs from CRC-bad END words");
            if (count_length - snap_length != end_length_bad - snap_end_length + runts - snap_runts)
                fail("stat_length_error count differs from bad END words and runts");
            if (count_symbol - snap_symbol != injected - snap_injected)
                fail("stat_symbol_error count differs from injected symbol errors");
            if (count_realign != snap_realign)
                fail("stat_realign without a cause");
            $display("stats: crc %0d length %0d symbol %0d realign %0d", count_crc - snap_crc,
                     count_length - snap_length, count_symbol - snap_symbol, count_realign - snap_realign);
        end
        if (bad_input != 0 && !bad_done)
            fail("no line was corrupted for the bad-input run");
        if (closed != 0 && gear_resets == 0)
            fail("no align_rst after a sweep that found no eye");
        if (closed != 0)
            $display("align_rst pulses %0d", gear_resets);

        $display("lines sent %0d, ended %0d, skipped %0d, cut %0d, broken %0d, garbled %0d, words %0d, trainings %0d, relocks %0d, deskewed columns %0d, /A/ 8 after another %0d",
                 frame_total, received, skipped, partial, broken, garbage, received_words, trainings, relocks,
                 pairing_columns, align_8_checked);
        $display("searches %0d, with a dropped /A/ %0d, locks undone %0d", searches, drop_searches, relocks);
        if (pairing_columns != 0)
            $display("deskewed columns left %0d to %0d card cycles after they were sent", latency_min,
                     latency_max);
        if (searches < min_searches)
            fail("fewer deskew searches than asked for");
        if (min_searches != 0 && drop_searches == 0)
            fail("no deskew search dropped a held /A/");
        if (pairing_columns == 0)
            fail("no deskewed column was checked");
        if (pairing_starts != trainings)
            fail("the pairing check did not start after every training");
        if (align_gap == 8 && align_8_checked == 0)
            fail("no /A/ 8 columns after another reached the pairing check");
        if (bad_column != 0 && !bad_column_done)
            fail("no column was recorded wrongly for the bad-column run");
        if (overflow_run != 0 && overflows == 0)
            fail("overflow run never filled the FIFO");
        if (expect_relock != 0 && relocks == 0)
            fail("no unconfirmed lock in a run that should have one");
        if (relocks != false_undone)
            fail("a lock was undone that no false /A/ made");
        if (false_align != 0) begin
            $display("false /A/ sent %0d, locks on them %0d, undone %0d, /A/ flight up to %0d cycles",
                     false_sent, false_locks, false_undone, flight_max);
            if (false_sent != false_align)
                fail("fewer false /A/ sent than asked for");
            if (false_locks != false_sent)
                fail("a false /A/ made no lock");
            if (false_undone != false_locks)
                fail("a lock on a false /A/ was not undone");
            if (flight_max > IN_FLIGHT)
                fail("an /A/ took longer to reach the deskew than the injection allows for");
        end
        if (directed != 0) begin
            failed = 0;
            for (event_index = 0; event_index < directed_total; event_index = event_index + 1)
                if (directed_fault[event_index] != 3'b000) begin
                    failed = failed + 1;
                    $display("ERROR directed frame %0d, %0s: words %0s, arrival %0s, event pulses %0s",
                             event_index, directed_label[event_index],
                             directed_fault[event_index][0] ? "bad" : "ok",
                             directed_fault[event_index][1] ? "bad" : "ok",
                             directed_fault[event_index][2] ? "bad" : "ok");
                end
            $display("directed frames %0d, failed %0d", directed_total, failed);
            if (directed_total == 0)
                fail("no directed frame was sent");
        end
        if (errors == 0 && received > 0)
            $display("PASS tb_card_rx seed %0d", seed);
        else
            $display("FAIL tb_card_rx seed %0d: %0d errors", seed, errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL tb_card_rx: time limit");
        $finish;
    end

endmodule
