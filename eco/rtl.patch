diff -ru a/rtl/bsync.sv b/rtl/bsync.sv
--- a/rtl/bsync.sv
+++ b/rtl/bsync.sv
@@ -156,11 +156,15 @@
   logic corr_out_enable;
   logic cfg_enable;
   logic regs_enable;
+  logic clear_drops;
+  logic clear_overruns;
+  logic clear_drops_soon;
+  logic clear_overruns_soon;
 
   bsync_clock_gate u_gate_ingress (
     .clk         (core_clock),
     .rst         (rst_core),
-    .enable_next (ingress_enable),
+    .enable_next (ingress_enable | clear_drops_soon),
     .test_enable (scan_en),
     .gated_clock (ingress_clock)
   );
@@ -216,7 +220,7 @@
   bsync_clock_gate u_gate_egress (
     .clk         (core_clock),
     .rst         (rst_core),
-    .enable_next (egress_enable | corr_out_enable),
+    .enable_next (egress_enable | corr_out_enable | clear_overruns_soon),
     .test_enable (scan_en),
     .gated_clock (egress_clock)
   );
@@ -422,6 +426,7 @@
     .s_q            (s_q),
     .continuity_gap (continuity_gap),
     .drops          (drops),
+    .clear_drops    (clear_drops),
     .enable_next    (ingress_enable)
   );
 
@@ -665,19 +670,20 @@
   );
 
   corr_out u_corr_out (
-    .clk          (egress_clock),
-    .rst          (rst_core),
-    .word_soon    (word_soon),
-    .word_valid   (word_valid),
-    .word_carrier (word_carrier),
-    .word_data    (word_data),
-    .discard      (discard),
-    .corr_ready   (corr_ready),
-    .corr_valid   (corr_valid),
-    .corr_carrier (corr_carrier),
-    .corr_word    (corr_word),
-    .overruns     (overruns),
-    .enable_next  (corr_out_enable)
+    .clk            (egress_clock),
+    .rst            (rst_core),
+    .word_soon      (word_soon),
+    .word_valid     (word_valid),
+    .word_carrier   (word_carrier),
+    .word_data      (word_data),
+    .discard        (discard),
+    .corr_ready     (corr_ready),
+    .corr_valid     (corr_valid),
+    .corr_carrier   (corr_carrier),
+    .corr_word      (corr_word),
+    .overruns       (overruns),
+    .clear_overruns (clear_overruns),
+    .enable_next    (corr_out_enable)
   );
 
   sequencer #(
@@ -829,6 +835,10 @@
     .starts                 (starts),
     .lengths                (lengths),
     .scales                 (scales),
+    .clear_drops            (clear_drops),
+    .clear_overruns         (clear_overruns),
+    .clear_drops_soon       (clear_drops_soon),
+    .clear_overruns_soon    (clear_overruns_soon),
     .enable_next            (regs_enable)
   );
 
diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -39,10 +39,16 @@
   output logic [79:0]  lengths,
   output logic [63:0]  scales,
 
+  // counter clears and the gate terms ahead of them
+  output logic         clear_drops,
+  output logic         clear_overruns,
+  output logic         clear_drops_soon,
+  output logic         clear_overruns_soon,
+
   output logic         enable_next
 );
 
-  localparam logic [63:0] BLOCK_ID = 64'h4253594E43000100;
+  localparam logic [63:0] BLOCK_ID = 64'h4253594E43000101;
 
   logic [63:0] read_value;
   logic        unlisted;
@@ -115,6 +121,15 @@
   // The request stays high until the cycle after done, so done is a single pulse.
   assign write_now = regs_req & ~regs_done & acc_write & writable;
 
+  // Counter clears
+  // A write to DROPS or OVERRUNS clears the counters at the edge that takes it. The counters sit
+  // behind the ingress and egress gates, so the soon terms open those gates from the edge
+  // before, while the address is already held.
+  assign clear_drops = regs_req & ~regs_done & acc_write & acc_address == 8'h03;
+  assign clear_overruns = regs_req & ~regs_done & acc_write & acc_address == 8'h04;
+  assign clear_drops_soon = regs_soon & acc_write & acc_address == 8'h03;
+  assign clear_overruns_soon = regs_soon & acc_write & acc_address == 8'h04;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       regs_done <= 1'b0;
diff -ru a/rtl/corr_out.sv b/rtl/corr_out.sv
--- a/rtl/corr_out.sv
+++ b/rtl/corr_out.sv
@@ -21,6 +21,7 @@
   output logic [95:0] corr_word,
 
   output logic [63:0] overruns,
+  input  logic        clear_overruns,
   output logic        enable_next
 );
 
@@ -31,6 +32,7 @@
   logic        move;
   logic [3:0]  arrive;
   logic [3:0]  leave;
+  logic [3:0]  overrun;
 
   // lowest pending carrier
   always_comb begin
@@ -68,12 +70,15 @@
     end
 
     // A word that replaces one still pending is an overrun, unless the old one moves to the
-    // port at the same edge.
+    // port at the same edge. An overrun at the edge of a clear is counted after it.
+    assign overrun[carrier] = arrive[carrier] & pending_valid[carrier] & ~leave[carrier];
+
     always_ff @(posedge clk) begin
       if (rst) begin
         overruns[16 * carrier +: 16] <= 16'd0;
-      end else if (arrive[carrier] && pending_valid[carrier] && !leave[carrier]
-                   && overruns[16 * carrier +: 16] != 16'hFFFF) begin
+      end else if (clear_overruns) begin
+        overruns[16 * carrier +: 16] <= {15'd0, overrun[carrier]};
+      end else if (overrun[carrier] && overruns[16 * carrier +: 16] != 16'hFFFF) begin
         overruns[16 * carrier +: 16] <= overruns[16 * carrier +: 16] + 16'd1;
       end
     end
diff -ru a/rtl/ingress_fifo.sv b/rtl/ingress_fifo.sv
--- a/rtl/ingress_fifo.sv
+++ b/rtl/ingress_fifo.sv
@@ -28,6 +28,7 @@
 
   output logic        continuity_gap,
   output logic [15:0] drops,
+  input  logic        clear_drops,
   output logic        enable_next
 );
 
@@ -188,7 +189,11 @@
       gap_q <= 1'b0;
     end else begin
       gap_q <= take && slot_drops != 4'd0;
-      if (take) begin
+      // The clear comes from across the block, so it selects at the register beside the sum
+      // rather than feeding it. A take at the clear's edge keeps only its own drops.
+      if (clear_drops) begin
+        drops_q <= take ? {12'd0, slot_drops} : 16'd0;
+      end else if (take) begin
         drops_q <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
       end
     end
