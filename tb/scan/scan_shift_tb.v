// Scan shift through all eight chains of a netlist
`timescale 1ps/1ps
module scan_shift_tb;

  localparam FE_HALF   = 470;
  localparam PROC_HALF = 471;
  localparam HOST_HALF = 4000;
  localparam SCAN_HALF = 5000;
  localparam SETTLE    = 100000;

  reg          fe_clk = 1'b0;
  reg          proc_clk = 1'b0;
  reg          host_clk = 1'b0;
  reg          scan_clk = 1'b0;
  reg          fe_rst_n = 1'b0;
  reg          proc_rst_n = 1'b0;
  reg          host_rst_n = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  reg          scan_mode = 1'b0;
  reg          scan_en = 1'b0;
  wire [7:0]   scan_out;
  wire [7:0]   lane_lock;
  wire [31:0]  host_rdata;
  wire         host_ack;
  wire         acq_done;

  integer      cycles;
  integer      seed;
  integer      cycle;
  integer      log;
  reg  [31:0]  random;
  reg  [1023:0] log_name;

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
    .lane_lock         (lane_lock),
    .host_addr         (16'd0),
    .host_wdata        (32'd0),
    .host_write        (1'b0),
    .host_req          (1'b0),
    .host_rdata        (host_rdata),
    .host_ack          (host_ack),
    .acq_arm           (1'b0),
    .acq_stop          (1'b0),
    .acq_done          (acq_done),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_capture_fe   (1'b0),
    .scan_capture_proc (1'b0)
  );

  // functional clocks, free-running throughout
  initial begin
    #113;
    forever #FE_HALF fe_clk = ~fe_clk;
  end

  initial begin
    #251;
    forever #PROC_HALF proc_clk = ~proc_clk;
  end

  initial begin
    #1700;
    forever #HOST_HALF host_clk = ~host_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "scan_shift.txt";
    end
    log = $fopen(log_name, "w");
    random = 32'h9E3779B9 ^ seed;

    // resets with the clocks running, then a short functional run
    #SETTLE;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #(3 * SETTLE);

    // shift mode, entered with scan_clk low
    scan_mode = 1'b1;
    #SETTLE;
    scan_en = 1'b1;
    #SETTLE;

    // Each cycle drives scan_in with scan_clk low and samples scan_out just
    // before the rising edge, so a chain of n stages returns bit k - n in cycle k.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      scan_in = random[7:0];
      #(SCAN_HALF - 1000);
      $fdisplay(log, "%0d %b %b", cycle, scan_in, scan_out);
      #1000;
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
    end

    $fdisplay(log, "done %0d", cycles);
    $fclose(log);
    $display("scan_shift_tb: %0d shift cycles at %0t ps", cycles, $time);
    $finish;
  end

endmodule
