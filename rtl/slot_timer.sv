// Slot timer
module slot_timer
  import refiner_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic [10:0] slot_length,
  input  logic        sof_next,
  input  logic [5:0]  node_count,
  output logic        config_load,
  output logic        core_idle,
  output logic        core_running,
  output logic        slot_start,
  output logic        slot_end,
  output logic [1:0]  slot_index,
  output logic [4:0]  stage_valid,
  output logic [5:0]  nodes_s1,
  output logic [5:0]  nodes_s3,
  output logic        output_start,
  output logic        word_window,
  output logic        event_taken,
  output logic        sync_error
);

  // core states, one flop each
  localparam int LOAD = 0;
  localparam int IDLE = 1;
  localparam int ARMED = 2;
  localparam int RUNNING = 3;
  localparam int DRAINING = 4;
  localparam int SETTLE = 5;

  logic [5:0] state;
  logic [5:0] state_next;
  logic [1:0] settle_count;
  logic       settle_done;
  logic       waiting;
  logic       waiting_next;
  logic       short_slot;
  logic       short_next;
  logic       after_wait;
  logic       drain_request;
  logic       event_open;
  logic       sync_drop;
  logic [9:0] remaining;
  logic [9:0] reload;
  logic       last_cycle;
  logic       slot_due;
  logic       early_due;
  logic       drain_due;
  logic [5:0] nodes_s2;
  logic       take;
  logic       empty;
  logic       stray;
  logic       ignored;

  // slot lengths in cycles
  logic [9:0] short_cycles;
  logic       odd_length;
  assign short_cycles = slot_length[10:1];
  assign odd_length = slot_length[0];

  // Decide the next slot start as flat logic, because node_sof arrives from the first input
  // register and the slot end drives every stage register of the slot.
  logic eligible;
  logic drained;
  logic start_on_sof;
  logic start_anyway;

  assign eligible = odd_length && short_slot;
  assign drained = (stage_valid[3:0] == 4'd0);
  assign start_on_sof = state[ARMED] || ((slot_due || early_due) && !drain_request);
  assign start_anyway = waiting || (slot_due && (drain_request || !eligible)) || drain_due;
  assign slot_end = (start_on_sof && sof_next) || start_anyway;

  // Classify the slot start. A node_sof in the last cycle of a long slot at an odd length is early
  // by one cycle and is taken. While the drain is pending it is ignored, as an on-time one is.
  assign take = sof_next && (start_on_sof || waiting);
  assign empty = !sof_next && (waiting || (slot_due && !drain_request && !eligible));
  assign stray = sof_next && state[RUNNING] && !last_cycle && !early_due;
  assign ignored = sof_next && early_due && drain_request;
  assign waiting_next = slot_due && !drain_request && eligible && !sof_next;

  // A slot re-phased late is short, and the slot after an early start is long. Otherwise slots
  // alternate, starting with a short one.
  assign short_next = waiting ? sof_next : (state[ARMED] || (!short_slot && !early_due));

  // Arm only after RUN has stayed at 1 for four cycles after the copy. A fab reset clears the
  // configuration and RUN at one fab_clk edge, and a copy that caught a cleared value sees the
  // cleared RUN by its fourth edge at the latest, so such a copy never takes an event.
  assign settle_done = (settle_count == 2'd3);

  // Leave ARMED on RUN = 0 unless node_sof comes in the same cycle. That event is then taken
  // and the latched RUN = 0 drains the core at the next slot start.
  assign state_next[LOAD] = 1'b0;
  assign state_next[IDLE] = state[LOAD] || (state[IDLE] && !run) || (state[SETTLE] && !run) || (state[ARMED] && !run && !sof_next) || (drain_due && drained);
  assign state_next[SETTLE] = (state[IDLE] && run) || (state[SETTLE] && run && !settle_done);
  assign state_next[ARMED] = (state[SETTLE] && run && settle_done) || (state[ARMED] && run && !sof_next);
  assign state_next[RUNNING] = (state[ARMED] && sof_next) || (state[RUNNING] && !(slot_due && drain_request));
  assign state_next[DRAINING] = (slot_due && drain_request) || (state[DRAINING] && !(drain_due && drained));

  // Start the slot after a wait cycle with one cycle less, so that an empty slot ends where a
  // long one would have ended and a re-phased short slot keeps its length. Every other new slot
  // is short when the ending one is long, and the first slot is short.
  assign reload = (!early_due && (waiting || state[ARMED] || !short_slot || !odd_length)) ? short_cycles - 10'd1 : short_cycles;

  // configuration copy
  assign config_load = state[LOAD] || (state[IDLE] && run);

  // words of the S0 event
  assign word_window = event_open && !sync_drop && (!waiting || sof_next);

  // Latch RUN = 0 while running. The latch, not the live RUN, stops the next slot start, which
  // keeps the synchronizer output off the slot start path.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 6'd1 << LOAD;
      settle_count <= 2'd0;
      waiting <= 1'b0;
      drain_request <= 1'b0;
      core_idle <= 1'b0;
      core_running <= 1'b0;
    end else begin
      state <= state_next;
      settle_count <= state[SETTLE] ? settle_count + 2'd1 : 2'd0;
      waiting <= waiting_next;
      drain_request <= state_next[RUNNING] && (drain_request || !run);
      core_idle <= state_next[IDLE];
      core_running <= state_next[SETTLE] || state_next[ARMED] || state_next[RUNNING] || state_next[DRAINING];
    end
  end

  // Count the cycles left in the slot, with the last cycle flagged a cycle ahead and the cycle
  // before the end of a long running slot at an odd length flagged two cycles ahead. The wait
  // cycle keeps the last-cycle flag but is not due again. A long slot that starts after the wait
  // cycle is one cycle short already, so it is never ended early: that would leave a slot shorter
  // than the short one, which the issue and merge schedules are not sized for.
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 10'd0;
      last_cycle <= 1'b1;
      slot_due <= 1'b0;
      early_due <= 1'b0;
      drain_due <= 1'b0;
      short_slot <= 1'b1;
      after_wait <= 1'b0;
    end else if (slot_end) begin
      remaining <= reload;
      last_cycle <= 1'b0;
      slot_due <= 1'b0;
      early_due <= 1'b0;
      drain_due <= 1'b0;
      short_slot <= short_next;
      after_wait <= waiting;
    end else if (!last_cycle) begin
      remaining <= remaining - 10'd1;
      last_cycle <= (remaining == 10'd1);
      slot_due <= state[RUNNING] && (remaining == 10'd1);
      early_due <= state[RUNNING] && odd_length && !short_slot && !after_wait && (remaining == 10'd2);
      drain_due <= state[DRAINING] && (remaining == 10'd1);
    end else begin
      slot_due <= 1'b0;
      early_due <= 1'b0;
      drain_due <= 1'b0;
    end
  end

  // slot outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start <= 1'b0;
      slot_index <= 2'd0;
      stage_valid <= 5'd0;
      nodes_s1 <= 6'd0;
      nodes_s2 <= 6'd0;
      nodes_s3 <= 6'd0;
    end else begin
      slot_start <= slot_end;
      if (slot_end) begin
        slot_index <= slot_index + 2'd1;
        stage_valid <= {stage_valid[3:0], take || empty};
        nodes_s1 <= node_count;
        nodes_s2 <= nodes_s1;
        nodes_s3 <= nodes_s2;
      end
    end
  end

  // Close the word window of the S0 event on a stray node_sof, and on an ignored early one, whose
  // words belong to the next event and would otherwise join the last event before the drain.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_open <= 1'b0;
      sync_drop <= 1'b0;
    end else if (slot_end) begin
      event_open <= take;
      sync_drop <= 1'b0;
    end else if (stray || ignored) begin
      sync_drop <= 1'b1;
    end
  end

  // output start and event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      output_start <= 1'b0;
      event_taken <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      output_start <= (state[RUNNING] || state[DRAINING]) && (remaining == 10'(OUTPUT_LEAD)) && stage_valid[3];
      event_taken <= take;
      sync_error <= empty || stray;
    end
  end

  // check the word count and the idle state
  assert property (@(posedge clk) disable iff (reset !== 1'b0) node_count <= 6'(MAX_NODES));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) core_idle |-> (stage_valid == 5'd0));

endmodule
