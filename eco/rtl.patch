diff -ruN a/rtl/top/control/peq_regfile.sv b/rtl/top/control/peq_regfile.sv
--- a/rtl/top/control/peq_regfile.sv	2026-12-24 23:54:33.332865424 +0000
+++ b/rtl/top/control/peq_regfile.sv	2026-12-24 23:54:36.748424867 +0000
@@ -52,7 +52,10 @@
   input  logic [31:0] hist_read_data,
   input  logic        frozen,
   input  logic        armed,
-  input  logic [3:0]  last_slot
+  input  logic [3:0]  last_slot,
+
+  // Clip flags from the datapath
+  input  logic [7:0]  clip_set
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5045_5131;
@@ -72,7 +75,8 @@
   localparam int T_STAGING = 6;
   localparam int T_BANK = 7;
   localparam int T_HISTORY = 8;
-  localparam int TARGETS = 9;
+  localparam int T_CLIP = 9;
+  localparam int TARGETS = 10;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -111,6 +115,10 @@
   logic register_enable;
   logic register_clk;
 
+  logic [7:0] clip;
+  logic [1:0] clip_resp;
+  logic clip_write;
+
   // Route fields of the held request
   assign staging_word = req_addr[4:2];
   assign staging_wdata = req_wdata;
@@ -135,6 +143,7 @@
           3'd3: target[T_SELECT] = 1'b1;
           3'd4: target[T_HISTORY_CONTROL] = 1'b1;
           3'd5: target[T_COMMIT] = 1'b1;
+          3'd6: target[T_CLIP] = 1'b1;
           default: target = '0;
         endcase
       end
@@ -184,6 +193,10 @@
   assign hold = loading && ((write_full && target_q[T_COMMIT]) || (!write_q && target_q[T_BANK]));
   assign finish = !hold && !bank_read && !hist_read;
 
+  // CLIP takes full-word writes only, like every register
+  assign clip_resp = (write_q && !strobe_full_q) ? RESP_SLVERR : RESP_OKAY;
+  assign clip_write = write_full && target_q[T_CLIP];
+
   assign executing = (state == EXECUTE) && front_rst_n;
 
   // Sequence accesses and answer them
@@ -241,7 +254,13 @@
             state <= EXECUTE;
           end
         end else if (state == EXECUTE) begin
-          if (finish) begin
+          // Answer CLIP at once, ahead of the other targets
+          if (target_q[T_CLIP]) begin
+            ack_toggle <= req_seen;
+            ack_resp <= clip_resp;
+            ack_rdata <= {24'b0, clip};
+            state <= IDLE;
+          end else if (finish) begin
             ack_toggle <= req_seen;
             ack_resp <= resp_next;
             ack_rdata <= rdata_next;
@@ -261,6 +280,16 @@
     end
   end
 
+  // Hold each clip flag until a one is written to it. A flag set in the
+  // cycle of its clear stays set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip <= '0;
+    end else begin
+      clip <= (clip & ~({8{executing && clip_write}} & req_wdata[7:0])) | clip_set;
+    end
+  end
+
   // Clock the written registers only on a write
   assign register_enable = !rst_n || (executing && (control_write || select_write));
 
diff -ruN a/rtl/top/datapath/peq_datapath.sv b/rtl/top/datapath/peq_datapath.sv
--- a/rtl/top/datapath/peq_datapath.sv	2026-12-24 23:54:33.333258261 +0000
+++ b/rtl/top/datapath/peq_datapath.sv	2026-12-24 23:54:45.605924298 +0000
@@ -19,7 +19,8 @@
   output logic [79:0]       out_data,
   output logic              out_run,
   output logic [6:0]        out_pos,
-  output logic              aligned
+  output logic              aligned,
+  output logic [7:0]        clip_set
 );
 
   logic [6:0]        block_pos;
@@ -30,6 +31,7 @@
   logic [7:0][15:0]  activation;
   logic [7:0][19:0]  sum_row;
   logic [7:0][19:0]  carry_row;
+  logic [3:0]        level_clip;
 
   peq_align_ctrl u_align (
     .core_clk   (core_clk),
@@ -75,21 +77,24 @@
     .quant_shift (quant_shift),
     .weights     (weights),
     .sum_row     (sum_row),
-    .carry_row   (carry_row)
+    .carry_row   (carry_row),
+    .level_clip  (level_clip)
   );
 
   // S10 and S11
   peq_output u_output (
-    .core_clk  (core_clk),
-    .rst_n     (rst_n),
-    .aligned   (aligned),
-    .sum_row   (sum_row),
-    .carry_row (carry_row),
-    .out_shift (out_shift),
-    .out_valid (out_valid),
-    .out_data  (out_data),
-    .out_run   (out_run),
-    .out_pos   (out_pos)
+    .core_clk   (core_clk),
+    .rst_n      (rst_n),
+    .aligned    (aligned),
+    .sum_row    (sum_row),
+    .carry_row  (carry_row),
+    .out_shift  (out_shift),
+    .level_clip (level_clip),
+    .out_valid  (out_valid),
+    .out_data   (out_data),
+    .out_run    (out_run),
+    .out_pos    (out_pos),
+    .clip_set   (clip_set)
   );
 
 endmodule
diff -ruN a/rtl/top/datapath/peq_layer_two.sv b/rtl/top/datapath/peq_layer_two.sv
--- a/rtl/top/datapath/peq_layer_two.sv	2026-12-24 23:54:33.333350153 +0000
+++ b/rtl/top/datapath/peq_layer_two.sv	2026-12-25 00:00:04.072097901 +0000
@@ -8,7 +8,8 @@
   input  logic [2:0]                   quant_shift,
   input  logic [63:0]                  weights,
   output logic [PSUM_FIELDS-1:0][19:0] sum_row,
-  output logic [PSUM_FIELDS-1:0][19:0] carry_row
+  output logic [PSUM_FIELDS-1:0][19:0] carry_row,
+  output logic [KERNELS-1:0]           level_clip
 );
 
   // Rows of one layer-two sum entering the S8 to S9 tree
@@ -16,6 +17,7 @@
 
   logic [PSUM_FIELDS-1:0][9:0]            level;
   logic [PSUM_FIELDS-1:0]                 round_up;
+  logic [PSUM_FIELDS-1:0]                 full_scale;
   logic [KERNELS-1:0][3:0][3:0]           one;
   logic [KERNELS-1:0][3:0][3:0]           two;
   logic [KERNELS-1:0][3:0][3:0]           negative;
@@ -47,6 +49,22 @@
     );
   end
 
+  // Flag each requantized activation at full scale. The activation is the
+  // level plus its rounding increment, so 510 rounded up reaches +511 and
+  // -512 rounded up does not stay at full scale.
+  for (genvar field = 0; field < PSUM_FIELDS; field++) begin : g_full
+    assign full_scale[field] = (level[field] == 10'h1ff)
+                            || (level[field] == 10'h1fe && round_up[field])
+                            || (level[field] == 10'h200 && !round_up[field]);
+  end
+
+  // Flag each component whose activation of either sample is at full scale (S8)
+  always_ff @(posedge core_clk) begin
+    for (int component = 0; component < KERNELS; component++) begin
+      level_clip[component] <= full_scale[2*component] || full_scale[2*component+1];
+    end
+  end
+
   // Recode the weights. Product p of component c takes weight byte 4(c/2) + p.
   for (genvar component = 0; component < KERNELS; component++) begin : g_output
     logic [3:0][6:0] spread;
diff -ruN a/rtl/top/datapath/peq_output.sv b/rtl/top/datapath/peq_output.sv
--- a/rtl/top/datapath/peq_output.sv	2026-12-24 23:54:33.333417950 +0000
+++ b/rtl/top/datapath/peq_output.sv	2026-12-24 23:54:45.604346207 +0000
@@ -9,10 +9,12 @@
   input  logic [PSUM_FIELDS-1:0][19:0] sum_row,
   input  logic [PSUM_FIELDS-1:0][19:0] carry_row,
   input  logic [3:0]                   out_shift,
+  input  logic [KERNELS-1:0]           level_clip,
   output logic                         out_valid,
   output logic [BEAT_BITS-1:0]         out_data,
   output logic                         out_run,
-  output logic [6:0]                   out_pos
+  output logic [6:0]                   out_pos,
+  output logic [7:0]                   clip_set
 );
 
   // The inverted sign bits leave 2^10 per digit row and 2^8 per rounding row in each product (four digit
@@ -33,6 +35,9 @@
   logic [6:0]                  next_pos;
   logic                        next_valid;
   logic [BEAT_BITS-1:0]        beat;
+  logic [KERNELS-1:0]          level_clip_s9;
+  logic [KERNELS-1:0]          level_clip_s10;
+  logic [KERNELS-1:0]          output_clip;
 
   // Round half up at the output shift
   assign half = (20'd1 << out_shift) >> 1;
@@ -54,6 +59,12 @@
     rounded <= saturated;
   end
 
+  // Carry the activation flags along with their beat to S10
+  always_ff @(posedge core_clk) begin
+    level_clip_s9 <= level_clip;
+    level_clip_s10 <= level_clip_s9;
+  end
+
   // Follow the block position of the beat in S10
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -74,6 +85,16 @@
     end
   end
 
+  // Flag the components at full scale in a beat that is sent. The register
+  // file takes the flags with the edge that loads the beat into S11, and
+  // they never load out_data's registers, which drive the east ports.
+  for (genvar component = 0; component < KERNELS; component++) begin : g_clip
+    assign output_clip[component] = (rounded[2*component] == 10'h1ff) || (rounded[2*component] == 10'h200)
+                                  || (rounded[2*component+1] == 10'h1ff) || (rounded[2*component+1] == 10'h200);
+  end
+
+  assign clip_set = {8{next_valid}} & {level_clip_s10, output_clip};
+
   // S11
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/top/peq_slice.sv b/rtl/top/peq_slice.sv
--- a/rtl/top/peq_slice.sv	2026-12-24 23:54:33.333548205 +0000
+++ b/rtl/top/peq_slice.sv	2026-12-24 23:54:47.772689012 +0000
@@ -128,6 +128,7 @@
   logic frozen;
   logic armed;
   logic [3:0] last_slot;
+  logic [7:0] clip_set;
 
   // Select scan_clk at both clock roots in test mode
   peq_clock_mux u_core_clock_mux (
@@ -295,7 +296,8 @@
     .out_data   (out_data),
     .out_run    (out_run),
     .out_pos    (out_pos),
-    .aligned    (aligned)
+    .aligned    (aligned),
+    .clip_set   (clip_set)
   );
 
   // AXI4-Lite slave. The front end watches the core reset two register levels
@@ -377,7 +379,8 @@
     .hist_read_data  (hist_read_data),
     .frozen          (frozen),
     .armed           (armed),
-    .last_slot       (last_slot)
+    .last_slot       (last_slot),
+    .clip_set        (clip_set)
   );
 
   // Kernel bank and loader
