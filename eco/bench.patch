--- a/tb/refiner_stimulus.sv
+++ b/tb/refiner_stimulus.sv
@@ -166,8 +166,8 @@
     endfunction
 
     static function string describe_word(logic [31:0] word);
-      return $sformatf("%08h (count %0d, eta %0d, phi %0d, E_T sum %0d)", word, word[31:24], word[17:12],
-                       word[23:18], word[11:0]);
+      return $sformatf("%08h (edges dropped %0d, count %0d, eta %0d, phi %0d, E_T sum %0d)", word, word[31],
+                       word[29:24], word[17:12], word[23:18], word[11:0]);
     endfunction
 
     static function string describe_counters(counter_set_t counts);
@@ -526,6 +526,40 @@
       end
       return nodes;
     endfunction
+
+    // 48 nodes with exactly the given number of accepted pairs, from 0 to 1,128. Every phi differs,
+    // so a node in ring 40 accepts no pair of its row and node k in ring 41 accepts all 47 - k. The
+    // rows in ring 41 are drawn at random among the sets whose lengths add up to the count.
+    static function node_list_t counted_edges_event(random_source random, int edges, ref weight_table_t weights);
+      node_list_t nodes;
+      node_list_t held;
+      int energies[$];
+      int remaining;
+      int length;
+      bit whole_row;
+
+      // Set rings 40 and 41 as the merge-overflow and every-pair events do
+      held = merge_overflow_event(weights);
+      held = all_pairs_event(weights);
+
+      for (int k = 0; k < 48; k++) begin
+        energies.push_back(random.range(0, 1023));
+      end
+      energies.rsort();
+      remaining = clip(edges, 0, MAX_PAIRS);
+      for (int k = 0; k < 48; k++) begin
+
+        // Take the row when the shorter rows cannot make up the rest, else at random if it fits
+        length = 47 - k;
+        whole_row = (length > 0) && (length <= remaining) &&
+                    (remaining > length * (length - 1) / 2 || random.chance(60));
+        if (whole_row) begin
+          remaining -= length;
+        end
+        nodes.push_back(make_node(energies[k], whole_row ? 41 : 40, 60 - k, random.range(0, 7), random.range(0, 7)));
+      end
+      return nodes;
+    endfunction
 
     // Last edge that the merge unit takes, in rounds over the engines, and the number it takes
     static function void last_merged_pair(node_list_t nodes, weight_table_t weights, int shift1, int shift2,
--- a/tb/refiner_tb.sv
+++ b/tb/refiner_tb.sv
@@ -138,6 +138,10 @@
   int latency_low = 1 << 30;
   int latency_high = 0;
 
+  // Word 0 flag seen and merge drops expected, by node_sof cycle of the output slot
+  bit output_flags[longint];
+  int output_drops[longint];
+
   // Counts that the core keeps, as the bench expects them
   counter_set_t carried;
   longint engine_drops_seen = 0;
@@ -265,6 +269,7 @@
     last_issue_cycles = result.issue_cycles;
     output_event_sof = tracker_base + upcoming.sof_cycle;
     output_event_nodes = nodes.size();
+    output_drops[output_event_sof] = result.merge_edge_drops;
     latency = int'(core_cycle - output_event_sof);
     if (latency_first < 0) begin
       latency_first = latency;
@@ -331,6 +336,7 @@
       end
       open_output_slot(upcoming);
       check_word(0);
+      output_flags[output_event_sof] = cluster_data[31];
       output_word = 1;
       return;
     end
@@ -2717,6 +2723,248 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Run: edges-dropped flag
+
+  // Pin slot starts and lengths of the stream under test, and MERGE_EDGE_DROPS read in each slot
+  longint flag_starts[$];
+  int flag_lengths[$];
+  int drop_samples[int];
+
+  // Add slots from a start, short first for an odd SLOT_LENGTH
+  function automatic void add_slots(longint start, int count);
+    longint cycle;
+    cycle = start;
+    for (int k = 0; k < count; k++) begin
+      flag_starts.push_back(cycle);
+      flag_lengths.push_back(slot_cycles(reg_slot_length, k));
+      cycle += slot_cycles(reg_slot_length, k);
+    end
+  endfunction
+
+  function automatic void new_stream(longint start, int count);
+    flag_starts.delete();
+    flag_lengths.delete();
+    drop_samples.delete();
+    add_slots(start, count);
+  endfunction
+
+  // Plan an event with exactly the given number of accepted pairs into a slot of the stream
+  function automatic void plan_counted(int slot, int edges, int place = PLACE_SPREAD);
+    node_list_t nodes;
+    weight_word_t ring_words[64];
+    event_result result;
+    ring_words = weight_mirror;
+    nodes = stimulus::counted_edges_event(random, edges, ring_words);
+    result = stimulus::reference_result(nodes, weight_mirror, reg_shift1, reg_shift2, reg_threshold, num_engines);
+    if (ring_words[40] !== weight_mirror[40] || ring_words[41] !== weight_mirror[41] || result.accepted_edges != edges) begin
+      fail($sformatf("input of slot %0d accepts %0d pairs, expected %0d", slot, result.accepted_edges, edges));
+    end
+    plan_event(flag_starts[slot], flag_lengths[slot], nodes, place);
+  endfunction
+
+  // Snapshot the counters and read MERGE_EDGE_DROPS
+  task automatic read_merge_drops(output int value, input string what);
+    ahb_transfer transfers[$];
+    transfers.push_back(write_transfer(REG_COUNTER_SNAPSHOT, 32'h1));
+    transfers.push_back(read_transfer(REG_MERGE_EDGE_DROPS));
+    ahb_run(transfers);
+    bench_report::expect_response(transfers[0], 0, what);
+    bench_report::expect_response(transfers[1], 0, what);
+    value = int'(transfers[1].data);
+  endtask
+
+  // Read MERGE_EDGE_DROPS 60 cycles into each slot, after the merge unit has counted the drops of
+  // the event in S2 and before it counts the next, and clear RUN in the slot given
+  task automatic sample_merge_drops(int first, int last, int stop_slot = -1);
+    int value;
+    for (int slot = first; slot <= last; slot++) begin
+      wait_until_cycle(flag_starts[slot] + 60);
+      read_merge_drops(value, $sformatf("MERGE_EDGE_DROPS in slot %0d", slot));
+      drop_samples[slot] = value;
+      if (slot == stop_slot) begin
+        wait_until_cycle(flag_starts[slot] + 200);
+        stop_core();
+      end
+    end
+  endtask
+
+  // Compare the flag of each event with the rise of MERGE_EDGE_DROPS over its S2 slot, two slots
+  // after its own, and the rise with the drops of the model
+  function automatic void check_flag_steps(int first, int last, string what);
+    string flags;
+    string steps;
+    longint start;
+    int step;
+    flags = "";
+    steps = "";
+    for (int slot = first; slot <= last; slot++) begin
+      start = flag_starts[slot];
+      if (!drop_samples.exists(slot + 1) || !drop_samples.exists(slot + 2) || !output_flags.exists(start)) begin
+        fail($sformatf("%s: slot %0d (node_sof cycle %0d) lacks a MERGE_EDGE_DROPS reading or its output slot", what,
+                       slot, start));
+      end
+      step = drop_samples[slot + 2] - drop_samples[slot + 1];
+      if (output_flags[start] != (step != 0)) begin
+        fail($sformatf("%s: event of node_sof cycle %0d left with flag %0d, but MERGE_EDGE_DROPS rose by %0d in its S2 slot",
+                       what, start, output_flags[start], step));
+      end
+      if (step != output_drops[start]) begin
+        fail($sformatf("%s: MERGE_EDGE_DROPS rose by %0d in the S2 slot of the event of node_sof cycle %0d, expected %0d",
+                       what, step, start, output_drops[start]));
+      end
+      flags = {flags, $sformatf(" %0d", output_flags[start])};
+      steps = {steps, $sformatf(" %0d", step)};
+    end
+    note($sformatf("%s: flags%s for merge drops%s", what, flags, steps));
+  endfunction
+
+  task automatic test_edges_dropped();
+    weight_word_t ring_words[64];
+    node_list_t overflow;
+    node_list_t every_pair;
+    ahb_transfer transfer;
+    longint release_cycle;
+    longint first_edge;
+    longint cycle;
+    int kept;
+    int value;
+
+    // Load rings 40 and 41, with the shifts and threshold at their reset values of 0
+    ring_words = weight_mirror;
+    overflow = stimulus::merge_overflow_event(ring_words);
+    every_pair = stimulus::all_pairs_event(ring_words);
+    note("loading rings 40 and 41");
+    load_weights(ring_words, '{40, 41});
+    write_shifts(0, 0);
+    write_threshold(0);
+    junk_data = 1;
+
+    // Send the limit, one-bit drop counts, and an empty event, a missing, a late and a stray
+    // node_sof after dropping events. Slot 11 would drop, but its stray node_sof leaves it 20 nodes.
+    // The core drains from slot 13 and ignores its event.
+    note("384 and 385 edges, one-bit drop counts, and an empty, a missing, a late and a stray node_sof after drops");
+    arm_core();
+    new_stream(core_cycle + 40, 15);
+    plan_counted(0, MERGE_LIMIT);
+    plan_counted(1, MERGE_LIMIT + 1);
+    plan_counted(2, 200);
+    plan_counted(3, MERGE_LIMIT + 2);
+    plan_counted(4, MERGE_LIMIT + 4);
+    plan_sof(flag_starts[5]);
+    plan_counted(6, MERGE_LIMIT + 8);
+    plan_word(flag_starts[7] + 3, make_node(100, 10, 10, 1, 1));
+    plan_word(flag_starts[7] + 90, make_node(200, 11, 10, 1, 1));
+    plan_counted(8, MERGE_LIMIT + 16);
+    plan_sof(flag_starts[9] + 1, 1, make_node(320, 40, 40, 4, 4));
+    plan_word(flag_starts[9] + 2, make_node(321, 40, 41, 4, 4));
+    plan_counted(10, MERGE_LIMIT + 32);
+    plan_counted(11, MAX_PAIRS, PLACE_DENSE);
+    plan_sof(flag_starts[11] + 20);
+    plan_counted(12, MERGE_LIMIT + 128);
+    plan_counted(13, MERGE_LIMIT + 512);
+    sample_merge_drops(1, 14, 12);
+    wait_drained("flag stream");
+    check_flag_steps(0, 12, "flag stream");
+    check_counters("counters after the flag stream");
+
+    // Restart after a dropping event, then reset the core while a dropping event leaves, with two
+    // more dropping events in flight
+    note("restart after a dropping event, then a core reset in traffic");
+    arm_core();
+    new_stream(core_cycle + 40, 7);
+    plan_counted(0, 300);
+    plan_counted(1, MERGE_LIMIT + 256);
+    plan_counted(2, MERGE_LIMIT + 512);
+    plan_counted(3, MAX_PAIRS);
+    plan_counted(4, 150);
+    plan_counted(5, MERGE_LIMIT + 64);
+    sample_merge_drops(1, 4);
+    wait_until_cycle(flag_starts[5] + 20);
+    if (output_word < 10) begin
+      fail("bench expected an output slot on the pins");
+    end
+    check_flag_steps(0, 1, "before the core reset");
+    kept = drop_samples[4];
+    core_reset_low();
+
+    // Release on a core_clk edge, so that the upstream's next node_sof is the first that the core
+    // can take, and read MERGE_EDGE_DROPS in the first fab_clk cycle after it
+    release_cycle = flag_starts[6] - RESET_START_CYCLES - 1;
+    first_edge = release_cycle + 1;
+    new_stream(flag_starts[6], 5);
+    plan_counted(0, MERGE_LIMIT + 1);
+    plan_event(flag_starts[1], flag_lengths[1], overflow, PLACE_SPREAD);
+    plan_counted(2, 100);
+    wait_core_edge(release_cycle);
+    #(period_ns * 0.25);
+    core_rst_n = 1'b1;
+    tracker.leave_core_reset(first_edge - tracker_base, config_log.size() - 1);
+    read_register(REG_MERGE_EDGE_DROPS, value, 0, "MERGE_EDGE_DROPS in the first cycle after the core reset");
+    if (value != kept) begin
+      fail($sformatf("MERGE_EDGE_DROPS reads %0d in the first cycle after the core reset, expected the kept %0d", value,
+                     kept));
+    end
+    sample_merge_drops(1, 4, 2);
+    wait_drained("core reset");
+    check_flag_steps(0, 2, "after the core reset");
+    check_counters("counters after the core reset");
+
+    // Reset the fab side after a dropping event, with a read in the first cycle after it. The core
+    // drains from slot 4 and ignores its event.
+    note("fab reset in traffic after a dropping event");
+    arm_core();
+    new_stream(core_cycle + 40, 6);
+    plan_event(flag_starts[0], flag_lengths[0], every_pair, PLACE_SPREAD);
+    plan_counted(1, MERGE_LIMIT);
+    plan_counted(2, MERGE_LIMIT + 1);
+    plan_counted(3, 100);
+    plan_counted(4, MERGE_LIMIT + 256);
+    sample_merge_drops(1, 3);
+    wait_until_cycle(flag_starts[3] + 120);
+    @(posedge fab_clk);
+    #(fab_period_ns * 0.25);
+    fab_reset_low();
+    tracker.stop_at_next_slot();
+    repeat (4) begin
+      @(posedge fab_clk);
+    end
+    transfer = read_transfer(REG_MERGE_EDGE_DROPS);
+    release_fab_reset_with(transfer, 0);
+    bench_report::expect_response(transfer, 0, "MERGE_EDGE_DROPS in the first cycle after the fab reset");
+    if (transfer.waits < 1 || transfer.data !== 32'h0) begin
+      fail($sformatf("MERGE_EDGE_DROPS reads %08h after %0d wait states in the first cycle after the fab reset",
+                     transfer.data, transfer.waits));
+    end
+    sample_merge_drops(4, 5);
+    wait_drained("fab reset");
+    check_flag_steps(0, 3, "fab reset");
+    check_counters("counters after the fab reset");
+
+    // Re-phase after slot 4 at an odd slot length. The word at the nominal start of slot 5 is
+    // the 49th of slot 4 and a node drop.
+    write_slot_length(slot_length_min | 1);
+    new_tracker(reg_slot_length);
+    note($sformatf("re-phase among dropping events at SLOT_LENGTH %0d", reg_slot_length));
+    arm_core();
+    new_stream(core_cycle + 40, 5);
+    cycle = flag_starts[4] + flag_lengths[4];
+    plan_word(cycle, make_node(400, 40, 5, 1, 1));
+    add_slots(cycle + 1, 5);
+    plan_counted(0, MERGE_LIMIT + 64);
+    plan_counted(1, 200);
+    plan_counted(2, MERGE_LIMIT + 256);
+    plan_counted(3, MERGE_LIMIT);
+    plan_counted(4, MAX_PAIRS);
+    plan_counted(5, 300);
+    plan_counted(6, MERGE_LIMIT + 512);
+    plan_counted(7, 100);
+    sample_merge_drops(1, 9, 7);
+    wait_drained("re-phase");
+    check_flag_steps(0, 7, "re-phase");
+    check_counters("counters after the re-phase");
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   bit ready_to_test = 0;
@@ -2742,6 +2990,7 @@
       "fab_reset": watchdog_us = 60.0;
       "fab_race": watchdog_us = 250.0;
       "power_up": watchdog_us = 40.0;
+      "edges_dropped": watchdog_us = 50.0;
       default: watchdog_us = 1.0;
     endcase
     bench_report::test_name = test_name;
@@ -2758,7 +3007,7 @@
     end
     ready_to_test = 1;
     if (!(test_name inside {"workload", "small", "overflow", "arithmetic", "sync", "run_control", "registers",
-                            "core_reset", "fab_reset", "fab_race", "power_up"})) begin
+                            "core_reset", "fab_reset", "fab_race", "power_up", "edges_dropped"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
   end
@@ -2851,5 +3100,13 @@
       finish_run();
     end
   end
+
+  initial begin : run_edges_dropped
+    wait (ready_to_test);
+    if (test_name == "edges_dropped") begin
+      test_edges_dropped();
+      finish_run();
+    end
+  end
 
 endmodule
