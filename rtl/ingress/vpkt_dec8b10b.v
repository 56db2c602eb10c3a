// 8b/10b character decoder with code and running-disparity checks.
module vpkt_dec8b10b (
    input  wire       clk,
    input  wire [9:0] code,      // bit 0 is a, the first bit on the line, decoded two cycles later
    output wire [7:0] data,      // HGF EDCBA
    output wire       k,
    output wire       code_err,
    output wire [1:0] disp_err,  // indexed by the running disparity before, 1 = positive
    output wire [1:0] rd_out     // running disparity after, indexed the same way
);

    // BIT ORDER
    // The sub-blocks are kept in the order of the standard tables (a and f on the left).
    wire [5:0] abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
    wire [3:0] fghj_in = {code[6], code[7], code[8], code[9]};

    // 6B SUB-BLOCK
    // Every class of the 6b code, packed as {x, valid, disparity, k28_pos, k28_neg,
    // kx7_pos, kx7_neg, d7_pos, d7_neg, alt_allowed_pos, alt_allowed_neg,
    // pri_banned_pos, pri_banned_neg}. Disparity is 0 neutral, 1 positive, 2 negative.
    // kx7 codes are the 6b codes that K23, K27, K29 and K30 share with data, d7 codes
    // (000111, 111000) carry their own disparity rule, A7 may follow only the
    // alt_allowed codes and P7 may not follow the pri_banned ones.
    function [17:0] classes6(input [5:0] six);
        reg [4:0] value;
        reg       valid;
        reg [1:0] disparity;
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

            classes6 = {value, valid, disparity,
                        six == 6'b001111,
                        six == 6'b110000,
                        six == 6'b111010 || six == 6'b110110 || six == 6'b101110 || six == 6'b011110,
                        six == 6'b000101 || six == 6'b001001 || six == 6'b010001 || six == 6'b100001,
                        six == 6'b000111,
                        six == 6'b111000,
                        six == 6'b110100 || six == 6'b101100 || six == 6'b011100 || six == 6'b111010 ||
                        six == 6'b110110 || six == 6'b101110 || six == 6'b011110 || six == 6'b001111,
                        six == 6'b100011 || six == 6'b010011 || six == 6'b001011 || six == 6'b000101 ||
                        six == 6'b001001 || six == 6'b010001 || six == 6'b100001 || six == 6'b110000,
                        six == 6'b110100 || six == 6'b101100 || six == 6'b011100 || six == 6'b001111,
                        six == 6'b100011 || six == 6'b010011 || six == 6'b001011 || six == 6'b110000};
        end
    endfunction

    // SUB-BLOCK CLASSES
    // The first stage registers each class as four cofactors on c, d, e and i, one
    // LUT each, and the second lets a and b pick one, so no stage is deeper than two
    // LUTs. A six-input class in one stage took five.
    reg [17:0] cofactor0, cofactor1, cofactor2, cofactor3;
    reg [1:0]  ab;
    reg [3:0]  fghj_early;

    always @(posedge clk) begin
        cofactor0  <= classes6({2'b00, abcdei[3:0]});
        cofactor1  <= classes6({2'b01, abcdei[3:0]});
        cofactor2  <= classes6({2'b10, abcdei[3:0]});
        cofactor3  <= classes6({2'b11, abcdei[3:0]});
        ab         <= abcdei[5:4];
        fghj_early <= fghj_in;
    end

    reg [4:0] x_q;
    reg       valid6_q;
    reg [1:0] disp6_q;
    reg       k28_pos;
    reg       k28_neg;
    reg       kx7_pos;
    reg       kx7_neg;
    reg       d7_pos;
    reg       d7_neg;
    reg       alt_allowed_pos;
    reg       alt_allowed_neg;
    reg       pri_banned_pos;
    reg       pri_banned_neg;
    reg [3:0] fghj;

    always @(posedge clk) begin
        case (ab)
            2'd0:    {x_q, valid6_q, disp6_q, k28_pos, k28_neg, kx7_pos, kx7_neg, d7_pos, d7_neg,
                      alt_allowed_pos, alt_allowed_neg, pri_banned_pos, pri_banned_neg} <= cofactor0;
            2'd1:    {x_q, valid6_q, disp6_q, k28_pos, k28_neg, kx7_pos, kx7_neg, d7_pos, d7_neg,
                      alt_allowed_pos, alt_allowed_neg, pri_banned_pos, pri_banned_neg} <= cofactor1;
            2'd2:    {x_q, valid6_q, disp6_q, k28_pos, k28_neg, kx7_pos, kx7_neg, d7_pos, d7_neg,
                      alt_allowed_pos, alt_allowed_neg, pri_banned_pos, pri_banned_neg} <= cofactor2;
            default: {x_q, valid6_q, disp6_q, k28_pos, k28_neg, kx7_pos, kx7_neg, d7_pos, d7_neg,
                      alt_allowed_pos, alt_allowed_neg, pri_banned_pos, pri_banned_neg} <= cofactor3;
        endcase
        fghj <= fghj_early;
    end

    wire k28 = k28_pos | k28_neg;

    // 4B SUB-BLOCK
    // K28 with negative 6b disparity carries the complement of the usual 4b code.
    wire [3:0] fghj_lookup = k28_neg ? ~fghj : fghj;

    reg [2:0] y;
    reg       valid4;

    always @(*) begin
        valid4 = 1'b1;
        y      = 3'd0;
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
            default:          valid4 = 1'b0;
        endcase
    end

    wire primary7   = (fghj == 4'b1110) | (fghj == 4'b0001);
    wire alternate7 = (fghj == 4'b0111) | (fghj == 4'b1000);
    wire disp4_pos  = (fghj == 4'b1011) | (fghj == 4'b1101) | (fghj == 4'b1110) | (fghj == 4'b0111) |
                      (fghj == 4'b1111);
    wire disp4_neg  = (fghj == 4'b0100) | (fghj == 4'b0010) | (fghj == 4'b0001) | (fghj == 4'b1000) |
                      (fghj == 4'b0000);

    // COMBINATION RULES
    // A7 is legal only after the six neutral codes that need it and after the K
    // codes, and P7 never follows those, so K28.7 and Kx.7 stay unique.
    // The allowed sets are registered with the 6b classes, so each test is a
    // single LUT on fghj.
    wire alt_ok = (fghj == 4'b0111) ? alt_allowed_neg : alt_allowed_pos;
    wire pri_ok = (fghj == 4'b1110) ? !pri_banned_neg : !pri_banned_pos;

    assign code_err = !valid6_q || !valid4 ||
                      (alternate7 && !alt_ok) || (primary7 && !pri_ok);

    assign k = k28 | (alternate7 & (kx7_pos | kx7_neg));

    assign data = {y, x_q};

    // RUNNING DISPARITY
    // Both outcomes are formed, so that the caller's disparity loop is one mux.
    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : disparity
            localparam [0:0] RD_IN = r;

            wire rd_mid = (disp6_q == 2'd1) ? 1'b1 :
                          (disp6_q == 2'd2) ? 1'b0 :
                          d7_pos ? 1'b1 :
                          d7_neg ? 1'b0 : RD_IN;

            wire disp6_err = ((disp6_q == 2'd1) && RD_IN) || ((disp6_q == 2'd2) && !RD_IN) ||
                             (d7_neg && RD_IN) || (d7_pos && !RD_IN);

            wire disp4_err = (disp4_pos && rd_mid) || (disp4_neg && !rd_mid) ||
                             ((fghj == 4'b1100) && rd_mid) || ((fghj == 4'b0011) && !rd_mid);

            assign disp_err[r] = disp6_err | disp4_err;

            assign rd_out[r] = disp4_pos ? 1'b1 :
                               disp4_neg ? 1'b0 :
                               (fghj == 4'b0011) ? 1'b1 :
                               (fghj == 4'b1100) ? 1'b0 : rd_mid;
        end
    endgenerate

endmodule
