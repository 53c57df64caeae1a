// Partial-product rows of one layer-two product

module peq_product_rows (
  input  logic [9:0]       level,
  input  logic             round_up,
  input  logic [3:0]       one,
  input  logic [3:0]       two,
  input  logic [3:0]       negative,
  input  logic [8:0]       round_term,
  output logic [3:0][10:0] digit_row,
  output logic [8:0]       round_row
);

  logic [8:0] round_value;

  // Select the activation or its double, and complement it for a negative digit
  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [10:0] multiple;
    logic [10:0] signed_multiple;

    assign multiple = ({11{two[digit]}} & {level, 1'b0}) | ({11{one[digit]}} & {level[9], level});
    assign signed_multiple = multiple ^ {11{negative[digit]}};

    // Invert the sign bit, so the row needs no sign extension
    assign digit_row[digit] = {~signed_multiple[10], signed_multiple[9:0]};
  end

  // Add the weight for the rounding increment of the activation
  assign round_value = round_up ? round_term : 9'd0;
  assign round_row = {~round_value[8], round_value[7:0]};

endmodule
