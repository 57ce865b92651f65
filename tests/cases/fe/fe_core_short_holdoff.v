// Bad input for the fe_core bench: the holdoff ends one word early
module fe_core #(
  parameter AGGRESSORS = 6
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire [255:0]                lane_data,
  input  wire [39:0]                 lane_edge,
  input  wire [63:0]                 lane_tie,
  input  wire [63:0]                 lane_amp,
  input  wire [47:0]                 lane_phase,
  input  wire [7:0]                  lane_valid,
  output wire [7:0]                  lane_lock,
  input  wire [2:0]                  cfg_victim,
  input  wire [3*AGGRESSORS-1:0]     cfg_slot_lane,
  input  wire [6*AGGRESSORS-1:0]     cfg_slot_skew,
  input  wire [23:0]                 cfg_prbs,
  input  wire                        cfg_load,
  output wire                        cfg_loaded,
  output wire [8*16-1:0]             error_counts,
  output reg                         edge_valid,
  output wire [8*AGGRESSORS+15:0]    edge_data
);

  // configuration copy
  // We keep the lane and pattern selects one-hot, decoded at the load, so that the
  // crossbar and the predictors are AND-OR trees and every select bit fans out only
  // to its own destination. Reset leaves the one-hot form of all-zero codes.
  reg [7:0]              victim_select;
  reg [8*AGGRESSORS-1:0] slot_select;
  reg [6*AGGRESSORS-1:0] slot_skew;
  reg [63:0]             pattern_select;
  reg                    loaded;
  reg                    error_clear;
  integer                index;

  always @(posedge clk) begin
    if (!rst_n) begin
      victim_select  <= 8'd1;
      slot_select    <= {AGGRESSORS{8'd1}};
      slot_skew      <= {6*AGGRESSORS{1'b0}};
      pattern_select <= {8{8'd1}};
      loaded         <= 1'b0;
    end else if (cfg_load) begin
      victim_select <= 8'd1 << cfg_victim;
      for (index = 0; index < AGGRESSORS; index = index + 1) begin
        slot_select[8*index +: 8] <= 8'd1 << cfg_slot_lane[3*index +: 3];
      end
      slot_skew <= cfg_slot_skew;
      for (index = 0; index < 8; index = index + 1) begin
        pattern_select[8*index +: 8] <= 8'd1 << cfg_prbs[3*index +: 3];
      end
      loaded <= 1'b1;
    end
  end

  assign cfg_loaded = loaded;

  // The checkers count the words of the new pattern from the cycle after the load, so
  // their error counts are cleared one cycle late.
  always @(posedge clk) begin
    error_clear <= cfg_load;
  end

  // F0: lane port
  wire [255:0] port_data;
  wire [39:0]  port_edge;
  wire [63:0]  port_tie;
  wire [63:0]  port_amp;
  wire [47:0]  port_phase;
  wire [7:0]   port_valid;
  wire [7:0]   lock;

  lane_port u_lane_port (
    .clk        (clk),
    .lane_data  (lane_data),
    .lane_edge  (lane_edge),
    .lane_tie   (lane_tie),
    .lane_amp   (lane_amp),
    .lane_phase (lane_phase),
    .lane_valid (lane_valid),
    .lock       (lock),
    .port_data  (port_data),
    .port_edge  (port_edge),
    .port_tie   (port_tie),
    .port_amp   (port_amp),
    .port_phase (port_phase),
    .port_valid (port_valid),
    .lane_lock  (lane_lock)
  );

  // PRBS checkers
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_checker
      lane_checker u_lane_checker (
        .clk            (clk),
        .rst_n          (rst_n),
        .pattern_select (pattern_select[8*lane +: 8]),
        .clear          (error_clear),
        .data           (port_data[32*lane +: 32]),
        .valid          (port_valid[lane]),
        .lock           (lock[lane]),
        .errors         (error_counts[16*lane +: 16])
      );
    end
  endgenerate

  // F1: crossbar
  wire [4:0]               victim_edge;
  wire [7:0]               victim_tie;
  wire [7:0]               victim_amp;
  wire [5:0]               victim_phase;
  wire                     victim_valid;
  wire [32*AGGRESSORS-1:0] slot_data;
  wire [6*AGGRESSORS-1:0]  slot_phase;
  wire [AGGRESSORS-1:0]    slot_valid;

  slot_crossbar #(
    .AGGRESSORS (AGGRESSORS)
  ) u_slot_crossbar (
    .clk           (clk),
    .lane_data     (port_data),
    .lane_edge     (port_edge),
    .lane_tie      (port_tie),
    .lane_amp      (port_amp),
    .lane_phase    (port_phase),
    .lane_valid    (port_valid),
    .victim_select (victim_select),
    .slot_select   (slot_select),
    .victim_edge   (victim_edge),
    .victim_tie    (victim_tie),
    .victim_amp    (victim_amp),
    .victim_phase  (victim_phase),
    .victim_valid  (victim_valid),
    .slot_data     (slot_data),
    .slot_phase    (slot_phase),
    .slot_valid    (slot_valid)
  );

  // F2 to F4: aligners
  wire [7*AGGRESSORS-1:0] bin;
  wire [AGGRESSORS-1:0]   bin_valid;

  genvar slot;

  generate
    for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin : g_aligner
      aggressor_aligner u_aggressor_aligner (
        .clk          (clk),
        .skew         (slot_skew[6*slot +: 6]),
        .slot_data    (slot_data[32*slot +: 32]),
        .slot_phase   (slot_phase[6*slot +: 6]),
        .slot_valid   (slot_valid[slot]),
        .victim_edge  (victim_edge),
        .victim_phase (victim_phase),
        .bin          (bin[7*slot +: 7]),
        .bin_valid    (bin_valid[slot])
      );
      assign edge_data[8*slot +: 8] = {bin_valid[slot], bin[7*slot +: 7]};
    end
  endgenerate

  // F2 to F4: victim fields
  reg [15:0] victim_sample_f2;
  reg [15:0] victim_sample_f3;
  reg [15:0] victim_sample_f4;
  reg        victim_valid_f2;
  reg        victim_valid_f3;

  always @(posedge clk) begin
    victim_sample_f2 <= {victim_amp, victim_tie};
    victim_sample_f3 <= victim_sample_f2;
    victim_sample_f4 <= victim_sample_f3;
    victim_valid_f2  <= victim_valid;
    victim_valid_f3  <= victim_valid_f2;
  end

  assign edge_data[8*AGGRESSORS +: 16] = victim_sample_f4;

  // holdoff
  // Edge valid stays low at the clock edge that takes a load and the nine after it.
  // That drops the four words already past the port, the word taken with the load and
  // the next five.
  reg [3:0] holdoff;

  always @(posedge clk) begin
    if (cfg_load) begin
      holdoff <= 4'd8;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= victim_valid_f3 & loaded & ~cfg_load & (holdoff == 4'd0);
    end
  end

endmodule
