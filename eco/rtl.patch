--- a/rtl/rce.sv
+++ b/rtl/rce.sv
@@ -633,6 +633,7 @@
     .enable_core(enable_core),
     .chunk_done(chunk_done),
     .overlength(overlength),
+    .orig_overlength(orig_overlength),
     .latency(latency),
     .latency_valid(latency_valid),
     .busy(busy)
--- a/rtl/rce_core_regs.sv
+++ b/rtl/rce_core_regs.sv
@@ -13,6 +13,7 @@
   output logic        enable_core,
   input  logic        chunk_done,
   input  logic        overlength,
+  input  logic        orig_overlength,
   input  logic [15:0] latency,
   input  logic        latency_valid,
   input  logic        busy
@@ -96,6 +97,8 @@
   logic [15:0] chunks;
   logic [15:0] errors;
   logic [15:0] last_latency;
+  logic        orig_over;
+  logic        recon_over;
   logic        rdata_clk;
 
   rce_clock_gate #(.DRIVE(1)) u_rdata_gate (
@@ -110,7 +113,7 @@
       CHUNKS: ack_rdata <= {16'd0, chunks};
       ERRORS: ack_rdata <= {16'd0, errors};
       LATENCY: ack_rdata <= {16'd0, last_latency};
-      CORE: ack_rdata <= {30'd0, enable_core, busy};
+      CORE: ack_rdata <= {28'd0, recon_over, orig_over, enable_core, busy};
       default: ack_rdata <= '0;
     endcase
   end
@@ -147,4 +150,22 @@
     end
   end
 
+  // overlength source
+  // Each flag is set with the count of ERRORS, from the sequencer's overlength pulse. The
+  // originals loader's pulse, one cycle late, tells the streams apart: the sequencer takes an
+  // originals list one cycle after its loader's pulse, and a reconstructed list that meets it
+  // one cycle later still. The copy needs no reset, since it acts only with the count.
+  logic orig_taken;
+
+  always_ff @(posedge clk) begin
+    orig_taken <= orig_overlength;
+    if (rst) begin
+      orig_over <= 1'b0;
+      recon_over <= 1'b0;
+    end else begin
+      orig_over <= (orig_over & ~clear) | (overlength & orig_taken);
+      recon_over <= (recon_over & ~clear) | (overlength & ~orig_taken);
+    end
+  end
+
 endmodule
