// Events counted by a cdc_count_source in another clock, turned into amounts a cycle here.
module cdc_count_sink #(
    parameter EVENTS = 4,
    parameter BITS   = 4
) (
    input  wire                   clk,
    input  wire                   rst,          // also clears the source's counts
    input  wire [EVENTS*BITS-1:0] count,        // Gray, from the source
    output wire [EVENTS*BITS-1:0] amount        // events seen in this cycle, BITS per event
);

    // The source changes each count by one a cycle, so every sample of its Gray code is
    // the count before or after a change. The source is in reset whenever this side is,
    // and leaves it later, so both start from zero.
    wire [EVENTS*BITS-1:0] code;

    cdc_bit_sync #(.WIDTH(EVENTS*BITS)) count_sync (.clk(clk), .rst(rst), .d(count), .q(code));

    genvar e;
    generate
        for (e = 0; e < EVENTS; e = e + 1) begin : events
            wire [BITS-1:0] gray = code[BITS*e +: BITS];
            reg  [BITS-1:0] binary;
            reg  [BITS-1:0] binary_seen;
            reg  [BITS-1:0] seen_now;
            integer         b;

            always @(*) begin
                binary[BITS-1] = gray[BITS-1];
                for (b = BITS - 2; b >= 0; b = b - 1)
                    binary[b] = binary[b+1] ^ gray[b];
            end

            always @(posedge clk or posedge rst)
                if (rst) begin
                    binary_seen <= {BITS{1'b0}};
                    seen_now    <= {BITS{1'b0}};
                end else begin
                    binary_seen <= binary;
                    seen_now    <= binary - binary_seen;
                end

            assign amount[BITS*e +: BITS] = seen_now;
        end
    endgenerate

endmodule
