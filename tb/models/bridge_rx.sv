// Port bridge model that decodes the egress link, logs its packets and drives pause.
`timescale 1ns / 1ps

module bridge_rx (
  input  logic [15:0] lane,
  input  logic [1:0]  lane_clk,
  output logic        pause
);
  import tb_8b10b::*;

  localparam real NOMINAL_UI = 1000.0 / 600.0;

  string run_dir;
  int log_fd;
  logic [10:0] decode_table[2048];

  // LANES
  logic [9:0] shift[16];
  logic rd[16];
  int phase;
  bit locked;
  real column_time;      // first bit of the column being received

  // COLUMNS
  bit counting;          // column count runs from the first /A/ column after lock
  longint column;
  int last_a_phase;

  // PACKETS
  typedef enum int {LINK_IDLE, LINK_PACKET, LINK_AFTER_END} link_state_t;
  link_state_t state;
  longint packet_column;
  real packet_time;
  logic [7:0] body[$];
  int packets;
  bit configured = 0;

  // LINK TEST CHECK
  // Windows come from link_test.plan (ns, mode). Each row closes the open window, logging
  // what every lane counted, and opens one in its mode: 0 none, 1 PRBS-7 on the line,
  // 2 PRBS-7 data characters. A lane's checker compares each bit with the XOR of the bits
  // 6 and 7 before it, locks after 64 good bits and counts errored bits from then on. At
  // lock its history gives the bits sent since the lane's seed, which must equal the bits
  // seen since the pattern began.
  localparam int PRBS_LOCK_BITS = 64;
  int test_mode;
  longint bit_count;                  // bits taken on every lane since the start
  longint line_mark;                  // first bit of the column that ended traffic, -1 unknown
  logic [6:0] prbs_history[16];
  int prbs_good[16];
  bit prbs_locked[16];
  real prbs_lock_time[16];
  int prbs_start[16];                 // generator bits before the pattern's first, -1 unknown
  longint prbs_bits[16];
  longint prbs_errors[16];
  int prbs_zeros[16];
  int prbs_zero_runs[16];
  byte prbs_index[16][128];           // generator state to its bit count from the lane's seed

  // coded pattern structure
  int coded_state;                    // 0 waiting for an idle column, 1 opening run, 2 data run
  int coded_opening;
  bit coded_known;                    // the data run followed a whole opening run
  longint coded_data_bits;
  int coded_since_a;                  // columns since the last /A/, -1 before the first
  int coded_relocks, coded_faults, coded_a_columns, coded_data_columns;

  function automatic bit is_comma(input logic [9:0] code);
    return code[9:3] == 7'b0011111 || code[9:3] == 7'b1100000;
  endfunction

  task automatic oddity(input string text);
    $fdisplay(log_fd, "odd %.3f %0d %s", column_time, counting ? column : -1, text);
  endtask

  // PRBS-7 CHECK
  task automatic prbs_take(input int l, input logic b, input int position, input longint since);
    logic expected;
    bit error;
    int index;
    expected = prbs_history[l][6] ^ prbs_history[l][5];
    error = b != expected;
    prbs_history[l] = {prbs_history[l][5:0], b};
    if (!prbs_locked[l]) begin
      // Zeros pass the compare, so a good bit counts only with a history that is not all
      // zero, and the history at lock then holds pattern bits alone.
      prbs_good[l] = error || prbs_history[l] == 7'd0 ? 0 : prbs_good[l] + 1;
      if (prbs_good[l] >= PRBS_LOCK_BITS) begin
        prbs_locked[l] = 1;
        prbs_lock_time[l] = $realtime;
        index = prbs_index[l][prbs_history[l]];
        prbs_start[l] = since < 0 ? -1 : int'((index - since % 127 + 127) % 127);
      end
      return;
    end
    prbs_bits[l]++;
    if (error) begin
      prbs_errors[l]++;
      $fdisplay(log_fd, "prbs_error %.3f %0d %0d %0d", $realtime, test_mode, l, position);
    end
    // PRBS-7 never sends more than six zeros in a row, and one inserted error makes at
    // most 13, so 16 zeros mean a lane that stopped, whatever the compare says.
    prbs_zeros[l] = b ? 0 : prbs_zeros[l] + 1;
    if (prbs_zeros[l] == 16) prbs_zero_runs[l]++;
  endtask

  task automatic prbs_unlock_all();
    for (int l = 0; l < 16; l++) begin
      prbs_locked[l] = 0;
      prbs_good[l] = 0;
    end
  endtask

  task automatic coded_fault(input string text);
    coded_faults++;
    $fdisplay(log_fd, "prbs_fault %.3f %s", $realtime, text);
  endtask

  // One decoded column of the coded pattern. An /A/ column comes every 16 columns and an
  // /I/ column follows it. Every other column after the opening run is data on all lanes.
  task automatic coded_column(input logic [15:0][8:0] col);
    bit all_i, all_a, any_k;
    logic [7:0] value;
    logic [8:0] symbol;                // Icarus takes no bit select after a variable index
    all_i = 1;
    all_a = 1;
    any_k = 0;
    for (int l = 0; l < 16; l++) begin
      all_i &= col[l] == K28_5;
      all_a &= col[l] == K28_3;
      symbol = col[l];
      any_k |= symbol[8];
    end

    if (coded_since_a >= 0) coded_since_a++;
    if (all_a) begin
      if (coded_since_a >= 0 && coded_since_a != 16) coded_fault($sformatf("a_spacing %0d", coded_since_a));
      coded_since_a = 0;
      coded_a_columns++;
    end else if (coded_since_a == 16) begin
      coded_fault("a_missing");
    end

    if (any_k && !all_i && !all_a) begin
      coded_fault($sformatf("column %h %h %h %h", col[0], col[1], col[2], col[15]));
      return;
    end

    case (coded_state)
      0: if (any_k) begin
        coded_state = 1;
        coded_opening = 1;
      end
      1: if (any_k) begin
        coded_opening++;
      end else begin
        coded_state = 2;
        coded_known = coded_opening >= 32;
        coded_data_bits = 0;
        $fdisplay(log_fd, "prbs_run %.3f %0d", column_time, coded_opening);
      end
      default: if (all_i && coded_since_a != 1) coded_fault("idle_in_run");
    endcase

    if (coded_state == 2 && !any_k) begin
      if (coded_since_a == 1) coded_fault("no_idle_after_a");
      coded_data_columns++;
      for (int b = 0; b < 8; b++) begin
        for (int l = 0; l < 16; l++) begin
          symbol = col[l];
          value = symbol[7:0];
          prbs_take(l, value[b], b, coded_known ? coded_data_bits + 1 : -1);
        end
        coded_data_bits++;
      end
    end
  endtask

  // A function, because Icarus calls no task from a final block
  function automatic void window_close();
    if (test_mode == 0) return;
    for (int l = 0; l < 16; l++)
      $fdisplay(log_fd, "prbs %.3f %0d %0d %0d %.3f %0d %0d %0d %0d", $realtime, test_mode, l,
                prbs_locked[l], prbs_locked[l] ? prbs_lock_time[l] : -1.0, prbs_bits[l], prbs_errors[l],
                prbs_start[l], prbs_zero_runs[l]);
    if (test_mode == 2)
      $fdisplay(log_fd, "prbs_coded %.3f %0d %0d %0d %0d %0d", $realtime, coded_opening, coded_relocks,
                coded_faults, coded_a_columns, coded_data_columns);
  endfunction

  task automatic window_open(input int mode);
    window_close();
    test_mode = mode;
    line_mark = -1;
    coded_state = 0;
    coded_opening = 0;
    coded_known = 0;
    coded_data_bits = 0;
    coded_since_a = -1;
    coded_relocks = 0;
    coded_faults = 0;
    coded_a_columns = 0;
    coded_data_columns = 0;
    for (int l = 0; l < 16; l++) begin
      prbs_history[l] = 7'd0;
      prbs_good[l] = 0;
      prbs_locked[l] = 0;
      prbs_start[l] = -1;
      prbs_bits[l] = 0;
      prbs_errors[l] = 0;
      prbs_zeros[l] = 0;
      prbs_zero_runs[l] = 0;
    end
    if (mode != 0) $fdisplay(log_fd, "prbs_window %.3f %0d", $realtime, mode);
  endtask

  task automatic close_packet(input int end_lane);
    string hex;
    hex = "";
    foreach (body[i]) hex = {hex, $sformatf("%02h", body[i])};
    if (body.size() == 0) hex = "-";
    $fdisplay(log_fd, "pkt %0d %.3f %0d %0d %0d %s", packet_column, packet_time, body.size(),
              column - packet_column, end_lane, hex);
    packets++;
  endtask

  task automatic take_column(input logic [15:0][8:0] col);
    logic [8:0] symbol;
    bit all_i, all_a, any_k;
    all_i = 1;
    all_a = 1;
    any_k = 0;
    for (int l = 0; l < 16; l++) begin
      symbol = col[l];
      all_i &= symbol == K28_5;
      all_a &= symbol == K28_3;
      any_k |= symbol[8];
    end

    if (!counting) begin
      if (!all_a) return;
      counting = 1;
      column = 0;
      last_a_phase = 0;
      $fdisplay(log_fd, "col0 %.3f", column_time);
    end else begin
      column++;
    end

    if (state == LINK_AFTER_END) begin
      state = LINK_IDLE;
      if (all_a) return;
      oddity("missing_a_after_packet");
    end

    case (state)
      LINK_IDLE: begin
        if (col[0] == K27_7) begin
          state = LINK_PACKET;
          packet_column = column;
          packet_time = column_time;
          body.delete();
          for (int l = 1; l < 16; l++) begin
            symbol = col[l];
            if (state != LINK_PACKET) begin
              if (symbol != K28_5) oddity($sformatf("after_end lane %0d %h", l, symbol));
            end else if (symbol == K29_7) begin
              close_packet(l);
              state = LINK_AFTER_END;
            end else if (symbol[8]) begin
              oddity($sformatf("control_in_packet lane %0d %h", l, symbol));
            end else begin
              body.push_back(symbol[7:0]);
            end
          end
        end else if (all_a) begin
          if (column % 16 != last_a_phase) begin
            oddity($sformatf("a_phase %0d", column % 16));
            last_a_phase = int'(column % 16);
          end
        end else if (!all_i) begin
          oddity($sformatf("idle_column %h %h %h %h", col[0], col[1], col[2], col[15]));
        end
      end
      LINK_PACKET: begin
        for (int l = 0; l < 16; l++) begin
          symbol = col[l];
          if (state != LINK_PACKET) begin
            if (symbol != K28_5) oddity($sformatf("after_end lane %0d %h", l, symbol));
          end else if (symbol == K29_7) begin
            close_packet(l);
            state = LINK_AFTER_END;
          end else if (symbol[8]) begin
            oddity($sformatf("control_in_packet lane %0d %h", l, symbol));
            if (symbol == K27_7 || symbol == K28_3) begin
              close_packet(-1);
              state = LINK_IDLE;
              break;
            end
          end else begin
            body.push_back(symbol[7:0]);
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic take_symbols();
    logic [10:0] entry;
    logic [15:0][8:0] col;
    for (int l = 0; l < 16; l++) begin
      entry = decode_table[{rd[l], shift[l]}];
      if (!entry[10]) begin
        entry = decode_table[{~rd[l], shift[l]}];
        if (entry[10]) begin
          oddity($sformatf("disparity lane %0d", l));
        end else begin
          oddity($sformatf("code lane %0d %b", l, shift[l]));
          locked = 0;
          counting = 0;
          if (state == LINK_PACKET) close_packet(-1);
          state = LINK_IDLE;
          $fdisplay(log_fd, "unlock %.3f", column_time);
          link_test_unlock(l);
          return;
        end
        if (test_mode == 2) coded_fault($sformatf("disparity lane %0d", l));
      end
      rd[l] = entry[9];
      col[l] = entry[8:0];
    end
    if (test_mode == 2) coded_column(col);
    // The data run of the coded pattern is not traffic, and would log an oddity a column.
    if (test_mode != 2 || coded_state != 2) take_column(col);
  endtask

  // The line pattern starts at the column whose code error ended traffic. In the coded
  // pattern a code error is a fault, and the checkers lock again from the next comma.
  task automatic link_test_unlock(input int l);
    if (test_mode == 1) begin
      line_mark = bit_count - 9;
    end else if (test_mode == 2) begin
      coded_fault($sformatf("code lane %0d", l));
      coded_relocks++;
      coded_state = 0;
      coded_since_a = -1;
      prbs_unlock_all();
    end
  endtask

  task automatic take_bits();
    bit all_comma;
    for (int l = 0; l < 16; l++) shift[l] = {shift[l][8:0], lane[l]};
    bit_count++;
    if (test_mode == 1)
      for (int l = 0; l < 16; l++)
        prbs_take(l, lane[l], line_mark < 0 ? -1 : int'((bit_count - line_mark) % 10),
                  line_mark < 0 ? -1 : bit_count - line_mark + 1);
    phase++;
    if (phase == 1) column_time = $realtime;
    if (!locked) begin
      all_comma = 1;
      for (int l = 0; l < 16; l++) all_comma &= is_comma(shift[l]);
      if (!all_comma) return;
      locked = 1;
      phase = 10;
      column_time = $realtime - 9.0 * NOMINAL_UI;
      for (int l = 0; l < 16; l++) rd[l] = shift[l][9:3] == 7'b1100000;
      $fdisplay(log_fd, "lock %.3f", $realtime);
    end
    if (phase == 10) begin
      phase = 0;
      take_symbols();
    end
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // SETUP
  initial begin
    logic [10:0] coded;
    for (int i = 0; i < 2048; i++) decode_table[i] = 11'd0;
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 512; s++)
        if (s < 256 || valid_k(s[7:0])) begin
          coded = encode(s[8:0], r[0]);
          decode_table[{r[0], coded[9:0]}] = {1'b1, coded[10], s[8:0]};
        end
    if (!$value$plusargs("run_dir=%s", run_dir)) run_dir = ".";
    log_fd = $fopen($sformatf("%s/bridge.log", run_dir), "w");
    locked = 0;
    counting = 0;
    phase = 0;
    state = LINK_IDLE;
    packets = 0;
    bit_count = 0;
    test_mode = 0;
    window_open(0);
    for (int l = 0; l < 16; l++) begin
      logic [6:0] generator;
      generator = 7'(l + 1);
      for (int m = 0; m < 127; m++) begin
        prbs_index[l][generator] = 8'(m);
        generator = {generator[5:0], generator[6] ^ generator[5]};
      end
    end
    configured = 1;
  end

  // SAMPLING
  // Four bits follow each rising edge of the forwarded clock, sampled in their centres.
  initial begin
    real edge_time, last_edge, ui;
    last_edge = -1.0;
    ui = NOMINAL_UI;
    forever begin
      @(posedge lane_clk[0]);
      edge_time = $realtime;
      if (last_edge >= 0.0 && edge_time - last_edge > 5.0 && edge_time - last_edge < 8.0)
        ui = (edge_time - last_edge) / 4.0;
      last_edge = edge_time;
      for (int b = 0; b < 4; b++) begin
        wait_until(edge_time + (b + 0.5) * ui);
        take_bits();
      end
    end
  end

  // PAUSE PLAN
  initial begin
    int fd, count, level;
    real t;
    pause = 1'b0;
    wait (configured);
    fd = $fopen($sformatf("%s/pause.plan", run_dir), "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        count = $fscanf(fd, "%f %d\n", t, level);
        if (count <= 0) break;
        if (count != 2) $fatal(1, "bridge_rx: bad row in pause.plan");
        wait_until(t);
        pause = level != 0;
        $fdisplay(log_fd, "pause %.3f %0d", $realtime, level);
      end
      $fclose(fd);
    end
  end

  // LINK TEST PLAN
  initial begin
    int fd, count, mode;
    real t;
    wait (configured);
    fd = $fopen($sformatf("%s/link_test.plan", run_dir), "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        count = $fscanf(fd, "%f %d\n", t, mode);
        if (count <= 0) break;
        if (count != 2) $fatal(1, "bridge_rx: bad row in link_test.plan");
        wait_until(t);
        window_open(mode);
      end
      $fclose(fd);
    end
  end

  final begin
    window_close();
    $fdisplay(log_fd, "end %.3f %0d", $realtime, packets);
    $fflush(log_fd);
  end

endmodule
