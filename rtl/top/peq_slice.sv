// Springhare-PEQ slice

module peq_slice
  import peq_pkg::*;
(
  // Lanes
  input  logic                   fwd_clk0,
  input  logic [PAIR_BITS-1:0]   lane0_data,
  input  logic                   lane0_frame,
  input  logic                   fwd_clk1,
  input  logic [PAIR_BITS-1:0]   lane1_data,
  input  logic                   lane1_frame,
  input  logic                   fwd_clk2,
  input  logic [PAIR_BITS-1:0]   lane2_data,
  input  logic                   lane2_frame,
  input  logic                   fwd_clk3,
  input  logic [PAIR_BITS-1:0]   lane3_data,
  input  logic                   lane3_frame,

  // Core clock, reset and output
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   out_valid,
  output logic [BEAT_BITS-1:0]   out_data,
  input  logic                   fec_trigger,

  // AXI4-Lite slave
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Scan, with the top's own chains stitched in the layout
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int UNIT_REGFILE = 0;
  localparam int UNIT_BANK = 1;
  localparam int UNIT_HISTORY = 2;
  localparam int UNIT_DATAPATH = 3;
  localparam int UNIT_LANE0 = 4;
  localparam int CORE_UNITS = UNIT_LANE0 + LANES;
  localparam int LANE_SCAN_BITS = LANES * LANE_SCAN_CHAINS;

  logic clk;
  logic aclk;
  logic core_sync_rst_n;
  logic axi_sync_rst_n;
  logic [CORE_UNITS-1:0] core_unit_rst_n;
  logic front_rst_n;

  logic [LANES-1:0] lane_reset;
  logic [LANES-1:0] al_start;
  logic [LANES-1:0] al_release;
  logic [LANES-1:0] al_parked;
  logic [LANES-1:0] al_running;
  logic [LANES-1:0] al_marker_err;
  logic [LANES-1:0] kw_we;
  logic [2:0] kw_addr;
  logic [31:0] kw_data;
  logic kw_swap;
  logic [LANES-1:0][PSUM_BUS_BITS-1:0] ps_data;
  logic [LANES-1:0][PAIR_BITS-1:0] smp_pair;

  logic kf_we;
  logic [1:0] kf_addr;
  logic [31:0] kf_data;
  logic sw_request;
  logic sw_done;
  logic out_run;
  logic [6:0] out_pos;
  logic aligned;

  logic req_toggle;
  logic req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic req_strobe_full;
  logic link_up;
  logic ack_toggle;
  logic [1:0] ack_resp;
  logic [31:0] ack_rdata;
  logic drop_done;

  logic staging_we;
  logic [2:0] staging_word;
  logic [31:0] staging_wdata;
  logic [31:0] staging_rdata;
  logic commit_req;
  logic [5:0] commit_row;
  logic bank_read_req;
  logic [5:0] bank_row;
  logic [2:0] bank_word;
  logic bank_read_done;
  logic [31:0] bank_read_data;
  logic select_req;
  logic [3:0] select_set;
  logic loading;
  logic switch_pending;

  logic release_req;
  logic hist_read_req;
  logic [9:0] hist_pos;
  logic [1:0] hist_word;
  logic hist_read_done;
  logic [31:0] hist_read_data;
  logic frozen;
  logic armed;
  logic [3:0] last_slot;
  logic trigger_missed;
  logic [7:0] clip_set;

  // Select scan_clk at both clock roots in test mode
  peq_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  peq_clock_mux u_axi_clock_mux (
    .func_clk  (axi_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (aclk)
  );

  // Synchronize the resets and fan them out
  peq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  peq_reset_tree #(
    .UNITS (CORE_UNITS)
  ) u_core_reset_tree (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .unit_rst_n (core_unit_rst_n)
  );

  peq_reset_sync u_axi_reset_sync (
    .clk         (aclk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_sync_rst_n)
  );

  peq_reset_tree #(
    .UNITS (1)
  ) u_axi_reset_tree (
    .clk        (aclk),
    .sync_rst_n (axi_sync_rst_n),
    .unit_rst_n (front_rst_n)
  );

  // Lane 0, XI
  peq_lane u_lane0 (
    .fwd_clk       (fwd_clk0),
    .lane_data     (lane0_data),
    .lane_frame    (lane0_frame),
    .core_clk      (clk),
    .rst_n         (core_unit_rst_n[UNIT_LANE0 + 0]),
    .al_lane_rst   (lane_reset[0]),
    .al_start      (al_start[0]),
    .al_release    (al_release[0]),
    .al_parked     (al_parked[0]),
    .al_running    (al_running[0]),
    .al_marker_err (al_marker_err[0]),
    .kw_we         (kw_we[0]),
    .kw_addr       (kw_addr),
    .kw_data       (kw_data),
    .kw_swap       (kw_swap),
    .ps_data       (ps_data[0]),
    .smp_pair      (smp_pair[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Lane 1, XQ
  peq_lane u_lane1 (
    .fwd_clk       (fwd_clk1),
    .lane_data     (lane1_data),
    .lane_frame    (lane1_frame),
    .core_clk      (clk),
    .rst_n         (core_unit_rst_n[UNIT_LANE0 + 1]),
    .al_lane_rst   (lane_reset[1]),
    .al_start      (al_start[1]),
    .al_release    (al_release[1]),
    .al_parked     (al_parked[1]),
    .al_running    (al_running[1]),
    .al_marker_err (al_marker_err[1]),
    .kw_we         (kw_we[1]),
    .kw_addr       (kw_addr),
    .kw_data       (kw_data),
    .kw_swap       (kw_swap),
    .ps_data       (ps_data[1]),
    .smp_pair      (smp_pair[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Lane 2, YI
  peq_lane u_lane2 (
    .fwd_clk       (fwd_clk2),
    .lane_data     (lane2_data),
    .lane_frame    (lane2_frame),
    .core_clk      (clk),
    .rst_n         (core_unit_rst_n[UNIT_LANE0 + 2]),
    .al_lane_rst   (lane_reset[2]),
    .al_start      (al_start[2]),
    .al_release    (al_release[2]),
    .al_parked     (al_parked[2]),
    .al_running    (al_running[2]),
    .al_marker_err (al_marker_err[2]),
    .kw_we         (kw_we[2]),
    .kw_addr       (kw_addr),
    .kw_data       (kw_data),
    .kw_swap       (kw_swap),
    .ps_data       (ps_data[2]),
    .smp_pair      (smp_pair[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Lane 3, YQ
  peq_lane u_lane3 (
    .fwd_clk       (fwd_clk3),
    .lane_data     (lane3_data),
    .lane_frame    (lane3_frame),
    .core_clk      (clk),
    .rst_n         (core_unit_rst_n[UNIT_LANE0 + 3]),
    .al_lane_rst   (lane_reset[3]),
    .al_start      (al_start[3]),
    .al_release    (al_release[3]),
    .al_parked     (al_parked[3]),
    .al_running    (al_running[3]),
    .al_marker_err (al_marker_err[3]),
    .kw_we         (kw_we[3]),
    .kw_addr       (kw_addr),
    .kw_data       (kw_data),
    .kw_swap       (kw_swap),
    .ps_data       (ps_data[3]),
    .smp_pair      (smp_pair[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  assign scan_out[SCAN_CHAINS-1:LANE_SCAN_BITS] = '0;

  // Combiner, layer two and alignment control
  peq_datapath u_datapath (
    .core_clk   (clk),
    .rst_n      (core_unit_rst_n[UNIT_DATAPATH]),
    .scan_en    (scan_en),
    .ps_data    (ps_data),
    .al_parked  (al_parked),
    .al_running (al_running),
    .al_start   (al_start),
    .al_release (al_release),
    .kw_swap    (kw_swap),
    .kf_we      (kf_we),
    .kf_addr    (kf_addr),
    .kf_data    (kf_data),
    .sw_request (sw_request),
    .sw_done    (sw_done),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_run    (out_run),
    .out_pos    (out_pos),
    .aligned    (aligned),
    .clip_set   (clip_set)
  );

  // AXI4-Lite slave. The front end watches the core reset two register levels
  // ahead of the units, so its ready signals are low before any unit is in reset.
  peq_axi_front u_axi_front (
    .clk             (aclk),
    .rst_n           (front_rst_n),
    .core_up         (core_sync_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strobe_full (req_strobe_full),
    .link_up         (link_up),
    .ack_toggle      (ack_toggle),
    .ack_resp        (ack_resp),
    .ack_rdata       (ack_rdata),
    .drop_done       (drop_done)
  );

  peq_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_unit_rst_n[UNIT_REGFILE]),
    .scan_en         (scan_en),
    .front_rst_n     (front_rst_n),
    .link_up         (link_up),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strobe_full (req_strobe_full),
    .ack_toggle      (ack_toggle),
    .ack_resp        (ack_resp),
    .ack_rdata       (ack_rdata),
    .drop_done       (drop_done),
    .lane_reset      (lane_reset),
    .aligned         (aligned),
    .lane_running    (al_running),
    .lane_parked     (al_parked),
    .lane_marker_err (al_marker_err),
    .staging_we      (staging_we),
    .staging_word    (staging_word),
    .staging_wdata   (staging_wdata),
    .staging_rdata   (staging_rdata),
    .commit_req      (commit_req),
    .commit_row      (commit_row),
    .bank_read_req   (bank_read_req),
    .bank_row        (bank_row),
    .bank_word       (bank_word),
    .bank_read_done  (bank_read_done),
    .bank_read_data  (bank_read_data),
    .select_req      (select_req),
    .select_set      (select_set),
    .loading         (loading),
    .switch_pending  (switch_pending),
    .switch_done     (sw_done),
    .release_req     (release_req),
    .hist_read_req   (hist_read_req),
    .hist_pos        (hist_pos),
    .hist_word       (hist_word),
    .hist_read_done  (hist_read_done),
    .hist_read_data  (hist_read_data),
    .frozen          (frozen),
    .armed           (armed),
    .last_slot       (last_slot),
    .trigger_missed  (trigger_missed),
    .clip_set        (clip_set)
  );

  // Kernel bank and loader
  peq_kernel_bank u_kernel_bank (
    .clk            (clk),
    .rst_n          (core_unit_rst_n[UNIT_BANK]),
    .scan_en        (scan_en),
    .staging_we     (staging_we),
    .staging_word   (staging_word),
    .staging_wdata  (staging_wdata),
    .staging_rdata  (staging_rdata),
    .commit_req     (commit_req),
    .commit_row     (commit_row),
    .read_req       (bank_read_req),
    .read_row       (bank_row),
    .read_word      (bank_word),
    .read_done      (bank_read_done),
    .read_data      (bank_read_data),
    .select_req     (select_req),
    .select_set     (select_set),
    .loading        (loading),
    .switch_pending (switch_pending),
    .kw_we          (kw_we),
    .kw_addr        (kw_addr),
    .kw_data        (kw_data),
    .kf_we          (kf_we),
    .kf_addr        (kf_addr),
    .kf_data        (kf_data),
    .sw_request     (sw_request),
    .sw_done        (sw_done)
  );

  // Block history
  peq_history u_history (
    .clk         (clk),
    .rst_n       (core_unit_rst_n[UNIT_HISTORY]),
    .scan_en     (scan_en),
    .smp_pair    (smp_pair),
    .out_run     (out_run),
    .out_pos     (out_pos),
    .out_data    (out_data),
    .fec_trigger (fec_trigger),
    .release_req (release_req),
    .read_req    (hist_read_req),
    .read_pos    (hist_pos),
    .read_word   (hist_word),
    .read_done   (hist_read_done),
    .read_data   (hist_read_data),
    .frozen      (frozen),
    .armed       (armed),
    .last_slot   (last_slot),
    .trigger_missed (trigger_missed)
  );

endmodule
