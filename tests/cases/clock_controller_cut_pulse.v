// Deliberately broken clock controller: the functional gate is a plain AND, so closing it cuts a pulse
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
    second_pulse <= second_next;
    func_enable <= enable_next;
    func_closed <= ~func_enable & ~enable_next;
  end

  // The scan gate's enable comes straight from the ports. The test protocol
  // changes scan_mode and scan_en only while scan_clk is held low, so its latch
  // has settled long before the next scan_clk edge, and the functional side
  // sees the same inputs through its synchronizers only after the scan gate has
  // closed.
  assign scan_enable = scan_mode & scan_en & func_closed;

  // gates and output
  assign func_clk = clk & func_enable;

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
