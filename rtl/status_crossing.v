// Snapshot of one fe status word (LOCK or ERRORS_i) for the host. The host holds
// the word's select and a request level; fe copies the selected word into a held
// register in the cycle it answers, and the host reads it once the answer arrives.
// fe gives no new answer while it is in reset. An answer given before the reset
// stays, with its word held, until the host withdraws the request, so the host
// takes that word whenever it sees the answer.
module status_crossing (
  input  wire         host_clk,
  input  wire         host_rst_n,
  input  wire         start,
  output wire         busy,
  output wire         done,
  output reg  [15:0]  status_data,
  input  wire         dest_clk,
  input  wire         dest_rst_n,
  input  wire [3:0]   select,
  input  wire [7:0]   lane_lock,
  input  wire [127:0] error_counts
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
  assign done = request & answer_sync;

  // fe side
  sync_bits u_request_sync (
    .clk      (dest_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      answer <= answer & request_sync;
    end else begin
      answer <= request_sync;
    end
  end

  // select[3] picks LOCK, else select[2:0] is the lane of ERRORS_i
  always @(posedge dest_clk) begin
    if (dest_rst_n && request_sync && !answer) begin
      if (select[3]) begin
        status_data <= {8'd0, lane_lock};
      end else begin
        status_data <= error_counts[16*select[2:0] +: 16];
      end
    end
  end

endmodule
