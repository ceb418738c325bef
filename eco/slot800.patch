--- a/tests/slot800/slot800_tb.sv
+++ b/tests/slot800/slot800_tb.sv
@@ -12,16 +12,14 @@
   localparam int LATENCY_CYCLES = 2 * SLOT_HALF_CYCLES;
 
   // Words sent in each slot. The events marked in ALL_PAIRS sit in ring 41, whose word accepts
-  // every pair, so that the merge unit takes its full 384 edges and drops the rest.
+  // every pair, so that the merge unit takes its full 384 edges, drops the rest and flags word 0.
+  // They come alone, in a pair and last, each next to events that drop nothing.
   localparam int TAKEN_EVENTS = 14;
   localparam int EVENT_WORDS[TAKEN_EVENTS] = '{48, 48, 48, 48, 30, 52, 1, 0, 2, 48, 48, 17, 48, 48};
-  localparam bit ALL_PAIRS[TAKEN_EVENTS] = '{0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0};
+  localparam bit ALL_PAIRS[TAKEN_EVENTS] = '{0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 1};
   localparam int IGNORED_EVENTS = 2;
   localparam int ALL_PAIRS_RING = 41;
 
-  // Counter snapshots while running, each a quarter into the slot of the event given here
-  localparam int SNAPSHOT_SLOTS[5] = '{4, 6, 8, 10, 13};
-
   // network settings
   localparam int SHIFT1 = 3;
   localparam int SHIFT2 = 3;
@@ -174,6 +172,10 @@
   bit            stray_reported = 0;
   longint        last_due = 0;
 
+  // Word 0 flag of each event, and MERGE_EDGE_DROPS read in each slot
+  bit            flags_seen[int];
+  int            merge_samples[int];
+
   initial begin : core_side
     forever begin
       @(posedge core_clk);
@@ -243,6 +245,9 @@
     due = output_plan[core_cycle];
     output_plan.delete(core_cycle);
     expected = results[due.event_index].words[due.word];
+    if (due.word == 0) begin
+      flags_seen[due.event_index] = cluster_data[31];
+    end
     if (cluster_valid !== 1'b1 || cluster_first !== (due.word == 0) || cluster_data !== expected) begin
       if (!event_reported[due.event_index]) begin
         event_reported[due.event_index] = 1;
@@ -564,25 +569,41 @@
     return drops;
   endfunction
 
-  // Snapshot a quarter into the slot of event k. Event k - 2 has left S1 at the slot start and
-  // is in S2, so its merge drops may or may not be counted yet.
+  // Snapshot a quarter into slot k, from 2 to two slots past the last event. Event k - 2 is in S2,
+  // and the merge unit has counted its drops in the first cycles of the slot. Event k is in S0, so
+  // its node drops may or may not be counted yet.
   task automatic check_running_counters(int k);
     counter_set_t counts;
-    int merge_low;
-    int merge_high;
+    int taken;
     wait_cycle(sof_cycles[k] + SLOT_CYCLES / 4);
-    read_counters(counts, $sformatf("counters in the slot of event %0d", k));
-    merge_low = merge_drops_to(k - 3);
-    merge_high = merge_drops_to(k - 2);
-    if (counts.events != k + 1 || counts.sync_errors != 0 || counts.node_drops != node_drops_to(k) ||
-        counts.engine_drops != 0 || counts.issue_cycles != results[k - 2].issue_cycles ||
-        counts.merge_drops < merge_low || counts.merge_drops > merge_high) begin
-      report_error($sformatf("counters in the slot of event %0d read %0s, expected %0d events, no sync error, %0d node drops, no engine drop, %0d to %0d merge drops and %0d issue cycles (event %0d, %0d nodes)",
-                             k, bench_report::describe_counters(counts), k + 1, node_drops_to(k), merge_low, merge_high,
-                             results[k - 2].issue_cycles, k - 2, EVENT_WORDS[k - 2]));
+    read_counters(counts, $sformatf("counters in slot %0d", k));
+    merge_samples[k] = counts.merge_drops;
+    taken = (k < TAKEN_EVENTS) ? k + 1 : TAKEN_EVENTS;
+    if (counts.events != taken || counts.sync_errors != 0 || counts.node_drops < node_drops_to(k - 1) ||
+        counts.node_drops > node_drops_to(k) || counts.engine_drops != 0 ||
+        counts.issue_cycles != results[k - 2].issue_cycles || counts.merge_drops != merge_drops_to(k - 2)) begin
+      report_error($sformatf("counters in slot %0d read %0s, expected %0d events, no sync error, %0d to %0d node drops, no engine drop, %0d merge drops and %0d issue cycles (event %0d, %0d nodes)",
+                             k, bench_report::describe_counters(counts), taken, node_drops_to(k - 1), node_drops_to(k),
+                             merge_drops_to(k - 2), results[k - 2].issue_cycles, k - 2, EVENT_WORDS[k - 2]));
     end
   endtask
 
+  // Compare the flag of each event with the rise of MERGE_EDGE_DROPS over its S2 slot
+  function automatic void check_flags();
+    int step;
+    for (int k = 0; k < TAKEN_EVENTS; k++) begin
+      if (!flags_seen.exists(k) || !merge_samples.exists(k + 1) || !merge_samples.exists(k + 2)) begin
+        report_error($sformatf("event %0d has no word 0 or no MERGE_EDGE_DROPS reading around its S2 slot", k));
+        continue;
+      end
+      step = merge_samples[k + 2] - merge_samples[k + 1];
+      if (flags_seen[k] != (step != 0)) begin
+        report_error($sformatf("event %0d left with flag %0d, but MERGE_EDGE_DROPS rose by %0d in its S2 slot", k,
+                               flags_seen[k], step));
+      end
+    end
+  endfunction
+
   // Latency of every event and spacing of the output slots, as seen at the pins
   function automatic void check_schedule();
     longint latency;
@@ -593,9 +614,9 @@
     for (int k = 0; k < first_cycles.size() && k < TAKEN_EVENTS; k++) begin
       latency = first_cycles[k] - sof_cycles[k];
       spacing = (k > 0) ? first_cycles[k] - first_cycles[k - 1] : SLOT_CYCLES;
-      note($sformatf("event %0d: %0d words, node_sof cycle %0d, cluster_first cycle %0d, latency %0d cycles, %0d accepted edges, %0d merge drops",
+      note($sformatf("event %0d: %0d words, node_sof cycle %0d, cluster_first cycle %0d, latency %0d cycles, %0d accepted edges, %0d merge drops, flag %0d",
                      k, sent[k].size(), sof_cycles[k], first_cycles[k], latency, results[k].accepted_edges,
-                     results[k].merge_edge_drops));
+                     results[k].merge_edge_drops, flags_seen.exists(k) ? int'(flags_seen[k]) : -1));
       if (latency != LATENCY_CYCLES) begin
         report_error($sformatf("event %0d left %0d cycles after its node_sof, expected %0d", k, latency, LATENCY_CYCLES));
       end
@@ -675,26 +696,36 @@
     note($sformatf("%0d events from cycle %0d, one every %0d cycles, then %0d more while the core drains",
                    TAKEN_EVENTS, start, SLOT_CYCLES, IGNORED_EVENTS));
 
-    // Read the counters while the core runs
-    foreach (SNAPSHOT_SLOTS[s]) begin
-      check_running_counters(SNAPSHOT_SLOTS[s]);
-    end
-    read_register(REG_STATUS, status, "STATUS while running");
-    note($sformatf("STATUS reads 0x%08h while the core runs", status));
-    if ((status & STATUS_STATE) !== (STATUS_READY | STATUS_RUNNING)) begin
-      report_error($sformatf("STATUS reads 0x%08h while the core runs", status));
+    // Read the counters in every slot until the last event has left S2, the first time before any
+    // event has reached it
+    wait_cycle(sof_cycles[1] + SLOT_CYCLES / 4);
+    read_counters(counts, "counters in slot 1");
+    merge_samples[1] = counts.merge_drops;
+    if (counts.merge_drops != 0) begin
+      report_error($sformatf("MERGE_EDGE_DROPS reads %0d before any event has reached the merge unit", counts.merge_drops));
+    end
+    for (int k = 2; k <= TAKEN_EVENTS + 1; k++) begin
+      check_running_counters(k);
+
+      // Stop in the last event's slot, so that the core drains and ignores the events after it
+      if (k == TAKEN_EVENTS - 1) begin
+        read_register(REG_STATUS, status, "STATUS while running");
+        note($sformatf("STATUS reads 0x%08h while the core runs", status));
+        if ((status & STATUS_STATE) !== (STATUS_READY | STATUS_RUNNING)) begin
+          report_error($sformatf("STATUS reads 0x%08h while the core runs", status));
+        end
+        wait_cycle(sof_cycles[TAKEN_EVENTS - 1] + SLOT_CYCLES / 2 + 50);
+        write_register(REG_CONTROL, 32'h0, "RUN = 0");
+        note("RUN = 0");
+      end
     end
-
-    // Stop in the last event's slot, so that the core drains and ignores the events after it
-    wait_cycle(sof_cycles[TAKEN_EVENTS - 1] + SLOT_CYCLES / 2 + 50);
-    write_register(REG_CONTROL, 32'h0, "RUN = 0");
-    note("RUN = 0");
     wait_cycle(last_due + 2 * SLOT_CYCLES);
     wait_status(STATUS_READY | STATUS_IDLE, "drain");
     if (output_plan.size() != 0) begin
       report_error($sformatf("%0d due words never checked", output_plan.size()));
     end
     check_schedule();
+    check_flags();
 
     // Final counters
     read_counters(counts, "counters after the drain");
@@ -706,13 +737,14 @@
                              merge_drops_to(TAKEN_EVENTS - 1), results[TAKEN_EVENTS - 1].issue_cycles));
     end
 
+    // Report once, as the simulator runs on to the end of the time step after $finish
     if (errors != 0) begin
       $display("BENCH FAIL %0d checks failed, first: %0s", errors, first_error);
-      $finish;
+    end else begin
+      note($sformatf("%0d events left %0d cycles after their node_sof, one output slot every %0d cycles, every word as the model gives",
+                     TAKEN_EVENTS, LATENCY_CYCLES, SLOT_CYCLES));
+      $display("BENCH PASS");
     end
-    note($sformatf("%0d events left %0d cycles after their node_sof, one output slot every %0d cycles, every word as the model gives",
-                   TAKEN_EVENTS, LATENCY_CYCLES, SLOT_CYCLES));
-    $display("BENCH PASS");
     $finish;
   end
 
