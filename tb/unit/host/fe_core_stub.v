// Stand-in for fe_core in the host unit tests: configuration shadow, lock and error counts
`timescale 1ps/1ps
module fe_core #(
  parameter AGGRESSORS = 6
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire [255:0]                 lane_data,
  input  wire [39:0]                  lane_edge,
  input  wire [63:0]                  lane_tie,
  input  wire [63:0]                  lane_amp,
  input  wire [47:0]                  lane_phase,
  input  wire [7:0]                   lane_valid,
  output reg  [7:0]                   lane_lock,
  input  wire [2:0]                   cfg_victim,
  input  wire [3*AGGRESSORS-1:0]      cfg_slot_lane,
  input  wire [6*AGGRESSORS-1:0]      cfg_slot_skew,
  input  wire [23:0]                  cfg_prbs,
  input  wire                         cfg_load,
  output reg                          cfg_loaded,
  output reg  [127:0]                 error_counts,
  output wire                         edge_valid,
  output wire [8*AGGRESSORS+15:0]     edge_data
);

  localparam CONFIG_BITS = 3 + 9 * AGGRESSORS + 24;

  reg [CONFIG_BITS-1:0] shadow;
  reg [CONFIG_BITS-1:0] config_before;
  reg [CONFIG_BITS-1:0] config_earlier;
  reg                   load_before;
  reg [7:0]             lock_pattern;
  reg [127:0]           error_pattern;
  reg                   check_stability;
  integer               settle;
  integer               loads;
  integer               errors;

  wire [CONFIG_BITS-1:0] configuration = {cfg_victim, cfg_slot_lane, cfg_slot_skew, cfg_prbs};

  initial begin
    lock_pattern = 8'h00;
    error_pattern = 128'd0;
    loads = 0;
    errors = 0;
    check_stability = 1'b1;
  end

  assign edge_valid = 1'b0;
  assign edge_data = {(8*AGGRESSORS+16){1'b0}};

  // Lock and error counts read 0 for 40 cycles after reset, as the real lane checkers would.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      shadow <= {CONFIG_BITS{1'b0}};
      cfg_loaded <= 1'b0;
      lane_lock <= 8'd0;
      error_counts <= 128'd0;
      settle = 40;
      load_before <= 1'b0;
    end else begin
      if (settle > 0) begin
        settle = settle - 1;
        lane_lock <= 8'd0;
        error_counts <= 128'd0;
      end else begin
        lane_lock <= lock_pattern;
        error_counts <= error_pattern;
      end
      if (cfg_load === 1'bx) begin
        errors = errors + 1;
        $display("FAIL fe stub: cfg_load unknown at %0t", $time);
      end
      if (cfg_load) begin
        shadow <= configuration;
        cfg_loaded <= 1'b1;
        loads = loads + 1;
        if (load_before) begin
          errors = errors + 1;
          $display("FAIL fe stub: cfg_load longer than one cycle at %0t", $time);
        end
        if (check_stability && ((configuration !== config_before) || (configuration !== config_earlier))) begin
          errors = errors + 1;
          $display("FAIL fe stub: configuration changed in the two cycles before the load at %0t", $time);
        end
      end
      load_before <= cfg_load;
    end
    config_before <= configuration;
    config_earlier <= config_before;
  end

endmodule
