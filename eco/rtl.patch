--- a/rtl/cluster_builder.sv
+++ b/rtl/cluster_builder.sv
@@ -11,6 +11,7 @@
   input  logic [47:0][5:0]  labels,
   input  logic [47:0][21:0] attributes_s3,
   input  logic              output_start,
+  input  logic              edges_dropped,
   output logic              cluster_first,
   output logic              cluster_valid,
   output logic [31:0]       cluster_data
@@ -253,7 +254,7 @@
   end
 
   always_ff @(posedge clk) begin
-    cluster_data <= reading ? read_data : 32'd0;
+    cluster_data <= reading ? {output_start && edges_dropped, read_data[30:0]} : 32'd0;
   end
 
   // Check that the previous event's word is read before it is written again
--- a/rtl/cluster_refiner.sv
+++ b/rtl/cluster_refiner.sv
@@ -75,6 +75,7 @@
   logic [NUM_ENGINES-1:0]    engine_edge_drop;
   logic [DROP_BITS-1:0]      merge_edge_drops;
   logic                      merge_edge_drops_valid;
+  logic                      edges_dropped;
   logic [ISSUE_BITS-1:0]     issue_cycles;
 
   // pair issue
@@ -252,6 +253,15 @@
     .labels            (labels)
   );
 
+  // Take the S3 event's drop count into its flag at the slot start, before the merge unit writes the
+  // next event's count. A slot whose event wrote no count in S2 gets 0, so a stale count never
+  // reaches a later slot.
+  always_ff @(posedge core_clk) begin
+    if (slot_start) begin
+      edges_dropped <= (merge_edge_drops != '0) && stage_valid[3];
+    end
+  end
+
   cluster_builder u_builder (
     .clk           (core_clk),
     .reset         (core_reset),
@@ -262,6 +272,7 @@
     .labels        (labels),
     .attributes_s3 (attributes_s3),
     .output_start  (output_start),
+    .edges_dropped (edges_dropped),
     .cluster_first (cluster_first),
     .cluster_valid (cluster_valid),
     .cluster_data  (cluster_data)
