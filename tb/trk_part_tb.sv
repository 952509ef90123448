module trk_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trk_pkg::*;

  localparam int SLOT = 5;
  localparam int DUMP_WORDS = 5;
  localparam int CHUNK_CYCLES = 600;
  localparam int ERROR_LIMIT = 20;

  logic clk;
  logic rst_n;
  logic bcast_valid;
  logic [31:0] bcast_data;
  logic [2:0] bcast_slot;
  logic bcast_sos;
  logic bcast_eos;
  logic bcast_epoch;
  logic bcast_gap;
  logic [63:0] dump_data;
  logic dump_valid;
  logic dump_ready;
  logic [63:0] upd_data;
  logic upd_valid;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic scan_en;
  logic test_mode;

  trk_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .bcast_slot(bcast_slot),
    .bcast_sos(bcast_sos),
    .bcast_eos(bcast_eos),
    .bcast_epoch(bcast_epoch),
    .bcast_gap(bcast_gap),
    .dump_data(dump_data),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .upd_data(upd_data),
    .upd_valid(upd_valid),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  string test = "reset";
  real period_ns = 7.299;
  int errors = 0;
  bit judging = 1'b0;

  initial begin
    int unsigned period_ps;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #(1.0);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      verdict();
    end
  endtask

  task automatic verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin
    #(200000.0);
    fail("watchdog: still running at 200 us");
    verdict();
  end

  // dump words as the top's band stage takes them
  logic [63:0] taken[$];

  always @(posedge clk) begin
    if (judging && rst_n && dump_valid && dump_ready) begin
      taken.push_back(dump_data);
    end
  end

  // the link is idle from the moment rst_n falls, so no edge of clk in reset sees a word offered or changed
  logic [63:0] held_data;

  always @(negedge rst_n) begin
    held_data = dump_data;
  end

  always @(posedge clk) begin
    if (judging && !rst_n) begin
      if (dump_valid !== 1'b0) begin
        fail("dump_valid high at a rising edge of clk while rst_n is asserted");
      end
      if (dump_data !== held_data) begin
        fail($sformatf("dump_data changed from 0x%016h to 0x%016h while rst_n is asserted", held_data, dump_data));
      end
    end
  end

  // update bus, one beat a cycle, driven after the falling edge
  task automatic send_updates(input logic [63:0] beats[$]);
    foreach (beats[i]) begin
      @(negedge clk);
      upd_valid = 1'b1;
      upd_data = beats[i];
    end
    @(negedge clk);
    upd_valid = 1'b0;
    upd_data = '0;
  endtask

  task automatic start_slot(input int slot, input logic [63:0] words[8]);
    logic [63:0] beats[$];
    for (int w = 0; w < 8; w++) begin
      beats.push_back({UPD_CONTEXT, 3'(slot), 2'b00, 3'(w), 52'h0});
      beats.push_back(words[w]);
    end
    beats.push_back({UPD_ENABLE, 3'(slot), 56'h0, 1'b1});
    send_updates(beats);
  endtask

  // word j of slot s's code is at address {s[2:1], j} of memory s[0]
  task automatic load_code(input int slot, input int word, input logic [63:0] chips);
    logic [63:0] beats[$];
    beats.push_back({UPD_CODE, 1'(slot % 2), 3'b000, 2'(slot / 2), 6'(word), 48'h0});
    beats.push_back(chips);
    send_updates(beats);
  endtask

  // a chunk of zero samples, each word w of slot s at the input register 16 + 66s + w cycles after the header,
  // cut short by rst_n as the top's replay would be
  task automatic send_chunk(input bit epoch);
    int offset;
    for (int c = 0; c < CHUNK_CYCLES && rst_n; c++) begin
      @(negedge clk);
      offset = c - HEADER_LEAD;
      bcast_valid = 1'b0;
      bcast_data = '0;
      bcast_slot = '0;
      bcast_sos = (c == 0);
      bcast_eos = 1'b0;
      bcast_epoch = epoch;
      bcast_gap = 1'b0;
      if (offset >= 0 && offset < SLOTS * SLOT_CYCLES && offset % SLOT_CYCLES < CHUNK_WORDS) begin
        bcast_valid = 1'b1;
        bcast_slot = 3'(offset / SLOT_CYCLES);
        bcast_sos = (offset % SLOT_CYCLES == 0);
        bcast_eos = (offset % SLOT_CYCLES == CHUNK_WORDS - 1);
      end
    end
    @(negedge clk);
    bcast_valid = 1'b0;
    bcast_sos = 1'b0;
    bcast_eos = 1'b0;
    bcast_epoch = 1'b0;
  endtask

  // a record's words as the interface specification lays them out
  function automatic logic [63:0] dump_word(input int slot, input int w, input logic [63:0] words[8]);
    logic [279:0] payload;
    payload = '0;
    for (int k = 0; k < 4; k++) begin
      payload[60 * k +: 60] = words[k][59:0];
    end
    payload[251:240] = {words[2][63:60], words[1][63:60], words[0][63:60]};
    return {2'b00, 3'(slot), 3'(w), payload[56 * w +: 56]};
  endfunction

  task automatic check_record(input string what, input logic [63:0] words[8]);
    if (taken.size() != DUMP_WORDS) begin
      fail($sformatf("%s: %0d dump words, expected one record of %0d", what, taken.size(), DUMP_WORDS));
      return;
    end
    for (int w = 0; w < DUMP_WORDS; w++) begin
      if (taken[w] !== dump_word(SLOT, w, words)) begin
        fail($sformatf("%s: dump word %0d is 0x%016h, expected 0x%016h", what, w, taken[w],
                       dump_word(SLOT, w, words)));
      end
    end
  endtask

  task automatic run_reset();
    logic [63:0] context_words[8];

    // accumulators 20'h1A0 + a with their sticky flags set in turn, so each field of the record shows
    for (int k = 0; k < 4; k++) begin
      context_words[k] = {(k < 3) ? 4'(5 << k) : 4'h0, 20'(32'h1A2 + 3 * k), 20'(32'h1A1 + 3 * k),
                          20'(32'h1A0 + 3 * k)};
    end
    for (int k = 4; k < 8; k++) begin
      context_words[k] = '0;
    end

    // a code of 64 chips in one word
    context_words[7][43:32] = 12'd63;
    load_code(SLOT, 0, 64'h3C5A_96F0_0FA5_C369);

    // an epoch chunk dumps the accumulators that the slot starts it with
    start_slot(SLOT, context_words);
    dump_ready = 1'b1;
    taken.delete();
    send_chunk(1'b1);
    check_record("first epoch chunk", context_words);

    // rst_n falls between two edges of clk while the next record's first word waits for dump_ready
    dump_ready = 1'b0;
    taken.delete();
    fork
      send_chunk(1'b1);
      begin
        wait (dump_valid === 1'b1);
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        $display("%t: rst_n falls with dump word 0x%016h offered", $realtime, dump_data);
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (taken.size() != 0) begin
      fail($sformatf("%0d dump words moved while dump_ready was low", taken.size()));
    end

    // the reset cleared the slot enable, so an epoch chunk dumps nothing
    dump_ready = 1'b1;
    send_chunk(1'b1);
    if (taken.size() != 0) begin
      fail($sformatf("%0d dump words after rst_n cleared every slot enable", taken.size()));
    end

    // a slot started again carries its accumulators and flags through a chunk of zeros into the next dump
    start_slot(SLOT, context_words);
    taken.delete();
    send_chunk(1'b0);
    send_chunk(1'b1);
    check_record("epoch chunk after a chunk of zeros", context_words);
  endtask

  initial begin
    rst_n = 1'b0;
    bcast_valid = 1'b0;
    bcast_data = '0;
    bcast_slot = '0;
    bcast_sos = 1'b0;
    bcast_eos = 1'b0;
    bcast_epoch = 1'b0;
    bcast_gap = 1'b0;
    dump_ready = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    void'($value$plusargs("test=%s", test));
    $timeformat(-9, 0, " ns", 0);

    // the first reset falls in test mode, where the synchronizer passes rst_n through, so that every
    // asynchronous clear sees an edge from any start state
    rst_n = 1'b1;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    repeat (18) @(negedge clk);
    judging = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    case (test)
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    verdict();
  end

endmodule
