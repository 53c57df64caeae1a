// Booth partial products of one tap

module peq_lane_product
  import peq_pkg::*;
(
  input  logic [WEIGHT_BITS/2-1:0][2:0]               weight_digits,
  input  logic [SAMPLE_BITS-1:0]                      sample,
  input  logic [SAMPLE_BITS:0]                        negated,
  output logic [WEIGHT_BITS/2-1:0][SAMPLE_BITS+1:0]   rows
);

  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int ROW_BITS = SAMPLE_BITS + 2;

  logic [ROW_BITS-1:0] plus;
  logic [ROW_BITS-1:0] minus;

  assign plus = ROW_BITS'(signed'(sample));
  assign minus = ROW_BITS'(signed'(negated));

  // Select digit times sample for each digit.
  // The sign bit is inverted so that the row needs no sign extension, and the tap sum removes the bias.
  for (genvar j = 0; j < DIGITS; j++) begin : gen_row
    logic negative;
    logic double;
    logic single;
    logic [ROW_BITS-1:0] operand;
    logic [ROW_BITS-1:0] value;

    assign negative = weight_digits[j][2];
    assign double = weight_digits[j][1];
    assign single = weight_digits[j][0];
    assign operand = negative ? minus : plus;

    always_comb begin
      if (single) begin
        value = operand;
      end else if (double) begin
        value = operand << 1;
      end else begin
        value = '0;
      end
    end

    assign rows[j] = {!value[ROW_BITS-1], value[ROW_BITS-2:0]};
  end

endmodule
