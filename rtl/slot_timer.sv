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

  typedef enum logic [2:0] {
    LOAD,
    IDLE,
    ARMED,
    RUNNING,
    DRAINING
  } core_state_t;

  core_state_t state;
  core_state_t state_next;
  logic        waiting;
  logic        waiting_next;
  logic        short_slot;
  logic        short_next;
  logic        drain_request;
  logic        event_open;
  logic        sync_drop;
  logic [9:0]  remaining;
  logic [9:0]  reload;
  logic [5:0]  nodes_s2;
  logic        counting;
  logic        last_cycle;
  logic        stop;
  logic        take;
  logic        empty;
  logic        stray;

  // slot lengths in cycles
  logic [9:0] short_cycles;
  logic       odd_length;
  assign short_cycles = slot_length[10:1];
  assign odd_length = slot_length[0];

  // slot position
  assign counting = (state == RUNNING) || (state == DRAINING);
  assign last_cycle = (remaining == 10'd0);
  assign stop = drain_request || !run;

  // decide the next slot start
  always_comb begin
    state_next = state;
    slot_end = 1'b0;
    waiting_next = 1'b0;
    short_next = !short_slot;
    take = 1'b0;
    empty = 1'b0;
    stray = 1'b0;
    case (state)
      LOAD: begin
        state_next = IDLE;
      end
      IDLE: begin
        if (run) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (!run) begin
          state_next = IDLE;
        end else if (sof_next) begin
          state_next = RUNNING;
          slot_end = 1'b1;
          short_next = 1'b1;
          take = 1'b1;
        end
      end
      RUNNING: begin
        if (waiting) begin
          slot_end = 1'b1;
          short_next = sof_next;
          take = sof_next;
          empty = !sof_next;
        end else if (last_cycle) begin
          if (stop) begin
            state_next = DRAINING;
            slot_end = 1'b1;
          end else if (sof_next) begin
            slot_end = 1'b1;
            take = 1'b1;
          end else if (odd_length && short_slot) begin
            waiting_next = 1'b1;
          end else begin
            slot_end = 1'b1;
            empty = 1'b1;
          end
        end else if (sof_next) begin
          stray = 1'b1;
        end
      end
      DRAINING: begin
        if (last_cycle) begin
          slot_end = 1'b1;
          if (stage_valid[3:0] == 4'd0) begin
            state_next = IDLE;
          end
        end
      end
      default: begin
        state_next = LOAD;
      end
    endcase
  end

  // Start the slot after a wait cycle with one cycle less, so that an empty slot ends where a
  // long one would have ended and a re-phased short slot keeps its length.
  assign reload = (waiting || short_next || !odd_length) ? short_cycles - 10'd1 : short_cycles;

  // configuration copy
  assign config_load = (state == LOAD) || ((state == IDLE) && run);

  // words of the S0 event
  assign word_window = event_open && !sync_drop && (!waiting || sof_next);

  // core state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LOAD;
      waiting <= 1'b0;
      drain_request <= 1'b0;
      core_idle <= 1'b0;
      core_running <= 1'b0;
    end else begin
      state <= state_next;
      waiting <= waiting_next;
      drain_request <= (state_next == RUNNING) && stop;
      core_idle <= (state_next == IDLE);
      core_running <= (state_next == ARMED) || (state_next == RUNNING) || (state_next == DRAINING);
    end
  end

  // slot counter
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 10'd0;
      short_slot <= 1'b1;
    end else if (slot_end) begin
      remaining <= reload;
      short_slot <= short_next;
    end else if (!last_cycle) begin
      remaining <= remaining - 10'd1;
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

  // word window of the S0 event
  always_ff @(posedge clk) begin
    if (reset) begin
      event_open <= 1'b0;
      sync_drop <= 1'b0;
    end else if (slot_end) begin
      event_open <= take;
      sync_drop <= 1'b0;
    end else if (stray) begin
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
      output_start <= counting && !waiting && (remaining == 10'(OUTPUT_LEAD)) && stage_valid[3];
      event_taken <= take;
      sync_error <= empty || stray;
    end
  end

  // check the word count and the idle state
  assert property (@(posedge clk) disable iff (reset) node_count <= 6'(MAX_NODES));
  assert property (@(posedge clk) disable iff (reset) core_idle |-> (stage_valid == 5'd0));

endmodule
