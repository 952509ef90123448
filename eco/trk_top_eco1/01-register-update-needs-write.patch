--- a/rtl/reg_file.sv	2026-12-21 22:40:22.779945405 +0000
+++ b/rtl/reg_file.sv	2026-12-21 22:40:22.946757941 +0000
@@ -294,7 +294,8 @@
   assign gain_write = write_now & (word[13:3] == 11'h002) & (word[2:0] != 3'd7);
 
   // The gates of registers with reset values stay open while the core is in reset, so that a
-  // simulator that applies an asynchronous reset only on its falling edge still loads them.
+  // simulator that applies an asynchronous reset only on its falling edge still loads them. The
+  // gate is still open at the first edge after the reset ends, so each update also needs its write.
   clock_gate u_gain_gate (
     .clk(clk),
     .enable(gain_write | ~core_up),
@@ -311,7 +312,7 @@
       delay_scale <= 16'd768;
       group_delay <= 16'd0;
       sc_ratio <= 4'd1;
-    end else begin
+    end else if (gain_write) begin
       case (word)
         ADDR_KC1: kc1 <= (kc1 & keep[15:0]) | masked[15:0];
         ADDR_KC2: kc2 <= (kc2 & keep[15:0]) | masked[15:0];
@@ -354,7 +355,7 @@
       code_length <= '0;
       code_low <= '0;
       code_high <= '0;
-    end else begin
+    end else if (staging_write) begin
       case (word)
         ADDR_CARR_RATE: carrier_rate <= (carrier_rate & keep) | masked;
         ADDR_CODE_RATE: code_rate <= (code_rate & keep) | masked;
