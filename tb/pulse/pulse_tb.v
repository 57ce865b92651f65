// Pulse check of the three clock controllers through the top's ports, on the RTL or a netlist
`timescale 1ps/1ps
module pulse_tb;

  localparam SCAN_HALF_PS = 5000;
  localparam SETTLE_PS = 60000;
  localparam PROC_OFFSET_PS = 377;
  localparam HOST_OFFSET_PS = 1234;
  localparam MAX_FAILURES = 20;

  integer fe_period_ps;
  integer proc_period_ps;
  integer host_period_ps;
  integer reference_period_ps;
  integer phases;
  integer phase;
  integer entry;
  integer failures;
  integer sessions;
  integer fe_rises;
  integer proc_rises;
  integer host_rises;
  integer fe_func_start;
  integer fe_scan_start;
  integer proc_func_start;
  integer proc_scan_start;
  integer host_func_start;
  integer host_scan_start;
  integer fe_window_pulses;
  integer fe_window_rises;
  integer proc_window_pulses;
  integer proc_window_rises;
  integer host_window_pulses;
  integer host_window_rises;
  time    change_time;
  time    trigger_time;
  reg [8*8-1:0] reference;
  reg     settings_read;

  reg fe_clk;
  reg proc_clk;
  reg host_clk;
  reg scan_clk;
  reg fe_rst_n;
  reg proc_rst_n;
  reg host_rst_n;
  reg scan_mode;
  reg scan_en;
  reg capture_fe;
  reg capture_proc;
  reg armed;
  wire fe_out;
  wire proc_out;
  wire host_out;

  kluang_xce dut (
    .fe_clk            (fe_clk),
    .proc_clk          (proc_clk),
    .host_clk          (host_clk),
    .scan_clk          (scan_clk),
    .fe_rst_n          (fe_rst_n),
    .proc_rst_n        (proc_rst_n),
    .host_rst_n        (host_rst_n),
    .lane_data         (256'd0),
    .lane_edge         (40'd0),
    .lane_tie          (64'd0),
    .lane_amp          (64'd0),
    .lane_phase        (48'd0),
    .lane_valid        (8'd0),
    .lane_lock         (),
    .host_addr         (16'd0),
    .host_wdata        (32'd0),
    .host_write        (1'b0),
    .host_req          (1'b0),
    .host_rdata        (),
    .host_ack          (),
    .acq_arm           (1'b0),
    .acq_stop          (1'b0),
    .acq_done          (),
    .scan_in           (8'd0),
    .scan_out          (),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_capture_fe   (capture_fe),
    .scan_capture_proc (capture_proc)
  );

  // Each controller is watched at its OR's output pin. The script writes the
  // hierarchical paths, which differ between the RTL and a flat netlist.
  `include "pulse_probes.vh"

  pulse_monitor fe_monitor (
    .func_clk (fe_clk),
    .scan_clk (scan_clk),
    .clk_out  (fe_out),
    .armed    (armed)
  );

  pulse_monitor proc_monitor (
    .func_clk (proc_clk),
    .scan_clk (scan_clk),
    .clk_out  (proc_out),
    .armed    (armed)
  );

  pulse_monitor host_monitor (
    .func_clk (host_clk),
    .scan_clk (scan_clk),
    .clk_out  (host_out),
    .armed    (armed)
  );

  // settings
  initial begin
    settings_read = 1'b0;
    if (!$value$plusargs("fe_period_ps=%d", fe_period_ps)) begin
      fe_period_ps = 941;
    end
    if (!$value$plusargs("proc_period_ps=%d", proc_period_ps)) begin
      proc_period_ps = 941;
    end
    if (!$value$plusargs("host_period_ps=%d", host_period_ps)) begin
      host_period_ps = 8000;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 17;
    end
    if (!$value$plusargs("reference=%s", reference)) begin
      reference = "fe";
    end
    if (reference == "fe") begin
      reference_period_ps = fe_period_ps;
    end else if (reference == "proc") begin
      reference_period_ps = proc_period_ps;
    end else if (reference == "host") begin
      reference_period_ps = host_period_ps;
    end else begin
      $display("PULSE CHECK ERROR unknown reference clock %0s", reference);
      $finish;
    end
    settings_read = 1'b1;
  end

  // clocks
  initial begin
    fe_clk = 1'b0;
    wait (settings_read);
    forever begin
      #(fe_period_ps - fe_period_ps / 2);
      fe_clk = 1'b1;
      #(fe_period_ps / 2);
      fe_clk = 1'b0;
    end
  end

  initial begin
    proc_clk = 1'b0;
    wait (settings_read);
    #(PROC_OFFSET_PS);
    forever begin
      #(proc_period_ps - proc_period_ps / 2);
      proc_clk = 1'b1;
      #(proc_period_ps / 2);
      proc_clk = 1'b0;
    end
  end

  initial begin
    host_clk = 1'b0;
    wait (settings_read);
    #(HOST_OFFSET_PS);
    forever begin
      #(host_period_ps - host_period_ps / 2);
      host_clk = 1'b1;
      #(host_period_ps / 2);
      host_clk = 1'b0;
    end
  end

  initial begin
    fe_rises = 0;
    proc_rises = 0;
    host_rises = 0;
  end

  always @(posedge fe_clk) fe_rises = fe_rises + 1;
  always @(posedge proc_clk) proc_rises = proc_rises + 1;
  always @(posedge host_clk) host_rises = host_rises + 1;

  // A broken controller fails in every session, so the run ends early.
  always @(fe_monitor.errors or proc_monitor.errors or host_monitor.errors) begin
    if (failures + fe_monitor.errors + proc_monitor.errors + host_monitor.errors >= MAX_FAILURES) begin
      finish_run;
    end
  end

  // checks
  task fail;
    input [8*40-1:0] step;
    input [8*48-1:0] text;
    begin
      failures = failures + 1;
      $display("FAIL %0s: %0s at %0t (reference %0s, phase %0d ps, entry %0d)", step, text, $time, reference, phase, entry);
      if (failures + fe_monitor.errors + proc_monitor.errors + host_monitor.errors >= MAX_FAILURES) begin
        finish_run;
      end
    end
  endtask

  task snapshot;
    begin
      fe_func_start = fe_monitor.func_count;
      fe_scan_start = fe_monitor.scan_count;
      proc_func_start = proc_monitor.func_count;
      proc_scan_start = proc_monitor.scan_count;
      host_func_start = host_monitor.func_count;
      host_scan_start = host_monitor.scan_count;
    end
  endtask

  task expect_count;
    input [8*40-1:0] step;
    input [8*48-1:0] text;
    input integer seen;
    input integer expected;
    begin
      if ((expected >= 0) && (seen != expected)) begin
        fail(step, text);
        $display("  %0d against %0d", seen, expected);
      end
    end
  endtask

  // Counts since the snapshot; a negative value accepts any count.
  task expect_pulses;
    input [8*40-1:0] step;
    input integer fe_func;
    input integer fe_scan;
    input integer proc_func;
    input integer proc_scan;
    input integer host_func;
    input integer host_scan;
    begin
      expect_count(step, "fe functional pulses", fe_monitor.func_count - fe_func_start, fe_func);
      expect_count(step, "fe scan pulses", fe_monitor.scan_count - fe_scan_start, fe_scan);
      expect_count(step, "proc functional pulses", proc_monitor.func_count - proc_func_start, proc_func);
      expect_count(step, "proc scan pulses", proc_monitor.scan_count - proc_scan_start, proc_scan);
      expect_count(step, "host functional pulses", host_monitor.func_count - host_func_start, host_func);
      expect_count(step, "host scan pulses", host_monitor.scan_count - host_scan_start, host_scan);
    end
  endtask

  task wait_reference;
    begin
      if (reference == "fe") begin
        @(posedge fe_clk);
      end else if (reference == "proc") begin
        @(posedge proc_clk);
      end else begin
        @(posedge host_clk);
      end
    end
  endtask

  // Every functional cycle passes. Each clock is counted between two of its own
  // falling edges, so no pulse straddles a window's end.
  task run_functional;
    input integer cycles;
    begin
      snapshot;
      fork
        begin
          @(negedge fe_clk);
          #10;
          fe_window_pulses = fe_monitor.func_count;
          fe_window_rises = fe_rises;
          repeat (cycles) @(negedge fe_clk);
          #10;
          if (fe_monitor.func_count - fe_window_pulses != fe_rises - fe_window_rises) begin
            fail("functional", "fe cycle lost");
          end
        end
        begin
          @(negedge proc_clk);
          #10;
          proc_window_pulses = proc_monitor.func_count;
          proc_window_rises = proc_rises;
          repeat (cycles) @(negedge proc_clk);
          #10;
          if (proc_monitor.func_count - proc_window_pulses != proc_rises - proc_window_rises) begin
            fail("functional", "proc cycle lost");
          end
        end
        begin
          @(negedge host_clk);
          #10;
          host_window_pulses = host_monitor.func_count;
          host_window_rises = host_rises;
          repeat (4) @(negedge host_clk);
          #10;
          if (host_monitor.func_count - host_window_pulses != host_rises - host_window_rises) begin
            fail("functional", "host cycle lost");
          end
        end
      join
      expect_pulses("functional", -1, 0, -1, 0, -1, 0);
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

  // scan_mode and scan_en change at the phase after a rising edge of the reference
  // clock, with scan_clk low for 60 ns on both sides
  task change;
    input mode;
    input shift;
    begin
      #(SETTLE_PS);
      wait_reference;
      #(phase);
      snapshot;
      scan_mode = mode;
      scan_en = shift;
      change_time = $time;
      #(SETTLE_PS);
    end
  endtask

  task check_closed;
    input [8*40-1:0] step;
    input [8*48-1:0] late_text;
    input [8*48-1:0] after_text;
    input integer pulses;
    input [63:0] last_pulse;
    input integer period;
    begin
      if (pulses > 4) begin
        fail(step, late_text);
      end
      if ((pulses > 0) && (last_pulse > change_time + 4 * period)) begin
        fail(step, after_text);
      end
    end
  endtask

  task enter_stop_check;
    input [8*40-1:0] step;
    begin
      expect_pulses(step, -1, 0, -1, 0, -1, 0);
      check_closed(step, "fe gate closed late", "fe pulse after the gate closed",
                   fe_monitor.func_count - fe_func_start, fe_monitor.last_func_pulse, fe_period_ps);
      check_closed(step, "proc gate closed late", "proc pulse after the gate closed",
                   proc_monitor.func_count - proc_func_start, proc_monitor.last_func_pulse, proc_period_ps);
      check_closed(step, "host gate closed late", "host pulse after the gate closed",
                   host_monitor.func_count - host_func_start, host_monitor.last_func_pulse, host_period_ps);
    end
  endtask

  task shift_check;
    input integer count;
    begin
      snapshot;
      scan_pulses(count);
      #(SCAN_HALF_PS);
      expect_pulses("shift", 0, count, 0, count, 0, count);
    end
  endtask

  task check_pair;
    input [8*48-1:0] spacing_text;
    input [8*48-1:0] late_text;
    input [63:0] last_pulse;
    input [63:0] previous_pulse;
    input integer period;
    begin
      if (last_pulse - previous_pulse != period) begin
        fail("capture", spacing_text);
      end
      if (previous_pulse > trigger_time + 10 * period) begin
        fail("capture", late_text);
      end
    end
  endtask

  // One trigger pulse of 30 ns with a host capture pulse inside it. which: 1 fe,
  // 2 proc, 3 both.
  task capture_check;
    input integer which;
    begin
      wait_reference;
      #(phase);
      snapshot;
      capture_fe = (which & 1) != 0;
      capture_proc = (which & 2) != 0;
      trigger_time = $time;
      #(SCAN_HALF_PS);
      scan_clk = 1'b1;
      #(SCAN_HALF_PS);
      scan_clk = 1'b0;
      #20000;
      capture_fe = 1'b0;
      capture_proc = 1'b0;
      #(SETTLE_PS);
      expect_pulses("capture", (which & 1) ? 2 : 0, 0, (which & 2) ? 2 : 0, 0, 0, 1);
      if (which & 1) begin
        check_pair("fe pulses not in consecutive cycles", "fe first pulse later than 10 cycles",
                   fe_monitor.last_func_pulse, fe_monitor.previous_func_pulse, fe_period_ps);
      end
      if (which & 2) begin
        check_pair("proc pulses not in consecutive cycles", "proc first pulse later than 10 cycles",
                   proc_monitor.last_func_pulse, proc_monitor.previous_func_pulse, proc_period_ps);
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
        expect_pulses("scan_en in func", -1, 0, -1, 0, -1, 0);
        if (fe_monitor.func_count - fe_func_start < SETTLE_PS / fe_period_ps - 1) begin
          fail("scan_en in func", "fe stopped");
        end
        if (proc_monitor.func_count - proc_func_start < SETTLE_PS / proc_period_ps - 1) begin
          fail("scan_en in func", "proc stopped");
        end
        if (host_monitor.func_count - host_func_start < SETTLE_PS / host_period_ps - 1) begin
          fail("scan_en in func", "host stopped");
        end
        change(1'b1, 1'b1);
        enter_stop_check("func to shift");
      end else begin
        change(1'b1, 1'b0);
        enter_stop_check("func to capture");
        capture_check(3);
        change(1'b1, 1'b1);
        expect_pulses("capture to shift", 0, 0, 0, 0, 0, 0);
      end
      shift_check(6);

      // triggers raised in shift give no pulse
      if (entry_kind == 0) begin
        #(SETTLE_PS);
        snapshot;
        capture_fe = 1'b1;
        capture_proc = 1'b1;
        #30000;
        expect_pulses("triggers in shift", 0, 0, 0, 0, 0, 0);
      end
      change(1'b1, 1'b0);
      expect_pulses("shift to capture", 0, 0, 0, 0, 0, 0);
      if (capture_fe || capture_proc) begin
        capture_fe = 1'b0;
        capture_proc = 1'b0;
        #(SETTLE_PS);
        expect_pulses("triggers held into capture", 0, 0, 0, 0, 0, 0);
      end

      capture_check(1);
      capture_check(2);

      // resets in capture with the triggers high give no pulse
      if (entry_kind == 2) begin
        snapshot;
        capture_fe = 1'b1;
        capture_proc = 1'b1;
        #(SETTLE_PS);
        expect_pulses("capture before reset", 2, 0, 2, 0, 0, 0);
        snapshot;
        fe_rst_n = 1'b0;
        proc_rst_n = 1'b0;
        host_rst_n = 1'b0;
        #32000;
        fe_rst_n = 1'b1;
        proc_rst_n = 1'b1;
        host_rst_n = 1'b1;
        #(SETTLE_PS);
        expect_pulses("reset in capture", 0, 0, 0, 0, 0, 0);
        capture_fe = 1'b0;
        capture_proc = 1'b0;
        #(SETTLE_PS);
        capture_check(3);
      end

      change(1'b1, 1'b1);
      expect_pulses("capture to shift", 0, 0, 0, 0, 0, 0);
      shift_check(4);

      if (exit_kind == 0) begin
        change(1'b0, 1'b0);
        expect_pulses("shift to func", -1, 0, -1, 0, -1, 0);
      end else if (exit_kind == 1) begin
        change(1'b0, 1'b1);
        expect_pulses("shift to func", -1, 0, -1, 0, -1, 0);
        run_functional(10);
        change(1'b0, 1'b0);
        expect_pulses("scan_en in func", -1, 0, -1, 0, -1, 0);
      end else begin
        change(1'b1, 1'b0);
        expect_pulses("shift to capture", 0, 0, 0, 0, 0, 0);
        capture_check(3);
        change(1'b0, 1'b0);
        expect_pulses("capture to func", -1, 0, -1, 0, -1, 0);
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
      wait_reference;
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
      expect_pulses("shift entered with scan_clk running", 0, -1, 0, -1, 0, -1);
      change(1'b0, 1'b0);
      expect_pulses("shift to func", -1, 0, -1, 0, -1, 0);
      run_functional(10);
      sessions = sessions + 1;
    end
  endtask

  task report_monitor;
    input [8*8-1:0] name;
    input integer func_count;
    input integer func_width_min;
    input integer func_width_max;
    input integer scan_count;
    input integer scan_width_min;
    input integer scan_width_max;
    begin
      $display("  %0s: %0d functional pulses of %0d to %0d ps, %0d scan pulses of %0d to %0d ps",
               name, func_count, func_width_min, func_width_max, scan_count, scan_width_min, scan_width_max);
    end
  endtask

  task finish_run;
    begin
      failures = failures + fe_monitor.errors + proc_monitor.errors + host_monitor.errors;
      $display("reference %0s, periods fe %0d proc %0d host %0d ps: %0d sessions",
               reference, fe_period_ps, proc_period_ps, host_period_ps, sessions);
      report_monitor("fe", fe_monitor.func_count, fe_monitor.func_width_min, fe_monitor.func_width_max,
                     fe_monitor.scan_count, fe_monitor.scan_width_min, fe_monitor.scan_width_max);
      report_monitor("proc", proc_monitor.func_count, proc_monitor.func_width_min, proc_monitor.func_width_max,
                     proc_monitor.scan_count, proc_monitor.scan_width_min, proc_monitor.scan_width_max);
      report_monitor("host", host_monitor.func_count, host_monitor.func_width_min, host_monitor.func_width_max,
                     host_monitor.scan_count, host_monitor.scan_width_min, host_monitor.scan_width_max);
      if (failures == 0) begin
        $display("PULSE CHECK PASS");
      end else begin
        $display("PULSE CHECK FAIL %0d", failures);
      end
      $finish;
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
    capture_fe = 1'b0;
    capture_proc = 1'b0;
    armed = 1'b0;
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    wait (settings_read);
    #32000;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    armed = 1'b1;
    run_functional(20);

    for (phase = 0; phase < reference_period_ps; phase = phase + reference_period_ps / phases + 1) begin
      for (entry = 0; entry < 3; entry = entry + 1) begin
        session(entry, (entry + phase) % 3);
      end
      $display("phase %0d ps done at %0t", phase, $time);
      $fflush;
    end

    entry = 3;
    for (phase = 0; phase < reference_period_ps; phase = phase + reference_period_ps / phases + 1) begin
      running_entry((phase * 7919) % (2 * SCAN_HALF_PS));
      running_entry((phase * 3571 + 1234) % (2 * SCAN_HALF_PS));
    end

    finish_run;
  end

  // Simulated time, not wall time: the sequence needs well under 1 ms.
  initial begin
    #1000000000;
    $display("PULSE CHECK ERROR watchdog");
    $finish;
  end

endmodule
