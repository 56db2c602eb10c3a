// Top-level testbench of the packetizer, driven by the plans of one run folder.
`timescale 1ns / 1ps

module tb_vpkt;
  logic [3:0] card_clk;
  logic [2:0] card_lane[4];
  wire [15:0] egress_lane;
  wire [1:0] egress_clk;
  logic bridge_pause;
  logic osc_25m, ref_10m, pps_in;
  logic spi_sclk, spi_cs_n, spi_mosi;
  wire spi_miso, host_irq_n;
  logic board_rst_n;

  // BUS MODELS
  card_tx #(.CARD(0)) card0 (.clk(card_clk[0]), .lane(card_lane[0]));
  card_tx #(.CARD(1)) card1 (.clk(card_clk[1]), .lane(card_lane[1]));
  card_tx #(.CARD(2)) card2 (.clk(card_clk[2]), .lane(card_lane[2]));
  card_tx #(.CARD(3)) card3 (.clk(card_clk[3]), .lane(card_lane[3]));
  bridge_rx bridge (.lane(egress_lane), .lane_clk(egress_clk), .pause(bridge_pause));
  spi_host host (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  timing_source timing (.osc_25m(osc_25m), .ref_10m(ref_10m), .pps_in(pps_in));

  // NETLIST RUN
  // The synthesized netlist drives the bus models, and the RTL runs beside it on the
  // same inputs so that the probes have a hierarchy to read.
`ifdef VPKT_NETLIST
  `include "netlist_twin.svh"
`endif

  // DESIGN
  // Short training windows let a card align in about 200 us instead of milliseconds.
  vpkt_top #(
    .RX_WINDOW_CYCLES (64),
    .RX_COMMA_TIMEOUT (256),
    .RX_DESKEW_TIMEOUT(1024),
    .RX_SETTLE_CYCLES (8)
  ) dut (
    .card0_clk   (card_clk[0]),
    .card1_clk   (card_clk[1]),
    .card2_clk   (card_clk[2]),
    .card3_clk   (card_clk[3]),
    .card0_lane  (card_lane[0]),
    .card1_lane  (card_lane[1]),
    .card2_lane  (card_lane[2]),
    .card3_lane  (card_lane[3]),
`ifdef VPKT_NETLIST
    .egress_lane (rtl_egress_lane),
    .egress_clk  (rtl_egress_clk),
`else
    .egress_lane (egress_lane),
    .egress_clk  (egress_clk),
`endif
    .bridge_pause(bridge_pause),
    .osc_25m     (osc_25m),
    .ref_10m     (ref_10m),
    .pps_in      (pps_in),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
`ifdef VPKT_NETLIST
    .spi_miso    (rtl_spi_miso),
    .host_irq_n  (rtl_host_irq_n),
`else
    .spi_miso    (spi_miso),
    .host_irq_n  (host_irq_n),
`endif
    .board_rst_n (board_rst_n)
  );

  string run_dir;
  int probe_fd;

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // BOARD RESET AND RUN LENGTH
  initial begin
    int fd, count, level;
    real t, duration;
    board_rst_n = 1'b0;
    if (!$value$plusargs("run_dir=%s", run_dir)) run_dir = ".";
    probe_fd = $fopen($sformatf("%s/probe.log", run_dir), "w");
    if (probe_fd == 0) $fatal(1, "tb_vpkt: cannot write probe.log");

    fd = $fopen($sformatf("%s/run.cfg", run_dir), "r");
    if (fd == 0) $fatal(1, "tb_vpkt: cannot open run.cfg");
    count = $fscanf(fd, "%f", duration);
    $fclose(fd);
    if (count != 1) $fatal(1, "tb_vpkt: bad run.cfg");

    fork
      begin
        fd = $fopen($sformatf("%s/reset.plan", run_dir), "r");
        if (fd == 0) $fatal(1, "tb_vpkt: cannot open reset.plan");
        while (!$feof(fd)) begin
          count = $fscanf(fd, "%f %d\n", t, level);
          if (count <= 0) break;
          wait_until(t);
          board_rst_n = level != 0;
          $fdisplay(probe_fd, "board_reset %.3f %0d", $realtime, level);
        end
        $fclose(fd);
      end
    join_none

    wait_until(duration);
    probe_hist_dump_all();
    probe_pll_phase();
    $fdisplay(probe_fd, "end %.3f", $realtime);
    $fflush(probe_fd);
    $finish;
  end

  // PROBES
  // Read only, by hierarchical reference into the design.
  `include "probes.svh"
`ifdef VPKT_FOURSTATE
  `include "fourstate.svh"
`endif

endmodule
