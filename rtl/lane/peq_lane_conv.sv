// Lane convolution

module peq_lane_conv
  import peq_pkg::*;
(
  input  logic                                            clk,
  input  logic [PAIR_BITS-1:0]                            sample_pair,
  input  logic [KERNELS*TAPS-1:0][WEIGHT_BITS/2-1:0][2:0] weight_digits,
  output logic [PSUM_BUS_BITS-1:0]                        ps_data
);

  logic [TAPS:0][SAMPLE_BITS-1:0] samples;
  logic [TAPS:0][SAMPLE_BITS:0] negated;

  // Hold the last samples (S2)
  peq_lane_window u_window (
    .clk         (clk),
    .sample_pair (sample_pair),
    .samples     (samples),
    .negated     (negated)
  );

  // Form each kernel's sum for both samples of the pair.
  // Sample s of the pair at tap t is window entry t + 1 - s.
  for (genvar k = 0; k < KERNELS; k++) begin : gen_kernel
    for (genvar s = 0; s < 2; s++) begin : gen_sample
      logic [TAPS-1:0][WEIGHT_BITS/2-1:0][SAMPLE_BITS+1:0] product_rows;

      for (genvar t = 0; t < TAPS; t++) begin : gen_tap
        peq_lane_product u_product (
          .weight_digits (weight_digits[k*TAPS+t]),
          .sample        (samples[t+1-s]),
          .negated       (negated[t+1-s]),
          .rows          (product_rows[t])
        );
      end

      peq_lane_tap_sum u_tap_sum (
        .clk          (clk),
        .product_rows (product_rows),
        .partial_sum  (ps_data[(2*k+s)*PSUM_BITS+:PSUM_BITS])
      );
    end
  end

endmodule
