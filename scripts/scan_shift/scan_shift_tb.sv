module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shift mode at 20 MHz
  localparam realtime PERIOD_NS = 50.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  `include "chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "instance.svh"

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int LONGEST = longest();

  // 0011 repeated until every chain is full, then zeros with one walking 1, at a different
  // offset on each chain so that crossed chains differ
  localparam int ONE_START = LONGEST + 32;
  localparam int CYCLES = ONE_START + 8 + 3 * CHAINS + LONGEST + 16;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < ONE_START) begin
      return 1'((cycle + chain) >> 1);
    end
    return cycle == ONE_START + 8 + 3 * chain;
  endfunction

  // each bit is driven a quarter cycle before the rising edge and held past the falling edge, so
  // that a falling-edge flop at a chain's head takes it in the same clock; outputs are read just
  // before the rising edge
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    $timeformat(-9, 1, " ns", 10);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 4 - 1.0);
      seen[cycle] = scan_out;
      #1.0;
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
    report();
    $finish;
  end

  // a chain of length L shows before clock t the bit that went in before clock t - L
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    logic expected;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      expected = pattern(chain, cycle - delay) ^ INVERTED[chain];
      if (seen[cycle][chain] !== expected) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    int failed = 0;
    int errors;
    int fitting;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, LENGTH[chain]);
      if (errors == 0) begin
        $display("chain %0d: %0d flops, pattern out after exactly %0d clocks", chain, LENGTH[chain], LENGTH[chain]);
        continue;
      end
      failed++;
      fitting = -1;
      for (int delay = 1; delay < LONGEST + 32; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          fitting = delay;
          break;
        end
      end
      if (fitting < 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, and no chain length fits the output", chain, LENGTH[chain], errors, CYCLES - LENGTH[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, output fits a length of %0d", chain, LENGTH[chain], errors, CYCLES - LENGTH[chain], fitting);
      end
    end
    if (failed == 0) begin
      $display("PASS scan shift: %0d chains, %0d clocks", CHAINS, CYCLES);
    end else begin
      $error("FAIL scan shift: %0d of %0d chains wrong", failed, CHAINS);
    end
  endtask

endmodule
