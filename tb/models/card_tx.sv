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

  // EYES
  // Optional rows of cardN.cfg after the first. Without eye or dead rows every lane
  // changes on its bit edge and none of this is used.
  bit eye_mode;
  real eye_from[$];            // ns, in file order
  int eye_lane[$];
  real eye_zone[$], eye_offset[$];  // ps
  real zone[3], offset[3];     // ps, settings in force
  int next_eye;
  bit dead[3];
  int dead_count;
  logic level[3];              // last value driven on each lane
  bit late[3];                 // the last transition of each lane was late

  // PLANTED ERRORS
  real corrupt_from[$];
  int corrupt_lanes[$], corrupt_count[$], corrupt_gap[$];
  int next_corrupt;
  int corrupt_left;
  int since_corrupt;
  int corrupted;
  logic [2:0] column_bad;      // lanes to corrupt in the column just picked

  // PLAN
  real plan_time[$];
  int plan_slot[$], plan_flags[$], plan_frame[$], plan_line[$], plan_length[$], plan_err[$];
  int plan_short[$];           // payload bytes missing against the length field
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
  bit lane_bad_delay[3][4];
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
    int length, carried, sent;
    length = plan_length[row];
    carried = length - plan_short[row];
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
    for (int i = 0; i < carried; i++)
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
    if (plan_err[row] == ERR_ABORT) sent = 3 * ((9 + carried / 2) / 3);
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
    column_bad = 3'b000;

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
    plant_error();
  endtask

  // Marks the lanes of a corrupt row in an idle column, keeping the row's gap between two.
  task automatic plant_error();
    since_corrupt++;
    if (corrupt_left == 0 && next_corrupt < corrupt_from.size() && $realtime >= corrupt_from[next_corrupt]) begin
      corrupt_left = corrupt_count[next_corrupt];
      since_corrupt = corrupt_gap[next_corrupt];
      next_corrupt++;
    end
    if (corrupt_left == 0 || since_corrupt < corrupt_gap[next_corrupt - 1]) return;
    column_bad = 3'(corrupt_lanes[next_corrupt - 1]);
    corrupt_left--;
    since_corrupt = 0;
    corrupted++;
    $fdisplay(log_fd, "corrupt %.3f %0d %0d", $realtime, corrupt_lanes[next_corrupt - 1], corrupted);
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
      // Every transition of an eye lands before the clock edge that ends its bit, so
      // none is still pending here.
      lane = 3'b000;
      for (int l = 0; l < 3; l++) level[l] = 1'b0;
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
        lane_bad_delay[l][d] = 1'b0;
      end
  endtask

  task automatic read_plan();
    int fd, slot, flags, frame, line, length, err, short_bytes;
    int lane_number, lanes, number, gap;
    int first_skew[3];
    real t, width, shift, first_ppm;
    string name, text, word;
    name = $sformatf("%s/card%0d.cfg", run_dir, CARD);
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "card_tx: cannot open %s", name);
    // the start phase is optional, so older plans still read
    void'($fgets(text, fd));
    if ($sscanf(text, "%f %d %d %d", ppm, skew[0], skew[1], skew[2]) != 4)
      $fatal(1, "card_tx: bad config in %s", name);
    if ($sscanf(text, "%f %d %d %d %f", first_ppm, first_skew[0], first_skew[1], first_skew[2], phase) != 5)
      phase = 0.0;

    // eye and error rows
    while ($fgets(text, fd) != 0) begin
      if ($sscanf(text, "%s", word) != 1) continue;
      if (word == "eye") begin
        if ($sscanf(text, "%s %d %f %f %f", word, lane_number, width, shift, t) != 5 || lane_number > 2)
          $fatal(1, "card_tx: bad eye row in %s", name);
        if (width < 0.0 || width / 2.0 + (shift < 0.0 ? -shift : shift) >= NOMINAL_UI * 500.0)
          $fatal(1, "card_tx: eye row in %s moves an edge past the next one", name);
        eye_from.push_back(t);
        eye_lane.push_back(lane_number);
        eye_zone.push_back(width);
        eye_offset.push_back(shift);
        eye_mode = 1'b1;
      end else if (word == "dead") begin
        if ($sscanf(text, "%s %d", word, lane_number) != 2 || lane_number > 2)
          $fatal(1, "card_tx: bad dead row in %s", name);
        dead[lane_number] = 1'b1;
        eye_mode = 1'b1;
      end else if (word == "corrupt") begin
        if ($sscanf(text, "%s %d %f %d %d", word, lanes, t, number, gap) != 5 || lanes < 1 || lanes > 7)
          $fatal(1, "card_tx: bad corrupt row in %s", name);
        corrupt_lanes.push_back(lanes);
        corrupt_from.push_back(t);
        corrupt_count.push_back(number);
        corrupt_gap.push_back(gap);
      end else begin
        $fatal(1, "card_tx: unknown row '%s' in %s", word, name);
      end
    end
    $fclose(fd);

    name = $sformatf("%s/card%0d.plan", run_dir, CARD);
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "card_tx: cannot open %s", name);
    // The eighth column, the payload bytes a line lacks against its length field, is
    // optional. It is read in a second pass, because Verilator's $sscanf returns -1 and
    // not the count so far when the text ends before the last conversion.
    while ($fgets(text, fd) != 0) begin
      if ($sscanf(text, "%s", word) != 1) continue;
      if ($sscanf(text, "%f %d %d %d %d %d %d", t, slot, flags, frame, line, length, err) != 7)
        $fatal(1, "card_tx: bad row in %s", name);
      if ($sscanf(text, "%f %d %d %d %d %d %d %d", t, slot, flags, frame, line, length, err, short_bytes) != 8)
        short_bytes = 0;
      if (short_bytes < 0 || short_bytes > length || (short_bytes != 0 && err != 0))
        $fatal(1, "card_tx: bad short line row in %s", name);
      plan_time.push_back(t);
      plan_slot.push_back(slot);
      plan_flags.push_back(flags);
      plan_frame.push_back(frame);
      plan_line.push_back(line);
      plan_length.push_back(length);
      plan_err.push_back(err);
      plan_short.push_back(short_bytes);
    end
    $fclose(fd);
  endtask

  // Takes the eye rows that are due and replaces dead lanes with garbage: K28.5 of
  // positive disparity in every fourth character, so the comma wait of a sweep ends at
  // once, and ten ones in the others.
  task automatic eye_column();
    while (next_eye < eye_from.size() && $realtime >= eye_from[next_eye]) begin
      zone[eye_lane[next_eye]] = eye_zone[next_eye];
      offset[eye_lane[next_eye]] = eye_offset[next_eye];
      $fdisplay(log_fd, "eye %.3f %0d %.3f %.3f", $realtime, eye_lane[next_eye], eye_zone[next_eye],
                eye_offset[next_eye]);
      next_eye++;
    end
    for (int l = 0; l < 3; l++)
      if (dead[l]) lane_code[l] = dead_count % 4 == 0 ? 10'b1100000101 : 10'b1111111111;
    dead_count++;
  endtask

  // Drives one bit on every lane from half a bit ahead of its edge, each lane's change
  // at its own time and in time order. Transitions come alternately early and late by
  // half the zone, so a sample inside the zone takes the wrong bit at every other
  // transition, and one outside it never does.
  task automatic drive_bits(input int b, input real t_bit);
    real at[3];
    bit pending[3];
    int first;
    for (int l = 0; l < 3; l++) begin
      pending[l] = lane_code[l][b] !== level[l];
      if (!pending[l]) continue;
      level[l] = lane_code[l][b];
      late[l] = !late[l];
      at[l] = t_bit + (offset[l] + (late[l] ? zone[l] : -zone[l]) / 2.0) / 1000.0;
    end
    forever begin
      first = -1;
      for (int l = 0; l < 3; l++)
        if (pending[l] && (first < 0 || at[l] < at[first])) first = l;
      if (first < 0) break;
      wait_until(at[first]);
      lane[first] = level[first];
      pending[first] = 1'b0;
    end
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
    for (int l = 0; l < 3; l++) begin
      level[l] = 1'b0;
      if (dead[l]) $fdisplay(log_fd, "dead %0d", l);
    end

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
          lane_bad_delay[l][d] = lane_bad_delay[l][d - 1];
        end
        lane_delay[l][0] = col[l];
        lane_row_delay[l][0] = end_row;
        lane_bad_delay[l][0] = column_bad[l];
        coded = encode(lane_delay[l][skew[l]], lane_rd[l]);
        lane_code[l] = coded[9:0];
        // D.3 with A7 in place of /I/ is a code error that leaves the running disparity
        // where /I/ would, so the character after it decodes clean.
        if (lane_bad_delay[l][skew[l]] && lane_delay[l][skew[l]] == K28_5)
          lane_code[l] = lane_rd[l] ? 10'b110001_1000 : 10'b110001_0111;
        lane_rd[l] = coded[10];
        lane_end_row[l] = lane_row_delay[l][skew[l]];
      end
      if (eye_mode) eye_column();

      for (int b = 9; b >= 0; b--) begin
        if (eye_mode) begin
          drive_bits(b, t_bit);
        end else begin
          wait_until(t_bit);
          for (int l = 0; l < 3; l++) lane[l] = lane_code[l][b];
        end
        wait_until(t_bit + ui / 2.0);
        clk = ~clk;
        t_bit += ui;
      end

      row = lane_end_row[slow_lane];
      if (row >= 0)
        $fdisplay(log_fd, "line %0d %0d %0d %0d %0d %0d %0d %.3f %.3f %0d", row, plan_slot[row],
                  plan_flags[row], plan_frame[row], plan_line[row], plan_length[row],
                  plan_err[row], frame_start[row], t_bit, plan_short[row]);
    end
  end

endmodule
