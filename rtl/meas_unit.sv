module meas_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // epoch
  input  logic meas_start,
  input  logic [31:0] meas_tag,
  input  logic [7:0] meas_length,
  input  logic meas_untimed,
  input  logic meas_short,
  input  logic meas_gap,
  input  logic window_after_chunk,
  input  logic [31:0] channel_active,
  input  logic [31:0] channel_fresh,
  input  logic touch_valid,
  input  logic [4:0] touch_channel,

  // gains
  input  logic [15:0] kc1,
  input  logic [15:0] kc2,
  input  logic [15:0] kk1,
  input  logic [15:0] kk2,
  input  logic [15:0] delay_scale,
  input  logic [15:0] group_delay,

  // measurement store
  output logic store_request,
  output logic store_write,
  output logic [1:0] store_halves,
  output logic [7:0] store_address,
  output logic [63:0] store_data,
  input  logic store_grant,
  input  logic store_valid,
  input  logic [63:0] read_data,

  output logic busy,
  output logic epoch_done,
  output logic loop_queue_valid,
  output logic [4:0] loop_queue_channel,
  output logic fresh_clear,
  output logic beat_valid,
  output logic beat_first,
  output logic [63:0] beat_data
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    READ,
    VECTORS,
    FILTER,
    WRITE,
    RECORD,
    FINISH
  } state_t;

  state_t state;
  logic [4:0] channel;
  logic [2:0] issue_count;
  logic [2:0] return_count;
  logic [2:0] vector;
  logic [1:0] write_count;
  logic [3:0] beat;

  // The set of an epoch is the active bitmap at its chunk's header, which still holds when the
  // window after that chunk opens. A start or stop after that point marks the channel as
  // restarted, and its record is then sent without touching the loop state.
  logic [31:0] dump_set;
  logic [31:0] touched_set;
  logic [31:0] epoch_set;
  logic [31:0] restarted_set;
  logic [31:0] touch_mask;
  logic touched;
  logic epoch_begin;

  assign touch_mask = touch_valid ? (32'd1 << touch_channel) : 32'd0;
  assign touched = touch_valid & (touch_channel == channel);
  assign epoch_begin = meas_start & (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_set <= '0;
      touched_set <= '0;
      epoch_set <= '0;
      restarted_set <= '0;
    end else begin
      if (window_after_chunk) begin
        dump_set <= channel_active;
        touched_set <= touch_mask;
      end else begin
        touched_set <= touched_set | touch_mask;
      end
      if (epoch_begin) begin
        epoch_set <= dump_set;
        restarted_set <= touched_set | touch_mask;
      end else begin
        restarted_set <= restarted_set | touch_mask;
      end
    end
  end

  // epoch information
  logic [31:0] tag;
  logic [7:0] length;
  logic untimed;
  logic short_epoch;
  logic gap;
  logic epoch_clk;

  clock_gate u_epoch_gate (
    .clk(clk),
    .enable(epoch_begin),
    .test_enable(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    tag <= meas_tag;
    length <= meas_length;
    untimed <= meas_untimed;
    short_epoch <= meas_short;
    gap <= meas_gap;
  end

  // gains are held for the whole of one channel
  logic selected;
  logic [15:0] held_kc1;
  logic [15:0] held_kc2;
  logic [15:0] held_kk1;
  logic [15:0] held_kk2;
  logic [15:0] held_delay_scale;
  logic [15:0] held_group_delay;
  logic gain_clk;

  assign selected = (state == SCAN) & epoch_set[channel];

  clock_gate u_gain_gate (
    .clk(clk),
    .enable(selected),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    held_kc1 <= kc1;
    held_kc2 <= kc2;
    held_kk1 <= kk1;
    held_kk2 <= kk2;
    held_delay_scale <= delay_scale;
    held_group_delay <= group_delay;
  end

  // store words 0 to 6 of the channel
  logic [251:0] dump;
  logic [7:0] unused_word_index;
  logic [31:0] carrier_state;
  logic [31:0] code_state;
  logic [15:0] steps;
  logic [15:0] last_subcarrier_error;

  // bits [63:56] of a dump word hold its own link address, and payload bits above 251 are zero
  assign unused_word_index = read_data[63:56];

  for (genvar index = 0; index < 4; index++) begin : g_dump_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(store_valid && return_count == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [55:0] value;

    always_ff @(posedge word_clk) begin
      value <= read_data[55:0];
    end

    assign dump[56*index +: 56] = value;
  end

  logic last_word_clk;

  clock_gate u_last_word_gate (
    .clk(clk),
    .enable(store_valid && return_count == 3'd4),
    .test_enable(scan_en),
    .gated_clk(last_word_clk)
  );

  // the collector leaves the high half of word 4 to the disagreement filter
  logic [27:0] last_word;
  logic [31:0] disagreement;

  always_ff @(posedge last_word_clk) begin
    last_word <= read_data[27:0];
    disagreement <= read_data[63:32];
  end

  assign dump[251:224] = last_word;

  logic state_word_load;
  logic code_word_load;
  logic state_clk;

  assign state_word_load = store_valid & (return_count == 3'd5);
  assign code_word_load = store_valid & (return_count == 3'd6);

  clock_gate u_state_gate (
    .clk(clk),
    .enable(state_word_load | code_word_load),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (state_word_load) begin
      carrier_state <= read_data[31:0];
    end else begin
      code_state <= read_data[31:0];
      steps <= read_data[47:32];
      last_subcarrier_error <= read_data[63:48];
    end
  end

  // accumulator pairs in the order upper early, lower early, upper late, lower late, upper prompt, lower prompt
  logic [19:0] vector_i;
  logic [19:0] vector_q;
  logic [2:0] next_vector;
  logic vector_start;
  logic vector_done;
  logic [23:0] magnitude;
  logic [15:0] angle;

  always_comb begin
    case (next_vector)
      3'd0: begin
        vector_i = dump[0 +: 20];
        vector_q = dump[20 +: 20];
      end
      3'd1: begin
        vector_i = dump[120 +: 20];
        vector_q = dump[140 +: 20];
      end
      3'd2: begin
        vector_i = dump[80 +: 20];
        vector_q = dump[100 +: 20];
      end
      3'd3: begin
        vector_i = dump[200 +: 20];
        vector_q = dump[220 +: 20];
      end
      3'd4: begin
        vector_i = dump[40 +: 20];
        vector_q = dump[60 +: 20];
      end
      default: begin
        vector_i = dump[160 +: 20];
        vector_q = dump[180 +: 20];
      end
    endcase
  end

  assign next_vector = (state == READ) ? 3'd0 : vector + 3'd1;
  assign vector_start = ((state == READ) & (return_count == 3'd7)) | ((state == VECTORS) & vector_done & (vector != 3'd5));

  cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(vector_start),
    .in_i(vector_i),
    .in_q(vector_q),
    .done(vector_done),
    .magnitude(magnitude),
    .angle(angle)
  );

  // envelopes and prompt angles
  logic [23:0] early;
  logic [23:0] late;
  logic [15:0] angle_upper;
  logic [15:0] angle_lower;
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(vector_done),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    case (vector)
      3'd0: early <= magnitude;
      3'd1: early <= early + magnitude;
      3'd2: late <= magnitude;
      3'd3: late <= late + magnitude;
      3'd4: angle_upper <= angle;
      default: angle_lower <= angle;
    endcase
  end

  // normalized early minus late, run during the prompt vectors
  logic [24:0] envelope_sum;
  logic [23:0] envelope_difference;
  logic late_larger;
  logic divide_prepare;
  logic divide_start;
  logic divide_done;
  logic quotient_ready;
  logic [15:0] quotient;
  logic envelope_clk;

  clock_gate u_envelope_gate (
    .clk(clk),
    .enable(divide_prepare),
    .test_enable(scan_en),
    .gated_clk(envelope_clk)
  );

  always_ff @(posedge envelope_clk) begin
    late_larger <= (late > early);
    envelope_sum <= {1'b0, early} + {1'b0, late};
    if (late > early) begin
      envelope_difference <= late - early;
    end else begin
      envelope_difference <= early - late;
    end
  end

  serial_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(divide_start),
    .dividend({1'b0, envelope_difference}),
    .divisor(envelope_sum),
    .done(divide_done),
    .quotient(quotient)
  );

  // discriminators, step arbitration and loop filters
  logic filter_start;
  logic filter_running;
  logic filter_done;
  logic [15:0] discriminator;
  logic [15:0] carrier_error;
  logic [15:0] subcarrier_error;
  logic step_taken;
  logic [15:0] steps_next;
  logic [31:0] resolved_delay;
  logic [31:0] disagreement_next;
  logic [31:0] carrier_state_next;
  logic [31:0] carrier_rate;
  logic [31:0] code_state_next;
  logic [31:0] code_rate;

  // a short, gap or fresh record takes no step and leaves the loop state alone
  logic fresh;
  logic restarted;
  logic restarted_now;
  logic fresh_now;
  logic skipped;

  assign restarted_now = restarted | touched;
  assign fresh_now = fresh | restarted_now;
  assign skipped = short_epoch | gap | fresh_now;
  assign filter_start = (state == FILTER) & quotient_ready & ~filter_running;

  loop_filter u_loop_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(filter_start),
    .skip(skipped),
    .quotient(quotient),
    .negative(late_larger),
    .divisor_zero(envelope_sum == 25'd0),
    .angle_upper(angle_upper),
    .angle_lower(angle_lower),
    .carrier_state(carrier_state),
    .code_state(code_state),
    .steps(steps),
    .last_subcarrier_error(last_subcarrier_error),
    .disagreement(disagreement),
    .clear(fresh_now),
    .kc1(held_kc1),
    .kc2(held_kc2),
    .kk1(held_kk1),
    .kk2(held_kk2),
    .delay_scale(held_delay_scale),
    .group_delay(held_group_delay),
    .done(filter_done),
    .discriminator(discriminator),
    .carrier_error(carrier_error),
    .subcarrier_error(subcarrier_error),
    .step_taken(step_taken),
    .steps_next(steps_next),
    .resolved_delay(resolved_delay),
    .disagreement_next(disagreement_next),
    .carrier_state_next(carrier_state_next),
    .carrier_rate(carrier_rate),
    .code_state_next(code_state_next),
    .code_rate(code_rate)
  );

  logic saturated;
  logic last_write;
  logic step_flag;

  assign saturated = |dump[251:240];
  assign last_write = (skipped & (write_count == 2'd1)) | (write_count == 2'd3);
  assign step_flag = step_taken & ~restarted_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      issue_count <= '0;
      return_count <= '0;
      vector <= '0;
      write_count <= '0;
      beat <= '0;
      restarted <= 1'b0;
      fresh <= 1'b0;
      divide_prepare <= 1'b0;
      divide_start <= 1'b0;
      quotient_ready <= 1'b0;
      filter_running <= 1'b0;
      epoch_done <= 1'b0;
    end else begin
      divide_prepare <= vector_done & (vector == 3'd3);
      divide_start <= divide_prepare;
      epoch_done <= (state == FINISH);
      if (divide_done) begin
        quotient_ready <= 1'b1;
      end
      if (filter_start) begin
        filter_running <= 1'b1;
      end else if (filter_done) begin
        filter_running <= 1'b0;
      end
      if (touched) begin
        restarted <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (meas_start) begin
            channel <= '0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (selected) begin
            issue_count <= '0;
            return_count <= '0;
            restarted <= restarted_set[channel];
            fresh <= channel_fresh[channel];
            quotient_ready <= 1'b0;
            state <= READ;
          end else if (channel == 5'd31) begin
            state <= FINISH;
          end else begin
            channel <= channel + 5'd1;
          end
        end

        READ: begin
          if (store_grant) begin
            issue_count <= issue_count + 3'd1;
          end
          if (store_valid) begin
            return_count <= return_count + 3'd1;
          end
          if (return_count == 3'd7) begin
            vector <= '0;
            state <= VECTORS;
          end
        end

        VECTORS: begin
          if (vector_done) begin
            if (vector == 3'd5) begin
              state <= FILTER;
            end else begin
              vector <= vector + 3'd1;
            end
          end
        end

        FILTER: begin
          if (filter_done) begin
            write_count <= '0;
            state <= restarted_now ? RECORD : WRITE;
            beat <= '0;
          end
        end

        WRITE: begin
          if (restarted_now) begin
            beat <= '0;
            state <= RECORD;
          end else if (store_grant) begin
            write_count <= write_count + 2'd1;
            if (last_write) begin
              beat <= '0;
              state <= RECORD;
            end
          end
        end

        RECORD: begin
          beat <= beat + 4'd1;
          if (beat == 4'd8) begin
            if (channel == 5'd31) begin
              state <= FINISH;
            end else begin
              channel <= channel + 5'd1;
              state <= SCAN;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // store access: seven reads, then two or four writes
  always_comb begin
    store_request = 1'b0;
    store_write = 1'b0;
    store_halves = 2'b11;
    store_address = {channel, issue_count};
    store_data = '0;
    if (state == READ) begin
      store_request = (issue_count != 3'd7);
    end else if (state == WRITE) begin
      store_request = ~restarted_now;
      store_write = 1'b1;
      // a skipped record writes only its resolved delay and the filter, in the high halves of
      // words 7 and 4
      case (write_count)
        2'd0: begin
          store_address = {channel, 3'd7};
          store_data = {resolved_delay, code_rate};
          store_halves = {1'b1, ~skipped};
        end
        2'd1: begin
          store_address = {channel, 3'd4};
          store_data = {disagreement_next, 32'd0};
          store_halves = 2'b10;
        end
        2'd2: begin
          store_address = {channel, 3'd6};
          store_data = {subcarrier_error, steps_next, code_state_next};
        end
        default: begin
          store_address = {channel, 3'd5};
          store_data = {carrier_rate, carrier_state_next};
        end
      endcase
    end
  end

  // record beats and loop update
  logic [7:0] flags;
  logic [54:0] payload;

  assign flags = {1'b0, skipped, saturated, step_flag, fresh_now, gap, short_epoch, untimed};

  always_comb begin
    case (beat)
      4'd0: payload = {7'd0, flags, length, tag};
      4'd1: payload = {3'd0, dump[251:240], dump[0 +: 40]};
      4'd2: payload = {15'd0, dump[40 +: 40]};
      4'd3: payload = {15'd0, dump[80 +: 40]};
      4'd4: payload = {15'd0, dump[120 +: 40]};
      4'd5: payload = {15'd0, dump[160 +: 40]};
      4'd6: payload = {15'd0, dump[200 +: 40]};
      4'd7: payload = {7'd0, late, early};
      default: payload = {7'd0, subcarrier_error, carrier_error, discriminator};
    endcase
  end

  assign beat_valid = (state == RECORD);
  assign beat_first = (beat == 4'd0);
  assign beat_data = {beat, channel, payload};
  assign loop_queue_valid = (state == RECORD) & (beat == 4'd0) & ~skipped;
  assign fresh_clear = (state == RECORD) & (beat == 4'd0) & ~restarted_now;
  assign loop_queue_channel = channel;
  assign busy = (state != IDLE);

endmodule
