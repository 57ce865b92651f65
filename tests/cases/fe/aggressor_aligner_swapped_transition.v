// Bad input for the aligner and fe_core benches: two transition bits swapped
module aggressor_aligner (
  input  wire        clk,
  input  wire [5:0]  skew,
  input  wire [31:0] slot_data,
  input  wire [5:0]  slot_phase,
  input  wire        slot_valid,
  input  wire [4:0]  victim_edge,
  input  wire [5:0]  victim_phase,
  output reg  [6:0]  bin,
  output reg         bin_valid
);

  // F2: history, offset and relative phase
  // Only bits 28 to 31 of the oldest word can ever be reached.
  reg [31:0] newer_data;
  reg [31:0] middle_data;
  reg [31:28] older_data;
  reg        newer_valid;
  reg        middle_valid;
  reg        older_valid;
  reg [6:0]  offset;
  reg [2:0]  phase_f2;

  wire [5:0] phase_difference = slot_phase - victim_phase;

  always @(posedge clk) begin
    newer_data   <= slot_data;
    middle_data  <= newer_data;
    older_data   <= middle_data[31:28];
    newer_valid  <= slot_valid;
    middle_valid <= newer_valid;
    older_valid  <= middle_valid;
    offset       <= {2'b00, victim_edge} + {1'b0, ~skew[5], skew[4:0]};
    phase_f2     <= phase_difference[5:3];
  end

  // F3: coarse select
  // reach[j] is the aggressor bit at UI 32(n - 2) + 28 + j for the victim word n.
  wire [99:0] reach = {slot_data, newer_data, middle_data, older_data};

  reg [11:0] window;
  reg [2:0]  fine;
  reg [2:0]  phase_f3;
  reg        valid_f3;

  always @(posedge clk) begin
    window   <= reach[{offset[6:3], 3'b000} +: 12];
    fine     <= offset[2:0];
    phase_f3 <= phase_f2;
    valid_f3 <= slot_valid & newer_valid & middle_valid & older_valid;
  end

  // F4: fine select, transition history and bin
  // picked[m] is the aggressor bit at UI u - 4 + m.
  wire [4:0] picked     = window[{1'b0, fine} +: 5];
  wire [3:0] transition = {picked[2] ^ picked[1], picked[1] ^ picked[0], picked[3] ^ picked[2], picked[4] ^ picked[3]};

  always @(posedge clk) begin
    bin       <= {transition, phase_f3};
    bin_valid <= valid_f3;
  end

endmodule
