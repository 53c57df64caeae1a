// Registered reset fan-out

module peq_reset_tree #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             sync_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  logic root_rst_n;

  // Retime once at the root, then once more for every unit
  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
    unit_rst_n <= {UNITS{root_rst_n}};
  end

endmodule
