// Pair sequencer
module pair_sequencer
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3,
  parameter int ISSUE_BITS = count_bits(pair_cycles(NUM_ENGINES))
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         slot_start,
  input  logic [1:0]                   slot_index,
  input  logic [4:0]                   stage_valid,
  input  logic [5:0]                   nodes_s1,
  input  logic [47:0][5:0]             eta_table,
  output logic [NUM_ENGINES-1:0]       issue_valid,
  output logic [NUM_ENGINES-1:0][5:0]  issue_i,
  output logic [NUM_ENGINES-1:0][5:0]  issue_j,
  output logic [NUM_ENGINES-1:0][5:0]  issue_eta,
  output logic                         issue_parity,
  output logic [ISSUE_BITS-1:0]        issue_cycles
);

  // start delay
  logic [LOAD_DELAY-2:0] lead;
  logic                  walking;

  // Walk one cycle ahead of the issue registers, so that cycle LOAD_DELAY-1 holds the first pairs.
  assign walking = lead[LOAD_DELAY-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      lead <= (LOAD_DELAY-1)'(1) << (LOAD_DELAY-2);
    end else if (slot_start) begin
      lead <= (LOAD_DELAY-1)'(1);
    end else if (!walking) begin
      lead <= lead << 1;
    end
  end

  // Row bounds of the S1 event. The bound 2n is even, so only its upper bits are held.
  logic [5:0] node_limit;
  logic [6:1] double_upper;
  logic [6:0] double_limit;
  logic [7:0] triple_limit;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      node_limit <= nodes_s1;
      double_upper <= nodes_s1;
      triple_limit <= 8'({nodes_s1, 1'b0}) + 8'(nodes_s1);
    end
  end

  assign double_limit = {double_upper, 1'b0};

  // Pad the eta table to 64 entries, so that the read by a six-bit index is defined everywhere.
  logic [63:0][5:0] eta_padded;
  assign eta_padded = {96'd0, eta_table};

  // pair walk, one walker per engine
  logic [NUM_ENGINES-1:0]       walk_valid;
  logic [NUM_ENGINES-1:0][5:0]  walk_i;
  logic [NUM_ENGINES-1:0][5:0]  walk_j;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_walk
    logic       start_in_row;
    logic       start_wraps;
    logic [7:0] same_row;
    logic [7:0] next_row;
    logic [7:0] second_row;
    logic       in_same_row;
    logic       in_next_row;
    logic       in_second_row;

    // find pair number engine: (0, engine + 1) or, for three or four nodes, (1, 2)
    assign start_in_row = 6'(engine + 1) < nodes_s1;
    assign start_wraps = (6'(engine + 1) == nodes_s1) && (nodes_s1 >= 6'd3);

    // Step NUM_ENGINES pairs ahead. Rows shrink by one, so with up to four engines the step ends
    // in the same row, the next one or the one after. With m = n - 2 - i pairs in row i + 1,
    // the column after w wraps is j + NUM_ENGINES - w * m + w * (w - 1) / 2.
    assign same_row = 8'(walk_j[engine]) + 8'(NUM_ENGINES);
    assign next_row = 8'(walk_j[engine]) + 8'(walk_i[engine]) + 8'(NUM_ENGINES + 2);
    assign second_row = 8'(walk_j[engine]) + 8'({walk_i[engine], 1'b0}) + 8'(NUM_ENGINES + 5);
    assign in_same_row = same_row < 8'(node_limit);
    assign in_next_row = (next_row < 8'(double_limit)) && (8'(walk_i[engine]) + 8'd2 < 8'(node_limit));
    assign in_second_row = (second_row < triple_limit) && (8'(walk_i[engine]) + 8'd3 < 8'(node_limit));

    always_ff @(posedge clk) begin
      if (reset) begin
        walk_valid[engine] <= 1'b0;
      end else if (slot_start) begin
        walk_valid[engine] <= stage_valid[1] && (start_in_row || start_wraps);
      end else if (walking) begin
        walk_valid[engine] <= walk_valid[engine] && (in_same_row || in_next_row || in_second_row);
      end
    end

    always_ff @(posedge clk) begin
      if (slot_start) begin
        walk_i[engine] <= start_in_row ? 6'd0 : 6'd1;
        walk_j[engine] <= start_in_row ? 6'(engine + 1) : 6'd2;
      end else if (walking && walk_valid[engine]) begin
        if (in_same_row) begin
          walk_j[engine] <= same_row[5:0];
        end else if (in_next_row) begin
          walk_i[engine] <= walk_i[engine] + 6'd1;
          walk_j[engine] <= 6'(next_row - 8'(node_limit));
        end else if (in_second_row) begin
          walk_i[engine] <= walk_i[engine] + 6'd2;
          walk_j[engine] <= 6'(second_row - 8'(double_limit));
        end
      end
    end

    // issue registers
    always_ff @(posedge clk) begin
      if (reset) begin
        issue_valid[engine] <= 1'b0;
      end else begin
        issue_valid[engine] <= walking && walk_valid[engine];
      end
    end

    always_ff @(posedge clk) begin
      issue_i[engine] <= walk_i[engine];
      issue_j[engine] <= walk_j[engine];
      issue_eta[engine] <= eta_padded[walk_i[engine]];
    end

    // check the pair and the engine order
    assert property (@(posedge clk) disable iff (reset !== 1'b0) issue_valid[engine] |-> (issue_i[engine] < issue_j[engine]) && (issue_j[engine] < node_limit));
    if (engine > 0) begin : g_order
      assert property (@(posedge clk) disable iff (reset !== 1'b0) issue_valid[engine] |-> issue_valid[engine-1]);
    end
  end

  // parity of the S1 event
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_parity <= 1'b0;
    end else if (slot_start) begin
      issue_parity <= !slot_index[0];
    end
  end

  // issue cycles of the event
  logic [ISSUE_BITS-1:0] cycle_count;
  logic                  event_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      event_active <= 1'b0;
      issue_cycles <= '0;
    end else if (slot_start) begin
      cycle_count <= '0;
      event_active <= stage_valid[1];
      if (event_active) begin
        issue_cycles <= cycle_count;
      end
    end else if (walking && walk_valid[0]) begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

endmodule
