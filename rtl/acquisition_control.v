// Acquisition control: arm, bank clear, accumulation, end and done.
// An accepted arm starts a clear of 128 cycles that issues one zero write per bin
// to every bank, and then every FIFO entry is accepted as a victim edge until the
// edge limit, a stop or an abort ends the acquisition. The end only stops new
// operations. DONE rises at the edge that writes the last one to its bank, and a
// stop or abort during the clear lets the clear finish first.
module acquisition_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        acq_arm,
  input  wire        acq_stop,
  input  wire        ctrl_arm,
  input  wire        ctrl_stop,
  input  wire        fifo_valid,
  input  wire [20:0] fifo_drop_count,
  input  wire        fifo_peer_reset,
  input  wire        host_reset,
  input  wire [20:0] cfg_edge_limit,
  input  wire        cfg_load,
  input  wire        fe_ready,
  input  wire        read_hold,
  input  wire        read_refused,
  output wire        accept,
  output reg         running,
  output wire        clear_active,
  output wire [6:0]  clear_bin,
  output wire [7:0]  status,
  output reg  [20:0] edge_count,
  output reg  [20:0] drop_count,
  output wire        acq_done
);

  // The last operation reaches the write port of its bank five edges after it
  // is issued, so DONE waits four cycles of drain after the issue cycle.
  localparam [2:0] DRAIN_CYCLES = 3'd4;

  // request registers
  reg arm_request;
  reg stop_request;
  reg abort_request;

  always @(posedge clk) begin
    arm_request <= acq_arm | ctrl_arm;
    stop_request <= acq_stop | ctrl_stop;
    abort_request <= fifo_peer_reset | host_reset;
  end

  // state
  reg        clearing;
  reg        ended;
  reg        done;
  reg        limit_flag;
  reg        stopped_flag;
  reg        aborted_flag;
  reg        refused_flag;
  reg        config_ready;
  reg [20:0] config_limit;
  reg [20:0] remaining;
  reg [7:0]  clear_count;
  reg [2:0]  drain_count;
  reg [20:0] drop_base;

  // CONFIG_READY: proc holds its copy of the configuration, and fe holds the host's
  // (fe_ready, from the host domain through a synchronizer). After a host or fe reset
  // and during a load into fe, an arm waits for both.
  wire config_held = config_ready & fe_ready;
  wire arm_accept = arm_request & ~clearing & ~running & config_held;
  wire end_request = stop_request | abort_request;
  wire live = (clearing | running) & ~ended;
  wire end_now = live & end_request;
  wire remaining_zero = remaining == 21'd0;
  wire remaining_one = remaining == 21'd1;

  // clear sequence, held while a bin read accepted before the arm is issued
  assign clear_active = clearing & ~clear_count[7] & ~read_hold;
  assign clear_bin = clear_count[6:0];

  wire clear_last = clear_active & (&clear_count[6:0]);
  wire clear_open = clear_last & ~ended & ~end_request;
  wire limit_zero = clear_open & remaining_zero;
  wire start_run = clear_open & ~remaining_zero;

  // edges, stop wins over the limit
  assign accept = fifo_valid & running & ~ended & ~end_request;

  wire limit_now = accept & remaining_one;
  wire last_issue = (running & (end_now | limit_now)) | (clear_last & ~start_run);
  wire drained = ended & (drain_count == 3'd0) & (running | clear_count[7]);

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      running <= 1'b0;
      ended <= 1'b0;
      done <= 1'b0;
    end else begin
      if (arm_accept) begin
        clearing <= 1'b1;
      end else if (start_run | drained) begin
        clearing <= 1'b0;
      end

      if (start_run) begin
        running <= 1'b1;
      end else if (drained) begin
        running <= 1'b0;
      end

      if (end_now | limit_now | limit_zero) begin
        ended <= 1'b1;
      end else if (drained) begin
        ended <= 1'b0;
      end

      if (arm_accept) begin
        done <= 1'b0;
      end else if (drained) begin
        done <= 1'b1;
      end
    end
  end

  // end reasons and refused reads
  always @(posedge clk) begin
    if (!rst_n) begin
      limit_flag <= 1'b0;
      stopped_flag <= 1'b0;
      aborted_flag <= 1'b0;
      refused_flag <= 1'b0;
    end else if (arm_accept) begin
      limit_flag <= 1'b0;
      stopped_flag <= 1'b0;
      aborted_flag <= 1'b0;
      refused_flag <= 1'b0;
    end else begin
      if (limit_now | limit_zero) begin
        limit_flag <= 1'b1;
      end
      if (end_now & ~abort_request) begin
        stopped_flag <= 1'b1;
      end
      if (end_now & abort_request) begin
        aborted_flag <= 1'b1;
      end
      if (read_refused) begin
        refused_flag <= 1'b1;
      end
    end
  end

  // configuration copy
  always @(posedge clk) begin
    if (!rst_n) begin
      config_ready <= 1'b0;
    end else if (host_reset) begin
      config_ready <= 1'b0;
    end else if (cfg_load) begin
      config_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (cfg_load) begin
      config_limit <= cfg_edge_limit;
    end
  end

  // counters
  always @(posedge clk) begin
    if (arm_accept) begin
      remaining <= config_limit;
      clear_count <= 8'd0;
      drop_base <= fifo_drop_count;
    end else begin
      if (accept) begin
        remaining <= remaining - 21'd1;
      end
      if (clear_active) begin
        clear_count <= clear_count + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (last_issue) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 21'd0;
      drop_count <= 21'd0;
    end else if (arm_accept) begin
      edge_count <= 21'd0;
      drop_count <= 21'd0;
    end else begin
      if (accept) begin
        edge_count <= edge_count + 21'd1;
      end
      if (live) begin
        drop_count <= fifo_drop_count - drop_base;
      end
    end
  end

  assign status = {config_held, refused_flag, aborted_flag, stopped_flag, limit_flag, done, running, clearing};
  assign acq_done = done;

endmodule
