// Lane reset handshake

module peq_lane_reset (
  input  logic core_clk,
  input  logic lane_clk,
  input  logic rst_n,
  input  logic lane_reset,
  output logic write_reset_n,
  output logic read_reset
);

  logic reset_request;
  logic write_release;
  logic write_running;

  assign reset_request = !rst_n || lane_reset;

  // Hold the request until the write side is seen in reset, so a pulse of any length completes
  always_ff @(posedge core_clk) begin
    write_release <= !reset_request && (write_release || !write_running);
  end

  // Pass the release to the lane clock
  peq_reset_sync u_write_reset_sync (
    .clk         (lane_clk),
    .async_rst_n (write_release),
    .sync_rst_n  (write_reset_n)
  );

  // Return the write side's reset state as the acknowledge.
  // It resets to running because only a real acknowledge may end a request.
  peq_sync #(
    .RESET_VALUE (1'b1)
  ) u_write_running_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (write_reset_n),
    .sync_out (write_running)
  );

  // Keep the read side in reset until the write side runs again
  always_ff @(posedge core_clk) begin
    read_reset <= reset_request || !write_release || !write_running;
  end

endmodule
