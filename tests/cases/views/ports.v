// small block for the LEF check's cases
module kluang_xce (clk, data, ready);
  input clk;
  input [1:0] data;
  output ready;
endmodule
