// Time of day at 100 MHz, steered to the 10 MHz reference and 1PPS by its servo.
module vpkt_time_base #(
    parameter [7:0] REF_TIMEOUT = 8'd40            // cycles without a 10 MHz edge, 4 periods
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        ref_10m,
    input  wire        pps_in,

    input  wire [31:0] set_hi,
    input  wire [31:0] set_lo,
    input  wire        set_strobe,
    input  wire        set_at_pps_strobe,
    input  wire [31:0] inc_ns,
    input  wire [31:0] inc_frac,
    input  wire        inc_strobe,
    input  wire        servo_enable,
    input  wire [3:0]  gain_kp,
    input  wire [3:0]  gain_ki,
    input  wire [3:0]  gain_average,
    input  wire [27:0] slew,
    input  wire [15:0] lock_window,
    input  wire [3:0]  lock_count,
    input  wire [5:0]  trim_limit,
    input  wire [30:0] pps_period,

    output wire [95:0] time_now,
    output reg  [95:0] pps_time,
    output reg  [31:0] pps_cycles,
    output wire        ref_present,
    output wire        pps_present,
    output wire        holdover,
    output reg         holdover_entered,
    output wire [1:0]  servo_state,
    output wire        frequency_valid,
    output wire        origin_valid,
    output wire        phase_far,
    output reg         anchor_valid,
    output wire [15:0] updates,
    output wire [31:0] phase_error,
    output wire [31:0] freq_offset,
    output wire [31:0] hold_offset,
    output wire [31:0] sched_phase,
    output wire [31:0] trim_sent,

    input  wire        sched_clk,
    input  wire        sched_rst,
    input  wire [63:0] sched_time,
    output wire        inc_valid,
    output wire [63:0] inc_data,
    output wire [39:0] trim_data,
    output wire        time_load_valid,
    output wire [95:0] time_load_data
);

    localparam [63:0] NOMINAL = {32'd128, 32'd0};
    localparam [12:0] RECORD_GAP = 13'd4096;        // 41 us, longer than 258 slots

    // TIME OF DAY
    // One cycle is 10/128 of a slot, so the step is 5 increments in units of 2^-38 ns.
    // The accumulator keeps those 6 extra fraction bits, so the time of day and the
    // scheduler's slot sums agree exactly.
    // The 102-bit add is split at bit 51, and the lower carry picks one of two upper
    // sums, so the longest carry chain is halved without adding latency. The increment
    // and the scaled step are registered on the way in, so no chain runs into another.
    localparam LOW_BITS  = 51;
    localparam HIGH_BITS = 102 - LOW_BITS;

    reg  [63:0]          active_increment;         // of the last record sent
    reg                  tod_load;
    reg  [63:0]          tod_load_value;
    reg  [101:0]         accumulator;
    reg  [63:0]          increment;
    reg  [66:0]          scaled;
    reg  [66:0]          step;
    reg  [67-LOW_BITS:0] step_high_carry;            // upper step plus one

    wire [LOW_BITS:0]    low_sum = {1'b0, accumulator[LOW_BITS-1:0]} + {1'b0, step[LOW_BITS-1:0]};
    // Both upper sums are kept, or synthesis shares one adder behind a mux on its
    // input and the chain is serial again.
    (* keep *)
    wire [HIGH_BITS-1:0] high_sum = accumulator[101:LOW_BITS] +
                                    {{(HIGH_BITS-67+LOW_BITS){1'b0}}, step[66:LOW_BITS]};
    (* keep *)
    wire [HIGH_BITS-1:0] high_sum_carry = accumulator[101:LOW_BITS] +
                                          {{(HIGH_BITS-68+LOW_BITS){1'b0}}, step_high_carry};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            increment       <= 64'd0;
            scaled          <= 67'd0;
            step            <= 67'd0;
            step_high_carry <= {{(67-LOW_BITS){1'b0}}, 1'b1};
            accumulator     <= 102'd0;
        end else begin
            increment       <= active_increment;
            scaled          <= {1'b0, increment, 2'd0} + {3'd0, increment};
            step            <= scaled;
            step_high_carry <= {1'b0, scaled[66:LOW_BITS]} + 1'b1;
            if (tod_load)
                accumulator <= {tod_load_value, 38'd0};
            else
                accumulator <= {low_sum[LOW_BITS] ? high_sum_carry : high_sum, low_sum[LOW_BITS-1:0]};
        end
    end

    assign time_now = {accumulator[101:38], accumulator[37:6]};
    wire [31:0] time_ns = time_now[63:32];

    // REFERENCE INPUTS
    wire ref_sync;
    wire pps_sync;
    reg  ref_last;
    reg  pps_last;

    cdc_bit_sync #(.WIDTH(2), .STAGES(3)) reference_sync (
        .clk (clk),
        .rst (rst),
        .d   ({pps_in, ref_10m}),
        .q   ({pps_sync, ref_sync})
    );

    wire ref_edge = ref_sync && !ref_last;
    wire pps_edge = pps_sync && !pps_last;

    // 10 MHZ PRESENCE AND CAPTURE
    // Eight edges in a row, each within the timeout of the last, make the reference present.
    reg [7:0]  ref_gap;
    reg [3:0]  ref_edges;
    reg [31:0] ref_time;                             // integer ns at the last edge
    reg [31:0] ref_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ref_last  <= 1'b0;
            ref_gap   <= 8'd0;
            ref_edges <= 4'd0;
            ref_time  <= 32'd0;
            ref_count <= 32'd0;
        end else begin
            ref_last <= ref_sync;
            if (ref_edge) begin
                ref_gap   <= 8'd0;
                ref_time  <= time_ns;
                ref_count <= ref_count + 32'd1;
                if (ref_edges != 4'd8)
                    ref_edges <= ref_edges + 4'd1;
            end else if (ref_gap == REF_TIMEOUT) begin
                ref_edges <= 4'd0;
            end else begin
                ref_gap <= ref_gap + 8'd1;
            end
        end
    end

    assign ref_present = ref_edges == 4'd8;

    // 1PPS PRESENCE AND CAPTURE
    // The 1PPS is absent once three nominal periods pass without an edge, and at once
    // when the servo steers and an expected edge passes by P/2 without one.
    wire       pps_missed;
    reg [31:0] pps_gap;
    reg [1:0]  pps_edges;
    reg [34:0] pps_gap_ns;
    reg [32:0] three_periods;
    reg        pps_timeout;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pps_last      <= 1'b0;
            pps_gap       <= 32'd0;
            pps_edges     <= 2'd0;
            pps_time      <= 96'd0;
            pps_cycles    <= 32'd0;
            pps_gap_ns    <= 35'd0;
            three_periods <= 33'd0;
            pps_timeout   <= 1'b0;
        end else begin
            pps_last      <= pps_sync;
            pps_gap_ns    <= {pps_gap, 3'd0} + {2'd0, pps_gap, 1'b0};
            three_periods <= {1'b0, pps_period, 1'b0} + {2'd0, pps_period};
            pps_timeout   <= pps_gap_ns >= {2'd0, three_periods};
            // The gap in ns trails the count by a register, so it restarts with it
            if (pps_edge) begin
                pps_gap     <= 32'd1;
                pps_gap_ns  <= 35'd0;
                pps_timeout <= 1'b0;
                pps_time    <= time_now;
                if (pps_edges != 2'd0)
                    pps_cycles <= pps_gap;
                if (pps_edges != 2'd2)
                    pps_edges <= pps_edges + 2'd1;
            end else if (pps_timeout || pps_missed) begin
                pps_edges <= 2'd0;
            end else begin
                pps_gap <= pps_gap + 32'd1;
            end
        end
    end

    assign pps_present = pps_edges != 2'd0;

    // HOLDOVER
    // Starts set after reset without an event, so only a loss while locked interrupts.
    // A return that the servo found too far keeps it set.
    reg  holdover_last;
    reg  references_missing;

    assign holdover = references_missing || phase_far;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            references_missing <= 1'b1;
            holdover_last      <= 1'b1;
            holdover_entered   <= 1'b0;
        end else begin
            references_missing <= !(ref_present && pps_present);
            holdover_last      <= holdover;
            holdover_entered   <= holdover && !holdover_last;
        end
    end

    // EXPECTED EDGE
    // E moves on by one period whenever the time of day passes E + P/2, so it stays the
    // nearest expected edge through an outage. E + P/2 and the compare are registered, so
    // a step blocks the next three cycles while they catch up.
    wire        take_origin;
    wire        new_origin;
    reg  [31:0] expected;
    reg  [31:0] expected_half;
    reg  [1:0]  step_guard;
    reg         set_armed;
    reg         set_at_edge;
    reg  [63:0] set_value;
    reg  [31:0] set_origin;
    reg  [31:0] pps_capture;
    reg         edge_since_step;
    reg         past_half;
    wire        expected_step = !take_origin && past_half && step_guard == 2'd0;
    wire        steering = origin_valid && (servo_state == 2'd2 || servo_state == 2'd3);

    assign pps_missed = expected_step && !edge_since_step && steering;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            expected      <= 32'd0;
            expected_half <= 32'd0;
            past_half     <= 1'b0;
            step_guard    <= 2'd0;
            set_armed     <= 1'b0;
            set_at_edge   <= 1'b0;
            set_value     <= 64'd0;
            set_origin    <= 32'd0;
            pps_capture   <= 32'd0;
            edge_since_step <= 1'b0;
            tod_load      <= 1'b0;
            tod_load_value <= 64'd0;
        end else begin
            expected_half <= expected + {2'd0, pps_period[30:1]};
            past_half     <= time_ns - expected_half < 32'h80000000;
            step_guard    <= step_guard == 2'd0 ? 2'd0 : step_guard - 2'd1;
            // The automatic origin is the capture less the mean synchronizer delay, so
            // the origin edge itself has no error.
            if (take_origin) begin
                expected        <= set_at_edge ? set_origin : pps_capture - 32'd25;
                step_guard      <= 2'd3;
                edge_since_step <= 1'b1;
            end else if (expected_step) begin
                expected        <= expected + {1'b0, pps_period};
                step_guard      <= 2'd3;
                edge_since_step <= 1'b0;
            end

            // A set at the 1PPS reaches the accumulator two cycles after the synchronized
            // edge, so it loads TIME_SET plus the mean synchronizer delay and those 20 ns.
            if (set_at_pps_strobe) begin
                set_armed  <= 1'b1;
                set_value  <= {set_hi, set_lo} + 64'd45;
                set_origin <= set_lo;
            end
            tod_load       <= set_strobe || (pps_edge && set_armed);
            tod_load_value <= set_strobe ? {set_hi, set_lo} : set_value;
            if (pps_edge) begin
                pps_capture     <= time_ns;
                edge_since_step <= 1'b1;
                set_at_edge <= set_armed;
                if (set_armed)
                    set_armed <= 1'b0;
            end
        end
    end

    assign new_origin = set_strobe || (pps_edge && set_armed);

    // UPDATE
    // Four cycles after the edge the measurements are ready, and a return of the
    // references seen at the same edge has reached the servo first.
    wire        interval_start;
    wire        interval_clear;
    reg  [31:0] snap_time, snap_count;
    reg  [31:0] base_time, base_count;
    reg         interval_valid;
    reg  [31:0] pps_error;
    reg  [31:0] span_time, span_count;
    reg  [39:0] span_ns;
    reg  [31:0] freq_error;
    reg         freq_valid;
    reg  [3:0]  update_delay;
    reg  [31:0] period_less, period_more;            // P less and plus one reference period
    wire        update = update_delay[3];
    reg  [47:0] batch_phase;
    reg         batch_phase_valid;
    reg  [47:0] update_phase;
    reg         update_phase_valid;
    reg         void_start;                      // this edge's snapshot predates a load

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_time          <= 32'd0;
            snap_count         <= 32'd0;
            base_time          <= 32'd0;
            base_count         <= 32'd0;
            interval_valid     <= 1'b0;
            pps_error          <= 32'd0;
            span_time          <= 32'd0;
            span_count         <= 32'd0;
            span_ns            <= 40'd0;
            freq_error         <= 32'd0;
            freq_valid         <= 1'b0;
            update_delay       <= 4'd0;
            period_less        <= 32'd0;
            period_more        <= 32'd0;
            void_start         <= 1'b0;
        end else begin
            update_delay       <= {update_delay[2:0], pps_edge};
            period_less        <= {1'b0, pps_period} - 32'd100;
            period_more        <= {1'b0, pps_period} + 32'd100;
            if (pps_edge) begin
                snap_time  <= ref_time;
                snap_count <= ref_count;
                pps_error  <= time_ns - expected;
            end
            span_time  <= snap_time - base_time;
            span_count <= snap_count - base_count;
            span_ns    <= {2'd0, span_count, 6'd0} + {3'd0, span_count, 5'd0} + {6'd0, span_count, 2'd0};
            freq_error <= span_time - span_ns[31:0];
            freq_valid <= interval_valid && span_ns >= {8'd0, period_less} && span_ns <= {8'd0, period_more};
            // The edge of a set at the 1PPS has its reference capture from before the load,
            // so it starts no interval.
            if (pps_edge)
                void_start <= set_armed;
            if (interval_clear || (interval_start && void_start))
                interval_valid <= 1'b0;
            else if (interval_start) begin
                interval_valid <= 1'b1;
                base_time      <= snap_time;
                base_count     <= snap_count;
            end
        end
    end

    // SERVO
    wire        record_valid;
    wire [63:0] record_increment;
    wire [39:0] record_trim;
    wire [63:0] servo_increment;
    wire [31:0] average_offset;
    reg         manual;

    always @(posedge clk or posedge rst)
        if (rst)
            manual <= 1'b0;
        else
            manual <= inc_strobe;

    /* verilator lint_off PINCONNECTEMPTY */
    vpkt_servo servo (
        .clk              (clk),
        .rst              (rst),
        .enable           (servo_enable),
        .kp               (gain_kp),
        .ki               (gain_ki),
        .average_shift    (gain_average),
        .slew             (slew),
        .lock_window      (lock_window),
        .lock_count       (lock_count),
        .trim_limit       (trim_limit),
        .period           (pps_period),
        .holdover         (references_missing),
        .new_origin       (new_origin),
        .manual           (manual),
        .manual_increment ({inc_ns, inc_frac}),
        .update           (update),
        .pps_error        (pps_error),
        .freq_error       (freq_error),
        .freq_valid       (freq_valid),
        .phase            (update_phase),
        .phase_valid      (update_phase_valid),
        .increment        (servo_increment),
        .record_valid     (record_valid),
        .record_increment (record_increment),
        .record_trim      (record_trim),
        .take_origin      (take_origin),
        .interval_start   (interval_start),
        .interval_clear   (interval_clear),
        .state            (servo_state),
        .phase_far        (phase_far),
        .frequency_valid  (frequency_valid),
        .origin_valid     (origin_valid),
        .updates          (updates),
        .last_error       (phase_error),
        .average          (average_offset),
        .update_done      (),
        .event_done       (),
        .event_code       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The offsets are read in 32 bits, which hold the whole band.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] increment_offset = servo_increment - NOMINAL;
    /* verilator lint_on UNUSEDSIGNAL */

    assign freq_offset = increment_offset[31:0];
    assign hold_offset = average_offset;

    // SCHEDULER LOADS AND RECORDS
    // A scheduler reset seen here asks for a time load and the increment in use, with no
    // trim. A reset of the time domain alone asks for neither, because the scheduler keeps
    // its own time and steered increment. A servo record waits until RECORD_GAP cycles
    // after the last one, so two never meet in the scheduler, and the time of day takes
    // its increment when it leaves. Host records with the servo off leave at once.
    wire        sched_in_reset;
    reg         load_pending;
    reg         record_pending;
    reg         record_host;
    reg  [63:0] pending_increment;
    reg  [39:0] pending_trim;
    reg  [12:0] record_gap;
    reg  [23:0] last_trim;                           // ns and 16 fraction bits
    wire        load_ready;
    wire        record_ready;
    wire        record_launch = record_pending && record_ready && (record_host || record_gap == 13'd0);
    wire        load_launch = load_pending && load_ready;

    cdc_bit_sync sched_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (sched_rst),
        .q   (sched_in_reset)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active_increment  <= NOMINAL;
            load_pending      <= 1'b0;
            record_pending    <= 1'b0;
            record_host       <= 1'b0;
            pending_increment <= NOMINAL;
            pending_trim      <= 40'd0;
            record_gap        <= 13'd0;
            last_trim         <= 24'd0;
        end else begin
            if (sched_in_reset)
                load_pending <= 1'b1;
            else if (load_ready)
                load_pending <= 1'b0;

            if (record_gap != 13'd0)
                record_gap <= record_gap - 13'd1;

            if (record_launch) begin
                record_pending   <= 1'b0;
                active_increment <= pending_increment;
                last_trim        <= pending_trim[39:16];
                record_gap       <= RECORD_GAP;
            end
            if (record_valid) begin
                record_pending    <= 1'b1;
                record_host       <= servo_state == 2'd0;
                pending_increment <= record_increment;
                pending_trim      <= record_trim;
            end
            // A new scheduler takes the increment in use at once, and no trim.
            if (sched_in_reset) begin
                record_pending <= 1'b1;
                record_host    <= 1'b1;
                pending_trim   <= 40'd0;
                record_gap     <= 13'd0;
                if (!record_pending && !record_valid)
                    pending_increment <= active_increment;
            end
        end
    end

    assign trim_sent = {{8{last_trim[23]}}, last_trim};

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_handshake #(.WIDTH(96)) load_link (
        .src_clk     (clk),
        .src_rst     (rst),
        .src_valid   (load_pending),
        .src_ready   (load_ready),
        .src_data    (time_now),
        .src_link_up (),
        .dst_clk     (sched_clk),
        .dst_rst     (sched_rst),
        .dst_valid   (time_load_valid),
        .dst_data    (time_load_data),
        .dst_link_up ()
    );

    cdc_handshake #(.WIDTH(104)) record_link (
        .src_clk     (clk),
        .src_rst     (rst),
        .src_valid   (record_pending && (record_host || record_gap == 13'd0)),
        .src_ready   (record_ready),
        .src_data    ({pending_trim, pending_increment}),
        .src_link_up (),
        .dst_clk     (sched_clk),
        .dst_rst     (sched_rst),
        .dst_valid   (inc_valid),
        .dst_data    ({trim_data, inc_data}),
        .dst_link_up ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SCHEDULING TIME SAMPLES
    wire        sample_valid;
    wire [63:0] sample;

    vpkt_servo_sampler sampler (
        .sched_clk    (sched_clk),
        .sched_rst    (sched_rst),
        .sched_time   (sched_time),
        .clk          (clk),
        .rst          (rst),
        .sample_valid (sample_valid),
        .sample       (sample)
    );

    // TRIM BATCHES
    // The offset of each sample from the anchor is summed over 256 samples. A batch starts
    // only RECORD_GAP cycles after the last record or time load left, when the scheduler
    // has applied it, and an anchor event drops the batch and the anchor. Each sample
    // passes four registers (difference, offset from the anchor, limit, sum), and the
    // restart is registered too, a cycle inside the hold-off.
    reg  [12:0] batch_holdoff;
    reg  [63:0] difference;
    reg         difference_valid;
    reg  [63:0] relative;
    reg         relative_valid;
    reg  [47:0] limited;
    reg         limited_valid;
    reg         batch_restart;
    reg         anchor_drop;
    reg  [63:0] anchor;
    reg  [63:0] batch_first;
    reg  [55:0] batch_sum;
    reg  [8:0]  batch_count;
    reg         batch_first_seen;
    // The anchor also waits for the servo's first frequency, so that the time of day
    // runs on the scheduler's increment when it is taken.
    wire        anchor_event = sched_in_reset || new_origin || !frequency_valid;
    wire        relative_fits = relative[63:47] == {17{relative[47]}};
    wire [47:0] relative_limited = relative_fits ? relative[47:0] : {relative[63], {47{!relative[63]}}};
    wire [55:0] batch_total = batch_sum + {{8{limited[47]}}, limited};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            batch_holdoff     <= 13'd0;
            difference        <= 64'd0;
            difference_valid  <= 1'b0;
            relative          <= 64'd0;
            relative_valid    <= 1'b0;
            limited           <= 48'd0;
            limited_valid     <= 1'b0;
            batch_restart     <= 1'b0;
            anchor_drop       <= 1'b0;
            anchor            <= 64'd0;
            anchor_valid      <= 1'b0;
            batch_first       <= 64'd0;
            batch_first_seen  <= 1'b0;
            batch_sum         <= 56'd0;
            batch_count       <= 9'd0;
            batch_phase       <= 48'd0;
            batch_phase_valid <= 1'b0;
            update_phase       <= 48'd0;
            update_phase_valid <= 1'b0;
        end else begin
            difference       <= time_now[63:0] - sample;
            difference_valid <= sample_valid;
            relative         <= difference - (anchor_valid ? anchor : (batch_first_seen ? batch_first : difference));
            relative_valid   <= difference_valid;
            limited          <= relative_limited;
            limited_valid    <= relative_valid;
            batch_restart    <= anchor_event || record_launch || load_launch;
            anchor_drop      <= anchor_event;
            if (difference_valid && !anchor_valid && !batch_first_seen && batch_holdoff == 13'd0) begin
                batch_first      <= difference;
                batch_first_seen <= 1'b1;
            end

            // Each batch is used by one update at most.
            if (update) begin
                update_phase       <= batch_phase;
                update_phase_valid <= batch_phase_valid;
                batch_phase_valid  <= 1'b0;
            end

            if (batch_restart) begin
                batch_holdoff    <= RECORD_GAP;
                batch_sum        <= 56'd0;
                batch_count      <= 9'd0;
                batch_first_seen <= 1'b0;
                if (anchor_drop) begin
                    anchor_valid      <= 1'b0;
                    batch_phase_valid <= 1'b0;
                end
            end else if (batch_holdoff != 13'd0) begin
                batch_holdoff <= batch_holdoff - 13'd1;
                batch_sum     <= 56'd0;
                batch_count   <= 9'd0;
            end else if (batch_count == 9'd256) begin
                batch_sum        <= 56'd0;
                batch_count      <= 9'd0;
                batch_first_seen <= 1'b0;
                if (anchor_valid) begin
                    batch_phase       <= batch_sum[55:8];
                    batch_phase_valid <= 1'b1;
                end else begin
                    anchor       <= batch_first + {{16{batch_sum[55]}}, batch_sum[55:8]};
                    anchor_valid <= 1'b1;
                end
            end else if (limited_valid) begin
                batch_sum   <= batch_total;
                batch_count <= batch_count + 9'd1;
            end
        end
    end

    assign sched_phase = batch_phase[47:16];

endmodule
