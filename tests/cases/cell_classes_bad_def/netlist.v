module tiny(clk, d, q);
  input clk;
  input d;
  output q;
  wire \u_core.n1 ;
  wire \u_core.n2 ;
  INVx1_ASAP7_75t_R \u_core.inv  (
    .A(d),
    .Y(\u_core.n1 )
  );
  DFFHQNx1_ASAP7_75t_L \u_core.state$_DFF_P_  (
    .CLK(clk),
    .D(\u_core.n2 ),
    .QN(q)
  );
endmodule
