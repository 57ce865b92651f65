// Kluang-XCE crosstalk-aggressor correlation engine
module kluang_xce #(
  parameter AGGRESSORS = 7
) (
  input  wire         fe_clk,
  input  wire         proc_clk,
  input  wire         host_clk,
  input  wire         scan_clk,
  input  wire         fe_rst_n,
  input  wire         proc_rst_n,
  input  wire         host_rst_n,

  input  wire [255:0] lane_data,
  input  wire [39:0]  lane_edge,
  input  wire [63:0]  lane_tie,
  input  wire [63:0]  lane_amp,
  input  wire [47:0]  lane_phase,
  input  wire [7:0]   lane_valid,
  output wire [7:0]   lane_lock,

  input  wire [15:0]  host_addr,
  input  wire [31:0]  host_wdata,
  input  wire         host_write,
  input  wire         host_req,
  output wire [31:0]  host_rdata,
  output wire         host_ack,

  input  wire         acq_arm,
  input  wire         acq_stop,
  output wire         acq_done,

  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire         scan_capture_fe,
  input  wire         scan_capture_proc
);

  localparam WIDTH = 8 * AGGRESSORS + 16;

  wire                    fe_clock;
  wire                    proc_clock;
  wire                    host_clock;
  wire                    fe_reset_sync_n;
  wire                    proc_reset_sync_n;
  wire                    host_reset_sync_n;
  wire [3:0]              fe_reset_n;
  wire [3:0]              proc_reset_n;
  wire [2:0]              host_reset_n;
  wire                    fe_running;
  wire                    proc_running;
  wire                    host_running;

  wire [2:0]              cfg_victim;
  wire [3*AGGRESSORS-1:0] cfg_slot_lane;
  wire [6*AGGRESSORS-1:0] cfg_slot_skew;
  wire [23:0]             cfg_prbs;
  wire [20:0]             cfg_edge_limit;
  wire                    fe_load_start;
  wire                    fe_load_busy;
  wire                    fe_cfg_load;
  wire                    fe_cfg_loaded;
  wire                    fe_loaded;
  wire                    fe_holds_config;
  wire                    fe_config_ready;
  wire                    proc_load_start;
  wire                    proc_load_busy;
  wire                    proc_cfg_load;
  wire                    proc_cfg_loaded;

  wire                    status_start;
  wire                    status_busy;
  wire                    status_done;
  wire [15:0]             status_data;
  wire [3:0]              status_select;
  wire [127:0]            error_counts;

  wire                    request_start;
  wire                    request_busy;
  wire                    request_done;
  wire [31:0]             request_rdata;
  wire                    request_write;
  wire [15:0]             request_address;
  wire [31:0]             request_wdata;
  wire                    req_valid;
  wire                    rsp_valid;
  wire [31:0]             rsp_rdata;

  wire                    edge_valid;
  wire [WIDTH-1:0]        edge_data;
  wire                    fifo_valid;
  wire [WIDTH-1:0]        fifo_data;
  wire [20:0]             fifo_drop_count;
  wire                    fifo_peer_reset;

  // scan chains are stitched in the flow
  assign scan_out = 8'd0;

  // clock controllers
  clock_controller u_fe_clock (
    .clk             (fe_clk),
    .scan_clk        (scan_clk),
    .rst_n           (fe_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .capture_trigger (scan_capture_fe),
    .clk_out         (fe_clock)
  );

  clock_controller u_proc_clock (
    .clk             (proc_clk),
    .scan_clk        (scan_clk),
    .rst_n           (proc_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .capture_trigger (scan_capture_proc),
    .clk_out         (proc_clock)
  );

  host_clock_switch u_host_clock (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .rst_n     (host_reset_sync_n),
    .scan_mode (scan_mode),
    .clk_out   (host_clock)
  );

  // reset synchronizers and their pipelines
  // fe copies: fe_core, FIFO write side, fe crossings, reset notice
  reset_sync u_fe_reset (
    .clk         (fe_clock),
    .reset_in_n  (fe_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fe_reset_sync_n)
  );

  reset_pipeline #(
    .COPIES (4)
  ) u_fe_reset_pipeline (
    .clk         (fe_clock),
    .reset_in_n  (fe_reset_sync_n),
    .reset_out_n (fe_reset_n)
  );

  // proc copies: proc_core, FIFO read side, proc crossings, reset notice
  reset_sync u_proc_reset (
    .clk         (proc_clock),
    .reset_in_n  (proc_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (proc_reset_sync_n)
  );

  reset_pipeline #(
    .COPIES (4)
  ) u_proc_reset_pipeline (
    .clk         (proc_clock),
    .reset_in_n  (proc_reset_sync_n),
    .reset_out_n (proc_reset_n)
  );

  // host copies: host registers, host sides of the crossings, reset notice
  reset_sync u_host_reset (
    .clk         (host_clock),
    .reset_in_n  (host_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (host_reset_sync_n)
  );

  reset_pipeline #(
    .COPIES (3)
  ) u_host_reset_pipeline (
    .clk         (host_clock),
    .reset_in_n  (host_reset_sync_n),
    .reset_out_n (host_reset_n)
  );

  // reset notices
  sync_bits u_fe_reset_notice (
    .clk      (host_clock),
    .data_in  (fe_reset_n[3]),
    .data_out (fe_running)
  );

  sync_bits u_proc_reset_notice (
    .clk      (host_clock),
    .data_in  (proc_reset_n[3]),
    .data_out (proc_running)
  );

  sync_bits u_host_reset_notice (
    .clk      (proc_clock),
    .data_in  (host_reset_n[2]),
    .data_out (host_running)
  );

  // host registers
  host_registers #(
    .AGGRESSORS (AGGRESSORS)
  ) u_host (
    .clk             (host_clock),
    .rst_n           (host_reset_n[0]),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_write      (host_write),
    .host_req        (host_req),
    .host_rdata      (host_rdata),
    .host_ack        (host_ack),
    .cfg_victim      (cfg_victim),
    .cfg_slot_lane   (cfg_slot_lane),
    .cfg_slot_skew   (cfg_slot_skew),
    .cfg_prbs        (cfg_prbs),
    .cfg_edge_limit  (cfg_edge_limit),
    .fe_load_start   (fe_load_start),
    .fe_load_busy    (fe_load_busy),
    .fe_loaded       (fe_loaded),
    .fe_in_reset     (~fe_running),
    .fe_holds_config (fe_holds_config),
    .proc_load_start (proc_load_start),
    .proc_load_busy  (proc_load_busy),
    .proc_in_reset   (~proc_running),
    .status_start    (status_start),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_data     (status_data),
    .status_select   (status_select),
    .request_start   (request_start),
    .request_busy    (request_busy),
    .request_done    (request_done),
    .request_rdata   (request_rdata),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata)
  );

  // configuration loads
  load_crossing u_fe_load (
    .host_clk   (host_clock),
    .host_rst_n (host_reset_n[1]),
    .start      (fe_load_start),
    .busy       (fe_load_busy),
    .dest_clk   (fe_clock),
    .dest_rst_n (fe_reset_n[2]),
    .load       (fe_cfg_load),
    .loaded     ()
  );

  sync_bits u_fe_loaded_sync (
    .clk      (host_clock),
    .data_in  (fe_cfg_loaded),
    .data_out (fe_loaded)
  );

  // proc accepts an arm only while fe holds the host's configuration
  sync_bits u_fe_config_sync (
    .clk      (proc_clock),
    .data_in  (fe_holds_config),
    .data_out (fe_config_ready)
  );

  load_crossing u_proc_load (
    .host_clk   (host_clock),
    .host_rst_n (host_reset_n[1]),
    .start      (proc_load_start),
    .busy       (proc_load_busy),
    .dest_clk   (proc_clock),
    .dest_rst_n (proc_reset_n[2]),
    .load       (proc_cfg_load),
    .loaded     (proc_cfg_loaded)
  );

  // fe status and proc requests
  status_crossing u_fe_status (
    .host_clk     (host_clock),
    .host_rst_n   (host_reset_n[1]),
    .start        (status_start),
    .busy         (status_busy),
    .done         (status_done),
    .status_data  (status_data),
    .dest_clk     (fe_clock),
    .dest_rst_n   (fe_reset_n[2]),
    .select       (status_select),
    .lane_lock    (lane_lock),
    .error_counts (error_counts)
  );

  // proc issues a request only while it holds the configuration and the host is
  // out of reset. The host reset notice leaves its pipeline one host_clk cycle
  // before the request flop is cleared, so proc never issues a withdrawn request.
  request_crossing u_proc_request (
    .host_clk      (host_clock),
    .host_rst_n    (host_reset_n[1]),
    .start         (request_start),
    .busy          (request_busy),
    .done          (request_done),
    .response_data (request_rdata),
    .dest_clk      (proc_clock),
    .dest_rst_n    (proc_reset_n[2]),
    .dest_ready    (proc_cfg_loaded & host_running),
    .req_valid     (req_valid),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata)
  );

  // front end
  fe_core #(
    .AGGRESSORS (AGGRESSORS)
  ) u_fe_core (
    .clk           (fe_clock),
    .rst_n         (fe_reset_n[0]),
    .lane_data     (lane_data),
    .lane_edge     (lane_edge),
    .lane_tie      (lane_tie),
    .lane_amp      (lane_amp),
    .lane_phase    (lane_phase),
    .lane_valid    (lane_valid),
    .lane_lock     (lane_lock),
    .cfg_victim    (cfg_victim),
    .cfg_slot_lane (cfg_slot_lane),
    .cfg_slot_skew (cfg_slot_skew),
    .cfg_prbs      (cfg_prbs),
    .cfg_load      (fe_cfg_load),
    .cfg_loaded    (fe_cfg_loaded),
    .error_counts  (error_counts),
    .edge_valid    (edge_valid),
    .edge_data     (edge_data)
  );

  // edge FIFO
  edge_fifo #(
    .AGGRESSORS (AGGRESSORS)
  ) u_edge_fifo (
    .wr_clk        (fe_clock),
    .wr_rst_n      (fe_reset_n[1]),
    .wr_valid      (edge_valid),
    .wr_data       (edge_data),
    .rd_clk        (proc_clock),
    .rd_rst_n      (proc_reset_n[1]),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_data),
    .rd_drop_count (fifo_drop_count),
    .rd_peer_reset (fifo_peer_reset)
  );

  // accumulation and readout
  proc_core #(
    .AGGRESSORS (AGGRESSORS)
  ) u_proc_core (
    .clk             (proc_clock),
    .rst_n           (proc_reset_n[0]),
    .scan_mode       (scan_mode),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_drop_count (fifo_drop_count),
    .fifo_peer_reset (fifo_peer_reset),
    .host_reset      (~host_running),
    .cfg_edge_limit  (cfg_edge_limit),
    .cfg_load        (proc_cfg_load),
    .fe_config_ready (fe_config_ready),
    .req_valid       (req_valid),
    .req_write       (request_write),
    .req_addr        (request_address),
    .req_wdata       (request_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .acq_arm         (acq_arm),
    .acq_stop        (acq_stop),
    .acq_done        (acq_done)
  );

endmodule
