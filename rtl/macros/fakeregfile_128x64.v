// Behavioural model of the 128x64 two-port register file, with the pins of its Liberty view
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port. A read of the word written on the same edge gives X, because the
  // macro's read-during-write behaviour is not specified.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
