// One bank pair's copy of the distribution registers and of the reset
module distribution_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        accept,
  input  wire        running,
  input  wire        slot_valid,
  input  wire [6:0]  slot_bin,
  input  wire        clear,
  input  wire [6:0]  control_bin,
  input  wire        read_issue,
  input  wire        read_select_a,
  input  wire        read_select_b,
  input  wire [7:0]  tie,
  input  wire [7:0]  amplitude,
  input  wire [14:0] square,
  output reg         bank_rst_n,
  output reg         bank_update,
  output reg         bank_clear,
  output reg         bank_read_a,
  output reg         bank_read_b,
  output reg  [6:0]  bank_bin,
  output reg  [7:0]  bank_tie,
  output reg  [7:0]  bank_amplitude,
  output reg  [14:0] bank_square
);

  // reset copy for the pair's banks
  always @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // operation, issued at P1
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_update <= 1'b0;
      bank_clear <= 1'b0;
      bank_read_a <= 1'b0;
      bank_read_b <= 1'b0;
    end else begin
      bank_update <= accept & slot_valid;
      bank_clear <= clear;
      bank_read_a <= read_issue & read_select_a;
      bank_read_b <= read_issue & read_select_b;
    end
  end

  always @(posedge clk) begin
    bank_bin <= running ? slot_bin : control_bin;
  end

  // operands, three cycles behind the operation
  always @(posedge clk) begin
    bank_tie <= tie;
    bank_amplitude <= amplitude;
    bank_square <= square;
  end

endmodule
