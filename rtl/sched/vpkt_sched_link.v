// Link schedule of the scheduler: start column, link free, lead and link sync.
module vpkt_sched_link (
    input  wire         clk,
    input  wire         rst,
    input  wire [31:0]  rawcol,
    input  wire [31:0]  rawcol_next,
    input  wire         paused,
    input  wire [31:0]  pause_total,
    input  wire [31:0]  pause_gap,
    input  wire [16:0]  next_ns_low,        // ns(T) of the next slot, bits 16:0
    input  wire         send_found,         // phase 9, the slot sends
    input  wire         send_high,          // and its flow is one of 16 to 31
    input  wire [12:0]  cols_low,           // columns of the half winners' packets
    input  wire [12:0]  cols_high,

    input  wire         egress_up,
    output reg          sync_valid,
    output reg  [31:0]  sync_col,
    input  wire         sync_ready,

    output reg  [31:0]  start_col,
    output reg  [31:0]  x_col,              // x(k+1) = start - pause total from the end of phase 10
    output reg          send_room,
    output reg  [12:0]  lead,               // start - rawcol(k), the next slot's from phase 10
    output reg  [16:0]  late_base,
    output reg          late_all
);

    // SLOT PHASE
    // A copy of the one-hot phase of the time unit, kept beside this unit's logic.
    // It is reset and released with the others, so all copies stay in step.
    // verilator lint_off UNUSEDSIGNAL
    reg [11:0] at_phase;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk or posedge rst)
        if (rst)
            at_phase <= 12'd1;
        else
            at_phase <= {at_phase[10:0], at_phase[11]};

    wire slot_end = at_phase[11];

    // SEND OF THE SLOT
    // The send's columns are registered here at phase 9 from the half winners' state
    // words, beside the advance's own copy, so that phase 10 works on local
    // registers. They are zero in a slot without a send.
    reg        sent;
    reg [12:0] sent_cols;

    always @(posedge clk) begin
        sent      <= at_phase[9] && send_found;
        sent_cols <= !(at_phase[9] && send_found) ? 13'd0 : send_high ? cols_high : cols_low;
    end

    // START COLUMN AND LINK FREE
    reg  [31:0] col_lead;                       // rawcol(k) + 64
    reg  [31:0] col_limit;                      // rawcol(k) + 64 + 188
    reg  [31:0] link_free;

    reg  [31:0] x_lead_col;                     // rawcol(k+1) + 64
    reg  [31:0] x_shift;                        // pause total and gap
    reg  [31:0] x_base;
    reg  [31:0] x_lead;
    reg  [31:0] x_idle;
    reg  [3:0]  x_short;                        // x_lead - x(k) where positive
    wire [31:0] x_gap = x_lead - x_col;

    always @(posedge clk or posedge rst)
        if (rst) begin
            col_lead    <= 32'd64;
            col_limit   <= 32'd252;
            link_free   <= 32'd0;
            x_col       <= 32'd64;
        end else begin
            if (slot_end) begin
                col_lead  <= rawcol_next + 32'd64;
                col_limit <= rawcol_next + 32'd252;
            end

            if (at_phase[10])
                x_col <= !sent ? x_idle : sent_cols < {9'd0, x_short} ? x_lead : x_col + {19'd0, sent_cols};

            if (at_phase[10] && sent)
                link_free <= start_col + {19'd0, sent_cols};
            else if (at_phase[0] && after(rawcol, link_free))
                link_free <= rawcol;
        end

    always @(posedge clk)
        if (at_phase[0]) begin
            start_col <= after(link_free, col_lead) ? link_free : col_lead;
            send_room <= !after(link_free, col_limit);
        end

    // X OF THE NEXT SLOT
    // x(k+1) is registered at phase 10, so the conformance of the next slot can start
    // at phase 11. After a send it is the later of x(k) + columns and x_lead, the lead
    // column of the next slot. Their difference x_lead - x(k) is at most the column
    // step, because start(k) is never before rawcol(k) + 64, so its low four bits
    // stand in for a 32-bit compare. A paused slot takes the pause gap, which is
    // right for the first slot after the pause and does not matter for a paused one.
    always @(posedge clk) begin
        if (at_phase[7]) begin
            x_lead_col <= rawcol_next + 32'd64;
            x_shift    <= pause_total + pause_gap;
        end
        if (at_phase[8]) begin
            x_base <= after(link_free, x_lead_col) ? link_free : x_lead_col;
            x_lead <= x_lead_col - pause_total;
        end
        if (at_phase[9]) begin
            x_idle  <= x_base - (paused ? x_shift : pause_total);
            x_short <= !x_gap[31] && x_gap[30:4] == 27'd0 ? x_gap[3:0] : 4'd0;
        end
    end

    // LATE BOUNDARY
    // The lead of the start column over rawcol(k) follows link free: it grows by the
    // columns of a send, falls by the next slot's column step and never drops below
    // 64, so it is known at phase 10 for the next slot. A due flow is late when its
    // next send is before ns(T) - 50,000 + 17 lead. Within 383 buckets of the time the
    // 17-bit serial compare is exact. A lead of 2,942 columns or more (only with
    // fragments beyond 1,440 bytes) makes every due flow late.
    reg  [12:0] lead_less;                      // lead less the next slot's column step
    reg  [16:0] lead_late;                      // 17 lead
    reg         lead_long;
    reg  [16:0] late_time;                      // ns(T) - 50,000 of the next slot
    wire [3:0]  col_step = rawcol_next[3:0] - rawcol[3:0];
    wire [12:0] lead_sum = lead_less + sent_cols;

    always @(posedge clk or posedge rst)
        if (rst)
            lead <= 13'd64;
        else if (at_phase[10])
            lead <= lead_sum[12:6] == 7'd0 ? 13'd64 : lead_sum;

    always @(posedge clk) begin
        if (at_phase[5])
            lead_less <= lead - {9'd0, col_step};
        if (at_phase[11]) begin
            lead_late <= {lead, 4'd0} + {4'd0, lead};
            lead_long <= lead >= 13'd2942;
        end
        if (at_phase[3])
            late_time <= next_ns_low - 17'd50000;
        if (at_phase[0]) begin
            late_base <= late_time + lead_late;
            late_all  <= lead_long;
        end
    end

    // LINK SYNC
    // Repeated every 256 slots until the egress reports it is in step. It is offered
    // for one cycle after phase 0 and offered again in the next slot if the crossing
    // did not take it, because a record that waits names a stale column.
    reg [7:0] sync_wait;
    reg       sync_open;                        // sync_ready, registered for the decision

    always @(posedge clk or posedge rst)
        if (rst) begin
            sync_valid <= 1'b0;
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
                end
            end
        end

    always @(posedge clk)
        if (at_phase[0] && !egress_up && !(sync_valid && sync_ready) && sync_wait == 8'd0 && sync_open)
            sync_col <= rawcol + 32'd32;

    // a is after b, from the sign of the difference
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
    // verilator lint_on UNUSEDSIGNAL

endmodule
