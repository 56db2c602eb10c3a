// Oscillator, 10 MHz reference and 1PPS model with an outage plan.
`timescale 1ns / 1ps

// The 1PPS period comes from the configuration row, so a run can shorten the
// second to keep simulations short. The time base must then be built to match.
module timing_source (
  output logic osc_25m,
  output logic ref_10m,
  output logic pps_in
);
  string run_dir;
  real osc_ppm;
  real pps_period;
  real pps_width;
  real osc_phase;              // shift of every oscillator edge, ns

  // outage plan: time ns, source (0 reference, 1 1PPS), 1 present or 0 absent;
  // source 2 moves every later 1PPS edge by the level, in ns
  real plan_time[$];
  int plan_source[$], plan_level[$];
  bit ref_on, pps_on;
  real pps_shift;
  bit configured = 0;

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  initial begin
    int fd, count, source, level;
    real t;
    string name;
    if (!$value$plusargs("run_dir=%s", run_dir)) run_dir = ".";
    name = $sformatf("%s/timing.cfg", run_dir);
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "timing_source: cannot open %s", name);
    count = $fscanf(fd, "%f %f %f", osc_ppm, pps_period, pps_width);
    if (count != 3) $fatal(1, "timing_source: bad config in %s", name);
    // the start phase is optional, so older plans still read
    if ($fscanf(fd, "%f", osc_phase) != 1) osc_phase = 0.0;
    $fclose(fd);
    name = $sformatf("%s/timing.plan", run_dir);
    fd = $fopen(name, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        count = $fscanf(fd, "%f %d %d\n", t, source, level);
        if (count <= 0) break;
        if (count != 3) $fatal(1, "timing_source: bad row in %s", name);
        plan_time.push_back(t);
        plan_source.push_back(source);
        plan_level.push_back(level);
      end
      $fclose(fd);
    end
    configured = 1;
  end

  // OSCILLATOR
  initial begin
    real half, t;
    osc_25m = 1'b0;
    wait (configured);
    half = 20.0 / (1.0 + osc_ppm * 1.0e-6);
    t = osc_phase;
    forever begin
      t += half;
      wait_until(t);
      osc_25m = ~osc_25m;
    end
  end

  // OUTAGES
  initial begin
    ref_on = 1;
    pps_on = 1;
    pps_shift = 0.0;
    wait (configured);
    foreach (plan_time[i]) begin
      wait_until(plan_time[i]);
      if (plan_source[i] == 0) ref_on = plan_level[i] != 0;
      else if (plan_source[i] == 1) pps_on = plan_level[i] != 0;
      else pps_shift = plan_level[i];
    end
  end

  // REFERENCE AND 1PPS
  initial begin
    real t;
    ref_10m = 1'b1;
    wait (configured);
    t = 0.0;
    forever begin
      t += 50.0;
      wait_until(t);
      ref_10m = ref_on && longint'(t / 50.0) % 2 == 0;
    end
  end

  // A shifted 1PPS keeps its own edges, so a shift need not be a whole reference period.
  // The wait goes in steps of at most 1 us, so a shift planned during it still applies.
  initial begin
    real next_pps;
    pps_in = 1'b0;
    wait (configured);
    next_pps = pps_period;
    forever begin
      while ($realtime < next_pps + pps_shift)
        #((next_pps + pps_shift - $realtime) < 1000.0 ? next_pps + pps_shift - $realtime : 1000.0);
      pps_in = pps_on;
      wait_until(next_pps + pps_shift + pps_width);
      pps_in = 1'b0;
      next_pps += pps_period;
    end
  end

endmodule
