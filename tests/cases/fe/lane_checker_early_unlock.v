// Bad input for the fe_core bench: lock falls after three words that are not clean
module lane_checker (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  pattern_select,
  input  wire        clear,
  input  wire [31:0] data,
  input  wire        valid,
  output reg         lock,
  output reg  [15:0] errors
);

  // Local reset copy, one cycle late, so that it covers the word that the port
  // register captured in the last cycle of reset and fans out only within the lane.
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // previous word
  reg [31:1] previous;
  reg        previous_valid;

  always @(posedge clk) begin
    previous <= data[31:1];
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= valid;
    end
  end

  // Bit i of this word is history[i + 31], and history[i + 31 - k] lies k UIs before it.
  wire [62:0] history = {data, previous};
  wire [62:1] pair    = history[62:1] ^ history[61:0];

  // prediction and mismatch
  reg [31:0] mismatch;
  reg        predicted;
  integer    bit_index;

  always @* begin
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
      predicted = (pattern_select[0] & (history[bit_index + 25] ^ history[bit_index + 24]))
                | (pattern_select[1] & (history[bit_index + 26] ^ history[bit_index + 22]))
                | (pattern_select[2] & (history[bit_index + 22] ^ history[bit_index + 20]))
                | (pattern_select[3] & (pair[bit_index + 30] ^ pair[bit_index + 19]))
                | (pattern_select[4] & (history[bit_index + 17] ^ history[bit_index + 16]))
                | (pattern_select[5] & (history[bit_index + 28] ^ history[bit_index + 11]))
                | (pattern_select[6] & (history[bit_index + 13] ^ history[bit_index + 8]))
                | (pattern_select[7] & (history[bit_index + 3] ^ history[bit_index]));
      mismatch[bit_index] = data[bit_index] ^ predicted;
    end
  end

  function [3:0] count_ones;
    input [7:0] bits;
    integer k;
    begin
      count_ones = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        count_ones = count_ones + bits[k];
      end
    end
  endfunction

  // F1: mismatch counts and word flags
  // The counts are kept per byte, which leaves the adder tree out of the cycle that
  // holds the port wires and the predictor.
  reg [15:0] byte_counts;
  reg        checked;
  reg        transition;
  integer    byte_index;

  always @(posedge clk) begin
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
      byte_counts[4*byte_index +: 4] <= count_ones(mismatch[8*byte_index +: 8]);
    end
    if (!reset_n) begin
      checked    <= 1'b0;
      transition <= 1'b0;
    end else begin
      checked    <= valid & previous_valid;
      transition <= valid & (|data) & ~(&data);
    end
  end

  // F2: error count
  wire [5:0]  byte_sum    = {2'b00, byte_counts[3:0]} + {2'b00, byte_counts[7:4]}
                          + {2'b00, byte_counts[11:8]} + {2'b00, byte_counts[15:12]};
  wire [5:0]  word_errors = checked ? byte_sum : 6'd0;
  wire [16:0] error_sum   = {1'b0, errors} + {11'd0, word_errors};

  always @(posedge clk) begin
    if (!reset_n || clear) begin
      errors <= 16'd0;
    end else if (error_sum[16]) begin
      errors <= 16'hFFFF;
    end else begin
      errors <= error_sum[15:0];
    end
  end

  // F2: lock rule
  // The run counters saturate at 63, so a counter at 63 that sees one more word of its
  // kind stands for 64 or more.
  reg [5:0] clean_run;
  reg [5:0] quiet_run;
  reg [1:0] bad_run;

  wire clean      = checked & (byte_counts == 16'd0);
  wire clean_full = clean & (&clean_run);
  wire quiet_full = ~transition & (&quiet_run);
  wire bad_full   = ~clean & bad_run[1];

  always @(posedge clk) begin
    if (!reset_n) begin
      clean_run <= 6'd0;
      quiet_run <= 6'd0;
      bad_run   <= 2'd0;
      lock      <= 1'b0;
    end else begin
      if (!clean) begin
        clean_run <= 6'd0;
      end else if (!clean_full) begin
        clean_run <= clean_run + 6'd1;
      end
      if (transition) begin
        quiet_run <= 6'd0;
      end else if (!quiet_full) begin
        quiet_run <= quiet_run + 6'd1;
      end
      if (clean) begin
        bad_run <= 2'd0;
      end else if (!bad_full) begin
        bad_run <= bad_run + 2'd1;
      end
      lock <= ~quiet_full & (clean_full | (lock & ~bad_full));
    end
  end

endmodule
