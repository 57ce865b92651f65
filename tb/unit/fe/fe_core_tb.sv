// fe_core unit bench: bins, holdoff and PRBS checkers against a behavioural model
`timescale 1ps/1ps

module fe_core_tb;

  localparam AGGRESSORS = 6;
  localparam WIDTH      = 8 * AGGRESSORS + 16;
  localparam CYCLES     = 24000;
  localparam PERIOD     = 941;

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // device
  bit clk = 1'b0;

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  logic [255:0]              lane_data = '0;
  logic [39:0]               lane_edge = '0;
  logic [63:0]               lane_tie = '0;
  logic [63:0]               lane_amp = '0;
  logic [47:0]               lane_phase = '0;
  logic [7:0]                lane_valid = '0;
  logic                      rst_n = 1'b0;
  logic [2:0]                cfg_victim = '0;
  logic [3*AGGRESSORS-1:0]   cfg_slot_lane = '0;
  logic [6*AGGRESSORS-1:0]   cfg_slot_skew = '0;
  logic [23:0]               cfg_prbs = '0;
  logic                      cfg_load = 1'b0;
  wire  [7:0]                lane_lock;
  wire                       cfg_loaded;
  wire  [127:0]              error_counts;
  wire                       edge_valid;
  wire  [WIDTH-1:0]          edge_data;

  fe_core #(
    .AGGRESSORS (AGGRESSORS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_data     (lane_data),
    .lane_edge     (lane_edge),
    .lane_tie      (lane_tie),
    .lane_amp      (lane_amp),
    .lane_phase    (lane_phase),
    .lane_valid    (lane_valid),
    .lane_lock     (lane_lock),
    .cfg_victim    (cfg_victim),
    .cfg_slot_lane (cfg_slot_lane),
    .cfg_slot_skew (cfg_slot_skew),
    .cfg_prbs      (cfg_prbs),
    .cfg_load      (cfg_load),
    .cfg_loaded    (cfg_loaded),
    .error_counts  (error_counts),
    .edge_valid    (edge_valid),
    .edge_data     (edge_data)
  );

  // stimulus record, one word per clock edge
  logic [31:0] word_data  [CYCLES][8];
  logic [4:0]  word_edge  [CYCLES][8];
  logic [7:0]  word_tie   [CYCLES][8];
  logic [7:0]  word_amp   [CYCLES][8];
  logic [5:0]  word_phase [CYCLES][8];
  logic        word_valid [CYCLES][8];
  logic        edge_reset [CYCLES];
  logic        edge_load  [CYCLES];

  // configuration taken at each load
  int          victim_of  [CYCLES];
  int          lane_of    [CYCLES][AGGRESSORS];
  int          skew_of    [CYCLES][AGGRESSORS];
  int          pattern_of [CYCLES][8];

  int errors = 0;
  int edges_seen = 0;
  int slots_valid_seen = 0;
  int slots_invalid_seen = 0;
  int holdoff_checks = 0;
  int equal_lane_slots = 0;
  string test_name;

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) $display("BENCH FAIL at edge %0d: %s", $time / PERIOD, message);
  endtask

  // binning model
  function automatic bit aggressor_bit(int lane, longint ui);
    return word_data[int'(ui / 32)][lane][int'(ui % 32)];
  endfunction

  int last_load  = -1;
  int last_reset = 0;

  function automatic void expected_edge(int k, output bit valid, output logic [WIDTH-1:0] data);
    int n = k - 4;
    int c = last_load;
    valid = 1'b0;
    data  = '0;
    if (edge_reset[k] || c < 0 || c <= last_reset || n < c + 6) return;
    begin
      int victim = victim_of[c];
      if (!word_valid[n][victim]) return;
      valid = 1'b1;
      for (int slot = 0; slot < AGGRESSORS; slot++) begin
        int lane = lane_of[c][slot];
        longint u = 64'(32 * n) + word_edge[n][victim] + skew_of[c][slot];
        int transition = 0;
        int phase = ((word_phase[n][lane] - word_phase[n][victim]) % 64 + 64) % 64;
        bit slot_valid = word_valid[n - 2][lane] & word_valid[n - 1][lane] & word_valid[n][lane] & word_valid[n + 1][lane];
        for (int j = 0; j < 4; j++) begin
          transition = transition | ((aggressor_bit(lane, u - j) ^ aggressor_bit(lane, u - j - 1)) << j);
        end
        data[8 * slot +: 8] = {slot_valid, 7'(8 * transition + phase / 8)};
      end
      data[8 * AGGRESSORS +: 8]     = word_tie[n][victim];
      data[8 * AGGRESSORS + 8 +: 8] = word_amp[n][victim];
    end
  endfunction

  // checker model
  int  pattern_taps [8][4] = '{'{6, 7, 0, 0}, '{5, 9, 0, 0}, '{9, 11, 0, 0}, '{1, 2, 12, 13},
                               '{14, 15, 0, 0}, '{3, 20, 0, 0}, '{18, 23, 0, 0}, '{28, 31, 0, 0}};
  int  model_errors [8];
  int  clean_run [8];
  int  quiet_run [8];
  int  bad_run [8];
  bit  model_lock [8];
  bit  model_lock_port [8];
  int  pattern_now [8];
  int  locked_words [8];
  int  ever_locked [8];

  function automatic int word_mismatches(int w, int lane, int pattern);
    int count = 0;
    for (int i = 0; i < 32; i++) begin
      bit predicted = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (pattern_taps[pattern][t] != 0) begin
          int back = i - pattern_taps[pattern][t];
          predicted ^= (back >= 0) ? word_data[w][lane][back] : word_data[w - 1][lane][back + 32];
        end
      end
      count += int'(predicted != word_data[w][lane][i]);
    end
    return count;
  endfunction

  int pattern_for_word [CYCLES][8];

  // Steps the checker model at edge k with word k - 2.
  function automatic void step_checkers(int k);
    for (int lane = 0; lane < 8; lane++) begin
      model_lock_port[lane] = model_lock[lane];
      if (k >= 1 && edge_reset[k - 1]) begin
        model_errors[lane] = 0;
        clean_run[lane] = 0;
        quiet_run[lane] = 0;
        bad_run[lane] = 0;
        model_lock[lane] = 0;
      end else if (k >= 3) begin
        int w = k - 2;
        bit checked = word_valid[w][lane] && word_valid[w - 1][lane] && !edge_reset[w] && !edge_reset[w - 1];
        bit transition = word_valid[w][lane] && !edge_reset[w] && word_data[w][lane] != 32'h0 && word_data[w][lane] != 32'hFFFF_FFFF;
        int count = checked ? word_mismatches(w, lane, pattern_for_word[w][lane]) : 0;
        bit clean = checked && count == 0;
        if (edge_load[k - 1]) model_errors[lane] = 0;
        else model_errors[lane] = (model_errors[lane] + count > 65535) ? 65535 : model_errors[lane] + count;
        clean_run[lane] = clean ? clean_run[lane] + 1 : 0;
        bad_run[lane]   = clean ? 0 : bad_run[lane] + 1;
        quiet_run[lane] = transition ? 0 : quiet_run[lane] + 1;
        model_lock[lane] = (quiet_run[lane] < 64) && (clean_run[lane] >= 64 || (model_lock[lane] && bad_run[lane] < 4));
      end
    end
  endfunction

  // PRBS sources
  logic [62:0] source_history [8];
  int          source_pattern [8];
  int          source_kind [8];     // 0 random, 1 PRBS, 2 stuck at 0, 3 stuck at 1

  function automatic logic [31:0] source_word(int lane, int flips);
    logic [31:0] word;
    for (int i = 0; i < 32; i++) begin
      bit next = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (pattern_taps[source_pattern[lane]][t] != 0) next ^= source_history[lane][pattern_taps[source_pattern[lane]][t] - 1];
      end
      source_history[lane] = {source_history[lane][61:0], next};
      word[i] = next;
    end
    for (int f = 0; f < flips; f++) word[pick(0, 31)] ^= 1'b1;
    return word;
  endfunction

  // stimulus and checks
  int k;
  int seed = 1;
  int valid_percent = 92;
  int next_load;
  int next_reset;
  int reset_left = 0;
  int load_pending = 0;
  int error_flip_percent = 0;
  bit expected_valid;
  logic [WIDTH-1:0] expected_data;

  task automatic new_configuration();
    cfg_victim = 3'(pick(0, 7));
    for (int slot = 0; slot < AGGRESSORS; slot++) begin
      int skew;
      case (next_random() % 6)
        0: skew = -32;
        1: skew = 31;
        default: skew = int'(pick(0, 63)) - 32;
      endcase
      cfg_slot_lane[3 * slot +: 3] = (next_random() % 4 == 0) ? cfg_victim : 3'(pick(0, 7));
      cfg_slot_skew[6 * slot +: 6] = 6'(skew);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "bins";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 11);
    void'(next_random());
    for (int lane = 0; lane < 8; lane++) begin
      source_history[lane] = {$urandom(seed + lane), $urandom(seed + lane + 100)} | 63'h1;
      source_pattern[lane] = lane;
      source_kind[lane]    = (test_name == "prbs") ? 1 : 0;
      pattern_now[lane]    = 0;
    end
    if (test_name == "prbs") begin
      valid_percent = 100;
      for (int lane = 0; lane < 8; lane++) cfg_prbs[3 * lane +: 3] = 3'(lane);
    end
    new_configuration();
    next_load  = 12;
    next_reset = pick(3000, 6000);

    for (k = 0; k < CYCLES - 2; k++) begin
      @(negedge clk);

      // reset and load
      rst_n    = !(k < 4 || reset_left > 0);
      cfg_load = 1'b0;
      if (reset_left > 0) reset_left = reset_left - 1;
      if (test_name == "bins" && k == next_reset) begin
        reset_left = pick(2, 20);
        next_reset = k + pick(2000, 6000);
        next_load  = k + reset_left + pick(1, 30);
      end
      if (k == next_load) begin
        cfg_load = 1'b1;
        if (test_name == "bins") begin
          new_configuration();
          next_load = (next_random() % 4 == 0) ? k + pick(1, 12) : k + pick(100, 900);
        end else begin
          next_load = -1;
        end
      end

      // PRBS schedule
      if (test_name == "prbs") begin
        if (k == 3000) error_flip_percent = 3;
        if (k == 5000) error_flip_percent = 0;
        if (k == 6000) valid_percent = 70;
        if (k == 7000) valid_percent = 100;
        if (k == 8000) begin
          // Swap the patterns of lanes 0 and 1 so that both fall out of lock.
          cfg_prbs[2:0] = 3'd1;
          cfg_prbs[5:3] = 3'd0;
          cfg_load = 1'b1;
        end
        if (k == 9000) begin
          cfg_prbs[2:0] = 3'd0;
          cfg_prbs[5:3] = 3'd1;
          cfg_load = 1'b1;
        end
        if (k == 10000) begin
          reset_left = 6;
          rst_n = 1'b0;
        end
        if (k == 10020) cfg_load = 1'b1;
        // Every lane is stuck from this reset on, at 0 on even lanes and at 1 on odd ones.
        if (k == 10000) for (int lane = 0; lane < 8; lane++) source_kind[lane] = (lane % 2 == 0) ? 2 : 3;
        if (k == 14000) for (int lane = 0; lane < 8; lane++) source_kind[lane] = 1;
      end

      // lane words
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] data;
        case (source_kind[lane])
          0: data = next_random();
          1: data = source_word(lane, (next_random() % 100 < error_flip_percent) ? 1 : 0);
          2: data = 32'h0;
          default: data = 32'hFFFF_FFFF;
        endcase
        word_data[k][lane]  = data;
        word_edge[k][lane]  = 5'(pick(0, 31));
        word_tie[k][lane]   = 8'(next_random());
        word_amp[k][lane]   = 8'(next_random());
        word_phase[k][lane] = 6'(next_random());
        word_valid[k][lane] = (next_random() % 100) < valid_percent;
        lane_data[32 * lane +: 32] = data;
        lane_edge[5 * lane +: 5]   = word_edge[k][lane];
        lane_tie[8 * lane +: 8]    = word_tie[k][lane];
        lane_amp[8 * lane +: 8]    = word_amp[k][lane];
        lane_phase[6 * lane +: 6]  = word_phase[k][lane];
        lane_valid[lane]           = word_valid[k][lane];
      end
      edge_reset[k] = !rst_n;
      edge_load[k]  = cfg_load;

      // model state at edge k
      if (!rst_n) begin
        last_reset = k;
        for (int lane = 0; lane < 8; lane++) pattern_now[lane] = 0;
      end else if (cfg_load) begin
        last_load = k;
        victim_of[k] = cfg_victim;
        for (int slot = 0; slot < AGGRESSORS; slot++) begin
          lane_of[k][slot] = cfg_slot_lane[3 * slot +: 3];
          skew_of[k][slot] = $signed(cfg_slot_skew[6 * slot +: 6]);
        end
      end
      // The word taken with a load is checked against the new pattern.
      if (rst_n && cfg_load) for (int lane = 0; lane < 8; lane++) pattern_now[lane] = cfg_prbs[3 * lane +: 3];
      for (int lane = 0; lane < 8; lane++) pattern_for_word[k][lane] = pattern_now[lane];

      @(posedge clk);
      #1;

      // edges
      if (k >= 8) begin
        expected_edge(k, expected_valid, expected_data);
        if (edge_valid !== expected_valid) begin
          fail($sformatf("edge valid %b, expected %b (word %0d, last load %0d)", edge_valid, expected_valid, k - 4, last_load));
        end else if (edge_valid && edge_data !== expected_data) begin
          fail($sformatf("edge data %h, expected %h (word %0d)", edge_data, expected_data, k - 4));
        end
        if (edge_valid) begin
          edges_seen++;
          for (int slot = 0; slot < AGGRESSORS; slot++) begin
            if (edge_data[8 * slot + 7]) slots_valid_seen++;
            else slots_invalid_seen++;
            if (lane_of[last_load][slot] == victim_of[last_load]) equal_lane_slots++;
          end
        end
        if (last_load > last_reset && k - 4 >= last_load - 4 && k - 4 < last_load + 6 && word_valid[k - 4][victim_of[last_load]]) holdoff_checks++;
      end

      // checkers
      step_checkers(k);
      if (k >= 8) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (error_counts[16 * lane +: 16] !== 16'(model_errors[lane])) begin
            fail($sformatf("lane %0d errors %0d, expected %0d", lane, error_counts[16 * lane +: 16], model_errors[lane]));
          end
          if (lane_lock[lane] !== model_lock_port[lane]) begin
            fail($sformatf("lane %0d lock %b, expected %b", lane, lane_lock[lane], model_lock_port[lane]));
          end
          if (lane_lock[lane]) begin
            locked_words[lane]++;
            if (k > 10003 && k < 14000) ever_locked[lane] = 1;
          end
        end
        if (cfg_loaded !== (last_load > last_reset)) fail("cfg_loaded wrong");
      end

      // PRBS milestones
      if (test_name == "prbs") begin
        if (k == 2990) begin
          for (int lane = 0; lane < 8; lane++) if (!lane_lock[lane]) fail($sformatf("PRBS lane %0d (pattern %0d) not locked", lane, lane));
          for (int lane = 0; lane < 8; lane++) if (error_counts[16 * lane +: 16] != 0) fail($sformatf("PRBS lane %0d has errors", lane));
        end
        if (k == 4990) begin
          for (int lane = 0; lane < 8; lane++) if (error_counts[16 * lane +: 16] == 0) fail($sformatf("PRBS lane %0d counted no injected error", lane));
        end
        if (k == 13990) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (error_counts[16 * lane +: 16] != ((lane % 2 == 0) ? 16'h0 : 16'hFFFF)) fail($sformatf("stuck lane %0d has %0d errors", lane, error_counts[16 * lane +: 16]));
          end
        end
        if (k == CYCLES - 3) begin
          for (int lane = 0; lane < 8; lane++) if (!lane_lock[lane]) fail($sformatf("PRBS lane %0d did not lock again", lane));
        end
        if (k == 8990 && (lane_lock[0] || lane_lock[1])) fail("lanes with the wrong pattern still locked");
      end
    end

    if (test_name == "prbs") begin
      for (int lane = 0; lane < 8; lane++) $display("lane %0d: locked in %0d cycles, errors %0d", lane, locked_words[lane], model_errors[lane]);
      for (int lane = 0; lane < 8; lane++) if (ever_locked[lane]) fail($sformatf("stuck lane %0d locked", lane));
    end else begin
      if (edges_seen < 1000 || slots_invalid_seen < 100 || holdoff_checks < 20 || equal_lane_slots < 100) fail("too little coverage");
    end
    $display("edges %0d, slot valids %0d, slot invalids %0d, slots on the victim lane %0d, holdoff words %0d",
             edges_seen, slots_valid_seen, slots_invalid_seen, equal_lane_slots, holdoff_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'(PERIOD) * (CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
