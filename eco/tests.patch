--- a/model/rce_model.py
+++ b/model/rce_model.py
@@ -149,6 +149,8 @@
     trace: list
     colors: list
     errors: int
+    orig_over: bool = False
+    recon_over: bool = False
 
 
 def cut_list(beats):
@@ -160,13 +162,75 @@
     return min((0 if clear else errors) + int(overlength), ERRORS_MAX)
 
 
+# CORE[2] and CORE[3] after one clk edge. A flag is set only with the count of ERRORS, and
+# the originals loader's pulse of the cycle before (orig_taken) tells the streams apart.
+def next_flags(orig_over, recon_over, overlength, orig_taken, clear=False):
+    orig_over = (orig_over and not clear) or (overlength and orig_taken)
+    recon_over = (recon_over and not clear) or (overlength and not orig_taken)
+    return bool(orig_over), bool(recon_over)
+
+
+def core_value(busy, enable, orig_over, recon_over):
+    return int(busy) | int(enable) << 1 | int(orig_over) << 2 | int(recon_over) << 3
+
+
+# from the end of the first core reset, CORE[3:2] is 0 exactly when ERRORS is 0
+def flags_agree(errors, orig_over, recon_over):
+    return (errors != 0) == (orig_over or recon_over)
+
+
+# stream of the list that ERRORS takes in each cycle, from the loaders' overlength pulses: a
+# list is taken in the cycle after its pulse, and a reconstructed list whose pulse meets an
+# originals pulse one cycle later still
+def taken_lists(orig_pulses, recon_pulses):
+    taken = [None] * (len(orig_pulses) + 2)
+    for cycle, (orig, recon) in enumerate(zip(orig_pulses, recon_pulses)):
+        if orig:
+            assert taken[cycle + 1] is None, f"two lists taken in cycle {cycle + 1}"
+            taken[cycle + 1] = "orig"
+        if recon:
+            later = cycle + 2 if orig else cycle + 1
+            assert taken[later] is None, f"two lists taken in cycle {later}"
+            taken[later] = "recon"
+    return taken
+
+
+@dataclass
+class CoreCounters:
+    """The sequencer's overlength register and the core register file, one clk cycle a step."""
+    over_pending: bool = False
+    overlength: bool = False
+    orig_taken: bool = False
+    errors: int = 0
+    orig_over: bool = False
+    recon_over: bool = False
+
+    def step(self, orig_pulse=False, recon_pulse=False, clear=False, reset=False):
+        if reset:
+            self.errors = 0
+            self.orig_over = self.recon_over = False
+        else:
+            self.orig_over, self.recon_over = next_flags(self.orig_over, self.recon_over, self.overlength,
+                                                         self.orig_taken, clear)
+            self.errors = next_errors(self.errors, self.overlength, clear)
+        self.orig_taken = orig_pulse
+        if reset:
+            self.over_pending = self.overlength = False
+        else:
+            self.overlength = orig_pulse or recon_pulse or self.over_pending
+            self.over_pending = orig_pulse and recon_pulse
+
+    def core_flags(self):
+        return core_value(False, False, self.orig_over, self.recon_over) >> 2
+
+
 def run_chunk(originals, recon, width=W):
     assert originals and recon, "a list holds at least one point"
     kept_o, error_o = cut_list(originals)
     kept_r, error_r = cut_list(recon)
     slots, trace = walk(kept_o, kept_r, width)
     colors = blend(slots, kept_o)
-    return ChunkResult(kept_o, kept_r, slots, trace, colors, error_o + error_r)
+    return ChunkResult(kept_o, kept_r, slots, trace, colors, error_o + error_r, bool(error_o), bool(error_r))
 
 
 # beat formats
@@ -307,11 +371,14 @@
             continue
         steps = " ".join(str(len(result.trace)) for result in results)
         errors = 0
+        flags = (False, False)
         for result in results:
             for _ in range(result.errors):
                 errors = next_errors(errors, True)
+            flags = (flags[0] or result.orig_over, flags[1] or result.recon_over)
         verdict = "FAIL" if problems else "OK"
-        print(f"{directory}: {verdict} chunks {len(chunks)} errors {errors} steps {steps}")
+        core_flags = core_value(False, False, *flags) >> 2
+        print(f"{directory}: {verdict} chunks {len(chunks)} errors {errors} CORE[3:2] {core_flags:02b} steps {steps}")
         for problem in problems:
             print(f"  {problem}")
         failed |= bool(problems)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -197,7 +197,11 @@
         cut = model.run_chunk(originals, recon)
         exact = model.run_chunk(originals[:512], recon)
         self.assertEqual(cut.errors, 1)
+        self.assertEqual((cut.orig_over, cut.recon_over), (True, False))
         self.assertEqual(exact.errors, 0)
+        self.assertEqual((exact.orig_over, exact.recon_over), (False, False))
+        recon_long = model.run_chunk(originals[:5], [(5, 5, 5)] * 513)
+        self.assertEqual((recon_long.errors, recon_long.orig_over, recon_long.recon_over), (1, False, True))
         self.assertEqual(cut.slots[0].count, 512)
         self.assertEqual(cut.colors, exact.colors)
 
@@ -219,6 +223,108 @@
         self.assertEqual(model.next_errors(65535, False, clear=True), 0)
 
 
+class OverlengthFlags(unittest.TestCase):
+    def test_set_only_with_the_count(self):
+        self.assertEqual(model.next_flags(False, False, True, True), (True, False))
+        self.assertEqual(model.next_flags(False, False, True, False), (False, True))
+        # a delayed pulse without the count, as after a one-cycle core reset, sets nothing
+        self.assertEqual(model.next_flags(False, False, False, True), (False, False))
+        self.assertEqual(model.next_flags(True, False, True, False), (True, True))
+
+    def test_clear_acts_before_the_count(self):
+        self.assertEqual(model.next_flags(True, True, False, False, clear=True), (False, False))
+        self.assertEqual(model.next_flags(True, True, True, True, clear=True), (True, False))
+        self.assertEqual(model.next_flags(True, True, True, False, clear=True), (False, True))
+
+    def test_core_value(self):
+        self.assertEqual(model.core_value(True, True, False, False), 0x3)
+        self.assertEqual(model.core_value(False, True, True, False), 0x6)
+        self.assertEqual(model.core_value(False, False, False, True), 0x8)
+
+    def test_lists_taken_in_turn(self):
+        self.assertEqual(model.taken_lists([0, 1, 0, 0], [0, 1, 0, 0]), [None, None, "orig", "recon", None, None])
+        self.assertEqual(model.taken_lists([0, 0, 1, 0], [0, 1, 0, 0]), [None, None, "recon", "orig", None, None])
+        with self.assertRaises(AssertionError):
+            model.taken_lists([1, 1, 0], [1, 0, 0])
+
+    def test_meeting_pulses(self):
+        counters = model.CoreCounters()
+        seen = []
+        for cycle in range(6):
+            counters.step(orig_pulse=cycle == 1, recon_pulse=cycle == 1)
+            seen.append((counters.errors, counters.core_flags(), counters.over_pending))
+        # pending in the cycle after the pulses, originals counted then, reconstructed a cycle later
+        self.assertEqual(seen, [(0, 0b00, False), (0, 0b00, True), (1, 0b01, False), (2, 0b11, False),
+                                (2, 0b11, False), (2, 0b11, False)])
+
+    def test_clear_in_each_cycle_around_a_meeting(self):
+        # pulses in cycle 2: the originals list is taken in cycle 3, the reconstructed in cycle 4
+        outcomes = {}
+        for clear_cycle in range(8):
+            counters = model.CoreCounters(errors=7, orig_over=True, recon_over=True)
+            for cycle in range(10):
+                counters.step(orig_pulse=cycle == 2, recon_pulse=cycle == 2, clear=cycle == clear_cycle)
+            outcomes[clear_cycle] = (counters.errors, counters.core_flags())
+        self.assertEqual(outcomes, {0: (2, 0b11), 1: (2, 0b11), 2: (2, 0b11), 3: (2, 0b11), 4: (1, 0b10),
+                                    5: (0, 0b00), 6: (0, 0b00), 7: (0, 0b00)})
+
+    def test_saturated_errors_still_set_flags(self):
+        counters = model.CoreCounters(errors=model.ERRORS_MAX)
+        for cycle in range(4):
+            counters.step(recon_pulse=cycle == 0)
+        self.assertEqual((counters.errors, counters.core_flags()), (model.ERRORS_MAX, 0b10))
+
+    def run_random(self, rng, cycles):
+        """Random pulses, clears and resets; every list is checked against taken_lists."""
+        orig = [0] * cycles
+        recon = [0] * cycles
+        for pulses in (orig, recon):
+            for cycle in range(1, cycles - 3):
+                # a loader pulses once a list, so never in two cycles running
+                if not pulses[cycle - 1] and rng.random() < 0.15:
+                    pulses[cycle] = 1
+        clears = [rng.random() < 0.1 for _ in range(cycles)]
+        resets = [cycle == 0 or rng.random() < 0.03 for cycle in range(cycles)]
+        taken = model.taken_lists(orig, recon)
+        counters = model.CoreCounters(over_pending=True, overlength=True, orig_taken=True, errors=3,
+                                      orig_over=False, recon_over=True)
+        expected = (False, False)
+        lost = set()
+        for cycle in range(cycles):
+            counters.step(orig[cycle], recon[cycle], clears[cycle], resets[cycle])
+            # a core reset clears the flags, and the lists still in the sequencer are lost
+            if resets[cycle]:
+                lost.update({cycle + 1, cycle + 2} if orig[cycle] and recon[cycle] else {cycle + 1})
+                expected = (False, False)
+                continue
+            stream = taken[cycle] if cycle not in lost else None
+            keep = (expected[0] and not clears[cycle], expected[1] and not clears[cycle])
+            expected = (keep[0] or stream == "orig", keep[1] or stream == "recon")
+            self.assertEqual((counters.orig_over, counters.recon_over), expected, f"cycle {cycle}")
+            self.assertTrue(model.flags_agree(counters.errors, counters.orig_over, counters.recon_over),
+                            f"cycle {cycle}")
+
+    def test_random_sequences(self):
+        rng = random.Random(7)
+        for _ in range(300):
+            self.run_random(rng, 60)
+
+    def test_flag_from_the_pulse_alone_breaks_the_invariant(self):
+        def from_pulse(orig_over, recon_over, overlength, orig_taken, clear=False):
+            return bool((orig_over and not clear) or orig_taken), bool((recon_over and not clear) or
+                                                                       (overlength and not orig_taken))
+
+        # a one-cycle core reset in the cycle of an originals pulse
+        with mock.patch.object(model, "next_flags", from_pulse):
+            counters = model.CoreCounters()
+            counters.step(orig_pulse=True, reset=True)
+            counters.step()
+            self.assertFalse(model.flags_agree(counters.errors, counters.orig_over, counters.recon_over))
+        with self.assertRaises(AssertionError):
+            with mock.patch.object(model, "next_flags", from_pulse):
+                self.test_random_sequences()
+
+
 class MergeRule(unittest.TestCase):
     def test_steps_follow_stable_merge(self):
         rng = random.Random(11)
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -341,10 +341,13 @@
   bit     track_full [$];
   bit     track_timed [$];
   int     track_overlength [$];
+  logic [1:0] track_sources [$];
   int     track_number [$];
   int     chunks_done = 0;
   int     expect_chunks = 0;
   int     expect_errors = 0;
+  bit     expect_orig_over = 0;
+  bit     expect_recon_over = 0;
   longint last_latency = -1;
   longint worst_full_latency = -1;
   int     timed_chunks = 0;
@@ -368,6 +371,7 @@
     track_full.push_back(chunk_full[k]);
     track_timed.push_back(chunk_full[k] && timing_on);
     track_overlength.push_back(int'(orig_length[k] > MAX_POINTS) + int'(recon_length[k] > MAX_POINTS));
+    track_sources.push_back({recon_length[k] > MAX_POINTS, orig_length[k] > MAX_POINTS});
     track_number.push_back(k);
   endtask
 
@@ -378,9 +382,24 @@
     track_full.delete();
     track_timed.delete();
     track_overlength.delete();
+    track_sources.delete();
     track_number.delete();
   endfunction
 
+  // CORE[3:2] as expected, the overlength flags of the reconstructed and the originals stream
+  function automatic logic [31:0] flag_bits();
+    return {28'd0, expect_recon_over, expect_orig_over, 2'b00};
+  endfunction
+
+  // a clear_counters or a core reset, which also clears the flags
+  function automatic void counters_cleared(longint latency);
+    expect_chunks = 0;
+    expect_errors = 0;
+    expect_orig_over = 0;
+    expect_recon_over = 0;
+    last_latency = latency;
+  endfunction
+
   // completed chunks and their latency
   always @(posedge clk) begin
     #0.2;
@@ -390,8 +409,9 @@
       end
     end
     while (u_sink.last_cycles.size() != 0) begin
-      longint end_cycle;
-      longint start_cycle;
+      longint     end_cycle;
+      longint     start_cycle;
+      logic [1:0] sources;
 
       end_cycle = u_sink.last_cycles.pop_front();
       last_output_ns = $realtime - 0.2;
@@ -410,6 +430,9 @@
         if (expect_errors > SATURATED) begin
           expect_errors = SATURATED;
         end
+        sources = track_sources.pop_front();
+        expect_orig_over |= sources[0];
+        expect_recon_over |= sources[1];
         $display("chunk %0d of %s done at %0t, %0d cycles", track_number.pop_front(), case_name, $realtime,
                  last_latency);
         if (track_full.pop_front()) begin
@@ -479,6 +502,38 @@
     end
   end
 
+  // cycle in which each stream's list had its 513th beat accepted, the first beat dropped
+  int     orig_list_beats = 0;
+  int     recon_list_beats = 0;
+  longint orig_drop_cycle = -1;
+  longint recon_drop_cycle = -1;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      orig_list_beats = 0;
+      recon_list_beats = 0;
+    end else begin
+      if (s_orig_tvalid && s_orig_tready) begin
+        orig_list_beats++;
+        if (orig_list_beats == MAX_POINTS + 1) begin
+          orig_drop_cycle = cycle;
+        end
+        if (s_orig_tlast) begin
+          orig_list_beats = 0;
+        end
+      end
+      if (s_recon_tvalid && s_recon_tready) begin
+        recon_list_beats++;
+        if (recon_list_beats == MAX_POINTS + 1) begin
+          recon_drop_cycle = cycle;
+        end
+        if (s_recon_tlast) begin
+          recon_list_beats = 0;
+        end
+      end
+    end
+  end
+
   // known control outputs once both resets have acted
   bit x_check = 0;
 
@@ -554,9 +609,33 @@
     end
   endtask
 
+  task automatic apb_read_data(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
+                               output logic [31:0] rdata);
+    logic error;
+
+    u_apb.access(0, address, 32'b0, rdata, error);
+    if (error !== 1'b0) begin
+      fail($sformatf("read of %h: pslverr %b, expected 0", address, error));
+    end else if ((rdata & mask) !== (value & mask)) begin
+      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, value, mask));
+    end
+  endtask
+
+  // from the first core reset on, CORE[3:2] is 0 exactly when ERRORS is 0
+  function automatic void check_invariant(logic [31:0] errors_read, logic [31:0] core_read, string where);
+    if ((errors_read[15:0] != 16'd0) !== (core_read[3:2] != 2'b00)) begin
+      fail($sformatf("%s: ERRORS %0d with CORE[3:2] %b", where, errors_read[15:0], core_read[3:2]));
+    end
+  endfunction
+
   task automatic check_counters();
+    logic [31:0] errors_read;
+    logic [31:0] core_read;
+
     apb_read(CHUNKS, 32'hffff_ffff, expect_chunks, 0);
-    apb_read(ERRORS, 32'hffff_ffff, expect_errors, 0);
+    apb_read_data(ERRORS, 32'hffff_ffff, expect_errors, errors_read);
+    apb_read_data(CORE, 32'hc, flag_bits(), core_read);
+    check_invariant(errors_read, core_read, "counters");
     if (last_latency >= 0) begin
       apb_read(LATENCY, 32'hffff_ffff, core_value(LATENCY), 0);
     end
@@ -622,9 +701,7 @@
     repeat (RESET_GRACE) @(posedge clk);
     #0.3;
     flush_all();
-    expect_chunks = 0;
-    expect_errors = 0;
-    last_latency = -1;
+    counters_cleared(-1);
   endtask
 
   task automatic reset_end_wait();
@@ -672,14 +749,14 @@
     $display("FIGURE busy_start_ns %0.3f", first_input_ns);
     $display("FIGURE busy_end_ns %0.3f", last_output_ns);
     check_counters();
-    apb_read(CORE, 32'h3, 32'h2, 0);
+    apb_read(CORE, 32'hf, 32'h2 | flag_bits(), 0);
   endtask
 
   task automatic test_idle();
     real idle_start;
 
     load_case("small");
-    apb_read(CORE, 32'h3, 32'h2, 0);
+    apb_read(CORE, 32'hf, 32'h2 | flag_bits(), 0);
     repeat (20) @(posedge clk);
     idle_start = $realtime;
     repeat (1000) begin
@@ -974,12 +1051,11 @@
     if (chunks_done != previous) begin
       fail("the chunk ended before the command, so the command cannot be told apart");
     end
-    expect_chunks = 0;
-    expect_errors = 0;
+    counters_cleared(last_latency);
     apb_read(CTRL, 32'h1, 32'h0, 0);
     wait_drained(8000);
     apb_read(CHUNKS, 32'hffff, 32'h1, 0);
-    apb_read(CORE, 32'h3, 32'h0, 0);
+    apb_read(CORE, 32'hf, flag_bits(), 0);
     queue_chunk(1);
     check_no_load(300);
     enable_engine();
@@ -1123,23 +1199,25 @@
     // clears, with no acknowledge left over from the read that the reset failed
     wait_core_reset_seen_low();
     u_apb.chain = 1;
-    apb_read(CORE, 32'hffff_ffff, 32'h2, 0);
+    apb_read(CORE, 32'hffff_ffff, 32'h2 | flag_bits(), 0);
   endtask
 
   task automatic test_apb();
     logic [11:0] unmapped [6] = '{12'h00C, 12'h024, 12'h800, 12'hFFC, 12'h001, 12'h013};
     logic [11:0] read_only [6] = '{STATUS, CHUNKS, ERRORS, LATENCY, CORE, PARAMS};
+    logic [31:0] errors_read;
+    logic [31:0] core_read;
 
     load_case("small");
 
     // local registers, whose reserved bits read as zero
     apb_read(PARAMS, 32'hffff_ffff, (S << 8) | W, 0);
     apb_read(STATUS, 32'hffff_ffff, 32'h0, 0);
-    apb_read(CORE, 32'hffff_ffff, 32'h2, 0);
+    apb_read(CORE, 32'hffff_ffff, 32'h2 | flag_bits(), 0);
     apb_write(CTRL, 32'hffff_fffe, 0);
     apb_read(CTRL, 32'hffff_ffff, 32'h0, 0);
     clocks(20);
-    apb_read(CORE, 32'hffff_ffff, 32'h0, 0);
+    apb_read(CORE, 32'hffff_ffff, flag_bits(), 0);
     apb_write(CTRL, 32'hffff_ffff, 0);
     apb_read(CTRL, 32'hffff_ffff, 32'h1, 0);
     apb_write(CTRL, 32'h0, 0);
@@ -1153,18 +1231,21 @@
     u_sink.hold = 1;
     queue_chunk(1);
     clocks(300);
-    apb_read(CORE, 32'h3, 32'h3, 0);
+    apb_read(CORE, 32'hf, 32'h3 | flag_bits(), 0);
     u_sink.hold = 0;
     wait_drained(4000);
     check_counters();
-    apb_read(CORE, 32'h3, 32'h2, 0);
+    apb_read(CORE, 32'hf, 32'h2 | flag_bits(), 0);
 
     // back to back, the handshake of a core access is still busy in the next cycle, and a
     // core access right behind another waits for it
     apb_read(CHUNKS, 32'hffff_ffff, expect_chunks, 0);
     u_apb.chain = 1;
     apb_read(STATUS, 32'hffff_ffff, 32'h2, 0);
-    apb_read(ERRORS, 32'hffff_ffff, expect_errors, 0);
+    apb_read_data(ERRORS, 32'hffff_ffff, expect_errors, errors_read);
+    u_apb.chain = 1;
+    apb_read_data(CORE, 32'hffff_ffff, 32'h2 | flag_bits(), core_read);
+    check_invariant(errors_read, core_read, "back to back");
     u_apb.chain = 1;
     apb_read(LATENCY, 32'hffff_ffff, last_latency, 0);
     u_apb.chain = 1;
@@ -1176,9 +1257,7 @@
     apb_write(COMMAND, 32'h0, 0);
     check_counters();
     apb_write(COMMAND, 32'h1, 0);
-    expect_chunks = 0;
-    expect_errors = 0;
-    last_latency = 0;
+    counters_cleared(0);
     check_counters();
     run_chunk(0, 4000);
     check_counters();
@@ -1213,6 +1292,93 @@
     check_counters();
   endtask
 
+  task automatic clear_counters();
+    apb_write(COMMAND, 32'h1, 0);
+    counters_cleared(0);
+  endtask
+
+  // Chunk 2 of the overlength case with both lists held at 512 beats, then released together,
+  // so that their 513th beats are accepted in one clk cycle. In each step a clear_counters
+  // lands one cycle earlier against them. The originals list is taken first and the
+  // reconstructed list in the next cycle, so ERRORS reads 0 after the first steps, 1 with
+  // CORE[3] alone set after exactly one step, and 2 after the rest. The bench sees only the
+  // ports, so it covers the meeting beats and these outcomes, not the sequencer's pending list.
+  localparam int MEETING_OFFSETS = 6;
+  localparam int MEETING_LEAD = 6;
+  int      meeting_outcomes [3] = '{0, 0, 0};
+  int      meeting_last = 0;
+  realtime clk_edge_ns = 0.0;
+
+  always @(posedge clk) begin
+    clk_edge_ns = $realtime;
+  end
+
+  task automatic meeting_step(int offset);
+    logic [31:0] rdata;
+    logic [31:0] errors_read;
+    logic        error;
+    int          orig_target;
+    int          recon_target;
+    int          request_edge;
+    realtime     request_ns;
+    realtime     phase_ns;
+
+    orig_target = u_orig.accepted + MAX_POINTS;
+    recon_target = u_recon.accepted + MAX_POINTS;
+    u_orig.credits = MAX_POINTS;
+    u_recon.credits = MAX_POINTS;
+    queue_chunk(2);
+    wait_accepted(1, orig_target, 4000);
+    wait_accepted(0, recon_target, 4000);
+    clocks(8);
+
+    // The clear raises its request at the second pclk edge after its setup edge. The setup
+    // edge is chosen so that this edge does not meet a clk edge, which would leave open the
+    // clk edge that takes the request, and the 513th beats go out a fixed number of clk
+    // edges before the first one after it, plus offset.
+    do begin
+      @(posedge pclk);
+      request_ns = $realtime + 30.0;
+      #1;
+      phase_ns = request_ns - clk_edge_ns - period_ns * $floor((request_ns - clk_edge_ns) / period_ns);
+    end while (phase_ns < 0.05 || phase_ns > period_ns - 0.05);
+    fork
+      u_apb.access(1, COMMAND, 32'h1, rdata, error);
+    join_none
+    @(posedge pclk);
+    @(posedge clk);
+    request_edge = int'($ceil((request_ns - $realtime) / period_ns));
+    repeat (request_edge + offset - MEETING_LEAD) @(posedge clk);
+    #0.2;
+    u_orig.credits = -1;
+    u_recon.credits = -1;
+    wait (!u_apb.busy);
+    if (error !== 1'b0) begin
+      fail($sformatf("meeting sweep, offset %0d: the clear ended with pslverr %b", offset, error));
+    end
+    counters_cleared(0);
+    wait_drained(4000);
+    if (orig_drop_cycle != recon_drop_cycle) begin
+      fail($sformatf("meeting sweep, offset %0d: 513th beats in cycles %0d and %0d", offset, orig_drop_cycle,
+                     recon_drop_cycle));
+    end
+
+    // the clear came after both lists, between them or before both
+    apb_read_data(ERRORS, 32'h0, 32'h0, errors_read);
+    $display("meeting sweep, offset %0d: ERRORS %0d", offset, errors_read);
+    if (errors_read > 32'd2 || errors_read < meeting_last) begin
+      fail($sformatf("meeting sweep, offset %0d: ERRORS %0d after a clear and two lists, %0d in the step before",
+                     offset, errors_read, meeting_last));
+    end else begin
+      meeting_outcomes[errors_read]++;
+      meeting_last = errors_read;
+      expect_errors = errors_read;
+      expect_orig_over = errors_read == 32'd2;
+      expect_recon_over = errors_read != 32'd0;
+    end
+    check_counters();
+  endtask
+
   task automatic test_errors();
     string names [4] = '{"edges", "overlength", "saturated", "ties"};
 
@@ -1228,6 +1394,24 @@
       wait_drained(12000);
     end
     check_counters();
+
+    // the flag of each stream alone
+    load_case("overlength");
+    clear_counters();
+    run_chunk(0, 4000);
+    check_counters();
+    clear_counters();
+    run_chunk(1, 4000);
+    check_counters();
+
+    for (int offset = 0; offset < MEETING_OFFSETS; offset++) begin
+      meeting_step(offset);
+    end
+    $display("meeting sweep: ERRORS 0 after %0d steps, 1 after %0d, 2 after %0d", meeting_outcomes[0],
+             meeting_outcomes[1], meeting_outcomes[2]);
+    if (meeting_outcomes[0] == 0 || meeting_outcomes[1] != 1 || meeting_outcomes[2] == 0) begin
+      fail("the meeting sweep did not land a clear after, in one step between, and before the two lists");
+    end
   endtask
 
   // stalls in every phase, for the freeze check: random gaps on both inputs, random
@@ -1259,6 +1443,11 @@
   int          sweep_abandoned = 0;
   int          sweep_first_failed = 0;
   int          sweep_late = 0;
+  logic [31:0] sweep_errors_read;
+  logic [31:0] sweep_core_read;
+  bit          sweep_errors_seen = 0;
+  bit          sweep_core_seen = 0;
+  bit          sweep_core_due = 0;
 
   always @(posedge pclk) begin
     if (pclk_first_ns < 0.0) begin
@@ -1280,7 +1469,7 @@
       CHUNKS:  return 32'(expect_chunks);
       ERRORS:  return 32'(expect_errors);
       LATENCY: return last_latency < 0 ? 32'h0 : last_latency > SATURATED ? 32'(SATURATED) : 32'(last_latency);
-      CORE:    return {30'd0, engine_on, chunk_open};
+      CORE:    return flag_bits() | {30'd0, engine_on, chunk_open};
       default: return 32'h0;
     endcase
   endfunction
@@ -1292,29 +1481,53 @@
 
     if (write) begin
       if (address == COMMAND && wdata[0]) begin
-        expect_chunks = 0;
-        expect_errors = 0;
-        last_latency = 0;
+        counters_cleared(0);
         maybe_cleared = 0;
+        sweep_errors_seen = 0;
+        sweep_core_seen = 0;
       end
       return;
     end
     value = core_value(address);
 
     // a clear_counters abandoned in an APB reset may or may not have been carried out,
-    // and the first counter read that can tell decides it
+    // and the first counter read that can tell decides it, CORE by its flags
     if (maybe_cleared && address != CORE && value != 32'h0) begin
       if (rdata === 32'h0) begin
-        expect_chunks = 0;
-        expect_errors = 0;
-        last_latency = 0;
+        counters_cleared(0);
         value = 32'h0;
+        sweep_errors_seen = 0;
+        sweep_core_seen = 0;
+      end
+      maybe_cleared = 0;
+    end
+    if (maybe_cleared && address == CORE && flag_bits() != 32'h0) begin
+      if (rdata[3:2] === 2'b00) begin
+        counters_cleared(0);
+        value = core_value(CORE);
+        sweep_errors_seen = 0;
+        sweep_core_seen = 0;
       end
       maybe_cleared = 0;
     end
     if (rdata !== value) begin
       fail($sformatf("%s: read of %h gave %h, expected %h", where, address, rdata, value));
     end
+
+    // both read since the reset, with no overlength list in between
+    if (address == ERRORS) begin
+      sweep_errors_read = rdata;
+      sweep_errors_seen = 1;
+      sweep_core_due = 1;
+    end
+    if (address == CORE) begin
+      sweep_core_read = rdata;
+      sweep_core_seen = 1;
+      sweep_core_due = 0;
+    end
+    if (sweep_errors_seen && sweep_core_seen) begin
+      check_invariant(sweep_errors_read, sweep_core_read, where);
+    end
   endtask
 
   // one access with a reset of the minimum length starting offset clk cycles into it,
@@ -1380,9 +1593,7 @@
       flush_all();
       u_sink.hold = 0;
       chunk_open = 0;
-      expect_chunks = 0;
-      expect_errors = 0;
-      last_latency = 0;
+      counters_cleared(0);
     end else begin
       presetn = 0;
       u_apb.abort();
@@ -1431,6 +1642,9 @@
     // back to back until three core accesses are served; after rst_n they may fail only
     // while STATUS.core_in_reset can still be set, and after presetn they wait instead
     served = 0;
+    sweep_errors_seen = 0;
+    sweep_core_seen = 0;
+    sweep_core_due = 0;
     for (int i = 0; i < 8 && served < 3; i++) begin
       logic        next_write;
       logic [11:0] next_address;
@@ -1476,6 +1690,16 @@
       end
     end
 
+    // CORE for its flags, after an ERRORS read that no CORE read followed
+    if (sweep_core_due) begin
+      u_apb.access(0, CORE, 32'h0, rdata, error);
+      if (error !== 1'b0) begin
+        fail($sformatf("%s: CORE read failed after the reset", where));
+      end else begin
+        core_response(0, CORE, 32'h0, rdata, where);
+      end
+    end
+
     // after presetn the held chunk finishes, and the engine waits to be enabled again
     if (!core_reset) begin
       if (chunk_open) begin
@@ -1530,7 +1754,7 @@
     while (cycle < start_cycle + SATURATED / 2) begin
       @(posedge clk);
     end
-    apb_read(CORE, 32'h3, 32'h3, 0);
+    apb_read(CORE, 32'hf, 32'h3 | flag_bits(), 0);
     apb_read(LATENCY, 32'hffff_ffff, previous, 0);
     while (cycle < start_cycle + SATURATED + 100) begin
       @(posedge clk);
