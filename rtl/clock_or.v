// OR of two gated clocks, of which at most one is open at any time
// The OR drives the wire to the clock tree's root buffer. OR2x2 took 75 ps at SS
// into that wire in the first clock tree (run r04), so the strongest OR is used.
module clock_or (
  input  wire clk_a,
  input  wire clk_b,
  output wire clk_out
);

  OR2x6_ASAP7_75t_L u_or (
    .A (clk_a),
    .B (clk_b),
    .Y (clk_out)
  );

endmodule
