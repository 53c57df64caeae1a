// Lane capture flops

module peq_lane_capture
  import peq_pkg::*;
(
  input  logic                 lane_clk,
  input  logic [PAIR_BITS-1:0] lane_data,
  input  logic                 lane_frame,
  output logic [PAIR_BITS:0]   capture_rise,
  output logic [PAIR_BITS:0]   capture_fall
);

  // Capture the pair and its marker on the rising edge
  always_ff @(posedge lane_clk) begin
    capture_rise <= {lane_frame, lane_data};
  end

  // Capture the following pair on the falling edge
  always_ff @(negedge lane_clk) begin
    capture_fall <= {lane_frame, lane_data};
  end

endmodule
