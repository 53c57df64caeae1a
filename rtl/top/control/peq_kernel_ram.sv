// Kernel bank macro wrapper

module peq_kernel_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic macro_clk;

  // Clock the macro only in the cycles that access it. Its clock pin draws
  // the same power on every edge, ce_in or not, and ce_in comes from a
  // register, so the gate's enable is settled a cycle ahead. rd_out then
  // holds between accesses, which no reader relies on.
  peq_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
