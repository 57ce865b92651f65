// Bad input for the FIFO start test: no recovery from a peer two steps away after power-up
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

  // The state has no reset, because a reset of this side alone must not move it out of
  // order. A peer two steps away is only seen after power-up, and the side in RUN or
  // WAIT then takes one step so that both are in order again. The pointer is held at
  // zero in WAIT as well as in ZERO, which changes nothing in operation but clears a
  // pointer that powered up beside a WAIT state.
  reg [1:0] next_state;

  always @* begin
    next_state = state;
    case (state)
      RUN: begin
        if (peer_state == STOP || (!rst_n && peer_state == RUN)) begin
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
        if (peer_state == WAIT || peer_state == RUN) begin
          next_state = RUN;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    state <= next_state;
  end

  assign running      = (state == RUN) & rst_n;
  assign zero_pointer = next_state[1];

endmodule
