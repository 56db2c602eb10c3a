// Slot grid, scheduling time and pause accounting of the scheduler.
module vpkt_sched_time (
    input  wire         clk,
    input  wire         rst,

    input  wire         time_load_valid,
    input  wire [95:0]  time_load_data,
    input  wire         inc_valid,
    input  wire [63:0]  inc_data,
    input  wire [39:0]  trim_data,          // signed, 2^-32 ns, taken with inc_data
    input  wire         pause,              // synchronized bridge_pause
    input  wire         egress_up,

    output reg  [3:0]   phase,
    output reg  [31:0]  slot,
    output reg  [31:0]  rawcol,
    output reg  [31:0]  rawcol_next,        // rawcol(k+1), kept a slot ahead

    output reg          time_valid,
    output reg  [95:0]  sched_t,
    output wire [16:0]  next_ns_low,        // ns(T) of the next slot, bits 16:0
    output reg  [48:0]  t_next_low,
    output reg  [47:0]  t_next_high,
    output reg  [47:0]  t_next_carried,     // high half with the low carry
    output reg  [63:0]  t_loaded,           // ns of a load taken at phase 0
    output reg          t_next_load,
    output reg  [2:0]   delta_next,         // buckets crossed, signed
    output reg  [2:0]   delta,
    output reg          jump,
    output reg  [9:0]   bucket_prev,
    output reg  [56:0]  bucket_now,         // copy of the current bucket for the filing compares
    output reg  [6:0]   t_low,              // copy of the time's ns within its bucket
    output reg  [56:0]  bucket_far,         // current bucket + 1023
    output reg  [56:0]  bucket_sat,         // current bucket - 512

    output reg          paused,
    output reg  [31:0]  pause_total,
    output reg  [31:0]  pause_gap,          // rawcol(k+1) less the column the pause began, from phase 6
    output reg  [31:0]  link_time,
    output reg          stat_resync
);

    // PHASE AND SLOT
    reg  [11:0] at_phase;                       // one-hot copy of phase for wide selects
    reg  [4:0]  rawrem_next;                    // 192 (k+1) mod 25
    wire        slot_end = at_phase[11];

    always @(posedge clk)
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

    // SCHEDULING TIME
    // The next slot's time is built in phases 0 and 1, so a load or increment seen
    // before phase 0 of slot k takes effect in slot k+1.
    reg  [95:0] t_next;
    reg  [95:0] t_sum;                          // copy of the time kept next to its adder
    reg         load_pending;
    reg  [95:0] load_value;
    reg  [63:0] inc_active;
    reg  [63:0] inc_pending;
    reg  [63:0] inc_chosen;
    reg  [64:0] step_pending;                   // increment and trim of the pending record, signed
    reg  [64:0] step_next;                      // step of the next slot's time, chosen at phase 11
    reg         switch_soon;                    // the next slot steps with the pending record
    wire [64:0] step_new = {1'b0, inc_data} + {{25{trim_data[39]}}, trim_data};
    reg  [56:0] bucket_step;
    reg         jump_next;
    reg  [56:0] bucket_far_next;
    reg  [56:0] bucket_sat_next;
    reg         inc_switch;                     // the slot after this one is a multiple of 256
    wire [63:0] inc_for_next  = inc_switch ? inc_pending : inc_active;
    wire        step_small = (bucket_step[56:2] == 55'd0 && bucket_step[1:0] != 2'd3) ||
                             (&bucket_step[56:2] && bucket_step[1]);

    always @(posedge clk)
        if (rst) begin
            time_valid   <= 1'b0;
            sched_t      <= 96'd0;
            t_sum        <= 96'd0;
            t_next_load  <= 1'b0;
            load_pending <= 1'b0;
            inc_active   <= {32'd128, 32'd0};
            inc_pending  <= {32'd128, 32'd0};
            step_pending <= {33'd128, 32'd0};
            inc_switch   <= 1'b0;
            delta        <= 3'd0;
            jump         <= 1'b0;
        end else begin
            if (time_load_valid)
                load_pending <= 1'b1;
            else if (at_phase[0])
                load_pending <= 1'b0;

            // The trim goes into the one step that first uses its increment, and
            // later steps use the increment alone.
            if (inc_valid) begin
                inc_pending  <= inc_data;
                step_pending <= step_new;
            end else if (at_phase[0] && inc_switch) begin
                step_pending <= {1'b0, inc_pending};
            end

            if (at_phase[0])
                t_next_load <= load_pending;

            if (slot_end) begin
                inc_switch  <= slot[7:0] == 8'hfe;
                sched_t     <= t_next;
                t_sum       <= t_next;
                time_valid  <= time_valid | t_next_load;
                inc_active  <= inc_chosen;
                delta       <= delta_next;
                jump        <= jump_next;
            end
        end

    // Every register below is written in the slot before it is read, so none needs a reset
    always @(posedge clk) begin
        if (time_load_valid)
            load_value <= time_load_data;

        // The step of phase 0 is chosen at phase 11 from the values the registers take
        // at the slot's end, so the switch and the record's arrival stay off the adder.
        if (at_phase[5])
            switch_soon <= slot[7:0] == 8'hfe;
        if (at_phase[11])
            step_next <= !switch_soon ? {1'b0, inc_chosen} : inc_valid ? step_new : step_pending;

        if (at_phase[0]) begin
            inc_chosen     <= inc_for_next;
            t_next_low     <= {1'b0, t_sum[47:0]} + {1'b0, step_next[47:0]};
            t_next_high    <= t_sum[95:48] + {{31{step_next[64]}}, step_next[64:48]};
            t_next_carried <= t_sum[95:48] - ~{{31{step_next[64]}}, step_next[64:48]};
            t_next         <= load_value;
            t_loaded       <= load_value[95:32];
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
            bucket_prev <= sched_t[48:39];
            bucket_now  <= t_next[95:39];
            t_low       <= t_next[38:32];
            bucket_far  <= bucket_far_next;
            bucket_sat  <= bucket_sat_next;
        end
    end

    assign next_ns_low = t_next[48:32];

    // PAUSE AND LINK TIME
    reg  [31:0] pause_col;                      // raw column of the slot the pause began
    wire        pause_now = pause | ~egress_up;

    always @(posedge clk)
        if (rst) begin
            paused      <= 1'b1;
            pause_total <= 32'd0;
            pause_col   <= 32'd0;
        end else begin
            if (slot_end) begin
                if (pause_now && !paused)
                    pause_col <= rawcol_next;
                if (!pause_now && paused)
                    pause_total <= pause_total + pause_gap;
                paused <= pause_now;
            end
        end

    always @(posedge clk) begin
        if (at_phase[5])
            pause_gap <= rawcol_next - pause_col;
        if (at_phase[0])
            link_time <= paused ? pause_col - pause_total : rawcol - pause_total;
    end

    always @(posedge clk)
        if (rst)
            stat_resync <= 1'b0;
        else
            stat_resync <= at_phase[0] && jump;

endmodule
