--- a/tb/reset_access.svh
+++ b/tb/reset_access.svh
@@ -6,6 +6,18 @@
   localparam int LAST_FALL = 13;
   localparam int VALID_AXI_EDGES = 5;
   localparam int HANDSHAKE_LIMIT = 400;
+  localparam int READY_EDGES_IN_RESET = 2;
+
+  // falls of rst_n 0.5 ns apart, at odd quarters of a nanosecond so that none meets a clock edge
+  localparam int WAITING_STEPS = 29;
+  localparam int HELD_STEPS = 118;
+  localparam real HELD_FIRST_NS = -44.25;
+  localparam int HELD_START_EDGES = 4;
+
+  // where a transfer that met a core reset was taken
+  localparam int TAKEN_BEFORE = 0;
+  localparam int TAKEN_IN_RESET = 1;
+  localparam int TAKEN_AFTER = 2;
 
   logic [15:0] held_address[HELD] = '{KC1, KC2, KK1, KK2, DELAY_SCALE, GROUP_DELAY, SC_RATIO, CH_CARR_RATE,
                                       CH_CODE_RATE, CH_CODE_PHASE_FRAC, CH_CODE_PHASE_CHIP, CODE_DATA_LO,
@@ -22,17 +34,27 @@
   // reset levels at the previous edge of axi_clk, read at an edge before they are updated
   bit core_reset_before = 1'b0;
   bit axi_reset_before = 1'b0;
+  int core_reset_edges = 0;
+  realtime core_fall_ns = 0.0;
+  realtime core_rise_ns = 0.0;
 
   always @(posedge axi_clk) begin
     core_reset_before <= !rst_n;
     axi_reset_before <= !axi_rst_n;
+    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
   end
 
+  // The core reset's times are kept where it is driven, so that a check in the same time step already sees them.
   task automatic set_reset(input bit axi_side, input bit level);
     if (axi_side) begin
       axi_rst_n = level;
     end else begin
       rst_n = level;
+      if (level) begin
+        core_rise_ns = $realtime;
+      end else begin
+        core_fall_ns = $realtime;
+      end
     end
   endtask
 
@@ -72,10 +94,13 @@
     end
   endtask
 
-  // A transfer driven straight at the port and held through any reset until it is accepted. An acceptance
-  // at an edge that sees the reset asserted, or at the edge after it ends, is a failure.
-  task automatic hold_transfer(input bit write, input logic [31:0] data, input bit axi_side, input string what,
-                               output logic [1:0] response, output logic [31:0] read_data, output bit done);
+  // A transfer driven straight at the port and held through any reset until it is accepted. An acceptance at
+  // an edge that sees axi_rst_n asserted, or at the edge after either reset ends, is a failure. The core reset
+  // reaches the slave at its own edges, so an acceptance at the first two edges that see rst_n asserted is
+  // allowed and judged by its response.
+  task automatic hold_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
+                               input bit axi_side, input string what, output logic [1:0] response,
+                               output logic [31:0] read_data, output bit done, output realtime accepted_ns);
     bit taken;
     bit in_reset;
     int unsigned waited;
@@ -83,18 +108,19 @@
     done = 1'b0;
     response = 2'bxx;
     read_data = 32'hx;
+    accepted_ns = 0.0;
     write_busy = 1'b1;
     read_busy = 1'b1;
     s_axi_bready = 1'b1;
     s_axi_rready = 1'b1;
     if (write) begin
-      s_axi_awaddr = IRQ_ENABLE;
+      s_axi_awaddr = address;
       s_axi_wdata = data;
       s_axi_wstrb = 4'hF;
       s_axi_awvalid = 1'b1;
       s_axi_wvalid = 1'b1;
     end else begin
-      s_axi_araddr = IRQ_ENABLE;
+      s_axi_araddr = address;
       s_axi_arvalid = 1'b1;
     end
 
@@ -103,11 +129,18 @@
     while (!taken && waited < HANDSHAKE_LIMIT) begin
       @(posedge axi_clk);
       waited++;
-      in_reset = axi_side ? (!axi_rst_n || axi_reset_before) : (!rst_n || core_reset_before);
+      if (axi_side) begin
+        in_reset = !axi_rst_n || axi_reset_before;
+      end else begin
+        in_reset = (!rst_n && core_reset_edges >= READY_EDGES_IN_RESET) || (rst_n && core_reset_before);
+      end
       taken = write ? (s_axi_awready || s_axi_wready) : s_axi_arready;
+      if (taken) begin
+        accepted_ns = $realtime;
+      end
       if (taken && in_reset) begin
-        fail($sformatf("%s accepted at an axi_clk edge with %s asserted or just released", what,
-                       reset_name(axi_side)));
+        fail($sformatf("%s accepted at an axi_clk edge with %s asserted for %0d edges or just released", what,
+                       reset_name(axi_side), axi_side ? 0 : core_reset_edges + 1));
       end
       if (write && s_axi_awready !== s_axi_wready) begin
         fail($sformatf("%s: awready %b and wready %b differ", what, s_axi_awready, s_axi_wready));
@@ -144,9 +177,59 @@
     read_busy = 1'b0;
   endtask
 
+  function automatic string taken_name(input int taken);
+    case (taken)
+      TAKEN_BEFORE: return "before the fall";
+      TAKEN_IN_RESET: return "in the reset";
+      default: return "after the release";
+    endcase
+  endfunction
+
+  // A transfer that met the last core reset is judged from the edge that took it. Taken after the release, it is
+  // performed and ends with OKAY. Taken at an edge that saw rst_n asserted, it ends with SLVERR. Taken before the
+  // fall, it can end with OKAY only when an edge of clk came between, because the core acts at its own edges, and
+  // its effect then goes with the reset. A write's register is read after the reset, a read's data is its value.
+  task automatic judge_core_reset(input string what, input bit write, input realtime accepted_ns,
+                                  input logic [1:0] response, input logic [31:0] value, input logic [31:0] prior,
+                                  input logic [31:0] written, input logic [31:0] reset_value, input logic [31:0] mask,
+                                  output int taken);
+    bit okay_allowed;
+    bit error_allowed;
+    logic [31:0] expected;
+
+    if (accepted_ns > core_rise_ns) begin
+      taken = TAKEN_AFTER;
+      okay_allowed = 1'b1;
+      error_allowed = 1'b0;
+    end else if (accepted_ns > core_fall_ns) begin
+      taken = TAKEN_IN_RESET;
+      okay_allowed = 1'b0;
+      error_allowed = 1'b1;
+    end else begin
+      taken = TAKEN_BEFORE;
+      okay_allowed = core_fall_ns - accepted_ns > period_ns;
+      error_allowed = 1'b1;
+    end
+    if (!((response === OKAY && okay_allowed) || (response === SLVERR && error_allowed))) begin
+      fail($sformatf("%s, taken %s %0.3f ns from the fall of rst_n, ended with %b", what, taken_name(taken),
+                     accepted_ns - core_fall_ns, response));
+    end
+
+    if (write) begin
+      expected = (taken == TAKEN_AFTER) ? written : reset_value;
+    end else begin
+      expected = (taken == TAKEN_AFTER) ? reset_value : prior;
+    end
+    if ((write || response === OKAY) && (value & mask) !== (expected & mask)) begin
+      fail($sformatf("%s, taken %s: %s 0x%08h, expected 0x%08h", what, taken_name(taken),
+                     write ? "the register reads" : "the read returned", value & mask, expected & mask));
+    end
+  endtask
+
   // Writes and reads of IRQ_ENABLE presented from 2.5 clk cycles before a reset falls to 7.5 after it, in steps of
-  // one clk cycle, so that the fall meets both halves of axi_clk. Each must wait for the reset to end and then
-  // complete with OKAY on the register's value after the reset.
+  // one clk cycle, so that the fall meets both halves of axi_clk. Under axi_rst_n each must wait for the reset to
+  // end and then complete with OKAY on the register's value after the reset. Under rst_n each is judged by the
+  // edge that took it.
   task automatic sweep_reset_access(input bit axi_side);
     logic [31:0] initial_value;
     logic [31:0] written;
@@ -160,8 +243,12 @@
     string what;
     real offset;
     int transfers;
+    realtime accepted_ns;
+    int taken;
+    int taken_count[3];
 
     transfers = 0;
+    taken_count = '{0, 0, 0};
     for (int round = 0; round < 2; round++) begin
       write = (round == 0);
       kind = "read";
@@ -190,24 +277,197 @@
           end
           begin
             repeat (VALID_AXI_EDGES) @(negedge axi_clk);
-            hold_transfer(write, written, axi_side, what, response, value, done);
+            hold_transfer(write, IRQ_ENABLE, written, axi_side, what, response, value, done, accepted_ns);
           end
         join
 
-        if (done && response !== OKAY) begin
-          fail($sformatf("%s ended with %b, expected OKAY once the reset had ended", what, response));
-        end
         if (write) begin
-          expected = written;
           read_register(IRQ_ENABLE, value);
-        end else begin
-          expected = axi_side ? initial_value : 32'h0;
         end
-        if (done && (value & 32'h1F) !== expected) begin
-          fail($sformatf("%s: IRQ_ENABLE reads 0x%02h, expected 0x%02h", what, value & 32'h1F, expected));
+        if (done && !axi_side) begin
+          judge_core_reset(what, write, accepted_ns, response, value, initial_value, written, 32'h0, 32'h1F, taken);
+          taken_count[taken]++;
+        end else if (done) begin
+          if (response !== OKAY) begin
+            fail($sformatf("%s ended with %b, expected OKAY once the reset had ended", what, response));
+          end
+          expected = write ? written : initial_value;
+          if ((value & 32'h1F) !== expected) begin
+            fail($sformatf("%s: IRQ_ENABLE reads 0x%02h, expected 0x%02h", what, value & 32'h1F, expected));
+          end
         end
         transfers += done;
       end
     end
     $display("%0d transfers presented around a fall of %s completed", transfers, reset_name(axi_side));
+    if (!axi_side) begin
+      $display("taken before the fall %0d, in the reset %0d, after the release %0d", taken_count[TAKEN_BEFORE],
+               taken_count[TAKEN_IN_RESET], taken_count[TAKEN_AFTER]);
+    end
+  endtask
+
+  // a plain core reset that leaves capture off, with the case's own traffic held
+  task automatic core_reset_alone();
+    events_on = 1'b0;
+    meas_mode = STREAM_FREE;
+    hold_queues();
+    @(negedge clk);
+    set_reset(1'b0, 1'b0);
+    repeat (RESET_CYCLES) @(negedge clk);
+    end_reset(1'b0);
+    capture_state = CAPTURE_OFF;
+  endtask
+
+  // A channel start written as a chunk's replay begins waits for the window after its last slot, and a second
+  // CH_CMD write waits behind it with its response held. rst_n falls while the second write waits, at offsets
+  // across one axi_clk period from a rising edge. The second write must end once with SLVERR and start nothing.
+  // After the reset a register write in the first cycle, and a start once capture runs again, are performed
+  // normally.
+  task automatic run_reset_core_waiting();
+    logic [1:0] response;
+    logic [31:0] value;
+    bit done;
+    real offset;
+    int first;
+    int held;
+    int later;
+    int answered;
+
+    fwd_mode = STREAM_DROPS;
+    must_forward = 1'b0;
+    meas_mode = STREAM_FREE;
+    status_reads = 1'b0;
+    answered = 0;
+    core_reset_alone();
+    reset_monitors();
+    write_capture(1'b1);
+
+    for (int step = 0; step < WAITING_STEPS; step++) begin
+      offset = 0.25 + 0.5 * step;
+      first = step % 32;
+      held = (step + 11) % 32;
+      later = (step + 21) % 32;
+
+      wait (burst_words == 1);
+      write_register(CH_CMD, 32'h100 | first);
+      expect_register(STATUS, 32'h3, 32'h3, "STATUS with capture running and a start pending");
+      fork
+        axi_write(CH_CMD, 32'h100 | held, response, done);
+        begin
+          wait (s_axi_awvalid && s_axi_wvalid);
+          wait (!s_axi_awvalid && !s_axi_wvalid);
+          repeat (4) begin
+            @(posedge axi_clk);
+            #1ps;
+            if (s_axi_bvalid) begin
+              fail($sformatf("second CH_CMD write answered while the first start is pending (offset %0.2f ns)",
+                             offset));
+            end
+          end
+          @(posedge axi_clk);
+          #(offset);
+          set_reset(1'b0, 1'b0);
+          repeat (RESET_CYCLES) @(negedge clk);
+          end_reset(1'b0);
+        end
+      join
+      capture_state = CAPTURE_OFF;
+      $display("%t: CH_CMD write held behind a pending start, rst_n fell %0.2f ns after an axi_clk edge: %s",
+               $realtime, offset, done ? ((response === SLVERR) ? "SLVERR" : $sformatf("response %b", response)) :
+               "no response");
+      if (!done || response !== SLVERR) begin
+        fail($sformatf("CH_CMD write held through a core reset %0.2f ns after an axi_clk edge ended with %b, expected SLVERR",
+                       offset, response));
+      end
+      answered += done;
+
+      // first cycle after the reset
+      write_register(KC2, 32'h5A00 | step);
+      expect_register(KC2, 32'h5A00 | step, 32'hFFFF, "KC2 written right after the core reset");
+      expect_register(CH_ACTIVE, 32'h0, 32'hFFFF_FFFF, "CH_ACTIVE after the core reset");
+      expect_register(STATUS, 32'h0, 32'h3, "STATUS after the core reset");
+
+      // a start alone once capture runs again, sent at the latest in the window after the first chunk
+      reset_monitors();
+      write_capture(1'b1);
+      write_register(CH_CMD, 32'h100 | later);
+      do begin
+        read_register(CH_ACTIVE, value);
+      end while (value === 32'h0 && bursts < 2);
+      if (value !== 32'h1 << later) begin
+        fail($sformatf("CH_ACTIVE reads 0x%08h after starting channel %0d, expected 0x%08h (offset %0.2f ns)", value,
+                       later, 32'h1 << later, offset));
+      end
+    end
+    $display("%0d of %0d CH_CMD writes held through a core reset answered", answered, WAITING_STEPS);
+  endtask
+
+  // A write of KC1 presented at a falling edge of axi_clk and held until it is accepted, with rst_n falling at
+  // offsets from before the write is presented to past the edge that takes it when no reset comes. Each write is
+  // accepted once and answered once, and judged by the edge that took it.
+  task automatic run_reset_core_held();
+    logic [1:0] response;
+    logic [31:0] value;
+    logic [31:0] written;
+    bit done;
+    real offset;
+    realtime start_ns;
+    realtime presented_ns;
+    realtime accepted_ns;
+    realtime take_ns;
+    realtime axi_period_ns;
+    string what;
+    int taken;
+    int outcomes[3][2];
+
+    outcomes = '{'{0, 0}, '{0, 0}, '{0, 0}};
+    core_reset_alone();
+
+    // where the slave takes the write with no reset, once a first access has shown it ready
+    read_register(ID, value);
+    @(negedge axi_clk);
+    start_ns = $realtime;
+    @(negedge axi_clk);
+    axi_period_ns = $realtime - start_ns;
+    presented_ns = $realtime;
+    hold_transfer(1'b1, KC1, 32'h0123, 1'b0, "write of KC1 with no reset", response, value, done, accepted_ns);
+    if (!done || response !== OKAY) begin
+      fail($sformatf("write of KC1 with no reset ended with %b", response));
+    end
+    expect_register(KC1, 32'h0123, 32'hFFFF, "KC1");
+    take_ns = accepted_ns - presented_ns;
+    $display("a write presented at a falling edge of axi_clk is taken %0.3f ns later", take_ns);
+
+    for (int step = 0; step < HELD_STEPS; step++) begin
+      offset = HELD_FIRST_NS + 0.5 * step;
+      written = 32'h1000 + step;
+      what = $sformatf("write of KC1 with rst_n falling %0.2f ns from the edge that takes it", offset);
+
+      @(negedge axi_clk);
+      fork
+        begin
+          #(HELD_START_EDGES * axi_period_ns + take_ns + offset);
+          set_reset(1'b0, 1'b0);
+          repeat (RESET_CYCLES) @(negedge clk);
+          end_reset(1'b0);
+        end
+        begin
+          repeat (HELD_START_EDGES) @(negedge axi_clk);
+          hold_transfer(1'b1, KC1, written, 1'b0, what, response, value, done, accepted_ns);
+        end
+      join
+
+      repeat (2) @(negedge axi_clk);
+      read_register(KC1, value);
+      if (done) begin
+        judge_core_reset(what, 1'b1, accepted_ns, response, value, 32'h0, written, 32'd256, 32'hFFFF, taken);
+        outcomes[taken][response === SLVERR]++;
+        $display("%t: %s: taken %s %0.2f ns from the fall, %s, KC1 0x%04h", $realtime, what, taken_name(taken),
+                 accepted_ns - core_fall_ns, (response === OKAY) ? "OKAY" : (response === SLVERR) ? "SLVERR" :
+                 $sformatf("response %b", response), value[15:0]);
+      end
+    end
+    $display("writes held through a core reset: before the fall %0d OKAY and %0d SLVERR, in the reset %0d SLVERR, after the release %0d OKAY",
+             outcomes[TAKEN_BEFORE][0], outcomes[TAKEN_BEFORE][1], outcomes[TAKEN_IN_RESET][1],
+             outcomes[TAKEN_AFTER][0]);
   endtask
--- a/tb/trk_port_checks.sv
+++ b/tb/trk_port_checks.sv
@@ -41,6 +41,7 @@
   int unsigned read_responses;
   bit core_reset_before;
   bit axi_reset_before;
+  int core_reset_edges;
   int burst_beats;
   int burst_idle;
 
@@ -86,12 +87,19 @@
     end
   end
 
+  // accepted transactions still waiting for their response
+  function automatic int unsigned open_transactions();
+    return (write_addresses - write_responses) + (read_addresses - read_responses);
+  endfunction
+
   // no AXI transfer accepted while either side is in reset
-  // Both resets act without a clock edge and end at a synchronous release, so the ready signals are low at
-  // every edge of axi_clk that sees a reset asserted and at the first edge after it ends.
+  // The ready signals are low at every edge of axi_clk that sees axi_rst_n asserted. The core reset reaches the
+  // slave through two axi_clk flops, so they may still be high at the first two edges that see rst_n asserted.
+  // Both resets end at a synchronous release, and the ready signals are low at the first edge after it.
   always @(posedge axi_clk) begin
     core_reset_before <= !rst_n;
     axi_reset_before <= !axi_rst_n;
+    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
     if (active && (!axi_rst_n || axi_reset_before)) begin
       assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
         else $error("AXI ready high while axi_rst_n is asserted or just released");
@@ -100,9 +108,10 @@
       assert (!s_axi_bvalid && !s_axi_rvalid)
         else $error("AXI response valid while axi_rst_n is asserted");
     end
-    if (active && (!rst_n || core_reset_before)) begin
+    if (active && ((!rst_n && core_reset_edges >= 2) || (rst_n && core_reset_before))) begin
       assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
-        else $error("AXI ready high while rst_n is asserted or just released");
+        else $error("AXI ready high %0s", rst_n ? "at the first edge after rst_n was released" :
+                    $sformatf("at edge %0d since rst_n fell", core_reset_edges + 1));
     end
   end
 
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -39,8 +39,9 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int CHUNK_LIMIT = 857;
   localparam int ERROR_LIMIT = 20;
+  localparam int ANSWER_LIMIT = 4000;
   localparam int PARALLEL = trk_pkg::SAMPLES_PER_CYCLE;
-  localparam int SCAN_FIRST_BURST = 3 + trk_pkg::CHUNK_SAMPLES + 4 + 20;
+  localparam int SCAN_FIRST_BURST = 2 + trk_pkg::CHUNK_SAMPLES + 4 + 20;
 
   // interrupt bits
   localparam int IRQ_EARLY = 0;
@@ -235,23 +236,43 @@
 
   // failures
 
-  task automatic fail(input string message);
+  // fail stops the run itself rather than through verdict, which waits on axi_clk. Verilator cannot build a
+  // task that waits and can call itself again.
+  function automatic void fail(input string message);
     errors++;
     $display("ERROR %t: %s", $realtime, message);
     if (errors >= ERROR_LIMIT && !finishing) begin
       $display("stopping after %0d errors", errors);
-      verdict();
+      finishing = 1'b1;
+      stop_failed();
     end
-  endtask
+  endfunction
+
+  function automatic void stop_failed();
+    $display("BENCH FAIL: %0d errors in test=%s", errors, test);
+    $fatal(1, "bench failed");
+  endfunction
 
   task automatic verdict();
     finishing = 1'b1;
+    if (errors == 0 && active) begin
+      wait_answered();
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
     end else begin
-      $display("BENCH FAIL: %0d errors in test=%s", errors, test);
-      $fatal(1, "bench failed");
+      stop_failed();
+    end
+  endtask
+
+  // every transaction that the slave accepted has had its one response by the end of a run
+  task automatic wait_answered();
+    for (int waited = 0; waited < ANSWER_LIMIT && checks.open_transactions() != 0; waited++) begin
+      @(negedge axi_clk);
+    end
+    if (checks.open_transactions() != 0) begin
+      fail($sformatf("%0d accepted AXI transactions never answered", checks.open_transactions()));
     end
   endtask
 
@@ -1271,6 +1292,10 @@
     wait_records(epoch_end[0], "after the core reset");
     repeat (200) @(negedge clk);
     check_counters(1, 0);
+
+    // core resets swept across axi_clk against a write that waits and a write held valid
+    run_reset_core_waiting();
+    run_reset_core_held();
   endtask
 
   // AXI reset alone while a write is in flight, with tracking running on
@@ -1464,10 +1489,11 @@
       fail($sformatf("CHUNK_COUNT is %0d after %0d forwarded chunks in scan capture", value, bursts));
     end
 
-    // With every register on clk a capture is exact to the cycle. The first burst leaves 283 cycles after the
-    // response to the CTRL write (3 to start sampling, 256 samples, 4 to publish the chunk through the pointer's
-    // synchronizer, 20 from the replay's header to the first forwarded word). A chunk is always waiting, and
-    // each later burst follows the one before by exactly chunk_cycles.
+    // With every register on clk a capture is exact to the cycle. The first burst leaves 282 cycles after the
+    // response to the CTRL write (2 to start sampling, 256 samples, 4 to publish the chunk through the pointer's
+    // synchronizer, 20 from the replay's header to the first forwarded word). Sampling starts only 2 cycles
+    // after the response, because the core acknowledges the write one cycle after performing it. A chunk is
+    // always waiting, and each later burst follows the one before by exactly chunk_cycles.
     read_register(PERF_CHUNK_CYCLES, value);
     foreach (scan_burst_starts[k]) begin
       expected = (k == 0) ? scan_enabled_at + SCAN_FIRST_BURST : scan_burst_starts[k - 1] + value;
@@ -1693,6 +1719,11 @@
       "scan_capture": begin
         case_name = "updates_phase";
       end
+      "reset_core_waiting": begin
+        case_name = "updates_phase";
+        adc_offset_ps = 8231;
+      end
+      "reset_core_held": case_name = "updates_phase";
       "epoch_spacing": case_name = "updates_phase";
       default: begin
         $display("ERROR: unknown test %s", test);
@@ -1732,6 +1763,8 @@
       "collision": run_collision();
       "scan_capture": run_scan_capture();
       "epoch_spacing": run_epoch_spacing();
+      "reset_core_waiting": run_reset_core_waiting();
+      "reset_core_held": run_reset_core_held();
       "reassign": begin
         add_loop_samples();
         run_case();
