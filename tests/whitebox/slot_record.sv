// Slot record and check report
module slot_record (
  input logic        clk,
  input logic        reset,
  input logic        slot_end,
  input logic        waiting,
  input logic        early_due,
  input logic        drain_request,
  input logic        sof_next,
  input logic [10:0] slot_length,
  input logic [5:0]  state_next,
  input logic        core_idle
);

  localparam int RUNNING = 3;
  localparam int DRAINING = 4;

  bit    reset_seen = 0;
  int    cycle = -1;
  bit    after_late = 0;
  bit    late;
  bit    early;
  int    length;
  int    reported = 0;
  bit    idle_before = 0;
  string text;

  // Name SLOT_LENGTH_MIN and SLOT_LENGTH_MIN + 1 in the report
  function automatic string length_name(int value);
    if (value == whitebox_counts::slot_length_min) begin
      return $sformatf("%0d (SLOT_LENGTH_MIN)", value);
    end
    if (value == whitebox_counts::slot_length_min + 1) begin
      return $sformatf("%0d (SLOT_LENGTH_MIN + 1)", value);
    end
    return $sformatf("%0d", value);
  endfunction

  // Give a length in cycles, or none
  function automatic string cycles(int value);
    return (value == 0) ? "none" : $sformatf("%0d cycles", value);
  endfunction

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      reset_seen = 1;
      cycle = -1;
      after_late = 0;
      whitebox_counts::late_rephase = 0;
      whitebox_counts::early_rephase = 0;
    end else if (reset_seen) begin
      if (slot_end) begin

        // Classify the boundary
        late = waiting && sof_next;
        early = early_due && sof_next && !drain_request;
        whitebox_counts::late_rephase = late;
        whitebox_counts::early_rephase = early;
        whitebox_counts::late_rephases += late;
        whitebox_counts::early_rephases += early;

        // Record the slot that ends here
        if (cycle >= 0) begin
          length = cycle + 1;
          if (!whitebox_counts::slots_at_length.exists(slot_length)) begin
            whitebox_counts::slots_at_length[slot_length] = 0;
            whitebox_counts::shortest_at_length[slot_length] = 0;
          end
          whitebox_counts::slots_at_length[slot_length]++;
          whitebox_counts::shortest_at_length[slot_length] =
            whitebox_counts::smaller(whitebox_counts::shortest_at_length[slot_length], length);
          if (after_late || early) begin
            whitebox_counts::shortest_rephase_slot = whitebox_counts::smaller(whitebox_counts::shortest_rephase_slot, length);
          end
        end

        // Start the next slot while the core runs or drains
        cycle = (state_next[RUNNING] || state_next[DRAINING]) ? 0 : -1;
        after_late = late;
      end else if (cycle >= 0) begin
        cycle++;
      end
    end
  end

  // Report the counts each time the core returns to idle
  always @(posedge clk) begin
    if (core_idle && !idle_before && whitebox_counts::slot_starts != reported) begin
      reported = whitebox_counts::slot_starts;
      text = "";
      foreach (whitebox_counts::slots_at_length[value]) begin
        text = {text, $sformatf(", SLOT_LENGTH %s: %0d slots, shortest %s", length_name(value),
                                whitebox_counts::slots_at_length[value], cycles(whitebox_counts::shortest_at_length[value]))};
      end
      $display("[%0.1f ns] slot record: %0d late and %0d early re-phases, shortest slot at a re-phase %s%s",
               $realtime, whitebox_counts::late_rephases, whitebox_counts::early_rephases,
               cycles(whitebox_counts::shortest_rephase_slot), text);
      $display("[%0.1f ns] merge schedule check: ended before all %0d slot starts, last edge in cycle %0d of its slot; %0d slots with edges, shortest %s, least margin %s; %0d at the merge limit, shortest %s, least margin %s; %0d at a re-phase, shortest %s, least margin %s",
               $realtime, whitebox_counts::slot_starts, whitebox_counts::latest_edge,
               whitebox_counts::merge_slots, cycles(whitebox_counts::shortest_merge_slot),
               cycles(whitebox_counts::least_margin), whitebox_counts::limit_slots,
               cycles(whitebox_counts::shortest_limit_slot), cycles(whitebox_counts::least_limit_margin),
               whitebox_counts::rephase_merge_slots, cycles(whitebox_counts::shortest_rephase_merge_slot),
               cycles(whitebox_counts::least_rephase_margin));
      $display("[%0.1f ns] output buffer clock check: %0d word gates, %0d writes, each on a rising edge of core_clk",
               $realtime, whitebox_counts::buffer_gates, whitebox_counts::buffer_writes);
      if (whitebox_counts::buffer_gates != 48) begin
        $error("output buffer clock check watches %0d word gates, expected 48", whitebox_counts::buffer_gates);
      end
    end
    idle_before = core_idle;
  end

endmodule

bind slot_timer slot_record u_slot_record (
  .clk           (clk),
  .reset         (reset),
  .slot_end      (slot_end),
  .waiting       (waiting),
  .early_due     (early_due),
  .drain_request (drain_request),
  .sof_next      (sof_next),
  .slot_length   (slot_length),
  .state_next    (state_next),
  .core_idle     (core_idle)
);
