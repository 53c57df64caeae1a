// Carry-save row register

module peq_lane_sum_register #(
  parameter int ROWS = 2,
  parameter int WIDTH = 16,
  parameter logic [ROWS-1:0][WIDTH-1:0] MASK = '1
) (
  input  logic                         clk,
  // Bits outside MASK are zero by construction and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROWS-1:0][WIDTH-1:0]   d,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ROWS-1:0][WIDTH-1:0]   q
);

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
      if (MASK[r][b]) begin : gen_stored
        logic stored;

        always_ff @(posedge clk) begin
          stored <= d[r][b];
        end

        assign q[r][b] = stored;
      end else begin : gen_zero
        assign q[r][b] = 1'b0;
      end
    end
  end

endmodule
