--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -407,6 +407,9 @@
         chunks_done++;
         expect_chunks++;
         expect_errors += track_overlength.pop_front();
+        if (expect_errors > SATURATED) begin
+          expect_errors = SATURATED;
+        end
         $display("chunk %0d of %s done at %0t, %0d cycles", track_number.pop_front(), case_name, $realtime,
                  last_latency);
         if (track_full.pop_front()) begin
--- a/tb/rce_color_sink.sv
+++ b/tb/rce_color_sink.sv
@@ -59,11 +59,12 @@
     logic next_ready;
 
     // outputs count only once the core reset has acted, since the design starts from any
-    // state and takes three clk edges of rst_n low to hold its outputs
-    if (!rst_n && reset_edges < 3) begin
+    // state and takes three clk edges of rst_n low to hold its outputs; the value sampled at
+    // the fourth edge is the first one that counts, as for the bench's other port checks
+    if (!rst_n && reset_edges < 4) begin
       reset_edges++;
     end
-    taken = tvalid && tready && reset_edges >= 3;
+    taken = tvalid && tready && reset_edges >= 4;
 
     // scoreboard
     if (taken) begin
@@ -81,7 +82,7 @@
         last_cycles.push_back(cycle);
       end
     end
-    if (tvalid && reset_edges >= 3 && first_valid_cycle < 0) begin
+    if (tvalid && reset_edges >= 4 && first_valid_cycle < 0) begin
       first_valid_cycle = cycle;
     end
 
--- a/model/rce_model.py
+++ b/model/rce_model.py
@@ -13,6 +13,7 @@
 FIELD_BITS = {"sums": 17, "count": 10, "dsum": 21, "fidx": 9, "fdist": 12}
 NUM_BITS = 30
 DEN_BITS = 23
+ERRORS_MAX = 65535
 
 
 def morton(x, y, z):
@@ -154,6 +155,11 @@
     return beats[:MAX_POINTS], int(len(beats) > MAX_POINTS)
 
 
+# ERRORS after one clk edge, where a clear acts before the count
+def next_errors(errors, overlength, clear=False):
+    return min((0 if clear else errors) + int(overlength), ERRORS_MAX)
+
+
 def run_chunk(originals, recon, width=W):
     assert originals and recon, "a list holds at least one point"
     kept_o, error_o = cut_list(originals)
@@ -300,7 +306,10 @@
             failed = True
             continue
         steps = " ".join(str(len(result.trace)) for result in results)
-        errors = sum(result.errors for result in results)
+        errors = 0
+        for result in results:
+            for _ in range(result.errors):
+                errors = next_errors(errors, True)
         verdict = "FAIL" if problems else "OK"
         print(f"{directory}: {verdict} chunks {len(chunks)} errors {errors} steps {steps}")
         for problem in problems:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,6 +202,23 @@
         self.assertEqual(cut.colors, exact.colors)
 
 
+class ErrorsRegister(unittest.TestCase):
+    def test_saturates_and_clears(self):
+        errors = 0
+        for _ in range(65535):
+            errors = model.next_errors(errors, True)
+        self.assertEqual(errors, 65535)
+        for overlength in (True, False, True):
+            errors = model.next_errors(errors, overlength)
+            self.assertEqual(errors, 65535)
+
+        # an overlength list in the cycle of the clear counts after it
+        errors = model.next_errors(errors, True, clear=True)
+        self.assertEqual(errors, 1)
+        self.assertEqual(model.next_errors(errors, True), 2)
+        self.assertEqual(model.next_errors(65535, False, clear=True), 0)
+
+
 class MergeRule(unittest.TestCase):
     def test_steps_follow_stable_merge(self):
         rng = random.Random(11)
