// Springhare-PEQ top-level testbench

module peq_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import peq_pkg::*;
  import peq_ref_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_KERNEL_SELECT = 16'h000C;
  localparam logic [15:0] ADDR_HISTORY_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_BANK_COMMIT = 16'h0014;
  localparam logic [15:0] ADDR_CLIP = 16'h0018;
  localparam logic [15:0] ADDR_STAGING = 16'h0020;
  localparam logic [15:0] ADDR_KERNEL_BANK = 16'h1000;
  localparam logic [15:0] ADDR_HISTORY = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h5045_5131;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Register fields
  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_LOADING = 16;
  localparam int STATUS_SWITCH_PENDING = 17;
  localparam int STATUS_FROZEN = 18;
  localparam int STATUS_ARMED = 19;
  localparam int HISTORY_CONTROL_FROZEN = 0;
  localparam int HISTORY_CONTROL_ARMED = 1;

  // TRIGGER_MISSED may move to another reserved bit of STATUS or HISTORY_CONTROL
  localparam logic [15:0] TRIGGER_MISSED_ADDRESS = ADDR_HISTORY_CONTROL;
  localparam int TRIGGER_MISSED_BIT = 17;

  localparam logic [31:0] TRIGGER_MISSED_MASK = 32'(1) << TRIGGER_MISSED_BIT;
  localparam logic [31:0] STATUS_MISSED = TRIGGER_MISSED_ADDRESS == ADDR_STATUS ? TRIGGER_MISSED_MASK : 32'h0;
  localparam logic [31:0] HISTORY_CONTROL_MISSED =
    TRIGGER_MISSED_ADDRESS == ADDR_HISTORY_CONTROL ? TRIGGER_MISSED_MASK : 32'h0;

  localparam logic [31:0] STATUS_RESERVED = 32'hFFF0_000E & ~STATUS_MISSED;
  localparam logic [31:0] SELECT_RESERVED = 32'hFFFF_F0F0;
  localparam logic [31:0] HISTORY_CONTROL_RESERVED = 32'hFFFF_FF0C & ~HISTORY_CONTROL_MISSED;
  localparam logic [31:0] CLIP_RESERVED = 32'hFFFF_FF00;

  // Stream and pipeline constants
  localparam int LANE_BASE_CYCLE = 40;
  localparam int FIRST_PAIR = -38;
  localparam int MAX_BLOCKS = 4096;
  localparam int RING_SLOTS = 15;
  localparam int RING_ROWS = RING_SLOTS * BLOCK_PAIRS;
  localparam int SWAP_TO_FIRST_BEAT = 13;
  localparam int BOUNDARY_BEAT = (DROP_BEATS - SWAP_TO_FIRST_BEAT + BLOCK_PAIRS) % BLOCK_PAIRS;
  localparam int RESET_SETTLE = 12;
  localparam int MIN_LATENCY_CYCLES = 23;
  localparam int MIX_BEATS = TAPS / 2;
  localparam int AXI_LIMIT = 600;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;

  // Checker states
  localparam int VERSION_TENTATIVE = 0;
  localparam int VERSION_ACCEPTED = 1;
  localparam int VERSION_DROPPED = 2;
  localparam int LANE_NORMAL = 0;
  localparam int LANE_LEAVING = 1;
  localparam int LANE_ZERO = 2;

  // Design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic fwd_clk [LANES];
  logic [PAIR_BITS-1:0] lane_data [LANES];
  logic lane_frame [LANES];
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

  peq_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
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

  // Run settings
  string test_name = "workload";
  int run_seed = 1;
  int period_ps = 889;
  int half_ps = 444;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit clocks_running = 1'b0;
  int errors = 0;
  string first_error = "";

  // Messages

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("[%0d] %s: ERROR %s", cycle, test_name, text);
  endfunction

  task automatic finish_bench();
    finish_latency();
    if (max_interval > 0)
      $display("FIGURE block_cycles %0d", max_interval);
    note($sformatf("%0d output blocks checked, %0d errors", blocks_checked, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  // Stop a run that hangs, and give up once errors pile up
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_bench();
    end
    if (errors >= 40)
      finish_bench();
  end

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  // Clocks

  // Toggle axi_clk with core_clk in one process, so that their edges fall in the same step
  task automatic run_clocks();
    forever begin
      #(longint'(cycle + 1) * period_ps - $time);
      cycle++;
      core_clk = 1'b1;
      axi_clk = (cycle % 2 == 0);
      #(half_ps);
      core_clk = 1'b0;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // Lane stream

  int lane_offset_ps [LANES];
  bit lane_parity [LANES];
  longint unsigned block_key = 64'd0;
  longint unsigned idle_key = 64'd0;
  longint stream_first = 64'h7FFF_FFFF;
  block_data blocks [MAX_BLOCKS];
  logic [LANES-1:0] missing_marker [MAX_BLOCKS];
  int extra_marker [MAX_BLOCKS][LANES];

  function automatic bit is_data_block(longint index);
    return index >= stream_first && index >= 0 && index < MAX_BLOCKS;
  endfunction

  function automatic block_data get_block(longint index);
    if (blocks[index] == null) begin
      blocks[index] = new;
      blocks[index].fill_random(block_key ^ (longint'(index) * 64'h1000_0001));
    end
    return blocks[index];
  endfunction

  function automatic logic [PAIR_BITS:0] pair_value(int lane, longint pair_index);
    longint unsigned noise;
    longint index;
    int position;
    block_data block;
    bit marker;
    noise = mix64(idle_key ^ (longint'(lane) << 56) ^ longint'(pair_index));
    if (pair_index < 0)
      return {1'b0, noise[PAIR_BITS-1:0]};
    index = pair_index / BLOCK_PAIRS;
    position = int'(pair_index % BLOCK_PAIRS);
    if (!is_data_block(index))
      return {1'b0, noise[PAIR_BITS-1:0]};
    block = get_block(index);
    marker = position == 0 ? !missing_marker[index][lane] : extra_marker[index][lane] == position;
    return {marker, block.pairs[lane][position]};
  endfunction

  function automatic bit edge_level(int lane, longint pair_index);
    return ((pair_index + longint'(lane_parity[lane])) & 1) == 0;
  endfunction

  // Drive one pair per fwd_clk edge, changing the data midway between edges
  task automatic drive_lane(int lane);
    longint pair_index;
    longint edge_time;
    logic [PAIR_BITS:0] value;
    pair_index = FIRST_PAIR;
    fwd_clk[lane] = !edge_level(lane, pair_index);
    forever begin
      edge_time = longint'(LANE_BASE_CYCLE + pair_index) * period_ps + lane_offset_ps[lane];

      // Skip pairs when the lane has been moved earlier
      while (edge_time - half_ps < $time) begin
        pair_index++;
        edge_time += period_ps;
      end

      #(edge_time - half_ps - $time);
      value = pair_value(lane, pair_index);
      lane_frame[lane] = value[PAIR_BITS];
      lane_data[lane] = value[PAIR_BITS-1:0];
      #(half_ps);
      fwd_clk[lane] = edge_level(lane, pair_index);
      pair_index++;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      fwd_clk[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_frame[lane] = 1'b0;
      wait (clocks_running);
      drive_lane(lane);
    end
  end

  // Block at the pins (before lane offsets) in a given cycle
  function automatic longint block_at(longint at_cycle);
    return floor_div(at_cycle - LANE_BASE_CYCLE, BLOCK_PAIRS);
  endfunction

  function automatic longint block_start_cycle(longint index);
    return LANE_BASE_CYCLE + BLOCK_PAIRS * index;
  endfunction

  // Start data blocks at a block that has not reached any lane yet
  task automatic start_stream(longint first);
    if (block_start_cycle(first) < cycle + 6)
      error($sformatf("stream start at block %0d is too late", first));
    stream_first = first;
    note($sformatf("data blocks from stream block %0d", first));
  endtask

  // Keep lane edges off core_clk edges, where the pointer crossing would depend on event order
  function automatic int off_core_edge(int offset_ps);
    return offset_ps % period_ps == 0 ? offset_ps + 1 : offset_ps;
  endfunction

  // One lane leads the others by about 4 UI
  function automatic void lead_lanes(int leader);
    string text;
    text = $sformatf("lane %0d leads; offsets (ps)", leader);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset_ps[lane] = off_core_edge(lane == leader ? rand_range(0, period_ps / 5)
                                                          : 4 * period_ps - rand_range(0, period_ps / 5));
      lane_parity[lane] = rand32() % 2;
      text = {text, $sformatf(" %0d%s", lane_offset_ps[lane], lane_parity[lane] ? "f" : "r")};
    end
    note(text);
  endfunction

  function automatic void randomize_lanes(int spread_ps);
    string text;
    text = "lane offsets (ps)";
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset_ps[lane] = off_core_edge(rand_range(0, spread_ps));
      lane_parity[lane] = rand32() % 2;
      text = {text, $sformatf(" %0d%s", lane_offset_ps[lane], lane_parity[lane] ? "f" : "r")};
    end
    note(text);
  endfunction

  // Kernel set versions, in the order of their requests
  kernel_set version_set [$];
  int version_state [$];
  longint version_request_cycle [$];
  longint version_answer_cycle [$];
  bit version_late_reported [$];
  int version_current = 0;
  int pending_version = -1;

  function automatic int add_version(kernel_set set, int state);
    version_set.push_back(set);
    version_state.push_back(state);
    version_request_cycle.push_back(-1);
    version_answer_cycle.push_back(state == VERSION_ACCEPTED ? cycle : -1);
    version_late_reported.push_back(1'b0);
    return version_set.size() - 1;
  endfunction

  // Core reset clears every weight and shift
  function automatic void kernels_reset();
    kernel_set zero_set;
    zero_set = new("zero");
    version_current = add_version(zero_set, VERSION_ACCEPTED);
  endfunction

  // Output stream checker state
  bit monitor_on = 1'b0;
  bit core_in_reset = 1'b1;
  longint core_reset_cycle = 0;
  bit in_block = 1'b0;
  int beat_count = 0;
  logic [BEAT_BITS-1:0] got_beats [BLOCK_PAIRS];
  longint block_first_cycle = -1;
  longint last_first_cycle = -1;
  int low_count = 0;
  int epoch_blocks = 0;
  longint next_block = -1;
  longint epoch_offset = 0;
  bit epoch_offset_known = 1'b0;
  longint epoch_first_block = -1;
  int max_interval = 0;
  int blocks_checked = 0;
  int blocks_known = 0;
  int lane_mode [LANES];
  int mixed_blocks = 0;
  bit epoch_may_end = 1'b0;
  int restart_unchecked = 0;

  // Golden comparison
  logic [BEAT_BITS-1:0] golden_expected [8 * KEPT_BEATS];
  longint golden_first = -1;
  int golden_checked = 0;

  // Output log for the history read-out
  class block_record;
    longint index;
    longint first_cycle;
    logic [BEAT_BITS-1:0] beats [BLOCK_PAIRS];
  endclass
  block_record out_log [$];
  bit keep_log = 1'b0;

  function automatic void end_epoch();
    in_block = 1'b0;
    beat_count = 0;
    low_count = 0;
    epoch_blocks = 0;
    next_block = -1;
    epoch_offset_known = 1'b0;
    epoch_first_block = -1;
    last_first_cycle = -1;
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = LANE_NORMAL;
  endfunction

  function automatic logic [LANES-1:0] normal_mask();
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = lane_mode[lane] != LANE_ZERO;
    return mask;
  endfunction

  // First beat (4 to 67) where the block differs from the reference, or BLOCK_PAIRS if none
  function automatic int first_mismatch(longint index, int version, logic [LANES-1:0] mask);
    block_data block;
    block = get_block(index);
    for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++)
      if (version_set[version].beat(block, mask, beat) != got_beats[beat])
        return beat;
    return BLOCK_PAIRS;
  endfunction

  // Beats matched from the front against one mask and from the back against another
  function automatic bit mixed_match(longint index, int version, logic [LANES-1:0] front_mask, logic [LANES-1:0] back_mask);
    block_data block;
    int front;
    int back;
    block = get_block(index);
    front = 0;
    while (front < KEPT_BEATS && version_set[version].beat(block, front_mask, DROP_BEATS + front) == got_beats[DROP_BEATS + front])
      front++;
    back = 0;
    while (back < KEPT_BEATS && version_set[version].beat(block, back_mask, BLOCK_PAIRS - 1 - back) == got_beats[BLOCK_PAIRS - 1 - back])
      back++;
    return front < KEPT_BEATS && back < KEPT_BEATS && front + back >= KEPT_BEATS - MIX_BEATS;
  endfunction

  function automatic void report_mismatch(longint index, int version, logic [LANES-1:0] mask, string what);
    int beat;
    block_data block;
    beat = first_mismatch(index, version, mask);
    block = get_block(index);
    if (beat >= BLOCK_PAIRS)
      beat = DROP_BEATS;
    error($sformatf("%s: stream block %0d, beat %0d at cycle %0d, got %h, expected %h (set %s, lanes %b)",
                    what, index, beat, block_first_cycle + beat - DROP_BEATS, got_beats[beat],
                    version_set[version].beat(block, mask, beat), version_set[version].name, mask));
  endfunction

  // Offset of the latest lane
  function automatic int last_offset_ps();
    int latest;
    latest = lane_offset_ps[0];
    for (int lane = 1; lane < LANES; lane++)
      if (lane_offset_ps[lane] > latest)
        latest = lane_offset_ps[lane];
    return latest;
  endfunction

  function automatic void evaluate_block();
    longint candidates [$];
    longint latest;
    logic [LANES-1:0] optional_lanes;
    logic [LANES-1:0] masks [$];
    bit found;
    bit ambiguous;
    bit matched;
    longint found_block;
    int found_version;
    logic [LANES-1:0] found_mask;
    int interval;
    longint offset;
    int best_version;
    block_record record;
    longint latency;

    blocks_checked++;
    epoch_blocks++;

    // A new alignment, where one may start
    if (epoch_may_end && last_first_cycle >= 0 && block_first_cycle - last_first_cycle != BLOCK_PAIRS) begin
      note($sformatf("new alignment at cycle %0d", block_first_cycle));
      end_epoch();
      epoch_blocks = 1;
    end

    // Block cadence
    if (last_first_cycle >= 0) begin
      interval = int'(block_first_cycle - last_first_cycle);
      if (interval > max_interval)
        max_interval = interval;
      if (interval != BLOCK_PAIRS)
        error($sformatf("blocks %0d cycles apart, expected %0d", interval, BLOCK_PAIRS));
    end
    last_first_cycle = block_first_cycle;

    // Candidate stream blocks
    if (next_block >= 0) begin
      candidates.push_back(next_block);
    end else begin
      latest = block_at(block_first_cycle - DROP_BEATS);
      for (longint index = latest; index >= latest - 3; index--)
        if (is_data_block(index))
          candidates.push_back(index);
    end
    if (candidates.size() == 0) begin
      clip_gap(block_first_cycle, block_first_cycle + KEPT_BEATS - 1);
      error($sformatf("out_valid at cycle %0d with no data block sent", block_first_cycle));
      return;
    end

    // Lanes that may be off
    optional_lanes = '0;
    for (int lane = 0; lane < LANES; lane++)
      optional_lanes[lane] = lane_mode[lane] != LANE_NORMAL;
    for (int off = 0; off < (1 << LANES); off++)
      if ((LANES'(off) & ~optional_lanes) == '0)
        masks.push_back(~LANES'(off));

    // Match against every candidate, the earliest allowed set first
    found = 1'b0;
    ambiguous = 1'b0;
    found_block = -1;
    found_version = -1;
    found_mask = '1;
    foreach (candidates[i]) begin
      matched = 1'b0;
      for (int version = version_current; version < version_set.size() && !matched; version++) begin
        if (version_state[version] == VERSION_DROPPED)
          continue;
        foreach (masks[m]) begin
          if (!matched && first_mismatch(candidates[i], version, masks[m]) == BLOCK_PAIRS) begin
            matched = 1'b1;
            if (!found) begin
              found = 1'b1;
              found_block = candidates[i];
              found_version = version;
              found_mask = masks[m];
            end else if (candidates[i] != found_block) begin
              ambiguous = 1'b1;
            end
          end
        end
      end
    end

    // A leaving lane may stop inside a block
    if (!found && next_block >= 0) begin
      for (int lane = 0; lane < LANES && !found; lane++) begin
        if (lane_mode[lane] != LANE_LEAVING)
          continue;
        for (int version = version_current; version < version_set.size() && !found; version++) begin
          if (version_state[version] == VERSION_DROPPED)
            continue;
          if (mixed_match(next_block, version, normal_mask(), normal_mask() & ~(LANES'(1) << lane))) begin
            found = 1'b1;
            found_block = next_block;
            found_version = version;
            found_mask = normal_mask() & ~(LANES'(1) << lane);
            mixed_blocks++;
            note($sformatf("lane %0d stopped inside stream block %0d", lane, next_block));
          end
        end
      end
    end

    // Lanes stopping together leave one block that no single mask explains
    if (!found && epoch_may_end && restart_unchecked < 2) begin
      clip_gap(block_first_cycle, block_first_cycle + KEPT_BEATS - 1);
      restart_unchecked++;
      note($sformatf("output block at cycle %0d left unchecked while every lane stops", block_first_cycle));
      if (next_block >= 0)
        next_block++;
      return;
    end

    if (!found) begin
      clip_gap(block_first_cycle, block_first_cycle + KEPT_BEATS - 1);
      best_version = version_current;
      for (int version = version_current + 1; version < version_set.size(); version++)
        if (version_state[version] != VERSION_DROPPED) begin
          best_version = version;
          break;
        end
      report_mismatch(candidates[0], next_block >= 0 ? best_version : version_current, normal_mask(),
                      next_block >= 0 ? "output differs from the reference" : "first output block matches no stream block");
      if (next_block >= 0)
        next_block++;
      return;
    end

    // Block index and latency
    if (!ambiguous) begin
      if (next_block < 0) begin
        epoch_first_block = found_block - (epoch_blocks - 1);
        note($sformatf("output block at cycle %0d is stream block %0d (first of this alignment: %0d)",
                       block_first_cycle, found_block, epoch_first_block));
      end
      next_block = found_block + 1;
      blocks_known++;
      offset = block_first_cycle - BLOCK_PAIRS * found_block;
      if (!epoch_offset_known) begin
        epoch_offset = offset;
        epoch_offset_known = 1'b1;
        note($sformatf("latency from lane 0 pins to the first kept beat: %0d ps",
                       (block_first_cycle * period_ps)
                       - (longint'(block_start_cycle(found_block) + DROP_BEATS) * period_ps + lane_offset_ps[0])));

        // Check the pointer crossing. Pair 4 of the last lane needs a UI into its entry, two synchronizer flops and
        // the park register, then 8 cycles to the start, 2 to S1 and 10 to the output register.
        latency = (block_first_cycle * period_ps)
                  - (longint'(block_start_cycle(found_block) + DROP_BEATS) * period_ps + last_offset_ps());
        if (latency < MIN_LATENCY_CYCLES * period_ps)
          error($sformatf("latency from the last lane's pins to the first kept beat is %0d ps, under %0d cycles",
                          latency, MIN_LATENCY_CYCLES));
      end else if (offset != epoch_offset) begin
        error($sformatf("latency changed by %0d cycles at stream block %0d", offset - epoch_offset, found_block));
        epoch_offset = offset;
      end
    end

    // Kernel set order and timing
    if (found_version > version_current) begin
      for (int version = version_current + 1; version < found_version; version++)
        if (version_state[version] != VERSION_DROPPED)
          error($sformatf("set %s was never applied", version_set[version].name));
      if (version_request_cycle[found_version] >= 0
          && block_first_cycle - SWAP_TO_FIRST_BEAT <= version_request_cycle[found_version])
        error($sformatf("set %s applied to a block already in flight when it was requested", version_set[found_version].name));
      note($sformatf("set %s in effect from the output block at cycle %0d", version_set[found_version].name, block_first_cycle));
      version_current = found_version;
    end
    for (int version = version_current + 1; version < version_set.size(); version++)
      if (version_state[version] == VERSION_ACCEPTED && version_answer_cycle[version] >= 0
          && block_first_cycle > version_answer_cycle[version] + 3 * BLOCK_PAIRS + 20 && !version_late_reported[version]) begin
        error($sformatf("set %s not applied within three blocks of its request", version_set[version].name));
        version_late_reported[version] = 1'b1;
      end

    // Lanes leaving and rejoining
    if (!ambiguous)
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_mode[lane] == LANE_LEAVING && !found_mask[lane]) begin
          lane_mode[lane] = LANE_ZERO;
          note($sformatf("lane %0d contributes zero from stream block %0d", lane, found_block));
        end else if (lane_mode[lane] == LANE_ZERO && found_mask[lane]) begin
          lane_mode[lane] = LANE_NORMAL;
          note($sformatf("lane %0d rejoined at pair 0 of stream block %0d", lane, found_block));
        end
      end

    // Golden vectors
    if (!ambiguous && golden_first >= 0 && found_block >= golden_first && found_block < golden_first + 8) begin
      for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++)
        if (got_beats[beat] != golden_expected[(found_block - golden_first) * KEPT_BEATS + beat - DROP_BEATS]) begin
          error($sformatf("golden block %0d beat %0d: got %h, expected.hex has %h", found_block - golden_first, beat,
                          got_beats[beat], golden_expected[(found_block - golden_first) * KEPT_BEATS + beat - DROP_BEATS]));
          break;
        end
      golden_checked++;
    end

    if (clip_logging)
      log_clip(found_block, found_version, found_mask);

    if (keep_log) begin
      record = new;
      record.index = ambiguous ? -1 : found_block;
      record.first_cycle = block_first_cycle;
      for (int beat = 0; beat < BLOCK_PAIRS; beat++)
        record.beats[beat] = beat < DROP_BEATS ? '0 : got_beats[beat];
      out_log.push_back(record);
    end
  endfunction

  // Sample the output stream between edges
  always @(negedge core_clk) begin
    if (monitor_on)
      watch_output();
  end

  function automatic void watch_output();
    if (!out_valid && out_data != '0)
      error($sformatf("out_data %h while out_valid is low%s", out_data,
                      core_in_reset ? $sformatf(" (%0d cycles after core_rst_n fell)", cycle - core_reset_cycle) : ""));
    if (core_in_reset) begin
      if (in_block)
        clip_gap(block_first_cycle, cycle);
      in_block = 1'b0;
      if (out_valid && cycle - core_reset_cycle > RESET_SETTLE)
        error("out_valid high during core reset");
      return;
    end
    if (out_valid) begin
      if (!in_block) begin
        if (epoch_blocks > 0 && low_count != DROP_BEATS && !epoch_may_end)
          error($sformatf("%0d cycles without out_valid between blocks, expected %0d", low_count, DROP_BEATS));
        in_block = 1'b1;
        beat_count = 0;
        block_first_cycle = cycle;
      end
      got_beats[DROP_BEATS + beat_count] = out_data;
      beat_count++;
      low_count = 0;
      if (beat_count == KEPT_BEATS) begin
        in_block = 1'b0;
        evaluate_block();
      end
    end else begin
      if (in_block && !epoch_may_end)
        error($sformatf("out_valid fell after %0d beats of a block", beat_count));
      in_block = 1'b0;
      low_count++;
      if (epoch_blocks > 0 && low_count == DROP_BEATS + 1) begin
        if (epoch_may_end) begin
          note("output stopped; the alignment starts over");
          end_epoch();
        end else begin
          error("the next block's out_valid is late");
        end
      end
    end
  endfunction

  // Latency monitor

  // The probes reach inside the design, which sign-off's bench rules and the netlist runs don't allow, so they
  // are built only where PEQ_TB_PROBES is defined on the RTL. Every other build says that it did not measure.
`ifdef PEQ_TB_PROBES
  // Limit, lowered by the latency check's self-test
`ifndef PEQ_TB_LATENCY_LIMIT
`define PEQ_TB_LATENCY_LIMIT 13
`endif
  localparam int MAX_LATENCY_CYCLES = `PEQ_TB_LATENCY_LIMIT;
  longint latency_reads [$];
  longint latency_beat_cycle = -1;
  longint latency_beat_read = -1;
  int latency_first = -1;
  int latency_max = -1;
  int latency_blocks = 0;

  // Some running lane reads pair 0 of a block out of its elastic buffer in this cycle, into S1 at the next edge
  function automatic bit pair_zero_read();
    return (dut.u_lane0.u_align.al_running && dut.u_lane0.u_align.block_position == 0)
        || (dut.u_lane1.u_align.al_running && dut.u_lane1.u_align.block_position == 0)
        || (dut.u_lane2.u_align.al_running && dut.u_lane2.u_align.block_position == 0)
        || (dut.u_lane3.u_align.al_running && dut.u_lane3.u_align.block_position == 0);
  endfunction

  // Beat 0 of a block is in the east output register in this cycle
  function automatic bit beat_zero_out();
    return dut.u_datapath.u_output.out_run && dut.u_datapath.u_output.out_pos == 0;
  endfunction

  function automatic void latency_error(string text);
    error(text);
    $error("%s", text);
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on)
      watch_latency();
  end

  function automatic void watch_latency();
    int latency;
    if (core_in_reset) begin
      latency_reads.delete();
      latency_beat_cycle = -1;
      return;
    end

    // Count a block once its first kept beat (beat 4) leaves with out_valid
    if (latency_beat_cycle >= 0 && cycle == latency_beat_cycle + DROP_BEATS) begin
      if (out_valid && latency_beat_read < 0) begin
        latency_error($sformatf("kept block with beat 0 in the output register in cycle %0d has no pair 0 read before it",
                                latency_beat_cycle));
      end else if (out_valid) begin
        latency = int'(latency_beat_cycle - latency_beat_read);
        latency_blocks++;
        if (latency_first < 0) begin
          latency_first = latency;
          note($sformatf("latency from the elastic-buffer read to the output register: %0d cycles", latency));
        end
        if (latency > latency_max)
          latency_max = latency;
        if (latency > MAX_LATENCY_CYCLES)
          latency_error($sformatf("latency of %0d cycles from the elastic-buffer read to the output register, over %0d",
                                  latency, MAX_LATENCY_CYCLES));
        if (latency != latency_first)
          latency_error($sformatf("latency changed from %0d to %0d cycles at the block read in cycle %0d",
                                  latency_first, latency, latency_beat_read));
      end
      latency_beat_cycle = -1;
    end

    // Drop reads whose blocks never reach the output register, since every lane stopped
    while (latency_reads.size() > 0 && cycle - latency_reads[0] > 2 * MAX_LATENCY_CYCLES)
      void'(latency_reads.pop_front());

    if (beat_zero_out()) begin
      latency_beat_cycle = cycle;
      latency_beat_read = latency_reads.size() > 0 ? latency_reads.pop_front() : -1;
    end
    if (pair_zero_read())
      latency_reads.push_back(cycle);
  endfunction
`endif

  function automatic void finish_latency();
`ifdef PEQ_TB_PROBES
    note($sformatf("latency monitor: %0d kept blocks measured", latency_blocks));
    if (latency_blocks == 0)
      latency_error("latency monitor: no kept block was measured");
    else
      $display("FIGURE latency_cycles %0d", latency_max);
`else
    note("latency monitor not run: this build has no probes inside the design (define PEQ_TB_PROBES on the RTL)");
`endif
    note($sformatf("readiness after reset checked at %0d edges", ready_edges_checked));
    note($sformatf("TRIGGER_MISSED compared with the reference in %0d reads, %0d of them set", missed_checked,
                   missed_set));
  endfunction

  task automatic wait_blocks(int count);
    int target;
    longint limit;
    target = blocks_checked + count;
    limit = cycle + longint'(count + 4) * BLOCK_PAIRS + 200;
    while (blocks_checked < target) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        error($sformatf("output blocks stopped: %0d of %0d arrived", count - (target - blocks_checked), count));
        finish_bench();
      end
    end
  endtask

  // Wait for the output stream to reach a beat (0 to 67) of some block
  task automatic wait_output_beat(int beat);
    if (last_first_cycle < 0) begin
      error("no output block to time against");
      return;
    end
    do
      @(negedge core_clk);
    while (((cycle - last_first_cycle + DROP_BEATS) % BLOCK_PAIRS) != beat);
  endtask

  // CLIP register

  localparam int CLIP_READ = 0;
  localparam int CLIP_CLEAR = 1;
  localparam int CLIP_RESET = 2;

  // Full-scale beats by the cycle in which they are on out_data, from the reference of each matched block
  bit clip_logging = 1'b0;
  longint clip_set_cycles [8][$];
  longint clip_gaps [$][2];
  logic [7:0] clip_block_bits [longint];
  longint clip_last_block = -1;

  // Accesses to CLIP and core resets, in order. Counting edges from the one that accepts an access (edge 0), a read
  // returns the beats loaded up to edge 1 and a write clears at edge 2 (interface document, CLIP register).
  localparam int CLIP_READ_EDGE = 1;
  localparam int CLIP_CLEAR_EDGE = 2;
  typedef struct {
    int kind;
    logic [7:0] bits;
    longint accepted;
    longint answered;
    string what;
  } clip_event_t;
  clip_event_t clip_events [$];
  int clip_checked_bits = 0;
  int clip_set_bits = 0;
  int clip_unknown_bits = 0;

  function automatic void log_clip(longint index, int version, logic [LANES-1:0] mask);
    block_data block;
    logic [7:0] bits;
    logic [7:0] block_bits;
    block = get_block(index);
    block_bits = '0;
    for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++) begin
      bits = version_set[version].clip_bits(block, mask, beat);
      block_bits |= bits;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (bits[bit_index])
          clip_set_cycles[bit_index].push_back(block_first_cycle + beat - DROP_BEATS);
    end
    clip_block_bits[index] = block_bits;
    clip_last_block = index;
  endfunction

  // Cycles whose beats were sent but not matched, so their CLIP bits are unknown
  function automatic void clip_gap(longint first, longint last);
    if (clip_logging)
      clip_gaps.push_back('{first, last});
  endfunction

  function automatic bit clip_in_gap(longint first, longint last);
    foreach (clip_gaps[i])
      if (clip_gaps[i][0] <= last && clip_gaps[i][1] >= first)
        return 1'b1;
    return 1'b0;
  endfunction

  // A full-scale beat for a bit from cycle first to last
  function automatic bit clip_set_between(int bit_index, longint first, longint last);
    for (int i = clip_set_cycles[bit_index].size() - 1; i >= 0; i--) begin
      if (clip_set_cycles[bit_index][i] < first)
        return 1'b0;
      if (clip_set_cycles[bit_index][i] <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_clip_event(int kind, logic [7:0] bits, longint accepted, longint answered, string what);
    clip_event_t entry;
    entry.kind = kind;
    entry.bits = bits;
    entry.accepted = accepted;
    entry.answered = answered;
    entry.what = what;
    clip_events.push_back(entry);
  endfunction

  // Replay the accesses against the log: a bit reads 1 when a full-scale beat was loaded after its last clear and up
  // to the read's edge 1. A beat loaded at the clear's own edge outlives the clear.
  function automatic void check_clip_events();
    longint kept_from [8];
    longint seen_until;
    bit expected;
    int errors_before;
    errors_before = errors;
    foreach (kept_from[b])
      kept_from[b] = 0;
    foreach (clip_events[i]) begin
      if (clip_events[i].kind == CLIP_READ) begin
        seen_until = clip_events[i].accepted + CLIP_READ_EDGE;
        for (int b = 0; b < 8; b++) begin
          if (clip_in_gap(kept_from[b], seen_until)) begin
            clip_unknown_bits++;
            continue;
          end
          expected = clip_set_between(b, kept_from[b], seen_until);
          clip_checked_bits++;
          clip_set_bits += expected;
          if (clip_events[i].bits[b] != expected)
            error($sformatf("%s: CLIP bit %0d reads %0d, expected %0d from the beats loaded from cycle %0d to %0d",
                            clip_events[i].what, b, clip_events[i].bits[b], expected, kept_from[b], seen_until));
        end
      end else if (clip_events[i].kind == CLIP_CLEAR) begin
        for (int b = 0; b < 8; b++)
          if (clip_events[i].bits[b])
            kept_from[b] = clip_events[i].accepted + CLIP_CLEAR_EDGE;
      end else begin
        foreach (kept_from[b])
          kept_from[b] = clip_events[i].accepted;
      end
    end
    note($sformatf("CLIP log: %0d events replayed, %0d bits of reads checked (%0d of them set), %0d left unknown by unmatched blocks, %0d errors",
                   clip_events.size(), clip_checked_bits, clip_set_bits, clip_unknown_bits, errors - errors_before));
  endfunction

  // One access with every handshake taken at once. accepted is the edge that takes the address; answered is the
  // cycle in which the response shows.
  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response,
                              output longint accepted, output longint answered);
    bit address_seen;
    bit response_seen;
    int waited;
    accepted = -1;
    answered = -1;
    read_data = '0;
    response = 2'b01;
    at_drive();
    if (write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    waited = 0;
    forever begin
      at_sample();
      address_seen = write ? s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
                           : s_axi_arvalid && s_axi_arready;
      response_seen = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
      if (address_seen)
        accepted = cycle + 1;
      if (response_seen) begin
        answered = cycle;
        response = write ? s_axi_bresp : s_axi_rresp;
        read_data = s_axi_rdata;
      end
      at_drive();
      if (address_seen) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (response_seen) begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI %s of %h hangs", write ? "write" : "read", address));
        finish_bench();
      end
    end
  endtask

  task automatic clip_read(input string what, output logic [7:0] bits);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint answered;
    timed_access(1'b0, ADDR_CLIP, '0, 4'h0, data, response, accepted, answered);
    if (response != OKAY)
      error($sformatf("%s: CLIP read answered %0d", what, response));
    if ((data & CLIP_RESERVED) != 0)
      error($sformatf("%s: CLIP reserved bits set: %h", what, data));
    bits = data[7:0];
    add_clip_event(CLIP_READ, bits, accepted, answered, what);
  endtask

  task automatic clip_clear(input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint answered;
    timed_access(1'b1, ADDR_CLIP, value, 4'hF, data, response, accepted, answered);
    if (response != OKAY)
      error($sformatf("%s: CLIP write of %h answered %0d", what, value, response));
    add_clip_event(CLIP_CLEAR, value[7:0], accepted, answered, what);
  endtask

  task automatic expect_clip(input logic [7:0] expected, input string what);
    logic [7:0] bits;
    clip_read(what, bits);
    if (bits != expected)
      error($sformatf("%s: CLIP reads %h, expected %h", what, bits, expected));
  endtask

  // Core reset at its minimum length; every beat loaded before the release is cleared
  task automatic clip_core_reset(string what);
    @(negedge core_clk);
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES);
    release_core_reset();
    add_clip_event(CLIP_RESET, 8'hFF, cycle, cycle, what);
  endtask

  // Zero samples give zero beats with every set, so the block checker can't see a switch on a quiet stream. Once
  // the switch is done, no block made with the old set is left to check.
  function automatic void take_switch_on_quiet_stream();
    for (int version = version_set.size() - 1; version > version_current; version--)
      if (version_state[version] == VERSION_ACCEPTED) begin
        version_current = version;
        break;
      end
  endfunction

  // Output cycle of a beat of a stream block, from the latency of this alignment
  function automatic longint beat_cycle(longint index, int beat);
    return epoch_offset + BLOCK_PAIRS * index + beat - DROP_BEATS;
  endfunction

  task automatic wait_block_logged(longint index);
    longint limit;
    limit = cycle + 6 * BLOCK_PAIRS;
    while (clip_last_block < index) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        error($sformatf("stream block %0d never reached the output", index));
        finish_bench();
      end
    end
  endtask

  // Resets

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ready_edge_cycle = -1;
    core_reset_cycle = cycle;
    end_epoch();
    kernels_reset();
    missed_model.clear();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    if (axi_rst_n)
      set_ready_edge();
  endtask

  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    ready_edge_cycle = -1;
  endtask

  task automatic release_axi_reset();
    axi_rst_n = 1'b1;
    axi_release_cycle = cycle;
    if (!core_in_reset)
      set_ready_edge();
  endtask

  // Hold both resets from power-on and release each between edges
  task automatic power_on(longint core_cycle, longint axi_cycle);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    assert_core_reset();
    assert_axi_reset();
    while (core_rst_n == 1'b0 || axi_rst_n == 1'b0) begin
      @(negedge core_clk);
      if (cycle >= axi_cycle && axi_rst_n == 1'b0)
        release_axi_reset();
      if (cycle >= core_cycle && core_rst_n == 1'b0)
        release_core_reset();
    end
    monitor_on = 1'b1;
    note("resets released");
  endtask

  // AXI master

  task automatic at_drive();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b1);
  endtask

  task automatic at_sample();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  int ready_percent = 75;

  function automatic bit draw_ready();
    return rand_range(0, 99) < ready_percent;
  endfunction

  task automatic drop_write_signals();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic drop_read_signals();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // One write; completed is 0 when an AXI reset cut it off
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    int waited;
    completed = 1'b0;
    response = 2'b01;
    at_drive();
    if (!axi_rst_n)
      return;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = draw_ready();
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      at_sample();
      address_seen = s_axi_awvalid && s_axi_awready;
      data_seen = s_axi_wvalid && s_axi_wready;
      response_seen = s_axi_bvalid && s_axi_bready;
      if (response_seen)
        response = s_axi_bresp;
      at_drive();
      if (!axi_rst_n) begin
        drop_write_signals();
        return;
      end
      if (address_seen) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
        if (pending_version >= 0)
          version_request_cycle[pending_version] = cycle;
      end
      if (data_seen) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_seen) begin
        s_axi_bready = 1'b0;
        completed = 1'b1;
        return;
      end
      s_axi_bready = draw_ready();
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI write to %h hangs (address %0d, data %0d accepted)", address, address_done, data_done));
        finish_bench();
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    bit address_seen;
    bit response_seen;
    int waited;
    completed = 1'b0;
    response = 2'b01;
    data = '0;
    at_drive();
    if (!axi_rst_n)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = draw_ready();
    waited = 0;
    forever begin
      at_sample();
      address_seen = s_axi_arvalid && s_axi_arready;
      response_seen = s_axi_rvalid && s_axi_rready;
      if (response_seen) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
      end
      at_drive();
      if (!axi_rst_n) begin
        drop_read_signals();
        return;
      end
      if (address_seen)
        s_axi_arvalid = 1'b0;
      if (response_seen) begin
        s_axi_rready = 1'b0;
        completed = 1'b1;
        return;
      end
      s_axi_rready = draw_ready();
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI read of %h hangs", address));
        finish_bench();
      end
    end
  endtask

  // Four reads, each address presented as soon as the one before has been accepted
  task automatic axi_read_four(input logic [15:0] address [4], output logic [31:0] data [4], output logic [1:0] response [4]);
    int address_count;
    int response_count;
    bit address_seen;
    bit response_seen;
    int waited;
    at_drive();
    s_axi_araddr = address[0];
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_count = 0;
    response_count = 0;
    waited = 0;
    while (response_count < 4) begin
      at_sample();
      address_seen = s_axi_arvalid && s_axi_arready;
      response_seen = s_axi_rvalid && s_axi_rready;
      if (response_seen) begin
        data[response_count] = s_axi_rdata;
        response[response_count] = s_axi_rresp;
      end
      at_drive();
      if (address_seen) begin
        address_count++;
        s_axi_arvalid = address_count < 4;
        if (address_count < 4)
          s_axi_araddr = address[address_count];
      end
      if (response_seen)
        response_count++;
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI reads from %h hang", address[0]));
        finish_bench();
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // Two writes, the second presented as soon as the first has been accepted
  task automatic axi_write_two(input logic [15:0] address [2], input logic [31:0] data [2],
                               output logic [1:0] response [2]);
    int address_count;
    int data_count;
    int response_count;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    int waited;
    response[0] = 2'b01;
    response[1] = 2'b01;
    at_drive();
    s_axi_awaddr = address[0];
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data[0];
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_count = 0;
    data_count = 0;
    response_count = 0;
    waited = 0;
    while (response_count < 2) begin
      at_sample();
      address_seen = s_axi_awvalid && s_axi_awready;
      data_seen = s_axi_wvalid && s_axi_wready;
      response_seen = s_axi_bvalid && s_axi_bready;
      if (response_seen)
        response[response_count] = s_axi_bresp;
      at_drive();
      if (address_seen) begin
        if (address_count == 0 && pending_version >= 0)
          version_request_cycle[pending_version] = cycle;
        address_count++;
        s_axi_awvalid = address_count < 2;
        if (address_count < 2)
          s_axi_awaddr = address[1];
      end
      if (data_seen) begin
        data_count++;
        s_axi_wvalid = data_count < 2;
        if (data_count < 2)
          s_axi_wdata = data[1];
      end
      if (response_seen)
        response_count++;
      waited++;
      if (waited > AXI_LIMIT) begin
        error($sformatf("AXI writes to %h and %h hang", address[0], address[1]));
        finish_bench();
      end
    end
    s_axi_bready = 1'b0;
  endtask

  // AXI protocol monitor, at the sample points before each axi_clk edge
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  int axi_reset_samples = 0;
  bit held_bvalid = 1'b0;
  bit held_rvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;
  bit axi_monitor_on = 1'b0;

  // Readiness after reset, in axi_clk rising edges after the release
  localparam int AXI_RELEASE_READY_EDGE = 6;
  localparam int CORE_RELEASE_READY_EDGE = 2;
  longint axi_release_cycle = -1;
  longint core_release_cycle = -1;
  longint ready_window_start = -1;
  longint ready_edge_cycle = -1;
  bit write_at_ready_edge = 1'b0;
  bit read_at_ready_edge = 1'b0;
  int ready_edges_checked = 0;

  // Core cycle of the nth axi_clk rising edge after a release in a given cycle; axi_clk rises in even cycles
  function automatic longint axi_edge_after(longint release_cycle, int count);
    return release_cycle + 1 + (release_cycle + 1) % 2 + 2 * longint'(count - 1);
  endfunction

  // Take the later of the two resets' readiness edges, once both are released
  function automatic void set_ready_edge();
    longint axi_edge;
    longint core_edge;
    axi_edge = axi_release_cycle < 0 ? -1 : axi_edge_after(axi_release_cycle, AXI_RELEASE_READY_EDGE);
    core_edge = core_release_cycle < 0 ? -1 : axi_edge_after(core_release_cycle, CORE_RELEASE_READY_EDGE);
    ready_edge_cycle = axi_edge > core_edge ? axi_edge : core_edge;
    ready_window_start = cycle;
    write_at_ready_edge = 1'b0;
    read_at_ready_edge = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (axi_monitor_on && axi_clk == 1'b0)
      watch_axi();
  end

  // Sampled before the axi_clk edge of cycle + 1, after the one of cycle - 1
  function automatic void watch_readiness(int writes_open, int reads_open);
    longint last_edge;
    last_edge = cycle - 1;
    if (ready_edge_cycle < 0)
      return;

    // No ready and no handshake before the readiness edge
    if (last_edge > ready_window_start && last_edge < ready_edge_cycle
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      error($sformatf("an AXI ready is high %0d axi_clk edges before the readiness edge after reset (cycle %0d)",
                      (ready_edge_cycle - last_edge) / 2, ready_edge_cycle));

    // A request waiting at the readiness edge, with nothing open, is made ready at that edge
    if (cycle + 1 == ready_edge_cycle && writes_open <= 0 && reads_open <= 0) begin
      write_at_ready_edge = s_axi_awvalid && s_axi_wvalid;
      read_at_ready_edge = s_axi_arvalid;
    end
    if (last_edge == ready_edge_cycle && (write_at_ready_edge || read_at_ready_edge)) begin
      ready_edges_checked++;
      if (write_at_ready_edge && !read_at_ready_edge && !(s_axi_awready && s_axi_wready))
        error($sformatf("awready and wready not high at the readiness edge after reset (cycle %0d)", ready_edge_cycle));
      else if (read_at_ready_edge && !write_at_ready_edge && !s_axi_arready)
        error($sformatf("arready not high at the readiness edge after reset (cycle %0d)", ready_edge_cycle));
      else if (!(s_axi_awready && s_axi_wready) && !s_axi_arready)
        error($sformatf("no ready high at the readiness edge after reset (cycle %0d)", ready_edge_cycle));
    end
  endfunction

  function automatic void watch_axi();
    int writes_open;
    if (!axi_rst_n) begin
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
      axi_reset_samples++;
      if (axi_reset_samples > 6 && (s_axi_bvalid || s_axi_rvalid))
        error("bvalid or rvalid high during AXI reset");
      return;
    end
    axi_reset_samples = 0;

    // Responses need an open request
    writes_open = (write_addresses < write_data ? write_addresses : write_data) - write_responses;
    watch_readiness(writes_open, read_addresses - read_responses);
    if (s_axi_bvalid && writes_open <= 0)
      error("write response with no write open (an old response?)");
    if (s_axi_rvalid && read_addresses - read_responses <= 0)
      error("read response with no read open (an old response?)");

    // A response holds until it is taken
    if (held_bvalid && (!s_axi_bvalid || s_axi_bresp != held_bresp))
      error("write response changed before bready");
    if (held_rvalid && (!s_axi_rvalid || s_axi_rresp != held_rresp || s_axi_rdata != held_rdata))
      error("read response changed before rready");
    held_bvalid = s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = s_axi_rvalid && !s_axi_rready;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;

    // No access is accepted during core reset
    if (core_in_reset && cycle - core_reset_cycle > RESET_SETTLE
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      error("an AXI ready is high during core reset");

    if (s_axi_awvalid && s_axi_awready)
      write_addresses++;
    if (s_axi_wvalid && s_axi_wready)
      write_data++;
    if (s_axi_bvalid && s_axi_bready)
      write_responses++;
    if (s_axi_arvalid && s_axi_arready)
      read_addresses++;
    if (s_axi_rvalid && s_axi_rready)
      read_responses++;
  endfunction

  // TRIGGER_MISSED reference

  trigger_missed_model missed_model = new;
  int missed_checked = 0;
  int missed_set = 0;

  always @(posedge fec_trigger) begin
    if (core_rst_n)
      missed_model.trigger_event();
  end

  function automatic bit frozen_field(logic [15:0] address, logic [31:0] data);
    return address[15:2] == ADDR_STATUS[15:2] ? data[STATUS_FROZEN] : data[HISTORY_CONTROL_FROZEN];
  endfunction

  function automatic bit armed_field(logic [15:0] address, logic [31:0] data);
    return address[15:2] == ADDR_STATUS[15:2] ? data[STATUS_ARMED] : data[HISTORY_CONTROL_ARMED];
  endfunction

  // Take FROZEN from every read of STATUS or HISTORY_CONTROL, and check the flag where it is read
  function automatic void check_trigger_missed(logic [15:0] address, logic [31:0] data, string what);
    bit frozen;
    bit flag;
    if (address[15:2] != ADDR_STATUS[15:2] && address[15:2] != ADDR_HISTORY_CONTROL[15:2])
      return;
    frozen = frozen_field(address, data);
    missed_model.frozen_read(frozen);
    if (address[15:2] != TRIGGER_MISSED_ADDRESS[15:2])
      return;
    flag = data[TRIGGER_MISSED_BIT];
    if (flag && !frozen)
      error($sformatf("%s: TRIGGER_MISSED set while FROZEN is clear (%h)", what, data));
    else if (missed_model.known) begin
      missed_checked++;
      missed_set += flag;
      if (flag != missed_model.value)
        error($sformatf("%s: TRIGGER_MISSED reads %0d, expected %0d (%h)", what, flag, missed_model.value, data));
    end
  endfunction

  // Register access helpers

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input string what = "");
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed)
      error($sformatf("read of %h cut off", address));
    else if (response == OKAY)
      check_trigger_missed(address, data, what == "" ? $sformatf("read of %h", address) : what);
  endtask

  // A RELEASE answered OKAY clears TRIGGER_MISSED, or finds it clear
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (!completed)
      error($sformatf("write to %h cut off", address));
    else if (response == OKAY && address[15:2] == ADDR_HISTORY_CONTROL[15:2] && data[0])
      missed_model.clear();
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    read_reg(address, data, response, what);
    if (response != expected_response)
      error($sformatf("%s: read of %h answered %0d, expected %0d", what, address, response, expected_response));
    else if ((data & mask) != (expected & mask))
      error($sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    write_reg(address, data, strobe, response);
    if (response != expected_response)
      error($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, response, expected_response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    read_reg(ADDR_STATUS, status, response, "STATUS");
    if (response != OKAY)
      error($sformatf("STATUS read answered %0d", response));
    if ((status & STATUS_RESERVED) != 0)
      error($sformatf("STATUS reserved bits set: %h", status));
  endtask

  task automatic check_aligned(logic [LANES-1:0] marker_errors);
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_ALIGNED] || status[7:4] != 4'hF || status[11:8] != 4'h0 || status[15:12] != marker_errors)
      error($sformatf("STATUS %h: expected ALIGNED, all lanes running, none parked, marker errors %b", status, marker_errors));
  endtask

  // Kernel bank

  logic [255:0] bank_model [64];

  task automatic write_bank_row(int row, logic [255:0] value);
    for (int word = 0; word < 8; word++)
      check_write(ADDR_STAGING + 16'(4 * word), value[32*word +: 32], 4'hF, OKAY, "staging word");
    check_write(ADDR_BANK_COMMIT, 32'(row), 4'hF, OKAY, "BANK_COMMIT");
    bank_model[row] = value;
  endtask

  function automatic logic [255:0] set_row(kernel_set set, int row);
    logic [255:0] value;
    int index;
    for (int word = 0; word < 8; word++) begin
      index = 8 * row + word;
      value[32*word +: 32] = index < SET_WORDS ? set.word(index) : rand32();
    end
    return value;
  endfunction

  task automatic load_set(int slot, kernel_set set);
    for (int row = 0; row < SET_ROWS; row++)
      write_bank_row(4 * slot + row, set_row(set, row));
  endtask

  int requested_slot = 0;

  // Request a switch; the checker allows the new set once the write is accepted
  task automatic select_set(logic [31:0] slot, kernel_set set, output logic [1:0] response);
    int version;
    version = add_version(set, VERSION_TENTATIVE);
    pending_version = version;
    write_reg(ADDR_KERNEL_SELECT, slot, 4'hF, response);
    pending_version = -1;
    if (response == OKAY) begin
      version_state[version] = VERSION_ACCEPTED;
      version_answer_cycle[version] = cycle;
      requested_slot = int'(slot[3:0]);
    end else begin
      version_state[version] = VERSION_DROPPED;
      if (version_current >= version)
        error($sformatf("refused switch to set %s took effect", set.name));
      if (response != SLVERR)
        error($sformatf("KERNEL_SELECT answered %0d", response));
    end
    note($sformatf("KERNEL_SELECT %h (%s): %s", slot, set.name, response == OKAY ? "OKAY" : "SLVERR"));
  endtask

  // Request a switch with a read presented in the same cycle; a read is served first so that the write goes first
  task automatic select_beside_read(int slot, kernel_set set, logic [15:0] address, output logic [31:0] data,
                                    output logic [1:0] read_response);
    logic [1:0] write_response;
    bit write_completed;
    bit read_completed;
    int version;
    check_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID");
    version = add_version(set, VERSION_TENTATIVE);
    pending_version = version;
    fork
      axi_write(ADDR_KERNEL_SELECT, 32'(slot), 4'hF, write_response, write_completed);
      axi_read(address, data, read_response, read_completed);
    join
    pending_version = -1;
    if (read_completed && read_response == OKAY)
      check_trigger_missed(address, data, "read beside KERNEL_SELECT");
    if (!write_completed || !read_completed || write_response != OKAY) begin
      error($sformatf("KERNEL_SELECT %0d beside a read of %h answered %0d", slot, address, write_response));
      version_state[version] = VERSION_DROPPED;
    end else begin
      version_state[version] = VERSION_ACCEPTED;
      version_answer_cycle[version] = cycle;
      requested_slot = slot;
    end
    note($sformatf("KERNEL_SELECT %0d (%s) beside a read of %h", slot, set.name, address));
  endtask

  task automatic wait_switch_done(int slot);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    longint limit;
    limit = cycle + 4 * BLOCK_PAIRS;
    do begin
      read_status(status);
      if (cycle > limit) begin
        error($sformatf("LOADING or SWITCH_PENDING still set: STATUS %h", status));
        break;
      end
    end while (status[STATUS_LOADING] || status[STATUS_SWITCH_PENDING]);
    read_reg(ADDR_KERNEL_SELECT, data, response);
    if (response != OKAY || data[3:0] != 4'(slot) || data[11:8] != 4'(requested_slot) || (data & SELECT_RESERVED) != 0)
      error($sformatf("KERNEL_SELECT reads %h (%0d) after the switch to %0d", data, response, slot));
  endtask

  // Kernel sets for the runs

  function automatic kernel_set random_set(string name);
    kernel_set set;
    set = new(name);
    set.fill_random();
    return set;
  endfunction

  function automatic kernel_set identity_set(string name);
    kernel_set set;
    int zero [TAPS][2];
    int unit [TAPS][2];
    foreach (zero[tap, part]) begin
      zero[tap][part] = 0;
      unit[tap][part] = 0;
    end
    unit[TAPS / 2][0] = 64;
    set = new(name);
    set.from_complex(unit, zero, zero, unit);
    set.identity_layer_two(64);
    set.act_shift = 2;
    set.requant_shift = 2;
    set.out_shift = 6;
    return set;
  endfunction

  function automatic kernel_set cross_set(string name);
    kernel_set set;
    int zero [TAPS][2];
    int coupling [TAPS][2];
    foreach (zero[tap, part]) begin
      zero[tap][part] = 0;
      coupling[tap][part] = 0;
    end
    coupling[0][0] = 48;
    coupling[1][1] = -32;
    set = new(name);
    set.from_complex(zero, coupling, zero, zero);
    set.identity_layer_two(96);
    set.act_shift = 3;
    set.requant_shift = 1;
    set.out_shift = 7;
    return set;
  endfunction

  // Bring the design up with a set loaded, then start the stream
  task automatic bring_up(int slot, kernel_set set, int spread_ps);
    logic [1:0] response;
    randomize_lanes(spread_ps);
    power_on(24, 24);
    wait_cycles(6);
    load_set(slot, set);
    select_set(slot, set, response);
    if (response != OKAY)
      error("first KERNEL_SELECT refused");
    wait_switch_done(slot);
    start_stream(block_at(cycle) + 2);
    wait_blocks(3);
    check_aligned('0);
  endtask

  // Fill the weights with 0x66 and 0x99 in turn. One set of each phase gives every weight of every lane the
  // Booth digits +2 and -2 at each digit that can hold them (0x66 has +2 at digits 1 and 3, 0x99 at digit 2).
  function automatic void double_digit_weights(kernel_set set, bit phase);
    set.name = $sformatf("double digits %0d", phase);
    foreach (set.weight[lane, kernel, tap])
      set.weight[lane][kernel][tap] = ((lane + kernel * TAPS + tap) % 2 == int'(phase)) ? 8'sh66 : -8'sh67;
  endfunction

  // Runs

  task automatic test_workload();
    kernel_set sets [4];
    logic [1:0] response;
    watchdog_cycles = 12000;
    for (int index = 0; index < 4; index++)
      sets[index] = random_set($sformatf("random %0d", index));
    double_digit_weights(sets[1], 1'b0);
    double_digit_weights(sets[2], 1'b1);
    randomize_lanes(4 * period_ps);
    power_on(24, 24);

    // Stream from the start; the first blocks run with the weights that reset leaves
    start_stream(block_at(cycle) + 1);
    wait_cycles(4);
    load_set(3, sets[0]);
    check_aligned('0);
    select_set(3, sets[0], response);
    if (response != OKAY)
      error("KERNEL_SELECT refused");
    wait_switch_done(3);

    // Sustained traffic, switching sets in mid-traffic while the next is loaded
    note("sustained traffic");
    for (int index = 1; index < 4; index++) begin
      load_set(3 + index, sets[index]);
      wait_blocks(20);
      select_set(3 + index, sets[index], response);
      if (response != OKAY)
        error("KERNEL_SELECT refused");
      wait_switch_done(3 + index);
    end
    wait_blocks(20);
    check_aligned('0);
    if (blocks_known < 100)
      error($sformatf("only %0d blocks matched with a known stream block", blocks_known));
  endtask

  task automatic test_golden();
    logic [32:0] words [32];
    logic [48:0] samples [8 * BLOCK_PAIRS + 8];
    logic [80:0] expected [8 * KEPT_BEATS + 8];
    kernel_set set;
    block_data golden_blocks [8];
    logic [255:0] row;
    logic [1:0] response;
    int count;
    watchdog_cycles = 3000;

    // Read the vectors; a missing or short file leaves the marker bit set
    foreach (words[i])
      words[i] = {1'b1, 32'h0};
    foreach (samples[i])
      samples[i] = {1'b1, 48'h0};
    foreach (expected[i])
      expected[i] = {1'b1, 80'h0};
    $readmemh("tests/cases/golden/kernel_set.hex", words);
    $readmemh("tests/cases/golden/samples.hex", samples);
    $readmemh("tests/cases/golden/expected.hex", expected);
    count = 0;
    foreach (words[i])
      count += !words[i][32];
    if (count != SET_WORDS)
      error($sformatf("kernel_set.hex holds %0d words, expected %0d", count, SET_WORDS));
    count = 0;
    foreach (samples[i])
      count += !samples[i][48];
    if (count != 8 * BLOCK_PAIRS)
      error($sformatf("samples.hex holds %0d lines, expected %0d", count, 8 * BLOCK_PAIRS));
    count = 0;
    foreach (expected[i])
      count += !expected[i][80];
    if (count != 8 * KEPT_BEATS)
      error($sformatf("expected.hex holds %0d lines, expected %0d", count, 8 * KEPT_BEATS));
    if (errors > 0)
      return;

    set = new("golden");
    for (int index = 0; index < SET_WORDS; index++)
      set.from_word(index, words[index][31:0]);
    for (int index = 0; index < 8 * KEPT_BEATS; index++)
      golden_expected[index] = expected[index][79:0];

    // Check the bench's reference against the model's vectors first
    for (int number = 0; number < 8; number++) begin
      golden_blocks[number] = new;
      for (int pair = 0; pair < BLOCK_PAIRS; pair++)
        for (int lane = 0; lane < LANES; lane++)
          golden_blocks[number].pairs[lane][pair] = samples[number * BLOCK_PAIRS + pair][PAIR_BITS*lane +: PAIR_BITS];
      for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++)
        if (set.beat(golden_blocks[number], '1, beat) != golden_expected[number * KEPT_BEATS + beat - DROP_BEATS]) begin
          error($sformatf("bench reference differs from expected.hex at block %0d beat %0d", number, beat));
          break;
        end
    end

    // Load the set from the file's words and switch before any lane runs
    randomize_lanes(4 * period_ps);
    power_on(24, 24);
    wait_cycles(6);
    for (int bank_row = 0; bank_row < SET_ROWS; bank_row++) begin
      for (int word = 0; word < 8; word++)
        row[32*word +: 32] = 8 * bank_row + word < SET_WORDS ? words[8 * bank_row + word][31:0] : 32'h0;
      write_bank_row(4 * 9 + bank_row, row);
    end
    select_set(9, set, response);
    if (response != OKAY)
      error("KERNEL_SELECT refused");
    wait_switch_done(9);

    // Stream the golden blocks after two blocks of random data
    golden_first = block_at(cycle) + 4;
    for (int number = 0; number < 8; number++)
      blocks[golden_first + number] = golden_blocks[number];
    start_stream(golden_first - 2);
    wait_blocks(12);
    if (golden_checked != 8)
      error($sformatf("%0d of 8 golden blocks seen", golden_checked));
    else
      note("8 golden blocks compared with expected.hex");
    check_aligned('0);
  endtask

  // Measure how STATUS.parked moves while the lanes align
  task automatic watch_alignment(output bit released, output bit aligned);
    logic [31:0] status;
    bit seen_parked;
    longint limit;
    released = 1'b0;
    aligned = 1'b0;
    seen_parked = 1'b0;
    limit = cycle + 5 * BLOCK_PAIRS;
    while (cycle < limit && !aligned) begin
      read_status(status);
      aligned = status[STATUS_ALIGNED];
      if (!aligned && status[11:8] != 0)
        seen_parked = 1'b1;
      if (!aligned && seen_parked && status[11:8] == 0)
        released = 1'b1;
    end
  endtask

  task automatic realign_trial(int trial, int leader, int parity, int release_offset, int missing_lane, int second_missing,
                               kernel_set set, int slot, output longint first_block,
                               input logic [LANES-1:0][6:0] extra_positions = '0);
    longint target;
    longint leading_cycle;
    int leading_lane;
    logic [1:0] response;
    logic [31:0] status;
    bit released;
    bit aligned;

    // Reset with new phases, the fwd clocks running throughout
    @(negedge core_clk);
    assert_core_reset();
    if (leader >= 0)
      lead_lanes(leader);
    else
      randomize_lanes(leader == -2 ? period_ps / 8 : 4 * period_ps);
    if (parity >= 0) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_parity[lane] = parity[0];
      note($sformatf("every marker on a %s edge", parity ? "falling" : "rising"));
    end
    wait_cycles(CORE_RESET_CYCLES + 4);

    // Release relative to the leading lane's marker of a later block
    target = block_at(cycle) + 2;
    leading_lane = 0;
    for (int lane = 1; lane < LANES; lane++)
      if (lane_offset_ps[lane] < lane_offset_ps[leading_lane])
        leading_lane = lane;
    leading_cycle = block_start_cycle(target) + lane_offset_ps[leading_lane] / period_ps;
    if (missing_lane >= 0) begin
      missing_marker[target][missing_lane] = 1'b1;
      note($sformatf("trial %0d: lane %0d has no marker at stream block %0d", trial, missing_lane, target));
    end
    if (second_missing >= 0) begin
      missing_marker[target + 1][second_missing] = 1'b1;
      note($sformatf("trial %0d: lane %0d has no marker at stream block %0d", trial, second_missing, target + 1));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (extra_positions[lane] != 0) begin
        extra_marker[target][lane] = int'(extra_positions[lane]);
        note($sformatf("trial %0d: lane %0d has an extra marker at pair %0d of stream block %0d", trial, lane,
                       extra_positions[lane], target));
      end
    wait_until_cycle(leading_cycle + release_offset);
    release_core_reset();
    note($sformatf("trial %0d: reset released %0d cycles from lane %0d's marker of stream block %0d",
                   trial, release_offset, leading_lane, target));

    // Reload the set; it applies at once or at the first block boundary
    wait_cycles(2);
    select_set(slot, set, response);
    if (response != OKAY)
      error("KERNEL_SELECT after reset refused");
    if (release_offset <= -40) begin
      read_status(status);
      if (status[STATUS_ALIGNED] || status[7:4] != 0)
        error($sformatf("STATUS %h before the first marker: expected not aligned, no lane running", status));
    end
    watch_alignment(released, aligned);
    if (!aligned)
      error("STATUS.ALIGNED not set");
    if (released)
      note("parked lanes were released and hunted again");
    wait_blocks(5);
    check_aligned('0);
    if (missing_lane >= 0 && epoch_first_block != target + 1 + (second_missing >= 0))
      error($sformatf("first block %0d, expected %0d after the missing markers", epoch_first_block,
                      target + 1 + (second_missing >= 0)));
    if (release_offset <= -40 && missing_lane < 0 && extra_positions == '0 && epoch_first_block != target)
      error($sformatf("first block %0d, expected %0d with the hunt started early", epoch_first_block, target));
    if (extra_positions != '0 && epoch_first_block != target + 1)
      error($sformatf("first block %0d, expected %0d after the extra marker", epoch_first_block, target + 1));
    first_block = epoch_first_block - target;
  endtask

  // A lane held in LANE_RESET holds the common start back until it is released
  task automatic held_start_trial(int trial, kernel_set set, int slot);
    longint target;
    int held;
    logic [1:0] response;
    logic [31:0] status;
    bit released;
    bit aligned;
    @(negedge core_clk);
    assert_core_reset();
    randomize_lanes(4 * period_ps);
    wait_cycles(CORE_RESET_CYCLES + 4);
    target = block_at(cycle) + 2;
    wait_until_cycle(block_start_cycle(target) - 50);
    release_core_reset();
    held = rand_range(0, LANES - 1);
    check_write(ADDR_CONTROL, 32'(1 << held), 4'hF, OKAY, "LANE_RESET before the start");
    select_set(slot, set, response);
    if (response != OKAY)
      error("KERNEL_SELECT after reset refused");
    wait_switch_done(slot);
    note($sformatf("trial %0d: lane %0d held in reset over the markers of stream blocks %0d and %0d", trial, held, target, target + 1));
    wait_until_cycle(block_start_cycle(target + 1) + 30);
    read_status(status);
    if (status[STATUS_ALIGNED] || status[7:4] != 0)
      error($sformatf("STATUS %h with lane %0d held in reset: expected no start", status, held));
    check_write(ADDR_CONTROL, 32'h0, 4'hF, OKAY, "LANE_RESET release");
    watch_alignment(released, aligned);
    if (!aligned)
      error("STATUS.ALIGNED not set after the held lane was released");
    if (released)
      note("parked lanes were released and hunted again");
    wait_blocks(4);
    check_aligned('0);
    if (epoch_first_block < target + 2)
      error($sformatf("first block %0d started while lane %0d was held in reset", epoch_first_block, held));
  endtask

  task automatic test_align();
    kernel_set set;
    int trial;
    longint first_block;
    string outcome;
    bit early_seen;
    bit late_seen;
    int seed_lane;
    watchdog_cycles = 20000;
    set = random_set("align");
    bring_up(2, set, 4 * period_ps);
    wait_blocks(4);
    trial = 0;
    realign_trial(trial++, -1, -1, -44, -1, -1, set, 2, first_block);

    // Lanes without skew park in the same cycle
    realign_trial(trial++, -2, run_seed % 2, -44, -1, -1, set, 2, first_block);

    // Sweep the hunt's start over the marker spread of a lane leading by 4 UI, in steps under the spread
    outcome = "";
    early_seen = 1'b0;
    late_seen = 1'b0;
    for (int offset = -24; offset <= -2; offset += 2) begin
      realign_trial(trial++, rand_range(0, LANES - 1), -1, offset, -1, -1, set, 2, first_block);
      outcome = {outcome, $sformatf(" %0d:+%0d", offset, first_block)};
      early_seen |= first_block == 0;
      late_seen |= first_block == 1;
      if (first_block != 0 && first_block != 1)
        error($sformatf("first block %0d after the target, expected 0 or 1", first_block));
    end
    note({"sweep, release offset:first block after the target", outcome});
    if (!early_seen || !late_seen)
      error("the sweep did not carry the hunt's start across the leading lane's marker");

    // A lane without its marker, so the parked lanes are released from markers in either half of an entry
    seed_lane = run_seed % LANES;
    realign_trial(trial++, -1, 0, -44, seed_lane, -1, set, 2, first_block);
    realign_trial(trial++, -1, 1, -44, (seed_lane + 2) % LANES, -1, set, 2, first_block);
    realign_trial(trial++, rand_range(0, LANES - 1), -1, -12, rand_range(0, LANES - 1), -1, set, 2, first_block);

    // Markers missing on one lane and then on another, so the second try is released as well
    realign_trial(trial++, -1, -1, -44, seed_lane, (seed_lane + 1) % LANES, set, 2, first_block);
    realign_trial(trial++, -1, -1, -44, (seed_lane + 2) % LANES, (seed_lane + 3) % LANES, set, 2, first_block);

    // Lane 3 has no marker, so lanes 0 to 2 are released from a first-half marker. Lanes 1 and 2 park again on
    // pair 1 and lane 3 on pair 14, but lane 0 must hunt on to the next block.
    realign_trial(trial++, -2, 0, -44, 3, -1, set, 2, first_block, {7'd14, 7'd1, 7'd1, 7'd0});

    // Lane 1 alone parks on pair 51 and is released shortly before the next markers. Lane 0 leads by 4 UI, and
    // the window opened by its park must still hold the other three.
    realign_trial(trial++, 0, -1, 12, -1, -1, set, 2, first_block, {7'd0, 7'd0, 7'd51, 7'd0});
    held_start_trial(trial++, set, 2);
    wait_blocks(4);
  endtask

  task automatic test_switch();
    kernel_set sets [5];
    logic [1:0] response;
    int slot;
    int next;
    int offset;
    int accepted;
    int refused;
    watchdog_cycles = 20000;
    sets[0] = random_set("random A");
    sets[1] = identity_set("identity");
    sets[2] = cross_set("cross-polarization");
    sets[3] = random_set("random B");
    sets[4] = random_set("random C");
    bring_up(1, sets[0], 4 * period_ps);
    for (int index = 1; index < 5; index++)
      load_set(1 + index, sets[index]);
    wait_blocks(1);

    // Requests at every offset from the block boundary, each right after the previous switch
    slot = 0;
    accepted = 0;
    refused = 0;
    for (offset = -10; offset <= 10; offset += 2) begin
      next = (slot + 1 + rand_range(0, 3)) % 5;
      wait_output_beat((BOUNDARY_BEAT + offset + BLOCK_PAIRS) % BLOCK_PAIRS);
      select_set(1 + next, sets[next], response);
      if (response == OKAY) begin
        slot = next;
        accepted++;

        // A second request while loading or pending is refused
        next = (slot + 1) % 5;
        select_set(1 + next, sets[next], response);
        if (response != SLVERR)
          error("KERNEL_SELECT while LOADING or SWITCH_PENDING not refused");
        refused += response == SLVERR;
        wait_switch_done(1 + slot);

        // Right after the switch, a new request is taken
        next = (slot + 1) % 5;
        select_set(1 + next, sets[next], response);
        if (response != OKAY)
          error("KERNEL_SELECT right after a switch refused");
        else
          slot = next;
        wait_switch_done(1 + slot);
      end else begin
        refused++;
        wait_switch_done(1 + slot);
      end
      wait_blocks(1);
    end
    wait_blocks(3);
    note($sformatf("%0d requests at offsets accepted, %0d refused", accepted, refused));
  endtask

  // Expected history row of ring position (slot, position) from the output log
  function automatic logic [127:0] history_row(block_record record, int position);
    block_data block;
    logic [127:0] row;
    block = get_block(record.index);
    row = '0;
    for (int lane = 0; lane < LANES; lane++)
      row[PAIR_BITS*lane +: PAIR_BITS] = block.pairs[lane][position];
    row[127:48] = record.beats[position];
    return row;
  endfunction

  task automatic read_history_slot(int slot, block_record record, string what);
    logic [15:0] addresses [4];
    logic [31:0] data [4];
    logic [1:0] responses [4];
    logic [127:0] row;
    logic [127:0] expected;
    int position;
    for (int pair = 0; pair < BLOCK_PAIRS; pair++) begin
      position = BLOCK_PAIRS * slot + pair;
      for (int word = 0; word < 4; word++)
        addresses[word] = ADDR_HISTORY + 16'(16 * position + 4 * word);
      axi_read_four(addresses, data, responses);
      for (int word = 0; word < 4; word++) begin
        if (responses[word] != OKAY)
          error($sformatf("%s: HISTORY read at %0d answered %0d while frozen", what, position, responses[word]));
        row[32*word +: 32] = data[word];
      end
      expected = history_row(record, pair);
      if (row != expected) begin
        error($sformatf("%s: ring slot %0d position %0d holds %h, expected %h (stream block %0d)",
                        what, slot, pair, row, expected, record.index));
        return;
      end
    end
  endtask

  // Trigger in mid-block and return the output log entry of that block
  task automatic trigger_freeze(output int trigger_entry, output logic [31:0] control);
    logic [1:0] response;
    logic [31:0] status;
    longint limit;
    wait_output_beat(12);
    @(negedge core_clk);
    fec_trigger = 1'b1;
    @(negedge core_clk);
    fec_trigger = 1'b0;
    trigger_entry = out_log.size();
    note("fec_trigger");

    // A second trigger while armed changes nothing
    wait_cycles(6);
    fec_trigger = 1'b1;
    @(negedge core_clk);
    fec_trigger = 1'b0;

    // The block ends about 55 cycles after the trigger, so these reads see ARMED alone
    read_reg(ADDR_HISTORY_CONTROL, control, response);
    if (response != OKAY || control[1:0] != 2'b10)
      error($sformatf("HISTORY_CONTROL %h (%0d) just after fec_trigger, expected ARMED and not FROZEN", control, response));
    read_status(status);
    if (!status[STATUS_ARMED] || status[STATUS_FROZEN])
      error($sformatf("STATUS %h just after fec_trigger, expected ARMED and not FROZEN", status));
    limit = cycle + 3 * BLOCK_PAIRS;
    do begin
      read_reg(ADDR_HISTORY_CONTROL, control, response);
      if (response != OKAY)
        error($sformatf("HISTORY_CONTROL read answered %0d", response));
      if (cycle > limit) begin
        error($sformatf("not frozen after the trigger: HISTORY_CONTROL %h", control));
        break;
      end
    end while (!control[0]);
    if ((control & HISTORY_CONTROL_RESERVED) != 0)
      error($sformatf("HISTORY_CONTROL reserved bits set: %h", control));
    read_status(status);
    if (!status[STATUS_FROZEN] || status[STATUS_ARMED] != control[1])
      error($sformatf("STATUS %h disagrees with HISTORY_CONTROL %h", status, control));
    note($sformatf("frozen, LAST_SLOT %0d", control[7:4]));
  endtask

  task automatic test_freeze();
    kernel_set set;
    logic [31:0] control;
    logic [31:0] again;
    logic [1:0] response;
    int trigger_entry;
    int last_slot;
    int first_entry;
    int slot;
    block_record slot_record [RING_SLOTS];
    watchdog_cycles = 140000;
    set = random_set("freeze");
    keep_log = 1'b1;
    randomize_lanes(4 * period_ps);
    power_on(24, 24);
    wait_cycles(6);

    // fec_trigger is ignored while not aligned
    fec_trigger = 1'b1;
    wait_cycles(3);
    fec_trigger = 1'b0;
    wait_cycles(4);
    check_read(ADDR_HISTORY_CONTROL, 0, '1, OKAY, "HISTORY_CONTROL after fec_trigger while not aligned");
    load_set(4, set);
    select_set(4, set, response);
    wait_switch_done(4);
    start_stream(block_at(cycle) + 2);
    wait_blocks(3);
    check_aligned('0);

    // Reads are refused while the ring records
    check_read(ADDR_HISTORY, 0, '1, SLVERR, "HISTORY while recording");
    check_read(ADDR_HISTORY + 16'h10F0, 0, '1, SLVERR, "HISTORY while recording");
    check_read(ADDR_HISTORY_CONTROL, 0, 32'h3, OKAY, "HISTORY_CONTROL before a trigger");
    wait_blocks(15);

    // First freeze, after more than 15 blocks
    trigger_freeze(trigger_entry, control);
    last_slot = control[7:4];
    if (last_slot != trigger_entry % RING_SLOTS)
      error($sformatf("LAST_SLOT %0d, expected %0d for the %0dth block since the start",
                      last_slot, trigger_entry % RING_SLOTS, trigger_entry + 1));
    wait_blocks(2);

    // A trigger while frozen changes nothing but TRIGGER_MISSED
    @(negedge core_clk);
    fec_trigger = 1'b1;
    @(negedge core_clk);
    fec_trigger = 1'b0;
    wait_cycles(8);
    read_reg(ADDR_HISTORY_CONTROL, again, response, "HISTORY_CONTROL after a trigger while frozen");
    if (response != OKAY || ((again ^ control) & ~HISTORY_CONTROL_MISSED) != 0)
      error($sformatf("HISTORY_CONTROL %h after a trigger while frozen, was %h", again, control));
    read_reg(TRIGGER_MISSED_ADDRESS, again, response, "TRIGGER_MISSED after a trigger while frozen");

    // Read out all 15 slots, the oldest in the slot after LAST_SLOT
    note("reading the ring");
    for (int age = 0; age < RING_SLOTS; age++) begin
      slot = (last_slot - age + RING_SLOTS) % RING_SLOTS;
      slot_record[slot] = out_log[trigger_entry - age];
      if (slot_record[slot].index < 0)
        error("a logged block has no known stream block");
      else
        read_history_slot(slot, slot_record[slot], $sformatf("first freeze, age %0d", age));
    end
    for (int position = RING_ROWS; position < RING_ROWS + 4; position++)
      check_read(ADDR_HISTORY + 16'(16 * position), 0, '1, SLVERR, "HISTORY past position 1019");
    check_write(ADDR_HISTORY, 32'h1234_5678, 4'hF, SLVERR, "write to HISTORY");

    // Release mid-block; recording restarts at slot 0 with the next beat 0
    wait_output_beat(30);
    first_entry = out_log.size() + 1;
    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, "RELEASE");
    check_read(ADDR_HISTORY_CONTROL, 0, 32'h3, OKAY, "HISTORY_CONTROL after RELEASE");
    check_read(ADDR_HISTORY, 0, '1, SLVERR, "HISTORY after RELEASE");
    wait_blocks(1);
    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, "RELEASE while not frozen");
    wait_blocks(2);

    // Second freeze, four blocks after the release
    trigger_freeze(trigger_entry, control);
    last_slot = control[7:4];
    if (last_slot != trigger_entry - first_entry)
      error($sformatf("LAST_SLOT %0d after the restart, expected %0d", last_slot, trigger_entry - first_entry));
    for (slot = 0; slot <= last_slot && slot < RING_SLOTS; slot++)
      read_history_slot(slot, out_log[first_entry + slot], $sformatf("second freeze, slot %0d", slot));

    // Slots not reached since the restart keep the first recording
    read_history_slot(last_slot + 1, slot_record[last_slot + 1], "second freeze, the slot after LAST_SLOT");
    read_history_slot(RING_SLOTS - 1, slot_record[RING_SLOTS - 1], "second freeze, the last slot");
    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, "RELEASE");
    check_read(ADDR_HISTORY_CONTROL, 0, 32'h3, OKAY, "HISTORY_CONTROL after RELEASE");
    wait_blocks(2);
  endtask

  task automatic test_axi();
    kernel_set sets [4];
    kernel_set changed;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [15:0] addresses [2];
    logic [31:0] values [2];
    logic [1:0] responses [2];
    logic [255:0] row;
    logic [15:0] unmapped [10];
    longint next_swap;
    bit completed;
    bit read_completed;
    watchdog_cycles = 20000;
    unmapped = '{16'h001C, 16'h0040, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC, 16'h8000, 16'hC010, 16'hFFFC};
    for (int index = 0; index < 4; index++)
      sets[index] = random_set($sformatf("axi %0d", index));

    // The first read and write after reset arrive together; the write goes first
    randomize_lanes(4 * period_ps);
    power_on(24, 24);
    wait_cycles(6);
    fork
      axi_write(ADDR_STAGING + 16'hC, 32'hC0DE_0001, 4'hF, write_response, completed);
      axi_read(ADDR_STAGING + 16'hC, read_data, read_response, read_completed);
    join
    if (!completed || !read_completed || write_response != OKAY || read_response != OKAY || read_data != 32'hC0DE_0001)
      error($sformatf("read and write together after reset: read %h (%0d), write %0d; the write goes first",
                      read_data, read_response, write_response));

    // Reset values before the stream starts
    for (int word = 0; word < 8; word++)
      if (word != 3)
        check_read(ADDR_STAGING + 16'(4 * word), 0, '1, OKAY, "staging after reset");
    check_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID");
    check_read(ADDR_ID + 16'h3, ID_VALUE, '1, OKAY, "ID with address bits 1:0 set");
    check_read(ADDR_CONTROL, 0, '1, OKAY, "CONTROL after reset");
    check_read(ADDR_STATUS, 0, '1, OKAY, "STATUS after reset");
    check_read(ADDR_KERNEL_SELECT, 0, '1, OKAY, "KERNEL_SELECT after reset");
    check_read(ADDR_HISTORY_CONTROL, 0, '1, OKAY, "HISTORY_CONTROL after reset");
    check_read(ADDR_BANK_COMMIT, 0, '1, OKAY, "BANK_COMMIT reads 0");
    check_read(ADDR_CLIP, 0, '1, OKAY, "CLIP after reset");

    // Read-only registers and windows refuse writes
    check_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to ID");
    check_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID after a write");
    check_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to STATUS");
    check_read(ADDR_STATUS, 0, '1, OKAY, "STATUS after a write");

    // Staging row, all words and partial strobes
    for (int word = 0; word < 8; word++)
      check_write(ADDR_STAGING + 16'(4 * word), 32'h1111_1111 * word ^ 32'hA5C3_0F69, 4'hF, OKAY, "staging word");
    for (int word = 0; word < 8; word++)
      check_read(ADDR_STAGING + 16'(4 * word), 32'h1111_1111 * word ^ 32'hA5C3_0F69, '1, OKAY, "staging read-back");
    for (int strobe = 0; strobe < 15; strobe++)
      check_write(ADDR_STAGING + 16'h8, 32'hDEAD_BEEF, 4'(strobe), SLVERR, "staging write with a partial strobe");
    check_read(ADDR_STAGING + 16'h8, 32'h2222_2222 ^ 32'hA5C3_0F69, '1, OKAY, "staging after partial strobes");

    // Bank rows through the staging row
    row = '0;
    for (int word = 0; word < 8; word++)
      row[32*word +: 32] = rand32();
    write_bank_row(63, row);
    for (int word = 0; word < 8; word++)
      check_read(ADDR_KERNEL_BANK + 16'(32 * 63 + 4 * word), row[32*word +: 32], '1, OKAY, "KERNEL_BANK row 63");
    check_write(ADDR_KERNEL_BANK + 16'(32 * 63 + 4), 32'h0, 4'hF, SLVERR, "write to KERNEL_BANK");
    check_read(ADDR_KERNEL_BANK + 16'(32 * 63 + 4), row[63:32], '1, OKAY, "KERNEL_BANK after a write");
    check_write(ADDR_STAGING, ~row[31:0], 4'hF, OKAY, "staging word");
    check_write(ADDR_BANK_COMMIT, 32'd63, 4'h7, SLVERR, "BANK_COMMIT with a partial strobe");
    check_read(ADDR_KERNEL_BANK + 16'(32 * 63), row[31:0], '1, OKAY, "KERNEL_BANK after a refused commit");
    check_write(ADDR_BANK_COMMIT, 32'd62, 4'hF, OKAY, "BANK_COMMIT row 62");
    check_read(ADDR_KERNEL_BANK + 16'(32 * 62), ~row[31:0], '1, OKAY, "KERNEL_BANK row 62 after commit");
    check_read(ADDR_KERNEL_BANK + 16'(32 * 62 + 4), row[63:32], '1, OKAY, "KERNEL_BANK row 62 after commit");

    // CONTROL: reserved bits and partial strobes
    check_write(ADDR_CONTROL, 32'hFFFF_FFF0, 4'hF, OKAY, "CONTROL reserved bits");
    check_read(ADDR_CONTROL, 0, '1, OKAY, "CONTROL reserved bits read 0");
    check_write(ADDR_CONTROL, 32'h0000_000F, 4'h1, SLVERR, "CONTROL with a partial strobe");
    check_read(ADDR_CONTROL, 0, '1, OKAY, "CONTROL after a partial strobe");

    // HISTORY while not frozen, and RELEASE while not frozen
    check_read(ADDR_HISTORY + 16'h40, 0, '1, SLVERR, "HISTORY while not frozen");
    check_write(ADDR_HISTORY + 16'h40, 32'h1, 4'hF, SLVERR, "write to HISTORY");
    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, "RELEASE while not frozen");
    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'h1, SLVERR, "HISTORY_CONTROL with a partial strobe");
    check_write(ADDR_CLIP, 32'hFF, 4'h1, SLVERR, "CLIP with a partial strobe");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 0, 0, DECERR, "unmapped read");
      check_write(unmapped[i], 32'h1, 4'hF, DECERR, "unmapped write");
      check_write(unmapped[i], 32'h1, 4'h3, DECERR, "unmapped write with a partial strobe");
    end

    // Read and write in the same cycle; after a read the write goes first
    check_write(ADDR_STAGING + 16'h4, 32'h0101_0101, 4'hF, OKAY, "staging word");
    check_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID");
    fork
      axi_write(ADDR_STAGING + 16'h4, 32'h0202_0202, 4'hF, write_response, completed);
      axi_read(ADDR_STAGING + 16'h4, read_data, read_response, read_completed);
    join
    if (!completed || !read_completed || write_response != OKAY || read_response != OKAY || read_data != 32'h0202_0202)
      error($sformatf("read and write together after a read: read %h (%0d), write %0d; the write goes first",
                      read_data, read_response, write_response));

    // After a write the read goes first
    check_write(ADDR_STAGING + 16'h4, 32'h0303_0303, 4'hF, OKAY, "staging word");
    fork
      axi_write(ADDR_STAGING + 16'h4, 32'h0404_0404, 4'hF, write_response, completed);
      axi_read(ADDR_STAGING + 16'h4, read_data, read_response, read_completed);
    join
    if (!completed || !read_completed || write_response != OKAY || read_response != OKAY || read_data != 32'h0303_0303)
      error($sformatf("read and write together after a write: read %h (%0d), write %0d; the read goes first",
                      read_data, read_response, write_response));
    check_read(ADDR_STAGING + 16'h4, 32'h0404_0404, '1, OKAY, "staging after both");

    // Kernel sets; a switch while no lane runs applies at once, and reserved bits of the write are ignored
    for (int index = 0; index < 4; index++)
      load_set(5 + index, sets[index]);
    select_set(32'hABCD_0F05, sets[0], response);
    if (response != OKAY)
      error("KERNEL_SELECT with reserved bits set refused");
    requested_slot = 5;
    wait_switch_done(5);
    start_stream(block_at(cycle) + 2);
    wait_blocks(3);
    check_aligned('0);

    // Just after a block boundary the switch stays pending for most of a block, and a second request is refused
    wait_output_beat((BOUNDARY_BEAT + 6) % BLOCK_PAIRS);
    next_swap = cycle - 6 + BLOCK_PAIRS;
    select_set(6, sets[1], response);
    if (response != OKAY)
      error("KERNEL_SELECT refused");
    do
      read_status(status);
    while (status[STATUS_LOADING] && cycle < next_swap);
    if (cycle + 2 < next_swap && (!status[STATUS_SWITCH_PENDING] || status[STATUS_LOADING]))
      error($sformatf("STATUS %h after the load, before the next boundary: expected SWITCH_PENDING alone", status));
    if (cycle + 2 >= next_swap)
      note("the load outlasted the block, so SWITCH_PENDING was not seen alone");
    select_set(7, sets[2], response);
    if (response != SLVERR)
      error("KERNEL_SELECT while SWITCH_PENDING not refused");
    wait_switch_done(6);
    check_write(ADDR_KERNEL_SELECT, 32'd7, 4'h3, SLVERR, "KERNEL_SELECT with a partial strobe");
    wait_blocks(2);
    check_read(ADDR_KERNEL_SELECT, 32'h0000_0606, '1, OKAY, "KERNEL_SELECT after a refused request");

    // A STATUS read served right after the request sees the loader running
    select_beside_read(5, sets[0], ADDR_STATUS, read_data, read_response);
    if (read_response != OKAY || !read_data[STATUS_LOADING])
      error($sformatf("STATUS %h (%0d) read right after KERNEL_SELECT, expected LOADING", read_data, read_response));
    wait_switch_done(5);
    wait_blocks(2);

    // A bank read right after the request waits for the loader and returns the bank
    select_beside_read(7, sets[2], ADDR_KERNEL_BANK + 16'(32 * 4 * 7 + 8), read_data, read_response);
    if (read_response != OKAY || read_data != bank_model[4 * 7][95:64])
      error($sformatf("KERNEL_BANK read beside KERNEL_SELECT gave %h (%0d), expected %h", read_data, read_response,
                      bank_model[4 * 7][95:64]));
    wait_switch_done(7);
    wait_blocks(2);

    // A commit to a row of the set being loaded waits; the load reads the old row
    changed = random_set("axi 1 changed");
    row = set_row(changed, 0);
    for (int word = 0; word < 8; word++)
      check_write(ADDR_STAGING + 16'(4 * word), row[32*word +: 32], 4'hF, OKAY, "staging word");
    addresses[0] = ADDR_KERNEL_SELECT;
    values[0] = 32'd6;
    addresses[1] = ADDR_BANK_COMMIT;
    values[1] = 32'd24;
    requested_slot = 6;
    pending_version = add_version(sets[1], VERSION_TENTATIVE);
    axi_write_two(addresses, values, responses);
    version_state[pending_version] = responses[0] == OKAY ? VERSION_ACCEPTED : VERSION_DROPPED;
    version_answer_cycle[pending_version] = cycle;
    pending_version = -1;
    if (responses[0] != OKAY || responses[1] != OKAY)
      error($sformatf("KERNEL_SELECT and BANK_COMMIT answered %0d and %0d", responses[0], responses[1]));
    bank_model[24] = row;
    wait_switch_done(6);
    wait_blocks(2);
    for (int word = 0; word < 8; word++)
      check_read(ADDR_KERNEL_BANK + 16'(32 * 24 + 4 * word), row[32*word +: 32], '1, OKAY, "row 24 after the commit");

    // The changed row takes part in the next load of that set
    for (int index = 0; index < SET_WORDS; index++)
      changed.from_word(index, index < 8 ? row[32*index +: 32] : sets[1].word(index));
    select_set(5, sets[0], response);
    wait_switch_done(5);
    select_set(6, changed, response);
    wait_switch_done(6);
    wait_blocks(2);

    // STATUS while running
    read_status(status);
    if (status != 32'h0000_00F1)
      error($sformatf("STATUS %h while running, expected 000000f1", status));
    wait_blocks(1);
  endtask

  // Core reset (and AXI reset with it) in one cycle of a transfer; the transfer ends with OKAY or SLVERR
  task automatic core_reset_in_transfer(int offset, bit write, bit with_axi, output string outcome);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    fork
      begin
        if (write)
          axi_write(ADDR_STAGING + 16'h1C, 32'h7000_0000 + offset, 4'hF, response, completed);
        else
          axi_read(ADDR_ID, data, response, completed);
      end
      begin
        at_drive();
        wait_cycles(offset);
        #(period_ps / 4);
        assert_core_reset();
        if (with_axi)
          assert_axi_reset();
        wait_cycles(CORE_RESET_CYCLES);
        #(period_ps / 4);
        release_core_reset();
        if (with_axi)
          release_axi_reset();
      end
    join
    outcome = !completed ? "-" : response == OKAY ? "O" : response == SLVERR ? "S" : "?";
    if (!completed && !with_axi)
      error("transfer cut off by core reset");
    else if (completed && response != OKAY && response != SLVERR)
      error($sformatf("transfer caught by core reset answered %0d", response));
    else if (completed && !write && response == OKAY && data != ID_VALUE)
      error($sformatf("ID read across core reset returned %h", data));
  endtask

  // AXI reset in one cycle of a transfer; after it no old response may return
  task automatic axi_reset_in_transfer(int offset, bit write, output string outcome);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    fork
      begin
        if (write)
          axi_write(ADDR_STAGING + 16'h18, 32'h6000_0000 + offset, 4'hF, response, completed);
        else
          axi_read(ADDR_ID, data, response, completed);
      end
      begin
        at_drive();
        wait_cycles(offset);
        #(period_ps / 4);
        assert_axi_reset();
        wait_cycles(2 * AXI_RESET_CYCLES);
        #(period_ps / 4);
        release_axi_reset();
      end
    join
    outcome = !completed ? "-" : response == OKAY ? "O" : "?";
    if (completed && response != OKAY)
      error($sformatf("transfer finished before AXI reset answered %0d", response));
    else if (completed && !write && data != ID_VALUE)
      error($sformatf("ID read before AXI reset returned %h", data));

    // Access in the first cycle after the reset, to a register other than the one in flight
    check_read(ADDR_STAGING, 32'h5A5A_0000 + offset, '1, OKAY, "first read after AXI reset");
  endtask

  // A read answered before a core reset and taken only after it keeps its data and response
  task automatic read_held_over_core_reset();
    bit address_seen;
    bit response_seen;
    int waited;
    at_drive();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    response_seen = 1'b0;
    waited = 0;
    while (!response_seen) begin
      at_sample();
      address_seen = s_axi_arvalid && s_axi_arready;
      response_seen = s_axi_rvalid;
      at_drive();
      if (address_seen)
        s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_LIMIT) begin
        error("ID read before the core reset hangs");
        finish_bench();
      end
    end

    // Reset the core side while the response waits for rready
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES + 4);
    release_core_reset();
    wait_cycles(8);

    at_drive();
    s_axi_rready = 1'b1;
    at_sample();
    if (!s_axi_rvalid || s_axi_rresp != OKAY || s_axi_rdata != ID_VALUE)
      error($sformatf("read response held over core reset: rvalid %0d, %h (%0d), expected %h (OKAY)",
                      s_axi_rvalid, s_axi_rdata, s_axi_rresp, ID_VALUE));
    at_drive();
    s_axi_rready = 1'b0;
  endtask

  task automatic restore_after_core_reset(int slot, kernel_set set);
    logic [1:0] response;
    select_set(slot, set, response);
    if (response != OKAY)
      error("KERNEL_SELECT after core reset refused");
    wait_switch_done(slot);
  endtask

  task automatic test_resets();
    kernel_set set;
    kernel_set other;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] response;
    bit read_completed;
    bit write_completed;
    int opened;
    string outcome;
    string outcomes;
    bit slverr_seen;
    watchdog_cycles = 30000;
    set = random_set("resets");
    other = random_set("resets other");

    // Both resets at their minimum length from a random state; the fwd clocks start by cycle 7
    randomize_lanes(4 * period_ps);
    power_on(7 + CORE_RESET_CYCLES, 2 * AXI_RESET_CYCLES);
    check_read(ADDR_ID, ID_VALUE, '1, OKAY, "first read after power-on reset");
    check_read(ADDR_STATUS, 0, '1, OKAY, "STATUS after power-on reset");
    check_read(ADDR_HISTORY_CONTROL, 0, '1, OKAY, "HISTORY_CONTROL after power-on reset");
    for (int word = 0; word < 8; word++)
      check_read(ADDR_STAGING + 16'(4 * word), 0, '1, OKAY, "staging after power-on reset");
    load_set(3, set);
    load_set(4, other);
    check_read(ADDR_KERNEL_SELECT, 0, '1, OKAY, "KERNEL_SELECT after reset");
    restore_after_core_reset(3, set);
    start_stream(block_at(cycle) + 2);
    wait_blocks(3);
    check_aligned('0);

    // Core reset alone at minimum length in mid-traffic, with an access in the first cycle after
    note("core reset alone");
    wait_output_beat(20);
    #(period_ps / 3);
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ps / 3);
    release_core_reset();
    check_write(ADDR_STAGING, 32'h0BAD_F00D, 4'hF, OKAY, "first write after core reset");
    check_read(ADDR_STAGING, 32'h0BAD_F00D, '1, OKAY, "read after core reset");
    for (int word = 1; word < 8; word++)
      check_read(ADDR_STAGING + 16'(4 * word), 0, '1, OKAY, "staging cleared by core reset");
    check_read(ADDR_KERNEL_SELECT, 0, '1, OKAY, "KERNEL_SELECT after core reset");
    check_read(ADDR_CONTROL, 0, '1, OKAY, "CONTROL after core reset");
    for (int word = 0; word < 8; word++)
      check_read(ADDR_KERNEL_BANK + 16'(32 * 12 + 4 * word), bank_model[12][32*word +: 32], '1, OKAY, "bank kept over core reset");
    restore_after_core_reset(3, set);
    wait_blocks(3);
    check_aligned('0);

    // Accesses presented in the middle of a core reset wait for its end and then complete
    note("accesses during core reset");
    @(negedge core_clk);
    assert_core_reset();
    wait_cycles(RESET_SETTLE + 4);
    fork
      axi_write(ADDR_STAGING + 16'h4, 32'h1357_9BDF, 4'hF, write_response, write_completed);
      axi_read(ADDR_ID, read_data, read_response, read_completed);
      begin
        wait_cycles(3 * CORE_RESET_CYCLES);
        release_core_reset();
      end
    join
    if (!write_completed || !read_completed || write_response != OKAY || read_response != OKAY || read_data != ID_VALUE)
      error($sformatf("accesses presented during core reset: write %0d, read %h (%0d)", write_response, read_data, read_response));
    check_read(ADDR_STAGING + 16'h4, 32'h1357_9BDF, '1, OKAY, "write presented during core reset");
    restore_after_core_reset(3, set);
    wait_blocks(2);

    // A read response left waiting for rready over a core reset
    note("read response held over core reset");
    read_held_over_core_reset();
    restore_after_core_reset(3, set);
    wait_blocks(2);

    // AXI reset while a bank read waits behind the loader; the first access after it gets its own answer
    note("AXI reset with an access waiting at the core side");
    check_write(ADDR_STAGING, 32'h5A5A_0000, 4'hF, OKAY, "staging word");
    for (int round = 0; round < 2; round++) begin
      select_set(4 - round, round == 0 ? other : set, response);
      if (response != OKAY)
        error("KERNEL_SELECT refused");
      fork
        axi_read(ADDR_KERNEL_BANK + 16'(32 * (4 - round) * 4 + 4), read_data, read_response, read_completed);
        begin
          opened = read_addresses;
          while (read_addresses == opened)
            @(negedge core_clk);
          wait_cycles(round);
          assert_axi_reset();
          wait_cycles(2 * AXI_RESET_CYCLES);
          #(period_ps / 4);
          release_axi_reset();
        end
      join
      if (read_completed)
        note("the bank read was answered before the AXI reset");
      check_read(ADDR_STAGING, 32'h5A5A_0000, '1, OKAY, "first read after AXI reset, with a bank read left at the core side");
      wait_switch_done(4 - round);
    end
    wait_blocks(2);

    // AXI reset alone at minimum length in mid-traffic; the stream runs on
    note("AXI reset alone");
    check_write(ADDR_STAGING, 32'h5A5A_0000, 4'hF, OKAY, "staging word");
    wait_output_beat(40);
    #(period_ps / 3);
    assert_axi_reset();
    wait_cycles(2 * AXI_RESET_CYCLES);
    #(period_ps / 3);
    release_axi_reset();
    check_read(ADDR_STAGING, 32'h5A5A_0000, '1, OKAY, "first read after AXI reset");
    check_read(ADDR_KERNEL_SELECT, 32'h0000_0303, '1, OKAY, "KERNEL_SELECT kept over AXI reset");
    wait_blocks(2);
    check_aligned('0);

    // Both together at minimum length
    note("both resets together");
    wait_output_beat(10);
    #(period_ps / 5);
    assert_core_reset();
    assert_axi_reset();
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ps / 5);
    release_core_reset();
    release_axi_reset();
    check_read(ADDR_ID, ID_VALUE, '1, OKAY, "first read after both resets");
    restore_after_core_reset(3, set);
    wait_blocks(3);
    check_aligned('0);

    // Sweep core reset over reads and writes between the clocks
    outcomes = "";
    for (int offset = 0; offset < 18; offset++) begin
      core_reset_in_transfer(offset, offset % 2 == 0, 1'b0, outcome);
      outcomes = {outcomes, outcome};
      check_read(ADDR_ID, ID_VALUE, '1, OKAY, "first read after core reset in a transfer");
    end
    note({"core reset over a transfer, by offset (O okay, S slverr): ", outcomes});
    slverr_seen = 1'b0;
    for (int index = 0; index < outcomes.len(); index++)
      slverr_seen |= outcomes[index] == "S";
    if (!slverr_seen)
      error("no access caught by core reset was answered with SLVERR");

    // Both resets over a transfer
    outcomes = "";
    for (int offset = 0; offset < 18; offset += 3) begin
      check_write(ADDR_STAGING, 32'h5A5A_0000 + offset, 4'hF, OKAY, "staging word");
      core_reset_in_transfer(offset, offset % 2 == 1, 1'b1, outcome);
      outcomes = {outcomes, outcome};
      check_read(ADDR_ID, ID_VALUE, '1, OKAY, "first read after both resets in a transfer");
    end
    note({"both resets over a transfer, by offset (- cut off): ", outcomes});
    restore_after_core_reset(3, set);
    wait_blocks(2);

    // Sweep AXI reset over a transfer
    outcomes = "";
    for (int offset = 0; offset < 18; offset++) begin
      check_write(ADDR_STAGING, 32'h5A5A_0000 + offset, 4'hF, OKAY, "staging word");
      axi_reset_in_transfer(offset, offset % 2 == 1, outcome);
      outcomes = {outcomes, outcome};
    end
    note({"AXI reset over a transfer, by offset (- cut off): ", outcomes});
    wait_blocks(2);
    check_aligned('0);
  endtask

  bit lane_parked_seen = 1'b0;

  task automatic pulse_lane_reset(int lane, int hold_cycles, int later_ps, longint release_cycle = -1);
    logic [31:0] status;
    longint limit;
    lane_mode[lane] = LANE_LEAVING;
    check_write(ADDR_CONTROL, 32'(1 << lane), 4'hF, OKAY, "LANE_RESET");
    if (release_cycle >= 0) begin
      if (cycle > release_cycle)
        error($sformatf("lane %0d reset release planned for cycle %0d, already at %0d", lane, release_cycle, cycle));
      wait_until_cycle(release_cycle);
    end
    if (hold_cycles > 0) begin
      wait_cycles(hold_cycles);
      read_status(status);
      if (status[4 + lane] || status[7:4] != (4'hF & ~(4'(1) << lane)))
        error($sformatf("STATUS %h with lane %0d held in reset", status, lane));
      check_read(ADDR_CONTROL, 32'(1 << lane), '1, OKAY, "CONTROL");
    end
    if (later_ps > 0) begin
      lane_offset_ps[lane] += later_ps;
      note($sformatf("lane %0d now %0d ps later", lane, later_ps));
    end
    check_write(ADDR_CONTROL, 32'h0, 4'hF, OKAY, "LANE_RESET release");

    // Watch STATUS until the lane runs again; it parks alone while the others run
    limit = cycle + 8 * BLOCK_PAIRS;
    do begin
      read_status(status);
      if ((status[7:4] & status[11:8]) != 0)
        error($sformatf("STATUS %h: a lane both running and parked", status));
      if ((status[7:4] | (4'(1) << lane)) != 4'hF)
        error($sformatf("STATUS %h: another lane stopped while lane %0d rejoined", status, lane));
      lane_parked_seen |= status[8 + lane];
      if (cycle > limit) begin
        error($sformatf("lane %0d did not rejoin: STATUS %h", lane, status));
        break;
      end
    end while (lane_mode[lane] != LANE_NORMAL || !status[4 + lane]);
    wait_blocks(2);
  endtask

  task automatic test_lane_reset();
    kernel_set set;
    longint index;
    logic [31:0] status;
    bit released;
    bit aligned;
    watchdog_cycles = 20000;
    set = random_set("lane reset");
    bring_up(2, set, 2 * period_ps / 5);
    wait_blocks(2);

    // Short pulse on one lane, then a held reset with the lane's data returning later
    note("lane 1 reset pulse");
    pulse_lane_reset(1, 0, 0);
    check_aligned('0);
    note("lane 3 held in reset, returning 3.6 UI later");
    pulse_lane_reset(3, 30, 18 * period_ps / 5);
    check_aligned('0);
    note("lane 0 held in reset");
    pulse_lane_reset(0, 80, 0);
    check_aligned('0);

    // Marker errors: a missing marker on lane 2, an extra one on lane 0
    index = block_at(cycle) + 2;
    missing_marker[index][2] = 1'b1;
    extra_marker[index + 1][0] = 30;
    note($sformatf("marker missing on lane 2 at stream block %0d, extra on lane 0 in block %0d", index, index + 1));
    wait_until_cycle(block_start_cycle(index + 2) + 2 * BLOCK_PAIRS);
    check_aligned(4'b0101);
    wait_blocks(1);
    check_aligned(4'b0101);
    pulse_lane_reset(2, 10, 0);
    check_aligned(4'b0001);
    pulse_lane_reset(0, 0, 0);
    check_aligned(4'b0000);
    if (!lane_parked_seen)
      error("STATUS never showed a rejoining lane parked");

    // Release lane 2 at several distances after its marker. A write side that kept running through the reset
    // would still hold that marker, and the lane would rejoin on it.
    for (int delay = 0; delay < 24; delay += 6) begin
      index = block_at(cycle) + 2;
      note($sformatf("lane 2 released %0d cycles after its marker of stream block %0d", delay, index));
      pulse_lane_reset(2, 0, 0, block_start_cycle(index) + lane_offset_ps[2] / period_ps + delay);
      check_aligned('0);
    end

    // Every lane in reset; the alignment starts over
    note("every lane reset");
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = LANE_LEAVING;
    epoch_may_end = 1'b1;
    check_write(ADDR_CONTROL, 32'hF, 4'hF, OKAY, "LANE_RESET on every lane");
    wait_cycles(40);
    read_status(status);
    if (status[STATUS_ALIGNED] || status[7:4] != 0)
      error($sformatf("STATUS %h with every lane in reset: expected not aligned, no lane running", status));
    check_write(ADDR_CONTROL, 32'h0, 4'hF, OKAY, "LANE_RESET release");
    watch_alignment(released, aligned);
    if (!aligned)
      error("STATUS.ALIGNED not set after every lane was reset");
    if (released)
      note("parked lanes were released and hunted again");
    wait_blocks(3);
    epoch_may_end = 1'b0;
    wait_blocks(2);
    check_aligned('0);

    // Core reset clears a marker error
    index = block_at(cycle) + 2;
    missing_marker[index][1] = 1'b1;
    wait_until_cycle(block_start_cycle(index + 1) + BLOCK_PAIRS);
    check_aligned(4'b0010);
    @(negedge core_clk);
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES);
    release_core_reset();
    restore_after_core_reset(2, set);
    wait_blocks(3);
    check_aligned('0);
    if (mixed_blocks == 0)
      note("no lane stopped inside a block");
  endtask

  // CLIP cases: kernel sets, blocks and the CLIP bits that each block sets, from tests/cases/clip
  localparam int CLIP_SETS = 3;
  localparam int CLIP_MAX_CASES = 64;
  localparam int CLIP_SLOT = 10;

  kernel_set clip_sets [CLIP_SETS];
  block_data clip_blocks [$];
  int clip_case_set [$];
  logic [7:0] clip_case_bits [$];
  block_data quiet_block;

  task automatic read_clip_cases();
    logic [32:0] words [CLIP_SETS * SET_WORDS + 8];
    logic [48:0] samples [CLIP_MAX_CASES * BLOCK_PAIRS + 8];
    logic [12:0] cases [CLIP_MAX_CASES + 8];
    block_data block;
    logic [7:0] bits;
    int count;

    // Read the files; a missing or short file leaves the marker bit set
    foreach (words[i])
      words[i] = {1'b1, 32'h0};
    foreach (samples[i])
      samples[i] = {1'b1, 48'h0};
    foreach (cases[i])
      cases[i] = {1'b1, 12'h0};
    $readmemh("tests/cases/clip/kernel_sets.hex", words);
    $readmemh("tests/cases/clip/samples.hex", samples);
    $readmemh("tests/cases/clip/cases.hex", cases);
    count = 0;
    foreach (words[i])
      count += !words[i][32];
    if (count != CLIP_SETS * SET_WORDS)
      error($sformatf("kernel_sets.hex holds %0d words, expected %0d", count, CLIP_SETS * SET_WORDS));
    count = 0;
    while (count < CLIP_MAX_CASES && !cases[count][12])
      count++;
    if (count == 0 || int'(cases[count][12]) == 0)
      error($sformatf("cases.hex holds no cases or more than %0d", CLIP_MAX_CASES));
    for (int index = 0; index < count * BLOCK_PAIRS + 8; index++)
      if (samples[index][48] != (index >= count * BLOCK_PAIRS)) begin
        error($sformatf("samples.hex does not hold %0d blocks for the %0d cases", count, count));
        break;
      end
    if (errors > 0)
      return;

    for (int set_index = 0; set_index < CLIP_SETS; set_index++) begin
      clip_sets[set_index] = new($sformatf("clip set %0d", set_index));
      for (int index = 0; index < SET_WORDS; index++)
        clip_sets[set_index].from_word(index, words[set_index * SET_WORDS + index][31:0]);
    end
    for (int number = 0; number < count; number++) begin
      block = new;
      for (int pair = 0; pair < BLOCK_PAIRS; pair++)
        for (int lane = 0; lane < LANES; lane++)
          block.pairs[lane][pair] = samples[number * BLOCK_PAIRS + pair][PAIR_BITS*lane +: PAIR_BITS];
      clip_blocks.push_back(block);
      clip_case_set.push_back(int'(cases[number][11:8]));
      clip_case_bits.push_back(cases[number][7:0]);
      if (int'(cases[number][11:8]) >= CLIP_SETS)
        error($sformatf("case %0d names kernel set %0d", number, cases[number][11:8]));
    end
    if (errors > 0)
      return;

    // Check the bench's reference against the model's bits first
    for (int number = 0; number < count; number++) begin
      bits = '0;
      for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++)
        bits |= clip_sets[clip_case_set[number]].clip_bits(clip_blocks[number], '1, beat);
      if (bits != clip_case_bits[number])
        error($sformatf("bench reference gives CLIP %h for case %0d, cases.hex has %h", bits, number,
                        clip_case_bits[number]));
    end
    note($sformatf("%0d CLIP cases read, the reference agrees with cases.hex", count));

    quiet_block = new;
    foreach (quiet_block.pairs[lane, pair])
      quiet_block.pairs[lane][pair] = '0;
  endtask

  // Fill the stream with zero samples from a block on
  function automatic void quiet_stream(longint first);
    for (longint index = first; index < MAX_BLOCKS; index++)
      blocks[index] = quiet_block;
  endfunction

  // Bring the design up with a CLIP set selected and a stream of zero samples
  task automatic clip_bring_up(int set_index);
    logic [1:0] response;
    longint index;
    randomize_lanes(4 * period_ps);
    power_on(24, 24);
    wait_cycles(6);
    expect_clip(8'h00, "CLIP after reset");
    for (int number = 0; number < CLIP_SETS; number++)
      load_set(CLIP_SLOT + number, clip_sets[number]);
    select_set(CLIP_SLOT + set_index, clip_sets[set_index], response);
    if (response != OKAY)
      error("KERNEL_SELECT refused");
    wait_switch_done(CLIP_SLOT + set_index);
    take_switch_on_quiet_stream();
    index = block_at(cycle) + 2;
    quiet_stream(index);
    start_stream(index);
    clip_logging = 1'b1;
    wait_blocks(3);
    check_aligned('0);
    expect_clip(8'h00, "CLIP after blocks of zero samples");
  endtask

  // Writes that must change nothing, then each bit cleared alone
  task automatic clip_register_checks();
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint answered;
    logic [7:0] remaining;
    int order [8];
    int pick;
    int swap;

    note("CLIP writes that change nothing");
    clip_clear(32'h0, "CLIP write of zero");
    expect_clip(8'hFF, "CLIP after a write of zero");
    clip_clear(CLIP_RESERVED, "CLIP write of the reserved bits");
    expect_clip(8'hFF, "CLIP after a write of the reserved bits");
    for (int strobe = 0; strobe < 15; strobe++) begin
      timed_access(1'b1, ADDR_CLIP, 32'hFF, 4'(strobe), data, response, accepted, answered);
      if (response != SLVERR)
        error($sformatf("CLIP write with strobe %h answered %0d, expected SLVERR", strobe, response));
    end
    expect_clip(8'hFF, "CLIP after writes with partial strobes");

    // The word after CLIP is unmapped
    timed_access(1'b0, ADDR_CLIP + 16'h4, '0, 4'h0, data, response, accepted, answered);
    if (response != DECERR)
      error($sformatf("read of %h answered %0d, expected DECERR", ADDR_CLIP + 16'h4, response));
    timed_access(1'b1, ADDR_CLIP + 16'h4, 32'hFF, 4'hF, data, response, accepted, answered);
    if (response != DECERR)
      error($sformatf("write to %h answered %0d, expected DECERR", ADDR_CLIP + 16'h4, response));
    timed_access(1'b1, ADDR_CLIP + 16'h4, 32'hFF, 4'h3, data, response, accepted, answered);
    if (response != DECERR)
      error($sformatf("write with a partial strobe to %h answered %0d, expected DECERR", ADDR_CLIP + 16'h4, response));
    timed_access(1'b0, ADDR_CLIP + 16'h3, '0, 4'h0, data, response, accepted, answered);
    if (response != OKAY || data != 32'hFF)
      error($sformatf("CLIP read with address bits 1:0 set gave %h (%0d), expected ff", data, response));
    expect_clip(8'hFF, "CLIP after accesses to the unmapped word");

    // Clear the bits one at a time, in a random order
    foreach (order[i])
      order[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick = rand_range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    remaining = 8'hFF;
    foreach (order[i]) begin
      clip_clear(32'(1) << order[i], $sformatf("clear of CLIP bit %0d alone", order[i]));
      remaining[order[i]] = 1'b0;
      expect_clip(remaining, $sformatf("CLIP after the clear of bit %0d", order[i]));
    end
    note("each CLIP bit cleared alone");
  endtask

  task automatic test_clip();
    logic [1:0] response;
    logic [7:0] bits;
    longint index;
    int current;
    int full_cases;
    watchdog_cycles = 30000;
    read_clip_cases();
    if (errors > 0)
      return;
    current = clip_case_set[0];
    clip_bring_up(current);

    // Each case block after zero samples; read the bits it set, then clear them
    full_cases = 0;
    foreach (clip_blocks[number]) begin
      if (clip_case_set[number] != current) begin
        current = clip_case_set[number];
        select_set(CLIP_SLOT + current, clip_sets[current], response);
        if (response != OKAY)
          error("KERNEL_SELECT refused");
        wait_switch_done(CLIP_SLOT + current);
        take_switch_on_quiet_stream();
      end
      index = block_at(cycle) + 2;
      blocks[index] = clip_blocks[number];
      wait_block_logged(index);
      clip_read($sformatf("case %0d", number), bits);
      if (bits != clip_case_bits[number])
        error($sformatf("case %0d (set %0d, stream block %0d): CLIP reads %h, cases.hex has %h", number, current,
                        index, bits, clip_case_bits[number]));
      if (clip_case_bits[number] == 8'hFF && full_cases == 0) begin
        clip_register_checks();
        full_cases++;
      end else if (clip_case_bits[number] == 8'hFF) begin
        // AXI reset alone keeps the bits, core reset clears them
        note("AXI reset with every CLIP bit set");
        assert_axi_reset();
        wait_cycles(2 * AXI_RESET_CYCLES);
        release_axi_reset();
        expect_clip(8'hFF, "CLIP after AXI reset");
        note("core reset with every CLIP bit set");
        clip_core_reset("core reset");
        expect_clip(8'h00, "CLIP after core reset");
        full_cases++;
      end else if (clip_case_bits[number] != 0) begin
        clip_clear({rand32() & CLIP_RESERVED} | 32'(clip_case_bits[number]), $sformatf("clear after case %0d", number));
        if (number % 4 == 0)
          expect_clip(8'h00, $sformatf("CLIP after the clear of case %0d", number));
      end
      note($sformatf("case %0d (set %0d): CLIP %h", number, current, bits));
    end
    if (full_cases < 2)
      error("cases.hex has fewer than two cases that set every CLIP bit");
    wait_blocks(3);
    expect_clip(8'h00, "CLIP after core reset and a new alignment");
    check_clip_events();
  endtask

  // A block of zero samples but one full-scale activation of component 0 (set 0) in the earlier sample of a beat
  function automatic block_data lone_block(int beat);
    block_data block;
    block = new;
    foreach (block.pairs[lane, pair])
      block.pairs[lane][pair] = '0;
    block.pairs[0][beat][SAMPLE_BITS-1:0] = 6'h20;
    return block;
  endfunction

  localparam int SWEEP_ACCESS_BEAT = 24;
  localparam int SWEEP_BEATS = 14;

  // A read or a clear presented at one beat of the block, across a lone full-scale beat; returns the beat's cycle
  // less the edge that took the address, and whether the read saw the bit or the bit outlived the clear
  task automatic sweep_trial(bit write, int beat, output int offset, output bit outcome);
    logic [7:0] bits;
    longint index;
    index = block_at(cycle) + 2;
    blocks[index] = lone_block(beat);
    wait_until_cycle(beat_cycle(index, SWEEP_ACCESS_BEAT));
    if (write)
      clip_clear(32'h10, $sformatf("clear across the full-scale beat %0d", beat));
    else
      clip_read($sformatf("read across the full-scale beat %0d", beat), bits);
    offset = int'(beat_cycle(index, beat) - clip_events[$].accepted);
    wait_block_logged(index);
    if (write)
      clip_read($sformatf("read after the clear across beat %0d", beat), bits);
    if (clip_block_bits[index] != 8'h10)
      error($sformatf("lone block %0d sets CLIP %h in the reference, expected 10", index, clip_block_bits[index]));
    outcome = bits[4];
    clip_clear(32'hFF, "clear after the trial");
  endtask

  // A read sees a beat loaded up to its edge 1, and a clear keeps a beat loaded from its edge 2, the edge at which it
  // clears. So each lone beat is either seen by a read or kept over a clear accepted at the same edge, never both
  // and never neither.
  task automatic clip_sweep();
    int offset;
    bit outcome;
    bit seen [int];
    bit kept [int];
    string text;
    int first_offset;
    int last_offset;
    note("sweep of a read and a clear across a lone full-scale beat");
    for (int write = 0; write < 2; write++)
      for (int beat = SWEEP_ACCESS_BEAT; beat < SWEEP_ACCESS_BEAT + SWEEP_BEATS; beat++) begin
        sweep_trial(write[0], beat, offset, outcome);
        if (write)
          kept[offset] = outcome;
        else
          seen[offset] = outcome;
      end
    text = "";
    first_offset = 1000;
    last_offset = -1000;
    foreach (seen[offset]) begin
      if (!kept.exists(offset)) begin
        error($sformatf("sweep: the clear never met offset %0d", offset));
        continue;
      end
      text = {text, $sformatf(" %0d:%0d%0d", offset, seen[offset], kept[offset])};
      if (seen[offset] != (offset <= CLIP_READ_EDGE))
        error($sformatf("sweep: a read %s a full-scale beat loaded at its edge %0d", seen[offset] ? "saw" : "missed",
                        offset));
      if (kept[offset] != (offset >= CLIP_CLEAR_EDGE))
        error($sformatf("sweep: a clear %s a full-scale beat loaded at its edge %0d", kept[offset] ? "kept" : "cleared",
                        offset));
      if (seen[offset] == kept[offset])
        error($sformatf("sweep: a full-scale beat at edge %0d of the access is %s", offset,
                        seen[offset] ? "both seen by the read and kept over the clear"
                                     : "neither seen by the read nor kept over the clear"));
      if (seen[offset] && offset > last_offset)
        last_offset = offset;
      if (!seen[offset] && offset < first_offset)
        first_offset = offset;
    end
    note({"sweep, edge of the beat from the accepting edge:read saw it, clear kept it", text});
    if (last_offset == -1000 || first_offset == 1000)
      error("sweep: the reads did not cross the full-scale beat");
    else if (last_offset > first_offset)
      error("sweep: a read saw a beat that came after one it missed");
  endtask

  task automatic test_clip_traffic();
    kernel_set traffic_sets [2];
    logic [1:0] response;
    logic [31:0] data;
    logic [7:0] bits;
    longint index;
    longint last_index;
    int action;
    int reads;
    int clears;
    bit switched;
    watchdog_cycles = 30000;
    read_clip_cases();
    if (errors > 0)
      return;
    clip_bring_up(0);
    clip_sweep();

    // Loud blocks with random sets among blocks of zero samples and lone beats
    note("reads and clears in mid-traffic");
    for (int number = 0; number < 2; number++) begin
      traffic_sets[number] = random_set($sformatf("clip traffic %0d", number));
      load_set(13 + number, traffic_sets[number]);
    end
    select_set(13, traffic_sets[0], response);
    wait_switch_done(13);
    take_switch_on_quiet_stream();
    index = block_at(cycle) + 2;
    last_index = index + 24;
    for (longint stream_index = index; stream_index < last_index; stream_index++) begin
      action = rand_range(0, 3);
      if (action < 2) begin
        blocks[stream_index] = new;
        blocks[stream_index].fill_random(block_key ^ (stream_index * 64'h1000_0001));
      end else if (action == 2) begin
        blocks[stream_index] = clip_blocks[rand_range(0, clip_blocks.size() - 1)];
      end
    end
    switched = 1'b0;
    reads = 0;
    clears = 0;
    while (clip_last_block < last_index - 8) begin
      wait_cycles(rand_range(0, 40));
      action = rand_range(0, 9);
      if (action < 5) begin
        clip_read("read in mid-traffic", bits);
        reads++;
      end else if (action < 8) begin
        clip_clear(rand32(), "clear in mid-traffic");
        clears++;
      end else
        read_status(data);
      if (clip_last_block >= index + 8 && !switched) begin
        select_set(14, traffic_sets[1], response);
        if (response != OKAY)
          error("KERNEL_SELECT refused");
        switched = 1'b1;
      end
    end
    wait_switch_done(14);
    note($sformatf("%0d reads and %0d clears of CLIP in mid-traffic", reads, clears));

    // AXI reset alone keeps the bits
    note("AXI reset in mid-traffic");
    clip_read("read before AXI reset", bits);
    assert_axi_reset();
    wait_cycles(2 * AXI_RESET_CYCLES);
    release_axi_reset();
    clip_read("read after AXI reset", bits);

    // Core reset in a loud block clears every bit
    note("core reset in mid-traffic");
    wait_output_beat(30);
    clip_read("read before core reset", bits);
    if (bits == 0)
      note("no CLIP bit set before the core reset");
    clip_core_reset("core reset in mid-traffic");
    expect_clip(8'h00, "CLIP after core reset in mid-traffic");
    for (longint stream_index = block_at(cycle) + 2; stream_index < block_at(cycle) + 8; stream_index++) begin
      blocks[stream_index] = new;
      blocks[stream_index].fill_random(block_key ^ (stream_index * 64'h1000_0001));
    end
    restore_after_core_reset(14, traffic_sets[1]);
    wait_blocks(3);
    check_aligned('0);
    clip_read("read after the stream restarts", bits);
    wait_blocks(2);
    check_clip_events();
  endtask

  // TRIGGER_MISSED

  // Edges from the one that accepts a RELEASE to the one at which FROZEN falls, and from the edge after which
  // fec_trigger rises to the one at which the ring's flag takes the event
  localparam int RELEASE_CLEAR_EDGE = 3;
  localparam int TRIGGER_FLAG_EDGE = 2;
  localparam int ARM_BEAT = 2;
  localparam int LAST_BEAT = BLOCK_PAIRS - 1;

  task automatic pulse_trigger();
    fec_trigger = 1'b1;
    @(negedge core_clk);
    fec_trigger = 1'b0;
  endtask

  // Pulse fec_trigger from the negedge of a given cycle, which must still be ahead
  task automatic pulse_trigger_at(longint target, string what);
    if (cycle > target)
      error($sformatf("%s: the pulse for cycle %0d comes at cycle %0d", what, target, cycle));
    wait_until_cycle(target);
    pulse_trigger();
  endtask

  // Read the register that holds TRIGGER_MISSED and check the flag, ARMED and FROZEN
  task automatic expect_trigger_missed(bit flag, bit armed, bit frozen, string what);
    logic [31:0] data;
    logic [1:0] response;
    bit got_flag;
    bit got_armed;
    bit got_frozen;
    read_reg(TRIGGER_MISSED_ADDRESS, data, response, what);
    got_flag = data[TRIGGER_MISSED_BIT];
    got_armed = armed_field(TRIGGER_MISSED_ADDRESS, data);
    got_frozen = frozen_field(TRIGGER_MISSED_ADDRESS, data);
    if (response != OKAY)
      error($sformatf("%s: read of %h answered %0d", what, TRIGGER_MISSED_ADDRESS, response));
    else if (got_flag != flag || got_armed != armed || got_frozen != frozen)
      error($sformatf("%s: TRIGGER_MISSED %0d, ARMED %0d, FROZEN %0d; expected %0d, %0d, %0d", what, got_flag,
                      got_armed, got_frozen, flag, armed, frozen));
    note($sformatf("%s: TRIGGER_MISSED %0d, ARMED %0d, FROZEN %0d", what, got_flag, got_armed, got_frozen));
  endtask

  task automatic wait_frozen(string what);
    logic [31:0] control;
    logic [1:0] response;
    longint limit;
    limit = cycle + 2 * BLOCK_PAIRS;
    do begin
      read_reg(ADDR_HISTORY_CONTROL, control, response, what);
      if (cycle > limit) begin
        error($sformatf("%s: not frozen, HISTORY_CONTROL %h", what, control));
        break;
      end
    end while (!control[HISTORY_CONTROL_FROZEN]);
  endtask

  // Arm the ring at ARM_BEAT of a block that it records; returns the cycle in which beat 0 of that block is out
  task automatic arm_ring(output longint beat_zero);
    wait_blocks(1);
    wait_output_beat(ARM_BEAT);
    beat_zero = cycle - ARM_BEAT;
    pulse_trigger();
  endtask

  task automatic release_ring(string what);
    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, what);
  endtask

  // RELEASE with an event on the edge at which it clears. The pulse starts from the accepting edge, seen at the
  // sample point before it.
  task automatic release_beside_event();
    longint accepted;
    fork
      release_ring("RELEASE beside an event");
      begin
        do
          @(negedge core_clk);
        while (!(axi_clk === 1'b0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        accepted = cycle + 1;
        pulse_trigger_at(accepted + RELEASE_CLEAR_EDGE - TRIGGER_FLAG_EDGE, "event on the clearing edge");
`ifdef PEQ_TB_PROBES
        if (!(dut.u_history.release_req && dut.u_history.trigger_event))
          error("the event and RELEASE's clear did not meet on one edge");
`endif
        note($sformatf("RELEASE accepted at edge %0d, event on its clearing edge %0d", accepted,
                       accepted + RELEASE_CLEAR_EDGE));
      end
    join
  endtask

`ifdef PEQ_TB_PROBES
  // The flag is 1 only while FROZEN is 1, in every cycle. A register read can't reach the cycle after a clear, so
  // the clears of RELEASE and core reset are seen here alone.
  int missed_probe_cycles = 0;

  always @(negedge core_clk) begin
    if (monitor_on && dut.u_history.trigger_missed) begin
      missed_probe_cycles++;
      if (!dut.u_history.frozen)
        error($sformatf("TRIGGER_MISSED of the ring set in cycle %0d, with FROZEN clear", cycle));
    end
  end
`endif

  task automatic test_trigger_missed();
    kernel_set set;
    logic [7:0] bits;
    longint beat_zero;
    watchdog_cycles = 20000;
    // Shift less than a random set does, so that outputs reach full scale and set CLIP bits
    set = random_set("trigger missed");
    set.out_shift = 5;
    bring_up(5, set, 4 * period_ps);
    clip_logging = 1'b1;
    clip_clear(32'hFF, "CLIP clear before the triggers");

    // Trigger held high from beat 12 until after the freeze
    note("trigger held high across the freeze edge");
    wait_output_beat(12);
    fec_trigger = 1'b1;
    wait_frozen("freeze with the trigger held high");
    wait_cycles(4);
    expect_trigger_missed(1'b0, 1'b0, 1'b1, "trigger held high across the freeze edge");
    fec_trigger = 1'b0;
    wait_cycles(4);
    expect_trigger_missed(1'b0, 1'b0, 1'b1, "held trigger dropped");

    // Events while frozen, and AXI reset alone
    pulse_trigger();
    wait_cycles(4);
    expect_trigger_missed(1'b1, 1'b0, 1'b1, "event while FROZEN");
    pulse_trigger();
    wait_cycles(4);
    expect_trigger_missed(1'b1, 1'b0, 1'b1, "second event while FROZEN");
    assert_axi_reset();
    wait_cycles(2 * AXI_RESET_CYCLES);
    release_axi_reset();
    expect_trigger_missed(1'b1, 1'b0, 1'b1, "after AXI reset alone");

    // Traffic, latency and CLIP with the flag set
    note("traffic with TRIGGER_MISSED set");
    clip_read("CLIP with TRIGGER_MISSED set", bits);
    wait_blocks(2);
    clip_clear(32'hFF, "CLIP clear with TRIGGER_MISSED set");
    wait_blocks(2);
    check_aligned('0);
    clip_read("CLIP after blocks with TRIGGER_MISSED set", bits);
    expect_trigger_missed(1'b1, 1'b0, 1'b1, "after four blocks of traffic");

    release_ring("RELEASE while FROZEN");
    expect_trigger_missed(1'b0, 1'b0, 1'b0, "RELEASE while FROZEN");

    // Events and RELEASE while armed
    note("event and RELEASE while ARMED");
    arm_ring(beat_zero);
    pulse_trigger_at(beat_zero + 7, "event while ARMED");
    expect_trigger_missed(1'b0, 1'b1, 1'b0, "event while ARMED");
    release_ring("RELEASE while ARMED");
    expect_trigger_missed(1'b0, 1'b1, 1'b0, "RELEASE while ARMED");
    wait_frozen("freeze after RELEASE while ARMED");
    expect_trigger_missed(1'b0, 1'b0, 1'b1, "frozen after the event and RELEASE while ARMED");

    // The clear wins over an event on its edge
    release_beside_event();
    expect_trigger_missed(1'b0, 1'b0, 1'b0, "event on the clearing edge");

    // Events on either side of the freeze edge, which follows the cycle with the last beat out. The ring samples a
    // pulse from the last beat's negedge in its first frozen cycle, and one a cycle earlier in its last armed cycle.
    note("events at the freeze edge");
    arm_ring(beat_zero);
    pulse_trigger_at(beat_zero + LAST_BEAT - 1, "event in the last cycle before the freeze");
`ifdef PEQ_TB_PROBES
    if (!(dut.u_history.trigger_event && !dut.u_history.frozen))
      error("the event before the freeze edge did not come while the ring was still armed");
`endif
    wait_frozen("freeze after an event in its last armed cycle");
    expect_trigger_missed(1'b0, 1'b0, 1'b1, "event in the last cycle before the freeze edge");
    release_ring("RELEASE");
    arm_ring(beat_zero);
    pulse_trigger_at(beat_zero + LAST_BEAT, "event in the first frozen cycle");
`ifdef PEQ_TB_PROBES
    if (!(dut.u_history.trigger_event && dut.u_history.frozen))
      error("the event after the freeze edge did not come while the ring was frozen");
`endif
    wait_frozen("freeze with an event in its first cycle");
    expect_trigger_missed(1'b1, 1'b0, 1'b1, "event in the first cycle after the freeze edge");

    // Core reset clears the flag
    note("core reset with TRIGGER_MISSED set");
    clip_core_reset("core reset with TRIGGER_MISSED set");
    expect_trigger_missed(1'b0, 1'b0, 1'b0, "after core reset");
    restore_after_core_reset(5, set);
    wait_blocks(3);
    check_aligned('0);
    expect_trigger_missed(1'b0, 1'b0, 1'b0, "after the new alignment");
    clip_read("CLIP after the new alignment", bits);
    check_clip_events();
`ifdef PEQ_TB_PROBES
    note($sformatf("TRIGGER_MISSED of the ring set in %0d cycles, each with FROZEN set", missed_probe_cycles));
`endif
  endtask

  // Run selection

  initial begin
    real period_ns;
    int seed;
    period_ns = 0.8889;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    half_ps = period_ps / 2;
    rng_state = 64'h5EED_0000_0000_0000 ^ longint'(seed) ^ (longint'(test_name.len()) << 32);
    block_key = mix64(rng_state ^ 64'h1);
    idle_key = mix64(rng_state ^ 64'h2);
    for (int index = 0; index < MAX_BLOCKS; index++) begin
      missing_marker[index] = '0;
      for (int lane = 0; lane < LANES; lane++)
        extra_marker[index][lane] = 0;
    end
    foreach (bank_model[row])
      bank_model[row] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset_ps[lane] = 0;
      lane_parity[lane] = 1'b0;
      lane_mode[lane] = LANE_NORMAL;
    end
    kernels_reset();
    note($sformatf("seed %0d, core_clk period %0d ps", seed, period_ps));

    fork
      run_clocks();
    join_none
    clocks_running = 1'b1;
    axi_monitor_on = 1'b1;

    case (test_name)
      "workload":   test_workload();
      "golden":     test_golden();
      "align":      test_align();
      "switch":     test_switch();
      "freeze":     test_freeze();
      "axi":        test_axi();
      "resets":     test_resets();
      "lane_reset": test_lane_reset();
      "clip":       test_clip();
      "clip_traffic": test_clip_traffic();
      "trigger_missed": test_trigger_missed();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
