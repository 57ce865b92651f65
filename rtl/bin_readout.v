// Bin readout: host reads of any bank and bin through the banks' read ports.
// A half 0 read of a present bank issues a read operation into the distribution
// registers and takes the bank's read data register five cycles later. It
// answers with the low half and latches the high half for the half 1 read that
// follows. Every other bin read is answered at once, and a read that meets a
// clear or a running acquisition is refused with 0.
module bin_readout #(
  parameter BANKS = 12
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                request,
  input  wire [11:0]         address,
  input  wire                busy,
  input  wire [64*BANKS-1:0] bank_words,
  output reg                 issue,
  output reg  [BANKS-1:0]    bank_select,
  output reg  [6:0]          issue_bin,
  output wire                response,
  output wire [31:0]         response_data,
  output wire                refused
);

  // request decode
  wire [3:0]  bank = address[11:8];
  wire [6:0]  bin = address[7:1];
  wire        half = address[0];
  wire [15:0] bank_decode = 16'd1 << bank;
  wire        bank_present = |bank_decode[BANKS-1:0];
  wire        accepted = request & ~busy;
  wire        start = accepted & ~half & bank_present;

  assign refused = request & busy;

  // read operation
  reg [3:0] read_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      read_delay <= 4'd0;
    end else begin
      issue <= start;
      read_delay <= {read_delay[2:0], issue};
    end
  end

  always @(posedge clk) begin
    if (start) begin
      bank_select <= bank_decode[BANKS-1:0];
      issue_bin <= bin;
    end
  end

  // bank select
  reg [63:0] selected;
  integer    index;

  always @* begin
    selected = 64'd0;
    for (index = 0; index < BANKS; index = index + 1) begin
      selected = selected | (bank_words[64*index +: 64] & {64{bank_select[index]}});
    end
  end

  // high half latch
  reg [31:0] high_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 32'd0;
    end else if (read_delay[3]) begin
      high_half <= selected[63:32];
    end else if (accepted & ~half & ~bank_present) begin
      high_half <= 32'd0;
    end
  end

  // answer
  wire answer_latched = accepted & half;

  assign response = (request & ~start) | read_delay[3];
  assign response_data = ({32{read_delay[3]}} & selected[31:0]) | ({32{answer_latched}} & high_half);

endmodule
