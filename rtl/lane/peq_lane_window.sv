// Lane tap window

module peq_lane_window
  import peq_pkg::*;
(
  input  logic                                clk,
  input  logic [PAIR_BITS-1:0]                sample_pair,
  output logic [TAPS:0][SAMPLE_BITS-1:0]      samples,
  output logic [TAPS:0][SAMPLE_BITS:0]        negated
);

  logic [SAMPLE_BITS-1:0] earlier;
  logic [SAMPLE_BITS-1:0] later;
  logic [SAMPLE_BITS:1] earlier_negated;
  logic [SAMPLE_BITS:1] later_negated;
  logic [TAPS:0][SAMPLE_BITS:1] negated_upper;

  assign earlier = sample_pair[SAMPLE_BITS-1:0];
  assign later = sample_pair[PAIR_BITS-1:SAMPLE_BITS];

  // Negate the new samples here, so the multipliers only select.
  // The low bit is left out, since negation does not change it.
  assign earlier_negated = SAMPLE_BITS'(-{earlier[SAMPLE_BITS-1], earlier} >> 1);
  assign later_negated = SAMPLE_BITS'(-{later[SAMPLE_BITS-1], later} >> 1);

  // Shift in the pair, newest sample at index 0
  always_ff @(posedge clk) begin
    samples <= {samples[TAPS-2:0], earlier, later};
    negated_upper <= {negated_upper[TAPS-2:0], earlier_negated, later_negated};
  end

  // Take the low bit from the sample
  for (genvar i = 0; i <= TAPS; i++) begin : gen_negated
    assign negated[i] = {negated_upper[i], samples[i][0]};
  end

endmodule
