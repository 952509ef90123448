package trk_bench_pkg;

  // digitizer stimulus, set by the testbench before adc_run rises
  logic [7:0] samples[$];
  int unsigned adc_period_ps = 24437;
  int unsigned adc_offset_ps = 0;
  bit adc_run = 1'b0;

  // in scan capture the digitizer launches on the edges of clk instead of its own clock
  bit adc_follows_core = 1'b0;

  // core clock edges, counted by the testbench
  int unsigned core_edges = 0;
  int unsigned core_half_ps = 0;
  bit core_high = 1'b0;

  // level driven on rf_in_p, with rf_in_n its complement, and a count of its changes
  logic rf_level = 1'b0;
  int unsigned rf_changes = 0;

  // digitizer state, read by the testbench
  int launched = -1;
  bit converting = 1'b0;
  bit exhausted = 1'b0;

  function automatic logic [31:0] packed_word(int unsigned first);
    logic [31:0] word;
    for (int k = 0; k < 4; k++) begin
      word[8*k +: 8] = (first + k < samples.size()) ? samples[first + k] : 8'h00;
    end
    return word;
  endfunction

endpackage
