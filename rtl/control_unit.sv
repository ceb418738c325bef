// Control unit
module control_unit
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3,
  parameter int DROP_BITS = count_bits(event_edges_max(NUM_ENGINES) - MERGE_LIMIT),
  parameter int ISSUE_BITS = count_bits(pair_cycles(NUM_ENGINES))
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fab_clk,
  input  logic                          fab_rst_n,
  input  logic                          scan_en,

  // AHB-Lite slave
  input  logic                          hsel,
  input  logic [11:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  output logic [31:0]                   hrdata,
  output logic                          hreadyout,
  output logic                          hresp,

  // core reset and configuration
  output logic                          core_reset,
  output logic                          run,
  input  logic                          config_load,
  output logic [3:0]                    shift1,
  output logic [3:0]                    shift2,
  output logic [7:0]                    threshold,
  output logic [10:0]                   slot_length,
  input  logic                          core_idle,
  input  logic                          core_running,

  // counted events
  input  logic                          event_taken,
  input  logic                          sync_error,
  input  logic                          node_drop,
  input  logic [NUM_ENGINES-1:0]        engine_edge_drop,
  input  logic [DROP_BITS-1:0]          merge_edge_drops,
  input  logic                          merge_edge_drops_valid,
  input  logic [ISSUE_BITS-1:0]         issue_cycles,

  // weight access
  output logic                          weight_write,
  output logic                          weight_read,
  output logic [5:0]                    weight_address,
  output logic [255:0]                  weight_data,
  input  logic [NUM_ENGINES-1:0][255:0] weight_read_data
);

  logic                 fab_reset;

  // fab side
  logic                 run_request;
  logic                 request;
  logic                 request_commit;
  logic                 request_readback;
  logic [5:0]           request_ring;
  logic [7:0][31:0]     staging;
  logic [3:0]           shift1_held;
  logic [3:0]           shift2_held;
  logic [7:0]           threshold_held;
  logic [10:0]          slot_length_held;
  logic                 ready_seen;
  logic                 running_seen;
  logic                 idle_seen;
  logic                 run_seen;
  logic                 acknowledge_seen;

  // core side
  logic                 request_seen;
  logic                 acknowledge;
  logic                 core_ready;
  logic [4:0][15:0]     counter_snapshot;
  logic [ISSUE_BITS-1:0] issue_snapshot;

  // resets
  reset_sync u_core_reset (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_fab_reset (
    .clock   (fab_clk),
    .reset_n (fab_rst_n),
    .reset   (fab_reset)
  );

  // fab to core
  cdc_sync u_run_sync (
    .clock    (core_clk),
    .data_in  (run_request),
    .data_out (run)
  );

  cdc_sync u_request_sync (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // core to fab
  cdc_sync u_ready_sync (
    .clock    (fab_clk),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  cdc_sync u_running_sync (
    .clock    (fab_clk),
    .data_in  (core_running),
    .data_out (running_seen)
  );

  cdc_sync u_idle_sync (
    .clock    (fab_clk),
    .data_in  (core_idle),
    .data_out (idle_seen)
  );

  cdc_sync u_run_echo_sync (
    .clock    (fab_clk),
    .data_in  (run),
    .data_out (run_seen)
  );

  cdc_sync u_acknowledge_sync (
    .clock    (fab_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  ahb_slave #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_slave (
    .clock            (fab_clk),
    .reset            (fab_reset),
    .scan_enable      (scan_en),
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
    .core_ready       (ready_seen),
    .core_running     (running_seen),
    .core_idle        (idle_seen),
    .run_seen         (run_seen),
    .acknowledge      (acknowledge_seen),
    .run_request      (run_request),
    .request          (request),
    .request_commit   (request_commit),
    .request_readback (request_readback),
    .request_ring     (request_ring),
    .staging          (staging),
    .shift1           (shift1_held),
    .shift2           (shift2_held),
    .threshold        (threshold_held),
    .slot_length      (slot_length_held),
    .weight_read_data (weight_read_data),
    .counter_snapshot (counter_snapshot),
    .issue_snapshot   (issue_snapshot)
  );

  control_core #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_core (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .scan_enable            (scan_en),
    .request                (request_seen),
    .request_commit         (request_commit),
    .request_readback       (request_readback),
    .acknowledge            (acknowledge),
    .weight_write           (weight_write),
    .weight_read            (weight_read),
    .core_idle              (core_idle),
    .core_running           (core_running),
    .ready                  (core_ready),
    .config_load            (config_load),
    .shift1_held            (shift1_held),
    .shift2_held            (shift2_held),
    .threshold_held         (threshold_held),
    .slot_length_held       (slot_length_held),
    .shift1                 (shift1),
    .shift2                 (shift2),
    .threshold              (threshold),
    .slot_length            (slot_length),
    .event_taken            (event_taken),
    .sync_error             (sync_error),
    .node_drop              (node_drop),
    .engine_edge_drop       (engine_edge_drop),
    .merge_edge_drops       (merge_edge_drops),
    .merge_edge_drops_valid (merge_edge_drops_valid),
    .issue_cycles           (issue_cycles),
    .counter_snapshot       (counter_snapshot),
    .issue_snapshot         (issue_snapshot)
  );

  // held weight address and data, stable while the request is up
  assign weight_address = request_ring;
  assign weight_data = staging;

endmodule
