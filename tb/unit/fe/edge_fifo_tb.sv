// Edge FIFO unit bench: random clock ratios, drops, and resets of either side in traffic
`timescale 1ps/1ps

module edge_fifo_tb;

  localparam AGGRESSORS = 6;
  localparam WIDTH      = 8 * AGGRESSORS + 16;
  localparam RUN        = 2'b00;
  localparam STOP       = 2'b01;
  localparam ZERO       = 2'b11;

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

  // clocks and resets
  int  write_half;
  int  read_half;
  bit  wr_clk = 1'b0;
  bit  rd_clk = 1'b0;
  bit  fe_rst_n = 1'b0;
  bit  proc_rst_n = 1'b0;
  wire wr_rst_n;
  wire rd_rst_n;

  initial begin
    #1;
    forever #(write_half) wr_clk = ~wr_clk;
  end

  initial begin
    #2;
    forever #(read_half) rd_clk = ~rd_clk;
  end

  reset_sync u_fe_reset (
    .clk         (wr_clk),
    .reset_in_n  (fe_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (wr_rst_n)
  );

  reset_sync u_proc_reset (
    .clk         (rd_clk),
    .reset_in_n  (proc_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (rd_rst_n)
  );

  // device
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  wire              rd_valid;
  wire [WIDTH-1:0]  rd_data;
  wire [20:0]       rd_drop_count;
  wire              rd_peer_reset;

  edge_fifo #(
    .AGGRESSORS (AGGRESSORS)
  ) dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_drop_count (rd_drop_count),
    .rd_peer_reset (rd_peer_reset)
  );

  // scoreboard
  // An entry carries its number in bits 31:0 and the complement of its low half in bits 47:32.
  localparam MAX_ENTRIES = 4000000;

  byte    entry_fate [];        // 0 offered, 1 accepted, 2 dropped, 3 lost, 4 read
  byte    entry_may_lose [];
  int     offered = 0;
  int     accepted = 0;
  int     dropped = 0;
  int     lost = 0;
  int     read_count = 0;
  int     last_read = -1;
  int     errors = 0;
  int     read_flushes = 0;
  int     peer_resets_seen = 0;
  int     fe_resets = 0;
  int     proc_resets = 0;
  bit     traffic = 1'b0;
  int     write_percent = 100;
  string  test_name;

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) $display("BENCH FAIL at %0t: %s", $time, message);
  endtask

  // writer
  always @(negedge wr_clk) begin
    if (traffic && (next_random() % 100) < write_percent && offered < MAX_ENTRIES) begin
      wr_valid <= 1'b1;
      wr_data  <= WIDTH'({~offered[15:0], offered[31:0]});
      offered  <= offered + 1;
    end else begin
      wr_valid <= 1'b0;
      wr_data  <= {WIDTH{1'b1}};
    end
  end

  // An entry accepted while the read side is stopping may be lost, and so may every
  // accepted entry that is still unread when the read side next leaves RUN.
  int unread_first = 0;

  always @(posedge wr_clk) begin
    if (wr_valid) begin
      automatic int number = int'(wr_data[31:0]);
      if (dut.write_enable) begin
        entry_fate[number] = 1;
        entry_may_lose[number] = (dut.read_state == STOP || dut.read_state == ZERO);
        accepted = accepted + 1;
      end else if (dut.drop) begin
        entry_fate[number] = 2;
        dropped = dropped + 1;
      end else begin
        entry_fate[number] = 3;
        lost = lost + 1;
        if (dut.write_state == RUN && wr_rst_n) fail($sformatf("entry %0d lost while the write side runs", number));
      end
    end
  end

  logic [1:0] read_state_before = RUN;

  always @(posedge rd_clk) begin
    read_state_before <= dut.read_state;
    if (read_state_before == RUN && dut.read_state != RUN) begin
      read_flushes = read_flushes + 1;
      for (int number = unread_first; number < offered; number++) begin
        if (entry_fate[number] == 1) entry_may_lose[number] = 1;
      end
    end
  end

  // reader
  bit read_reset_before_n = 1'b0;
  bit read_reset_acted = 1'b0;
  int read_edges = 0;

  // The reset synchronizer acts at the first edge, so the outputs count from the third.
  always @(posedge rd_clk) begin
    read_edges <= read_edges + 1;
    read_reset_acted <= (read_edges >= 1);
    if (rd_valid && read_reset_acted) begin
      automatic int number = int'(rd_data[31:0]);
      if (rd_data[47:32] != ~rd_data[15:0]) begin
        fail($sformatf("read an entry that was never written: %h", rd_data));
      end else if (number <= last_read) begin
        fail($sformatf("entry %0d read after entry %0d", number, last_read));
      end else if (number >= offered || entry_fate[number] != 1) begin
        fail($sformatf("entry %0d read but not accepted (fate %0d)", number, entry_fate[number]));
      end else begin
        for (int skipped = last_read + 1; skipped < number; skipped++) begin
          if (entry_fate[skipped] == 1 && !entry_may_lose[skipped]) begin
            fail($sformatf("accepted entry %0d skipped without a flush", skipped));
          end
        end
        entry_fate[number] = 4;
        last_read = number;
        read_count = read_count + 1;
        unread_first = number + 1;
      end
    end
    if (rd_valid && read_reset_acted && !read_reset_before_n) fail("read valid after a proc reset edge");
    read_reset_before_n <= rd_rst_n;
  end

  // Every change of the Gray drop count must flip exactly one bit.
  logic [20:0] drop_gray_before;
  bit          drop_gray_known = 1'b0;

  always @(posedge wr_clk) begin
    if (drop_gray_known && dut.drop_count != drop_gray_before && $countones(dut.drop_count ^ drop_gray_before) != 1) begin
      fail($sformatf("drop count stepped from %h to %h", drop_gray_before, dut.drop_count));
    end
    drop_gray_before <= dut.drop_count;
    drop_gray_known  <= 1'b1;
  end

  // The decoded drop count only moves forward, by a few counts at a time.
  logic [20:0] drop_binary_before;
  bit          drop_binary_known = 1'b0;

  always @(posedge rd_clk) begin
    if (drop_binary_known && ((rd_drop_count - drop_binary_before) & 21'h1FFFFF) > read_half / write_half + 3) begin
      fail($sformatf("decoded drop count moved from %0d to %0d", drop_binary_before, rd_drop_count));
    end
    drop_binary_before <= rd_drop_count;
    drop_binary_known  <= traffic;
  end

  // peer reset notice
  bit peer_before = 1'b0;
  bit fe_reset_recent = 1'b0;
  int fe_reset_quiet = 0;

  always @(posedge rd_clk) begin
    if (!fe_rst_n || !wr_rst_n) begin
      fe_reset_recent <= 1'b1;
      fe_reset_quiet  <= 0;
    end else if (fe_reset_quiet < 60) begin
      fe_reset_quiet <= fe_reset_quiet + 1;
    end else begin
      fe_reset_recent <= 1'b0;
    end
    peer_before <= rd_peer_reset;
    if (rd_peer_reset && !peer_before && rd_rst_n) begin
      peer_resets_seen = peer_resets_seen + 1;
      if (!fe_reset_recent && fe_rst_n && wr_rst_n) fail("peer reset notice without an fe reset");
    end
  end

  // stimulus
  bit proc_reset_during = 1'b0;

  always @(posedge rd_clk) begin
    if (!proc_rst_n || !rd_rst_n) proc_reset_during <= 1'b1;
  end

  task automatic settle(int cycles);
    repeat (cycles) @(posedge rd_clk);
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic reset_side(bit fe_side, int length_ps);
    if (fe_side) begin
      int notices_before = peer_resets_seen;
      fe_rst_n = 1'b0;
      fe_resets = fe_resets + 1;
      proc_reset_during = !proc_rst_n || !rd_rst_n;
      #(length_ps);
      fe_rst_n = 1'b1;
      repeat (20) @(posedge rd_clk);
      if (!proc_reset_during && peer_resets_seen == notices_before) fail("fe reset without a peer reset notice");
    end else begin
      proc_rst_n = 1'b0;
      proc_resets = proc_resets + 1;
      #(length_ps);
      proc_rst_n = 1'b1;
    end
  endtask

  // Offered entries drain, then every accepted entry must have been read or lost in a flush.
  task automatic drain_and_check(string where);
    int missing = 0;
    int drop_base;
    traffic = 1'b0;
    settle(60);
    for (int number = 0; number < offered; number++) begin
      if (entry_fate[number] == 1 && !entry_may_lose[number]) missing = missing + 1;
    end
    if (missing != 0) fail($sformatf("%s: %0d accepted entries never read", where, missing));
  endtask

  int drop_start;
  int seed = 1;
  int rounds;

  initial begin
    entry_fate     = new[MAX_ENTRIES];
    entry_may_lose = new[MAX_ENTRIES];
    if (!$value$plusargs("test=%s", test_name)) test_name = "ratio";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 7);
    void'(next_random());
    write_half = pick(450, 1000);
    read_half  = pick(450, 1000);
    void'($value$plusargs("write_half=%d", write_half));
    void'($value$plusargs("read_half=%d", read_half));
    if (test_name == "wrap") begin
      write_half = 470;
      read_half  = 4000;
    end
    $display("test %s seed %0d: write period %0d ps, read period %0d ps", test_name, seed, 2 * write_half, 2 * read_half);

    // power-up with both resets
    #(pick(32000, 50000));
    fe_rst_n   = 1'b1;
    #(pick(0, 3000));
    proc_rst_n = 1'b1;
    settle(40);
    if (dut.write_state != RUN || dut.read_state != RUN) fail("FIFO not running after power-up");
    drop_start = rd_drop_count;
    traffic = 1'b1;

    if (test_name == "ratio") begin
      for (int phase = 0; phase < 8; phase++) begin
        write_percent = (phase % 2 == 0) ? 100 : pick(20, 90);
        settle(pick(200, 800));
      end
    end else if (test_name == "resets") begin
      rounds = 60;
      for (int round = 0; round < rounds; round++) begin
        write_percent = pick(30, 100);
        #(pick(1000, 200000));
        case (next_random() % 5)
          0, 1: reset_side(1'b1, pick(32000, 80000));
          2, 3: reset_side(1'b0, pick(32000, 80000));
          default: begin
            fork
              reset_side(1'b1, pick(32000, 80000));
              begin
                #(pick(0, 20000));
                reset_side(1'b0, pick(32000, 80000));
              end
            join
          end
        endcase
      end
    end else if (test_name == "sweep") begin
      // Start a reset of one side at every picosecond offset within a few write cycles.
      write_percent = 100;
      for (int offset = 0; offset < 8 * write_half; offset = offset + 97) begin
        @(posedge wr_clk);
        #(offset);
        reset_side(offset % 2, 32000);
        settle(30);
      end
    end else if (test_name == "start") begin
      // Both sides in reset, starting from every pair of flush states, as after power-up.
      for (int pair = 0; pair < 16; pair++) begin
        write_percent = 60;
        fe_rst_n   = 1'b0;
        proc_rst_n = 1'b0;
        repeat (3) @(posedge wr_clk);
        // Each side also sees the other's state and a random pointer, as if settled.
        dut.u_write_flush.state = 2'(pair / 4);
        dut.u_read_flush.state  = 2'(pair % 4);
        dut.write_pointer = 5'(next_random());
        dut.read_pointer  = 5'(next_random());
        dut.u_write_sync.stage1 = {dut.u_write_flush.state, dut.write_pointer};
        dut.u_write_sync.stage2 = {dut.u_write_flush.state, dut.write_pointer};
        dut.u_read_sync.stage1  = {dut.u_read_flush.state, dut.read_pointer};
        dut.u_read_sync.stage2  = {dut.u_read_flush.state, dut.read_pointer};
        #(pick(32000, 40000));
        fe_rst_n = 1'b1;
        #(pick(0, 3000));
        proc_rst_n = 1'b1;
        settle(40);
        if (dut.write_state != RUN || dut.read_state != RUN) fail($sformatf("no restart from states %0d and %0d (now %0d, %0d seeing %0d, %0d)", pair / 4, pair % 4, dut.write_state, dut.read_state, dut.read_state_synced, dut.write_state_synced));
        settle(100);
      end
    end else if (test_name == "wrap") begin
      write_percent = 100;
      wait (dropped > 2097200);
      settle(40);
    end

    drain_and_check("end");

    if (test_name == "wrap" && ((rd_drop_count - drop_start) & 21'h1FFFFF) != (dropped & 21'h1FFFFF)) begin
      fail($sformatf("drop count %0d against %0d drops", (rd_drop_count - drop_start) & 21'h1FFFFF, dropped));
    end else if (test_name != "wrap" && ((rd_drop_count - drop_start) & 21'h1FFFFF) != dropped) begin
      fail($sformatf("drop count %0d against %0d drops", (rd_drop_count - drop_start) & 21'h1FFFFF, dropped));
    end
    if (fe_resets > 0 && peer_resets_seen == 0) fail("no peer reset notice");
    if (read_count == 0) fail("nothing read");
    if (test_name == "ratio" && lost != 0) fail("entries lost without a reset");

    $display("offered %0d accepted %0d read %0d dropped %0d lost %0d, resets fe %0d proc %0d, read flushes %0d, peer notices %0d",
             offered, accepted, read_count, dropped, lost, fe_resets, proc_resets, read_flushes, peer_resets_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd20_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
