module trk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trk_bench_pkg::*;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] IRQ_STATUS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] EARLY_COUNT = 16'h0014;
  localparam logic [15:0] DROP_COUNT = 16'h0018;
  localparam logic [15:0] GAP_COUNT = 16'h001C;
  localparam logic [15:0] CHUNK_COUNT = 16'h0020;
  localparam logic [15:0] PERF_CHUNK_CYCLES = 16'h0024;
  localparam logic [15:0] EPOCH_TAG = 16'h0028;
  localparam logic [15:0] KC1 = 16'h0040;
  localparam logic [15:0] KC2 = 16'h0044;
  localparam logic [15:0] KK1 = 16'h0048;
  localparam logic [15:0] KK2 = 16'h004C;
  localparam logic [15:0] DELAY_SCALE = 16'h0050;
  localparam logic [15:0] GROUP_DELAY = 16'h0054;
  localparam logic [15:0] SC_RATIO = 16'h0058;
  localparam logic [15:0] CH_CARR_RATE = 16'h0080;
  localparam logic [15:0] CH_CODE_RATE = 16'h0084;
  localparam logic [15:0] CH_CODE_PHASE_FRAC = 16'h0088;
  localparam logic [15:0] CH_CODE_PHASE_CHIP = 16'h008C;
  localparam logic [15:0] CH_CMD = 16'h0090;
  localparam logic [15:0] CH_ACTIVE = 16'h0094;
  localparam logic [15:0] CODE_DATA_LO = 16'h00A0;
  localparam logic [15:0] CODE_DATA_HI = 16'h00A4;
  localparam logic [15:0] CODE_ADDR = 16'h00A8;

  localparam logic [31:0] ID_VALUE = 32'h54524B01;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CHUNK_LIMIT = 857;
  localparam int ERROR_LIMIT = 20;
  localparam int PARALLEL = trk_pkg::SAMPLES_PER_CYCLE;
  localparam int SCAN_FIRST_BURST = 3 + trk_pkg::CHUNK_SAMPLES + 4 + 20;

  // interrupt bits
  localparam int IRQ_EARLY = 0;
  localparam int IRQ_FORCED = 1;
  localparam int IRQ_DROP = 2;
  localparam int IRQ_GAP = 3;
  localparam int IRQ_EPOCH = 4;

  // monitor modes
  localparam int STREAM_STRICT = 0;
  localparam int STREAM_DROPS = 1;
  localparam int STREAM_FREE = 2;
  localparam int STREAM_ZERO = 3;
  localparam int CAPTURE_OFF = 0;
  localparam int CAPTURE_ON = 1;
  localparam int CAPTURE_CHANGING = 2;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [63:0] meas_data;
  logic meas_valid;
  logic meas_ready;
  logic epoch_in;
  logic irq;
  logic [31:0] fwd_data;
  logic fwd_valid;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic rf_in_p;
  logic rf_in_n;
  logic active;

  trk_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .rf_in_p(rf_in_p),
    .rf_in_n(rf_in_n),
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
    .epoch_in(epoch_in),
    .irq(irq),
    .fwd_data(fwd_data),
    .fwd_valid(fwd_valid),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  trk_port_checks checks (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .active(active),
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
    .fwd_data(fwd_data),
    .fwd_valid(fwd_valid),
    .irq(irq)
  );

  // run settings
  string test = "workload";
  string case_root = "tests/cases";
  string case_name = "";
  string case_dir = "";
  int epoch_limit = 0;
  real period_ns = 7.299;
  int unsigned seed = 1;
  int errors = 0;
  bit finishing = 1'b0;
  bit show_beats = 1'b0;

  // forwarded chunks, counted by the monitor below
  int bursts = 0;
  longint unsigned last_fwd_cycle = 0;

  // clocks
  realtime axi_fall_ns = 0.0;
  longint unsigned cycle = 0;
  longint unsigned axi_cycle = 0;

  // in scan capture the AXI registers run on clk, and axi_clk then follows clk for the master below
  bit axi_on_core = 1'b0;

  // axi_clk rises with every other clk rising edge, from the same process so that neither clock leads
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_half_ps = period_ps - high_ps;
    #(1.0);
    forever begin
      clk = 1'b1;
      core_high = 1'b1;
      axi_clk = axi_on_core ? 1'b1 : ~axi_clk;
      cycle++;
      core_edges++;
      if (axi_clk) begin
        axi_cycle++;
      end else begin
        axi_fall_ns = $realtime;
      end
      #(high_ps / 1000.0);
      clk = 1'b0;
      core_high = 1'b0;
      if (axi_on_core) begin
        axi_clk = 1'b0;
        axi_fall_ns = $realtime;
      end
      core_edges++;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // a complementary level on the RF ports, changed every microsecond and checked by the digitizer model
  initial begin
    rf_in_p = rf_level;
    rf_in_n = !rf_level;
    forever begin
      #(1000.0);
      rf_level = !rf_level;
      rf_in_p = rf_level;
      rf_in_n = !rf_level;
      rf_changes++;
    end
  end

  // failures

  task automatic fail(input string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT && !finishing) begin
      $display("stopping after %0d errors", errors);
      verdict();
    end
  endtask

  task automatic verdict();
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test);
      $fatal(1, "bench failed");
    end
  endtask

  // case files

  logic [63:0] records[$];
  int epoch_end[$];
  int setup_kind[$];
  logic [15:0] setup_address[$];
  logic [31:0] setup_data[$];
  int event_sample[$];
  byte event_kind[$];
  logic [15:0] event_address[$];
  logic [31:0] event_data[$];

  function automatic int open_case_file(input string name, input bit required);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0 && required) begin
      $display("ERROR: cannot read %s/%s", case_dir, name);
      errors++;
    end
    return fd;
  endfunction

  task automatic load_case();
    int fd;
    int count;
    string line;
    string word;
    logic [63:0] value;
    int sample;
    logic [15:0] address;
    logic [31:0] data;

    case_dir = {case_root, "/", case_name};

    fd = open_case_file("samples.hex", 1'b1);
    if (fd != 0) begin
      while ($fscanf(fd, "%h", value) == 1) begin
        samples.push_back(value[7:0]);
      end
      $fclose(fd);
    end

    fd = open_case_file("records.hex", 1'b1);
    if (fd != 0) begin
      while ($fscanf(fd, "%h", value) == 1) begin
        records.push_back(value);
      end
      $fclose(fd);
    end
    if (records.size() % 9 != 0) begin
      fail($sformatf("records.hex holds %0d beats, not whole records", records.size()));
    end

    // records end an epoch where the time tag changes
    for (int r = 0; r < records.size() / 9; r++) begin
      if (r > 0 && records[9*r][31:0] != records[9*r - 9][31:0]) begin
        epoch_end.push_back(r);
      end
    end
    if (records.size() >= 9) begin
      epoch_end.push_back(records.size() / 9);
    end

    fd = open_case_file("setup.txt", 1'b1);
    if (fd != 0) begin
      while ($fgets(line, fd) != 0) begin
        if ($sscanf(line, "W %h %h", address, data) == 2) begin
          setup_kind.push_back(0);
          setup_address.push_back(address);
          setup_data.push_back(data);
        end else if ($sscanf(line, "%s", word) == 1 && word == "E") begin
          setup_kind.push_back(1);
          setup_address.push_back(CTRL);
          setup_data.push_back(32'h3);
        end
      end
      $fclose(fd);
    end

    // strobes, writes and status reads, all timed by sample index
    fd = open_case_file("events.txt", 1'b0);
    if (fd != 0) begin
      while ($fgets(line, fd) != 0) begin
        if ($sscanf(line, "S %d", sample) == 1) begin
          add_event(sample, "S", 16'h0, 32'h0);
        end else if ($sscanf(line, "W %d %h %h", sample, address, data) == 3) begin
          add_event(sample, "W", address, data);
        end
      end
      $fclose(fd);
    end
    fd = open_case_file("chstat.txt", 1'b0);
    if (fd != 0) begin
      while ($fgets(line, fd) != 0) begin
        if ($sscanf(line, "C %d %h %h", sample, address, data) == 3) begin
          add_event(sample, "C", address, data);
        end
      end
      $fclose(fd);
    end

    count = 0;
    foreach (setup_kind[i]) begin
      count += setup_kind[i];
    end
    if (count != 1) begin
      fail("setup.txt must hold exactly one E line");
    end
    $display("case %s: %0d samples, %0d records in %0d epochs, %0d setup writes, %0d events",
             case_dir, samples.size(), records.size() / 9, epoch_end.size(), setup_kind.size(), event_sample.size());
  endtask

  // events stay in sample order, a status read after the writes of its sample
  task automatic add_event(input int sample, input byte kind, input logic [15:0] address, input logic [31:0] data);
    int position;
    position = event_sample.size();
    while (position > 0 && event_sample[position - 1] > sample) begin
      position--;
    end
    event_sample.insert(position, sample);
    event_kind.insert(position, kind);
    event_address.insert(position, address);
    event_data.insert(position, data);
  endtask

  // AXI4-Lite master

  // inputs change at the falling edge of axi_clk, and each handshake is judged 1 ps later, once a ready
  // that depends on valid has settled, for the next rising edge

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit response_stalls = 1'b0;
  longint unsigned write_accepted_at = 0;
  longint unsigned write_answered_at = 0;
  longint unsigned read_accepted_at = 0;
  int unsigned transactions = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit address_taken;
    bit data_taken;
    int unsigned waited;
    done = 1'b0;
    response = 2'bxx;
    while (write_busy) begin
      @(negedge axi_clk);
    end
    write_busy = 1'b1;
    if ($realtime != axi_fall_ns) begin
      @(negedge axi_clk);
    end
    if (axi_rst_n) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      waited = 0;
      while (s_axi_awvalid || s_axi_wvalid) begin
        #1ps;
        if (!axi_rst_n) begin
          break;
        end
        address_taken = s_axi_awvalid && s_axi_awready;
        data_taken = s_axi_wvalid && s_axi_wready;
        if ((address_taken || !s_axi_awvalid) && (data_taken || !s_axi_wvalid)) begin
          write_accepted_at = axi_cycle + 1;
        end
        @(negedge axi_clk);
        if (address_taken) begin
          s_axi_awvalid = 1'b0;
        end
        if (data_taken) begin
          s_axi_wvalid = 1'b0;
        end
        if (++waited == 200000) begin
          fail($sformatf("write to 0x%04h not accepted", address));
        end
      end
      while (axi_rst_n && !done) begin
        s_axi_bready = response_stalls ? ($urandom % 3 == 0) : 1'b1;
        #1ps;
        if (!axi_rst_n) begin
          break;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          response = s_axi_bresp;
          done = 1'b1;
          write_answered_at = cycle + 1;
          transactions++;
        end
        @(negedge axi_clk);
        if (++waited == 200000) begin
          fail($sformatf("write to 0x%04h got no response", address));
        end
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    bit address_taken;
    int unsigned waited;
    done = 1'b0;
    data = 32'hx;
    response = 2'bxx;
    while (read_busy) begin
      @(negedge axi_clk);
    end
    read_busy = 1'b1;
    if ($realtime != axi_fall_ns) begin
      @(negedge axi_clk);
    end
    if (axi_rst_n) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      while (s_axi_arvalid) begin
        #1ps;
        if (!axi_rst_n) begin
          break;
        end
        address_taken = s_axi_arready;
        if (address_taken) begin
          read_accepted_at = axi_cycle + 1;
        end
        @(negedge axi_clk);
        if (address_taken) begin
          s_axi_arvalid = 1'b0;
        end
        if (++waited == 200000) begin
          fail($sformatf("read of 0x%04h not accepted", address));
        end
      end
      while (axi_rst_n && !done) begin
        s_axi_rready = response_stalls ? ($urandom % 3 == 0) : 1'b1;
        #1ps;
        if (!axi_rst_n) begin
          break;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          done = 1'b1;
          transactions++;
        end
        @(negedge axi_clk);
        if (++waited == 200000) begin
          fail($sformatf("read of 0x%04h got no response", address));
        end
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, response, done);
    if (!done || response !== OKAY) begin
      fail($sformatf("write 0x%08h to 0x%04h ended with response %b", data, address, response));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done || response !== OKAY) begin
      fail($sformatf("read of 0x%04h ended with response %b", address, response));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data & mask, expected & mask));
    end
  endtask

  // digitizer and stimulus

  int strobes_requested = 0;
  int strobes_sent = 0;
  int strobes_early = 0;
  int last_accepted_strobe = -1;
  int next_event = 0;
  bit events_on = 1'b0;
  bit status_reads = 1'b1;
  logic [15:0] write_queue_address[$];
  logic [31:0] write_queue_data[$];
  logic [15:0] stat_queue_address[$];
  logic [31:0] stat_queue_data[$];
  int stat_queue_sample[$];
  int stat_checks = 0;
  event write_queued;
  event stat_queued;
  bit queues_held = 1'b0;
  event queues_resumed;

  // a strobe is held for 8 cycles, far less than the shortest spacing of one chunk
  always @(negedge clk) begin
    if (strobes_sent != strobes_requested && !epoch_in) begin
      epoch_in <= 1'b1;
      strobes_sent <= strobes_sent + 1;
    end else if (epoch_in && (cycle % 8 == 0)) begin
      epoch_in <= 1'b0;
    end
  end

  // writes from the case keep their order
  initial begin
    forever begin
      if (write_queue_address.size() == 0 || queues_held) begin
        @(write_queued or queues_resumed);
      end else begin
        write_register(write_queue_address[0], write_queue_data[0]);
        void'(write_queue_address.pop_front());
        void'(write_queue_data.pop_front());
      end
    end
  end

  // status reads follow the writes issued before them
  initial begin
    logic [31:0] data;
    forever begin
      if (stat_queue_address.size() == 0 || queues_held) begin
        @(stat_queued or queues_resumed);
      end else begin
        while (write_queue_address.size() != 0 || write_busy) begin
          @(negedge axi_clk);
        end
        read_register(stat_queue_address[0], data);
        stat_checks++;
        if (data !== stat_queue_data[0]) begin
          fail($sformatf("CH_STAT 0x%04h after sample %0d reads 0x%08h, expected 0x%08h", stat_queue_address[0],
                         stat_queue_sample[0], data, stat_queue_data[0]));
        end
        void'(stat_queue_address.pop_front());
        void'(stat_queue_data.pop_front());
        void'(stat_queue_sample.pop_front());
      end
    end
  end

  // the case's writes and status reads wait while a reset test owns the AXI port, and strobes go on
  task automatic hold_queues();
    queues_held = 1'b1;
    wait (!write_busy && !read_busy);
  endtask

  task automatic release_queues();
    queues_held = 1'b0;
    ->queues_resumed;
  endtask

  // the acceptance of a strobe is predicted from the chunks replayed since the last accepted one, which the
  // forwarded bursts count exactly once the strobe is clear of a chunk boundary
  task automatic predict_strobe(input int sample);
    if (sample % 256 < 40) begin
      fail($sformatf("strobe at sample %0d is too near a chunk boundary to predict", sample));
    end
    if (last_accepted_strobe < 0 || bursts - last_accepted_strobe >= trk_pkg::EPOCH_MIN_CHUNKS) begin
      last_accepted_strobe = bursts;
    end else begin
      strobes_early++;
    end
  endtask

  // capture enable as the testbench last wrote it, uncertain until the synchronizer has passed it on
  int capture_state = CAPTURE_OFF;
  int capture_changes = 0;
  int capture_settled = 0;
  int capture_samples = 0;
  bit capture_target = 1'b0;

  task automatic set_capture(input bit enable);
    capture_target = enable;
    capture_samples = 0;
    capture_changes++;
    last_fwd_cycle = cycle;
  endtask

  // a rising capture enable re-arms the first strobe
  task automatic write_capture(input bit enable);
    capture_state = CAPTURE_CHANGING;
    write_register(CTRL, enable ? 32'h3 : 32'h1);
    set_capture(enable);
    if (enable) begin
      last_accepted_strobe = -1;
    end
  endtask

  // one process follows the digitizer sample by sample
  int chunk_state[int];
  longint unsigned chunk_complete[int];

  initial begin
    forever begin
      @(launched);
      if (launched >= 0) begin
        if (capture_settled != capture_changes) begin
          capture_samples++;
          if (capture_samples >= 8) begin
            capture_state = capture_target ? CAPTURE_ON : CAPTURE_OFF;
            capture_settled = capture_changes;
          end
        end
        if (launched % 256 == 0) begin
          chunk_state[launched / 256] = capture_state;
        end
        if (launched % 256 == 255) begin
          chunk_complete[launched / 256] = cycle;
        end

        // case events up to this sample
        while (events_on && next_event < event_sample.size() && event_sample[next_event] <= launched) begin
          case (event_kind[next_event])
            "S": begin
              predict_strobe(event_sample[next_event]);
              strobes_requested++;
            end
            "W": begin
              write_queue_address.push_back(event_address[next_event]);
              write_queue_data.push_back(event_data[next_event]);
              ->write_queued;
            end
            "C": if (status_reads) begin
              stat_queue_address.push_back(event_address[next_event]);
              stat_queue_data.push_back(event_data[next_event]);
              stat_queue_sample.push_back(event_sample[next_event]);
              ->stat_queued;
            end
            default: begin
            end
          endcase
          next_event++;
        end
      end
    end
  end

  // programs the case, starts the digitizer with the E write and replays the events
  task automatic start_case(input bit with_setup, input bit with_codes = 1'b1);
    events_on = 1'b0;
    queues_held = 1'b0;
    reset_monitors();
    capture_state = CAPTURE_OFF;
    write_queue_address.delete();
    write_queue_data.delete();
    stat_queue_address.delete();
    stat_queue_data.delete();
    stat_queue_sample.delete();
    if (with_setup) begin
      foreach (setup_kind[i]) begin
        if (setup_kind[i] == 1) begin
          write_register(IRQ_ENABLE, 32'h1F);
          next_event = 0;
          events_on = 1'b1;
          capture_state = CAPTURE_CHANGING;
        end
        if (with_codes || !(setup_address[i] inside {CODE_DATA_LO, CODE_DATA_HI, CODE_ADDR})) begin
          write_register(setup_address[i], setup_data[i]);
        end
        if (setup_kind[i] == 1) begin
          set_capture(1'b1);
        end
      end
    end else begin
      write_register(IRQ_ENABLE, 32'h1F);
      capture_state = CAPTURE_CHANGING;
      write_register(CTRL, 32'h3);
      set_capture(1'b1);
    end
  endtask

  // forwarded samples

  int fwd_mode = STREAM_STRICT;
  longint unsigned scan_enabled_at = 0;
  longint unsigned scan_burst_starts[$];
  bit must_forward = 1'b0;
  int next_chunk = 0;
  int gaps = 0;
  int burst_words = 0;
  int burst_idle = 0;
  logic [31:0] burst[64];
  longint unsigned burst_start = 0;
  longint unsigned last_burst_start = 0;
  int waited_spacing_max = 0;
  int waited_spacing_min = 0;
  int waited_pairs = 0;
  int last_chunk = -1;

  function automatic bit chunk_matches(input int chunk);
    for (int w = 0; w < 64; w++) begin
      if (burst[w] !== packed_word(256 * chunk + 4 * w)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_burst();
    int chunk;
    int spacing;
    chunk = -1;

    // in test mode the digitizer is held off, so its pins stay at 0 and every forwarded word is 0
    if (fwd_mode == STREAM_ZERO) begin
      for (int w = 0; w < 64; w++) begin
        if (burst[w] !== 32'h0) begin
          fail($sformatf("burst %0d word %0d forwarded as 0x%08h in test mode, where the digitizer is off", bursts, w,
                         burst[w]));
          break;
        end
      end
      scan_burst_starts.push_back(burst_start);
      bursts++;
      return;
    end

    if (fwd_mode == STREAM_STRICT) begin
      chunk = next_chunk;
      for (int w = 0; w < 64; w++) begin
        if (burst[w] !== packed_word(256 * chunk + 4 * w)) begin
          fail($sformatf("chunk %0d word %0d forwarded as 0x%08h, expected 0x%08h", chunk, w, burst[w],
                         packed_word(256 * chunk + 4 * w)));
          break;
        end
      end
    end else begin
      for (int c = next_chunk; 256 * c <= launched; c++) begin
        if (chunk_matches(c)) begin
          chunk = c;
          break;
        end
      end
      if (chunk < 0) begin
        fail($sformatf("burst %0d (first word 0x%08h) is no whole chunk after chunk %0d", bursts, burst[0],
                       next_chunk - 1));
        return;
      end
    end

    // a chunk goes out once, whole, and only after its last sample was launched
    if (!chunk_complete.exists(chunk) || chunk_complete[chunk] > burst_start) begin
      fail($sformatf("chunk %0d forwarded before the digitizer finished it", chunk));
    end
    if (chunk_state.exists(chunk) && chunk_state[chunk] == CAPTURE_OFF) begin
      fail($sformatf("chunk %0d forwarded although capture was off when it started", chunk));
    end
    for (int c = next_chunk; c < chunk; c++) begin
      if (fwd_mode == STREAM_STRICT || (must_forward && chunk_state.exists(c) && chunk_state[c] == CAPTURE_ON)) begin
        fail($sformatf("chunk %0d was never forwarded", c));
      end
    end
    if (bursts == 0 || chunk != next_chunk) begin
      gaps++;
    end

    // spacing of chunks that waited in the buffer is the chunk schedule
    if (bursts > 0 && chunk == last_chunk + 1 && chunk_complete[chunk] + 60 < burst_start) begin
      spacing = int'(burst_start - last_burst_start);
      waited_pairs++;
      if (waited_pairs == 1 || spacing > waited_spacing_max) begin
        waited_spacing_max = spacing;
      end
      if (waited_pairs == 1 || spacing < waited_spacing_min) begin
        waited_spacing_min = spacing;
      end
    end
    last_chunk = chunk;
    last_burst_start = burst_start;
    next_chunk = chunk + 1;
    bursts++;
  endtask

  // a burst cut short is let go after two idle cycles, and the port checks report its length
  always @(negedge clk) begin
    if (!rst_n || !active) begin
      burst_words = 0;
      burst_idle = 0;
    end else if (fwd_valid) begin
      if (burst_words == 0) begin
        burst_start = cycle;
      end
      if (burst_words < 64) begin
        burst[burst_words] = fwd_data;
      end
      burst_words = burst_words + 1;
      burst_idle = 0;
      last_fwd_cycle = cycle;
      if (burst_words == 64) begin
        check_burst();
      end
    end else if (burst_words != 0) begin
      burst_idle = burst_idle + 1;
      if (burst_idle >= 2) begin
        burst_words = 0;
        burst_idle = 0;
      end
    end
  end

  // measurement stream

  int meas_mode = STREAM_STRICT;
  bit ready_stalls = 1'b0;
  int expected_beat = 0;
  int next_record = 0;
  int records_done = 0;
  int records_dropped = 0;
  int records_cut = 0;
  int beat_index = 0;
  logic [4:0] record_channel;
  bit hold_ready = 1'b0;

  task automatic reset_monitors();
    next_chunk = 0;
    bursts = 0;
    gaps = 0;
    last_chunk = -1;
    expected_beat = 0;
    next_record = 0;
    records_done = 0;
    records_dropped = 0;
    beat_index = 0;
    strobes_early = 0;
    last_accepted_strobe = -1;
    chunk_state.delete();
    chunk_complete.delete();
  endtask

  function automatic string beat_fields(input logic [63:0] beat);
    return $sformatf("beat %0d channel %0d payload 0x%014h", beat[63:60], beat[59:55], beat[54:0]);
  endfunction

  task automatic take_beat(input logic [63:0] beat);
    int found;
    if (show_beats) begin
      $display("beat %016h", beat);
    end

    // framing: beat index counts 0 to 8, one channel per record
    if (beat[63:60] != beat_index) begin
      fail($sformatf("stream beat index %0d where %0d was due (%s)", beat[63:60], beat_index, beat_fields(beat)));
    end
    if (beat_index == 0) begin
      record_channel = beat[59:55];
    end else if (beat[59:55] != record_channel) begin
      fail($sformatf("channel changes within a record (%s)", beat_fields(beat)));
    end
    beat_index = (beat[63:60] >= 8) ? 0 : beat[63:60] + 1;

    if (meas_mode == STREAM_FREE) begin
      return;
    end

    // a dropped record leaves the stream whole, so the next one received starts a later expected record
    if (meas_mode == STREAM_DROPS && beat[63:60] == 0) begin
      found = -1;
      for (int r = next_record; 9 * r < records.size(); r++) begin
        if (records[9 * r] === beat) begin
          found = r;
          break;
        end
      end
      if (found > next_record) begin
        records_dropped += found - next_record;
        next_record = found;
        expected_beat = 9 * found;
      end
    end

    if (expected_beat >= records.size()) begin
      fail($sformatf("stream beat beyond the %0d expected records (%s)", records.size() / 9, beat_fields(beat)));
    end else if (beat !== records[expected_beat]) begin
      fail($sformatf("record %0d beat %0d is 0x%016h (%s), expected 0x%016h (%s)", expected_beat / 9,
                     expected_beat % 9, beat, beat_fields(beat), records[expected_beat],
                     beat_fields(records[expected_beat])));
    end
    expected_beat++;
    if (expected_beat % 9 == 0) begin
      next_record = expected_beat / 9;
      records_done++;
    end
  endtask

  // nothing is judged before the first reset has acted
  always @(negedge clk) begin
    if (!rst_n || !active) begin
      if (beat_index != 0) begin
        records_cut++;
        $display("%t: record of channel %0d cut by the core reset after beat %0d", $realtime, record_channel,
                 beat_index - 1);
        beat_index = 0;
      end
    end else begin
      meas_ready = !hold_ready && (!ready_stalls || $urandom % 4 != 0);
      if (meas_valid && meas_ready) begin
        take_beat(meas_data);
      end
    end
  end

  // watchdog

  real deadline_ns = 2.0e6;
  real stall_ns = 0.0;

  initial begin
    real chunk_ns;
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test=%s still running at %0.0f us", test, $realtime / 1000.0));
        verdict();
      end
      chunk_ns = 256.0 * adc_period_ps / 1000.0;
      if (stall_ns > 0.0 && converting && capture_state == CAPTURE_ON && rst_n &&
          ($realtime - last_fwd_cycle * period_ns) > 6.0 * chunk_ns + stall_ns) begin
        fail("watchdog: no forwarded samples for six chunks while capture runs");
        verdict();
      end
    end
  end

  // common steps

  task automatic apply_reset();
    // The simulator clears a flop only on its reset's falling edge, and a synchronizer that starts at 0 gives
    // none. The first reset therefore falls in test mode, where the synchronizers pass the reset ports through.
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    repeat (18) @(negedge clk);
    active = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  // the case has run out some time after the digitizer launched its last sample
  bit ran_out = 1'b0;

  initial begin
    forever begin
      wait (exhausted);
      repeat (40000) @(negedge clk);
      ran_out = exhausted;
      wait (!exhausted);
      ran_out = 1'b0;
    end
  end

  task automatic wait_records(input int count, input string what);
    if (count > records.size() / 9) begin
      count = records.size() / 9;
    end
    wait (next_record >= count || finishing || ran_out);
    if (next_record < count) begin
      fail($sformatf("%s: %0d of %0d records arrived before the case ran out", what, next_record, count));
      verdict();
    end
  endtask

  // every write and status read of the case issued and answered
  task automatic wait_events();
    wait (next_event >= event_sample.size() || ran_out);
    wait ((write_queue_address.size() == 0 && stat_queue_address.size() == 0 && !write_busy && !read_busy) || ran_out);
    if (next_event < event_sample.size()) begin
      fail($sformatf("the case ran out with %0d of %0d events issued", next_event, event_sample.size()));
    end
  endtask

  task automatic wait_bursts(input int count);
    wait (bursts >= count);
  endtask

  task automatic check_reset_values();
    expect_register(ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_register(CTRL, 32'h0, 32'h3, "CTRL");
    expect_register(STATUS, 32'h0, 32'hF, "STATUS");
    expect_register(IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS");
    expect_register(IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE");
    expect_register(EARLY_COUNT, 32'h0, 32'hFFFF, "EARLY_COUNT");
    expect_register(DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT");
    expect_register(GAP_COUNT, 32'h0, 32'hFFFF, "GAP_COUNT");
    expect_register(CHUNK_COUNT, 32'h0, 32'hFFFFFFFF, "CHUNK_COUNT");
    expect_register(PERF_CHUNK_CYCLES, 32'h0, 32'hFFFF, "PERF_CHUNK_CYCLES");
    expect_register(EPOCH_TAG, 32'h0, 32'hFFFFFFFF, "EPOCH_TAG");
    expect_register(KC1, 32'd256, 32'hFFFF, "KC1");
    expect_register(KC2, 32'd16, 32'hFFFF, "KC2");
    expect_register(KK1, 32'd64, 32'hFFFF, "KK1");
    expect_register(KK2, 32'd4, 32'hFFFF, "KK2");
    expect_register(DELAY_SCALE, 32'd768, 32'hFFFF, "DELAY_SCALE");
    expect_register(GROUP_DELAY, 32'h0, 32'hFFFF, "GROUP_DELAY");
    expect_register(SC_RATIO, 32'h1, 32'hF, "SC_RATIO");
    expect_register(CH_CARR_RATE, 32'h0, 32'hFFFFFFFF, "CH_CARR_RATE");
    expect_register(CH_CODE_RATE, 32'h0, 32'hFFFFFFFF, "CH_CODE_RATE");
    expect_register(CH_CODE_PHASE_FRAC, 32'h0, 32'hFFFFFFFF, "CH_CODE_PHASE_FRAC");
    expect_register(CH_CODE_PHASE_CHIP, 32'h0, 32'h0FFF0FFF, "CH_CODE_PHASE_CHIP");
    expect_register(CH_ACTIVE, 32'h0, 32'hFFFFFFFF, "CH_ACTIVE");
    expect_register(CODE_DATA_LO, 32'h0, 32'hFFFFFFFF, "CODE_DATA_LO");
    expect_register(CODE_DATA_HI, 32'h0, 32'hFFFFFFFF, "CODE_DATA_HI");
  endtask

  localparam int KEPT = 16;
  logic [15:0] kept_address[KEPT] = '{CTRL, IRQ_ENABLE, KC1, KC2, KK1, KK2, DELAY_SCALE, GROUP_DELAY, SC_RATIO,
                                      CH_CARR_RATE, CH_CODE_RATE, CH_CODE_PHASE_FRAC, CH_CODE_PHASE_CHIP,
                                      CODE_DATA_LO, CODE_DATA_HI, CH_ACTIVE};

  task automatic read_kept(output logic [31:0] values[KEPT]);
    for (int i = 0; i < KEPT; i++) begin
      read_register(kept_address[i], values[i]);
    end
  endtask

  // interrupt level against status and enable, and the status bits that this run fixes
  task automatic check_interrupts(input logic [4:0] must_set, input logic [4:0] must_clear);
    logic [31:0] status;
    logic [31:0] enable;
    read_register(IRQ_ENABLE, enable);
    read_register(IRQ_STATUS, status);
    repeat (4) @(negedge clk);
    if (irq !== |(status[4:0] & enable[4:0])) begin
      fail($sformatf("irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, status[4:0], enable[4:0]));
    end
    if ((status[4:0] & must_set) != must_set || (status[4:0] & must_clear) != 0) begin
      fail($sformatf("IRQ_STATUS is 0x%02h, bits 0x%02h must be set and 0x%02h clear", status[4:0], must_set,
                     must_clear));
    end

    // write one to clear
    write_register(IRQ_STATUS, {27'h0, status[4:0]});
    read_register(IRQ_STATUS, status);
    if ((status[4:0] & must_set & 5'b01101) != 0) begin
      fail($sformatf("IRQ_STATUS still 0x%02h after writing ones to clear it", status[4:0]));
    end
    repeat (4) @(negedge clk);
    if (irq !== |(status[4:0] & enable[4:0])) begin
      fail($sformatf("irq is %b after clearing, IRQ_STATUS 0x%02h", irq, status[4:0]));
    end
  endtask

  // counters and tags once the expected records are in
  task automatic check_counters(input int expected_gaps, input int expected_drops);
    logic [31:0] value;
    logic [31:0] chunks;
    logic [31:0] tag;
    logic [4:0] must_set;
    logic [4:0] must_clear;
    bit untimed;

    expect_register(GAP_COUNT, expected_gaps, 32'hFFFF, "GAP_COUNT");
    expect_register(DROP_COUNT, expected_drops, 32'hFFFF, "DROP_COUNT");
    expect_register(EARLY_COUNT, strobes_early, 32'hFFFF, "EARLY_COUNT");

    read_register(CHUNK_COUNT, chunks);
    if (chunks < bursts || chunks > bursts + 2) begin
      fail($sformatf("CHUNK_COUNT is %0d after %0d forwarded chunks", chunks, bursts));
    end
    read_register(EPOCH_TAG, value);
    if (records_done > 0) begin
      tag = records[9 * next_record - 9][31:0];
      if (value < tag || value > chunks) begin
        fail($sformatf("EPOCH_TAG is %0d, the last record's tag %0d and CHUNK_COUNT %0d", value, tag, chunks));
      end
    end
    read_register(PERF_CHUNK_CYCLES, value);
    if (value == 0 || value > CHUNK_LIMIT) begin
      fail($sformatf("PERF_CHUNK_CYCLES is %0d", value));
    end

    untimed = 1'b0;
    for (int r = 0; r < next_record; r++) begin
      untimed |= records[9 * r][40];
    end
    must_set = 5'b0;
    must_clear = 5'b0;
    must_set[IRQ_GAP] = expected_gaps > 0;
    must_set[IRQ_EPOCH] = records_done > 0;
    must_set[IRQ_EARLY] = strobes_early > 0;
    must_clear[IRQ_EARLY] = strobes_early == 0;
    must_set[IRQ_FORCED] = untimed;
    must_set[IRQ_DROP] = expected_drops > 0;
    must_clear[IRQ_DROP] = expected_drops == 0;
    check_interrupts(must_set, must_clear);
  endtask

  task automatic summary();
    $display("%0d forwarded chunks, %0d gaps, %0d records checked, %0d dropped, %0d cut, %0d strobes (%0d early), %0d status reads, %0d AXI transactions",
             bursts, gaps, records_done, records_dropped, records_cut, strobes_sent, strobes_early, stat_checks,
             transactions);
    if (waited_pairs > 0) begin
      $display("spacing of %0d chunks that waited in the buffer: %0d to %0d cycles", waited_pairs,
               waited_spacing_min, waited_spacing_max);
    end
  endtask

  // runs

  // the whole case, or its first epochs where a limit is set
  task automatic run_case();
    int count;
    count = records.size() / 9;
    if (epoch_limit > 0 && epoch_limit < epoch_end.size()) begin
      count = epoch_end[epoch_limit - 1];
      $display("checking the first %0d of %0d epochs", epoch_limit, epoch_end.size());
    end
    start_case(1'b1);
    wait_records(count, test);
    if (records.size() == 0) begin
      fail("the case expects no records");
    end
    if (epoch_limit == 0) begin
      wait_events();
    end
    repeat (200) @(negedge clk);
    check_counters(1, 0);
  endtask

  task automatic run_workload();
    logic [31:0] value;
    run_case();
    read_register(PERF_CHUNK_CYCLES, value);
    $display("FIGURE chunk_cycles %0d", value);
  endtask

  // core reset in mid-record, with a write accepted on the edge that starts it
  task automatic run_reset_core();
    logic [1:0] response;
    logic [31:0] value;
    bit done;
    bit offered;

    start_case(1'b1);
    wait_records(1, "before the reset");
    hold_queues();
    wait (beat_index == 4);
    hold_ready = 1'b1;
    repeat (3) @(negedge clk);
    fork
      axi_write(IRQ_ENABLE, 32'h0000000B, response, done);
      begin
        wait (s_axi_awvalid || s_axi_wvalid);
        #1ps;
        while (!((!s_axi_awvalid || s_axi_awready) && (!s_axi_wvalid || s_axi_wready))) begin
          @(negedge axi_clk);
          #1ps;
        end
        @(posedge axi_clk);
        #1ps;
        offered = meas_valid;
        rst_n = 1'b0;
      end
    join
    if (!done || response !== SLVERR) begin
      fail($sformatf("write accepted as the core reset began ended with %b, expected SLVERR", response));
    end

    // the port checks want meas_valid low from the next edge of clk, which shows something only if it was high
    if (!offered) begin
      fail("meas_valid was low when the core reset began");
    end
    if (records_cut != 1) begin
      fail("the core reset did not cut a record");
    end
    repeat (32) @(negedge clk);
    hold_ready = 1'b0;

    // access in the first cycle after the reset ends
    @(negedge axi_clk);
    rst_n = 1'b1;
    fork
      begin
        read_register(ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h right after the core reset", value));
        end
      end
      write_register(KC1, 32'h0123);
    join
    expect_register(KC1, 32'h0123, 32'hFFFF, "KC1 written right after the core reset");
    write_register(KC1, 32'd256);
    check_reset_values();
    if (!converting) begin
      $display("%t: digitizer stopped by the core reset", $realtime);
    end else begin
      fail("the digitizer still converts after the core reset");
    end

    // the case again from its first sample, on the codes that the memories kept through the reset
    start_case(1'b1, 1'b0);
    wait_records(epoch_end[0], "after the core reset");
    repeat (200) @(negedge clk);
    check_counters(1, 0);
  endtask

  // AXI reset alone while a write is in flight, with tracking running on
  task automatic run_reset_axi();
    bit in_flight;
    int status_sample;
    logic [31:0] saved[KEPT];
    logic [31:0] restored[KEPT];
    logic [31:0] value;
    logic [1:0] response;
    bit done;

    // the reset falls while the first epoch's records stream out, and the rest of them must follow
    start_case(1'b1);
    wait_records(epoch_end[0] / 4, "before the AXI reset");
    hold_queues();
    read_kept(saved);
    // an odd count of accesses, the last a write of CTRL, so a phantom repeat would show
    in_flight = 1'b0;
    for (int attempt = 0; attempt < 4 && !in_flight; attempt++) begin
      if (transactions % 2 == 1) begin
        read_register(ID, value);
      end
      write_register(CTRL, 32'h3);
      fork
        axi_write(IRQ_ENABLE, 32'h0000000F, response, done);
        begin
          wait (s_axi_awvalid || s_axi_wvalid);
          while (write_busy) begin
            @(negedge axi_clk);
            #2ps;
            if (write_busy && !s_axi_awvalid && !s_axi_wvalid && !s_axi_bvalid) begin
              axi_rst_n = 1'b0;
              in_flight = 1'b1;
              break;
            end
          end
        end
      join
    end
    if (!in_flight) begin
      fail("no write could be caught between acceptance and response");
    end
    repeat (12) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    read_register(ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h right after the AXI reset", value));
    end
    read_kept(restored);
    for (int i = 0; i < KEPT; i++) begin
      if (kept_address[i] == IRQ_ENABLE && restored[i] === 32'hF) begin
        continue;
      end
      if (restored[i] !== saved[i]) begin
        fail($sformatf("register 0x%04h changed from 0x%08h to 0x%08h across the AXI reset", kept_address[i],
                       saved[i], restored[i]));
      end
    end
    write_register(IRQ_ENABLE, 32'h1F);
    release_queues();
    if (next_record >= epoch_end[0]) begin
      fail("the first epoch's records were all out before the AXI reset ended");
    end
    wait_records(epoch_end[0], "after the AXI reset");

    // the status reads that follow the first epoch
    status_sample = -1;
    foreach (event_kind[i]) begin
      if (event_kind[i] == "C" && status_sample < 0) begin
        status_sample = event_sample[i];
      end
    end
    wait (launched > status_sample || ran_out);
    wait (stat_queue_address.size() == 0 && !read_busy);
    if (stat_checks == 0) begin
      fail("no status read after the AXI reset");
    end
    repeat (200) @(negedge clk);
    check_counters(1, 0);
  endtask

  // capture switched off and on in mid-traffic, then a core reset with a read in flight
  task automatic run_capture();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    bit offered;
    int start_gaps;

    fwd_mode = STREAM_DROPS;
    must_forward = 1'b1;
    meas_mode = STREAM_FREE;
    status_reads = 1'b0;
    start_case(1'b1);
    wait_bursts(3);
    wait (launched % 256 == 100);
    write_capture(1'b0);
    wait (capture_state == CAPTURE_OFF);
    wait (launched % 256 == 128);
    wait (launched % 256 == 0);
    wait (launched % 256 == 128);
    expect_register(STATUS, 32'h0, 32'h1, "STATUS capture active while capture is off");
    write_capture(1'b1);
    wait (capture_state == CAPTURE_ON);
    wait_bursts(bursts + 2);
    expect_register(STATUS, 32'h1, 32'h1, "STATUS capture active");

    // switch near a chunk boundary, both ways
    wait (launched % 256 == 252);
    write_capture(1'b0);
    wait (launched % 256 == 250);
    write_capture(1'b1);
    wait (capture_state == CAPTURE_ON);
    wait_bursts(bursts + 3);
    repeat (100) @(negedge clk);
    expect_register(GAP_COUNT, gaps, 32'hFFFF, "GAP_COUNT against the gaps seen");
    if (gaps < 2) begin
      fail($sformatf("capture toggled twice but only %0d gaps were forwarded", gaps));
    end
    check_interrupts(5'b01000, 5'b00000);

    // read accepted on the edge where the core reset begins, in the middle of a burst
    hold_queues();
    wait (burst_words == 8);
    fork
      axi_read(CHUNK_COUNT, value, response, done);
      begin
        wait (s_axi_arvalid);
        forever begin
          #1ps;
          if (s_axi_arready) begin
            break;
          end
          @(negedge axi_clk);
        end
        @(posedge axi_clk);
        #1ps;
        offered = fwd_valid;
        rst_n = 1'b0;
      end
    join
    if (!done || response !== SLVERR) begin
      fail($sformatf("read accepted as the core reset began ended with %b, expected SLVERR", response));
    end
    if (!offered) begin
      fail("fwd_valid was low when the core reset began");
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    check_reset_values();
    summary();
    run_scan_capture();
  endtask

  // scan capture puts the sample and AXI registers on clk and holds the digitizer off, so the capture takes
  // the digitizer's idle pins on clk edges and forwards chunks of zeros while the chunk counter runs
  task automatic run_scan_capture();
    logic [31:0] value;
    longint unsigned expected;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    axi_on_core = 1'b1;
    adc_follows_core = 1'b1;
    adc_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    check_reset_values();

    fwd_mode = STREAM_ZERO;
    must_forward = 1'b0;
    meas_mode = STREAM_FREE;
    status_reads = 1'b0;
    scan_burst_starts.delete();
    start_case(1'b0);
    scan_enabled_at = write_answered_at;
    wait_bursts(6);
    if (converting) begin
      fail("the digitizer converts in test mode, where its enable must stay low");
    end
    read_register(CHUNK_COUNT, value);
    if (value != bursts) begin
      fail($sformatf("CHUNK_COUNT is %0d after %0d forwarded chunks in scan capture", value, bursts));
    end

    // With every register on clk a capture is exact to the cycle. The first burst leaves 283 cycles after the
    // response to the CTRL write (3 to start sampling, 256 samples, 4 to publish the chunk through the pointer's
    // synchronizer, 20 from the replay's header to the first forwarded word). A chunk is always waiting, and
    // each later burst follows the one before by exactly chunk_cycles.
    read_register(PERF_CHUNK_CYCLES, value);
    foreach (scan_burst_starts[k]) begin
      expected = (k == 0) ? scan_enabled_at + SCAN_FIRST_BURST : scan_burst_starts[k - 1] + value;
      if (scan_burst_starts[k] != expected) begin
        fail($sformatf("burst %0d of scan capture starts at cycle %0d, expected %0d", k, scan_burst_starts[k],
                       expected));
      end
    end
  endtask

  // a ready that comes and goes, then a stopped stream until records drop
  task automatic run_backpressure();
    logic [31:0] value;
    int first_epoch;
    int missing;

    meas_mode = STREAM_DROPS;
    ready_stalls = 1'b1;
    start_case(1'b1);
    first_epoch = epoch_end[0];
    write_register(IRQ_ENABLE, 32'h10);
    wait_records(first_epoch / 3, "with a ready that comes and goes");
    hold_ready = 1'b1;
    wait (irq === 1'b1);
    repeat (100) @(negedge clk);
    read_register(DROP_COUNT, value);
    if (value == 0) begin
      fail("no record dropped while the stream was stopped for a whole epoch");
    end
    write_register(IRQ_ENABLE, 32'h04);
    repeat (4) @(negedge clk);
    if (irq !== 1'b1) begin
      fail("irq low with the drop bit set and enabled");
    end
    write_register(IRQ_STATUS, 32'h04);
    repeat (4) @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high after the drop bit was cleared");
    end
    write_register(IRQ_ENABLE, 32'h1F);

    // the records kept in the stream's buffer drain, and every other record of the epoch was dropped
    hold_ready = 1'b0;
    repeat (400) @(negedge clk);
    missing = records_dropped + first_epoch - next_record;
    $display("%0d of %0d records of the first epoch dropped", missing, first_epoch);
    expect_register(DROP_COUNT, missing, 32'hFFFF, "DROP_COUNT against the records missing from the stream");
    expect_register(GAP_COUNT, 1, 32'hFFFF, "GAP_COUNT");
  endtask

  // register collisions, queued requests and the chunk schedule with chunks waiting in the buffer
  task automatic run_collision();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    longint unsigned write_cycle;
    longint unsigned read_cycle;

    fwd_mode = STREAM_DROPS;
    meas_mode = STREAM_FREE;
    response_stalls = 1'b1;
    start_case(1'b0);
    wait_bursts(4);

    // a read and a write of one register in the same cycle
    for (int round = 0; round < 3; round++) begin
      write_register(GROUP_DELAY, 32'h0000_1111);
      fork
        axi_write(GROUP_DELAY, 32'h0000_2222 + round, write_response, write_done);
        axi_read(GROUP_DELAY, read_value, read_response, read_done);
      join
      write_cycle = write_accepted_at;
      read_cycle = read_accepted_at;
      if (write_response !== OKAY || read_response !== OKAY) begin
        fail("a colliding read or write did not end with OKAY");
      end
      if (read_cycle >= write_cycle && read_value[15:0] !== 16'h2222 + round) begin
        fail($sformatf("read accepted with or after the write returned 0x%04h, the write comes first", read_value[15:0]));
      end
      if (read_cycle < write_cycle && read_value[15:0] !== 16'h1111) begin
        fail($sformatf("read accepted before the write returned 0x%04h", read_value[15:0]));
      end
      $display("collision %0d: write accepted at AXI cycle %0d, read at %0d, read 0x%04h", round, write_cycle,
               read_cycle, read_value[15:0]);
    end
    write_register(GROUP_DELAY, 32'h0);

    // two channel commands back to back, sent in arrival order
    write_register(CH_CARR_RATE, 32'h0010_0000);
    write_register(CH_CODE_RATE, 32'h0640_0000);
    write_register(CH_CODE_PHASE_FRAC, 32'h0);
    write_register(CH_CODE_PHASE_CHIP, 32'h00FF_0000);
    fork
      write_register(CH_CMD, 32'h105);
      begin
        #1ps;
        write_register(CH_CMD, 32'h005);
      end
    join
    fork
      write_register(CH_CMD, 32'h106);
      begin
        #1ps;
        write_register(CH_CMD, 32'h11E);
      end
    join

    // two code words back to back
    write_register(CODE_DATA_LO, 32'hA5A5_0F0F);
    write_register(CODE_DATA_HI, 32'h3C3C_F00F);
    fork
      write_register(CODE_ADDR, 32'h0000_0001);
      begin
        #1ps;
        write_register(CODE_ADDR, 32'h0000_0302);
      end
    join
    wait_bursts(bursts + 3);
    expect_register(CH_ACTIVE, 32'h4000_0040, 32'hFFFF_FFFF, "CH_ACTIVE after start and stop of channel 5");
    expect_register(STATUS, 32'h1, 32'hF, "STATUS with the queues empty");
    wait_bursts(bursts + 6);
    response_stalls = 1'b0;

    read_register(PERF_CHUNK_CYCLES, value);
    $display("chunk schedule: PERF_CHUNK_CYCLES %0d, spacing of bursts that waited %0d to %0d cycles", value,
             waited_spacing_min, waited_spacing_max);
    $display("FIGURE burst_cycles %0d", waited_spacing_max);
    if (waited_pairs < 4) begin
      fail($sformatf("only %0d chunks waited in the buffer; the sample clock is not fast enough", waited_pairs));
    end else if (waited_spacing_max < value || waited_spacing_max > value + 2) begin
      fail($sformatf("bursts that waited are %0d cycles apart, PERF_CHUNK_CYCLES is %0d", waited_spacing_max, value));
    end
    if (value > CHUNK_LIMIT || waited_spacing_max > CHUNK_LIMIT + 2) begin
      fail($sformatf("chunk schedule of %0d cycles exceeds %0d", value, CHUNK_LIMIT));
    end
    expect_register(GAP_COUNT, gaps, 32'hFFFF, "GAP_COUNT against the gaps seen");
  endtask

  `include "epoch_spacing.svh"

  // test selection

  initial begin
    string phase;
    int phase_index;
    active = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 16'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    meas_ready = 1'b1;
    epoch_in = 1'b0;
    scan_in = 8'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    show_beats = $test$plusargs("show_beats");
    phase_index = 0;
    void'($value$plusargs("phase=%d", phase_index));
    void'($urandom(seed));

    // each run sees the sample clock at its own phase, and the reset, capture, stream and collision runs
    // take the updates_phase case, whose first epoch comes at chunk 1, to keep them short
    case (test)
      "workload": begin
        case_name = "workload";
        adc_offset_ps = 1013;
      end
      "reset_core": begin
        case_name = "updates_phase";
        adc_offset_ps = 5377;
      end
      "reset_axi": begin
        case_name = "updates_phase";
        adc_offset_ps = 9941;
      end
      "capture": begin
        case_name = "updates_phase";
        adc_offset_ps = 2719;
      end
      "backpressure": begin
        case_name = "updates_phase";
        adc_offset_ps = 7103;
      end
      "collision": begin
        case_name = "updates_phase";
        adc_offset_ps = 3331;
      end
      "strobes": begin
        case_name = "strobes";
        adc_offset_ps = 4447;
      end
      "half_period": begin
        case_name = "half_period";
        adc_offset_ps = 11093;
      end
      "reassign": begin
        case_name = "reassign";
        adc_offset_ps = 6211;
      end
      "updates_phase": begin
        case_name = "updates_phase";
        adc_offset_ps = 1000 + phase_index * 15869;
      end
      "scan_capture": begin
        case_name = "updates_phase";
      end
      "epoch_spacing": case_name = "updates_phase";
      default: begin
        $display("ERROR: unknown test %s", test);
        errors++;
        verdict();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("epochs=%d", epoch_limit));
    void'($value$plusargs("adc_offset_ps=%d", adc_offset_ps));

    // the collision run feeds samples faster than the chunk schedule takes them
    if (test == "collision") begin
      adc_period_ps = 14000;
    end

    load_case();
    deadline_ns = 300000.0 + 1.3 * samples.size() * adc_period_ps / 1000.0;
    if (test == "reset_core") begin
      deadline_ns += 300000.0 + 1.3 * 256.0 * epoch_end.size() * adc_period_ps / 1000.0;
    end
    stall_ns = 20000.0;
    adc_run = 1'b1;
    $display("test=%s case=%s clk %0.3f ns, sample clock %0.3f ns from %0d ps", test, case_name, period_ns,
             adc_period_ps / 1000.0, adc_offset_ps);
    if (errors != 0) begin
      verdict();
    end

    apply_reset();
    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "capture": run_capture();
      "backpressure": run_backpressure();
      "collision": run_collision();
      "scan_capture": run_scan_capture();
      "epoch_spacing": run_epoch_spacing();
      default: run_case();
    endcase
    summary();
    verdict();
  end

endmodule
