--- a/rtl/axi_slave.sv	2026-12-21 22:40:22.780033511 +0000
+++ b/rtl/axi_slave.sv	2026-12-21 23:08:40.241118411 +0000
@@ -2,6 +2,7 @@
   input  logic axi_clk,
   input  logic axi_rst_n,
   input  logic core_side_up,
+  input  logic core_rst_n,
   input  logic test_mode,
   input  logic scan_en,
 
@@ -57,16 +58,19 @@
   );
 
   // core reset seen from this side
+  // It is cleared as soon as the core's reset asserts, so that the ready signals fall with it, and
+  // set again two axi_clk edges after the core is up. In test mode the core's reset is taken in
+  // place of core_side_up, a scan flop, so that no scan flop resets another while the chains shift.
+  logic core_reset_n;
   logic core_up;
 
-  sync_2ff #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
-  ) u_core_reset_sync (
+  assign core_reset_n = local_rst_n & (test_mode ? core_rst_n : core_side_up);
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
--- a/rtl/trk_ctrl.sv	2026-12-21 23:08:40.067809804 +0000
+++ b/rtl/trk_ctrl.sv	2026-12-21 23:08:40.241355986 +0000
@@ -92,6 +92,7 @@
     .axi_clk(axi_clk),
     .axi_rst_n(axi_rst_n),
     .core_side_up(core_side_up),
+    .core_rst_n(core_rst_n),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .s_axi_awaddr(s_axi_awaddr),
