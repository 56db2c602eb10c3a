`timescale 1ns/1ps
module tb_time_base;

  // CLOCKS AND REFERENCES
  // The oscillator, and so both clocks, runs osc_ppm off the references. Edges are
  // placed from absolute times, so the rounding of each delay does not add up.
  real osc_ppm = 120.0;
  real time_half, sched_half;
  localparam real PPS_NS = 500000.0;
  localparam longint PPS_PERIOD = 500000;
  localparam longint NOMINAL = 64'd128 << 32;
  localparam longint BAND = 109951162;
  // One frequency sample is good to about 12 ns over the period, so the checks on
  // increments scale with the shortened second.
  localparam real SAMPLE_PPM = 12.0 / PPS_NS * 1.0e6;
  localparam longint SLEW_NS = PPS_PERIOD / 10000;           // 100 ppm of the period
  localparam longint SLEW_UNITS = 54975581 + 600;            // and of 128 ns, with the average's drift

  logic clk = 0, sched_clk = 0;
  logic rst = 1, sched_rst = 1;
  logic ref_10m = 0, pps_in = 0;
  bit   ref_on = 1, pps_on = 1;
  real  pps_shift = 0.0;                // moves every later 1PPS edge

  initial begin
    if ($value$plusargs("osc_ppm=%f", osc_ppm)) ;
    time_half = 5.0 / (1.0 + osc_ppm * 1.0e-6);
    sched_half = 64.0 / 12.0 / (1.0 + osc_ppm * 1.0e-6);
    fork
      begin
        real t;
        t = 0.0;
        forever begin t += time_half; #(t - $realtime); clk = !clk; end
      end
      begin
        real t;
        t = 3.1;
        forever begin t += sched_half; #(t - $realtime); sched_clk = !sched_clk; end
      end
      begin
        real t;
        t = 0.0;
        forever begin t += 50.0; #(t - $realtime); ref_10m = ref_on && !ref_10m; end
      end
      begin
        real t;
        t = 0.0;
        forever begin
          t += PPS_NS;
          #(t + pps_shift - 1000.0 - $realtime) pps_in = pps_on;
          #(t + pps_shift - $realtime) pps_in = 0;
        end
      end
    join_none
  end

  // DESIGN
  logic [31:0] set_hi = 0, set_lo = 0, inc_ns = 32'd128, inc_frac = 0;
  logic        set_strobe = 0, set_at_pps = 0, inc_strobe = 0, servo_enable = 0;
  logic [30:0] pps_period = 31'(PPS_PERIOD);
  logic [5:0]  trim_limit = 6'd32;
  logic [95:0] sched_t;
  wire  [95:0] time_now;
  wire  [1:0]  servo_state;
  wire         holdover, holdover_entered, inc_valid, time_load_valid;
  wire  [63:0] inc_data;
  wire  [39:0] trim_data;
  wire  [95:0] time_load_data;
  wire  [31:0] hold_offset, freq_offset;

  /* verilator lint_off PINCONNECTEMPTY */
  vpkt_time_base #(.REF_TIMEOUT(8'd40)) dut (
    .clk(clk), .rst(rst), .ref_10m(ref_10m), .pps_in(pps_in),
    .set_hi(set_hi), .set_lo(set_lo), .set_strobe(set_strobe), .set_at_pps_strobe(set_at_pps),
    .inc_ns(inc_ns), .inc_frac(inc_frac), .inc_strobe(inc_strobe),
    .servo_enable(servo_enable), .gain_kp(4'd1), .gain_ki(4'd3), .gain_average(4'd4),
    .slew(28'd54975581), .lock_window(16'd100), .lock_count(4'd4), .trim_limit(trim_limit),
    .pps_period(pps_period),
    .time_now(time_now), .pps_time(), .pps_cycles(), .ref_present(), .pps_present(),
    .holdover(holdover), .holdover_entered(holdover_entered),
    .servo_state(servo_state), .frequency_valid(), .origin_valid(), .phase_far(), .anchor_valid(), .updates(),
    .phase_error(), .freq_offset(freq_offset), .hold_offset(hold_offset), .sched_phase(), .trim_sent(),
    .sched_clk(sched_clk), .sched_rst(sched_rst), .sched_time(sched_t[63:0]),
    .inc_valid(inc_valid), .inc_data(inc_data), .trim_data(trim_data),
    .time_load_valid(time_load_valid), .time_load_data(time_load_data));
  /* verilator lint_on PINCONNECTEMPTY */

  integer errors = 0;
  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 12) $display("ERROR %0t %s", $time, what);
  endtask

  // TIME OF DAY REFERENCE
  // The increment that the design switched to goes through the same two registers and
  // the scale by 5, so the accumulator is checked in every cycle, slews and holdover
  // included, and any step other than a load fails.
  logic [101:0] expected_sum;
  logic [63:0]  expected_increment;
  logic [101:0] expected_scaled, expected_step;
  integer checked = 0, upper_carries = 0;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      expected_sum       <= '0;
      expected_increment <= '0;
      expected_scaled    <= '0;
      expected_step      <= '0;
    end else begin
      expected_increment <= dut.active_increment;
      expected_scaled    <= 102'(expected_increment) * 102'd5;
      expected_step      <= expected_scaled;
      expected_sum       <= dut.tod_load ? {dut.tod_load_value, 38'd0} : expected_sum + expected_step;
    end
  end

  wire [95:0] expected = {expected_sum[101:38], expected_sum[37:6]};
  wire [51:0] low_sum = {1'b0, expected_sum[50:0]} + {1'b0, expected_step[50:0]};

  always @(negedge clk) begin
    if (!rst) begin
      checked = checked + 1;
      if (time_now !== expected) fail($sformatf("time_now %h expected %h", time_now, expected));
    end
  end

  always @(posedge clk)
    if (!rst && !dut.tod_load && low_sum[51]) upper_carries = upper_carries + 1;

  // SCHEDULER
  // A scheduler after the specification: a load at the next slot, a record at the first
  // multiple of 256 at or after the slot it arrives in, T(m + 1) = T(m) + I + trim.
  logic [95:0]  load_value;
  logic [63:0]  sched_inc, pending_inc;
  logic [39:0]  pending_trim;
  bit           load_pending, inc_pending;
  int           sched_phase, slot;
  longint       disturb = 0;

  always @(posedge sched_clk or posedge sched_rst) begin
    if (sched_rst) begin
      sched_t <= '0; sched_inc <= NOMINAL; sched_phase <= 0; slot <= 0;
      load_pending <= 0; inc_pending <= 0;
    end else begin
      if (time_load_valid) begin load_pending <= 1; load_value <= time_load_data; end
      if (inc_valid) begin inc_pending <= 1; pending_inc <= inc_data; pending_trim <= trim_data; end
      sched_phase <= sched_phase == 11 ? 0 : sched_phase + 1;
      if (sched_phase == 11) begin
        slot <= slot + 1;
        if (load_pending && !time_load_valid) begin
          sched_t <= load_value;
          load_pending <= 0;
        end else if (slot % 256 == 0 && inc_pending && !inc_valid) begin
          sched_inc <= pending_inc;
          sched_t <= sched_t + {32'd0, pending_inc} + {{56{pending_trim[39]}}, pending_trim} + 96'(disturb);
          inc_pending <= 0;
        end else begin
          sched_t <= sched_t + {32'd0, sched_inc} + 96'(disturb);
        end
        disturb = 0;
      end
    end
  end

  // Offset of the scheduler behind the time of day, averaged over 256 slot starts
  real offset_sum = 0.0, offset = 0.0;
  int  offset_count = 0;
  always @(posedge sched_clk)
    if (!sched_rst && !rst && sched_phase == 0) begin
      offset_sum += real'($signed(time_now[95:32] - sched_t[95:32]));
      offset_count++;
      if (offset_count == 256) begin
        offset = offset_sum / 256.0;
        offset_sum = 0.0;
        offset_count = 0;
      end
    end

  // RECORDS AT THE SCHEDULER
  int     records = 0, loads = 0, trims = 0;
  longint last_inc;
  longint last_trim;
  int     watched_record = -1;
  longint watched_inc;
  always @(posedge sched_clk) begin
    if (inc_valid) begin
      records++;
      last_inc = inc_data;
      if (records == watched_record) watched_inc = inc_data;
      last_trim = $signed(trim_data);
      if (trim_data != 0) trims++;
      if (servo_state != 2'd0 && (inc_data > NOMINAL + BAND || inc_data < NOMINAL - BAND))
        fail($sformatf("increment %h outside the band", inc_data));
    end
    if (time_load_valid) loads++;
  end

  int irq_count = 0;
  always @(posedge clk) if (holdover_entered) irq_count++;

  // 1PPS EDGES
  // The time of day at the pin edge against the expected edge, within the one clock
  // cycle that the design has not yet added.
  int     edges = 0;
  longint pin_error;
  always @(posedge pps_in) begin
    edges++;
    pin_error = $signed(time_now[63:32] - dut.expected);
  end

  // SERVO LOG
  int log_fd;
  initial begin
    string name;
    if (!$value$plusargs("servo_log=%s", name)) name = "servo.log";
    log_fd = $fopen(name, "w");
  end
  always @(posedge rst) $fdisplay(log_fd, "time_reset %.3f 1", $realtime);
  always @(negedge rst) $fdisplay(log_fd, "time_reset %.3f 0", $realtime);
  always @(posedge clk) begin
    if (dut.servo.update_done)
      $fdisplay(log_fd, "servo %.3f %0d %0d %0d %0d %h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %h %0d",
                $realtime, dut.servo.state_start, $signed(dut.servo.pps_error_q),
                $signed(dut.servo.freq_error_q), dut.servo.freq_valid_q, dut.servo.phase_q,
                dut.servo.phase_valid_q, dut.servo.period_q, dut.servo.kp_q, dut.servo.ki_q,
                dut.servo.average_q, dut.servo.slew_q, dut.servo.window_q, dut.servo.count_q,
                dut.servo.trim_limit_q, dut.servo.record_valid, dut.servo.record_increment,
                dut.servo.record_trim, dut.servo.state);
    if (dut.servo.event_done)
      $fdisplay(log_fd, "servo_event %.3f %s %0d %h %h", $realtime,
                dut.servo.event_code == 3'd1 ? "hold" : dut.servo.event_code == 3'd2 ? "back" :
                dut.servo.event_code == 3'd3 ? "set" : dut.servo.event_code == 3'd4 ? "enable" :
                dut.servo.event_code == 3'd5 ? "disable" : "manual",
                dut.servo.record_valid, dut.servo.record_increment, dut.servo.record_trim);
  end

  // STEPS
  task automatic wait_edges(input int count);
    int target;
    target = edges + count;
    wait (edges >= target);
    #3000;
  endtask

  task automatic expect_state(input string what, input [1:0] state);
    if (servo_state !== state) fail($sformatf("%s: servo state %0d, expected %0d", what, servo_state, state));
  endtask

  task automatic expect_locked_phase(input string what);
    if (pin_error < -20 || pin_error > 10)
      fail($sformatf("%s: time of day %0d ns off the 1PPS edge", what, pin_error));
  endtask

  function automatic real ppm_of(input longint increment);
    return real'(increment - NOMINAL) / 4294967296.0 / 128.0 * 1.0e6;
  endfunction

  task automatic set_oscillator(input real ppm);
    osc_ppm = ppm;
    time_half = 5.0 / (1.0 + osc_ppm * 1.0e-6);
    sched_half = 64.0 / 12.0 / (1.0 + osc_ppm * 1.0e-6);
  endtask

  task automatic set_time(input [31:0] hi, input [31:0] lo);
    @(posedge clk);
    set_hi <= hi; set_lo <= lo; set_strobe <= 1;
    @(posedge clk);
    set_strobe <= 0;
  endtask

  task automatic manual_increment(input [31:0] ns, input [31:0] frac, input integer cycles);
    @(posedge clk);
    inc_ns <= ns; inc_frac <= frac; inc_strobe <= 1;
    @(posedge clk);
    inc_strobe <= 0;
    repeat (cycles) @(posedge clk);
  endtask

  integer seed = 1, round, earlier, earlier_loads, slews;
  longint last_pin;
  real    ideal_ppm, hold_ppm, offset_before, locked_ppm;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    ideal_ppm = (1.0 / (1.0 + osc_ppm * 1.0e-6) - 1.0) * 1.0e6;
    repeat (4) @(posedge clk);
    rst <= 0;
    #200 sched_rst <= 0;

    // Accumulator with the servo off: host increments, a wrap of the low 32 ns bits
    // and of the whole count, and random times and increments
    manual_increment(32'd128, 32'd0, 3000);
    set_time(32'h00000012, 32'hFFFFF000);
    manual_increment(32'd128, 32'd0, 2000);
    set_time(32'hFFFFFFFF, 32'hFFFFE000);
    manual_increment(32'd127, 32'hFFFF0000, 2000);
    manual_increment(32'd129, 32'h80000001, 2000);
    manual_increment(32'hFFFFFFFF, 32'hFFFFFFFF, 500);
    for (round = 0; round < 40; round = round + 1) begin
      set_time($random(seed), $random(seed));
      manual_increment(32'd120 + ($random(seed) & 32'hF), $random(seed), 300 + ($random(seed) & 32'h3FF));
      manual_increment($random(seed), $random(seed), 50);
    end
    manual_increment(32'd128, 32'd0, 100);
    if (upper_carries < 20) fail($sformatf("too few carries across the split (%0d)", upper_carries));
    if (records < 80) fail($sformatf("host increments not sent with the servo off (%0d)", records));

    // Lock from power-up without the host: the servo is switched on as after a reset
    set_time(32'd0, 32'd0);
    wait_edges(1);
    earlier = records;
    servo_enable = 1;
    wait_edges(1);
    expect_state("first edge after the servo is on", 2'd2);
    wait_edges(5);
    expect_state("six edges after the servo is on", 2'd3);
    wait_edges(8);
    expect_state("fourteen edges after the servo is on", 2'd3);
    expect_locked_phase("steady state");
    locked_ppm = 0.0;
    repeat (8) begin
      wait_edges(1);
      expect_locked_phase("steady state");
      locked_ppm += ppm_of(last_inc) / 8.0;
    end
    if (locked_ppm - ideal_ppm > SAMPLE_PPM / 5.0 || ideal_ppm - locked_ppm > SAMPLE_PPM / 5.0)
      fail($sformatf("locked increment %.4f ppm on average, ideal %.4f ppm", locked_ppm, ideal_ppm));

    // A 250 ns gap of the 10 MHz is no loss, but its interval is no frequency sample
    #(PPS_NS / 3.0);
    ref_on = 0;
    #250;
    ref_on = 1;
    wait_edges(1);
    if (holdover) fail("holdover on a 250 ns gap of the 10 MHz");
    if (dut.servo.freq_valid_q) fail("an interval two reference edges short was taken as a sample");
    wait_edges(1);
    if (!dut.servo.freq_valid_q) fail("no frequency sample after the gap");

    // Trim: the scheduler is pushed 40 ns behind, and the trims bring it back
    offset_before = offset;
    earlier = trims;
    disturb = -64'sd40 <<< 32;
    wait_edges(4);
    if (trims - earlier < 2) fail($sformatf("%0d trims after the scheduler fell 40 ns behind", trims - earlier));
    if (offset - offset_before > 6.0 || offset_before - offset > 6.0)
      fail($sformatf("scheduler offset %.1f ns after the trims, %.1f ns before", offset, offset_before));

    // Holdover on the 10 MHz: the average, then a slewed return
    earlier = records;
    ref_on = 0;
    #2000;
    if (!holdover) fail("no holdover without the 10 MHz");
    expect_state("reference lost", 2'd1);
    #50000;
    if (records != earlier + 1) fail($sformatf("%0d records at holdover, expected one", records - earlier));
    if (last_inc !== NOMINAL + $signed(hold_offset) || last_trim != 0)
      fail($sformatf("holdover record %h, average offset %0d", last_inc, $signed(hold_offset)));
    hold_ppm = ppm_of(last_inc);
    if (hold_ppm - ideal_ppm > SAMPLE_PPM || ideal_ppm - hold_ppm > SAMPLE_PPM)
      fail($sformatf("holdover increment %.4f ppm, ideal %.4f ppm", hold_ppm, ideal_ppm));
    // The oscillator moves -60 ppm for 10 periods of the holdover, which leaves the time
    // of day 300 ns behind, more than the slew limit removes in one period. Behind, so that
    // the return speeds up and the band does not hide the slew limit.
    set_oscillator(osc_ppm - 60.0);
    wait_edges(10);
    set_oscillator(osc_ppm + 60.0);
    wait_edges(1);
    if (records != earlier + 1) fail("records sent in holdover");
    ref_on = 1;
    wait_edges(1);
    expect_state("references back", 2'd2);
    last_pin = pin_error;
    slews = 0;
    repeat (14) begin
      wait_edges(1);
      if (pin_error - last_pin > SLEW_NS + 12 || last_pin - pin_error > SLEW_NS + 12)
        fail($sformatf("return moved the phase by %0d ns in one period", pin_error - last_pin));
      if (pin_error - last_pin > SLEW_NS - 12) slews++;
      if (last_inc - (NOMINAL + $signed(hold_offset)) > SLEW_UNITS ||
          (NOMINAL + $signed(hold_offset)) - last_inc > SLEW_UNITS)
        fail($sformatf("return increment %h beyond the slew limit of the average", last_inc));
      last_pin = pin_error;
    end
    if (slews < 1) fail("the return never slewed at the limit");
    expect_state("after the return", 2'd3);
    expect_locked_phase("after the return");

    // Whole seconds on the 1PPS: a set at the next edge, no phase transient
    @(negedge pps_in);
    set_hi <= 32'd7;
    set_lo <= 32'd3000000;
    @(posedge clk) set_at_pps <= 1;
    @(posedge clk) set_at_pps <= 0;
    wait_edges(2);
    if (dut.servo.freq_valid_q) fail("the interval from the edge of a set at the 1PPS was taken as a sample");
    if (pin_error < -20 || pin_error > 10 || dut.expected != 32'd3000000 + 32'(PPS_PERIOD))
      fail($sformatf("set at the 1PPS: %0d ns off, expected edge %0d", pin_error, dut.expected));
    if (time_now[95:64] != 32'd7) fail("set at the 1PPS: upper time bits");
    wait_edges(3);
    expect_state("after the set at the 1PPS", 2'd3);

    // An immediate set between two edges ends the frequency interval
    #(PPS_NS / 2.0);
    set_time(32'd9, 32'd1234567);
    wait_edges(1);
    if (dut.servo.freq_valid_q) fail("the interval across a time set was taken as a sample");
    wait_edges(6);
    expect_state("after the time set", 2'd3);
    expect_locked_phase("after the time set");

    // Holdover on a missed 1PPS edge while steering, half a period after it was due
    earlier = records;
    pps_on = 0;
    #(PPS_NS * 1.4);
    if (holdover) fail("1PPS absent before an edge was missed");
    #(PPS_NS * 0.2);
    if (!holdover) fail("1PPS still present half a period after a missed edge");
    #50000;
    if (records != earlier + 1 || last_inc !== NOMINAL + $signed(hold_offset))
      fail("no holdover record on the missed 1PPS edge");
    pps_on = 1;
    wait_edges(8);
    expect_state("after the 1PPS returned", 2'd3);
    expect_locked_phase("after the 1PPS returned");

    // A return a third of a period off waits in holdover for the host's set
    ref_on = 0;
    #2000;
    pps_shift = PPS_NS / 3.0;
    wait_edges(3);
    earlier = irq_count;
    ref_on = 1;
    wait_edges(2);
    if (servo_state != 2'd1 || !dut.phase_far || !holdover)
      fail($sformatf("a return a third of a period off: state %0d, far %0d", servo_state, dut.phase_far));
    if (irq_count == earlier) fail("no holdover interrupt for a return too far off");
    @(negedge pps_in);
    set_hi <= 32'd11;
    set_lo <= 32'd0;
    @(posedge clk) set_at_pps <= 1;
    @(posedge clk) set_at_pps <= 0;
    wait_edges(7);
    expect_state("after the set that follows a far return", 2'd3);
    expect_locked_phase("after the set that follows a far return");

    // Scheduler reset alone: a time load and the steered increment, no trim
    earlier = records;
    earlier_loads = loads;
    @(posedge sched_clk) sched_rst <= 1;
    #300;
    @(posedge sched_clk) sched_rst <= 0;
    #2000;
    if (loads != earlier_loads + 1) fail("no time load after a scheduler reset");
    if (records != earlier + 1 || last_inc !== dut.active_increment || last_trim != 0)
      fail($sformatf("scheduler reset: %0d records, increment %h", records - earlier, last_inc));
    wait_edges(4);
    expect_state("after the scheduler reset", 2'd3);

    // Time reset alone in LOCKED: nothing until the frequency is measured again
    earlier = records;
    earlier_loads = loads;
    @(posedge clk) rst <= 1;
    #300;
    @(posedge clk) rst <= 0;
    wait_edges(1);
    if (records != earlier) fail("a record left after a time reset before the frequency step");
    wait_edges(1);
    if (records != earlier + 1) fail($sformatf("%0d records after the frequency step", records - earlier));
    if (ppm_of(last_inc) - ideal_ppm > SAMPLE_PPM || ideal_ppm - ppm_of(last_inc) > SAMPLE_PPM || last_trim != 0)
      fail($sformatf("first record after a time reset %.4f ppm trim %0d, ideal %.4f ppm",
                     ppm_of(last_inc), last_trim, ideal_ppm));
    if (loads != earlier_loads) fail("a time load after a time reset");
    wait_edges(5);
    expect_state("after the time reset", 2'd3);

    // Servo off and on again: a host increment, then the servo takes over from it. With
    // the servo off, the 1PPS is absent only after three periods without an edge.
    servo_enable = 0;
    #1000;
    expect_state("servo off", 2'd0);
    pps_on = 0;
    #(2.5 * PPS_NS);
    if (holdover) fail("1PPS absent before three periods with the servo off");
    #(PPS_NS);
    if (!holdover) fail("1PPS still present after four periods with the servo off");
    pps_on = 1;
    wait_edges(1);
    earlier = records;
    manual_increment(32'd128, 32'h00100000, 100);
    #1000;
    if (records != earlier + 1 || last_inc !== {32'd128, 32'h00100000}) fail("host increment with the servo off");
    servo_enable = 1;
    wait_edges(8);
    expect_state("servo on again", 2'd3);
    expect_locked_phase("servo on again");

    // Servo on from a host increment far above the band. Its first sample is limited
    // as from the whole increment, to the upper band edge.
    servo_enable = 0;
    #1000;
    earlier = records;
    manual_increment(32'h80000100, 32'd0, 100);
    #1000;
    if (records != earlier + 1) fail("host increment above the band not sent");
    watched_record = earlier + 2;
    servo_enable = 1;
    wait_edges(3);
    if (records < earlier + 2 || watched_inc !== NOMINAL + BAND)
      fail($sformatf("servo on from an increment above the band: first record %h", watched_inc));

    wait_edges(1);
    if (errors == 0)
      $display("PASS time base: %0d cycles, %0d carries, %0d records, %0d trims, %0d 1PPS edges",
               checked, upper_carries, records, trims, edges);
    else
      $display("FAIL time base: %0d errors", errors);
    $fclose(log_fd);
    $finish;
  end

  initial begin
    #90ms;
    $display("FAIL time base: timed out");
    $finish;
  end

endmodule
