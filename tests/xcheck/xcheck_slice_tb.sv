// Four-state reset check of peq_slice

module xcheck_slice_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import peq_pkg::*;

  localparam realtime CORE_PERIOD = 888.889;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int ALIGN_LIMIT = 600;
  localparam int AXI_LIMIT = 200;
  localparam int CYCLE_LIMIT = 4000;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_HISTORY_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_STAGING = 16'h0020;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0F00;
  localparam logic [15:0] ADDR_HISTORY = 16'h4000;

  // Lane phases (ps) and skews (pairs), within the 4 UI that alignment takes
  localparam realtime LANE_PHASE [LANES] = '{131.0, 517.3, 802.9, 260.4};
  localparam int LANE_SKEW [LANES] = '{0, 2, 1, 3};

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

  `include "xcheck_common.svh"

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

  // Send one pair on every fwd_clk edge, with the lane's skew on its markers
  task automatic drive_lane(int lane);
    longint pair_index = 1;
    forever begin
      #(LANE_PHASE[lane] + pair_index * CORE_PERIOD - CORE_PERIOD / 2 - $realtime);
      lane_data[lane] = PAIR_BITS'($urandom);
      lane_frame[lane] = (pair_index - LANE_SKEW[lane]) % BLOCK_PAIRS == 7;
      #(CORE_PERIOD / 2);
      fwd_clk[lane] = !fwd_clk[lane];
      pair_index++;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    initial drive_lane(lane);
  end

  // Sample the signal list in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking || cycle == 1) begin
      `include "slice_signals.svh"
    end
  end

  // Note what the run reached, so a run that skipped a phase fails
  bit seen_valid = 1'b0;
  bit seen_bvalid = 1'b0;
  bit seen_rvalid = 1'b0;

  always @(negedge core_clk) begin
    seen_valid |= out_valid === 1'b1;
    seen_bvalid |= s_axi_bvalid === 1'b1;
    seen_rvalid |= s_axi_rvalid === 1'b1;
    if (cycle > CYCLE_LIMIT) begin
      fail_run($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      finish_check("peq_slice");
    end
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
      default: $fatal(1, "unknown handshake %s", name);
    endcase
  endfunction

  // Wait until a ready or valid is seen high before an axi_clk edge
  task automatic wait_high(string name, output bit done);
    int waited = 0;
    done = 1'b0;
    while (waited < AXI_LIMIT) begin
      @(negedge axi_clk);
      if (handshake(name) === 1'b1) begin
        done = 1'b1;
        return;
      end
      waited++;
    end
    fail_run($sformatf("AXI: no %s within %0d axi_clk cycles", name, AXI_LIMIT));
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    wait_high("awready", done);
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    if (done)
      wait_high("bvalid", done);
    if (done)
      $display("xcheck: cycle %0d: write 0x%04h = 0x%08h: resp %0d", cycle, address, data, s_axi_bresp);
    @(posedge axi_clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    data = 'x;
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    wait_high("arready", done);
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    if (done)
      wait_high("rvalid", done);
    if (done) begin
      data = s_axi_rdata;
      $display("xcheck: cycle %0d: read 0x%04h = 0x%08h: resp %0d", cycle, address, data, s_axi_rresp);
    end
    @(posedge axi_clk);
    s_axi_rready <= 1'b0;
  endtask

  task automatic wait_aligned(string phase);
    logic [31:0] status;
    int waited = 0;
    do begin
      next_cycle(20);
      waited += 20;
      axi_read(ADDR_STATUS, status);
    end while (status[0] !== 1'b1 && waited < ALIGN_LIMIT);
    if (status[0] !== 1'b1)
      fail_run($sformatf("%s: STATUS.ALIGNED not set within %0d cycles", phase, ALIGN_LIMIT));
    else
      $display("xcheck: cycle %0d: %s: aligned", cycle, phase);
  endtask

  // Stimulus

  initial begin
    logic [31:0] data;

    // Hold both resets for their minimum lengths, then release them between clock edges
    $display("xcheck: peq_slice from an unknown state, core_rst_n low for %0d cycles, axi_rst_n for %0d",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES);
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
    checking = 1'b1;
    $display("xcheck: cycle %0d: resets released, checking from here", cycle);

    // Register accesses with each kind of response
    axi_read(ADDR_ID, data);
    axi_read(ADDR_STATUS, data);
    axi_write(ADDR_CONTROL, 32'h0);
    axi_write(ADDR_UNMAPPED, 32'h1234_5678);
    axi_write(ADDR_STAGING, 32'hA5A5_A5A5, 4'h3);
    axi_read(ADDR_HISTORY, data);
    fork
      axi_write(ADDR_STAGING + 16'h4, 32'h0F0F_0F0F);
      begin
        @(posedge axi_clk);
        axi_read(ADDR_ID, data);
      end
    join

    // Run aligned, freeze the history and release it
    wait_aligned("first alignment");
    next_cycle();
    fec_trigger = 1'b1;
    next_cycle();
    fec_trigger = 1'b0;
    next_cycle(2 * BLOCK_PAIRS);
    axi_read(ADDR_HISTORY_CONTROL, data);
    axi_read(ADDR_HISTORY, data);
    axi_write(ADDR_HISTORY_CONTROL, 32'h1);

    // Reset lane 2 alone and let it rejoin
    axi_write(ADDR_CONTROL, 32'h4);
    next_cycle(10);
    axi_write(ADDR_CONTROL, 32'h0);
    next_cycle(3 * BLOCK_PAIRS);
    axi_read(ADDR_STATUS, data);

    // Core reset alone with a read outstanding
    fork
      axi_read(ADDR_STATUS, data);
      begin
        next_cycle(1);
        core_rst_n = 1'b0;
        next_cycle(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        $display("xcheck: cycle %0d: core reset alone", cycle);
      end
    join

    // AXI reset alone while the bus is idle
    next_cycle(10);
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #(CORE_PERIOD * 0.7);
    axi_rst_n = 1'b1;
    $display("xcheck: cycle %0d: AXI reset alone", cycle);
    axi_read(ADDR_ID, data);
    wait_aligned("after the core reset");
    next_cycle(2 * BLOCK_PAIRS);

    if (!seen_valid)
      fail_run("out_valid was never high");
    if (!seen_bvalid || !seen_rvalid)
      fail_run("the AXI responses were never seen");
    finish_check("peq_slice");
  end

endmodule
