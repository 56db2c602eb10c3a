// 8b/10b encoder that registers its character beside the lane and looks up both disparity forms a cycle later.
(* keep_hierarchy *)
module vpkt_enc_8b10b (
    input  wire       clk,
    input  wire [7:0] data,         // HGF EDCBA
    input  wire       k,
    input  wire       positive,     // running disparity before the character
    output wire [9:0] code,         // bit 0 is a
    output reg        flip          // the character changes the running disparity
);

    // LANE COPY
    // The character is registered here with no logic in front, so that the copy can
    // be placed beside the lane while its source stays at the column assembly.
    reg [7:0] data_q;
    reg       k_q;

    always @(posedge clk) begin
        data_q <= data;
        k_q    <= k;
    end

    wire [4:0] x = data_q[4:0];
    wire [2:0] y = data_q[7:5];

    // 5B/6B
    // Codes are written abcdei for a negative running disparity. The positive form is
    // the complement for every unbalanced code and for D.07.
    reg [5:0] six_neg;

    always @* begin
        case (x)
            5'd0:  six_neg = 6'b100111;
            5'd1:  six_neg = 6'b011101;
            5'd2:  six_neg = 6'b101101;
            5'd3:  six_neg = 6'b110001;
            5'd4:  six_neg = 6'b110101;
            5'd5:  six_neg = 6'b101001;
            5'd6:  six_neg = 6'b011001;
            5'd7:  six_neg = 6'b111000;
            5'd8:  six_neg = 6'b111001;
            5'd9:  six_neg = 6'b100101;
            5'd10: six_neg = 6'b010101;
            5'd11: six_neg = 6'b110100;
            5'd12: six_neg = 6'b001101;
            5'd13: six_neg = 6'b101100;
            5'd14: six_neg = 6'b011100;
            5'd15: six_neg = 6'b010111;
            5'd16: six_neg = 6'b011011;
            5'd17: six_neg = 6'b100011;
            5'd18: six_neg = 6'b010011;
            5'd19: six_neg = 6'b110010;
            5'd20: six_neg = 6'b001011;
            5'd21: six_neg = 6'b101010;
            5'd22: six_neg = 6'b011010;
            5'd23: six_neg = 6'b111010;
            5'd24: six_neg = 6'b110011;
            5'd25: six_neg = 6'b100110;
            5'd26: six_neg = 6'b010110;
            5'd27: six_neg = 6'b110110;
            5'd28: six_neg = k_q ? 6'b001111 : 6'b001110;
            5'd29: six_neg = 6'b101110;
            5'd30: six_neg = 6'b011110;
            default: six_neg = 6'b101011;
        endcase
    end

    // Unbalanced 6b codes, looked up directly rather than counted to keep the
    // logic shallow.
    reg six_unbalanced;

    always @* begin
        case (x)
            5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
            5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
            5'd28:                             six_unbalanced = k_q;
            default:                           six_unbalanced = 1'b0;
        endcase
    end

    wire six_flip        = six_unbalanced || (x == 5'd7 && !k_q);
    wire four_unbalanced = y == 3'd0 || y == 3'd4 || y == 3'd7;
    wire alternate_low   = x == 5'd17 || x == 5'd18 || x == 5'd20;   // x.A7 after a negative 6b block
    wire alternate_high  = x == 5'd11 || x == 5'd13 || x == 5'd14;   // x.A7 after a positive 6b block

    // 3B/4B
    // Codes are written fghj for a negative running disparity after the 6b block,
    // and returned with f in bit 3. The alternate x.A7 form avoids a run of five
    // equal bits across the boundary.
    function [3:0] four_code;
        input [2:0] value;
        input       control;
        input       after_positive;
        input       low;
        input       high;
        reg   [3:0] result;
        reg         alternate;
        begin
            alternate = control || (!after_positive && low) || (after_positive && high);
            case (value)
                3'd0:    result = 4'b1011;
                3'd1:    result = control ? 4'b0110 : 4'b1001;
                3'd2:    result = control ? 4'b1010 : 4'b0101;
                3'd3:    result = 4'b1100;
                3'd4:    result = 4'b1101;
                3'd5:    result = control ? 4'b0101 : 4'b1010;
                3'd6:    result = control ? 4'b1001 : 4'b0110;
                default: result = alternate ? 4'b0111 : 4'b1110;
            endcase
            if (after_positive && (control || value == 3'd0 || value == 3'd3 || value == 3'd4 || value == 3'd7))
                result = ~result;
            four_code = result;
        end
    endfunction

    // LOOKUP
    // The 4b code is kept for either disparity after the 6b block, so the lane's
    // choice is one LUT level.
    reg [5:0] six_neg_q;
    reg       six_flip_q;
    reg       six_unbalanced_q;
    reg [3:0] four_after_neg;
    reg [3:0] four_after_pos;

    always @(posedge clk) begin
        six_neg_q        <= six_neg;
        six_flip_q       <= six_flip;
        six_unbalanced_q <= six_unbalanced;
        four_after_neg   <= four_code(y, k_q, 1'b0, alternate_low, alternate_high);
        four_after_pos   <= four_code(y, k_q, 1'b1, alternate_low, alternate_high);
        flip             <= six_unbalanced ^ four_unbalanced;
    end

    // DISPARITY CHOICE
    wire [5:0] six  = (positive && six_flip_q) ? ~six_neg_q : six_neg_q;
    wire [3:0] four = (positive ^ six_unbalanced_q) ? four_after_pos : four_after_neg;

    assign code = {four[0], four[1], four[2], four[3],
                   six[0], six[1], six[2], six[3], six[4], six[5]};

endmodule
