module trk_top
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        rf_in_p,
  input  logic        rf_in_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [63:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,
  input  logic        epoch_in,
  output logic        irq,

  output logic [31:0] fwd_data,
  output logic        fwd_valid,

  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        adc_clk;
  logic        smp_clk;
  logic        smp_rst_n;
  logic        axi_clock;

  logic        adc_en;
  logic [3:0]  adc_data;
  logic        afe_en;
  logic        capture_en;
  logic [2:0]  write_count_gray;
  logic [2:0]  read_count_gray;
  logic [3:0]  gap_flags;
  logic        smp_capture_active;
  logic        capture_active;
  logic        buffer_write;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_read;
  logic [7:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  logic        beat_valid;
  logic [2:0]  beat_slot;
  logic        beat_sos;
  logic        beat_eos;
  logic        beat_epoch;
  logic        beat_gap;
  logic [PARTITIONS-1:0]       bcast_valid;
  logic [PARTITIONS-1:0][31:0] bcast_data;
  logic [PARTITIONS-1:0][2:0]  bcast_slot;
  logic [PARTITIONS-1:0]       bcast_sos;
  logic [PARTITIONS-1:0]       bcast_eos;
  logic [PARTITIONS-1:0]       bcast_epoch;
  logic [PARTITIONS-1:0]       bcast_gap;

  logic        header_start;
  logic        chunk_gap;
  logic        epoch_due;
  logic        window_open;
  logic        window_after_chunk;
  logic [31:0] window_chunk;
  logic        chunk_waiting;
  logic        window_done;
  logic [15:0] perf_chunk_cycles;
  logic        perf_clear;

  logic        updates_pending;
  logic        meas_start;
  logic [31:0] meas_tag;
  logic [7:0]  meas_length;
  logic        meas_untimed;
  logic        meas_short;
  logic        meas_gap;
  logic [31:0] chunk_count;
  logic [31:0] epoch_tag;
  logic [15:0] early_count;
  logic [15:0] gap_count;
  logic        early_event;
  logic        forced_event;
  logic        gap_event;
  logic        early_clear;
  logic        gap_clear;

  logic [PARTITIONS-1:0]       upd_valid;
  logic [63:0]                 upd_data;
  logic [PARTITIONS-1:0]       part_upd_valid;
  logic [PARTITIONS-1:0][63:0] part_upd_data;

  logic [PARTITIONS:0]         link_valid;
  logic [PARTITIONS:0][63:0]   link_data;
  logic [PARTITIONS-1:0]       dump_valid;
  logic [PARTITIONS-1:0][63:0] dump_data;
  logic [PARTITIONS-1:0]       dump_ready;

  logic [PARTITIONS-1:0][1:0]  part_scan_out;

  // clocks and resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  clock_mux u_smp_clock_mux (
    .functional_clk(adc_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(smp_clk)
  );

  reset_sync u_smp_reset (
    .clk(smp_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(smp_rst_n)
  );

  clock_mux u_axi_clock_mux (
    .functional_clk(axi_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(axi_clock)
  );

  // digitizer and capture
  afe_digitizer u_afe (
    .rf_in_p(rf_in_p),
    .rf_in_n(rf_in_n),
    .adc_en(adc_en),
    .adc_clk(adc_clk),
    .adc_data(adc_data)
  );

  smp_capture u_capture (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .afe_en(afe_en),
    .capture_en(capture_en),
    .adc_en(adc_en),
    .adc_data(adc_data),
    .read_count_gray(read_count_gray),
    .write_count_gray(write_count_gray),
    .gap_flags(gap_flags),
    .capture_active(smp_capture_active),
    .buffer_write(buffer_write),
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data)
  );

  sync_2ff u_active_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(smp_capture_active),
    .q(capture_active)
  );

  // sample buffer
  sram_2p_256x32 u_buffer (
    .write_clk(smp_clk),
    .write_enable(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(clk),
    .read_rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_enable(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  // replay and epoch
  chunk_replay u_replay (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_count_gray(write_count_gray),
    .gap_flags(gap_flags),
    .read_count_gray(read_count_gray),
    .buffer_read(buffer_read),
    .buffer_address(buffer_read_address),
    .buffer_data(buffer_read_data),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_sos(beat_sos),
    .beat_eos(beat_eos),
    .beat_epoch(beat_epoch),
    .beat_gap(beat_gap),
    .fwd_data(fwd_data),
    .fwd_valid(fwd_valid),
    .header_start(header_start),
    .chunk_gap(chunk_gap),
    .epoch_due(epoch_due),
    .chunk_count(chunk_count),
    .window_open(window_open),
    .window_after_chunk(window_after_chunk),
    .window_chunk(window_chunk),
    .chunk_waiting(chunk_waiting),
    .window_done(window_done),
    .perf_chunk_cycles(perf_chunk_cycles),
    .perf_clear(perf_clear)
  );

  epoch_ctrl u_epoch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .epoch_in(epoch_in),
    .capture_en(capture_en),
    .updates_pending(updates_pending),
    .header_start(header_start),
    .chunk_gap(chunk_gap),
    .epoch_due(epoch_due),
    .meas_start(meas_start),
    .meas_tag(meas_tag),
    .meas_length(meas_length),
    .meas_untimed(meas_untimed),
    .meas_short(meas_short),
    .meas_gap(meas_gap),
    .chunk_count(chunk_count),
    .epoch_tag(epoch_tag),
    .early_count(early_count),
    .gap_count(gap_count),
    .early_event(early_event),
    .forced_event(forced_event),
    .gap_event(gap_event),
    .early_clear(early_clear),
    .gap_clear(gap_clear)
  );

  // band along the north edge
  bcast_band u_bcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(buffer_read_data),
    .beat_slot(beat_slot),
    .beat_sos(beat_sos),
    .beat_eos(beat_eos),
    .beat_epoch(beat_epoch),
    .beat_gap(beat_gap),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .bcast_slot(bcast_slot),
    .bcast_sos(bcast_sos),
    .bcast_eos(bcast_eos),
    .bcast_epoch(bcast_epoch),
    .bcast_gap(bcast_gap)
  );

  upd_band u_upd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .part_valid(part_upd_valid),
    .part_data(part_upd_data)
  );

  assign link_valid[PARTITIONS] = 1'b0;
  assign link_data[PARTITIONS] = '0;

  dump_band_stage #(.PARTITION(2'd0)) u_dump0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upstream_valid(link_valid[1]),
    .upstream_data(link_data[1]),
    .dump_valid(dump_valid[0]),
    .dump_data(dump_data[0]),
    .dump_ready(dump_ready[0]),
    .link_valid(link_valid[0]),
    .link_data(link_data[0])
  );

  dump_band_stage #(.PARTITION(2'd1)) u_dump1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upstream_valid(link_valid[2]),
    .upstream_data(link_data[2]),
    .dump_valid(dump_valid[1]),
    .dump_data(dump_data[1]),
    .dump_ready(dump_ready[1]),
    .link_valid(link_valid[1]),
    .link_data(link_data[1])
  );

  dump_band_stage #(.PARTITION(2'd2)) u_dump2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upstream_valid(link_valid[3]),
    .upstream_data(link_data[3]),
    .dump_valid(dump_valid[2]),
    .dump_data(dump_data[2]),
    .dump_ready(dump_ready[2]),
    .link_valid(link_valid[2]),
    .link_data(link_data[2])
  );

  dump_band_stage #(.PARTITION(2'd3)) u_dump3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .upstream_valid(link_valid[4]),
    .upstream_data(link_data[4]),
    .dump_valid(dump_valid[3]),
    .dump_data(dump_data[3]),
    .dump_ready(dump_ready[3]),
    .link_valid(link_valid[3]),
    .link_data(link_data[3])
  );

  // partitions, west to east
  trk_part u_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid[0]),
    .bcast_data(bcast_data[0]),
    .bcast_slot(bcast_slot[0]),
    .bcast_sos(bcast_sos[0]),
    .bcast_eos(bcast_eos[0]),
    .bcast_epoch(bcast_epoch[0]),
    .bcast_gap(bcast_gap[0]),
    .dump_data(dump_data[0]),
    .dump_valid(dump_valid[0]),
    .dump_ready(dump_ready[0]),
    .upd_data(part_upd_data[0]),
    .upd_valid(part_upd_valid[0]),
    .scan_in(scan_in[1:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(part_scan_out[0])
  );

  trk_part u_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid[1]),
    .bcast_data(bcast_data[1]),
    .bcast_slot(bcast_slot[1]),
    .bcast_sos(bcast_sos[1]),
    .bcast_eos(bcast_eos[1]),
    .bcast_epoch(bcast_epoch[1]),
    .bcast_gap(bcast_gap[1]),
    .dump_data(dump_data[1]),
    .dump_valid(dump_valid[1]),
    .dump_ready(dump_ready[1]),
    .upd_data(part_upd_data[1]),
    .upd_valid(part_upd_valid[1]),
    .scan_in(scan_in[3:2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(part_scan_out[1])
  );

  trk_part u_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid[2]),
    .bcast_data(bcast_data[2]),
    .bcast_slot(bcast_slot[2]),
    .bcast_sos(bcast_sos[2]),
    .bcast_eos(bcast_eos[2]),
    .bcast_epoch(bcast_epoch[2]),
    .bcast_gap(bcast_gap[2]),
    .dump_data(dump_data[2]),
    .dump_valid(dump_valid[2]),
    .dump_ready(dump_ready[2]),
    .upd_data(part_upd_data[2]),
    .upd_valid(part_upd_valid[2]),
    .scan_in(scan_in[5:4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(part_scan_out[2])
  );

  trk_part u_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid[3]),
    .bcast_data(bcast_data[3]),
    .bcast_slot(bcast_slot[3]),
    .bcast_sos(bcast_sos[3]),
    .bcast_eos(bcast_eos[3]),
    .bcast_epoch(bcast_epoch[3]),
    .bcast_gap(bcast_gap[3]),
    .dump_data(dump_data[3]),
    .dump_valid(dump_valid[3]),
    .dump_ready(dump_ready[3]),
    .upd_data(part_upd_data[3]),
    .upd_valid(part_upd_valid[3]),
    .scan_in(scan_in[7:6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(part_scan_out[3])
  );

  // control cluster
  trk_ctrl u_ctrl (
    .clk(clk),
    .axi_clk(axi_clock),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .meas_data(meas_data),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .irq(irq),
    .dump_link_valid(link_valid[0]),
    .dump_link_data(link_data[0]),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .window_open(window_open),
    .window_after_chunk(window_after_chunk),
    .window_chunk(window_chunk),
    .chunk_waiting(chunk_waiting),
    .window_done(window_done),
    .meas_start(meas_start),
    .meas_tag(meas_tag),
    .meas_length(meas_length),
    .meas_untimed(meas_untimed),
    .meas_short(meas_short),
    .meas_gap(meas_gap),
    .updates_pending(updates_pending),
    .chunk_count(chunk_count),
    .epoch_tag(epoch_tag),
    .early_count(early_count),
    .gap_count(gap_count),
    .perf_chunk_cycles(perf_chunk_cycles),
    .capture_active(capture_active),
    .early_event(early_event),
    .forced_event(forced_event),
    .gap_event(gap_event),
    .afe_en(afe_en),
    .capture_en(capture_en),
    .early_clear(early_clear),
    .gap_clear(gap_clear),
    .perf_clear(perf_clear)
  );

  // top chain 2k+j runs through partition k's chain j
  // The top's own flops are stitched in layout between each partition output and its scan_out port.
  assign scan_out = part_scan_out;

  // every partition sees the same broadcast on every cycle
  // The data of a cycle without a beat is read by no partition, so it is compared on beats only.
  property broadcast_equal;
    @(posedge clk) disable iff (!core_rst_n)
      (bcast_valid == {PARTITIONS{bcast_valid[0]}})
      && (!bcast_valid[0] || (bcast_data == {PARTITIONS{bcast_data[0]}}))
      && (bcast_slot == {PARTITIONS{bcast_slot[0]}})
      && (bcast_sos == {PARTITIONS{bcast_sos[0]}})
      && (bcast_eos == {PARTITIONS{bcast_eos[0]}})
      && (bcast_epoch == {PARTITIONS{bcast_epoch[0]}})
      && (bcast_gap == {PARTITIONS{bcast_gap[0]}});
  endproperty

  a_broadcast_equal: assert property (broadcast_equal);

endmodule
