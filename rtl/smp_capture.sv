module smp_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        afe_en,
  input  logic        capture_en,
  output logic        adc_en,
  input  logic [3:0]  adc_data,
  input  logic [2:0]  read_count_gray,
  output logic [2:0]  write_count_gray,
  output logic [3:0]  gap_flags,
  output logic        capture_active,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [31:0] buffer_data
);

  logic       afe_enabled;
  logic       capture_enabled;
  logic [2:0] read_gray_synced;
  logic [2:0] read_count;

  logic [3:0] i_fall_q;
  logic       launched_q;
  logic       sample_valid_q;
  logic [7:0] sample_q;
  logic [7:0] sample_index_q;
  logic       sample_clk;

  logic [23:0] pack_q;
  logic        pack_clk;
  logic        writing_q;
  logic        gap_pending_q;
  logic        active_q;
  logic [2:0]  write_count_q;
  logic [2:0]  write_gray_q;
  logic [3:0]  gap_flags_q;

  logic        write_q;
  logic        last_word_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic        word_clk;

  logic       boundary;
  logic       word_done;
  logic       publish;
  logic [2:0] count_after;
  logic [2:0] next_count;
  logic       full;
  logic       take_chunk;

  // control levels from the core domain
  sync_2ff u_afe_en_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(afe_en),
    .q(afe_enabled)
  );

  // the digitizer's enable is held low in test mode so that scan shift and capture never start it,
  // while the capture logic keeps the synchronized level and stays testable
  assign adc_en = afe_enabled & ~test_mode;

  sync_2ff u_capture_en_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(capture_en),
    .q(capture_enabled)
  );

  sync_2ff #(.WIDTH(3)) u_read_count_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(read_count_gray),
    .q(read_gray_synced)
  );

  assign read_count[2] = read_gray_synced[2];
  assign read_count[1] = read_gray_synced[2] ^ read_gray_synced[1];
  assign read_count[0] = read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];

  // falling-edge capture
  always_ff @(negedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      i_fall_q <= '0;
    end else begin
      i_fall_q <= adc_data;
    end
  end

  // rising-edge capture and sample count
  // a sample is real when the enable was high at the rising edge that launched its i, one edge earlier
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      launched_q <= 1'b0;
      sample_valid_q <= 1'b0;
    end else begin
      launched_q <= afe_enabled;
      sample_valid_q <= launched_q;
    end
  end

  clock_gate u_sample_gate (
    .clk(smp_clk),
    .enable(launched_q),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_q <= '0;
      sample_index_q <= '0;
    end else begin
      sample_q <= {i_fall_q, adc_data};
      sample_index_q <= sample_valid_q ? sample_index_q + 8'd1 : 8'd0;
    end
  end

  // packing
  clock_gate u_pack_gate (
    .clk(smp_clk),
    .enable(sample_valid_q),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pack_q <= '0;
    end else begin
      pack_q <= {sample_q, pack_q[23:8]};
    end
  end

  // chunk decision
  // the last word of the previous chunk is published on this same edge, so decide on the count after it
  assign boundary = sample_valid_q && (sample_index_q == 8'd0);
  assign word_done = sample_valid_q && (sample_index_q[1:0] == 2'd3);
  assign publish = write_q && last_word_q;
  assign count_after = write_count_q + {2'b00, publish};
  assign full = (count_after - read_count) == 3'd4;
  assign take_chunk = capture_enabled && !full;
  assign next_count = write_count_q + 3'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      writing_q <= 1'b0;
      gap_pending_q <= 1'b1;
      active_q <= 1'b0;
      gap_flags_q <= '0;
    end else begin
      if (boundary) begin
        writing_q <= take_chunk;
        active_q <= capture_enabled;
        if (take_chunk) begin
          gap_flags_q[count_after[1:0]] <= gap_pending_q;
        end
      end
      if (!afe_enabled) begin
        gap_pending_q <= 1'b1;
        active_q <= 1'b0;
      end else if (boundary) begin
        gap_pending_q <= !take_chunk;
      end
    end
  end

  // buffer write port
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= word_done && writing_q;
    end
  end

  clock_gate u_word_gate (
    .clk(smp_clk),
    .enable(word_done && writing_q),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      last_word_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      last_word_q <= sample_index_q[7:2] == 6'd63;
      address_q <= {write_count_q[1:0], sample_index_q[7:2]};
      data_q <= {sample_q, pack_q};
    end
  end

  // write pointer
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_count_q <= '0;
      write_gray_q <= '0;
    end else if (publish) begin
      write_count_q <= next_count;
      write_gray_q <= next_count ^ (next_count >> 1);
    end
  end

  assign write_count_gray = write_gray_q;
  assign gap_flags = gap_flags_q;
  assign capture_active = active_q;
  assign buffer_write = write_q;
  assign buffer_address = address_q;
  assign buffer_data = data_q;

endmodule
