// Cluster refiner test stimulus
package refiner_stimulus;
  import refiner_model::*;

  typedef node_t node_list_t[$];
  typedef weight_word_t weight_table_t[64];

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SHIFTS = 12'h008;
  localparam logic [11:0] REG_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_SLOT_LENGTH = 12'h010;
  localparam logic [11:0] REG_WEIGHT_COMMIT = 12'h014;
  localparam logic [11:0] REG_WEIGHT_READ = 12'h018;
  localparam logic [11:0] REG_COUNTER_SNAPSHOT = 12'h01C;
  localparam logic [11:0] REG_EVENTS = 12'h020;
  localparam logic [11:0] REG_SYNC_ERRORS = 12'h024;
  localparam logic [11:0] REG_NODE_DROPS = 12'h028;
  localparam logic [11:0] REG_ENGINE_EDGE_DROPS = 12'h02C;
  localparam logic [11:0] REG_MERGE_EDGE_DROPS = 12'h030;
  localparam logic [11:0] REG_ISSUE_CYCLES = 12'h034;
  localparam logic [11:0] REG_BUILD = 12'h038;
  localparam logic [11:0] REG_WEIGHT_DATA = 12'h100;



  // Seeded generator, the same in every simulator
  class random_source;
    protected longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Uniform integer from low to high inclusive
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int pick(int choices[$]);
      return choices[range(0, choices.size() - 1)];
    endfunction
  endclass

  // AHB-Lite transfer and its outcome
  class ahb_transfer;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    logic [31:0] data;
    bit          error;
    bit          done;
    bit          aborted;
    int          waits;

    function new(bit write, logic [11:0] address, logic [31:0] data = 0);
      this.write = write;
      this.address = address;
      this.data = data;
      size = 3'd2;
      trans = 2'b10;
      select = 1;
      error = 0;
      done = 0;
      aborted = 0;
      waits = 0;
    endfunction
  endclass

  // Transfers that the master runs back to back
  class ahb_batch;
    ahb_transfer transfers[$];
    bit          done;

    function new();
      done = 0;
    endfunction
  endclass

  // Counters as read or expected
  typedef struct packed {
    int events;
    int sync_errors;
    int node_drops;
    int engine_drops;
    int merge_drops;
    int issue_cycles;
  } counter_set_t;

  // Messages and response checks, kept out of line
  class bench_report;
    static string test_name = "";
    static longint core_cycle = 0;

    // Report and stop on the first mismatch
    static function void fail(string reason);
      $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, reason, core_cycle);
      $error("%s", reason);
      $finish;
    endfunction

    static function string register_name(logic [11:0] address);
      case (address)
        REG_CONTROL: return "CONTROL";
        REG_STATUS: return "STATUS";
        REG_SHIFTS: return "SHIFTS";
        REG_THRESHOLD: return "THRESHOLD";
        REG_SLOT_LENGTH: return "SLOT_LENGTH";
        REG_WEIGHT_COMMIT: return "WEIGHT_COMMIT";
        REG_WEIGHT_READ: return "WEIGHT_READ";
        REG_COUNTER_SNAPSHOT: return "COUNTER_SNAPSHOT";
        REG_EVENTS: return "EVENTS";
        REG_SYNC_ERRORS: return "SYNC_ERRORS";
        REG_NODE_DROPS: return "NODE_DROPS";
        REG_ENGINE_EDGE_DROPS: return "ENGINE_EDGE_DROPS";
        REG_MERGE_EDGE_DROPS: return "MERGE_EDGE_DROPS";
        REG_ISSUE_CYCLES: return "ISSUE_CYCLES";
        REG_BUILD: return "BUILD";
        default: begin
          if (address >= REG_WEIGHT_DATA && address < REG_WEIGHT_DATA + 32 && address[1:0] == 0) begin
            return $sformatf("WEIGHT_DATA[%0d]", (address - REG_WEIGHT_DATA) / 4);
          end
          return $sformatf("0x%03h", address);
        end
      endcase
    endfunction

    static function string response_name(bit error);
      string name;
      name = error ? "ERROR" : "OKAY";
      return name;
    endfunction

    static function void expect_response(ahb_transfer transfer, bit expect_error, string what);
      string access;
      access = transfer.write ? "write" : "read";
      if (transfer.aborted || !transfer.done) begin
        fail($sformatf("%s: %s of %s did not complete", what, access, register_name(transfer.address)));
      end
      if (transfer.error != expect_error) begin
        fail($sformatf("%s: %s of %s got %s, expected %s", what, access, register_name(transfer.address),
                       response_name(transfer.error), response_name(expect_error)));
      end
    endfunction

    static function string describe_word(logic [31:0] word);
      return $sformatf("%08h (count %0d, eta %0d, phi %0d, E_T sum %0d)", word, word[31:24], word[17:12],
                       word[23:18], word[11:0]);
    endfunction

    static function string describe_counters(counter_set_t counts);
      string text;
      text = $sformatf("events %0d, sync errors %0d, node drops %0d", counts.events, counts.sync_errors,
                       counts.node_drops);
      return $sformatf("%s, engine edge drops %0d, merge edge drops %0d, issue cycles %0d", text,
                       counts.engine_drops, counts.merge_drops, counts.issue_cycles);
    endfunction
  endclass

  // Stimulus generators and reference queries, kept out of line
  class stimulus;

    static function int clip(int value, int low, int high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    // Pair index of (i, j) in row order
    static function int pair_index(int n, int i, int j);
      return i * (n - 1) - (i * (i - 1)) / 2 + (j - i - 1);
    endfunction

    // Showers of proto-clusters, sorted by falling E_T
    static function node_list_t shower_event(random_source random, int count);
      node_list_t nodes;
      int showers;
      int centre_eta[10];
      int centre_phi[10];
      int centre_time[10];
      int energies[$];
      int raw;
      int shower;
      showers = random.range(4, 9);
      for (int s = 0; s < showers; s++) begin
        centre_eta[s] = random.range(5, 58);
        centre_phi[s] = random.range(5, 58);
        centre_time[s] = random.range(1, 6);
      end

      // Draw falling energies, most of them low
      for (int k = 0; k < count; k++) begin
        raw = random.range(0, 1023);
        energies.push_back(8 + (raw * raw) / 1100);
      end
      energies.rsort();

      for (int k = 0; k < count; k++) begin
        shower = random.range(0, showers - 1);
        nodes.push_back(make_node(energies[k],
                                  clip(centre_eta[shower] + random.range(-2, 2) + random.range(-1, 1), 0, 63),
                                  clip(centre_phi[shower] + random.range(-2, 2) + random.range(-1, 1), 0, 63),
                                  random.range(0, 7),
                                  clip(centre_time[shower] + random.range(-1, 1), 0, 7)));
      end
      return nodes;
    endfunction

    // Ring weights that score nearby pairs high, with per-ring noise
    static function weight_word_t shower_weights(random_source random, int ring);
      int layer1[4][6];
      int layer2[4];
      int bias[4];
      int scale;
      scale = 6 + ring % 5;
      for (int h = 0; h < 4; h++) begin
        for (int f = 0; f < 6; f++) begin
          layer1[h][f] = 0;
        end
      end
      layer1[0][0] = scale;
      layer1[1][0] = -scale;
      layer1[2][1] = scale;
      layer1[3][1] = -scale;
      for (int h = 0; h < 4; h++) begin
        layer1[h][2] = random.range(-1, 1);
        layer1[h][3] = random.range(-1, 1);
        layer1[h][4] = ((h % 2 == 0) ? 1 : -1) * random.range(0, 3);
        layer1[h][5] = random.range(-1, 1);
        bias[h] = random.range(-8, 0);
        layer2[h] = -random.range(12, 20);
      end
      return make_weight_word(layer1, layer2, bias);
    endfunction

    // Accept exactly when phi_i - phi_j equals offset, and optionally only when E_T,j >> 2 is at least 100
    static function weight_word_t bump_weights(int offset, bit energy_gate);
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
      layer1[0][1] = 1;
      bias[0] = -offset;
      layer1[1][1] = -1;
      bias[1] = offset;
      layer2[0] = -1;
      layer2[1] = -1;
      if (energy_gate) begin
        layer1[2][3] = -1;
        bias[2] = 100;
        layer2[2] = -1;
      end
      return make_weight_word(layer1, layer2, bias);
    endfunction

    // Weight word of a given style for the arithmetic run
    static function weight_word_t extreme_weights(random_source random, int style);
      int layer1[4][6];
      int layer2[4];
      int bias[4];
      int extremes[$] = '{-128, -127, -64, -1, 0, 1, 63, 126, 127};
      for (int h = 0; h < 4; h++) begin
        for (int f = 0; f < 6; f++) begin
          case (style)
            0: layer1[h][f] = random.range(-128, 127);
            1: layer1[h][f] = -128;
            2: layer1[h][f] = random.pick(extremes);
            default: layer1[h][f] = random.range(-4, 4);
          endcase
        end
        case (style)
          0: begin
            layer2[h] = random.range(-128, 127);
            bias[h] = random.range(-128, 127);
          end
          1: begin
            layer2[h] = random.chance(50) ? -128 : 127;
            bias[h] = random.range(-128, 127);
          end
          2: begin
            layer2[h] = random.pick(extremes);
            bias[h] = random.pick(extremes);
          end
          default: begin
            layer2[h] = random.range(-5, 5);
            bias[h] = random.range(-3, 3);
          end
        endcase
      end
      return make_weight_word(layer1, layer2, bias);
    endfunction

    // Nodes at the ends of every feature range
    static function node_list_t extreme_event(random_source random, int count, int rings[$]);
      node_list_t nodes;
      int energies[$] = '{0, 3, 4, 507, 508, 511, 512, 1020, 1023};
      int edges[$] = '{0, 1, 62, 63};
      int codes[$] = '{0, 7};
      int et;
      int phi;
      int shape;
      int time_code;
      for (int k = 0; k < count; k++) begin
        et = random.chance(70) ? random.pick(energies) : random.range(0, 1023);
        phi = random.chance(70) ? random.pick(edges) : random.range(0, 63);
        shape = random.chance(60) ? random.pick(codes) : random.range(0, 7);
        time_code = random.chance(60) ? random.pick(codes) : random.range(0, 7);
        nodes.push_back(make_node(et, random.pick(rings), phi, shape, time_code));
      end
      return nodes;
    endfunction

    // Count of network outputs at or above each threshold over every pair of the events
    static function void output_histogram(node_list_t events[$], weight_table_t weights, int shift1, int shift2,
                                             output int histogram[256], output int pairs);
      int out;
      pairs = 0;
      for (int v = 0; v < 256; v++) begin
        histogram[v] = 0;
      end
      foreach (events[e]) begin
        for (int i = 0; i < events[e].size(); i++) begin
          for (int j = i + 1; j < events[e].size(); j++) begin
            out = network_output(events[e][i], events[e][j], weights[node_eta(events[e][i])], shift1, shift2);
            histogram[out + 128]++;
            pairs++;
          end
        end
      end
    endfunction

    // Highest threshold that accepts at least the given share of pairs, in per mille
    static function int tune_threshold(node_list_t events[$], weight_table_t weights, int shift1, int shift2,
                                          int per_mille);
      int histogram[256];
      int pairs;
      int accepted;
      output_histogram(events, weights, shift1, shift2, histogram, pairs);
      accepted = 0;
      for (int t = 127; t >= -128; t--) begin
        accepted += histogram[t + 128];
        if (accepted * 1000 >= per_mille * pairs) begin
          return t;
        end
      end
      return -128;
    endfunction

    // Count the arithmetic corners that the pairs of the events reach: a hidden value above 127 or
    // below -128 before saturation, an output above 127 or below -128, a sum that sits exactly
    // half way between two steps of its shift, and an output equal to the threshold
    static function void arithmetic_corners(node_list_t events[$], weight_table_t weights, int shift1, int shift2,
                                            int threshold, ref int corners[6]);
      feature_t feature;
      weight_word_t word;
      int accumulator;
      int quantized;
      int hidden;
      int sum;
      foreach (events[e]) begin
        for (int i = 0; i < events[e].size(); i++) begin
          for (int j = i + 1; j < events[e].size(); j++) begin
            feature = pair_features(events[e][i], events[e][j]);
            word = weights[node_eta(events[e][i])];
            sum = 0;
            for (int h = 0; h < 4; h++) begin
              accumulator = bias_layer1(word, h);
              for (int f = 0; f < 6; f++) begin
                accumulator += weight_layer1(word, h, f) * feature[f];
              end
              quantized = (accumulator + round_constant(shift1)) >>> shift1;
              corners[0] += (quantized > 127);
              corners[1] += (quantized < -128);
              corners[4] += (shift1 > 0 && (accumulator & ((1 << shift1) - 1)) == (1 << (shift1 - 1)));
              hidden = sat8(quantized);
              sum += weight_layer2(word, h) * ((hidden < 0) ? 0 : hidden);
            end
            quantized = (sum + round_constant(shift2)) >>> shift2;
            corners[2] += (quantized > 127);
            corners[3] += (quantized < -128);
            corners[4] += (shift2 > 0 && (sum & ((1 << shift2) - 1)) == (1 << (shift2 - 1)));
            corners[5] += (sat8(quantized) == threshold);
          end
        end
      end
    endfunction

    // Accepted share of pairs, in per mille
    static function int accepted_per_mille(node_list_t events[$], weight_table_t weights, int shift1, int shift2,
                                              int threshold);
      int histogram[256];
      int pairs;
      int accepted;
      output_histogram(events, weights, shift1, shift2, histogram, pairs);
      accepted = 0;
      for (int t = 127; t >= threshold; t--) begin
        accepted += histogram[t + 128];
      end
      return (pairs == 0) ? 0 : (accepted * 1000) / pairs;
    endfunction

    // Engine of every accepted pair, counted per engine
    static function void engine_loads(node_list_t nodes, weight_table_t weights, int shift1, int shift2,
                                         int threshold, int num_engines, output int loads[4]);
      int n;
      n = nodes.size();
      for (int k = 0; k < 4; k++) begin
        loads[k] = 0;
      end
      for (int i = 0; i < n; i++) begin
        for (int j = i + 1; j < n; j++) begin
          if (pair_accepted(nodes[i], nodes[j], weights[node_eta(nodes[i])], shift1, shift2, threshold)) begin
            loads[pair_index(n, i, j) % num_engines]++;
          end
        end
      end
    endfunction

    // 48 nodes whose accepted pairs all fall on one engine. Rows of the first nodes take only
    // high-E_T partners, so the pairs among the last late_count nodes sit at the end of that
    // engine's list and alone join those nodes.
    static function node_list_t one_engine_event(int num_engines, int engine, int late_count,
                                                 ref weight_table_t weights);
      node_list_t nodes;
      int n;
      int row_start;
      int partner;
      int offset;
      bit late;
      n = 48;
      for (int k = 0; k < n; k++) begin
        row_start = pair_index(n, k, k + 1);
        partner = ((engine - row_start + k + 1) % num_engines + num_engines) % num_engines;
        offset = (k % num_engines) - partner;
        late = (k >= n - late_count);
        nodes.push_back(make_node(late ? 120 - k : 900 - k, (late ? 34 : 24) + offset, 10 + (k % num_engines),
                                  k % 8, (k / 8) % 8));
      end
      for (int offset_value = -3; offset_value <= 3; offset_value++) begin
        weights[24 + offset_value] = bump_weights(offset_value, 1);
        weights[34 + offset_value] = bump_weights(offset_value, 0);
      end
      return nodes;
    endfunction

    // Accepted pairs whose first node is at or after the given node
    static function int accepted_from(node_list_t nodes, weight_table_t weights, int shift1, int shift2, int threshold,
                                      int first);
      int count;
      count = 0;
      for (int i = first; i < nodes.size(); i++) begin
        for (int j = i + 1; j < nodes.size(); j++) begin
          if (pair_accepted(nodes[i], nodes[j], weights[node_eta(nodes[i])], shift1, shift2, threshold)) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // 32 nodes in one phi column and eight pairs in their own columns, all in ring 40. The 496
    // pairs of the column fill the merge unit, so the eight late pairs are dropped.
    static function node_list_t merge_overflow_event(ref weight_table_t weights);
      node_list_t nodes;
      for (int k = 0; k < 32; k++) begin
        nodes.push_back(make_node(1000 - k, 40, 5, k % 8, 3));
      end
      for (int k = 32; k < 48; k++) begin
        nodes.push_back(make_node(200 - k, 40, 20 + 2 * ((k - 32) / 2), k % 8, 4));
      end
      weights[40] = bump_weights(0, 0);
      return nodes;
    endfunction

    // Clusters whose E_T sums land on and just past the 12-bit limit, all in ring 40
    static function node_list_t energy_limit_event();
      node_list_t nodes;
      int sums[4][5] = '{'{1023, 1023, 1023, 1023, 3},
                         '{1023, 1023, 1023, 1023, 4},
                         '{1023, 1023, 1023, 1023, 1023},
                         '{1023, 1022, 1021, 1020, 9}};
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 5; k++) begin
          nodes.push_back(make_node(sums[c][k], 40, 50 + c, c, k));
        end
      end
      return nodes;
    endfunction

    // Reference result of one event, out of line
    static function event_result reference_result(node_t nodes[$], weight_word_t weights[64], int shift1, int shift2,
                                                  int threshold, int num_engines);
      return refiner_model::refine_event(nodes, weights, shift1, shift2, threshold, num_engines);
    endfunction
  endclass


endpackage
