// OR of two gated clocks, of which at most one is open at any time
module clock_or (
  input  wire clk_a,
  input  wire clk_b,
  output wire clk_out
);

  OR2x2_ASAP7_75t_L u_or (
    .A (clk_a),
    .B (clk_b),
    .Y (clk_out)
  );

endmodule
