// Time of day at 100 MHz, steered by the slot increment, with reference presence monitors.
module vpkt_time_base #(
    parameter [7:0]  REF_TIMEOUT = 8'd40,           // cycles without a 10 MHz edge, 4 periods
    parameter [31:0] PPS_TIMEOUT = 32'd300000000    // cycles without a 1PPS edge, 3 s
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        ref_10m,
    input  wire        pps_in,

    input  wire [31:0] set_hi,
    input  wire [31:0] set_lo,
    input  wire        set_strobe,
    input  wire [31:0] inc_ns,
    input  wire [31:0] inc_frac,
    input  wire        inc_strobe,

    output wire [95:0] time_now,
    output reg  [95:0] pps_time,
    output reg  [31:0] pps_cycles,
    output wire        ref_present,
    output wire        pps_present,
    output wire        holdover,
    output reg         holdover_entered,

    input  wire        sched_clk,
    input  wire        sched_rst,
    output wire        inc_valid,
    output wire [63:0] inc_data,
    output wire        time_load_valid,
    output wire [95:0] time_load_data
);

    // TIME OF DAY
    // One cycle is 10/128 of a slot, so the step is 5 increments in units of 2^-38 ns.
    // The accumulator keeps those 6 extra fraction bits, so the time of day and the
    // scheduler's slot sums agree exactly.
    // The 102-bit add is split at bit 51, and the lower carry picks one of two upper
    // sums, so the longest carry chain is halved without adding latency. The increment
    // and the scaled step are registered on the way in, so no chain runs into another.
    localparam LOW_BITS  = 51;
    localparam HIGH_BITS = 102 - LOW_BITS;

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
            increment       <= {inc_ns, inc_frac};
            scaled          <= {1'b0, increment, 2'd0} + {3'd0, increment};
            step            <= scaled;
            step_high_carry <= {1'b0, scaled[66:LOW_BITS]} + 1'b1;
            if (set_strobe)
                accumulator <= {set_hi, set_lo, 38'd0};
            else
                accumulator <= {low_sum[LOW_BITS] ? high_sum_carry : high_sum, low_sum[LOW_BITS-1:0]};
        end
    end

    assign time_now = {accumulator[101:38], accumulator[37:6]};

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

    // 10 MHZ PRESENCE
    // Eight edges in a row, each within the timeout of the last, make the reference present.
    reg [7:0] ref_gap;
    reg [3:0] ref_edges;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ref_last  <= 1'b0;
            ref_gap   <= 8'd0;
            ref_edges <= 4'd0;
        end else begin
            ref_last <= ref_sync;
            if (ref_edge) begin
                ref_gap <= 8'd0;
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
    reg [31:0] pps_gap;
    reg [1:0]  pps_edges;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pps_last   <= 1'b0;
            pps_gap    <= 32'd0;
            pps_edges  <= 2'd0;
            pps_time   <= 96'd0;
            pps_cycles <= 32'd0;
        end else begin
            pps_last <= pps_sync;
            if (pps_edge) begin
                pps_gap  <= 32'd1;
                pps_time <= time_now;
                if (pps_edges != 2'd0)
                    pps_cycles <= pps_gap;
                if (pps_edges != 2'd2)
                    pps_edges <= pps_edges + 2'd1;
            end else if (pps_gap == PPS_TIMEOUT) begin
                pps_edges <= 2'd0;
            end else begin
                pps_gap <= pps_gap + 32'd1;
            end
        end
    end

    assign pps_present = pps_edges != 2'd0;

    // HOLDOVER
    // Starts set after reset without an event, so only a loss while locked interrupts.
    reg holdover_last;

    assign holdover = !(ref_present && pps_present);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            holdover_last    <= 1'b1;
            holdover_entered <= 1'b0;
        end else begin
            holdover_last    <= holdover;
            holdover_entered <= holdover && !holdover_last;
        end
    end

    // SCHEDULER LOADS
    // A scheduler reset seen here asks for a time load and the current increment. A reset of
    // the time domain alone asks for neither, because the scheduler keeps its own time.
    wire sched_in_reset;
    reg  load_pending;
    reg  inc_pending;
    wire load_ready;
    wire inc_ready;

    cdc_bit_sync sched_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (sched_rst),
        .q   (sched_in_reset)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            load_pending <= 1'b0;
            inc_pending  <= 1'b0;
        end else begin
            if (sched_in_reset)
                load_pending <= 1'b1;
            else if (load_ready)
                load_pending <= 1'b0;

            if (sched_in_reset || inc_strobe)
                inc_pending <= 1'b1;
            else if (inc_ready)
                inc_pending <= 1'b0;
        end
    end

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

    cdc_handshake #(.WIDTH(64)) increment_link (
        .src_clk     (clk),
        .src_rst     (rst),
        .src_valid   (inc_pending),
        .src_ready   (inc_ready),
        .src_data    ({inc_ns, inc_frac}),
        .src_link_up (),
        .dst_clk     (sched_clk),
        .dst_rst     (sched_rst),
        .dst_valid   (inc_valid),
        .dst_data    (inc_data),
        .dst_link_up ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
