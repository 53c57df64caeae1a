// Lane stop and rejoin tests

module lane_stop_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import peq_pkg::*;

  localparam realtime CORE_PERIOD = 888.889;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int AXI_LIMIT = 200;
  localparam int ALIGN_LIMIT = 6 * BLOCK_PAIRS;
  localparam int FREEZE_LIMIT = 3 * BLOCK_PAIRS;

  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_KERNEL_SELECT = 16'h000C;
  localparam logic [15:0] ADDR_HISTORY_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_BANK_COMMIT = 16'h0014;
  localparam logic [15:0] ADDR_STAGING = 16'h0020;
  localparam logic [15:0] ADDR_HISTORY = 16'h4000;
  localparam logic [1:0] OKAY = 2'd0;

  // STATUS and HISTORY_CONTROL fields
  localparam int ALIGNED = 0;
  localparam int LOADING = 16;
  localparam int SWITCH_PENDING = 17;
  localparam int STATUS_FROZEN = 18;
  localparam int STATUS_ARMED = 19;
  localparam int FROZEN = 0;
  localparam int ARMED = 1;
  localparam int TRIGGER_MISSED = 17;
  localparam logic [31:0] HISTORY_FLAGS = 32'h0002_0003;

  // Stream and ring
  localparam int LANE_BASE = 40;
  localparam int FIRST_PAIR = 2 - LANE_BASE;
  localparam int LAST_BEAT = BLOCK_PAIRS - 1;
  localparam int RING_SLOTS = 15;
  localparam int RING_ROWS = RING_SLOTS * BLOCK_PAIRS;
  localparam int PORT_BLOCKS = 4096;
  localparam int KERNEL_SLOT = 5;

  // Fewest cycles from the pins to the output register, which places each beat in its stream block
  localparam int LATENCY_FLOOR = 10;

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

  string test_name = "";
  longint cycle = 0;
  longint cycle_limit = 20000;
  int checks = 0;
  int errors = 0;

  function automatic void note(string text);
    $display("lane_stop: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("lane_stop: ERROR cycle %0d: %s: %s", cycle, test_name, text);
  endfunction

  function automatic void check(bit passed, string text);
    checks++;
    if (!passed)
      error(text);
  endfunction

  task automatic finish_test();
    note($sformatf("%s: %0d checks, %0d errors", test_name, checks, errors));
    if (errors == 0) begin
      $display("LANE STOP PASS");
      $finish;
    end
    $display("LANE STOP FAIL");
    $fatal(1, "lane_stop: %0d errors", errors);
  endtask

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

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
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_test();
    end
  end

  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // Lanes

  // Pair n of a lane is at its pins at (LANE_BASE + n) periods plus the lane's offset. Each pair holds its own
  // block (mod 8), its position in the block and the lane, so a ring row can be checked without the arithmetic.
  realtime lane_offset [LANES] = '{default: -1.0};
  bit lane_parity [LANES] = '{default: 1'b0};
  longint extra_marker [LANES] = '{default: -1};
  bit stray_markers [LANES] = '{default: 1'b0};

  function automatic logic [PAIR_BITS:0] pair_value(int lane, longint pair);
    longint block;
    int position;
    if (pair < 0)
      return {1'b0, PAIR_BITS'($urandom)};
    block = pair / BLOCK_PAIRS;
    position = int'(pair % BLOCK_PAIRS);
    return {position == 0 || pair == extra_marker[lane] || stray_markers[lane], 3'(block), 7'(position), 2'(lane)};
  endfunction

  function automatic logic [PAIR_BITS-1:0] expected_pair(int lane, longint block, int position);
    return {3'(block), 7'(position), 2'(lane)};
  endfunction

  // Cycle in which a pair reaches the pins of a lane
  function automatic real pin_cycle(int lane, longint pair);
    return real'(LANE_BASE + pair) + lane_offset[lane] / CORE_PERIOD;
  endfunction

  // Send one pair on every fwd_clk edge. A lane moved earlier skips pairs, and one moved later stops its clock.
  task automatic drive_lane(int lane);
    longint pair = FIRST_PAIR;
    realtime edge_time;
    logic [PAIR_BITS:0] value;
    forever begin
      edge_time = real'(LANE_BASE + pair) * CORE_PERIOD + lane_offset[lane];
      while (edge_time - CORE_PERIOD / 2 < $realtime) begin
        pair++;
        edge_time += CORE_PERIOD;
      end
      #(edge_time - CORE_PERIOD / 2 - $realtime);
      value = pair_value(lane, pair);
      lane_frame[lane] = value[PAIR_BITS];
      lane_data[lane] = value[PAIR_BITS-1:0];
      #(CORE_PERIOD / 2);
      fwd_clk[lane] = ((pair + longint'(lane_parity[lane])) & 1) == 0;
      pair++;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    initial begin
      wait (lane_offset[lane] >= 0.0);
      drive_lane(lane);
    end
  end

  // Keep lane edges away from core_clk edges, where the pointer crossing would depend on event order
  function automatic void set_lane(int lane, realtime offset, bit parity);
    realtime phase = offset - CORE_PERIOD * $floor(offset / CORE_PERIOD);
    if (phase < 40.0 || phase > CORE_PERIOD - 40.0)
      $fatal(1, "lane_stop: lane %0d offset %0.1f ps is too close to a core_clk edge", lane, offset);
    lane_offset[lane] = offset;
    lane_parity[lane] = parity;
  endfunction

  function automatic string lane_text();
    string text = "lane offsets (ps)";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0.1f%s", lane_offset[lane], lane_parity[lane] ? "f" : "r")};
    return text;
  endfunction

  // Output port log

  // Every block seen at the port, with the cycle of its beat 0, its last beat sent and its run. A run ends
  // with a block cut short or a gap other than the 4 dropped beats.
  logic [BEAT_BITS-1:0] port_beat [PORT_BLOCKS][BLOCK_PAIRS];
  longint port_start [PORT_BLOCKS];
  int port_last [PORT_BLOCKS];
  int port_run [PORT_BLOCKS];
  int port_count = 0;
  int run_first [$];
  longint run_latency [$];
  bit monitor_on = 1'b0;
  bit valid_before = 1'b0;
  longint last_valid_cycle = -100;

  task automatic watch_output();
    int block;
    if (out_valid !== 1'b1 && out_valid !== 1'b0) begin
      error($sformatf("out_valid is %b", out_valid));
      return;
    end
    if (out_valid) begin
      if (!valid_before) begin
        if (port_count == PORT_BLOCKS) begin
          error("the port log is full");
          finish_test();
        end
        block = port_count++;
        if (block == 0 || port_last[block-1] != LAST_BEAT || cycle - last_valid_cycle != DROP_BEATS + 1) begin
          run_first.push_back(block);
          run_latency.push_back(pin_latency(cycle - DROP_BEATS));
          note($sformatf("run %0d starts, stream block %0d, %0d cycles from the pins to beat 0", run_first.size() - 1,
                         stream_block(cycle - DROP_BEATS), pin_latency(cycle - DROP_BEATS)));
        end
        port_run[block] = run_first.size() - 1;
        port_start[block] = cycle - DROP_BEATS;
        port_last[block] = DROP_BEATS;
        for (int beat = 0; beat < DROP_BEATS; beat++)
          port_beat[block][beat] = '0;
      end else begin
        block = port_count - 1;
        if (port_last[block] == LAST_BEAT)
          error("out_valid high for more than 64 cycles");
        else
          port_last[block]++;
      end
      port_beat[block][port_last[block]] = out_data;
      last_valid_cycle = cycle;
      if (port_last[block] == LAST_BEAT && !nonzero_block(block))
        error($sformatf("every beat of port block %0d is zero", block));
    end else if (out_data !== '0) begin
      error($sformatf("out_data %h with out_valid low", out_data));
    end
    valid_before = out_valid;
  endtask

  always @(negedge core_clk) begin
    if (monitor_on)
      watch_output();
  end

  function automatic bit nonzero_block(int block);
    for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++)
      if (port_beat[block][beat] != '0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Stream block whose pair 0 came some cycles before beat 0
  function automatic longint stream_block(longint beat_zero);
    return floor_div(beat_zero - LANE_BASE - LATENCY_FLOOR, BLOCK_PAIRS);
  endfunction

  function automatic longint pin_latency(longint beat_zero);
    return beat_zero - LANE_BASE - BLOCK_PAIRS * stream_block(beat_zero);
  endfunction

  function automatic int runs();
    return run_first.size();
  endfunction

  // Port block of block n of a run
  function automatic int run_block(int run, int block);
    return run_first[run] + block;
  endfunction

  // The run's next block to reach the port
  function automatic int next_block(int run);
    return port_count - run_first[run];
  endfunction

  // Wait until beat k of block n of a run is on out_data (beats 0 to 3 from the block before)
  task automatic wait_beat(int run, int block, int beat);
    longint limit = cycle + ALIGN_LIMIT + (block + 1) * BLOCK_PAIRS;
    int index;
    int earlier;
    earlier = beat < DROP_BEATS ? 1 : 0;
    forever begin
      if (run < runs() && run_first[run] + block - earlier < port_count) begin
        index = run_first[run] + block - earlier;
        if (port_run[index] != run) begin
          error($sformatf("run %0d ended before its block %0d", run, block - earlier));
          finish_test();
        end
        if (port_start[index] + BLOCK_PAIRS * earlier + beat == cycle)
          break;
        if (port_start[index] + BLOCK_PAIRS * earlier + beat < cycle) begin
          error($sformatf("beat %0d of block %0d of run %0d has passed", beat, block, run));
          finish_test();
        end
      end
      if (cycle > limit) begin
        error($sformatf("no beat %0d of block %0d of run %0d by cycle %0d", beat, block, run, limit));
        finish_test();
      end
      @(negedge core_clk);
    end
  endtask

  // AXI4-Lite master

  function automatic logic handshake(string name);
    case (name)
      "awready": return s_axi_awready;
      "bvalid": return s_axi_bvalid;
      default: $fatal(1, "lane_stop: unknown handshake %s", name);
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
    check(s_axi_bresp === OKAY,
          $sformatf("write 0x%04h = 0x%08h answered %0d, not OKAY", address, data, s_axi_bresp));
    @(posedge axi_clk);
    s_axi_bready <= 1'b0;
  endtask

  // Reads, each address presented as soon as the one before is accepted
  task automatic axi_read_words(input logic [15:0] address [], output logic [31:0] data []);
    int sent = 0;
    int received = 0;
    int waited = 0;
    bit address_taken;
    bit data_taken;
    data = new[address.size()];
    @(posedge axi_clk);
    s_axi_araddr <= address[0];
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    while (received < address.size()) begin
      @(negedge axi_clk);
      address_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      data_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
      if (data_taken) begin
        data[received] = s_axi_rdata;
        check(s_axi_rresp === OKAY,
              $sformatf("read of 0x%04h answered %0d, not OKAY", address[received], s_axi_rresp));
        received++;
        waited = 0;
      end
      @(posedge axi_clk);
      if (address_taken) begin
        sent++;
        if (sent < address.size())
          s_axi_araddr <= address[sent];
        else
          s_axi_arvalid <= 1'b0;
      end
      if (received == address.size())
        s_axi_rready <= 1'b0;
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI: no read data for 0x%04h within %0d axi_clk cycles", address[received], AXI_LIMIT));
        finish_test();
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic [15:0] addresses [] = '{address};
    logic [31:0] words [];
    axi_read_words(addresses, words);
    data = words[0];
  endtask

  // Ring rows, four words each, or only the first words of each row (the others read as 0)
  task automatic read_ring(input int first, input int count, output logic [127:0] rows [], input int row_words = 4);
    logic [15:0] addresses [];
    logic [31:0] words [];
    addresses = new[row_words * count];
    for (int row = 0; row < count; row++)
      for (int word = 0; word < row_words; word++)
        addresses[row_words*row + word] = ADDR_HISTORY + 16'(16 * (first + row) + 4 * word);
    axi_read_words(addresses, words);
    rows = new[count];
    for (int row = 0; row < count; row++) begin
      rows[row] = '0;
      for (int word = 0; word < row_words; word++)
        rows[row][32*word +: 32] = words[row_words*row + word];
    end
  endtask

  // Kernel set

  // Each lane weighs its own sample at the middle tap and the next lane's kernel at tap 0, and layer two passes X
  // and Y through, so every beat depends on the pairs
  logic [31:0] set_words [SET_WORDS];

  function automatic void make_set();
    logic [7:0] weight [LANES][KERNELS][TAPS];
    int lane_byte;
    foreach (weight[lane, kernel, tap])
      weight[lane][kernel][tap] = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      weight[lane][lane][TAPS / 2] = 8'd64;
      weight[lane][(lane + 1) % KERNELS][0] = 8'd24;
    end
    foreach (set_words[index])
      set_words[index] = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int kernel = 0; kernel < KERNELS; kernel++)
        for (int tap = 0; tap < TAPS; tap++) begin
          lane_byte = kernel * TAPS + tap;
          set_words[lane * TAPS + lane_byte / 4][8 * (lane_byte % 4) +: 8] = weight[lane][kernel][tap];
        end
    set_words[4 * TAPS] = 32'h0000_0040;
    set_words[4 * TAPS + 1] = 32'h0040_0000;
    set_words[4 * TAPS + 2] = {22'd0, 4'd6, 3'd2, 3'd2};
  endfunction

  task automatic load_set();
    logic [31:0] value;
    longint limit;
    make_set();
    for (int row = 0; row < (SET_WORDS + 7) / 8; row++) begin
      for (int word = 0; word < 8; word++)
        axi_write(ADDR_STAGING + 16'(4 * word), 8 * row + word < SET_WORDS ? set_words[8 * row + word] : '0);
      axi_write(ADDR_BANK_COMMIT, 32'(4 * KERNEL_SLOT + row));
    end
    axi_write(ADDR_KERNEL_SELECT, KERNEL_SLOT);
    limit = cycle + 4 * BLOCK_PAIRS;
    do begin
      axi_read(ADDR_STATUS, value);
    end while ((value[LOADING] || value[SWITCH_PENDING]) && cycle < limit);
    axi_read(ADDR_KERNEL_SELECT, value);
    check(value[3:0] == KERNEL_SLOT, $sformatf("KERNEL_SELECT reads 0x%08h after the switch", value));
    note($sformatf("kernel set %0d of %0d taps selected", KERNEL_SLOT, TAPS));
  endtask

  // Register checks

  task automatic read_history_control(output logic [31:0] value);
    axi_read(ADDR_HISTORY_CONTROL, value);
  endtask

  task automatic expect_history(bit frozen, bit armed, string what);
    logic [31:0] value;
    read_history_control(value);
    check(value[FROZEN] == frozen && value[ARMED] == armed && !value[TRIGGER_MISSED],
          $sformatf("%s: HISTORY_CONTROL 0x%08h, expected FROZEN %0d, ARMED %0d, TRIGGER_MISSED 0", what, value,
                    frozen, armed));
  endtask

  // Resets and alignment

  task automatic power_on();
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
    monitor_on = 1'b1;
    note($sformatf("resets released, %s", lane_text()));
  endtask

  task automatic wait_aligned();
    logic [31:0] status;
    longint limit = cycle + ALIGN_LIMIT;
    do begin
      next_cycle(16);
      axi_read(ADDR_STATUS, status);
    end while ((status[7:4] != 4'hF || !status[ALIGNED]) && cycle < limit);
    if (status[7:4] != 4'hF || !status[ALIGNED]) begin
      error($sformatf("not aligned within %0d cycles, STATUS 0x%08h", ALIGN_LIMIT, status));
      finish_test();
    end
    note($sformatf("aligned, STATUS 0x%08h", status));
  endtask

  // Core reset, then the kernel set with every lane held in reset, so that no block is made with zero weights
  task automatic bring_up();
    power_on();
    axi_write(ADDR_CONTROL, 32'hF);
    expect_history(1'b0, 1'b0, "after reset");

    // A trigger while not aligned
    next_cycle(4);
    fec_trigger = 1'b1;
    next_cycle(3);
    fec_trigger = 1'b0;
    next_cycle(4);
    expect_history(1'b0, 1'b0, "trigger before the alignment");

    load_set();
    start_lanes("bring-up");
  endtask

  // Write CONTROL and wait until STATUS reads exactly 0, or FROZEN alone
  task automatic stop_lanes(string what, logic [31:0] expected = 0);
    logic [31:0] status;
    longint limit;
    axi_write(ADDR_CONTROL, 32'hF);
    limit = cycle + 200;
    do begin
      axi_read(ADDR_STATUS, status);
    end while (status != expected && cycle < limit);
    check(status == expected, $sformatf("%s: STATUS 0x%08h 200 cycles after CONTROL = 0xF, expected 0x%08h", what,
                                        status, expected));
    note($sformatf("%s: every lane stopped, STATUS 0x%08h", what, status));
  endtask

  task automatic start_lanes(string what);
    axi_write(ADDR_CONTROL, 32'h0);
    note($sformatf("%s: CONTROL = 0", what));
    wait_aligned();
  endtask

  // Restart with fec_trigger high from the write of CONTROL up to the edge before beat 0 of the first block.
  // Beat 0 is predicted from the run before, which had the same lane offsets, so the write is placed in mid-block.
  task automatic start_holding_trigger(string what);
    int run = runs();
    longint block;
    longint beat_zero;
    block = floor_div(cycle - LANE_BASE - 20, BLOCK_PAIRS) + 2;
    beat_zero = LANE_BASE + BLOCK_PAIRS * block + run_latency[run - 1];
    wait_until(LANE_BASE + BLOCK_PAIRS * (block - 1) + 20);
    fec_trigger = 1'b1;
    axi_write(ADDR_CONTROL, 32'h0);
    note($sformatf("%s: CONTROL = 0 with fec_trigger high up to cycle %0d, beat 0 expected in cycle %0d", what,
                   beat_zero - 1, beat_zero));
    wait_until(beat_zero - 1);
    fec_trigger = 1'b0;
    wait_aligned();
    while (runs() == run && cycle < beat_zero + BLOCK_PAIRS)
      @(negedge core_clk);
    check(runs() > run && port_start[run_first[run]] == beat_zero,
          $sformatf("%s: the run did not start with beat 0 in cycle %0d, so the trigger held up to it was not checked",
                    what, beat_zero));
  endtask

  task automatic pulse_trigger(int width = 1);
    @(negedge core_clk);
    fec_trigger = 1'b1;
    next_cycle(width);
    fec_trigger = 1'b0;
  endtask

  // Raise fec_trigger for the edge that loads beat k of block n of a run
  task automatic trigger_at(int run, int block, int beat);
    if (beat == 0)
      wait_beat(run, block - 1, LAST_BEAT);
    else
      wait_beat(run, block, beat - 1);
    fec_trigger = 1'b1;
    @(negedge core_clk);
    fec_trigger = 1'b0;
    note($sformatf("fec_trigger at beat %0d of block %0d of run %0d", beat, block, run));
  endtask

  task automatic wait_frozen(output logic [31:0] value);
    longint limit = cycle + FREEZE_LIMIT;
    do begin
      next_cycle(8);
      read_history_control(value);
    end while (!value[FROZEN] && cycle < limit);
    if (!value[FROZEN]) begin
      error($sformatf("FROZEN not set within %0d cycles of the trigger, HISTORY_CONTROL 0x%08h", FREEZE_LIMIT,
                      value));
      finish_test();
    end
    note($sformatf("frozen, HISTORY_CONTROL 0x%08h", value));
  endtask

  // Read HISTORY_CONTROL until block n of the run has started and expect no flag
  task automatic expect_no_freeze(int run, int blocks, string what);
    logic [31:0] value;
    bit seen = 1'b0;
    while (!(run < runs() && run_first[run] + blocks < port_count)) begin
      read_history_control(value);
      if ((value & HISTORY_FLAGS) !== 0) begin
        if (!seen)
          error($sformatf("%s: HISTORY_CONTROL 0x%08h in block %0d of the run, without a trigger", what, value,
                          run < runs() ? next_block(run) - 1 : -1));
        seen = 1'b1;
      end
      next_cycle(20);
      if (cycle > cycle_limit - 100)
        break;
    end
    checks++;
    if (!seen)
      note($sformatf("%s: no freeze and nothing armed up to block %0d of the run", what, blocks));
  endtask

  // Ring checks

  // Expected row of beat k of a port block, with zero in the field of each lane that does not run
  function automatic logic [127:0] expected_row(int block, int beat, logic [LANES-1:0] idle = '0);
    logic [127:0] row;
    longint stream;
    stream = stream_block(port_start[block]);
    for (int lane = 0; lane < LANES; lane++)
      row[PAIR_BITS*lane +: PAIR_BITS] = idle[lane] ? '0 : expected_pair(lane, stream, beat);
    row[127:48] = port_beat[block][beat];
    return row;
  endfunction

  // Lane, block (mod 8) and pair of each lane's field, then out_data
  function automatic string row_text(logic [127:0] row);
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf("%0d:%0d:%0d ", row[PAIR_BITS*lane +: 2], row[PAIR_BITS*lane + 9 +: 3],
                              row[PAIR_BITS*lane + 2 +: 7])};
    return {text, $sformatf("out %h", row[127:48])};
  endfunction

  // Compare one slot with the port blocks expected in it, the first up to a beat and the second after it
  function automatic void check_slot(logic [127:0] rows [], int slot, int block, int last_beat = LAST_BEAT,
                                     int later_block = -1, string what = "", int row_words = 4,
                                     logic [LANES-1:0] idle = '0);
    logic [127:0] mask = {128{1'b1}} >> (128 - 32 * row_words);
    logic [127:0] expected;
    int wrong = 0;
    int first_wrong = -1;
    logic [127:0] first_row;
    logic [127:0] first_expected;
    for (int beat = 0; beat < BLOCK_PAIRS; beat++) begin
      expected = (beat <= last_beat ? expected_row(block, beat, idle) : expected_row(later_block, beat, idle)) & mask;
      if ((rows[beat] & mask) !== expected) begin
        if (wrong == 0) begin
          first_wrong = beat;
          first_row = rows[beat];
          first_expected = expected;
        end
        wrong++;
      end
    end
    checks++;
    if (wrong > 0)
      error($sformatf("%sslot %0d: %0d of 68 rows wrong, first at beat %0d: lane:block:pair %s, expected %s", what, slot, wrong,
                      first_wrong, row_text(first_row), row_text(first_expected)));
  endfunction

  // Freeze on a trigger in the run's block of a stream block, and check the slot of that block and the one before
  task automatic freeze_and_check(int run, longint stream, string what, int slots = 2, int row_words = 4,
                                  logic [LANES-1:0] idle = '0);
    logic [31:0] value;
    logic [127:0] rows [];
    int slot;
    int block;
    block = int'(stream - stream_block(port_start[run_first[run]]));
    trigger_at(run, block, 30);
    wait_frozen(value);
    slot = int'(value[7:4]);
    for (int age = 0; age < slots; age++) begin
      read_ring(BLOCK_PAIRS * ((slot - age + RING_SLOTS) % RING_SLOTS), BLOCK_PAIRS, rows, row_words);
      check_slot(rows, (slot - age + RING_SLOTS) % RING_SLOTS, run_block(run, block - age),
                 .what($sformatf("%s: ", what)), .row_words(row_words), .idle(idle));
    end
    if (slots == 1)
      note($sformatf("%s: slot %0d holds stream block %0d", what, slot, stream));
    else
      note($sformatf("%s: slots %0d and %0d hold stream blocks %0d and %0d", what, (slot + RING_SLOTS - 1) % RING_SLOTS,
                     slot, stream_block(port_start[run_block(run, block - 1)]),
                     stream_block(port_start[run_block(run, block)])));
    axi_write(ADDR_HISTORY_CONTROL, 32'h1);
  endtask

  // No trigger arms the ring while no lane runs (trigger_idle)

  task automatic trigger_idle_round(int round, int delay, int width, int freeze_block, int freeze_beat,
                                   bit stop_frozen = 1'b0);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] later;
    logic [127:0] rows [];
    logic [127:0] again [];
    int run;
    int block;
    string what = $sformatf("round %0d", round);

    // Stop every lane after two blocks or more
    run = runs() - 1;
    wait_beat(run, next_block(run), 30);
    stop_lanes(what);
    expect_history(1'b0, 1'b0, {what, ", stopped"});

    // A trigger with no lane running
    next_cycle(delay);
    pulse_trigger(width);
    note($sformatf("%s: fec_trigger for %0d cycles, %0d cycles after STATUS read 0", what, width, delay));
    next_cycle(10);
    axi_read(ADDR_STATUS, status);
    check(status == 0, $sformatf("%s: STATUS 0x%08h after a trigger with no lane running", what, status));
    expect_history(1'b0, 1'b0, {what, ", trigger with no lane running"});

    // No freeze in the next run, with fec_trigger high up to its first beat 0
    run = runs();
    start_holding_trigger(what);
    expect_history(1'b0, 1'b0, {what, ", fec_trigger high up to beat 0"});
    expect_no_freeze(run, 3, what);

    // A real trigger freezes the block it came in
    trigger_at(run, freeze_block, freeze_beat);
    wait_frozen(value);
    check(value[7:4] == freeze_block && !value[ARMED] && !value[TRIGGER_MISSED],
          $sformatf("%s: HISTORY_CONTROL 0x%08h after a trigger in block %0d of the run, expected LAST_SLOT %0d", what,
                    value, freeze_block, freeze_block));
    read_ring(BLOCK_PAIRS * freeze_block, BLOCK_PAIRS, rows);
    check_slot(rows, freeze_block, run_block(run, freeze_block), .what({what, ": "}));

    // The frozen ring is kept while the lanes stop and start again
    if (stop_frozen) begin
      stop_lanes({what, ", frozen"}, 32'(1) << STATUS_FROZEN);
      read_history_control(later);
      check(later == value, $sformatf("%s: HISTORY_CONTROL 0x%08h with the lanes stopped, was 0x%08h", what, later,
                                      value));
      run = runs();
      start_lanes({what, ", frozen"});
      wait_beat(run, 2, 30);
      read_history_control(later);
      check(later == value, $sformatf("%s: HISTORY_CONTROL 0x%08h in the next run, was 0x%08h", what, later, value));
      read_ring(BLOCK_PAIRS * freeze_block, BLOCK_PAIRS, again);
      check(again == rows, $sformatf("%s: slot %0d changed while frozen across a stop", what, freeze_block));
      note($sformatf("%s: FROZEN, LAST_SLOT and slot %0d kept across a stop", what, freeze_block));
    end

    // RELEASE, then fec_trigger high up to the edge before the next beat 0
    block = next_block(run);
    wait_beat(run, block, 20);
    axi_write(ADDR_HISTORY_CONTROL, 32'h1);
    fec_trigger = 1'b1;
    wait_beat(run, block, LAST_BEAT);
    fec_trigger = 1'b0;
    expect_history(1'b0, 1'b0, {what, ", fec_trigger high from RELEASE up to beat 0"});
    expect_no_freeze(run, block + 3, {what, ", after RELEASE"});
  endtask

  task automatic test_trigger_idle();
    logic [31:0] value;
    int run;
    cycle_limit = 25000;
    set_lane(0, 217.0, 1'b0);
    set_lane(1, 583.1, 1'b1);
    set_lane(2, 2070.6, 1'b0);
    set_lane(3, 1402.5, 1'b1);
    bring_up();

    trigger_idle_round(0, 0, 1, 4, 20);
    trigger_idle_round(1, 17, 2, 4, LAST_BEAT, 1'b1);
    trigger_idle_round(2, 30, 3, 5, 0);

    // A trigger that arms, then every lane stopped before the block ends
    run = runs() - 1;
    wait_beat(run, next_block(run), 8);
    pulse_trigger();
    read_history_control(value);
    check(value[ARMED] && !value[FROZEN], $sformatf("HISTORY_CONTROL 0x%08h after a trigger, expected ARMED", value));
    stop_lanes("armed");
    check(port_last[port_count - 1] < LAST_BEAT, "the block with the trigger was not cut short");
    expect_history(1'b0, 1'b0, "armed, then every lane stopped");
    axi_read(ADDR_STATUS, value);
    check(!value[STATUS_ARMED] && !value[STATUS_FROZEN],
          $sformatf("STATUS 0x%08h after every lane stopped while armed", value));
    run = runs();
    start_lanes("armed");
    expect_no_freeze(run, 3, "after the stop while armed");
  endtask

  // The next run records from slot 0, and the cut block's slot keeps its older rows (restart_slot)

  // Cut block 18, whose slot 3 lies past the three slots that the next run fills before its freeze
  localparam int STOP_BLOCK = 18;

  task automatic test_restart_slot();
    logic [31:0] value;
    logic [127:0] rows [];
    logic [127:0] slot_rows [];
    longint stop_cycle;
    int stop_index;
    int stop_slot;
    int last_beat;
    int run;
    int block;
    cycle_limit = 80000;
    set_lane(0, 1317.0, 1'b1);
    set_lane(1, 383.1, 1'b0);
    set_lane(2, 170.6, 1'b1);
    set_lane(3, 3602.5, 1'b0);
    bring_up();

    // Stop every lane in mid-block after 18 blocks, and start them 120 cycles later
    wait_beat(0, STOP_BLOCK, 24);
    stop_cycle = cycle;
    stop_lanes("restart");
    stop_index = run_block(0, STOP_BLOCK);
    stop_slot = STOP_BLOCK % RING_SLOTS;
    last_beat = port_last[stop_index];
    check(port_count == stop_index + 1 && last_beat > 24 && last_beat < LAST_BEAT,
          $sformatf("the stop cut block %0d at beat %0d", STOP_BLOCK, last_beat));
    note($sformatf("block %0d of the run (slot %0d) cut after beat %0d", STOP_BLOCK, stop_slot, last_beat));
    wait_until(stop_cycle + 120);

    // Trigger in block 2 of the next run
    run = runs();
    start_lanes("restart");
    trigger_at(run, 2, 30);
    wait_frozen(value);
    check(value[7:4] == 2 && !value[TRIGGER_MISSED],
          $sformatf("HISTORY_CONTROL 0x%08h, expected LAST_SLOT 2 for block 2 of the new run", value));

    // Read the whole ring
    note("reading the ring");
    read_ring(0, RING_ROWS, rows);
    slot_rows = new[BLOCK_PAIRS];
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      for (int beat = 0; beat < BLOCK_PAIRS; beat++)
        slot_rows[beat] = rows[BLOCK_PAIRS * slot + beat];
      if (slot <= 2) begin
        check_slot(slot_rows, slot, run_block(run, slot), .what("new run: "));
      end else if (slot == stop_slot) begin
        check_slot(slot_rows, slot, stop_index, last_beat, run_block(0, STOP_BLOCK - RING_SLOTS), "cut block: ");
      end else begin
        block = slot + RING_SLOTS * ((STOP_BLOCK - 1 - slot) / RING_SLOTS);
        check_slot(slot_rows, slot, run_block(0, block), .what("first run: "));
      end
    end
    note($sformatf("ring read: slots 0 to 2 from the new run, slot %0d cut after beat %0d", stop_slot, last_beat));
  endtask

  // Park monitor

  // The monitor reads the park and the running count inside the design, which a netlist run does not allow, so
  // it is built only where PEQ_TB_PROBES is defined on the RTL. It only shows where a case parked its lane, and
  // the verdict on the design comes from the ports and registers.
`ifdef PEQ_TB_PROBES
  int parks [LANES][$];
  logic [LANES-1:0] parked_before = '0;

  // Log the running count in the first cycle of each park, as the alignment control sees it at the next edge
  always @(negedge core_clk) begin
    logic [LANES-1:0] parked;
    parked = dut.u_datapath.u_align.al_parked;
    for (int lane = 0; lane < LANES; lane++)
      if (parked[lane] && !parked_before[lane] && dut.u_datapath.u_align.aligned)
        parks[lane].push_back(int'(dut.u_datapath.u_align.block_pos));
    parked_before = parked;
  end
`endif

  function automatic void clear_parks(int lane);
`ifdef PEQ_TB_PROBES
    parks[lane].delete();
`endif
  endfunction

  // Report the lane's parks since its release, and fail a case whose lane parked anywhere else than intended
  function automatic void expect_parks(int lane, int position, string what);
`ifdef PEQ_TB_PROBES
    string text = "";
    int elsewhere = 0;
    for (int index = 0; index < parks[lane].size(); index++) begin
      text = {text, $sformatf(" %0d", parks[lane][index])};
      if (parks[lane][index] != position)
        elsewhere++;
    end
    if (parks[lane].size() > 0 && elsewhere == 0)
      note($sformatf("%s: measured %0d %s at position %0d", what, parks[lane].size(),
                     parks[lane].size() == 1 ? "park" : "parks, each", position));
    check(parks[lane].size() > 0 && elsewhere == 0,
          $sformatf("%s: the lane parked at%s, not at %0d, so this case does not test its position", what,
                    parks[lane].size() > 0 ? text : " no position", position));
`endif
  endfunction

  // A rejoining lane that parks outside the park window hunts again (rejoin_window)

  // Hold a lane in reset from beat 30 of the next block, move it and release it
  task automatic move_lane(int lane, realtime offset, string what);
    int run = runs() - 1;
    wait_beat(run, next_block(run), 30);
    axi_write(ADDR_CONTROL, 32'(1) << lane);
    next_cycle(20);
    set_lane(lane, offset, lane_parity[lane]);
    clear_parks(lane);
    axi_write(ADDR_CONTROL, 32'h0);
    note($sformatf("%s: lane %0d reset, back at %0.1f ps", what, lane, offset));
  endtask

  task automatic rejoin(int lane, realtime offset, string what);
    logic [31:0] status;
    longint limit;
    move_lane(lane, offset, what);
    limit = cycle + ALIGN_LIMIT;
    do begin
      next_cycle(10);
      axi_read(ADDR_STATUS, status);
    end while (status[7:4] != 4'hF && cycle < limit);
    check(status[7:4] == 4'hF && status[ALIGNED], $sformatf("%s: lane %0d did not rejoin, STATUS 0x%08h", what, lane,
                                                             status));
  endtask

  // Freeze in a stream block and check its slot and the one before, then watch STATUS for four blocks
  task automatic check_rejoined(longint stream, string what, int row_words = 4);
    logic [31:0] status;
    int run = runs() - 1;
    int block;
    bit seen = 1'b0;
    freeze_and_check(run, stream, what, 2, row_words);
    block = next_block(run);
    while (next_block(run) < block + 4) begin
      axi_read(ADDR_STATUS, status);
      if (!seen && (status[15:0] != 16'h00F1)) begin
        error($sformatf("%s: STATUS 0x%08h after the rejoin, expected every lane running, no marker error", what,
                        status));
        seen = 1'b1;
      end
      next_cycle(24);
    end
    checks++;
  endtask

  function automatic longint current_stream();
    return stream_block(port_start[port_count - 1]);
  endfunction

  // An extra marker e pairs ahead of block b's, with the lane released about 26 cycles before it
  task automatic extra_marker_rejoin(int lane, int ahead);
    logic [31:0] status;
    longint limit;
    longint block;
    longint release_cycle;
    string what = $sformatf("extra marker %0d pairs ahead on lane %0d", ahead, lane);
    block = longint'($floor(real'(cycle + 3 * BLOCK_PAIRS - LANE_BASE) / BLOCK_PAIRS));
    extra_marker[lane] = BLOCK_PAIRS * block - ahead;
    release_cycle = longint'($floor(pin_cycle(lane, extra_marker[lane]))) - 26;
    wait_until(release_cycle - 25);
    axi_write(ADDR_CONTROL, 32'(1) << lane);
    wait_until(release_cycle);
    axi_write(ADDR_CONTROL, 32'h0);
    note($sformatf("%s: reset released %0.1f cycles before the extra marker, %0.1f after block %0d's marker", what,
                   pin_cycle(lane, extra_marker[lane]) - release_cycle,
                   real'(release_cycle) - pin_cycle(lane, BLOCK_PAIRS * (block - 1)), block - 1));
    limit = cycle + ALIGN_LIMIT;
    do begin
      next_cycle(10);
      axi_read(ADDR_STATUS, status);
    end while (status[7:4] != 4'hF && cycle < limit);
    check(status[7:4] == 4'hF && status[ALIGNED], $sformatf("%s: the lane did not rejoin, STATUS 0x%08h", what,
                                                             status));
    check_rejoined(block + 1, what);
    extra_marker[lane] = -1;
  endtask

  task automatic test_rejoin_window();
    int run;
    cycle_limit = 80000;

    // Lane 2 leads by 3.95 UI at the common start and comes back 3.95 UI behind
    set_lane(0, 3650.0, 1'b0);
    set_lane(1, 3650.0, 1'b1);
    set_lane(2, 139.0, 1'b1);
    set_lane(3, 3650.0, 1'b0);
    bring_up();
    rejoin(2, 7161.0, "leader back behind");
    check_rejoined(current_stream() + 3, "leader back behind");

    // Lane 1 trails by 3.95 UI at a new common start and comes back 3.95 UI ahead
    stop_lanes("new start");
    set_lane(1, 7161.0, 1'b0);
    set_lane(2, 3650.0, 1'b1);
    run = runs();
    start_lanes("new start");
    note(lane_text());
    rejoin(1, 139.0, "last back ahead");
    check_rejoined(current_stream() + 3, "last back ahead");

    // Extra markers far ahead of the block's own
    extra_marker_rejoin(0, 22);
    extra_marker_rejoin(3, 31);
    extra_marker_rejoin(2, 40);
  endtask

  // Markers sent while a lane is held in reset are never read (lane_reset_phase)

  localparam int STRAY_CYCLES = 24;
  localparam int PHASE_STEP = 3;

  // Reset a lane at a beat of the block, with a frame marker on every pair that it sends while held in reset.
  // The markers stop before CONTROL is cleared, since the write side may leave reset soon after that write.
  task automatic reset_at_phase(int lane, int beat);
    logic [31:0] status;
    longint limit;
    int run = runs() - 1;
    string what = $sformatf("lane %0d reset at beat %0d", lane, beat);

    // Hold the lane in reset and wait until it stops running
    wait_beat(run, next_block(run) + 1, beat);
    axi_write(ADDR_CONTROL, 32'(1) << lane);
    limit = cycle + 100;
    do begin
      axi_read(ADDR_STATUS, status);
    end while ((status[4 + lane] || status[8 + lane]) && cycle < limit);
    if (status[4 + lane] || status[8 + lane]) begin
      error($sformatf("%s: the lane still runs or parks 100 cycles after the reset, STATUS 0x%08h", what, status));
      finish_test();
    end

    // Send stray markers, then release the lane
    stray_markers[lane] = 1'b1;
    next_cycle(STRAY_CYCLES);
    stray_markers[lane] = 1'b0;
    axi_write(ADDR_CONTROL, 32'h0);

    // Wait for the rejoin
    limit = cycle + ALIGN_LIMIT;
    do begin
      next_cycle(10);
      axi_read(ADDR_STATUS, status);
    end while (status[4 + lane] != 1'b1 && cycle < limit);
    if (status[7:4] != 4'hF || !status[ALIGNED]) begin
      error($sformatf("%s: the lane did not rejoin, STATUS 0x%08h", what, status));
      finish_test();
    end

    // Check every lane's pairs in the next block, then STATUS, whose marker-error bits are sticky
    freeze_and_check(run, current_stream() + 1, what, 1, 2);
    axi_read(ADDR_STATUS, status);
    check(status[15:0] == 16'h00F1,
          $sformatf("%s: STATUS 0x%08h after the rejoin, expected every lane running, no marker error", what, status));
  endtask

  task automatic test_lane_reset_phase();
    cycle_limit = 300000;
    set_lane(0, 2410.0, 1'b0);
    set_lane(1, 612.4, 1'b1);
    set_lane(2, 1850.3, 1'b1);
    set_lane(3, 3105.8, 1'b0);
    bring_up();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat = 0; beat < BLOCK_PAIRS; beat += PHASE_STEP)
        reset_at_phase(lane, beat);
      note($sformatf("lane %0d: reset at beats 0 to %0d, %0d apart", lane,
                     PHASE_STEP * ((BLOCK_PAIRS - 1) / PHASE_STEP), PHASE_STEP));
    end
  endtask

  // A rejoining lane is started only if it parks at positions 46 to 65 of the running count (window_edges)

  localparam int HUNT_BLOCKS = 4;

  // With the other lanes 15 to 16 cycles late, a lane parks at position 43 plus its offset in whole cycles if its
  // pair 0 is on a rising edge, and one position earlier if it is on a falling edge. The offsets are kept in
  // mid-cycle, because the park moves by one position where a lane edge crosses a core_clk edge.
  localparam int PARK_BASE = 43;

  function automatic realtime park_offset(int lane, int position);
    return CORE_PERIOD * (position - PARK_BASE + int'(lane_parity[lane])) + CORE_PERIOD / 2;
  endfunction

  // Park a lane outside the window, where it is released at every park and never started
  task automatic park_outside(int lane, int position);
    logic [31:0] status;
    logic [LANES-1:0] idle = LANES'(1) << lane;
    int run = runs() - 1;
    int block;
    bit seen = 1'b0;
    string what = $sformatf("lane %0d parked at %0d", lane, position);
    move_lane(lane, park_offset(lane, position), what);

    // Watch STATUS while the lane hunts
    block = next_block(run);
    while (next_block(run) < block + HUNT_BLOCKS) begin
      axi_read(ADDR_STATUS, status);
      if (!seen && (!status[ALIGNED] || status[7:4] != ~idle || status[15:12] != 0)) begin
        error($sformatf("%s: STATUS 0x%08h, expected the lane hunting, the others running, no marker error", what,
                        status));
        seen = 1'b1;
      end
      next_cycle(24);
    end
    checks++;

    // The other lanes' pairs in the ring, with zero from the hunting lane
    freeze_and_check(run, current_stream() + 1, what, 1, 2, idle);

    // A lane once started runs until it is reset, so this read covers the blocks of the ring read too
    axi_read(ADDR_STATUS, status);
    check(status[ALIGNED] && status[7:4] == ~idle && status[15:12] == 0,
          $sformatf("%s: STATUS 0x%08h after the ring read, expected the lane still hunting", what, status));
    note($sformatf("%s: not started in %0d blocks", what, next_block(run) - block));
    expect_parks(lane, position, what);
  endtask

  // Park a lane inside the window, where it is started on its own block
  task automatic park_inside(int lane, int position);
    string what = $sformatf("lane %0d parked at %0d", lane, position);
    rejoin(lane, park_offset(lane, position), what);
    expect_parks(lane, position, what);
    check_rejoined(current_stream() + 2, what, 2);
  endtask

  task automatic test_window_edges();
    cycle_limit = 60000;
`ifndef PEQ_TB_PROBES
    error("the park positions are measured only on the RTL with PEQ_TB_PROBES, so no case is known to test its edge");
`endif
    set_lane(0, 13700.0, 1'b0);
    set_lane(1, 13850.3, 1'b1);
    set_lane(2, 13620.7, 1'b1);
    set_lane(3, 13780.0, 1'b0);
    bring_up();

    // Both edges on a lane with pair 0 on a rising edge
    park_outside(3, 45);
    park_inside(3, 46);
    park_outside(3, 66);
    park_inside(3, 65);

    // Both edges and one position further out on a lane with pair 0 on a falling edge
    park_outside(1, 44);
    park_outside(1, 45);
    park_inside(1, 46);
    park_outside(1, 67);
    park_outside(1, 66);
    park_inside(1, 65);
  endtask

  // Stimulus

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "lane_stop: no +test=NAME");
    note($sformatf("test %s, %0d taps", test_name, TAPS));
    case (test_name)
      "trigger_idle": test_trigger_idle();
      "restart_slot": test_restart_slot();
      "rejoin_window": test_rejoin_window();
      "lane_reset_phase": test_lane_reset_phase();
      "window_edges": test_window_edges();
      default: $fatal(1, "lane_stop: unknown test %s", test_name);
    endcase
    finish_test();
  end

endmodule
