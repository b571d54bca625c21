--- a/tb/concurrent_cases.svh
+++ b/tb/concurrent_cases.svh
@@ -781,6 +781,7 @@
     int edges;
     int at_reset [GLOBAL];
     int at_first_edge [GLOBAL];
+    int at_last_kept [GLOBAL];
     int dropped;
     int kept;
     longint reset_cycle;
@@ -800,7 +801,7 @@
     while (rx[BEFORE_CONTEXT] <= symbols_through(BEFORE_CONTEXT, RESET_RUN_BURST)) wait_cycles(1);
 
     // Reset between two core edges, and open the held context into it. Its last sample is taken at the
-    // first edge after the fall, which keeps it, and every later sample is dropped.
+    // first edge after the fall. The first three edges keep their samples, and every later one is dropped.
     @(posedge clk);
     #(period_ns / 4.0);
     reg_rst_n = 1'b0;
@@ -815,14 +816,25 @@
         // the bench counts a sample at the falling edge before the rising edge that takes it
         @(posedge clk);
         for (int g = 0; g < GLOBAL; g++) at_first_edge[g] = fed[g];
+        fork
+          begin
+            repeat (REG_RESET_KEPT_EDGES - 1) @(posedge clk);
+            for (int g = 0; g < GLOBAL; g++) at_last_kept[g] = fed[g];
+          end
+          begin
+            while (fed[RACE_CONTEXT] == at_first_edge[RACE_CONTEXT]) wait_cycles(1);
+            first_after = cycle;
+          end
+        join
         for (int g = 0; g < GLOBAL; g++) begin
-          if (!active(g) || at_first_edge[g] / 128 == at_reset[g] / 128) continue;
-          if (g == RACE_CONTEXT && at_first_edge[g] == (RESET_HOLD_BURST + 1) * 128) race_on_cleared_words();
-          else fail($sformatf("context %0d: burst %0d completed at the first edge after the fall has no cleared-word reference", g,
-                              at_first_edge[g] / 128 - 1));
+          if (!active(g) || at_last_kept[g] / 128 == at_reset[g] / 128) continue;
+          if (g == RACE_CONTEXT && at_first_edge[g] == (RESET_HOLD_BURST + 1) * 128 && at_last_kept[g] / 128 == at_first_edge[g] / 128) begin
+            race_on_cleared_words();
+          end else begin
+            fail($sformatf("context %0d: burst %0d completed by the edges that keep samples after the fall has no cleared-word reference",
+                           g, at_last_kept[g] / 128 - 1));
+          end
         end
-        while (fed[RACE_CONTEXT] == at_first_edge[RACE_CONTEXT]) wait_cycles(1);
-        first_after = cycle;
       end
     join
     if (at_first_edge[RACE_CONTEXT] != at_reset[RACE_CONTEXT] + 1) begin
@@ -831,6 +843,8 @@
     end
     $display("context %0d sample %0d kept at the first edge, sample %0d offered in core cycle %0d, the register port reset fell in cycle %0d",
              RACE_CONTEXT, at_reset[RACE_CONTEXT], at_first_edge[RACE_CONTEXT], first_after, reset_cycle);
+    $display("contexts %0d and %0d: %0d and %0d samples kept at the second and third edges", RACE_CONTEXT, BEFORE_CONTEXT,
+             at_last_kept[RACE_CONTEXT] - at_first_edge[RACE_CONTEXT], at_last_kept[BEFORE_CONTEXT] - at_first_edge[BEFORE_CONTEXT]);
 
     // a write raised in the first reg_clk cycle after the reset, then read back
     @(posedge reg_clk);
@@ -856,16 +870,16 @@
     while (!lanes_idle()) wait_cycles(1);
     wait_cycles(10);
     dropped = 0;
-    for (int g = 0; g < GLOBAL; g++) dropped += fed[g] - at_first_edge[g];
+    for (int g = 0; g < GLOBAL; g++) dropped += fed[g] - at_last_kept[g];
     reg_read(REG_SAMPLE_DROPS, value);
-    if (value !== 32'(dropped)) fail($sformatf("SAMPLE_DROPS %0d after the register port reset, %0d samples sent from the second edge", value, dropped));
-    $display("SAMPLE_DROPS %0d after the register port reset: %0d and %0d samples sent from the second edge", value,
-             fed[RACE_CONTEXT] - at_first_edge[RACE_CONTEXT], fed[BEFORE_CONTEXT] - at_first_edge[BEFORE_CONTEXT]);
+    if (value !== 32'(dropped)) fail($sformatf("SAMPLE_DROPS %0d after the register port reset, %0d samples sent from the fourth edge", value, dropped));
+    $display("SAMPLE_DROPS %0d after the register port reset: %0d and %0d samples sent from the fourth edge", value,
+             fed[RACE_CONTEXT] - at_last_kept[RACE_CONTEXT], fed[BEFORE_CONTEXT] - at_last_kept[BEFORE_CONTEXT]);
 
     // the running burst completes on its old words, the held one on the cleared words, and no partial burst runs
     for (int g = 0; g < GLOBAL; g++) begin
       if (!active(g)) continue;
-      kept = at_first_edge[g] / 128;
+      kept = at_last_kept[g] / 128;
       set_length(g, kept);
       fed[g] = kept * 128;
     end
--- a/tb/davos_ctr_tb.sv
+++ b/tb/davos_ctr_tb.sv
@@ -22,6 +22,12 @@
   localparam int REG_RESET_CYCLES = 4;
   localparam int TAP_RESET_CYCLES = 1;
 
+  // In zero-delay simulation the first clk edge after a fall of reg_rst_n takes it, or either edge for a
+  // fall on one. Counted from the fall, samples are kept through the third edge, and a configuration
+  // snapshot reads the cleared words from the third edge on.
+  localparam int REG_RESET_KEPT_EDGES = 3;
+  localparam int REG_RESET_CLEARED_EDGE = 3;
+
   // clocks other than the core clock
   localparam real REG_PERIOD_NS = 37.037;
   localparam real TCK_PERIOD_NS = 50.0;
--- a/tb/reset_sweep_cases.svh
+++ b/tb/reset_sweep_cases.svh
@@ -25,11 +25,17 @@
   localparam int KIND_CLEARED = 3;
   localparam int KIND_REGISTER = 4;
   localparam int KIND_ORDER = 5;
-  localparam int KINDS = 6;
+  localparam int KIND_SNAPSHOT = 6;
+  localparam int KINDS = 7;
   localparam int PHASES = 11;
   localparam int PHASE_ON_EDGE = 10;
   localparam int REGISTER_STEPS = 44;
 
+  // An idle engine loads the snapshot of a burst this many clk edges after the lane edge that takes the
+  // burst's last sample. A busy engine loads it later, never earlier.
+  localparam int SNAPSHOT_EDGES = 6;
+  localparam int SAMPLE_LEAD = 6;
+
   logic [21:0] cleared_sym [GLOBAL * CONTEXT_VARIANTS * VARIANT_SYMBOLS];
   logic [31:0] cleared_brs [GLOBAL * CONTEXT_VARIANTS * VARIANT_BURSTS];
   logic [63:0] cleared_sts [GLOBAL * CONTEXT_VARIANTS * VARIANT_BURSTS];
@@ -52,6 +58,11 @@
   bit late_kept = 0;
   int late_total = 0;
   int late_edge [GLOBAL];
+  int sweep_edge = 0;
+  int fall_mark = 0;
+  realtime last_edge_time = -1;
+  int complete_edge [GLOBAL];
+  int late_complete_edge [GLOBAL];
   realtime late_watch = -1;
   bit no_symbols = 0;
   bit port_fallen = 0;
@@ -96,6 +107,10 @@
   int order_cleared_frame = 0;
   int order_new_frame = 0;
   int order_alike = 0;
+  int snapshot_old = 0;
+  int snapshot_cleared = 0;
+  int snapshot_free = 0;
+  int late_bursts = 0;
 
   function automatic real phase_of(int k);
     if (k < 8) return (real'(k) + 0.5) / 8.0;
@@ -226,21 +241,25 @@
     end
   endtask
 
-  // Count the samples taken at each clk edge. The first edge after the fall keeps its samples, and
-  // every later one drops them. For a fall on an edge, that edge is the first, and the order at the
-  // next one is free, so its samples are held apart until SAMPLE_DROPS tells.
+  // Count the samples taken at each clk edge. The first three edges after the fall keep their samples,
+  // and every later one drops them. A fall on an edge may or may not count that edge as the first, so
+  // the third edge after it is free, and its samples are held apart until SAMPLE_DROPS tells.
   always @(posedge clk) begin
     logic [3:0] valid;
     logic [3:0] lane_ctx_now [4];
     int g;
     int taken;
     int edge_kind;
+    int after;
     if (sweep_on) begin
       valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
       lane_ctx_now = '{smp0_ctx, smp1_ctx, smp2_ctx, smp3_ctx};
+      sweep_edge++;
+      last_edge_time = $realtime;
+      after = sweep_edge - fall_mark;
       taken = 0;
       edge_kind = drop_window ? 3 : 0;
-      if (fall_pending) edge_kind = fall_on_edge && $realtime - fall_time > period_ns / 2.0 ? 2 : 1;
+      if (fall_pending && after > 0) edge_kind = fall_on_edge && after == REG_RESET_KEPT_EDGES ? 2 : 1;
       for (int lane = 0; lane < 4; lane++) begin
         if (valid[lane] !== 1'b1 || lane_ready[lane] !== 1'b1) continue;
         taken++;
@@ -257,12 +276,14 @@
           after_fall[g]++;
           late_edge[g]++;
           late_total++;
+          if ((accepted[g] + late_edge[g]) % 128 == 0) late_complete_edge[g] = sweep_edge;
         end else begin
           if (g == SWEEP_HELD && accepted[g] == watch_index) watch_time = $realtime;
           accepted[g]++;
+          if (accepted[g] % 128 == 0) complete_edge[g] = sweep_edge;
         end
       end
-      if (edge_kind == 2 || (edge_kind == 1 && !fall_on_edge)) begin
+      if (fall_pending && after == REG_RESET_KEPT_EDGES) begin
         take_kept();
         fall_pending = 0;
         drop_window = 1;
@@ -292,6 +313,10 @@
     fall_time = $realtime;
     fall_cycle = cycle;
     port_fallen = 1;
+
+    // number the edges from the fall, a fall on an edge counting that edge as the last before it
+    fall_mark = sweep_edge;
+    if (fall_on_edge && last_edge_time != $realtime) fall_mark++;
     for (int g = 0; g < sweep_contexts; g++) begin
       kept[g] = accepted[g];
       after_fall[g] = 0;
@@ -301,7 +326,7 @@
     late_kept = 0;
     late_watch = -1;
 
-    // the core reset closes the lanes at once; alone, the first edge still takes samples
+    // the core reset closes the lanes at once; alone, the first three edges still take samples
     if (with_core) begin
       drop_window = 1;
     end else begin
@@ -406,7 +431,9 @@
       accepted[g] = 0;
       kept[g] = 0;
       after_fall[g] = 0;
-      if (kind == KIND_SAMPLE || kind == KIND_CLOSED || kind == KIND_CLEARED || kind == KIND_ORDER) begin
+      complete_edge[g] = -1;
+      late_complete_edge[g] = -1;
+      if (kind == KIND_SAMPLE || kind == KIND_CLOSED || kind == KIND_CLEARED || kind == KIND_ORDER || kind == KIND_SNAPSHOT) begin
         lane_map[g] = g == SWEEP_HELD ? 0 : g == SWEEP_OTHER ? 1 : random_range(2, 3);
       end else begin
         lane_map[g] = random_range(0, 3);
@@ -417,7 +444,7 @@
     // stray samples on the lanes that the held contexts do not use
     stray_first = GLOBAL;
     stray_last = PORT_CONTEXTS - 1;
-    if (kind == KIND_SAMPLE || kind == KIND_CLOSED || kind == KIND_CLEARED || kind == KIND_ORDER) begin
+    if (kind == KIND_SAMPLE || kind == KIND_CLOSED || kind == KIND_CLEARED || kind == KIND_ORDER || kind == KIND_SNAPSHOT) begin
       stray_first = GLOBAL + 2;
       stray_last = GLOBAL + 3;
     end
@@ -472,7 +499,8 @@
     string reset_text;
     int errors_before;
     name = kind == KIND_PHASE ? "phase" : kind == KIND_SAMPLE ? "sample" : kind == KIND_CLOSED ? "closed lane"
-         : kind == KIND_CLEARED ? "cleared words" : kind == KIND_ORDER ? "enable order" : "register";
+         : kind == KIND_CLEARED ? "cleared words" : kind == KIND_ORDER ? "enable order"
+         : kind == KIND_SNAPSHOT ? "snapshot" : "register";
     sweep_start(kind);
     fall_on_edge = phase == PHASE_ON_EDGE;
     errors_before = errors;
@@ -509,13 +537,45 @@
         t0 = $realtime;
         fork
           begin
-            #(3.25 * period_ns);
+            #((real'(SAMPLE_LEAD) - 0.75) * period_ns);
             gate_burst[SWEEP_HELD] = burst + 1;
           end
           begin
             // Count the edges for a fall on one, because the clock's half periods are rounded to the ps.
-            if (fall_on_edge) repeat (4 + step) @(posedge clk);
-            else #((real'(4 + step) + phase_of(phase)) * period_ns);
+            if (fall_on_edge) repeat (SAMPLE_LEAD + step) @(posedge clk);
+            else #((real'(SAMPLE_LEAD + step) + phase_of(phase)) * period_ns);
+            sweep_fall(with_core, core_long);
+          end
+        join
+      end
+
+      // the last sample of a burst into an idle engine, so that its snapshot loads at edge step after the fall
+      KIND_SNAPSHOT: begin
+        burst = random_range(1, 4);
+        other_burst = random_range(1, 3);
+        gate_burst[SWEEP_HELD] = burst;
+        gate_burst[SWEEP_OTHER] = other_burst;
+        waited = 0;
+        while (!(fed[SWEEP_HELD] == burst * 128 + 127 && fed[SWEEP_OTHER] == other_burst * 128 + 127
+                 && rx[SWEEP_HELD] >= symbols_through(SWEEP_HELD, burst)
+                 && rx[SWEEP_OTHER] >= symbols_through(SWEEP_OTHER, other_burst) && !lane_busy[0] && !lane_busy[1])
+               && waited < 8000) begin
+          wait_cycles(1);
+          waited++;
+        end
+        if (waited >= 8000) fail("engine 0's contexts do not come to rest before their last samples");
+        wait_cycles(20);
+        watch_index = burst * 128 + 127;
+        @(posedge clk);
+        t0 = $realtime;
+        fork
+          begin
+            #((real'(SAMPLE_LEAD) - 0.75) * period_ns);
+            gate_burst[SWEEP_HELD] = burst + 1;
+          end
+          begin
+            if (fall_on_edge) repeat (SAMPLE_LEAD + SNAPSHOT_EDGES - step) @(posedge clk);
+            else #((real'(SAMPLE_LEAD + SNAPSHOT_EDGES - step) + phase_of(phase)) * period_ns);
             sweep_fall(with_core, core_long);
           end
         join
@@ -575,7 +635,7 @@
           waited++;
         end
         gate_burst[SWEEP_HELD] = burst + 1;
-        while (accepted[SWEEP_HELD] < burst * 128 + 131 && waited < 8000) begin
+        while (accepted[SWEEP_HELD] < burst * 128 + 128 && waited < 8000) begin
           wait_cycles(1);
           waited++;
         end
@@ -583,7 +643,10 @@
           fail($sformatf("the other context's burst is nearly out (%0d of %0d symbols) when the held burst is complete",
                          rx[SWEEP_OTHER], symbols_through(SWEEP_OTHER, other_burst + 1)));
         end
-        @(posedge clk);
+
+        // The engine loads the snapshot no earlier than SNAPSHOT_EDGES after the burst is complete, so
+        // a fall this many edges later still finds it loading from the third or fourth edge.
+        repeat (SNAPSHOT_EDGES - REG_RESET_CLEARED_EDGE - step % 2) @(posedge clk);
         #(phase_of(phase) * period_ns);
         sweep_fall(with_core, core_long);
       end
@@ -630,7 +693,7 @@
       spare_expected = SPARE_PATTERN & FRAME_MASK;
     end
 
-    // stop the lanes; every sample taken after the fall is dropped and counted
+    // stop the lanes; every sample taken from the fourth edge after the fall is dropped and counted
     for (int g = 0; g < sweep_contexts; g++) lane_of[g] = OFF_LANE;
     stray_left = 0;
     waited = 0;
@@ -652,7 +715,7 @@
     @(negedge reg_clk);
     quick_read(REG_SAMPLE_DROPS, value);
 
-    // after a fall on an edge, the count tells whether the next edge kept its samples
+    // after a fall on an edge, the count tells whether the third edge after it kept its samples
     if (late_total > 0 && value === 32'(expected_drops - late_total)) begin
       late_kept = 1;
       expected_drops -= late_total;
@@ -660,6 +723,7 @@
       for (int g = 0; g < sweep_contexts; g++) begin
         kept[g] += late_edge[g];
         after_fall[g] -= late_edge[g];
+        if (late_complete_edge[g] >= 0) complete_edge[g] = late_complete_edge[g];
       end
     end
     if (fall_on_edge && !with_core) begin
@@ -670,7 +734,8 @@
       edge_rounds++;
       if (late_total > 0 && late_kept) edge_late_kept++;
       if (late_total > 0 && !late_kept) edge_late_dropped++;
-      $display("%s round %0d: fall on a clk edge, %0d samples at the next edge, %s", name, step, late_total, outcome);
+      $display("%s round %0d: fall on a clk edge, %0d samples at the third edge after it, %s", name, step, late_total,
+               outcome);
     end
     dropped = 0;
     for (int g = 0; g < sweep_contexts; g++) dropped += after_fall[g];
@@ -694,14 +759,15 @@
 
     if (!with_core) begin
       // the samples of the held burst decide whether it runs
-      // The sample is taken at the fourth edge, the first after a fall in step -1.
-      if (kind == KIND_SAMPLE) begin
+      // The sample is taken SAMPLE_LEAD edges after t0, which is edge -step after the fall in a sample round.
+      if (kind == KIND_SAMPLE || kind == KIND_SNAPSHOT) begin
         bit watched_kept;
-        watched_kept = step >= -1;
-        if (fall_on_edge && step == -1) watched_kept = late_kept;
+        watched_kept = kind == KIND_SNAPSHOT || step >= -REG_RESET_KEPT_EDGES;
+        if (kind == KIND_SAMPLE && fall_on_edge && step == -REG_RESET_KEPT_EDGES) watched_kept = late_kept;
         if (watched_kept && (kept[SWEEP_HELD] <= burst * 128 + 127 || watch_time < 0
-                             || watch_time - t0 < 4.0 * period_ns - 0.01 || watch_time - t0 > 4.0 * period_ns + 0.01)) begin
-          fail($sformatf("sample round %0d: the last sample of burst %0d is not kept at its planned edge (%0d kept)", step,
+                             || watch_time - t0 < real'(SAMPLE_LEAD) * period_ns - 0.01
+                             || watch_time - t0 > real'(SAMPLE_LEAD) * period_ns + 0.01)) begin
+          fail($sformatf("%s round %0d: the last sample of burst %0d is not kept at its planned edge (%0d kept)", name, step,
                          burst, kept[SWEEP_HELD]));
         end
         if (!watched_kept && (kept[SWEEP_HELD] != burst * 128 + 127 || after_fall[SWEEP_HELD] == 0)) begin
@@ -712,7 +778,7 @@
 
       note_failure();
 
-      // bursts complete before the fall run, on the old or the cleared words, and nothing else
+      // bursts completed by kept samples run, on the old or the cleared words, and nothing else
       for (int g = 0; g < sweep_contexts; g++) begin
         if (!active(g)) continue;
         sweep_cut(g, kept[g] / 128);
@@ -725,9 +791,52 @@
       wait_quiet(6000, "of the bursts complete before the fall");
       wait_cycles(150);
       for (int g = 0; g < sweep_contexts; g++) if (chosen[g] >= 0) cleared_runs++;
+
+      // A burst completed too late for its snapshot to load before the third edge runs on the cleared words.
+      // After a fall on an edge whose free edge dropped its samples, that edge itself was the first.
+      for (int g = 0; g < sweep_contexts; g++) begin
+        int first_read;
+        if (!active(g) || kept[g] < 128 || complete_edge[g] < 0) continue;
+        first_read = complete_edge[g] - fall_mark + SNAPSHOT_EDGES;
+        if (fall_on_edge && late_total > 0 && !late_kept) first_read++;
+        if (first_read >= REG_RESET_CLEARED_EDGE) late_bursts++;
+        if (first_read >= REG_RESET_CLEARED_EDGE && !(chosen[g] >= 0 && chosen[g] / 2 + chosen[g] % 2 == kept[g] / 128 - 1)) begin
+          fail($sformatf("%s round %0d: context %0d burst %0d, complete at edge %0d after the fall, reads its words at edge %0d or later and runs %s",
+                         name, step, g, kept[g] / 128 - 1, complete_edge[g] - fall_mark, first_read,
+                         chosen[g] < 0 ? "on the old words" : "on other cleared bursts"));
+        end
+      end
+
+      // the held burst's snapshot at its planned edge, told apart by the words that the burst runs on
+      if (kind == KIND_SNAPSHOT) begin
+        int read_low;
+        int read_high;
+        string words;
+        read_low = step;
+        read_high = step;
+        if (fall_on_edge && !(late_total > 0 && late_kept)) read_high = step + 1;
+        if (fall_on_edge && late_total > 0 && !late_kept) read_low = step + 1;
+        words = chosen[SWEEP_HELD] == 2 * burst ? "cleared" : chosen[SWEEP_HELD] < 0 ? "old" : "other cleared";
+        if (read_high < REG_RESET_CLEARED_EDGE) begin
+          snapshot_old++;
+          if (chosen[SWEEP_HELD] >= 0) fail($sformatf("snapshot round %0d: burst %0d read at edge %0d after the fall runs on the %s words",
+                                                      step, burst, read_low, words));
+        end else if (read_low >= REG_RESET_CLEARED_EDGE) begin
+          snapshot_cleared++;
+          if (chosen[SWEEP_HELD] != 2 * burst) fail($sformatf("snapshot round %0d: burst %0d read at edge %0d after the fall runs on the %s words",
+                                                              step, burst, read_low, words));
+        end else begin
+          snapshot_free++;
+          if (chosen[SWEEP_HELD] >= 0 && chosen[SWEEP_HELD] != 2 * burst) begin
+            fail($sformatf("snapshot round %0d: burst %0d runs on other cleared bursts", step, burst));
+          end
+        end
+        $display("snapshot round %0d, phase %0.3f: burst %0d read at edge %0d to %0d after the fall runs on the %s words", step,
+                 phase_of(phase), burst, read_low, read_high, words);
+      end
       if (kind == KIND_CLEARED) begin
         if (chosen[SWEEP_HELD] != 2 * burst) begin
-          fail($sformatf("cleared words round %0d: burst %0d, complete before the fall and configured after it, %s", step,
+          fail($sformatf("cleared words round %0d: burst %0d, complete before the fall and configured from the third edge after it, %s", step,
                          burst, chosen[SWEEP_HELD] < 0 ? "runs on the old words" : "runs on other cleared bursts"));
         end
         if (chosen[SWEEP_OTHER] >= 0) fail($sformatf("cleared words round %0d: the burst running at the fall uses the cleared words", step));
@@ -894,13 +1003,30 @@
     end
     add_round(KIND_SAMPLE, -1, PHASE_ON_EDGE, 1'b0, 1'b0);
     add_round(KIND_SAMPLE, 0, PHASE_ON_EDGE, 1'b0, 1'b0);
+
+    // a sample at each of the first five edges after the fall, at four phases and on an edge
+    for (int step = -5; step <= -1; step++) begin
+      add_round(KIND_SAMPLE, step, 8, 1'b0, 1'b0);
+      add_round(KIND_SAMPLE, step, 2, 1'b0, 1'b0);
+      add_round(KIND_SAMPLE, step, 5, 1'b0, 1'b0);
+      add_round(KIND_SAMPLE, step, 9, 1'b0, 1'b0);
+      if (step >= -4 && step <= -2) add_round(KIND_SAMPLE, step, PHASE_ON_EDGE, 1'b0, 1'b0);
+    end
+
+    // a snapshot at each of the first four edges after the fall
+    for (int step = 1; step <= 4; step++) begin
+      add_round(KIND_SNAPSHOT, step, 8, 1'b0, 1'b0);
+      add_round(KIND_SNAPSHOT, step, 2 * step - 1, 1'b0, 1'b0);
+      add_round(KIND_SNAPSHOT, step, 9, 1'b0, 1'b0);
+      if (step <= 3) add_round(KIND_SNAPSHOT, step, PHASE_ON_EDGE, 1'b0, 1'b0);
+    end
     // The sample is seen waiting a quarter period after an edge, so these phases start from there.
     for (int k = 0; k < 4; k++) begin
       add_round(KIND_CLOSED, k, k == 0 ? 2 : 2 * k + 1, 1'b0, 1'b0);
       add_round(KIND_CLOSED, k, k == 3 ? 7 : 2 * k + 2, 1'b1, k % 2 == 1);
     end
 
-    // a complete burst whose configuration is read after the fall
+    // a complete burst whose configuration is read from the third edge after the fall
     for (int k = 0; k < 4; k++) add_round(KIND_CLEARED, k, 2 * k, 1'b0, 1'b0);
 
     // a partly filled burst, then LOOP before FRAME and FRAME before LOOP
@@ -917,8 +1043,11 @@
              rounds_done, dropped_total, partial_held, cleared_runs);
     $display("reset sweep: %0d accesses abandoned, %0d held requests made again", abandoned, held_remade);
     for (int k = 0; k < PHASES; k++) $display("reset sweep: %0d rounds at phase %0.3f", phase_rounds[k], phase_of(k));
-    $display("reset sweep: %0d falls on a clk edge, the next edge kept its samples in %0d and dropped them in %0d",
+    $display("reset sweep: %0d falls on a clk edge, the third edge after it kept its samples in %0d and dropped them in %0d",
              edge_rounds, edge_late_kept, edge_late_dropped);
+    $display("reset sweep: snapshots planned after the fall, %0d on the old words, %0d on the cleared words, %0d free",
+             snapshot_old, snapshot_cleared, snapshot_free);
+    $display("reset sweep: %0d bursts completed too late to read the old words", late_bursts);
     $display("reset sweep: LOOP written first, the held burst read a cleared FRAME in %0d rounds, the new one in %0d, and agreed with both in %0d",
              order_cleared_frame, order_new_frame, order_alike);
     for (int kind = 0; kind < KINDS; kind++) begin
@@ -927,6 +1056,7 @@
     end
     if (cleared_runs == 0) fail("no burst ran on the cleared words");
     if (edge_rounds == 0) fail("no fall on a clk edge");
+    if (snapshot_old == 0 || snapshot_cleared == 0) fail("the snapshot rounds do not reach both the old and the cleared words");
     if (held_remade == 0 || abandoned == 0) fail("the register rounds do not reach both an abandoned and a held request");
     finish_run();
   endtask
