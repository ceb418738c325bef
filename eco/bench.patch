diff -ruN a/tb/refiner_tb.sv b/tb/refiner_tb.sv
--- a/tb/refiner_tb.sv
+++ b/tb/refiner_tb.sv
@@ -97,9 +97,8 @@
   weight_word_t staging = '0;
   weight_word_t weight_mirror[64];
 
-  // Configuration the core copied, by the core cycle from which it holds
+  // Configurations held by the fab registers when RUN = 1 was written
   typedef struct {
-    longint       from_cycle;
     int           shift1;
     int           shift2;
     int           threshold;
@@ -117,6 +116,8 @@
   bit junk_data = 0;
   longint core_cycle = 0;
   longint fab_cycle = 0;
+  real core_edge_ns = 0.0;
+  real fab_edge_ns = 0.0;
   longint last_sof_cycle = -1;
 
   // Expected slots at the pins
@@ -149,9 +150,14 @@
   bit ahb_checks_on = 0;
   longint fab_reset_fall = -100;
 
+  // Case under test in the race runs, named in every failure, and the node_sof train offered
+  string race_case = "";
+  node_t race_train[longint];
+  longint race_taken = -1;
+
   // Report and stop on the first mismatch
   function automatic void fail(string reason);
-    bench_report::fail(reason);
+    bench_report::fail((race_case == "") ? reason : $sformatf("%s [%s]", reason, race_case));
   endfunction
 
   function automatic void note(string message);
@@ -190,6 +196,7 @@
     forever begin
       @(posedge core_clk);
       core_cycle++;
+      core_edge_ns = $realtime;
       bench_report::core_cycle = core_cycle;
 
       // Drive the node pins a quarter cycle after the edge
@@ -234,14 +241,11 @@
     end
   endfunction
 
-  function automatic armed_config_t config_at(longint cycle);
-    for (int k = config_log.size() - 1; k >= 0; k--) begin
-      if (config_log[k].from_cycle <= cycle) begin
-        return config_log[k];
-      end
+  function automatic armed_config_t config_of(expected_event upcoming);
+    if (upcoming.configuration < 0 || upcoming.configuration >= config_log.size()) begin
+      fail($sformatf("event of node_sof cycle %0d has no written configuration", tracker_base + upcoming.sof_cycle));
     end
-    fail($sformatf("no armed configuration before cycle %0d", cycle));
-    return config_log[0];
+    return config_log[upcoming.configuration];
   endfunction
 
   // Take the next expected event as the slot that starts on the pins
@@ -250,7 +254,7 @@
     event_result result;
     node_t nodes[$];
     int latency;
-    active = config_at(tracker_base + upcoming.sof_cycle);
+    active = config_of(upcoming);
     if (upcoming.taken) begin
       nodes = upcoming.nodes;
     end
@@ -312,29 +316,37 @@
         fail($sformatf("slot starts with valid %b and first %b", cluster_valid, cluster_first));
       end
       if (tracker.expected.size() == 0) begin
-        fail("output slot with no event due");
+        fail($sformatf("output slot at cycle %0d with no event due%s", core_cycle, race_detail()));
         return;
       end
       upcoming = tracker.expected[0];
       due = tracker_base + upcoming.output_cycle;
       if (!upcoming.output_known || due != core_cycle) begin
-        fail($sformatf("output slot at cycle %0d, but the next event (node_sof cycle %0d) is due at cycle %0d",
-                       core_cycle, tracker_base + upcoming.sof_cycle, due));
+        fail($sformatf("output slot at cycle %0d, but the next event (node_sof cycle %0d) is due at cycle %0d%s",
+                       core_cycle, tracker_base + upcoming.sof_cycle, due, race_detail()));
       end
       void'(tracker.expected.pop_front());
+      if (race_train.exists(tracker_base + upcoming.sof_cycle)) begin
+        race_taken = tracker_base + upcoming.sof_cycle;
+      end
       open_output_slot(upcoming);
       check_word(0);
       output_word = 1;
       return;
     end
 
-    // A due slot that did not come
-    if (tracker.expected.size() > 0) begin
+    // A due slot that did not come, which only an optional event may leave out
+    while (tracker.expected.size() > 0) begin
       upcoming = tracker.expected[0];
-      if (upcoming.output_known && tracker_base + upcoming.output_cycle < core_cycle) begin
+      if (!upcoming.output_known || tracker_base + upcoming.output_cycle >= core_cycle) begin
+        break;
+      end
+      if (!upcoming.optional) begin
         fail($sformatf("no output slot for the event of node_sof cycle %0d, due at cycle %0d",
                        tracker_base + upcoming.sof_cycle, tracker_base + upcoming.output_cycle));
       end
+      void'(tracker.expected.pop_front());
+      tracker.withdraw(upcoming);
     end
   endfunction
 
@@ -413,6 +425,7 @@
     forever begin
       @(posedge fab_clk);
       fab_cycle++;
+      fab_edge_ns = $realtime;
       #(fab_period_ns * 0.7);
       if (ahb_checks_on && !ahb_busy && fab_cycle > fab_reset_fall + 3) begin
         if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
@@ -802,18 +815,18 @@
   task automatic arm_core(string what = "arm");
     write_register(REG_CONTROL, 32'h1, 0, what);
     wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 400, what);
-    record_config();
-    tracker.start();
+    tracker.start(record_config());
   endtask
 
-  function automatic void record_config();
+  // Keep the configuration of a RUN = 1 write and return its index
+  function automatic int record_config();
     armed_config_t active;
-    active.from_cycle = core_cycle;
     active.shift1 = reg_shift1;
     active.shift2 = reg_shift2;
     active.threshold = reg_threshold;
     active.weights = weight_mirror;
     config_log.push_back(active);
+    return config_log.size() - 1;
   endfunction
 
   // Clear RUN in the middle of a slot, so that the core stops at the next slot start
@@ -888,8 +901,6 @@
   // Bring-up
 
   task automatic bring_up();
-    logic [31:0] build;
-    logic [31:0] value;
     note("both resets low");
     core_rst_n = 1'b0;
     fab_rst_n = 1'b0;
@@ -905,9 +916,13 @@
       @(posedge fab_clk);
     end
     ahb_checks_on = 1;
+    check_reset_state("reset");
+  endtask
 
-    // Wait for the core and check the reset values
-    wait_status(STATUS_READY | STATUS_RUNNING | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "reset");
+  // Wait for the core, read the build facts and check the reset values
+  task automatic check_reset_state(string what);
+    logic [31:0] build;
+    wait_status(STATUS_READY | STATUS_RUNNING | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, what);
     monitor_on = 1;
     read_register(REG_BUILD, build, 0, "BUILD");
     num_engines = int'(build[2:0]);
@@ -1545,8 +1560,7 @@
     write_threshold(reg_threshold + 1, 1);
     write_shifts(4, 4, 1);
     write_register(REG_CONTROL, 32'h1, 0, "RUN while draining");
-    tracker.start();
-    record_config();
+    tracker.start(record_config());
 
     // The core drains from slot 2, goes idle at slot 6 and arms again: resume well after that
     resume = cycle + 6 * length + 137;
@@ -1565,8 +1579,7 @@
     write_register(REG_CONTROL, 32'h0, 0, "RUN pulse low");
     tracker.stop_at_next_slot();
     write_register(REG_CONTROL, 32'h1, 0, "RUN pulse high");
-    tracker.start();
-    record_config();
+    tracker.start(record_config());
 
     // The core drains from slot 2 and arms again at slot 6: clear RUN while it is armed
     wait_until_cycle(resume + 6 * length + 100);
@@ -1828,8 +1841,7 @@
       fail($sformatf("CONTROL reads %08h directly after a write of RUN = 1", transfers[1].data));
     end
     wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 400, "armed");
-    record_config();
-    tracker.start();
+    tracker.start(record_config());
     note("guarded writes while armed");
     guarded_writes_refused("guarded write while armed");
     note("guarded writes while running");
@@ -1954,8 +1966,7 @@
       fail($sformatf("STATUS reads %08h in the first cycle after the core reset", transfers[0].data));
     end
     wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 200, "armed after the core reset");
-    record_config();
-    tracker.start();
+    tracker.start(record_config());
     note("restart after the core reset");
 
     // Counters start from zero, and the stream goes on from its next node_sof with the kept
@@ -2239,6 +2250,473 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Run: fab reset near the core's copy of the configuration
+
+  // Sweep of the reset's effective edge against the copy, in core_clk cycles
+  localparam real SWEEP_LOW = -4.0;
+  localparam real SWEEP_HIGH = 4.0;
+  localparam real SWEEP_STEP = 0.5;
+
+  // node_sof train around the copy, in core_clk cycles
+  localparam int TRAIN_BEFORE = 8;
+  localparam int TRAIN_AFTER = 10;
+
+  // Configuration written before each RUN = 1 of the race runs
+  int race_shift1 = 0;
+  int race_shift2 = 0;
+  int race_threshold = 0;
+  int race_length = 0;
+  real race_offsets[$];
+
+  // Edge times from the last edge seen, as both clocks run at fixed periods
+  function automatic real core_edge_time(longint cycle);
+    return core_edge_ns + real'(cycle - core_cycle) * period_ns;
+  endfunction
+
+  function automatic real fab_edge_time(longint cycle);
+    return fab_edge_ns + real'(cycle - fab_cycle) * fab_period_ns;
+  endfunction
+
+  // Core cycle that begins at the first core_clk edge after a time
+  function automatic longint core_edge_after(real time_ns);
+    longint cycle;
+    cycle = core_cycle + longint'($rtoi($floor((time_ns - core_edge_ns) / period_ns)));
+    while (core_edge_time(cycle) <= time_ns) begin
+      cycle++;
+    end
+    while (core_edge_time(cycle - 1) > time_ns) begin
+      cycle--;
+    end
+    return cycle;
+  endfunction
+
+  // Stop just after a core or fab edge, without racing the processes that count the edges
+  task automatic wait_core_edge(longint cycle);
+    if (core_cycle > cycle) begin
+      fail($sformatf("bench is late for core cycle %0d", cycle));
+    end
+    while (core_cycle < cycle) begin
+      @(posedge core_clk);
+      #(period_ns * 0.05);
+    end
+  endtask
+
+  task automatic wait_fab_edge(longint cycle);
+    if (fab_cycle > cycle) begin
+      fail($sformatf("bench is late for fab cycle %0d", cycle));
+    end
+    while (fab_cycle < cycle) begin
+      @(posedge fab_clk);
+      #(fab_period_ns * 0.05);
+    end
+  endtask
+
+  // Pick the delay of a start that puts a fab_clk edge nearest to the target offset from the copy,
+  // which comes copy_after cycles after the start. Each cycle of delay moves the copy by one core
+  // cycle against fab_clk edges 4.0296 core cycles apart, so 140 delays reach every offset within
+  // about 0.015 cycles.
+  function automatic void aim_reset(longint earliest, longint copy_after, real target, output longint start,
+                                    output longint reset_edge);
+    real best;
+    real goal;
+    real offset;
+    longint copy;
+    longint edge_index;
+    best = 1.0e9;
+    start = earliest;
+    reset_edge = 0;
+    for (int delay = 0; delay < 140; delay++) begin
+      copy = earliest + delay + copy_after;
+      goal = core_edge_time(copy) + target * period_ns;
+      edge_index = fab_cycle + longint'($rtoi($floor((goal - fab_edge_ns) / fab_period_ns + 0.5)));
+      offset = (fab_edge_time(edge_index) - core_edge_time(copy)) / period_ns;
+      if ((offset - target) * (offset - target) < best) begin
+        best = (offset - target) * (offset - target);
+        start = earliest + delay;
+        reset_edge = edge_index;
+      end
+    end
+  endfunction
+
+  // Refuse an event that would leave with the same words at the same time on the reset
+  // configuration, as the run could not tell the two apart
+  function automatic void check_sensitive(node_list_t nodes, string what);
+    event_result written;
+    event_result cleared;
+    written = stimulus::reference_result(nodes, weight_mirror, race_shift1, race_shift2, race_threshold, num_engines);
+    cleared = stimulus::reference_result(nodes, weight_mirror, 0, 0, 0, num_engines);
+    if (written.words == cleared.words && race_length == slot_length_reset) begin
+      fail($sformatf("%s gives the same words and output time on the written and the reset configuration", what));
+    end
+  endfunction
+
+  // Offer node_sof in every cycle around the copy, each with a word of its own, so that the word of
+  // a taken event names its node_sof cycle
+  function automatic void plan_train(longint copy);
+    node_list_t single;
+    race_train.delete();
+    for (longint cycle = copy - TRAIN_BEFORE; cycle <= copy + TRAIN_AFTER; cycle++) begin
+      race_train[cycle] = make_node(int'(cycle - copy) + 100, 20 + int'(cycle % 17), 30, 2, 3);
+      plan_sof(cycle, 1, race_train[cycle]);
+      single.delete();
+      single.push_back(race_train[cycle]);
+      check_sensitive(single, $sformatf("node_sof train word of cycle %0d", cycle));
+    end
+  endfunction
+
+  // Name the train node_sof whose event is on the pins, and the output times of both configurations
+  function automatic string race_detail();
+    node_list_t single;
+    event_result written;
+    longint latency;
+    string text;
+    if (race_train.size() == 0) begin
+      return "";
+    end
+    foreach (race_train[cycle]) begin
+      single.delete();
+      single.push_back(race_train[cycle]);
+      written = stimulus::reference_result(single, weight_mirror, race_shift1, race_shift2, race_threshold, num_engines);
+      if (cluster_data === written.words[0]) begin
+        latency = core_cycle - cycle;
+        text = $sformatf("; word 0 %s is the event of node_sof cycle %0d, out after %0d cycles,",
+                         bench_report::describe_word(cluster_data), cycle, latency);
+        return $sformatf("%s where the written SLOT_LENGTH %0d puts word 0 %s at cycle %0d and the reset SLOT_LENGTH %0d at cycle %0d",
+                         text, race_length, bench_report::describe_word(written.words[0]), cycle + 2 * race_length,
+                         slot_length_reset, cycle + 2 * slot_length_reset);
+      end
+    end
+    return $sformatf("; word 0 %s is no event of the node_sof train", bench_report::describe_word(cluster_data));
+  endfunction
+
+  task automatic write_race_configuration();
+    write_shifts(race_shift1, race_shift2);
+    write_threshold(race_threshold);
+    write_slot_length(race_length);
+  endtask
+
+  // Drop fab_rst_n a quarter cycle after a fab_clk edge, so that the third edge after it is the
+  // effective edge that clears RUN and the configuration, and hold it for six cycles
+  task automatic race_fab_reset(string scenario, int point, real target, longint copy, longint reset_edge);
+    longint first_edge;
+    real offset;
+    wait_fab_edge(reset_edge - 3);
+    #(fab_period_ns * 0.2);
+    fab_reset_low();
+    first_edge = core_edge_after(fab_edge_time(reset_edge));
+    tracker.lose_run(first_edge - 2 - tracker_base, first_edge + 2 - tracker_base);
+    offset = (fab_edge_time(reset_edge) - core_edge_time(copy)) / period_ns;
+    race_offsets.push_back(offset);
+    race_case = $sformatf("%s, sweep point %0d, target %0.2f, offset %0.3f core cycles (%0.3f ns)", scenario, point,
+                          target, offset, offset * period_ns);
+    note($sformatf("%s: effective fab_clk edge at %0.3f ns, copy at core cycle %0d (%0.3f ns)", race_case,
+                   fab_edge_time(reset_edge), copy, core_edge_time(copy)));
+    wait_fab_edge(reset_edge + 3);
+    #(fab_period_ns * 0.1);
+    fab_rst_n = 1'b1;
+  endtask
+
+  // Wait until the race has settled, check the counters and report the outcome. A core that took an
+  // event that the model does not expect shows it in EVENTS at once, and the bench then waits for
+  // that event's slot, so that the failure names the event, its words and its output time.
+  task automatic close_race(string what);
+    counter_set_t counts;
+    longint last_train;
+    longint latest;
+    last_train = 0;
+    foreach (race_train[cycle]) begin
+      last_train = cycle;
+    end
+    if (core_cycle < last_train + 20) begin
+      wait_until_cycle(last_train + 20);
+    end
+    while (tracker.state != TRACK_IDLE || tracker.expected.size() > 0 || output_word >= 0) begin
+      @(posedge core_clk);
+    end
+    read_counters(counts, what);
+    if (counts.events != expected_counters().events) begin
+      latest = last_train + 2 * ((race_length > slot_length_reset) ? race_length : slot_length_reset) + 60;
+      note($sformatf("EVENTS reads %0d, expected %0d: waiting until cycle %0d for the slot of the extra event",
+                     counts.events, expected_counters().events, latest));
+      if (core_cycle < latest) begin
+        wait_until_cycle(latest);
+      end
+    end
+    wait_drained(what);
+    check_counters(what);
+    if (race_taken >= 0) begin
+      note($sformatf("%s: event of node_sof cycle %0d taken on the written configuration", race_case, race_taken));
+    end else begin
+      note($sformatf("%s: no event taken", race_case));
+    end
+    race_case = "";
+    race_taken = -1;
+    race_train.delete();
+  endtask
+
+  // Race at the end of a drain, with RUN already 1 again, where the core copies as it goes idle
+  task automatic race_after_drain(int point, real target);
+    node_list_t first_event;
+    longint start;
+    longint reset_edge;
+    longint copy;
+    int length;
+    length = race_length / 2;
+    write_race_configuration();
+    arm_core("arm before the drain");
+
+    // One event, RUN = 0 in its slot and RUN = 1 while the core drains
+    aim_reset(core_cycle + 40, 5 * length + DRAIN_START_CYCLES - COPY_LEAD_CYCLES, target, start, reset_edge);
+    first_event = stimulus::shower_event(random, 12);
+    check_sensitive(first_event, "event before the drain");
+    plan_event(start, length, first_event, PLACE_DENSE);
+    copy = start + 5 * length + DRAIN_START_CYCLES - COPY_LEAD_CYCLES;
+    plan_train(copy);
+    wait_until_cycle(start + 100);
+    stop_core();
+    wait_until_cycle(start + length + 100);
+    write_register(REG_CONTROL, 32'h1, 0, "RUN = 1 while draining");
+    tracker.start(record_config());
+
+    race_fab_reset("drain", point, target, copy, reset_edge);
+    close_race("drain race");
+  endtask
+
+  // Race as the core leaves its reset with RUN = 1 and copies the configuration
+  task automatic race_after_core_reset(int point, real target);
+    longint first_edge;
+    longint reset_edge;
+    longint copy;
+    int written;
+    write_race_configuration();
+    arm_core("arm before the core reset");
+    written = config_log.size() - 1;
+
+    // Core reset for at least 30 cycles, released so that the copy meets the target
+    aim_reset(core_cycle + 30, RESET_START_CYCLES - COPY_LEAD_CYCLES, target, first_edge, reset_edge);
+    copy = first_edge + RESET_START_CYCLES - COPY_LEAD_CYCLES;
+    plan_train(copy);
+    core_reset_low();
+    fork
+      begin
+        wait_core_edge(first_edge - 1);
+        #(period_ns * 0.25);
+        core_rst_n = 1'b1;
+        tracker.leave_core_reset(first_edge - tracker_base, written);
+      end
+      race_fab_reset("core reset", point, target, copy, reset_edge);
+    join
+    close_race("core reset race");
+  endtask
+
+  task automatic test_fab_race();
+    node_list_t sample[$];
+    real target;
+    int points;
+    string only;
+    only = "";
+    void'($value$plusargs("scenario=%s", only));
+
+    // Weights, and a written configuration apart from the reset one in every field
+    for (int k = 0; k < 4; k++) begin
+      sample.push_back(stimulus::shower_event(random, 12));
+    end
+    load_shower_setup(sample, 80);
+    race_shift1 = reg_shift1;
+    race_shift2 = reg_shift2;
+    race_threshold = (reg_threshold == 0) ? 1 : reg_threshold;
+    race_length = slot_length_min;
+    junk_data = 1;
+    new_tracker(race_length);
+    note($sformatf("written configuration: SHIFTS %0d and %0d, THRESHOLD %0d, SLOT_LENGTH %0d; reset SLOT_LENGTH %0d",
+                   race_shift1, race_shift2, race_threshold, race_length, slot_length_reset));
+    points = $rtoi((SWEEP_HIGH - SWEEP_LOW) / SWEEP_STEP) + 1;
+
+    // Sweep each scenario from a reset well before the copy to one well after it
+    if (only == "" || only == "drain") begin
+      note($sformatf("drain: %0d sweep points from %0.1f to %0.1f core cycles", points, SWEEP_LOW, SWEEP_HIGH));
+      for (int point = 0; point < points; point++) begin
+        target = SWEEP_LOW + SWEEP_STEP * real'(point);
+        race_after_drain(point, target);
+      end
+      check_sweep("drain");
+    end
+    if (only == "" || only == "core_reset") begin
+      note($sformatf("core reset: %0d sweep points from %0.1f to %0.1f core cycles", points, SWEEP_LOW, SWEEP_HIGH));
+      for (int point = 0; point < points; point++) begin
+        target = SWEEP_LOW + SWEEP_STEP * real'(point);
+        race_after_core_reset(point, target);
+      end
+      check_sweep("core reset");
+    end
+  endtask
+
+  // The achieved offsets must cover the window with no gap of a core_clk cycle
+  function automatic void check_sweep(string scenario);
+    real sorted[$];
+    real widest;
+    real gap;
+    sorted = race_offsets;
+    sorted.sort();
+    widest = sorted[0] - SWEEP_LOW;
+    for (int k = 1; k < sorted.size(); k++) begin
+      gap = sorted[k] - sorted[k - 1];
+      widest = (gap > widest) ? gap : widest;
+    end
+    gap = SWEEP_HIGH - sorted[sorted.size() - 1];
+    widest = (gap > widest) ? gap : widest;
+    note($sformatf("%s: offsets %0.3f to %0.3f core cycles over %0d points, widest gap %0.3f cycles", scenario,
+                   sorted[0], sorted[sorted.size() - 1], sorted.size(), widest));
+    if (widest >= 1.0) begin
+      fail($sformatf("%s: the offsets leave a gap of %0.3f core cycles in the window %0.1f to %0.1f", scenario, widest,
+                     SWEEP_LOW, SWEEP_HIGH));
+    end
+    race_offsets.delete();
+  endfunction
+
+  // ---------------------------------------------------------------------------------------------
+  // Run: power-up with the core released first
+
+  bit watch_controls = 0;
+  bit run_written = 0;
+
+  // Control outputs must be known once both resets have acted, and no slot may leave before RUN = 1
+  initial begin : core_control_watch
+    forever begin
+      @(posedge core_clk);
+      #(period_ns * 0.8);
+      if (watch_controls) begin
+        if ($isunknown(cluster_valid) || $isunknown(cluster_first)) begin
+          fail($sformatf("cluster_valid %b, cluster_first %b", cluster_valid, cluster_first));
+        end
+        if (!run_written && (cluster_valid !== 1'b0 || cluster_first !== 1'b0)) begin
+          fail("output slot before RUN = 1 was written");
+        end
+      end
+    end
+  end
+
+  initial begin : fab_control_watch
+    forever begin
+      @(posedge fab_clk);
+      #(fab_period_ns * 0.8);
+      if (watch_controls) begin
+        if ($isunknown(hreadyout) || $isunknown(hresp)) begin
+          fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
+        end
+        if (fab_rst_n === 1'b0 && fab_cycle >= fab_reset_fall + 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
+          fail($sformatf("slave in reset shows hreadyout %b, hresp %b", hreadyout, hresp));
+        end
+      end
+    end
+  end
+
+  // Both resets low with both clocks running, core_rst_n released first and fab_rst_n later
+  task automatic bring_up_core_first();
+    longint released;
+    int gap;
+    note("both resets low");
+    core_rst_n = 1'b0;
+    fab_rst_n = 1'b0;
+    fab_reset_fall = fab_cycle;
+    repeat (6) begin
+      @(posedge fab_clk);
+    end
+    watch_controls = 1;
+
+    // Release the core, and offer events that it must ignore while RUN is 0
+    wait_core_cycles(1);
+    #(period_ns * 0.3);
+    core_rst_n = 1'b1;
+    released = core_cycle;
+    gap = random.range(4, 12);
+    note($sformatf("core_rst_n released, fab_rst_n follows %0d fab_clk cycles later", gap));
+    for (longint cycle = released + 1; cycle < released + 4 * gap; cycle += 7) begin
+      plan_sof(cycle, 1, make_node(600 + int'(cycle - released), 5, 6, 1, 1));
+      plan_word(cycle + 1, make_node(590, 5, 7, 1, 1));
+    end
+    repeat (gap) begin
+      @(posedge fab_clk);
+    end
+    #(fab_period_ns * 0.3);
+    fab_rst_n = 1'b1;
+    repeat (2) begin
+      @(posedge fab_clk);
+    end
+    ahb_checks_on = 1;
+    check_reset_state("power-up");
+  endtask
+
+  task automatic test_power_up();
+    node_list_t sample[$];
+    node_list_t stream[$];
+    counter_set_t counts;
+    ahb_transfer transfers[$];
+    longint first_edge;
+    longint cycle;
+    int length;
+    for (int k = 0; k < 4; k++) begin
+      sample.push_back(stimulus::shower_event(random, 40));
+    end
+
+    // Events offered while the weights load must be ignored as well
+    cycle = core_cycle + 20;
+    for (int k = 0; k < 6; k++) begin
+      plan_event(cycle, 300, stimulus::shower_event(random, 8), PLACE_DENSE);
+      cycle += 400;
+    end
+    load_shower_setup(sample, 50);
+    write_slot_length(slot_length_min);
+    new_tracker(slot_length_min);
+    length = reg_slot_length / 2;
+    if (core_cycle < cycle) begin
+      wait_until_cycle(cycle);
+    end
+    check_register(REG_STATUS, STATUS_READY | STATUS_IDLE, "before RUN = 1");
+    read_counters(counts, "before RUN = 1");
+    if (counts != '0) begin
+      fail($sformatf("counters before RUN = 1: %s", bench_report::describe_counters(counts)));
+    end
+
+    // Count core_clk edges from the fab_clk edge that ends the data phase of the RUN = 1 write.
+    // A node_sof in the cycle of the fifth edge is ignored, and the event at the seventh is taken.
+    note("RUN = 1, node_sof at the fifth and the seventh core_clk edge after the write");
+    run_written = 1;
+    write_register(REG_CONTROL, 32'h1, 0, "RUN = 1");
+
+    // The write returns a tenth of a fab_clk cycle after the edge that ends its data phase
+    first_edge = core_edge_after(fab_edge_ns);
+    plan_sof(first_edge + 4, 1, make_node(700, 9, 9, 1, 1));
+    tracker.start_from(first_edge + 6 - tracker_base, record_config());
+    for (int k = 0; k < 4; k++) begin
+      stream.push_back(sample[k]);
+    end
+    cycle = plan_stream(first_edge + 6, 0, stream, PLACE_SPREAD);
+
+    // READY holds while the core copies the configuration and settles
+    for (int k = 0; k < 10; k++) begin
+      transfers.push_back(read_transfer(REG_STATUS));
+    end
+    ahb_run(transfers);
+    foreach (transfers[k]) begin
+      bench_report::expect_response(transfers[k], 0, "STATUS after RUN = 1");
+      if ((transfers[k].data & STATUS_READY) == 0) begin
+        fail($sformatf("STATUS read %0d after RUN = 1 gives %08h, without READY", k, transfers[k].data));
+      end
+    end
+    wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 400, "armed after power-up");
+
+    // Stop in the last event's slot
+    wait_until_cycle(cycle - length + 150);
+    stop_core();
+    wait_drained("power-up events");
+    check_counters("counters after the power-up events");
+    if (taken_slots != 4 || output_slots != 4) begin
+      fail($sformatf("%0d slots left, %0d of them events, expected the 4 events after RUN = 1", output_slots, taken_slots));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   bit ready_to_test = 0;
@@ -2262,6 +2740,8 @@
       "registers": watchdog_us = 80.0;
       "core_reset": watchdog_us = 60.0;
       "fab_reset": watchdog_us = 60.0;
+      "fab_race": watchdog_us = 250.0;
+      "power_up": watchdog_us = 40.0;
       default: watchdog_us = 1.0;
     endcase
     bench_report::test_name = test_name;
@@ -2271,10 +2751,14 @@
       weight_mirror[ring] = 'x;
     end
     note($sformatf("seed %0d, core_clk period %0.3f ns, fab_clk period %0.3f ns", seed, period_ns, fab_period_ns));
-    bring_up();
+    if (test_name == "power_up") begin
+      bring_up_core_first();
+    end else begin
+      bring_up();
+    end
     ready_to_test = 1;
     if (!(test_name inside {"workload", "small", "overflow", "arithmetic", "sync", "run_control", "registers",
-                            "core_reset", "fab_reset"})) begin
+                            "core_reset", "fab_reset", "fab_race", "power_up"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
   end
@@ -2351,5 +2835,21 @@
       finish_run();
     end
   end
+
+  initial begin : run_fab_race
+    wait (ready_to_test);
+    if (test_name == "fab_race") begin
+      test_fab_race();
+      finish_run();
+    end
+  end
+
+  initial begin : run_power_up
+    wait (ready_to_test);
+    if (test_name == "power_up") begin
+      test_power_up();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/model/refiner_model.sv b/model/refiner_model.sv
--- a/model/refiner_model.sv
+++ b/model/refiner_model.sv
@@ -14,6 +14,16 @@
   localparam int COUNTER_LIMIT = 65535;
   localparam int MAX_PAIRS = MAX_NODES * (MAX_NODES - 1) / 2;
 
+  // Starts of the core, in pin cycles of core_clk. The first node_sof that the core can take comes
+  // two cycles plus the SETTLE cycles after the pin slot start that ends a drain, and as many after
+  // the first core_clk edge after core_rst_n rises. The copy of the configuration is two cycles
+  // before that node_sof, as the core arms four cycles after the copy and the slot timer sees
+  // node_sof two cycles after the pin.
+  localparam int SETTLE_CYCLES = 4;
+  localparam int DRAIN_START_CYCLES = 2 + SETTLE_CYCLES;
+  localparam int RESET_START_CYCLES = 2 + SETTLE_CYCLES;
+  localparam int COPY_LEAD_CYCLES = 2;
+
   typedef int feature_t[6];
 
   typedef struct {
@@ -288,6 +298,9 @@
 
   // Expected event at the pins. The output cycle is final once output_known is 1, from the start
   // of the event's S3 slot on, because a re-phase at the end of S0, S1 or S2 can still move it.
+  // The event is computed on the configuration that the fab registers held when the RUN = 1 of its
+  // start was written, never on one that a fab reset left. An optional event is one that the core
+  // may or may not take, because a fab reset cleared RUN near its node_sof.
   class expected_event;
     longint sof_cycle;
     bit taken;
@@ -295,10 +308,14 @@
     longint output_cycle;
     bit output_known;
     int age;
+    int configuration;
+    bit optional;
+    int later_sync_errors;
   endclass
 
   typedef enum int {
     TRACK_IDLE,
+    TRACK_SETTLE,
     TRACK_ARMED,
     TRACK_RUNNING,
     TRACK_DRAINING
@@ -315,6 +332,7 @@
     bit core_active;
     track_state_t state;
     expected_event expected[$];
+    int configuration;
 
     // slot timer
     protected longint next_start;
@@ -328,6 +346,13 @@
     protected bit decision_pending;
     protected bit pending_valid;
     protected node_t pending_data;
+    protected int start_configuration;
+    protected int settle_left;
+
+    // RUN cleared by a fab reset, until RUN = 1 is written again
+    protected bit run_lost;
+    protected longint run_lost_from;
+    protected longint run_lost_by;
 
     // event in S0 and events in S1 to S3
     protected expected_event loading;
@@ -339,6 +364,9 @@
       num_engines = engines;
       reset();
       cycle = 0;
+      configuration = -1;
+      start_configuration = -1;
+      run_lost = 0;
     endfunction
 
     // Core reset: the state, the counters and every event not yet on the output are lost.
@@ -361,6 +389,7 @@
       start_requested = 0;
       decision_pending = 0;
       dropping = 0;
+      settle_left = 0;
     endfunction
 
     function int short_length();
@@ -372,15 +401,68 @@
     endfunction
 
     // A start during a drain waits for the end of the drain, as RUN is not seen until the core is idle.
-    function void start();
+    // From idle the core arms at once, so call it only once STATUS shows RUNNING.
+    function void start(int written_configuration);
+      start_configuration = written_configuration;
+      run_lost = 0;
       case (state)
-        TRACK_IDLE: state = TRACK_ARMED;
+        TRACK_IDLE: begin
+          state = TRACK_ARMED;
+          configuration = start_configuration;
+        end
         TRACK_DRAINING: start_requested = 1;
         TRACK_RUNNING: start_requested = stop_requested;
         default: ;
       endcase
     endfunction
 
+    // RUN = 1 written to an idle core: a node_sof before the cycle ahead of first_cycle is ignored,
+    // and one from first_cycle on is taken. The cycle between is free, so give it no node_sof.
+    function void start_from(longint first_cycle, int written_configuration);
+      start_configuration = written_configuration;
+      run_lost = 0;
+      if (state == TRACK_IDLE) begin
+        settle(int'(first_cycle - cycle));
+      end
+    endfunction
+
+    // The core leaves its reset with the RUN = 1 last written, unless a fab reset has cleared it
+    // since. first_edge is the cycle that begins at the first core_clk edge after core_rst_n rises.
+    function void leave_core_reset(longint first_edge, int written_configuration);
+      start_configuration = written_configuration;
+      if (!run_lost || cycle <= run_lost_by) begin
+        settle(int'(first_edge + RESET_START_CYCLES - cycle));
+      end
+    endfunction
+
+    // A fab reset clears RUN, and the core sees RUN = 0 in one of the pin cycles from first to last.
+    // A running core stops at the next slot start. A start, under way or still to come from a core
+    // reset, may take one event whose node_sof comes by last, optional from first on, and none after.
+    function void lose_run(longint first, longint last);
+      if (state == TRACK_RUNNING) begin
+        stop_requested = 1;
+      end
+      run_lost = 1;
+      run_lost_from = first;
+      run_lost_by = last;
+    endfunction
+
+    // Undo the counts of an optional event that did not leave
+    function void withdraw(expected_event dropped);
+      events--;
+      sync_errors -= dropped.later_sync_errors;
+    endfunction
+
+    protected function void settle(int cycles);
+      configuration = start_configuration;
+      if (cycles <= 0) begin
+        state = TRACK_ARMED;
+      end else begin
+        state = TRACK_SETTLE;
+        settle_left = cycles;
+      end
+    endfunction
+
     // A stop applies to the first slot start at or after the next stepped cycle.
     function void stop_at_next_slot();
       case (state)
@@ -436,6 +518,9 @@
       loading = new();
       loading.sof_cycle = start_cycle;
       loading.taken = taken;
+      loading.configuration = configuration;
+      loading.optional = 0;
+      loading.later_sync_errors = 0;
       loading.output_known = 0;
       loading.output_cycle = start_cycle + 2 * slot_length;
       if (taken) begin
@@ -504,6 +589,9 @@
       // Drop a stray node_sof and the words after it in this slot
       if (sof) begin
         sync_errors++;
+        if (loading != null && loading.optional) begin
+          loading.later_sync_errors++;
+        end
         dropping = 1;
         return;
       end
@@ -518,20 +606,49 @@
       begin_slot(cycle, !slot_short);
       drain_slots++;
       if (drain_slots == 4) begin
-        state = start_requested ? TRACK_ARMED : TRACK_IDLE;
+        if (start_requested) begin
+          settle(DRAIN_START_CYCLES - 1);
+        end else begin
+          state = TRACK_IDLE;
+        end
         start_requested = 0;
       end
     endfunction
 
+    // First node_sof of a start. Once a fab reset has cleared RUN the core stops at the next slot
+    // start, and the event is optional from the first cycle in which the core may see RUN = 0.
+    protected function void take_first(bit valid, node_t data);
+      state = TRACK_RUNNING;
+      core_active = 1;
+      begin_slot(cycle, 1);
+      open_event(cycle, 1);
+      if (run_lost) begin
+        loading.optional = (cycle >= run_lost_from);
+        stop_requested = 1;
+      end
+      take_word(valid, data);
+    endfunction
+
     function void step(bit sof, bit valid, node_t data);
+
+      // Drop a start once the core has certainly seen RUN = 0
+      if (run_lost && cycle > run_lost_by) begin
+        start_requested = 0;
+        if (state == TRACK_SETTLE || state == TRACK_ARMED) begin
+          state = TRACK_IDLE;
+        end
+      end
+
       case (state)
+        TRACK_SETTLE: begin
+          settle_left--;
+          if (settle_left == 0) begin
+            state = TRACK_ARMED;
+          end
+        end
         TRACK_ARMED: begin
           if (sof) begin
-            state = TRACK_RUNNING;
-            core_active = 1;
-            begin_slot(cycle, 1);
-            open_event(cycle, 1);
-            take_word(valid, data);
+            take_first(valid, data);
           end
         end
         TRACK_RUNNING: step_running(sof, valid, data);
