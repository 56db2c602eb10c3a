wire [15:0] rtl_egress_lane;
wire [1:0] rtl_egress_clk;
wire rtl_spi_miso, rtl_host_irq_n;

vpkt_top_netlist netlist (
  .card0_clk   (card_clk[0]),
  .card1_clk   (card_clk[1]),
  .card2_clk   (card_clk[2]),
  .card3_clk   (card_clk[3]),
  .card0_lane  (card_lane[0]),
  .card1_lane  (card_lane[1]),
  .card2_lane  (card_lane[2]),
  .card3_lane  (card_lane[3]),
  .egress_lane (egress_lane),
  .egress_clk  (egress_clk),
  .bridge_pause(bridge_pause),
  .osc_25m     (osc_25m),
  .ref_10m     (ref_10m),
  .pps_in      (pps_in),
  .spi_sclk    (spi_sclk),
  .spi_cs_n    (spi_cs_n),
  .spi_mosi    (spi_mosi),
  .spi_miso    (spi_miso),
  .host_irq_n  (host_irq_n),
  .board_rst_n (board_rst_n)
);

// PORT COMPARISON
// Each change on either side is compared 100 ps later, once both have settled. The egress
// ports are compared from the first release of the egress reset and the host ports from
// that of the host reset, because the netlist's flip-flops start at their reset values
// and the RTL's at zero, which the egress clock shows for a moment at power-up.
wire [19:0] netlist_ports = {egress_lane, egress_clk, spi_miso, host_irq_n};
wire [19:0] rtl_ports = {rtl_egress_lane, rtl_egress_clk, rtl_spi_miso, rtl_host_irq_n};
logic [19:0] netlist_compared = '0;
int netlist_fd;
longint netlist_compares = 0, netlist_mismatches = 0;

initial begin
  string folder;
  if (!$value$plusargs("run_dir=%s", folder)) folder = ".";
  netlist_fd = $fopen($sformatf("%s/netlist.log", folder), "w");
  if (netlist_fd == 0) $fatal(1, "tb_vpkt: cannot write netlist.log");
end

always @(negedge dut.resets.egress_rst)
  if (netlist_compared[19:2] == '0) begin
    netlist_compared[19:2] = '1;
    $fdisplay(netlist_fd, "compare %.3f egress", $realtime);
  end
always @(negedge dut.resets.host_rst)
  if (netlist_compared[1:0] == '0) begin
    netlist_compared[1:0] = '1;
    $fdisplay(netlist_fd, "compare %.3f host", $realtime);
  end

always @(netlist_ports or rtl_ports) begin
  #0.1;
  if (netlist_compared != '0) netlist_compares++;
  if (((netlist_ports ^ rtl_ports) & netlist_compared) != '0) begin
    netlist_mismatches++;
    if (netlist_mismatches <= 20)
      $fdisplay(netlist_fd, "mismatch %.3f %h %h", $realtime, netlist_ports, rtl_ports);
  end
end

final $fdisplay(netlist_fd, "compared %.3f %0d %0d", $realtime, netlist_compares, netlist_mismatches);
