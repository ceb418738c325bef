// Control unit, core side
module control_core
  import refiner_pkg::*;
#(
  parameter int NUM_ENGINES = 3,
  parameter int DROP_BITS = count_bits(event_edges_max(NUM_ENGINES) - MERGE_LIMIT),
  parameter int ISSUE_BITS = count_bits(pair_cycles(NUM_ENGINES))
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  // request from the fab side, held data qualified by the synchronized request
  input  logic                   request,
  input  logic                   request_commit,
  input  logic                   request_readback,
  output logic                   acknowledge,
  output logic                   weight_write,
  output logic                   weight_read,

  // core state
  input  logic                   core_idle,
  input  logic                   core_running,
  output logic                   ready,

  // configuration copies
  input  logic                   config_load,
  input  logic [3:0]             shift1_held,
  input  logic [3:0]             shift2_held,
  input  logic [7:0]             threshold_held,
  input  logic [10:0]            slot_length_held,
  output logic [3:0]             shift1,
  output logic [3:0]             shift2,
  output logic [7:0]             threshold,
  output logic [10:0]            slot_length,

  // counted events
  input  logic                   event_taken,
  input  logic                   sync_error,
  input  logic                   node_drop,
  input  logic [NUM_ENGINES-1:0] engine_edge_drop,
  input  logic [DROP_BITS-1:0]   merge_edge_drops,
  input  logic                   merge_edge_drops_valid,
  input  logic [ISSUE_BITS-1:0]  issue_cycles,

  // counter snapshot, held until the next snapshot
  output logic [4:0][15:0]       counter_snapshot,
  output logic [ISSUE_BITS-1:0]  issue_snapshot
);

  localparam bit ENGINE_DROPS = engine_drops_possible(NUM_ENGINES);
  localparam int SNAPSHOT_BITS = ISSUE_BITS + 16 * (ENGINE_DROPS ? 5 : 4);

  logic            weight_access;
  logic            start;
  logic            serving;
  logic            snapshot_load;
  logic            events_step;
  logic            sync_errors_step;
  logic            node_drops_step;
  logic [DROP_BITS-1:0] merge_drops;
  logic [ISSUE_BITS-1:0] issue_value;
  logic [4:0][15:0] counts;
  logic [SNAPSHOT_BITS-1:0] snapshot_data;
  logic [SNAPSHOT_BITS-1:0] snapshot_value;

  // Report ready from a register, so that the idle to armed change cannot glitch into the
  // synchronizer on the fab side.
  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= core_idle || core_running;
    end
  end

  // Serve a request once per rise of the synchronized request. Weight accesses wait for IDLE,
  // where no pair issue reads the weight memories.
  assign weight_access = request_commit || request_readback;
  assign start = request && !acknowledge && !serving && (core_idle || !weight_access);
  assign snapshot_load = start && !weight_access;

  // Pulse the weight memories one cycle after the start, and acknowledge one cycle later, when
  // read-back data stands at the macro outputs.
  always_ff @(posedge clock) begin
    if (reset) begin
      serving <= 1'b0;
      weight_write <= 1'b0;
      weight_read <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      serving <= start;
      weight_write <= start && request_commit;
      weight_read <= start && request_readback;
      if (serving) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // copy the configuration on load
  always_ff @(posedge clock) begin
    if (config_load) begin
      shift1 <= shift1_held;
      shift2 <= shift2_held;
      threshold <= threshold_held;
      slot_length <= slot_length_held;
    end
  end

  // Register the counted events, so that each counter has the whole cycle for its sum. The
  // issue cycles pass the same register, so that a snapshot shows all six values of one cycle.
  always_ff @(posedge clock) begin
    if (reset) begin
      events_step <= 1'b0;
      sync_errors_step <= 1'b0;
      node_drops_step <= 1'b0;
      merge_drops <= '0;
    end else begin
      events_step <= event_taken;
      sync_errors_step <= sync_error;
      node_drops_step <= node_drop;
      merge_drops <= merge_edge_drops_valid ? merge_edge_drops : '0;
    end
    issue_value <= issue_cycles;
  end

  // counters
  saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_events (
    .clock (clock),
    .reset (reset),
    .step  (events_step),
    .count (counts[0])
  );

  saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_sync_errors (
    .clock (clock),
    .reset (reset),
    .step  (sync_errors_step),
    .count (counts[1])
  );

  saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_node_drops (
    .clock (clock),
    .reset (reset),
    .step  (node_drops_step),
    .count (counts[2])
  );

  // Count engine edge drops only where an engine can be given more pairs than its edge memory
  // holds. Otherwise the counter reads 0 and is not built.
  if (ENGINE_DROPS) begin : g_engine_drops
    logic [2:0] engine_drops_now;
    logic [2:0] engine_drops;

    // sum the engine drops of one cycle
    always_comb begin
      engine_drops_now = 3'd0;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        engine_drops_now = engine_drops_now + 3'(engine_edge_drop[engine]);
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        engine_drops <= 3'd0;
      end else begin
        engine_drops <= engine_drops_now;
      end
    end

    saturating_counter #(
      .WIDTH      (16),
      .STEP_WIDTH (3)
    ) u_engine_edge_drops (
      .clock (clock),
      .reset (reset),
      .step  (engine_drops),
      .count (counts[3])
    );

    assign snapshot_data = {issue_value, counts};
    assign {issue_snapshot, counter_snapshot} = snapshot_value;
  end else begin : g_no_engine_drops
    assign counts[3] = '0;
    assign snapshot_data = {issue_value, counts[4], counts[2:0]};
    assign {issue_snapshot, counter_snapshot[4], counter_snapshot[2:0]} = snapshot_value;
    assign counter_snapshot[3] = '0;
  end

  saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (DROP_BITS)
  ) u_merge_edge_drops (
    .clock (clock),
    .reset (reset),
    .step  (merge_drops),
    .count (counts[4])
  );

  // Take every counter and the issue cycles in one cycle. The snapshot is not reset, because
  // the fab side may still be copying it when a core reset comes.
  gated_register #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_snapshot (
    .clock       (clock),
    .scan_enable (scan_enable),
    .enable      (snapshot_load),
    .data        (snapshot_data),
    .value       (snapshot_value)
  );

  // weight accesses only while idle, one at a time
  weight_while_idle : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    (weight_write || weight_read) |-> core_idle
  );

  weight_one_access : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    !(weight_write && weight_read)
  );

  // ready falls only in reset
  ready_holds : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    ready |=> ready
  );

  // acknowledge only after serving
  acknowledge_after_service : assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    $rose(acknowledge) |-> $past(serving)
  );

endmodule
