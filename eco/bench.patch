diff -ruN a/model/peq_model.py b/model/peq_model.py
--- a/model/peq_model.py	2026-12-24 23:58:38.399048423 +0000
+++ b/model/peq_model.py	2026-12-24 23:59:50.264893410 +0000
@@ -48,12 +48,17 @@
     "KERNEL_SELECT": 0x000C,
     "HISTORY_CONTROL": 0x0010,
     "BANK_COMMIT": 0x0014,
+    "CLIP": 0x0018,
 }
 ID_VALUE = 0x5045_5131
 STAGING_BASE = 0x0020
 KERNEL_BANK_BASE = 0x1000
 HISTORY_BASE = 0x4000
 
+# CLIP fields
+CLIP_OUTPUT_BIT = 0
+CLIP_ACTIVATION_BIT = 4
+
 
 # Two's complement arithmetic
 
@@ -324,8 +329,8 @@
     return [check_signed(total, LAYER_TWO_BITS, "layer-two sum") for total in sums]
 
 
-def equalize_block(samples, kernel_set, previous=None):
-    """Outputs o[n] = (X re, X im, Y re, Y im) of one block from [lane][sample]"""
+def layer_one(samples, kernel_set, previous=None):
+    """Activations q[n] = (q_0, q_1, q_2, q_3) of one block from [lane][sample]"""
     if len(samples) != LANES:
         raise ValueError("a block needs four lanes")
     for lane in samples:
@@ -336,17 +341,27 @@
     partial = [lane_partial_sums(samples[lane], kernel_set.weights[lane], previous[lane])
                for lane in range(LANES)]
 
-    outputs = []
+    activations = []
     for n in range(len(samples[0])):
-        activations = []
+        levels = []
         for kernel in range(KERNELS):
             total = sum(partial[lane][kernel][n] for lane in range(LANES))
             check_signed(total, LANE_SUM_BITS, "four-lane sum")
             relu = leaky_relu(total, kernel_set.activation_shift)
-            activations.append(sat(rnd(relu, kernel_set.requant_shift), ACTIVATION_BITS))
-        outputs.append(tuple(sat(rnd(total, kernel_set.output_shift), OUTPUT_BITS)
-                             for total in layer_two(activations, kernel_set)))
-    return outputs
+            levels.append(sat(rnd(relu, kernel_set.requant_shift), ACTIVATION_BITS))
+        activations.append(tuple(levels))
+    return activations
+
+
+def layer_two_outputs(activations, kernel_set):
+    return tuple(sat(rnd(total, kernel_set.output_shift), OUTPUT_BITS)
+                 for total in layer_two(activations, kernel_set))
+
+
+def equalize_block(samples, kernel_set, previous=None):
+    """Outputs o[n] = (X re, X im, Y re, Y im) of one block from [lane][sample]"""
+    return [layer_two_outputs(levels, kernel_set)
+            for levels in layer_one(samples, kernel_set, previous)]
 
 
 def block_beats(outputs):
@@ -360,6 +375,49 @@
     return beats
 
 
+def full_scale(value, bits):
+    return value in signed_range(bits)
+
+
+def beat_clip(activations, outputs):
+    """CLIP bits that one sent beat sets, from the activations and outputs of its two samples"""
+    flags = 0
+    for component in range(KERNELS):
+        if any(full_scale(sample[component], OUTPUT_BITS) for sample in outputs):
+            flags |= 1 << (CLIP_OUTPUT_BIT + component)
+        if any(full_scale(sample[component], ACTIVATION_BITS) for sample in activations):
+            flags |= 1 << (CLIP_ACTIVATION_BIT + component)
+    return flags
+
+
+def block_clip(samples, kernel_set, previous=None):
+    """CLIP bits of each beat of one block; beats 0 to 3 are not sent and set none"""
+    activations = layer_one(samples, kernel_set, previous)
+    flags = []
+    for beat in range(len(activations) // 2):
+        pair = activations[2 * beat:2 * beat + 2]
+        if beat < DROP_BEATS:
+            flags.append(0)
+        else:
+            flags.append(beat_clip(pair, [layer_two_outputs(levels, kernel_set) for levels in pair]))
+    return flags
+
+
+def stream_clip(blocks, kernel_sets):
+    """CLIP bits that each of consecutive blocks sets, the OR over its sent beats"""
+    if isinstance(kernel_sets, KernelSet):
+        kernel_sets = [kernel_sets] * len(blocks)
+    previous = None
+    result = []
+    for samples, kernel_set in zip(blocks, kernel_sets, strict=True):
+        flags = 0
+        for beat_flags in block_clip(samples, kernel_set, previous):
+            flags |= beat_flags
+        result.append(flags)
+        previous = [lane[-(MAX_TAPS - 1):] for lane in samples]
+    return result
+
+
 def equalize_stream(blocks, kernel_sets):
     """Beats of consecutive blocks; kernel_sets is one set or one per block"""
     if isinstance(kernel_sets, KernelSet):
@@ -481,6 +539,18 @@
             print(f"{data:020x}")
 
 
+def command_clip(arguments):
+    words = read_hex(arguments.kernel_set)
+    kernel_set = KernelSet.from_words(words, taps_from_words(len(words)))
+    lines = read_hex(arguments.samples)
+    if not lines or len(lines) % BLOCK_PAIRS:
+        raise ValueError(f"{len(lines)} input words is not a whole number of blocks")
+    blocks = [lines_to_samples(lines[start:start + BLOCK_PAIRS])
+              for start in range(0, len(lines), BLOCK_PAIRS)]
+    for index, flags in enumerate(stream_clip(blocks, kernel_set)):
+        print(f"block {index}: CLIP {flags:02x}")
+
+
 def command_set_map(arguments):
     print("word  row  column  address")
     for word in range(set_words(arguments.taps)):
@@ -506,6 +576,11 @@
     run.add_argument("-o", "--output")
     run.set_defaults(handler=command_run)
 
+    clip = commands.add_parser("clip", help="CLIP bits that each block sets, from hex files")
+    clip.add_argument("kernel_set")
+    clip.add_argument("samples")
+    clip.set_defaults(handler=command_clip)
+
     set_map = commands.add_parser("set-map", help="bank row, column and address of each set word")
     set_map.add_argument("--taps", type=int, default=5)
     set_map.add_argument("--set", type=int, default=0)
diff -ruN a/tb/peq_ref_pkg.sv b/tb/peq_ref_pkg.sv
--- a/tb/peq_ref_pkg.sv	2026-12-24 23:58:38.398652771 +0000
+++ b/tb/peq_ref_pkg.sv	2026-12-25 00:00:33.881259279 +0000
@@ -199,34 +199,36 @@
       layer_two[6] = gain;
     endfunction
 
+    // Requantized activation q_k of one sample with the lanes in lanes_on
+    function int activation_level(block_data block, logic [LANES-1:0] lanes_on, int sample_index, int kernel);
+      int lane_sum;
+      int four_lane_sum;
+
+      // Layer one, leaky ReLU and requantization
+      four_lane_sum = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (!lanes_on[lane])
+          continue;
+        lane_sum = 0;
+        for (int tap = 0; tap < TAPS; tap++)
+          if (sample_index - tap >= 0)
+            lane_sum += weight[lane][kernel][tap] * block.sample(lane, sample_index - tap);
+        four_lane_sum += rnd(lane_sum, 2);
+      end
+      if (four_lane_sum < 0)
+        four_lane_sum = four_lane_sum >>> act_shift;
+      return sat(rnd(four_lane_sum, requant_shift), ACT_BITS);
+    endfunction
+
     // Reference output of one beat (samples 2p and 2p+1) with the lanes in lanes_on
     function logic [BEAT_BITS-1:0] beat(block_data block, logic [LANES-1:0] lanes_on, int index);
       logic [BEAT_BITS-1:0] result;
       int activation [KERNELS];
       int sums [4];
-      int lane_sum;
-      int four_lane_sum;
-      int sample_index;
       result = '0;
       for (int half = 0; half < 2; half++) begin
-        sample_index = 2 * index + half;
-
-        // Layer one, leaky ReLU and requantization
-        for (int kernel = 0; kernel < KERNELS; kernel++) begin
-          four_lane_sum = 0;
-          for (int lane = 0; lane < LANES; lane++) begin
-            if (!lanes_on[lane])
-              continue;
-            lane_sum = 0;
-            for (int tap = 0; tap < TAPS; tap++)
-              if (sample_index - tap >= 0)
-                lane_sum += weight[lane][kernel][tap] * block.sample(lane, sample_index - tap);
-            four_lane_sum += rnd(lane_sum, 2);
-          end
-          if (four_lane_sum < 0)
-            four_lane_sum = four_lane_sum >>> act_shift;
-          activation[kernel] = sat(rnd(four_lane_sum, requant_shift), ACT_BITS);
-        end
+        for (int kernel = 0; kernel < KERNELS; kernel++)
+          activation[kernel] = activation_level(block, lanes_on, 2 * index + half, kernel);
 
         // Layer two and output
         sums[0] = layer_two[0] * activation[0] - layer_two[1] * activation[1]
@@ -242,6 +244,26 @@
       end
       return result;
     endfunction
+
+    // CLIP bits that a sent beat sets: [3:0] an output at full scale, [7:4] an activation at full scale
+    function logic [7:0] clip_bits(block_data block, logic [LANES-1:0] lanes_on, int index);
+      logic [BEAT_BITS-1:0] outputs;
+      logic [7:0] bits;
+      int level;
+      int output_value;
+      outputs = beat(block, lanes_on, index);
+      bits = '0;
+      for (int half = 0; half < 2; half++)
+        for (int component = 0; component < KERNELS; component++) begin
+          output_value = sign_extend(int'(outputs[40*half + 10*component +: 10]), OUT_BITS);
+          if (output_value == (1 << (OUT_BITS - 1)) - 1 || output_value == -(1 << (OUT_BITS - 1)))
+            bits[component] = 1'b1;
+          level = activation_level(block, lanes_on, 2 * index + half, component);
+          if (level == (1 << (ACT_BITS - 1)) - 1 || level == -(1 << (ACT_BITS - 1)))
+            bits[4 + component] = 1'b1;
+        end
+      return bits;
+    endfunction
   endclass
 
 endpackage
diff -ruN a/tb/peq_tb.sv b/tb/peq_tb.sv
--- a/tb/peq_tb.sv	2026-12-24 23:58:38.398714908 +0000
+++ b/tb/peq_tb.sv	2026-12-25 00:16:29.235316618 +0000
@@ -15,6 +15,7 @@
   localparam logic [15:0] ADDR_KERNEL_SELECT = 16'h000C;
   localparam logic [15:0] ADDR_HISTORY_CONTROL = 16'h0010;
   localparam logic [15:0] ADDR_BANK_COMMIT = 16'h0014;
+  localparam logic [15:0] ADDR_CLIP = 16'h0018;
   localparam logic [15:0] ADDR_STAGING = 16'h0020;
   localparam logic [15:0] ADDR_KERNEL_BANK = 16'h1000;
   localparam logic [15:0] ADDR_HISTORY = 16'h4000;
@@ -33,6 +34,7 @@
   localparam logic [31:0] STATUS_RESERVED = 32'hFFF0_000E;
   localparam logic [31:0] SELECT_RESERVED = 32'hFFFF_F0F0;
   localparam logic [31:0] HISTORY_CONTROL_RESERVED = 32'hFFFF_FF0C;
+  localparam logic [31:0] CLIP_RESERVED = 32'hFFFF_FF00;
 
   // Stream and pipeline constants
   localparam int LANE_BASE_CYCLE = 40;
@@ -515,6 +517,7 @@
           candidates.push_back(index);
     end
     if (candidates.size() == 0) begin
+      clip_gap(block_first_cycle, block_first_cycle + KEPT_BEATS - 1);
       error($sformatf("out_valid at cycle %0d with no data block sent", block_first_cycle));
       return;
     end
@@ -576,6 +579,7 @@
 
     // Lanes stopping together leave one block that no single mask explains
     if (!found && epoch_may_end && restart_unchecked < 2) begin
+      clip_gap(block_first_cycle, block_first_cycle + KEPT_BEATS - 1);
       restart_unchecked++;
       note($sformatf("output block at cycle %0d left unchecked while every lane stops", block_first_cycle));
       if (next_block >= 0)
@@ -584,6 +588,7 @@
     end
 
     if (!found) begin
+      clip_gap(block_first_cycle, block_first_cycle + KEPT_BEATS - 1);
       best_version = version_current;
       for (int version = version_current + 1; version < version_set.size(); version++)
         if (version_state[version] != VERSION_DROPPED) begin
@@ -668,6 +673,9 @@
       golden_checked++;
     end
 
+    if (clip_logging)
+      log_clip(found_block, found_version, found_mask);
+
     if (keep_log) begin
       record = new;
       record.index = ambiguous ? -1 : found_block;
@@ -689,6 +697,8 @@
       error($sformatf("out_data %h while out_valid is low%s", out_data,
                       core_in_reset ? $sformatf(" (%0d cycles after core_rst_n fell)", cycle - core_reset_cycle) : ""));
     if (core_in_reset) begin
+      if (in_block)
+        clip_gap(block_first_cycle, cycle);
       in_block = 1'b0;
       if (out_valid && cycle - core_reset_cycle > RESET_SETTLE)
         error("out_valid high during core reset");
@@ -848,6 +858,249 @@
     while (((cycle - last_first_cycle + DROP_BEATS) % BLOCK_PAIRS) != beat);
   endtask
 
+  // CLIP register
+
+  localparam int CLIP_READ = 0;
+  localparam int CLIP_CLEAR = 1;
+  localparam int CLIP_RESET = 2;
+
+  // Full-scale beats by the cycle in which they are on out_data, from the reference of each matched block
+  bit clip_logging = 1'b0;
+  longint clip_set_cycles [8][$];
+  longint clip_gaps [$][2];
+  logic [7:0] clip_block_bits [longint];
+  longint clip_last_block = -1;
+
+  // Accesses to CLIP and core resets, in order. Counting edges from the one that accepts an access (edge 0), a read
+  // returns the beats loaded up to edge 1 and a write clears at edge 2 (interface document, CLIP register).
+  localparam int CLIP_READ_EDGE = 1;
+  localparam int CLIP_CLEAR_EDGE = 2;
+  typedef struct {
+    int kind;
+    logic [7:0] bits;
+    longint accepted;
+    longint answered;
+    string what;
+  } clip_event_t;
+  clip_event_t clip_events [$];
+  int clip_checked_bits = 0;
+  int clip_set_bits = 0;
+  int clip_unknown_bits = 0;
+
+  function automatic void log_clip(longint index, int version, logic [LANES-1:0] mask);
+    block_data block;
+    logic [7:0] bits;
+    logic [7:0] block_bits;
+    block = get_block(index);
+    block_bits = '0;
+    for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++) begin
+      bits = version_set[version].clip_bits(block, mask, beat);
+      block_bits |= bits;
+      for (int bit_index = 0; bit_index < 8; bit_index++)
+        if (bits[bit_index])
+          clip_set_cycles[bit_index].push_back(block_first_cycle + beat - DROP_BEATS);
+    end
+    clip_block_bits[index] = block_bits;
+    clip_last_block = index;
+  endfunction
+
+  // Cycles whose beats were sent but not matched, so their CLIP bits are unknown
+  function automatic void clip_gap(longint first, longint last);
+    if (clip_logging)
+      clip_gaps.push_back('{first, last});
+  endfunction
+
+  function automatic bit clip_in_gap(longint first, longint last);
+    foreach (clip_gaps[i])
+      if (clip_gaps[i][0] <= last && clip_gaps[i][1] >= first)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A full-scale beat for a bit from cycle first to last
+  function automatic bit clip_set_between(int bit_index, longint first, longint last);
+    for (int i = clip_set_cycles[bit_index].size() - 1; i >= 0; i--) begin
+      if (clip_set_cycles[bit_index][i] < first)
+        return 1'b0;
+      if (clip_set_cycles[bit_index][i] <= last)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void add_clip_event(int kind, logic [7:0] bits, longint accepted, longint answered, string what);
+    clip_event_t entry;
+    entry.kind = kind;
+    entry.bits = bits;
+    entry.accepted = accepted;
+    entry.answered = answered;
+    entry.what = what;
+    clip_events.push_back(entry);
+  endfunction
+
+  // Replay the accesses against the log: a bit reads 1 when a full-scale beat was loaded after its last clear and up
+  // to the read's edge 1. A beat loaded at the clear's own edge outlives the clear.
+  function automatic void check_clip_events();
+    longint kept_from [8];
+    longint seen_until;
+    bit expected;
+    int errors_before;
+    errors_before = errors;
+    foreach (kept_from[b])
+      kept_from[b] = 0;
+    foreach (clip_events[i]) begin
+      if (clip_events[i].kind == CLIP_READ) begin
+        seen_until = clip_events[i].accepted + CLIP_READ_EDGE;
+        for (int b = 0; b < 8; b++) begin
+          if (clip_in_gap(kept_from[b], seen_until)) begin
+            clip_unknown_bits++;
+            continue;
+          end
+          expected = clip_set_between(b, kept_from[b], seen_until);
+          clip_checked_bits++;
+          clip_set_bits += expected;
+          if (clip_events[i].bits[b] != expected)
+            error($sformatf("%s: CLIP bit %0d reads %0d, expected %0d from the beats loaded from cycle %0d to %0d",
+                            clip_events[i].what, b, clip_events[i].bits[b], expected, kept_from[b], seen_until));
+        end
+      end else if (clip_events[i].kind == CLIP_CLEAR) begin
+        for (int b = 0; b < 8; b++)
+          if (clip_events[i].bits[b])
+            kept_from[b] = clip_events[i].accepted + CLIP_CLEAR_EDGE;
+      end else begin
+        foreach (kept_from[b])
+          kept_from[b] = clip_events[i].accepted;
+      end
+    end
+    note($sformatf("CLIP log: %0d events replayed, %0d bits of reads checked (%0d of them set), %0d left unknown by unmatched blocks, %0d errors",
+                   clip_events.size(), clip_checked_bits, clip_set_bits, clip_unknown_bits, errors - errors_before));
+  endfunction
+
+  // One access with every handshake taken at once. accepted is the edge that takes the address; answered is the
+  // cycle in which the response shows.
+  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
+                              input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response,
+                              output longint accepted, output longint answered);
+    bit address_seen;
+    bit response_seen;
+    int waited;
+    accepted = -1;
+    answered = -1;
+    read_data = '0;
+    response = 2'b01;
+    at_drive();
+    if (write) begin
+      s_axi_awaddr = address;
+      s_axi_awvalid = 1'b1;
+      s_axi_wdata = write_data;
+      s_axi_wstrb = strobe;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b1;
+    end else begin
+      s_axi_araddr = address;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready = 1'b1;
+    end
+    waited = 0;
+    forever begin
+      at_sample();
+      address_seen = write ? s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
+                           : s_axi_arvalid && s_axi_arready;
+      response_seen = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
+      if (address_seen)
+        accepted = cycle + 1;
+      if (response_seen) begin
+        answered = cycle;
+        response = write ? s_axi_bresp : s_axi_rresp;
+        read_data = s_axi_rdata;
+      end
+      at_drive();
+      if (address_seen) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+      if (response_seen) begin
+        s_axi_bready = 1'b0;
+        s_axi_rready = 1'b0;
+        return;
+      end
+      waited++;
+      if (waited > AXI_LIMIT) begin
+        error($sformatf("AXI %s of %h hangs", write ? "write" : "read", address));
+        finish_bench();
+      end
+    end
+  endtask
+
+  task automatic clip_read(input string what, output logic [7:0] bits);
+    logic [31:0] data;
+    logic [1:0] response;
+    longint accepted;
+    longint answered;
+    timed_access(1'b0, ADDR_CLIP, '0, 4'h0, data, response, accepted, answered);
+    if (response != OKAY)
+      error($sformatf("%s: CLIP read answered %0d", what, response));
+    if ((data & CLIP_RESERVED) != 0)
+      error($sformatf("%s: CLIP reserved bits set: %h", what, data));
+    bits = data[7:0];
+    add_clip_event(CLIP_READ, bits, accepted, answered, what);
+  endtask
+
+  task automatic clip_clear(input logic [31:0] value, input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    longint accepted;
+    longint answered;
+    timed_access(1'b1, ADDR_CLIP, value, 4'hF, data, response, accepted, answered);
+    if (response != OKAY)
+      error($sformatf("%s: CLIP write of %h answered %0d", what, value, response));
+    add_clip_event(CLIP_CLEAR, value[7:0], accepted, answered, what);
+  endtask
+
+  task automatic expect_clip(input logic [7:0] expected, input string what);
+    logic [7:0] bits;
+    clip_read(what, bits);
+    if (bits != expected)
+      error($sformatf("%s: CLIP reads %h, expected %h", what, bits, expected));
+  endtask
+
+  // Core reset at its minimum length; every beat loaded before the release is cleared
+  task automatic clip_core_reset(string what);
+    @(negedge core_clk);
+    assert_core_reset();
+    wait_cycles(CORE_RESET_CYCLES);
+    release_core_reset();
+    add_clip_event(CLIP_RESET, 8'hFF, cycle, cycle, what);
+  endtask
+
+  // Zero samples give zero beats with every set, so the block checker can't see a switch on a quiet stream. Once
+  // the switch is done, no block made with the old set is left to check.
+  function automatic void take_switch_on_quiet_stream();
+    for (int version = version_set.size() - 1; version > version_current; version--)
+      if (version_state[version] == VERSION_ACCEPTED) begin
+        version_current = version;
+        break;
+      end
+  endfunction
+
+  // Output cycle of a beat of a stream block, from the latency of this alignment
+  function automatic longint beat_cycle(longint index, int beat);
+    return epoch_offset + BLOCK_PAIRS * index + beat - DROP_BEATS;
+  endfunction
+
+  task automatic wait_block_logged(longint index);
+    longint limit;
+    limit = cycle + 6 * BLOCK_PAIRS;
+    while (clip_last_block < index) begin
+      @(negedge core_clk);
+      if (cycle > limit) begin
+        error($sformatf("stream block %0d never reached the output", index));
+        finish_bench();
+      end
+    end
+  endtask
+
   // Resets
 
   task automatic assert_core_reset();
@@ -2029,12 +2282,12 @@
     logic [31:0] values [2];
     logic [1:0] responses [2];
     logic [255:0] row;
-    logic [15:0] unmapped [11];
+    logic [15:0] unmapped [10];
     longint next_swap;
     bit completed;
     bit read_completed;
     watchdog_cycles = 20000;
-    unmapped = '{16'h0018, 16'h001C, 16'h0040, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC, 16'h8000, 16'hC010, 16'hFFFC};
+    unmapped = '{16'h001C, 16'h0040, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC, 16'h8000, 16'hC010, 16'hFFFC};
     for (int index = 0; index < 4; index++)
       sets[index] = random_set($sformatf("axi %0d", index));
 
@@ -2061,6 +2314,7 @@
     check_read(ADDR_KERNEL_SELECT, 0, '1, OKAY, "KERNEL_SELECT after reset");
     check_read(ADDR_HISTORY_CONTROL, 0, '1, OKAY, "HISTORY_CONTROL after reset");
     check_read(ADDR_BANK_COMMIT, 0, '1, OKAY, "BANK_COMMIT reads 0");
+    check_read(ADDR_CLIP, 0, '1, OKAY, "CLIP after reset");
 
     // Read-only registers and windows refuse writes
     check_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to ID");
@@ -2104,6 +2358,7 @@
     check_write(ADDR_HISTORY + 16'h40, 32'h1, 4'hF, SLVERR, "write to HISTORY");
     check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, "RELEASE while not frozen");
     check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'h1, SLVERR, "HISTORY_CONTROL with a partial strobe");
+    check_write(ADDR_CLIP, 32'hFF, 4'h1, SLVERR, "CLIP with a partial strobe");
 
     // Unmapped addresses
     foreach (unmapped[i]) begin
@@ -2635,6 +2890,409 @@
       note("no lane stopped inside a block");
   endtask
 
+  // CLIP cases: kernel sets, blocks and the CLIP bits that each block sets, from tests/cases/clip
+  localparam int CLIP_SETS = 3;
+  localparam int CLIP_MAX_CASES = 64;
+  localparam int CLIP_SLOT = 10;
+
+  kernel_set clip_sets [CLIP_SETS];
+  block_data clip_blocks [$];
+  int clip_case_set [$];
+  logic [7:0] clip_case_bits [$];
+  block_data quiet_block;
+
+  task automatic read_clip_cases();
+    logic [32:0] words [CLIP_SETS * SET_WORDS + 8];
+    logic [48:0] samples [CLIP_MAX_CASES * BLOCK_PAIRS + 8];
+    logic [12:0] cases [CLIP_MAX_CASES + 8];
+    block_data block;
+    logic [7:0] bits;
+    int count;
+
+    // Read the files; a missing or short file leaves the marker bit set
+    foreach (words[i])
+      words[i] = {1'b1, 32'h0};
+    foreach (samples[i])
+      samples[i] = {1'b1, 48'h0};
+    foreach (cases[i])
+      cases[i] = {1'b1, 12'h0};
+    $readmemh("tests/cases/clip/kernel_sets.hex", words);
+    $readmemh("tests/cases/clip/samples.hex", samples);
+    $readmemh("tests/cases/clip/cases.hex", cases);
+    count = 0;
+    foreach (words[i])
+      count += !words[i][32];
+    if (count != CLIP_SETS * SET_WORDS)
+      error($sformatf("kernel_sets.hex holds %0d words, expected %0d", count, CLIP_SETS * SET_WORDS));
+    count = 0;
+    while (count < CLIP_MAX_CASES && !cases[count][12])
+      count++;
+    if (count == 0 || int'(cases[count][12]) == 0)
+      error($sformatf("cases.hex holds no cases or more than %0d", CLIP_MAX_CASES));
+    for (int index = 0; index < count * BLOCK_PAIRS + 8; index++)
+      if (samples[index][48] != (index >= count * BLOCK_PAIRS)) begin
+        error($sformatf("samples.hex does not hold %0d blocks for the %0d cases", count, count));
+        break;
+      end
+    if (errors > 0)
+      return;
+
+    for (int set_index = 0; set_index < CLIP_SETS; set_index++) begin
+      clip_sets[set_index] = new($sformatf("clip set %0d", set_index));
+      for (int index = 0; index < SET_WORDS; index++)
+        clip_sets[set_index].from_word(index, words[set_index * SET_WORDS + index][31:0]);
+    end
+    for (int number = 0; number < count; number++) begin
+      block = new;
+      for (int pair = 0; pair < BLOCK_PAIRS; pair++)
+        for (int lane = 0; lane < LANES; lane++)
+          block.pairs[lane][pair] = samples[number * BLOCK_PAIRS + pair][PAIR_BITS*lane +: PAIR_BITS];
+      clip_blocks.push_back(block);
+      clip_case_set.push_back(int'(cases[number][11:8]));
+      clip_case_bits.push_back(cases[number][7:0]);
+      if (int'(cases[number][11:8]) >= CLIP_SETS)
+        error($sformatf("case %0d names kernel set %0d", number, cases[number][11:8]));
+    end
+    if (errors > 0)
+      return;
+
+    // Check the bench's reference against the model's bits first
+    for (int number = 0; number < count; number++) begin
+      bits = '0;
+      for (int beat = DROP_BEATS; beat < BLOCK_PAIRS; beat++)
+        bits |= clip_sets[clip_case_set[number]].clip_bits(clip_blocks[number], '1, beat);
+      if (bits != clip_case_bits[number])
+        error($sformatf("bench reference gives CLIP %h for case %0d, cases.hex has %h", bits, number,
+                        clip_case_bits[number]));
+    end
+    note($sformatf("%0d CLIP cases read, the reference agrees with cases.hex", count));
+
+    quiet_block = new;
+    foreach (quiet_block.pairs[lane, pair])
+      quiet_block.pairs[lane][pair] = '0;
+  endtask
+
+  // Fill the stream with zero samples from a block on
+  function automatic void quiet_stream(longint first);
+    for (longint index = first; index < MAX_BLOCKS; index++)
+      blocks[index] = quiet_block;
+  endfunction
+
+  // Bring the design up with a CLIP set selected and a stream of zero samples
+  task automatic clip_bring_up(int set_index);
+    logic [1:0] response;
+    longint index;
+    randomize_lanes(4 * period_ps);
+    power_on(24, 24);
+    wait_cycles(6);
+    expect_clip(8'h00, "CLIP after reset");
+    for (int number = 0; number < CLIP_SETS; number++)
+      load_set(CLIP_SLOT + number, clip_sets[number]);
+    select_set(CLIP_SLOT + set_index, clip_sets[set_index], response);
+    if (response != OKAY)
+      error("KERNEL_SELECT refused");
+    wait_switch_done(CLIP_SLOT + set_index);
+    take_switch_on_quiet_stream();
+    index = block_at(cycle) + 2;
+    quiet_stream(index);
+    start_stream(index);
+    clip_logging = 1'b1;
+    wait_blocks(3);
+    check_aligned('0);
+    expect_clip(8'h00, "CLIP after blocks of zero samples");
+  endtask
+
+  // Writes that must change nothing, then each bit cleared alone
+  task automatic clip_register_checks();
+    logic [31:0] data;
+    logic [1:0] response;
+    longint accepted;
+    longint answered;
+    logic [7:0] remaining;
+    int order [8];
+    int pick;
+    int swap;
+
+    note("CLIP writes that change nothing");
+    clip_clear(32'h0, "CLIP write of zero");
+    expect_clip(8'hFF, "CLIP after a write of zero");
+    clip_clear(CLIP_RESERVED, "CLIP write of the reserved bits");
+    expect_clip(8'hFF, "CLIP after a write of the reserved bits");
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      timed_access(1'b1, ADDR_CLIP, 32'hFF, 4'(strobe), data, response, accepted, answered);
+      if (response != SLVERR)
+        error($sformatf("CLIP write with strobe %h answered %0d, expected SLVERR", strobe, response));
+    end
+    expect_clip(8'hFF, "CLIP after writes with partial strobes");
+
+    // The word after CLIP is unmapped
+    timed_access(1'b0, ADDR_CLIP + 16'h4, '0, 4'h0, data, response, accepted, answered);
+    if (response != DECERR)
+      error($sformatf("read of %h answered %0d, expected DECERR", ADDR_CLIP + 16'h4, response));
+    timed_access(1'b1, ADDR_CLIP + 16'h4, 32'hFF, 4'hF, data, response, accepted, answered);
+    if (response != DECERR)
+      error($sformatf("write to %h answered %0d, expected DECERR", ADDR_CLIP + 16'h4, response));
+    timed_access(1'b1, ADDR_CLIP + 16'h4, 32'hFF, 4'h3, data, response, accepted, answered);
+    if (response != DECERR)
+      error($sformatf("write with a partial strobe to %h answered %0d, expected DECERR", ADDR_CLIP + 16'h4, response));
+    timed_access(1'b0, ADDR_CLIP + 16'h3, '0, 4'h0, data, response, accepted, answered);
+    if (response != OKAY || data != 32'hFF)
+      error($sformatf("CLIP read with address bits 1:0 set gave %h (%0d), expected ff", data, response));
+    expect_clip(8'hFF, "CLIP after accesses to the unmapped word");
+
+    // Clear the bits one at a time, in a random order
+    foreach (order[i])
+      order[i] = i;
+    for (int i = 7; i > 0; i--) begin
+      pick = rand_range(0, i);
+      swap = order[i];
+      order[i] = order[pick];
+      order[pick] = swap;
+    end
+    remaining = 8'hFF;
+    foreach (order[i]) begin
+      clip_clear(32'(1) << order[i], $sformatf("clear of CLIP bit %0d alone", order[i]));
+      remaining[order[i]] = 1'b0;
+      expect_clip(remaining, $sformatf("CLIP after the clear of bit %0d", order[i]));
+    end
+    note("each CLIP bit cleared alone");
+  endtask
+
+  task automatic test_clip();
+    logic [1:0] response;
+    logic [7:0] bits;
+    longint index;
+    int current;
+    int full_cases;
+    watchdog_cycles = 30000;
+    read_clip_cases();
+    if (errors > 0)
+      return;
+    current = clip_case_set[0];
+    clip_bring_up(current);
+
+    // Each case block after zero samples; read the bits it set, then clear them
+    full_cases = 0;
+    foreach (clip_blocks[number]) begin
+      if (clip_case_set[number] != current) begin
+        current = clip_case_set[number];
+        select_set(CLIP_SLOT + current, clip_sets[current], response);
+        if (response != OKAY)
+          error("KERNEL_SELECT refused");
+        wait_switch_done(CLIP_SLOT + current);
+        take_switch_on_quiet_stream();
+      end
+      index = block_at(cycle) + 2;
+      blocks[index] = clip_blocks[number];
+      wait_block_logged(index);
+      clip_read($sformatf("case %0d", number), bits);
+      if (bits != clip_case_bits[number])
+        error($sformatf("case %0d (set %0d, stream block %0d): CLIP reads %h, cases.hex has %h", number, current,
+                        index, bits, clip_case_bits[number]));
+      if (clip_case_bits[number] == 8'hFF && full_cases == 0) begin
+        clip_register_checks();
+        full_cases++;
+      end else if (clip_case_bits[number] == 8'hFF) begin
+        // AXI reset alone keeps the bits, core reset clears them
+        note("AXI reset with every CLIP bit set");
+        assert_axi_reset();
+        wait_cycles(2 * AXI_RESET_CYCLES);
+        release_axi_reset();
+        expect_clip(8'hFF, "CLIP after AXI reset");
+        note("core reset with every CLIP bit set");
+        clip_core_reset("core reset");
+        expect_clip(8'h00, "CLIP after core reset");
+        full_cases++;
+      end else if (clip_case_bits[number] != 0) begin
+        clip_clear({rand32() & CLIP_RESERVED} | 32'(clip_case_bits[number]), $sformatf("clear after case %0d", number));
+        if (number % 4 == 0)
+          expect_clip(8'h00, $sformatf("CLIP after the clear of case %0d", number));
+      end
+      note($sformatf("case %0d (set %0d): CLIP %h", number, current, bits));
+    end
+    if (full_cases < 2)
+      error("cases.hex has fewer than two cases that set every CLIP bit");
+    wait_blocks(3);
+    expect_clip(8'h00, "CLIP after core reset and a new alignment");
+    check_clip_events();
+  endtask
+
+  // A block of zero samples but one full-scale activation of component 0 (set 0) in the earlier sample of a beat
+  function automatic block_data lone_block(int beat);
+    block_data block;
+    block = new;
+    foreach (block.pairs[lane, pair])
+      block.pairs[lane][pair] = '0;
+    block.pairs[0][beat][SAMPLE_BITS-1:0] = 6'h20;
+    return block;
+  endfunction
+
+  localparam int SWEEP_ACCESS_BEAT = 24;
+  localparam int SWEEP_BEATS = 14;
+
+  // A read or a clear presented at one beat of the block, across a lone full-scale beat; returns the beat's cycle
+  // less the edge that took the address, and whether the read saw the bit or the bit outlived the clear
+  task automatic sweep_trial(bit write, int beat, output int offset, output bit outcome);
+    logic [7:0] bits;
+    longint index;
+    index = block_at(cycle) + 2;
+    blocks[index] = lone_block(beat);
+    wait_until_cycle(beat_cycle(index, SWEEP_ACCESS_BEAT));
+    if (write)
+      clip_clear(32'h10, $sformatf("clear across the full-scale beat %0d", beat));
+    else
+      clip_read($sformatf("read across the full-scale beat %0d", beat), bits);
+    offset = int'(beat_cycle(index, beat) - clip_events[$].accepted);
+    wait_block_logged(index);
+    if (write)
+      clip_read($sformatf("read after the clear across beat %0d", beat), bits);
+    if (clip_block_bits[index] != 8'h10)
+      error($sformatf("lone block %0d sets CLIP %h in the reference, expected 10", index, clip_block_bits[index]));
+    outcome = bits[4];
+    clip_clear(32'hFF, "clear after the trial");
+  endtask
+
+  // A read sees a beat loaded up to its edge 1, and a clear keeps a beat loaded from its edge 2, the edge at which it
+  // clears. So each lone beat is either seen by a read or kept over a clear accepted at the same edge, never both
+  // and never neither.
+  task automatic clip_sweep();
+    int offset;
+    bit outcome;
+    bit seen [int];
+    bit kept [int];
+    string text;
+    int first_offset;
+    int last_offset;
+    note("sweep of a read and a clear across a lone full-scale beat");
+    for (int write = 0; write < 2; write++)
+      for (int beat = SWEEP_ACCESS_BEAT; beat < SWEEP_ACCESS_BEAT + SWEEP_BEATS; beat++) begin
+        sweep_trial(write[0], beat, offset, outcome);
+        if (write)
+          kept[offset] = outcome;
+        else
+          seen[offset] = outcome;
+      end
+    text = "";
+    first_offset = 1000;
+    last_offset = -1000;
+    foreach (seen[offset]) begin
+      if (!kept.exists(offset)) begin
+        error($sformatf("sweep: the clear never met offset %0d", offset));
+        continue;
+      end
+      text = {text, $sformatf(" %0d:%0d%0d", offset, seen[offset], kept[offset])};
+      if (seen[offset] != (offset <= CLIP_READ_EDGE))
+        error($sformatf("sweep: a read %s a full-scale beat loaded at its edge %0d", seen[offset] ? "saw" : "missed",
+                        offset));
+      if (kept[offset] != (offset >= CLIP_CLEAR_EDGE))
+        error($sformatf("sweep: a clear %s a full-scale beat loaded at its edge %0d", kept[offset] ? "kept" : "cleared",
+                        offset));
+      if (seen[offset] == kept[offset])
+        error($sformatf("sweep: a full-scale beat at edge %0d of the access is %s", offset,
+                        seen[offset] ? "both seen by the read and kept over the clear"
+                                     : "neither seen by the read nor kept over the clear"));
+      if (seen[offset] && offset > last_offset)
+        last_offset = offset;
+      if (!seen[offset] && offset < first_offset)
+        first_offset = offset;
+    end
+    note({"sweep, edge of the beat from the accepting edge:read saw it, clear kept it", text});
+    if (last_offset == -1000 || first_offset == 1000)
+      error("sweep: the reads did not cross the full-scale beat");
+    else if (last_offset > first_offset)
+      error("sweep: a read saw a beat that came after one it missed");
+  endtask
+
+  task automatic test_clip_traffic();
+    kernel_set traffic_sets [2];
+    logic [1:0] response;
+    logic [31:0] data;
+    logic [7:0] bits;
+    longint index;
+    longint last_index;
+    int action;
+    int reads;
+    int clears;
+    bit switched;
+    watchdog_cycles = 30000;
+    read_clip_cases();
+    if (errors > 0)
+      return;
+    clip_bring_up(0);
+    clip_sweep();
+
+    // Loud blocks with random sets among blocks of zero samples and lone beats
+    note("reads and clears in mid-traffic");
+    for (int number = 0; number < 2; number++) begin
+      traffic_sets[number] = random_set($sformatf("clip traffic %0d", number));
+      load_set(13 + number, traffic_sets[number]);
+    end
+    select_set(13, traffic_sets[0], response);
+    wait_switch_done(13);
+    take_switch_on_quiet_stream();
+    index = block_at(cycle) + 2;
+    last_index = index + 24;
+    for (longint stream_index = index; stream_index < last_index; stream_index++) begin
+      action = rand_range(0, 3);
+      if (action < 2) begin
+        blocks[stream_index] = new;
+        blocks[stream_index].fill_random(block_key ^ (stream_index * 64'h1000_0001));
+      end else if (action == 2) begin
+        blocks[stream_index] = clip_blocks[rand_range(0, clip_blocks.size() - 1)];
+      end
+    end
+    switched = 1'b0;
+    reads = 0;
+    clears = 0;
+    while (clip_last_block < last_index - 8) begin
+      wait_cycles(rand_range(0, 40));
+      action = rand_range(0, 9);
+      if (action < 5) begin
+        clip_read("read in mid-traffic", bits);
+        reads++;
+      end else if (action < 8) begin
+        clip_clear(rand32(), "clear in mid-traffic");
+        clears++;
+      end else
+        read_status(data);
+      if (clip_last_block >= index + 8 && !switched) begin
+        select_set(14, traffic_sets[1], response);
+        if (response != OKAY)
+          error("KERNEL_SELECT refused");
+        switched = 1'b1;
+      end
+    end
+    wait_switch_done(14);
+    note($sformatf("%0d reads and %0d clears of CLIP in mid-traffic", reads, clears));
+
+    // AXI reset alone keeps the bits
+    note("AXI reset in mid-traffic");
+    clip_read("read before AXI reset", bits);
+    assert_axi_reset();
+    wait_cycles(2 * AXI_RESET_CYCLES);
+    release_axi_reset();
+    clip_read("read after AXI reset", bits);
+
+    // Core reset in a loud block clears every bit
+    note("core reset in mid-traffic");
+    wait_output_beat(30);
+    clip_read("read before core reset", bits);
+    if (bits == 0)
+      note("no CLIP bit set before the core reset");
+    clip_core_reset("core reset in mid-traffic");
+    expect_clip(8'h00, "CLIP after core reset in mid-traffic");
+    for (longint stream_index = block_at(cycle) + 2; stream_index < block_at(cycle) + 8; stream_index++) begin
+      blocks[stream_index] = new;
+      blocks[stream_index].fill_random(block_key ^ (stream_index * 64'h1000_0001));
+    end
+    restore_after_core_reset(14, traffic_sets[1]);
+    wait_blocks(3);
+    check_aligned('0);
+    clip_read("read after the stream restarts", bits);
+    wait_blocks(2);
+    check_clip_events();
+  endtask
+
   // Run selection
 
   initial begin
@@ -2682,6 +3340,8 @@
       "axi":        test_axi();
       "resets":     test_resets();
       "lane_reset": test_lane_reset();
+      "clip":       test_clip();
+      "clip_traffic": test_clip_traffic();
       default:      error($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
