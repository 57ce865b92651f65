// Layout revision field of PARAMS, read over the register port
`timescale 1ps/100fs
module revision_tb;

  localparam FE_HALF     = 941;
  localparam HOST_HALF   = 4000;
  localparam RESET_START = 20000;
  localparam RESET_TIME  = 32000;
  localparam SETTLE_TIME = 200000;
  localparam ACK_LIMIT   = 200;
  localparam ID_VALUE    = 32'h4B584345;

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

  integer     expected;
  integer     wait_cycles;
  reg         acked;
  reg  [31:0] read_data;
  reg  [31:0] params;
  reg  [3:0]  revision;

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

  // clocks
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

  // register read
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
      acked = host_ack === 1'b1;
      read_data = host_rdata;
      host_req = 1'b0;
      @(negedge host_clk);
      if (acked) begin
        $display("read 0x%h: 0x%h", address, read_data);
      end else begin
        $display("read 0x%h: no host_ack within %0d host_clk cycles", address, ACK_LIMIT);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("expected=%d", expected) || expected < 0 || expected > 15) begin
      $display("revision_check: cannot run, +expected= needs a revision from 0 to 15");
      $finish;
    end

    #RESET_START;
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #RESET_TIME;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #SETTLE_TIME;

    // ID first, so that a dead port is not taken for a wrong revision
    read(16'h0000);
    if (!acked || read_data !== ID_VALUE) begin
      $display("revision_check: cannot run, ID does not read 0x%h", ID_VALUE);
      $finish;
    end
    read(16'h0001);
    if (!acked) begin
      $display("revision_check: cannot run, PARAMS is not answered");
      $finish;
    end

    params = read_data;
    revision = params[11:8];
    if (revision === expected[3:0]) begin
      $display("revision_check: PASS, LAYOUT_REVISION %0d as expected (PARAMS 0x%h)", revision, params);
    end else begin
      $display("revision_check: FAIL, LAYOUT_REVISION %0d where %0d is expected (PARAMS 0x%h)",
               revision, expected, params);
    end
    $finish;
  end

endmodule
