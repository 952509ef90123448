module upd_tx
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // windows
  input  logic window_open,
  input  logic window_after_chunk,
  input  logic [31:0] window_chunk,
  input  logic chunk_waiting,
  output logic window_done,

  output logic [3:0] upd_valid,
  output logic [63:0] upd_data,

  // loop updates
  input  logic meas_start,
  input  logic [31:0] meas_tag,
  input  logic meas_busy,
  input  logic loop_queue_valid,
  input  logic [4:0] loop_queue_channel,
  input  logic fresh_clear,
  output logic updates_pending,

  // software requests
  input  logic command_push,
  input  logic [4:0] command_channel,
  input  logic command_start,
  input  logic [31:0] command_carrier_rate,
  input  logic [31:0] command_code_rate,
  input  logic [31:0] command_phase_fraction,
  input  logic [11:0] command_phase_chip,
  input  logic [11:0] command_length,
  output logic command_full,
  input  logic code_push,
  input  logic [10:0] code_address,
  input  logic [63:0] code_data,
  output logic code_full,
  input  logic [3:0] sc_ratio,

  output logic [31:0] channel_active,
  output logic [31:0] channel_fresh,
  output logic touch_valid,
  output logic [4:0] touch_channel,
  output logic queue_busy,

  // measurement store
  output logic store_request,
  output logic store_write,
  output logic [1:0] store_halves,
  output logic [7:0] store_address,
  output logic [63:0] store_data,
  input  logic store_grant,
  input  logic store_valid,
  input  logic [63:0] read_data
);

  localparam int START_BEATS = 17;
  localparam int CODE_BEATS = 2;
  localparam int LOOP_BEATS = 3;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_LOOP,
    SEND_START,
    SEND_STOP,
    SEND_CODE,
    SEND_HOLD
  } send_t;

  send_t action;
  logic [4:0] beat;

  // channel command slot
  logic command_pending;
  logic [4:0] held_channel;
  logic held_start;
  logic [31:0] held_carrier_rate;
  logic [31:0] held_code_rate;
  logic [31:0] held_phase_fraction;
  logic [11:0] held_phase_chip;
  logic [11:0] held_length;
  logic command_clk;

  clock_gate u_command_gate (
    .clk(clk),
    .enable(command_push),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_channel <= command_channel;
    held_start <= command_start;
    held_carrier_rate <= command_carrier_rate;
    held_code_rate <= command_code_rate;
    held_phase_fraction <= command_phase_fraction;
    held_phase_chip <= command_phase_chip;
    held_length <= command_length;
  end

  // code word slot
  logic code_pending;
  logic [10:0] held_code_address;
  logic [63:0] held_code_data;
  logic code_clk;

  clock_gate u_code_gate (
    .clk(clk),
    .enable(code_push),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    held_code_address <= code_address;
    held_code_data <= code_data;
  end

  assign command_full = command_pending;
  assign code_full = code_pending;

  // the older of the two pending requests goes first
  logic code_older;
  logic head_valid;
  logic head_is_code;
  logic [6:0] head_beats;

  assign head_valid = command_pending | code_pending;
  assign head_is_code = code_pending & (code_older | ~command_pending);

  always_comb begin
    if (head_is_code) begin
      head_beats = 7'(CODE_BEATS);
    end else if (held_start) begin
      head_beats = 7'(START_BEATS);
    end else begin
      head_beats = 7'd1;
    end
  end

  // window phases: the budget phase follows a chunk, the idle phase lasts while no chunk waits
  logic in_budget;
  logic [6:0] budget_left;
  logic closing;
  logic releasing;
  logic release_due;
  logic [31:0] release_tag;
  logic [31:0] chunks_since;
  logic head_allowed;
  logic request_begin;
  logic loop_begin;
  logic loop_next;
  logic release_finished;
  logic budget_finished;

  // the release is decided one cycle after the window opens, from a registered chunk count,
  // and no request may begin in those two cycles because loop updates go first
  logic window_opening;
  logic [31:0] opened_chunk;
  logic chunk_clk;

  clock_gate u_chunk_gate (
    .clk(clk),
    .enable(window_after_chunk),
    .test_enable(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    opened_chunk <= window_chunk;
  end

  assign chunks_since = opened_chunk - release_tag;
  assign release_due = updates_pending & ~meas_busy & (chunks_since >= 32'(UPDATE_DELAY_CHUNKS));

  assign head_allowed = in_budget ? (head_beats <= budget_left) : (~chunk_waiting & ~closing);
  assign request_begin = window_open & ~window_after_chunk & ~window_opening & ~releasing & head_valid & head_allowed & (action == SEND_IDLE);

  // loop update entries, fetched from the store two words each
  logic [1:0] entry_valid;
  logic [4:0] entry_channel [2];
  logic [31:0] entry_carrier [2];
  logic [31:0] entry_code [2];
  logic allocate_pointer;
  logic fill_pointer;
  logic send_pointer;
  logic fill_second;
  logic [1:0] allocated;
  logic fetch_second;
  logic [4:0] fetch_channel;
  logic [4:0] first_pending;
  logic [31:0] loop_pending;
  logic [31:0] touch_mask;
  logic [31:0] queue_mask;
  logic [31:0] fetch_mask;
  logic [31:0] fresh_mask;
  logic fetch_begin;
  logic pop;

  always_comb begin
    first_pending = '0;
    for (int index = 31; index >= 0; index--) begin
      if (loop_pending[index]) begin
        first_pending = 5'(index);
      end
    end
  end

  assign pop = loop_begin | loop_next;
  assign loop_begin = releasing & (action == SEND_IDLE) & entry_valid[send_pointer];
  assign loop_next = (action == SEND_LOOP) & (beat == 5'd2) & entry_valid[send_pointer];
  assign fetch_begin = releasing & ~fetch_second & (loop_pending != 32'd0) & ((allocated != 2'd2) | pop);
  assign release_finished = releasing & (loop_pending == 32'd0) & (allocated == 2'd0) & ~fetch_second & (action == SEND_IDLE);
  assign budget_finished = in_budget & ~releasing & ~window_after_chunk & ~window_opening & (action == SEND_IDLE) & ~(head_valid & head_allowed);

  assign touch_valid = request_begin & ~head_is_code;
  assign touch_channel = held_channel;
  assign touch_mask = touch_valid ? (32'd1 << held_channel) : 32'd0;
  assign queue_mask = loop_queue_valid ? (32'd1 << loop_queue_channel) : 32'd0;
  assign fetch_mask = (fetch_begin & store_grant) ? (32'd1 << first_pending) : 32'd0;
  assign fresh_mask = fresh_clear ? (32'd1 << loop_queue_channel) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_pending <= '0;
      updates_pending <= 1'b0;
      window_opening <= 1'b0;
      releasing <= 1'b0;
      in_budget <= 1'b0;
      budget_left <= '0;
      closing <= 1'b0;
      window_done <= 1'b0;
      allocated <= '0;
      allocate_pointer <= 1'b0;
      fill_pointer <= 1'b0;
      send_pointer <= 1'b0;
      fill_second <= 1'b0;
      fetch_second <= 1'b0;
      fetch_channel <= '0;
      entry_valid <= '0;
    end else begin
      loop_pending <= (loop_pending | queue_mask) & ~touch_mask & ~fetch_mask;

      if (meas_start && !meas_busy) begin
        updates_pending <= 1'b1;
      end else if (release_finished) begin
        updates_pending <= 1'b0;
      end

      window_opening <= window_after_chunk;
      if (window_after_chunk) begin
        in_budget <= 1'b1;
        budget_left <= 7'(UPDATE_BUDGET);
      end else if (window_opening) begin
        releasing <= release_due;
      end else begin
        if (release_finished) begin
          releasing <= 1'b0;
        end
        if (budget_finished) begin
          in_budget <= 1'b0;
        end
        if (in_budget && request_begin) begin
          budget_left <= budget_left - head_beats;
        end else if (pop) begin
          budget_left <= budget_left - 7'(LOOP_BEATS);
        end
      end

      if (!window_open) begin
        closing <= 1'b0;
      end else if (window_done && chunk_waiting) begin
        closing <= 1'b1;
      end
      window_done <= window_open & ~window_after_chunk & ~window_opening & ~in_budget & (action == SEND_IDLE) & ~request_begin & (chunk_waiting | ~head_valid | closing);

      // fetch
      if (fetch_begin && store_grant) begin
        fetch_second <= 1'b1;
        fetch_channel <= first_pending;
        allocate_pointer <= ~allocate_pointer;
      end else if (fetch_second && store_grant) begin
        fetch_second <= 1'b0;
      end
      if (fetch_begin && store_grant && !pop) begin
        allocated <= allocated + 2'd1;
      end else if (pop && !(fetch_begin && store_grant)) begin
        allocated <= allocated - 2'd1;
      end

      // fill
      if (store_valid) begin
        fill_second <= ~fill_second;
        if (fill_second) begin
          fill_pointer <= ~fill_pointer;
        end
      end
      if (store_valid && fill_second) begin
        entry_valid[fill_pointer] <= 1'b1;
      end
      if (pop) begin
        entry_valid[send_pointer] <= 1'b0;
        send_pointer <= ~send_pointer;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic channel_clk;
    logic carrier_clk;
    logic code_word_clk;

    clock_gate u_channel_gate (
      .clk(clk),
      .enable(fetch_begin && store_grant && allocate_pointer == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(channel_clk)
    );

    clock_gate u_carrier_gate (
      .clk(clk),
      .enable(store_valid && !fill_second && fill_pointer == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(carrier_clk)
    );

    clock_gate u_code_word_gate (
      .clk(clk),
      .enable(store_valid && fill_second && fill_pointer == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(code_word_clk)
    );

    logic [4:0] channel_value;
    logic [31:0] carrier_value;
    logic [31:0] code_value;

    always_ff @(posedge channel_clk) begin
      channel_value <= first_pending;
    end

    always_ff @(posedge carrier_clk) begin
      carrier_value <= read_data[63:32];
    end

    always_ff @(posedge code_word_clk) begin
      code_value <= read_data[31:0];
    end

    assign entry_channel[index] = channel_value;
    assign entry_carrier[index] = carrier_value;
    assign entry_code[index] = code_value;
  end

  // release tag of the epoch in processing
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(meas_start && !meas_busy),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    release_tag <= meas_tag;
  end

  // rates and start phases of the request being sent, with SC_RATIO as it is when sent
  logic [31:0] rate_source;
  logic [31:0] scaled;
  logic [4:0] send_channel;
  logic [31:0] send_carrier;
  logic [31:0] send_shift;
  logic [31:0] send_code;
  logic [31:0] send_phase;
  logic [31:0] upper_rate;
  logic [31:0] lower_rate;
  logic phase_load;
  logic send_clk;
  logic phase_clk;

  assign phase_load = (action == SEND_START) & (beat == 5'd0);

  always_comb begin
    if (pop) begin
      rate_source = entry_code[send_pointer];
    end else if (phase_load) begin
      rate_source = held_phase_fraction;
    end else begin
      rate_source = held_code_rate;
    end
  end

  assign scaled = rate_source * {28'd0, sc_ratio};

  clock_gate u_send_gate (
    .clk(clk),
    .enable(pop | (request_begin & ~head_is_code)),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (pop) begin
      send_channel <= entry_channel[send_pointer];
      send_carrier <= entry_carrier[send_pointer];
      send_code <= entry_code[send_pointer];
    end else begin
      send_channel <= held_channel;
      send_carrier <= held_carrier_rate;
      send_code <= held_code_rate;
    end
    send_shift <= scaled;
  end

  // the lobe pair starts a quarter chip behind the code phase, upper at +s and lower at -s
  clock_gate u_phase_gate (
    .clk(clk),
    .enable(phase_load),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    send_phase <= scaled - 32'h40000000;
  end

  assign upper_rate = send_carrier + send_shift;
  assign lower_rate = send_carrier - send_shift;

  // channel start writes the loop state into the store beside its beats
  logic [1:0] start_writes;
  logic start_writes_done;

  assign start_writes_done = (start_writes == 2'd2);

  always_comb begin
    store_request = 1'b0;
    store_write = 1'b0;
    store_halves = 2'b11;
    store_address = {fetch_channel, 3'd7};
    store_data = '0;
    if (fetch_second) begin
      store_request = 1'b1;
    end else if (fetch_begin) begin
      store_request = 1'b1;
      store_address = {first_pending, 3'd5};
    end else if (action == SEND_START || action == SEND_HOLD) begin
      store_request = ~start_writes_done;
      store_write = 1'b1;
      if (start_writes == 2'd0) begin
        store_address = {held_channel, 3'd5};
        store_data = {32'd0, held_carrier_rate};
        store_halves = 2'b01;
      end else begin
        store_address = {held_channel, 3'd6};
        store_data = {32'd0, held_code_rate};
      end
    end
  end

  // beats
  logic [3:0] next_valid;
  logic [63:0] next_data;
  logic [2:0] slot;
  logic [1:0] partition;
  logic [2:0] context_word;
  logic [63:0] context_data;

  assign slot = send_channel[2:0];
  assign partition = send_channel[4:3];
  assign context_word = beat[3:1];

  always_comb begin
    case (context_word)
      3'd4: context_data = {32'd0 - send_phase, send_phase};
      3'd5: context_data = {20'd0, held_phase_chip, held_phase_fraction};
      3'd6: context_data = {lower_rate, upper_rate};
      3'd7: context_data = {20'd0, held_length, held_code_rate};
      default: context_data = '0;
    endcase
  end

  always_comb begin
    next_valid = '0;
    next_data = '0;
    case (action)
      SEND_LOOP: begin
        next_valid = 4'd1 << partition;
        case (beat)
          5'd0: next_data = {UPD_FIELD, slot, 2'd0, 23'd0, upper_rate};
          5'd1: next_data = {UPD_FIELD, slot, 2'd1, 23'd0, lower_rate};
          default: next_data = {UPD_FIELD, slot, 2'd2, 23'd0, send_code};
        endcase
      end
      SEND_START: begin
        next_valid = 4'd1 << partition;
        if (beat == 5'd16) begin
          next_data = {UPD_ENABLE, slot, 57'd1};
        end else if (!beat[0]) begin
          next_data = {UPD_CONTEXT, slot, 2'd0, context_word, 52'd0};
        end else begin
          next_data = context_data;
        end
      end
      SEND_STOP: begin
        next_valid = 4'd1 << partition;
        next_data = {UPD_ENABLE, slot, 57'd0};
      end
      SEND_CODE: begin
        next_valid = 4'd1 << held_code_address[10:9];
        if (beat == 5'd0) begin
          next_data = {UPD_CODE, held_code_address[8], 3'd0, held_code_address[7:0], 48'd0};
        end else begin
          next_data = held_code_data;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= next_valid;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(action != SEND_IDLE),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    upd_data <= next_data;
  end

  // request sequencing
  logic last_beat;

  always_comb begin
    case (action)
      SEND_LOOP: last_beat = (beat == 5'd2);
      SEND_START: last_beat = (beat == 5'd16);
      SEND_CODE: last_beat = (beat == 5'd1);
      default: last_beat = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action <= SEND_IDLE;
      beat <= '0;
      command_pending <= 1'b0;
      code_pending <= 1'b0;
      code_older <= 1'b0;
      channel_active <= '0;
      channel_fresh <= '0;
      start_writes <= '0;
    end else begin
      if (command_push) begin
        command_pending <= 1'b1;
        code_older <= code_pending;
      end
      if (code_push) begin
        code_pending <= 1'b1;
        code_older <= ~command_pending;
      end

      if ((action == SEND_START || action == SEND_HOLD) && store_request && store_grant) begin
        start_writes <= start_writes + 2'd1;
      end

      if (touch_valid) begin
        if (held_start) begin
          channel_active <= channel_active | touch_mask;
        end else begin
          channel_active <= channel_active & ~touch_mask;
        end
      end

      // a start sets the fresh flag, the record of a channel that was not restarted clears it
      channel_fresh <= (channel_fresh & ~fresh_mask) | (held_start ? touch_mask : 32'd0);

      case (action)
        SEND_IDLE: begin
          beat <= '0;
          if (loop_begin) begin
            action <= SEND_LOOP;
          end else if (request_begin) begin
            if (head_is_code) begin
              action <= SEND_CODE;
            end else if (held_start) begin
              start_writes <= '0;
              action <= SEND_START;
            end else begin
              action <= SEND_STOP;
            end
          end
        end

        SEND_LOOP: begin
          if (beat == 5'd2) begin
            beat <= '0;
            if (!loop_next) begin
              action <= SEND_IDLE;
            end
          end else begin
            beat <= beat + 5'd1;
          end
        end

        SEND_START: begin
          beat <= beat + 5'd1;
          if (last_beat) begin
            if (start_writes_done || (start_writes == 2'd1 && store_grant)) begin
              command_pending <= 1'b0;
              action <= SEND_IDLE;
            end else begin
              action <= SEND_HOLD;
            end
          end
        end

        SEND_HOLD: begin
          if (start_writes_done) begin
            command_pending <= 1'b0;
            action <= SEND_IDLE;
          end
        end

        SEND_STOP: begin
          command_pending <= 1'b0;
          action <= SEND_IDLE;
        end

        SEND_CODE: begin
          beat <= beat + 5'd1;
          if (last_beat) begin
            code_pending <= 1'b0;
            action <= SEND_IDLE;
          end
        end

        default: begin
          action <= SEND_IDLE;
        end
      endcase
    end
  end

  assign queue_busy = command_pending | code_pending | (loop_pending != 32'd0) | (allocated != 2'd0) | (action != SEND_IDLE);

endmodule
