// Cluster refiner testbench
module refiner_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import refiner_model::*;
  import refiner_stimulus::*;

  // status bits
  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h8;

  // word placement in a slot
  localparam int PLACE_DENSE = 0;
  localparam int PLACE_SPREAD = 1;
  localparam int PLACE_TAIL = 2;
  localparam int PLACE_LATE = 3;

  // run settings
  real period_ns = 0.709;
  real fab_period_ns = 2.857;
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 60.0;
  random_source random;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // node input
  logic        node_sof = 1'b0;
  logic        node_valid = 1'b0;
  logic [27:0] node_data = '0;

  // cluster output
  logic        cluster_first;
  logic        cluster_valid;
  logic [31:0] cluster_data;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // scan
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Build facts read from the block
  int num_engines = 0;
  int slot_length_min = 0;
  int slot_length_reset = 0;

  // Register and memory contents as the bench wrote them
  int reg_shift1 = 0;
  int reg_shift2 = 0;
  int reg_threshold = 0;
  int reg_slot_length = 0;
  weight_word_t staging = '0;
  weight_word_t weight_mirror[64];

  // Configuration the core copied, by the core cycle from which it holds
  typedef struct {
    longint       from_cycle;
    int           shift1;
    int           shift2;
    int           threshold;
    weight_word_t weights[64];
  } armed_config_t;
  armed_config_t config_log[$];

  // Node pins planned by core cycle
  typedef struct {
    bit          sof;
    bit          valid;
    logic [27:0] data;
  } pin_entry_t;
  pin_entry_t node_plan[longint];
  bit junk_data = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint last_sof_cycle = -1;

  // Expected slots at the pins
  slot_tracker tracker;
  longint tracker_base = 0;
  int tracker_request = 0;

  // Output monitor
  bit monitor_on = 0;
  int output_word = -1;
  cluster_word_t expected_words[48];
  longint output_event_sof = 0;
  int output_event_nodes = 0;
  longint quiet_until = -1;
  int output_slots = 0;
  int taken_slots = 0;
  int latency_first = -1;
  int latency_low = 1 << 30;
  int latency_high = 0;

  // Counts that the core keeps, as the bench expects them
  counter_set_t carried;
  longint engine_drops_seen = 0;
  longint merge_drops_seen = 0;
  int last_issue_cycles = 0;

  // AHB master state
  ahb_batch ahb_batches[$];
  bit ahb_busy = 0;
  bit ahb_checks_on = 0;
  longint fab_reset_fall = -100;

  // Report and stop on the first mismatch
  function automatic void fail(string reason);
    bench_report::fail(reason);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, core cycle %0d] %s: %s", $realtime, core_cycle, test_name, message);
  endfunction

  // Clocks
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
      #(fab_period_ns / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  initial begin : watchdog
    #(1.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", watchdog_us));
  end

  // ---------------------------------------------------------------------------------------------
  // Node driver and output monitor, one pass per core cycle

  initial begin : core_side
    forever begin
      @(posedge core_clk);
      core_cycle++;
      bench_report::core_cycle = core_cycle;

      // Drive the node pins a quarter cycle after the edge
      #(period_ns * 0.25);
      drive_node_pins();
      if (tracker_request > 0) begin
        tracker = new(tracker_request, num_engines);
        tracker_base = core_cycle;
        tracker_request = 0;
      end
      if (tracker != null) begin
        tracker.step(node_sof, node_valid, node_data);
      end

      // Check the outputs just before the next edge
      #(period_ns * 0.5);
      if (monitor_on) begin
        check_output();
      end
    end
  end

  function automatic void drive_node_pins();
    pin_entry_t entry;
    if (node_plan.exists(core_cycle)) begin
      entry = node_plan[core_cycle];
      node_plan.delete(core_cycle);
      node_sof = entry.sof;
      node_valid = entry.valid;
      if (entry.valid || junk_data) begin
        node_data = entry.data;
      end
      if (entry.sof) begin
        last_sof_cycle = core_cycle;
      end
    end else begin
      node_sof = 1'b0;
      node_valid = 1'b0;
      if (junk_data) begin
        node_data = 28'(core_cycle * 64'h9E37_79B9) ^ 28'h5A5_A5A5;
      end
    end
  endfunction

  function automatic armed_config_t config_at(longint cycle);
    for (int k = config_log.size() - 1; k >= 0; k--) begin
      if (config_log[k].from_cycle <= cycle) begin
        return config_log[k];
      end
    end
    fail($sformatf("no armed configuration before cycle %0d", cycle));
    return config_log[0];
  endfunction

  // Take the next expected event as the slot that starts on the pins
  function automatic void open_output_slot(expected_event upcoming);
    armed_config_t active;
    event_result result;
    node_t nodes[$];
    int latency;
    active = config_at(tracker_base + upcoming.sof_cycle);
    if (upcoming.taken) begin
      nodes = upcoming.nodes;
    end
    result = stimulus::reference_result(nodes, active.weights, active.shift1, active.shift2, active.threshold, num_engines);
    expected_words = result.words;
    engine_drops_seen += result.engine_edge_drops;
    merge_drops_seen += result.merge_edge_drops;
    last_issue_cycles = result.issue_cycles;
    output_event_sof = tracker_base + upcoming.sof_cycle;
    output_event_nodes = nodes.size();
    latency = int'(core_cycle - output_event_sof);
    if (latency_first < 0) begin
      latency_first = latency;
    end
    latency_low = (latency < latency_low) ? latency : latency_low;
    latency_high = (latency > latency_high) ? latency : latency_high;
    output_slots++;
    if (upcoming.taken) begin
      taken_slots++;
    end
  endfunction

  function automatic void check_word(int word);
    if (cluster_data !== expected_words[word]) begin
      fail($sformatf("event of node_sof cycle %0d (%0d nodes), word %0d: got %s, expected %s", output_event_sof,
                     output_event_nodes, word, bench_report::describe_word(cluster_data), bench_report::describe_word(expected_words[word])));
    end
  endfunction

  function automatic void check_output();
    expected_event upcoming;
    longint due;

    // Let a slot cut off by a core reset fade out
    if (core_cycle <= quiet_until || tracker == null) begin
      return;
    end
    if ($isunknown(cluster_valid) || $isunknown(cluster_first)) begin
      fail($sformatf("cluster_valid %b, cluster_first %b", cluster_valid, cluster_first));
    end

    // Words 1 to 47 of the slot on the pins
    if (output_word >= 0) begin
      if (cluster_valid !== 1'b1 || cluster_first !== 1'b0) begin
        fail($sformatf("output slot of node_sof cycle %0d broken at word %0d (valid %b, first %b)", output_event_sof,
                       output_word, cluster_valid, cluster_first));
      end
      check_word(output_word);
      output_word++;
      if (output_word == 48) begin
        output_word = -1;
      end
      return;
    end

    // Word 0 of a new slot
    if (cluster_valid === 1'b1 || cluster_first === 1'b1) begin
      if (cluster_valid !== 1'b1 || cluster_first !== 1'b1) begin
        fail($sformatf("slot starts with valid %b and first %b", cluster_valid, cluster_first));
      end
      if (tracker.expected.size() == 0) begin
        fail("output slot with no event due");
        return;
      end
      upcoming = tracker.expected[0];
      due = tracker_base + upcoming.output_cycle;
      if (!upcoming.output_known || due != core_cycle) begin
        fail($sformatf("output slot at cycle %0d, but the next event (node_sof cycle %0d) is due at cycle %0d",
                       core_cycle, tracker_base + upcoming.sof_cycle, due));
      end
      void'(tracker.expected.pop_front());
      open_output_slot(upcoming);
      check_word(0);
      output_word = 1;
      return;
    end

    // A due slot that did not come
    if (tracker.expected.size() > 0) begin
      upcoming = tracker.expected[0];
      if (upcoming.output_known && tracker_base + upcoming.output_cycle < core_cycle) begin
        fail($sformatf("no output slot for the event of node_sof cycle %0d, due at cycle %0d",
                       tracker_base + upcoming.sof_cycle, tracker_base + upcoming.output_cycle));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Node traffic plans

  function automatic void plan_sof(longint cycle, bit valid = 0, logic [27:0] data = '0);
    pin_entry_t entry;
    entry = node_plan.exists(cycle) ? node_plan[cycle] : '{sof: 0, valid: 0, data: '0};
    entry.sof = 1;
    if (valid) begin
      entry.valid = 1;
      entry.data = data;
    end
    node_plan[cycle] = entry;
  endfunction

  function automatic void plan_word(longint cycle, logic [27:0] data);
    pin_entry_t entry;
    entry = node_plan.exists(cycle) ? node_plan[cycle] : '{sof: 0, valid: 0, data: '0};
    if (entry.valid) begin
      fail($sformatf("bench planned two words in cycle %0d", cycle));
    end
    entry.valid = 1;
    entry.data = data;
    node_plan[cycle] = entry;
  endfunction

  // Offsets of the words in a slot of the given length
  function automatic void word_offsets(int count, int length, int place, output int offsets[$]);
    int position;
    int room;
    offsets.delete();
    if (count == 0) begin
      return;
    end
    position = (place == PLACE_LATE) ? random.range(1, 20) : 0;
    room = length - position - count;
    for (int k = 0; k < count; k++) begin
      offsets.push_back(position);
      position++;
      if (place != PLACE_DENSE && room > 0 && random.chance(40)) begin
        int gap;
        gap = random.range(1, (room < 4) ? room : 4);
        position += gap;
        room -= gap;
      end
    end
    if (place == PLACE_TAIL || place == PLACE_LATE) begin
      offsets[count - 1] = length - 1;
    end
    if (offsets[count - 1] > length - 1) begin
      fail($sformatf("bench placed %0d words beyond a slot of %0d cycles", count, length));
    end
  endfunction

  // One event slot at the pins
  function automatic void plan_event(longint start, int length, node_list_t nodes, int place = PLACE_SPREAD);
    int offsets[$];
    word_offsets(nodes.size(), length, place, offsets);
    plan_sof(start);
    foreach (nodes[k]) begin
      plan_word(start + offsets[k], nodes[k]);
    end
  endfunction

  // Slot lengths in cycles, short first for an odd SLOT_LENGTH
  function automatic int slot_cycles(int half_cycles, int index);
    return (index % 2 == 0) ? half_cycles / 2 : (half_cycles + 1) / 2;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  initial begin : ahb_idle_check
    forever begin
      @(posedge fab_clk);
      fab_cycle++;
      #(fab_period_ns * 0.7);
      if (ahb_checks_on && !ahb_busy && fab_cycle > fab_reset_fall + 3) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("slave shows hreadyout %b, hresp %b with no transfer", hreadyout, hresp));
        end
      end
    end
  end

  // Drive posted batches, each address phase in the data phase of the one before. A batch posted
  // before the drive point of a cycle puts its first address phase in that cycle.
  initial begin : ahb_master
    ahb_batch batch;
    int address_slot;
    int data_slot;
    int next;
    bit error_started;
    bit ready;
    bit response;
    batch = null;
    address_slot = -1;
    data_slot = -1;
    next = 0;
    error_started = 0;
    forever begin
      @(posedge fab_clk);
      #(fab_period_ns * 0.25);

      // Take the next batch
      if (batch == null && ahb_batches.size() > 0) begin
        batch = ahb_batches.pop_front();
        address_slot = (batch.transfers.size() > 0) ? 0 : -1;
        data_slot = -1;
        next = 1;
        error_started = 0;
        ahb_busy = 1;
      end
      if (batch != null) begin

        // Drive the address phase and the write data
        if (address_slot >= 0) begin
          hsel = batch.transfers[address_slot].select;
          haddr = batch.transfers[address_slot].address;
          htrans = batch.transfers[address_slot].trans;
          hwrite = batch.transfers[address_slot].write;
          hsize = batch.transfers[address_slot].size;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
        end
        if (data_slot >= 0 && batch.transfers[data_slot].write) begin
          hwdata = batch.transfers[data_slot].data;
        end

        // Sample the response that the next edge takes
        #(fab_period_ns * 0.5);
        if (fab_rst_n !== 1'b1) begin
          for (int k = (data_slot >= 0) ? data_slot : address_slot; k >= 0 && k < batch.transfers.size(); k++) begin
            batch.transfers[k].aborted = 1;
          end
          address_slot = -1;
          data_slot = -1;
        end else begin
          ready = hreadyout;
          response = hresp;
          if ($isunknown(ready) || $isunknown(response)) begin
            fail($sformatf("hreadyout %b, hresp %b", ready, response));
          end
          if (data_slot >= 0) begin
            ahb_data_phase(batch.transfers[data_slot], ready, response, error_started);
          end else if (!ready || response) begin
            fail($sformatf("slave shows hreadyout %b, hresp %b before a data phase", ready, response));
          end

          // Move the pipeline on when the slave is ready
          if (ready) begin
            data_slot = address_slot;
            if (address_slot >= 0 && next < batch.transfers.size()) begin
              address_slot = next;
              next++;
            end else begin
              address_slot = -1;
            end
          end
        end

        // Close the batch
        if (address_slot < 0 && data_slot < 0) begin
          hsel = 1'b0;
          htrans = 2'b00;
          batch.done = 1;
          batch = null;
          ahb_busy = 0;
        end
      end
    end
  end

  // One cycle of a data phase: a wait state, the first ERROR cycle or the end
  function automatic void ahb_data_phase(ahb_transfer transfer, bit ready, bit response, ref bit error_started);
    if (!ready) begin
      transfer.waits++;
      if (response) begin
        if (error_started) begin
          fail($sformatf("ERROR response to 0x%03h longer than two cycles", transfer.address));
        end
        error_started = 1;
      end else if (error_started) begin
        fail($sformatf("ERROR response to 0x%03h withdrawn after its first cycle", transfer.address));
      end
      if (transfer.waits > 4000) begin
        fail($sformatf("transfer to 0x%03h held for %0d wait states", transfer.address, transfer.waits));
      end
      return;
    end
    if (response && !error_started) begin
      fail($sformatf("ERROR response to 0x%03h in one cycle", transfer.address));
    end
    if (!response && error_started) begin
      fail($sformatf("ERROR response to 0x%03h ended with OKAY", transfer.address));
    end
    if (!transfer.write) begin
      if (!response && $isunknown(hrdata)) begin
        fail($sformatf("read of 0x%03h returned %h", transfer.address, hrdata));
      end
      transfer.data = hrdata;
    end
    transfer.error = response;
    transfer.done = 1;
    error_started = 0;
  endfunction

  // Post transfers to the master and wait until they have ended
  task automatic ahb_run(ahb_transfer transfers[$]);
    ahb_batch batch;
    batch = new();
    batch.transfers = transfers;
    ahb_batches.push_back(batch);
    while (!batch.done) begin
      @(posedge fab_clk);
    end
    #(fab_period_ns * 0.1);
  endtask

  function automatic ahb_transfer write_transfer(logic [11:0] address, logic [31:0] data);
    ahb_transfer transfer;
    transfer = new(1, address, data);
    return transfer;
  endfunction

  function automatic ahb_transfer read_transfer(logic [11:0] address);
    ahb_transfer transfer;
    transfer = new(0, address, 0);
    return transfer;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0, string what = "write");
    ahb_transfer transfers[$];
    transfers.push_back(write_transfer(address, data));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], expect_error, what);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                               input string what = "read");
    ahb_transfer transfers[$];
    transfers.push_back(read_transfer(address));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], expect_error, what);
    data = transfers[0].data;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value, 0, what);
    if (value !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", what, bench_report::register_name(address), value, expected));
    end
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int polls, string what);
    logic [31:0] status;
    for (int k = 0; k < polls; k++) begin
      read_register(REG_STATUS, status, 0, what);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %08h, waiting for %08h under mask %08h", what, status, value, mask));
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_until_cycle(longint cycle);
    if (core_cycle > cycle) begin
      fail($sformatf("bench is late for cycle %0d", cycle));
    end
    while (core_cycle < cycle) begin
      @(posedge core_clk);
    end
    #(period_ns * 0.3);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register level helpers

  task automatic write_shifts(int shift1, int shift2, bit expect_error = 0);
    write_register(REG_SHIFTS, 32'((shift2 << 4) | shift1), expect_error, "SHIFTS");
    if (!expect_error) begin
      reg_shift1 = shift1;
      reg_shift2 = shift2;
    end
  endtask

  task automatic write_threshold(int threshold, bit expect_error = 0);
    write_register(REG_THRESHOLD, 32'(threshold & 255), expect_error, "THRESHOLD");
    if (!expect_error) begin
      reg_threshold = threshold;
    end
  endtask

  task automatic write_slot_length(int half_cycles, bit expect_error = 0);
    write_register(REG_SLOT_LENGTH, 32'(half_cycles), expect_error, "SLOT_LENGTH");
    if (!expect_error) begin
      reg_slot_length = half_cycles;
    end
  endtask

  // Check the configuration registers against what the bench wrote
  task automatic check_configuration(string what);
    check_register(REG_SHIFTS, 32'((reg_shift2 << 4) | reg_shift1), what);
    check_register(REG_THRESHOLD, 32'(reg_threshold & 255), what);
    check_register(REG_SLOT_LENGTH, 32'(reg_slot_length), what);
  endtask

  // Stage and commit rings back to back, and keep the memory image
  task automatic load_weights(weight_word_t ring_words[64], int rings[$]);
    ahb_transfer transfers[$];
    foreach (rings[k]) begin
      for (int word = 0; word < 8; word++) begin
        transfers.push_back(write_transfer(REG_WEIGHT_DATA + 12'(4 * word), ring_words[rings[k]][32 * word +: 32]));
      end
      transfers.push_back(write_transfer(REG_WEIGHT_COMMIT, 32'(rings[k])));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "weight load");
    end
    foreach (rings[k]) begin
      weight_mirror[rings[k]] = ring_words[rings[k]];
      staging = ring_words[rings[k]];
    end
  endtask

  // Read rings back from engines, back to back, and compare with the memory image
  task automatic check_weights(int rings[$], int engines[$], string what);
    ahb_transfer transfers[$];
    weight_word_t word;
    int index;
    foreach (engines[e]) begin
      foreach (rings[r]) begin
        transfers.push_back(write_transfer(REG_WEIGHT_READ, 32'((engines[e] << 8) | rings[r])));
        for (int k = 0; k < 8; k++) begin
          transfers.push_back(read_transfer(REG_WEIGHT_DATA + 12'(4 * k)));
        end
      end
    end
    ahb_run(transfers);
    index = 0;
    foreach (engines[e]) begin
      foreach (rings[r]) begin
        bench_report::expect_response(transfers[index], 0, what);
        for (int k = 0; k < 8; k++) begin
          bench_report::expect_response(transfers[index + 1 + k], 0, what);
          word[32 * k +: 32] = transfers[index + 1 + k].data;
        end
        if (word !== weight_mirror[rings[r]]) begin
          fail($sformatf("%s: ring %0d of engine %0d reads %h, expected %h", what, rings[r], engines[e], word,
                         weight_mirror[rings[r]]));
        end
        staging = word;
        index += 9;
      end
    end
  endtask

  // Read one ring of one engine back
  task automatic read_ring(int engine, int ring, output weight_word_t word);
    ahb_transfer transfers[$];
    transfers.push_back(write_transfer(REG_WEIGHT_READ, 32'((engine << 8) | ring)));
    for (int k = 0; k < 8; k++) begin
      transfers.push_back(read_transfer(REG_WEIGHT_DATA + 12'(4 * k)));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "ring read-back");
    end
    for (int k = 0; k < 8; k++) begin
      word[32 * k +: 32] = transfers[1 + k].data;
    end
    staging = word;
  endtask

  task automatic write_staging(weight_word_t word);
    ahb_transfer transfers[$];
    for (int k = 0; k < 8; k++) begin
      transfers.push_back(write_transfer(REG_WEIGHT_DATA + 12'(4 * k), word[32 * k +: 32]));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "staging write");
    end
    staging = word;
  endtask

  task automatic check_staging(weight_word_t expected, string what);
    ahb_transfer transfers[$];
    weight_word_t word;
    for (int k = 0; k < 8; k++) begin
      transfers.push_back(read_transfer(REG_WEIGHT_DATA + 12'(4 * k)));
    end
    ahb_run(transfers);
    for (int k = 0; k < 8; k++) begin
      bench_report::expect_response(transfers[k], 0, what);
      word[32 * k +: 32] = transfers[k].data;
    end
    if (word !== expected) begin
      fail($sformatf("%s: staging word reads %h, expected %h", what, word, expected));
    end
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
      bench_report::expect_response(transfers[k], 0, what);
    end
    counts.events = int'(transfers[1].data);
    counts.sync_errors = int'(transfers[2].data);
    counts.node_drops = int'(transfers[3].data);
    counts.engine_drops = int'(transfers[4].data);
    counts.merge_drops = int'(transfers[5].data);
    counts.issue_cycles = int'(transfers[6].data);
  endtask

  function automatic int saturate_count(longint count);
    return (count > 65535) ? 65535 : int'(count);
  endfunction

  function automatic counter_set_t expected_counters();
    counter_set_t counts;
    counts.events = saturate_count(longint'(carried.events) + tracker.events);
    counts.sync_errors = saturate_count(longint'(carried.sync_errors) + tracker.sync_errors);
    counts.node_drops = saturate_count(longint'(carried.node_drops) + tracker.node_drops);
    counts.engine_drops = saturate_count(engine_drops_seen);
    counts.merge_drops = saturate_count(merge_drops_seen);
    counts.issue_cycles = last_issue_cycles;
    return counts;
  endfunction

  // Compare every counter once the core is idle and every slot has left
  task automatic check_counters(string what);
    counter_set_t got;
    counter_set_t expected;
    expected = expected_counters();
    read_counters(got, what);
    note($sformatf("%s: %s", what, bench_report::describe_counters(got)));
    if (got != expected) begin
      fail($sformatf("%s: counters read %s, expected %s", what, bench_report::describe_counters(got), bench_report::describe_counters(expected)));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core control

  // Set RUN, wait until the core is armed and record the configuration that it copied
  task automatic arm_core(string what = "arm");
    write_register(REG_CONTROL, 32'h1, 0, what);
    wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 400, what);
    record_config();
    tracker.start();
  endtask

  function automatic void record_config();
    armed_config_t active;
    active.from_cycle = core_cycle;
    active.shift1 = reg_shift1;
    active.shift2 = reg_shift2;
    active.threshold = reg_threshold;
    active.weights = weight_mirror;
    config_log.push_back(active);
  endfunction

  // Clear RUN in the middle of a slot, so that the core stops at the next slot start
  task automatic stop_core();
    if (last_sof_cycle >= 0) begin
      longint position;
      position = (core_cycle - last_sof_cycle) % longint'(reg_slot_length / 2);
      if (position < 30 || position > longint'(reg_slot_length / 2) - 60) begin
        fail($sformatf("bench clears RUN at cycle %0d of a slot", position));
      end
    end
    write_register(REG_CONTROL, 32'h0, 0, "stop");
    tracker.stop_at_next_slot();
  endtask

  // Wait until the tracker is idle, every slot has left and the core shows idle
  task automatic wait_drained(string what);
    longint limit;
    limit = core_cycle + 8 * longint'(reg_slot_length);
    while (tracker.state != TRACK_IDLE || tracker.expected.size() > 0 || output_word >= 0) begin
      if (core_cycle > limit) begin
        fail($sformatf("%s: events still expected after %0d cycles", what, 8 * reg_slot_length));
      end
      @(posedge core_clk);
    end
    wait_status(STATUS_READY | STATUS_RUNNING | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, what);
    note($sformatf("%s: drained, %0d output slots so far", what, output_slots));
  endtask

  // Replace the tracker for a new slot length while the core is idle
  task automatic new_tracker(int half_cycles);
    if (tracker != null) begin
      if (tracker.state != TRACK_IDLE || tracker.expected.size() > 0) begin
        fail("bench changes the slot length with events in flight");
      end
      carried.events += tracker.events;
      carried.sync_errors += tracker.sync_errors;
      carried.node_drops += tracker.node_drops;
    end
    tracker_request = half_cycles;
    wait_core_cycles(2);
    #(period_ns * 0.3);
  endtask

  // Core reset pin low for the given cycles, with every event in flight lost
  task automatic core_reset_low();
    note("core_rst_n low");
    core_rst_n = 1'b0;
    quiet_until = core_cycle + 2;
    output_word = -1;
    if (tracker != null) begin
      tracker.reset();
      tracker.expected.delete();
    end
    carried = '{default: 0};
    engine_drops_seen = 0;
    merge_drops_seen = 0;
    last_issue_cycles = 0;
  endtask

  task automatic fab_reset_low();
    fab_rst_n = 1'b0;
    fab_reset_fall = fab_cycle;
    reg_shift1 = 0;
    reg_shift2 = 0;
    reg_threshold = 0;
    reg_slot_length = slot_length_reset;
    staging = '0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bring-up

  task automatic bring_up();
    logic [31:0] build;
    logic [31:0] value;
    note("both resets low");
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) begin
      @(posedge fab_clk);
    end
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b1;
    wait_core_cycles(3);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (2) begin
      @(posedge fab_clk);
    end
    ahb_checks_on = 1;

    // Wait for the core and check the reset values
    wait_status(STATUS_READY | STATUS_RUNNING | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "reset");
    monitor_on = 1;
    read_register(REG_BUILD, build, 0, "BUILD");
    num_engines = int'(build[2:0]);
    slot_length_min = int'(build[26:16]);
    slot_length_reset = refiner_pkg::slot_length_reset(num_engines);
    note($sformatf("BUILD reads %08h: %0d engines, SLOT_LENGTH_MIN %0d", build, num_engines, slot_length_min));
    if (num_engines < 2 || num_engines > 4) begin
      fail($sformatf("BUILD gives %0d engines", num_engines));
    end
    if (slot_length_min != refiner_pkg::slot_length_min(num_engines) || build[31:27] != 0 || build[15:3] != 0) begin
      fail($sformatf("BUILD reads %08h, SLOT_LENGTH_MIN should be %0d", build,
                     refiner_pkg::slot_length_min(num_engines)));
    end
    check_register(REG_STATUS, STATUS_READY | STATUS_IDLE, "reset value");
    check_register(REG_CONTROL, 32'h0, "reset value");
    reg_slot_length = slot_length_reset;
    check_configuration("reset value");
    for (int k = 0; k < 6; k++) begin
      check_register(REG_EVENTS + 12'(4 * k), 32'h0, "reset value");
    end
    check_staging('0, "reset value");
    tracker_request = reg_slot_length;
    wait_core_cycles(2);
  endtask

  // Realistic weights in every ring and a threshold that accepts the given share of pairs
  task automatic load_shower_setup(node_list_t sample[$], int per_mille);
    weight_word_t ring_words[64];
    int rings[$];
    for (int ring = 0; ring < 64; ring++) begin
      ring_words[ring] = stimulus::shower_weights(random, ring);
      rings.push_back(ring);
    end
    note("loading shower weights into all 64 rings");
    load_weights(ring_words, rings);
    write_shifts(3, 3);
    write_threshold(stimulus::tune_threshold(sample, weight_mirror, 3, 3, per_mille));
    note($sformatf("threshold %0d accepts %0d per mille of the sample pairs", reg_threshold,
                   stimulus::accepted_per_mille(sample, weight_mirror, 3, 3, reg_threshold)));
  endtask

  // Stream of events, one a slot, from a given start; returns the start of the slot after them
  function automatic longint plan_stream(longint start, int first_slot, node_list_t events[$], int place);
    longint cycle;
    int length;
    cycle = start;
    foreach (events[k]) begin
      length = slot_cycles(reg_slot_length, first_slot + k);
      plan_event(cycle, length, events[k], place);
      cycle += length;
    end
    return cycle;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Run: sustained workload

  task automatic test_workload();
    node_list_t events[$];
    counter_set_t counts;
    longint starts[$];
    longint cycle;
    int pair_cycles;
    int expected_latency;

    for (int k = 0; k < 10; k++) begin
      events.push_back(stimulus::shower_event(random, 48));
    end
    load_shower_setup(events, 60);

    note("10 full events back to back");
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 12; k++) begin
      starts.push_back(cycle);
      cycle += slot_cycles(reg_slot_length, k);
    end
    void'(plan_stream(starts[0], 0, events, PLACE_SPREAD));

    // Send two more events that the core must ignore while it drains
    plan_event(starts[10], slot_cycles(reg_slot_length, 10), stimulus::shower_event(random, 48), PLACE_SPREAD);
    plan_event(starts[11], slot_cycles(reg_slot_length, 11), stimulus::shower_event(random, 48), PLACE_SPREAD);

    // Read the counters while the core runs
    wait_until_cycle(starts[5] + 150);
    read_counters(counts, "counters while running");
    note($sformatf("counters while running: %s", bench_report::describe_counters(counts)));
    pair_cycles = counts.issue_cycles;
    $display("FIGURE pair_cycles %0d", pair_cycles);
    if (counts.events != 6 || counts.sync_errors != 0 || counts.node_drops != 0 || counts.engine_drops != 0) begin
      fail($sformatf("counters while running: %s, expected 6 events and no error or drop", bench_report::describe_counters(counts)));
    end
    if (pair_cycles != refiner_pkg::pair_cycles(num_engines)) begin
      fail($sformatf("ISSUE_CYCLES after a full event reads %0d, expected %0d", pair_cycles,
                     refiner_pkg::pair_cycles(num_engines)));
    end

    // Stop in the last event's slot and let the core drain
    wait_until_cycle(starts[9] + 200);
    note("clearing RUN");
    stop_core();
    wait_drained("workload");
    check_counters("counters after the workload");

    // Check the latency of every event
    expected_latency = 2 * reg_slot_length;
    $display("FIGURE event_latency_cycles %0d", latency_first);
    if (taken_slots != 10 || latency_low != expected_latency || latency_high != expected_latency) begin
      fail($sformatf("%0d events left with latency %0d to %0d cycles, expected 10 at %0d", taken_slots, latency_low,
                     latency_high, expected_latency));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: small, one-node and empty events

  task automatic test_small();
    node_list_t sample[$];
    node_list_t slots[$];
    node_list_t none;
    node_list_t walks[$];
    weight_word_t ring_words[64];
    longint stop_cycle;
    int linked;
    int owned;
    int sizes[12] = '{48, 1, -1, 0, 5, 2, 3, 48, 2, -1, 1, 5};
    longint cycle;
    int length;
    for (int k = 0; k < 4; k++) begin
      sample.push_back(stimulus::shower_event(random, 48));
    end
    load_shower_setup(sample, 15);
    junk_data = 1;

    note("events of 48, 1, none, 0, 5, 2, 3, 48, 2, none, 1 and 5 nodes");
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 12; k++) begin
      length = slot_cycles(reg_slot_length, k);
      if (sizes[k] < 0) begin

        // Leave out node_sof and send words that must be dropped
        plan_word(cycle + 3, make_node(100, 10, 10, 1, 1));
        plan_word(cycle + 90, make_node(200, 11, 10, 1, 1));
      end else if (sizes[k] == 0) begin
        plan_sof(cycle);
      end else if (sizes[k] == 48) begin
        plan_event(cycle, length, sample[k == 0 ? 0 : 1], PLACE_SPREAD);
      end else begin
        plan_event(cycle, length, stimulus::shower_event(random, sizes[k]), (k == 5) ? PLACE_LATE : PLACE_TAIL);
      end
      cycle += length;
    end

    wait_until_cycle(cycle - slot_cycles(reg_slot_length, 11) + 150);
    stop_core();
    wait_drained("small events");
    if (taken_slots != 10 || output_slots != 12) begin
      fail($sformatf("%0d slots left, %0d of them taken, expected 12 and 10", output_slots, taken_slots));
    end
    check_counters("counters after the small events");

    // Walk every node count at the minimum slot length, in events whose links each join two nodes
    // that nothing else joins, so that a pair lost or misplaced by the pair walk changes the clusters
    ring_words = weight_mirror;
    stimulus::walk_rings(ring_words);
    stimulus::walk_events(random, num_engines, walks, linked, owned);
    foreach (walks[k]) begin
      if (!stimulus::walk_links_hold(walks[k], ring_words)) begin
        fail($sformatf("walk event %0d of %0d nodes accepts pairs other than its links", k, walks[k].size()));
      end
    end
    load_weights(ring_words, '{0, 1, 2, 3, 4});
    write_shifts(0, 0);
    write_threshold(0);
    write_slot_length(slot_length_min);
    new_tracker(slot_length_min);
    note($sformatf("%0d walk events of 0 to 48 nodes back to back, links on %0d of %0d engine and node count pairs",
                   walks.size(), linked, owned));
    arm_core();
    cycle = core_cycle + 40;
    stop_cycle = plan_stream(cycle, 0, walks, PLACE_SPREAD);
    wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, walks.size() - 1) + 150);
    stop_core();
    wait_drained("walk events");
    if (taken_slots != 10 + walks.size()) begin
      fail($sformatf("%0d events left, expected %0d", taken_slots, 10 + walks.size()));
    end
    check_counters("counters after the walk events");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: node and edge overflow

  task automatic test_overflow();
    node_list_t sample[$];
    node_list_t events[$];
    node_list_t extra;
    weight_word_t ring_words[64];
    int loads[4];
    int rings[$];
    event_result result;
    longint cycle;
    longint stop_cycle;
    bit deep_found;

    // More than 48 words in a slot
    for (int k = 0; k < 4; k++) begin
      sample.push_back(stimulus::shower_event(random, 60));
    end
    load_shower_setup(sample, 40);
    junk_data = 1;
    note("events of 60 words, 48 words plus 5 late ones, and 48 words");
    arm_core();
    cycle = core_cycle + 40;
    plan_event(cycle, slot_cycles(reg_slot_length, 0), sample[0], PLACE_SPREAD);
    cycle += slot_cycles(reg_slot_length, 0);
    extra = sample[1];
    plan_event(cycle, slot_cycles(reg_slot_length, 1), extra[0:52], PLACE_TAIL);
    cycle += slot_cycles(reg_slot_length, 1);
    extra = sample[2];
    plan_event(cycle, slot_cycles(reg_slot_length, 2), extra[0:47], PLACE_DENSE);
    wait_until_cycle(cycle + 150);
    stop_core();
    wait_drained("node overflow");
    check_counters("counters after the node overflow");

    // Edges that all fall on one engine, and more edges than the merge unit takes
    ring_words = weight_mirror;
    events.push_back(stimulus::one_engine_event(num_engines, 0, 8, ring_words));
    events.push_back(stimulus::one_engine_event(num_engines, num_engines - 1, 8, ring_words));
    events.push_back(stimulus::merge_overflow_event(ring_words));
    events.push_back(stimulus::energy_limit_event());
    for (int offset = -3; offset <= 3; offset++) begin
      rings.push_back(24 + offset);
      rings.push_back(34 + offset);
    end
    rings.push_back(40);

    // Find an engine and a late group that put more than 256 edges on one engine, the last of
    // which alone join the late nodes
    deep_found = 0;
    for (int late = 8; late >= 1 && !deep_found; late--) begin
      for (int engine = 0; engine < num_engines && !deep_found; engine++) begin
        extra = stimulus::one_engine_event(num_engines, engine, late, ring_words);
        stimulus::engine_loads(extra, ring_words, 0, 0, 0, num_engines, loads);
        if (loads[engine] > 256 && stimulus::accepted_from(extra, ring_words, 0, 0, 0, 48 - late) > 0) begin
          note($sformatf("engine %0d with %0d late nodes takes %0d edges", engine, late, loads[engine]));
          events.push_back(extra);
          deep_found = 1;
        end
      end
    end
    if (!deep_found) begin
      fail("no single-engine input puts more than 256 edges on one engine");
    end
    note("loading the single-engine and merge-overflow rings");
    load_weights(ring_words, rings);
    write_shifts(0, 0);
    write_threshold(0);

    // Check that the inputs do what they are meant to
    foreach (events[k]) begin
      result = stimulus::reference_result(events[k], weight_mirror, 0, 0, 0, num_engines);
      stimulus::engine_loads(events[k], weight_mirror, 0, 0, 0, num_engines, loads);
      note($sformatf("event %0d: %0d accepted pairs, engine loads %0d %0d %0d %0d, %0d merge drops", k,
                     result.accepted_edges, loads[0], loads[1], loads[2], loads[3], result.merge_edge_drops));
      if (k != 2 && k != 3) begin
        if (result.accepted_edges != loads[0] + loads[1] + loads[2] + loads[3] ||
            result.accepted_edges != loads[0] && result.accepted_edges != loads[1] &&
            result.accepted_edges != loads[2] && result.accepted_edges != loads[3]) begin
          fail($sformatf("single-engine input %0d spreads its %0d edges over engines", k, result.accepted_edges));
        end
      end
      if (k == 2 && result.merge_edge_drops == 0) begin
        fail("merge-overflow input drops no edge");
      end
    end

    note("single-engine, merge-overflow and E_T limit events");
    arm_core();
    cycle = core_cycle + 40;
    stop_cycle = plan_stream(cycle, 0, events, PLACE_SPREAD);
    wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, events.size() - 1) + 150);
    stop_core();
    wait_drained("edge overflow");
    check_counters("counters after the edge overflow");

    // Run full merge schedules back to back at the minimum slot length, where the last of 384 edges
    // reaches the table just before the snapshot
    ring_words = weight_mirror;
    events.delete();
    events.push_back(stimulus::full_merge_event(num_engines, ring_words));
    if (events[0].size() == 0) begin
      fail("no input puts the only link of two nodes last in a full merge");
    end
    events.push_back(stimulus::merge_overflow_event(ring_words));
    events.push_back(events[0]);
    events.push_back(stimulus::shower_event(random, 48));
    events.push_back(events[0]);
    load_weights(ring_words, '{40});
    write_slot_length(slot_length_min);
    new_tracker(slot_length_min);
    note($sformatf("full merges at SLOT_LENGTH %0d", slot_length_min));
    arm_core();
    cycle = core_cycle + 40;
    stop_cycle = plan_stream(cycle, 0, events, PLACE_SPREAD);
    wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, events.size() - 1) + 150);
    stop_core();
    wait_drained("full merges at the minimum slot length");
    check_counters("counters after the full merges");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: arithmetic extremes

  typedef struct {
    int shift1;
    int shift2;
    int threshold;
    int style;
    bit tune;
  } arithmetic_case_t;

  task automatic test_arithmetic();
    arithmetic_case_t cases[7] = '{
      '{shift1: 0, shift2: 0, threshold: 127, style: 0, tune: 0},
      '{shift1: 15, shift2: 0, threshold: 0, style: 2, tune: 1},
      '{shift1: 0, shift2: 15, threshold: 1, style: 0, tune: 0},
      '{shift1: 15, shift2: 15, threshold: -128, style: 2, tune: 0},
      '{shift1: 7, shift2: 5, threshold: 0, style: 1, tune: 1},
      '{shift1: 1, shift2: 1, threshold: 0, style: 3, tune: 1},
      '{shift1: 0, shift2: 3, threshold: -128, style: 2, tune: 0}};
    int ring_set[$] = '{0, 1, 31, 62, 63};
    int chain_sizes[$] = '{48, 48, 48, 41, 48, 48};
    int all_rings[$];
    int values[64];
    bit below[64];
    weight_word_t ring_words[64];
    node_list_t events[$];
    node_list_t sample[$];
    longint cycle;
    longint stop_cycle;
    int per_mille;
    int threshold;
    int corners[6] = '{default: 0};

    // Fill every ring once, so that no ring is unknown
    for (int ring = 0; ring < 64; ring++) begin
      ring_words[ring] = stimulus::extreme_weights(random, 0);
      all_rings.push_back(ring);
    end
    note("loading all 64 rings");
    load_weights(ring_words, all_rings);
    junk_data = 1;

    foreach (cases[c]) begin
      events.delete();
      events.push_back(stimulus::extreme_event(random, 48, ring_set));
      events.push_back(stimulus::extreme_event(random, (c == 3) ? 48 : 24, ring_set));

      // Draw ring weights until the share of accepted pairs is useful
      threshold = cases[c].threshold;
      for (int attempt = 0; attempt < 300; attempt++) begin
        ring_words = weight_mirror;
        foreach (ring_set[r]) begin
          ring_words[ring_set[r]] = stimulus::extreme_weights(random, cases[c].style);
        end
        if (cases[c].tune) begin
          threshold = stimulus::tune_threshold(events, ring_words, cases[c].shift1, cases[c].shift2, 60);
        end
        per_mille = stimulus::accepted_per_mille(events, ring_words, cases[c].shift1, cases[c].shift2, threshold);
        if (cases[c].tune && per_mille > 300 && threshold < 127) begin
          threshold++;
          per_mille = stimulus::accepted_per_mille(events, ring_words, cases[c].shift1, cases[c].shift2, threshold);
        end
        if (threshold == -128 || (per_mille >= 10 && per_mille <= 300)) begin
          break;
        end
      end
      note($sformatf("case %0d: shifts %0d and %0d, threshold %0d, weight style %0d, %0d per mille accepted", c,
                     cases[c].shift1, cases[c].shift2, threshold, cases[c].style, per_mille));
      stimulus::arithmetic_corners(events, ring_words, cases[c].shift1, cases[c].shift2, threshold, corners);
      load_weights(ring_words, ring_set);
      write_shifts(cases[c].shift1, cases[c].shift2);
      write_threshold(threshold);
      arm_core();
      cycle = core_cycle + 40;
      stop_cycle = plan_stream(cycle, 0, events, PLACE_SPREAD);
      wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, events.size() - 1) + 150);
      stop_core();
      wait_drained($sformatf("arithmetic case %0d", c));
    end

    // Put the layer-2 products of every hidden unit at the acceptance threshold, on every engine
    stimulus::boundary_rings(random, ring_words, values, below);
    events.delete();
    foreach (chain_sizes[k]) begin
      events.push_back(stimulus::boundary_chain(random, values, chain_sizes[k]));
      if (!stimulus::boundary_chain_holds(events[k], ring_words, below)) begin
        fail($sformatf("boundary chain %0d accepts pairs other than its links", k));
      end
    end
    note($sformatf("%0d boundary chains, the layer-2 sum of each link at the threshold or one below", events.size()));
    load_weights(ring_words, all_rings);
    write_shifts(0, 0);
    write_threshold(0);
    arm_core();
    cycle = core_cycle + 40;
    stop_cycle = plan_stream(cycle, 0, events, PLACE_SPREAD);
    wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, events.size() - 1) + 150);
    stop_core();
    wait_drained("boundary chains");
    check_counters("counters after the arithmetic cases");

    // Every corner must have been reached by some pair
    note($sformatf("pairs with hidden above 127: %0d, below -128: %0d, output above 127: %0d, below -128: %0d",
                   corners[0], corners[1], corners[2], corners[3]));
    note($sformatf("pairs with a sum at a half step: %0d, output at the threshold: %0d", corners[4], corners[5]));
    foreach (corners[k]) begin
      if (corners[k] == 0) begin
        fail($sformatf("the arithmetic cases reach no pair in corner %0d", k));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: sync errors and re-phase

  task automatic test_sync();
    node_list_t sample[$];
    longint cycle;
    longint start;
    int length;
    int odd_length;
    for (int k = 0; k < 4; k++) begin
      sample.push_back(stimulus::shower_event(random, 48));
    end
    load_shower_setup(sample, 40);
    junk_data = 1;

    // Even slot length
    if (reg_slot_length % 2 == 1) begin
      write_slot_length(reg_slot_length + 1);
      new_tracker(reg_slot_length);
    end
    note($sformatf("stray, missing, late and early node_sof at SLOT_LENGTH %0d", reg_slot_length));
    arm_core();
    length = reg_slot_length / 2;
    cycle = core_cycle + 40;

    // Slot 0: a plain event
    plan_event(cycle, length, stimulus::shower_event(random, 20), PLACE_SPREAD);
    cycle += length;

    // Slot 1: a stray node_sof in the slot drops the words from its cycle on
    plan_event(cycle, length, stimulus::shower_event(random, 10), PLACE_DENSE);
    plan_sof(cycle + 200, 1, make_node(300, 20, 20, 2, 2));
    plan_word(cycle + 201, make_node(301, 20, 21, 2, 2));
    plan_word(cycle + 300, make_node(302, 21, 21, 2, 2));
    cycle += length;

    // Slot 2: no node_sof, words and a stray node_sof
    plan_word(cycle, make_node(310, 30, 30, 3, 3));
    plan_sof(cycle + 100, 1, make_node(311, 30, 31, 3, 3));
    plan_word(cycle + 101, make_node(312, 31, 31, 3, 3));
    cycle += length;

    // Slot 3: node_sof one cycle late
    plan_sof(cycle + 1, 1, make_node(320, 40, 40, 4, 4));
    plan_word(cycle + 2, make_node(321, 40, 41, 4, 4));
    cycle += length;

    // Slot 4: the last word in the last cycle of the slot
    plan_event(cycle, length, stimulus::shower_event(random, 30), PLACE_TAIL);
    cycle += length;

    // Slot 5: a plain event, then node_sof one cycle early for slot 6
    plan_event(cycle, length, stimulus::shower_event(random, 12), PLACE_DENSE);
    cycle += length;
    plan_sof(cycle - 1, 1, make_node(330, 50, 50, 5, 5));
    plan_word(cycle, make_node(331, 50, 51, 5, 5));
    cycle += length;

    // Slot 7: a plain event
    start = cycle;
    plan_event(cycle, length, stimulus::shower_event(random, 48), PLACE_TAIL);
    wait_until_cycle(start + 150);
    stop_core();
    wait_drained("even slot length");
    check_counters("counters after the even slot length");

    // Odd slot length, upstream in the phase of the core
    odd_length = (slot_length_min > 1269) ? (slot_length_min | 1) : 1269;
    write_slot_length(odd_length);
    new_tracker(odd_length);
    note($sformatf("SLOT_LENGTH %0d, upstream in phase, then a re-phase and a late node_sof after a long slot",
                   odd_length));
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 5; k++) begin
      plan_event(cycle, slot_cycles(odd_length, k), stimulus::shower_event(random, 24), (k < 2) ? PLACE_TAIL : PLACE_SPREAD);
      cycle += slot_cycles(odd_length, k);
    end

    // Slot 5 follows a short slot: a node_sof one cycle late re-phases, and the word at the
    // nominal slot start still belongs to slot 4
    plan_word(cycle, make_node(400, 12, 12, 1, 1));
    cycle += 1;
    plan_event(cycle, slot_cycles(odd_length, 0), stimulus::shower_event(random, 24), PLACE_TAIL);
    cycle += slot_cycles(odd_length, 0);
    plan_event(cycle, slot_cycles(odd_length, 1), stimulus::shower_event(random, 24), PLACE_SPREAD);
    cycle += slot_cycles(odd_length, 1);

    // Slot 7 follows a long slot: one cycle late is a sync error
    plan_sof(cycle + 1, 1, make_node(410, 13, 13, 1, 1));
    cycle += slot_cycles(odd_length, 0);
    start = cycle;
    plan_event(cycle, slot_cycles(odd_length, 1), stimulus::shower_event(random, 24), PLACE_SPREAD);
    wait_until_cycle(start + 150);
    stop_core();
    wait_drained("odd slot length in phase");

    // Upstream in the other phase from its first event
    note("upstream in the other phase from its first event");
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 5; k++) begin
      start = cycle;
      plan_event(cycle, slot_cycles(odd_length, k + 1), stimulus::shower_event(random, 16), PLACE_TAIL);
      cycle += slot_cycles(odd_length, k + 1);
    end
    wait_until_cycle(start + 150);
    stop_core();
    wait_drained("odd slot length out of phase");
    check_counters("counters after the odd slot length");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: RUN set and cleared in traffic

  task automatic test_run_control();
    node_list_t sample[$];
    node_list_t stream[$];
    event_result previous;
    event_result changed;
    longint cycle;
    longint resume;
    int length;
    int old_threshold;
    int new_threshold;
    bit differs;
    for (int k = 0; k < 6; k++) begin
      sample.push_back(stimulus::shower_event(random, 48));
    end
    load_shower_setup(sample, 50);
    length = reg_slot_length / 2;

    // Upstream keeps sending while the core stops
    note("RUN cleared in traffic, upstream goes on");
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 8; k++) begin
      stream.push_back(stimulus::shower_event(random, 40));
    end
    void'(plan_stream(cycle, 0, stream, PLACE_SPREAD));
    wait_until_cycle(cycle + 3 * length + 100);
    stop_core();
    wait_drained("RUN cleared");
    check_counters("counters after RUN cleared");

    // RUN set again, cleared, and set again while the core drains
    note("RUN set, cleared, and set again while the core drains");
    arm_core();
    cycle = core_cycle + 60;
    stream.delete();
    for (int k = 0; k < 5; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    void'(plan_stream(cycle, 0, stream, PLACE_SPREAD));
    wait_until_cycle(cycle + length + 100);
    stop_core();
    wait_until_cycle(cycle + 2 * length + 100);
    write_threshold(reg_threshold + 1, 1);
    write_shifts(4, 4, 1);
    write_register(REG_CONTROL, 32'h1, 0, "RUN while draining");
    tracker.start();
    record_config();

    // The core drains from slot 2, goes idle at slot 6 and arms again: resume well after that
    resume = cycle + 6 * length + 137;
    stream.delete();
    for (int k = 0; k < 3; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    void'(plan_stream(resume, 0, stream, PLACE_SPREAD));
    wait_until_cycle(resume + 100);
    check_register(REG_STATUS, STATUS_READY | STATUS_RUNNING, "running again after the drain");

    // RUN cleared and set at once, while running
    note("RUN cleared and set again within one slot");
    write_register(REG_CONTROL, 32'h1, 0, "RUN set while running");
    wait_until_cycle(resume + length + 100);
    write_register(REG_CONTROL, 32'h0, 0, "RUN pulse low");
    tracker.stop_at_next_slot();
    write_register(REG_CONTROL, 32'h1, 0, "RUN pulse high");
    tracker.start();
    record_config();

    // The core drains from slot 2 and arms again at slot 6: clear RUN while it is armed
    wait_until_cycle(resume + 6 * length + 100);
    note("RUN cleared while armed, THRESHOLD changed, RUN set");
    check_register(REG_STATUS, STATUS_READY | STATUS_RUNNING, "armed after the pulse");
    write_register(REG_CONTROL, 32'h0, 0, "RUN cleared while armed");
    tracker.stop_at_next_slot();
    wait_status(STATUS_READY | STATUS_RUNNING | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "idle from armed");

    // Pick a threshold that changes the output of the next events
    stream.delete();
    for (int k = 0; k < 3; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    old_threshold = reg_threshold;
    new_threshold = old_threshold;
    differs = 0;
    for (int step = 1; step <= 20 && !differs; step++) begin
      new_threshold = old_threshold + ((step % 2 == 1) ? -(step + 1) / 2 : step / 2);
      foreach (stream[k]) begin
        previous = stimulus::reference_result(stream[k], weight_mirror, reg_shift1, reg_shift2, old_threshold, num_engines);
        changed = stimulus::reference_result(stream[k], weight_mirror, reg_shift1, reg_shift2, new_threshold, num_engines);
        if (previous.words != changed.words) begin
          differs = 1;
        end
      end
    end
    if (!differs) begin
      fail("no nearby threshold changes the output");
    end
    write_threshold(new_threshold);
    note($sformatf("THRESHOLD %0d to %0d", old_threshold, new_threshold));
    arm_core();
    cycle = core_cycle + 50;
    void'(plan_stream(cycle, 0, stream, PLACE_SPREAD));
    wait_until_cycle(cycle + 2 * length + 100);
    stop_core();
    wait_drained("new threshold");
    check_counters("counters after the RUN changes");
    if (taken_slots != 4 + 2 + 2 + 3) begin
      fail($sformatf("%0d events left, expected %0d", taken_slots, 4 + 2 + 2 + 3));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: registers and accesses at the wrong time

  task automatic expect_error_everywhere(logic [11:0] addresses[$], bit write, string what);
    ahb_transfer transfers[$];
    foreach (addresses[k]) begin
      transfers.push_back(write ? write_transfer(addresses[k], 32'hFFFF_FFFF) : read_transfer(addresses[k]));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 1, what);
    end
  endtask

  // Every guarded write, each of which must get ERROR and change nothing
  task automatic guarded_writes_refused(string what);
    write_register(REG_SHIFTS, 32'h0000_00A5, 1, what);
    write_register(REG_THRESHOLD, 32'h0000_0011, 1, what);
    write_register(REG_SLOT_LENGTH, 32'(slot_length_min + 2), 1, what);
    write_register(REG_WEIGHT_COMMIT, 32'h5, 1, what);
    write_register(REG_WEIGHT_READ, 32'h0000_0107, 1, what);
    check_configuration(what);
    check_staging(staging, what);
  endtask

  // Write a value and its complement under the mask, each followed at once by a read
  task automatic read_after_write(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    ahb_transfer transfers[$];
    transfers.push_back(write_transfer(address, value));
    transfers.push_back(read_transfer(address));
    transfers.push_back(write_transfer(address, value ^ mask));
    transfers.push_back(read_transfer(address));
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "read after write");
    end
    if (transfers[1].data !== value || transfers[3].data !== (value ^ mask)) begin
      fail($sformatf("%s reads %08h and %08h directly after writes of %08h and %08h",
                     bench_report::register_name(address), transfers[1].data, transfers[3].data, value, value ^ mask));
    end
  endtask

  task automatic test_registers();
    ahb_transfer transfers[$];
    ahb_transfer transfer;
    logic [11:0] addresses[$];
    weight_word_t ring_words[64];
    weight_word_t word;
    node_list_t sample[$];
    int rings[$];
    int engines[$];
    longint cycle;
    logic [31:0] value;

    note("wrong sizes, alignments and addresses");
    write_threshold(12);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer = write_transfer(REG_THRESHOLD, 32'h55);
        transfer.size = 3'(size);
        transfers.push_back(transfer);
        transfer = read_transfer(REG_THRESHOLD);
        transfer.size = 3'(size);
        transfers.push_back(transfer);
      end
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 1, "transfer size");
    end
    addresses = '{12'h00D, 12'h00E, 12'h00F, 12'h101, 12'h102, 12'h03C, 12'h040, 12'h0FC, 12'h120, 12'h200,
                  12'h7FC, 12'hFFC};
    expect_error_everywhere(addresses, 1, "bad address");
    expect_error_everywhere(addresses, 0, "bad address");
    addresses = '{REG_STATUS, REG_EVENTS, REG_SYNC_ERRORS, REG_NODE_DROPS, REG_ENGINE_EDGE_DROPS,
                  REG_MERGE_EDGE_DROPS, REG_ISSUE_CYCLES, REG_BUILD};
    expect_error_everywhere(addresses, 1, "write to a read-only register");
    addresses = '{REG_WEIGHT_COMMIT, REG_WEIGHT_READ, REG_COUNTER_SNAPSHOT};
    expect_error_everywhere(addresses, 0, "read of a write-only register");
    check_configuration("after refused transfers");
    check_register(REG_BUILD, 32'((slot_length_min << 16) | num_engines), "after refused transfers");
    check_register(REG_STATUS, STATUS_READY | STATUS_IDLE, "after refused transfers");

    // IDLE and BUSY transfers and an unselected one change nothing
    note("IDLE, BUSY and unselected transfers, bursts and unused bits");
    transfers.delete();
    transfer = write_transfer(REG_THRESHOLD, 32'h77);
    transfer.trans = 2'b00;
    transfers.push_back(transfer);
    transfer = write_transfer(REG_THRESHOLD, 32'h78);
    transfer.trans = 2'b01;
    transfers.push_back(transfer);
    transfer = write_transfer(REG_THRESHOLD, 32'h79);
    transfer.select = 0;
    transfers.push_back(transfer);
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "idle transfer");
      if (transfers[k].waits != 0) begin
        fail("idle transfer got wait states");
      end
    end
    check_configuration("after idle transfers");

    // Incrementing bursts over the staging word, and unused bits
    transfers.delete();
    for (int k = 0; k < 8; k++) begin
      transfer = write_transfer(REG_WEIGHT_DATA + 12'(4 * k), 32'hA5A5_0000 + 32'(k));
      transfer.trans = (k == 0) ? 2'b10 : 2'b11;
      transfers.push_back(transfer);
      staging[32 * k +: 32] = 32'hA5A5_0000 + 32'(k);
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "burst");
    end
    check_staging(staging, "burst");
    write_register(REG_THRESHOLD, 32'hFFFF_FF85, 0, "unused bits");
    reg_threshold = -123;
    write_register(REG_SHIFTS, 32'hFFFF_FF3C, 0, "unused bits");
    reg_shift1 = 12;
    reg_shift2 = 3;
    check_configuration("unused bits");
    write_register(REG_CONTROL, 32'hFFFF_FFFE, 0, "unused bits");
    check_register(REG_CONTROL, 32'h0, "unused bits");

    // A read directly after a write to the same register
    transfers.delete();
    transfers.push_back(write_transfer(REG_THRESHOLD, 32'h0000_0042));
    transfers.push_back(read_transfer(REG_THRESHOLD));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], 0, "write then read");
    bench_report::expect_response(transfers[1], 0, "write then read");
    if (transfers[1].data !== 32'h42) begin
      fail($sformatf("read after write of THRESHOLD gives %08h", transfers[1].data));
    end
    reg_threshold = 'h42;

    // Read each read-write register directly after writes of a value and of its complement
    note("reads directly after writes to every read-write register");
    read_after_write(REG_SHIFTS, 32'h0000_00A5, 32'h0000_00FF);
    reg_shift1 = 'hA;
    reg_shift2 = 'h5;
    read_after_write(REG_THRESHOLD, 32'h0000_00C3, 32'h0000_00FF);
    reg_threshold = 'h3C;
    read_after_write(REG_SLOT_LENGTH, 32'(slot_length_min | 1), 32'h0000_07FF);
    reg_slot_length = 32'(slot_length_min | 1) ^ 32'h7FF;
    for (int k = 0; k < 8; k++) begin
      value = 32'h9E37_79B9 * 32'(k + 1);
      read_after_write(REG_WEIGHT_DATA + 12'(4 * k), value, 32'hFFFF_FFFF);
      staging[32 * k +: 32] = ~value;
    end
    check_configuration("after reads directly after writes");
    check_staging(staging, "after reads directly after writes");

    // SLOT_LENGTH limits
    note("SLOT_LENGTH below, at and above its minimum");
    write_slot_length(slot_length_min - 1, 1);
    write_slot_length(0, 1);
    write_slot_length(1, 1);
    check_configuration("SLOT_LENGTH refused");
    write_slot_length(slot_length_min);
    write_slot_length(2047);
    check_configuration("SLOT_LENGTH accepted");
    write_slot_length(slot_length_reset);

    // Read-back from an engine that does not exist
    for (int engine = num_engines; engine < 4; engine++) begin
      write_register(REG_WEIGHT_READ, 32'((engine << 8) | 3), 1, "WEIGHT_READ of a missing engine");
    end
    check_staging(staging, "after refused read-back");

    // Back-to-back load of every ring and read-back from every engine
    note("back-to-back load of 64 rings, read back from every engine");
    for (int ring = 0; ring < 64; ring++) begin
      ring_words[ring] = stimulus::extreme_weights(random, 0);
      rings.push_back(ring);
    end
    load_weights(ring_words, rings);
    for (int engine = 0; engine < num_engines; engine++) begin
      engines.push_back(engine);
    end
    check_weights(rings, engines, "back-to-back load");

    // BUSY holds after a commit until the acknowledge has dropped
    transfers.delete();
    transfers.push_back(write_transfer(REG_WEIGHT_COMMIT, 32'd17));
    transfers.push_back(read_transfer(REG_STATUS));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], 0, "commit then STATUS");
    bench_report::expect_response(transfers[1], 0, "commit then STATUS");
    if ((transfers[1].data & STATUS_BUSY) == 0) begin
      fail($sformatf("STATUS reads %08h directly after a commit, expected BUSY", transfers[1].data));
    end
    weight_mirror[17] = staging;
    check_weights('{17}, engines, "commit of the staged word");

    // Guarded writes while RUN is 1
    for (int k = 0; k < 4; k++) begin
      sample.push_back(stimulus::extreme_event(random, 48, '{5, 6, 7, 8}));
    end
    write_shifts(6, 6);
    write_threshold(stimulus::tune_threshold(sample, weight_mirror, 6, 6, 60));
    write_staging(stimulus::extreme_weights(random, 0));
    note("guarded writes before the core has seen RUN");
    transfers.delete();
    transfers.push_back(write_transfer(REG_CONTROL, 32'h1));
    transfers.push_back(read_transfer(REG_CONTROL));
    transfers.push_back(write_transfer(REG_THRESHOLD, 32'h0000_0033));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], 0, "RUN then THRESHOLD");
    bench_report::expect_response(transfers[1], 0, "RUN then THRESHOLD");
    bench_report::expect_response(transfers[2], 1, "RUN then THRESHOLD");
    if (transfers[1].data !== 32'h1) begin
      fail($sformatf("CONTROL reads %08h directly after a write of RUN = 1", transfers[1].data));
    end
    wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 400, "armed");
    record_config();
    tracker.start();
    note("guarded writes while armed");
    guarded_writes_refused("guarded write while armed");
    note("guarded writes while running");
    cycle = core_cycle + 40;
    void'(plan_stream(cycle, 0, sample, PLACE_SPREAD));
    wait_until_cycle(cycle + 100);
    guarded_writes_refused("guarded write while running");
    wait_until_cycle(cycle + 3 * reg_slot_length / 2 + 100);
    stop_core();
    note("guarded writes while draining");
    guarded_writes_refused("guarded write while draining");
    wait_drained("registers");
    check_weights('{5, 6, 7, 8}, engines, "after refused commits");
    check_counters("counters after the register run");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: core reset alone

  // Drop the core reset as the first address phase of the transfers goes out
  task automatic transfers_caught_by_core_reset(ahb_transfer transfers[$], int hold_cycles);
    @(posedge fab_clk);
    #(fab_period_ns * 0.1);
    fork
      ahb_run(transfers);
      begin
        #(fab_period_ns * 0.15);
        core_reset_low();
      end
    join
    wait_core_cycles(hold_cycles);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  // Release the core reset with a transfer in the first fab_clk cycle after it
  task automatic first_transfer_after_core_reset(ahb_transfer transfer, bit expect_error, string what);
    ahb_transfer transfers[$];
    transfers.push_back(transfer);
    core_reset_low();
    repeat (6) begin
      @(posedge fab_clk);
    end
    #(fab_period_ns * 0.1);
    core_rst_n = 1'b1;
    ahb_run(transfers);
    bench_report::expect_response(transfer, expect_error, what);
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, what);
  endtask

  task automatic test_core_reset();
    node_list_t sample[$];
    node_list_t stream[$];
    counter_set_t counts;
    counter_set_t kept;
    ahb_transfer transfers[$];
    ahb_transfer transfer;
    weight_word_t old_word;
    weight_word_t new_word;
    weight_word_t word;
    logic [31:0] value;
    longint cycle;
    longint release_cycle;
    longint cut;
    int length;
    int engines[$];
    for (int k = 0; k < 6; k++) begin
      sample.push_back(stimulus::shower_event(random, 48));
    end
    load_shower_setup(sample, 50);
    junk_data = 1;
    length = reg_slot_length / 2;
    for (int engine = 0; engine < num_engines; engine++) begin
      engines.push_back(engine);
    end

    note("core reset in the middle of an output slot");
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 8; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    void'(plan_stream(cycle, 0, stream, PLACE_DENSE));
    wait_until_cycle(cycle + 2 * length + 200);
    read_counters(kept, "snapshot before the core reset");
    wait_until_cycle(cycle + 4 * length + 20);
    if (output_word < 10) begin
      fail("bench expected an output slot on the pins");
    end
    cut = core_cycle;
    core_reset_low();

    // While the core is in reset
    repeat (5) begin
      @(posedge fab_clk);
    end
    check_register(REG_STATUS, 32'h0, "STATUS in core reset");
    write_register(REG_COUNTER_SNAPSHOT, 32'h1, 1, "snapshot in core reset");
    write_register(REG_THRESHOLD, 32'h1, 1, "THRESHOLD in core reset");
    check_configuration("configuration in core reset");
    check_register(REG_CONTROL, 32'h1, "RUN in core reset");
    for (int k = 0; k < 6; k++) begin
      check_register(REG_EVENTS + 12'(4 * k), 32'(k == 0 ? kept.events : k == 1 ? kept.sync_errors :
                     k == 2 ? kept.node_drops : k == 3 ? kept.engine_drops : k == 4 ? kept.merge_drops :
                     kept.issue_cycles), "counter registers in core reset");
    end
    wait_until_cycle(cut + 250);

    // Release, with a STATUS read in the first fab_clk cycle and a node_sof in the first core cycle
    @(posedge fab_clk);
    #(fab_period_ns * 0.1);
    release_cycle = core_cycle;
    plan_sof(release_cycle + 1, 1, make_node(500, 9, 9, 1, 1));
    plan_word(release_cycle + 2, make_node(501, 9, 10, 1, 1));
    plan_word(release_cycle + 3, make_node(502, 9, 11, 1, 1));
    core_rst_n = 1'b1;
    transfers.delete();
    transfers.push_back(read_transfer(REG_STATUS));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], 0, "STATUS after the core reset");
    if ((transfers[0].data & STATUS_READY) != 0) begin
      fail($sformatf("STATUS reads %08h in the first cycle after the core reset", transfers[0].data));
    end
    wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 200, "armed after the core reset");
    record_config();
    tracker.start();
    note("restart after the core reset");

    // Counters start from zero, and the stream goes on from its next node_sof with the kept
    // configuration and weights
    wait_until_cycle(release_cycle + 200);
    check_counters("counters after the core reset");
    wait_until_cycle(cycle + 7 * length + 150);
    stop_core();
    wait_drained("after the core reset");
    check_counters("counters after the restart");

    // Accesses in the first fab_clk cycle after a core reset
    note("accesses in the first cycle after a core reset");
    first_transfer_after_core_reset(write_transfer(REG_COUNTER_SNAPSHOT, 32'h1), 1, "snapshot after the core reset");
    first_transfer_after_core_reset(write_transfer(REG_THRESHOLD, 32'h2), 1, "THRESHOLD after the core reset");
    first_transfer_after_core_reset(write_transfer(REG_WEIGHT_READ, 32'h0000_0003), 1, "read-back after the core reset");
    first_transfer_after_core_reset(write_transfer(REG_WEIGHT_DATA + 12'h8, 32'h1234_5678), 0,
                                    "staging write after the core reset");
    staging[95:64] = 32'h1234_5678;
    check_staging(staging, "staging after the core reset");
    check_configuration("configuration after the core resets");

    // Requests caught by a core reset
    note("read-back, commit and snapshot caught by a core reset");
    new_word = stimulus::shower_weights(random, 9);
    write_staging(new_word);
    transfers.delete();
    transfers.push_back(write_transfer(REG_WEIGHT_READ, 32'h0000_0109));
    transfers_caught_by_core_reset(transfers, 30);
    bench_report::expect_response(transfers[0], 1, "read-back caught by a core reset");
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "after the read-back");
    check_staging(new_word, "staging after a caught read-back");

    old_word = weight_mirror[9];
    transfers.delete();
    transfers.push_back(write_transfer(REG_WEIGHT_COMMIT, 32'd9));
    transfers_caught_by_core_reset(transfers, 30);
    bench_report::expect_response(transfers[0], 1, "commit caught by a core reset");
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "after the commit");
    for (int engine = 0; engine < num_engines; engine++) begin
      read_ring(engine, 9, word);
      if (word !== old_word && word !== new_word) begin
        fail($sformatf("ring 9 of engine %0d reads %h after a caught commit", engine, word));
      end
      if (engine == 0) begin
        weight_mirror[9] = word;
      end else if (word !== weight_mirror[9]) begin
        fail("engines hold different words of ring 9 after a caught commit");
      end
    end
    note($sformatf("the caught commit left the %s word", (weight_mirror[9] === old_word) ? "old" : "new"));
    read_counters(kept, "snapshot before the caught snapshot");
    transfers.delete();
    transfers.push_back(write_transfer(REG_COUNTER_SNAPSHOT, 32'h1));
    transfers_caught_by_core_reset(transfers, 30);
    bench_report::expect_response(transfers[0], 1, "snapshot caught by a core reset");
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "after the snapshot");
    check_register(REG_EVENTS, 32'(kept.events), "counter registers after a caught snapshot");
    check_register(REG_ISSUE_CYCLES, 32'(kept.issue_cycles), "counter registers after a caught snapshot");

    // Commit the ring again and run with it
    write_staging(new_word);
    write_register(REG_WEIGHT_COMMIT, 32'd9, 0, "commit again");
    weight_mirror[9] = new_word;
    check_weights('{8, 9, 10}, engines, "after the caught requests");
    note("events after the caught requests");
    arm_core();
    cycle = core_cycle + 50;
    stream.delete();
    for (int k = 0; k < 2; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    void'(plan_stream(cycle, 0, stream, PLACE_SPREAD));
    wait_until_cycle(cycle + length + 150);
    stop_core();
    wait_drained("final events");
    check_counters("counters at the end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: fab reset alone

  // Release the fab reset with the transfer whose address phase comes in the first cycle after it,
  // or in the second with late set
  task automatic release_fab_reset_with(ahb_transfer transfer, bit late);
    ahb_transfer transfers[$];
    transfers.push_back(transfer);
    @(posedge fab_clk);
    #(fab_period_ns * 0.1);
    fab_rst_n = 1'b1;
    if (late) begin
      #(fab_period_ns * 0.4);
    end
    ahb_run(transfers);
  endtask

  task automatic test_fab_reset();
    node_list_t sample[$];
    node_list_t stream[$];
    counter_set_t counts;
    ahb_transfer transfer;
    ahb_transfer transfers[$];
    weight_word_t old_word;
    weight_word_t new_word;
    weight_word_t word;
    longint cycle;
    int length;
    int old_shift1;
    int old_shift2;
    int old_threshold;
    int engines[$];
    for (int k = 0; k < 6; k++) begin
      sample.push_back(stimulus::shower_event(random, 48));
    end
    load_shower_setup(sample, 50);
    junk_data = 1;
    length = reg_slot_length / 2;
    old_shift1 = reg_shift1;
    old_shift2 = reg_shift2;
    old_threshold = reg_threshold;
    for (int engine = 0; engine < num_engines; engine++) begin
      engines.push_back(engine);
    end

    note("fab reset in traffic");
    arm_core();
    cycle = core_cycle + 40;
    for (int k = 0; k < 8; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    void'(plan_stream(cycle, 0, stream, PLACE_SPREAD));
    wait_until_cycle(cycle + 3 * length + 120);
    @(posedge fab_clk);
    #(fab_period_ns * 0.25);
    fab_reset_low();
    tracker.stop_at_next_slot();
    repeat (4) begin
      @(posedge fab_clk);
    end

    // A read in the first cycle after the reset waits and sees the reset value
    transfer = read_transfer(REG_SLOT_LENGTH);
    release_fab_reset_with(transfer, 0);
    bench_report::expect_response(transfer, 0, "read in the first cycle after the fab reset");
    if (transfer.waits < 1 || transfer.data !== 32'(slot_length_reset)) begin
      fail($sformatf("SLOT_LENGTH read in the first cycle after the fab reset gives %08h after %0d wait states",
                     transfer.data, transfer.waits));
    end
    note($sformatf("first transfer after the fab reset took %0d wait states", transfer.waits));
    check_register(REG_CONTROL, 32'h0, "after the fab reset");
    check_configuration("after the fab reset");
    check_staging('0, "after the fab reset");
    for (int k = 0; k < 6; k++) begin
      check_register(REG_EVENTS + 12'(4 * k), 32'h0, "counter registers after the fab reset");
    end
    check_register(REG_STATUS, STATUS_READY | STATUS_RUNNING, "core drains after the fab reset");

    // The core drains with the configuration that it copied
    wait_drained("fab reset");
    check_counters("counters after the fab reset");

    // Transfers in the first and second cycle after further fab resets
    note("transfers in the first cycles after a fab reset");
    fab_reset_low();
    repeat (3) begin
      @(posedge fab_clk);
    end
    transfer = write_transfer(REG_THRESHOLD, 32'h5);
    release_fab_reset_with(transfer, 0);
    bench_report::expect_response(transfer, 1, "guarded write in the first cycle after the fab reset");
    check_configuration("after a refused write");
    fab_reset_low();
    repeat (3) begin
      @(posedge fab_clk);
    end
    transfer = write_transfer(REG_WEIGHT_DATA + 12'h8, 32'hCAFE_0123);
    release_fab_reset_with(transfer, 1);
    bench_report::expect_response(transfer, 0, "staging write in the second cycle after the fab reset");
    staging[95:64] = 32'hCAFE_0123;
    check_staging(staging, "staging after a write in the second cycle after the fab reset");
    fab_reset_low();
    repeat (3) begin
      @(posedge fab_clk);
    end
    transfer = write_transfer(REG_WEIGHT_DATA + 12'h1C, 32'h0BAD_F00D);
    release_fab_reset_with(transfer, 0);
    bench_report::expect_response(transfer, 0, "staging write in the first cycle after the fab reset");
    if (transfer.waits < 1) begin
      fail("staging write in the first cycle after the fab reset took no wait state");
    end
    staging = '0;
    staging[255:224] = 32'h0BAD_F00D;
    check_staging(staging, "staging after the fab resets");
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "after the fab resets");

    // Weights are kept
    check_weights('{0, 21, 42, 63}, engines, "weights after the fab resets");

    // A read-back and a commit cut short by a fab reset
    note("read-back and commit cut short by a fab reset");
    transfers.delete();
    transfers.push_back(write_transfer(REG_WEIGHT_READ, 32'h0000_0014));
    @(posedge fab_clk);
    #(fab_period_ns * 0.1);
    fork
      ahb_run(transfers);
      begin
        repeat (2) begin
          @(posedge fab_clk);
        end
        #(fab_period_ns * 0.25);
        fab_reset_low();
      end
    join
    repeat (3) begin
      @(posedge fab_clk);
    end
    #(fab_period_ns * 0.25);
    fab_rst_n = 1'b1;
    repeat (3) begin
      @(posedge fab_clk);
    end
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "after the cut read-back");
    check_weights('{33}, engines, "read-back after a cut read-back");

    old_word = weight_mirror[30];
    new_word = stimulus::shower_weights(random, 30);
    write_staging(new_word);
    transfers.delete();
    transfers.push_back(write_transfer(REG_WEIGHT_COMMIT, 32'd30));
    @(posedge fab_clk);
    #(fab_period_ns * 0.1);
    fork
      ahb_run(transfers);
      begin
        repeat (2) begin
          @(posedge fab_clk);
        end
        #(fab_period_ns * 0.25);
        fab_reset_low();
      end
    join
    repeat (3) begin
      @(posedge fab_clk);
    end
    #(fab_period_ns * 0.25);
    fab_rst_n = 1'b1;
    repeat (3) begin
      @(posedge fab_clk);
    end
    wait_status(STATUS_READY | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, "after the cut commit");
    for (int engine = 0; engine < num_engines; engine++) begin
      read_ring(engine, 30, word);
      if (word !== old_word && word !== new_word) begin
        fail($sformatf("ring 30 of engine %0d reads %h after a cut commit", engine, word));
      end
      if (engine == 0) begin
        weight_mirror[30] = word;
      end else if (word !== weight_mirror[30]) begin
        fail("engines hold different words of ring 30 after a cut commit");
      end
    end
    note($sformatf("the cut commit left the %s word", (weight_mirror[30] === old_word) ? "old" : "new"));
    check_weights('{29, 31}, engines, "rings beside a cut commit");

    // Run again with the weights kept
    note("events after the fab resets");
    write_shifts(old_shift1, old_shift2);
    write_threshold(old_threshold);
    arm_core();
    cycle = core_cycle + 50;
    stream.delete();
    for (int k = 0; k < 3; k++) begin
      stream.push_back(stimulus::shower_event(random, 48));
    end
    void'(plan_stream(cycle, 0, stream, PLACE_SPREAD));
    wait_until_cycle(cycle + 2 * length + 150);
    stop_core();
    wait_drained("after the fab resets");
    check_counters("counters at the end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  bit ready_to_test = 0;

  task automatic finish_run();
    note($sformatf("%0d output slots, %0d of them events, checked word by word", output_slots, taken_slots));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload": watchdog_us = 40.0;
      "small": watchdog_us = 60.0;
      "overflow": watchdog_us = 50.0;
      "arithmetic": watchdog_us = 80.0;
      "sync": watchdog_us = 60.0;
      "run_control": watchdog_us = 60.0;
      "registers": watchdog_us = 80.0;
      "core_reset": watchdog_us = 60.0;
      "fab_reset": watchdog_us = 60.0;
      default: watchdog_us = 1.0;
    endcase
    bench_report::test_name = test_name;
    random = new(seed);
    carried = '{default: 0};
    for (int ring = 0; ring < 64; ring++) begin
      weight_mirror[ring] = 'x;
    end
    note($sformatf("seed %0d, core_clk period %0.3f ns, fab_clk period %0.3f ns", seed, period_ns, fab_period_ns));
    bring_up();
    ready_to_test = 1;
    if (!(test_name inside {"workload", "small", "overflow", "arithmetic", "sync", "run_control", "registers",
                            "core_reset", "fab_reset"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
  end

  // One process per run keeps each simulated process small
  initial begin : run_workload
    wait (ready_to_test);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_small
    wait (ready_to_test);
    if (test_name == "small") begin
      test_small();
      finish_run();
    end
  end

  initial begin : run_overflow
    wait (ready_to_test);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin : run_arithmetic
    wait (ready_to_test);
    if (test_name == "arithmetic") begin
      test_arithmetic();
      finish_run();
    end
  end

  initial begin : run_sync
    wait (ready_to_test);
    if (test_name == "sync") begin
      test_sync();
      finish_run();
    end
  end

  initial begin : run_run_control
    wait (ready_to_test);
    if (test_name == "run_control") begin
      test_run_control();
      finish_run();
    end
  end

  initial begin : run_registers
    wait (ready_to_test);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (ready_to_test);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : run_fab_reset
    wait (ready_to_test);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      finish_run();
    end
  end

endmodule
