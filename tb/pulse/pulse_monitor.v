// Classifies every pulse of a switched clock as a whole functional or scan pulse
`timescale 1ps/1ps
module pulse_monitor #(
  parameter MIN_LOW_PS = 400
) (
  input wire func_clk,
  input wire scan_clk,
  input wire clk_out,
  input wire armed
);

  integer func_count;
  integer scan_count;
  integer errors;
  integer func_width_min;
  integer func_width_max;
  integer scan_width_min;
  integer scan_width_max;
  time    func_rise_time;
  time    func_fall_time;
  time    scan_rise_time;
  time    scan_fall_time;
  time    out_rise_time;
  time    out_fall_time;
  time    last_func_pulse;
  time    previous_func_pulse;
  time    pulse_rise;
  time    pulse_fall;

  initial begin
    func_count = 0;
    scan_count = 0;
    errors = 0;
    func_width_min = 0;
    func_width_max = 0;
    scan_width_min = 0;
    scan_width_max = 0;
    func_rise_time = 0;
    func_fall_time = 0;
    scan_rise_time = 0;
    scan_fall_time = 0;
    out_rise_time = 0;
    out_fall_time = 0;
    last_func_pulse = 0;
    previous_func_pulse = 0;
  end

  // source edges
  always @(posedge func_clk) func_rise_time = $time;
  always @(negedge func_clk) func_fall_time = $time;
  always @(posedge scan_clk) scan_rise_time = $time;
  always @(negedge scan_clk) scan_fall_time = $time;

  // no unknown clock once armed
  always @(clk_out or armed) begin
    if (armed && (clk_out !== 1'b0) && (clk_out !== 1'b1)) begin
      errors = errors + 1;
      $display("FAIL %m: clock unknown at %0t", $time);
    end
  end

  always @(posedge clk_out) begin
    if (armed && ($time - out_fall_time < MIN_LOW_PS)) begin
      errors = errors + 1;
      $display("FAIL %m: low phase of %0d ps before %0t", $time - out_fall_time, $time);
    end
    out_rise_time = $time;
  end

  // A pulse is judged 1 ps after it ends, once every edge of that instant is recorded.
  always @(negedge clk_out) begin
    pulse_rise = out_rise_time;
    pulse_fall = $time;
    out_fall_time = $time;
    #1;
    if (armed) begin
      if ((pulse_rise == func_rise_time) && (pulse_fall == func_fall_time)) begin
        if ((func_count == 0) || (pulse_fall - pulse_rise < func_width_min)) begin
          func_width_min = pulse_fall - pulse_rise;
        end
        if (pulse_fall - pulse_rise > func_width_max) begin
          func_width_max = pulse_fall - pulse_rise;
        end
        func_count = func_count + 1;
        previous_func_pulse = last_func_pulse;
        last_func_pulse = pulse_rise;
      end else if ((pulse_rise == scan_rise_time) && (pulse_fall == scan_fall_time)) begin
        if ((scan_count == 0) || (pulse_fall - pulse_rise < scan_width_min)) begin
          scan_width_min = pulse_fall - pulse_rise;
        end
        if (pulse_fall - pulse_rise > scan_width_max) begin
          scan_width_max = pulse_fall - pulse_rise;
        end
        scan_count = scan_count + 1;
      end else begin
        errors = errors + 1;
        $display("FAIL %m: pulse from %0t to %0t is not a whole clock pulse", pulse_rise, pulse_fall);
      end
    end
  end

endmodule
