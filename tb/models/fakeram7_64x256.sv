// Kernel bank macro model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] rows [64];

  always_ff @(posedge clk) begin
    // Poison the output, and every row a write may have hit, on unknown controls
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 64; row++) begin
          rows[row] <= 'x;
        end
      end
    end else if (ce_in) begin
      // Read the old row, then replace it
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end else begin
      // XOR with X leaves rd_out unknown in a four-state simulator and random
      // in a two-state one, so a use of it after a cycle without ce_in shows
      rd_out <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} ^ 256'bx;
    end
  end

endmodule
