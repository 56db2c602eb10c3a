// One unit's registered copies of the core reset and of the scheduler-down flush.
module vpkt_reset_copy #(
    parameter FLUSHES = 1          // copies of the flush, for a unit whose flush reaches far
) (
    input                    clk,
    input                    set,        // the core reset, asserts the copy at once
    input                    root,       // the core's registered reset
    input                    flush_root, // the core's registered scheduler-down level
    output reg               rst,
    output reg [FLUSHES-1:0] flush
);

    // Two stages of reset, so the copy can sit beside its unit with a hop
    // halfway. Both stages are set with the core reset and take the root as
    // data, so the release is a timed path and every unit leaves reset in the
    // same cycle. The flush has one stage, because the core must stop reporting
    // decisions within five cycles of the scheduler going down. keep stops
    // synthesis merging the copies of different units.
    (* keep *) reg rst_mid;

    (* keep *)
    always @(posedge clk or posedge set) begin
        if (set) begin
            rst_mid <= 1'b1;
            rst     <= 1'b1;
        end else begin
            rst_mid <= root;
            rst     <= rst_mid;
        end
    end

    // Each flush copy has a process of its own, because synthesis merges the
    // identical bits of one register even with keep on its process.
    genvar c;
    generate
        for (c = 0; c < FLUSHES; c = c + 1) begin : flush_copy
            (* keep *)
            always @(posedge clk)
                flush[c] <= flush_root;
        end
    endgenerate

endmodule
