module small (clk, a, y);
  input clk;
  input a;
  output y;
  wire q_n;
  wire both;
  wire flag_n;
  DFFHQNx1_ASAP7_75t_L \held$_DFF_P_  (.CLK(clk), .D(a), .QN(q_n));
  INVx1_ASAP7_75t_R _1_ (.A(q_n), .Y(y));
  NOR2x1_ASAP7_75t_R _2_ (.A(q_n), .B(flag_n), .Y(both));
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (.CLK(clk), .D(both), .QN(flag_n));
endmodule
