module slot_ctrl
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // chunk header in the input register, lane group at stage 0
  input  logic header,
  input  logic header_epoch,
  input  logic group_valid,
  input  logic [2:0] group_slot,
  input  logic group_first,
  input  logic group_last,
  input  logic group_epoch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic group_single,
  /* verilator lint_on UNUSEDSIGNAL */

  // stage controls
  output logic advance,
  output logic preload,
  output logic mix,
  output logic mix_single,
  output logic filter,
  output logic filter_first,
  output logic count_single,
  output logic multiply,
  output logic accumulate,
  output logic accumulate_first,
  output logic accumulate_epoch,
  output logic capture_phase,
  output logic capture_filter,
  output logic capture_accumulator,

  // updates
  input  logic enable_write,
  input  logic [2:0] enable_slot,
  input  logic enable_value,
  input  logic update_context_write,
  input  logic [5:0] update_context_address,
  input  logic [63:0] update_context_data,
  input  logic [1:0] update_context_mask,
  input  logic update_code_write,
  input  logic update_code_memory,
  input  logic [7:0] update_code_address,
  input  logic [63:0] update_code_data,

  // context swap and dump
  output logic shadow_load,
  output logic [2:0] shadow_word,
  output logic [2:0] writeback_word,
  input  logic [63:0] writeback_data,
  input  logic [2:0][CODE_WORD_WIDTH-1:0] fetch_words,
  output logic dump_load,
  output logic [2:0] dump_slot,

  // code word cache
  output logic cache_load,
  output logic [1:0] cache_index,
  output logic [63:0] cache_data,

  // memories
  output logic context_enable,
  output logic context_write,
  output logic [5:0] context_address,
  output logic [63:0] context_write_data,
  output logic [63:0] context_write_mask,
  output logic [1:0] code_enable,
  output logic code_write,
  output logic [7:0] code_address,
  output logic [63:0] code_write_data,
  input  logic [63:0] code0_read_data,
  input  logic [63:0] code1_read_data
);

  // schedule within each slot period, counted from the cycle that brings the header
  localparam int READ_FIRST = 1;
  localparam int CODE_FIRST = HEADER_LEAD - 5 + LANE_DELAY;
  localparam int WRITEBACK_FIRST = HEADER_LEAD + LANE_DELAY;
  localparam int DUMP_CYCLE = HEADER_LEAD;
  localparam int PRELOAD_CYCLE = HEADER_LEAD - 1 + LANE_DELAY;
  localparam int SCHEDULE_END = WRITEBACK_FIRST + 6;
  localparam int CYCLE_WIDTH = $clog2(SLOT_CYCLES);

  logic [7:0] slot_enable;
  logic enable_clk;

  logic [STAGES-1:0] live;
  logic [4:1] first;
  logic [STAGES-1:0] last;
  logic [4:0] epoch;
  logic [2:1] single;

  logic running;
  logic schedule_clk;
  logic epoch_chunk;
  logic [3:0] schedule_slot;
  logic [CYCLE_WIDTH-1:0] schedule_cycle;
  logic [2:0] fetch_slot;
  logic [2:0] writeback_slot;
  logic fetching;
  logic writing_back;
  logic context_read;
  logic [2:0] read_word;
  logic code_read;
  logic [1:0] code_step;
  logic [CODE_WORD_WIDTH-1:0] fetch_word;
  logic writeback;

  logic context_enable_next;
  logic context_write_next;
  logic [5:0] context_address_next;
  logic [1:0] context_mask_next;
  logic [1:0] context_mask;
  logic [63:0] context_data_next;
  logic context_data_clk;
  logic [1:0] code_enable_next;
  logic code_write_next;
  logic [7:0] code_address_next;
  logic code_data_clk;

  logic context_read_issued;
  logic [1:0] context_read_pending;
  logic [1:0][2:0] context_read_word;
  logic [1:0] code_read_index_issued;
  logic [1:0] code_read_pending;
  logic [1:0][1:0] code_read_index;
  logic [1:0] code_read_memory;

  // slot enables
  clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_write),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= '0;
    end else begin
      slot_enable[enable_slot] <= enable_value;
    end
  end

  // stage flags
  assign live[0] = group_valid && slot_enable[group_slot];
  assign last[0] = group_last;
  assign epoch[0] = group_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live[STAGES-1:1] <= '0;
      first[4:1] <= '0;
      last[STAGES-1:1] <= '0;
      epoch[4:1] <= '0;
    end else begin
      live[STAGES-1:1] <= live[STAGES-2:0];
      first[4:1] <= {first[3:1], group_first};
      last[STAGES-1:1] <= last[STAGES-2:0];
      epoch[4:1] <= epoch[3:0];
    end
  end

  if (SAMPLES_PER_CYCLE == 3) begin : g_single
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        single <= '0;
      end else begin
        single <= {single[1], group_single};
      end
    end
  end else begin : g_no_single
    assign single = '0;
  end

  assign advance = live[0];
  assign mix = live[1];
  assign mix_single = single[1];
  assign filter = live[2];
  assign filter_first = first[2];
  assign count_single = single[2];
  assign multiply = live[3];
  assign accumulate = live[4];
  assign accumulate_first = first[4];
  assign accumulate_epoch = epoch[4];
  assign capture_phase = live[1] && last[1];
  assign capture_filter = live[3] && last[3];
  assign capture_accumulator = live[5] && last[5];

  // period n fetches the context of slot n and writes back slot n - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (header) begin
      running <= 1'b1;
    end else if (schedule_slot == 4'(SLOTS) && schedule_cycle == CYCLE_WIDTH'(SCHEDULE_END)) begin
      running <= 1'b0;
    end
  end

  clock_gate u_schedule_gate (
    .clk(clk),
    .enable(header || running),
    .test_enable(scan_en),
    .gated_clk(schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_slot <= '0;
      schedule_cycle <= '0;
      epoch_chunk <= 1'b0;
    end else if (header) begin
      schedule_slot <= '0;
      schedule_cycle <= CYCLE_WIDTH'(1);
      epoch_chunk <= header_epoch;
    end else if (schedule_cycle == CYCLE_WIDTH'(SLOT_CYCLES - 1)) begin
      schedule_slot <= schedule_slot + 1'b1;
      schedule_cycle <= '0;
    end else begin
      schedule_cycle <= schedule_cycle + 1'b1;
    end
  end

  assign fetch_slot = schedule_slot[2:0];
  assign writeback_slot = fetch_slot - 1'b1;
  assign fetching = running && !schedule_slot[3] && slot_enable[fetch_slot];
  assign writing_back = running && schedule_slot != '0 && slot_enable[writeback_slot];

  // code phase and length first, so that the code words can follow
  assign context_read = fetching && schedule_cycle >= CYCLE_WIDTH'(READ_FIRST) && schedule_cycle < CYCLE_WIDTH'(READ_FIRST + 8);

  always_comb begin
    case (3'(schedule_cycle - CYCLE_WIDTH'(READ_FIRST)))
      3'd0: read_word = 3'd5;
      3'd1: read_word = 3'd7;
      3'd2: read_word = 3'd4;
      3'd3: read_word = 3'd6;
      3'd4: read_word = 3'd0;
      3'd5: read_word = 3'd1;
      3'd6: read_word = 3'd2;
      default: read_word = 3'd3;
    endcase
  end

  assign code_read = fetching && schedule_cycle >= CYCLE_WIDTH'(CODE_FIRST) && schedule_cycle < CYCLE_WIDTH'(CODE_FIRST + 3);
  assign code_step = 2'(schedule_cycle - CYCLE_WIDTH'(CODE_FIRST));

  always_comb begin
    case (code_step)
      2'd0: fetch_word = fetch_words[0];
      2'd1: fetch_word = fetch_words[1];
      default: fetch_word = fetch_words[2];
    endcase
  end

  // phases first, accumulators last, as their stages finish
  assign writeback = writing_back && schedule_cycle >= CYCLE_WIDTH'(WRITEBACK_FIRST) && schedule_cycle < CYCLE_WIDTH'(WRITEBACK_FIRST + 7);

  always_comb begin
    case (3'(schedule_cycle - CYCLE_WIDTH'(WRITEBACK_FIRST)))
      3'd0: writeback_word = 3'd4;
      3'd1: writeback_word = 3'd5;
      3'd2: writeback_word = 3'd7;
      3'd3: writeback_word = 3'd0;
      3'd4: writeback_word = 3'd1;
      3'd5: writeback_word = 3'd2;
      default: writeback_word = 3'd3;
    endcase
  end

  assign dump_load = fetching && epoch_chunk && schedule_cycle == CYCLE_WIDTH'(DUMP_CYCLE);
  assign preload = fetching && schedule_cycle == CYCLE_WIDTH'(PRELOAD_CYCLE);
  assign dump_slot = fetch_slot;

  // context memory port, the schedule ahead of updates
  always_comb begin
    context_enable_next = 1'b0;
    context_write_next = 1'b0;
    context_address_next = {fetch_slot, read_word};
    context_mask_next = MASK_FULL;
    context_data_next = writeback_data;
    if (context_read) begin
      context_enable_next = 1'b1;
    end else if (writeback) begin
      context_enable_next = 1'b1;
      context_write_next = 1'b1;
      context_address_next = {writeback_slot, writeback_word};
      context_mask_next = (writeback_word == 3'd7) ? MASK_FILTER : MASK_FULL;
    end else if (update_context_write) begin
      context_enable_next = 1'b1;
      context_write_next = 1'b1;
      context_address_next = update_context_address;
      context_mask_next = update_context_mask;
      context_data_next = update_context_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_enable <= 1'b0;
      context_write <= 1'b0;
      context_address <= '0;
      context_mask <= MASK_FULL;
    end else begin
      context_enable <= context_enable_next;
      context_write <= context_write_next;
      context_address <= context_address_next;
      context_mask <= context_mask_next;
    end
  end

  clock_gate u_context_data_gate (
    .clk(clk),
    .enable(context_write_next),
    .test_enable(scan_en),
    .gated_clk(context_data_clk)
  );

  always_ff @(posedge context_data_clk) begin
    context_write_data <= context_data_next;
  end

  always_comb begin
    case (context_mask)
      MASK_LOW: context_write_mask = {{32{1'b0}}, {32{1'b1}}};
      MASK_HIGH: context_write_mask = {{32{1'b1}}, {32{1'b0}}};
      MASK_FILTER: context_write_mask = {1'b0, {18{1'b1}}, {45{1'b0}}};
      default: context_write_mask = {64{1'b1}};
    endcase
  end

  // code memory ports
  always_comb begin
    code_enable_next = '0;
    code_write_next = 1'b0;
    code_address_next = {fetch_slot[2:1], fetch_word};
    if (code_read) begin
      code_enable_next[fetch_slot[0]] = 1'b1;
    end else if (update_code_write) begin
      code_enable_next[update_code_memory] = 1'b1;
      code_write_next = 1'b1;
      code_address_next = update_code_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_enable <= '0;
      code_write <= 1'b0;
      code_address <= '0;
      code_read_index_issued <= '0;
    end else begin
      code_enable <= code_enable_next;
      code_write <= code_write_next;
      code_address <= code_address_next;
      code_read_index_issued <= code_step;
    end
  end

  clock_gate u_code_data_gate (
    .clk(clk),
    .enable(code_write_next),
    .test_enable(scan_en),
    .gated_clk(code_data_clk)
  );

  always_ff @(posedge code_data_clk) begin
    code_write_data <= update_code_data;
  end

  // read data arrives two cycles after the memory takes the address
  assign context_read_issued = context_enable && !context_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_read_pending <= '0;
      context_read_word <= '0;
      code_read_pending <= '0;
      code_read_index <= '0;
      code_read_memory <= '0;
    end else begin
      context_read_pending <= {context_read_pending[0], context_read_issued};
      context_read_word <= {context_read_word[0], context_address[2:0]};
      code_read_pending <= {code_read_pending[0], |code_enable && !code_write};
      code_read_index <= {code_read_index[0], code_read_index_issued};
      code_read_memory <= {code_read_memory[0], code_enable[1]};
    end
  end

  assign shadow_load = context_read_pending[1];
  assign shadow_word = context_read_word[1];
  assign cache_load = code_read_pending[1];
  assign cache_index = code_read_index[1];
  assign cache_data = code_read_memory[1] ? code1_read_data : code0_read_data;

endmodule
