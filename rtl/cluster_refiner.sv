// Cluster refiner top

// Engine count of a build. A design file sets it for the two-engine derivative, since the bench
// instantiates the top without a parameter override.
`ifndef CLUSTER_REFINER_ENGINES
`define CLUSTER_REFINER_ENGINES 4
`endif

module cluster_refiner
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = `CLUSTER_REFINER_ENGINES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        node_sof,
  input  logic        node_valid,
  input  logic [27:0] node_data,

  output logic        cluster_first,
  output logic        cluster_valid,
  output logic [31:0] cluster_data,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Count widths of the built size
  localparam int EDGE_BITS = count_bits(engine_edges_max(NUM_ENGINES));
  localparam int DROP_BITS = count_bits(event_edges_max(NUM_ENGINES) - MERGE_LIMIT);
  localparam int ISSUE_BITS = count_bits(pair_cycles(NUM_ENGINES));

  // core reset and configuration
  logic                      core_reset;
  logic                      run;
  logic                      config_load;
  logic [3:0]                shift1;
  logic [3:0]                shift2;
  logic [7:0]                threshold;
  logic [10:0]               slot_length;
  logic                      core_idle;
  logic                      core_running;

  // slot timing
  logic                      slot_start;
  logic [1:0]                slot_index;
  logic [4:0]                stage_valid;
  logic [5:0]                nodes_s1;
  logic [5:0]                nodes_s3;
  logic                      output_start;

  // node and attribute write buses
  logic                      node_write;
  logic [6:0]                node_address;
  logic [27:0]               node_word;
  logic                      attribute_write;
  logic [1:0]                attribute_buffer;
  logic [5:0]                attribute_index;
  logic [21:0]               attribute_word;
  logic [47:0][5:0]          eta_table;
  logic [47:0][21:0]         attributes_s3;

  // event counts
  logic                      event_taken;
  logic                      sync_error;
  logic                      node_drop;
  logic [NUM_ENGINES-1:0]    engine_edge_drop;
  logic [DROP_BITS-1:0]      merge_edge_drops;
  logic                      merge_edge_drops_valid;
  logic                      edges_dropped;
  logic [ISSUE_BITS-1:0]     issue_cycles;

  // pair issue
  logic [NUM_ENGINES-1:0]    issue_valid;
  logic [NUM_ENGINES-1:0][5:0] issue_i;
  logic [NUM_ENGINES-1:0][5:0] issue_j;
  logic [NUM_ENGINES-1:0][5:0] issue_eta;
  logic                      issue_parity;

  // edge lists
  logic [NUM_ENGINES-1:0][EDGE_BITS-1:0] edge_count;
  logic [NUM_ENGINES-1:0]       edge_read;
  logic [NUM_ENGINES-1:0][7:0]  edge_read_address;
  logic [NUM_ENGINES-1:0][31:0] edge_read_data;
  logic [47:0][5:0]             labels;

  // weight access
  logic                             weight_write;
  logic                             weight_read;
  logic [5:0]                       weight_address;
  logic [255:0]                     weight_data;
  logic [NUM_ENGINES-1:0][255:0]    weight_read_data;

  // scan chains stand open until stitching
  assign scan_out = '0;

  control_unit #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .core_reset       (core_reset),
    .run              (run),
    .config_load      (config_load),
    .shift1           (shift1),
    .shift2           (shift2),
    .threshold        (threshold),
    .slot_length      (slot_length),
    .core_idle        (core_idle),
    .core_running     (core_running),
    .event_taken      (event_taken),
    .sync_error       (sync_error),
    .node_drop        (node_drop),
    .engine_edge_drop (engine_edge_drop),
    .merge_edge_drops       (merge_edge_drops),
    .merge_edge_drops_valid (merge_edge_drops_valid),
    .issue_cycles     (issue_cycles),
    .weight_write     (weight_write),
    .weight_read      (weight_read),
    .weight_address   (weight_address),
    .weight_data      (weight_data),
    .weight_read_data (weight_read_data)
  );

  node_loader u_loader (
    .clk              (core_clk),
    .reset            (core_reset),
    .node_sof         (node_sof),
    .node_valid       (node_valid),
    .node_data        (node_data),
    .run              (run),
    .slot_length      (slot_length),
    .config_load      (config_load),
    .core_idle        (core_idle),
    .core_running     (core_running),
    .slot_start       (slot_start),
    .slot_index       (slot_index),
    .stage_valid      (stage_valid),
    .nodes_s1         (nodes_s1),
    .nodes_s3         (nodes_s3),
    .output_start     (output_start),
    .node_write       (node_write),
    .node_address     (node_address),
    .node_word        (node_word),
    .attribute_write  (attribute_write),
    .attribute_buffer (attribute_buffer),
    .attribute_index  (attribute_index),
    .attribute_word   (attribute_word),
    .event_taken      (event_taken),
    .sync_error       (sync_error),
    .node_drop        (node_drop)
  );

  attribute_store u_attributes (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .slot_index       (slot_index),
    .attribute_write  (attribute_write),
    .attribute_buffer (attribute_buffer),
    .attribute_index  (attribute_index),
    .attribute_word   (attribute_word),
    .eta_table        (eta_table),
    .attributes_s3    (attributes_s3)
  );

  pair_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_sequencer (
    .clk          (core_clk),
    .reset        (core_reset),
    .slot_start   (slot_start),
    .slot_index   (slot_index),
    .stage_valid  (stage_valid),
    .nodes_s1     (nodes_s1),
    .eta_table    (eta_table),
    .issue_valid  (issue_valid),
    .issue_i      (issue_i),
    .issue_j      (issue_j),
    .issue_eta    (issue_eta),
    .issue_parity (issue_parity),
    .issue_cycles (issue_cycles)
  );

  // edge engines, one column each
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    edge_engine #(
      .NUM_ENGINES (NUM_ENGINES)
    ) u_engine (
      .clk               (core_clk),
      .reset             (core_reset),
      .slot_start        (slot_start),
      .slot_index        (slot_index),
      .shift1            (shift1),
      .shift2            (shift2),
      .threshold         (threshold),
      .issue_valid       (issue_valid[engine]),
      .issue_i           (issue_i[engine]),
      .issue_j           (issue_j[engine]),
      .issue_eta         (issue_eta[engine]),
      .issue_parity      (issue_parity),
      .node_write        (node_write),
      .node_address      (node_address),
      .node_word         (node_word),
      .edge_count        (edge_count[engine]),
      .edge_drop         (engine_edge_drop[engine]),
      .edge_read         (edge_read[engine]),
      .edge_read_address (edge_read_address[engine]),
      .edge_read_data    (edge_read_data[engine]),
      .weight_write      (weight_write),
      .weight_read       (weight_read),
      .weight_address    (weight_address),
      .weight_data       (weight_data),
      .weight_read_data  (weight_read_data[engine])
    );
  end

  merge_unit #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merge (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .slot_start        (slot_start),
    .stage_valid       (stage_valid),
    .edge_count        (edge_count),
    .edge_read         (edge_read),
    .edge_read_address (edge_read_address),
    .edge_read_data    (edge_read_data),
    .edge_drops        (merge_edge_drops),
    .edge_drops_valid  (merge_edge_drops_valid),
    .labels            (labels)
  );

  // Take the S3 event's drop count into its flag at the slot start, before the merge unit writes the
  // next event's count. A slot whose event wrote no count in S2 gets 0, so a stale count never
  // reaches a later slot.
  always_ff @(posedge core_clk) begin
    if (slot_start) begin
      edges_dropped <= (merge_edge_drops != '0) && stage_valid[3];
    end
  end

  cluster_builder u_builder (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .stage_valid   (stage_valid),
    .nodes_s3      (nodes_s3),
    .labels        (labels),
    .attributes_s3 (attributes_s3),
    .output_start  (output_start),
    .edges_dropped (edges_dropped),
    .cluster_first (cluster_first),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data)
  );

endmodule
