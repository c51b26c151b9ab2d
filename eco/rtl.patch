--- a/rtl/bsync.sv
+++ b/rtl/bsync.sv
@@ -160,6 +160,8 @@
   logic clear_overruns;
   logic clear_drops_soon;
   logic clear_overruns_soon;
+  logic clear_status;
+  logic clear_status_soon;
 
   bsync_clock_gate u_gate_ingress (
     .clk         (core_clock),
@@ -212,7 +214,7 @@
   bsync_clock_gate u_gate_seq (
     .clk         (core_clock),
     .rst         (rst_core),
-    .enable_next (seq_enable),
+    .enable_next (seq_enable | clear_status_soon),
     .test_enable (scan_en),
     .gated_clock (seq_clock)
   );
@@ -747,6 +749,7 @@
     .status_beam            (status_beam),
     .status_blocks          (status_blocks),
     .ho_latency             (ho_latency),
+    .clear_status           (clear_status),
     .enable_next            (seq_enable)
   );
 
@@ -839,6 +842,8 @@
     .clear_overruns         (clear_overruns),
     .clear_drops_soon       (clear_drops_soon),
     .clear_overruns_soon    (clear_overruns_soon),
+    .clear_status           (clear_status),
+    .clear_status_soon      (clear_status_soon),
     .enable_next            (regs_enable)
   );
 
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -44,12 +44,14 @@
   output logic         clear_overruns,
   output logic         clear_drops_soon,
   output logic         clear_overruns_soon,
+  output logic         clear_status,
+  output logic         clear_status_soon,
 
   output logic         enable_next
 );
 
-  // release 1.2
-  localparam logic [15:0] VERSION = 16'h0102;
+  // release 1.3
+  localparam logic [15:0] VERSION = 16'h0103;
 
   logic [15:0] version;
   logic [63:0] block_id;
@@ -145,6 +147,12 @@
   assign clear_drops_soon = regs_soon & acc_write & acc_address == 8'h03;
   assign clear_overruns_soon = regs_soon & acc_write & acc_address == 8'h04;
 
+  // Status clear
+  // A write to STATUS clears continuity_lost in the sequencer, at the same edge and with the
+  // same early term for the sequencer's gate as the counter clears.
+  assign clear_status = regs_req & ~regs_done & acc_write & acc_address == 8'h02;
+  assign clear_status_soon = regs_soon & acc_write & acc_address == 8'h02;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       regs_done <= 1'b0;
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -91,6 +91,7 @@
   output logic [2:0]   status_beam,
   output logic [15:0]  status_blocks,
   output logic [7:0]   ho_latency,
+  input  logic         clear_status,
 
   output logic         enable_next
 );
@@ -410,6 +411,9 @@
           status_blocks <= 16'd0;
         end
       end else begin
+        if (clear_status) begin
+          status_continuity_lost <= 1'b0;
+        end
         if (boundary && state != IDLE) begin
           status_blocks <= status_blocks + 16'd1;
         end
