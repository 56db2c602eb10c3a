`timescale 1ns/1ps
module tb_time_base;

  logic        clk = 0;
  logic        rst = 1;
  logic [31:0] set_hi = 0, set_lo = 0;
  logic        set_strobe = 0;
  logic [31:0] inc_ns = 32'd128, inc_frac = 0;
  wire  [95:0] time_now;

  always #5 clk = !clk;

  /* verilator lint_off PINCONNECTEMPTY */
  vpkt_time_base #(.REF_TIMEOUT(8'd40), .PPS_TIMEOUT(32'd5000)) dut (
    .clk(clk), .rst(rst), .ref_10m(1'b0), .pps_in(1'b0),
    .set_hi(set_hi), .set_lo(set_lo), .set_strobe(set_strobe),
    .inc_ns(inc_ns), .inc_frac(inc_frac), .inc_strobe(1'b0),
    .time_now(time_now), .pps_time(), .pps_cycles(), .ref_present(), .pps_present(),
    .holdover(), .holdover_entered(),
    .sched_clk(clk), .sched_rst(rst), .inc_valid(), .inc_data(),
    .time_load_valid(), .time_load_data());
  /* verilator lint_on PINCONNECTEMPTY */

  // REFERENCE
  // The increment is taken a cycle after it is presented, scaled the cycle after and
  // added from the third cycle on.
  logic [101:0] expected_sum;
  logic [63:0]  expected_increment;
  logic [101:0] expected_scaled;
  logic [101:0] expected_step;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      expected_sum       <= '0;
      expected_increment <= '0;
      expected_scaled    <= '0;
      expected_step      <= '0;
    end else begin
      expected_increment <= {inc_ns, inc_frac};
      expected_scaled    <= 102'(expected_increment) * 102'd5;
      expected_step      <= expected_scaled;
      expected_sum       <= set_strobe ? {set_hi, set_lo, 38'd0} : expected_sum + expected_step;
    end
  end

  wire [95:0] expected = {expected_sum[101:38], expected_sum[37:6]};

  // CHECK
  integer errors = 0;
  integer checked = 0;
  integer upper_carries = 0;

  always @(negedge clk) begin
    if (!rst) begin
      checked = checked + 1;
      if (time_now !== expected) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR %0t time_now %h expected %h", $time, time_now, expected);
      end
    end
  end

  // Carries out of the lower 51 bits of the sum, where the adder is split
  wire [51:0] low_sum = {1'b0, expected_sum[50:0]} + {1'b0, expected_step[50:0]};

  always @(posedge clk)
    if (!rst && !set_strobe && low_sum[51])
      upper_carries = upper_carries + 1;

  task automatic set_time(input [31:0] hi, input [31:0] lo);
    @(posedge clk);
    set_hi <= hi;
    set_lo <= lo;
    set_strobe <= 1;
    @(posedge clk);
    set_strobe <= 0;
  endtask

  task automatic run_with(input [31:0] ns, input [31:0] frac, input integer cycles);
    inc_ns <= ns;
    inc_frac <= frac;
    repeat (cycles) @(posedge clk);
  endtask

  integer seed = 1;
  integer round;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    repeat (4) @(posedge clk);
    rst <= 0;

    // Nominal rate from reset, then just below a wrap of the low 32 ns bits
    run_with(32'd128, 32'd0, 3000);
    set_time(32'h00000012, 32'hFFFFF000);
    run_with(32'd128, 32'd0, 2000);

    // Steered rates, a wrap of the whole 64-bit count, and large increments
    set_time(32'hFFFFFFFF, 32'hFFFFE000);
    run_with(32'd127, 32'hFFFF0000, 2000);
    run_with(32'd129, 32'h80000001, 2000);
    run_with(32'hFFFFFFFF, 32'hFFFFFFFF, 500);

    // Random times and increments, with changes in mid-run
    for (round = 0; round < 40; round = round + 1) begin
      set_time($random(seed), $random(seed));
      run_with(32'd120 + ($random(seed) & 32'hF), $random(seed), 300 + ($random(seed) & 32'h3FF));
      run_with($random(seed), $random(seed), 50);
    end

    repeat (4) @(posedge clk);
    if (upper_carries < 20)
      $display("FAIL too few carries across the split (%0d)", upper_carries);
    else if (errors == 0)
      $display("PASS time base: %0d cycles, %0d carries across the split", checked, upper_carries);
    else
      $display("FAIL time base: %0d errors in %0d cycles", errors, checked);
    $finish;
  end

endmodule
