// Small scan netlist for the shift check

module scan_small (core_clk,
    fwd_clk,
    test_mode,
    scan_en,
    enable,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input core_clk;
 input fwd_clk;
 input test_mode;
 input scan_en;
 input enable;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buf;
 wire lane_clk;
 wire func_select;
 wire gated_clk;
 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire f2_inv;
 wire lockup_q;
 wire f3_qn;
 wire g0_qn;
 wire g1_qn;
 wire g2_qn;

 // Chain 0: a falling-edge flop first, an inverter and a lockup latch on the way
 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clk_buf));
 SDFLx1_ASAP7_75t_L f0 (.CLK(clk_buf),
    .D(d_in),
    .QN(f0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk_buf),
    .D(f0_qn),
    .QN(f1_qn),
    .SE(scan_en),
    .SI(f0_qn));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk_buf),
    .D(f1_qn),
    .QN(f2_qn),
    .SE(scan_en),
    .SI(f1_qn));
 INVx1_ASAP7_75t_R link_inverter (.A(f2_qn),
    .Y(f2_inv));
 DLLx1_ASAP7_75t_L lockup (.CLK(clk_buf),
    .D(f2_inv),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_R f3 (.CLK(core_clk),
    .D(f2_qn),
    .QN(f3_qn),
    .SE(scan_en),
    .SI(lockup_q));
 BUFx2_ASAP7_75t_R out_buffer_0 (.A(f3_qn),
    .Y(scan_out[0]));

 // Chain 1: behind a scan clock mux and a clock gate
 INVx1_ASAP7_75t_R select_inverter (.A(test_mode),
    .Y(func_select));
 AO22x2_ASAP7_75t_R clock_mux (.A1(fwd_clk),
    .A2(func_select),
    .B1(core_clk),
    .B2(test_mode),
    .Y(lane_clk));
 ICGx2_ASAP7_75t_R clock_gate (.CLK(lane_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clk),
    .D(f3_qn),
    .QN(g0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R g1 (.CLK(gated_clk),
    .D(d_in),
    .QN(g1_qn),
    .SE(scan_en),
    .SI(g0_qn));
 SDFHx1_ASAP7_75t_R g2 (.CLK(gated_clk),
    .D(g1_qn),
    .QN(g2_qn),
    .SE(scan_en),
    .SI(g1_qn));
 TAPCELL_ASAP7_75t_L tap_0 ();

 assign scan_out[1] = g2_qn;
 assign q_out = g2_qn;
endmodule
