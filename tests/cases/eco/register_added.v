module part (clk, rst_n, a, b, c, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire _20_;
  wire _21_;
  wire _22_;
  wire _23_;
  wire _24_;
  wire _25_;
  wire _26_;
  wire _27_;
  wire _28_;
  NAND2xp5_ASAP7_75t_L _30_ (.A(a), .B(b), .Y(_20_));
  INVx1_ASAP7_75t_L _31_ (.A(_20_), .Y(_21_));
  TIEHIx1_ASAP7_75t_L _32_ (.H(_22_));
  OR2x2_ASAP7_75t_L _33_ (.A(rst_n), .B(c), .Y(_27_));
  DFFASRHQNx1_ASAP7_75t_L \u_core.flag$_DFF_PN0_  (.CLK(clk), .D(_21_), .QN(_23_), .RESETN(_27_), .SETN(_22_));
  INVx1_ASAP7_75t_L _34_ (.A(_23_), .Y(y));
  XOR2xp5_ASAP7_75t_L _35_ (.A(a), .B(c), .Y(_24_));
  DFFHQNx1_ASAP7_75t_L \u_core.copy_b$_DFF_P_  (.CLK(clk), .D(_24_), .QN(_25_));
  INVx1_ASAP7_75t_L _36_ (.A(_25_), .Y(_26_));
  DFFHQNx1_ASAP7_75t_L \u_core.extra$_DFF_P_  (.CLK(clk), .D(_26_), .QN(_28_));
  INVx1_ASAP7_75t_L _38_ (.A(_28_), .Y(z));
endmodule
