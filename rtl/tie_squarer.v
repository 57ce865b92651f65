// Two-stage square of the signed 8-bit TIE, shared by every B bank
module tie_squarer (
  input  wire        clk,
  input  wire [7:0]  tie,
  output reg  [14:0] square
);

  // With tie = 16 * upper + lower (upper signed, lower unsigned) the square is
  // 256 * upper^2 + 32 * upper * lower + lower^2, and each term is a 4-bit product.
  wire signed [3:0] upper = tie[7:4];
  wire signed [4:0] lower = {1'b0, tie[3:0]};

  reg        [6:0] upper_square;
  reg signed [7:0] mixed;
  reg        [7:0] lower_square;

  // partial products
  always @(posedge clk) begin
    upper_square <= upper * upper;
    mixed <= upper * lower;
    lower_square <= tie[3:0] * tie[3:0];
  end

  // sum
  always @(posedge clk) begin
    square <= {upper_square, 8'd0} + {{2{mixed[7]}}, mixed, 5'd0} + {7'd0, lower_square};
  end

endmodule
