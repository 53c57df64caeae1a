// Lane kernel registers

module peq_lane_kernels
  import peq_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     kw_we,
  input  logic [2:0]                               kw_addr,
  input  logic [31:0]                              kw_data,
  input  logic                                     kw_swap,
  output logic [KERNELS*TAPS-1:0][WEIGHT_BITS/2-1:0][2:0] weight_digits
);

  localparam int WEIGHTS = KERNELS * TAPS;
  localparam int DIGITS = WEIGHT_BITS / 2;

  logic [31:0] write_data;
  logic [LANE_WORDS-1:0][31:0] shadow;
  logic [WEIGHTS-1:0][WEIGHT_BITS-1:0] shadow_weights;
  logic [WEIGHTS-1:0][DIGITS-1:0][2:0] recoded;
  logic [WEIGHTS-1:0][DIGITS-1:0][2:0] next_digits;
  logic swap_now;
  logic active_enable;
  logic active_clk;

  // Clear the registers through their data inputs during reset
  assign write_data = rst_n ? kw_data : '0;

  // Write the shadow words, each behind its own clock gate
  for (genvar w = 0; w < LANE_WORDS; w++) begin : gen_shadow
    logic word_enable;
    logic word_clk;
    logic [31:0] word;

    assign word_enable = !rst_n || (kw_we && kw_addr == 3'(w));

    peq_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign shadow[w] = word;
  end

  // Recode the weights to radix-4 Booth digits {negative, double, single}.
  // The active set is stored recoded, which keeps the recoding off the multiplier path.
  assign shadow_weights = shadow;

  for (genvar i = 0; i < WEIGHTS; i++) begin : gen_weight
    for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
      logic high;
      logic middle;
      logic low;

      assign high = shadow_weights[i][2*j+1];
      assign middle = shadow_weights[i][2*j];

      if (j == 0) begin : gen_first
        assign low = 1'b0;
      end else begin : gen_next
        assign low = shadow_weights[i][2*j-1];
      end

      assign recoded[i][j][2] = high;
      assign recoded[i][j][1] = (high && !middle && !low) || (!high && middle && low);
      assign recoded[i][j][0] = middle ^ low;
    end
  end

  // Swap one cycle after the strobe, when pair 0 of the new block enters S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_now <= 1'b0;
    end else begin
      swap_now <= kw_swap;
    end
  end

  assign active_enable = !rst_n || swap_now;
  assign next_digits = rst_n ? recoded : '0;

  peq_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_enable),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    weight_digits <= next_digits;
  end

endmodule
