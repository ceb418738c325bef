// Edge engine
module edge_engine
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3,
  parameter int EDGE_BITS = count_bits(engine_edges_max(NUM_ENGINES))
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         slot_start,
  input  logic [1:0]   slot_index,
  input  logic [3:0]   shift1,
  input  logic [3:0]   shift2,
  input  logic [7:0]   threshold,
  input  logic         issue_valid,
  input  logic [5:0]   issue_i,
  input  logic [5:0]   issue_j,
  input  logic [5:0]   issue_eta,
  input  logic         issue_parity,
  input  logic         node_write,
  input  logic [6:0]   node_address,
  input  logic [27:0]  node_word,
  output logic [EDGE_BITS-1:0] edge_count,
  output logic         edge_drop,
  input  logic         edge_read,
  input  logic [7:0]   edge_read_address,
  output logic [31:0]  edge_read_data,
  input  logic         weight_write,
  input  logic         weight_read,
  input  logic [5:0]   weight_address,
  input  logic [255:0] weight_data,
  output logic [255:0] weight_read_data
);

  // Carry-save levels ahead of the registers of the second and fifth stages, and the low bits of the
  // layer-1 sums added in the third stage, which set the balance of the stages
  localparam int HIDDEN_LEVELS = 3;
  localparam int HIDDEN_LOW_BITS = 12;
  localparam int OUTPUT_LEVELS = 3;

  // local configuration copies
  logic [3:0]           shift1_local;
  logic [3:0]           shift2_local;
  logic [7:0]           threshold_local;
  logic [19:0]          hidden_offset;
  logic [15:0]          hidden_constant;
  logic [3:0][1:0][3:0] coarse_shift;
  logic [3:0][3:0]      fine_shift;
  logic [3:0][18:7]     overflow_mask;
  logic [23:0]          output_offset;
  logic [14:0]          output_round;
  logic [23:0]          threshold_scaled;
  logic [23:0]          output_constant;
  logic                 accept_all;

  always_ff @(posedge clk) begin
    shift1_local <= shift1;
    shift2_local <= shift2;
    threshold_local <= threshold;
  end

  // Add the layer-1 rounding constant to the row offsets. Only the low 16 bits are kept, because
  // the sum never carries into the offset's top bits, which the hidden units add themselves.
  always_ff @(posedge clk) begin
    hidden_constant <= 16'(hidden_offset) + ((shift1_local == 4'd0) ? 16'd0 : (16'd1 << (shift1_local - 4'd1)));
  end

  // Give each hidden unit its own copy of the shift, as two one-hot selects
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      coarse_shift[h] <= {2{4'd1 << shift1_local[3:2]}};
      fine_shift[h] <= 4'd1 << shift1_local[1:0];
      overflow_mask[h] <= {12{1'b1}} << shift1_local;
    end
  end

  // Fold the rounding constant, the threshold and the row offsets of layer 2 into one constant, in
  // two register steps, so that the pair is accepted when the layer-2 sum plus that constant is not
  // negative. A threshold of -128 accepts every pair, as the saturated output is never below it.
  always_ff @(posedge clk) begin
    output_round <= (shift2_local == 4'd0) ? 15'd0 : (15'd1 << (shift2_local - 4'd1));
    threshold_scaled <= {{16{threshold_local[7]}}, threshold_local} << shift2_local;
    output_constant <= 24'(output_round) - threshold_scaled + output_offset;
    accept_all <= (threshold_local == 8'h80);
  end

  // pair pipeline, one register per engine stage
  localparam int LAST = ENGINE_LATENCY;

  logic [LAST:1]      pair_valid;
  logic [LAST:1]      pair_parity;
  logic [LAST:1][5:0] pair_i;
  logic [LAST:1][5:0] pair_j;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[LAST-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    pair_parity <= {pair_parity[LAST-1:1], issue_parity};
    pair_i <= {pair_i[LAST-1:1], issue_i};
    pair_j <= {pair_j[LAST-1:1], issue_j};
  end

  // weight memory, shared by issue and the control port
  logic         weight_enable;
  logic         weight_store;
  logic [5:0]   weight_port_address;

  assign weight_enable = issue_valid | weight_write | weight_read;
  assign weight_store = weight_write & ~issue_valid;
  assign weight_port_address = issue_valid ? issue_eta : weight_address;

  sram_weights u_weights (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_store),
    .address    (weight_port_address),
    .write_data (weight_data),
    .read_data  (weight_read_data)
  );

  // node memories, A at node i and B at node j
  logic [63:0] node_data_i;
  logic [63:0] node_data_j;

  sram_nodes u_nodes_i (
    .clk           (clk),
    .read          (issue_valid),
    .read_address  ({issue_parity, issue_i}),
    .read_data     (node_data_i),
    .write         (node_write),
    .write_address (node_address),
    .write_data    (64'(node_word))
  );

  sram_nodes u_nodes_j (
    .clk           (clk),
    .read          (issue_valid),
    .read_address  ({issue_parity, issue_j}),
    .read_data     (node_data_j),
    .write         (node_write),
    .write_address (node_address),
    .write_data    (64'(node_word))
  );

  // Stage 1: feature digits, weight triples and bias rows, straight from the memories
  logic [15:0][4:0] read_digits;

  engine_features u_features (
    .node_i (node_data_i[NODE_BITS-1:0]),
    .node_j (node_data_j[NODE_BITS-1:0]),
    .digits (read_digits)
  );

  // Digit bits that can be 1: eta and phi {-,3,2,1}, E_T {-,4,3,2,1} with a top digit {2,1}, time
  // {-,3,2,1} and {-,1}, shape {3,2,1} and {1}
  localparam logic [15:0][4:0] DIGIT_LIVE = {5'b00001, 5'b00111, 5'b10001, 5'b10111, 5'b00011, 5'b11111, 5'b11111, 5'b00011, 5'b11111, 5'b11111, {6{5'b10111}}};

  logic [3:0][15:0][4:0] feature_digits;
  logic [3:0][5:0][7:0]  hidden_weights;
  logic [3:0][5:0][9:0]  hidden_triples;
  logic [3:0][15:0]      hidden_bias;

  for (genvar h = 0; h < 4; h++) begin : g_read
    logic [5:0][9:0] triples;
    logic [7:0]      bias;

    // Keep a copy of the digits at each hidden unit
    engine_live_register #(
      .WIDTH (80),
      .LIVE  (DIGIT_LIVE)
    ) u_digits (
      .clk      (clk),
      .data_in  (read_digits),
      .data_out (feature_digits[h])
    );

    // Form three times each layer-1 weight
    for (genvar f = 0; f < 6; f++) begin : g_feature
      logic [7:0] weight;

      assign weight = weight_read_data[8 * (6 * h + f) +: 8];
      assign triples[f] = {weight[7], weight, 1'b0} + {{2{weight[7]}}, weight};
    end

    // Add the bias, offset by 128 through its inverted sign, to the layer-1 constant here, so that
    // the next stage sums one row fewer
    assign bias = weight_read_data[224 + 8 * h +: 8];

    always_ff @(posedge clk) begin
      hidden_weights[h] <= weight_read_data[48 * h +: 48];
      hidden_triples[h] <= triples;
      hidden_bias[h] <= hidden_constant + 16'({~bias[7], bias[6:0]});
    end
  end

  // layer-2 weights, carried to the fifth stage
  logic [3:1][3:0][7:0] output_weights;

  always_ff @(posedge clk) begin
    output_weights <= {output_weights[2:1], weight_read_data[192 +: 32]};
  end

  // Stage 2: layer-1 rows and their first carry-save levels
  logic [3:0][16:0][19:0] early_rows;
  logic [3:0][19:0]       offsets;

  for (genvar h = 0; h < 4; h++) begin : g_hidden
    engine_hidden_partial #(
      .LEVELS (HIDDEN_LEVELS)
    ) u_partial (
      .clk          (clk),
      .digits       (feature_digits[h]),
      .weights      (hidden_weights[h]),
      .triples      (hidden_triples[h]),
      .bias_row     (hidden_bias[h]),
      .partial_rows (early_rows[h]),
      .offset       (offsets[h])
    );
  end

  assign hidden_offset = offsets[0];

  // Stages 3 and 4: finish the layer-1 sums, the low bits in stage 3
  logic [3:0][19:0] hidden_sum;

  for (genvar h = 0; h < 4; h++) begin : g_sum
    engine_row_sum #(
      .ROWS         (17),
      .WIDTH        (20),
      .EARLY_LEVELS (HIDDEN_LEVELS),
      .LOW_BITS     (HIDDEN_LOW_BITS)
    ) u_sum (
      .clk          (clk),
      .partial_rows (early_rows[h]),
      .sum          (hidden_sum[h])
    );
  end

  // Stage 4: requantize layer 1 and recode it into multiplier digits
  localparam logic [2:0][4:0] HIDDEN_LIVE = {5'b00011, 5'b11111, 5'b11111};

  logic [3:0][6:0]       hidden;
  logic [3:0][2:0][4:0]  hidden_digits;
  logic [3:0][7:0]       late_weights;
  logic [3:0][9:0]       late_triples;

  for (genvar h = 0; h < 4; h++) begin : g_quantize
    logic [2:0][4:0] digits;

    engine_quantize u_quantize (
      .sum           (hidden_sum[h]),
      .coarse_select (coarse_shift[h]),
      .fine_select   (fine_shift[h]),
      .overflow_mask (overflow_mask[h]),
      .hidden        (hidden[h])
    );

    engine_booth_digits u_digits (
      .value  (hidden[h]),
      .digits (digits)
    );

    // Hold the digit bits that can be 1. The top digit of a seven-bit value is 0, 1 or 2.
    engine_live_register #(
      .WIDTH (15),
      .LIVE  (HIDDEN_LIVE)
    ) u_hidden (
      .clk      (clk),
      .data_in  (digits),
      .data_out (hidden_digits[h])
    );
  end

  // stage 4 registers of the layer-2 weights, with three times each
  always_ff @(posedge clk) begin
    late_weights <= output_weights[3];
    for (int h = 0; h < 4; h++) begin
      late_triples[h] <= {output_weights[3][h][7], output_weights[3][h], 1'b0} + {{2{output_weights[3][h][7]}}, output_weights[3][h]};
    end
  end

  // Stage 5: layer-2 rows and their first carry-save levels
  logic [12:0][23:0] final_rows;

  engine_output_partial #(
    .LEVELS (OUTPUT_LEVELS)
  ) u_output (
    .clk          (clk),
    .digits       (hidden_digits),
    .weights      (late_weights),
    .triples      (late_triples),
    .constant_row (output_constant),
    .partial_rows (final_rows),
    .offset       (output_offset)
  );

  // Stage 6: sign of the layer-2 sum decides the pair
  logic [23:0] output_sum;
  logic        accept;

  engine_row_sum #(
    .ROWS         (13),
    .WIDTH        (24),
    .EARLY_LEVELS (OUTPUT_LEVELS)
  ) u_sum (
    .clk          (clk),
    .partial_rows (final_rows),
    .sum          (output_sum)
  );

  assign accept = pair_valid[LAST] & (accept_all | ~output_sum[23]);

  // edge count and write position
  logic [EDGE_BITS-1:0] write_count;
  logic                 last_store;
  logic [EDGE_BITS-1:0] stored;
  logic                 full;
  logic                 store;
  logic [11:0]          edge_word;
  logic [11:0]          even_edge;

  if (engine_drops_possible(NUM_ENGINES)) begin : g_drop
    assign full = stored[EDGE_BITS-1];

    // Count each accepted pair past the edge limit
    always_ff @(posedge clk) begin
      if (reset) begin
        edge_drop <= 1'b0;
      end else begin
        edge_drop <= accept & full;
      end
    end
  end else begin : g_no_drop
    assign full = 1'b0;
    assign edge_drop = 1'b0;
  end

  assign store = accept & ~full;
  assign edge_word = {pair_j[LAST], pair_i[LAST]};

  // The count takes each store one cycle late, so that the late accept drives one register and the
  // write enables. The edges stored so far are the count plus the store of the last cycle.
  assign stored = write_count + EDGE_BITS'(last_store);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
      last_store <= 1'b0;
      edge_count <= '0;
    end else if (slot_start) begin
      write_count <= '0;
      last_store <= 1'b0;
      edge_count <= stored;
    end else begin
      write_count <= stored;
      last_store <= store;
    end
  end

  // Load the next edge while no even edge waits for its odd partner, so that the load does not
  // wait for the late accept. A pair that is not stored leaves the count even and is overwritten.
  always_ff @(posedge clk) begin
    if (!stored[0]) begin
      even_edge <= edge_word;
    end
  end

  // edge memories, written by parity and read by the merge unit on the other parity
  logic [31:0]      edge_write_data;
  logic [1:0][31:0] edge_data;
  logic             read_select;

  assign edge_write_data = stored[0] ? {8'd0, edge_word, even_edge} : {20'd0, edge_word};

  for (genvar memory = 0; memory < 2; memory++) begin : g_edges
    logic       writing;
    logic       reading;
    logic       write_enable;
    logic [7:0] address;

    // The address follows the parity of the last stage, not the late accept, so that it stays off
    // the critical path. The merge unit never reads the memory that the engine writes.
    assign writing = pair_valid[LAST] & (pair_parity[LAST] == 1'(memory));
    assign reading = edge_read & (slot_index[0] == 1'(memory));
    assign write_enable = writing & store;
    assign address = writing ? 8'(stored >> 1) : edge_read_address;

    sram_edges u_edges (
      .clk        (clk),
      .enable     (write_enable | reading),
      .write      (write_enable),
      .address    (address),
      .write_data (edge_write_data),
      .read_data  (edge_data[memory])
    );
  end

  // Hold the memory of the last read on the output
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= 1'b0;
    end else if (edge_read) begin
      read_select <= slot_index[0];
    end
  end

  assign edge_read_data = edge_data[read_select];

endmodule
