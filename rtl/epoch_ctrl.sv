module epoch_ctrl
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        epoch_in,
  input  logic        capture_en,
  input  logic        updates_pending,

  input  logic        header_start,
  input  logic        chunk_gap,
  output logic        epoch_due,

  output logic        meas_start,
  output logic [31:0] meas_tag,
  output logic [7:0]  meas_length,
  output logic        meas_untimed,
  output logic        meas_short,
  output logic        meas_gap,

  output logic [31:0] chunk_count,
  output logic [31:0] epoch_tag,
  output logic [15:0] early_count,
  output logic [15:0] gap_count,
  output logic        early_event,
  output logic        forced_event,
  output logic        gap_event,
  input  logic        early_clear,
  input  logic        gap_clear
);

  logic        epoch_level_q;
  logic        epoch_last_q;
  logic        capture_last_q;
  logic        strobe_seen_q;
  logic [7:0]  since_strobe_q;
  logic        pending_q;
  logic [7:0]  since_epoch_q;
  logic        first_epoch_q;
  logic        gap_open_q;
  logic        armed_q;
  logic        meas_start_q;
  logic        early_event_q;
  logic        forced_event_q;
  logic        gap_event_q;

  logic [31:0] chunk_count_q;
  logic        count_clk;
  logic [31:0] epoch_tag_q;
  logic [7:0]  length_q;
  logic        untimed_q;
  logic        short_q;
  logic        gap_q;
  logic        epoch_clk;
  logic [15:0] early_count_q;
  logic        early_clk;
  logic [15:0] gap_count_q;
  logic        gap_clk;

  logic        strobe;
  logic        capture_rise;
  logic        accept;
  logic        early;
  logic        forced;
  logic        epoch_now;
  logic        chunk_with_gap;

  // strobe at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_level_q <= 1'b0;
      epoch_last_q <= 1'b0;
      capture_last_q <= 1'b0;
    end else begin
      epoch_level_q <= epoch_in;
      epoch_last_q <= epoch_level_q;
      capture_last_q <= capture_en;
    end
  end

  assign strobe = epoch_level_q && !epoch_last_q;
  assign capture_rise = capture_en && !capture_last_q;
  assign accept = strobe && (!strobe_seen_q || capture_rise || (since_strobe_q >= 8'(EPOCH_MIN_CHUNKS)));
  assign early = strobe && !accept;

  // epoch decision for the next header
  assign forced = since_epoch_q >= 8'(EPOCH_FORCE_CHUNKS);
  // armed_q holds the next epoch off as well, because updates_pending rises only after the measurement
  // start at the following header
  assign epoch_due = (pending_q || forced) && !updates_pending && !armed_q;
  assign epoch_now = header_start && epoch_due;
  assign chunk_with_gap = header_start && chunk_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen_q <= 1'b0;
      since_strobe_q <= '0;
      pending_q <= 1'b0;
      since_epoch_q <= '0;
      first_epoch_q <= 1'b1;
      gap_open_q <= 1'b0;
      armed_q <= 1'b0;
      meas_start_q <= 1'b0;
      early_event_q <= 1'b0;
      forced_event_q <= 1'b0;
      gap_event_q <= 1'b0;
    end else begin
      if (accept) begin
        strobe_seen_q <= 1'b1;
      end else if (capture_rise) begin
        strobe_seen_q <= 1'b0;
      end
      if (accept) begin
        since_strobe_q <= '0;
      end else if (header_start && (since_strobe_q != 8'hFF)) begin
        since_strobe_q <= since_strobe_q + 8'd1;
      end
      if (accept) begin
        pending_q <= 1'b1;
      end else if (epoch_now) begin
        pending_q <= 1'b0;
      end
      if (epoch_now) begin
        since_epoch_q <= 8'd1;
        first_epoch_q <= 1'b0;
        gap_open_q <= chunk_gap;
      end else if (header_start) begin
        since_epoch_q <= (since_epoch_q == 8'hFF) ? since_epoch_q : since_epoch_q + 8'd1;
        gap_open_q <= gap_open_q || chunk_gap;
      end
      if (header_start) begin
        armed_q <= epoch_due;
      end
      meas_start_q <= header_start && armed_q;
      early_event_q <= early;
      forced_event_q <= epoch_now && !pending_q;
      gap_event_q <= chunk_with_gap;
    end
  end

  // chunk count
  clock_gate u_count_gate (
    .clk(clk),
    .enable(header_start),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_count_q <= '0;
    end else begin
      chunk_count_q <= chunk_count_q + 32'd1;
    end
  end

  // epoch record
  clock_gate u_epoch_gate (
    .clk(clk),
    .enable(epoch_now),
    .test_enable(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_tag_q <= '0;
      length_q <= '0;
      untimed_q <= 1'b0;
      short_q <= 1'b0;
      gap_q <= 1'b0;
    end else begin
      epoch_tag_q <= chunk_count_q;
      length_q <= since_epoch_q;
      untimed_q <= !pending_q;
      short_q <= first_epoch_q || (since_epoch_q < 8'(EPOCH_MIN_CHUNKS));
      gap_q <= gap_open_q;
    end
  end

  // event counters
  clock_gate u_early_gate (
    .clk(clk),
    .enable(early || early_clear),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count_q <= '0;
    end else if (early_clear) begin
      early_count_q <= '0;
    end else if (early_count_q != 16'hFFFF) begin
      early_count_q <= early_count_q + 16'd1;
    end
  end

  clock_gate u_gap_gate (
    .clk(clk),
    .enable(chunk_with_gap || gap_clear),
    .test_enable(scan_en),
    .gated_clk(gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count_q <= '0;
    end else if (gap_clear) begin
      gap_count_q <= '0;
    end else if (gap_count_q != 16'hFFFF) begin
      gap_count_q <= gap_count_q + 16'd1;
    end
  end

  assign meas_start = meas_start_q;
  assign meas_tag = epoch_tag_q;
  assign meas_length = length_q;
  assign meas_untimed = untimed_q;
  assign meas_short = short_q;
  assign meas_gap = gap_q;
  assign chunk_count = chunk_count_q;
  assign epoch_tag = epoch_tag_q;
  assign early_count = early_count_q;
  assign gap_count = gap_count_q;
  assign early_event = early_event_q;
  assign forced_event = forced_event_q;
  assign gap_event = gap_event_q;

endmodule
