// Edge engine
module edge_engine
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3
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
  output logic [9:0]   edge_count,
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

  // Carry-save levels of the read and third stages, which set the balance of the stages
  localparam int HIDDEN_LEVELS = 3;
  localparam int OUTPUT_LEVELS = 2;

  // local configuration copies
  logic [3:0]  shift1_local;
  logic [3:0]  shift2_local;
  logic [7:0]  threshold_local;
  logic [14:0] round_row;
  logic [18:7] overflow_mask;
  logic [23:0] output_constant;
  logic        accept_all;
  logic [23:0] output_offset;
  logic [23:0] round2;
  logic [23:0] threshold_scaled;

  always_ff @(posedge clk) begin
    shift1_local <= shift1;
    shift2_local <= shift2;
    threshold_local <= threshold;
  end

  // Fold the rounding constant, the threshold and the row offsets of layer 2 into one constant,
  // so that the pair is accepted when the layer-2 sum plus that constant is not negative. A
  // threshold of -128 accepts every pair, as the saturated output is never below it.
  assign round2 = (shift2_local == 4'd0) ? 24'd0 : (24'd1 << (shift2_local - 4'd1));
  assign threshold_scaled = {{16{threshold_local[7]}}, threshold_local} << shift2_local;

  always_ff @(posedge clk) begin
    round_row <= (shift1_local == 4'd0) ? 15'd0 : (15'd1 << (shift1_local - 4'd1));
    overflow_mask <= {12{1'b1}} << shift1_local;
    output_constant <= round2 - threshold_scaled + output_offset;
    accept_all <= (threshold_local == 8'h80);
  end

  // pair pipeline
  logic [4:1]      pair_valid;
  logic [4:1]      pair_parity;
  logic [4:1][5:0] pair_i;
  logic [4:1][5:0] pair_j;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[3:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    pair_parity <= {pair_parity[3:1], issue_parity};
    pair_i <= {pair_i[3:1], issue_i};
    pair_j <= {pair_j[3:1], issue_j};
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

  // Stage 1: features and early layer-1 rows, straight from the memories
  logic [6:0] eta_difference;
  logic [6:0] phi_difference;
  logic [6:0] energy_i;
  logic [6:0] energy_j;
  logic [3:0] time_difference;
  logic [2:0] shape_minimum;

  engine_features u_features (
    .node_i          (node_data_i[NODE_BITS-1:0]),
    .node_j          (node_data_j[NODE_BITS-1:0]),
    .eta_difference  (eta_difference),
    .phi_difference  (phi_difference),
    .energy_i        (energy_i),
    .energy_j        (energy_j),
    .time_difference (time_difference),
    .shape_minimum   (shape_minimum)
  );

  logic [3:0][24:0][16:0] early_rows;
  logic [3:0][19:0]       hidden_offset;
  logic [3:0][3:0]        eta_one;
  logic [3:0][3:0]        eta_two;
  logic [3:0][3:0]        eta_negative;
  logic [3:0][3:0]        phi_one;
  logic [3:0][3:0]        phi_two;
  logic [3:0][3:0]        phi_negative;

  for (genvar h = 0; h < 4; h++) begin : g_hidden
    engine_hidden_partial #(
      .LEVELS (HIDDEN_LEVELS)
    ) u_partial (
      .clk             (clk),
      .energy_i        (energy_i),
      .energy_j        (energy_j),
      .time_difference (time_difference),
      .shape_minimum   (shape_minimum),
      .weight_eta      (weight_read_data[8 * (6 * h) +: 8]),
      .weight_phi      (weight_read_data[8 * (6 * h + 1) +: 8]),
      .weight_energy_i (weight_read_data[8 * (6 * h + 2) +: 8]),
      .weight_energy_j (weight_read_data[8 * (6 * h + 3) +: 8]),
      .weight_time     (weight_read_data[8 * (6 * h + 4) +: 8]),
      .weight_shape    (weight_read_data[8 * (6 * h + 5) +: 8]),
      .bias            (weight_read_data[224 + 8 * h +: 8]),
      .round_row       (round_row),
      .partial_rows    (early_rows[h]),
      .offset          (hidden_offset[h])
    );

    // Recode the eta and phi weights for the next stage
    engine_weight_digits u_eta_digits (
      .weight   (weight_read_data[8 * (6 * h) +: 8]),
      .one      (eta_one[h]),
      .two      (eta_two[h]),
      .negative (eta_negative[h])
    );

    engine_weight_digits u_phi_digits (
      .weight   (weight_read_data[8 * (6 * h + 1) +: 8]),
      .one      (phi_one[h]),
      .two      (phi_two[h]),
      .negative (phi_negative[h])
    );
  end

  // stage 1 registers
  logic [3:0][3:0] eta_one_registered;
  logic [3:0][3:0] eta_two_registered;
  logic [3:0][3:0] eta_negative_registered;
  logic [3:0][3:0] phi_one_registered;
  logic [3:0][3:0] phi_two_registered;
  logic [3:0][3:0] phi_negative_registered;
  logic [3:0][7:0] output_weights;
  logic [6:0]      eta_registered;
  logic [6:0]      phi_registered;

  always_ff @(posedge clk) begin
    eta_registered <= eta_difference;
    phi_registered <= phi_difference;
    eta_one_registered <= eta_one;
    eta_two_registered <= eta_two;
    eta_negative_registered <= eta_negative;
    phi_one_registered <= phi_one;
    phi_two_registered <= phi_two;
    phi_negative_registered <= phi_negative;
    for (int h = 0; h < 4; h++) begin
      output_weights[h] <= weight_read_data[192 + 8 * h +: 8];
    end
  end

  // Stage 2: finish the layer-1 sums
  logic [3:0][19:0] layer1_sum;
  logic [23:0]      pair_constant;

  for (genvar h = 0; h < 4; h++) begin : g_sum
    engine_hidden_sum u_sum (
      .partial_rows   (early_rows[h]),
      .partial_offset (hidden_offset[h]),
      .eta_difference (eta_registered),
      .phi_difference (phi_registered),
      .eta_one        (eta_one_registered[h]),
      .eta_two        (eta_two_registered[h]),
      .eta_negative   (eta_negative_registered[h]),
      .phi_one        (phi_one_registered[h]),
      .phi_two        (phi_two_registered[h]),
      .phi_negative   (phi_negative_registered[h]),
      .sum            (layer1_sum[h])
    );
  end

  // Add the negative radix-4 digits of this pair's layer-2 weights to the constant row
  always_comb begin
    pair_constant = output_constant;
    for (int h = 0; h < 4; h++) begin
      pair_constant = pair_constant + 24'({output_weights[h][7], 1'b0, output_weights[h][5], 1'b0, output_weights[h][3], 1'b0, output_weights[h][1]});
    end
  end

  // stage 2 registers
  logic [3:0][19:0] hidden_sum;
  logic [3:0][7:0]  late_weights;
  logic [23:0]      constant_row;

  always_ff @(posedge clk) begin
    hidden_sum <= layer1_sum;
    late_weights <= output_weights;
    constant_row <= pair_constant;
  end

  // Stage 3: requantize layer 1 and reduce the layer-2 rows
  logic [3:0][6:0]   hidden;
  logic [16:0][23:0] final_rows;

  for (genvar h = 0; h < 4; h++) begin : g_quantize
    engine_quantize u_quantize (
      .sum           (hidden_sum[h]),
      .shift         (shift1_local),
      .overflow_mask (overflow_mask),
      .hidden        (hidden[h])
    );
  end

  engine_output_partial #(
    .LEVELS (OUTPUT_LEVELS)
  ) u_output (
    .clk          (clk),
    .hidden       (hidden),
    .weights      (late_weights),
    .constant_row (constant_row),
    .partial_rows (final_rows),
    .offset       (output_offset)
  );

  // Stage 4: sign of the layer-2 sum decides the pair
  logic [23:0] output_sum;
  logic        accept;

  always_comb begin
    output_sum = '0;
    for (int row = 0; row < 17; row++) begin
      output_sum = output_sum + final_rows[row];
    end
  end

  assign accept = pair_valid[4] & (accept_all | ~output_sum[23]);

  // edge count and write position
  logic [9:0]  write_count;
  logic        full;
  logic        store;
  logic [11:0] edge_word;
  logic [11:0] even_edge;

  if (pair_cycles(NUM_ENGINES) > ENGINE_EDGE_LIMIT) begin : g_drop
    assign full = write_count[9];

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
  assign edge_word = {pair_j[4], pair_i[4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
      edge_count <= '0;
    end else if (slot_start) begin
      write_count <= '0;
      edge_count <= write_count;
    end else if (store) begin
      write_count <= write_count + 10'd1;
    end
  end

  // Keep the even edge for the write of the odd one
  always_ff @(posedge clk) begin
    if (store && !write_count[0]) begin
      even_edge <= edge_word;
    end
  end

  // edge memories, written by parity and read by the merge unit on the other parity
  logic [31:0]      edge_write_data;
  logic [1:0][31:0] edge_data;
  logic             read_select;

  assign edge_write_data = write_count[0] ? {8'd0, edge_word, even_edge} : {20'd0, edge_word};

  for (genvar memory = 0; memory < 2; memory++) begin : g_edges
    logic       writing;
    logic       reading;
    logic       write_enable;
    logic [7:0] address;

    // The address follows the parity of the last stage, not the late accept, so that it stays off
    // the critical path. The merge unit never reads the memory that the engine writes.
    assign writing = pair_valid[4] & (pair_parity[4] == 1'(memory));
    assign reading = edge_read & (slot_index[0] == 1'(memory));
    assign write_enable = writing & store;
    assign address = writing ? write_count[8:1] : edge_read_address;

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
