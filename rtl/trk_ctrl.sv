module trk_ctrl (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  // measurement stream and interrupt
  output logic [63:0] meas_data,
  output logic meas_valid,
  input  logic meas_ready,
  output logic irq,

  // dump link and update bus
  input  logic dump_link_valid,
  input  logic [63:0] dump_link_data,
  output logic [3:0] upd_valid,
  output logic [63:0] upd_data,

  // update windows
  input  logic window_open,
  input  logic window_after_chunk,
  input  logic [31:0] window_chunk,
  input  logic chunk_waiting,
  output logic window_done,

  // epoch
  input  logic meas_start,
  input  logic [31:0] meas_tag,
  input  logic [7:0] meas_length,
  input  logic meas_untimed,
  input  logic meas_short,
  input  logic meas_gap,
  output logic updates_pending,

  // status
  input  logic [31:0] chunk_count,
  input  logic [31:0] epoch_tag,
  input  logic [15:0] early_count,
  input  logic [15:0] gap_count,
  input  logic [15:0] perf_chunk_cycles,
  input  logic capture_active,
  input  logic early_event,
  input  logic forced_event,
  input  logic gap_event,
  output logic afe_en,
  output logic capture_en,
  output logic early_clear,
  output logic gap_clear,
  output logic perf_clear
);

  // each side sees the other's reset through a register of the other domain, which keeps
  // reset nets out of data inputs and leaves the raw core reset port unused
  logic unused_raw_reset;
  logic axi_side_up;
  logic core_side_up;

  assign unused_raw_reset = rst_n;

  // AXI side
  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic acknowledge;
  logic [31:0] acknowledge_data;

  axi_slave u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .core_side_up(core_side_up),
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
    .axi_side_up(axi_side_up),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  // registers
  logic [15:0] kc1;
  logic [15:0] kc2;
  logic [15:0] kk1;
  logic [15:0] kk2;
  logic [15:0] delay_scale;
  logic [15:0] group_delay;
  logic [3:0] sc_ratio;
  logic command_push;
  logic [4:0] command_channel;
  logic command_start;
  logic [31:0] command_carrier_rate;
  logic [31:0] command_code_rate;
  logic [31:0] command_phase_fraction;
  logic [11:0] command_phase_chip;
  logic [11:0] command_length;
  logic command_full;
  logic code_push;
  logic [10:0] code_address;
  logic [63:0] code_data;
  logic code_full;
  logic update_busy;
  logic meas_busy;
  logic [31:0] channel_active;
  logic [31:0] channel_fresh;
  logic drop_event;
  logic epoch_done;
  logic status_request;
  logic [7:0] status_address;
  logic status_grant;
  logic status_valid;
  logic [63:0] store_read_data;

  reg_file u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .axi_side_up(axi_side_up),
    .core_side_up(core_side_up),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .afe_en(afe_en),
    .capture_en(capture_en),
    .kc1(kc1),
    .kc2(kc2),
    .kk1(kk1),
    .kk2(kk2),
    .delay_scale(delay_scale),
    .group_delay(group_delay),
    .sc_ratio(sc_ratio),
    .command_push(command_push),
    .command_channel(command_channel),
    .command_start(command_start),
    .command_carrier_rate(command_carrier_rate),
    .command_code_rate(command_code_rate),
    .command_phase_fraction(command_phase_fraction),
    .command_phase_chip(command_phase_chip),
    .command_length(command_length),
    .command_full(command_full),
    .code_push(code_push),
    .code_address(code_address),
    .code_data(code_data),
    .code_full(code_full),
    .chunk_count(chunk_count),
    .epoch_tag(epoch_tag),
    .early_count(early_count),
    .gap_count(gap_count),
    .perf_chunk_cycles(perf_chunk_cycles),
    .capture_active(capture_active),
    .update_busy(update_busy),
    .meas_busy(meas_busy),
    .channel_active(channel_active),
    .channel_fresh(channel_fresh),
    .early_clear(early_clear),
    .gap_clear(gap_clear),
    .perf_clear(perf_clear),
    .early_event(early_event),
    .forced_event(forced_event),
    .drop_event(drop_event),
    .gap_event(gap_event),
    .epoch_done_event(epoch_done),
    .irq(irq),
    .status_request(status_request),
    .status_address(status_address),
    .status_grant(status_grant),
    .status_valid(status_valid),
    .store_data(store_read_data)
  );

  // measurement store
  logic collect_request;
  logic [7:0] collect_address;
  logic [63:0] collect_data;
  logic update_request;
  logic update_write;
  logic [7:0] update_address;
  logic [63:0] update_data;
  logic update_grant;
  logic update_valid;
  logic meas_request;
  logic meas_write;
  logic [1:0] meas_halves;
  logic [1:0] update_halves;
  logic [7:0] meas_address;
  logic [63:0] meas_write_data;
  logic meas_grant;
  logic meas_read_valid;
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_mask;

  dump_collect u_collect (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_valid(dump_link_valid),
    .link_data(dump_link_data),
    .store_request(collect_request),
    .store_address(collect_address),
    .store_data(collect_data)
  );

  store_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .collect_request(collect_request),
    .collect_address(collect_address),
    .collect_data(collect_data),
    .update_request(update_request),
    .update_write(update_write),
    .update_halves(update_halves),
    .update_address(update_address),
    .update_data(update_data),
    .update_grant(update_grant),
    .update_valid(update_valid),
    .meas_request(meas_request),
    .meas_write(meas_write),
    .meas_halves(meas_halves),
    .meas_address(meas_address),
    .meas_data(meas_write_data),
    .meas_grant(meas_grant),
    .meas_valid(meas_read_valid),
    .status_request(status_request),
    .status_address(status_address),
    .status_grant(status_grant),
    .status_valid(status_valid),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_data(memory_data),
    .memory_mask(memory_mask)
  );

  sram_1p_256x64 u_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_data),
    .write_mask(memory_mask),
    .read_data(store_read_data)
  );

  // measurement unit
  logic touch_valid;
  logic [4:0] touch_channel;
  logic loop_queue_valid;
  logic [4:0] loop_queue_channel;
  logic fresh_clear;
  logic beat_valid;
  logic beat_first;
  logic [63:0] beat_data;

  meas_unit u_meas (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .meas_start(meas_start),
    .meas_tag(meas_tag),
    .meas_length(meas_length),
    .meas_untimed(meas_untimed),
    .meas_short(meas_short),
    .meas_gap(meas_gap),
    .window_after_chunk(window_after_chunk),
    .channel_active(channel_active),
    .channel_fresh(channel_fresh),
    .touch_valid(touch_valid),
    .touch_channel(touch_channel),
    .kc1(kc1),
    .kc2(kc2),
    .kk1(kk1),
    .kk2(kk2),
    .delay_scale(delay_scale),
    .group_delay(group_delay),
    .store_request(meas_request),
    .store_write(meas_write),
    .store_halves(meas_halves),
    .store_address(meas_address),
    .store_data(meas_write_data),
    .store_grant(meas_grant),
    .store_valid(meas_read_valid),
    .read_data(store_read_data),
    .busy(meas_busy),
    .epoch_done(epoch_done),
    .loop_queue_valid(loop_queue_valid),
    .loop_queue_channel(loop_queue_channel),
    .fresh_clear(fresh_clear),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data)
  );

  meas_stream u_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .meas_data(meas_data),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .drop_event(drop_event)
  );

  // update sender
  upd_tx u_upd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window_open(window_open),
    .window_after_chunk(window_after_chunk),
    .window_chunk(window_chunk),
    .chunk_waiting(chunk_waiting),
    .window_done(window_done),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .meas_start(meas_start),
    .meas_tag(meas_tag),
    .meas_busy(meas_busy),
    .loop_queue_valid(loop_queue_valid),
    .loop_queue_channel(loop_queue_channel),
    .fresh_clear(fresh_clear),
    .updates_pending(updates_pending),
    .command_push(command_push),
    .command_channel(command_channel),
    .command_start(command_start),
    .command_carrier_rate(command_carrier_rate),
    .command_code_rate(command_code_rate),
    .command_phase_fraction(command_phase_fraction),
    .command_phase_chip(command_phase_chip),
    .command_length(command_length),
    .command_full(command_full),
    .code_push(code_push),
    .code_address(code_address),
    .code_data(code_data),
    .code_full(code_full),
    .sc_ratio(sc_ratio),
    .channel_active(channel_active),
    .channel_fresh(channel_fresh),
    .touch_valid(touch_valid),
    .touch_channel(touch_channel),
    .queue_busy(update_busy),
    .store_request(update_request),
    .store_write(update_write),
    .store_halves(update_halves),
    .store_address(update_address),
    .store_data(update_data),
    .store_grant(update_grant),
    .store_valid(update_valid),
    .read_data(store_read_data)
  );

endmodule
