// Top datapath and alignment control

module peq_datapath (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][111:0] ps_data,
  input  logic [3:0]        al_parked,
  input  logic [3:0]        al_running,
  output logic [3:0]        al_start,
  output logic [3:0]        al_release,
  output logic              kw_swap,
  input  logic              kf_we,
  input  logic [1:0]        kf_addr,
  input  logic [31:0]       kf_data,
  input  logic              sw_request,
  output logic              sw_done,
  output logic              out_valid,
  output logic [79:0]       out_data,
  output logic              out_run,
  output logic [6:0]        out_pos,
  output logic              aligned,
  output logic [7:0]        clip_set
);

  logic [6:0]        block_pos;
  logic [2:0]        act_shift;
  logic [2:0]        quant_shift;
  logic [63:0]       weights;
  logic [3:0]        out_shift;
  logic [7:0][15:0]  activation;
  logic [7:0][19:0]  sum_row;
  logic [7:0][19:0]  carry_row;
  logic [3:0]        level_clip;

  peq_align_ctrl u_align (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .al_parked  (al_parked),
    .al_running (al_running),
    .al_start   (al_start),
    .al_release (al_release),
    .aligned    (aligned),
    .block_pos  (block_pos)
  );

  peq_kernel_fields u_fields (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .kf_we       (kf_we),
    .kf_addr     (kf_addr),
    .kf_data     (kf_data),
    .sw_request  (sw_request),
    .aligned     (aligned),
    .block_pos   (block_pos),
    .kw_swap     (kw_swap),
    .sw_done     (sw_done),
    .act_shift   (act_shift),
    .quant_shift (quant_shift),
    .weights     (weights),
    .out_shift   (out_shift)
  );

  // S6 and S7
  peq_combiner u_combiner (
    .core_clk   (core_clk),
    .ps_data    (ps_data),
    .act_shift  (act_shift),
    .activation (activation)
  );

  // S8 and S9
  peq_layer_two u_layer_two (
    .core_clk    (core_clk),
    .activation  (activation),
    .quant_shift (quant_shift),
    .weights     (weights),
    .sum_row     (sum_row),
    .carry_row   (carry_row),
    .level_clip  (level_clip)
  );

  // S10 and S11
  peq_output u_output (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .aligned    (aligned),
    .sum_row    (sum_row),
    .carry_row  (carry_row),
    .out_shift  (out_shift),
    .level_clip (level_clip),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_run    (out_run),
    .out_pos    (out_pos),
    .clip_set   (clip_set)
  );

endmodule
