// Configuration load handshake from the host domain into fe or proc. The host
// holds the configuration and raises a request level; the destination turns the
// synchronized request into one load pulse and answers with a level, and the
// host drops the request once it sees the answer. The destination's flops are
// reset with it, so a request that meets a destination reset is served again
// after the reset.
module load_crossing (
  input  wire host_clk,
  input  wire host_rst_n,
  input  wire start,
  output wire busy,
  input  wire dest_clk,
  input  wire dest_rst_n,
  output reg  load,
  output reg  loaded
);

  reg  request;
  reg  answer;
  wire request_sync;
  wire answer_sync;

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

  // destination side
  sync_bits u_request_sync (
    .clk      (dest_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      answer <= 1'b0;
      load <= 1'b0;
      loaded <= 1'b0;
    end else begin
      answer <= request_sync;
      load <= request_sync & ~answer;
      loaded <= loaded | load;
    end
  end

endmodule
