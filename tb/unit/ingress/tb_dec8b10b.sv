`timescale 1ns/1ps

module tb_dec8b10b;

    `include "enc8b10b.svh"

    reg  [9:0] code;
    reg        rd_in;
    reg        skip;
    wire [7:0] data;
    wire       k;
    wire       code_err;
    wire [1:0] error_both;
    wire [1:0] rd_out_both;
    wire       error = error_both[rd_in];
    wire       rd_out = rd_out_both[rd_in];
    wire       comma, align, start, term;

    reg clk = 1'b0;

    vpkt_dec8b10b dut (
        .clk(clk), .code(code), .skip_disp(skip), .data(data), .k(k), .code_err(code_err),
        .error(error_both), .rd_out(rd_out_both), .comma(comma), .align(align), .start(start), .term(term)
    );

    // Expected decode of every code at both disparities: {valid, k, data, rd_after}
    reg [10:0] table_entry [0:2047];
    reg        seen [0:2047];
    integer    failures = 0;
    integer    checked = 0;
    integer    chars, rd, c, run, longest, b, k_flag;
    reg [10:0] enc;
    reg [9:0]  bits;
    reg [19:0] pair;

    // A control flag is only used where error is clear.
    task check_classes(input [9:0] cd, input integer r);
        begin
            if ((comma && !error) !== (!error && k && data == 8'hBC) ||
                (align && !error) !== (!error && k && data == 8'h7C) ||
                (start && !error) !== (!error && k && data == 8'hFB) ||
                (term  && !error) !== (!error && k && data == 8'hFD)) begin
                $display("FAIL control flags %b rd %0d skip %b: got %b%b%b%b for k %b data %h err %b", cd, r,
                         skip, comma, align, start, term, k, data, error);
                failures = failures + 1;
            end
        end
    endtask

    // Running disparity by the sub-block rules of the standard, for any code
    function automatic rd_rule(input [9:0] cd, input r);
        reg [5:0] six;
        reg [3:0] four;
        reg       mid;
        begin
            six  = cd[5:0];
            four = cd[9:6];
            if (ones({4'd0, six}, 6) > 3 || six == 6'b111000)       // 000111 written a first
                mid = 1'b1;
            else if (ones({4'd0, six}, 6) < 3 || six == 6'b000111)
                mid = 1'b0;
            else
                mid = r;
            if (ones({6'd0, four}, 4) > 2 || four == 4'b1100)        // 0011 written f first
                rd_rule = 1'b1;
            else if (ones({6'd0, four}, 4) < 2 || four == 4'b0011)
                rd_rule = 1'b0;
            else
                rd_rule = mid;
        end
    endfunction

    initial begin
        for (c = 0; c < 2048; c = c + 1)
            seen[c] = 1'b0;

        // ENCODER PROPERTIES
        for (rd = 0; rd < 2; rd = rd + 1) begin
            for (chars = 0; chars < 268; chars = chars + 1) begin
                k_flag = chars >= 256;
                case (chars - 256)
                    0: enc = encode(8'h1C, 1, rd[0]);
                    1: enc = encode(8'h3C, 1, rd[0]);
                    2: enc = encode(8'h5C, 1, rd[0]);
                    3: enc = encode(8'h7C, 1, rd[0]);
                    4: enc = encode(8'h9C, 1, rd[0]);
                    5: enc = encode(8'hBC, 1, rd[0]);
                    6: enc = encode(8'hDC, 1, rd[0]);
                    7: enc = encode(8'hFC, 1, rd[0]);
                    8: enc = encode(8'hF7, 1, rd[0]);
                    9: enc = encode(8'hFB, 1, rd[0]);
                    10: enc = encode(8'hFD, 1, rd[0]);
                    11: enc = encode(8'hFE, 1, rd[0]);
                    default: enc = encode(chars[7:0], 0, rd[0]);
                endcase
                bits = enc[9:0];
                // Disparity 0 or 2 toward the other side, and the rule gives the same RD
                if (!(ones(bits, 10) == 5 || (rd == 0 && ones(bits, 10) == 6) ||
                      (rd == 1 && ones(bits, 10) == 4))) begin
                    $display("FAIL encoder disparity char %0d rd %0d code %b", chars, rd, bits);
                    failures = failures + 1;
                end
                if (rd_rule(bits, rd[0]) !== enc[10]) begin
                    $display("FAIL encoder rd char %0d rd %0d", chars, rd);
                    failures = failures + 1;
                end
                if (seen[{rd[0], bits}]) begin
                    $display("FAIL encoder duplicate code %b", bits);
                    failures = failures + 1;
                end
                seen[{rd[0], bits}] = 1'b1;
                table_entry[{rd[0], bits}] = {(k_flag != 0), (k_flag != 0) ?
                    ((chars - 256 < 8) ? {chars[2:0] , 5'd28} :
                     (chars == 264) ? 8'hF7 : (chars == 265) ? 8'hFB :
                     (chars == 266) ? 8'hFD : 8'hFE) : chars[7:0], enc[10]};
                // Runs of at most five, and the comma only in K28.1, K28.5 and K28.7
                pair = {bits, bits};
                longest = 1;
                run = 1;
                for (b = 1; b < 10; b = b + 1) begin
                    run = (bits[b] == bits[b-1]) ? run + 1 : 1;
                    if (run > longest) longest = run;
                end
                if (longest > 5) begin
                    $display("FAIL encoder run char %0d", chars);
                    failures = failures + 1;
                end
                if ((bits[6:0] == 7'b1111100 || bits[6:0] == 7'b0000011) !=
                    (k_flag != 0 && (chars == 257 || chars == 261 || chars == 263))) begin
                    $display("FAIL encoder comma char %0d", chars);
                    failures = failures + 1;
                end
            end
        end

        // DECODER AGAINST EVERY CODE
        // With the disparity check skipped, error is the code error alone, and a code of
        // the other disparity passes.
        for (rd = 0; rd < 4; rd = rd + 1) begin
            for (c = 0; c < 1024; c = c + 1) begin
                code  = c[9:0];
                rd_in = rd[0];
                skip  = rd[1];
                repeat (3) begin
                    #1 clk = 1'b1;
                    #1 clk = 1'b0;
                end
                checked = checked + 1;
                check_classes(code, rd[0]);
                if (seen[{rd[0], code}]) begin
                    if (code_err || error || k !== table_entry[{rd[0], code}][9] ||
                        data !== table_entry[{rd[0], code}][8:1] ||
                        rd_out !== table_entry[{rd[0], code}][0]) begin
                        $display("FAIL decode %b rd %0d: got k %b data %h err %b%b rd %b", code, rd,
                                 k, data, code_err, error, rd_out);
                        failures = failures + 1;
                    end
                end else if (skip && seen[{!rd[0], code}]) begin
                    if (error || k !== table_entry[{!rd[0], code}][9] ||
                        data !== table_entry[{!rd[0], code}][8:1]) begin
                        $display("FAIL skipped check %b rd %0d: got k %b data %h err %b", code, rd[0],
                                 k, data, error);
                        failures = failures + 1;
                    end
                end else if (skip) begin
                    if (error !== code_err) begin
                        $display("FAIL skipped check %b rd %0d: error %b code error %b", code, rd[0],
                                 error, code_err);
                        failures = failures + 1;
                    end
                end else begin
                    if (!error) begin
                        $display("FAIL invalid code %b rd %0d skip %b accepted as %h k %b", code, rd[0], skip,
                                 data, k);
                        failures = failures + 1;
                    end
                    if (rd_out !== rd_rule(code, rd[0])) begin
                        $display("FAIL rd after invalid code %b rd %0d", code, rd[0]);
                        failures = failures + 1;
                    end
                end
            end
        end

        if (failures == 0)
            $display("PASS tb_dec8b10b: %0d codes checked", checked);
        else
            $display("FAIL tb_dec8b10b: %0d failures", failures);
        $finish;
    end

endmodule
