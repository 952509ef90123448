--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -1518,6 +1518,8 @@
     expect_register(GAP_COUNT, 1, 32'hFFFF, "GAP_COUNT");
   endtask
 
+  `include "touch_scan.svh"
+
   // register collisions, queued requests and the chunk schedule with chunks waiting in the buffer
   task automatic run_collision();
     logic [31:0] value;
@@ -1607,6 +1609,7 @@
       fail($sformatf("chunk schedule of %0d cycles exceeds %0d", value, CHUNK_LIMIT));
     end
     expect_register(GAP_COUNT, gaps, 32'hFFFF, "GAP_COUNT against the gaps seen");
+    run_touch_scan();
   endtask
 
   `include "epoch_spacing.svh"
@@ -1729,6 +1732,11 @@
       "collision": run_collision();
       "scan_capture": run_scan_capture();
       "epoch_spacing": run_epoch_spacing();
+      "reassign": begin
+        add_loop_samples();
+        run_case();
+        run_touch_loops();
+      end
       default: run_case();
     endcase
     summary();
--- a/tb/touch_scan.svh
+++ b/tb/touch_scan.svh
@@ -0,0 +1,796 @@
+  // channel starts and stops swept across the measurement unit's pass over their channel
+
+  // A touch is the cycle in which a CH_CMD request is sent. Offsets count from the unit's cycle at the
+  // channel, nine cycles after the first beat of the previous channel's record. The delays are those of the
+  // RTL in clk cycles: a write raised at a falling edge of axi_clk to its handshake with the slave free, the
+  // handshake of a CH_CMD write to its touch with the window open and the sender idle, and a record's first
+  // beat to meas_valid with the stream empty.
+  localparam int HANDSHAKE_DELAY = 3;
+  localparam int TOUCH_DELAY = 3;
+  localparam int STREAM_DELAY = 1;
+  localparam int RECORD_BEATS = 9;
+
+  // swept offsets: around the unit's cycle at the channel, and around the record's first beat
+  localparam int SCAN_FIRST = -4;
+  localparam int SCAN_LAST = 4;
+  localparam int MADE_FIRST = -6;
+  localparam int MADE_LAST = 4;
+  localparam int SWEEP_LIMIT = 4;
+
+  // the sender and the slave are free again this long after a handshake, a start being 17 beats
+  localparam int TOUCH_SPACING = 48;
+
+  // The replay is idle once no chunk was forwarded for IDLE_CYCLES. The window after the last chunk opens
+  // 561 cycles after its header, 541 after its first forwarded word, and stays open while the replay is idle.
+  localparam int IDLE_CYCLES = 700;
+  localparam int WINDOW_AFTER_BURST = 560;
+
+  // records as they leave, per channel of the epoch being looked at
+  logic [31:0] touch_tag;
+  int touch_records = 0;
+  bit touch_seen[32];
+  longint touch_seen_at[32];
+  logic [63:0] touch_first[32];
+  logic [63:0] touch_last[32];
+  logic [11:0] touch_sat[32];
+  int touch_first_burst = 0;
+  logic [4:0] touch_record_channel;
+
+  longint axi_rise_parity = 0;
+
+  // cases: 0 for a stop and 1 for a start, each offset from the unit's cycle at the channel
+  int record_offset = 0;
+  bit case_done[2][int];
+  int case_fresh[2][int];
+  bit case_planned[2][int];
+
+  // what one sweep did to a channel
+  int planned_kind[32];
+  int planned_offset[32];
+  longint planned_cycle[32];
+  longint handshake_cycle[32];
+  logic [31:0] stat_before[32][4];
+  logic [31:0] stat_after[32][4];
+
+  task automatic touch_monitor();
+    forever begin
+      @(posedge clk);
+      if (rst_n && meas_valid && meas_ready) begin
+        if (meas_data[63:60] == 4'd0) begin
+          touch_record_channel = meas_data[59:55];
+          if (touch_records == 0) begin
+            touch_tag = meas_data[31:0];
+          end else if (meas_data[31:0] != touch_tag) begin
+            fail($sformatf("record of epoch chunk %0d among those of epoch chunk %0d", meas_data[31:0], touch_tag));
+          end
+          if (touch_records == 0) begin
+            touch_first_burst = bursts;
+          end
+          touch_records++;
+          touch_seen[touch_record_channel] = 1'b1;
+          touch_seen_at[touch_record_channel] = longint'(cycle);
+          touch_first[touch_record_channel] = meas_data;
+        end else if (meas_data[63:60] == 4'd1) begin
+          touch_sat[touch_record_channel] = meas_data[51:40];
+        end else if (meas_data[63:60] == 4'd8) begin
+          touch_last[touch_record_channel] = meas_data;
+        end
+      end
+    end
+  endtask
+
+  // with loops running the sweep is narrower, around the unit's cycle at the channel and the record's four writes
+  bit loops_sweep = 1'b0;
+  int made_offset = 0;
+  localparam int LOOP_SCAN_FIRST = -2;
+  localparam int LOOP_SCAN_LAST = 2;
+  localparam int LOOP_MADE_FIRST = -2;
+  localparam int LOOP_MADE_LAST = 5;
+
+  function automatic int scan_first();
+    return loops_sweep ? LOOP_SCAN_FIRST : SCAN_FIRST;
+  endfunction
+
+  function automatic int scan_last();
+    return loops_sweep ? LOOP_SCAN_LAST : SCAN_LAST;
+  endfunction
+
+  function automatic int made_first();
+    return loops_sweep ? made_offset + LOOP_MADE_FIRST : record_offset + MADE_FIRST;
+  endfunction
+
+  function automatic int made_last();
+    return loops_sweep ? made_offset + LOOP_MADE_LAST : record_offset + MADE_LAST;
+  endfunction
+
+  function automatic bit is_scan_offset(input int offset);
+    return offset >= scan_first() && offset <= scan_last();
+  endfunction
+
+  function automatic bit is_made_offset(input int offset);
+    return offset >= made_first() && offset <= made_last();
+  endfunction
+
+  function automatic int cases_left();
+    int count;
+    count = 0;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int offset = scan_first(); offset <= scan_last(); offset++) begin
+        count += !case_done[kind].exists(offset);
+      end
+      for (int offset = made_first(); offset <= made_last(); offset++) begin
+        count += !case_done[kind].exists(offset);
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic read_stat(input int channel, output logic [31:0] values[4]);
+    for (int word = 0; word < 4; word++) begin
+      read_register(16'h0100 + 16'(16 * channel + 4 * word), values[word]);
+    end
+  endtask
+
+  // codes of 64 chips, so that each slot reads word 0 of its code alone
+  task automatic load_short_codes();
+    logic [31:0] chips;
+    for (int word = 0; word < 32; word++) begin
+      chips = 32'h9E37_79B9 * (word + 1);
+      write_register(CODE_DATA_LO, chips);
+      write_register(CODE_DATA_HI, ~{chips[15:0], chips[31:16]});
+      write_register(CODE_ADDR, {21'd0, 2'(word / 8), 1'(word % 2), 2'((word % 8) / 2), 6'd0});
+    end
+  endtask
+
+  task automatic start_all_channels();
+    write_register(CH_CARR_RATE, 32'h0012_3400);
+    write_register(CH_CODE_RATE, 32'h0640_1200);
+    write_register(CH_CODE_PHASE_FRAC, 32'h0);
+    write_register(CH_CODE_PHASE_CHIP, 32'h003F_0000);
+    for (int channel = 0; channel < 32; channel++) begin
+      write_register(CH_CMD, {23'd0, 1'b1, 3'd0, 5'(channel)});
+    end
+  endtask
+
+  // capture off until the replay has forwarded its last chunk
+  task automatic touch_drain();
+    write_capture(1'b0);
+    wait (capture_state == CAPTURE_OFF);
+    wait (cycle > last_fwd_cycle + IDLE_CYCLES);
+  endtask
+
+  // Capture is switched on in mid-chunk, so the next chunk is the first written, and the strobe in that chunk
+  // makes it the epoch chunk. For a sweep, capture is switched off again in the chunk after it, so that the
+  // replay is idle, and the update window open, from the window after that chunk on.
+  task automatic touch_epoch(input bit sweep, output longint window_from);
+    int chunk;
+    int epoch_burst;
+    touch_records = 0;
+    foreach (touch_seen[c]) begin
+      touch_seen[c] = 1'b0;
+    end
+    wait (launched % 256 == 40);
+    chunk = launched / 256;
+    write_capture(1'b1);
+    wait (launched / 256 == chunk + 1 && launched % 256 >= 64);
+    predict_strobe(launched);
+    strobes_requested++;
+    epoch_burst = bursts;
+    if (sweep) begin
+      wait (launched / 256 == chunk + 2 && launched % 256 >= 40);
+      write_capture(1'b0);
+    end
+    wait (bursts >= epoch_burst + 2);
+    window_from = longint'(last_burst_start) + WINDOW_AFTER_BURST;
+  endtask
+
+  task automatic wait_epoch_records();
+    int waited;
+    waited = 0;
+    while (touch_records < 32 && waited < 12000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (touch_records != 32) begin
+      fail($sformatf("epoch chunk %0d sent %0d of its 32 records", touch_tag, touch_records));
+    end
+  endtask
+
+  // the unit's pass over one channel, in cycles from one record's first beat to the next, without a touch
+  int pass_cycles = 0;
+
+  task automatic check_pass_cycles();
+    int spacing;
+    for (int channel = 1; channel < 32; channel++) begin
+      spacing = int'(touch_seen_at[channel] - touch_seen_at[channel - 1]);
+      if (pass_cycles == 0) begin
+        pass_cycles = spacing;
+      end else if (spacing != pass_cycles) begin
+        fail($sformatf("records of channels %0d and %0d are %0d cycles apart, others %0d", channel - 1, channel,
+                       spacing, pass_cycles));
+      end
+    end
+    record_offset = pass_cycles - RECORD_BEATS;
+    $display("%t: untouched channels take %0d cycles each, so a record's first beat is %0d cycles after the unit reaches its channel",
+             $realtime, pass_cycles, record_offset);
+  endtask
+
+  // A CH_CMD write raised at the falling edge of axi_clk in cycle raise_at. The bench's master is not used,
+  // because it waits for a falling edge that it has seen itself, which the simulator may order after this
+  // process.
+  task automatic touch_channel(input int channel, input int kind, input longint raise_at);
+    int waited;
+    bit taken;
+    while (write_busy) begin
+      @(negedge axi_clk);
+    end
+    write_busy = 1'b1;
+    while (!(longint'(cycle) == raise_at && !axi_clk)) begin
+      if (longint'(cycle) > raise_at) begin
+        fail($sformatf("CH_CMD for channel %0d due at cycle %0d, now %0d", channel, raise_at, cycle));
+        write_busy = 1'b0;
+        return;
+      end
+      @(negedge axi_clk);
+    end
+    s_axi_awaddr = CH_CMD;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = {23'd0, 1'(kind), 3'd0, 5'(channel)};
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    taken = 1'b0;
+    waited = 0;
+    while (!taken && waited < 1000) begin
+      @(posedge axi_clk);
+      taken = s_axi_awready && s_axi_wready;
+      waited++;
+    end
+    handshake_cycle[channel] = longint'(cycle);
+    if (!taken) begin
+      fail($sformatf("CH_CMD for channel %0d was not taken", channel));
+    end
+    @(negedge axi_clk);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    waited = 0;
+    while (taken && waited < 1000) begin
+      @(posedge axi_clk);
+      waited++;
+      if (s_axi_bvalid) begin
+        if (s_axi_bresp !== OKAY) begin
+          fail($sformatf("CH_CMD for channel %0d ended with response %b", channel, s_axi_bresp));
+        end
+        transactions++;
+        break;
+      end
+    end
+    if (waited >= 1000) begin
+      fail($sformatf("CH_CMD for channel %0d was not answered", channel));
+    end
+    @(negedge axi_clk);
+    write_busy = 1'b0;
+  endtask
+
+  // Offsets too early for the previous record are planned one channel ahead, over an untouched channel whose
+  // pass takes pass_cycles. The parity of axi_clk leaves every other offset to the next channel.
+  function automatic bit pick_case(input longint reached, input longint earliest,
+                                   input int first_offset, input int last_offset, output int offset,
+                                   output int kind);
+    longint raise_at;
+    for (int candidate = first_offset; candidate <= last_offset; candidate++) begin
+      if (!is_scan_offset(candidate) && !is_made_offset(candidate)) begin
+        continue;
+      end
+      raise_at = reached + candidate - TOUCH_DELAY - HANDSHAKE_DELAY;
+      if (raise_at < earliest || ((raise_at + 1) % 2) != axi_rise_parity) begin
+        continue;
+      end
+      for (int k = 0; k < 2; k++) begin
+        if (!case_done[k].exists(candidate) && !case_planned[k].exists(candidate)) begin
+          offset = candidate;
+          kind = k;
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic touch_sweep(input longint window_from);
+    longint reached;
+    longint earliest;
+    longint last_raise;
+    int offset;
+    int kind;
+    int target;
+    bit found;
+
+    foreach (planned_kind[c]) begin
+      planned_kind[c] = -1;
+    end
+    case_planned[0].delete();
+    case_planned[1].delete();
+    last_raise = 0;
+    for (int channel = 1; channel < 32; channel++) begin
+      while (!touch_seen[channel - 1] && touch_records < 32) begin
+        @(negedge clk);
+      end
+      if (!touch_seen[channel - 1]) begin
+        break;
+      end
+      reached = touch_seen_at[channel - 1] - STREAM_DELAY + RECORD_BEATS;
+      earliest = longint'(cycle) + 2;
+      if (earliest < window_from) begin
+        earliest = window_from;
+      end
+      if (last_raise != 0 && earliest < last_raise + TOUCH_SPACING) begin
+        earliest = last_raise + TOUCH_SPACING;
+      end
+
+      // the unit's cycle at the channel and the record's first beat, at this channel or, early ones, the next
+      target = channel;
+      found = pick_case(reached, earliest, scan_first(), scan_last(), offset, kind);
+      if (!found && channel < 31) begin
+        found = pick_case(reached + pass_cycles, earliest, scan_first(), scan_last(), offset, kind);
+        if (found) begin
+          target = channel + 1;
+          reached += pass_cycles;
+        end
+      end
+      if (!found) begin
+        found = pick_case(reached, earliest, made_first(), made_last(), offset, kind);
+      end
+      if (!found) begin
+        continue;
+      end
+      planned_kind[target] = kind;
+      planned_offset[target] = offset;
+      case_planned[kind][offset] = 1'b1;
+      planned_cycle[target] = reached + offset;
+      last_raise = reached + offset - TOUCH_DELAY - HANDSHAKE_DELAY;
+      touch_channel(target, kind, last_raise);
+      channel = target;
+    end
+  endtask
+
+  // a record of a touched channel either stands as the unit made it or is fresh with its store words left alone
+  task automatic check_sweep();
+    logic [63:0] first;
+    logic [31:0] resolved;
+    bit fresh;
+    bit skipped;
+    int kind;
+    int offset;
+    string what;
+
+    for (int channel = 0; channel < 32; channel++) begin
+      first = touch_first[channel];
+      fresh = first[43];
+      skipped = first[46];
+      kind = planned_kind[channel];
+      offset = 0;
+      if (kind >= 0) begin
+        offset = int'(handshake_cycle[channel] + TOUCH_DELAY -
+                      (longint'(touch_seen_at[channel - 1]) - STREAM_DELAY + RECORD_BEATS));
+        if (offset != planned_offset[channel]) begin
+          fail($sformatf("channel %0d touched at offset %0d, planned %0d", channel, offset, planned_offset[channel]));
+        end
+      end
+      resolved = {{16{touch_last[channel][47]}}, touch_last[channel][47:32]} +
+                 {stat_before[channel][1][15:0], 16'd0};
+      what = (kind < 0) ? $sformatf("untouched channel %0d", channel) :
+             $sformatf("channel %0d %s at offset %0d", channel, kind ? "started" : "stopped", offset);
+      if (!skipped) begin
+        fail($sformatf("%s: record in a gap epoch with the loops run (flags 0x%02h)", what, first[47:40]));
+      end
+
+      // the CH_STAT values that the record and the request may change
+      if (fresh) begin
+        if (stat_after[channel][0] !== stat_before[channel][0]) begin
+          fail($sformatf("%s: fresh record, but CH_STAT_RESOLVED changed from 0x%08h to 0x%08h", what,
+                         stat_before[channel][0], stat_after[channel][0]));
+        end
+      end else if (stat_after[channel][0] !== resolved) begin
+        fail($sformatf("%s: record stands, but CH_STAT_RESOLVED is 0x%08h, not its resolved delay 0x%08h", what,
+                       stat_after[channel][0], resolved));
+      end
+      if (kind == 1) begin
+        if (stat_after[channel][1][16:0] !== 17'h10000) begin
+          fail($sformatf("%s: CH_STAT_STEPS is 0x%08h, the start leaves steps 0 and fresh", what,
+                         stat_after[channel][1]));
+        end
+      end else if (stat_after[channel][1][15:0] !== stat_before[channel][1][15:0] ||
+                   stat_after[channel][1][16] !== 1'b0) begin
+        fail($sformatf("%s: CH_STAT_STEPS changed from 0x%08h to 0x%08h", what, stat_before[channel][1],
+                       stat_after[channel][1]));
+      end
+      for (int word = 2; word < 4; word++) begin
+        if (stat_after[channel][word] !== stat_before[channel][word]) begin
+          fail($sformatf("%s: CH_STAT word %0d changed from 0x%08h to 0x%08h", what, word,
+                         stat_before[channel][word], stat_after[channel][word]));
+        end
+      end
+
+      // the outcome that the offset allows
+      if (kind < 0) begin
+        if (fresh) begin
+          fail($sformatf("%s: record flagged fresh", what));
+        end
+        continue;
+      end
+      if (is_scan_offset(offset) && !fresh) begin
+        fail($sformatf("%s: touched long before its record, which is not fresh (flags 0x%02h)", what,
+                       first[47:40]));
+      end
+      // a fresh record whose resolved delay equals the old one cannot show a write of it, so its case stays open
+      if (fresh && resolved === stat_before[channel][0]) begin
+        $display("%t: %s: resolved delay 0x%08h as before, case left open", $realtime, what, resolved);
+        continue;
+      end
+      case_done[kind][offset] = 1'b1;
+      case_fresh[kind][offset] = fresh;
+      $display("%t: %s: sent at cycle %0d, record %0d cycles later, flags 0x%02h, CH_STAT 0x%08h 0x%08h", $realtime,
+               what, planned_cycle[channel], longint'(touch_seen_at[channel]) - longint'(planned_cycle[channel]),
+               first[47:40], stat_after[channel][0], stat_after[channel][1]);
+    end
+  endtask
+
+  // the sweep reaches the cycle where a record is made: fresh before it and standing after it, for both kinds
+  task automatic check_made();
+    int last_fresh;
+    int first_standing;
+    for (int kind = 0; kind < 2; kind++) begin
+      last_fresh = record_offset + MADE_FIRST - 1;
+      first_standing = record_offset + MADE_LAST + 1;
+      for (int offset = record_offset + MADE_FIRST; offset <= record_offset + MADE_LAST; offset++) begin
+        if (!case_done[kind].exists(offset)) begin
+          continue;
+        end
+        if (case_fresh[kind][offset] && offset > last_fresh) begin
+          last_fresh = offset;
+        end
+        if (!case_fresh[kind][offset] && offset < first_standing) begin
+          first_standing = offset;
+        end
+      end
+      if (last_fresh > first_standing) begin
+        fail($sformatf("%s: fresh record at offset %0d after one that stands at offset %0d", kind ? "start" : "stop",
+                       last_fresh, first_standing));
+      end
+      if (last_fresh < record_offset + MADE_FIRST + 2 || first_standing > record_offset + MADE_LAST - 2) begin
+        fail($sformatf("%s: records made between offsets %0d and %0d, too near the ends of the sweep", kind ?
+                       "start" : "stop", last_fresh, first_standing));
+      end
+      $display("%s: fresh records up to offset %0d, standing from offset %0d (the record's first beat at %0d)",
+               kind ? "start" : "stop", last_fresh, first_standing, record_offset);
+    end
+  endtask
+
+  // no loop update waits for the window after E + 8
+  task automatic check_no_updates();
+    logic [31:0] value;
+    read_register(STATUS, value);
+    if (value[1]) begin
+      fail($sformatf("STATUS is 0x%08h after the records of a gap epoch, with a loop update queued", value));
+    end
+  endtask
+
+  task automatic run_touch_scan();
+    longint window_from;
+    int sweeps;
+
+    deadline_ns = $realtime + 1.5e6;
+    @(posedge axi_clk);
+    axi_rise_parity = longint'(cycle % 2);
+    fork
+      touch_monitor();
+    join_none
+
+    // every channel started, and an epoch whose records clear their fresh flags
+    touch_drain();
+    load_short_codes();
+    start_all_channels();
+    expect_register(CH_ACTIVE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "CH_ACTIVE after every channel was started");
+    touch_epoch(1'b0, window_from);
+    wait_epoch_records();
+    check_pass_cycles();
+
+    sweeps = 0;
+    while (cases_left() > 0 && sweeps < SWEEP_LIMIT) begin
+      // stopped channels are started again, and an epoch clears the fresh flags
+      if (sweeps > 0) begin
+        write_capture(1'b1);
+        wait_bursts(bursts + trk_pkg::UPDATE_DELAY_CHUNKS + 2);
+        touch_drain();
+        start_all_channels();
+        touch_epoch(1'b0, window_from);
+        wait_epoch_records();
+      end
+      sweeps++;
+      wait_bursts(bursts + trk_pkg::UPDATE_DELAY_CHUNKS + 2);
+      touch_drain();
+      for (int channel = 0; channel < 32; channel++) begin
+        read_stat(channel, stat_before[channel]);
+      end
+      touch_epoch(1'b1, window_from);
+      touch_sweep(window_from);
+      wait_epoch_records();
+      for (int channel = 0; channel < 32; channel++) begin
+        read_stat(channel, stat_after[channel]);
+      end
+      check_sweep();
+      check_no_updates();
+      $display("%t: sweep %0d in epoch chunk %0d, %0d cases left", $realtime, sweeps, touch_tag, cases_left());
+    end
+    if (cases_left() > 0) begin
+      fail($sformatf("%0d cases not reached after %0d sweeps", cases_left(), sweeps));
+    end
+    check_made();
+    write_capture(1'b1);
+    wait_bursts(bursts + 2);
+    expect_register(GAP_COUNT, gaps, 32'hFFFF, "GAP_COUNT against the gaps seen after the sweeps");
+  endtask
+
+  // starts and stops swept across records whose loops run
+
+  // loop settings read back before the sweep, and a scale that makes most records step
+  logic [15:0] loop_kc1;
+  logic [15:0] loop_kc2;
+  logic [15:0] loop_kk1;
+  logic [15:0] loop_kk2;
+  localparam logic [15:0] LOOP_DELAY_SCALE = 16'hFFFF;
+  localparam logic [15:0] LOOP_GROUP_DELAY = 16'h0123;
+  localparam int LOOP_SWEEP_LIMIT = 2;
+  localparam int LOOP_SAMPLES = 110000;
+  localparam int QUEUE_SETTLE = 200;
+
+  // A channel started from the staging values of start_all_channels, whose one record since then was fresh,
+  // enters its first record with loops running with S, es_prev and dis at 0 and the staged frequency states.
+  function automatic void predict_record(input logic [63:0] first, input logic [63:0] last,
+                                         output logic [31:0] stat[4], output bit step);
+    longint code_error;
+    longint carrier_error;
+    longint subcarrier_error;
+    longint envelope_delay;
+    longint disagreement;
+    longint count;
+    logic [15:0] steps;
+    logic [31:0] resolved;
+    longint clamped;
+    logic [31:0] carrier_state;
+    logic [31:0] code_state;
+
+    code_error = longint'($signed(last[15:0]));
+    carrier_error = longint'($signed(last[31:16]));
+    subcarrier_error = longint'($signed(last[47:32]));
+    envelope_delay = ((code_error * longint'(LOOP_DELAY_SCALE)) >>> 8) - longint'($signed(LOOP_GROUP_DELAY));
+    disagreement = (envelope_delay - subcarrier_error) >>> 2;
+    count = 0;
+    if (disagreement < -32768 || disagreement > 32768) begin
+      count = (disagreement + 32768) >>> 16;
+    end
+    steps = 16'(count);
+    step = (steps != 16'd0);
+    resolved = {steps, 16'd0} + 32'(subcarrier_error);
+    clamped = longint'($signed(resolved));
+    if (clamped > 32767) begin
+      clamped = 32767;
+    end else if (clamped < -32768) begin
+      clamped = -32768;
+    end
+    carrier_state = 32'h0012_3400 + 32'((carrier_error * longint'(loop_kc2)) >>> 8);
+    code_state = 32'h0640_1200 + 32'((clamped * longint'(loop_kk2)) >>> 12);
+    stat[0] = resolved;
+    stat[1] = {16'd0, steps};
+    stat[2] = carrier_state + 32'((carrier_error * longint'(loop_kc1)) >>> 4);
+    stat[3] = code_state + 32'((clamped * longint'(loop_kk1)) >>> 8);
+  endfunction
+
+  // Every record of the epoch is checked against the loop arithmetic. A touch up to the record's first store
+  // write gives a fresh record that writes nothing, and a later one leaves the record and its store words.
+  task automatic check_loops();
+    logic [63:0] first;
+    logic [31:0] predicted[4];
+    logic [31:0] expected[4];
+    logic [7:0] flags;
+    bit step;
+    bit fresh;
+    int kind;
+    int offset;
+    int spacing;
+    string what;
+
+    for (int channel = 0; channel < 32; channel++) begin
+      first = touch_first[channel];
+      kind = planned_kind[channel];
+      offset = 0;
+      if (kind >= 0) begin
+        offset = int'(handshake_cycle[channel] + TOUCH_DELAY -
+                      (longint'(touch_seen_at[channel - 1]) - STREAM_DELAY + RECORD_BEATS));
+        if (offset != planned_offset[channel]) begin
+          fail($sformatf("channel %0d touched at offset %0d, planned %0d", channel, offset, planned_offset[channel]));
+        end
+      end
+      what = (kind < 0) ? $sformatf("untouched channel %0d", channel) :
+             $sformatf("channel %0d %s at offset %0d (first write at %0d)", channel, kind ? "started" : "stopped",
+                       offset, made_offset);
+      predict_record(first, touch_last[channel], predicted, step);
+      fresh = (kind >= 0) && offset <= made_offset;
+
+      // flags as the record was made
+      flags = {1'b0, fresh, |touch_sat[channel], step & !fresh, fresh, 3'b000};
+      if (first[47:40] !== flags) begin
+        fail($sformatf("%s: record flags 0x%02h, expected 0x%02h", what, first[47:40], flags));
+      end
+
+      // an untouched record leaves the unit first-write-plus-four cycles after it reached the channel
+      if (kind < 0 && channel > 0) begin
+        spacing = int'(touch_seen_at[channel] - touch_seen_at[channel - 1]) - RECORD_BEATS;
+        if (spacing != made_offset + 4) begin
+          fail($sformatf("%s: first beat %0d cycles after the unit reached it, expected %0d", what, spacing,
+                         made_offset + 4));
+        end
+      end
+
+      // CH_STAT after the records
+      if (fresh) begin
+        expected = stat_before[channel];
+      end else begin
+        expected = predicted;
+      end
+      if (kind == 1) begin
+        expected[1] = 32'h0001_0000;
+      end
+      for (int word = 0; word < 4; word++) begin
+        if (stat_after[channel][word] !== expected[word]) begin
+          fail($sformatf("%s: CH_STAT word %0d reads 0x%08h, expected 0x%08h (before 0x%08h, record 0x%08h)", what,
+                         word, stat_after[channel][word], expected[word], stat_before[channel][word],
+                         predicted[word]));
+        end
+      end
+      if (kind < 0) begin
+        continue;
+      end
+
+      // a start over a record that did not step leaves word 6 looking the same whoever wrote it last
+      if (kind == 1 && !fresh && !step) begin
+        $display("%t: %s: record without a step, case left open", $realtime, what);
+        continue;
+      end
+      case_done[kind][offset] = 1'b1;
+      $display("%t: %s: flags 0x%02h, CH_STAT 0x%08h 0x%08h 0x%08h 0x%08h", $realtime, what, first[47:40],
+               stat_after[channel][0], stat_after[channel][1], stat_after[channel][2], stat_after[channel][3]);
+    end
+  endtask
+
+  // Untouched channels hold loop updates until the window after E + 8, which does not come while capture is
+  // off. Their stops cancel them, so the update queue must then be idle, or a touched channel queued one.
+  task automatic check_loop_queue();
+    logic [31:0] value;
+    read_register(STATUS, value);
+    if (!value[1]) begin
+      fail("STATUS shows no loop update queued after records whose loops ran");
+    end
+    for (int channel = 0; channel < 32; channel++) begin
+      if (planned_kind[channel] < 0) begin
+        write_register(CH_CMD, {23'd0, 1'b0, 3'd0, 5'(channel)});
+      end
+    end
+    repeat (QUEUE_SETTLE) @(negedge clk);
+    read_register(STATUS, value);
+    if (!value[1]) begin
+      return;
+    end
+    for (int channel = 0; channel < 32; channel++) begin
+      if (planned_kind[channel] < 0) begin
+        continue;
+      end
+      write_register(CH_CMD, {23'd0, 1'b0, 3'd0, 5'(channel)});
+      repeat (QUEUE_SETTLE) @(negedge clk);
+      read_register(STATUS, value);
+      if (!value[1]) begin
+        fail($sformatf("a loop update stays queued for a touched channel, and the queue empties at the stop of channel %0d, %s at offset %0d (first write at %0d)",
+                     channel, planned_kind[channel] ? "started" : "stopped", planned_offset[channel], made_offset));
+        return;
+      end
+    end
+    fail("the update queue stays busy after every channel was stopped");
+  endtask
+
+  // an epoch chunk at the strobe, with capture on since well before it
+  task automatic loop_epoch(input bit sweep, output longint window_from);
+    int chunk;
+    int epoch_burst;
+    touch_records = 0;
+    foreach (touch_seen[c]) begin
+      touch_seen[c] = 1'b0;
+    end
+    wait (launched % 256 == 64);
+    chunk = launched / 256;
+    predict_strobe(launched);
+    strobes_requested++;
+    epoch_burst = bursts;
+    if (sweep) begin
+      wait (launched / 256 == chunk + 1 && launched % 256 >= 40);
+      write_capture(1'b0);
+    end
+    wait (bursts >= epoch_burst + 2);
+    window_from = longint'(last_burst_start) + WINDOW_AFTER_BURST;
+  endtask
+
+  // noise after the case, so that every discriminator and loop moves
+  task automatic add_loop_samples();
+    for (int sample = 0; sample < LOOP_SAMPLES; sample++) begin
+      samples.push_back(8'($urandom));
+    end
+  endtask
+
+  task automatic run_touch_loops();
+    longint window_from;
+    int sweeps;
+    int fresh_burst;
+    logic [31:0] value;
+
+    meas_mode = STREAM_FREE;
+    fwd_mode = STREAM_DROPS;
+    loops_sweep = 1'b1;
+    @(posedge axi_clk);
+    axi_rise_parity = longint'(cycle % 2);
+    fork
+      touch_monitor();
+    join_none
+
+    write_register(DELAY_SCALE, {16'd0, LOOP_DELAY_SCALE});
+    write_register(GROUP_DELAY, {16'd0, LOOP_GROUP_DELAY});
+    read_register(KC1, value);
+    loop_kc1 = value[15:0];
+    read_register(KC2, value);
+    loop_kc2 = value[15:0];
+    read_register(KK1, value);
+    loop_kk1 = value[15:0];
+    read_register(KK2, value);
+    loop_kk2 = value[15:0];
+
+    sweeps = 0;
+    while (sweeps == 0 || (cases_left() > 0 && sweeps < LOOP_SWEEP_LIMIT)) begin
+      deadline_ns = $realtime + 1.6e6;
+
+      // every channel started, and an epoch after a gap whose fresh records clear the flags
+      touch_drain();
+      start_all_channels();
+      write_capture(1'b1);
+      fresh_burst = launched / 256;
+      wait (launched / 256 >= fresh_burst + 3 && launched % 256 == 40);
+      loop_epoch(1'b0, window_from);
+      wait_epoch_records();
+      if (sweeps == 0) begin
+        check_pass_cycles();
+        made_offset = record_offset - 2;
+        pass_cycles += 2;
+      end
+      for (int channel = 0; channel < 32; channel++) begin
+        read_stat(channel, stat_before[channel]);
+      end
+
+      // a full integration without a gap, and the sweep over its records
+      // the epoch chunk can come later than its strobe, so the integration is counted from its first record
+      wait (bursts >= touch_first_burst + trk_pkg::EPOCH_MIN_CHUNKS + 1);
+      loop_epoch(1'b1, window_from);
+      touch_sweep(window_from);
+      wait_epoch_records();
+      for (int channel = 0; channel < 32; channel++) begin
+        read_stat(channel, stat_after[channel]);
+      end
+      check_loops();
+      check_loop_queue();
+      sweeps++;
+      $display("%t: sweep %0d with loops running in epoch chunk %0d, %0d cases left", $realtime, sweeps, touch_tag,
+               cases_left());
+    end
+    if (cases_left() > 0) begin
+      fail($sformatf("%0d cases not reached after %0d sweeps with loops running", cases_left(), sweeps));
+    end
+    write_capture(1'b1);
+    wait_bursts(bursts + 2);
+  endtask
