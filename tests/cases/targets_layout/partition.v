module peq_lane (core_clk);
  input core_clk;

  SDFHx1_ASAP7_75t_SL flop_0 (.CLK(core_clk));
  SDFHx1_ASAP7_75t_SL flop_1 (.CLK(core_clk));
  SDFHx1_ASAP7_75t_SL flop_2 (.CLK(core_clk));
  SDFHx1_ASAP7_75t_SL flop_3 (.CLK(core_clk));
  SDFHx1_ASAP7_75t_SL flop_4 (.CLK(core_clk));
  SDFHx1_ASAP7_75t_SL flop_5 (.CLK(core_clk));
endmodule
