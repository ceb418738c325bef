--- a/rtl/slot_timer.sv
+++ b/rtl/slot_timer.sv
@@ -29,9 +29,12 @@
   localparam int ARMED = 2;
   localparam int RUNNING = 3;
   localparam int DRAINING = 4;
+  localparam int SETTLE = 5;
 
-  logic [4:0] state;
-  logic [4:0] state_next;
+  logic [5:0] state;
+  logic [5:0] state_next;
+  logic [1:0] settle_count;
+  logic       settle_done;
   logic       waiting;
   logic       waiting_next;
   logic       short_slot;
@@ -77,11 +80,17 @@
   // A re-phased slot is short. Otherwise slots alternate, starting with a short one.
   assign short_next = waiting ? sof_next : (state[ARMED] || !short_slot);
 
+  // Arm only after RUN has stayed at 1 for four cycles after the copy. A fab reset clears the
+  // configuration and RUN at one fab_clk edge, and a copy that caught a cleared value sees the
+  // cleared RUN by its fourth edge at the latest, so such a copy never takes an event.
+  assign settle_done = (settle_count == 2'd3);
+
   // Leave ARMED on RUN = 0 unless node_sof comes in the same cycle. That event is then taken
   // and the latched RUN = 0 drains the core at the next slot start.
   assign state_next[LOAD] = 1'b0;
-  assign state_next[IDLE] = state[LOAD] || (state[IDLE] && !run) || (state[ARMED] && !run && !sof_next) || (drain_due && drained);
-  assign state_next[ARMED] = (state[IDLE] && run) || (state[ARMED] && run && !sof_next);
+  assign state_next[IDLE] = state[LOAD] || (state[IDLE] && !run) || (state[SETTLE] && !run) || (state[ARMED] && !run && !sof_next) || (drain_due && drained);
+  assign state_next[SETTLE] = (state[IDLE] && run) || (state[SETTLE] && run && !settle_done);
+  assign state_next[ARMED] = (state[SETTLE] && run && settle_done) || (state[ARMED] && run && !sof_next);
   assign state_next[RUNNING] = (state[ARMED] && sof_next) || (state[RUNNING] && !(slot_due && drain_request));
   assign state_next[DRAINING] = (slot_due && drain_request) || (state[DRAINING] && !(drain_due && drained));
 
@@ -100,17 +109,19 @@
   // keeps the synchronizer output off the slot start path.
   always_ff @(posedge clk) begin
     if (reset) begin
-      state <= 5'd1 << LOAD;
+      state <= 6'd1 << LOAD;
+      settle_count <= 2'd0;
       waiting <= 1'b0;
       drain_request <= 1'b0;
       core_idle <= 1'b0;
       core_running <= 1'b0;
     end else begin
       state <= state_next;
+      settle_count <= state[SETTLE] ? settle_count + 2'd1 : 2'd0;
       waiting <= waiting_next;
       drain_request <= state_next[RUNNING] && (drain_request || !run);
       core_idle <= state_next[IDLE];
-      core_running <= state_next[ARMED] || state_next[RUNNING] || state_next[DRAINING];
+      core_running <= state_next[SETTLE] || state_next[ARMED] || state_next[RUNNING] || state_next[DRAINING];
     end
   end
 
