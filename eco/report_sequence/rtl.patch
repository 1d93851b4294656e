--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -53,6 +53,22 @@
   end
 
   // --------------------------------------------------------------------------
+  // Report sequence number
+  // --------------------------------------------------------------------------
+  // Each kept header beat takes the count into bits [47:44] and advances it,
+  // modulo 16. The core reset and the report flush clear it, so the first
+  // report kept after either carries 0 (Catboat-PMI Interface, section 3.1).
+  logic [3:0] sequence_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_core_n || flush) begin
+      sequence_count <= 4'd0;
+    end else if (keep && item_word && item_first) begin
+      sequence_count <= sequence_count + 4'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Beat assembly
   // --------------------------------------------------------------------------
   // Fields go straight into the buffer entry at the write pointer, which
@@ -89,7 +105,8 @@
     for (int e = 0; e < 4; e++) begin
       if (write_pointer[1:0] == 2'(e)) begin
         if (item_word) begin
-          buffer_word[e] <= {item_first, item_last, item_data};
+          buffer_word[e] <= {item_first, item_last, item_data[63:48],
+                             item_first ? sequence_count : item_data[47:44], item_data[43:0]};
         end else begin
           buffer_word[e][65] <= 1'b0;
           buffer_word[e][64] <= item_last;
