// Requantizing shift and saturation

module peq_requant (
  input  logic [15:0] activation,
  input  logic [2:0]  shift,
  output logic [9:0]  level,
  output logic        round_up
);

  logic [16:0] extended;
  logic [15:0] shifted;
  logic        half;
  logic        in_range;
  logic        at_max;

  // Shift first and add the half bit afterwards, which rounds the same way as adding half before the shift
  assign extended = {activation, 1'b0};
  assign shifted = 16'($signed(activation) >>> shift);
  assign half = extended[5'(shift)];

  // Saturate to 10 bits
  assign in_range = (shifted[15:9] == {7{shifted[9]}});
  assign at_max = (shifted[9:0] == 10'h1ff);
  assign level = in_range ? shifted[9:0] : {shifted[15], {9{~shifted[15]}}};

  // Leave the increment to the layer-two rows to keep a carry chain out of this stage. At 511 the increment
  // would saturate away, so it is dropped there.
  assign round_up = in_range && half && !at_max;

endmodule
