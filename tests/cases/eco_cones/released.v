module small (clk, a, y);
  input clk;
  input a;
  output y;
  wire q_n;
  DFFHQNx1_ASAP7_75t_L \held$_DFF_P_  (.CLK(clk), .D(a), .QN(q_n));
  INVx1_ASAP7_75t_R _1_ (.A(q_n), .Y(y));
endmodule
