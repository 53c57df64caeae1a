diff -ru a/rtl/top/control/peq_history.sv b/rtl/top/control/peq_history.sv
--- a/rtl/top/control/peq_history.sv
+++ b/rtl/top/control/peq_history.sv
@@ -23,7 +23,8 @@
   output logic [31:0]                       read_data,
   output logic                              frozen,
   output logic                              armed,
-  output logic [3:0]                        last_slot
+  output logic [3:0]                        last_slot,
+  output logic                              trigger_missed
 );
 
   // S1 to the output register
@@ -37,6 +38,8 @@
   logic [PAIR_DELAY-1:0][LANES*PAIR_BITS-1:0] pair_delay;
 
   logic fec_seen;
+  logic fec_prev;
+  logic trigger_event;
   logic recording;
   logic [3:0] slot;
   logic [9:0] slot_base;
@@ -128,6 +131,23 @@
     end
   end
 
+  // A trigger event is the sampled trigger's rising edge. One while frozen
+  // sets TRIGGER_MISSED, which RELEASE and core reset clear (the clear wins)
+  // and which is 1 only while frozen.
+  assign trigger_event = fec_seen && !fec_prev;
+
+  always_ff @(posedge clk) begin
+    fec_prev <= fec_seen;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || release_req || !frozen) begin
+      trigger_missed <= 1'b0;
+    end else if (trigger_event) begin
+      trigger_missed <= 1'b1;
+    end
+  end
+
   // Drive the macros from registers only, reads only while frozen
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/top/control/peq_regfile.sv b/rtl/top/control/peq_regfile.sv
--- a/rtl/top/control/peq_regfile.sv
+++ b/rtl/top/control/peq_regfile.sv
@@ -53,6 +53,7 @@
   input  logic        frozen,
   input  logic        armed,
   input  logic [3:0]  last_slot,
+  input  logic        trigger_missed,
 
   // Clip flags from the datapath
   input  logic [7:0]  clip_set
@@ -161,7 +162,7 @@
                     | ({32{target_q[T_CONTROL]}} & {28'b0, lane_reset})
                     | ({32{target_q[T_STATUS]}} & status)
                     | ({32{target_q[T_SELECT]}} & {20'b0, requested_set, 4'b0, active_set})
-                    | ({32{target_q[T_HISTORY_CONTROL]}} & {24'b0, last_slot, 2'b0, armed, frozen})
+                    | ({32{target_q[T_HISTORY_CONTROL]}} & {14'b0, trigger_missed, 9'b0, last_slot, 2'b0, armed, frozen})
                     | ({32{target_q[T_STAGING]}} & staging_rdata);
 
   // Find the response
diff -ru a/rtl/top/peq_slice.sv b/rtl/top/peq_slice.sv
--- a/rtl/top/peq_slice.sv
+++ b/rtl/top/peq_slice.sv
@@ -128,6 +128,7 @@
   logic frozen;
   logic armed;
   logic [3:0] last_slot;
+  logic trigger_missed;
   logic [7:0] clip_set;
 
   // Select scan_clk at both clock roots in test mode
@@ -380,6 +381,7 @@
     .frozen          (frozen),
     .armed           (armed),
     .last_slot       (last_slot),
+    .trigger_missed  (trigger_missed),
     .clip_set        (clip_set)
   );
 
@@ -431,7 +433,8 @@
     .read_data   (hist_read_data),
     .frozen      (frozen),
     .armed       (armed),
-    .last_slot   (last_slot)
+    .last_slot   (last_slot),
+    .trigger_missed (trigger_missed)
   );
 
 endmodule
