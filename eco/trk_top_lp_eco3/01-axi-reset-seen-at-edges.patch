--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -44,7 +44,7 @@
     RESPOND
   } state_t;
 
-  // own reset, and its late copy for the handshake registers
+  // own reset, and its late copy for the register that the core side reads
   logic local_rst_n;
   logic [3:0] delay_chain;
   logic handshake_rst_n;
@@ -56,21 +56,6 @@
     .rst_out_n(local_rst_n)
   );
 
-  // core reset seen from this side
-  // Two axi_clk flops take core_side_up, so that every handshake register sees one value of the
-  // core's reset at each edge, and the ready signals change only at an edge while the core resets.
-  logic core_up;
-
-  sync_2ff #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
-  ) u_core_reset_sync (
-    .clk(axi_clk),
-    .rst_n(local_rst_n),
-    .d(core_side_up),
-    .q(core_up)
-  );
-
   logic local_up;
 
   always_ff @(posedge axi_clk or negedge local_rst_n) begin
@@ -81,8 +66,8 @@
     end
   end
 
-  // the chain has no reset of its own, so the handshake registers clear four axi_clk cycles
-  // after axi_rst_n falls, when the core side has already stopped looking at them
+  // the chain has no reset of its own, so request and the copy of the core's reset clear four
+  // axi_clk cycles after axi_rst_n falls, when the core side has already stopped looking at them
   always_ff @(posedge axi_clk) begin
     delay_chain <= {delay_chain[2:0], local_up};
   end
@@ -90,7 +75,28 @@
   assign handshake_rst_n = test_mode ? axi_rst_n : delay_chain[3];
   assign axi_side_up = local_up;
 
+  // core reset seen from this side
+  // Two axi_clk flops take core_side_up, and the late reset clears them, so that core_up changes only
+  // at an edge and every register that reads it sees one value there.
+  logic core_up;
+
+  sync_2ff #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_core_reset_sync (
+    .clk(axi_clk),
+    .rst_n(handshake_rst_n),
+    .d(core_side_up),
+    .q(core_up)
+  );
+
   // channel handshakes
+  // An AXI master in reset changes its inputs between edges, so every register here that reads them is
+  // cleared by axi_rst_n at once, and whatever it takes at the edge where the reset falls is cleared
+  // again within the reset's clear delay. The payload is the exception, since the core side reads it
+  // only while request is high and no handshake loads it then. request changes only at an edge, and
+  // reads taken alone, one edge after the handshake, when a reset that fell near the handshake's edge
+  // has cleared taken.
   state_t state;
   logic address_ready;
   logic data_ready;
@@ -98,6 +104,7 @@
   logic write_valid;
   logic read_valid;
   logic [1:0] response;
+  logic taken;
   logic write_fire;
   logic read_fire;
   logic write_done;
@@ -107,8 +114,8 @@
   assign s_axi_awready = address_ready & core_up;
   assign s_axi_wready = data_ready & core_up;
   assign s_axi_arready = read_ready & core_up;
-  assign s_axi_bvalid = write_valid & local_up;
-  assign s_axi_rvalid = read_valid & local_up;
+  assign s_axi_bvalid = write_valid;
+  assign s_axi_rvalid = read_valid;
   assign s_axi_bresp = response;
   assign s_axi_rresp = response;
 
@@ -118,8 +125,8 @@
   assign read_done = s_axi_rvalid & s_axi_rready;
   assign peer_busy = acknowledge & core_up;
 
-  always_ff @(posedge axi_clk or negedge handshake_rst_n) begin
-    if (!handshake_rst_n) begin
+  always_ff @(posedge axi_clk or negedge local_rst_n) begin
+    if (!local_rst_n) begin
       state <= IDLE;
       address_ready <= 1'b0;
       data_ready <= 1'b0;
@@ -127,9 +134,9 @@
       write_valid <= 1'b0;
       read_valid <= 1'b0;
       response <= RESP_OKAY;
-      request <= 1'b0;
-      request_write <= 1'b0;
+      taken <= 1'b0;
     end else begin
+      taken <= 1'b0;
       case (state)
         IDLE: begin
           if (core_up && !peer_busy && s_axi_awvalid && s_axi_wvalid) begin
@@ -146,8 +153,7 @@
           address_ready <= 1'b0;
           data_ready <= 1'b0;
           if (write_fire) begin
-            request <= 1'b1;
-            request_write <= 1'b1;
+            taken <= 1'b1;
             state <= WAIT_ACK;
           end else begin
             state <= IDLE;
@@ -157,8 +163,7 @@
         ACCEPT_READ: begin
           read_ready <= 1'b0;
           if (read_fire) begin
-            request <= 1'b1;
-            request_write <= 1'b0;
+            taken <= 1'b1;
             state <= WAIT_ACK;
           end else begin
             state <= IDLE;
@@ -168,13 +173,11 @@
         WAIT_ACK: begin
           // a core reset ends the transaction here, before or instead of its access
           if (!core_up) begin
-            request <= 1'b0;
             response <= RESP_SLVERR;
             write_valid <= request_write;
             read_valid <= ~request_write;
             state <= RESPOND;
-          end else if (acknowledge) begin
-            request <= 1'b0;
+          end else if (request && acknowledge) begin
             response <= RESP_OKAY;
             write_valid <= request_write;
             read_valid <= ~request_write;
@@ -197,7 +200,25 @@
     end
   end
 
-  // request payload, held while request is high
+  // request to the core side, raised one edge after the handshake and dropped with the acknowledge
+  // or when the core's reset is seen, on the same edges as the state above
+  always_ff @(posedge axi_clk or negedge handshake_rst_n) begin
+    if (!handshake_rst_n) begin
+      request <= 1'b0;
+    end else if (!request) begin
+      request <= taken & core_up;
+    end else if (acknowledge || !core_up) begin
+      request <= 1'b0;
+    end
+  end
+
+  // request payload, loaded at the handshake's edge and held until the next handshake
+  always_ff @(posedge axi_clk) begin
+    if (write_fire || read_fire) begin
+      request_write <= write_fire;
+    end
+  end
+
   logic payload_clk;
 
   clock_gate u_payload_gate (
@@ -223,7 +244,7 @@
   logic read_data_load;
   logic read_data_clk;
 
-  assign read_data_load = (state == WAIT_ACK) & ~request_write & (acknowledge | ~core_up);
+  assign read_data_load = (state == WAIT_ACK) & ~request_write & ((request & acknowledge) | ~core_up);
 
   clock_gate u_read_data_gate (
     .clk(axi_clk),
@@ -232,8 +253,8 @@
     .gated_clk(read_data_clk)
   );
 
-  always_ff @(posedge read_data_clk or negedge handshake_rst_n) begin
-    if (!handshake_rst_n) begin
+  always_ff @(posedge read_data_clk or negedge local_rst_n) begin
+    if (!local_rst_n) begin
       s_axi_rdata <= '0;
     end else if (core_up) begin
       s_axi_rdata <= acknowledge_data;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -137,13 +137,14 @@
   assign core_side_up = core_up;
 
   // AXI reset seen from this side
-  // Its flops clear with the handshake registers, and those read the core's own reset only from the
-  // chain, so that every value they read changes at a clk edge. An access starts while the chain's
-  // second flop is set, and is acknowledged one edge after it was performed if the first flop shows
-  // that the core was up at that edge, so an access that the core's reset overtakes gets no answer.
+  // Its flops clear with the handshake registers, and those start an access while the chain's second
+  // flop shows the core up. The queues and the store's arbiter that the state waits on are cleared by
+  // rst_n at once, so the state can take values that disagree at the edge where rst_n falls, and keeps
+  // them until the late reset. In that time it performs nothing, since every write also needs core_up,
+  // and answers nothing: acknowledge is set one edge after the access by acknowledge alone reading
+  // core_up, which a reset that fell at or before the access's edge has cleared by then.
   logic axi_up;
   logic core_live;
-  logic core_was_up;
 
   sync_2ff #(
     .WIDTH(1),
@@ -156,7 +157,6 @@
   );
 
   assign core_live = delay_chain[1];
-  assign core_was_up = delay_chain[0];
 
   // access sequence
   state_t state;
@@ -261,17 +261,15 @@
           end
         end
 
+        // the only register that reads core_up here is acknowledge
         CONFIRM: begin
-          if (core_was_up) begin
-            acknowledge <= 1'b1;
-            state <= ACKNOWLEDGE;
-          end else begin
-            state <= IDLE;
-          end
+          acknowledge <= core_up;
+          state <= ACKNOWLEDGE;
         end
 
+        // without an acknowledge the access ends at once
         ACKNOWLEDGE: begin
-          if (!request || !axi_up) begin
+          if (!acknowledge || !request || !axi_up) begin
             acknowledge <= 1'b0;
             state <= IDLE;
           end
