--- a/rtl/bse_result.sv
+++ b/rtl/bse_result.sv
@@ -40,8 +40,8 @@
   logic        pop;
 
   logic [9:0]  entries_left;      // real entries still to be sent
-  logic [4:0]  bursts_left;       // bursts after the current one
-  logic [3:0]  beat;              // beat within the burst
+  logic [5:0]  bursts_left;       // bursts after the current one
+  logic [2:0]  beat;              // beat within the burst (eight beats)
   logic        packing_done;      // final beat is in the output register
 
   logic        entry_beat;
@@ -120,7 +120,7 @@
   // Entry beats wait for their key. Padding beats wait until every drained key
   // has returned, so the heap is quiet once the final burst is sent.
   assign entry_beat = entries_left != 10'd0;
-  assign final_burst = bursts_left == 5'd0;
+  assign final_burst = bursts_left == 6'd0;
   assign requests_finished = (request_remaining == 9'd0) & (in_flight == 2'd0);
   assign beat_ready = entry_beat ? (buffer_count != 2'd0) : requests_finished;
   assign load = busy & ~packing_done & beat_ready & (~res_valid | res_ready);
@@ -137,19 +137,19 @@
   always_ff @(posedge unit_clk) begin
     if (rst) begin
       entries_left <= 10'd0;
-      bursts_left <= 5'd0;
-      beat <= 4'd0;
+      bursts_left <= 6'd0;
+      beat <= 3'd0;
       packing_done <= 1'b0;
     end else if (drain_start) begin
       entries_left <= live_count;
-      bursts_left <= (live_count == 10'd0) ? 5'd0 : last_entry[8:4];
-      beat <= 4'd0;
+      bursts_left <= (live_count == 10'd0) ? 6'd0 : last_entry[8:3];
+      beat <= 3'd0;
       packing_done <= 1'b0;
     end else if (load) begin
       entries_left <= entries_left - {9'd0, entry_beat};
-      beat <= beat + 4'd1;
-      if (beat == 4'd15) begin
-        bursts_left <= bursts_left - {4'd0, ~final_burst};
+      beat <= beat + 3'd1;
+      if (beat == 3'd7) begin
+        bursts_left <= bursts_left - {5'd0, ~final_burst};
         packing_done <= final_burst;
       end
     end
@@ -175,7 +175,7 @@
     if (rst) begin
       res_last <= 1'b0;
     end else begin
-      res_last <= beat == 4'd15;
+      res_last <= beat == 3'd7;
     end
   end
 
