// Bad input for the FIFO bench: each side zeroes its pointer in its own reset, without the handshake
module edge_fifo #(
  parameter AGGRESSORS = 6
) (
  input  wire                     wr_clk,
  input  wire                     wr_rst_n,
  input  wire                     wr_valid,
  input  wire [8*AGGRESSORS+15:0] wr_data,
  input  wire                     rd_clk,
  input  wire                     rd_rst_n,
  output reg                      rd_valid,
  output reg  [8*AGGRESSORS+15:0] rd_data,
  output reg  [20:0]              rd_drop_count,
  output reg                      rd_peer_reset
);

  localparam WIDTH = 8 * AGGRESSORS + 16;
  localparam RUN   = 2'b00;

  function [4:0] pointer_binary;
    input [4:0] gray;
    begin
      pointer_binary = gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3) ^ (gray >> 4);
    end
  endfunction

  function [4:0] pointer_next;
    input [4:0] gray;
    reg   [4:0] binary;
    begin
      binary       = pointer_binary(gray) + 5'd1;
      pointer_next = binary ^ (binary >> 1);
    end
  endfunction

  // A Gray code of even parity steps its bit 0, and one of odd parity steps the bit
  // above its lowest 1, which wraps the top code to zero.
  function [20:0] count_next;
    input [20:0] gray;
    reg   [20:0] lowest;
    begin
      lowest = gray & (~gray + 21'd1);
      if (^gray) begin
        count_next = gray ^ {lowest[19:0], 1'b0} ^ {lowest[20], 20'd0};
      end else begin
        count_next = gray ^ 21'd1;
      end
    end
  endfunction

  // Gray to binary as a log-depth prefix XOR
  function [20:0] count_binary;
    input [20:0] gray;
    reg   [20:0] prefix;
    integer      span;
    begin
      prefix = gray;
      for (span = 1; span < 21; span = span * 2) begin
        prefix = prefix ^ (prefix >> span);
      end
      count_binary = prefix;
    end
  endfunction

  reg [WIDTH-1:0] memory [0:15];

  // crossings
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [20:0] drop_count;
  wire [1:0]  write_state;
  wire [1:0]  read_state;
  wire [4:0]  write_pointer_synced;
  wire [4:0]  read_pointer_synced;
  wire [1:0]  write_state_synced;
  wire [1:0]  read_state_synced;
  wire [20:0] drop_count_synced;
  wire        write_reset_synced_n;

  sync_bits #(
    .WIDTH (7)
  ) u_write_sync (
    .clk      (rd_clk),
    .data_in  ({write_state, write_pointer}),
    .data_out ({write_state_synced, write_pointer_synced})
  );

  sync_bits #(
    .WIDTH (7)
  ) u_read_sync (
    .clk      (wr_clk),
    .data_in  ({read_state, read_pointer}),
    .data_out ({read_state_synced, read_pointer_synced})
  );

  sync_bits #(
    .WIDTH (22)
  ) u_status_sync (
    .clk      (rd_clk),
    .data_in  ({wr_rst_n, drop_count}),
    .data_out ({write_reset_synced_n, drop_count_synced})
  );

  // write side
  wire write_running;
  wire write_zero;

  flush_control u_write_flush (
    .clk               (wr_clk),
    .rst_n             (wr_rst_n),
    .peer_state        (read_state_synced),
    .peer_pointer_zero (read_pointer_synced == 5'd0),
    .state             (write_state),
    .running           (write_running),
    .zero_pointer      (write_zero)
  );

  wire full         = write_pointer == {~read_pointer_synced[4:3], read_pointer_synced[2:0]};
  wire write_enable = wr_valid & write_running & ~full;
  wire drop         = wr_valid & write_running & full;

  wire [4:0] write_address = pointer_binary(write_pointer);

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= pointer_next(write_pointer);
    end
  end

  always @(posedge wr_clk) begin
    if (write_enable) begin
      memory[write_address[3:0]] <= wr_data;
    end
  end

  // The drop count runs free through resets, so that proc never sees it jump.
  always @(posedge wr_clk) begin
    if (drop) begin
      drop_count <= count_next(drop_count);
    end
  end

  // read side
  wire read_running;
  wire read_zero;

  flush_control u_read_flush (
    .clk               (rd_clk),
    .rst_n             (rd_rst_n),
    .peer_state        (write_state_synced),
    .peer_pointer_zero (write_pointer_synced == 5'd0),
    .state             (read_state),
    .running           (read_running),
    .zero_pointer      (read_zero)
  );

  wire empty = read_pointer == write_pointer_synced;
  wire pop   = read_running & ~empty;

  wire [4:0] read_address = pointer_binary(read_pointer);

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_pointer <= 5'd0;
    end else if (pop) begin
      read_pointer <= pointer_next(read_pointer);
    end
  end

  // P0: read register
  always @(posedge rd_clk) begin
    rd_valid <= pop;
    if (pop) begin
      rd_data <= memory[read_address[3:0]];
    end
  end

  // status towards proc
  always @(posedge rd_clk) begin
    rd_drop_count <= count_binary(drop_count_synced);
    rd_peer_reset <= ~write_reset_synced_n | (rd_peer_reset & (read_state != RUN));
  end

endmodule
