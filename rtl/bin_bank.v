// Bin bank: one SRAM of 128 bins with its read-modify-write pipeline.
// We read the bin at edge R, register the read data at R+1, add at R+2 and write
// the result back at R+3. The SRAM holds a result only from the edge after its
// write and returns unknown data on a read of the word being written, so the last
// three results are kept and the youngest one with the same bin replaces the read
// data. The bin compares are registered a cycle early, so the loop that closes in
// one cycle is result register, one-hot 4:1 select, adder and result register. A
// clear selects no source and carries zero operands, so it writes zero.
module bin_bank #(
  parameter BANK_B = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        update,
  input  wire        clear,
  input  wire        read,
  input  wire [6:0]  bin,
  input  wire [7:0]  tie,
  input  wire [7:0]  amplitude,
  input  wire [14:0] square,
  output wire [63:0] read_word
);

  localparam LOW_WIDTH = BANK_B ? 29 : 21;
  localparam HIGH_WIDTH = BANK_B ? 35 : 29;
  localparam WIDTH = LOW_WIDTH + HIGH_WIDTH;

  // address stage, registered at the macro pins
  reg       address_update;
  reg       address_write;
  reg       address_read;
  reg [6:0] address_bin;

  // Only this stage takes the reset. The later flags follow it within four
  // cycles, far inside the shortest reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      address_update <= 1'b0;
      address_write <= 1'b0;
      address_read <= 1'b0;
    end else begin
      address_update <= update;
      address_write <= update | clear;
      address_read <= update | read;
    end
  end

  always @(posedge clk) begin
    address_bin <= bin;
  end

  // SRAM
  wire [63:0] memory_word;
  wire [63:0] write_word;
  reg  [WIDTH-1:0] result_word;
  reg  [6:0]       result_bin;
  reg              result_write;

  sram_128x64 u_sram (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (address_read),
    .read_address  (address_bin),
    .read_data     (memory_word),
    .write_enable  (result_write),
    .write_address (result_bin),
    .write_data    (write_word)
  );

  // read stage
  reg       read_update;
  reg       read_write;
  reg [6:0] read_bin;

  always @(posedge clk) begin
    read_update <= address_update;
    read_write <= address_write;
    read_bin <= address_bin;
  end

  // forwarding compares, one cycle ahead of the add
  reg [WIDTH-1:0] data_word;
  reg [6:0]       data_bin;
  reg             data_write;
  reg [6:0]       older_bin;
  reg             older_write;

  wire hit_data = data_write & (data_bin == read_bin);
  wire hit_result = result_write & (result_bin == read_bin);
  wire hit_older = older_write & (older_bin == read_bin);

  reg take_memory;
  reg take_result;
  reg take_older;
  reg take_oldest;

  always @(posedge clk) begin
    take_result <= read_update & hit_data;
    take_older <= read_update & ~hit_data & hit_result;
    take_oldest <= read_update & ~hit_data & ~hit_result & hit_older;
    take_memory <= read_update & ~hit_data & ~hit_result & ~hit_older;
  end

  // data stage
  always @(posedge clk) begin
    data_word <= memory_word[WIDTH-1:0];
    data_bin <= read_bin;
    data_write <= read_write;
  end

  // source select
  reg [WIDTH-1:0] older_word;
  reg [WIDTH-1:0] oldest_word;

  wire [WIDTH-1:0] source = ({WIDTH{take_memory}} & data_word)
                          | ({WIDTH{take_result}} & result_word)
                          | ({WIDTH{take_older}} & older_word)
                          | ({WIDTH{take_oldest}} & oldest_word);

  // field operands
  wire [LOW_WIDTH-1:0]  low_operand;
  wire [HIGH_WIDTH-1:0] high_operand;

  generate
    if (BANK_B) begin : g_amplitude_square
      assign low_operand = {{(LOW_WIDTH-8){amplitude[7]}}, amplitude};
      assign high_operand = {{(HIGH_WIDTH-15){1'b0}}, square};
      assign write_word = result_word;
      assign read_word = data_word;
    end else begin : g_count_tie
      // exactly one source is taken for an update and none for a clear
      wire count_increment = take_memory | take_result | take_older | take_oldest;
      assign low_operand = {{(LOW_WIDTH-1){1'b0}}, count_increment};
      assign high_operand = {{(HIGH_WIDTH-8){tie[7]}}, tie};
      assign write_word = {{(64-WIDTH){1'b0}}, result_word};
      assign read_word = {{(64-WIDTH){1'b0}}, data_word};
    end
  endgenerate

  // add, each field on its own
  always @(posedge clk) begin
    result_word[LOW_WIDTH-1:0] <= source[LOW_WIDTH-1:0] + low_operand;
    result_word[WIDTH-1:LOW_WIDTH] <= source[WIDTH-1:LOW_WIDTH] + high_operand;
    result_bin <= data_bin;
    result_write <= data_write;
  end

  // results kept for forwarding
  always @(posedge clk) begin
    older_word <= result_word;
    older_bin <= result_bin;
    older_write <= result_write;
    oldest_word <= older_word;
  end

endmodule
