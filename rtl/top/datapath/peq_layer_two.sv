// Requantization and layer-two sums

module peq_layer_two
  import peq_pkg::*;
(
  input  logic                         core_clk,
  input  logic [PSUM_FIELDS-1:0][15:0] activation,
  input  logic [2:0]                   quant_shift,
  input  logic [63:0]                  weights,
  output logic [PSUM_FIELDS-1:0][19:0] sum_row,
  output logic [PSUM_FIELDS-1:0][19:0] carry_row,
  output logic [KERNELS-1:0]           level_clip
);

  // Rows of one layer-two sum entering the S8 to S9 tree
  localparam int TREE_ROWS = 16;

  logic [PSUM_FIELDS-1:0][9:0]            level;
  logic [PSUM_FIELDS-1:0]                 round_up;
  logic [PSUM_FIELDS-1:0]                 full_scale;
  logic [KERNELS-1:0][3:0][3:0]           one;
  logic [KERNELS-1:0][3:0][3:0]           two;
  logic [KERNELS-1:0][3:0][3:0]           negative;
  logic [KERNELS-1:0][3:0][8:0]           round_term;
  logic [KERNELS-1:0][8:0]                negative_sum;
  logic [KERNELS-1:0][1:0][3:0][3:0][10:0] digit_rows;
  logic [KERNELS-1:0][1:0][3:0][8:0]      round_rows;

  // S8 rows, each sum on its own
  logic [PSUM_FIELDS-1:0][3:0][10:0]      digit_sum;
  logic [PSUM_FIELDS-1:0][3:0][10:0]      digit_carry;
  logic [PSUM_FIELDS-1:0][8:0]            round_sum;
  logic [PSUM_FIELDS-1:0][8:0]            round_carry;
  logic [PSUM_FIELDS-1:0][3:0][10:0]      last_digit;
  logic [PSUM_FIELDS-1:0][8:0]            last_round;
  logic [KERNELS-1:0][8:0]                negative_held;

  // S9 registers. Bit 19 of both rows and the two lowest carry bits never set, so they are not kept.
  logic [PSUM_FIELDS-1:0][18:0]           sum_held;
  logic [PSUM_FIELDS-1:0][18:2]           carry_held;

  // Requantize the eight activations
  for (genvar field = 0; field < PSUM_FIELDS; field++) begin : g_requant
    peq_requant u_requant (
      .activation (activation[field]),
      .shift      (quant_shift),
      .level      (level[field]),
      .round_up   (round_up[field])
    );
  end

  // Flag each requantized activation at full scale. The activation is the
  // level plus its rounding increment, so 510 rounded up reaches +511 and
  // -512 rounded up does not stay at full scale.
  for (genvar field = 0; field < PSUM_FIELDS; field++) begin : g_full
    assign full_scale[field] = (level[field] == 10'h1ff)
                            || (level[field] == 10'h1fe && round_up[field])
                            || (level[field] == 10'h200 && !round_up[field]);
  end

  // Flag each component whose activation of either sample is at full scale (S8)
  always_ff @(posedge core_clk) begin
    for (int component = 0; component < KERNELS; component++) begin
      level_clip[component] <= full_scale[2*component] || full_scale[2*component+1];
    end
  end

  // Recode the weights. Product p of component c takes weight byte 4(c/2) + p.
  for (genvar component = 0; component < KERNELS; component++) begin : g_output
    logic [3:0][6:0] spread;

    for (genvar product = 0; product < 4; product++) begin : g_product
      peq_booth_digits #(
        .NEGATE ((component % 2 == 0) && (product % 2 == 1))
      ) u_digits (
        .weight     (weights[8*(4*(component/2)+product) +: 8]),
        .one        (one[component][product]),
        .two        (two[component][product]),
        .negative   (negative[component][product]),
        .round_term (round_term[component][product])
      );

      // Place each complement correction at its digit's weight
      assign spread[product] = {negative[component][product][3], 1'b0, negative[component][product][2], 1'b0,
                                negative[component][product][1], 1'b0, negative[component][product][0]};
    end

    assign negative_sum[component] = 9'(spread[0]) + 9'(spread[1]) + 9'(spread[2]) + 9'(spread[3]);
  end

  // Form the rows. An imaginary component takes the two activations of each pair in swapped order.
  for (genvar component = 0; component < KERNELS; component++) begin : g_rows
    for (genvar sample = 0; sample < 2; sample++) begin : g_sample
      for (genvar product = 0; product < 4; product++) begin : g_product
        localparam int SOURCE = 2 * ((component % 2 == 1) ? (product ^ 1) : product) + sample;

        peq_product_rows u_rows (
          .level      (level[SOURCE]),
          .round_up   (round_up[SOURCE]),
          .one        (one[component][product]),
          .two        (two[component][product]),
          .negative   (negative[component][product]),
          .round_term (round_term[component][product]),
          .digit_row  (digit_rows[component][sample][product]),
          .round_row  (round_rows[component][sample][product])
        );
      end
    end
  end

  // Add the first three products row by row and keep the fourth (S8)
  for (genvar component = 0; component < KERNELS; component++) begin : g_s8
    for (genvar sample = 0; sample < 2; sample++) begin : g_sample
      localparam int FIELD = 2 * component + sample;

      // An imaginary component has no negated weight, so bit 8 of its rounding rows is the inverse of bit 7
      localparam int ROUND_BITS = (component % 2 == 1) ? 8 : 9;

      logic [3:0][10:0]      digit_sum_held;
      logic [3:0][10:0]      digit_carry_held;
      logic [3:0][10:0]      last_digit_held;
      logic [ROUND_BITS-1:0] round_sum_held;
      logic [ROUND_BITS-1:0] round_carry_held;
      logic [ROUND_BITS-1:0] last_round_held;
      logic [3:0][10:0]      first;
      logic [3:0][10:0]      second;
      logic [3:0][10:0]      third;
      logic [ROUND_BITS-1:0] round_first;
      logic [ROUND_BITS-1:0] round_second;
      logic [ROUND_BITS-1:0] round_third;

      assign first = digit_rows[component][sample][0];
      assign second = digit_rows[component][sample][1];
      assign third = digit_rows[component][sample][2];
      assign round_first = round_rows[component][sample][0][ROUND_BITS-1:0];
      assign round_second = round_rows[component][sample][1][ROUND_BITS-1:0];
      assign round_third = round_rows[component][sample][2][ROUND_BITS-1:0];

      always_ff @(posedge core_clk) begin
        digit_sum_held <= first ^ second ^ third;
        digit_carry_held <= (first & second) | (first & third) | (second & third);
        round_sum_held <= round_first ^ round_second ^ round_third;
        round_carry_held <= (round_first & round_second)
                          | (round_first & round_third)
                          | (round_second & round_third);
        last_digit_held <= digit_rows[component][sample][3];
        last_round_held <= round_rows[component][sample][3][ROUND_BITS-1:0];
      end

      assign digit_sum[FIELD] = digit_sum_held;
      assign digit_carry[FIELD] = digit_carry_held;
      assign last_digit[FIELD] = last_digit_held;

      if (ROUND_BITS == 9) begin : g_full
        assign round_sum[FIELD] = round_sum_held;
        assign round_carry[FIELD] = round_carry_held;
        assign last_round[FIELD] = last_round_held;
      end else begin : g_rebuilt
        assign round_sum[FIELD] = {~round_sum_held[7], round_sum_held};
        assign round_carry[FIELD] = {~round_carry_held[7], round_carry_held};
        assign last_round[FIELD] = {~last_round_held[7], last_round_held};
      end
    end
  end

  // Hold the complement corrections, which depend on the weights alone, once for both samples
  always_ff @(posedge core_clk) begin
    negative_held <= negative_sum;
  end

  // Reduce each sum to carry-save form
  for (genvar field = 0; field < PSUM_FIELDS; field++) begin : g_tree
    logic [TREE_ROWS-1:0][19:0] rows;
    logic [10:0][19:0]          level_1;
    logic [7:0][19:0]           level_2;
    logic [5:0][19:0]           level_3;
    logic [3:0][19:0]           level_4;
    logic [2:0][19:0]           level_5;
    logic [1:0][19:0]           level_6;

    // Align the S8 rows to their bit weights
    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      assign rows[2*digit] = 20'(digit_sum[field][digit]) << (2 * digit);
      assign rows[2*digit+1] = 20'(digit_carry[field][digit]) << (2 * digit + 1);
      assign rows[10+digit] = 20'(last_digit[field][digit]) << (2 * digit);
    end
    assign rows[8] = 20'(round_sum[field]);
    assign rows[9] = 20'(round_carry[field]) << 1;
    assign rows[14] = 20'(last_round[field]);
    assign rows[15] = 20'(negative_held[field/2]);

    peq_csa_level #(.ROWS(16), .WIDTH(20)) u_level_1 (.in_rows(rows),    .out_rows(level_1));
    peq_csa_level #(.ROWS(11), .WIDTH(20)) u_level_2 (.in_rows(level_1), .out_rows(level_2));
    peq_csa_level #(.ROWS(8),  .WIDTH(20)) u_level_3 (.in_rows(level_2), .out_rows(level_3));
    peq_csa_level #(.ROWS(6),  .WIDTH(20)) u_level_4 (.in_rows(level_3), .out_rows(level_4));
    peq_csa_level #(.ROWS(4),  .WIDTH(20)) u_level_5 (.in_rows(level_4), .out_rows(level_5));
    peq_csa_level #(.ROWS(3),  .WIDTH(20)) u_level_6 (.in_rows(level_5), .out_rows(level_6));

    // S9
    always_ff @(posedge core_clk) begin
      sum_held[field] <= level_6[0][18:0];
      carry_held[field] <= level_6[1][18:2];
    end

    assign sum_row[field] = {1'b0, sum_held[field]};
    assign carry_row[field] = {1'b0, carry_held[field], 2'b00};
  end

endmodule
