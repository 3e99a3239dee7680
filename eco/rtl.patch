--- a/rtl/rce.sv
+++ b/rtl/rce.sv
@@ -95,9 +95,12 @@
   logic walk_clk;
   logic blend_clk;
 
+  // rst_sync opens the load gate one edge ahead of rst_load, so that TREADY, which takes
+  // rst_sync as its early reset, is low from the third edge also from a power-up state in
+  // which the gate was shut with TREADY high
   rce_clock_gate #(.DRIVE(4)) u_load_gate (
     .clk(clk),
-    .enable(load_wake | rst_load),
+    .enable(load_wake | rst_load | rst_sync),
     .scan_en(scan_en),
     .gated_clk(load_clk)
   );
--- a/rtl/rce_core_regs.sv
+++ b/rtl/rce_core_regs.sv
@@ -119,6 +119,7 @@
   // An event in the cycle of a clear counts after it. The counters belong to the core, so
   // only the core reset clears them.
   logic counter_clk;
+  logic errors_full;
 
   rce_clock_gate #(.DRIVE(1)) u_counter_gate (
     .clk(clk),
@@ -127,6 +128,9 @@
     .gated_clk(counter_clk)
   );
 
+  // ERRORS saturates at 65,535; an overlength list in the cycle of a clear still counts
+  assign errors_full = (&errors) & ~clear;
+
   always_ff @(posedge counter_clk) begin
     if (rst) begin
       chunks <= '0;
@@ -134,7 +138,7 @@
       last_latency <= '0;
     end else begin
       chunks <= (clear ? 16'd0 : chunks) + {15'd0, chunk_done};
-      errors <= (clear ? 16'd0 : errors) + {15'd0, overlength};
+      errors <= (clear ? 16'd0 : errors) + {15'd0, overlength & ~errors_full};
       if (latency_valid) begin
         last_latency <= latency;
       end else if (clear) begin
