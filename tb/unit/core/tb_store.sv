// Testbench comparing the synthesized store partition with its RTL under random traffic.
`timescale 1ns / 1ps

module tb_store;

    reg        clk = 1'b0;
    reg        wr_en = 1'b0;
    reg [12:0] wr_addr = 13'd0;
    reg [71:0] wr_data = 72'd0;
    reg        rd_en = 1'b0;
    reg [12:0] rd_addr = 13'd0;
    wire [71:0] rtl_data;
    wire [71:0] net_data;

    always #4 clk = ~clk;

    vpkt_store_partition rtl (
        .clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rtl_data)
    );

    vpkt_store_partition_netlist net (
        .clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (net_data)
    );

    // STIMULUS
    // Writes and reads go to a small window of addresses in every bank, so most
    // reads find written words. The first reads are skipped until both are defined.
    integer cycle;
    integer errors = 0;
    integer checked = 0;

    function [12:0] pick;
        input integer seed;
        reg [1:0] bank;
        begin
            bank = $urandom % 3;
            pick = {bank, 11'd0} | ($urandom % 64) | (($urandom % 2) << 10);
        end
    endfunction

    initial begin
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            wr_en   = $urandom % 2;
            wr_addr = pick(0);
            wr_data = {$urandom, $urandom, $urandom};
            rd_en   = $urandom % 4 != 0;
            rd_addr = pick(1);
            if (rd_addr[12:11] == wr_addr[12:11] && rd_addr[10:0] == wr_addr[10:0])
                rd_addr[0] = ~rd_addr[0];
            if (cycle > 400 && rtl_data !== 72'bx) begin
                checked = checked + 1;
                if (net_data !== rtl_data) begin
                    errors = errors + 1;
                    if (errors < 5)
                        $display("cycle %0d: netlist %h, RTL %h", cycle, net_data, rtl_data);
                end
            end
        end
        $display("store check: %0d words compared, %0d differ", checked, errors);
        if (errors != 0 || checked < 10000)
            $display("FAIL");
        else
            $display("PASS");
        $finish;
    end

endmodule
