// Pulse check of the fe/proc clock controller and the host clock switch
`timescale 1ps/1ps
module clock_controller_tb;

  localparam SCAN_HALF_PS = 5000;
  localparam HOST_HALF_PS = 4000;
  localparam SETTLE_PS = 60000;

  integer period_ps;
  integer high_ps;
  integer phases;
  integer phase;
  integer entry;
  integer failures;
  integer fe_rises;
  integer host_rises;
  integer fe_func_start;
  integer fe_scan_start;
  integer host_func_start;
  integer host_scan_start;
  integer rises_start;
  integer sessions;
  time    change_time;
  time    trigger_time;

  reg fe_clk;
  reg host_clk;
  reg scan_clk;
  reg fe_rst_n;
  reg scan_mode;
  reg scan_en;
  reg trigger;
  reg armed;
  wire fe_out;
  wire host_out;

  clock_controller dut (
    .clk             (fe_clk),
    .scan_clk        (scan_clk),
    .rst_n           (fe_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .capture_trigger (trigger),
    .clk_out         (fe_out)
  );

  host_clock_switch host_dut (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_out)
  );

  pulse_monitor fe_monitor (
    .func_clk (fe_clk),
    .scan_clk (scan_clk),
    .clk_out  (fe_out),
    .armed    (armed)
  );

  pulse_monitor host_monitor (
    .func_clk (host_clk),
    .scan_clk (scan_clk),
    .clk_out  (host_out),
    .armed    (armed)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) begin
      period_ps = 941;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 17;
    end
    high_ps = period_ps / 2;
    fe_clk = 1'b0;
    forever begin
      #(period_ps - high_ps);
      fe_clk = 1'b1;
      #(high_ps);
      fe_clk = 1'b0;
    end
  end

  initial begin
    host_clk = 1'b0;
    #1234;
    forever begin
      #(HOST_HALF_PS);
      host_clk = ~host_clk;
    end
  end

  initial begin
    fe_rises = 0;
    host_rises = 0;
  end

  always @(posedge fe_clk) fe_rises = fe_rises + 1;
  always @(posedge host_clk) host_rises = host_rises + 1;

  // checks
  task fail;
    input [8*64-1:0] text;
    begin
      failures = failures + 1;
      $display("FAIL %0s at %0t (period %0d ps, phase %0d ps, entry %0d)", text, $time, period_ps, phase, entry);
    end
  endtask

  task snapshot;
    begin
      fe_func_start = fe_monitor.func_count;
      fe_scan_start = fe_monitor.scan_count;
      host_func_start = host_monitor.func_count;
      host_scan_start = host_monitor.scan_count;
    end
  endtask

  // Counts since the snapshot; a negative value accepts any count.
  task expect_pulses;
    input [8*32-1:0] step;
    input integer fe_func;
    input integer fe_scan;
    input integer host_func;
    input integer host_scan;
    begin
      if ((fe_func >= 0) && (fe_monitor.func_count - fe_func_start != fe_func)) begin
        fail({step, ": fe functional pulses"});
        $display("  %0d against %0d", fe_monitor.func_count - fe_func_start, fe_func);
      end
      if ((fe_scan >= 0) && (fe_monitor.scan_count - fe_scan_start != fe_scan)) begin
        fail({step, ": fe scan pulses"});
        $display("  %0d against %0d", fe_monitor.scan_count - fe_scan_start, fe_scan);
      end
      if ((host_func >= 0) && (host_monitor.func_count - host_func_start != host_func)) begin
        fail({step, ": host functional pulses"});
        $display("  %0d against %0d", host_monitor.func_count - host_func_start, host_func);
      end
      if ((host_scan >= 0) && (host_monitor.scan_count - host_scan_start != host_scan)) begin
        fail({step, ": host scan pulses"});
        $display("  %0d against %0d", host_monitor.scan_count - host_scan_start, host_scan);
      end
    end
  endtask

  // every functional cycle passes, fe and host in turn
  task run_functional;
    input integer cycles;
    begin
      @(negedge fe_clk);
      #10;
      snapshot;
      rises_start = fe_rises;
      repeat (cycles) @(negedge fe_clk);
      #10;
      if (fe_monitor.func_count - fe_func_start != fe_rises - rises_start) begin
        fail("functional: fe cycle lost");
      end
      expect_pulses("functional", -1, 0, -1, 0);
      @(negedge host_clk);
      #10;
      snapshot;
      rises_start = host_rises;
      repeat (4) @(negedge host_clk);
      #10;
      if (host_monitor.func_count - host_func_start != host_rises - rises_start) begin
        fail("functional: host cycle lost");
      end
      expect_pulses("functional", -1, 0, -1, 0);
    end
  endtask

  task scan_pulses;
    input integer count;
    begin
      repeat (count) begin
        #(SCAN_HALF_PS);
        scan_clk = 1'b1;
        #(SCAN_HALF_PS);
        scan_clk = 1'b0;
      end
    end
  endtask

  // scan_mode and scan_en change at the phase after a rising fe_clk edge, with
  // scan_clk low for 60 ns on both sides
  task change;
    input mode;
    input shift;
    begin
      #(SETTLE_PS);
      @(posedge fe_clk);
      #(phase);
      snapshot;
      scan_mode = mode;
      scan_en = shift;
      change_time = $time;
      #(SETTLE_PS);
    end
  endtask

  task enter_stop_check;
    input [8*32-1:0] step;
    begin
      expect_pulses(step, -1, 0, -1, 0);
      if (fe_monitor.func_count - fe_func_start > 4) begin
        fail({step, ": fe gate closed late"});
      end
      if ((fe_monitor.func_count != fe_func_start) && (fe_monitor.last_func_pulse > change_time + 4 * period_ps)) begin
        fail({step, ": fe pulse after the gate closed"});
      end
      if (host_monitor.func_count - host_func_start > 4) begin
        fail({step, ": host gate closed late"});
      end
    end
  endtask

  task shift_check;
    input integer count;
    begin
      snapshot;
      scan_pulses(count);
      #(SCAN_HALF_PS);
      expect_pulses("shift", 0, count, 0, count);
    end
  endtask

  // one trigger pulse of 30 ns with a host capture pulse inside it
  task capture_check;
    begin
      @(posedge fe_clk);
      #(phase);
      snapshot;
      trigger = 1'b1;
      trigger_time = $time;
      #(SCAN_HALF_PS);
      scan_clk = 1'b1;
      #(SCAN_HALF_PS);
      scan_clk = 1'b0;
      #20000;
      trigger = 1'b0;
      #(SETTLE_PS);
      expect_pulses("capture", 2, 0, 0, 1);
      if (fe_monitor.last_func_pulse - fe_monitor.previous_func_pulse != period_ps) begin
        fail("capture: pulses not in consecutive cycles");
      end
      if (fe_monitor.previous_func_pulse > trigger_time + 10 * period_ps) begin
        fail("capture: first pulse later than 10 cycles");
      end
    end
  endtask

  // one scan session, entered and left in the given way
  task session;
    input integer entry_kind;
    input integer exit_kind;
    begin
      if (entry_kind == 0) begin
        change(1'b1, 1'b1);
        enter_stop_check("func to shift");
      end else if (entry_kind == 1) begin
        change(1'b0, 1'b1);
        expect_pulses("scan_en in func", -1, 0, -1, 0);
        if (fe_monitor.func_count - fe_func_start < 60000 / period_ps - 1) begin
          fail("scan_en in func: fe stopped");
        end
        change(1'b1, 1'b1);
        enter_stop_check("func to shift");
      end else begin
        change(1'b1, 1'b0);
        enter_stop_check("func to capture");
        capture_check;
        change(1'b1, 1'b1);
        expect_pulses("capture to shift", 0, 0, 0, 0);
      end
      shift_check(6);

      // a trigger raised in shift gives no pulse
      if (entry_kind == 0) begin
        #(SETTLE_PS);
        snapshot;
        trigger = 1'b1;
        #30000;
        expect_pulses("trigger in shift", 0, 0, 0, 0);
      end
      change(1'b1, 1'b0);
      expect_pulses("shift to capture", 0, 0, 0, 0);
      if (trigger) begin
        trigger = 1'b0;
        #(SETTLE_PS);
        expect_pulses("trigger held into capture", 0, 0, 0, 0);
      end

      capture_check;
      capture_check;

      // a controller reset in capture with the trigger high gives no pulse
      if (entry_kind == 2) begin
        snapshot;
        trigger = 1'b1;
        #(SETTLE_PS);
        expect_pulses("capture before reset", 2, 0, 0, 0);
        snapshot;
        fe_rst_n = 1'b0;
        #32000;
        fe_rst_n = 1'b1;
        #(SETTLE_PS);
        expect_pulses("reset in capture", 0, 0, 0, 0);
        trigger = 1'b0;
        #(SETTLE_PS);
        capture_check;
      end

      change(1'b1, 1'b1);
      expect_pulses("capture to shift", 0, 0, 0, 0);
      shift_check(4);

      if (exit_kind == 0) begin
        change(1'b0, 1'b0);
        expect_pulses("shift to func", -1, 0, -1, 0);
      end else if (exit_kind == 1) begin
        change(1'b0, 1'b1);
        expect_pulses("shift to func", -1, 0, -1, 0);
        run_functional(10);
        change(1'b0, 1'b0);
        expect_pulses("scan_en in func", -1, 0, -1, 0);
      end else begin
        change(1'b1, 1'b0);
        expect_pulses("shift to capture", 0, 0, 0, 0);
        capture_check;
        change(1'b0, 1'b0);
        expect_pulses("capture to func", -1, 0, -1, 0);
      end
      run_functional(20);
      sessions = sessions + 1;
    end
  endtask

  // Entry into shift with scan_clk still running, against the protocol. The
  // scan gates must wait for their status flops, so every pulse stays whole.
  task running_entry;
    input integer offset;
    begin
      #(SETTLE_PS);
      @(posedge fe_clk);
      #(phase);
      fork
        begin
          #(offset);
          repeat (12) begin
            scan_clk = 1'b1;
            #(SCAN_HALF_PS);
            scan_clk = 1'b0;
            #(SCAN_HALF_PS);
          end
        end
        begin
          #20000;
          scan_mode = 1'b1;
          scan_en = 1'b1;
          change_time = $time;
          #60000;
          snapshot;
        end
      join
      expect_pulses("shift entered with scan_clk running", 0, -1, 0, -1);
      change(1'b0, 1'b0);
      expect_pulses("shift to func", -1, 0, -1, 0);
      run_functional(10);
      sessions = sessions + 1;
    end
  endtask

  // sequence
  initial begin
    failures = 0;
    sessions = 0;
    phase = 0;
    entry = 0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    trigger = 1'b0;
    armed = 1'b0;
    fe_rst_n = 1'b0;
    #32000;
    fe_rst_n = 1'b1;
    armed = 1'b1;
    run_functional(20);

    for (phase = 0; phase < period_ps; phase = phase + period_ps / phases + 1) begin
      for (entry = 0; entry < 3; entry = entry + 1) begin
        session(entry, (entry + phase) % 3);
      end
    end

    entry = 3;
    for (phase = 0; phase < period_ps; phase = phase + period_ps / phases + 1) begin
      running_entry((phase * 7919) % (2 * SCAN_HALF_PS));
      running_entry((phase * 3571 + 1234) % (2 * SCAN_HALF_PS));
    end

    failures = failures + fe_monitor.errors + host_monitor.errors;
    $display("period %0d ps: %0d sessions, fe pulses %0d functional and %0d scan, host pulses %0d functional and %0d scan",
             period_ps, sessions, fe_monitor.func_count, fe_monitor.scan_count, host_monitor.func_count, host_monitor.scan_count);
    if (failures == 0) begin
      $display("PULSE CHECK PASS");
    end else begin
      $display("PULSE CHECK FAIL %0d", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000000;
    $display("PULSE CHECK FAIL watchdog");
    $finish;
  end

endmodule
