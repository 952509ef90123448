--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -1378,6 +1378,9 @@
     end
     repeat (200) @(negedge clk);
     check_counters(1, 0);
+
+    // writes whose handshake edge is preceded by a fall of axi_rst_n
+    run_reset_axi_handshake();
   endtask
 
   // capture switched off and on in mid-traffic, then a core reset with a read in flight
@@ -1724,6 +1727,10 @@
         adc_offset_ps = 8231;
       end
       "reset_core_held": case_name = "updates_phase";
+      "reset_axi_handshake": begin
+        case_name = "updates_phase";
+        adc_offset_ps = 6607;
+      end
       "epoch_spacing": case_name = "updates_phase";
       default: begin
         $display("ERROR: unknown test %s", test);
@@ -1765,6 +1772,7 @@
       "epoch_spacing": run_epoch_spacing();
       "reset_core_waiting": run_reset_core_waiting();
       "reset_core_held": run_reset_core_held();
+      "reset_axi_handshake": run_reset_axi_handshake();
       "reassign": begin
         add_loop_samples();
         run_case();
--- a/tb/touch_scan.svh
+++ b/tb/touch_scan.svh
@@ -6,7 +6,7 @@
   // handshake of a CH_CMD write to its touch with the window open and the sender idle, and a record's first
   // beat to meas_valid with the stream empty.
   localparam int HANDSHAKE_DELAY = 3;
-  localparam int TOUCH_DELAY = 3;
+  localparam int TOUCH_DELAY = 5;
   localparam int STREAM_DELAY = 1;
   localparam int RECORD_BEATS = 9;
 
--- a/tb/reset_access.svh
+++ b/tb/reset_access.svh
@@ -19,6 +19,12 @@
   localparam int TAKEN_IN_RESET = 1;
   localparam int TAKEN_AFTER = 2;
 
+  // falls of axi_rst_n 0.5 ns apart across the cycle in which the slave offers a write its ready signals
+  localparam int CUT_STEPS = 29;
+  localparam logic [15:0] CUT_VALUE = 16'hABCD;
+  localparam int CAPTURE_CYCLES = 4000;
+  localparam int ACTIVE_POLLS = 40;
+
   logic [15:0] held_address[HELD] = '{KC1, KC2, KK1, KK2, DELAY_SCALE, GROUP_DELAY, SC_RATIO, CH_CARR_RATE,
                                       CH_CODE_RATE, CH_CODE_PHASE_FRAC, CH_CODE_PHASE_CHIP, CODE_DATA_LO,
                                       CODE_DATA_HI};
@@ -471,3 +477,213 @@
              outcomes[TAKEN_BEFORE][0], outcomes[TAKEN_BEFORE][1], outcomes[TAKEN_IN_RESET][1],
              outcomes[TAKEN_AFTER][0]);
   endtask
+
+  // handshakes at the ports, counted through an AXI reset, which clears the port checks' own counts
+  bit port_count_on = 1'b0;
+  int unsigned port_addresses = 0;
+  int unsigned port_data = 0;
+  int unsigned port_write_responses = 0;
+  int unsigned port_reads = 0;
+  int unsigned port_read_responses = 0;
+  int unsigned port_busy_in_reset = 0;
+
+  always @(posedge axi_clk) begin
+    if (port_count_on) begin
+      port_addresses <= port_addresses + (s_axi_awvalid && s_axi_awready);
+      port_data <= port_data + (s_axi_wvalid && s_axi_wready);
+      port_write_responses <= port_write_responses + (s_axi_bvalid && s_axi_bready);
+      port_reads <= port_reads + (s_axi_arvalid && s_axi_arready);
+      port_read_responses <= port_read_responses + (s_axi_rvalid && s_axi_rready);
+      if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
+        port_busy_in_reset <= port_busy_in_reset + 1;
+      end
+    end
+  end
+
+  // A chunk with the gap flag is counted, and capture is then switched off. The writer finishes the chunk that it
+  // is in, so the replay is idle, with the update window open, only once that chunk has gone out.
+  task automatic count_gap(output logic [31:0] gap_count);
+    int target;
+    int chunk;
+    int waited;
+
+    if (gaps == 0 || capture_state != CAPTURE_ON) begin
+      target = gaps + 1;
+      write_capture(1'b1);
+      for (waited = 0; gaps < target && waited < CAPTURE_CYCLES; waited++) begin
+        @(negedge clk);
+      end
+    end
+    write_capture(1'b0);
+    for (waited = 0; capture_state != CAPTURE_OFF && waited < CAPTURE_CYCLES; waited++) begin
+      @(negedge clk);
+    end
+    chunk = launched / 256;
+    for (waited = 0; launched / 256 == chunk && waited < CAPTURE_CYCLES; waited++) begin
+      @(negedge clk);
+    end
+    repeat (IDLE_CYCLES) @(negedge clk);
+    wait (cycle > last_fwd_cycle + IDLE_CYCLES);
+
+    read_register(GAP_COUNT, gap_count);
+    if (gap_count[15:0] == 16'd0) begin
+      fail("GAP_COUNT is 0 after a chunk with the gap flag, so a write that clears it would not show");
+    end
+  endtask
+
+  task automatic start_channel_zero();
+    logic [31:0] value;
+    write_register(CH_CMD, 32'h100);
+    value = '0;
+    for (int poll = 0; !value[0] && poll < ACTIVE_POLLS; poll++) begin
+      read_register(CH_ACTIVE, value);
+    end
+    if (!value[0]) begin
+      fail($sformatf("channel 0 not active after its start, CH_ACTIVE reads 0x%08h", value));
+    end
+  endtask
+
+  // A read of the register under test leaves its address in the slave's request, with zero data and strobes.
+  // A write of KC1 follows, and once the slave offers its ready signals axi_rst_n falls offset ns before the
+  // edge that would take it, with the master dropping its valid signals at the same moment. The write may be
+  // dropped or performed, and the register read before must not be written.
+  task automatic cut_write(input logic [15:0] address, input string name, input logic [15:0] kept,
+                           input real offset, input realtime axi_period_ns, input logic [31:0] gap_count,
+                           output bit written, output bit disturbed);
+    logic [31:0] value;
+    int unsigned addresses;
+    int unsigned data;
+    int unsigned write_responses;
+    int unsigned reads;
+    int unsigned read_responses;
+    int unsigned busy;
+    string what;
+
+    what = $sformatf("KC1 write after a read of %s, axi_rst_n falling %0.2f ns before its edge", name, offset);
+    addresses = port_addresses;
+    data = port_data;
+    write_responses = port_write_responses;
+    reads = port_reads;
+    read_responses = port_read_responses;
+    busy = port_busy_in_reset;
+    write_register(KC1, {16'd0, kept});
+    expect_register(KC1, {16'd0, kept}, 32'hFFFF, "KC1 written after the last AXI reset");
+    read_register(address, value);
+
+    write_busy = 1'b1;
+    read_busy = 1'b1;
+    if ($realtime != axi_fall_ns) begin
+      @(negedge axi_clk);
+    end
+    s_axi_awaddr = KC1;
+    s_axi_wdata = {16'd0, CUT_VALUE};
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    @(posedge axi_clk);
+    #1ps;
+    if (!s_axi_awready || !s_axi_wready) begin
+      fail($sformatf("%s: the slave did not offer its ready signals", what));
+    end
+    #(axi_period_ns - offset - 0.001);
+    axi_rst_n = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    repeat (RESET_CYCLES) @(negedge clk);
+    end_reset(1'b1);
+    write_busy = 1'b0;
+    read_busy = 1'b0;
+
+    // first access after the reset
+    read_register(KC1, value);
+    written = (value[15:0] === CUT_VALUE);
+    if (value[15:0] !== kept && !written) begin
+      fail($sformatf("%s: KC1 reads 0x%04h, neither its old value 0x%04h nor the written 0x%04h", what, value[15:0],
+                     kept, CUT_VALUE));
+    end
+    if (address == GAP_COUNT) begin
+      read_register(GAP_COUNT, value);
+      disturbed = (value[15:0] !== gap_count[15:0]);
+      if (disturbed) begin
+        fail($sformatf("%s: GAP_COUNT reads %0d, %0d before", what, value[15:0], gap_count[15:0]));
+      end
+    end else begin
+      read_register(CH_ACTIVE, value);
+      disturbed = !value[0];
+      if (disturbed) begin
+        fail($sformatf("%s: channel 0 stopped, CH_ACTIVE reads 0x%08h", what, value));
+      end
+    end
+
+    // one response for every transfer accepted at the ports, and none in the reset
+    if (port_addresses - addresses != port_write_responses - write_responses ||
+        port_data - data != port_write_responses - write_responses) begin
+      fail($sformatf("%s: %0d write addresses and %0d write data accepted, %0d write responses", what,
+                     port_addresses - addresses, port_data - data, port_write_responses - write_responses));
+    end
+    if (port_reads - reads != port_read_responses - read_responses) begin
+      fail($sformatf("%s: %0d reads accepted, %0d read responses", what, port_reads - reads,
+                     port_read_responses - read_responses));
+    end
+    if (port_busy_in_reset != busy) begin
+      fail($sformatf("%s: a ready or response valid high at %0d edges of axi_clk with axi_rst_n asserted", what,
+                     port_busy_in_reset - busy));
+    end
+  endtask
+
+  // Writes of KC1 cut by axi_rst_n, first after reads of GAP_COUNT, which any write clears, then after reads of
+  // CH_CMD with channel 0 active, which a write without strobes stops. Capture is off and the replay idle, so the
+  // update window stays open and a queued stop would act within the reset. In zero-delay simulation every register
+  // sees the valid signals low at the edge, so the case can fail only where delays let the slave's registers
+  // disagree about that edge, as in a timed netlist.
+  task automatic run_reset_axi_handshake();
+    logic [31:0] value;
+    logic [31:0] gap_count;
+    logic [15:0] address;
+    string name;
+    realtime start_ns;
+    realtime axi_period_ns;
+    bit written;
+    bit disturbed;
+    int outcomes[2];
+
+    fwd_mode = STREAM_DROPS;
+    must_forward = 1'b0;
+    meas_mode = STREAM_FREE;
+    status_reads = 1'b0;
+    hold_queues();
+    port_count_on = 1'b1;
+
+    count_gap(gap_count);
+    read_register(CH_ACTIVE, value);
+    if (!value[0]) begin
+      start_channel_zero();
+    end
+
+    @(negedge axi_clk);
+    start_ns = $realtime;
+    @(negedge axi_clk);
+    axi_period_ns = $realtime - start_ns;
+
+    for (int round = 0; round < 2; round++) begin
+      address = (round == 0) ? GAP_COUNT : CH_CMD;
+      name = (round == 0) ? "GAP_COUNT" : "CH_CMD";
+      outcomes = '{0, 0};
+      for (int step = 0; step < CUT_STEPS; step++) begin
+        cut_write(address, name, 16'h1000 + 16'(64 * round + step), 0.25 + 0.5 * step, axi_period_ns, gap_count,
+                  written, disturbed);
+        outcomes[written]++;
+
+        // each step starts from a register that a stray write would change
+        if (disturbed && round == 0) begin
+          count_gap(gap_count);
+        end else if (disturbed) begin
+          start_channel_zero();
+        end
+      end
+      $display("KC1 writes cut by axi_rst_n after a read of %s: %0d dropped, %0d performed", name, outcomes[0],
+               outcomes[1]);
+    end
+    port_count_on = 1'b0;
+  endtask
