module part (a, y);
  input a;
  output y;
  wire _12722_;
  BUFx2_ASAP7_75t_L b0 (.A(a), .Y(_12722_));
  BUFx2_ASAP7_75t_L b1 (.A(_12722_), .Y(y));
endmodule
