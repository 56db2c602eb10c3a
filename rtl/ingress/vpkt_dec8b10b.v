// 8b/10b character decoder with code and running-disparity checks.
module vpkt_dec8b10b (
    input  wire       clk,
    input  wire [9:0] code,       // bit 0 is a, the first bit on the line, decoded three cycles later
    input  wire       skip_disp,  // with code: leave out the disparity check
    output wire [7:0] data,       // HGF EDCBA
    output wire       k,
    output wire       code_err,
    output wire [1:0] error,      // code or disparity error, indexed by the running disparity before
    output wire [1:0] rd_out,     // running disparity after, indexed the same way, 1 = positive
    output wire       comma,      // K28.5, each flag valid only where error is clear
    output wire       align,      // /A/, K28.3
    output wire       start,      // /S/, K27.7
    output wire       term        // /T/, K29.7
);

    // INPUT REGISTER
    // The symbol is registered once beside the decoder, so the lane's framing
    // register drives one load per bit instead of every class LUT.
    reg [9:0] code_q;
    reg       skip_q;

    always @(posedge clk) begin
        code_q <= code;
        skip_q <= skip_disp;
    end

    // BIT ORDER
    // The sub-blocks are kept in the order of the standard tables (a and f on the left).
    wire [5:0] abcdei  = {code_q[0], code_q[1], code_q[2], code_q[3], code_q[4], code_q[5]};
    wire [3:0] fghj_in = {code_q[6], code_q[7], code_q[8], code_q[9]};

    // 6B SUB-BLOCK
    // Every class of the 6b code, packed as {x, valid, k28_pos, k28_neg, kx7,
    // alt_allowed_pos, alt_allowed_neg, pri_banned_pos, pri_banned_neg, rd_mid,
    // disp6_err}. rd_mid and disp6_err are given for both running
    // disparities before, bit 1 for positive. kx7 codes are the 6b codes that K23,
    // K27, K29 and K30 share with data, d7 codes (000111, 111000) carry their own
    // disparity rule, A7 may follow only the alt_allowed codes and P7 may not follow
    // the pri_banned ones.
    function [16:0] classes6(input [5:0] six);
        reg [4:0] value;
        reg       valid;
        reg [1:0] disparity;             // 0 neutral, 1 positive, 2 negative
        reg       d7_pos;
        reg       d7_neg;
        reg [1:0] rd_mid;
        reg [1:0] disp6_err;
        integer   r;
        begin
            valid     = 1'b1;
            disparity = 2'd0;
            value     = 5'd0;
            case (six)
                6'b100111: begin value = 5'd0;  disparity = 2'd1; end
                6'b011000: begin value = 5'd0;  disparity = 2'd2; end
                6'b011101: begin value = 5'd1;  disparity = 2'd1; end
                6'b100010: begin value = 5'd1;  disparity = 2'd2; end
                6'b101101: begin value = 5'd2;  disparity = 2'd1; end
                6'b010010: begin value = 5'd2;  disparity = 2'd2; end
                6'b110001:       value = 5'd3;
                6'b110101: begin value = 5'd4;  disparity = 2'd1; end
                6'b001010: begin value = 5'd4;  disparity = 2'd2; end
                6'b101001:       value = 5'd5;
                6'b011001:       value = 5'd6;
                6'b111000:       value = 5'd7;
                6'b000111:       value = 5'd7;
                6'b111001: begin value = 5'd8;  disparity = 2'd1; end
                6'b000110: begin value = 5'd8;  disparity = 2'd2; end
                6'b100101:       value = 5'd9;
                6'b010101:       value = 5'd10;
                6'b110100:       value = 5'd11;
                6'b001101:       value = 5'd12;
                6'b101100:       value = 5'd13;
                6'b011100:       value = 5'd14;
                6'b010111: begin value = 5'd15; disparity = 2'd1; end
                6'b101000: begin value = 5'd15; disparity = 2'd2; end
                6'b011011: begin value = 5'd16; disparity = 2'd1; end
                6'b100100: begin value = 5'd16; disparity = 2'd2; end
                6'b100011:       value = 5'd17;
                6'b010011:       value = 5'd18;
                6'b110010:       value = 5'd19;
                6'b001011:       value = 5'd20;
                6'b101010:       value = 5'd21;
                6'b011010:       value = 5'd22;
                6'b111010: begin value = 5'd23; disparity = 2'd1; end
                6'b000101: begin value = 5'd23; disparity = 2'd2; end
                6'b110011: begin value = 5'd24; disparity = 2'd1; end
                6'b001100: begin value = 5'd24; disparity = 2'd2; end
                6'b100110:       value = 5'd25;
                6'b010110:       value = 5'd26;
                6'b110110: begin value = 5'd27; disparity = 2'd1; end
                6'b001001: begin value = 5'd27; disparity = 2'd2; end
                6'b001110:       value = 5'd28;
                6'b101110: begin value = 5'd29; disparity = 2'd1; end
                6'b010001: begin value = 5'd29; disparity = 2'd2; end
                6'b011110: begin value = 5'd30; disparity = 2'd1; end
                6'b100001: begin value = 5'd30; disparity = 2'd2; end
                6'b101011: begin value = 5'd31; disparity = 2'd1; end
                6'b010100: begin value = 5'd31; disparity = 2'd2; end
                6'b001111: begin value = 5'd28; disparity = 2'd1; end
                6'b110000: begin value = 5'd28; disparity = 2'd2; end
                // Invalid codes still move the running disparity by their own weight.
                6'b111100, 6'b111101, 6'b111110, 6'b111111,
                6'b011111, 6'b101111, 6'b110111, 6'b111011: begin valid = 1'b0; disparity = 2'd1; end
                default:                                  begin valid = 1'b0; disparity = 2'd2; end
            endcase

            d7_pos = six == 6'b000111;
            d7_neg = six == 6'b111000;
            for (r = 0; r < 2; r = r + 1) begin
                rd_mid[r]    = (disparity == 2'd1) ? 1'b1 :
                               (disparity == 2'd2) ? 1'b0 :
                               d7_pos ? 1'b1 :
                               d7_neg ? 1'b0 : r[0];
                disp6_err[r] = ((disparity == 2'd1) && r[0]) || ((disparity == 2'd2) && !r[0]) ||
                               (d7_neg && r[0]) || (d7_pos && !r[0]);
            end

            classes6 = {value, valid,
                        six == 6'b001111,
                        six == 6'b110000,
                        six == 6'b111010 || six == 6'b110110 || six == 6'b101110 || six == 6'b011110 ||
                        six == 6'b000101 || six == 6'b001001 || six == 6'b010001 || six == 6'b100001,
                        six == 6'b110100 || six == 6'b101100 || six == 6'b011100 || six == 6'b111010 ||
                        six == 6'b110110 || six == 6'b101110 || six == 6'b011110 || six == 6'b001111,
                        six == 6'b100011 || six == 6'b010011 || six == 6'b001011 || six == 6'b000101 ||
                        six == 6'b001001 || six == 6'b010001 || six == 6'b100001 || six == 6'b110000,
                        six == 6'b110100 || six == 6'b101100 || six == 6'b011100 || six == 6'b001111,
                        six == 6'b100011 || six == 6'b010011 || six == 6'b001011 || six == 6'b110000,
                        rd_mid, disp6_err};
        end
    endfunction

    // SUB-BLOCK CLASSES
    // The first stage registers each class as four cofactors on c, d, e and i, one
    // LUT each, and the second lets a and b pick one, so no stage is deeper than two
    // LUTs. A six-input class in one stage took five.
    reg [16:0] cofactor0, cofactor1, cofactor2, cofactor3;
    reg [1:0]  ab;
    reg [3:0]  fghj_early;
    reg        skip_early;

    always @(posedge clk) begin
        cofactor0  <= classes6({2'b00, abcdei[3:0]});
        cofactor1  <= classes6({2'b01, abcdei[3:0]});
        cofactor2  <= classes6({2'b10, abcdei[3:0]});
        cofactor3  <= classes6({2'b11, abcdei[3:0]});
        ab         <= abcdei[5:4];
        fghj_early <= fghj_in;
        skip_early <= skip_q;
    end

    reg  [16:0] picked;

    always @(*)
        case (ab)
            2'd0:    picked = cofactor0;
            2'd1:    picked = cofactor1;
            2'd2:    picked = cofactor2;
            default: picked = cofactor3;
        endcase

    // The 6b validity is merged with the 4b one, and the disparity terms are
    // cleared here when the check is skipped, so the last stage has fewer inputs.
    reg [4:0] x_q;
    reg       invalid;                   // either sub-block is not in the tables
    reg       k28_pos;
    reg       k28_neg;
    reg       kx7;
    reg       alt_allowed_pos;
    reg       alt_allowed_neg;
    reg       pri_banned_pos;
    reg       pri_banned_neg;
    reg [1:0] rd_mid;
    reg [1:0] disp6_err;
    reg [3:0] fghj;
    reg       is_0111, is_1000, is_1110, is_0001;
    reg       bad_if_pos;                // 4b disparity error when rd_mid is positive
    reg       bad_if_neg;

    always @(posedge clk) begin
        x_q             <= picked[16:12];
        invalid         <= !picked[11] || fghj_early == 4'b0000 || fghj_early == 4'b1111;
        k28_pos         <= picked[10];
        k28_neg         <= picked[9];
        kx7             <= picked[8];
        alt_allowed_pos <= picked[7];
        alt_allowed_neg <= picked[6];
        pri_banned_pos  <= picked[5];
        pri_banned_neg  <= picked[4];
        rd_mid          <= picked[3:2];
        disp6_err       <= picked[1:0] & {2{!skip_early}};
        fghj            <= fghj_early;
        is_0111         <= fghj_early == 4'b0111;
        is_1000         <= fghj_early == 4'b1000;
        is_1110         <= fghj_early == 4'b1110;
        is_0001         <= fghj_early == 4'b0001;
        bad_if_pos      <= !skip_early && (fghj_early == 4'b1011 || fghj_early == 4'b1101 ||
                                           fghj_early == 4'b1110 || fghj_early == 4'b0111 ||
                                           fghj_early == 4'b1111 || fghj_early == 4'b1100);
        bad_if_neg      <= !skip_early && (fghj_early == 4'b0100 || fghj_early == 4'b0010 ||
                                           fghj_early == 4'b0001 || fghj_early == 4'b1000 ||
                                           fghj_early == 4'b0000 || fghj_early == 4'b0011);
    end

    wire k28        = k28_pos | k28_neg;
    wire alternate7 = is_0111 | is_1000;

    // 4B SUB-BLOCK
    // K28 with negative 6b disparity carries the complement of the usual 4b code.
    // keep makes the complement a LUT level of its own, so y is two LUTs from flops
    // rather than the three that synthesis chose.
    (* keep *) wire [3:0] fghj_lookup = k28_neg ? ~fghj : fghj;

    reg [2:0] y;

    always @(*) begin
        y = 3'd0;
        case (fghj_lookup)
            4'b1011, 4'b0100: y = 3'd0;
            4'b1001:          y = 3'd1;
            4'b0101:          y = 3'd2;
            4'b1100, 4'b0011: y = 3'd3;
            4'b1101, 4'b0010: y = 3'd4;
            4'b1010:          y = 3'd5;
            4'b0110:          y = 3'd6;
            4'b1110, 4'b0001,
            4'b0111, 4'b1000: y = 3'd7;
            default:          y = 3'd0;
        endcase
    end

    // COMBINATION RULES
    // A7 is legal only after the six neutral codes that need it and after the K
    // codes, and P7 never follows those, so K28.7 and Kx.7 stay unique.
    // keep holds each term to one LUT, so error is two LUTs from flops. Without it
    // synthesis built error four LUTs deep.
    (* keep *) wire alt_bad = (is_0111 && !alt_allowed_neg) || (is_1000 && !alt_allowed_pos);
    (* keep *) wire pri_bad = (is_1110 && pri_banned_neg) || (is_0001 && pri_banned_pos);

    assign code_err = invalid || alt_bad || pri_bad;

    assign k = k28 | (alternate7 & kx7);

    assign data = {y, x_q};

    // RUNNING DISPARITY
    // Both outcomes are formed, so that the caller's disparity loop is one mux.
    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : disparity
            (* keep *) wire disp_err = disp6_err[r] || (rd_mid[r] ? bad_if_pos : bad_if_neg);

            assign error[r] = invalid || alt_bad || pri_bad || disp_err;

            assign rd_out[r] = (fghj == 4'b1011 || fghj == 4'b1101 || fghj == 4'b1110 || fghj == 4'b0111 ||
                                fghj == 4'b1111 || fghj == 4'b0011) ? 1'b1 :
                               (fghj == 4'b0100 || fghj == 4'b0010 || fghj == 4'b0001 || fghj == 4'b1000 ||
                                fghj == 4'b0000 || fghj == 4'b1100) ? 1'b0 : rd_mid[r];
        end
    endgenerate

    // CONTROL CHARACTERS
    // Each holds only where error is clear, which rules out the other 4b polarity.
    assign comma = (k28_pos && fghj == 4'b1010) || (k28_neg && fghj == 4'b0101);
    assign align = k28 && (fghj == 4'b0011 || fghj == 4'b1100);
    assign start = x_q == 5'd27 && alternate7;
    assign term  = x_q == 5'd29 && alternate7;

endmodule
