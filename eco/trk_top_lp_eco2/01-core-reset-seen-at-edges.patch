--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -2,7 +2,6 @@
   input  logic axi_clk,
   input  logic axi_rst_n,
   input  logic core_side_up,
-  input  logic core_rst_n,
   input  logic test_mode,
   input  logic scan_en,
 
@@ -58,19 +57,18 @@
   );
 
   // core reset seen from this side
-  // It is cleared as soon as the core's reset asserts, so that the ready signals fall with it, and
-  // set again two axi_clk edges after the core is up. In test mode the core's reset is taken in
-  // place of core_side_up, a scan flop, so that no scan flop resets another while the chains shift.
-  logic core_reset_n;
+  // Two axi_clk flops take core_side_up, so that every handshake register sees one value of the
+  // core's reset at each edge, and the ready signals change only at an edge while the core resets.
   logic core_up;
 
-  assign core_reset_n = local_rst_n & (test_mode ? core_rst_n : core_side_up);
-
-  reset_sync u_core_reset_sync (
+  sync_2ff #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_core_reset_sync (
     .clk(axi_clk),
-    .rst_in_n(core_reset_n),
-    .test_mode(test_mode),
-    .rst_out_n(core_up)
+    .rst_n(local_rst_n),
+    .d(core_side_up),
+    .q(core_up)
   );
 
   logic local_up;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -109,22 +109,11 @@
     QUEUE_WAIT,
     STORE_REQUEST,
     STORE_WAIT,
-    ACKNOWLEDGE
+    ACKNOWLEDGE,
+    CONFIRM
   } state_t;
 
-  // AXI reset seen from this side
-  logic axi_up;
-
-  sync_2ff #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
-  ) u_axi_reset_sync (
-    .clk(clk),
-    .rst_n(rst_n),
-    .d(axi_side_up),
-    .q(axi_up)
-  );
-
+  // own reset, and its late copy for the handshake registers
   logic core_up;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -135,7 +124,6 @@
     end
   end
 
-  // late reset for the handshake registers
   logic [7:0] delay_chain;
   logic handshake_rst_n;
 
@@ -148,6 +136,28 @@
   assign handshake_rst_n = test_mode ? rst_n : delay_chain[7];
   assign core_side_up = core_up;
 
+  // AXI reset seen from this side
+  // Its flops clear with the handshake registers, and those read the core's own reset only from the
+  // chain, so that every value they read changes at a clk edge. An access starts while the chain's
+  // second flop is set, and is acknowledged one edge after it was performed if the first flop shows
+  // that the core was up at that edge, so an access that the core's reset overtakes gets no answer.
+  logic axi_up;
+  logic core_live;
+  logic core_was_up;
+
+  sync_2ff #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_axi_reset_sync (
+    .clk(clk),
+    .rst_n(handshake_rst_n),
+    .d(axi_side_up),
+    .q(axi_up)
+  );
+
+  assign core_live = delay_chain[1];
+  assign core_was_up = delay_chain[0];
+
   // access sequence
   state_t state;
   logic live;
@@ -158,7 +168,7 @@
   logic [3:0] strobe;
   logic [31:0] strobe_mask;
 
-  assign live = axi_up & core_up;
+  assign live = axi_up & core_live;
   assign capture = (state == IDLE) & request & live;
 
   logic payload_clk;
@@ -203,7 +213,8 @@
 
   assign queue_ready = command_word ? ~command_full : ~code_full;
   assign queued_write = command_word | code_word;
-  assign write_now = live & is_write & (((state == ACCESS) & (~queued_write | queue_ready)) | ((state == QUEUE_WAIT) & queue_ready));
+  // Register writes take the core's reset at once, as the registers and queues that they load do.
+  assign write_now = axi_up & core_up & is_write & (((state == ACCESS) & (~queued_write | queue_ready)) | ((state == QUEUE_WAIT) & queue_ready));
 
   always_ff @(posedge clk or negedge handshake_rst_n) begin
     if (!handshake_rst_n) begin
@@ -225,8 +236,7 @@
           end else if (is_write && queued_write && !queue_ready) begin
             state <= QUEUE_WAIT;
           end else begin
-            acknowledge <= 1'b1;
-            state <= ACKNOWLEDGE;
+            state <= CONFIRM;
           end
         end
 
@@ -235,8 +245,7 @@
           if (!live) begin
             state <= IDLE;
           end else if (queue_ready) begin
-            acknowledge <= 1'b1;
-            state <= ACKNOWLEDGE;
+            state <= CONFIRM;
           end
         end
 
@@ -248,8 +257,16 @@
 
         STORE_WAIT: begin
           if (status_valid) begin
+            state <= CONFIRM;
+          end
+        end
+
+        CONFIRM: begin
+          if (core_was_up) begin
             acknowledge <= 1'b1;
             state <= ACKNOWLEDGE;
+          end else begin
+            state <= IDLE;
           end
         end
 
--- a/rtl/trk_ctrl.sv
+++ b/rtl/trk_ctrl.sv
@@ -92,7 +92,6 @@
     .axi_clk(axi_clk),
     .axi_rst_n(axi_rst_n),
     .core_side_up(core_side_up),
-    .core_rst_n(core_rst_n),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .s_axi_awaddr(s_axi_awaddr),
