// Flush handshake of one side of the edge FIFO.
// Both sides step through RUN, STOP, ZERO and WAIT in Gray order, each sees the other's
// state through a synchronizer, and a side takes a step only while the peer is at the
// same step or one ahead. A side leaves RUN on its own reset or when the peer stops,
// zeroes its pointer on entering ZERO, and leaves ZERO only out of reset and once the
// peer's pointer reads back as zero, so neither side ever uses a pointer that is jumping.
module flush_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] peer_state,
  input  wire       peer_pointer_zero,
  output reg  [1:0] state,
  output wire       running,
  output wire       zero_pointer
);

  localparam RUN  = 2'b00;
  localparam STOP = 2'b01;
  localparam ZERO = 2'b11;
  localparam WAIT = 2'b10;

  // A reset puts this side in STOP, which is one step on from RUN and the state it
  // would take anyway. From ZERO or WAIT the step back only makes the peer go round the
  // flush once more. A peer two steps away is only seen after power-up, and the side in
  // RUN or WAIT then takes one step so that both are in order again. The pointer is held
  // at zero in WAIT as well as in ZERO.
  reg [1:0] next_state;

  always @* begin
    next_state = state;
    case (state)
      RUN: begin
        if (peer_state[0] || (!rst_n && peer_state == RUN)) begin
          next_state = STOP;
        end
      end
      STOP: begin
        if (peer_state[0]) begin
          next_state = ZERO;
        end
      end
      ZERO: begin
        if (rst_n && peer_state[1] && peer_pointer_zero) begin
          next_state = WAIT;
        end
      end
      default: begin
        if (peer_state != ZERO) begin
          next_state = RUN;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STOP;
    end else begin
      state <= next_state;
    end
  end

  assign running      = (state == RUN) & rst_n;
  assign zero_pointer = next_state[1];

endmodule
