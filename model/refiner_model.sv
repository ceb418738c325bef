// Cluster refiner reference model
package refiner_model;

  typedef logic [27:0] node_t;
  typedef logic [255:0] weight_word_t;
  typedef logic [31:0] cluster_word_t;

  // event limits
  localparam int MAX_NODES = 48;
  localparam int MAX_ENGINES = 4;
  localparam int MERGE_LIMIT = 384;
  localparam int ENGINE_EDGE_LIMIT = 512;
  localparam int ET_SUM_LIMIT = 4095;
  localparam int COUNTER_LIMIT = 65535;
  localparam int MAX_PAIRS = MAX_NODES * (MAX_NODES - 1) / 2;

  // Starts of the core, in pin cycles of core_clk. The first node_sof that the core can take comes
  // two cycles plus the SETTLE cycles after the pin slot start that ends a drain, and as many after
  // the first core_clk edge after core_rst_n rises. The copy of the configuration is two cycles
  // before that node_sof, as the core arms four cycles after the copy and the slot timer sees
  // node_sof two cycles after the pin.
  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_START_CYCLES = 2 + SETTLE_CYCLES;
  localparam int RESET_START_CYCLES = 2 + SETTLE_CYCLES;
  localparam int COPY_LEAD_CYCLES = 2;

  typedef int feature_t[6];

  typedef struct {
    int i;
    int j;
  } edge_t;

  // node word fields
  function automatic int node_et(node_t node);
    return int'(node[9:0]);
  endfunction

  function automatic int node_eta(node_t node);
    return int'(node[15:10]);
  endfunction

  function automatic int node_phi(node_t node);
    return int'(node[21:16]);
  endfunction

  function automatic int node_shape(node_t node);
    return int'(node[24:22]);
  endfunction

  function automatic int node_time(node_t node);
    return int'(node[27:25]);
  endfunction

  function automatic node_t make_node(int et, int eta, int phi, int shape, int time_code);
    node_t node;
    node[9:0] = et[9:0];
    node[15:10] = eta[5:0];
    node[21:16] = phi[5:0];
    node[24:22] = shape[2:0];
    node[27:25] = time_code[2:0];
    return node;
  endfunction

  // signed 8-bit fields of a weight word
  function automatic int signed8(logic [7:0] field);
    byte value;
    value = field;
    return int'(value);
  endfunction

  function automatic int weight_layer1(weight_word_t weights, int hidden, int feature);
    return signed8(weights[8 * (6 * hidden + feature) +: 8]);
  endfunction

  function automatic int weight_layer2(weight_word_t weights, int hidden);
    return signed8(weights[192 + 8 * hidden +: 8]);
  endfunction

  function automatic int bias_layer1(weight_word_t weights, int hidden);
    return signed8(weights[224 + 8 * hidden +: 8]);
  endfunction

  // Packs one ring's weight set. Values are taken modulo 256 as two's complement bytes.
  function automatic weight_word_t make_weight_word(int layer1[4][6], int layer2[4], int bias[4]);
    weight_word_t weights;
    weights = '0;
    for (int h = 0; h < 4; h++) begin
      for (int f = 0; f < 6; f++) begin
        weights[8 * (6 * h + f) +: 8] = layer1[h][f][7:0];
      end
      weights[192 + 8 * h +: 8] = layer2[h][7:0];
      weights[224 + 8 * h +: 8] = bias[h][7:0];
    end
    return weights;
  endfunction

  // edge features
  function automatic feature_t pair_features(node_t node_i, node_t node_j);
    feature_t feature;
    int et_i;
    int et_j;
    et_i = node_et(node_i) >> 2;
    et_j = node_et(node_j) >> 2;
    feature[0] = node_eta(node_i) - node_eta(node_j);
    feature[1] = node_phi(node_i) - node_phi(node_j);
    feature[2] = (et_i > 127) ? 127 : et_i;
    feature[3] = (et_j > 127) ? 127 : et_j;
    feature[4] = node_time(node_i) - node_time(node_j);
    feature[5] = (node_shape(node_i) < node_shape(node_j)) ? node_shape(node_i) : node_shape(node_j);
    return feature;
  endfunction

  // requantization
  function automatic int sat8(int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic int round_constant(int shift);
    return (shift > 0) ? (1 << (shift - 1)) : 0;
  endfunction

  // Shifts are 4-bit register fields, so only the low four bits of the argument are used.
  function automatic int requantize(int sum, int shift);
    int amount;
    amount = shift & 15;
    return sat8((sum + round_constant(amount)) >>> amount);
  endfunction

  // 6-4-1 network of one pair
  function automatic int network_output(node_t node_i, node_t node_j, weight_word_t weights, int shift1, int shift2);
    feature_t feature;
    int accumulator;
    int hidden;
    int sum;
    feature = pair_features(node_i, node_j);
    sum = 0;
    for (int h = 0; h < 4; h++) begin

      // Sum layer 1 exactly
      accumulator = bias_layer1(weights, h);
      for (int f = 0; f < 6; f++) begin
        accumulator += weight_layer1(weights, h, f) * feature[f];
      end

      // Requantize and apply the ReLU
      hidden = requantize(accumulator, shift1);
      if (hidden < 0) begin
        hidden = 0;
      end

      // Sum layer 2 exactly
      sum += weight_layer2(weights, h) * hidden;
    end
    return requantize(sum, shift2);
  endfunction

  // The threshold is a signed 8-bit register, so only the low eight bits of the argument are used.
  function automatic bit pair_accepted(node_t node_i, node_t node_j, weight_word_t weights, int shift1, int shift2, int threshold);
    return network_output(node_i, node_j, weights, shift1, shift2) >= signed8(threshold[7:0]);
  endfunction

  // cluster word fields
  function automatic cluster_word_t make_cluster_word(int et_sum, int eta, int phi, int count);
    cluster_word_t word;
    word[11:0] = et_sum[11:0];
    word[17:12] = eta[5:0];
    word[23:18] = phi[5:0];
    word[29:24] = count[5:0];
    word[31:30] = 2'b00;
    return word;
  endfunction

  // Most pairs of one engine in an event
  function automatic int engine_pair_share(int num_engines);
    return (MAX_PAIRS + num_engines - 1) / num_engines;
  endfunction

  // Engine share above its edge memory
  function automatic bit engine_drops_possible(int num_engines);
    return engine_pair_share(num_engines) > ENGINE_EDGE_LIMIT;
  endfunction

  function automatic int saturate16(longint count);
    return (count > longint'(COUNTER_LIMIT)) ? COUNTER_LIMIT : int'(count);
  endfunction

  class event_result;
    cluster_word_t words[48];
    int labels[48];
    int accepted_edges;
    int engine_edge_drops;
    int merge_edge_drops;
    int issue_cycles;
    bit edges_dropped;
  endclass

  // One event from its node list to its cluster words. Nodes past the 48th are ignored.
  function automatic event_result refine_event(node_t nodes[$], weight_word_t weights[64], int shift1, int shift2, int threshold, int num_engines);
    event_result result;
    edge_t engine_edges[MAX_ENGINES][$];
    edge_t merge_edges[$];
    edge_t pair;
    int n;
    int pairs;
    int engine;
    int longest;
    int label_i;
    int label_j;
    int low;
    int et_sum;
    int count;

    if (num_engines < 1 || num_engines > MAX_ENGINES) begin
      $fatal(1, "refiner_model: num_engines %0d is outside 1 to %0d", num_engines, MAX_ENGINES);
    end
    result = new();
    n = (nodes.size() > MAX_NODES) ? MAX_NODES : nodes.size();

    // Score every pair in row order and give pair p to engine p mod NUM_ENGINES
    pairs = 0;
    for (int i = 0; i < n; i++) begin
      for (int j = i + 1; j < n; j++) begin
        engine = pairs % num_engines;
        if (pair_accepted(nodes[i], nodes[j], weights[node_eta(nodes[i])], shift1, shift2, threshold)) begin
          result.accepted_edges++;
          pair.i = i;
          pair.j = j;
          if (engine_edges[engine].size() < ENGINE_EDGE_LIMIT) begin
            engine_edges[engine].push_back(pair);
          end else begin
            result.engine_edge_drops++;
          end
        end
        pairs++;
      end
    end
    result.issue_cycles = (pairs + num_engines - 1) / num_engines;

    // Read the edges in rounds over the engines, each round taking edge r of every engine that has one
    longest = 0;
    for (int k = 0; k < num_engines; k++) begin
      if (engine_edges[k].size() > longest) begin
        longest = engine_edges[k].size();
      end
    end
    for (int rank = 0; rank < longest; rank++) begin
      for (int k = 0; k < num_engines; k++) begin
        if (rank < engine_edges[k].size()) begin
          if (merge_edges.size() < MERGE_LIMIT) begin
            merge_edges.push_back(engine_edges[k][rank]);
          end else begin
            result.merge_edge_drops++;
          end
        end
      end
    end

    // Join the labels of each merged edge to the lower one
    for (int k = 0; k < MAX_NODES; k++) begin
      result.labels[k] = k;
    end
    foreach (merge_edges[e]) begin
      label_i = result.labels[merge_edges[e].i];
      label_j = result.labels[merge_edges[e].j];
      low = (label_i < label_j) ? label_i : label_j;
      for (int k = 0; k < MAX_NODES; k++) begin
        if (result.labels[k] == label_i || result.labels[k] == label_j) begin
          result.labels[k] = low;
        end
      end
    end

    // Form one word per seed node
    for (int w = 0; w < MAX_NODES; w++) begin
      result.words[w] = '0;
      if (w < n && result.labels[w] == w) begin
        et_sum = 0;
        count = 0;
        for (int k = 0; k < n; k++) begin
          if (result.labels[k] == w) begin
            et_sum += node_et(nodes[k]);
            count++;
          end
        end
        if (et_sum > ET_SUM_LIMIT) begin
          et_sum = ET_SUM_LIMIT;
        end
        result.words[w] = make_cluster_word(et_sum, node_eta(nodes[w]), node_phi(nodes[w]), count);
      end
    end

    // Flag word 0 when the engines kept more edges than the merge unit takes. The flag comes from the
    // count of accepted edges and not from the drop count, so that it also checks the drop logic.
    result.edges_dropped = (result.accepted_edges - result.engine_edge_drops > MERGE_LIMIT);
    result.words[0][31] = result.edges_dropped;
    return result;
  endfunction

  // Expected event at the pins. The output cycle is final once output_known is 1, from the start
  // of the event's S3 slot on, because a re-phase at the end of S0, S1 or S2 can still move it.
  // The event is computed on the configuration that the fab registers held when the RUN = 1 of its
  // start was written, never on one that a fab reset left. An optional event is one that the core
  // may or may not take, because a fab reset cleared RUN near its node_sof.
  class expected_event;
    longint sof_cycle;
    bit taken;
    node_t nodes[$];
    longint output_cycle;
    bit output_known;
    int age;
    int configuration;
    bit optional;
    int later_sync_errors;
  endclass

  typedef enum int {
    TRACK_IDLE,
    TRACK_SETTLE,
    TRACK_ARMED,
    TRACK_RUNNING,
    TRACK_DRAINING
  } track_state_t;

  // Pin-level slot timing and node intake. Every cycle number is a pin cycle of core_clk.
  class slot_tracker;
    int slot_length;
    int num_engines;
    int events;
    int sync_errors;
    int node_drops;
    int early_rephases;
    int late_rephases;
    longint cycle;
    bit core_active;
    track_state_t state;
    expected_event expected[$];
    int configuration;

    // slot timer
    protected longint next_start;
    protected int slot_nominal;
    protected bit slot_short;
    protected bit after_wait;
    protected int drain_slots;

    // pending requests and decisions
    protected bit stop_requested;
    protected bit start_requested;
    protected bit decision_pending;
    protected bit pending_valid;
    protected node_t pending_data;
    protected int start_configuration;
    protected int settle_left;

    // RUN cleared by a fab reset, until RUN = 1 is written again
    protected bit run_lost;
    protected longint run_lost_from;
    protected longint run_lost_by;

    // event in S0 and events in S1 to S3
    protected expected_event loading;
    protected bit dropping;
    protected expected_event in_flight[$];

    function new(int half_cycles, int engines);
      slot_length = half_cycles;
      num_engines = engines;
      reset();
      cycle = 0;
      configuration = -1;
      start_configuration = -1;
      run_lost = 0;
    endfunction

    // Core reset: the state, the counters and every event not yet on the output are lost.
    function void reset();
      expected_event kept[$];
      foreach (expected[k]) begin
        if (expected[k].output_known && expected[k].output_cycle < cycle) begin
          kept.push_back(expected[k]);
        end
      end
      expected = kept;
      in_flight.delete();
      loading = null;
      state = TRACK_IDLE;
      core_active = 0;
      events = 0;
      sync_errors = 0;
      node_drops = 0;
      early_rephases = 0;
      late_rephases = 0;
      stop_requested = 0;
      start_requested = 0;
      decision_pending = 0;
      dropping = 0;
      settle_left = 0;
    endfunction

    function int short_length();
      return slot_length / 2;
    endfunction

    function int long_length();
      return (slot_length + 1) / 2;
    endfunction

    // A start during a drain waits for the end of the drain, as RUN is not seen until the core is idle.
    // From idle the core arms at once, so call it only once STATUS shows RUNNING.
    function void start(int written_configuration);
      start_configuration = written_configuration;
      run_lost = 0;
      case (state)
        TRACK_IDLE: begin
          state = TRACK_ARMED;
          configuration = start_configuration;
        end
        TRACK_DRAINING: start_requested = 1;
        TRACK_RUNNING: start_requested = stop_requested;
        default: ;
      endcase
    endfunction

    // RUN = 1 written to an idle core: a node_sof before the cycle ahead of first_cycle is ignored,
    // and one from first_cycle on is taken. The cycle between is free, so give it no node_sof.
    function void start_from(longint first_cycle, int written_configuration);
      start_configuration = written_configuration;
      run_lost = 0;
      if (state == TRACK_IDLE) begin
        settle(int'(first_cycle - cycle));
      end
    endfunction

    // The core leaves its reset with the RUN = 1 last written, unless a fab reset has cleared it
    // since. first_edge is the cycle that begins at the first core_clk edge after core_rst_n rises.
    function void leave_core_reset(longint first_edge, int written_configuration);
      start_configuration = written_configuration;
      if (!run_lost || cycle <= run_lost_by) begin
        settle(int'(first_edge + RESET_START_CYCLES - cycle));
      end
    endfunction

    // A fab reset clears RUN, and the core sees RUN = 0 in one of the pin cycles from first to last.
    // A running core stops at the next slot start. A start, under way or still to come from a core
    // reset, may take one event whose node_sof comes by last, optional from first on, and none after.
    function void lose_run(longint first, longint last);
      if (state == TRACK_RUNNING) begin
        stop_requested = 1;
      end
      run_lost = 1;
      run_lost_from = first;
      run_lost_by = last;
    endfunction

    // Undo the counts of an optional event that did not leave
    function void withdraw(expected_event dropped);
      events--;
      sync_errors -= dropped.later_sync_errors;
    endfunction

    protected function void settle(int cycles);
      configuration = start_configuration;
      if (cycles <= 0) begin
        state = TRACK_ARMED;
      end else begin
        state = TRACK_SETTLE;
        settle_left = cycles;
      end
    endfunction

    // A stop applies to the first slot start at or after the next stepped cycle.
    function void stop_at_next_slot();
      case (state)
        TRACK_ARMED: state = TRACK_IDLE;
        TRACK_RUNNING: stop_requested = 1;
        default: ;
      endcase
      start_requested = 0;
    endfunction

    // Move the events in flight on by one stage and project their output cycles. Word 0 leaves at
    // the nominal end of S3, and a re-phase swaps the lengths of every later slot. A late re-phase
    // that lengthens S1 therefore delays word 0 by one cycle, an early one that shortens S1 brings
    // it one cycle forward, and one at the end of S0, S2 or S3 leaves it where it was.
    protected function void begin_slot(longint start_cycle, bit is_short);
      expected_event remaining[$];
      longint projected;
      int length;
      bit projected_short;
      slot_short = is_short;
      after_wait = 0;
      slot_nominal = is_short ? short_length() : long_length();
      next_start = start_cycle + longint'(slot_nominal);
      dropping = 0;
      foreach (in_flight[k]) begin
        in_flight[k].age++;
        projected = start_cycle;
        projected_short = is_short;
        for (int stage = in_flight[k].age; stage <= 3; stage++) begin
          length = projected_short ? short_length() : long_length();
          projected += longint'(length);
          projected_short = !projected_short;
        end
        in_flight[k].output_cycle = projected;
        if (in_flight[k].age == 3) begin
          in_flight[k].output_known = 1;
        end else begin
          remaining.push_back(in_flight[k]);
        end
      end
      in_flight = remaining;
    endfunction

    // Close the S0 slot of the loading event
    protected function void finish_loading();
      if (loading != null) begin
        loading.age = 0;
        expected.push_back(loading);
        in_flight.push_back(loading);
        loading = null;
      end
    endfunction

    protected function void open_event(longint start_cycle, bit taken);
      loading = new();
      loading.sof_cycle = start_cycle;
      loading.taken = taken;
      loading.configuration = configuration;
      loading.optional = 0;
      loading.later_sync_errors = 0;
      loading.output_known = 0;
      loading.output_cycle = start_cycle + 2 * slot_length;
      if (taken) begin
        events++;
      end
    endfunction

    protected function void take_word(bit valid, node_t data);
      if (!valid || loading == null || !loading.taken || dropping) begin
        return;
      end
      if (loading.nodes.size() < MAX_NODES) begin
        loading.nodes.push_back(data);
      end else begin
        node_drops++;
      end
    endfunction

    protected function void step_running(bit sof, bit valid, node_t data);

      // Settle a slot start that waited one cycle for a late node_sof
      if (decision_pending) begin
        decision_pending = 0;
        if (sof) begin
          late_rephases++;
          take_word(pending_valid, pending_data);
          finish_loading();
          begin_slot(cycle, 1);
          open_event(cycle, 1);
          take_word(valid, data);
        end else begin
          sync_errors++;
          finish_loading();
          begin_slot(cycle - 1, 0);
          open_event(cycle - 1, 0);
          after_wait = 1;
        end
        return;
      end

      // Start the next slot
      if (cycle == next_start) begin
        if (stop_requested) begin
          stop_requested = 0;
          finish_loading();
          begin_slot(cycle, !slot_short);
          state = TRACK_DRAINING;
          core_active = 0;
          drain_slots = 0;
        end else if (sof) begin
          finish_loading();
          begin_slot(cycle, !slot_short);
          open_event(cycle, 1);
          take_word(valid, data);
        end else if (slot_length % 2 == 1 && slot_short) begin
          decision_pending = 1;
          pending_valid = valid;
          pending_data = data;
        end else begin
          sync_errors++;
          finish_loading();
          begin_slot(cycle, !slot_short);
          open_event(cycle, 0);
        end
        return;
      end

      // Start early on a node_sof in the last cycle of a long slot at an odd length. The slot ends
      // as a short one and the next is long. While the drain is pending that node_sof is ignored,
      // as an on-time one is, with no sync error, and its word, the first of the next event, is
      // dropped. The empty long slot after a wait cycle starts a cycle late inside the block and is
      // never ended early, so there the node_sof is a sync error.
      if (sof && cycle == next_start - 1 && slot_length % 2 == 1 && !slot_short && !after_wait) begin
        if (stop_requested) begin
          dropping = 1;
          return;
        end
        early_rephases++;
        finish_loading();
        begin_slot(cycle, 0);
        open_event(cycle, 1);
        take_word(valid, data);
        return;
      end

      // Drop a stray node_sof and the words after it in this slot
      if (sof) begin
        sync_errors++;
        if (loading != null && loading.optional) begin
          loading.later_sync_errors++;
        end
        dropping = 1;
        return;
      end
      take_word(valid, data);
    endfunction

    // Keep the slot timer running until the output slot of the last event has ended
    protected function void step_draining();
      if (cycle != next_start) begin
        return;
      end
      begin_slot(cycle, !slot_short);
      drain_slots++;
      if (drain_slots == 4) begin
        if (start_requested) begin
          settle(DRAIN_START_CYCLES - 1);
        end else begin
          state = TRACK_IDLE;
        end
        start_requested = 0;
      end
    endfunction

    // First node_sof of a start. Once a fab reset has cleared RUN the core stops at the next slot
    // start, and the event is optional from the first cycle in which the core may see RUN = 0.
    protected function void take_first(bit valid, node_t data);
      state = TRACK_RUNNING;
      core_active = 1;
      begin_slot(cycle, 1);
      open_event(cycle, 1);
      if (run_lost) begin
        loading.optional = (cycle >= run_lost_from);
        stop_requested = 1;
      end
      take_word(valid, data);
    endfunction

    function void step(bit sof, bit valid, node_t data);

      // Drop a start once the core has certainly seen RUN = 0
      if (run_lost && cycle > run_lost_by) begin
        start_requested = 0;
        if (state == TRACK_SETTLE || state == TRACK_ARMED) begin
          state = TRACK_IDLE;
        end
      end

      case (state)
        TRACK_SETTLE: begin
          settle_left--;
          if (settle_left == 0) begin
            state = TRACK_ARMED;
          end
        end
        TRACK_ARMED: begin
          if (sof) begin
            take_first(valid, data);
          end
        end
        TRACK_RUNNING: step_running(sof, valid, data);
        TRACK_DRAINING: step_draining();
        default: ;
      endcase
      cycle++;
    endfunction

  endclass

endpackage
