// Four-state reset check of peq_lane

module xcheck_lane_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import peq_pkg::*;

  localparam realtime CORE_PERIOD = 888.889;
  localparam realtime FWD_PHASE = 301.7;
  localparam int RESET_CYCLES = 16;
  localparam int PARK_LIMIT = 300;
  localparam int START_DELAY = 8;
  localparam int RUN_BLOCKS = 3;
  localparam int CYCLE_LIMIT = 2000;

  logic core_clk = 1'b0;
  logic fwd_clk = 1'b0;
  logic [PAIR_BITS-1:0] lane_data = '0;
  logic lane_frame = 1'b0;
  logic rst_n = 1'b0;
  logic al_lane_rst = 1'b0;
  logic al_start = 1'b0;
  logic al_release = 1'b0;
  logic al_parked;
  logic al_running;
  logic al_marker_err;
  logic kw_we = 1'b0;
  logic [2:0] kw_addr = '0;
  logic [31:0] kw_data = '0;
  logic kw_swap = 1'b0;
  logic [PSUM_BUS_BITS-1:0] ps_data;
  logic [PAIR_BITS-1:0] smp_pair;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  peq_lane dut (
    .fwd_clk       (fwd_clk),
    .lane_data     (lane_data),
    .lane_frame    (lane_frame),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .al_lane_rst   (al_lane_rst),
    .al_start      (al_start),
    .al_release    (al_release),
    .al_parked     (al_parked),
    .al_running    (al_running),
    .al_marker_err (al_marker_err),
    .kw_we         (kw_we),
    .kw_addr       (kw_addr),
    .kw_data       (kw_data),
    .kw_swap       (kw_swap),
    .ps_data       (ps_data),
    .smp_pair      (smp_pair),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "xcheck_common.svh"

  // Clocks

  initial begin
    forever begin
      #(cycle * CORE_PERIOD + CORE_PERIOD / 2 - $realtime);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cycle++;
    end
  end

  // Send one pair on every fwd_clk edge, a marker with pair 0 of every block
  initial begin
    static longint pair_index = 1;
    forever begin
      #(FWD_PHASE + pair_index * CORE_PERIOD - CORE_PERIOD / 2 - $realtime);
      lane_data = PAIR_BITS'($urandom);
      lane_frame = (pair_index % BLOCK_PAIRS) == 5;
      #(CORE_PERIOD / 2);
      fwd_clk = !fwd_clk;
      pair_index++;
    end
  end

  // Sample the signal list in the middle of every cycle
  always @(negedge core_clk) begin
    if (checking || cycle == 1) begin
      `include "lane_signals.svh"
    end
  end

  always @(posedge core_clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail_run($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      finish_check("peq_lane");
    end
  end

  // Stimulus

  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_parked(string phase);
    int waited = 0;
    while (al_parked !== 1'b1 && waited < PARK_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (al_parked !== 1'b1)
      fail_run($sformatf("%s: the lane did not park within %0d cycles", phase, PARK_LIMIT));
    else
      $display("xcheck: cycle %0d: %s: parked", cycle, phase);
  endtask

  task automatic start_lane(string phase);
    next_cycle(START_DELAY);
    al_start = 1'b1;
    next_cycle();
    al_start = 1'b0;
    next_cycle();
    if (al_running !== 1'b1)
      fail_run($sformatf("%s: the lane did not run after al_start", phase));
    else
      $display("xcheck: cycle %0d: %s: running", cycle, phase);
  endtask

  // Load the shadow words with random weights, then swap while pair 67 is in S1.
  // Pair 0 is in S1 when start_lane returns.
  task automatic run_blocks(int blocks);
    for (int block = 0; block < blocks; block++) begin
      for (int word = 0; word < LANE_WORDS; word++) begin
        kw_we = 1'b1;
        kw_addr = 3'(word);
        kw_data = $urandom;
        next_cycle();
      end
      kw_we = 1'b0;
      next_cycle(BLOCK_PAIRS - LANE_WORDS - 1);
      kw_swap = 1'b1;
      next_cycle();
      kw_swap = 1'b0;
    end
  endtask

  initial begin
    $display("xcheck: peq_lane from an unknown state, rst_n low for %0d cycles", RESET_CYCLES);
    next_cycle(RESET_CYCLES);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: cycle %0d: reset released, checking from here", cycle);

    wait_parked("first hunt");
    start_lane("first start");
    run_blocks(RUN_BLOCKS);

    // Reset the lane alone, release its first park and start it on the next
    al_lane_rst = 1'b1;
    next_cycle(3);
    al_lane_rst = 1'b0;
    $display("xcheck: cycle %0d: lane reset", cycle);
    wait_parked("after the lane reset");
    al_release = 1'b1;
    next_cycle();
    al_release = 1'b0;
    wait_parked("after al_release");
    start_lane("second start");
    run_blocks(1);

    next_cycle(BLOCK_PAIRS);
    finish_check("peq_lane");
  end

endmodule
