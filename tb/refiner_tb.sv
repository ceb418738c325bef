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

  // Slot length that the run writes before its first RUN, 0 for the reset value
  int slot_length_option = 0;
  int base_slot_length = 0;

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

  // Configurations held by the fab registers when RUN = 1 was written
  typedef struct {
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
  real core_edge_ns = 0.0;
  real fab_edge_ns = 0.0;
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

  // Word 0 flag seen, drops expected and latency seen, by node_sof cycle of the output slot
  bit output_flags[longint];
  int output_drops[longint];
  int output_engine_drops[longint];
  int output_latency[longint];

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

  // Case under test in the race runs, named in every failure, and the node_sof train offered
  string race_case = "";
  node_t race_train[longint];
  longint race_taken = -1;

  // Report and stop on the first mismatch
  function automatic void fail(string reason);
    bench_report::fail((race_case == "") ? reason : $sformatf("%s [%s]", reason, race_case));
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
      core_edge_ns = $realtime;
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

  function automatic armed_config_t config_of(expected_event upcoming);
    if (upcoming.configuration < 0 || upcoming.configuration >= config_log.size()) begin
      fail($sformatf("event of node_sof cycle %0d has no written configuration", tracker_base + upcoming.sof_cycle));
    end
    return config_log[upcoming.configuration];
  endfunction

  // Take the next expected event as the slot that starts on the pins
  function automatic void open_output_slot(expected_event upcoming);
    armed_config_t active;
    event_result result;
    node_t nodes[$];
    int latency;
    active = config_of(upcoming);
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
    output_drops[output_event_sof] = result.merge_edge_drops;
    output_engine_drops[output_event_sof] = result.engine_edge_drops;
    latency = int'(core_cycle - output_event_sof);
    output_latency[output_event_sof] = latency;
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
        fail($sformatf("output slot at cycle %0d with no event due%s", core_cycle, race_detail()));
        return;
      end
      upcoming = tracker.expected[0];
      due = tracker_base + upcoming.output_cycle;
      if (!upcoming.output_known || due != core_cycle) begin
        fail($sformatf("output slot at cycle %0d, but the next event (node_sof cycle %0d) is due at cycle %0d%s",
                       core_cycle, tracker_base + upcoming.sof_cycle, due, race_detail()));
      end
      void'(tracker.expected.pop_front());
      if (race_train.exists(tracker_base + upcoming.sof_cycle)) begin
        race_taken = tracker_base + upcoming.sof_cycle;
      end
      open_output_slot(upcoming);
      check_word(0);
      output_flags[output_event_sof] = cluster_data[31];
      output_word = 1;
      return;
    end

    // A due slot that did not come, which only an optional event may leave out
    while (tracker.expected.size() > 0) begin
      upcoming = tracker.expected[0];
      if (!upcoming.output_known || tracker_base + upcoming.output_cycle >= core_cycle) begin
        break;
      end
      if (!upcoming.optional) begin
        fail($sformatf("no output slot for the event of node_sof cycle %0d, due at cycle %0d",
                       tracker_base + upcoming.sof_cycle, tracker_base + upcoming.output_cycle));
      end
      void'(tracker.expected.pop_front());
      tracker.withdraw(upcoming);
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
      fab_edge_ns = $realtime;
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
    tracker.start(record_config());
  endtask

  // Keep the configuration of a RUN = 1 write and return its index
  function automatic int record_config();
    armed_config_t active;
    active.shift1 = reg_shift1;
    active.shift2 = reg_shift2;
    active.threshold = reg_threshold;
    active.weights = weight_mirror;
    config_log.push_back(active);
    return config_log.size() - 1;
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

  // Write the slot length given with +slot_length before the run's first RUN. The reset value has
  // been checked by then.
  task automatic set_run_slot_length();
    base_slot_length = slot_length_reset;
    if (slot_length_option == 0) begin
      return;
    end
    note($sformatf("SLOT_LENGTH %0d for every slot of the run that does not set its own", slot_length_option));
    base_slot_length = slot_length_option;
    write_slot_length(base_slot_length);
    check_configuration("SLOT_LENGTH of the run");
    new_tracker(base_slot_length);
  endtask

  // Write the run's slot length again after a fab reset has returned the register to its reset value
  task automatic restore_slot_length();
    if (reg_slot_length != base_slot_length) begin
      write_slot_length(base_slot_length);
    end
    if (tracker.slot_length != reg_slot_length) begin
      new_tracker(reg_slot_length);
    end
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
    check_reset_state("reset");
  endtask

  // Wait for the core, read the build facts and check the reset values
  task automatic check_reset_state(string what);
    logic [31:0] build;
    wait_status(STATUS_READY | STATUS_RUNNING | STATUS_IDLE, STATUS_READY | STATUS_IDLE, 200, what);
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
    int loads[4];
    int chain[$];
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

    // Walk events whose links all fall on the first or the last engine, each after a 48-node chain
    // that leaves the merge unit's round count far past 1, so that the merge unit must read the
    // second edge word of that engine right after the first edge
    walks.delete();
    chain.delete();
    for (int k = 0; k < 48; k++) begin
      chain.push_back((k < 47) ? 1 : 0);
    end
    for (int k = 0; k < 4; k++) begin
      if (k % 2 == 0) begin
        walks.push_back(stimulus::walk_event(random, chain));
      end else begin
        walks.push_back(stimulus::one_engine_walk(random, num_engines, (k == 1) ? 0 : num_engines - 1, 24));
      end
      if (walks[k].size() == 0 || !stimulus::walk_links_hold(walks[k], ring_words)) begin
        fail($sformatf("walk event %0d of the one-engine stream does not link as meant", k));
      end
    end
    foreach (walks[k]) begin
      stimulus::engine_loads(walks[k], ring_words, 0, 0, 0, num_engines, loads);
      note($sformatf("one-engine stream, event %0d: links on the engines %0d %0d %0d %0d", k, loads[0], loads[1],
                     loads[2], loads[3]));
      if (k % 2 == 1 && loads[(k == 1) ? 0 : num_engines - 1] != loads[0] + loads[1] + loads[2] + loads[3]) begin
        fail($sformatf("one-engine walk event %0d links pairs of other engines", k));
      end
    end
    arm_core();
    cycle = core_cycle + 40;
    stop_cycle = plan_stream(cycle, 0, walks, PLACE_SPREAD);
    wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, walks.size() - 1) + 150);
    stop_core();
    wait_drained("one-engine walk events");
    check_counters("counters after the one-engine walk events");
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

    // Accept every pair of the last event, so that each engine fills its whole share
    events.push_back(stimulus::all_pairs_event(ring_words));
    result = stimulus::reference_result(events[events.size() - 1], ring_words, 0, 0, 0, num_engines);
    stimulus::engine_loads(events[events.size() - 1], ring_words, 0, 0, 0, num_engines, loads);
    note($sformatf("every pair accepted: %0d accepted pairs, engine loads %0d %0d %0d %0d, %0d engine and %0d merge drops",
                   result.accepted_edges, loads[0], loads[1], loads[2], loads[3], result.engine_edge_drops,
                   result.merge_edge_drops));
    check_engine_share(result, loads);

    load_weights(ring_words, '{40, 41});
    write_slot_length(slot_length_min);
    new_tracker(slot_length_min);
    note($sformatf("full merges at SLOT_LENGTH %0d", slot_length_min));
    arm_core();
    cycle = core_cycle + 40;
    stop_cycle = plan_stream(cycle, 0, events, PLACE_SPREAD);
    wait_until_cycle(stop_cycle - slot_cycles(reg_slot_length, events.size() - 1) + 150);
    stop_core();
    wait_drained("full merges at the minimum slot length");
    check_unreachable_engine_drops("engine edge drops after the full merges");
    check_counters("counters after the full merges");
  endtask

  // Check that an event accepting every pair gives each engine exactly its share, and that the
  // reference drops the accepted pairs past the 512th of an engine
  function automatic void check_engine_share(event_result result, int loads[4]);
    int share;
    int spill;
    share = engine_pair_share(num_engines);
    spill = 0;
    for (int engine = 0; engine < num_engines; engine++) begin
      if (loads[engine] != share) begin
        fail($sformatf("every-pair input gives engine %0d %0d accepted pairs, expected %0d", engine, loads[engine], share));
      end
      spill += (loads[engine] > ENGINE_EDGE_LIMIT) ? loads[engine] - ENGINE_EDGE_LIMIT : 0;
    end
    if (result.engine_edge_drops != spill) begin
      fail($sformatf("reference drops %0d edges in the engines, expected %0d", result.engine_edge_drops, spill));
    end
    if (result.accepted_edges != MAX_PAIRS || result.merge_edge_drops != MAX_PAIRS - spill - MERGE_LIMIT) begin
      fail($sformatf("every-pair input gives %0d accepted pairs and %0d merge drops", result.accepted_edges,
                     result.merge_edge_drops));
    end
  endfunction

  // Read ENGINE_EDGE_DROPS where no engine share exceeds the edge memory. The register must then
  // read 0 in every bit, and the reference must expect 0 as well.
  task automatic check_unreachable_engine_drops(string what);
    if (engine_drops_possible(num_engines)) begin
      note($sformatf("%s: an engine takes up to %0d pairs, so ENGINE_EDGE_DROPS can count", what,
                     engine_pair_share(num_engines)));
      return;
    end
    if (engine_drops_seen != 0) begin
      fail($sformatf("%s: the reference expects %0d with no engine above %0d pairs", what, engine_drops_seen,
                     engine_pair_share(num_engines)));
    end
    write_register(REG_COUNTER_SNAPSHOT, 32'h1, 0, what);
    check_register(REG_ENGINE_EDGE_DROPS, 32'h0, what);
    note($sformatf("%s: ENGINE_EDGE_DROPS reads 0 with no engine above %0d of its %0d edges, %0d merge drops",
                   what, engine_pair_share(num_engines), ENGINE_EDGE_LIMIT, merge_drops_seen));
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

    // Re-phases in traffic: early and late in turn, then three in a row in each direction
    rephase_stream("early and late re-phases in turn", '{0, -1, 0, 1, 0, -1, 0, 1, 0, 0});
    rephase_stream("three early and three late re-phases in a row", '{0, -1, -1, -1, 0, 1, 1, 1, 0, 0});
    early_after_short();
    slips_while_draining();
  endtask

  // Plan events as an upstream whose node_sof slips against the block: slip -1 sends the next
  // node_sof in the last cycle of slot k, +1 one cycle after the end of slot k, and 0 on time. The
  // block follows each slip, so every slot lasts its scheduled length plus the slip, and the slot
  // after a short one is long and the slot after a long one short.
  function automatic void plan_slips(longint start, node_list_t events[$], int slips[$], output longint starts[$]);
    longint cycle;
    int scheduled;
    int length;
    starts.delete();
    cycle = start;
    scheduled = slot_cycles(reg_slot_length, 0);
    foreach (events[k]) begin
      if (slips[k] < 0 && scheduled != slot_cycles(reg_slot_length, 1) ||
          slips[k] > 0 && scheduled != slot_cycles(reg_slot_length, 0) || reg_slot_length % 2 == 0 && slips[k] != 0) begin
        fail($sformatf("bench slips slot %0d of %0d cycles by %0d at SLOT_LENGTH %0d", k, scheduled, slips[k],
                       reg_slot_length));
      end
      length = scheduled + slips[k];
      starts.push_back(cycle);
      plan_event(cycle, length, events[k], PLACE_TAIL);
      cycle += length;
      scheduled = (length == slot_cycles(reg_slot_length, 0)) ? slot_cycles(reg_slot_length, 1)
                                                                : slot_cycles(reg_slot_length, 0);
    end
  endfunction

  // Check every event's latency: 2 x SLOT_LENGTH cycles, one less for the event whose S1 slot an
  // early re-phase shortened and one more for the event whose S1 slot a late re-phase lengthened
  function automatic void check_slip_latency(longint starts[$], int slips[$], string what);
    string text;
    int expected;
    text = "";
    foreach (starts[k]) begin
      expected = 2 * reg_slot_length + ((k + 1 < slips.size()) ? slips[k + 1] : 0);
      if (!output_latency.exists(starts[k])) begin
        fail($sformatf("%s: event of node_sof cycle %0d never left", what, starts[k]));
      end
      if (output_latency[starts[k]] != expected) begin
        fail($sformatf("%s: event %0d (node_sof cycle %0d) left after %0d cycles, expected %0d", what, k, starts[k],
                       output_latency[starts[k]], expected));
      end
      text = {text, $sformatf(" %0d", output_latency[starts[k]])};
    end
    note($sformatf("%s: latencies%s", what, text));
  endfunction

  // Check that the model followed the slips of a stream as the bench meant them
  function automatic void check_model_path(int early, int late, int sync_errors, int early_before, int late_before,
                                           int sync_before, string what);
    if (tracker.early_rephases - early_before != early || tracker.late_rephases - late_before != late ||
        tracker.sync_errors - sync_before != sync_errors) begin
      fail($sformatf("%s: the model saw %0d early and %0d late re-phases and %0d sync errors, the bench meant %0d, %0d and %0d",
                     what, tracker.early_rephases - early_before, tracker.late_rephases - late_before,
                     tracker.sync_errors - sync_before, early, late, sync_errors));
    end
  endfunction

  // Full events at an odd slot length from an upstream that slips, RUN cleared in the last one
  task automatic rephase_stream(string what, int slips[$]);
    node_list_t events[$];
    longint starts[$];
    int early;
    int late;
    int early_before;
    int late_before;
    int sync_before;
    early = 0;
    late = 0;
    foreach (slips[k]) begin
      events.push_back(stimulus::shower_event(random, 48));
      early += (slips[k] < 0);
      late += (slips[k] > 0);
    end
    note($sformatf("%s at SLOT_LENGTH %0d: %0d early and %0d late", what, reg_slot_length, early, late));
    arm_core();
    early_before = tracker.early_rephases;
    late_before = tracker.late_rephases;
    sync_before = tracker.sync_errors;
    plan_slips(core_cycle + 40, events, slips, starts);
    wait_until_cycle(starts[starts.size() - 1] + 150);
    stop_core();
    wait_drained(what);
    check_model_path(early, late, 0, early_before, late_before, sync_before, what);
    check_counters($sformatf("counters after %s", what));
    check_slip_latency(starts, slips, what);
  endtask

  // A node_sof in the last cycle of a short slot is a sync error, and the slot start after it an
  // empty event. That empty slot is long but starts after the wait cycle, so a node_sof in its last
  // cycle is a sync error too, followed by another empty event. The upstream is on time after that.
  task automatic early_after_short();
    node_list_t first;
    node_list_t middle;
    node_list_t early_event;
    node_list_t last;
    longint starts[$];
    longint cycle;
    int early_before;
    int late_before;
    int sync_before;
    string what;
    what = "early node_sof after a short slot";
    first = stimulus::shower_event(random, 30);
    middle = stimulus::shower_event(random, 20);
    early_event = stimulus::shower_event(random, 48);
    last = stimulus::shower_event(random, 24);
    note($sformatf("%s, then an early node_sof at the end of the empty slot after the wait cycle", what));
    arm_core();
    early_before = tracker.early_rephases;
    late_before = tracker.late_rephases;
    sync_before = tracker.sync_errors;

    // Slot 0, short, and a node_sof with a word in its last cycle
    cycle = core_cycle + 40;
    starts.push_back(cycle);
    plan_event(cycle, slot_cycles(reg_slot_length, 0), first, PLACE_DENSE);
    cycle += slot_cycles(reg_slot_length, 0);
    plan_sof(cycle - 1, 1, middle[0]);
    for (int k = 1; k < middle.size(); k++) begin
      plan_word(cycle + 2 * k, middle[k]);
    end

    // Slot 1, long and empty, and a node_sof with a full event from its last cycle
    cycle += slot_cycles(reg_slot_length, 1);
    plan_event(cycle - 1, slot_cycles(reg_slot_length, 1), early_event, PLACE_TAIL);

    // Slot 2, short and empty, and an on-time event in slot 3
    cycle += slot_cycles(reg_slot_length, 0);
    starts.push_back(cycle);
    plan_event(cycle, slot_cycles(reg_slot_length, 1), last, PLACE_SPREAD);
    wait_until_cycle(cycle + 150);
    stop_core();
    wait_drained(what);
    check_model_path(0, 0, 4, early_before, late_before, sync_before, what);
    check_counters($sformatf("counters after the %s", what));
    if (output_latency[starts[0]] != 2 * reg_slot_length || output_latency[starts[1]] != 2 * reg_slot_length) begin
      fail($sformatf("%s: events left after %0d and %0d cycles, expected %0d", what, output_latency[starts[0]],
                     output_latency[starts[1]], 2 * reg_slot_length));
    end
  endtask

  // RUN cleared in a long slot whose last cycle brings an early node_sof, which the core ignores
  // with its word, then in a short slot followed by a late one
  task automatic slips_while_draining();
    node_list_t events[$];
    node_list_t next;
    longint cycle;
    int early_before;
    int late_before;
    int sync_before;
    int slots_before;
    int taken_before;
    string what;

    what = "early node_sof while the core drains";
    note(what);
    arm_core();
    early_before = tracker.early_rephases;
    late_before = tracker.late_rephases;
    sync_before = tracker.sync_errors;
    slots_before = output_slots;
    taken_before = taken_slots;
    events.push_back(stimulus::shower_event(random, 40));
    events.push_back(stimulus::shower_event(random, 30));
    cycle = plan_stream(core_cycle + 40, 0, events, PLACE_DENSE);
    next = stimulus::shower_event(random, 24);
    plan_event(cycle - 1, slot_cycles(reg_slot_length, 0), next, PLACE_TAIL);
    wait_until_cycle(cycle - slot_cycles(reg_slot_length, 1) + 150);
    stop_core();
    wait_drained(what);
    check_model_path(0, 0, 0, early_before, late_before, sync_before, what);
    check_counters($sformatf("counters after an %s", what));
    if (output_slots - slots_before != 2 || taken_slots - taken_before != 2) begin
      fail($sformatf("%s: %0d slots left, %0d of them events, expected the 2 events before the stop", what,
                     output_slots - slots_before, taken_slots - taken_before));
    end

    what = "late node_sof while the core drains";
    note(what);
    arm_core();
    early_before = tracker.early_rephases;
    late_before = tracker.late_rephases;
    sync_before = tracker.sync_errors;
    events.delete();
    for (int k = 0; k < 3; k++) begin
      events.push_back(stimulus::shower_event(random, 30));
    end
    cycle = plan_stream(core_cycle + 40, 0, events, PLACE_SPREAD);
    plan_event(cycle + 1, slot_cycles(reg_slot_length, 0), stimulus::shower_event(random, 24), PLACE_DENSE);
    wait_until_cycle(cycle - slot_cycles(reg_slot_length, 2) + 150);
    stop_core();
    wait_drained(what);
    check_model_path(0, 0, 0, early_before, late_before, sync_before, what);
    check_counters($sformatf("counters after a %s", what));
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
    tracker.start(record_config());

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
    tracker.start(record_config());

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
    logic [31:0] mask;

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
    // Keep bit 10 where the complement of every bit would fall below SLOT_LENGTH_MIN (two engines)
    mask = ((slot_length_min | 1) ^ 'h7FF) >= slot_length_min ? 32'h0000_07FF : 32'h0000_03FF;
    read_after_write(REG_SLOT_LENGTH, 32'(slot_length_min | 1), mask);
    reg_slot_length = 32'(slot_length_min | 1) ^ mask;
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
    write_slot_length(base_slot_length);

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
    tracker.start(record_config());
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
    tracker.start(record_config());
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
    restore_slot_length();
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
  // Run: fab reset near the core's copy of the configuration

  // Sweep of the reset's effective edge against the copy, in core_clk cycles
  localparam real SWEEP_LOW = -4.0;
  localparam real SWEEP_HIGH = 4.0;
  localparam real SWEEP_STEP = 0.5;

  // node_sof train around the copy, in core_clk cycles
  localparam int TRAIN_BEFORE = 8;
  localparam int TRAIN_AFTER = 10;

  // Configuration written before each RUN = 1 of the race runs
  int race_shift1 = 0;
  int race_shift2 = 0;
  int race_threshold = 0;
  int race_length = 0;
  real race_offsets[$];

  // Edge times from the last edge seen, as both clocks run at fixed periods
  function automatic real core_edge_time(longint cycle);
    return core_edge_ns + real'(cycle - core_cycle) * period_ns;
  endfunction

  function automatic real fab_edge_time(longint cycle);
    return fab_edge_ns + real'(cycle - fab_cycle) * fab_period_ns;
  endfunction

  // Core cycle that begins at the first core_clk edge after a time
  function automatic longint core_edge_after(real time_ns);
    longint cycle;
    cycle = core_cycle + longint'($rtoi($floor((time_ns - core_edge_ns) / period_ns)));
    while (core_edge_time(cycle) <= time_ns) begin
      cycle++;
    end
    while (core_edge_time(cycle - 1) > time_ns) begin
      cycle--;
    end
    return cycle;
  endfunction

  // Stop just after a core or fab edge, without racing the processes that count the edges
  task automatic wait_core_edge(longint cycle);
    if (core_cycle > cycle) begin
      fail($sformatf("bench is late for core cycle %0d", cycle));
    end
    while (core_cycle < cycle) begin
      @(posedge core_clk);
      #(period_ns * 0.05);
    end
  endtask

  task automatic wait_fab_edge(longint cycle);
    if (fab_cycle > cycle) begin
      fail($sformatf("bench is late for fab cycle %0d", cycle));
    end
    while (fab_cycle < cycle) begin
      @(posedge fab_clk);
      #(fab_period_ns * 0.05);
    end
  endtask

  // Pick the delay of a start that puts a fab_clk edge nearest to the target offset from the copy,
  // which comes copy_after cycles after the start. Each cycle of delay moves the copy by one core
  // cycle against fab_clk edges 4.0296 core cycles apart, so 140 delays reach every offset within
  // about 0.015 cycles.
  function automatic void aim_reset(longint earliest, longint copy_after, real target, output longint start,
                                    output longint reset_edge);
    real best;
    real goal;
    real offset;
    longint copy;
    longint edge_index;
    best = 1.0e9;
    start = earliest;
    reset_edge = 0;
    for (int delay = 0; delay < 140; delay++) begin
      copy = earliest + delay + copy_after;
      goal = core_edge_time(copy) + target * period_ns;
      edge_index = fab_cycle + longint'($rtoi($floor((goal - fab_edge_ns) / fab_period_ns + 0.5)));
      offset = (fab_edge_time(edge_index) - core_edge_time(copy)) / period_ns;
      if ((offset - target) * (offset - target) < best) begin
        best = (offset - target) * (offset - target);
        start = earliest + delay;
        reset_edge = edge_index;
      end
    end
  endfunction

  // Refuse an event that would leave with the same words at the same time on the reset
  // configuration, as the run could not tell the two apart
  function automatic void check_sensitive(node_list_t nodes, string what);
    event_result written;
    event_result cleared;
    written = stimulus::reference_result(nodes, weight_mirror, race_shift1, race_shift2, race_threshold, num_engines);
    cleared = stimulus::reference_result(nodes, weight_mirror, 0, 0, 0, num_engines);
    if (written.words == cleared.words && race_length == slot_length_reset) begin
      fail($sformatf("%s gives the same words and output time on the written and the reset configuration", what));
    end
  endfunction

  // Offer node_sof in every cycle around the copy, each with a word of its own, so that the word of
  // a taken event names its node_sof cycle
  function automatic void plan_train(longint copy);
    node_list_t single;
    race_train.delete();
    for (longint cycle = copy - TRAIN_BEFORE; cycle <= copy + TRAIN_AFTER; cycle++) begin
      race_train[cycle] = make_node(int'(cycle - copy) + 100, 20 + int'(cycle % 17), 30, 2, 3);
      plan_sof(cycle, 1, race_train[cycle]);
      single.delete();
      single.push_back(race_train[cycle]);
      check_sensitive(single, $sformatf("node_sof train word of cycle %0d", cycle));
    end
  endfunction

  // Name the train node_sof whose event is on the pins, and the output times of both configurations
  function automatic string race_detail();
    node_list_t single;
    event_result written;
    longint latency;
    string text;
    if (race_train.size() == 0) begin
      return "";
    end
    foreach (race_train[cycle]) begin
      single.delete();
      single.push_back(race_train[cycle]);
      written = stimulus::reference_result(single, weight_mirror, race_shift1, race_shift2, race_threshold, num_engines);
      if (cluster_data === written.words[0]) begin
        latency = core_cycle - cycle;
        text = $sformatf("; word 0 %s is the event of node_sof cycle %0d, out after %0d cycles,",
                         bench_report::describe_word(cluster_data), cycle, latency);
        return $sformatf("%s where the written SLOT_LENGTH %0d puts word 0 %s at cycle %0d and the reset SLOT_LENGTH %0d at cycle %0d",
                         text, race_length, bench_report::describe_word(written.words[0]), cycle + 2 * race_length,
                         slot_length_reset, cycle + 2 * slot_length_reset);
      end
    end
    return $sformatf("; word 0 %s is no event of the node_sof train", bench_report::describe_word(cluster_data));
  endfunction

  task automatic write_race_configuration();
    write_shifts(race_shift1, race_shift2);
    write_threshold(race_threshold);
    write_slot_length(race_length);
  endtask

  // Drop fab_rst_n a quarter cycle after a fab_clk edge, so that the third edge after it is the
  // effective edge that clears RUN and the configuration, and hold it for six cycles
  task automatic race_fab_reset(string scenario, int point, real target, longint copy, longint reset_edge);
    longint first_edge;
    real offset;
    wait_fab_edge(reset_edge - 3);
    #(fab_period_ns * 0.2);
    fab_reset_low();
    first_edge = core_edge_after(fab_edge_time(reset_edge));
    tracker.lose_run(first_edge - 2 - tracker_base, first_edge + 2 - tracker_base);
    offset = (fab_edge_time(reset_edge) - core_edge_time(copy)) / period_ns;
    race_offsets.push_back(offset);
    race_case = $sformatf("%s, sweep point %0d, target %0.2f, offset %0.3f core cycles (%0.3f ns)", scenario, point,
                          target, offset, offset * period_ns);
    note($sformatf("%s: effective fab_clk edge at %0.3f ns, copy at core cycle %0d (%0.3f ns)", race_case,
                   fab_edge_time(reset_edge), copy, core_edge_time(copy)));
    wait_fab_edge(reset_edge + 3);
    #(fab_period_ns * 0.1);
    fab_rst_n = 1'b1;
  endtask

  // Wait until the race has settled, check the counters and report the outcome. A core that took an
  // event that the model does not expect shows it in EVENTS at once, and the bench then waits for
  // that event's slot, so that the failure names the event, its words and its output time.
  task automatic close_race(string what);
    counter_set_t counts;
    longint last_train;
    longint latest;
    last_train = 0;
    foreach (race_train[cycle]) begin
      last_train = cycle;
    end
    if (core_cycle < last_train + 20) begin
      wait_until_cycle(last_train + 20);
    end
    while (tracker.state != TRACK_IDLE || tracker.expected.size() > 0 || output_word >= 0) begin
      @(posedge core_clk);
    end
    read_counters(counts, what);
    if (counts.events != expected_counters().events) begin
      latest = last_train + 2 * ((race_length > slot_length_reset) ? race_length : slot_length_reset) + 60;
      note($sformatf("EVENTS reads %0d, expected %0d: waiting until cycle %0d for the slot of the extra event",
                     counts.events, expected_counters().events, latest));
      if (core_cycle < latest) begin
        wait_until_cycle(latest);
      end
    end
    wait_drained(what);
    check_counters(what);
    if (race_taken >= 0) begin
      note($sformatf("%s: event of node_sof cycle %0d taken on the written configuration", race_case, race_taken));
    end else begin
      note($sformatf("%s: no event taken", race_case));
    end
    race_case = "";
    race_taken = -1;
    race_train.delete();
  endtask

  // Race at the end of a drain, with RUN already 1 again, where the core copies as it goes idle
  task automatic race_after_drain(int point, real target);
    node_list_t first_event;
    longint start;
    longint reset_edge;
    longint copy;
    int length;
    length = race_length / 2;
    write_race_configuration();
    arm_core("arm before the drain");

    // One event, RUN = 0 in its slot and RUN = 1 while the core drains
    aim_reset(core_cycle + 40, 5 * length + DRAIN_START_CYCLES - COPY_LEAD_CYCLES, target, start, reset_edge);
    first_event = stimulus::shower_event(random, 12);
    check_sensitive(first_event, "event before the drain");
    plan_event(start, length, first_event, PLACE_DENSE);
    copy = start + 5 * length + DRAIN_START_CYCLES - COPY_LEAD_CYCLES;
    plan_train(copy);
    wait_until_cycle(start + 100);
    stop_core();
    wait_until_cycle(start + length + 100);
    write_register(REG_CONTROL, 32'h1, 0, "RUN = 1 while draining");
    tracker.start(record_config());

    race_fab_reset("drain", point, target, copy, reset_edge);
    close_race("drain race");
  endtask

  // Race as the core leaves its reset with RUN = 1 and copies the configuration
  task automatic race_after_core_reset(int point, real target);
    longint first_edge;
    longint reset_edge;
    longint copy;
    int written;
    write_race_configuration();
    arm_core("arm before the core reset");
    written = config_log.size() - 1;

    // Core reset for at least 30 cycles, released so that the copy meets the target
    aim_reset(core_cycle + 30, RESET_START_CYCLES - COPY_LEAD_CYCLES, target, first_edge, reset_edge);
    copy = first_edge + RESET_START_CYCLES - COPY_LEAD_CYCLES;
    plan_train(copy);
    core_reset_low();
    fork
      begin
        wait_core_edge(first_edge - 1);
        #(period_ns * 0.25);
        core_rst_n = 1'b1;
        tracker.leave_core_reset(first_edge - tracker_base, written);
      end
      race_fab_reset("core reset", point, target, copy, reset_edge);
    join
    close_race("core reset race");
  endtask

  task automatic test_fab_race();
    node_list_t sample[$];
    real target;
    int points;
    string only;
    only = "";
    void'($value$plusargs("scenario=%s", only));

    // Weights, and a written configuration apart from the reset one in every field
    for (int k = 0; k < 4; k++) begin
      sample.push_back(stimulus::shower_event(random, 12));
    end
    load_shower_setup(sample, 80);
    race_shift1 = reg_shift1;
    race_shift2 = reg_shift2;
    race_threshold = (reg_threshold == 0) ? 1 : reg_threshold;
    race_length = slot_length_min;
    junk_data = 1;
    new_tracker(race_length);
    note($sformatf("written configuration: SHIFTS %0d and %0d, THRESHOLD %0d, SLOT_LENGTH %0d; reset SLOT_LENGTH %0d",
                   race_shift1, race_shift2, race_threshold, race_length, slot_length_reset));
    points = $rtoi((SWEEP_HIGH - SWEEP_LOW) / SWEEP_STEP) + 1;

    // Sweep each scenario from a reset well before the copy to one well after it
    if (only == "" || only == "drain") begin
      note($sformatf("drain: %0d sweep points from %0.1f to %0.1f core cycles", points, SWEEP_LOW, SWEEP_HIGH));
      for (int point = 0; point < points; point++) begin
        target = SWEEP_LOW + SWEEP_STEP * real'(point);
        race_after_drain(point, target);
      end
      check_sweep("drain");
    end
    if (only == "" || only == "core_reset") begin
      note($sformatf("core reset: %0d sweep points from %0.1f to %0.1f core cycles", points, SWEEP_LOW, SWEEP_HIGH));
      for (int point = 0; point < points; point++) begin
        target = SWEEP_LOW + SWEEP_STEP * real'(point);
        race_after_core_reset(point, target);
      end
      check_sweep("core reset");
    end
  endtask

  // The achieved offsets must cover the window with no gap of a core_clk cycle
  function automatic void check_sweep(string scenario);
    real sorted[$];
    real widest;
    real gap;
    sorted = race_offsets;
    sorted.sort();
    widest = sorted[0] - SWEEP_LOW;
    for (int k = 1; k < sorted.size(); k++) begin
      gap = sorted[k] - sorted[k - 1];
      widest = (gap > widest) ? gap : widest;
    end
    gap = SWEEP_HIGH - sorted[sorted.size() - 1];
    widest = (gap > widest) ? gap : widest;
    note($sformatf("%s: offsets %0.3f to %0.3f core cycles over %0d points, widest gap %0.3f cycles", scenario,
                   sorted[0], sorted[sorted.size() - 1], sorted.size(), widest));
    if (widest >= 1.0) begin
      fail($sformatf("%s: the offsets leave a gap of %0.3f core cycles in the window %0.1f to %0.1f", scenario, widest,
                     SWEEP_LOW, SWEEP_HIGH));
    end
    race_offsets.delete();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Run: power-up with the core released first

  bit watch_controls = 0;
  bit run_written = 0;

  // Control outputs must be known once both resets have acted, and no slot may leave before RUN = 1
  initial begin : core_control_watch
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.8);
      if (watch_controls) begin
        if ($isunknown(cluster_valid) || $isunknown(cluster_first)) begin
          fail($sformatf("cluster_valid %b, cluster_first %b", cluster_valid, cluster_first));
        end
        if (!run_written && (cluster_valid !== 1'b0 || cluster_first !== 1'b0)) begin
          fail("output slot before RUN = 1 was written");
        end
      end
    end
  end

  initial begin : fab_control_watch
    forever begin
      @(posedge fab_clk);
      #(fab_period_ns * 0.8);
      if (watch_controls) begin
        if ($isunknown(hreadyout) || $isunknown(hresp)) begin
          fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
        end
        if (fab_rst_n === 1'b0 && fab_cycle >= fab_reset_fall + 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          fail($sformatf("slave in reset shows hreadyout %b, hresp %b", hreadyout, hresp));
        end
      end
    end
  end

  // Both resets low with both clocks running, core_rst_n released first and fab_rst_n later
  task automatic bring_up_core_first();
    longint released;
    int gap;
    note("both resets low");
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fab_reset_fall = fab_cycle;
    repeat (6) begin
      @(posedge fab_clk);
    end
    watch_controls = 1;

    // Release the core, and offer events that it must ignore while RUN is 0
    wait_core_cycles(1);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    released = core_cycle;
    gap = random.range(4, 12);
    note($sformatf("core_rst_n released, fab_rst_n follows %0d fab_clk cycles later", gap));
    for (longint cycle = released + 1; cycle < released + 4 * gap; cycle += 7) begin
      plan_sof(cycle, 1, make_node(600 + int'(cycle - released), 5, 6, 1, 1));
      plan_word(cycle + 1, make_node(590, 5, 7, 1, 1));
    end
    repeat (gap) begin
      @(posedge fab_clk);
    end
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b1;
    repeat (2) begin
      @(posedge fab_clk);
    end
    ahb_checks_on = 1;
    check_reset_state("power-up");
  endtask

  task automatic test_power_up();
    node_list_t sample[$];
    node_list_t stream[$];
    counter_set_t counts;
    ahb_transfer transfers[$];
    longint first_edge;
    longint cycle;
    int length;
    for (int k = 0; k < 4; k++) begin
      sample.push_back(stimulus::shower_event(random, 40));
    end

    // Events offered while the weights load must be ignored as well
    cycle = core_cycle + 20;
    for (int k = 0; k < 6; k++) begin
      plan_event(cycle, 300, stimulus::shower_event(random, 8), PLACE_DENSE);
      cycle += 400;
    end
    load_shower_setup(sample, 50);
    write_slot_length(slot_length_min);
    new_tracker(slot_length_min);
    length = reg_slot_length / 2;
    if (core_cycle < cycle) begin
      wait_until_cycle(cycle);
    end
    check_register(REG_STATUS, STATUS_READY | STATUS_IDLE, "before RUN = 1");
    read_counters(counts, "before RUN = 1");
    if (counts != '0) begin
      fail($sformatf("counters before RUN = 1: %s", bench_report::describe_counters(counts)));
    end

    // Count core_clk edges from the fab_clk edge that ends the data phase of the RUN = 1 write.
    // A node_sof in the cycle of the fifth edge is ignored, and the event at the seventh is taken.
    note("RUN = 1, node_sof at the fifth and the seventh core_clk edge after the write");
    run_written = 1;
    write_register(REG_CONTROL, 32'h1, 0, "RUN = 1");

    // The write returns a tenth of a fab_clk cycle after the edge that ends its data phase
    first_edge = core_edge_after(fab_edge_ns);
    plan_sof(first_edge + 4, 1, make_node(700, 9, 9, 1, 1));
    tracker.start_from(first_edge + 6 - tracker_base, record_config());
    for (int k = 0; k < 4; k++) begin
      stream.push_back(sample[k]);
    end
    cycle = plan_stream(first_edge + 6, 0, stream, PLACE_SPREAD);

    // READY holds while the core copies the configuration and settles
    for (int k = 0; k < 10; k++) begin
      transfers.push_back(read_transfer(REG_STATUS));
    end
    ahb_run(transfers);
    foreach (transfers[k]) begin
      bench_report::expect_response(transfers[k], 0, "STATUS after RUN = 1");
      if ((transfers[k].data & STATUS_READY) == 0) begin
        fail($sformatf("STATUS read %0d after RUN = 1 gives %08h, without READY", k, transfers[k].data));
      end
    end
    wait_status(STATUS_READY | STATUS_RUNNING, STATUS_READY | STATUS_RUNNING, 400, "armed after power-up");

    // Stop in the last event's slot
    wait_until_cycle(cycle - length + 150);
    stop_core();
    wait_drained("power-up events");
    check_counters("counters after the power-up events");
    if (taken_slots != 4 || output_slots != 4) begin
      fail($sformatf("%0d slots left, %0d of them events, expected the 4 events after RUN = 1", output_slots, taken_slots));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run: edges-dropped flag

  // Pin slot starts and lengths of the stream under test, and MERGE_EDGE_DROPS and
  // ENGINE_EDGE_DROPS read in each slot
  longint flag_starts[$];
  int flag_lengths[$];
  int drop_samples[int];
  int engine_samples[int];

  // Add slots from a start, short first for an odd SLOT_LENGTH unless long_first is set
  function automatic void add_slots(longint start, int count, bit long_first = 0);
    longint cycle;
    cycle = start;
    for (int k = 0; k < count; k++) begin
      flag_starts.push_back(cycle);
      flag_lengths.push_back(slot_cycles(reg_slot_length, k + int'(long_first)));
      cycle += slot_cycles(reg_slot_length, k + int'(long_first));
    end
  endfunction

  function automatic void new_stream(longint start, int count);
    flag_starts.delete();
    flag_lengths.delete();
    drop_samples.delete();
    engine_samples.delete();
    add_slots(start, count);
  endfunction

  // Plan an event with exactly the given number of accepted pairs into a slot of the stream
  function automatic void plan_counted(int slot, int edges, int place = PLACE_SPREAD);
    node_list_t nodes;
    weight_word_t ring_words[64];
    event_result result;
    ring_words = weight_mirror;
    nodes = stimulus::counted_edges_event(random, edges, ring_words);
    result = stimulus::reference_result(nodes, weight_mirror, reg_shift1, reg_shift2, reg_threshold, num_engines);
    if (ring_words[40] !== weight_mirror[40] || ring_words[41] !== weight_mirror[41] || result.accepted_edges != edges) begin
      fail($sformatf("input of slot %0d accepts %0d pairs, expected %0d", slot, result.accepted_edges, edges));
    end
    plan_event(flag_starts[slot], flag_lengths[slot], nodes, place);
  endfunction

  // Plan an event with exactly the given number of accepted pairs on one engine
  function automatic void plan_engine_counted(int slot, int engine, int count);
    node_list_t nodes;
    weight_word_t ring_words[64];
    event_result result;
    int loads[4];
    ring_words = weight_mirror;
    nodes = stimulus::engine_counted_event(random, num_engines, engine, count, ring_words);
    if (nodes.size() == 0 || ring_words[40] !== weight_mirror[40] || ring_words[41] !== weight_mirror[41]) begin
      fail($sformatf("no input of slot %0d puts %0d accepted pairs on engine %0d", slot, count, engine));
    end
    stimulus::engine_loads(nodes, weight_mirror, reg_shift1, reg_shift2, reg_threshold, num_engines, loads);
    result = stimulus::reference_result(nodes, weight_mirror, reg_shift1, reg_shift2, reg_threshold, num_engines);
    if (loads[engine] != count) begin
      fail($sformatf("input of slot %0d puts %0d accepted pairs on engine %0d, expected %0d", slot, loads[engine], engine,
                     count));
    end
    note($sformatf("slot %0d: engine loads %0d %0d %0d %0d, %0d engine and %0d merge drops", slot, loads[0], loads[1],
                   loads[2], loads[3], result.engine_edge_drops, result.merge_edge_drops));
    plan_event(flag_starts[slot], flag_lengths[slot], nodes, PLACE_SPREAD);
  endfunction

  // Snapshot the counters and read MERGE_EDGE_DROPS and ENGINE_EDGE_DROPS
  task automatic read_merge_drops(output int value, output int engine_value, input string what);
    ahb_transfer transfers[$];
    transfers.push_back(write_transfer(REG_COUNTER_SNAPSHOT, 32'h1));
    transfers.push_back(read_transfer(REG_MERGE_EDGE_DROPS));
    transfers.push_back(read_transfer(REG_ENGINE_EDGE_DROPS));
    ahb_run(transfers);
    bench_report::expect_response(transfers[0], 0, what);
    bench_report::expect_response(transfers[1], 0, what);
    bench_report::expect_response(transfers[2], 0, what);
    value = int'(transfers[1].data);
    engine_value = int'(transfers[2].data);
  endtask

  // Read MERGE_EDGE_DROPS 60 cycles into each slot, after the merge unit has counted the drops of
  // the event in S2 and before it counts the next, and clear RUN in the slot given
  task automatic sample_merge_drops(int first, int last, int stop_slot = -1);
    int value;
    int engine_value;
    for (int slot = first; slot <= last; slot++) begin
      wait_until_cycle(flag_starts[slot] + 60);
      read_merge_drops(value, engine_value, $sformatf("MERGE_EDGE_DROPS in slot %0d", slot));
      drop_samples[slot] = value;
      engine_samples[slot] = engine_value;
      if (slot == stop_slot) begin
        wait_until_cycle(flag_starts[slot] + 200);
        stop_core();
      end
    end
  endtask

  // Compare the flag of each event with the rise of MERGE_EDGE_DROPS over its S2 slot, two slots
  // after its own, and the rise with the drops of the model. The engines drop in S1, past the
  // 512th accepted pair of an engine, so ENGINE_EDGE_DROPS rises between the same two readings.
  function automatic void check_flag_steps(int first, int last, string what);
    string flags;
    string steps;
    string engine_steps;
    longint start;
    int step;
    int engine_step;
    flags = "";
    steps = "";
    engine_steps = "";
    for (int slot = first; slot <= last; slot++) begin
      start = flag_starts[slot];
      if (!drop_samples.exists(slot + 1) || !drop_samples.exists(slot + 2) || !output_flags.exists(start)) begin
        fail($sformatf("%s: slot %0d (node_sof cycle %0d) lacks a MERGE_EDGE_DROPS reading or its output slot", what,
                       slot, start));
      end
      step = drop_samples[slot + 2] - drop_samples[slot + 1];
      if (output_flags[start] != (step != 0)) begin
        fail($sformatf("%s: event of node_sof cycle %0d left with flag %0d, but MERGE_EDGE_DROPS rose by %0d in its S2 slot",
                       what, start, output_flags[start], step));
      end
      if (step != output_drops[start]) begin
        fail($sformatf("%s: MERGE_EDGE_DROPS rose by %0d in the S2 slot of the event of node_sof cycle %0d, expected %0d",
                       what, step, start, output_drops[start]));
      end
      engine_step = engine_samples[slot + 2] - engine_samples[slot + 1];
      if (engine_step != output_engine_drops[start]) begin
        fail($sformatf("%s: ENGINE_EDGE_DROPS rose by %0d over the S1 slot of the event of node_sof cycle %0d, expected %0d",
                       what, engine_step, start, output_engine_drops[start]));
      end
      flags = {flags, $sformatf(" %0d", output_flags[start])};
      steps = {steps, $sformatf(" %0d", step)};
      engine_steps = {engine_steps, $sformatf(" %0d", engine_step)};
    end
    note($sformatf("%s: flags%s for merge drops%s and engine drops%s", what, flags, steps, engine_steps));
  endfunction

  task automatic test_edges_dropped();
    weight_word_t ring_words[64];
    node_list_t overflow;
    node_list_t every_pair;
    ahb_transfer transfer;
    node_list_t full_merge;
    longint release_cycle;
    longint first_edge;
    longint cycle;
    int kept;
    int value;
    int latency;
    int sync_before;

    // Load rings 40 and 41, with the shifts and threshold at their reset values of 0
    ring_words = weight_mirror;
    overflow = stimulus::merge_overflow_event(ring_words);
    every_pair = stimulus::all_pairs_event(ring_words);
    note("loading rings 40 and 41");
    load_weights(ring_words, '{40, 41});
    write_shifts(0, 0);
    write_threshold(0);
    junk_data = 1;

    // Send the limit, one-bit drop counts, and an empty event, a missing, a late and a stray
    // node_sof after dropping events. Slot 11 would drop, but its stray node_sof leaves it 20 nodes.
    // The core drains from slot 13 and ignores its event.
    note("384 and 385 edges, one-bit drop counts, and an empty, a missing, a late and a stray node_sof after drops");
    arm_core();
    new_stream(core_cycle + 40, 15);
    plan_counted(0, MERGE_LIMIT);
    plan_counted(1, MERGE_LIMIT + 1);
    plan_counted(2, 200);
    plan_counted(3, MERGE_LIMIT + 2);
    plan_counted(4, MERGE_LIMIT + 4);
    plan_sof(flag_starts[5]);
    plan_counted(6, MERGE_LIMIT + 8);
    plan_word(flag_starts[7] + 3, make_node(100, 10, 10, 1, 1));
    plan_word(flag_starts[7] + 90, make_node(200, 11, 10, 1, 1));
    plan_counted(8, MERGE_LIMIT + 16);
    plan_sof(flag_starts[9] + 1, 1, make_node(320, 40, 40, 4, 4));
    plan_word(flag_starts[9] + 2, make_node(321, 40, 41, 4, 4));
    if (reg_slot_length % 2 == 1) begin

      // Follow the late node_sof after the short slot 8, which an odd slot length re-phases
      flag_starts[9]++;
    end
    plan_counted(10, MERGE_LIMIT + 32);
    plan_counted(11, MAX_PAIRS, PLACE_DENSE);
    plan_sof(flag_starts[11] + 20);
    plan_counted(12, MERGE_LIMIT + 128);
    plan_counted(13, MERGE_LIMIT + 512);
    sample_merge_drops(1, 14, 12);
    wait_drained("flag stream");
    check_flag_steps(0, 12, "flag stream");
    check_counters("counters after the flag stream");

    // Restart after a dropping event, then reset the core while a dropping event leaves, with two
    // more dropping events in flight
    note("restart after a dropping event, then a core reset in traffic");
    arm_core();
    new_stream(core_cycle + 40, 7);
    plan_counted(0, 300);
    plan_counted(1, MERGE_LIMIT + 256);
    plan_counted(2, MERGE_LIMIT + 512);
    plan_counted(3, MAX_PAIRS);
    plan_counted(4, 150);
    plan_counted(5, MERGE_LIMIT + 64);
    sample_merge_drops(1, 4);
    wait_until_cycle(flag_starts[5] + 20);
    if (output_word < 10) begin
      fail("bench expected an output slot on the pins");
    end
    check_flag_steps(0, 1, "before the core reset");
    kept = drop_samples[4];
    core_reset_low();

    // Release on a core_clk edge, so that the upstream's next node_sof is the first that the core
    // can take, and read MERGE_EDGE_DROPS in the first fab_clk cycle after it
    release_cycle = flag_starts[6] - RESET_START_CYCLES - 1;
    first_edge = release_cycle + 1;
    new_stream(flag_starts[6], 5);
    plan_counted(0, MERGE_LIMIT + 1);
    plan_event(flag_starts[1], flag_lengths[1], overflow, PLACE_SPREAD);
    plan_counted(2, 100);
    wait_core_edge(release_cycle);
    #(period_ns * 0.25);
    core_rst_n = 1'b1;
    tracker.leave_core_reset(first_edge - tracker_base, config_log.size() - 1);
    read_register(REG_MERGE_EDGE_DROPS, value, 0, "MERGE_EDGE_DROPS in the first cycle after the core reset");
    if (value != kept) begin
      fail($sformatf("MERGE_EDGE_DROPS reads %0d in the first cycle after the core reset, expected the kept %0d", value,
                     kept));
    end
    sample_merge_drops(1, 4, 2);
    wait_drained("core reset");
    check_flag_steps(0, 2, "after the core reset");
    check_counters("counters after the core reset");

    // Reset the fab side after a dropping event, with a read in the first cycle after it. The core
    // drains from slot 4 and ignores its event.
    note("fab reset in traffic after a dropping event");
    arm_core();
    new_stream(core_cycle + 40, 6);
    plan_event(flag_starts[0], flag_lengths[0], every_pair, PLACE_SPREAD);
    plan_counted(1, MERGE_LIMIT);
    plan_counted(2, MERGE_LIMIT + 1);
    plan_counted(3, 100);
    plan_counted(4, MERGE_LIMIT + 256);
    sample_merge_drops(1, 3);
    wait_until_cycle(flag_starts[3] + 120);
    @(posedge fab_clk);
    #(fab_period_ns * 0.25);
    fab_reset_low();
    tracker.stop_at_next_slot();
    repeat (4) begin
      @(posedge fab_clk);
    end
    transfer = read_transfer(REG_MERGE_EDGE_DROPS);
    release_fab_reset_with(transfer, 0);
    bench_report::expect_response(transfer, 0, "MERGE_EDGE_DROPS in the first cycle after the fab reset");
    if (transfer.waits < 1 || transfer.data !== 32'h0) begin
      fail($sformatf("MERGE_EDGE_DROPS reads %08h after %0d wait states in the first cycle after the fab reset",
                     transfer.data, transfer.waits));
    end
    sample_merge_drops(4, 5);
    wait_drained("fab reset");
    check_flag_steps(0, 3, "fab reset");
    check_counters("counters after the fab reset");

    // Fill one engine with 511, 512 and 513 accepted pairs, and accept every pair of an event,
    // where an engine can be given more pairs than its edge memory holds
    if (engine_drops_possible(num_engines)) begin
      restore_slot_length();
      note($sformatf("511, 512 and 513 accepted pairs on one engine and every pair of an event at SLOT_LENGTH %0d",
                     reg_slot_length));
      arm_core();
      new_stream(core_cycle + 40, 8);
      plan_engine_counted(0, 0, ENGINE_EDGE_LIMIT - 1);
      plan_engine_counted(1, 0, ENGINE_EDGE_LIMIT);
      plan_engine_counted(2, 0, ENGINE_EDGE_LIMIT + 1);
      plan_event(flag_starts[3], flag_lengths[3], every_pair, PLACE_SPREAD);
      plan_engine_counted(4, num_engines - 1, ENGINE_EDGE_LIMIT + 1);
      plan_counted(5, 200);
      sample_merge_drops(1, 7, 5);
      wait_drained("engine fill");
      check_flag_steps(0, 5, "engine fill");
      check_counters("counters after the engine fill");
    end else begin
      note($sformatf("no engine fill case: an engine takes at most %0d pairs of an event with %0d engines",
                     engine_pair_share(num_engines), num_engines));
    end

    // Re-phase late after slot 4 and early at the end of slot 6 at an odd slot length. The word
    // at the nominal start of slot 5 is the 49th of slot 4 and a node drop, and slot 6 ends with a
    // word in its last cycle, the one before the early node_sof.
    write_slot_length(slot_length_min | 1);
    new_tracker(reg_slot_length);
    note($sformatf("late and early re-phase among dropping events at SLOT_LENGTH %0d", reg_slot_length));
    arm_core();
    new_stream(core_cycle + 40, 5);
    cycle = flag_starts[4] + flag_lengths[4];
    plan_word(cycle, make_node(400, 40, 5, 1, 1));
    add_slots(cycle + 1, 2);
    flag_lengths[6]--;
    add_slots(flag_starts[6] + flag_lengths[6], 5, 1);
    plan_counted(0, MERGE_LIMIT + 64);
    plan_counted(1, 200);
    plan_counted(2, MERGE_LIMIT + 256);
    plan_counted(3, MERGE_LIMIT);
    plan_counted(4, MAX_PAIRS);
    plan_counted(5, 300);
    plan_counted(6, MERGE_LIMIT + 512, PLACE_TAIL);
    plan_counted(7, 100);
    plan_counted(8, MERGE_LIMIT + 1);
    plan_counted(9, 150);
    sample_merge_drops(1, 11, 9);
    wait_drained("re-phase");
    check_flag_steps(0, 9, "re-phase");
    check_counters("counters after the re-phase");

    // The late re-phase lengthened the S1 slot of event 3 and the early one shortened that of event 5
    for (int slot = 0; slot <= 9; slot++) begin
      latency = 2 * reg_slot_length + ((slot == 3) ? 1 : 0) - ((slot == 5) ? 1 : 0);
      if (output_latency[flag_starts[slot]] != latency) begin
        fail($sformatf("re-phase: event of slot %0d left after %0d cycles, expected %0d", slot,
                       output_latency[flag_starts[slot]], latency));
      end
    end

    // An empty event after a short slot, and a node_sof in the last cycle of that empty long slot,
    // which starts after the wait cycle: a sync error, then another empty event. The event of slot
    // 1, a full merge whose last edge is the only link of its nodes, is in S2 and the event of
    // slot 2, whose only accepted pair is the last one issued, is in S1 during the empty long slot.
    full_merge = stimulus::full_merge_event(num_engines, ring_words);
    if (full_merge.size() == 0 || ring_words[40] !== weight_mirror[40]) begin
      fail("no full merge input on the rings of the counted events");
    end
    note($sformatf("early node_sof at the end of an empty slot after the wait cycle at SLOT_LENGTH %0d", reg_slot_length));
    arm_core();
    sync_before = tracker.sync_errors;
    new_stream(core_cycle + 40, 3);
    add_slots(flag_starts[2] + flag_lengths[2], 6, 1);
    plan_counted(0, 100);
    plan_event(flag_starts[1], flag_lengths[1], full_merge, PLACE_SPREAD);
    plan_counted(2, 1, PLACE_TAIL);
    plan_sof(flag_starts[4] - 1, 1, make_node(410, 41, 7, 2, 2));
    plan_word(flag_starts[4] + 3, make_node(411, 41, 8, 2, 2));
    plan_counted(5, MERGE_LIMIT + 1, PLACE_TAIL);
    plan_counted(6, 100);
    sample_merge_drops(1, 8, 6);
    wait_drained("early node_sof after an empty event");
    check_flag_steps(0, 6, "early node_sof after an empty event");
    check_counters("counters after the early node_sof after an empty event");
    if (tracker.sync_errors - sync_before != 3) begin
      fail($sformatf("early node_sof after an empty event: the model counted %0d sync errors, the bench meant 3",
                     tracker.sync_errors - sync_before));
    end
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
    void'($value$plusargs("slot_length=%d", slot_length_option));
    case (test_name)
      "workload": watchdog_us = 40.0;
      "small": watchdog_us = 60.0;
      "overflow": watchdog_us = 50.0;
      "arithmetic": watchdog_us = 80.0;
      "sync": watchdog_us = 150.0;
      "run_control": watchdog_us = 60.0;
      "registers": watchdog_us = 80.0;
      "core_reset": watchdog_us = 60.0;
      "fab_reset": watchdog_us = 60.0;
      "fab_race": watchdog_us = 250.0;
      "power_up": watchdog_us = 40.0;
      "edges_dropped": watchdog_us = 120.0;
      default: watchdog_us = 1.0;
    endcase
    bench_report::test_name = test_name;
    random = new(seed);
    carried = '{default: 0};
    for (int ring = 0; ring < 64; ring++) begin
      weight_mirror[ring] = 'x;
    end
    note($sformatf("seed %0d, core_clk period %0.3f ns, fab_clk period %0.3f ns", seed, period_ns, fab_period_ns));
    if (test_name == "power_up") begin
      bring_up_core_first();
    end else begin
      bring_up();
    end
    set_run_slot_length();
    ready_to_test = 1;
    if (!(test_name inside {"workload", "small", "overflow", "arithmetic", "sync", "run_control", "registers",
                            "core_reset", "fab_reset", "fab_race", "power_up", "edges_dropped"})) begin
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

  initial begin : run_fab_race
    wait (ready_to_test);
    if (test_name == "fab_race") begin
      test_fab_race();
      finish_run();
    end
  end

  initial begin : run_power_up
    wait (ready_to_test);
    if (test_name == "power_up") begin
      test_power_up();
      finish_run();
    end
  end

  initial begin : run_edges_dropped
    wait (ready_to_test);
    if (test_name == "edges_dropped") begin
      test_edges_dropped();
      finish_run();
    end
  end

endmodule
