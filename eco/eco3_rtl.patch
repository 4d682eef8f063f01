diff -ru a/rtl/bse_cmd.sv b/rtl/bse_cmd.sv
--- a/rtl/bse_cmd.sv
+++ b/rtl/bse_cmd.sv
@@ -114,9 +114,14 @@
     word_field <= cmd_data[50:0];
   end
 
+  // A TABLE payload word accepted before the first edge that samples rst_n
+  // low stays until its second entry is issued on that edge; a word pushed on
+  // that edge is discarded, and the register is empty from the next edge on.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (rst) begin
       word_valid <= 1'b0;
+    end else if (!rst_n) begin
+      word_valid <= word_valid & ~consume;
     end else begin
       word_valid <= push | (word_valid & ~consume);
     end
@@ -231,12 +236,10 @@
     table_write_value <= half ? word_field[31:16] : word_field[15:0];
   end
 
+  // A write is issued for every table entry of an accepted word, reset or
+  // not, since the table keeps its contents through reset
   always_ff @(posedge clk) begin
-    if (rst) begin
-      table_write <= 1'b0;
-    end else begin
-      table_write <= table_entry;
-    end
+    table_write <= table_entry;
   end
 
   // QUERY REGISTERS
diff -ru a/rtl/bse_ltable.sv b/rtl/bse_ltable.sv
--- a/rtl/bse_ltable.sv
+++ b/rtl/bse_ltable.sv
@@ -31,12 +31,14 @@
   );
 
   // ACCESS
+  // Reset holds reads off, never a write: a write issued by an entry accepted
+  // before reset reaches the RAM while rst is already high.
   assign address = table_write ? table_write_index : read_address;
   assign write_data = {16'd0, table_write_value};
 
   bse_table_ram u_ram (
     .clk         (ram_clk),
-    .chip_enable (~rst & (table_write | read_now)),
+    .chip_enable (table_write | (~rst & read_now)),
     .write_enable(table_write),
     .address     (address),
     .write_data  (write_data),
diff -ru a/rtl/bse_result.sv b/rtl/bse_result.sv
--- a/rtl/bse_result.sv
+++ b/rtl/bse_result.sv
@@ -40,8 +40,8 @@
   logic        pop;
 
   logic [9:0]  entries_left;      // real entries still to be sent
-  logic [5:0]  bursts_left;       // bursts after the current one
-  logic [2:0]  beat;              // beat within the burst (eight beats)
+  logic [4:0]  bursts_left;       // bursts after the current one
+  logic [3:0]  beat;              // beat within the burst (16 beats)
   logic        packing_done;      // final beat is in the output register
 
   logic        entry_beat;
@@ -120,7 +120,7 @@
   // Entry beats wait for their key. Padding beats wait until every drained key
   // has returned, so the heap is quiet once the final burst is sent.
   assign entry_beat = entries_left != 10'd0;
-  assign final_burst = bursts_left == 6'd0;
+  assign final_burst = bursts_left == 5'd0;
   assign requests_finished = (request_remaining == 9'd0) & (in_flight == 2'd0);
   assign beat_ready = entry_beat ? (buffer_count != 2'd0) : requests_finished;
   assign load = busy & ~packing_done & beat_ready & (~res_valid | res_ready);
@@ -137,19 +137,19 @@
   always_ff @(posedge unit_clk) begin
     if (rst) begin
       entries_left <= 10'd0;
-      bursts_left <= 6'd0;
-      beat <= 3'd0;
+      bursts_left <= 5'd0;
+      beat <= 4'd0;
       packing_done <= 1'b0;
     end else if (drain_start) begin
       entries_left <= live_count;
-      bursts_left <= (live_count == 10'd0) ? 6'd0 : last_entry[8:3];
-      beat <= 3'd0;
+      bursts_left <= (live_count == 10'd0) ? 5'd0 : last_entry[8:4];
+      beat <= 4'd0;
       packing_done <= 1'b0;
     end else if (load) begin
       entries_left <= entries_left - {9'd0, entry_beat};
-      beat <= beat + 3'd1;
-      if (beat == 3'd7) begin
-        bursts_left <= bursts_left - {5'd0, ~final_burst};
+      beat <= beat + 4'd1;
+      if (beat == 4'd15) begin
+        bursts_left <= bursts_left - {4'd0, ~final_burst};
         packing_done <= final_burst;
       end
     end
@@ -175,7 +175,7 @@
     if (rst) begin
       res_last <= 1'b0;
     end else begin
-      res_last <= beat == 3'd7;
+      res_last <= beat == 4'd15;
     end
   end
 
