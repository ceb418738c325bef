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
      return $sformatf("%08h (edges dropped %0d, count %0d, eta %0d, phi %0d, E_T sum %0d)", word, word[31],
                       word[29:24], word[17:12], word[23:18], word[11:0]);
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

    // 48 nodes in ring 41, whose word accepts every pair at shifts of 0 and a threshold of 64 or
    // below, so that every engine takes its whole share of the 1,128 pairs
    static function node_list_t all_pairs_event(ref weight_table_t weights);
      node_list_t nodes;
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
      bias[0] = 64;
      layer2[0] = 1;
      weights[41] = make_weight_word(layer1, layer2, bias);
      for (int k = 0; k < 48; k++) begin
        nodes.push_back(make_node(700 - 12 * k, 41, 3 + k, k % 8, (k / 6) % 8));
      end
      return nodes;
    endfunction

    // 48 nodes with exactly the given number of accepted pairs, from 0 to 1,128. Every phi differs,
    // so a node in ring 40 accepts no pair of its row and node k in ring 41 accepts all 47 - k. The
    // rows in ring 41 are drawn at random among the sets whose lengths add up to the count.
    static function node_list_t counted_edges_event(random_source random, int edges, ref weight_table_t weights);
      node_list_t nodes;
      node_list_t held;
      int energies[$];
      int remaining;
      int length;
      bit whole_row;

      // Set rings 40 and 41 as the merge-overflow and every-pair events do
      held = merge_overflow_event(weights);
      held = all_pairs_event(weights);

      for (int k = 0; k < 48; k++) begin
        energies.push_back(random.range(0, 1023));
      end
      energies.rsort();
      remaining = clip(edges, 0, MAX_PAIRS);
      for (int k = 0; k < 48; k++) begin

        // Take the row when the shorter rows cannot make up the rest, else at random if it fits
        length = 47 - k;
        whole_row = (length > 0) && (length <= remaining) &&
                    (remaining > length * (length - 1) / 2 || random.chance(60));
        if (whole_row) begin
          remaining -= length;
        end
        nodes.push_back(make_node(energies[k], whole_row ? 41 : 40, 60 - k, random.range(0, 7), random.range(0, 7)));
      end
      return nodes;
    endfunction

    // 48 nodes whose accepted pairs put exactly the given count on one engine. Every row starts in
    // ring 41 and so accepts all its pairs, and rows are moved to ring 40, longest first, while the
    // engine's count stays at or above the target. An empty list means that no such set was found.
    static function node_list_t engine_counted_event(random_source random, int num_engines, int engine, int count,
                                                     ref weight_table_t weights);
      node_list_t nodes;
      node_list_t held;
      int energies[$];
      bit whole_row[48];
      int share;
      int excess;
      int start;

      // Set rings 40 and 41 as the merge-overflow and every-pair events do
      held = merge_overflow_event(weights);
      held = all_pairs_event(weights);

      // Start from every row and drop rows that the excess can take
      share = 0;
      for (int p = 0; p < MAX_PAIRS; p++) begin
        share += (p % num_engines == engine);
      end
      excess = share - count;
      for (int k = 0; k < 48; k++) begin
        whole_row[k] = 1;
      end
      for (int k = 0; k < 47 && excess > 0; k++) begin
        start = pair_index(48, k, k + 1);
        share = 0;
        for (int p = start; p < start + 47 - k; p++) begin
          share += (p % num_engines == engine);
        end
        if (share <= excess) begin
          whole_row[k] = 0;
          excess -= share;
        end
      end
      if (excess != 0) begin
        return nodes;
      end

      for (int k = 0; k < 48; k++) begin
        energies.push_back(random.range(0, 1023));
      end
      energies.rsort();
      for (int k = 0; k < 48; k++) begin
        nodes.push_back(make_node(energies[k], whole_row[k] ? 41 : 40, 60 - k, random.range(0, 7), random.range(0, 7)));
      end
      return nodes;
    endfunction

    // Last edge that the merge unit takes, in rounds over the engines, and the number it takes
    static function void last_merged_pair(node_list_t nodes, weight_table_t weights, int shift1, int shift2,
                                          int threshold, int num_engines, output int first, output int second,
                                          output int taken);
      edge_t lists[4][$];
      edge_t pair;
      int n;
      int longest;
      n = nodes.size();
      for (int i = 0; i < n; i++) begin
        for (int j = i + 1; j < n; j++) begin
          if (pair_accepted(nodes[i], nodes[j], weights[node_eta(nodes[i])], shift1, shift2, threshold)) begin
            pair.i = i;
            pair.j = j;
            lists[pair_index(n, i, j) % num_engines].push_back(pair);
          end
        end
      end
      longest = 0;
      for (int k = 0; k < num_engines; k++) begin
        longest = (lists[k].size() > longest) ? lists[k].size() : longest;
      end
      first = -1;
      second = -1;
      taken = 0;
      for (int rank = 0; rank < longest; rank++) begin
        for (int k = 0; k < num_engines; k++) begin
          if (rank < lists[k].size() && taken < MERGE_LIMIT) begin
            first = lists[k][rank].i;
            second = lists[k][rank].j;
            taken++;
          end
        end
      end
    endfunction

    // Exactly 384 edges in ring 40, the last of which in merge order is the only link of its two
    // nodes: 28 nodes in one phi column, eight single nodes and six late pairs. The number of
    // single nodes ahead of the column is chosen so that a late pair comes last.
    static function node_list_t full_merge_event(int num_engines, ref weight_table_t weights);
      node_list_t nodes;
      int first;
      int second;
      int taken;
      int phi;
      weights[40] = bump_weights(0, 0);
      for (int ahead = 0; ahead <= 8; ahead++) begin
        nodes.delete();
        for (int k = 0; k < 48; k++) begin
          if (k < ahead || (k >= ahead + 28 && k < 36)) begin
            phi = 40 + 2 * ((k < ahead) ? k : k - 28);
          end else if (k < 36) begin
            phi = 5;
          end else begin
            phi = 20 + 2 * ((k - 36) / 2);
          end
          nodes.push_back(make_node(1000 - 20 * k, 40, phi, k % 8, (k / 8) % 8));
        end
        last_merged_pair(nodes, weights, 0, 0, 0, num_engines, first, second, taken);
        if (taken == MERGE_LIMIT && first >= 36) begin
          return nodes;
        end
      end
      nodes.delete();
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

    // Ring that puts the sum of a pair exactly at the threshold of 0 when E_T,j >> 2 equals the
    // ring's value, or one step below it when below is set. Unit units[0] multiplies E_T,j >> 2 by
    // the weight, units[1] subtracts the value times the weight, units[2] pushes pairs with a lower
    // E_T,j well below, and units[3] gives the step below. The gate weight must be below both the
    // weight and 0.
    static function weight_word_t boundary_weights(int value, int weight, int gate, bit below, int units[4]);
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

      // Multiply E_T,j >> 2 and cancel the product at the ring's value
      layer1[units[0]][3] = 1;
      layer2[units[0]] = weight;
      bias[units[1]] = value;
      layer2[units[1]] = -weight;

      // Reject a partner of lower E_T
      layer1[units[2]][3] = -1;
      bias[units[2]] = value;
      layer2[units[2]] = gate;

      // Step one below the threshold
      bias[units[3]] = 1;
      layer2[units[3]] = below ? -1 : 0;
      return make_weight_word(layer1, layer2, bias);
    endfunction

    // Boundary rings with distinct values, the extreme values and weights first, each ring with its
    // own order of hidden units. A quarter of the rings leave their pair one step below.
    static function void boundary_rings(random_source random, output weight_table_t weights, output int values[64],
                                        output bit below[64]);
      int special_values[10] = '{127, 0, 1, 126, 64, 63, 85, 42, 96, 31};
      int special_weights[10] = '{127, -126, 1, -1, 64, -64, 85, -86, 63, -63};
      int pool[$];
      int units[$];
      int order[4];
      int weight;
      int gate;
      int pick;
      for (int v = 0; v < 128; v++) begin
        if (!(v inside {special_values})) begin
          pool.push_back(v);
        end
      end
      for (int ring = 0; ring < 64; ring++) begin

        // Draw a value and a weight
        if (ring < 10) begin
          values[ring] = special_values[ring];
          weight = special_weights[ring];
        end else begin
          pick = random.range(0, pool.size() - 1);
          values[ring] = pool[pick];
          pool.delete(pick);
          weight = random.range(-126, 126);
          weight = (weight >= 0) ? weight + 1 : weight;
        end
        gate = random.range(-127, ((weight < 0) ? weight : 0) - 1);

        // Shuffle the hidden units
        units = '{0, 1, 2, 3};
        for (int k = 0; k < 4; k++) begin
          pick = random.range(0, units.size() - 1);
          order[k] = units[pick];
          units.delete(pick);
        end
        below[ring] = random.chance(25);
        weights[ring] = boundary_weights(values[ring], weight, gate, below[ring], order);
      end
    endfunction

    // Event whose node k takes a ring whose value is E_T >> 2 of node k + 1, with the values falling,
    // so that only the pairs (k, k + 1) sit at the threshold
    static function node_list_t boundary_chain(random_source random, int values[64], int count);
      node_list_t nodes;
      int free[$];
      int chain[$];
      int pick;
      int held;
      int et;
      int ring;
      for (int r = 0; r < 64; r++) begin
        free.push_back(r);
      end

      // Pick the rings and sort them by falling value
      for (int k = 0; k < count - 1; k++) begin
        pick = random.range(0, free.size() - 1);
        chain.push_back(free[pick]);
        free.delete(pick);
      end
      for (int k = 1; k < chain.size(); k++) begin
        for (int m = k; m > 0 && values[chain[m]] > values[chain[m - 1]]; m--) begin
          held = chain[m];
          chain[m] = chain[m - 1];
          chain[m - 1] = held;
        end
      end

      for (int k = 0; k < count; k++) begin
        if (k == 0) begin
          et = (count > 1) ? 4 * values[chain[0]] + 4 + random.range(0, 3) : random.range(0, 1023);
        end else begin
          et = 4 * values[chain[k - 1]] + random.range(0, 3);
        end
        ring = (k < count - 1) ? chain[k] : random.range(0, 63);
        nodes.push_back(make_node(et, ring, random.range(0, 63), random.range(0, 7), random.range(0, 7)));
      end
      return nodes;
    endfunction

    // Check that a boundary chain accepts only its links (k, k + 1), each at the threshold or one
    // step below it
    static function bit boundary_chain_holds(node_list_t nodes, weight_table_t weights, bit below[64]);
      int out;
      bit link;
      for (int i = 0; i < nodes.size(); i++) begin
        for (int j = i + 1; j < nodes.size(); j++) begin
          out = network_output(nodes[i], nodes[j], weights[node_eta(nodes[i])], 0, 0);
          link = (j == i + 1);
          if (link && out != (below[node_eta(nodes[i])] ? -1 : 0)) begin
            return 0;
          end
          if (!link && out >= 0) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Rings 1 to 4 link node i to node i + r by the phi step of a walk event, and ring 0 links none
    static function void walk_rings(ref weight_table_t weights);
      for (int ring = 0; ring <= 4; ring++) begin
        weights[ring] = bump_weights(ring, 0);
      end
    endfunction

    // Walk event with the given offsets: phi falls by one a node, so that node i, in ring offsets[i],
    // links only to node i + offsets[i]. Every node links to at most one later node, so the links
    // form a forest and each is the only path between its nodes.
    static function node_list_t walk_event(random_source random, int offsets[$]);
      node_list_t nodes;
      int energies[$];
      for (int k = 0; k < offsets.size(); k++) begin
        energies.push_back(random.range(0, 1023));
      end
      energies.rsort();
      foreach (offsets[k]) begin
        nodes.push_back(make_node(energies[k], offsets[k], 60 - k, random.range(0, 7), random.range(0, 7)));
      end
      return nodes;
    endfunction

    // Walk events of every node count from 0 to 48, and a second event of 3, 4 and 5 nodes, in a
    // random order. The offsets of each event are the best of several draws at linking pairs on
    // engines that no event of its node count has linked yet.
    static function void walk_events(random_source random, int num_engines, output node_list_t events[$],
                                     output int linked, output int owned);
      int counts[$];
      int offsets[$];
      int best[$];
      bit covered[49][4];
      bit owns[4];
      int gain;
      int best_gain;
      int pick;
      int held;
      int engine;
      for (int n = 0; n <= 48; n++) begin
        counts.push_back(n);
      end
      counts.push_back(3);
      counts.push_back(4);
      counts.push_back(5);
      for (int k = counts.size() - 1; k > 0; k--) begin
        pick = random.range(0, k);
        held = counts[k];
        counts[k] = counts[pick];
        counts[pick] = held;
      end
      for (int n = 0; n <= 48; n++) begin
        for (int e = 0; e < 4; e++) begin
          covered[n][e] = 0;
        end
      end

      events.delete();
      foreach (counts[c]) begin
        best_gain = -1;
        for (int attempt = 0; attempt < 40; attempt++) begin

          // Draw an offset for every node, none where the partner would be missing
          offsets.delete();
          for (int k = 0; k < counts[c]; k++) begin
            pick = random.chance(90) ? random.range(1, 4) : 0;
            offsets.push_back((k + pick < counts[c]) ? pick : 0);
          end

          // Count the engines newly linked
          for (int e = 0; e < 4; e++) begin
            owns[e] = 0;
          end
          foreach (offsets[k]) begin
            if (offsets[k] != 0) begin
              owns[pair_index(counts[c], k, k + offsets[k]) % num_engines] = 1;
            end
          end
          gain = 0;
          for (int e = 0; e < num_engines; e++) begin
            gain += (owns[e] && !covered[counts[c]][e]);
          end
          if (gain > best_gain) begin
            best_gain = gain;
            best = offsets;
          end
        end
        foreach (best[k]) begin
          if (best[k] != 0) begin
            covered[counts[c]][pair_index(counts[c], k, k + best[k]) % num_engines] = 1;
          end
        end
        events.push_back(walk_event(random, best));
      end

      // Count the linked pairs of node count and engine, out of those that own a pair
      linked = 0;
      owned = 0;
      for (int n = 2; n <= 48; n++) begin
        for (int e = 0; e < num_engines && e < n * (n - 1) / 2; e++) begin
          owned++;
          linked += covered[n][e];
        end
      end
    endfunction

    // Walk event of the given node count whose links all fall on one engine: node i links to node
    // i + r for the first r of 1 to 4 whose pair that engine takes. An empty list means that fewer
    // than four links were found.
    static function node_list_t one_engine_walk(random_source random, int num_engines, int engine, int count);
      node_list_t none;
      int offsets[$];
      int links;
      links = 0;
      for (int k = 0; k < count; k++) begin
        offsets.push_back(0);
        for (int r = 1; r <= 4 && k + r < count && offsets[k] == 0; r++) begin
          if (pair_index(count, k, k + r) % num_engines == engine) begin
            offsets[k] = r;
            links++;
          end
        end
      end
      if (links < 4) begin
        return none;
      end
      return walk_event(random, offsets);
    endfunction

    // Check that a walk event accepts exactly the links of its rings
    static function bit walk_links_hold(node_list_t nodes, weight_table_t weights);
      bit link;
      for (int i = 0; i < nodes.size(); i++) begin
        for (int j = i + 1; j < nodes.size(); j++) begin
          link = (node_eta(nodes[i]) != 0) && (j == i + node_eta(nodes[i]));
          if (pair_accepted(nodes[i], nodes[j], weights[node_eta(nodes[i])], 0, 0, 0) != link) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Reference result of one event, out of line
    static function event_result reference_result(node_t nodes[$], weight_word_t weights[64], int shift1, int shift2,
                                                  int threshold, int num_engines);
      return refiner_model::refine_event(nodes, weights, shift1, shift2, threshold, num_engines);
    endfunction
  endclass


endpackage
