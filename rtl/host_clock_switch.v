// Switch of the host domain clock between host_clk and scan_clk. scan_mode,
// synchronized to host_clk, closes the functional gate, and the scan gate opens
// only once a status flop shows that gate closed. Leaving scan_mode closes the
// scan gate at once, and the functional gate opens two host_clk cycles later.
module host_clock_switch (
  input  wire clk,
  input  wire scan_clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire clk_out
);

  wire mode_sync;
  wire switch_rst_n;
  wire scan_enable;
  wire func_clk;
  wire scan_gated_clk;
  reg  func_enable;
  reg  func_closed;

  // scan_mode into host_clk
  sync_bits u_mode_sync (
    .clk      (clk),
    .data_in  (scan_mode),
    .data_out (mode_sync)
  );

  // functional gate enable and its status
  // The host reset opens the functional gate, so that the host domain is clocked from
  // power-on whatever state these flops start in. Without it a random start could hold
  // the gate closed for three host_clk edges, and the reset pipeline then cleared
  // host_ack too late (gate-level simulation of run r08, start state seed3). The reset
  // is the synchronizer's output, so it is released on a host clock edge. In scan_mode
  // the reset port carries test data and must not move the switch.
  assign switch_rst_n = rst_n | scan_mode;

  always @(posedge clk or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      func_enable <= 1'b1;
      func_closed <= 1'b0;
    end else begin
      func_enable <= ~mode_sync;
      func_closed <= ~func_enable & mode_sync;
    end
  end

  // scan_mode changes only while scan_clk is held low
  assign scan_enable = scan_mode & func_closed;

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
