// One bank's SRAM with its scan bypass. In scan_mode writes are blocked and the
// read data comes from the write-data pins, which are driven by scanned registers,
// so at-speed capture can time the read-register-to-adder loop with known data.
module sram_128x64 (
  input  wire        clk,
  input  wire        scan_mode,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  wire [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable & ~scan_mode),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  assign read_data = scan_mode ? write_data : macro_data;

endmodule
