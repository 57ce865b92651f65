// Stand-in for proc_core in the host unit tests: CONFIG_READY, register answers after a set latency.
// Like the real core it takes an arm only while it holds the configuration.
`timescale 1ps/1ps
module proc_core #(
  parameter AGGRESSORS = 6
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_mode,
  input  wire                     fifo_valid,
  input  wire [8*AGGRESSORS+15:0] fifo_data,
  input  wire [20:0]              fifo_drop_count,
  input  wire                     fifo_peer_reset,
  input  wire                     host_reset,
  input  wire [20:0]              cfg_edge_limit,
  input  wire                     cfg_load,
  input  wire                     fe_config_ready,
  input  wire                     req_valid,
  input  wire                     req_write,
  input  wire [15:0]              req_addr,
  input  wire [31:0]              req_wdata,
  output reg                      rsp_valid,
  output reg  [31:0]              rsp_rdata,
  input  wire                     acq_arm,
  input  wire                     acq_stop,
  output wire                     acq_done
);

  reg        config_ready;
  reg [20:0] edge_limit;
  reg [20:0] limit_before;
  reg        load_before;
  reg        busy;
  reg        request_write;
  reg [15:0] request_address;
  reg [31:0] request_wdata;
  reg [31:0] high_half;
  integer    countdown;
  integer    latency;
  integer    loads;
  integer    requests;
  integer    unready_requests;
  integer    arms;
  integer    stops;
  integer    host_reset_cycles;
  integer    errors;

  initial begin
    latency = 5;
    loads = 0;
    requests = 0;
    unready_requests = 0;
    arms = 0;
    stops = 0;
    host_reset_cycles = 0;
    errors = 0;
  end

  assign acq_done = 1'b0;

  function [31:0] bin_low;
    input [15:0] address;
    begin
      bin_low = {address[11:0], 4'h5, 4'h0, address[11:0] ^ 12'hC0D};
    end
  endfunction

  function [31:0] bin_high;
    input [15:0] address;
    begin
      bin_high = {16'hBEEF, 4'h0, address[11:0]};
    end
  endfunction

  function mapped;
    input [15:0] address;
    begin
      mapped = (address == 16'h0002) || (address == 16'h0003) || (address == 16'h0005) || (address == 16'h0006) || (address[15:12] == 4'h8);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      config_ready <= 1'b0;
      busy <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
      high_half <= 32'd0;
      load_before <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
      load_before <= cfg_load;
      if (host_reset) begin
        config_ready <= 1'b0;
        host_reset_cycles = host_reset_cycles + 1;
      end
      if ((host_reset === 1'bx) || (cfg_load === 1'bx) || (req_valid === 1'bx)) begin
        errors = errors + 1;
        $display("FAIL proc stub: unknown control at %0t", $time);
      end
      if (cfg_load) begin
        edge_limit <= cfg_edge_limit;
        config_ready <= 1'b1;
        loads = loads + 1;
        if (load_before) begin
          errors = errors + 1;
          $display("FAIL proc stub: cfg_load longer than one cycle at %0t", $time);
        end
        if (cfg_edge_limit !== limit_before) begin
          errors = errors + 1;
          $display("FAIL proc stub: edge limit changed in the cycle before the load at %0t", $time);
        end
      end
      if (req_valid) begin
        requests = requests + 1;
        if (!config_ready) begin
          unready_requests = unready_requests + 1;
        end
        if (busy) begin
          errors = errors + 1;
          $display("FAIL proc stub: request while busy at %0t", $time);
        end
        if (!mapped(req_addr)) begin
          errors = errors + 1;
          $display("FAIL proc stub: request to address %h at %0t", req_addr, $time);
        end
        busy <= 1'b1;
        countdown = latency;
        request_write <= req_write;
        request_address <= req_addr;
        request_wdata <= req_wdata;
      end else if (busy) begin
        if (countdown > 0) begin
          countdown = countdown - 1;
        end else begin
          busy <= 1'b0;
          rsp_valid <= 1'b1;
          if (request_write) begin
            if ((request_address == 16'h0002) && config_ready) begin
              arms = arms + request_wdata[0];
              stops = stops + request_wdata[1];
            end
          end else if (request_address == 16'h0003) begin
            rsp_rdata <= {24'd0, config_ready, 7'd0};
          end else if (request_address == 16'h0005) begin
            rsp_rdata <= 32'h000ABCDE;
          end else if (request_address == 16'h0006) begin
            rsp_rdata <= 32'h00012345;
          end else if (request_address[15:12] == 4'h8) begin
            if (request_address[0]) begin
              rsp_rdata <= high_half;
            end else begin
              rsp_rdata <= bin_low(request_address);
              high_half <= bin_high(request_address);
            end
          end
        end
      end
    end
    limit_before <= cfg_edge_limit;
  end

endmodule
