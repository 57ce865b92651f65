// Crossbar from the eight port lanes to the victim and the aggressor slots (F1).
// The lane selects come one-hot from the configuration copy, so every output bit is an
// AND-OR of eight lane bits and each select drives only its own destination.
module slot_crossbar #(
  parameter AGGRESSORS = 6
) (
  input  wire                     clk,
  input  wire [255:0]             lane_data,
  input  wire [39:0]              lane_edge,
  input  wire [63:0]              lane_tie,
  input  wire [63:0]              lane_amp,
  input  wire [47:0]              lane_phase,
  input  wire [7:0]               lane_valid,
  input  wire [7:0]               victim_select,
  input  wire [8*AGGRESSORS-1:0]  slot_select,
  output reg  [4:0]               victim_edge,
  output reg  [7:0]               victim_tie,
  output reg  [7:0]               victim_amp,
  output reg  [5:0]               victim_phase,
  output reg                      victim_valid,
  output reg  [32*AGGRESSORS-1:0] slot_data,
  output reg  [6*AGGRESSORS-1:0]  slot_phase,
  output reg  [AGGRESSORS-1:0]    slot_valid
);

  integer lane;
  integer slot;

  // victim fields
  reg [4:0] edge_next;
  reg [7:0] tie_next;
  reg [7:0] amp_next;
  reg [5:0] victim_phase_next;
  reg       victim_valid_next;

  always @* begin
    edge_next         = 5'd0;
    tie_next          = 8'd0;
    amp_next          = 8'd0;
    victim_phase_next = 6'd0;
    victim_valid_next = 1'b0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      edge_next         = edge_next | ({5{victim_select[lane]}} & lane_edge[5*lane +: 5]);
      tie_next          = tie_next | ({8{victim_select[lane]}} & lane_tie[8*lane +: 8]);
      amp_next          = amp_next | ({8{victim_select[lane]}} & lane_amp[8*lane +: 8]);
      victim_phase_next = victim_phase_next | ({6{victim_select[lane]}} & lane_phase[6*lane +: 6]);
      victim_valid_next = victim_valid_next | (victim_select[lane] & lane_valid[lane]);
    end
  end

  always @(posedge clk) begin
    victim_edge  <= edge_next;
    victim_tie   <= tie_next;
    victim_amp   <= amp_next;
    victim_phase <= victim_phase_next;
    victim_valid <= victim_valid_next;
  end

  // aggressor fields
  reg [32*AGGRESSORS-1:0] data_next;
  reg [6*AGGRESSORS-1:0]  slot_phase_next;
  reg [AGGRESSORS-1:0]    slot_valid_next;

  always @* begin
    data_next       = {32*AGGRESSORS{1'b0}};
    slot_phase_next = {6*AGGRESSORS{1'b0}};
    slot_valid_next = {AGGRESSORS{1'b0}};
    for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        data_next[32*slot +: 32]      = data_next[32*slot +: 32] | ({32{slot_select[8*slot + lane]}} & lane_data[32*lane +: 32]);
        slot_phase_next[6*slot +: 6]  = slot_phase_next[6*slot +: 6] | ({6{slot_select[8*slot + lane]}} & lane_phase[6*lane +: 6]);
        slot_valid_next[slot]         = slot_valid_next[slot] | (slot_select[8*slot + lane] & lane_valid[lane]);
      end
    end
  end

  always @(posedge clk) begin
    slot_data  <= data_next;
    slot_phase <= slot_phase_next;
    slot_valid <= slot_valid_next;
  end

endmodule
