// Lane port: input registers beside the lane pins and the lock output registers
module lane_port (
  input  wire         clk,
  input  wire [255:0] lane_data,
  input  wire [39:0]  lane_edge,
  input  wire [63:0]  lane_tie,
  input  wire [63:0]  lane_amp,
  input  wire [47:0]  lane_phase,
  input  wire [7:0]   lane_valid,
  input  wire [7:0]   lock,
  output reg  [255:0] port_data,
  output reg  [39:0]  port_edge,
  output reg  [63:0]  port_tie,
  output reg  [63:0]  port_amp,
  output reg  [47:0]  port_phase,
  output reg  [7:0]   port_valid,
  output reg  [7:0]   lane_lock
);

  // The lane inputs arrive 612 ps into the cycle, so the pins go straight to these
  // registers with no reset or enable in front. The checkers and the holdoff ignore
  // the words captured while fe is in reset.
  always @(posedge clk) begin
    port_data  <= lane_data;
    port_edge  <= lane_edge;
    port_tie   <= lane_tie;
    port_amp   <= lane_amp;
    port_phase <= lane_phase;
    port_valid <= lane_valid;
  end

  // lock outputs
  always @(posedge clk) begin
    lane_lock <= lock;
  end

endmodule
