deliberate test bug (c): bits 0 and 1 of the sequence count are swapped on
their way into the header
--- a/build/catboat_pmi_seq/src/rtl/packer.sv
+++ b/build/catboat_pmi_seq/src/rtl/packer.sv
@@ -106,7 +106,7 @@
       if (write_pointer[1:0] == 2'(e)) begin
         if (item_word) begin
           buffer_word[e] <= {item_first, item_last, item_data[63:48],
-                             item_first ? sequence_count : item_data[47:44], item_data[43:0]};
+                             item_first ? {sequence_count[3:2], sequence_count[0], sequence_count[1]} : item_data[47:44], item_data[43:0]};
         end else begin
           buffer_word[e][65] <= 1'b0;
           buffer_word[e][64] <= item_last;
