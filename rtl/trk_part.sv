module trk_part
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bcast_valid,
  input  logic [31:0] bcast_data,
  input  logic [2:0] bcast_slot,
  input  logic bcast_sos,
  input  logic bcast_eos,
  input  logic bcast_epoch,
  // the gap flag is for the top's records only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic bcast_gap,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [63:0] dump_data,
  output logic dump_valid,
  input  logic dump_ready,

  input  logic [63:0] upd_data,
  input  logic upd_valid,

  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic test_mode,
  output logic [1:0] scan_out
);

  logic core_rst_n;

  logic beat_valid;
  logic [31:0] beat_data;
  logic [2:0] beat_slot;
  logic beat_first;
  logic beat_last;
  logic beat_epoch;
  logic beat_clk;
  logic header;

  logic group_valid;
  logic [SAMPLES_PER_CYCLE-1:0][7:0] group_samples;
  logic [2:0] group_slot;
  logic group_first;
  logic group_last;
  logic group_epoch;
  logic group_single;

  logic advance;
  logic preload;
  logic mix;
  logic mix_single;
  logic filter;
  logic filter_first;
  logic count_single;
  logic multiply;
  logic accumulate;
  logic accumulate_first;
  logic accumulate_epoch;
  logic capture_phase;
  logic capture_filter;
  logic capture_accumulator;
  logic samples_clk;
  logic [SAMPLES_PER_CYCLE-1:0][7:0] mix_samples;

  logic enable_write;
  logic [2:0] enable_slot;
  logic enable_value;
  logic update_context_write;
  logic [5:0] update_context_address;
  logic [63:0] update_context_data;
  logic [1:0] update_context_mask;
  logic update_code_write;
  logic update_code_memory;
  logic [7:0] update_code_address;
  logic [63:0] update_code_data;

  logic shadow_load;
  logic [2:0] shadow_word;
  logic [2:0] writeback_word;
  logic [63:0] writeback_data;
  logic [2:0][CODE_WORD_WIDTH-1:0] fetch_words;
  logic dump_load;
  logic [2:0] dump_slot;
  logic cache_load;
  logic [1:0] cache_index;
  logic [63:0] cache_data;

  logic context_enable;
  logic context_write;
  logic [5:0] context_address;
  logic [63:0] context_write_data;
  logic [63:0] context_write_mask;
  logic [63:0] context_read_data;
  logic [1:0] code_enable;
  logic code_write;
  logic [7:0] code_address;
  logic [63:0] code_write_data;
  logic [63:0] code0_read_data;
  logic [63:0] code1_read_data;

  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] start_accumulator;
  logic [ACCUMULATORS-1:0] start_saturated;
  logic [LOBES-1:0][PHASE_WIDTH-1:0] start_phase;
  logic [LOBES-1:0][PHASE_WIDTH-1:0] start_rate;
  logic [LOBES-1:0][1:0][FILTER_WIDTH-1:0] start_filter;
  logic [CODE_PHASE_WIDTH-1:0] start_code_phase;
  logic [31:0] start_code_rate;
  logic [CHIP_WIDTH-1:0] start_code_last;

  logic [LOBES-1:0][SAMPLES_PER_CYCLE-1:0][2:0] lane_index;
  logic [LOBES-1:0][PHASE_WIDTH-1:0] phase;
  logic [LOBES-1:0][BLOCK_WIDTH-1:0] block_i;
  logic [LOBES-1:0][BLOCK_WIDTH-1:0] block_q;
  logic [LOBES-1:0][1:0][FILTER_WIDTH-1:0] filtered;
  logic [CODE_PHASE_WIDTH-1:0] code_phase;
  logic [TAPS-1:0][CHIP_SUM_WIDTH-1:0] chip_sum;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] accumulator;
  logic [ACCUMULATORS-1:0] saturated;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  assign scan_out = '0;

  // broadcast input registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_slot <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_epoch <= 1'b0;
    end else begin
      beat_valid <= bcast_valid;
      beat_slot <= bcast_slot;
      beat_first <= bcast_sos;
      beat_last <= bcast_eos;
      beat_epoch <= bcast_epoch;
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(bcast_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= bcast_data;
  end

  assign header = !beat_valid && beat_first;

  // lane groups
  if (SAMPLES_PER_CYCLE == 4) begin : g_direct
    assign group_valid = beat_valid;
    assign group_samples = beat_data;
    assign group_slot = beat_slot;
    assign group_first = beat_first;
    assign group_last = beat_last;
    assign group_epoch = beat_epoch;
    assign group_single = 1'b0;
  end else begin : g_gearbox
    sample_gearbox u_gearbox (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_data(beat_data),
      .beat_slot(beat_slot),
      .beat_first(beat_first),
      .beat_last(beat_last),
      .beat_epoch(beat_epoch),
      .group_valid(group_valid),
      .group_samples(group_samples),
      .group_slot(group_slot),
      .group_first(group_first),
      .group_last(group_last),
      .group_epoch(group_epoch),
      .group_single(group_single)
    );
  end

  slot_ctrl u_slot_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .header(header),
    .header_epoch(beat_epoch),
    .group_valid(group_valid),
    .group_slot(group_slot),
    .group_first(group_first),
    .group_last(group_last),
    .group_epoch(group_epoch),
    .group_single(group_single),
    .advance(advance),
    .preload(preload),
    .mix(mix),
    .mix_single(mix_single),
    .filter(filter),
    .filter_first(filter_first),
    .count_single(count_single),
    .multiply(multiply),
    .accumulate(accumulate),
    .accumulate_first(accumulate_first),
    .accumulate_epoch(accumulate_epoch),
    .capture_phase(capture_phase),
    .capture_filter(capture_filter),
    .capture_accumulator(capture_accumulator),
    .enable_write(enable_write),
    .enable_slot(enable_slot),
    .enable_value(enable_value),
    .update_context_write(update_context_write),
    .update_context_address(update_context_address),
    .update_context_data(update_context_data),
    .update_context_mask(update_context_mask),
    .update_code_write(update_code_write),
    .update_code_memory(update_code_memory),
    .update_code_address(update_code_address),
    .update_code_data(update_code_data),
    .shadow_load(shadow_load),
    .shadow_word(shadow_word),
    .writeback_word(writeback_word),
    .writeback_data(writeback_data),
    .fetch_words(fetch_words),
    .dump_load(dump_load),
    .dump_slot(dump_slot),
    .cache_load(cache_load),
    .cache_index(cache_index),
    .cache_data(cache_data),
    .context_enable(context_enable),
    .context_write(context_write),
    .context_address(context_address),
    .context_write_data(context_write_data),
    .context_write_mask(context_write_mask),
    .code_enable(code_enable),
    .code_write(code_write),
    .code_address(code_address),
    .code_write_data(code_write_data),
    .code0_read_data(code0_read_data),
    .code1_read_data(code1_read_data)
  );

  upd_rx u_upd_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .enable_write(enable_write),
    .enable_slot(enable_slot),
    .enable_value(enable_value),
    .context_write(update_context_write),
    .context_address(update_context_address),
    .context_data(update_context_data),
    .context_mask(update_context_mask),
    .code_write(update_code_write),
    .code_memory(update_code_memory),
    .code_address(update_code_address),
    .code_data(update_code_data)
  );

  // memories
  sram_1p_64x64 u_ctx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(context_enable),
    .write(context_write),
    .address(context_address),
    .write_data(context_write_data),
    .write_mask(context_write_mask),
    .read_data(context_read_data)
  );

  sram_1p_256x64 u_code0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(code_enable[0]),
    .write(code_write),
    .address(code_address),
    .write_data(code_write_data),
    .write_mask({64{1'b1}}),
    .read_data(code0_read_data)
  );

  sram_1p_256x64 u_code1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(code_enable[1]),
    .write(code_write),
    .address(code_address),
    .write_data(code_write_data),
    .write_mask({64{1'b1}}),
    .read_data(code1_read_data)
  );

  context_swap u_context_swap (
    .clk(clk),
    .scan_en(scan_en),
    .shadow_load(shadow_load),
    .shadow_word(shadow_word),
    .read_data(context_read_data),
    .capture_phase(capture_phase),
    .capture_filter(capture_filter),
    .capture_accumulator(capture_accumulator),
    .writeback_word(writeback_word),
    .writeback_data(writeback_data),
    .start_accumulator(start_accumulator),
    .start_saturated(start_saturated),
    .start_phase(start_phase),
    .start_rate(start_rate),
    .start_filter(start_filter),
    .start_code_phase(start_code_phase),
    .start_code_rate(start_code_rate),
    .start_code_last(start_code_last),
    .fetch_words(fetch_words),
    .accumulator(accumulator),
    .saturated(saturated),
    .phase(phase),
    .filter(filtered),
    .code_phase(code_phase)
  );

  // samples for the mixers, one stage behind the oscillators
  clock_gate u_samples_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    mix_samples <= group_samples;
  end

  // upper lobe 0, lower lobe 1
  for (genvar lobe = 0; lobe < LOBES; lobe++) begin : g_lobe
    lobe_nco u_nco (
      .clk(clk),
      .scan_en(scan_en),
      .advance(advance),
      .preload(preload),
      .single(group_single),
      .start_phase(start_phase[lobe]),
      .start_rate(start_rate[lobe]),
      .lane_index(lane_index[lobe]),
      .phase(phase[lobe])
    );

    lobe_mixer u_mixer (
      .clk(clk),
      .scan_en(scan_en),
      .advance(mix),
      .single(mix_single),
      .samples(mix_samples),
      .lane_index(lane_index[lobe]),
      .block_i(block_i[lobe]),
      .block_q(block_q[lobe])
    );

    lobe_filter u_filter (
      .clk(clk),
      .scan_en(scan_en),
      .advance(filter),
      .first(filter_first),
      .block_i(block_i[lobe]),
      .block_q(block_q[lobe]),
      .start_i(start_filter[lobe][0]),
      .start_q(start_filter[lobe][1]),
      .filtered_i(filtered[lobe][0]),
      .filtered_q(filtered[lobe][1])
    );
  end

  code_gen u_code_gen (
    .clk(clk),
    .scan_en(scan_en),
    .advance(advance),
    .preload(preload),
    .single(group_single),
    .lookup(mix),
    .count(filter),
    .count_single(count_single),
    .start_phase(start_code_phase),
    .start_rate(start_code_rate),
    .start_last(start_code_last),
    .cache_load(cache_load),
    .cache_index(cache_index),
    .cache_words(fetch_words[1:0]),
    .cache_data(cache_data),
    .phase(code_phase),
    .chip_sum(chip_sum)
  );

  correlator u_correlator (
    .clk(clk),
    .scan_en(scan_en),
    .multiply(multiply),
    .accumulate(accumulate),
    .first(accumulate_first),
    .epoch(accumulate_epoch),
    .filtered(filtered),
    .chip_sum(chip_sum),
    .start_accumulator(start_accumulator),
    .start_saturated(start_saturated),
    .accumulator(accumulator),
    .saturated(saturated)
  );

  dump_tx u_dump_tx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(dump_load),
    .slot(dump_slot),
    .accumulator(start_accumulator),
    .saturated(start_saturated),
    .dump_data(dump_data),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready)
  );

endmodule
