// Merge schedule check
module merge_schedule_check
  import refiner_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input logic        clk,
  input logic        reset,
  input logic        slot_start,
  input logic        next_valid,
  input logic        schedule_valid,
  input logic        select_valid,
  input logic [8:0]  schedule_total,
  input logic [46:0] node_a_hot,
  input logic [47:1] node_b_hot
);

  bit reset_seen = 0;
  int cycle = -1;
  int last_edge = -1;
  bit at_limit = 0;
  bit rephased = 0;
  int length;
  int margin;

  initial begin
    whitebox_counts::slot_length_min = slot_length_min(ENGINES);
  end

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      reset_seen = 1;
      cycle = -1;
      last_edge = -1;
      at_limit = 0;
      rephased = 0;
    end else if (reset_seen) begin
      if (slot_start) begin

        // Check that the schedule and the table updates have ended
        if (next_valid || schedule_valid || select_valid || node_a_hot != '0 || node_b_hot != '0) begin
          $error("merge schedule still running at a slot start %0d cycles after the last one: next_valid %b, schedule_valid %b (edge %0d), select_valid %b, table update %b (%0.3f ns)",
                 cycle + 1, next_valid, schedule_valid, schedule_total, select_valid,
                 (node_a_hot != '0 || node_b_hot != '0), $realtime);
        end
        whitebox_counts::slot_starts++;

        // Record the slot that ends here
        length = cycle + 1;
        margin = length - last_edge;
        rephased = rephased || whitebox_counts::early_rephase;
        if (cycle >= 0 && last_edge >= 0) begin
          whitebox_counts::merge_slots++;
          whitebox_counts::shortest_merge_slot = whitebox_counts::smaller(whitebox_counts::shortest_merge_slot, length);
          whitebox_counts::least_margin = whitebox_counts::smaller(whitebox_counts::least_margin, margin);
          if (last_edge > whitebox_counts::latest_edge) begin
            whitebox_counts::latest_edge = last_edge;
          end
          if (at_limit) begin
            whitebox_counts::limit_slots++;
            whitebox_counts::shortest_limit_slot = whitebox_counts::smaller(whitebox_counts::shortest_limit_slot, length);
            whitebox_counts::least_limit_margin = whitebox_counts::smaller(whitebox_counts::least_limit_margin, margin);
          end
          if (rephased) begin
            whitebox_counts::rephase_merge_slots++;
            whitebox_counts::shortest_rephase_merge_slot = whitebox_counts::smaller(whitebox_counts::shortest_rephase_merge_slot, length);
            whitebox_counts::least_rephase_margin = whitebox_counts::smaller(whitebox_counts::least_rephase_margin, margin);
          end
        end

        // Start the next slot
        cycle = 0;
        last_edge = -1;
        at_limit = 0;
        rephased = whitebox_counts::late_rephase;
      end else if (cycle >= 0) begin
        cycle++;
      end

      // Note the last scheduled edge
      if (next_valid) begin
        last_edge = cycle;
      end
      if (schedule_valid && schedule_total == 9'(MERGE_LIMIT)) begin
        at_limit = 1;
      end
    end
  end

endmodule

bind merge_unit merge_schedule_check #(
  .ENGINES (NUM_ENGINES)
) u_schedule_check (
  .clk            (clk),
  .reset          (reset),
  .slot_start     (slot_start),
  .next_valid     (next_valid),
  .schedule_valid (schedule_valid),
  .select_valid   (select_valid),
  .schedule_total (schedule_total),
  .node_a_hot     (node_a_hot),
  .node_b_hot     (node_b_hot)
);
