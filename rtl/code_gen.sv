module code_gen
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic advance,
  input  logic preload,
  input  logic single,
  input  logic lookup,
  input  logic count,
  input  logic count_single,
  input  logic [CODE_PHASE_WIDTH-1:0] start_phase,
  input  logic [31:0] start_rate,
  input  logic [CHIP_WIDTH-1:0] start_last,
  input  logic cache_load,
  input  logic [1:0] cache_index,
  input  logic [1:0][CODE_WORD_WIDTH-1:0] cache_words,
  input  logic [63:0] cache_data,
  output logic [CODE_PHASE_WIDTH-1:0] phase,
  output logic [TAPS-1:0][CHIP_SUM_WIDTH-1:0] chip_sum
);

  localparam int FRACTION_WIDTH = CODE_PHASE_WIDTH - CHIP_WIDTH;
  localparam int OFFSET_WIDTH = FRACTION_WIDTH + 2;
  localparam logic [OFFSET_WIDTH-1:0] QUARTER = OFFSET_WIDTH'(1) << (FRACTION_WIDTH - 2);

  logic advance_clk;
  logic lookup_clk;
  logic count_clk;
  logic [2:0] cache_clk;

  logic [31:0] rate;
  logic [CHIP_WIDTH-1:0] last;
  logic [CHIP_WIDTH-1:0] chip;
  logic [FRACTION_WIDTH-1:0] fraction;
  logic [31:0] step;
  logic [FRACTION_WIDTH:0] next_fraction;

  logic [2:0][CHIP_WIDTH-1:0] window_next;
  logic [2:0][CHIP_WIDTH-1:0] window;
  logic [SAMPLES_PER_CYCLE-1:0][TAPS-1:0][1:0] offset_next;
  logic [SAMPLES_PER_CYCLE-1:0][TAPS-1:0][1:0] offset;
  logic [2:0] window_chip;
  logic [SAMPLES_PER_CYCLE-1:0][TAPS-1:0] lane_chip_next;
  logic [SAMPLES_PER_CYCLE-1:0][TAPS-1:0] lane_chip;
  logic [TAPS-1:0][CHIP_SUM_WIDTH-1:0] chip_sum_next;

  logic [2:0][63:0] cache;
  logic [1:0][CODE_WORD_WIDTH-1:0] tag;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance || preload),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // phase, chip window and tap offsets
  assign chip = phase[CODE_PHASE_WIDTH-1 -: CHIP_WIDTH];
  assign fraction = phase[FRACTION_WIDTH-1:0];

  // every tap of the group lies on chip - 1, chip or chip + 1, taken modulo the code length
  assign window_next[0] = (chip == '0) ? last : chip - 1'b1;
  assign window_next[1] = chip;
  assign window_next[2] = (chip == last) ? '0 : chip + 1'b1;

  for (genvar lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin : g_offset
    logic [OFFSET_WIDTH-1:0] lane_point;

    assign lane_point = OFFSET_WIDTH'(fraction) + OFFSET_WIDTH'(rate) * OFFSET_WIDTH'(lane);
    assign offset_next[lane][0] = 2'((lane_point + 3'd5 * QUARTER) >> FRACTION_WIDTH);
    assign offset_next[lane][1] = 2'(lane_point >> FRACTION_WIDTH) + 2'd1;
    assign offset_next[lane][2] = 2'((lane_point + 3'd3 * QUARTER) >> FRACTION_WIDTH);
  end

  assign step = single ? rate : rate * 32'(SAMPLES_PER_CYCLE);
  assign next_fraction = {1'b0, fraction} + {1'b0, step};

  // the next slot's context is loaded in the idle cycle before its first group
  always_ff @(posedge advance_clk) begin
    if (preload) begin
      phase <= start_phase;
      rate <= start_rate;
      last <= start_last;
    end else begin
      phase <= {next_fraction[FRACTION_WIDTH] ? window_next[2] : chip, next_fraction[FRACTION_WIDTH-1:0]};
    end
    window <= window_next;
    offset <= offset_next;
  end

  // chips of the window from the three cached code words
  for (genvar position = 0; position < 3; position++) begin : g_window
    logic [CODE_WORD_WIDTH-1:0] word;
    logic [5:0] bit_index;
    logic [63:0] selected;

    assign word = window[position][CHIP_WIDTH-1 -: CODE_WORD_WIDTH];
    assign bit_index = window[position][5:0];

    always_comb begin
      if (word == tag[0]) begin
        selected = cache[0];
      end else if (word == tag[1]) begin
        selected = cache[1];
      end else begin
        selected = cache[2];
      end
    end

    assign window_chip[position] = selected[bit_index];
  end

  for (genvar lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin : g_lane_chip
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign lane_chip_next[lane][tap] = (offset[lane][tap] == 2'd0) ? window_chip[0]
                                       : (offset[lane][tap] == 2'd1) ? window_chip[1]
                                       : window_chip[2];
    end
  end

  always_ff @(posedge lookup_clk) begin
    lane_chip <= lane_chip_next;
  end

  // chip sums, bit 1 counting as -1
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_sum
    logic signed [CHIP_SUM_WIDTH+CHIP_SUM_SHIFT-1:0] total;

    always_comb begin
      total = '0;
      for (int lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin
        if (lane == 0 || !count_single) begin
          total = lane_chip[lane][tap] ? total - 1'b1 : total + 1'b1;
        end
      end
    end

    assign chip_sum_next[tap] = CHIP_SUM_WIDTH'(total >>> CHIP_SUM_SHIFT);
  end

  always_ff @(posedge count_clk) begin
    chip_sum <= chip_sum_next;
  end

  // code words of the slot, loaded between slots
  for (genvar position = 0; position < 3; position++) begin : g_cache
    clock_gate u_cache_gate (
      .clk(clk),
      .enable(cache_load && cache_index == 2'(position)),
      .test_enable(scan_en),
      .gated_clk(cache_clk[position])
    );

    always_ff @(posedge cache_clk[position]) begin
      cache[position] <= cache_data;
    end
  end

  // the first word of a slot brings the tags, the third word being whatever matches neither
  always_ff @(posedge cache_clk[0]) begin
    tag <= cache_words;
  end

endmodule
