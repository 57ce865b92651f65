// Four-phase register request from the host domain into proc. The host holds
// address, data and a request level, and proc issues one req_valid for it, holds
// the response and raises the answer level until the request falls. A request
// withdrawn by a host reset while proc works on it gets no answer. A proc reset
// before the answer drops the request, which proc issues again once it holds its
// configuration; an answer given before the reset stays, with its response held,
// until the host withdraws the request.
module request_crossing (
  input  wire        host_clk,
  input  wire        host_rst_n,
  input  wire        start,
  output wire        busy,
  output wire        done,
  output reg  [31:0] response_data,
  input  wire        dest_clk,
  input  wire        dest_rst_n,
  input  wire        dest_ready,
  output reg         req_valid,
  input  wire        rsp_valid,
  input  wire [31:0] rsp_rdata
);

  reg  request;
  reg  answer;
  reg  waiting;
  reg  withdrawn;
  wire request_sync;
  wire answer_sync;
  wire issue;

  // host side
  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (answer_sync) begin
      request <= 1'b0;
    end
  end

  sync_bits u_answer_sync (
    .clk      (host_clk),
    .data_in  (answer),
    .data_out (answer_sync)
  );

  assign busy = request | answer_sync;
  assign done = request & answer_sync;

  // proc side
  sync_bits u_request_sync (
    .clk      (dest_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign issue = request_sync & dest_ready & ~waiting & ~answer;

  always @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      req_valid <= 1'b0;
      waiting <= 1'b0;
      withdrawn <= 1'b0;
      answer <= answer & request_sync;
    end else begin
      req_valid <= issue;

      if (issue) begin
        waiting <= 1'b1;
      end else if (rsp_valid) begin
        waiting <= 1'b0;
      end

      withdrawn <= waiting & ~rsp_valid & (withdrawn | ~request_sync);

      if (rsp_valid && request_sync && !withdrawn) begin
        answer <= 1'b1;
      end else if (!request_sync) begin
        answer <= 1'b0;
      end
    end
  end

  // response held for the host
  always @(posedge dest_clk) begin
    if (rsp_valid) begin
      response_data <= rsp_rdata;
    end
  end

endmodule
