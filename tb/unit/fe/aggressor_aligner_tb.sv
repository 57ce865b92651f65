// Aggressor aligner unit bench: bins and slot valid against a behavioural model
`timescale 1ps/1ps

module aggressor_aligner_tb;

  localparam CYCLES = 40000;
  localparam PERIOD = 941;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  bit clk = 1'b0;

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  logic [5:0]  skew = '0;
  logic [31:0] slot_data = '0;
  logic [5:0]  slot_phase = '0;
  logic        slot_valid = 1'b0;
  logic [4:0]  victim_edge = '0;
  logic [5:0]  victim_phase = '0;
  wire  [6:0]  bin;
  wire         bin_valid;

  aggressor_aligner dut (
    .clk          (clk),
    .skew         (skew),
    .slot_data    (slot_data),
    .slot_phase   (slot_phase),
    .slot_valid   (slot_valid),
    .victim_edge  (victim_edge),
    .victim_phase (victim_phase),
    .bin          (bin),
    .bin_valid    (bin_valid)
  );

  // Word m is the input held before clock edge m; its bin leaves at edge m + 2.
  logic [31:0] data_of  [CYCLES];
  logic [5:0]  phase_of [CYCLES];
  logic        valid_of [CYCLES];
  int          edge_of  [CYCLES];
  int          victim_phase_of [CYCLES];
  int          skew_of  [CYCLES];

  int errors = 0;
  int checks = 0;
  int valid_checks = 0;
  int skew_seen [64];
  int bins_seen [128];
  int seed = 1;

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) $display("BENCH FAIL at edge %0d: %s", $time / PERIOD, message);
  endtask

  function automatic bit aggressor_bit(longint ui);
    return data_of[int'(ui / 32)][int'(ui % 32)];
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 3);
    for (int m = 0; m < CYCLES - 2; m++) begin
      @(negedge clk);
      if (next_random() % 40 == 0) begin
        case (next_random() % 4)
          0: skew = 6'd32;
          1: skew = 6'd31;
          default: skew = 6'(next_random());
        endcase
      end
      slot_data    = next_random();
      slot_phase   = 6'(next_random());
      slot_valid   = (next_random() % 100) < 85;
      victim_edge  = 5'(next_random());
      victim_phase = 6'(next_random());
      data_of[m]  = slot_data;
      phase_of[m] = slot_phase;
      valid_of[m] = slot_valid;
      edge_of[m]  = victim_edge;
      victim_phase_of[m] = victim_phase;
      skew_of[m]  = $signed(skew);

      @(posedge clk);
      #1;
      if (m >= 6) begin
        automatic int n = m - 2;
        automatic longint u = 64'(32 * n) + edge_of[n] + skew_of[n];
        automatic int transition = 0;
        automatic int phase = ((phase_of[n] - victim_phase_of[n]) % 64 + 64) % 64;
        automatic bit expected_valid = valid_of[n - 2] & valid_of[n - 1] & valid_of[n] & valid_of[n + 1];
        for (int j = 0; j < 4; j++) transition |= (aggressor_bit(u - j) ^ aggressor_bit(u - j - 1)) << j;
        checks++;
        if (bin !== 7'(8 * transition + phase / 8)) fail($sformatf("bin %0d, expected %0d (skew %0d, edge %0d)", bin, 8 * transition + phase / 8, skew_of[n], edge_of[n]));
        if (bin_valid !== expected_valid) fail($sformatf("bin valid %b, expected %b", bin_valid, expected_valid));
        valid_checks += expected_valid;
        skew_seen[skew_of[n] + 32]++;
        bins_seen[bin]++;
      end
    end
    for (int value = 0; value < 64; value++) if (skew_seen[value] == 0) fail($sformatf("skew %0d never used", value - 32));
    for (int value = 0; value < 128; value++) if (bins_seen[value] == 0) fail($sformatf("bin %0d never formed", value));
    $display("checks %0d, valid slots %0d", checks, valid_checks);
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
