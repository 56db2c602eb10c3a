// Send and skip searches of the scheduler over the due set.
module vpkt_sched_search (
    input  wire           clk,
    input  wire           rst,
    input  wire [31:0]    due_now,
    input  wire [31:0]    late_now,
    input  wire [31:0]    muted_now,
    input  wire [31:0]    flow_ready,
    input  wire [31:0]    blocked,          // from the limiter, complete at the end of phase 3
    input  wire           send_ok,
    input  wire           dec_room,
    input  wire [1023:0]  key_bus,

    output wire           send_found,
    output wire [4:0]     send_pick,
    output wire [3:0]     send_low_half,
    output wire [3:0]     send_high_half,
    output wire           skip_found,
    output wire [4:0]     skip_pick,
    output reg  [3:0]     skip_low_held,    // half winners at phase 8, for the state read
    output reg  [3:0]     skip_high_held,
    output reg  [31:0]    muted_snap        // skip reason, muted where both hold
);

    // SLOT PHASE
    // A copy of the one-hot phase of the time unit, kept beside this unit's logic.
    // It is reset and released with the others, so all copies stay in step.
    // verilator lint_off UNUSEDSIGNAL
    reg [11:0] at_phase;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk)
        if (rst)
            at_phase <= 12'd1;
        else
            at_phase <= {at_phase[10:0], at_phase[11]};

    // CANDIDATES
    reg  [31:0] send_cand;
    reg  [31:0] skip_cand;

    always @(posedge clk)
        if (rst) begin
            send_cand <= 32'd0;
            skip_cand <= 32'd0;
        end else if (at_phase[3]) begin
            send_cand <= due_now & ~late_now & ~muted_now & flow_ready & {32{send_ok}};
            skip_cand <= due_now & (late_now | muted_now) & {32{dec_room}};
        end

    always @(posedge clk)
        if (at_phase[3])
            muted_snap <= muted_now;

    // ROTATING INDEX
    reg  [4:0]  rotate;
    reg  [31:0] wrapped;                        // flows below the rotating index
    integer w;

    always @(posedge clk)
        if (rst)
            rotate <= 5'd0;
        else if (at_phase[9] && send_found)
            rotate <= send_pick + 5'd1;

    always @(posedge clk)
        for (w = 0; w < 32; w = w + 1)
            wrapped[w] <= w < rotate;

    // TREES
    wire [32*17-1:0] send_keys;
    wire [32*32-1:0] skip_keys;
    wire [3:0]       skip_low_half, skip_high_half;
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_keys
            assign send_keys[g*17 +: 17] = key_bus[32*g +: 17];
            assign skip_keys[g*32 +: 32] = key_bus[32*g +: 32];
        end
    endgenerate

    always @(posedge clk)
        if (at_phase[8]) begin
            skip_low_held  <= skip_low_half;
            skip_high_held <= skip_high_half;
        end

    vpkt_sched_pick #(.KEY_BITS(17)) send_search (
        .clk(clk), .valid(send_cand & ~blocked), .key(send_keys), .wrapped(wrapped),
        .found(send_found), .flow(send_pick),
        .flow_low_half(send_low_half), .flow_high_half(send_high_half));

    vpkt_sched_pick #(.KEY_BITS(32)) skip_search (
        .clk(clk), .valid(skip_cand), .key(skip_keys), .wrapped(wrapped),
        .found(skip_found), .flow(skip_pick),
        .flow_low_half(skip_low_half), .flow_high_half(skip_high_half));

endmodule
