// HISTORY_CONTROL write test

module history_control_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import peq_pkg::*;

  localparam realtime CORE_PERIOD = 888.889;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int ALIGN_LIMIT = 800;
  localparam int FREEZE_LIMIT = 3 * BLOCK_PAIRS;
  localparam int AXI_LIMIT = 200;
  localparam int CYCLE_LIMIT = 5000;

  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_HISTORY_CONTROL = 16'h0010;
  localparam logic [1:0] OKAY = 2'd0;

  // HISTORY_CONTROL fields
  localparam int RELEASE = 0;
  localparam int FROZEN = 0;
  localparam int TRIGGER_MISSED = 17;

  // Writes without RELEASE, with bit 17 at 1 and at 0
  localparam logic [31:0] ONLY_BIT_17 = 32'h0002_0000;
  localparam logic [31:0] ALL_BUT_RELEASE = 32'hFFFF_FFFE;
  localparam logic [31:0] ZERO = 32'h0000_0000;
  localparam logic [31:0] ALL_BUT_RELEASE_AND_17 = 32'hFFFD_FFFE;

  // Lane phases (ps) and skews (pairs), within the 4 UI that alignment takes
  localparam realtime LANE_PHASE [LANES] = '{217.0, 583.1, 70.6, 402.5};
  localparam int LANE_SKEW [LANES] = '{1, 0, 3, 2};

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b0;
  logic fwd_clk [LANES] = '{default: 1'b0};
  logic [PAIR_BITS-1:0] lane_data [LANES] = '{default: '0};
  logic lane_frame [LANES] = '{default: 1'b0};
  logic out_valid;
  logic [BEAT_BITS-1:0] out_data;
  logic fec_trigger = 1'b0;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  peq_slice dut (
    .fwd_clk0      (fwd_clk[0]),
    .lane0_data    (lane_data[0]),
    .lane0_frame   (lane_frame[0]),
    .fwd_clk1      (fwd_clk[1]),
    .lane1_data    (lane_data[1]),
    .lane1_frame   (lane_frame[1]),
    .fwd_clk2      (fwd_clk[2]),
    .lane2_data    (lane_data[2]),
    .lane2_frame   (lane_frame[2]),
    .fwd_clk3      (fwd_clk[3]),
    .lane3_data    (lane_data[3]),
    .lane3_frame   (lane_frame[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .fec_trigger   (fec_trigger),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  longint cycle = 0;
  int checks = 0;
  int errors = 0;

  function automatic void note(string text);
    $display("history_control: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("history_control: ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_test();
    note($sformatf("%0d checks, %0d errors", checks, errors));
    if (errors == 0) begin
      $display("HISTORY CONTROL PASS");
      $finish;
    end
    $display("HISTORY CONTROL FAIL");
    $fatal(1, "history_control: %0d errors", errors);
  endtask

  // Clocks

  // Toggle axi_clk in the same process, so its rising edges meet every second core_clk edge
  initial begin
    forever begin
      #(cycle * CORE_PERIOD + CORE_PERIOD / 2 - $realtime);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      axi_clk = cycle % 2 == 0;
      cycle++;
    end
  end

  always @(negedge core_clk) begin
    if (cycle > CYCLE_LIMIT) begin
      error($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      finish_test();
    end
  end

  // Send one pair on every fwd_clk edge, with a marker on pair 0 of each block
  task automatic drive_lane(int lane);
    longint pair_index = 1;
    forever begin
      #(LANE_PHASE[lane] + pair_index * CORE_PERIOD - CORE_PERIOD / 2 - $realtime);
      lane_data[lane] = PAIR_BITS'($urandom);
      lane_frame[lane] = (pair_index - LANE_SKEW[lane]) % BLOCK_PAIRS == 5;
      #(CORE_PERIOD / 2);
      fwd_clk[lane] = !fwd_clk[lane];
      pair_index++;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    initial drive_lane(lane);
  end

  // AXI4-Lite master

  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic handshake(string name);
    case (name)
      "awready": return s_axi_awready;
      "arready": return s_axi_arready;
      "bvalid": return s_axi_bvalid;
      "rvalid": return s_axi_rvalid;
      default: $fatal(1, "history_control: unknown handshake %s", name);
    endcase
  endfunction

  // Wait until a ready or valid is seen high before an axi_clk edge
  task automatic wait_high(string name);
    int waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI: no %s within %0d axi_clk cycles", name, AXI_LIMIT));
        finish_test();
      end
    end while (handshake(name) !== 1'b1);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    wait_high("awready");
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    wait_high("bvalid");
    checks++;
    if (s_axi_bresp !== OKAY)
      error($sformatf("write 0x%04h = 0x%08h answered %0d, not OKAY", address, data, s_axi_bresp));
    @(posedge axi_clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    wait_high("arready");
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    wait_high("rvalid");
    data = s_axi_rdata;
    checks++;
    if (s_axi_rresp !== OKAY)
      error($sformatf("read of 0x%04h answered %0d, not OKAY", address, s_axi_rresp));
    @(posedge axi_clk);
    s_axi_rready <= 1'b0;
  endtask

  // Register checks

  task automatic read_history_control(output logic [31:0] value);
    axi_read(ADDR_HISTORY_CONTROL, value);
  endtask

  task automatic expect_flags(bit missed, bit frozen, string what);
    logic [31:0] value;
    read_history_control(value);
    checks++;
    if (value[TRIGGER_MISSED] !== missed || value[FROZEN] !== frozen)
      error($sformatf("%s: HISTORY_CONTROL 0x%08h, TRIGGER_MISSED %b and FROZEN %b; expected %0d and %0d", what,
                      value, value[TRIGGER_MISSED], value[FROZEN], missed, frozen));
    else
      note($sformatf("%s: HISTORY_CONTROL 0x%08h, TRIGGER_MISSED %0d, FROZEN %0d", what, value, missed, frozen));
  endtask

  // Write a value without RELEASE and expect the register to read exactly as before
  task automatic write_ignored(logic [31:0] data, string state);
    logic [31:0] earlier;
    logic [31:0] later;
    if (data[RELEASE])
      $fatal(1, "history_control: write_ignored takes no RELEASE");
    read_history_control(earlier);
    axi_write(ADDR_HISTORY_CONTROL, data);
    next_cycle(4);
    read_history_control(later);
    checks++;
    if (later !== earlier)
      error($sformatf("%s: write 0x%08h changed HISTORY_CONTROL from 0x%08h to 0x%08h", state, data, earlier, later));
    else
      note($sformatf("%s: write 0x%08h left HISTORY_CONTROL at 0x%08h", state, data, later));
  endtask

  task automatic pulse_trigger();
    @(negedge core_clk);
    fec_trigger = 1'b1;
    @(negedge core_clk);
    fec_trigger = 1'b0;
  endtask

  task automatic wait_aligned();
    logic [31:0] status;
    longint limit = cycle + ALIGN_LIMIT;
    do begin
      next_cycle(20);
      axi_read(ADDR_STATUS, status);
    end while (status[0] !== 1'b1 && cycle < limit);
    if (status[0] !== 1'b1) begin
      error($sformatf("STATUS.ALIGNED not set within %0d cycles", ALIGN_LIMIT));
      finish_test();
    end
    note("aligned");
  endtask

  task automatic wait_frozen();
    logic [31:0] value;
    longint limit = cycle + FREEZE_LIMIT;
    do begin
      next_cycle(8);
      read_history_control(value);
    end while (value[FROZEN] !== 1'b1 && cycle < limit);
    if (value[FROZEN] !== 1'b1) begin
      error($sformatf("FROZEN not set within %0d cycles of the trigger, HISTORY_CONTROL 0x%08h", FREEZE_LIMIT,
                      value));
      finish_test();
    end
    note($sformatf("frozen, HISTORY_CONTROL 0x%08h", value));
  endtask

  // Stimulus

  initial begin
    note($sformatf("core_rst_n low for %0d cycles, axi_rst_n for %0d axi_clk cycles", CORE_RESET_CYCLES,
                   AXI_RESET_CYCLES));
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(CORE_PERIOD * 0.7);
        axi_rst_n = 1'b1;
      end
    join
    note("resets released");

    // Bit 17 written with 1 while the ring is not frozen
    expect_flags(1'b0, 1'b0, "after reset");
    write_ignored(ONLY_BIT_17, "not frozen");
    write_ignored(ALL_BUT_RELEASE, "not frozen");
    expect_flags(1'b0, 1'b0, "after the writes of 1 to bit 17");

    // Freeze the ring on a trigger one block after the alignment
    wait_aligned();
    next_cycle(BLOCK_PAIRS);
    pulse_trigger();
    wait_frozen();

    // Bit 17 written with 1 while frozen, with TRIGGER_MISSED clear
    expect_flags(1'b0, 1'b1, "frozen, before the writes");
    write_ignored(ONLY_BIT_17, "frozen, TRIGGER_MISSED 0");
    write_ignored(ALL_BUT_RELEASE, "frozen, TRIGGER_MISSED 0");
    expect_flags(1'b0, 1'b1, "frozen, after the writes of 1 to bit 17");

    // A trigger event while frozen sets the flag, which writes of 0 to bit 17 leave set
    pulse_trigger();
    next_cycle(4);
    expect_flags(1'b1, 1'b1, "trigger event while frozen");
    write_ignored(ZERO, "frozen, TRIGGER_MISSED 1");
    write_ignored(ALL_BUT_RELEASE_AND_17, "frozen, TRIGGER_MISSED 1");
    write_ignored(ONLY_BIT_17, "frozen, TRIGGER_MISSED 1");
    expect_flags(1'b1, 1'b1, "frozen, after the writes of 0 to bit 17");

    // RELEASE clears the flag with FROZEN
    axi_write(ADDR_HISTORY_CONTROL, 32'h1);
    next_cycle(4);
    expect_flags(1'b0, 1'b0, "after RELEASE");

    finish_test();
  end

endmodule
