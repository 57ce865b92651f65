// Proc register responder: CTRL, STATUS, EDGE_COUNT, DROP_COUNT and bin reads
module register_responder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req_valid,
  input  wire        req_write,
  input  wire [15:0] req_addr,
  input  wire [31:0] req_wdata,
  input  wire [7:0]  status,
  input  wire [20:0] edge_count,
  input  wire [20:0] drop_count,
  input  wire        bin_response,
  input  wire [31:0] bin_data,
  output wire        bin_request,
  output wire        ctrl_arm,
  output wire        ctrl_stop,
  output reg         rsp_valid,
  output reg  [31:0] rsp_rdata
);

  // The host side forwards only the proc addresses (0x0002, 0x0003, 0x0005,
  // 0x0006 and the bins from 0x8000), so bit 15 and the low three bits tell them apart.
  wire bin_address = req_addr[15];
  wire ctrl_write = req_valid & req_write & ~bin_address & (req_addr[2:0] == 3'd2);
  wire register_read = req_valid & ~req_write & ~bin_address;

  assign bin_request = req_valid & ~req_write & bin_address;
  assign ctrl_arm = ctrl_write & req_wdata[0];
  assign ctrl_stop = ctrl_write & req_wdata[1];

  reg [31:0] register_data;

  always @* begin
    case (req_addr[2:0])
      3'd3: register_data = {24'd0, status};
      3'd5: register_data = {11'd0, edge_count};
      3'd6: register_data = {11'd0, drop_count};
      default: register_data = 32'd0;
    endcase
  end

  // answer
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (req_valid & ~bin_request) | bin_response;
    end
  end

  always @(posedge clk) begin
    rsp_rdata <= ({32{register_read}} & register_data) | bin_data;
  end

endmodule
