diff -ru a/tb/peq_ref_pkg.sv b/tb/peq_ref_pkg.sv
--- a/tb/peq_ref_pkg.sv
+++ b/tb/peq_ref_pkg.sv
@@ -266,4 +266,49 @@
     endfunction
   endclass
 
+  // TRIGGER_MISSED of the history ring
+
+  // The bench knows FROZEN only from register reads. An event seen before a read shows the ring frozen may have
+  // come before or after the freeze edge, so it leaves the flag open until a clear or a read of FROZEN as 0.
+  class trigger_missed_model;
+    bit value;
+    bit known;
+    bit frozen;
+    int open_events;
+
+    function new();
+      clear();
+    endfunction
+
+    // Core reset, or a RELEASE answered OKAY
+    function void clear();
+      value = 1'b0;
+      known = 1'b1;
+      frozen = 1'b0;
+      open_events = 0;
+    endfunction
+
+    // A rising edge of fec_trigger outside core reset
+    function void trigger_event();
+      if (frozen)
+        value = 1'b1;
+      else
+        open_events++;
+    endfunction
+
+    // FROZEN as a read of STATUS or HISTORY_CONTROL returned it
+    function void frozen_read(bit frozen_now);
+      if (!frozen_now) begin
+        value = 1'b0;
+        known = 1'b1;
+        frozen = 1'b0;
+        open_events = 0;
+      end else if (!frozen) begin
+        frozen = 1'b1;
+        known = open_events == 0;
+        open_events = 0;
+      end
+    endfunction
+  endclass
+
 endpackage
diff -ru a/tb/peq_tb.sv b/tb/peq_tb.sv
--- a/tb/peq_tb.sv
+++ b/tb/peq_tb.sv
@@ -31,9 +31,21 @@
   localparam int STATUS_SWITCH_PENDING = 17;
   localparam int STATUS_FROZEN = 18;
   localparam int STATUS_ARMED = 19;
-  localparam logic [31:0] STATUS_RESERVED = 32'hFFF0_000E;
+  localparam int HISTORY_CONTROL_FROZEN = 0;
+  localparam int HISTORY_CONTROL_ARMED = 1;
+
+  // TRIGGER_MISSED may move to another reserved bit of STATUS or HISTORY_CONTROL
+  localparam logic [15:0] TRIGGER_MISSED_ADDRESS = ADDR_HISTORY_CONTROL;
+  localparam int TRIGGER_MISSED_BIT = 17;
+
+  localparam logic [31:0] TRIGGER_MISSED_MASK = 32'(1) << TRIGGER_MISSED_BIT;
+  localparam logic [31:0] STATUS_MISSED = TRIGGER_MISSED_ADDRESS == ADDR_STATUS ? TRIGGER_MISSED_MASK : 32'h0;
+  localparam logic [31:0] HISTORY_CONTROL_MISSED =
+    TRIGGER_MISSED_ADDRESS == ADDR_HISTORY_CONTROL ? TRIGGER_MISSED_MASK : 32'h0;
+
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFF0_000E & ~STATUS_MISSED;
   localparam logic [31:0] SELECT_RESERVED = 32'hFFFF_F0F0;
-  localparam logic [31:0] HISTORY_CONTROL_RESERVED = 32'hFFFF_FF0C;
+  localparam logic [31:0] HISTORY_CONTROL_RESERVED = 32'hFFFF_FF0C & ~HISTORY_CONTROL_MISSED;
   localparam logic [31:0] CLIP_RESERVED = 32'hFFFF_FF00;
 
   // Stream and pipeline constants
@@ -831,6 +843,8 @@
     note("latency monitor not run: this build has no probes inside the design (define PEQ_TB_PROBES on the RTL)");
 `endif
     note($sformatf("readiness after reset checked at %0d edges", ready_edges_checked));
+    note($sformatf("TRIGGER_MISSED compared with the reference in %0d reads, %0d of them set", missed_checked,
+                   missed_set));
   endfunction
 
   task automatic wait_blocks(int count);
@@ -1110,6 +1124,7 @@
     core_reset_cycle = cycle;
     end_epoch();
     kernels_reset();
+    missed_model.clear();
   endtask
 
   task automatic release_core_reset();
@@ -1508,28 +1523,74 @@
       read_responses++;
   endfunction
 
+  // TRIGGER_MISSED reference
+
+  trigger_missed_model missed_model = new;
+  int missed_checked = 0;
+  int missed_set = 0;
+
+  always @(posedge fec_trigger) begin
+    if (core_rst_n)
+      missed_model.trigger_event();
+  end
+
+  function automatic bit frozen_field(logic [15:0] address, logic [31:0] data);
+    return address[15:2] == ADDR_STATUS[15:2] ? data[STATUS_FROZEN] : data[HISTORY_CONTROL_FROZEN];
+  endfunction
+
+  function automatic bit armed_field(logic [15:0] address, logic [31:0] data);
+    return address[15:2] == ADDR_STATUS[15:2] ? data[STATUS_ARMED] : data[HISTORY_CONTROL_ARMED];
+  endfunction
+
+  // Take FROZEN from every read of STATUS or HISTORY_CONTROL, and check the flag where it is read
+  function automatic void check_trigger_missed(logic [15:0] address, logic [31:0] data, string what);
+    bit frozen;
+    bit flag;
+    if (address[15:2] != ADDR_STATUS[15:2] && address[15:2] != ADDR_HISTORY_CONTROL[15:2])
+      return;
+    frozen = frozen_field(address, data);
+    missed_model.frozen_read(frozen);
+    if (address[15:2] != TRIGGER_MISSED_ADDRESS[15:2])
+      return;
+    flag = data[TRIGGER_MISSED_BIT];
+    if (flag && !frozen)
+      error($sformatf("%s: TRIGGER_MISSED set while FROZEN is clear (%h)", what, data));
+    else if (missed_model.known) begin
+      missed_checked++;
+      missed_set += flag;
+      if (flag != missed_model.value)
+        error($sformatf("%s: TRIGGER_MISSED reads %0d, expected %0d (%h)", what, flag, missed_model.value, data));
+    end
+  endfunction
+
   // Register access helpers
 
-  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
+  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
+                          input string what = "");
     bit completed;
     axi_read(address, data, response, completed);
     if (!completed)
       error($sformatf("read of %h cut off", address));
+    else if (response == OKAY)
+      check_trigger_missed(address, data, what == "" ? $sformatf("read of %h", address) : what);
   endtask
 
+  // A RELEASE answered OKAY clears TRIGGER_MISSED, or finds it clear
   task automatic write_reg(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
     bit completed;
     axi_write(address, data, strobe, response, completed);
     if (!completed)
       error($sformatf("write to %h cut off", address));
+    else if (response == OKAY && address[15:2] == ADDR_HISTORY_CONTROL[15:2] && data[0])
+      missed_model.clear();
   endtask
 
   task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
     logic [31:0] data;
     logic [1:0] response;
-    read_reg(address, data, response);
+    read_reg(address, data, response, what);
     if (response != expected_response)
       error($sformatf("%s: read of %h answered %0d, expected %0d", what, address, response, expected_response));
     else if ((data & mask) != (expected & mask))
@@ -1546,7 +1607,7 @@
 
   task automatic read_status(output logic [31:0] status);
     logic [1:0] response;
-    read_reg(ADDR_STATUS, status, response);
+    read_reg(ADDR_STATUS, status, response, "STATUS");
     if (response != OKAY)
       error($sformatf("STATUS read answered %0d", response));
     if ((status & STATUS_RESERVED) != 0)
@@ -1624,6 +1685,8 @@
       axi_read(address, data, read_response, read_completed);
     join
     pending_version = -1;
+    if (read_completed && read_response == OKAY)
+      check_trigger_missed(address, data, "read beside KERNEL_SELECT");
     if (!write_completed || !read_completed || write_response != OKAY) begin
       error($sformatf("KERNEL_SELECT %0d beside a read of %h answered %0d", slot, address, write_response));
       version_state[version] = VERSION_DROPPED;
@@ -2220,15 +2283,16 @@
                       last_slot, trigger_entry % RING_SLOTS, trigger_entry + 1));
     wait_blocks(2);
 
-    // A trigger while frozen is ignored
+    // A trigger while frozen changes nothing but TRIGGER_MISSED
     @(negedge core_clk);
     fec_trigger = 1'b1;
     @(negedge core_clk);
     fec_trigger = 1'b0;
     wait_cycles(8);
-    read_reg(ADDR_HISTORY_CONTROL, again, response);
-    if (response != OKAY || again != control)
+    read_reg(ADDR_HISTORY_CONTROL, again, response, "HISTORY_CONTROL after a trigger while frozen");
+    if (response != OKAY || ((again ^ control) & ~HISTORY_CONTROL_MISSED) != 0)
       error($sformatf("HISTORY_CONTROL %h after a trigger while frozen, was %h", again, control));
+    read_reg(TRIGGER_MISSED_ADDRESS, again, response, "TRIGGER_MISSED after a trigger while frozen");
 
     // Read out all 15 slots, the oldest in the slot after LAST_SLOT
     note("reading the ring");
@@ -3293,6 +3357,208 @@
     check_clip_events();
   endtask
 
+  // TRIGGER_MISSED
+
+  // Edges from the one that accepts a RELEASE to the one at which FROZEN falls, and from the edge after which
+  // fec_trigger rises to the one at which the ring's flag takes the event
+  localparam int RELEASE_CLEAR_EDGE = 3;
+  localparam int TRIGGER_FLAG_EDGE = 2;
+  localparam int ARM_BEAT = 2;
+  localparam int LAST_BEAT = BLOCK_PAIRS - 1;
+
+  task automatic pulse_trigger();
+    fec_trigger = 1'b1;
+    @(negedge core_clk);
+    fec_trigger = 1'b0;
+  endtask
+
+  // Pulse fec_trigger from the negedge of a given cycle, which must still be ahead
+  task automatic pulse_trigger_at(longint target, string what);
+    if (cycle > target)
+      error($sformatf("%s: the pulse for cycle %0d comes at cycle %0d", what, target, cycle));
+    wait_until_cycle(target);
+    pulse_trigger();
+  endtask
+
+  // Read the register that holds TRIGGER_MISSED and check the flag, ARMED and FROZEN
+  task automatic expect_trigger_missed(bit flag, bit armed, bit frozen, string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit got_flag;
+    bit got_armed;
+    bit got_frozen;
+    read_reg(TRIGGER_MISSED_ADDRESS, data, response, what);
+    got_flag = data[TRIGGER_MISSED_BIT];
+    got_armed = armed_field(TRIGGER_MISSED_ADDRESS, data);
+    got_frozen = frozen_field(TRIGGER_MISSED_ADDRESS, data);
+    if (response != OKAY)
+      error($sformatf("%s: read of %h answered %0d", what, TRIGGER_MISSED_ADDRESS, response));
+    else if (got_flag != flag || got_armed != armed || got_frozen != frozen)
+      error($sformatf("%s: TRIGGER_MISSED %0d, ARMED %0d, FROZEN %0d; expected %0d, %0d, %0d", what, got_flag,
+                      got_armed, got_frozen, flag, armed, frozen));
+    note($sformatf("%s: TRIGGER_MISSED %0d, ARMED %0d, FROZEN %0d", what, got_flag, got_armed, got_frozen));
+  endtask
+
+  task automatic wait_frozen(string what);
+    logic [31:0] control;
+    logic [1:0] response;
+    longint limit;
+    limit = cycle + 2 * BLOCK_PAIRS;
+    do begin
+      read_reg(ADDR_HISTORY_CONTROL, control, response, what);
+      if (cycle > limit) begin
+        error($sformatf("%s: not frozen, HISTORY_CONTROL %h", what, control));
+        break;
+      end
+    end while (!control[HISTORY_CONTROL_FROZEN]);
+  endtask
+
+  // Arm the ring at ARM_BEAT of a block that it records; returns the cycle in which beat 0 of that block is out
+  task automatic arm_ring(output longint beat_zero);
+    wait_blocks(1);
+    wait_output_beat(ARM_BEAT);
+    beat_zero = cycle - ARM_BEAT;
+    pulse_trigger();
+  endtask
+
+  task automatic release_ring(string what);
+    check_write(ADDR_HISTORY_CONTROL, 32'h1, 4'hF, OKAY, what);
+  endtask
+
+  // RELEASE with an event on the edge at which it clears. The pulse starts from the accepting edge, seen at the
+  // sample point before it.
+  task automatic release_beside_event();
+    longint accepted;
+    fork
+      release_ring("RELEASE beside an event");
+      begin
+        do
+          @(negedge core_clk);
+        while (!(axi_clk === 1'b0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
+        accepted = cycle + 1;
+        pulse_trigger_at(accepted + RELEASE_CLEAR_EDGE - TRIGGER_FLAG_EDGE, "event on the clearing edge");
+`ifdef PEQ_TB_PROBES
+        if (!(dut.u_history.release_req && dut.u_history.trigger_event))
+          error("the event and RELEASE's clear did not meet on one edge");
+`endif
+        note($sformatf("RELEASE accepted at edge %0d, event on its clearing edge %0d", accepted,
+                       accepted + RELEASE_CLEAR_EDGE));
+      end
+    join
+  endtask
+
+`ifdef PEQ_TB_PROBES
+  // The flag is 1 only while FROZEN is 1, in every cycle. A register read can't reach the cycle after a clear, so
+  // the clears of RELEASE and core reset are seen here alone.
+  int missed_probe_cycles = 0;
+
+  always @(negedge core_clk) begin
+    if (monitor_on && dut.u_history.trigger_missed) begin
+      missed_probe_cycles++;
+      if (!dut.u_history.frozen)
+        error($sformatf("TRIGGER_MISSED of the ring set in cycle %0d, with FROZEN clear", cycle));
+    end
+  end
+`endif
+
+  task automatic test_trigger_missed();
+    kernel_set set;
+    logic [7:0] bits;
+    longint beat_zero;
+    watchdog_cycles = 20000;
+    // Shift less than a random set does, so that outputs reach full scale and set CLIP bits
+    set = random_set("trigger missed");
+    set.out_shift = 5;
+    bring_up(5, set, 4 * period_ps);
+    clip_logging = 1'b1;
+    clip_clear(32'hFF, "CLIP clear before the triggers");
+
+    // Trigger held high from beat 12 until after the freeze
+    note("trigger held high across the freeze edge");
+    wait_output_beat(12);
+    fec_trigger = 1'b1;
+    wait_frozen("freeze with the trigger held high");
+    wait_cycles(4);
+    expect_trigger_missed(1'b0, 1'b0, 1'b1, "trigger held high across the freeze edge");
+    fec_trigger = 1'b0;
+    wait_cycles(4);
+    expect_trigger_missed(1'b0, 1'b0, 1'b1, "held trigger dropped");
+
+    // Events while frozen, and AXI reset alone
+    pulse_trigger();
+    wait_cycles(4);
+    expect_trigger_missed(1'b1, 1'b0, 1'b1, "event while FROZEN");
+    pulse_trigger();
+    wait_cycles(4);
+    expect_trigger_missed(1'b1, 1'b0, 1'b1, "second event while FROZEN");
+    assert_axi_reset();
+    wait_cycles(2 * AXI_RESET_CYCLES);
+    release_axi_reset();
+    expect_trigger_missed(1'b1, 1'b0, 1'b1, "after AXI reset alone");
+
+    // Traffic, latency and CLIP with the flag set
+    note("traffic with TRIGGER_MISSED set");
+    clip_read("CLIP with TRIGGER_MISSED set", bits);
+    wait_blocks(2);
+    clip_clear(32'hFF, "CLIP clear with TRIGGER_MISSED set");
+    wait_blocks(2);
+    check_aligned('0);
+    clip_read("CLIP after blocks with TRIGGER_MISSED set", bits);
+    expect_trigger_missed(1'b1, 1'b0, 1'b1, "after four blocks of traffic");
+
+    release_ring("RELEASE while FROZEN");
+    expect_trigger_missed(1'b0, 1'b0, 1'b0, "RELEASE while FROZEN");
+
+    // Events and RELEASE while armed
+    note("event and RELEASE while ARMED");
+    arm_ring(beat_zero);
+    pulse_trigger_at(beat_zero + 7, "event while ARMED");
+    expect_trigger_missed(1'b0, 1'b1, 1'b0, "event while ARMED");
+    release_ring("RELEASE while ARMED");
+    expect_trigger_missed(1'b0, 1'b1, 1'b0, "RELEASE while ARMED");
+    wait_frozen("freeze after RELEASE while ARMED");
+    expect_trigger_missed(1'b0, 1'b0, 1'b1, "frozen after the event and RELEASE while ARMED");
+
+    // The clear wins over an event on its edge
+    release_beside_event();
+    expect_trigger_missed(1'b0, 1'b0, 1'b0, "event on the clearing edge");
+
+    // Events on either side of the freeze edge, which follows the cycle with the last beat out. The ring samples a
+    // pulse from the last beat's negedge in its first frozen cycle, and one a cycle earlier in its last armed cycle.
+    note("events at the freeze edge");
+    arm_ring(beat_zero);
+    pulse_trigger_at(beat_zero + LAST_BEAT - 1, "event in the last cycle before the freeze");
+`ifdef PEQ_TB_PROBES
+    if (!(dut.u_history.trigger_event && !dut.u_history.frozen))
+      error("the event before the freeze edge did not come while the ring was still armed");
+`endif
+    wait_frozen("freeze after an event in its last armed cycle");
+    expect_trigger_missed(1'b0, 1'b0, 1'b1, "event in the last cycle before the freeze edge");
+    release_ring("RELEASE");
+    arm_ring(beat_zero);
+    pulse_trigger_at(beat_zero + LAST_BEAT, "event in the first frozen cycle");
+`ifdef PEQ_TB_PROBES
+    if (!(dut.u_history.trigger_event && dut.u_history.frozen))
+      error("the event after the freeze edge did not come while the ring was frozen");
+`endif
+    wait_frozen("freeze with an event in its first cycle");
+    expect_trigger_missed(1'b1, 1'b0, 1'b1, "event in the first cycle after the freeze edge");
+
+    // Core reset clears the flag
+    note("core reset with TRIGGER_MISSED set");
+    clip_core_reset("core reset with TRIGGER_MISSED set");
+    expect_trigger_missed(1'b0, 1'b0, 1'b0, "after core reset");
+    restore_after_core_reset(5, set);
+    wait_blocks(3);
+    check_aligned('0);
+    expect_trigger_missed(1'b0, 1'b0, 1'b0, "after the new alignment");
+    clip_read("CLIP after the new alignment", bits);
+    check_clip_events();
+`ifdef PEQ_TB_PROBES
+    note($sformatf("TRIGGER_MISSED of the ring set in %0d cycles, each with FROZEN set", missed_probe_cycles));
+`endif
+  endtask
+
   // Run selection
 
   initial begin
@@ -3342,6 +3608,7 @@
       "lane_reset": test_lane_reset();
       "clip":       test_clip();
       "clip_traffic": test_clip_traffic();
+      "trigger_missed": test_trigger_missed();
       default:      error($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
