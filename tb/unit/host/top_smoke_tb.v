// Four-state smoke run of the top with the real cores: no unknown clock or port output after reset
`timescale 1ps/1ps
module top_smoke_tb;

  integer failures;
  integer cycles;
  reg     checking;
  reg [31:0] result;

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
    fe_clk = 1'b0;
    forever #941 fe_clk = ~fe_clk;
  end

  initial begin
    proc_clk = 1'b0;
    #200;
    forever begin
      #470;
      proc_clk = 1'b1;
      #471;
      proc_clk = 1'b0;
    end
  end

  initial begin
    host_clk = 1'b0;
    forever #4000 host_clk = ~host_clk;
  end

  // no unknown clock, reset or port output once the resets have acted
  always @(negedge host_clk) begin
    if (checking && ((^{host_ack, host_rdata, acq_done, lane_lock, scan_out}) === 1'bx)) begin
      failures = failures + 1;
      $display("FAIL unknown port output at %0t", $time);
    end
  end

  always @(dut.fe_clock or dut.proc_clock or dut.host_clock or dut.fe_reset_n or dut.proc_reset_n or dut.host_reset_n or checking) begin
    if (checking && ((^{dut.fe_clock, dut.proc_clock, dut.host_clock, dut.fe_reset_n, dut.proc_reset_n, dut.host_reset_n}) === 1'bx)) begin
      failures = failures + 1;
      $display("FAIL unknown clock or reset at %0t", $time);
    end
  end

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
      while (!host_ack && (cycles < 1000)) begin
        @(negedge host_clk);
        cycles = cycles + 1;
      end
      result = host_rdata;
      if (cycles >= 1000) begin
        failures = failures + 1;
        $display("FAIL no host_ack for %h", where);
      end
      @(posedge host_clk);
      #1000;
      host_req = 1'b0;
    end
  endtask

  task expect_read;
    input [15:0] where;
    input [31:0] want;
    begin
      access(1'b0, where, 32'd0);
      if (result !== want) begin
        failures = failures + 1;
        $display("FAIL read %h gave %h, expected %h (%0d cycles)", where, result, want, cycles);
      end
    end
  endtask

  initial begin
    failures = 0;
    checking = 1'b0;
    host_req = 1'b0;
    host_addr = 16'd0;
    host_wdata = 32'd0;
    host_write = 1'b0;
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #32000;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #64000;
    checking = 1'b1;

    if ((^{dut.fifo_peer_reset, dut.fifo_valid}) === 1'bx) begin
      failures = failures + 1;
      $display("FAIL FIFO read side unknown after reset (rd_peer_reset %b, rd_valid %b)", dut.fifo_peer_reset, dut.fifo_valid);
    end
    expect_read(16'h0000, 32'h4B584345);
    expect_read(16'h0003, 32'h00000080);
    access(1'b1, 16'h0008, 32'd3);
    expect_read(16'h0008, 32'd3);
    if (dut.u_fe_core.cfg_loaded !== 1'b1) begin
      failures = failures + 1;
      $display("FAIL fe holds no configuration");
    end
    expect_read(16'h0007, 32'd0);
    expect_read(16'h0021, 32'd0);
    expect_read(16'h0005, 32'd0);
    access(1'b1, 16'h0004, 32'd10);
    access(1'b1, 16'h0002, 32'd1);
    #3000000;
    expect_read(16'h0003, 32'h00000082);

    fe_rst_n = 1'b0;
    #32000;
    fe_rst_n = 1'b1;
    access(1'b1, 16'h0009, 32'h00FFFFFF);
    expect_read(16'h0003, 32'h000001A4);
    proc_rst_n = 1'b0;
    #32000;
    proc_rst_n = 1'b1;
    expect_read(16'h0003, 32'h00000380);

    $display("top smoke: %0d failures", failures);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
