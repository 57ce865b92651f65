module part (clk, rst_n, a, b, c, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  AND2x2_ASAP7_75t_L _10_ (.A(a), .B(b), .Y(_1_));
  DFFHQNx1_ASAP7_75t_L \u_core.flag$_DFF_P_  (.CLK(clk), .D(_1_), .QN(_2_));
  INVx1_ASAP7_75t_L _11_ (.A(_2_), .Y(y));
  XOR2xp5_ASAP7_75t_L _12_ (.A(a), .B(c), .Y(_3_));
  DFFHQNx1_ASAP7_75t_L \u_core.copy_a$_DFF_P_  (.CLK(clk), .D(_3_), .QN(_4_));
  INVx1_ASAP7_75t_L _13_ (.A(_4_), .Y(_5_));
  BUFx2_ASAP7_75t_L _14_ (.A(_5_), .Y(z));
endmodule
