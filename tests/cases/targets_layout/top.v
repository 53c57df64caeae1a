module peq_slice (core_clk);
  input core_clk;
  wire clock;

  BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock));
  peq_lane u_lane0 (.core_clk(clock));
  peq_lane u_lane1 (.core_clk(clock));
endmodule
