--- a/rtl/bse_cmd.sv
+++ b/rtl/bse_cmd.sv
@@ -130,7 +130,7 @@
 
   assign table_end = {2'b00, word_field[7:0]} + {1'b0, word_field[16:8]};
   assign table_legal = (state == STATE_IDLE) & (word_field[16:8] != 9'd0) & (table_end <= 10'd256);
-  assign open_legal = (state == STATE_IDLE) & (word_field[8:0] != 9'd0) & (word_field[23:16] != 8'd0);
+  assign open_legal = (state == STATE_IDLE) & (word_field[23:16] != 8'd0);
   assign close_legal = state == STATE_QUERY;
 
   always_comb begin
@@ -259,7 +259,7 @@
   end
 
   always_ff @(posedge header_gate_clk) begin
-    k <= word_field[8:0];
+    k <= word_field[8:0] | {9{word_field[8:0] == 9'd0}};  // k = 0 asks for the whole heap
     k1p1 <= word_field[41:32];
   end
 
