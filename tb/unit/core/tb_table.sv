// Testbench comparing the synthesized table block with its RTL under random traffic.
`timescale 1ns / 1ps

module tb_table;

    reg        clk = 1'b0;
    reg        wr_en = 1'b0;
    reg [8:0]  wr_addr = 9'd0;
    reg [35:0] wr_data = 36'd0;
    reg [8:0]  rd_addr = 9'd0;
    wire [35:0] rtl_data;
    wire [35:0] net_data;

    always #4 clk = ~clk;

    vpkt_table_block rtl (
        .clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_addr (rd_addr), .rd_data (rtl_data)
    );

    vpkt_table_block_netlist net (
        .clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_addr (rd_addr), .rd_data (net_data)
    );

    // STIMULUS
    // Addresses come from a window of 64 words at both ends of the block, so
    // most reads find written words. A read never names the word written in
    // the same cycle, as in the builder.
    integer cycle;
    integer errors = 0;
    integer checked = 0;

    function [8:0] pick;
        input integer seed;
        begin
            pick = ($urandom % 64) | (($urandom % 2) << 8);
        end
    endfunction

    initial begin
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            wr_en   = $urandom % 2;
            wr_addr = pick(0);
            wr_data = {$urandom, $urandom};
            rd_addr = pick(1);
            if (rd_addr == wr_addr)
                rd_addr[0] = ~rd_addr[0];
            if (cycle > 400) begin
                checked = checked + 1;
                if (net_data !== rtl_data) begin
                    errors = errors + 1;
                    if (errors < 5)
                        $display("cycle %0d: netlist %h, RTL %h", cycle, net_data, rtl_data);
                end
            end
        end
        $display("table check: %0d words compared, %0d differ", checked, errors);
        if (errors != 0 || checked < 10000)
            $display("FAIL");
        else
            $display("PASS");
        $finish;
    end

endmodule
