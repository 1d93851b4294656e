deliberate test bug (b): the sequence count advances on every kept item, each
beat word and each coefficient field, instead of on each kept header beat
--- a/build/catboat_pmi_seq/src/rtl/packer.sv
+++ b/build/catboat_pmi_seq/src/rtl/packer.sv
@@ -63,7 +63,7 @@
   always_ff @(posedge clk) begin
     if (!rst_core_n || flush) begin
       sequence_count <= 4'd0;
-    end else if (keep && item_word && item_first) begin
+    end else if (keep) begin
       sequence_count <= sequence_count + 4'd1;
     end
   end
