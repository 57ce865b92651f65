// Register port, configuration loads and resets of the top, with stand-ins for the cores
`timescale 1ps/1ps
module host_port_tb;

  localparam AGGRESSORS = 6;
  localparam LAYOUT_REVISION = 3;
  localparam PARAMS_VALUE = LAYOUT_REVISION * 256 + AGGRESSORS;
  localparam HOST_HALF_PS = 4000;
  localparam RESET_PS = 32000;
  localparam LOCK_PATTERN = 8'hA5;

  integer fe_period;
  integer proc_period;
  integer seed;
  integer failures;
  integer acks;
  integer cycles;
  integer max_remote_cycles;
  integer remote_limit;
  integer loads_before;
  integer count_before;
  integer index;
  integer step;
  integer trial;
  integer kind;
  integer delay;
  reg     checking;
  reg     hold_after_ack;
  reg     aborted;
  reg     finished;
  reg     ack_before;
  reg     expect_unready;
  reg [31:0] result;
  reg [31:0] expected;
  reg [31:0] local_at_ack;
  reg [15:0] address;
  reg [31:0] data;
  reg [127:0] error_pattern;
  time    release_time;
  time    ack_time;
  time    host_reset_time;

  reg fe_clk;
  reg proc_clk;
  reg host_clk;
  reg fe_rst_n;
  reg proc_rst_n;
  reg host_rst_n;
  reg [15:0] host_addr;
  reg [31:0] host_wdata;
  reg        host_write;
  reg        host_req;
  wire [31:0] host_rdata;
  wire        host_ack;
  wire [7:0]  lane_lock;
  wire        acq_done;
  wire [7:0]  scan_out;

  // host register model
  reg [2:0]              model_victim;
  reg [23:0]             model_prbs;
  reg [20:0]             model_limit;
  reg [3*AGGRESSORS-1:0] model_slot_lane;
  reg [6*AGGRESSORS-1:0] model_slot_skew;

  kluang_xce #(
    .AGGRESSORS (AGGRESSORS)
  ) dut (
    .fe_clk            (fe_clk),
    .proc_clk          (proc_clk),
    .host_clk          (host_clk),
    .scan_clk          (1'b0),
    .fe_rst_n          (fe_rst_n),
    .proc_rst_n        (proc_rst_n),
    .host_rst_n        (host_rst_n),
    .lane_data         (256'd0),
    .lane_edge         (40'd0),
    .lane_tie          (64'd0),
    .lane_amp          (64'd0),
    .lane_phase        (48'd0),
    .lane_valid        (8'd0),
    .lane_lock         (lane_lock),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_write        (host_write),
    .host_req          (host_req),
    .host_rdata        (host_rdata),
    .host_ack          (host_ack),
    .acq_arm           (1'b0),
    .acq_stop          (1'b0),
    .acq_done          (acq_done),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_capture_fe   (1'b0),
    .scan_capture_proc (1'b0)
  );

  // clocks
  initial begin
    if (!$value$plusargs("fe_period_ps=%d", fe_period)) begin
      fe_period = 1882;
    end
    if (!$value$plusargs("proc_period_ps=%d", proc_period)) begin
      proc_period = 941;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("remote_limit=%d", remote_limit)) begin
      remote_limit = 12;
    end
    fe_clk = 1'b0;
    #313;
    forever begin
      #(fe_period - fe_period / 2);
      fe_clk = 1'b1;
      #(fe_period / 2);
      fe_clk = 1'b0;
    end
  end

  initial begin
    proc_clk = 1'b0;
    #101;
    forever begin
      #(proc_period - proc_period / 2);
      proc_clk = 1'b1;
      #(proc_period / 2);
      proc_clk = 1'b0;
    end
  end

  initial begin
    host_clk = 1'b0;
    forever begin
      #(HOST_HALF_PS);
      host_clk = ~host_clk;
    end
  end

  // port monitor
  always @(negedge host_clk) begin
    if (checking) begin
      if ((^{host_ack, host_rdata, acq_done, lane_lock, scan_out}) === 1'bx) begin
        fail("unknown port output");
      end
      if (!host_ack && (host_rdata != 32'd0)) begin
        fail("host_rdata not 0 without host_ack");
      end
      if (host_ack && ack_before) begin
        fail("host_ack longer than one cycle");
      end
      if (host_ack && !host_req) begin
        fail("host_ack without a request");
      end
      if (host_ack && !host_rst_n && ($time - host_reset_time > 3 * 2 * HOST_HALF_PS)) begin
        fail("host_ack in host reset");
      end
    end
    ack_before = host_ack;
    if (host_ack) begin
      acks = acks + 1;
    end
  end

  always @(negedge host_rst_n) host_reset_time = $time;

  // A host reset returns the configuration to its defaults under a load that may
  // be in flight, so the stability check of fe's load pauses around it.
  always @(host_rst_n) begin
    if (host_rst_n !== 1'b1) begin
      dut.u_fe_core.check_stability = 1'b0;
    end else begin
      #200000;
      if (host_rst_n === 1'b1) begin
        dut.u_fe_core.check_stability = 1'b1;
      end
    end
  end

  // helpers
  task fail;
    input [8*48-1:0] text;
    begin
      failures = failures + 1;
      $display("FAIL %0s at %0t (step %0d)", text, $time, step);
    end
  endtask

  task check;
    input [8*48-1:0] text;
    input [31:0] got;
    input [31:0] want;
    begin
      if (got !== want) begin
        fail(text);
        $display("  got %h, expected %h", got, want);
      end
    end
  endtask

  task model_reset;
    integer slot;
    begin
      model_victim = 3'd0;
      model_prbs = 24'd0;
      model_limit = 21'h1FFFFF;
      for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
        model_slot_lane[3*slot +: 3] = slot + 1;
        model_slot_skew[6*slot +: 6] = 6'd0;
      end
    end
  endtask

  task model_write;
    input [15:0] where;
    input [31:0] value;
    integer slot;
    begin
      if (where == 16'h0004) model_limit = value[20:0];
      if (where == 16'h0008) model_victim = value[2:0];
      if (where == 16'h0009) model_prbs = value[23:0];
      for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
        if (where == 16'h0010 + slot) begin
          model_slot_lane[3*slot +: 3] = value[2:0];
          model_slot_skew[6*slot +: 6] = value[13:8];
        end
      end
    end
  endtask

  function [31:0] local_value;
    input [15:0] where;
    integer slot;
    begin
      local_value = 32'd0;
      if (where == 16'h0000) local_value = 32'h4B584345;
      if (where == 16'h0001) local_value = PARAMS_VALUE;
      if (where == 16'h0004) local_value = model_limit;
      if (where == 16'h0008) local_value = model_victim;
      if (where == 16'h0009) local_value = model_prbs;
      for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
        if (where == 16'h0010 + slot) begin
          local_value = {18'd0, model_slot_skew[6*slot +: 6], 5'd0, model_slot_lane[3*slot +: 3]};
        end
      end
    end
  endfunction

  function [15:0] unmapped;
    input integer which;
    begin
      if (which < 6) unmapped = 16'h000A + which;
      else if (which < 16) unmapped = 16'h0010 + AGGRESSORS + which - 6;
      else if (which < 24) unmapped = 16'h0028 + which - 16;
      else begin
        case (which)
          24: unmapped = 16'h0030;
          25: unmapped = 16'h0040;
          26: unmapped = 16'h00FF;
          27: unmapped = 16'h0100;
          28: unmapped = 16'h0108;
          29: unmapped = 16'h1008;
          30: unmapped = 16'h1003;
          31: unmapped = 16'h4000;
          32: unmapped = 16'h7FFF;
          33: unmapped = 16'h9000;
          34: unmapped = 16'hA008;
          35: unmapped = 16'hFFFF;
          36: unmapped = 16'h0807;
          37: unmapped = 16'h0120;
          38: unmapped = 16'hC002;
          default: unmapped = 16'h2005;
        endcase
      end
    end
  endfunction

  function is_config;
    input [15:0] where;
    begin
      is_config = (where == 16'h0004) || (where == 16'h0008) || (where == 16'h0009) || ((where >= 16'h0010) && (where < 16'h0010 + AGGRESSORS));
    end
  endfunction

  // One transfer. It ends on host_ack, or without one once host_rst_n is low.
  task access;
    input        write_access;
    input [15:0] where;
    input [31:0] value;
    begin
      @(posedge host_clk);
      #1000;
      host_addr = where;
      host_wdata = value;
      host_write = write_access;
      host_req = 1'b1;
      cycles = 0;
      aborted = 1'b0;
      finished = 1'b0;
      while (!finished && !aborted) begin
        @(negedge host_clk);
        cycles = cycles + 1;
        if (host_ack) begin
          finished = 1'b1;
          ack_time = $time;
          local_at_ack = local_value(where);
        end else if (!host_rst_n) begin
          aborted = 1'b1;
          host_req = 1'b0;
        end else if (cycles > 5000) begin
          fail("no host_ack");
          aborted = 1'b1;
        end
      end
      result = host_rdata;
      if (finished && write_access && (result != 32'd0)) begin
        fail("read data on a write");
      end
      if (finished) begin
        if (write_access && is_config(where)) begin
          model_write(where, value);
        end
        @(posedge host_clk);
        #1000;
        if (hold_after_ack) begin
          @(posedge host_clk);
          #1000;
        end
        host_req = 1'b0;
        host_addr = $random(seed);
        host_wdata = $random(seed);
        host_write = $random(seed);
      end
    end
  endtask

  task read_expect;
    input [15:0] where;
    input [31:0] want;
    input integer most_cycles;
    begin
      access(1'b0, where, 32'd0);
      check("read data", result, want);
      if (cycles > most_cycles) begin
        fail("read too slow");
        $display("  address %h took %0d cycles", where, cycles);
      end
    end
  endtask

  task remote_read_expect;
    input [15:0] where;
    input [31:0] want;
    begin
      read_expect(where, want, remote_limit);
      if (cycles > max_remote_cycles) begin
        max_remote_cycles = cycles;
      end
    end
  endtask

  task check_shadows;
    begin
      check("fe configuration", dut.u_fe_core.shadow, {model_victim, model_slot_lane, model_slot_skew, model_prbs});
      check("fe configuration high", dut.u_fe_core.shadow >> 32, {model_victim, model_slot_lane, model_slot_skew, model_prbs} >> 32);
      check("fe configuration top", dut.u_fe_core.shadow >> 64, {model_victim, model_slot_lane, model_slot_skew, model_prbs} >> 64);
      check("proc edge limit", dut.u_proc_core.edge_limit, model_limit);
      check("proc CONFIG_READY", dut.u_proc_core.config_ready, 1'b1);
    end
  endtask

  task config_write;
    input [15:0] where;
    input [31:0] value;
    begin
      access(1'b1, where, value);
      if (!aborted) begin
        if (cycles <= 2) begin
          fail("configuration write acknowledged before its load");
        end
        check_shadows;
      end
    end
  endtask

  task wait_host;
    input integer count;
    begin
      repeat (count) @(posedge host_clk);
    end
  endtask

  // reset pulses of the minimum length
  task reset_pulse;
    input integer which;
    begin
      if (which == 0) fe_rst_n = 1'b0;
      if (which == 1) proc_rst_n = 1'b0;
      if (which == 2) host_rst_n = 1'b0;
      if (which == 3) begin
        fe_rst_n = 1'b0;
        proc_rst_n = 1'b0;
        host_rst_n = 1'b0;
      end
      #(RESET_PS);
      fe_rst_n = 1'b1;
      proc_rst_n = 1'b1;
      host_rst_n = 1'b1;
      release_time = $time;
      if ((which == 2) || (which == 3)) begin
        model_reset;
      end
    end
  endtask

  // the reset ends at the given phase of host_clk and an access is raised in the next cycle
  task reset_then_access;
    input integer which;
    input integer phase;
    input        write_access;
    input [15:0] where;
    input [31:0] value;
    begin
      @(posedge host_clk);
      #(2 * HOST_HALF_PS - RESET_PS % (2 * HOST_HALF_PS) + phase);
      reset_pulse(which);
      access(write_access, where, value);
      if (ack_time < release_time) begin
        fail("access answered before the reset ended");
      end
    end
  endtask

  // an access that the reset meets after the given delay
  task access_then_reset;
    input integer which;
    input integer wait_ps;
    input        write_access;
    input [15:0] where;
    input [31:0] value;
    begin
      fork
        access(write_access, where, value);
        begin
          @(posedge host_clk);
          #(1000 + wait_ps);
          reset_pulse(which);
        end
      join
    end
  endtask

  task status_expect;
    input [31:0] want;
    begin
      remote_read_expect(16'h0003, want);
    end
  endtask

  task status_clear;
    begin
      access(1'b1, 16'h0003, 32'h00000300);
      status_expect(32'h00000080);
    end
  endtask

  // tests
  task test_registers;
    begin
      step = 1;
      read_expect(16'h0000, 32'h4B584345, 2);
      read_expect(16'h0001, PARAMS_VALUE, 2);
      read_expect(16'h0004, 32'h001FFFFF, 2);
      read_expect(16'h0008, 32'd0, 2);
      read_expect(16'h0009, 32'd0, 2);
      for (step = 0; step < AGGRESSORS; step = step + 1) begin
        read_expect(16'h0010 + step, step + 1, 2);
      end
      step = 2;
      for (index = 0; index < 40; index = index + 1) begin
        address = unmapped(index);
        read_expect(address, 32'd0, 2);
        access(1'b1, address, 32'hFFFFFFFF);
        if (cycles != 2) fail("unmapped write not in 2 cycles");
      end
      access(1'b1, 16'h0000, 32'd0);
      access(1'b1, 16'h0001, 32'd0);
      read_expect(16'h0000, 32'h4B584345, 2);
      read_expect(16'h0001, PARAMS_VALUE, 2);
      check_shadows;

      step = 3;
      status_expect(32'h00000380);
      access(1'b1, 16'h0003, 32'h00000000);
      status_expect(32'h00000380);
      access(1'b1, 16'h0003, 32'h00000100);
      status_expect(32'h00000280);
      access(1'b1, 16'h0003, 32'h00000200);
      status_expect(32'h00000080);
    end
  endtask

  task test_configuration;
    begin
      step = 4;
      loads_before = dut.u_fe_core.loads;
      config_write(16'h0008, 32'hFFFFFFFD);
      read_expect(16'h0008, 32'd5, 2);
      config_write(16'h0009, 32'hFFFAC688);
      read_expect(16'h0009, 32'h00FAC688, 2);
      for (index = 0; index < AGGRESSORS; index = index + 1) begin
        data = $random(seed);
        config_write(16'h0010 + index, data);
        read_expect(16'h0010 + index, {18'd0, data[13:8], 5'd0, data[2:0]}, 2);
        if (cycles > max_remote_cycles) max_remote_cycles = cycles;
      end
      if (dut.u_fe_core.loads != loads_before + 2 + AGGRESSORS) begin
        fail("one fe load for each write");
      end
      loads_before = dut.u_proc_core.loads;
      config_write(16'h0004, 32'hFFE12345);
      read_expect(16'h0004, 32'h00012345, 2);
      if (dut.u_proc_core.loads != loads_before + 1) begin
        fail("one proc load for the edge limit");
      end
      config_write(16'h0004, 32'h00000000);
      config_write(16'h0004, 32'h000003E8);
    end
  endtask

  task test_fe_reads;
    begin
      step = 5;
      dut.u_fe_core.lock_pattern = LOCK_PATTERN;
      error_pattern = {$random(seed), $random(seed), $random(seed), $random(seed)};
      dut.u_fe_core.error_pattern = error_pattern;
      wait_host(4);
      remote_read_expect(16'h0007, LOCK_PATTERN);
      for (index = 0; index < 8; index = index + 1) begin
        remote_read_expect(16'h0020 + index, error_pattern[16*index +: 16]);
      end
      access(1'b1, 16'h0007, 32'hFFFFFFFF);
      access(1'b1, 16'h0023, 32'hFFFFFFFF);
      remote_read_expect(16'h0007, LOCK_PATTERN);
      remote_read_expect(16'h0023, error_pattern[48 +: 16]);
    end
  endtask

  task test_proc;
    begin
      step = 6;
      count_before = dut.u_proc_core.arms;
      access(1'b1, 16'h0002, 32'h00000001);
      if (dut.u_proc_core.arms != count_before + 1) fail("CTRL.ARM not forwarded");
      count_before = dut.u_proc_core.stops;
      access(1'b1, 16'h0002, 32'h00000002);
      if (dut.u_proc_core.stops != count_before + 1) fail("CTRL.STOP not forwarded");
      remote_read_expect(16'h0002, 32'd0);
      remote_read_expect(16'h0005, 32'h000ABCDE);
      remote_read_expect(16'h0006, 32'h00012345);
      for (kind = 0; kind <= 8; kind = kind + 4) begin
        dut.u_proc_core.latency = kind;
        for (index = 0; index < 4; index = index + 1) begin
          address = 16'h8000 | ($random(seed) & 16'h0FFE);
          if (index == 0) address = 16'h8000;
          if (index == 1) address = 16'h8FFE;
          remote_read_expect(address, dut.u_proc_core.bin_low(address));
          remote_read_expect(address | 16'h0001, dut.u_proc_core.bin_high(address));
        end
      end
      dut.u_proc_core.latency = 5;
      access(1'b1, 16'h0005, 32'hFFFFFFFF);
      remote_read_expect(16'h0005, 32'h000ABCDE);
    end
  endtask

  task test_handshake;
    begin
      step = 7;
      hold_after_ack = 1'b1;
      count_before = acks;
      read_expect(16'h0000, 32'h4B584345, 2);
      count_before = dut.u_proc_core.arms;
      access(1'b1, 16'h0002, 32'h00000001);
      read_expect(16'h0008, model_victim, 2);
      hold_after_ack = 1'b0;
      wait_host(4);
      if (dut.u_proc_core.arms != count_before + 1) fail("held request taken as new");
      count_before = acks;
      read_expect(16'h0001, PARAMS_VALUE, 2);
      read_expect(16'h0001, PARAMS_VALUE, 2);
      wait_host(4);
      if (acks != count_before + 2) fail("acknowledge count");
    end
  endtask

  task test_fe_reset;
    begin
      for (step = 100; step < 116; step = step + 1) begin
        delay = (step % 16) * 500;
        config_write(16'h0008, step);

        // alone, then read and clear the notice
        loads_before = dut.u_fe_core.loads;
        reset_then_access(0, delay, 1'b0, 16'h0007, 32'd0);
        check("lock after fe reset", result, 32'd0);
        if (dut.u_fe_core.loads <= loads_before) fail("configuration not sent again to fe");
        wait_host(2);
        check_shadows;
        status_expect(32'h00000180);
        access(1'b1, 16'h0003, 32'h00000100);
        status_expect(32'h00000080);

        // accesses in the first cycle after the reset
        reset_then_access(0, delay, 1'b1, 16'h0009, {step, step});
        check_shadows;
        reset_then_access(0, delay, 1'b0, 16'h0020 + step % 8, 32'd0);
        check("errors after fe reset", result, 32'd0);
        reset_then_access(0, delay, 1'b0, 16'h0005, 32'd0);
        check("proc read across fe reset", result, 32'h000ABCDE);
        reset_then_access(0, delay, 1'b0, 16'h0010 + step % AGGRESSORS, 32'd0);
        check("host read after fe reset", result, local_value(16'h0010 + step % AGGRESSORS));

        // resets that meet a transfer
        wait_host(40);
        access_then_reset(0, delay * 3, 1'b0, 16'h0007, 32'd0);
        if ((result != 32'd0) && (result != LOCK_PATTERN)) fail("lock read across fe reset");
        wait_host(40);
        access_then_reset(0, delay * 3, 1'b1, 16'h0010 + step % AGGRESSORS, {step, step});
        check_shadows;
        wait_host(40);
        access_then_reset(0, delay * 3, 1'b1, 16'h0004, step * 3);
        check_shadows;
        access(1'b1, 16'h0003, 32'h00000100);
        status_expect(32'h00000080);
      end
    end
  endtask

  task test_proc_reset;
    begin
      for (step = 200; step < 216; step = step + 1) begin
        delay = (step % 16) * 500;
        config_write(16'h0004, step);

        loads_before = dut.u_proc_core.loads;
        reset_then_access(1, delay, 1'b0, 16'h0003, 32'd0);
        check("STATUS after proc reset", result, 32'h00000280);
        if (dut.u_proc_core.loads <= loads_before) fail("configuration not sent again to proc");
        check_shadows;
        access(1'b1, 16'h0003, 32'h00000200);
        status_expect(32'h00000080);

        reset_then_access(1, delay, 1'b1, 16'h0004, step + 1);
        check_shadows;
        reset_then_access(1, delay, 1'b1, 16'h0008, step);
        check_shadows;
        reset_then_access(1, delay, 1'b0, 16'h8000 + step * 2, 32'd0);
        check("bin after proc reset", result, dut.u_proc_core.bin_low(16'h8000 + step * 2));
        reset_then_access(1, delay, 1'b0, 16'h0007, 32'd0);
        check("fe read across proc reset", result, LOCK_PATTERN);
        count_before = dut.u_proc_core.arms;
        reset_then_access(1, delay, 1'b1, 16'h0002, 32'h00000001);
        if (dut.u_proc_core.arms != count_before + 1) fail("arm after proc reset");

        // resets that meet a transfer, with a slow bin read
        dut.u_proc_core.latency = 30;
        wait_host(40);
        access_then_reset(1, delay * 3, 1'b0, 16'h8100 + step * 2, 32'd0);
        check("bin read across proc reset", result, dut.u_proc_core.bin_low(16'h8100 + step * 2));
        dut.u_proc_core.latency = 5;
        wait_host(40);
        access_then_reset(1, delay * 3, 1'b1, 16'h0002, 32'h00000002);
        wait_host(40);
        access_then_reset(1, delay * 3, 1'b1, 16'h0009, step);
        check_shadows;
        access(1'b1, 16'h0003, 32'h00000200);
        status_expect(32'h00000080);
      end
      if (dut.u_proc_core.unready_requests != 0) fail("proc request before its configuration");
    end
  endtask

  task test_host_reset;
    begin
      for (step = 300; step < 316; step = step + 1) begin
        delay = (step % 16) * 500;
        config_write(16'h0008, 32'd7);
        config_write(16'h0004, 32'd99);
        config_write(16'h0011, 32'h00003F02);
        reset_pulse(0);
        wait_host(10);
        reset_pulse(1);
        wait_host(10);

        count_before = dut.u_proc_core.host_reset_cycles;
        reset_then_access(2, delay, 1'b0, 16'h0000, 32'd0);
        check("ID after host reset", result, 32'h4B584345);
        if (dut.u_proc_core.host_reset_cycles == count_before) fail("proc not told of the host reset");
        status_expect(32'h00000080);
        read_expect(16'h0008, 32'd0, 2);
        read_expect(16'h0004, 32'h001FFFFF, 2);
        read_expect(16'h0011, 32'd2, 2);
        check_shadows;

        count_before = dut.u_proc_core.arms;
        reset_then_access(2, delay, 1'b1, 16'h0002, 32'h00000001);
        if (dut.u_proc_core.arms != count_before + 1) fail("arm after host reset");
        reset_then_access(2, delay, 1'b1, 16'h0012, 32'h00001A05);
        check_shadows;
        reset_then_access(2, delay, 1'b0, 16'h0003, 32'd0);
        check("STATUS after host reset", result, 32'h00000080);
        reset_then_access(2, delay, 1'b0, 16'h0021, 32'd0);
        check("fe read after host reset", result, error_pattern[16 +: 16]);

        // resets that meet a transfer
        // the bin read outlives the host reset, so the next request meets it in proc
        dut.u_proc_core.latency = 150;
        access_then_reset(2, delay * 3, 1'b0, 16'h8200 + step * 2, 32'd0);
        dut.u_proc_core.latency = 5;
        read_expect(16'h8300 + step * 2, dut.u_proc_core.bin_low(16'h8300 + step * 2), 5 * remote_limit);
        remote_read_expect(16'h8301 + step * 2, dut.u_proc_core.bin_high(16'h8300 + step * 2));
        access_then_reset(2, delay * 3, 1'b1, 16'h0009, 32'h00123456);
        config_write(16'h0013, 32'h00002004);
        access_then_reset(2, delay * 3, 1'b0, 16'h0027, 32'd0);
        remote_read_expect(16'h0027, error_pattern[112 +: 16]);
        status_expect(32'h00000080);
      end
      if (dut.u_proc_core.unready_requests != 0) fail("proc request before its configuration");
    end
  endtask

  task test_all_resets;
    begin
      for (step = 400; step < 408; step = step + 1) begin
        delay = (step % 8) * 1000;
        config_write(16'h0009, 32'h00777777);
        reset_then_access(3, delay, 1'b0, 16'h0003, 32'd0);
        if ((result & 32'hFFFFFCFF) != 32'h00000080) fail("STATUS after all resets");
        check_shadows;
        read_expect(16'h0009, 32'd0, 2);
        status_clear;
      end
    end
  endtask

  // random accesses with resets of random domains at random times
  task test_random;
    begin
      for (trial = 0; trial < 300; trial = trial + 1) begin
        step = 500 + trial;
        kind = {$random(seed)} % 8;
        address = 16'h0000;
        if (kind == 0) address = 16'h0007;
        if (kind == 1) address = 16'h0020 + {$random(seed)} % 8;
        if (kind == 2) address = 16'h8000 | ({$random(seed)} & 16'h0FFE);
        if (kind == 3) address = 16'h0005;
        if (kind == 4) address = 16'h0008;
        if (kind == 5) address = 16'h0004;
        if (kind == 6) address = 16'h0010 + {$random(seed)} % AGGRESSORS;
        if (kind == 7) address = 16'h0002;
        data = $random(seed);
        dut.u_proc_core.latency = {$random(seed)} % 20;
        if ((kind >= 4) && ({$random(seed)} % 2 == 0)) begin
          access_then_reset({$random(seed)} % 4, {$random(seed)} % 20000, 1'b1, address, data);
        end else begin
          access_then_reset({$random(seed)} % 4, {$random(seed)} % 20000, 1'b0, address, data);
          if (!aborted) begin
            expected = local_at_ack;
            if (kind == 0) expected = LOCK_PATTERN;
            if (kind == 1) expected = error_pattern[16*(address - 16'h0020) +: 16];
            if (kind == 2) expected = dut.u_proc_core.bin_low(address);
            if (kind == 3) expected = 32'h000ABCDE;
            if (kind == 7) expected = 32'd0;
            if (((kind == 0) || (kind == 1)) && (result == 32'd0)) expected = 32'd0;
            check("read across a random reset", result, expected);
          end
        end
        wait_host(30);
        if (!aborted && (host_rst_n === 1'b1)) begin
          check_shadows;
        end
      end
      wait_host(30);
      check_shadows;
    end
  endtask

  // sequence
  initial begin
    failures = 0;
    acks = 0;
    max_remote_cycles = 0;
    step = 0;
    checking = 1'b0;
    hold_after_ack = 1'b0;
    ack_before = 1'b0;
    host_reset_time = 0;
    host_req = 1'b0;
    host_addr = 16'd0;
    host_wdata = 32'd0;
    host_write = 1'b0;
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    error_pattern = 128'd0;
    model_reset;
    #100000;
    host_rst_n = 1'b1;
    #100000;
    checking = 1'b1;
    #100000;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    #1000000;

    test_registers;
    test_configuration;
    test_fe_reads;
    test_proc;
    test_handshake;
    test_fe_reset;
    test_proc_reset;
    test_host_reset;
    test_all_resets;
    test_random;

    if (dut.u_proc_core.unready_requests != 0) fail("proc request before its configuration");
    failures = failures + dut.u_fe_core.errors + dut.u_proc_core.errors;
    $display("host port: %0d acknowledges, slowest fe or proc transfer %0d host_clk cycles, fe loads %0d, proc loads %0d, proc requests %0d",
             acks, max_remote_cycles, dut.u_fe_core.loads, dut.u_proc_core.loads, dut.u_proc_core.requests);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
