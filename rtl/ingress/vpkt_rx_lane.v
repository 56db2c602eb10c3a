// One card lane: 4-to-10 gearbox, K28.5 word alignment and 8b/10b decoding.
module vpkt_rx_lane (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] bits,          // bit 0 received first
    input  wire       realign_en,    // follow a comma found at a new bit position
    output reg        char_valid,
    output reg  [7:0] char_data,
    output reg        char_k,
    output reg        char_err,      // code or disparity error, with char_valid only
    output reg        char_comma,    // K28.5 without error, with char_valid only
    output reg        char_align,    // /A/, /S/ and /T/ without error
    output reg        char_start,
    output reg        char_term,
    output reg        realigned
);

    localparam [9:0] COMMA_NEG = 10'b0101111100;   // K28.5 with negative disparity, bit 0 first
    localparam [9:0] COMMA_POS = 10'b1010000011;

    // GEARING REGISTERS
    // The bits are registered twice with no logic between, so the lane can be placed
    // away from the gearing. The copy of realign_en does the same for the training.
    // The bits, like the window below, have no reset. They hold nothing but line bits,
    // received before or during a reset, and the comma search after a reset takes them
    // as it takes any others. With the lane reset on their pins they formed a control
    // set of their own, which the static placer legalised 40 to 70 columns from the
    // lane (run 37, seeds 3 and 4).
    reg  [3:0]  bits_gear;
    reg  [3:0]  bits_in;
    reg         realign_local;

    always @(posedge clk)
        bits_gear <= bits;

    always @(posedge clk or posedge rst) begin
        if (rst)
            realign_local <= 1'b1;
        else
            realign_local <= realign_en;
    end

    // BIT WINDOW
    // The newest four bits enter at the top. The fill count gives the unused bits,
    // so the oldest of them sits at 14 - fill.
    reg  [13:0] window;
    reg  [3:0]  fill;
    reg         comma_any;       // a comma starts at window bit 1 + comma_index
    reg  [1:0]  comma_index;     // the lowest such position
    wire [13:0] window_next = {bits_in, window[13:4]};
    reg  [3:0]  comma_next;

    integer i;

    always @(*)
        for (i = 0; i < 4; i = i + 1)
            comma_next[i] = (window_next[i+1 +: 10] == COMMA_NEG) || (window_next[i+1 +: 10] == COMMA_POS);

    always @(posedge clk) begin
        bits_in <= bits_gear;
        window  <= window_next;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            comma_any   <= 1'b0;
            comma_index <= 2'd0;
        end else begin
            comma_any   <= comma_next != 4'd0;
            comma_index <= comma_next[0] ? 2'd0 : comma_next[1] ? 2'd1 :
                           comma_next[2] ? 2'd2 : 2'd3;
        end
    end

    // SYMBOL FRAMING
    // The fill test and index are kept in registers beside fill, so that the window
    // select is one LUT from flops.
    reg        full_symbol;      // fill is 10 or more
    reg  [1:0] fill_index;       // 13 - fill, for fill 10 to 13
    wire       comma_hit = realign_local && comma_any;

    // A comma at window bit 1 + index leaves 3 - index bits after it, so fill
    // becomes 7 - index once the next four bits are in.
    wire [1:0] start_index = comma_hit ? comma_index : fill_index;
    wire       emit = comma_hit || full_symbol;
    wire [3:0] fill_next = comma_hit   ? 4'd7 - {2'd0, comma_index} :
                           full_symbol ? fill - 4'd6 : fill + 4'd4;

    reg  [9:0] symbol;
    reg        symbol_valid;
    reg        symbol_realign;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fill           <= 4'd0;
            full_symbol    <= 1'b0;
            fill_index     <= 2'd1;
            symbol_valid   <= 1'b0;
            symbol_realign <= 1'b0;
        end else begin
            fill           <= fill_next;
            full_symbol    <= fill_next >= 4'd10;
            fill_index     <= 2'd1 - fill_next[1:0];
            symbol_valid   <= emit;
            symbol_realign <= comma_hit && !(full_symbol && comma_index == fill_index);
        end
    end

    always @(posedge clk)
        if (emit)
            symbol <= window[start_index + 1 +: 10];

    // DECODE
    // The decoder takes three cycles, and its result is registered again before the
    // running disparity is applied.
    wire [7:0] dec_data;
    wire       dec_k;
    wire [1:0] dec_error;
    wire [1:0] dec_rd;
    wire       dec_comma;
    wire       dec_align;
    wire       dec_start;
    wire       dec_term;

    // The disparity before a comma found at a new position is unknown, so its
    // disparity check is skipped and the comma itself sets the running disparity.
    // The code error alone is for the decoder's testbench.
    /* verilator lint_off PINCONNECTEMPTY */
    vpkt_dec8b10b decoder (
        .clk       (clk),
        .code      (symbol),
        .skip_disp (symbol_realign),
        .data      (dec_data),
        .k         (dec_k),
        .code_err  (),
        .error     (dec_error),
        .rd_out    (dec_rd),
        .comma     (dec_comma),
        .align     (dec_align),
        .start     (dec_start),
        .term      (dec_term)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg [2:0] decoding_valid;            // one bit for each decoder stage
    reg [2:0] decoding_realign;
    reg       looked_valid;
    reg       looked_realign;
    reg [7:0] looked_data;
    reg       looked_k;
    reg [1:0] looked_error;
    reg [1:0] looked_rd;
    reg       looked_comma;
    reg       looked_align;
    reg       looked_start;
    reg       looked_term;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            decoding_valid   <= 3'd0;
            decoding_realign <= 3'd0;
            looked_valid     <= 1'b0;
            looked_realign   <= 1'b0;
        end else begin
            decoding_valid   <= {decoding_valid[1:0], symbol_valid};
            decoding_realign <= {decoding_realign[1:0], symbol_valid && symbol_realign};
            looked_valid     <= decoding_valid[2];
            looked_realign   <= decoding_realign[2];
        end
    end

    // The decoded fields are used only with their valid flags, so they need no reset.
    always @(posedge clk) begin
        if (decoding_valid[2]) begin
            looked_data  <= dec_data;
            looked_k     <= dec_k;
            looked_error <= dec_error;
            looked_rd    <= dec_rd;
            looked_comma <= dec_comma;
            looked_align <= dec_align;
            looked_start <= dec_start;
            looked_term  <= dec_term;
        end
    end

    // CHARACTER
    // The error and comma flags are cleared between characters, so the training
    // takes them without a gate of its own.
    reg  rd;
    wire error = looked_error[rd];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd         <= 1'b0;
            char_valid <= 1'b0;
            char_err   <= 1'b0;
            char_comma <= 1'b0;
            realigned  <= 1'b0;
        end else begin
            char_valid <= looked_valid;
            char_err   <= looked_valid && error;
            char_comma <= looked_valid && looked_comma && !error;
            realigned  <= looked_realign;
            if (looked_valid)
                rd <= looked_rd[rd];
        end
    end

    always @(posedge clk) begin
        if (looked_valid) begin
            char_data  <= looked_data;
            char_k     <= looked_k;
            char_align <= looked_align && !error;
            char_start <= looked_start && !error;
            char_term  <= looked_term && !error;
        end
    end

endmodule
