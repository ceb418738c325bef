--- a/model/refiner_model.sv
+++ b/model/refiner_model.sv
@@ -172,7 +172,8 @@
     word[11:0] = et_sum[11:0];
     word[17:12] = eta[5:0];
     word[23:18] = phi[5:0];
-    word[31:24] = count[7:0];
+    word[29:24] = count[5:0];
+    word[31:30] = 2'b00;
     return word;
   endfunction
 
@@ -197,6 +198,7 @@
     int engine_edge_drops;
     int merge_edge_drops;
     int issue_cycles;
+    bit edges_dropped;
   endclass
 
   // One event from its node list to its cluster words. Nodes past the 48th are ignored.
@@ -293,6 +295,11 @@
         result.words[w] = make_cluster_word(et_sum, node_eta(nodes[w]), node_phi(nodes[w]), count);
       end
     end
+
+    // Flag word 0 when the engines kept more edges than the merge unit takes. The flag comes from the
+    // count of accepted edges and not from the drop count, so that it also checks the drop logic.
+    result.edges_dropped = (result.accepted_edges - result.engine_edge_drops > MERGE_LIMIT);
+    result.words[0][31] = result.edges_dropped;
     return result;
   endfunction
 
