// Flight registers, four-lane sum and leaky ReLU

module peq_combiner
  import peq_pkg::*;
(
  input  logic                                core_clk,
  input  logic [LANES-1:0][PSUM_BUS_BITS-1:0] ps_data,
  input  logic [2:0]                          act_shift,
  output logic [PSUM_FIELDS-1:0][15:0]        activation
);

  logic [LANES-1:0][PSUM_BUS_BITS-1:0] flight;
  logic [PSUM_FIELDS-1:0][15:0]        relu;

  // Register the partial-sum buses beside the partitions (S6)
  always_ff @(posedge core_clk) begin
    flight <= ps_data;
  end

  // Add the four lanes and apply the activation shift to negative sums
  for (genvar field = 0; field < PSUM_FIELDS; field++) begin : g_field
    logic signed [15:0] lane_sum;

    assign lane_sum = 16'(signed'(flight[0][field*PSUM_BITS +: PSUM_BITS]))
                    + 16'(signed'(flight[1][field*PSUM_BITS +: PSUM_BITS]))
                    + 16'(signed'(flight[2][field*PSUM_BITS +: PSUM_BITS]))
                    + 16'(signed'(flight[3][field*PSUM_BITS +: PSUM_BITS]));
    assign relu[field] = lane_sum[15] ? 16'(lane_sum >>> act_shift) : lane_sum;
  end

  // S7
  always_ff @(posedge core_clk) begin
    activation <= relu;
  end

endmodule
