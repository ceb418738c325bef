// Sustained workload at 400-cycle slots
module slot800_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import refiner_model::*;
  import refiner_stimulus::*;

  // slot schedule under test
  localparam int SLOT_HALF_CYCLES = 800;
  localparam int SLOT_CYCLES = SLOT_HALF_CYCLES / 2;
  localparam int LATENCY_CYCLES = 2 * SLOT_HALF_CYCLES;

  // Words sent in each slot. The events marked in ALL_PAIRS sit in ring 41, whose word accepts
  // every pair, so that the merge unit takes its full 384 edges, drops the rest and flags word 0.
  // They come alone, in a pair and last, each next to events that drop nothing.
  localparam int TAKEN_EVENTS = 14;
  localparam int EVENT_WORDS[TAKEN_EVENTS] = '{48, 48, 48, 48, 30, 52, 1, 0, 2, 48, 48, 17, 48, 48};
  localparam bit ALL_PAIRS[TAKEN_EVENTS] = '{0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 1};
  localparam int IGNORED_EVENTS = 2;
  localparam int ALL_PAIRS_RING = 41;

  // network settings
  localparam int SHIFT1 = 3;
  localparam int SHIFT2 = 3;
  localparam int ACCEPTED_PER_MILLE = 60;

  // bench limits
  localparam real FAB_PERIOD = 2.857;
  localparam real WATCHDOG_NS = 30000.0;
  localparam int  WAIT_STATE_LIMIT = 200;
  localparam int  STATUS_POLLS = 200;
  localparam int  ERROR_LIMIT = 20;
  localparam int  FIRST_SOF_DELAY = 40;

  // STATUS bits
  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h4;
  localparam logic [31:0] STATUS_STATE = STATUS_READY | STATUS_RUNNING | STATUS_IDLE;

  real period_ns = 0.625;
  int seed = 1;
  random_source random;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        node_sof = 1'b0;
  logic        node_valid = 1'b0;
  logic [27:0] node_data = '0;
  logic        cluster_first;
  logic        cluster_valid;
  logic [31:0] cluster_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  cluster_refiner dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .node_sof      (node_sof),
    .node_valid    (node_valid),
    .node_data     (node_data),
    .cluster_first (cluster_first),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Core clock at the period given on the command line
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.1);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the fabric clock at an odd offset to the core clock
  initial begin : fab_clock
    #(0.4173);
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Hold the design's assertions off until both reset synchronizers hold reset, because a random
  // start value can show reset released at time zero
  initial begin : assertions_after_reset
    $assertoff;
    repeat (3) @(posedge fab_clk);
    repeat (3) @(posedge core_clk);
    $asserton;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog after %0.1f ns", WATCHDOG_NS);
    $fatal(1, "slot800_tb: watchdog");
  end

  longint core_cycle = 0;
  int errors = 0;
  string first_error = "";

  function automatic void note(string message);
    $display("slot800_tb: [%0.1f ns, core cycle %0d] %0s", $realtime, core_cycle, message);
  endfunction

  // Count a failed check, and stop once the failures tell nothing new
  function automatic void report_error(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    $display("slot800_tb: error at core cycle %0d: %0s", core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d checks failed, first: %0s", errors, first_error);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Node pins and the expected output, both by core cycle

  typedef struct {
    bit          sof;
    bit          valid;
    logic [27:0] data;
  } pin_entry_t;

  typedef struct {
    int event_index;
    int word;
  } due_word_t;

  pin_entry_t node_plan[longint];
  due_word_t  output_plan[longint];
  bit         monitor_on = 0;

  // Expected events
  node_list_t    sent[$];
  longint        sof_cycles[$];
  event_result   results[TAKEN_EVENTS];
  bit            event_reported[TAKEN_EVENTS];
  longint        first_cycles[$];
  bit            stray_reported = 0;
  longint        last_due = 0;

  // Word 0 flag of each event, and MERGE_EDGE_DROPS read in each slot
  bit            flags_seen[int];
  int            merge_samples[int];

  initial begin : core_side
    forever begin
      @(posedge core_clk);
      core_cycle++;

      // Drive the node pins a quarter cycle after the edge, with junk data between words
      #(period_ns * 0.25);
      if (node_plan.exists(core_cycle)) begin
        node_sof = node_plan[core_cycle].sof;
        node_valid = node_plan[core_cycle].valid;
        node_data = node_plan[core_cycle].valid ? node_plan[core_cycle].data
                                                 : 28'(core_cycle * 64'h9E37_79B9) ^ 28'h5A5_A5A5;
        node_plan.delete(core_cycle);
      end else begin
        node_sof = 1'b0;
        node_valid = 1'b0;
        node_data = 28'(core_cycle * 64'h9E37_79B9) ^ 28'h5A5_A5A5;
      end

      // Check the outputs just before the next edge
      #(period_ns * 0.5);
      if (monitor_on) begin
        check_output();
      end
    end
  end

  function automatic void check_output();
    due_word_t due;
    logic [31:0] expected;
    bit misplaced;
    int last;
    if ($isunknown({cluster_valid, cluster_first})) begin
      report_error($sformatf("cluster_valid %b, cluster_first %b", cluster_valid, cluster_first));
      return;
    end
    if (cluster_first === 1'b1) begin
      first_cycles.push_back(core_cycle);
    end

    // Time a word 0 out of place from the node_sof of the last event due
    misplaced = (cluster_first === 1'b1) && !(output_plan.exists(core_cycle) && output_plan[core_cycle].word == 0);
    if (misplaced) begin
      last = -1;
      while (last + 1 < sof_cycles.size() && last + 1 < TAKEN_EVENTS && sof_cycles[last + 1] + LATENCY_CYCLES <= core_cycle) begin
        last++;
      end
      if (last < 0) begin
        report_error($sformatf("cluster_first at cycle %0d before any event is due", core_cycle));
      end else begin
        report_error($sformatf("cluster_first at cycle %0d, %0d cycles after the node_sof of event %0d", core_cycle,
                               core_cycle - sof_cycles[last], last));
      end
    end

    // Words outside every due slot
    if (!output_plan.exists(core_cycle)) begin
      if ((cluster_valid || cluster_first) && !stray_reported && !misplaced) begin
        report_error($sformatf("cluster_valid %b, cluster_first %b at cycle %0d with no word due", cluster_valid,
                               cluster_first, core_cycle));
      end
      stray_reported = cluster_valid || cluster_first;
      return;
    end

    // Word w of an event, due exactly LATENCY_CYCLES + w after its node_sof
    due = output_plan[core_cycle];
    output_plan.delete(core_cycle);
    expected = results[due.event_index].words[due.word];
    if (due.word == 0) begin
      flags_seen[due.event_index] = cluster_data[31];
    end
    if (cluster_valid !== 1'b1 || cluster_first !== (due.word == 0) || cluster_data !== expected) begin
      if (!event_reported[due.event_index]) begin
        event_reported[due.event_index] = 1;
        report_error($sformatf("event %0d (node_sof cycle %0d), word %0d due at cycle %0d, %0d cycles after node_sof: valid %b, first %b, data %s, expected %s",
                               due.event_index, sof_cycles[due.event_index], due.word, core_cycle,
                               core_cycle - sof_cycles[due.event_index], cluster_valid, cluster_first,
                               bench_report::describe_word(cluster_data), bench_report::describe_word(expected)));
      end
    end
  endfunction

  // Word offsets within a slot: from the node_sof cycle, from a late start, or packed, and some
  // ending in the last cycle of the slot
  function automatic void word_offsets(int count, int style, output int offsets[$]);
    int position;
    int room;
    int gap;
    offsets.delete();
    if (count == 0) begin
      return;
    end
    position = (style == 2) ? random.range(1, 20) : 0;
    room = SLOT_CYCLES - position - count;
    for (int k = 0; k < count; k++) begin
      offsets.push_back(position);
      position++;
      if (style != 1 && room > 0 && random.chance(40)) begin
        gap = random.range(1, (room < 8) ? room : 8);
        position += gap;
        room -= gap;
      end
    end
    if (style != 1) begin
      offsets[count - 1] = SLOT_CYCLES - 1;
    end
  endfunction

  // One event slot at the pins
  function automatic void plan_event(longint start, node_list_t nodes, int style);
    int offsets[$];
    pin_entry_t entry;
    word_offsets(nodes.size(), style, offsets);
    node_plan[start] = '{sof: 1'b1, valid: 1'b0, data: '0};
    foreach (nodes[k]) begin
      entry = node_plan.exists(start + offsets[k]) ? node_plan[start + offsets[k]] : '{sof: 1'b0, valid: 1'b0, data: '0};
      if (entry.valid) begin
        $fatal(1, "slot800_tb: two words planned in cycle %0d", start + offsets[k]);
      end
      entry.valid = 1'b1;
      entry.data = nodes[k];
      node_plan[start + offsets[k]] = entry;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  // Run transfers back to back, each address phase in the data phase of the one before
  task automatic ahb_run(ahb_transfer transfers[$]);
    int address_index;
    int data_index;
    bit error_started;
    bit ready;
    bit response;
    address_index = 0;
    data_index = -1;
    error_started = 0;
    @(posedge fab_clk);
    forever begin

      // Drive the address phase and the write data
      #(FAB_PERIOD * 0.25);
      if (address_index < transfers.size()) begin
        hsel = 1'b1;
        haddr = transfers[address_index].address;
        htrans = 2'b10;
        hwrite = transfers[address_index].write;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (data_index >= 0 && transfers[data_index].write) begin
        hwdata = transfers[data_index].data;
      end

      // Sample the response that the next edge takes
      #(FAB_PERIOD * 0.5);
      ready = hreadyout;
      response = hresp;
      if ($isunknown({ready, response})) begin
        report_error($sformatf("hreadyout %b, hresp %b", ready, response));
      end
      if (data_index >= 0) begin
        if (!ready) begin
          transfers[data_index].waits++;
          error_started = error_started || response;
          if (transfers[data_index].waits > WAIT_STATE_LIMIT) begin
            $display("BENCH FAIL %0s held for %0d wait states", bench_report::register_name(transfers[data_index].address),
                     transfers[data_index].waits);
            $fatal(1, "slot800_tb: slave hangs");
          end
        end else begin
          transfers[data_index].error = response || error_started;
          if (!transfers[data_index].write) begin
            transfers[data_index].data = hrdata;
          end
          transfers[data_index].done = 1;
          error_started = 0;
        end
      end

      // Move the pipeline on when the slave is ready
      if (ready) begin
        data_index = (address_index < transfers.size()) ? address_index : -1;
        if (address_index < transfers.size()) begin
          address_index++;
        end
      end
      @(posedge fab_clk);
      if (data_index < 0 && address_index >= transfers.size()) begin
        break;
      end
    end
    #(FAB_PERIOD * 0.25);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  function automatic void expect_okay(ahb_transfer transfer, string what);
    if (!transfer.done || transfer.error) begin
      report_error($sformatf("%0s: %0s of %0s got %0s", what, transfer.write ? "write" : "read",
                             bench_report::register_name(transfer.address), transfer.done ? "ERROR" : "no response"));
    end
  endfunction

  function automatic ahb_transfer write_transfer(logic [11:0] address, logic [31:0] data);
    ahb_transfer transfer;
    transfer = new(1, address, data);
    return transfer;
  endfunction

  function automatic ahb_transfer read_transfer(logic [11:0] address);
    ahb_transfer transfer;
    transfer = new(0, address);
    return transfer;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, string what);
    ahb_transfer transfers[$];
    transfers.push_back(write_transfer(address, data));
    ahb_run(transfers);
    expect_okay(transfers[0], what);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input string what);
    ahb_transfer transfers[$];
    transfers.push_back(read_transfer(address));
    ahb_run(transfers);
    expect_okay(transfers[0], what);
    data = transfers[0].data;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value, what);
    note($sformatf("%0s: %0s reads 0x%08h", what, bench_report::register_name(address), value));
    if (value !== expected) begin
      report_error($sformatf("%0s: %0s reads 0x%08h, expected 0x%08h", what, bench_report::register_name(address), value,
                             expected));
    end
  endtask

  // Poll STATUS until READY, RUNNING and IDLE show the given state
  task automatic wait_status(logic [31:0] state, string what);
    logic [31:0] status;
    for (int poll = 1; poll <= STATUS_POLLS; poll++) begin
      read_register(REG_STATUS, status, what);
      if ((status & STATUS_STATE) === state) begin
        note($sformatf("%0s: STATUS 0x%08h after %0d reads", what, status, poll));
        return;
      end
    end
    $display("BENCH FAIL %0s: STATUS stays 0x%08h, waiting for 0x%08h", what, status, state);
    $fatal(1, "slot800_tb: core state");
  endtask

  // Snapshot and read the six counters
  task automatic read_counters(output counter_set_t counts, input string what);
    ahb_transfer transfers[$];
    transfers.push_back(write_transfer(REG_COUNTER_SNAPSHOT, 32'h1));
    for (int k = 0; k < 6; k++) begin
      transfers.push_back(read_transfer(REG_EVENTS + 12'(4 * k)));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      expect_okay(transfers[k], what);
    end
    counts.events = int'(transfers[1].data);
    counts.sync_errors = int'(transfers[2].data);
    counts.node_drops = int'(transfers[3].data);
    counts.engine_drops = int'(transfers[4].data);
    counts.merge_drops = int'(transfers[5].data);
    counts.issue_cycles = int'(transfers[6].data);
    note($sformatf("%0s: %0s", what, bench_report::describe_counters(counts)));
  endtask

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Workload

  weight_table_t weights;
  node_list_t showers[$];
  int threshold;
  int engines;

  // Ring word whose first hidden unit saturates the output at any pair, so every pair is accepted
  function automatic weight_word_t accept_all_word();
    int layer1[4][6];
    int layer2[4];
    int bias[4];
    for (int h = 0; h < 4; h++) begin
      for (int f = 0; f < 6; f++) begin
        layer1[h][f] = 0;
      end
      layer2[h] = 0;
      bias[h] = 0;
    end
    bias[0] = 127;
    layer2[0] = 127;
    return make_weight_word(layer1, layer2, bias);
  endfunction

  // Draw the events and the weights, and tune the threshold on the shower events
  function automatic void make_workload();
    weight_table_t spare;
    for (int ring = 0; ring < 64; ring++) begin
      weights[ring] = stimulus::shower_weights(random, ring);
    end
    for (int k = 0; k < TAKEN_EVENTS + IGNORED_EVENTS; k++) begin
      if (k < TAKEN_EVENTS && ALL_PAIRS[k]) begin
        sent.push_back(stimulus::all_pairs_event(spare));
      end else begin
        sent.push_back(stimulus::shower_event(random, (k < TAKEN_EVENTS) ? EVENT_WORDS[k] : 48));
        if (sent[k].size() >= 2) begin
          showers.push_back(sent[k]);
        end
      end
    end
    weights[ALL_PAIRS_RING] = accept_all_word();
    threshold = stimulus::tune_threshold(showers, weights, SHIFT1, SHIFT2, ACCEPTED_PER_MILLE);
  endfunction

  // Stage and commit every ring, back to back
  task automatic load_weights();
    ahb_transfer transfers[$];
    for (int ring = 0; ring < 64; ring++) begin
      for (int word = 0; word < 8; word++) begin
        transfers.push_back(write_transfer(REG_WEIGHT_DATA + 12'(4 * word), weights[ring][32 * word +: 32]));
      end
      transfers.push_back(write_transfer(REG_WEIGHT_COMMIT, 32'(ring)));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      expect_okay(transfers[k], "weight load");
    end
  endtask

  // Read a few rings back from every engine
  task automatic check_weights();
    int rings[3] = '{0, ALL_PAIRS_RING, 63};
    ahb_transfer transfers[$];
    weight_word_t word;
    for (int engine = 0; engine < engines; engine++) begin
      foreach (rings[r]) begin
        transfers.delete();
        transfers.push_back(write_transfer(REG_WEIGHT_READ, 32'((engine << 8) | rings[r])));
        for (int k = 0; k < 8; k++) begin
          transfers.push_back(read_transfer(REG_WEIGHT_DATA + 12'(4 * k)));
        end
        ahb_run(transfers);
        foreach (transfers[k]) begin
          expect_okay(transfers[k], "weight read-back");
        end
        for (int k = 0; k < 8; k++) begin
          word[32 * k +: 32] = transfers[1 + k].data;
        end
        if (word !== weights[rings[r]]) begin
          report_error($sformatf("ring %0d of engine %0d reads %h, expected %h", rings[r], engine, word, weights[rings[r]]));
        end
      end
    end
    note($sformatf("rings 0, %0d and 63 read back from all %0d engines", ALL_PAIRS_RING, engines));
  endtask

  // Counters expected once the given events have left their slots
  function automatic int node_drops_to(int last);
    int drops;
    drops = 0;
    for (int k = 0; k <= last && k < TAKEN_EVENTS; k++) begin
      drops += (sent[k].size() > MAX_NODES) ? sent[k].size() - MAX_NODES : 0;
    end
    return drops;
  endfunction

  function automatic int merge_drops_to(int last);
    int drops;
    drops = 0;
    for (int k = 0; k <= last && k < TAKEN_EVENTS; k++) begin
      drops += results[k].merge_edge_drops;
    end
    return drops;
  endfunction

  // Snapshot a quarter into slot k, from 2 to two slots past the last event. Event k - 2 is in S2,
  // and the merge unit has counted its drops in the first cycles of the slot. Event k is in S0, so
  // its node drops may or may not be counted yet.
  task automatic check_running_counters(int k);
    counter_set_t counts;
    int taken;
    wait_cycle(sof_cycles[k] + SLOT_CYCLES / 4);
    read_counters(counts, $sformatf("counters in slot %0d", k));
    merge_samples[k] = counts.merge_drops;
    taken = (k < TAKEN_EVENTS) ? k + 1 : TAKEN_EVENTS;
    if (counts.events != taken || counts.sync_errors != 0 || counts.node_drops < node_drops_to(k - 1) ||
        counts.node_drops > node_drops_to(k) || counts.engine_drops != 0 ||
        counts.issue_cycles != results[k - 2].issue_cycles || counts.merge_drops != merge_drops_to(k - 2)) begin
      report_error($sformatf("counters in slot %0d read %0s, expected %0d events, no sync error, %0d to %0d node drops, no engine drop, %0d merge drops and %0d issue cycles (event %0d, %0d nodes)",
                             k, bench_report::describe_counters(counts), taken, node_drops_to(k - 1), node_drops_to(k),
                             merge_drops_to(k - 2), results[k - 2].issue_cycles, k - 2, EVENT_WORDS[k - 2]));
    end
  endtask

  // Compare the flag of each event with the rise of MERGE_EDGE_DROPS over its S2 slot
  function automatic void check_flags();
    int step;
    for (int k = 0; k < TAKEN_EVENTS; k++) begin
      if (!flags_seen.exists(k) || !merge_samples.exists(k + 1) || !merge_samples.exists(k + 2)) begin
        report_error($sformatf("event %0d has no word 0 or no MERGE_EDGE_DROPS reading around its S2 slot", k));
        continue;
      end
      step = merge_samples[k + 2] - merge_samples[k + 1];
      if (flags_seen[k] != (step != 0)) begin
        report_error($sformatf("event %0d left with flag %0d, but MERGE_EDGE_DROPS rose by %0d in its S2 slot", k,
                               flags_seen[k], step));
      end
    end
  endfunction

  // Latency of every event and spacing of the output slots, as seen at the pins
  function automatic void check_schedule();
    longint latency;
    longint spacing;
    if (first_cycles.size() != TAKEN_EVENTS) begin
      report_error($sformatf("%0d output slots left, expected %0d", first_cycles.size(), TAKEN_EVENTS));
    end
    for (int k = 0; k < first_cycles.size() && k < TAKEN_EVENTS; k++) begin
      latency = first_cycles[k] - sof_cycles[k];
      spacing = (k > 0) ? first_cycles[k] - first_cycles[k - 1] : SLOT_CYCLES;
      note($sformatf("event %0d: %0d words, node_sof cycle %0d, cluster_first cycle %0d, latency %0d cycles, %0d accepted edges, %0d merge drops, flag %0d",
                     k, sent[k].size(), sof_cycles[k], first_cycles[k], latency, results[k].accepted_edges,
                     results[k].merge_edge_drops, flags_seen.exists(k) ? int'(flags_seen[k]) : -1));
      if (latency != LATENCY_CYCLES) begin
        report_error($sformatf("event %0d left %0d cycles after its node_sof, expected %0d", k, latency, LATENCY_CYCLES));
      end
      if (spacing != SLOT_CYCLES) begin
        report_error($sformatf("cluster_first of event %0d came %0d cycles after the one before, expected %0d", k, spacing,
                               SLOT_CYCLES));
      end
    end
  endfunction

  initial begin : main
    logic [31:0] build;
    logic [31:0] status;
    counter_set_t counts;
    longint start;
    int length_min;

    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    #(0.2);
    note($sformatf("seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns, SLOT_LENGTH %0d, %0d events", seed, period_ns,
                   FAB_PERIOD, SLOT_HALF_CYCLES, TAKEN_EVENTS));

    // Release both resets and wait for the core
    repeat (8) @(posedge fab_clk);
    #(FAB_PERIOD * 0.3);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    wait_status(STATUS_READY | STATUS_IDLE, "bring-up");
    monitor_on = 1;

    // Read the build and check that 800 is a legal length
    read_register(REG_BUILD, build, "BUILD");
    engines = int'(build[2:0]);
    length_min = int'(build[26:16]);
    note($sformatf("BUILD reads 0x%08h: %0d engines, SLOT_LENGTH_MIN %0d", build, engines, length_min));
    if (engines < 2 || engines > 4 || length_min > SLOT_HALF_CYCLES) begin
      $display("BENCH FAIL BUILD reads 0x%08h, which allows no SLOT_LENGTH of %0d", build, SLOT_HALF_CYCLES);
      $fatal(1, "slot800_tb: build");
    end

    // Load the weights, then the shifts, threshold and slot length
    make_workload();
    foreach (sent[k]) begin
      if (k < TAKEN_EVENTS) begin
        results[k] = refine_event(sent[k], weights, SHIFT1, SHIFT2, threshold, engines);
      end
    end
    note("loading all 64 rings");
    load_weights();
    check_weights();
    write_register(REG_SHIFTS, 32'((SHIFT2 << 4) | SHIFT1), "SHIFTS");
    write_register(REG_THRESHOLD, 32'(threshold & 255), "THRESHOLD");
    write_register(REG_SLOT_LENGTH, 32'(SLOT_HALF_CYCLES), "SLOT_LENGTH");
    check_register(REG_SHIFTS, 32'((SHIFT2 << 4) | SHIFT1), "configuration");
    check_register(REG_THRESHOLD, 32'(threshold & 255), "configuration");
    check_register(REG_SLOT_LENGTH, 32'(SLOT_HALF_CYCLES), "configuration");
    note($sformatf("threshold %0d accepts %0d per mille of the shower pairs", threshold,
                   stimulus::accepted_per_mille(showers, weights, SHIFT1, SHIFT2, threshold)));

    // Start the core, then send one event per slot
    write_register(REG_CONTROL, 32'h1, "RUN = 1");
    wait_status(STATUS_READY | STATUS_RUNNING, "RUN = 1");
    start = core_cycle + FIRST_SOF_DELAY;
    foreach (sent[k]) begin
      sof_cycles.push_back(start + longint'(k) * SLOT_CYCLES);
      plan_event(sof_cycles[k], sent[k], k % 3);
      if (k < TAKEN_EVENTS) begin
        for (int w = 0; w < MAX_NODES; w++) begin
          output_plan[sof_cycles[k] + LATENCY_CYCLES + w] = '{event_index: k, word: w};
        end
        last_due = sof_cycles[k] + LATENCY_CYCLES + MAX_NODES;
      end
    end
    note($sformatf("%0d events from cycle %0d, one every %0d cycles, then %0d more while the core drains",
                   TAKEN_EVENTS, start, SLOT_CYCLES, IGNORED_EVENTS));

    // Read the counters in every slot until the last event has left S2, the first time before any
    // event has reached it
    wait_cycle(sof_cycles[1] + SLOT_CYCLES / 4);
    read_counters(counts, "counters in slot 1");
    merge_samples[1] = counts.merge_drops;
    if (counts.merge_drops != 0) begin
      report_error($sformatf("MERGE_EDGE_DROPS reads %0d before any event has reached the merge unit", counts.merge_drops));
    end
    for (int k = 2; k <= TAKEN_EVENTS + 1; k++) begin
      check_running_counters(k);

      // Stop in the last event's slot, so that the core drains and ignores the events after it
      if (k == TAKEN_EVENTS - 1) begin
        read_register(REG_STATUS, status, "STATUS while running");
        note($sformatf("STATUS reads 0x%08h while the core runs", status));
        if ((status & STATUS_STATE) !== (STATUS_READY | STATUS_RUNNING)) begin
          report_error($sformatf("STATUS reads 0x%08h while the core runs", status));
        end
        wait_cycle(sof_cycles[TAKEN_EVENTS - 1] + SLOT_CYCLES / 2 + 50);
        write_register(REG_CONTROL, 32'h0, "RUN = 0");
        note("RUN = 0");
      end
    end
    wait_cycle(last_due + 2 * SLOT_CYCLES);
    wait_status(STATUS_READY | STATUS_IDLE, "drain");
    if (output_plan.size() != 0) begin
      report_error($sformatf("%0d due words never checked", output_plan.size()));
    end
    check_schedule();
    check_flags();

    // Final counters
    read_counters(counts, "counters after the drain");
    if (counts.events != TAKEN_EVENTS || counts.sync_errors != 0 || counts.node_drops != node_drops_to(TAKEN_EVENTS - 1) ||
        counts.engine_drops != 0 || counts.merge_drops != merge_drops_to(TAKEN_EVENTS - 1) ||
        counts.issue_cycles != results[TAKEN_EVENTS - 1].issue_cycles) begin
      report_error($sformatf("counters after the drain read %0s, expected %0d events, no sync error, %0d node drops, no engine drop, %0d merge drops and %0d issue cycles",
                             bench_report::describe_counters(counts), TAKEN_EVENTS, node_drops_to(TAKEN_EVENTS - 1),
                             merge_drops_to(TAKEN_EVENTS - 1), results[TAKEN_EVENTS - 1].issue_cycles));
    end

    // Report once, as the simulator runs on to the end of the time step after $finish
    if (errors != 0) begin
      $display("BENCH FAIL %0d checks failed, first: %0s", errors, first_error);
    end else begin
      note($sformatf("%0d events left %0d cycles after their node_sof, one output slot every %0d cycles, every word as the model gives",
                     TAKEN_EVENTS, LATENCY_CYCLES, SLOT_CYCLES));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
