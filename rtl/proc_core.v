// Proc domain: acquisition control, distribution, bin banks and readout
module proc_core #(
  parameter AGGRESSORS = 6
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_mode,
  input  wire                      fifo_valid,
  input  wire [8*AGGRESSORS+15:0]  fifo_data,
  input  wire [20:0]               fifo_drop_count,
  input  wire                      fifo_peer_reset,
  input  wire                      host_reset,
  input  wire [20:0]               cfg_edge_limit,
  input  wire                      cfg_load,
  input  wire                      fe_config_ready,
  input  wire                      req_valid,
  input  wire                      req_write,
  input  wire [15:0]               req_addr,
  input  wire [31:0]               req_wdata,
  output wire                      rsp_valid,
  output wire [31:0]               rsp_rdata,
  input  wire                      acq_arm,
  input  wire                      acq_stop,
  output wire                      acq_done
);

  localparam BANKS = 2 * AGGRESSORS;
  localparam TIE_LSB = 8 * AGGRESSORS;
  localparam AMPLITUDE_LSB = 8 * AGGRESSORS + 8;

  // control and registers
  wire        accept;
  wire        running;
  wire        clear_active;
  wire [6:0]  clear_bin;
  wire [7:0]  status;
  wire [20:0] edge_count;
  wire [20:0] drop_count;
  wire        ctrl_arm;
  wire        ctrl_stop;
  wire        bin_request;
  wire        bin_response;
  wire [31:0] bin_data;
  wire        read_refused;
  wire        read_issue;
  wire [BANKS-1:0] read_select;
  wire [6:0]  read_bin;
  wire [64*BANKS-1:0] bank_words;

  acquisition_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .acq_arm         (acq_arm),
    .acq_stop        (acq_stop),
    .ctrl_arm        (ctrl_arm),
    .ctrl_stop       (ctrl_stop),
    .fifo_valid      (fifo_valid),
    .fifo_drop_count (fifo_drop_count),
    .fifo_peer_reset (fifo_peer_reset),
    .host_reset      (host_reset),
    .cfg_edge_limit  (cfg_edge_limit),
    .cfg_load        (cfg_load),
    .fe_ready        (fe_config_ready),
    .read_hold       (read_issue),
    .read_refused    (read_refused),
    .accept          (accept),
    .running         (running),
    .clear_active    (clear_active),
    .clear_bin       (clear_bin),
    .status          (status),
    .edge_count      (edge_count),
    .drop_count      (drop_count),
    .acq_done        (acq_done)
  );

  register_responder u_responder (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .status       (status),
    .edge_count   (edge_count),
    .drop_count   (drop_count),
    .bin_response (bin_response),
    .bin_data     (bin_data),
    .bin_request  (bin_request),
    .ctrl_arm     (ctrl_arm),
    .ctrl_stop    (ctrl_stop),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata)
  );

  bin_readout #(
    .BANKS (BANKS)
  ) u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (bin_request),
    .address       (req_addr[11:0]),
    .busy          (status[0] | status[1]),
    .bank_words    (bank_words),
    .issue         (read_issue),
    .bank_select   (read_select),
    .issue_bin     (read_bin),
    .response      (bin_response),
    .response_data (bin_data),
    .refused       (read_refused)
  );

  // clear and read operations share one bin bus to the pairs
  wire [6:0] control_bin = read_issue ? read_bin : clear_bin;

  // Operands are zero outside accumulation, so a clear adds nothing to the zero
  // that it selects.
  reg [7:0] tie_p1;
  reg [7:0] tie_p2;
  reg [7:0] tie_p3;
  reg [7:0] amplitude_p1;
  reg [7:0] amplitude_p2;
  reg [7:0] amplitude_p3;

  always @(posedge clk) begin
    tie_p1 <= fifo_data[TIE_LSB +: 8] & {8{running}};
    tie_p2 <= tie_p1;
    tie_p3 <= tie_p2;
    amplitude_p1 <= fifo_data[AMPLITUDE_LSB +: 8] & {8{running}};
    amplitude_p2 <= amplitude_p1;
    amplitude_p3 <= amplitude_p2;
  end

  wire [14:0] square_p3;

  tie_squarer u_squarer (
    .clk    (clk),
    .tie    (tie_p1),
    .square (square_p3)
  );

  // bank pairs
  genvar slot;

  generate
    for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin : g_slot
      wire        bank_rst_n;
      wire        bank_update;
      wire        bank_clear;
      wire        bank_read_a;
      wire        bank_read_b;
      wire [6:0]  bank_bin;
      wire [7:0]  bank_tie;
      wire [7:0]  bank_amplitude;
      wire [14:0] bank_square;

      distribution_registers u_distribution (
        .clk            (clk),
        .rst_n          (rst_n),
        .accept         (accept),
        .running        (running),
        .slot_valid     (fifo_data[8*slot+7]),
        .slot_bin       (fifo_data[8*slot +: 7]),
        .clear          (clear_active),
        .control_bin    (control_bin),
        .read_issue     (read_issue),
        .read_select_a  (read_select[2*slot]),
        .read_select_b  (read_select[2*slot+1]),
        .tie            (tie_p3),
        .amplitude      (amplitude_p3),
        .square         (square_p3),
        .bank_rst_n     (bank_rst_n),
        .bank_update    (bank_update),
        .bank_clear     (bank_clear),
        .bank_read_a    (bank_read_a),
        .bank_read_b    (bank_read_b),
        .bank_bin       (bank_bin),
        .bank_tie       (bank_tie),
        .bank_amplitude (bank_amplitude),
        .bank_square    (bank_square)
      );

      bin_bank #(
        .BANK_B (0)
      ) u_bank_a (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_mode (scan_mode),
        .update    (bank_update),
        .clear     (bank_clear),
        .read      (bank_read_a),
        .bin       (bank_bin),
        .tie       (bank_tie),
        .amplitude (8'd0),
        .square    (15'd0),
        .read_word (bank_words[128*slot +: 64])
      );

      bin_bank #(
        .BANK_B (1)
      ) u_bank_b (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_mode (scan_mode),
        .update    (bank_update),
        .clear     (bank_clear),
        .read      (bank_read_b),
        .bin       (bank_bin),
        .tie       (8'd0),
        .amplitude (bank_amplitude),
        .square    (bank_square),
        .read_word (bank_words[128*slot+64 +: 64])
      );
    end
  endgenerate

endmodule
