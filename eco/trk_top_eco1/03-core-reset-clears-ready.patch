--- a/rtl/axi_slave.sv	2026-12-21 22:40:22.780033511 +0000
+++ b/rtl/axi_slave.sv	2026-12-21 22:40:32.473702702 +0000
@@ -57,16 +57,19 @@
   );
 
   // core reset seen from this side
+  // It is cleared as soon as the core's reset asserts, so that the ready signals fall with it, and
+  // set again two axi_clk edges after the core is up. In test mode it follows axi_rst_n alone, so
+  // that no scan flop resets another while the chains shift.
+  logic core_reset_n;
   logic core_up;
 
-  sync_2ff #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
-  ) u_core_reset_sync (
+  assign core_reset_n = test_mode ? local_rst_n : (local_rst_n & core_side_up);
+
+  reset_sync u_core_reset_sync (
     .clk(axi_clk),
-    .rst_n(local_rst_n),
-    .d(core_side_up),
-    .q(core_up)
+    .rst_in_n(core_reset_n),
+    .test_mode(test_mode),
+    .rst_out_n(core_up)
   );
 
   logic local_up;
