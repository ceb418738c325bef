// Edge merge unit
module merge_unit
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3,
  parameter int EDGE_BITS = count_bits(engine_edges_max(NUM_ENGINES)),
  parameter int DROP_BITS = count_bits(event_edges_max(NUM_ENGINES) - MERGE_LIMIT)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         slot_start,
  input  logic [4:0]                   stage_valid,
  input  logic [NUM_ENGINES-1:0][EDGE_BITS-1:0] edge_count,
  output logic [NUM_ENGINES-1:0]       edge_read,
  output logic [NUM_ENGINES-1:0][7:0]  edge_read_address,
  input  logic [NUM_ENGINES-1:0][31:0] edge_read_data,
  output logic [DROP_BITS-1:0]         edge_drops,
  output logic                         edge_drops_valid,
  output logic [47:0][5:0]             labels
);

  localparam int ENGINE_BITS = (NUM_ENGINES > 2) ? 2 : 1;
  localparam int AHEAD_BITS = count_bits(engine_edges_max(NUM_ENGINES) + 1);
  localparam int TOTAL_BITS = count_bits(event_edges_max(NUM_ENGINES));

  // slot start delays
  logic start_delayed;
  logic start_due;
  logic total_due;
  logic drops_due;

  // edge counts, held beside the schedule
  logic [NUM_ENGINES-1:0][EDGE_BITS-1:0] count_held;

  // round-robin schedule
  logic                   schedule_valid;
  logic [ENGINE_BITS-1:0] schedule_engine;
  logic [8:0]             schedule_round;
  logic [AHEAD_BITS-1:0]  round_ahead;
  logic [8:0]             schedule_total;
  logic [NUM_ENGINES-1:0] active_now;
  logic [NUM_ENGINES-1:0] active_next;

  logic                   start_found;
  logic [ENGINE_BITS-1:0] start_engine;
  logic [NUM_ENGINES-1:0] start_now;
  logic [NUM_ENGINES-1:0] start_next;
  logic [NUM_ENGINES-1:0] start_ahead;
  logic                   second_later_found;
  logic [ENGINE_BITS-1:0] second_later_engine;
  logic                   second_wrap_found;
  logic [ENGINE_BITS-1:0] second_wrap_engine;
  logic                   later_found;
  logic [ENGINE_BITS-1:0] later_engine;
  logic                   wrap_found;
  logic [ENGINE_BITS-1:0] wrap_engine;
  logic [NUM_ENGINES-1:0] ahead_active;

  logic                   next_valid;
  logic [ENGINE_BITS-1:0] next_engine;
  logic [8:0]             next_round;
  logic [AHEAD_BITS-1:0]  next_ahead;
  logic [8:0]             next_total;
  logic [NUM_ENGINES-1:0] next_now;
  logic [NUM_ENGINES-1:0] next_next;
  logic [7:0]             next_word;

  // edge words
  logic [NUM_ENGINES-1:0]       word_load;
  logic [NUM_ENGINES-1:0][23:0] edge_word;

  // edge select
  logic                   select_valid;
  logic [ENGINE_BITS-1:0] select_engine;
  logic                   select_odd;
  logic [23:0]            select_word;
  logic [11:0]            select_edge;

  // label table
  logic [46:0]      node_a_hot;
  logic [47:1]      node_b_hot;
  logic [5:0]       label_a;
  logic [5:0]       label_b;
  logic [5:0]       label_low;
  logic [47:0][5:0] label_table;
  logic [47:0][5:0] snapshot;
  logic             snapshot_clock;

  // edge drops
  logic [TOTAL_BITS-1:0] edge_sum;
  logic [TOTAL_BITS-1:0] edge_total;

  // Delay the slot start to the cycles in which the held edge counts are valid
  always_ff @(posedge clk) begin
    if (reset) begin
      start_delayed <= 1'b0;
      start_due <= 1'b0;
      total_due <= 1'b0;
      drops_due <= 1'b0;
      edge_drops_valid <= 1'b0;
    end else begin
      start_delayed <= slot_start;
      start_due <= start_delayed && stage_valid[2];
      total_due <= start_delayed;
      drops_due <= start_due;
      edge_drops_valid <= drops_due;
    end
  end

  // Hold the edge counts beside the schedule, so that the wires from the engines end at registers
  always_ff @(posedge clk) begin
    count_held <= edge_count;
  end

  // Find the first engine of round 0
  always_comb begin
    start_found = 1'b0;
    start_engine = '0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      start_now[k] = (count_held[k] != '0);
      start_next[k] = (count_held[k][EDGE_BITS-1:1] != '0);
      start_ahead[k] = (count_held[k] > EDGE_BITS'(2));
      if (start_now[k]) begin
        start_found = 1'b1;
        start_engine = ENGINE_BITS'(k);
      end
    end
  end

  // Find the engine of the second edge: the next one of round 0, or else the first of round 1
  always_comb begin
    second_later_found = 1'b0;
    second_later_engine = '0;
    second_wrap_found = 1'b0;
    second_wrap_engine = '0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      if (start_now[k] && (ENGINE_BITS'(k) > start_engine)) begin
        second_later_found = 1'b1;
        second_later_engine = ENGINE_BITS'(k);
      end
      if (start_next[k]) begin
        second_wrap_found = 1'b1;
        second_wrap_engine = ENGINE_BITS'(k);
      end
    end
  end

  // Find the next engine of this round and the first of the next
  always_comb begin
    later_found = 1'b0;
    later_engine = '0;
    wrap_found = 1'b0;
    wrap_engine = '0;
    for (int k = NUM_ENGINES - 1; k >= 0; k--) begin
      ahead_active[k] = (AHEAD_BITS'(count_held[k]) > round_ahead);
      if (active_now[k] && (ENGINE_BITS'(k) > schedule_engine)) begin
        later_found = 1'b1;
        later_engine = ENGINE_BITS'(k);
      end
      if (active_next[k]) begin
        wrap_found = 1'b1;
        wrap_engine = ENGINE_BITS'(k);
      end
    end
  end

  // Step the schedule one edge a cycle, up to the merge limit. The held counts are valid a cycle
  // after the edge counts, so the start puts the first edge straight into the select registers and
  // the second into the schedule, which keeps the first table update in cycle MERGE_LATENCY.
  always_comb begin
    next_valid = 1'b0;
    next_engine = schedule_engine;
    next_round = schedule_round;
    next_ahead = round_ahead;
    next_total = schedule_total + 9'd1;
    next_now = active_now;
    next_next = active_next;
    if (start_due) begin
      next_total = 9'd2;
      if (second_later_found) begin
        next_valid = 1'b1;
        next_engine = second_later_engine;
        next_round = 9'd0;
        next_ahead = AHEAD_BITS'(2);
        next_now = start_now;
        next_next = start_next;
      end else begin
        next_valid = second_wrap_found;
        next_engine = second_wrap_engine;
        next_round = 9'd1;
        next_ahead = AHEAD_BITS'(3);
        next_now = start_next;
        next_next = start_ahead;
      end
    end else if (schedule_valid && (schedule_total != 9'(MERGE_LIMIT))) begin
      if (later_found) begin
        next_valid = 1'b1;
        next_engine = later_engine;
      end else begin
        next_valid = wrap_found;
        next_engine = wrap_engine;
        next_round = schedule_round + 9'd1;
        next_ahead = round_ahead + 1'b1;
        next_now = active_next;
        next_next = ahead_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_valid <= 1'b0;
    end else begin
      schedule_valid <= next_valid && !slot_start;
    end
  end

  always_ff @(posedge clk) begin
    schedule_engine <= next_engine;
    schedule_round <= next_round;
    round_ahead <= next_ahead;
    schedule_total <= next_total;
    active_now <= next_now;
    active_next <= next_next;
  end

  // Read word 0 of every engine after the slot start, and word m + 1 when edge 2m + 1 is scheduled
  assign next_word = next_round[8:1] + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_read <= '0;
      word_load <= '0;
    end else begin
      for (int k = 0; k < NUM_ENGINES; k++) begin
        edge_read[k] <= slot_start || (next_valid && (next_engine == ENGINE_BITS'(k)) && next_round[0]);
      end
      word_load <= edge_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_ENGINES; k++) begin
      if (slot_start) begin
        edge_read_address[k] <= 8'd0;
      end else if (next_valid && (next_engine == ENGINE_BITS'(k)) && next_round[0]) begin
        edge_read_address[k] <= next_word;
      end
    end
  end

  // Register the macro output before use
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_ENGINES; k++) begin
      if (word_load[k]) begin
        edge_word[k] <= edge_read_data[k][23:0];
      end
    end
  end

  // Select the scheduled edge one cycle after the schedule, or the first edge at the start
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (start_due) begin
      select_valid <= start_found && !slot_start;
    end else begin
      select_valid <= schedule_valid && !slot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (start_due) begin
      select_engine <= start_engine;
      select_odd <= 1'b0;
    end else begin
      select_engine <= schedule_engine;
      select_odd <= schedule_round[0];
    end
  end

  always_comb begin
    select_word = edge_word[0];
    for (int k = 1; k < NUM_ENGINES; k++) begin
      if (select_engine == ENGINE_BITS'(k)) begin
        select_word = edge_word[k];
      end
    end
  end

  assign select_edge = select_odd ? select_word[23:12] : select_word[11:0];

  // Decode both nodes ahead of the table loop. An edge (a, b) has a < b, so a is never node 47
  // and b never node 0.
  always_ff @(posedge clk) begin
    for (int k = 0; k < MAX_NODES - 1; k++) begin
      node_a_hot[k] <= select_valid && !slot_start && (select_edge[5:0] == 6'(k));
    end
    for (int k = 1; k < MAX_NODES; k++) begin
      node_b_hot[k] <= select_valid && !slot_start && (select_edge[11:6] == 6'(k));
    end
  end

  // Read both labels
  // An empty cycle selects no entry, so both labels read 0 and the write below changes nothing.
  always_comb begin
    label_a = '0;
    label_b = '0;
    for (int k = 0; k < MAX_NODES - 1; k++) begin
      label_a = label_a | (label_table[k] & {6{node_a_hot[k]}});
    end
    for (int k = 1; k < MAX_NODES; k++) begin
      label_b = label_b | (label_table[k] & {6{node_b_hot[k]}});
    end
  end

  assign label_low = (label_a < label_b) ? label_a : label_b;

  // Copy the table to the snapshot at the slot start
  clock_gate u_snapshot_gate (
    .clock       (clk),
    .enable      (slot_start),
    .scan_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  // Relabel both sets, or restart the table at the slot start. An entry only ever takes a lower
  // label than its own index, so entry k keeps only the bits that hold k, and its upper bits
  // read 0. Entry 0 always holds label 0 and has no register.
  for (genvar k = 0; k < MAX_NODES; k++) begin : g_label
    localparam int BITS = count_bits(k);

    if (BITS > 0) begin : g_entry
      logic [BITS-1:0] entry;
      logic [BITS-1:0] entry_snapshot;

      always_ff @(posedge clk) begin
        if (slot_start) begin
          entry <= BITS'(k);
        end else if ((label_table[k] == label_a) || (label_table[k] == label_b)) begin
          entry <= label_low[BITS-1:0];
        end
      end

      always_ff @(posedge snapshot_clock) begin
        entry_snapshot <= entry;
      end

      assign label_table[k] = 6'(entry);
      assign snapshot[k] = 6'(entry_snapshot);
    end else begin : g_zero
      assign label_table[k] = '0;
      assign snapshot[k] = '0;
    end
  end

  assign labels = snapshot;

  // Count the edges beyond the merge limit
  always_comb begin
    edge_sum = '0;
    for (int k = 0; k < NUM_ENGINES; k++) begin
      edge_sum = edge_sum + TOTAL_BITS'(count_held[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (total_due) begin
      edge_total <= edge_sum;
    end
    if (drops_due) begin
      edge_drops <= (edge_total > TOTAL_BITS'(MERGE_LIMIT)) ? DROP_BITS'(edge_total - TOTAL_BITS'(MERGE_LIMIT)) : '0;
    end
  end

endmodule
