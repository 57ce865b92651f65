// Stand-in for edge_fifo in the host unit tests: an empty FIFO
`timescale 1ps/1ps
module edge_fifo #(
  parameter AGGRESSORS = 6
) (
  input  wire                     wr_clk,
  input  wire                     wr_rst_n,
  input  wire                     wr_valid,
  input  wire [8*AGGRESSORS+15:0] wr_data,
  input  wire                     rd_clk,
  input  wire                     rd_rst_n,
  output wire                     rd_valid,
  output wire [8*AGGRESSORS+15:0] rd_data,
  output wire [20:0]              rd_drop_count,
  output wire                     rd_peer_reset
);

  assign rd_valid = 1'b0;
  assign rd_data = {(8*AGGRESSORS+16){1'b0}};
  assign rd_drop_count = 21'd0;
  assign rd_peer_reset = 1'b0;

endmodule
