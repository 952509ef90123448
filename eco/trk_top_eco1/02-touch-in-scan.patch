--- a/rtl/meas_unit.sv
+++ b/rtl/meas_unit.sv
@@ -362,11 +362,16 @@
   logic fresh;
   logic restarted;
   logic restarted_now;
+  logic record_restarted;
+  logic kept;
   logic fresh_now;
   logic skipped;
 
+  // Once the first store word is written the record stands as made. A later start or stop only
+  // cancels its loop update and fresh clear, and the start's own store writes come after words 6 and 5.
   assign restarted_now = restarted | touched;
-  assign fresh_now = fresh | restarted_now;
+  assign record_restarted = restarted_now & ~kept;
+  assign fresh_now = fresh | record_restarted;
   assign skipped = short_epoch | gap | fresh_now;
   assign filter_start = (state == FILTER) & quotient_ready & ~filter_running;
 
@@ -412,8 +417,8 @@
   logic step_flag;
 
   assign saturated = |dump[251:240];
-  assign last_write = (skipped & (write_count == 2'd1)) | (write_count == 2'd3);
-  assign step_flag = step_taken & ~restarted_now;
+  assign last_write = (write_count == 2'd3);
+  assign step_flag = step_taken & ~record_restarted;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -425,6 +430,7 @@
       write_count <= '0;
       beat <= '0;
       restarted <= 1'b0;
+      kept <= 1'b0;
       fresh <= 1'b0;
       divide_prepare <= 1'b0;
       divide_start <= 1'b0;
@@ -459,7 +465,8 @@
           if (selected) begin
             issue_count <= '0;
             return_count <= '0;
-            restarted <= restarted_set[channel];
+            restarted <= restarted_set[channel] | touched;
+            kept <= 1'b0;
             fresh <= channel_fresh[channel];
             quotient_ready <= 1'b0;
             state <= READ;
@@ -495,18 +502,19 @@
 
         FILTER: begin
           if (filter_done) begin
-            write_count <= '0;
+            write_count <= skipped ? 2'd2 : 2'd0;
             state <= restarted_now ? RECORD : WRITE;
             beat <= '0;
           end
         end
 
         WRITE: begin
-          if (restarted_now) begin
+          if (record_restarted) begin
             beat <= '0;
             state <= RECORD;
           end else if (store_grant) begin
             write_count <= write_count + 2'd1;
+            kept <= 1'b1;
             if (last_write) begin
               beat <= '0;
               state <= RECORD;
@@ -537,7 +545,7 @@
     end
   end
 
-  // store access: seven reads, then two or four writes
+  // store access: seven reads, then two or four writes, words 6 and 5 first
   always_comb begin
     store_request = 1'b0;
     store_write = 1'b0;
@@ -547,29 +555,29 @@
     if (state == READ) begin
       store_request = (issue_count != 3'd7);
     end else if (state == WRITE) begin
-      store_request = ~restarted_now;
+      store_request = ~record_restarted;
       store_write = 1'b1;
-      // a skipped record writes only its resolved delay and the filter, in the high halves of
-      // words 7 and 4
+      // a skipped record starts at the third write, so it writes only its resolved delay and the
+      // filter, in the high halves of words 7 and 4
       case (write_count)
         2'd0: begin
+          store_address = {channel, 3'd6};
+          store_data = {subcarrier_error, steps_next, code_state_next};
+        end
+        2'd1: begin
+          store_address = {channel, 3'd5};
+          store_data = {carrier_rate, carrier_state_next};
+        end
+        2'd2: begin
           store_address = {channel, 3'd7};
           store_data = {resolved_delay, code_rate};
           store_halves = {1'b1, ~skipped};
         end
-        2'd1: begin
+        default: begin
           store_address = {channel, 3'd4};
           store_data = {disagreement_next, 32'd0};
           store_halves = 2'b10;
         end
-        2'd2: begin
-          store_address = {channel, 3'd6};
-          store_data = {subcarrier_error, steps_next, code_state_next};
-        end
-        default: begin
-          store_address = {channel, 3'd5};
-          store_data = {carrier_rate, carrier_state_next};
-        end
       endcase
     end
   end
@@ -597,7 +605,7 @@
   assign beat_valid = (state == RECORD);
   assign beat_first = (beat == 4'd0);
   assign beat_data = {beat, channel, payload};
-  assign loop_queue_valid = (state == RECORD) & (beat == 4'd0) & ~skipped;
+  assign loop_queue_valid = (state == RECORD) & (beat == 4'd0) & ~skipped & ~restarted_now;
   assign fresh_clear = (state == RECORD) & (beat == 4'd0) & ~restarted_now;
   assign loop_queue_channel = channel;
   assign busy = (state != IDLE);
