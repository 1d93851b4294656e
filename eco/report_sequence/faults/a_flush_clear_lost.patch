deliberate test bug (a): the sequence count is cleared by the core reset only,
not by the report flush, so a report reset alone leaves it running
--- a/build/catboat_pmi_seq/src/rtl/packer.sv
+++ b/build/catboat_pmi_seq/src/rtl/packer.sv
@@ -61,7 +61,7 @@
   logic [3:0] sequence_count;
 
   always_ff @(posedge clk) begin
-    if (!rst_core_n || flush) begin
+    if (!rst_core_n) begin
       sequence_count <= 4'd0;
     end else if (keep && item_word && item_first) begin
       sequence_count <= sequence_count + 4'd1;
