module chunk_replay
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  write_count_gray,
  input  logic [3:0]  gap_flags,
  output logic [2:0]  read_count_gray,

  output logic        buffer_read,
  output logic [7:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output logic        beat_valid,
  output logic [2:0]  beat_slot,
  output logic        beat_sos,
  output logic        beat_eos,
  output logic        beat_epoch,
  output logic        beat_gap,

  output logic [31:0] fwd_data,
  output logic        fwd_valid,

  output logic        header_start,
  output logic        chunk_gap,
  input  logic        epoch_due,
  input  logic [31:0] chunk_count,

  output logic        window_open,
  output logic        window_after_chunk,
  output logic [31:0] window_chunk,
  output logic        chunk_waiting,
  input  logic        window_done,

  output logic [15:0] perf_chunk_cycles,
  input  logic        perf_clear
);

  // the first update may reach a partition only WRITEBACK_WAIT cycles after the last data beat, and a
  // beat needs 7 edges from the schedule counter where an update needs 4 from the window level
  localparam int BROADCAST_DEPTH = 7;
  localparam int UPDATE_DEPTH = 4;
  localparam int WINDOW_OPEN_CYCLE = HEADER_LEAD + (SLOTS - 1) * SLOT_CYCLES + SLOT_DATA_CYCLES
                                     + WRITEBACK_WAIT + BROADCAST_DEPTH - UPDATE_DEPTH;
  localparam logic [5:0] LAST_WORD = 6'(CHUNK_WORDS - 1);

  logic [2:0]  write_gray_synced;
  logic [2:0]  write_count;
  logic [2:0]  read_count_q;
  logic [2:0]  read_gray_q;
  logic        next_gap_q;

  logic        running_q;
  logic        window_open_q;
  logic        window_settled_q;
  logic        chunk_waiting_q;
  logic        after_chunk_q;
  logic        measuring_q;
  logic [15:0] elapsed_q;
  logic        chunk_epoch_q;
  logic        chunk_gap_q;
  logic [31:0] chunk_index_q;
  logic        index_clk;

  logic        in_slots_q;
  logic [2:0]  slot_q;
  logic [6:0]  slot_cycle_q;
  logic [6:0]  word_q;

  logic        start;
  logic        header;
  logic        gear_open;
  logic        read_now;
  logic        slot_end;
  logic        last_read;
  logic        window_opening;
  logic        window_open_next;
  logic [2:0]  read_count_next;
  logic        window_closes;
  logic [15:0] chunk_cycles;

  logic        issue_read_q;
  logic [7:0]  issue_address_q;
  logic        issue_clk;
  logic        issue_valid_q;
  logic [2:0]  issue_slot_q;
  logic        issue_sos_q;
  logic        issue_eos_q;
  logic        issue_epoch_q;
  logic        issue_gap_q;

  logic [7:0]  read_control_q;
  logic [7:0]  output_control_q;

  logic        fwd_valid_q;
  logic [31:0] fwd_data_q;
  logic        fwd_clk;
  logic [15:0] perf_q;
  logic        perf_load;
  logic        perf_clk;

  // write pointer from the sample domain
  sync_2ff #(.WIDTH(3)) u_write_count_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_count_gray),
    .q(write_gray_synced)
  );

  assign write_count[2] = write_gray_synced[2];
  assign write_count[1] = write_gray_synced[2] ^ write_gray_synced[1];
  assign write_count[0] = write_gray_synced[2] ^ write_gray_synced[1] ^ write_gray_synced[0];

  // gap flag of the next chunk, sampled every cycle but used only once its chunk has been published
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_gap_q <= 1'b0;
    end else begin
      next_gap_q <= gap_flags[read_count_q[1:0]];
    end
  end

  // window and chunk start
  assign start = window_open_q && window_settled_q && chunk_waiting_q && window_done;
  assign window_closes = window_settled_q && window_done;
  assign header = running_q && (elapsed_q == 16'd0);
  assign window_opening = running_q && (elapsed_q == 16'(WINDOW_OPEN_CYCLE - 1));
  assign window_open_next = !start && (!running_q || window_opening);
  assign read_count_next = read_count_q + {2'b00, last_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      window_open_q <= 1'b0;
      window_settled_q <= 1'b0;
      chunk_waiting_q <= 1'b0;
      after_chunk_q <= 1'b0;
      measuring_q <= 1'b0;
      elapsed_q <= '0;
      chunk_epoch_q <= 1'b0;
      chunk_gap_q <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
        chunk_epoch_q <= epoch_due;
        chunk_gap_q <= next_gap_q;
      end else if (window_opening) begin
        running_q <= 1'b0;
      end
      window_open_q <= window_open_next;
      window_settled_q <= window_open_q && !start;
      chunk_waiting_q <= window_open_next && (write_count != read_count_next);
      after_chunk_q <= window_opening;
      if (window_opening) begin
        measuring_q <= 1'b1;
      end else if (window_closes) begin
        measuring_q <= 1'b0;
      end
      if (start) begin
        elapsed_q <= '0;
      end else if ((running_q || measuring_q) && (elapsed_q != 16'hFFFF)) begin
        elapsed_q <= elapsed_q + 16'd1;
      end
    end
  end

  clock_gate u_index_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_index_q <= '0;
    end else begin
      chunk_index_q <= chunk_count;
    end
  end

  // slot schedule
  generate
    if (SAMPLES_PER_CYCLE == 4) begin : g_full_rate
      assign gear_open = 1'b1;
    end else begin : g_three_of_four
      assign gear_open = slot_cycle_q[1:0] != 2'd3;
    end
  endgenerate

  assign read_now = in_slots_q && !word_q[6] && gear_open;
  assign slot_end = in_slots_q && (slot_cycle_q == 7'(SLOT_CYCLES - 1));
  assign last_read = read_now && (slot_q == 3'(SLOTS - 1)) && (word_q[5:0] == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slots_q <= 1'b0;
      slot_q <= '0;
      slot_cycle_q <= '0;
      word_q <= '0;
    end else begin
      if (running_q && (elapsed_q == 16'(HEADER_LEAD - 1))) begin
        in_slots_q <= 1'b1;
      end else if (slot_end && (slot_q == 3'(SLOTS - 1))) begin
        in_slots_q <= 1'b0;
      end
      if (slot_end || !in_slots_q) begin
        slot_cycle_q <= '0;
        word_q <= '0;
      end else begin
        slot_cycle_q <= slot_cycle_q + 7'd1;
        word_q <= word_q + {6'd0, read_now};
      end
      if (!in_slots_q) begin
        slot_q <= '0;
      end else if (slot_end) begin
        slot_q <= slot_q + 3'd1;
      end
    end
  end

  // read pointer
  // release the chunk at its last read, which the writer sees two sample clocks later at the earliest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count_q <= '0;
      read_gray_q <= '0;
    end else if (last_read) begin
      read_count_q <= read_count_next;
      read_gray_q <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // issue stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read_q <= 1'b0;
      issue_valid_q <= 1'b0;
      issue_slot_q <= '0;
      issue_sos_q <= 1'b0;
      issue_eos_q <= 1'b0;
      issue_epoch_q <= 1'b0;
      issue_gap_q <= 1'b0;
    end else begin
      issue_read_q <= read_now;
      issue_valid_q <= read_now;
      issue_slot_q <= read_now ? slot_q : 3'd0;
      issue_sos_q <= header || (read_now && (word_q[5:0] == 6'd0));
      issue_eos_q <= read_now && (word_q[5:0] == LAST_WORD);
      issue_epoch_q <= (header || read_now) && chunk_epoch_q;
      issue_gap_q <= (header || read_now) && chunk_gap_q;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(read_now),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_address_q <= '0;
    end else begin
      issue_address_q <= {read_count_q[1:0], word_q[5:0]};
    end
  end

  // control beside the memory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_control_q <= '0;
      output_control_q <= '0;
    end else begin
      read_control_q <= {issue_valid_q, issue_slot_q, issue_sos_q, issue_eos_q, issue_epoch_q, issue_gap_q};
      output_control_q <= read_control_q;
    end
  end

  // forwarded samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid_q <= 1'b0;
    end else begin
      fwd_valid_q <= beat_valid && (beat_slot == 3'd0);
    end
  end

  clock_gate u_fwd_gate (
    .clk(clk),
    .enable(beat_valid && (beat_slot == 3'd0)),
    .test_enable(scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_data_q <= '0;
    end else begin
      fwd_data_q <= buffer_data;
    end
  end

  // chunk cycles
  assign chunk_cycles = elapsed_q + 16'd1;

  assign perf_load = perf_clear || (measuring_q && window_closes && (chunk_cycles > perf_q));

  clock_gate u_perf_gate (
    .clk(clk),
    .enable(perf_load),
    .test_enable(scan_en),
    .gated_clk(perf_clk)
  );

  always_ff @(posedge perf_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_q <= '0;
    end else begin
      perf_q <= perf_clear ? 16'd0 : chunk_cycles;
    end
  end

  assign read_count_gray = read_gray_q;
  assign buffer_read = issue_read_q;
  assign buffer_address = issue_address_q;
  assign beat_valid = output_control_q[7];
  assign beat_slot = output_control_q[6:4];
  assign beat_sos = output_control_q[3];
  assign beat_eos = output_control_q[2];
  assign beat_epoch = output_control_q[1];
  assign beat_gap = output_control_q[0];
  assign fwd_data = fwd_data_q;
  assign fwd_valid = fwd_valid_q;
  assign header_start = start;
  assign chunk_gap = next_gap_q;
  assign window_open = window_open_q;
  assign window_after_chunk = after_chunk_q;
  assign window_chunk = chunk_index_q;
  assign chunk_waiting = chunk_waiting_q;
  assign perf_chunk_cycles = perf_q;

endmodule
