// Top kernel fields and staged switch

module peq_kernel_fields (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kf_we,
  input  logic [1:0]  kf_addr,
  input  logic [31:0] kf_data,
  input  logic        sw_request,
  input  logic        aligned,
  input  logic [6:0]  block_pos,
  output logic        kw_swap,
  output logic        sw_done,
  output logic [2:0]  act_shift,
  output logic [2:0]  quant_shift,
  output logic [63:0] weights,
  output logic [3:0]  out_shift
);

  // Decide at pair 66 in S1, so that kw_swap is high with pair 67
  localparam logic [6:0] SWAP_POS = 7'(peq_pkg::BLOCK_PAIRS - 2);

  // Timer bit n is high n cycles after kw_swap and loads its field at the end of that cycle. The loads land
  // 4, 5 and 7 cycles after the lanes swap, as beat 0 of the new block enters S6, S7 and S9.
  localparam int ACT_TAP = 5;
  localparam int QUANT_TAP = 6;
  localparam int OUT_TAP = 8;

  logic             served;
  logic             request_open;
  logic             staged_start;
  logic             direct_start;
  logic [OUT_TAP:0] swap_timer;
  logic             act_load;
  logic             quant_load;
  logic             out_load;

  logic             gains_x_load;
  logic             gains_y_load;
  logic             shifts_load;
  logic             gains_x_clk;
  logic             gains_y_clk;
  logic             shifts_clk;
  logic             act_clk;
  logic             quant_clk;
  logic             out_clk;

  logic [31:0]      shadow_gains_x;
  logic [31:0]      shadow_gains_y;
  logic [9:0]       shadow_shifts;

  // Take each request once, until the loader drops it
  assign request_open = sw_request && !served;
  assign staged_start = request_open && aligned && (block_pos == SWAP_POS);
  assign direct_start = request_open && !aligned;

  // Sequence the switch
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      kw_swap <= 1'b0;
      swap_timer <= '0;
      sw_done <= 1'b0;
    end else begin
      served <= (served && sw_request) || staged_start || direct_start;
      kw_swap <= staged_start || direct_start;
      swap_timer[OUT_TAP-1:0] <= {swap_timer[OUT_TAP-2:0], staged_start};
      swap_timer[OUT_TAP] <= swap_timer[OUT_TAP-1] || direct_start;
      sw_done <= swap_timer[OUT_TAP];
    end
  end

  // A direct switch loads the shifts and gains with kw_swap and the output shift one cycle later
  assign act_load = swap_timer[ACT_TAP] || direct_start;
  assign quant_load = swap_timer[QUANT_TAP] || direct_start;
  assign out_load = swap_timer[OUT_TAP];

  // Gate the shadow registers
  assign gains_x_load = kf_we && (kf_addr == 2'd0);
  assign gains_y_load = kf_we && (kf_addr == 2'd1);
  assign shifts_load = kf_we && (kf_addr == 2'd2);

  peq_clock_gate u_gate_gains_x (
    .clk       (core_clk),
    .enable    (gains_x_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gains_x_clk)
  );

  peq_clock_gate u_gate_gains_y (
    .clk       (core_clk),
    .enable    (gains_y_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gains_y_clk)
  );

  peq_clock_gate u_gate_shifts (
    .clk       (core_clk),
    .enable    (shifts_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (shifts_clk)
  );

  // Load the shadow registers
  always_ff @(posedge gains_x_clk) begin
    if (!rst_n) begin
      shadow_gains_x <= '0;
    end else begin
      shadow_gains_x <= kf_data;
    end
  end

  always_ff @(posedge gains_y_clk) begin
    if (!rst_n) begin
      shadow_gains_y <= '0;
    end else begin
      shadow_gains_y <= kf_data;
    end
  end

  always_ff @(posedge shifts_clk) begin
    if (!rst_n) begin
      shadow_shifts <= '0;
    end else begin
      shadow_shifts <= kf_data[9:0];
    end
  end

  // Gate the active registers
  peq_clock_gate u_gate_act (
    .clk       (core_clk),
    .enable    (act_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (act_clk)
  );

  peq_clock_gate u_gate_quant (
    .clk       (core_clk),
    .enable    (quant_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (quant_clk)
  );

  peq_clock_gate u_gate_out (
    .clk       (core_clk),
    .enable    (out_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // Swap the active fields
  always_ff @(posedge act_clk) begin
    if (!rst_n) begin
      act_shift <= '0;
    end else begin
      act_shift <= shadow_shifts[2:0];
    end
  end

  always_ff @(posedge quant_clk) begin
    if (!rst_n) begin
      quant_shift <= '0;
      weights <= '0;
    end else begin
      quant_shift <= shadow_shifts[5:3];
      weights <= {shadow_gains_y, shadow_gains_x};
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_shift <= '0;
    end else begin
      out_shift <= shadow_shifts[9:6];
    end
  end

endmodule
