// Domain outputs against the reset bound, from a random power-on state
`timescale 1ps/1ps
module reset_start_tb;

  localparam FE_PERIOD   = 1882;
  localparam PROC_PERIOD = 941;
  localparam HOST_PERIOD = 8000;
  localparam RESET_FALL  = 1;
  localparam RESET_HOLD  = 200000;
  localparam BOUND       = 5;
  localparam MIN_EDGES   = 20;

  reg         fe_clk = 1'b0;
  reg         proc_clk = 1'b0;
  reg         host_clk = 1'b0;
  reg         fe_rst_n = 1'b1;
  reg         proc_rst_n = 1'b1;
  reg         host_rst_n = 1'b1;
  reg         scan_mode = 1'b1;
  reg         holding = 1'b0;
  wire [7:0]  lane_lock;
  wire [31:0] host_rdata;
  wire        host_ack;
  wire        acq_done;
  wire [7:0]  scan_out;

  integer     start = 0;
  integer     fe_offset = 0;
  integer     proc_offset = 0;
  integer     host_offset = 0;
  integer     failures = 0;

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
    .host_addr         (16'd0),
    .host_wdata        (32'd0),
    .host_write        (1'b0),
    .host_req          (1'b0),
    .host_rdata        (host_rdata),
    .host_ack          (host_ack),
    .acq_arm           (1'b0),
    .acq_stop          (1'b0),
    .acq_done          (acq_done),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_capture_fe   (1'b0),
    .scan_capture_proc (1'b0)
  );

  // one monitor per output, on the clock port of its domain
  reset_follow #(.QUARTER(FE_PERIOD / 4), .BOUND(BOUND)) fe_lock (
    .clk (fe_clk), .gated_clk (dut.fe_clock), .holding (holding), .value ({24'd0, lane_lock}));
  reset_follow #(.QUARTER(PROC_PERIOD / 4), .BOUND(BOUND)) proc_done (
    .clk (proc_clk), .gated_clk (dut.proc_clock), .holding (holding), .value ({31'd0, acq_done}));
  reset_follow #(.QUARTER(HOST_PERIOD / 4), .BOUND(BOUND)) host_acknowledge (
    .clk (host_clk), .gated_clk (dut.host_clock), .holding (holding), .value ({31'd0, host_ack}));
  reset_follow #(.QUARTER(HOST_PERIOD / 4), .BOUND(BOUND)) host_data (
    .clk (host_clk), .gated_clk (dut.host_clock), .holding (holding), .value (host_rdata));

  // Clock phases are taken from the start number, so a start reruns exactly. The
  // start state itself comes from Verilator's seed.
  initial begin
    if (!$value$plusargs("start=%d", start)) begin
      start = 0;
    end
    fe_offset = ((start * 7919) % FE_PERIOD) + 1;
    proc_offset = ((start * 6151) % PROC_PERIOD) + 1;
    host_offset = ((start * 3571) % HOST_PERIOD) + 1;
  end

  // clocks, low until their first rising edge after the reset fall
  initial begin
    #(RESET_FALL);
    #(fe_offset);
    forever begin
      fe_clk = 1'b1;
      #(FE_PERIOD / 2);
      fe_clk = 1'b0;
      #(FE_PERIOD - FE_PERIOD / 2);
    end
  end

  initial begin
    #(RESET_FALL);
    #(proc_offset);
    forever begin
      proc_clk = 1'b1;
      #(PROC_PERIOD / 2);
      proc_clk = 1'b0;
      #(PROC_PERIOD - PROC_PERIOD / 2);
    end
  end

  initial begin
    #(RESET_FALL);
    #(host_offset);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD - HOST_PERIOD / 2);
    end
  end

  task report;
    input [8*12-1:0] name;
    input [8*10-1:0] clock;
    input integer    edges;
    input integer    follow;
    input integer    late_edge;
    input [31:0]     late_value;
    begin
      if (edges < MIN_EDGES) begin
        $display("reset_start: start %0d NO VERDICT, only %0d %0s edges", start, edges, clock);
        $finish;
      end
      if (follow > BOUND) begin
        failures = failures + 1;
        if (follow > edges) begin
          $display("FAIL: start %0d: %0s is 0x%0h after %0s edge %0d and never returns to its reset value (bound %0d)",
                   start, name, late_value, clock, late_edge, BOUND);
        end else begin
          $display("FAIL: start %0d: %0s is 0x%0h after %0s edge %0d, at its reset value from edge %0d (bound %0d)",
                   start, name, late_value, clock, late_edge, follow, BOUND);
        end
      end
    end
  endtask

  // The resets fall before the first rising edge of any clock, as at power-on. A
  // later fall would let the free-running synchronizers of the clock controllers
  // flush their start state first. Asynchronous resets act in the models only on an
  // edge, while silicon holds a flop by the level, so the ports start high for 1 ps
  // instead of low from time 0. scan_mode is high in that picosecond too and falls
  // with the resets. It passes the reset ports straight to every synchronized reset
  // and gate reset, so that an internal reset which starts asserted still sees an
  // edge at 1 ps. No clock edge comes before that.
  initial begin
    #(RESET_FALL);
    scan_mode = 1'b0;
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    holding = 1'b1;
    #(RESET_HOLD);
    holding = 1'b0;

    $display("start %0d: edges held back fe %0d proc %0d host %0d, reset values from edge lane_lock %0d acq_done %0d host_ack %0d host_rdata %0d",
             start, fe_lock.closed, proc_done.closed, host_acknowledge.closed,
             fe_lock.follow, proc_done.follow, host_acknowledge.follow, host_data.follow);
    report("lane_lock", "fe_clk", fe_lock.edges, fe_lock.follow,
           fe_lock.late_edge, fe_lock.late_value);
    report("acq_done", "proc_clk", proc_done.edges, proc_done.follow,
           proc_done.late_edge, proc_done.late_value);
    report("host_ack", "host_clk", host_acknowledge.edges, host_acknowledge.follow,
           host_acknowledge.late_edge, host_acknowledge.late_value);
    report("host_rdata", "host_clk", host_data.edges, host_data.follow,
           host_data.late_edge, host_data.late_value);
    if (failures == 0) begin
      $display("reset_start: start %0d PASS", start);
    end else begin
      $display("reset_start: start %0d FAIL", start);
    end
    $finish;
  end

endmodule

// Edges of a clock port while the reset is held, and the output's last miss of its reset value (0)
module reset_follow #(
  parameter QUARTER = 250,
  parameter BOUND   = 3
) (
  input wire        clk,
  input wire        gated_clk,
  input wire        holding,
  input wire [31:0] value
);

  integer    edges = 0;
  integer    closed = 0;
  integer    late = 0;
  integer    follow = 1;
  integer    late_edge = 0;
  reg [31:0] late_value = 32'd0;
  reg        passed = 1'b0;

  // port edges that the gate held back before its first pulse
  always @(posedge clk) begin
    if (holding) begin
      edges = edges + 1;
      #(QUARTER);
      if (!passed) begin
        if (gated_clk) begin
          passed = 1'b1;
        end else begin
          closed = closed + 1;
        end
      end
    end
  end

  // sampled at the falling edge, after the rising edge's changes have settled
  always @(negedge clk) begin
    if (holding && value !== 32'd0) begin
      late = edges;
      if (edges >= BOUND && late_edge == 0) begin
        late_edge = edges;
        late_value = value;
      end
    end
    follow = late + 1;
  end

endmodule
