// Control block testbench: SPI host at 25 MHz against vpkt_resets and vpkt_ctrl.
`timescale 1ns / 1ps

module tb_ctrl;

  // CLOCKS
  logic osc_clk = 0, core_clk = 0, sched_clk = 0, time_clk = 0, egress_clk = 0;
  logic [3:0] card_clk = 0;
  logic sched_clock_run = 1;

  always #20.0 osc_clk = ~osc_clk;
  always #4.0 core_clk = ~core_clk;
  always #5.333 if (sched_clock_run) sched_clk = ~sched_clk; else sched_clk = 0;
  always #5.0 time_clk = ~time_clk;
  always #3.333 egress_clk = ~egress_clk;
  always #3.331 card_clk[0] = ~card_clk[0];
  always #3.336 card_clk[1] = ~card_clk[1];
  always #3.329 card_clk[2] = ~card_clk[2];
  always #3.338 card_clk[3] = ~card_clk[3];

  // REFERENCES
  localparam real REF_HALF = 50.0;
  localparam real PPS_PERIOD = 20000.0;
  logic ref_10m = 0, pps_in = 0, ref_on = 1, pps_on = 1;

  always #(REF_HALF) ref_10m = ref_on ? ~ref_10m : 1'b0;
  always begin
    #(PPS_PERIOD - 100.0);
    pps_in = pps_on;
    #100.0;
    pps_in = 0;
  end

  // RESETS
  logic board_rst_n = 1;
  logic core_locked = 0, link_locked = 0;
  wire [3:0] card_rst;
  wire core_rst, core_rst_source, core_rst_next, host_rst, sched_rst, egress_rst, time_rst, spi_rst;
  wire [7:0] reset_ctrl;
  wire [15:0] reset_hold;

  // The scenario sets RESET_HOLD so that an SPI read lands inside each reset. A second
  // instance, held at a RESET_HOLD of zero, is measured for the 16-cycle minimum.
  vpkt_resets resets (
    .board_rst_n(board_rst_n), .osc_clk(osc_clk),
    .core_pll_locked(core_locked), .link_pll_locked(link_locked), .card_pll_locked(4'hF),
    .card_clk(card_clk), .core_clk(core_clk), .sched_clk(sched_clk), .egress_clk(egress_clk),
    .time_clk(time_clk), .reset_ctrl(reset_ctrl), .reset_hold(reset_hold), .card_hold(4'd0),
    .card_rst(card_rst), .core_rst(core_rst), .core_rst_source(core_rst_source),
    .core_rst_next(core_rst_next), .host_rst(host_rst), .sched_rst(sched_rst),
    .egress_rst(egress_rst), .time_rst(time_rst), .spi_rst(spi_rst));

  wire [3:0] nominal_card_rst;
  wire nominal_core_rst, nominal_sched_rst, nominal_egress_rst, nominal_time_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  vpkt_resets nominal_resets (
    .board_rst_n(board_rst_n), .osc_clk(osc_clk),
    .core_pll_locked(core_locked), .link_pll_locked(link_locked), .card_pll_locked(4'hF),
    .card_clk(card_clk), .core_clk(core_clk), .sched_clk(sched_clk), .egress_clk(egress_clk),
    .time_clk(time_clk), .reset_ctrl(reset_ctrl), .reset_hold(16'd0), .card_hold(4'd0),
    .card_rst(nominal_card_rst), .core_rst(nominal_core_rst), .core_rst_source(), .core_rst_next(),
    .host_rst(), .sched_rst(nominal_sched_rst),
    .egress_rst(nominal_egress_rst), .time_rst(nominal_time_rst), .spi_rst());
  /* verilator lint_on PINCONNECTEMPTY */

  // SPI PINS
  logic sclk = 0, cs_n = 0, mosi = 0;
  wire miso, host_irq_n;

  // CORE MODEL
  // The core takes its bank 16 cycles after its reset, with the scheduler's pending
  // state through two stages, and passes the COMMIT record of each decision that the
  // scheduler model makes record_delay cycles after it sees it. A core reset flushes
  // the records of decisions made before or during it.
  wire core_tbl_we;
  wire [8:0] core_tbl_addr;
  wire [31:0] core_tbl_wdata;
  logic commit_passed = 0, core_bank_loaded = 0, core_sched_pending = 0;
  logic sched_pending_model = 0, decision_toggle = 0, decision_seen = 0;
  logic [1:0] pending_sync = 0, decision_sync = 0;
  int core_settle = 0, record_delay = 20, record_wait = 0, records_passed = 0;

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_settle <= 0;
      core_bank_loaded <= 0;
      core_sched_pending <= 0;
      pending_sync <= 0;
      decision_sync <= {2{decision_toggle}};
      decision_seen <= decision_toggle;
      record_wait <= 0;
      commit_passed <= 0;
    end else begin
      pending_sync <= {pending_sync[0], sched_pending_model};
      core_sched_pending <= pending_sync[1];
      if (!core_bank_loaded) begin
        core_settle <= core_settle + 1;
        if (core_settle == 15) core_bank_loaded <= 1;
      end
      decision_sync <= {decision_sync[0], decision_toggle};
      commit_passed <= 0;
      if (decision_sync[1] != decision_seen) begin
        decision_seen <= decision_sync[1];
        record_wait <= record_delay;
      end else if (record_wait == 1) begin
        commit_passed <= 1;
        records_passed <= records_passed + 1;
        record_wait <= 0;
      end else if (record_wait > 1) begin
        record_wait <= record_wait - 1;
      end
    end
  end

  wire sched_down;

  cdc_reset_sync sched_down_sync (.clk(core_clk), .arst_in(sched_rst), .rst_out(sched_down));

  // SCHEDULER MODEL
  wire sched_tbl_we, sched_rx_we, sched_commit_req, time_load_valid, inc_valid;
  wire [8:0] sched_tbl_addr;
  wire [6:0] sched_rx_addr;
  wire [31:0] sched_tbl_wdata, sched_rx_wdata;
  wire [63:0] sched_commit_time, inc_data;
  wire [15:0] sched_tau_min;
  wire [95:0] time_load_data;
  logic sched_commit_taken = 0, sched_commit_refused = 0, sched_bank = 0, sched_egress_up = 0;
  logic sched_stat_send = 0, sched_stat_skip = 0, stat_run = 0;
  logic [31:0] sched_k = 0;
  // A commit shows pending pending_delay cycles after its request and is decided 20
  // cycles after that, or once commit_hold is cleared.
  int commit_countdown = 0, pending_delay = 0, pending_countdown = 0;
  logic commit_refuse = 0, commit_hold = 0;

  // Low word and fraction follow from the high word, so a torn read is visible.
  wire [95:0] sched_time = {sched_k, sched_k * 32'd7, sched_k ^ 32'h5A5A5A5A};

  always @(posedge sched_clk or posedge sched_rst) begin
    if (sched_rst) begin
      sched_k <= 0;
      sched_commit_taken <= 0;
      sched_commit_refused <= 0;
      commit_countdown <= 0;
      pending_countdown <= 0;
      sched_pending_model <= 0;
      sched_stat_send <= 0;
      sched_stat_skip <= 0;
    end else begin
      sched_k <= sched_k + 1;
      sched_commit_taken <= 0;
      sched_commit_refused <= 0;
      sched_stat_send <= stat_run && (sched_k % 12 == 0);
      sched_stat_skip <= stat_run && (sched_k % 36 == 5);
      if (sched_commit_req) begin
        commit_countdown <= 20 + pending_delay;
        pending_countdown <= pending_delay;
        if (pending_delay == 0) sched_pending_model <= 1;
      end else begin
        if (pending_countdown > 0) begin
          pending_countdown <= pending_countdown - 1;
          if (pending_countdown == 1) sched_pending_model <= 1;
        end
        if (commit_countdown > 1 || (commit_countdown == 1 && !commit_hold)) begin
          commit_countdown <= commit_countdown - 1;
          if (commit_countdown == 1) begin
            sched_pending_model <= 0;
            decision_toggle <= ~decision_toggle;
            if (commit_refuse) sched_commit_refused <= 1;
            else begin
              sched_commit_taken <= 1;
              sched_bank <= ~sched_bank;
            end
          end
        end
      end
    end
  end

  // MONITOR SOURCES
  logic [4:0] mon_valid = 0;
  logic [24:0] mon_flow = 0;
  logic [19:0] mon_code = 0;
  logic [79:0] mon_amount = 0;
  logic [3:0] card_up = 0;
  logic [15:0] card_stat = 0;
  logic clear_hit_armed = 0;

  // EGRESS TRANSMITTER
  // The transmitter runs on the domain resets, so its counts reach the EGRESS registers
  // as they do in the design. Its column numbers follow simulated time, 16.667 ns a
  // column, through every link sync.
  logic eg_valid = 0, eg_sync_valid = 0, eg_stop = 0;
  logic [71:0] eg_data = 0;
  logic [31:0] eg_sync_col = 0;
  wire eg_ready, eg_sync_ready, eg_up;
  wire [63:0] eg_tx_bits;
  wire [3:0] eg_underrun, eg_empty, eg_packet;
  wire [11:0] eg_lost;
  int eg_written = 0;                       // descriptors taken since the last core reset
  logic [1:0] eg_state_at_reset = 0;

  vpkt_egress_tx egress (
    .clk(egress_clk), .rst(egress_rst), .core_clk(core_clk), .core_rst(core_rst),
    .eg_valid(eg_valid), .eg_data(eg_data), .eg_ready(eg_ready),
    .sched_clk(sched_clk), .sched_rst(sched_rst), .sync_valid(eg_sync_valid), .sync_col(eg_sync_col),
    .sync_ready(eg_sync_ready), .egress_up(eg_up), .tx_bits(eg_tx_bits),
    .stat_underrun(eg_underrun), .stat_empty(eg_empty), .stat_packet(eg_packet), .stat_lost(eg_lost));

  function automatic logic [31:0] column_now();
    return 32'(longint'($realtime * 0.06));
  endfunction

  always @(posedge sched_clk)
    if (sched_rst) eg_sync_valid <= 0;
    else if (eg_sync_valid && eg_sync_ready) eg_sync_valid <= 0;
    else if (!eg_up && eg_sync_ready) begin
      eg_sync_valid <= 1;
      eg_sync_col <= column_now() + 32;
    end

  int eg_taken = 0;                         // words taken by the FIFO

  always @(posedge core_clk) begin
    if (eg_valid && eg_ready) eg_taken <= eg_taken + 1;
    if (core_rst) eg_written <= 0;
    else if (eg_valid && eg_ready && eg_data[69]) eg_written <= eg_written + 1;
  end

  always @(posedge egress_rst) eg_state_at_reset = egress.state;

  // The monitors write a card mask back a cycle late with no bypass, which holds only
  // while no two card or egress updates of one unit follow each other directly.
  // That holds because the status scan is never granted in consecutive cycles.
  int card_mask_hazards = 0, scan_grants = 0, scan_adjacent = 0;
  logic scan_before = 0;

  always @(posedge core_clk) begin
    if (dut.monitors.s1_update && dut.monitors.s1_row[9] && dut.monitors.op_update && dut.monitors.op_row[9] &&
        dut.monitors.s1_row[5:3] == dut.monitors.op_row[5:3])
      card_mask_hazards++;
    if (dut.monitors.stat_grant) scan_grants++;
    if (dut.monitors.stat_grant && scan_before) scan_adjacent++;
    scan_before <= dut.monitors.stat_grant;
  end

  // The take is seen through eg_taken, which both simulators update after the edge.
  task automatic eg_write(input logic [71:0] word);
    int target;
    target = eg_taken + 1;
    eg_valid <= 1;
    eg_data <= word;
    wait (eg_taken == target);
    eg_valid <= 0;
  endtask

  task automatic eg_item(input logic [31:0] start, input int length, input bit empty);
    logic [71:0] word;
    int words;
    word = 0;
    word[69] = 1;
    word[70] = empty;
    word[31:0] = start;
    word[47:32] = 16'(length);
    eg_write(word);
    words = empty ? 0 : (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      word = {8{8'(w)}};
      word[67:64] = (length - 8 * w > 8) ? 4'd8 : 4'(length - 8 * w);
      word[68] = (w == words - 1);
      eg_write(word);
    end
  endtask

  // Back-to-back maximum packets and an empty slot, until eg_stop
  task automatic eg_stream(input int count);
    logic [31:0] start;
    start = column_now() + 150;
    for (int n = 0; n < count && !eg_stop; n++) begin
      eg_item(start, 1476, 0);
      start = start + 94;
    end
    if (!eg_stop) eg_item(start, 100, 1);
  endtask

  wire [63:0] card_count;
  wire card_count_rst;

  // CARD PHASE STEPPERS
  // The steppers of cards 1 and 3 run behind CARD_PHASE as in the image, with both card
  // PLLs locked. Every PHASESTEP pulse and every card hold is counted.
  wire [9:0] card_phase;
  wire [11:0] card_phase_status;
  wire [1:0] phase_hold, phase_gear, phase_pulse;
  int phase_pulses[2];
  int phase_holds[2];

  vpkt_phase_step #(.DEFAULT_STEP(5'd14)) phase (
    .core_clk(core_clk), .host_rst(host_rst), .target(card_phase), .status(card_phase_status),
    .osc_clk(osc_clk), .board_rst(!board_rst_n), .pll_locked(2'b11),
    .card_hold(phase_hold), .gear_hold(phase_gear), .phase_step(phase_pulse));

  initial for (int c = 0; c < 2; c++) begin
    phase_pulses[c] = 0;
    phase_holds[c] = 0;
  end

  always @(posedge phase_pulse[0]) phase_pulses[0]++;
  always @(posedge phase_pulse[1]) phase_pulses[1]++;
  always @(posedge phase_hold[0]) phase_holds[0]++;
  always @(posedge phase_hold[1]) phase_holds[1]++;

  vpkt_ctrl #(.REF_TIMEOUT(8'd40)) dut (
    .spi_rst(spi_rst), .spi_sclk(sclk), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso),
    .host_irq_n(host_irq_n), .ref_10m(ref_10m), .pps_in(pps_in),
    .core_clk(core_clk), .host_rst(host_rst), .core_rst_source(core_rst_source),
    .core_rst_next(core_rst_next), .sched_clk(sched_clk), .sched_rst(sched_rst), .time_clk(time_clk), .time_rst(time_rst),
    .reset_ctrl(reset_ctrl), .reset_hold(reset_hold), .card_phase(card_phase), .card_phase_status(card_phase_status),
    .core_tbl_we(core_tbl_we), .core_tbl_addr(core_tbl_addr), .core_tbl_wdata(core_tbl_wdata),
    .commit_passed(commit_passed), .core_bank_loaded(core_bank_loaded), .core_sched_pending(core_sched_pending),
    .sched_down(sched_down),
    .sched_tbl_we(sched_tbl_we), .sched_tbl_addr(sched_tbl_addr), .sched_tbl_wdata(sched_tbl_wdata),
    .sched_rx_we(sched_rx_we), .sched_rx_addr(sched_rx_addr), .sched_rx_wdata(sched_rx_wdata),
    .sched_commit_req(sched_commit_req), .sched_commit_time(sched_commit_time),
    .sched_tau_min(sched_tau_min), .sched_commit_taken(sched_commit_taken),
    .sched_commit_refused(sched_commit_refused), .sched_bank(sched_bank),
    .sched_egress_up(sched_egress_up), .sched_time(sched_time), .sched_slot_count(sched_k / 12),
    .sched_stat_send(sched_stat_send), .sched_stat_skip(sched_stat_skip),
    .time_load_valid(time_load_valid), .time_load_data(time_load_data),
    .inc_valid(inc_valid), .inc_data(inc_data),
    .mon_valid(mon_valid), .mon_flow(mon_flow), .mon_code(mon_code), .mon_amount(mon_amount), .mon_bin(4'd0),
    .card_up(card_up), .card_count(card_count), .card_count_rst(card_count_rst),
    .lane_count(48'd0), .lane_read_half(64'd0), .lane_read_refused(4'd0),
    .egress_stat({eg_lost, eg_packet, eg_empty, eg_underrun}));

  // The card-side counts, placed beside each receiver in the top level
  for (genvar c = 0; c < 4; c++) begin : card_counts
    cdc_count_source #(.EVENTS(4), .BITS(4)) source (
      .clk(card_clk[c]), .count_rst(card_count_rst), .event_in(card_stat[4*c +: 4]),
      .count(card_count[16*c +: 16]));
  end

  // Drives one late-skip event for flow 9 in exactly the cycle that the monitors see
  // the clear of flow 9, which is the race the counters must resolve as count 1.
  always @(negedge core_clk) begin
    if (clear_hit_armed && dut.mon_clear_clear_flow) begin
      mon_valid[1] = 1;
      mon_flow[9:5] = 5'd9;
      mon_code[7:4] = 4'd1;
    end else if (clear_hit_armed) begin
      mon_valid[1] = 0;
    end
  end

  // Builder events for flow 16, one a cycle while stream_on is set.
  logic stream_on = 0, streaming = 0;
  int stream_count = 0;

  always @(negedge core_clk) begin
    if (stream_on) begin
      mon_valid[4] = 1;
      mon_flow[24:20] = 5'd16;
      mon_code[19:16] = 4'd0;
      mon_amount[79:64] = 16'd1;
      stream_count++;
      streaming = 1;
    end else if (streaming) begin
      mon_valid[4] = 0;
      streaming = 0;
    end
  end

  // RECORDS
  int core_tbl_count = 0, sched_tbl_count = 0, rx_count = 0, commit_count = 0;
  int load_count = 0, inc_count = 0, core_commit_count = 0;
  logic [8:0] last_core_tbl_addr, last_sched_tbl_addr;
  logic [31:0] last_core_tbl_data, last_sched_tbl_data, last_rx_data;
  logic [6:0] last_rx_addr;
  logic [63:0] last_commit_time, last_inc;
  logic [95:0] last_load;

  always @(posedge core_clk) begin
    if (core_tbl_we) begin
      core_tbl_count++;
      last_core_tbl_addr = core_tbl_addr;
      last_core_tbl_data = core_tbl_wdata;
    end
    if (dut.commit_req) core_commit_count++;
  end

  always @(posedge sched_clk) begin
    if (sched_tbl_we) begin
      sched_tbl_count++;
      last_sched_tbl_addr = sched_tbl_addr;
      last_sched_tbl_data = sched_tbl_wdata;
    end
    if (sched_rx_we) begin
      rx_count++;
      last_rx_addr = sched_rx_addr;
      last_rx_data = sched_rx_wdata;
    end
    if (sched_commit_req) begin
      commit_count++;
      last_commit_time = sched_commit_time;
    end
    if (time_load_valid) begin
      load_count++;
      last_load = time_load_data;
    end
    if (inc_valid) begin
      inc_count++;
      last_inc = inc_data;
    end
  end

  // BUS LATENCY
  // Longest time from a register request to its answer in the core, by target, for the
  // read timing budget of the SPI port.
  realtime request_time;
  real latency_max[4];
  real refusal_max;
  int latency_class;
  bit latency_skip;

  always @(posedge core_clk) begin
    if (dut.bus_req) begin
      request_time = $realtime;
      latency_skip = !sched_clock_run;
      latency_class = dut.bus_addr < 16'h0100 ? 0 : dut.bus_addr < 16'h0200 ? 1 :
                      dut.bus_addr < 16'h0400 ? 2 : dut.bus_addr < 16'h1000 ? 3 : 1;
    end
    if (dut.bus_ack && !dut.bus_err && !latency_skip && $realtime - request_time > latency_max[latency_class])
      latency_max[latency_class] = $realtime - request_time;
    if (dut.bus_ack && dut.bus_err && !latency_skip && $realtime - request_time > refusal_max)
      refusal_max = $realtime - request_time;
  end

  // RESET LENGTH CHECK
  int rst_cycles[8];
  int rst_min[8];
  initial for (int d = 0; d < 8; d++) rst_min[d] = 1 << 30;

  task automatic track_reset(input int d, input logic r);
    if (r) rst_cycles[d]++;
    else if (rst_cycles[d] != 0) begin
      if (rst_cycles[d] < rst_min[d]) rst_min[d] = rst_cycles[d];
      rst_cycles[d] = 0;
    end
  endtask

  // The held core reset, in core cycles: 250 oscillator cycles and the release synchronizer.
  int held_core_cycles = 0, held_core_last = 0;

  always @(posedge core_clk)
    if (core_rst && !host_rst)
      held_core_cycles++;
    else if (held_core_cycles != 0) begin
      held_core_last = held_core_cycles;
      held_core_cycles = 0;
    end

  // Times for placing an access in the first cycle after a core reset: the start of the
  // stretch, the release, and the middle of each cycle in which the core decoder takes
  // an access.
  realtime stretch_rise = 0, core_release = 0, take_time = 0;
  always @(posedge resets.stretch[4]) stretch_rise = $realtime;
  always @(negedge core_rst) core_release = $realtime;
  always @(negedge core_clk) if (dut.core_regs.take) take_time = $realtime;

  logic measure = 0;
  always @(posedge card_clk[0]) if (measure) track_reset(0, nominal_card_rst[0]);
  always @(posedge card_clk[1]) if (measure) track_reset(1, nominal_card_rst[1]);
  always @(posedge card_clk[2]) if (measure) track_reset(2, nominal_card_rst[2]);
  always @(posedge card_clk[3]) if (measure) track_reset(3, nominal_card_rst[3]);
  always @(posedge core_clk) if (measure) track_reset(4, nominal_core_rst);
  always @(posedge sched_clk) if (measure) track_reset(5, nominal_sched_rst);
  always @(posedge egress_clk) if (measure) track_reset(6, nominal_egress_rst);
  always @(posedge time_clk) if (measure) track_reset(7, nominal_time_rst);

  // CHECKS
  int errors = 0, checks = 0;
  bit wrong = 0, stop_on_fail = 0;

  task automatic failed();
    errors++;
    if (stop_on_fail) begin
      $display("FAIL tb_ctrl: stopped at the first failure");
      $finish;
    end
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      $display("FAIL %s: got 0x%0h, want 0x%0h", what, got, want);
      failed();
    end
  endtask

  task automatic check_true(input string what, input bit ok);
    checks++;
    if (!ok) begin
      $display("FAIL %s", what);
      failed();
    end
  endtask

  `include "vpkt_regs_map.vh"

  // SPI HOST
  localparam real HALF = 20.0;               // 25 MHz SCLK
  logic [7:0] last_status;

  task automatic transfer(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] wdata, input real cs_hold, output logic [31:0] rdata);
    logic [63:0] out_bits, in_bits;
    out_bits = {command, address, 8'h00, wdata};
    in_bits = 0;
    // With +wrong the first SCRATCH write goes out with its last data bit inverted.
    if (wrong && command == 8'h02 && address == ADDR_SCRATCH) begin
      out_bits[0] = ~out_bits[0];
      wrong = 0;
    end
    sclk = 0;
    cs_n = 0;
    mosi = out_bits[63];
    #(HALF);
    for (int b = 63; b >= 0; b--) begin
      sclk = 1;
      in_bits[b] = miso;
      if (b == 0) break;
      #(HALF);
      sclk = 0;
      mosi = out_bits[b - 1];
      #(HALF);
    end
    if (cs_hold < HALF) begin
      #(cs_hold);
      cs_n = 1;
      sclk = 0;
    end else begin
      #(HALF);
      sclk = 0;
      #(cs_hold - HALF);
      cs_n = 1;
    end
    mosi = 0;
    last_status = in_bits[63:56];
    rdata = in_bits[31:0];
    #(240.0);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(8'h02, address, data, 40.0, ignored);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    transfer(8'h03, address, 32'd0, 40.0, data);
  endtask

  // The four EGRESS counters before and after a run
  logic [31:0] eg_before [0:3];
  logic [31:0] eg_after [0:3];
  int eg_written_before;

  task automatic read_egress(input bit later);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      read_reg(BASE_EGRESS + 16'(i), value);
      if (later) eg_after[i] = value;
      else eg_before[i] = value;
    end
  endtask

  task automatic expect_reg(input string what, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] got;
    read_reg(address, got);
    check(what, got, want);
  endtask

  // REQUESTS DROPPED IN ONE HOST RESET
  // Every request dropped by a host reset must set in_reset, however many fall in it, and
  // none may take effect. Only bit 1 is checked, because the read-timeout flag after
  // several dropped reads is left open.
  task automatic drop_in_host_reset(input string what, input logic [7:0] first, input logic [7:0] rest,
                                    input int count);
    logic [31:0] ignored, status;
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    write_reg(ADDR_SCRATCH, 32'h600DF00D);
    core_locked = 0;
    wait (host_rst);
    #200;
    for (int n = 0; n < count; n++)
      transfer(n == 0 ? first : rest, ADDR_SCRATCH, 32'hBAD0F000 + 32'(n), 40.0, ignored);
    core_locked = 1;
    wait (!host_rst);
    #200;
    read_reg(ADDR_ACCESS_STATUS, status);
    check({what, ": ACCESS_STATUS.in_reset"}, status[1], 1'b1);
    check({what, ": in_reset in the status byte"}, last_status[1], 1'b1);
    expect_reg({what, ": SCRATCH keeps none of the dropped writes"}, ADDR_SCRATCH, 32'h0);
  endtask

  task automatic dropped_requests();
    drop_in_host_reset("one write dropped", 8'h02, 8'h02, 1);
    drop_in_host_reset("two writes dropped", 8'h02, 8'h02, 2);
    drop_in_host_reset("two reads dropped", 8'h03, 8'h03, 2);
    drop_in_host_reset("a write and a read dropped", 8'h02, 8'h03, 2);
    drop_in_host_reset("three writes dropped", 8'h02, 8'h02, 3);
    drop_in_host_reset("four writes dropped", 8'h02, 8'h02, 4);
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
  endtask

  // RECEIVER WINDOW
  // Receivers 0 to 95 reach the scheduler. Words 96 to 127 of the 128-word window are bad
  // addresses: the write is dropped before the scheduler, so it can never land on receiver
  // 0 or any other, and a read answers as any other bad address does.
  task automatic receiver_window();
    logic [31:0] unmapped, got;
    int writes, receiver;
    write_reg(BASE_RX_TABLE, 32'h01F40064);
    check("receiver 0 write", rx_count, 1);
    check("receiver 0 address", last_rx_addr, 7'd0);
    write_reg(BASE_RX_TABLE + 95, 32'h00C80050);
    check("receiver 95 write", rx_count, 2);
    check("receiver 95 address", last_rx_addr, 7'd95);
    check("receiver 95 data", last_rx_data, 32'h00C80050);
    expect_reg("ACCESS_STATUS after receivers 0 and 95", ADDR_ACCESS_STATUS, 32'h0);

    read_reg(16'h3000, unmapped);
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    for (int i = 0; i < 3; i++) begin
      receiver = i == 0 ? 96 : i == 1 ? 101 : 127;
      writes = rx_count;
      write_reg(BASE_RX_TABLE + 16'(receiver), 32'hFFFF0000 | 32'(receiver));
      check($sformatf("no scheduler write for receiver %0d", receiver), rx_count, writes);
      expect_reg($sformatf("ACCESS_STATUS bad address after receiver %0d", receiver), ADDR_ACCESS_STATUS, 32'h4);
      check($sformatf("status byte after receiver %0d", receiver), last_status & 8'h04, 8'h04);
      write_reg(ADDR_ACCESS_STATUS, 32'hF);
      read_reg(BASE_RX_TABLE + 16'(receiver), got);
      check($sformatf("read of receiver %0d", receiver), got, unmapped);
      expect_reg($sformatf("ACCESS_STATUS after the read of receiver %0d", receiver), ADDR_ACCESS_STATUS, 32'h4);
      write_reg(ADDR_ACCESS_STATUS, 32'hF);
    end
    check("receiver writes after the refused words", rx_count, 2);
    check("last receiver address after the refused words", last_rx_addr, 7'd95);
    check("last receiver data after the refused words", last_rx_data, 32'h00C80050);
    expect_reg("receiver 0 reads as a table receiver", BASE_RX_TABLE, 32'h0);
    expect_reg("ACCESS_STATUS after the receiver 0 read", ADDR_ACCESS_STATUS, 32'h0);
  endtask

  // CARD PHASE ACROSS RESETS
  // A host reset (core PLL unlock) and a core reset must leave CARD_PHASE as written, so
  // the steppers make no step and hold no card. A board reset takes it back to 14 and the
  // steppers return both cards there from the steps they are at.
  task automatic wait_phase(input string what, input logic [31:0] want);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(ADDR_CARD_PHASE_STATUS, status);
      polls++;
    end while (status !== want && polls < 200);
    check(what, status, want);
  endtask

  task automatic card_phase_resets();
    logic [31:0] status;
    int pulses[2], holds[2];
    expect_reg("CARD_PHASE after power-up", ADDR_CARD_PHASE, 32'h00000E0E);
    wait_phase("CARD_PHASE_STATUS after power-up", 32'h00000E0E);
    check("no step at power-up", phase_pulses[0] + phase_pulses[1], 0);

    // Card 1 from 14 to 5 and card 3 from 14 to 3 go round the 32 steps.
    write_reg(ADDR_CARD_PHASE, 32'h00000305);
    expect_reg("CARD_PHASE written", ADDR_CARD_PHASE, 32'h00000305);
    wait_phase("CARD_PHASE_STATUS at the written steps", 32'h00000305);
    check("card 1 pulses from 14 to 5", phase_pulses[0], 23);
    check("card 3 pulses from 14 to 3", phase_pulses[1], 21);
    check("card 1 held once", phase_holds[0], 1);
    check("card 3 held once", phase_holds[1], 1);

    for (int c = 0; c < 2; c++) begin
      pulses[c] = phase_pulses[c];
      holds[c] = phase_holds[c];
    end
    core_locked = 0;
    wait (host_rst);
    #2000;
    core_locked = 1;
    wait (!host_rst);
    repeat (2) @(posedge core_clk);
    expect_reg("CARD_PHASE kept through a host reset", ADDR_CARD_PHASE, 32'h00000305);
    wait_phase("CARD_PHASE_STATUS after a host reset", 32'h00000305);
    #10us;
    check("no card 1 step after a host reset", phase_pulses[0], pulses[0]);
    check("no card 3 step after a host reset", phase_pulses[1], pulses[1]);
    check("no card 1 hold after a host reset", phase_holds[0], holds[0]);
    check("no card 3 hold after a host reset", phase_holds[1], holds[1]);

    write_reg(ADDR_RESET_CTRL, 32'h00000010);
    wait (core_rst);
    wait (!core_rst);
    repeat (2) @(posedge core_clk);
    expect_reg("CARD_PHASE kept through a core reset", ADDR_CARD_PHASE, 32'h00000305);
    #10us;
    check("no step after a core reset", phase_pulses[0] + phase_pulses[1], pulses[0] + pulses[1]);
    check("no hold after a core reset", phase_holds[0] + phase_holds[1], holds[0] + holds[1]);

    // Card 1 from 5 to 14 and card 3 from 3 to 14
    board_rst_n = 0;
    #1000;
    board_rst_n = 1;
    wait (!host_rst && !core_rst);
    repeat (4) @(posedge core_clk);
    expect_reg("CARD_PHASE after a board reset", ADDR_CARD_PHASE, 32'h00000E0E);
    wait_phase("CARD_PHASE_STATUS back at 14 after a board reset", 32'h00000E0E);
    check("card 1 pulses from 5 to 14", phase_pulses[0] - pulses[0], 9);
    check("card 3 pulses from 3 to 14", phase_pulses[1] - pulses[1], 11);

    write_reg(ADDR_CARD_PHASE, 32'h00001F0E);
    wait_phase("CARD_PHASE_STATUS after a write that follows the board reset", 32'h00001F0E);
    read_reg(ADDR_ACCESS_STATUS, status);
    check("ACCESS_STATUS after the card phase cases", status, 32'h0);
  endtask

  // COMMIT ACROSS CORE AND SCHEDULER RESETS
  // The commit stays outstanding through a core reset. Taken while the core is in reset,
  // it ends once the core has taken its bank and the taken event has come. Pending at
  // the bank load, or shown pending only after it, it ends with its record. A scheduler
  // reset after a core reset loses it.
  task automatic commit_flags(input string what, input logic [31:0] want);
    logic [31:0] flags;
    read_reg(ADDR_IRQ_FLAGS, flags);
    check(what, flags & 32'h160, want);
    write_reg(ADDR_IRQ_FLAGS, 32'h1FF);
  endtask

  task automatic core_reset_begins();
    write_reg(ADDR_RESET_CTRL, 32'h10);
    wait (core_rst);
  endtask

  task automatic bank_loaded_after_reset();
    wait (!core_rst);
    repeat (2) @(posedge core_clk);
    check("busy kept until the core has taken its bank", dut.commit_busy, 1);
    wait (core_bank_loaded);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic commit_window();
    int passed;
    write_reg(ADDR_RESET_HOLD, 250);
    write_reg(ADDR_IRQ_FLAGS, 32'h1FF);

    // Taken in the core reset, its record flushed
    commit_hold = 1;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h1);
    check("busy from the commit write", dut.commit_busy, 1);
    core_reset_begins();
    #1000;
    check("busy kept through the core reset", dut.commit_busy, 1);
    commit_hold = 0;
    #1000;
    check("busy kept after a decision in the core reset", dut.commit_busy, 1);
    passed = records_passed;
    bank_loaded_after_reset();
    check("busy ended after the bank load", dut.commit_busy, 0);
    check("no record passed for the flushed commit", records_passed, passed);
    commit_flags("IRQ_FLAGS after a commit taken in a core reset", 32'h20);

    // Pending at the bank load, the taken event long before the record
    record_delay = 400;
    commit_hold = 1;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h2);
    core_reset_begins();
    bank_loaded_after_reset();
    check("busy kept while the scheduler holds the commit", dut.commit_busy, 1);
    commit_hold = 0;
    wait (dut.commit_taken_core);
    #1000;
    check("busy kept after the taken event until the record", dut.commit_busy, 1);
    wait (commit_passed);
    repeat (3) @(posedge core_clk);
    check("busy ended with the record", dut.commit_busy, 0);
    commit_flags("IRQ_FLAGS after a commit pending across a core reset", 32'h20);

    // Written in the core reset and shown pending only after the bank load
    record_delay = 20;
    pending_delay = 1200;
    core_reset_begins();
    #500;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h3);
    bank_loaded_after_reset();
    check("scheduler not yet pending at the bank load", core_sched_pending, 0);
    check("busy kept while the write has not shown pending", dut.commit_busy, 1);
    wait (commit_passed);
    repeat (3) @(posedge core_clk);
    check("busy ended with the record of a late pending commit", dut.commit_busy, 0);
    commit_flags("IRQ_FLAGS after a late pending commit", 32'h20);
    pending_delay = 0;

    // Refused, the event long before the record
    record_delay = 400;
    commit_refuse = 1;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h4);
    wait (dut.commit_refused_core);
    #1000;
    check("busy kept after the refused event until the record", dut.commit_busy, 1);
    wait (commit_passed);
    repeat (3) @(posedge core_clk);
    check("busy ended with the refused commit's record", dut.commit_busy, 0);
    commit_flags("IRQ_FLAGS after a refused commit", 32'h40);
    commit_refuse = 0;
    record_delay = 20;

    // Lost to a scheduler reset that follows a core reset
    commit_hold = 1;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h5);
    core_reset_begins();
    bank_loaded_after_reset();
    write_reg(ADDR_RESET_CTRL, 32'h20);
    wait (sched_rst);
    wait (!sched_rst);
    #500;
    commit_hold = 0;
    check("busy ended by the scheduler reset", dut.commit_busy, 0);
    commit_flags("IRQ_FLAGS after a scheduler reset that follows a core reset", 32'h100);
  endtask

  // SCENARIO
  logic [31:0] value, hi, lo, frac;
  int earlier;
  int loads_before;
  realtime release_delay, launch_at;

  initial begin
    if ($test$plusargs("wrong")) wrong = 1;
    if ($test$plusargs("stop_on_fail")) stop_on_fail = 1;

    // Power-up. The board reset and CS_n rise after time zero, so the SPI front end, which
    // has no clock until the first transfer, sees a reset edge in every simulator.
    #1;
    board_rst_n = 0;
    #1;
    cs_n = 1;
    #500;
    core_locked = 1;
    link_locked = 1;
    #300;
    board_rst_n = 1;
    wait (!host_rst && !core_rst && !sched_rst && !time_rst);
    repeat (4) @(posedge core_clk);
    measure = 1;

    // First transfer after reset
    expect_reg("ID in the first transfer", ADDR_ID, 32'h56504B54);
    check("status byte after reset", last_status, 8'h00);

    // +dropped runs only the dropped-request cases
    if ($test$plusargs("dropped")) begin
      dropped_requests();
      if (errors == 0) $display("PASS tb_ctrl dropped requests: %0d checks", checks);
      else $display("FAIL tb_ctrl dropped requests: %0d of %0d checks failed", errors, checks);
      $finish;
    end

    // +card_phase runs only CARD_PHASE across the resets
    if ($test$plusargs("card_phase")) begin
      card_phase_resets();
      if (errors == 0) $display("PASS tb_ctrl card phase: %0d checks", checks);
      else $display("FAIL tb_ctrl card phase: %0d of %0d checks failed", errors, checks);
      $finish;
    end

    // +commit_window runs only the commit across core and scheduler resets
    if ($test$plusargs("commit_window")) begin
      commit_window();
      if (errors == 0) $display("PASS tb_ctrl commit window: %0d checks", checks);
      else $display("FAIL tb_ctrl commit window: %0d of %0d checks failed", errors, checks);
      $finish;
    end

    // +receiver_window runs only the receiver table's window
    if ($test$plusargs("receiver_window")) begin
      receiver_window();
      if (errors == 0) $display("PASS tb_ctrl receiver window: %0d checks", checks);
      else $display("FAIL tb_ctrl receiver window: %0d of %0d checks failed", errors, checks);
      $finish;
    end

    expect_reg("VERSION", ADDR_VERSION, 32'h00010001);
    check("time load after power-up", load_count, 1);
    check("increment after power-up", last_inc, {32'd128, 32'd0});
    expect_reg("RESET_HOLD after reset", ADDR_RESET_HOLD, 16);
    write_reg(ADDR_RESET_HOLD, 250);
    expect_reg("RESET_HOLD", ADDR_RESET_HOLD, 250);

    // Scratch, and a write with CS_n rising 20 ns and 5 ns after the last edge
    write_reg(ADDR_SCRATCH, 32'hCAFEF00D);
    expect_reg("SCRATCH", ADDR_SCRATCH, 32'hCAFEF00D);
    transfer(8'h02, ADDR_SCRATCH, 32'h12345678, 20.0, value);
    expect_reg("SCRATCH after CS_n 20 ns past the last edge", ADDR_SCRATCH, 32'h12345678);
    transfer(8'h02, ADDR_SCRATCH, 32'h9ABCDEF0, 5.0, value);
    expect_reg("SCRATCH after CS_n 5 ns past the last edge", ADDR_SCRATCH, 32'h9ABCDEF0);

    // A transfer cut short before the last data edge has no effect
    cs_n = 0;
    for (int b = 0; b < 40; b++) begin
      mosi = (b == 6 || b == 7) ? 1 : 0;
      #(HALF); sclk = 1; #(HALF); sclk = 0;
    end
    cs_n = 1;
    #400;
    expect_reg("SCRATCH after a cut transfer", ADDR_SCRATCH, 32'h9ABCDEF0);

    // Bad address
    expect_reg("read of an unmapped address", 16'h3000, 32'hFFFFFFFF);
    expect_reg("ACCESS_STATUS bad address", ADDR_ACCESS_STATUS, 32'h4);
    check("status byte shows bad address", last_status, 8'h04);
    write_reg(ADDR_ACCESS_STATUS, 32'h4);
    expect_reg("ACCESS_STATUS cleared", ADDR_ACCESS_STATUS, 32'h0);

    // Flow table write goes to both copies, receiver table to the scheduler
    write_reg(BASE_FLOW_TABLE + 16 * 5 + 7, 32'h0BADBEEF);
    check("core table writes", core_tbl_count, 1);
    check("core table address", last_core_tbl_addr, 9'd87);
    check("core table data", last_core_tbl_data, 32'h0BADBEEF);
    check("scheduler table writes", sched_tbl_count, 1);
    check("scheduler table address", last_sched_tbl_addr, 9'd87);
    check("scheduler table data", last_sched_tbl_data, 32'h0BADBEEF);
    write_reg(BASE_RX_TABLE + 33, 32'h00400010);
    check("receiver writes", rx_count, 1);
    check("receiver address", last_rx_addr, 7'd33);
    check("receiver data", last_rx_data, 32'h00400010);
    expect_reg("flow table reads as zero", BASE_FLOW_TABLE + 3, 32'h0);

    // Shadow writes refused while a commit is outstanding, here one that the scheduler
    // model holds and then refuses, so the bank stays
    commit_hold = 1;
    commit_refuse = 1;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h0);
    write_reg(BASE_FLOW_TABLE + 1, 32'h11111111);
    write_reg(BASE_RX_TABLE + 1, 32'h22222222);
    check("no core table write while busy", core_tbl_count, 1);
    check("no scheduler table write while busy", sched_tbl_count, 1);
    check("no receiver write while busy", rx_count, 1);
    expect_reg("ACCESS_STATUS busy", ADDR_ACCESS_STATUS, 32'h1);
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    commit_hold = 0;
    #2000;
    commit_refuse = 0;
    check("busy released by the held commit's record", dut.commit_busy, 0);

    // Commit launch and the interrupt
    write_reg(ADDR_IRQ_FLAGS, 32'hFF);
    write_reg(ADDR_IRQ_ENABLE, 32'hFF);
    write_reg(ADDR_COMMIT_TIME_HI, 32'h00000001);
    write_reg(ADDR_COMMIT_TIME_LO, 32'h23456789);
    check("scheduler commit requests", commit_count, 2);
    check("commit time", last_commit_time, 64'h0000000123456789);
    check("core commit requests", core_commit_count, 2);
    check("busy from the commit write", dut.commit_busy, 1);
    #2000;
    check("busy released when the commit's record is passed", dut.commit_busy, 0);
    expect_reg("IRQ_FLAGS commit taken", ADDR_IRQ_FLAGS, 32'h20);
    check("interrupt pin low", host_irq_n, 0);
    expect_reg("STATUS bank after commit", ADDR_STATUS, 32'h1);
    write_reg(ADDR_IRQ_FLAGS, 32'h20);
    check("interrupt pin released", host_irq_n, 1);
    write_reg(ADDR_TAU_MIN, 32'h0000ABCD);
    expect_reg("TAU_MIN", ADDR_TAU_MIN, 32'h0000ABCD);
    check("tau_min port", sched_tau_min, 16'hABCD);
    commit_refuse = 1;
    write_reg(ADDR_COMMIT_TIME_LO, 32'h0);
    check("busy from the second commit write", dut.commit_busy, 1);
    #2000;
    expect_reg("IRQ_FLAGS commit refused", ADDR_IRQ_FLAGS, 32'h40);
    check("busy released by the refused commit's record", dut.commit_busy, 0);
    commit_refuse = 0;
    write_reg(ADDR_IRQ_FLAGS, 32'hFF);

    // Scheduling time read whole through the latch
    for (int n = 0; n < 4; n++) begin
      read_reg(ADDR_SCHED_TIME_HI, hi);
      read_reg(ADDR_SCHED_TIME_LO, lo);
      read_reg(ADDR_SCHED_TIME_FRAC, frac);
      check("scheduling time low word latched with high", lo, hi * 32'd7);
      check("scheduling time fraction latched with high", frac, hi ^ 32'h5A5A5A5A);
    end

    // Decision and skip counters
    stat_run = 1;
    #3000;
    stat_run = 0;
    #200;
    earlier = dut.decisions;
    expect_reg("DECISIONS", ADDR_DECISIONS, earlier);
    check_true("some decisions counted", earlier > 20);
    expect_reg("SKIPS", ADDR_SKIPS, dut.skips);

    // Time base
    write_reg(ADDR_TIME_SET_HI, 32'h00000012);
    write_reg(ADDR_TIME_SET_LO, 32'h34567890);
    write_reg(ADDR_TIME_CTRL, 32'h1);
    read_reg(ADDR_TIME_HI, hi);
    read_reg(ADDR_TIME_LO, lo);
    read_reg(ADDR_TIME_FRAC, frac);
    check("TIME_HI after set", hi, 32'h12);
    check_true("TIME_LO advanced by the transfers", lo > 32'h34567890 && lo < 32'h34567890 + 32'd20000);
    check("TIME_FRAC at the nominal increment", frac, 0);
    // The host steers only with the servo off
    write_reg(ADDR_SERVO_CTRL, 32'h0);
    earlier = inc_count;
    write_reg(ADDR_STEER_INC_NS, 32'd129);
    check("increment not sent on the integer word", inc_count, earlier);
    write_reg(ADDR_STEER_INC_FRAC, 32'h80000000);
    #200;
    check("increment sent", inc_count, earlier + 1);
    check("increment value", last_inc, {32'd129, 32'h80000000});
    write_reg(ADDR_STEER_INC_NS, 32'd128);
    write_reg(ADDR_STEER_INC_FRAC, 32'h0);
    #60000;
    expect_reg("REF_STATUS locked", ADDR_REF_STATUS, 32'h3);
    read_reg(ADDR_PPS_CYCLES, value);
    check_true("PPS_CYCLES near 2,000", value >= 1999 && value <= 2001);

    // Holdover on reference loss
    ref_on = 0;
    #2000;
    expect_reg("REF_STATUS holdover", ADDR_REF_STATUS, 32'h6);
    expect_reg("STATUS holdover", ADDR_STATUS, 32'h81);
    expect_reg("IRQ_FLAGS holdover", ADDR_IRQ_FLAGS, 32'h10);
    check("interrupt pin on holdover", host_irq_n, 0);
    write_reg(ADDR_IRQ_FLAGS, 32'h10);
    ref_on = 1;
    #3000;
    expect_reg("REF_STATUS back", ADDR_REF_STATUS, 32'h3);

    // Card and egress counters
    card_up = 4'b1011;
    #200;
    for (int n = 0; n < 37; n++) begin
      @(negedge card_clk[1]); card_stat[4] <= 1;
      @(negedge card_clk[1]); card_stat[4] <= 0;
    end
    for (int n = 0; n < 300; n++) begin
      @(negedge card_clk[3]); card_stat[15] <= 1;
    end
    @(negedge card_clk[3]); card_stat[15] <= 0;
    wait (eg_up);
    #2000;
    for (int n = 0; n < 5; n++)
      eg_item(column_now() - 100, 100, 0);
    #500;
    expect_reg("card 1 CRC errors", BASE_CARD + STRIDE_CARD * 1 + OFFSET_CARD_CRC_ERRORS, 37);
    expect_reg("card 3 symbol errors", BASE_CARD + STRIDE_CARD * 3 + OFFSET_CARD_SYMBOL_ERRORS, 300);
    expect_reg("card 0 CRC errors", BASE_CARD + OFFSET_CARD_CRC_ERRORS, 0);
    expect_reg("card 1 up", BASE_CARD + STRIDE_CARD * 1 + OFFSET_CARD_STATUS, 1);
    expect_reg("card 2 down", BASE_CARD + STRIDE_CARD * 2 + OFFSET_CARD_STATUS, 0);
    expect_reg("egress underruns", BASE_EGRESS + OFFSET_EGRESS_UNDERRUNS, 5);
    card_up = 4'b0011;
    #200;
    expect_reg("card 3 losses", BASE_CARD + STRIDE_CARD * 3 + OFFSET_CARD_LOSSES, 1);
    expect_reg("IRQ_FLAGS card 3 loss", ADDR_IRQ_FLAGS, 32'h8);
    write_reg(ADDR_IRQ_FLAGS, 32'hFF);
    write_reg(ADDR_MON_CLEAR, 32'h400);
    expect_reg("card counters cleared", BASE_CARD + STRIDE_CARD * 3 + OFFSET_CARD_SYMBOL_ERRORS, 0);

    // Flow counters: packets, and 48-bit bytes whose high word is latched by the low read.
    // 65,537 packets of 65,535 bytes are 2^32 - 1 bytes.
    for (int n = 0; n < 65537; n++) begin
      @(negedge core_clk);
      mon_valid[4] <= 1; mon_flow[24:20] <= 5'd17; mon_code[19:16] <= 4'd0;
      mon_amount[79:64] <= 16'hFFFF;
    end
    @(negedge core_clk); mon_valid[4] <= 0;
    #200;
    expect_reg("flow 17 packets", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_PACKETS, 65537);
    expect_reg("flow 17 bytes low", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_BYTES_LO, 32'hFFFFFFFF);
    for (int n = 0; n < 2; n++) begin
      @(negedge core_clk);
      mon_valid[4] <= 1; mon_amount[79:64] <= 16'h8000;
    end
    @(negedge core_clk); mon_valid[4] <= 0;
    #200;
    expect_reg("flow 17 bytes high as latched before the carry", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_BYTES_HI, 0);
    expect_reg("flow 17 bytes low after the carry", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_BYTES_LO, 32'h0000FFFF);
    expect_reg("flow 17 bytes high after the carry", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_BYTES_HI, 1);
    expect_reg("flow 17 packets after the carry", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_PACKETS, 65539);
    expect_reg("flow 16 bytes high untouched", BASE_FLOW + STRIDE_FLOW * 16 + OFFSET_FLOW_BYTES_HI, 0);

    // Clear against increment in the same cycle
    for (int n = 0; n < 5; n++) begin
      @(negedge core_clk);
      mon_valid[1] <= 1; mon_flow[9:5] <= 5'd9; mon_code[7:4] <= 4'd1;
      @(negedge core_clk);
      mon_valid[1] <= 0;
    end
    #100;
    expect_reg("flow 9 late skips before clear", BASE_FLOW + STRIDE_FLOW * 9 + OFFSET_FLOW_LATE_SKIPS, 5);
    clear_hit_armed = 1;
    write_reg(ADDR_MON_CLEAR, 32'h100 | 9);
    clear_hit_armed = 0;
    mon_valid[1] = 0;
    expect_reg("flow 9 late skips after clear with increment", BASE_FLOW + STRIDE_FLOW * 9 + OFFSET_FLOW_LATE_SKIPS, 1);

    // Events still queued when the clear arrives go with it. The builder sends an event
    // every cycle, so the unpacker's events wait behind it until the clear.
    stream_on = 1;
    repeat (10) @(negedge core_clk);
    for (int n = 0; n < 3; n++) begin
      @(negedge core_clk);
      mon_valid[1] <= 1; mon_flow[9:5] <= 5'd9; mon_code[7:4] <= 4'd1;
      @(negedge core_clk);
      mon_valid[1] <= 0;
    end
    clear_hit_armed = 1;
    write_reg(ADDR_MON_CLEAR, 32'h100 | 9);
    clear_hit_armed = 0;
    mon_valid[1] = 0;
    stream_on = 0;
    #200;
    expect_reg("flow 9 queued events dropped by the clear", BASE_FLOW + STRIDE_FLOW * 9 + OFFSET_FLOW_LATE_SKIPS, 1);
    expect_reg("flow 16 packets streamed", BASE_FLOW + STRIDE_FLOW * 16 + OFFSET_FLOW_PACKETS, stream_count);
    check_true("stream long enough to hold the queue", stream_count > 300);
    expect_reg("flow 17 packets kept", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_PACKETS, 65539);
    write_reg(ADDR_MON_CLEAR, 32'h200);
    expect_reg("flow 17 packets cleared", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_PACKETS, 0);
    expect_reg("flow 17 bytes cleared", BASE_FLOW + STRIDE_FLOW * 17 + OFFSET_FLOW_BYTES_LO, 0);

    // Error counters on the second flow page
    @(negedge core_clk);
    mon_valid[2] <= 1; mon_flow[14:10] <= 5'd30; mon_code[11:8] <= 4'd7;
    @(negedge core_clk);
    mon_code[11:8] <= 4'd9;
    @(negedge core_clk);
    mon_valid[2] <= 0;
    #100;
    expect_reg("flow 30 CRC errors", BASE_FLOW_ERR + STRIDE_FLOW_ERR * 30 + OFFSET_FLOW_ERR_CRC_ERRORS, 1);
    expect_reg("flow 30 wait drops", BASE_FLOW_ERR + STRIDE_FLOW_ERR * 30 + OFFSET_FLOW_ERR_WAIT_DROPS, 1);

    // EGRESS.LOST: an egress reset from RESET_CTRL, and then a scheduler reset, in the
    // middle of a packet. Once traffic has drained, the items written must equal the
    // sum of the four counts, and the lost ones are counted at their full number.
    for (int run = 0; run < 2; run++) begin
      wait (eg_up && !egress_rst);
      #2000;
      read_egress(0);
      eg_written_before = eg_written;
      eg_stop = 0;
      fork
        eg_stream(12);
        begin
          wait (egress.state == 2'd1);
          #2000;
          write_reg(ADDR_RESET_CTRL, run == 0 ? 32'h40 : 32'h20);
          wait (egress_rst);
          eg_stop = 1;
        end
      join
      wait (!egress_rst && eg_up);
      #30000;
      read_egress(1);
      $display("%s reset: %0d items written, %0d packets, %0d empty slots, %0d underruns, %0d lost",
               run == 0 ? "egress" : "scheduler", eg_written - eg_written_before, eg_after[2] - eg_before[2],
               eg_after[1] - eg_before[1], eg_after[0] - eg_before[0], eg_after[3] - eg_before[3]);
      check(run == 0 ? "egress reset in mid-packet" : "scheduler reset in mid-packet", eg_state_at_reset, 1);
      check_true("items lost to the reset", eg_after[3] - eg_before[3] >= 2);
      check("no underrun from the reset", eg_after[0] - eg_before[0], 0);
      check("EGRESS counts add up to the items written",
            (eg_after[0] - eg_before[0]) + (eg_after[1] - eg_before[1]) + (eg_after[2] - eg_before[2]) +
            (eg_after[3] - eg_before[3]), eg_written - eg_written_before);
    end

    // Scheduler reset: refused with the flag while in reset, whole on the first access after
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    earlier = load_count;
    write_reg(ADDR_RESET_CTRL, 32'h20);
    wait (sched_rst);
    #100;
    check("egress held in reset with the scheduler", egress_rst, 1);
    expect_reg("read of the scheduler in reset", ADDR_TAU_MIN, 32'hFFFFFFFF);
    expect_reg("ACCESS_STATUS in reset", ADDR_ACCESS_STATUS, 32'h2);
    check("status byte shows in reset", last_status, 8'h02);
    write_reg(ADDR_ACCESS_STATUS, 32'h2);
    wait (!sched_rst);
    expect_reg("TAU_MIN in the first transfer after the scheduler reset", ADDR_TAU_MIN, 32'h0);
    check("time load after the scheduler reset", load_count, earlier + 1);
    check_true("time load carries the time of day", last_load[95:64] == 32'h12);

    // Time domain reset alone: no time load, no increment
    earlier = inc_count;
    loads_before = load_count;
    write_reg(ADDR_RESET_CTRL, 32'h80);
    wait (time_rst);
    expect_reg("read of the time base in reset", ADDR_TIME_HI, 32'hFFFFFFFF);
    wait (!time_rst);
    expect_reg("STEER_INC_NS after the time reset", ADDR_STEER_INC_NS, 128);
    check("no increment after a time reset", inc_count, earlier);
    check("no time load after a time reset", load_count, loads_before);
    write_reg(ADDR_ACCESS_STATUS, 32'hF);

    // Core reset: counters refused while in reset, cleared after
    @(negedge core_clk);
    mon_valid[0] <= 1; mon_flow[4:0] <= 5'd2; mon_code[3:0] <= 4'd5;
    @(negedge core_clk);
    mon_valid[0] <= 0;
    #100;
    write_reg(ADDR_RESET_CTRL, 32'h10);
    wait (core_rst);
    expect_reg("counter read while the core is in reset", BASE_FLOW + STRIDE_FLOW * 2 + OFFSET_FLOW_LINES, 32'hFFFFFFFF);
    write_reg(BASE_FLOW_TABLE, 32'h1);
    check("no table write while the core is in reset", core_tbl_count, 1);
    expect_reg("ACCESS_STATUS after core reset accesses", ADDR_ACCESS_STATUS, 32'h2);
    expect_reg("SCRATCH survives a core reset", ADDR_SCRATCH, 32'h9ABCDEF0);
    wait (!core_rst);
    check_true("core reset held for RESET_HOLD", held_core_last >= 1250 && held_core_last <= 1256);
    expect_reg("counter cleared by the core reset", BASE_FLOW + STRIDE_FLOW * 2 + OFFSET_FLOW_LINES, 0);
    expect_reg("EGRESS.LOST cleared by the core reset", BASE_EGRESS + OFFSET_EGRESS_LOST, 0);
    expect_reg("EGRESS.PACKETS cleared by the core reset", BASE_EGRESS + OFFSET_EGRESS_PACKETS, 0);

    // Card reset pulses
    write_reg(ADDR_RESET_CTRL, 32'h9);
    #1500;

    // Access in the first cycle after a core reset. The release lies a fixed time after
    // the start of the stretch, measured on a first reset. A read launched on rising edge
    // 24 reaches the decoder on the fifth core edge after it, so it is launched 36 ns
    // before the release, and in a second run one core cycle earlier.
    write_reg(ADDR_RESET_HOLD, 100);
    write_reg(ADDR_RESET_CTRL, 32'h10);
    wait (core_rst);
    wait (!core_rst);
    #1;
    release_delay = core_release - stretch_rise;
    check_true("core reset held 100 oscillator cycles", release_delay > 4000.0 && release_delay < 4040.0);
    #500;
    for (int early = 0; early < 2; early++) begin
      write_reg(ADDR_ACCESS_STATUS, 32'hF);
      write_reg(ADDR_RESET_CTRL, 32'h10);
      wait (core_rst);
      #1;
      launch_at = stretch_rise + release_delay - 36.0 - 8.0 * early;
      #(launch_at - 940.0 - $realtime);
      read_reg(BASE_FLOW + STRIDE_FLOW * 2 + OFFSET_FLOW_LINES, value);
      if (early == 0) begin
        check_true("read taken in the first cycle after the core reset", take_time == core_release + 4.0);
        check("read in the first cycle after the core reset", value, 0);
        expect_reg("no flag for the first cycle after the core reset", ADDR_ACCESS_STATUS, 32'h0);
      end else begin
        check_true("read taken in the last cycle of the core reset", take_time == core_release - 4.0);
        check("read in the last cycle of the core reset", value, 32'hFFFFFFFF);
        expect_reg("in_reset for the last cycle of the core reset", ADDR_ACCESS_STATUS, 32'h2);
      end
    end
    write_reg(ADDR_RESET_HOLD, 250);

    // Read timeout: the scheduler clock stops, so the bridge cannot answer in time
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    sched_clock_run = 0;
    expect_reg("read with the scheduler clock stopped", ADDR_SLOT_COUNT, 32'hFFFFFFFF);
    sched_clock_run = 1;
    #500;
    expect_reg("ACCESS_STATUS read timeout", ADDR_ACCESS_STATUS, 32'h8);
    check("status byte shows the timeout", last_status, 8'h08);

    // Access flags kept through a host reset. A read inside it times out, and the
    // request that it dropped sets in_reset once the reset is over.
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    expect_reg("read of an unmapped address before a host reset", 16'h3000, 32'hFFFFFFFF);
    core_locked = 0;
    wait (host_rst);
    #200;
    expect_reg("read during a host reset", ADDR_SCRATCH, 32'hFFFFFFFF);
    check("status byte during a host reset", last_status, 8'h04);
    core_locked = 1;
    wait (!host_rst);
    #200;
    expect_reg("ACCESS_STATUS kept through a host reset", ADDR_ACCESS_STATUS, 32'hE);
    check("status byte after a host reset", last_status, 8'h0E);
    write_reg(ADDR_ACCESS_STATUS, 32'hF);
    expect_reg("ACCESS_STATUS cleared after a host reset", ADDR_ACCESS_STATUS, 32'h0);
    check("status byte after the clear", last_status, 8'h00);

    // A write dropped by a host reset sets in_reset
    write_reg(ADDR_SCRATCH, 32'h600DF00D);
    core_locked = 0;
    wait (host_rst);
    #200;
    write_reg(ADDR_SCRATCH, 32'hBAD0F00D);
    core_locked = 1;
    wait (!host_rst);
    #200;
    expect_reg("SCRATCH after a write dropped by a host reset", ADDR_SCRATCH, 32'h0);
    expect_reg("ACCESS_STATUS after a dropped write", ADDR_ACCESS_STATUS, 32'h2);
    write_reg(ADDR_ACCESS_STATUS, 32'hF);

    // Reset lengths in domain cycles
    check_true("card 0 reset held 16 cycles", rst_min[0] >= 16 && rst_min[0] < (1 << 30));
    check_true("card 3 reset held 16 cycles", rst_min[3] >= 16 && rst_min[3] < (1 << 30));
    check_true("core reset held 16 cycles", rst_min[4] >= 16);
    check_true("scheduler reset held 16 cycles", rst_min[5] >= 16);
    check_true("egress reset held 16 cycles", rst_min[6] >= 16);
    check_true("time reset held 16 cycles", rst_min[7] >= 16);
    check_true("card 1 never reset by the host", rst_min[1] == (1 << 30) && rst_cycles[1] == 0);
    check_true("card 2 never reset by the host", rst_min[2] == (1 << 30) && rst_cycles[2] == 0);
    check("no card mask update right behind another of its unit", card_mask_hazards, 0);
    check("no status scan grant right behind another", scan_adjacent, 0);
    check_true("status scan granted", scan_grants > 0);

    // Every answer must reach the port within the 200 ns that a 25 MHz read leaves
    check_true("core register answers within 200 ns", latency_max[0] > 0.0 && latency_max[0] < 200.0);
    check_true("scheduler answers within 200 ns", latency_max[1] > 0.0 && latency_max[1] < 200.0);
    check_true("time base answers within 200 ns", latency_max[2] > 0.0 && latency_max[2] < 200.0);
    check_true("counter answers within 200 ns", latency_max[3] > 0.0 && latency_max[3] < 200.0);
    check_true("refusals within 200 ns", refusal_max > 0.0 && refusal_max < 200.0);

    $display("bus latency (ns): core %0.1f, scheduler %0.1f, time %0.1f, monitors %0.1f, refusals %0.1f",
             latency_max[0], latency_max[1], latency_max[2], latency_max[3], refusal_max);
    $display("status scan grants: %0d, %0d adjacent to another", scan_grants, scan_adjacent);
    if (errors == 0) $display("PASS tb_ctrl: %0d checks", checks);
    else $display("FAIL tb_ctrl: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #1500us;
    $display("FAIL tb_ctrl: timeout");
    $finish;
  end

endmodule
