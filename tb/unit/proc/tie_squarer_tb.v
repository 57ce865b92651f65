// Exhaustive unit testbench of the TIE squarer
`timescale 1ps / 1ps

module tie_squarer_tb;

  reg clk = 1'b0;
  reg [7:0] tie = 8'd0;
  wire [14:0] square;

  always #470 clk = ~clk;

  tie_squarer dut (
    .clk    (clk),
    .tie    (tie),
    .square (square)
  );

  integer value;
  integer errors = 0;
  reg signed [15:0] expected [0:1];

  initial begin
    for (value = 0; value < 258; value = value + 1) begin
      @(negedge clk);
      if (value >= 2 && square !== expected[0][14:0]) begin
        errors = errors + 1;
        $display("FAIL square %0d, expected %0d", square, expected[0]);
      end
      tie = value;
      @(posedge clk);
      expected[0] <= expected[1];
      expected[1] <= $signed(tie) * $signed(tie);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
