// Carry-save adder level

module peq_csa_level #(
  parameter int ROWS = 3,
  parameter int WIDTH = 20
) (
  input  logic [ROWS-1:0][WIDTH-1:0]              in_rows,
  output logic [2*(ROWS/3)+ROWS%3-1:0][WIDTH-1:0] out_rows
);

  localparam int GROUPS = ROWS / 3;

  // Add rows in threes
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = in_rows[3*group];
    assign b = in_rows[3*group+1];
    assign c = in_rows[3*group+2];
    assign out_rows[2*group] = a ^ b ^ c;
    assign out_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
  end

  // Pass the remaining rows
  for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
    assign out_rows[2*GROUPS+rest] = in_rows[3*GROUPS+rest];
  end

endmodule
