module trk_part_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trk_pkg::*;
  import reset_check_pkg::*;

  localparam realtime CORE_PERIOD_NS = 7.3;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        bcast_valid = 1'b0;
  logic [31:0] bcast_data = '0;
  logic [2:0]  bcast_slot = '0;
  logic        bcast_sos = 1'b0;
  logic        bcast_eos = 1'b0;
  logic        bcast_epoch = 1'b0;
  logic        bcast_gap = 1'b0;
  logic [63:0] dump_data;
  logic        dump_valid;
  logic        dump_ready = 1'b1;
  logic [63:0] upd_data = '0;
  logic        upd_valid = 1'b0;
  logic [1:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_out;
  int          dump_words;
  realtime     released;

  trk_part dut (.*);

  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  always @(negedge clk) begin
    expect_known("dump_valid", 64'(dump_valid));
    expect_known("scan_out", 64'(scan_out), 2);
  end

  always @(posedge clk) begin
    if (dump_valid === 1'b1 && dump_ready === 1'b1) begin
      dump_words++;
    end
  end

  // one beat on the broadcast inputs, driven half a cycle ahead of the edge that registers it
  task automatic beat(input logic valid, input logic [2:0] slot, input logic first, input logic last, input logic epoch);
    @(negedge clk);
    bcast_valid = valid;
    bcast_epoch = epoch;
    bcast_slot = slot;
    bcast_sos = first;
    bcast_eos = last;
  endtask

  // a chunk of zero samples on the replay's schedule
  task automatic chunk(input logic epoch);
    int cycle;
    int due;
    beat(1'b0, 3'd0, 1'b1, 1'b0, epoch);
    cycle = 1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int word = 0; word < CHUNK_WORDS; word++) begin
        due = HEADER_LEAD + SLOT_CYCLES * slot + ((SAMPLES_PER_CYCLE == 4) ? word : word + word / 3);
        for (; cycle < due; cycle++) begin
          beat(1'b0, 3'd0, 1'b0, 1'b0, epoch);
        end
        beat(1'b1, 3'(slot), word == 0, word == CHUNK_WORDS - 1, epoch);
        cycle++;
      end
    end
    beat(1'b0, 3'd0, 1'b0, 1'b0, 1'b0);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // resets fall from unknown before the first clock edge, so that every asynchronous clear sees its edge
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    released = $realtime;
    $display("%t reset released after %0d cycles", $realtime, RESET_CYCLES);

    repeat (IDLE_CYCLES) @(posedge clk);
    chunk(1'b0);

    // slot 0 enabled by an update, then an epoch chunk, which dumps its never written context
    @(negedge clk);
    upd_data = {4'd4, 3'd0, 56'd0, 1'b1};
    upd_valid = 1'b1;
    @(negedge clk);
    upd_valid = 1'b0;
    upd_data = '0;
    repeat (20) @(posedge clk);
    chunk(1'b1);

    repeat (200) @(posedge clk);
    $display("%t two chunks sent, %0d dump words", $realtime, dump_words);
    if (dump_words != 5) begin
      failures++;
      $display("expected one dump record of 5 words");
    end
    if (failures == 0) begin
      $display("PASS reset trk_part: no control output unknown in the %0d cycles after release", int'(($realtime - released) / CORE_PERIOD_NS));
    end else begin
      $error("FAIL reset trk_part: %0d unknown values after release", failures);
    end
    $finish;
  end

endmodule
