module context_swap
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic shadow_load,
  input  logic [2:0] shadow_word,
  input  logic [63:0] read_data,

  input  logic capture_phase,
  input  logic capture_filter,
  input  logic capture_accumulator,
  input  logic [2:0] writeback_word,
  output logic [63:0] writeback_data,

  output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] start_accumulator,
  output logic [ACCUMULATORS-1:0] start_saturated,
  output logic [LOBES-1:0][PHASE_WIDTH-1:0] start_phase,
  output logic [LOBES-1:0][PHASE_WIDTH-1:0] start_rate,
  output logic [LOBES-1:0][1:0][FILTER_WIDTH-1:0] start_filter,
  output logic [CODE_PHASE_WIDTH-1:0] start_code_phase,
  output logic [31:0] start_code_rate,
  output logic [CHIP_WIDTH-1:0] start_code_last,
  output logic [2:0][CODE_WORD_WIDTH-1:0] fetch_words,

  input  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] accumulator,
  input  logic [ACCUMULATORS-1:0] saturated,
  input  logic [LOBES-1:0][PHASE_WIDTH-1:0] phase,
  input  logic [LOBES-1:0][1:0][FILTER_WIDTH-1:0] filter,
  input  logic [CODE_PHASE_WIDTH-1:0] code_phase
);

  logic [7:0] shadow_clk;
  logic phase_clk;
  logic filter_clk;
  logic accumulator_clk;

  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] result_accumulator;
  logic [ACCUMULATORS-1:0] result_saturated;
  logic [LOBES-1:0][PHASE_WIDTH-1:0] result_phase;
  logic [LOBES-1:0][1:0][FILTER_WIDTH-1:0] result_filter;
  logic [CODE_PHASE_WIDTH-1:0] result_code_phase;

  logic [1:0][FILTER_WIDTH-1:0] upper_filter;
  logic [1:0][FILTER_WIDTH-1:0] lower_filter;
  logic [CHIP_WIDTH-1:0] start_chip;
  logic [CODE_WORD_WIDTH-1:0] last_word;

  // next slot's context, one gate per context word
  for (genvar word = 0; word < 8; word++) begin : g_shadow_gate
    clock_gate u_shadow_gate (
      .clk(clk),
      .enable(shadow_load && shadow_word == 3'(word)),
      .test_enable(scan_en),
      .gated_clk(shadow_clk[word])
    );
  end

  for (genvar word = 0; word < 4; word++) begin : g_shadow_accumulator
    logic [3 * ACC_WIDTH-1:0] accumulators;

    always_ff @(posedge shadow_clk[word]) begin
      accumulators <= read_data[3 * ACC_WIDTH-1:0];
    end

    assign start_accumulator[3 * word +: 3] = accumulators;
  end

  for (genvar word = 0; word < 3; word++) begin : g_shadow_saturated
    logic [3:0] flags;

    always_ff @(posedge shadow_clk[word]) begin
      flags <= read_data[63:60];
    end

    assign start_saturated[4 * word +: 4] = flags;
  end

  always_ff @(posedge shadow_clk[4]) begin
    start_phase <= read_data;
  end

  always_ff @(posedge shadow_clk[5]) begin
    start_code_phase <= read_data[43:0];
    upper_filter <= read_data[61:44];
  end

  always_ff @(posedge shadow_clk[6]) begin
    start_rate <= read_data;
  end

  always_ff @(posedge shadow_clk[7]) begin
    start_code_rate <= read_data[31:0];
    start_code_last <= read_data[43:32];
    lower_filter <= read_data[62:45];
  end

  assign start_filter = {lower_filter, upper_filter};

  // the taps of one chunk span at most 66 chips, so the late tap's word and the next two in
  // code order cover the slot and nothing is fetched while it runs, even past a short last word
  assign start_chip = start_code_phase[CODE_PHASE_WIDTH-1 -: CHIP_WIDTH];
  assign last_word = start_code_last[CHIP_WIDTH-1 -: CODE_WORD_WIDTH];
  assign fetch_words[0] = CODE_WORD_WIDTH'(((start_chip == '0) ? start_code_last : start_chip - 1'b1) >> 6);
  assign fetch_words[1] = (fetch_words[0] == last_word) ? '0 : fetch_words[0] + 1'b1;
  assign fetch_words[2] = (fetch_words[1] == last_word) ? '0 : fetch_words[1] + 1'b1;

  // finished slot's results, each taken as its stage passes the last group
  clock_gate u_phase_gate (
    .clk(clk),
    .enable(capture_phase),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  clock_gate u_filter_gate (
    .clk(clk),
    .enable(capture_filter),
    .test_enable(scan_en),
    .gated_clk(filter_clk)
  );

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(capture_accumulator),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge phase_clk) begin
    result_phase <= phase;
    result_code_phase <= code_phase;
  end

  always_ff @(posedge filter_clk) begin
    result_filter <= filter;
  end

  always_ff @(posedge accumulator_clk) begin
    result_accumulator <= accumulator;
    result_saturated <= saturated;
  end

  // write-back words, W6 never
  always_comb begin
    case (writeback_word)
      3'd0: writeback_data = {result_saturated[3:0], result_accumulator[2], result_accumulator[1], result_accumulator[0]};
      3'd1: writeback_data = {result_saturated[7:4], result_accumulator[5], result_accumulator[4], result_accumulator[3]};
      3'd2: writeback_data = {result_saturated[11:8], result_accumulator[8], result_accumulator[7], result_accumulator[6]};
      3'd3: writeback_data = {4'd0, result_accumulator[11], result_accumulator[10], result_accumulator[9]};
      3'd4: writeback_data = {result_phase[1], result_phase[0]};
      3'd5: writeback_data = {2'd0, result_filter[0][1], result_filter[0][0], result_code_phase};
      3'd7: writeback_data = {1'b0, result_filter[1][1], result_filter[1][0], 45'd0};
      default: writeback_data = '0;
    endcase
  end

endmodule
