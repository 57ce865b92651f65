// On-chip clock controller of the fe or proc domain. The output is the OR of a
// functional gate on the free-running clock and a scan gate on scan_clk, and we
// open one gate only after the other is closed. In shift the scan gate passes
// scan_clk, and in capture each rising edge of the trigger opens the functional
// gate for exactly two cycles.
module clock_controller (
  input  wire clk,
  input  wire scan_clk,
  input  wire rst_n,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire capture_trigger,
  output wire clk_out
);

  wire controller_rst_n;
  wire gate_rst_n;
  wire mode_sync;
  wire shift_sync;
  wire trigger_sync;
  wire trigger_rise;
  wire scan_enable;
  wire func_clk;
  wire scan_gated_clk;
  reg  trigger_last;
  reg  second_pulse;
  reg  func_enable;
  reg  func_closed;
  reg  enable_next;
  reg  second_next;

  // own reset on the free-running clock
  reset_sync u_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (controller_rst_n)
  );

  // test controls into the functional clock
  sync_bits u_mode_sync (
    .clk      (clk),
    .data_in  (scan_mode),
    .data_out (mode_sync)
  );

  sync_bits u_shift_sync (
    .clk      (clk),
    .data_in  (scan_en),
    .data_out (shift_sync)
  );

  sync_bits u_trigger_sync (
    .clk      (clk),
    .data_in  (capture_trigger),
    .data_out (trigger_sync)
  );

  // functional gate enable
  assign trigger_rise = trigger_sync & ~trigger_last;

  always @(*) begin
    enable_next = ~mode_sync;
    second_next = 1'b0;
    if (mode_sync && !shift_sync && controller_rst_n) begin
      if (trigger_rise) begin
        enable_next = 1'b1;
        second_next = 1'b1;
      end else begin
        enable_next = second_pulse;
      end
    end
  end

  // After a reset the trigger counts as already high, so a trigger left high
  // through the reset gives no pulse pair.
  always @(posedge clk) begin
    if (!controller_rst_n) begin
      trigger_last <= 1'b1;
    end else begin
      trigger_last <= trigger_sync;
    end
  end

  // The controller's reset opens the functional gate at once, so that the domain is
  // clocked from the first edge whatever state the gate starts in at power-on. In
  // scan_mode the reset port carries test data and must not move the gates.
  assign gate_rst_n = controller_rst_n | scan_mode;

  always @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      second_pulse <= 1'b0;
      func_enable  <= 1'b1;
      func_closed  <= 1'b0;
    end else begin
      second_pulse <= second_next;
      func_enable  <= enable_next;
      func_closed  <= ~func_enable & ~enable_next;
    end
  end

  // The scan gate's enable comes straight from the ports. The test protocol
  // changes scan_mode and scan_en only while scan_clk is held low, so its latch
  // has settled long before the next scan_clk edge, and the functional side
  // sees the same inputs through its synchronizers only after the scan gate has
  // closed.
  assign scan_enable = scan_mode & scan_en & func_closed;

  // gates and output
  clock_gate u_func_gate (
    .clk         (clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gated_clk   (func_clk)
  );

  clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated_clk)
  );

  clock_or u_clock_or (
    .clk_a   (func_clk),
    .clk_b   (scan_gated_clk),
    .clk_out (clk_out)
  );

endmodule
