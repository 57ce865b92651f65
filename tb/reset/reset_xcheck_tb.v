// Four-state check of the outputs and domain clocks after the power-on reset
`timescale 1ps/100fs
module reset_xcheck_tb;

  localparam FE_HALF     = 941;
  localparam HOST_HALF   = 4000;
  localparam RESET_START = 20000;
  localparam RESET_TIME  = 32000;
  localparam RUN_TIME    = 3000000;
  localparam ACK_LIMIT   = 200;

  reg         fe_clk = 1'b0;
  reg         proc_clk = 1'b0;
  reg         host_clk = 1'b0;
  reg         fe_rst_n = 1'b1;
  reg         proc_rst_n = 1'b1;
  reg         host_rst_n = 1'b1;
  reg  [15:0] host_addr = 16'd0;
  reg         host_req = 1'b0;
  wire [7:0]  lane_lock;
  wire [31:0] host_rdata;
  wire        host_ack;
  wire        acq_done;
  wire [7:0]  scan_out;

  reg         checking = 1'b0;
  reg         gate_level;
  integer     unknowns = 0;
  integer     reads = 0;
  integer     failures = 0;
  reg  [31:0] read_data;
  integer     wait_cycles;

  kluang_xce dut (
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
    .host_wdata        (32'd0),
    .host_write        (1'b0),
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

  // clocks: fe at 531 MHz, the slowest, so the minimum reset gives it the fewest cycles
  initial begin
    #113;
    forever #FE_HALF fe_clk = ~fe_clk;
  end

  initial begin
    #251;
    forever begin
      #470 proc_clk = 1'b1;
      #471 proc_clk = 1'b0;
    end
  end

  initial begin
    #1700;
    forever #HOST_HALF host_clk = ~host_clk;
  end

  // unknown bits, sampled between clock edges
  task report;
    input [8*24-1:0] name;
    input            unknown;
    begin
      if (unknown) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $display("X: %0s unknown at %0t", name, $realtime);
        end
      end
    end
  endtask

  // In a netlist scan_out is the last flop of each chain, which may hold data
  // that no reset clears, so only the RTL's constant is checked.
  initial begin
    gate_level = $test$plusargs("gate_level");
    #0.5;
    forever begin
      if (checking) begin
        report("acq_done", ^acq_done === 1'bx);
        report("host_ack", ^host_ack === 1'bx);
        report("host_rdata", ^host_rdata === 1'bx);
        report("lane_lock", ^lane_lock === 1'bx);
        report("scan_out", !gate_level && ^scan_out === 1'bx);
        report("fe_clock", ^dut.fe_clock === 1'bx);
        report("proc_clock", ^dut.proc_clock === 1'bx);
        report("host_clock", ^dut.host_clock === 1'bx);
        if (unknowns >= 20) begin
          $display("reset_xcheck: FAIL, unknown outputs, stopped at %0t", $realtime);
          $finish;
        end
      end
      #10;
    end
  end

  // register read on the host port
  task read;
    input [15:0] address;
    begin
      @(negedge host_clk);
      host_addr = address;
      host_req = 1'b1;
      wait_cycles = 0;
      @(negedge host_clk);
      while (host_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
        wait_cycles = wait_cycles + 1;
        @(negedge host_clk);
      end
      read_data = host_rdata;
      host_req = 1'b0;
      if (host_ack !== 1'b1) begin
        $display("FAIL: no host_ack to the read of 0x%h within %0d host_clk cycles", address, ACK_LIMIT);
        failures = failures + 1;
      end else begin
        reads = reads + 1;
        $display("read 0x%h: 0x%h", address, read_data);
      end
      @(negedge host_clk);
    end
  endtask

  // Resets of the minimum length, asserted together while every register is
  // unknown. Checking starts at the release.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #RESET_START;
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #RESET_TIME;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    checking = 1'b1;

    // a register of each domain
    #200000;
    read(16'h0000);
    if (read_data !== 32'h4B584345) begin
      $display("FAIL: ID reads 0x%h", read_data);
      failures = failures + 1;
    end
    read(16'h0003);
    read(16'h0005);
    read(16'h0007);
    read(16'h0020);

    #(RUN_TIME - $realtime);
    if (unknowns == 0 && failures == 0) begin
      $display("reset_xcheck: PASS, %0d reads, no unknown output from the release to %0t", reads, $realtime);
    end else begin
      $display("reset_xcheck: FAIL, %0d unknown samples, %0d other failures", unknowns, failures);
    end
    $finish;
  end

endmodule
