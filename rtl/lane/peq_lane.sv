// Lane partition

module peq_lane
  import peq_pkg::*;
(
  input  logic                        fwd_clk,
  input  logic [PAIR_BITS-1:0]        lane_data,
  input  logic                        lane_frame,
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        al_lane_rst,
  input  logic                        al_start,
  input  logic                        al_release,
  output logic                        al_parked,
  output logic                        al_running,
  output logic                        al_marker_err,
  input  logic                        kw_we,
  input  logic [2:0]                  kw_addr,
  input  logic [31:0]                 kw_data,
  input  logic                        kw_swap,
  output logic [PSUM_BUS_BITS-1:0]    ps_data,
  output logic [PAIR_BITS-1:0]        smp_pair,
  input  logic                        test_mode,
  input  logic                        scan_en,
  // The chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic lane_clk;
  logic [PAIR_BITS:0] capture_rise;
  logic [PAIR_BITS:0] capture_fall;
  logic write_reset_n;
  logic read_reset;
  logic [3:0] write_gray;
  logic [3:0] read_entry;
  logic read_half;
  logic [PAIR_BITS:0] head_pair;
  logic [1:0] head_markers;
  logic [KERNELS*TAPS-1:0][WEIGHT_BITS/2-1:0][2:0] weight_digits;

  assign scan_out = '0;

  // Select the core clock pin for the lane side in test mode
  peq_clock_mux u_lane_clock_mux (
    .func_clk  (fwd_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk)
  );

  peq_lane_capture u_capture (
    .lane_clk     (lane_clk),
    .lane_data    (lane_data),
    .lane_frame   (lane_frame),
    .capture_rise (capture_rise),
    .capture_fall (capture_fall)
  );

  peq_lane_reset u_reset (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk),
    .rst_n         (rst_n),
    .lane_reset    (al_lane_rst),
    .write_reset_n (write_reset_n),
    .read_reset    (read_reset)
  );

  peq_lane_buffer u_buffer (
    .lane_clk      (lane_clk),
    .write_reset_n (write_reset_n),
    .capture_rise  (capture_rise),
    .capture_fall  (capture_fall),
    .write_gray    (write_gray),
    .read_entry    (read_entry),
    .read_half     (read_half),
    .head_pair     (head_pair),
    .head_markers  (head_markers)
  );

  peq_lane_align u_align (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .read_reset    (read_reset),
    .write_gray    (write_gray),
    .read_entry    (read_entry),
    .read_half     (read_half),
    .head_pair     (head_pair),
    .head_markers  (head_markers),
    .al_start      (al_start),
    .al_release    (al_release),
    .al_parked     (al_parked),
    .al_running    (al_running),
    .al_marker_err (al_marker_err),
    .sample_pair   (smp_pair)
  );

  peq_lane_kernels u_kernels (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kw_we         (kw_we),
    .kw_addr       (kw_addr),
    .kw_data       (kw_data),
    .kw_swap       (kw_swap),
    .weight_digits (weight_digits)
  );

  peq_lane_conv u_conv (
    .clk           (core_clk),
    .sample_pair   (smp_pair),
    .weight_digits (weight_digits),
    .ps_data       (ps_data)
  );

endmodule
