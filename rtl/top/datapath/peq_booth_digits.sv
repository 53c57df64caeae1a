// Booth digits of a layer-two weight

module peq_booth_digits #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [7:0] weight,
  output logic [3:0] one,
  output logic [3:0] two,
  output logic [3:0] negative,
  output logic [8:0] round_term
);

  logic [8:0] extended;

  assign extended = {weight, 1'b0};

  // Recode in radix 4, with the digits negated for a subtracted product
  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2*digit +: 3];
    assign one[digit] = bits[1] ^ bits[0];
    assign two[digit] = (bits == 3'b100) || (bits == 3'b011);
    if (NEGATE) begin : g_minus
      assign negative[digit] = !bits[2] && (bits[1] || bits[0]);
    end else begin : g_plus
      assign negative[digit] = bits[2] && !(bits[1] && bits[0]);
    end
  end

  // Signed weight added once more when the activation rounds up
  if (NEGATE) begin : g_minus_term
    assign round_term = 9'd0 - {weight[7], weight};
  end else begin : g_plus_term
    assign round_term = {weight[7], weight};
  end

endmodule
