// Samples scheduling time once a slot and carries it to the time domain.
module vpkt_servo_sampler (
    input  wire        sched_clk,
    input  wire        sched_rst,
    input  wire [63:0] sched_time,

    input  wire        clk,
    input  wire        rst,
    output wire        sample_valid,
    output wire [63:0] sample
);

    // Either reset clears the sampler, as it clears the crossing behind it.
    wire sampler_rst;

    cdc_reset_sync sampler_reset_sync (.clk(sched_clk), .arst_in(sched_rst | rst), .rst_out(sampler_rst));

    // A slot is seen by its new integer nanoseconds, which change by 127 to 129 every
    // slot, and is sampled when the crossing is free.
    reg [7:0] last_ns;
    reg       request;

    always @(posedge sched_clk or posedge sampler_rst) begin
        if (sampler_rst) begin
            last_ns <= 8'd0;
            request <= 1'b0;
        end else begin
            last_ns <= sched_time[39:32];
            request <= sched_time[39:32] != last_ns;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_handshake #(.WIDTH(64)) sample_link (
        .src_clk     (sched_clk),
        .src_rst     (sched_rst),
        .src_valid   (request),
        .src_ready   (),
        .src_data    (sched_time),
        .src_link_up (),
        .dst_clk     (clk),
        .dst_rst     (rst),
        .dst_valid   (sample_valid),
        .dst_data    (sample),
        .dst_link_up ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
