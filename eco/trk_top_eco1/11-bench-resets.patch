--- a/tb/trk_tb.sv	2026-12-21 22:45:07.527210640 +0000
+++ b/tb/trk_tb.sv	2026-12-21 22:45:28.741290505 +0000
@@ -1263,6 +1263,9 @@
       fail("the digitizer still converts after the core reset");
     end
 
+    check_reset_after_write();
+    sweep_reset_access(1'b0);
+
     // the case again from its first sample, on the codes that the memories kept through the reset
     start_case(1'b1, 1'b0);
     wait_records(epoch_end[0], "after the core reset");
@@ -1280,6 +1283,8 @@
     logic [1:0] response;
     bit done;
 
+    sweep_reset_access(1'b1);
+
     // the reset falls while the first epoch's records stream out, and the rest of them must follow
     start_case(1'b1);
     wait_records(epoch_end[0] / 4, "before the AXI reset");
@@ -1605,6 +1610,7 @@
   endtask
 
   `include "epoch_spacing.svh"
+  `include "reset_access.svh"
 
   // test selection
 
--- a/tb/trk_port_checks.sv	2026-12-21 22:45:07.527166427 +0000
+++ b/tb/trk_port_checks.sv	2026-12-21 22:45:28.741493275 +0000
@@ -39,7 +39,8 @@
   int unsigned write_responses;
   int unsigned read_addresses;
   int unsigned read_responses;
-  int unsigned core_reset_cycles;
+  bit core_reset_before;
+  bit axi_reset_before;
   int burst_beats;
   int burst_idle;
 
@@ -86,16 +87,22 @@
   end
 
   // no AXI transfer accepted while either side is in reset
+  // Both resets act without a clock edge and end at a synchronous release, so the ready signals are low at
+  // every edge of axi_clk that sees a reset asserted and at the first edge after it ends.
   always @(posedge axi_clk) begin
-    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
-    if (active && !axi_rst_n) begin
+    core_reset_before <= !rst_n;
+    axi_reset_before <= !axi_rst_n;
+    if (active && (!axi_rst_n || axi_reset_before)) begin
       assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
-        else $error("AXI ready high while axi_rst_n is asserted");
+        else $error("AXI ready high while axi_rst_n is asserted or just released");
+    end
+    if (active && !axi_rst_n) begin
+      assert (!s_axi_bvalid && !s_axi_rvalid)
+        else $error("AXI response valid while axi_rst_n is asserted");
     end
-    // the slave sees the core reset through its own synchronizer
-    if (active && core_reset_cycles >= 4) begin
+    if (active && (!rst_n || core_reset_before)) begin
       assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
-        else $error("AXI ready high during a core reset");
+        else $error("AXI ready high while rst_n is asserted or just released");
     end
   end
 
--- a/tb/reset_access.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/reset_access.svh	2026-12-21 22:46:38.185698943 +0000
@@ -0,0 +1,213 @@
+  // register writes followed at once by a core reset, and AXI transfers presented around the start of a reset
+
+  localparam int HELD = 13;
+  localparam int RESET_CYCLES = 18;
+  localparam int FIRST_FALL = 3;
+  localparam int LAST_FALL = 13;
+  localparam int VALID_AXI_EDGES = 5;
+  localparam int HANDSHAKE_LIMIT = 400;
+
+  logic [15:0] held_address[HELD] = '{KC1, KC2, KK1, KK2, DELAY_SCALE, GROUP_DELAY, SC_RATIO, CH_CARR_RATE,
+                                      CH_CODE_RATE, CH_CODE_PHASE_FRAC, CH_CODE_PHASE_CHIP, CODE_DATA_LO,
+                                      CODE_DATA_HI};
+  logic [31:0] held_reset[HELD] = '{32'd256, 32'd16, 32'd64, 32'd4, 32'd768, 32'd0, 32'd1, 32'd0, 32'd0, 32'd0,
+                                    32'd0, 32'd0, 32'd0};
+  logic [31:0] held_mask[HELD] = '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hF,
+                                   32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h0FFF0FFF, 32'hFFFFFFFF,
+                                   32'hFFFFFFFF};
+  string held_name[HELD] = '{"KC1", "KC2", "KK1", "KK2", "DELAY_SCALE", "GROUP_DELAY", "SC_RATIO", "CH_CARR_RATE",
+                             "CH_CODE_RATE", "CH_CODE_PHASE_FRAC", "CH_CODE_PHASE_CHIP", "CODE_DATA_LO",
+                             "CODE_DATA_HI"};
+
+  // reset levels at the previous edge of axi_clk, read at an edge before they are updated
+  bit core_reset_before = 1'b0;
+  bit axi_reset_before = 1'b0;
+
+  always @(posedge axi_clk) begin
+    core_reset_before <= !rst_n;
+    axi_reset_before <= !axi_rst_n;
+  end
+
+  task automatic set_reset(input bit axi_side, input bit level);
+    if (axi_side) begin
+      axi_rst_n = level;
+    end else begin
+      rst_n = level;
+    end
+  endtask
+
+  function automatic string reset_name(input bit axi_side);
+    if (axi_side) begin
+      return "axi_rst_n";
+    end
+    return "rst_n";
+  endfunction
+
+  // the release falls half a clk cycle before a falling edge of axi_clk, where the master can start at once
+  task automatic end_reset(input bit axi_side);
+    @(negedge clk);
+    while (!axi_clk) begin
+      @(negedge clk);
+    end
+    set_reset(axi_side, 1'b1);
+  endtask
+
+  // a core reset right after the write of each register, with nothing between, and a read as the reset ends
+  task automatic check_reset_after_write();
+    logic [31:0] written;
+    logic [31:0] value;
+
+    for (int i = 0; i < HELD; i++) begin
+      written = ~held_reset[i] & held_mask[i];
+      write_register(held_address[i], written);
+      @(negedge clk);
+      rst_n = 1'b0;
+      repeat (RESET_CYCLES) @(negedge clk);
+      end_reset(1'b0);
+      read_register(held_address[i], value);
+      if ((value & held_mask[i]) !== held_reset[i]) begin
+        fail($sformatf("%s reads 0x%08h after a core reset that followed its write of 0x%08h, expected 0x%08h",
+                       held_name[i], value & held_mask[i], written, held_reset[i]));
+      end
+    end
+  endtask
+
+  // A transfer driven straight at the port and held through any reset until it is accepted. An acceptance
+  // at an edge that sees the reset asserted, or at the edge after it ends, is a failure.
+  task automatic hold_transfer(input bit write, input logic [31:0] data, input bit axi_side, input string what,
+                               output logic [1:0] response, output logic [31:0] read_data, output bit done);
+    bit taken;
+    bit in_reset;
+    int unsigned waited;
+
+    done = 1'b0;
+    response = 2'bxx;
+    read_data = 32'hx;
+    write_busy = 1'b1;
+    read_busy = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    if (write) begin
+      s_axi_awaddr = IRQ_ENABLE;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = IRQ_ENABLE;
+      s_axi_arvalid = 1'b1;
+    end
+
+    taken = 1'b0;
+    waited = 0;
+    while (!taken && waited < HANDSHAKE_LIMIT) begin
+      @(posedge axi_clk);
+      waited++;
+      in_reset = axi_side ? (!axi_rst_n || axi_reset_before) : (!rst_n || core_reset_before);
+      taken = write ? (s_axi_awready || s_axi_wready) : s_axi_arready;
+      if (taken && in_reset) begin
+        fail($sformatf("%s accepted at an axi_clk edge with %s asserted or just released", what,
+                       reset_name(axi_side)));
+      end
+      if (write && s_axi_awready !== s_axi_wready) begin
+        fail($sformatf("%s: awready %b and wready %b differ", what, s_axi_awready, s_axi_wready));
+      end
+    end
+    @(negedge axi_clk);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    if (!taken) begin
+      fail($sformatf("%s never accepted", what));
+    end else begin
+      while (!done && waited < HANDSHAKE_LIMIT) begin
+        @(posedge axi_clk);
+        waited++;
+        if (write && s_axi_bvalid) begin
+          response = s_axi_bresp;
+          done = 1'b1;
+        end
+        if (!write && s_axi_rvalid) begin
+          response = s_axi_rresp;
+          read_data = s_axi_rdata;
+          done = 1'b1;
+        end
+      end
+      @(negedge axi_clk);
+      if (!done) begin
+        fail($sformatf("%s got no response", what));
+      end else begin
+        transactions++;
+      end
+    end
+    write_busy = 1'b0;
+    read_busy = 1'b0;
+  endtask
+
+  // Writes and reads of IRQ_ENABLE presented from 2.5 clk cycles before a reset falls to 7.5 after it, in steps of
+  // one clk cycle, so that the fall meets both halves of axi_clk. Each must wait for the reset to end and then
+  // complete with OKAY on the register's value after the reset.
+  task automatic sweep_reset_access(input bit axi_side);
+    logic [31:0] initial_value;
+    logic [31:0] written;
+    logic [31:0] expected;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit done;
+    bit write;
+    string kind;
+    string side;
+    string what;
+    real offset;
+    int transfers;
+
+    transfers = 0;
+    for (int round = 0; round < 2; round++) begin
+      write = (round == 0);
+      kind = "read";
+      if (write) begin
+        kind = "write";
+      end
+      for (int fall = FIRST_FALL; fall <= LAST_FALL; fall++) begin
+        initial_value = (fall % 2 == 0) ? 32'h0A : 32'h15;
+        written = initial_value ^ 32'h1F;
+        write_register(IRQ_ENABLE, initial_value);
+        offset = 2 * VALID_AXI_EDGES - fall + 0.5;
+        side = "after";
+        if (offset < 0.0) begin
+          side = "before";
+        end
+        what = $sformatf("%s presented %0.1f clk cycles %s %s fell", kind, (offset < 0.0) ? -offset : offset, side,
+                         reset_name(axi_side));
+
+        @(negedge axi_clk);
+        fork
+          begin
+            repeat (fall) @(negedge clk);
+            set_reset(axi_side, 1'b0);
+            repeat (RESET_CYCLES) @(negedge clk);
+            end_reset(axi_side);
+          end
+          begin
+            repeat (VALID_AXI_EDGES) @(negedge axi_clk);
+            hold_transfer(write, written, axi_side, what, response, value, done);
+          end
+        join
+
+        if (done && response !== OKAY) begin
+          fail($sformatf("%s ended with %b, expected OKAY once the reset had ended", what, response));
+        end
+        if (write) begin
+          expected = written;
+          read_register(IRQ_ENABLE, value);
+        end else begin
+          expected = axi_side ? initial_value : 32'h0;
+        end
+        if (done && (value & 32'h1F) !== expected) begin
+          fail($sformatf("%s: IRQ_ENABLE reads 0x%02h, expected 0x%02h", what, value & 32'h1F, expected));
+        end
+        transfers += done;
+      end
+    end
+    $display("%0d transfers presented around a fall of %s completed", transfers, reset_name(axi_side));
+  endtask
