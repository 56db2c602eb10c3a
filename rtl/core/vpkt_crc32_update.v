// Reflected CRC-32 (IEEE 802.3) advanced over a whole number of bytes in one step.
module vpkt_crc32_update #(
    parameter BYTES = 8
) (
    input  [31:0]          crc_in,
    input  [8*BYTES-1:0]   data,    // first byte in data[7:0]
    output [31:0]          crc_out
);

    localparam WIDTH = 8 * BYTES + 32;

    // verilator coverage_off
    // They run only at elaboration, for the localparam taps below, so no simulation counts them.

    // Bit-serial form, only run at elaboration
    function [31:0] advance;
        input [31:0]        crc;
        input [8*BYTES-1:0] bits;
        integer             i;
        reg     [31:0]      state;
        begin
            state = crc;
            for (i = 0; i < 8 * BYTES; i = i + 1)
                state = (state >> 1) ^ ({32{state[0] ^ bits[i]}} & 32'hEDB88320);
            advance = state;
        end
    endfunction

    // Inputs {data, crc_in} that reach output bit out
    function [WIDTH-1:0] taps;
        input [4:0]   out;
        integer       j;
        reg [WIDTH-1:0] unit;
        reg [31:0]      result;
        begin
            for (j = 0; j < WIDTH; j = j + 1) begin
                unit    = {{(WIDTH-1){1'b0}}, 1'b1} << j;
                result  = advance(unit[31:0], unit[WIDTH-1:32]);
                taps[j] = result[out];
            end
        end
    endfunction

    // verilator coverage_on

    // Each output is one XOR of its taps, which maps to a shallow LUT tree
    // where the unrolled serial form left a chain many levels deep.
    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : tree
            localparam [4:0]       BIT  = b;
            localparam [WIDTH-1:0] TAPS = taps(BIT);
            assign crc_out[b] = ^({data, crc_in} & TAPS);
        end
    endgenerate

endmodule
