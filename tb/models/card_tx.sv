// Card link transmitter model driving one card's forwarded clock and three lanes.
`timescale 1ns / 1ps

module card_tx #(
  parameter int CARD = 0
) (
  output logic       clk,
  output logic [2:0] lane
);
  import tb_8b10b::*;

  localparam real NOMINAL_UI = 1000.0 / 600.0;  // ns per bit at 600 Mb/s

  // Plan row error codes
  localparam int ERR_CRC = 1;         // one CRC bit flipped
  localparam int ERR_ABORT = 2;       // frame cut after half its payload
  localparam int ERR_CLOCK_STOP = 3;  // clock and lanes stop for length ns
  localparam int ERR_LANE_STOP = 4;   // lanes held low for length ns, clock runs

  // CONFIGURATION
  string run_dir;
  real ppm;
  real ui;
  real phase;                  // first bit edge, ns after time zero
  int skew[3];
  int log_fd;

  // PLAN
  real plan_time[$];
  int plan_slot[$], plan_flags[$], plan_frame[$], plan_line[$], plan_length[$], plan_err[$];
  int next_row;

  // FRAME UNDER WAY
  logic [8:0] frame_cols[$];   // three symbols a column, lane 0 first
  logic [7:0] frame_bytes[$];
  int frame_row;
  int frame_col;
  int since_align;             // columns since the last /A/
  real frame_start[];

  // LANE OUTPUT
  // Skew is a delay line per lane. Each entry carries the row whose frame ends there, else -1.
  logic [8:0] lane_delay[3][4];
  int lane_row_delay[3][4];
  logic [9:0] lane_code[3];
  logic lane_rd[3];
  int lane_end_row[3];
  int slow_lane;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  function automatic logic [7:0] pattern(input int i, input int slot, input int frame, input int line);
    return 8'((i + 3 * line + 5 * frame + 17 * slot + 41 * CARD + (i >> 8)) & 255);
  endfunction

  // Builds the /S/, data and /T/ columns of one line frame. The byte queue is kept at
  // module scope because vvp 13 crashes at start-up on size() of a queue in an automatic task.
  task automatic build_frame(input int row);
    logic [31:0] crc;
    int length, sent;
    length = plan_length[row];
    frame_bytes.delete();
    frame_bytes.push_back(8'(((plan_flags[row] & 1) << 7) | ((plan_flags[row] & 2) << 5) | (plan_slot[row] & 7)));
    frame_bytes.push_back(8'd0);
    frame_bytes.push_back(8'(plan_frame[row] >> 8));
    frame_bytes.push_back(8'(plan_frame[row]));
    frame_bytes.push_back(8'(plan_line[row] >> 8));
    frame_bytes.push_back(8'(plan_line[row]));
    frame_bytes.push_back(8'(length >> 8));
    frame_bytes.push_back(8'(length));
    frame_bytes.push_back(8'd0);
    for (int i = 0; i < length; i++)
      frame_bytes.push_back(pattern(i, plan_slot[row], plan_frame[row], plan_line[row]));
    crc = 32'hFFFFFFFF;
    foreach (frame_bytes[i]) crc = crc_step(crc, frame_bytes[i]);
    crc = ~crc;
    if (plan_err[row] == ERR_CRC) crc[5] = ~crc[5];
    for (int b = 0; b < 4; b++) frame_bytes.push_back(crc[8*b +: 8]);
    while (frame_bytes.size() % 3 != 0) frame_bytes.push_back(8'd0);

    frame_cols.delete();
    for (int l = 0; l < 3; l++) frame_cols.push_back(K27_7);
    sent = frame_bytes.size();
    // an aborted frame stops after half its payload, and the next frame's /A/ and /S/ follow
    if (plan_err[row] == ERR_ABORT) sent = 3 * ((9 + length / 2) / 3);
    for (int i = 0; i < sent; i++) frame_cols.push_back({1'b0, frame_bytes[i]});
    if (plan_err[row] != ERR_ABORT)
      for (int l = 0; l < 3; l++) frame_cols.push_back(K29_7);
    frame_row = row;
    frame_col = 0;
  endtask

  // Picks the next column: a frame column, an /A/ ahead of a frame, or idle.
  task automatic next_column(input real t_bit, output logic [2:0][8:0] col, output int end_row);
    bit start_frame;
    end_row = -1;

    if (frame_cols.size() != 0) begin
      for (int l = 0; l < 3; l++) col[l] = frame_cols.pop_front();
      if (frame_col == 0) frame_start[frame_row] = t_bit;
      if (frame_cols.size() == 0) end_row = frame_row;
      frame_col++;
      since_align++;
      return;
    end

    // /A/ columns stay at least 8 apart, so that a skew of 3 symbols is never ambiguous
    start_frame = next_row < plan_time.size() && plan_err[next_row] < ERR_CLOCK_STOP &&
                  ($realtime >= plan_time[next_row] ||
                   (next_row > 0 && plan_err[next_row - 1] == ERR_ABORT));
    if ((start_frame && since_align >= 7) || since_align >= 15) begin
      for (int l = 0; l < 3; l++) col[l] = K28_3;
      since_align = 0;
      if (start_frame) begin
        build_frame(next_row);
        next_row++;
      end
      return;
    end
    for (int l = 0; l < 3; l++) col[l] = K28_5;
    since_align++;
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Loss rows take effect at their time even inside a frame, which is then cut short.
  task automatic take_loss(inout real t_bit);
    int row;
    real resume;
    row = next_row;
    next_row++;
    if (frame_cols.size() != 0)
      $fdisplay(log_fd, "cut %0d %.3f %.3f %0d %0d %0d %0d %0d %0d", frame_row, frame_start[frame_row],
                $realtime, plan_slot[frame_row], plan_flags[frame_row], plan_frame[frame_row],
                plan_line[frame_row], plan_length[frame_row], 3 * (frame_col - 1));
    frame_cols.delete();
    resume = $realtime + plan_length[row];
    $fdisplay(log_fd, "loss %0d %0d %.3f %.3f", row, plan_err[row], $realtime, resume);
    if (plan_err[row] == ERR_CLOCK_STOP) begin
      wait_until(resume);
      t_bit = $realtime;
    end else begin
      lane = 3'b000;
      while (t_bit < resume) begin
        wait_until(t_bit + ui / 2.0);
        clk = ~clk;
        t_bit += ui;
        wait_until(t_bit);
      end
    end
    clear_lanes();
    since_align = 15;
  endtask

  task automatic clear_lanes();
    for (int l = 0; l < 3; l++)
      for (int d = 0; d < 4; d++) begin
        lane_delay[l][d] = K28_5;
        lane_row_delay[l][d] = -1;
      end
  endtask

  task automatic read_plan();
    int fd, count, slot, flags, frame, line, length, err;
    real t;
    string name;
    name = $sformatf("%s/card%0d.cfg", run_dir, CARD);
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "card_tx: cannot open %s", name);
    count = $fscanf(fd, "%f %d %d %d", ppm, skew[0], skew[1], skew[2]);
    if (count != 4) $fatal(1, "card_tx: bad config in %s", name);
    // the start phase is optional, so older plans still read
    if ($fscanf(fd, "%f", phase) != 1) phase = 0.0;
    $fclose(fd);

    name = $sformatf("%s/card%0d.plan", run_dir, CARD);
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "card_tx: cannot open %s", name);
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%f %d %d %d %d %d %d\n", t, slot, flags, frame, line, length, err);
      if (count == 7) begin
        plan_time.push_back(t);
        plan_slot.push_back(slot);
        plan_flags.push_back(flags);
        plan_frame.push_back(frame);
        plan_line.push_back(line);
        plan_length.push_back(length);
        plan_err.push_back(err);
      end else if (count > 0) begin
        $fatal(1, "card_tx: bad row in %s", name);
      end else begin
        break;
      end
    end
    $fclose(fd);
  endtask

  // SERIALIZER
  initial begin
    logic [2:0][8:0] col;
    logic [10:0] coded;
    int end_row, row;
    real t_bit;

    clk = 1'b0;
    lane = 3'b000;
    if (!$value$plusargs("run_dir=%s", run_dir)) run_dir = ".";
    read_plan();
    frame_start = new[plan_time.size()];
    ui = NOMINAL_UI / (1.0 + ppm * 1.0e-6);
    slow_lane = 0;
    for (int l = 1; l < 3; l++) if (skew[l] > skew[slow_lane]) slow_lane = l;
    log_fd = $fopen($sformatf("%s/card%0d.log", run_dir, CARD), "w");
    $fdisplay(log_fd, "cfg %.6f %0d %0d %0d %.9f %.3f", ppm, skew[0], skew[1], skew[2], ui, phase);

    next_row = 0;
    since_align = 15;
    for (int l = 0; l < 3; l++) lane_rd[l] = 1'b0;
    clear_lanes();

    t_bit = phase;
    forever begin
      if (next_row < plan_time.size() && plan_err[next_row] >= ERR_CLOCK_STOP &&
          $realtime >= plan_time[next_row])
        take_loss(t_bit);

      next_column(t_bit, col, end_row);
      for (int l = 0; l < 3; l++) begin
        for (int d = 3; d > 0; d--) begin
          lane_delay[l][d] = lane_delay[l][d - 1];
          lane_row_delay[l][d] = lane_row_delay[l][d - 1];
        end
        lane_delay[l][0] = col[l];
        lane_row_delay[l][0] = end_row;
        coded = encode(lane_delay[l][skew[l]], lane_rd[l]);
        lane_rd[l] = coded[10];
        lane_code[l] = coded[9:0];
        lane_end_row[l] = lane_row_delay[l][skew[l]];
      end

      for (int b = 9; b >= 0; b--) begin
        wait_until(t_bit);
        for (int l = 0; l < 3; l++) lane[l] = lane_code[l][b];
        wait_until(t_bit + ui / 2.0);
        clk = ~clk;
        t_bit += ui;
      end

      row = lane_end_row[slow_lane];
      if (row >= 0)
        $fdisplay(log_fd, "line %0d %0d %0d %0d %0d %0d %0d %.3f %.3f", row, plan_slot[row],
                  plan_flags[row], plan_frame[row], plan_line[row], plan_length[row],
                  plan_err[row], frame_start[row], t_bit);
    end
  end

endmodule
