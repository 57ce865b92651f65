// Register port, configuration registers and reset status of the host domain.
// Host registers answer in the cycle after the request is first seen; fe and proc
// registers go through their handshakes, which wait while that domain is in
// reset. We load the whole configuration into fe and into proc after every host
// reset, after every reset of that domain and after each configuration write, and
// a configuration write is acknowledged only once both domains hold it.
module host_registers #(
  parameter AGGRESSORS = 6
) (
  input  wire                    clk,
  input  wire                    rst_n,

  input  wire [15:0]             host_addr,
  input  wire [31:0]             host_wdata,
  input  wire                    host_write,
  input  wire                    host_req,
  output reg  [31:0]             host_rdata,
  output reg                     host_ack,

  output reg  [2:0]              cfg_victim,
  output reg  [3*AGGRESSORS-1:0] cfg_slot_lane,
  output reg  [6*AGGRESSORS-1:0] cfg_slot_skew,
  output reg  [23:0]             cfg_prbs,
  output reg  [20:0]             cfg_edge_limit,

  output wire                    fe_load_start,
  input  wire                    fe_load_busy,
  input  wire                    fe_loaded,
  input  wire                    fe_in_reset,
  output reg                     fe_holds_config,
  output wire                    proc_load_start,
  input  wire                    proc_load_busy,
  input  wire                    proc_in_reset,

  output wire                    status_start,
  input  wire                    status_busy,
  input  wire                    status_done,
  input  wire [15:0]             status_data,
  output wire [3:0]              status_select,

  output wire                    request_start,
  input  wire                    request_busy,
  input  wire                    request_done,
  input  wire [31:0]             request_rdata,
  output reg                     request_write,
  output reg  [15:0]             request_address,
  output reg  [31:0]             request_wdata
);

  localparam [2:0]  IDLE         = 3'd0;
  localparam [2:0]  CONFIG_WRITE = 3'd1;
  localparam [2:0]  CONFIG_WAIT  = 3'd2;
  localparam [2:0]  FE_START     = 3'd3;
  localparam [2:0]  FE_WAIT      = 3'd4;
  localparam [2:0]  PROC_START   = 3'd5;
  localparam [2:0]  PROC_WAIT    = 3'd6;

  localparam [31:0] ID_VALUE     = 32'h4B584345;
  localparam [3:0]  LAYOUT_REVISION = 4'd3;
  localparam [15:0] STATUS       = 16'h0003;
  localparam [15:0] EDGE_LIMIT   = 16'h0004;
  localparam [15:0] VICTIM       = 16'h0008;
  localparam [15:0] PRBS         = 16'h0009;
  localparam [15:0] SLOT         = 16'h0010;

  integer     index;
  integer     read_index;
  reg  [2:0]  state;
  reg         ack_last;
  reg         fe_dirty;
  reg         proc_dirty;
  reg         fe_reset_seen;
  reg         proc_reset_seen;
  reg  [31:0] local_rdata;
  reg  [31:0] proc_rdata;
  wire        accept;
  wire        is_id;
  wire        is_params;
  wire        is_edge_limit;
  wire        is_victim;
  wire        is_prbs;
  wire        is_slot_group;
  wire        is_slot;
  wire        is_fe;
  wire        is_proc;
  wire        is_config;
  wire        limit_target;
  wire        config_write;
  wire        fe_write;
  wire        limit_write;
  wire        fe_current;
  wire        proc_current;
  wire        status_clear;

  // port address decode
  assign is_id = host_addr == 16'h0000;
  assign is_params = host_addr == 16'h0001;
  assign is_edge_limit = host_addr == EDGE_LIMIT;
  assign is_victim = host_addr == VICTIM;
  assign is_prbs = host_addr == PRBS;
  assign is_slot_group = host_addr[15:4] == SLOT[15:4];
  assign is_slot = is_slot_group && (host_addr[3:0] < AGGRESSORS);
  assign is_fe = (host_addr == 16'h0007) || (host_addr[15:3] == 13'h0004);
  assign is_proc = (host_addr == 16'h0002) || (host_addr == STATUS) || (host_addr == 16'h0005) || (host_addr == 16'h0006) || (host_addr[15:12] == 4'h8);
  assign is_config = is_edge_limit | is_victim | is_prbs | is_slot;

  // A request still high in the cycle after host_ack is the one just answered.
  assign accept = (state == IDLE) && host_req && !host_ack && !ack_last;

  // host register read data
  always @(*) begin
    local_rdata = 32'd0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end
    if (is_params) begin
      local_rdata = AGGRESSORS;
      local_rdata[11:8] = LAYOUT_REVISION;
    end
    if (is_edge_limit) begin
      local_rdata[20:0] = cfg_edge_limit;
    end
    if (is_victim) begin
      local_rdata[2:0] = cfg_victim;
    end
    if (is_prbs) begin
      local_rdata[23:0] = cfg_prbs;
    end
    for (read_index = 0; read_index < AGGRESSORS; read_index = read_index + 1) begin
      if (is_slot_group && (host_addr[3:0] == read_index[3:0])) begin
        local_rdata[2:0] = cfg_slot_lane[3*read_index +: 3];
        local_rdata[13:8] = cfg_slot_skew[6*read_index +: 6];
      end
    end
  end

  // held request for the handshakes
  always @(posedge clk) begin
    if (accept) begin
      request_write <= host_write;
      request_address <= host_addr;
      request_wdata <= host_wdata;
    end
  end

  // configuration registers
  // A write waits until its domain's load handshake is idle, so the
  // configuration never changes while fe or proc may copy it.
  assign limit_target = request_address == EDGE_LIMIT;
  assign config_write = (state == CONFIG_WRITE) && (limit_target ? !proc_load_busy : !fe_load_busy);
  assign fe_write = config_write && !limit_target;
  assign limit_write = config_write && limit_target;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_victim <= 3'd0;
      cfg_prbs <= 24'd0;
      cfg_edge_limit <= 21'h1FFFFF;
      for (index = 0; index < AGGRESSORS; index = index + 1) begin
        cfg_slot_lane[3*index +: 3] <= index[2:0] + 3'd1;
        cfg_slot_skew[6*index +: 6] <= 6'd0;
      end
    end else if (config_write) begin
      if (request_address == EDGE_LIMIT) begin
        cfg_edge_limit <= request_wdata[20:0];
      end
      if (request_address == VICTIM) begin
        cfg_victim <= request_wdata[2:0];
      end
      if (request_address == PRBS) begin
        cfg_prbs <= request_wdata[23:0];
      end
      for (index = 0; index < AGGRESSORS; index = index + 1) begin
        if (request_address == SLOT + index[15:0]) begin
          cfg_slot_lane[3*index +: 3] <= request_wdata[2:0];
          cfg_slot_skew[6*index +: 6] <= request_wdata[13:8];
        end
      end
    end
  end

  // configuration loads
  // fe shows its own copy lost through cfg_loaded, proc through its reset
  // notice. A write in the cycle that a load starts is carried by that load.
  assign fe_load_start = (fe_dirty || !fe_loaded) && !fe_load_busy;
  assign proc_load_start = proc_dirty && !proc_in_reset && !proc_load_busy;
  assign fe_current = !fe_dirty && fe_loaded && !fe_load_busy;
  assign proc_current = !proc_dirty && !proc_in_reset && !proc_load_busy;

  // fe holds the host's configuration: loaded since its last reset, with no write
  // since and no load under way. The level is a flop for proc's synchronizer, and it
  // falls at the edge that writes a register of fe's copy.
  always @(posedge clk) begin
    if (!rst_n) begin
      fe_holds_config <= 1'b0;
    end else begin
      fe_holds_config <= fe_current && !fe_write;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fe_dirty <= 1'b1;
      proc_dirty <= 1'b1;
    end else begin
      fe_dirty <= (fe_dirty | fe_write) & ~fe_load_start;
      proc_dirty <= (proc_dirty | proc_in_reset | limit_write) & ~proc_load_start;
    end
  end

  // STATUS bits 8 and 9
  assign status_clear = (state == PROC_WAIT) && request_done && request_write && (request_address == STATUS);

  always @(posedge clk) begin
    if (!rst_n) begin
      fe_reset_seen <= 1'b0;
      proc_reset_seen <= 1'b0;
    end else begin
      fe_reset_seen <= fe_in_reset | (fe_reset_seen & ~(status_clear & request_wdata[8]));
      proc_reset_seen <= proc_in_reset | (proc_reset_seen & ~(status_clear & request_wdata[9]));
    end
  end

  // fe and proc transfers
  assign status_start = (state == FE_START) && !status_busy;
  assign status_select = {~request_address[5], request_address[2:0]};
  assign request_start = (state == PROC_START) && !request_busy && proc_current;

  always @(*) begin
    proc_rdata = request_rdata;
    if (request_address == STATUS) begin
      proc_rdata = {22'd0, proc_reset_seen, fe_reset_seen, request_rdata[7:0]};
    end
  end

  // transfer sequence and answer
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      host_ack <= 1'b0;
      host_rdata <= 32'd0;
      ack_last <= 1'b0;
    end else begin
      ack_last <= host_ack;
      host_ack <= 1'b0;
      host_rdata <= 32'd0;
      case (state)
        IDLE: begin
          if (accept) begin
            if (is_config && host_write) begin
              state <= CONFIG_WRITE;
            end else if (is_fe) begin
              state <= FE_START;
            end else if (is_proc) begin
              state <= PROC_START;
            end else begin
              host_ack <= 1'b1;
              if (!host_write) begin
                host_rdata <= local_rdata;
              end
            end
          end
        end
        CONFIG_WRITE: begin
          if (config_write) begin
            state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (fe_current && proc_current) begin
            state <= IDLE;
            host_ack <= 1'b1;
          end
        end
        FE_START: begin
          if (status_start) begin
            state <= FE_WAIT;
          end
        end
        FE_WAIT: begin
          if (status_done) begin
            state <= IDLE;
            host_ack <= 1'b1;
            if (!request_write) begin
              host_rdata <= {16'd0, status_data};
            end
          end
        end
        PROC_START: begin
          if (request_start) begin
            state <= PROC_WAIT;
          end
        end
        PROC_WAIT: begin
          if (request_done) begin
            state <= IDLE;
            host_ack <= 1'b1;
            if (!request_write) begin
              host_rdata <= proc_rdata;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
