module trk_reset_sweep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] GAP_COUNT = 16'h001C;
  localparam logic [15:0] KC1 = 16'h0040;
  localparam logic [15:0] KC2 = 16'h0044;
  localparam logic [15:0] CH_CMD = 16'h0090;
  localparam logic [15:0] CH_ACTIVE = 16'h0094;
  localparam logic [31:0] KC2_RESET = 32'd16;
  localparam logic [31:0] KC1_WRITE = 32'h0000ABCD;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam realtime AXI_PERIOD = 14.598;

  // reset length in clk cycles, above the 16 that the interface asks for
  localparam int RESET_CYCLES = 20;

  // bounds in axi_clk cycles
  localparam int ACCEPT_LIMIT = 64;
  localparam int RESPONSE_LIMIT = 64;
  localparam int QUIET_CYCLES = 24;

  // A chunk of 256 samples takes 6.26 us to arrive, so GAP_COUNT is polled for up to 60 us.
  localparam int GAP_POLL_CYCLES = 64;
  localparam int GAP_POLLS = 64;
  localparam int CHANNEL_POLLS = 16;

  // the readies are looked at this long after the master's edge, once the slave's outputs have settled
  localparam realtime READY_SETTLE = 4.0;

  // The readies may be high at the two axi_clk edges after the core's reset reaches the slave's synchronizer,
  // about 5 ns after the port at the slow corner. The first edge after the fall at the port can come before
  // that, so three edges are allowed from the port.
  localparam int READY_GRACE_EDGES = 3;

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

  // run settings
  string sdf_file = "";
  int first_ps = 0;
  int last_ps = 5000;
  int step_ps = 50;
  string cases = "abc";
  int axi_first_ps = 0;
  int axi_last_ps = 3000;
  int axi_step_ps = 10;

  // The master and the core-side driver work on the clocks as the registers see them, since port budgets count
  // from the mean arrival of each clock at the block's registers. The defaults are sign-off's arrivals at the
  // slow corner.
  real axi_latency_ns = 3.70;
  real core_latency_ns = 3.67;

  // inputs change this long after the master's edge, inside the 6.6 ns input budget
  real drive_ns = 1.0;

  // clocks
  // axi_clk rises with every other rising edge of clk, from one process so that neither is ahead. The clocks as
  // the registers see them follow at their latencies.
  localparam realtime HIGH = 3.649;
  localparam realtime LOW = 3.650;
  realtime axi_rise_ns = 0.0;
  logic axi_edge = 1'b0;
  logic core_edge = 1'b0;

  initial begin
    void'($value$plusargs("sdf=%s", sdf_file));
    void'($value$plusargs("first_ps=%d", first_ps));
    void'($value$plusargs("last_ps=%d", last_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("axi_first_ps=%d", axi_first_ps));
    void'($value$plusargs("axi_last_ps=%d", axi_last_ps));
    void'($value$plusargs("axi_step_ps=%d", axi_step_ps));
    void'($value$plusargs("axi_latency_ns=%f", axi_latency_ns));
    void'($value$plusargs("core_latency_ns=%f", core_latency_ns));
    if (sdf_file != "") begin
      $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
    end

    clk = 1'b0;
    axi_clk = 1'b0;
    fork
      begin
        #(1.0);
        forever begin
          clk = 1'b1;
          axi_clk = ~axi_clk;
          if (axi_clk) begin
            axi_rise_ns = $realtime;
          end
          #(HIGH);
          clk = 1'b0;
          #(LOW);
        end
      end
      begin
        #(1.0 + axi_latency_ns);
        forever begin
          axi_edge = 1'b1;
          #(HIGH + LOW);
          axi_edge = 1'b0;
          #(HIGH + LOW);
        end
      end
      begin
        #(1.0 + core_latency_ns);
        forever begin
          core_edge = 1'b1;
          #(HIGH);
          core_edge = 1'b0;
          #(LOW);
        end
      end
    join_none
  end

  // quiet inputs
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rf_in_p = 1'b0;
    rf_in_n = 1'b1;
    meas_ready = 1'b1;
    epoch_in = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  end

  // failures and outcome of the case that runs
  int case_errors = 0;
  string case_first = "";
  string case_outcome = "";

  task automatic fail(input string message);
    if (case_errors == 0) begin
      case_first = message;
    end
    case_errors++;
    $display("  error at %0.3f ns: %s", $realtime, message);
  endtask

  // port monitor at the master's edges
  // Every handshake is counted here. A response is an error when no accepted write is waiting for one, and a
  // ready is an error at an edge that sees the core's reset asserted, after the first three, or just released.
  int writes_accepted = 0;
  int writes_answered = 0;
  int reads_accepted = 0;
  int reads_answered = 0;
  logic [1:0] last_bresp = 2'bxx;
  realtime last_bresp_ns = 0.0;
  realtime reset_fall_ns = 0.0;
  realtime reset_rise_ns = 0.0;
  realtime accepted_ns = 0.0;
  logic [31:0] last_rdata = 'x;
  logic [1:0] last_rresp = 2'bxx;
  int edges_in_reset = 0;
  bit reset_seen = 1'b0;
  bit monitor_on = 1'b0;

  always @(posedge axi_edge) begin
    if (monitor_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail($sformatf("unknown handshake outputs: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready) begin
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      end
      if (!rst_n) begin
        edges_in_reset++;
        if (edges_in_reset > READY_GRACE_EDGES && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
          fail($sformatf("ready high at the %0d. axi_clk edge of the core reset", edges_in_reset));
        end
      end else if (reset_seen && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("ready high at the first axi_clk edge after the core reset");
      end
      reset_seen = !rst_n;
      if (rst_n) begin
        edges_in_reset = 0;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        writes_accepted++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads_accepted++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        writes_answered++;
        last_bresp = s_axi_bresp;
        last_bresp_ns = $realtime;
        if (writes_answered > writes_accepted) begin
          fail($sformatf("bvalid with %0d writes accepted and %0d answered", writes_accepted, writes_answered - 1));
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        reads_answered++;
        last_rresp = s_axi_rresp;
        last_rdata = s_axi_rdata;
        if (reads_answered > reads_accepted) begin
          fail($sformatf("rvalid with %0d reads accepted and %0d answered", reads_accepted, reads_answered - 1));
        end
      end
    end
  end

  // requests as the register file takes them, inside the netlist
  // The register file's payload flops are clocked only through their own gate, whose enable is the capture of
  // a request, so every pulse of that gate is one request taken by the core side.
  wire core_take = dut.\u_ctrl.u_regs.u_payload_gate.u_cell .GCLK;
  wire core_is_write = dut.\u_ctrl.u_regs.is_write ;
  wire [13:0] core_word = {
    dut.\u_ctrl.u_regs.word[13] , dut.\u_ctrl.u_regs.word[12] , dut.\u_ctrl.u_regs.word[11] ,
    dut.\u_ctrl.u_regs.word[10] , dut.\u_ctrl.u_regs.word[9] , dut.\u_ctrl.u_regs.word[8] ,
    dut.\u_ctrl.u_regs.word[7] , dut.\u_ctrl.u_regs.word[6] , dut.\u_ctrl.u_regs.word[5] ,
    dut.\u_ctrl.u_regs.word[4] , dut.\u_ctrl.u_regs.word[3] , dut.\u_ctrl.u_regs.word[2] ,
    dut.\u_ctrl.u_regs.word[1] , dut.\u_ctrl.u_regs.word[0] };
  wire [31:0] core_data = {
    dut.\u_ctrl.u_regs.data[31] , dut.\u_ctrl.u_regs.data[30] , dut.\u_ctrl.u_regs.data[29] ,
    dut.\u_ctrl.u_regs.data[28] , dut.\u_ctrl.u_regs.data[27] , dut.\u_ctrl.u_regs.data[26] ,
    dut.\u_ctrl.u_regs.data[25] , dut.\u_ctrl.u_regs.data[24] , dut.\u_ctrl.u_regs.data[23] ,
    dut.\u_ctrl.u_regs.data[22] , dut.\u_ctrl.u_regs.data[21] , dut.\u_ctrl.u_regs.data[20] ,
    dut.\u_ctrl.u_regs.data[19] , dut.\u_ctrl.u_regs.data[18] , dut.\u_ctrl.u_regs.data[17] ,
    dut.\u_ctrl.u_regs.data[16] , dut.\u_ctrl.u_regs.data[15] , dut.\u_ctrl.u_regs.data[14] ,
    dut.\u_ctrl.u_regs.data[13] , dut.\u_ctrl.u_regs.data[12] , dut.\u_ctrl.u_regs.data[11] ,
    dut.\u_ctrl.u_regs.data[10] , dut.\u_ctrl.u_regs.data[9] , dut.\u_ctrl.u_regs.data[8] ,
    dut.\u_ctrl.u_regs.data[7] , dut.\u_ctrl.u_regs.data[6] , dut.\u_ctrl.u_regs.data[5] ,
    dut.\u_ctrl.u_regs.data[4] , dut.\u_ctrl.u_regs.data[3] , dut.\u_ctrl.u_regs.data[2] ,
    dut.\u_ctrl.u_regs.data[1] , dut.\u_ctrl.u_regs.data[0] };
  wire [3:0] core_strobe = {
    dut.\u_ctrl.u_regs.strobe[3] , dut.\u_ctrl.u_regs.strobe[2] , dut.\u_ctrl.u_regs.strobe[1] ,
    dut.\u_ctrl.u_regs.strobe[0] };

  // transaction that the master presents, while case c runs
  bit take_check = 1'b0;
  bit expect_valid = 1'b0;
  logic expect_write = 1'b0;
  logic [15:0] expect_address = '0;
  logic [31:0] expect_data = '0;
  logic [3:0] expect_strobe = '0;
  int expect_taken = 0;

  function automatic string transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
    if (write) begin
      return $sformatf("a write of 0x%08h to 0x%04h with strobes %b", data, address, strobe);
    end
    return $sformatf("a read of 0x%04h", address);
  endfunction

  // a read's payload is shown too, since a mixed one can carry a write's data
  function automatic string taken_request();
    if (core_is_write) begin
      return transfer(1'b1, {core_word, 2'b00}, core_data, core_strobe);
    end
    return $sformatf("a read of 0x%04h (payload data 0x%08h, strobes %b)", {core_word, 2'b00}, core_data, core_strobe);
  endfunction

  // payload flops are read half a clk period after the pulse, after their clock-to-output delay
  always @(posedge core_take) begin
    if (take_check) begin
      #(HIGH);
      if (!expect_valid) begin
        fail($sformatf("register file took %s while the master presented nothing", taken_request()));
      end else if (core_is_write !== expect_write || core_word !== expect_address[15:2] || core_data !== expect_data ||
                   core_strobe !== expect_strobe) begin
        fail($sformatf("register file took %s while the master presented %s", taken_request(),
                       transfer(expect_write, expect_address, expect_data, expect_strobe)));
      end else begin
        expect_taken++;
        if (expect_taken > 1) begin
          fail($sformatf("register file took %s %0d times",
                         transfer(expect_write, expect_address, expect_data, expect_strobe), expect_taken));
        end
      end
    end
  end

  // port while axi_rst_n is pulsed in case c
  // No response may appear from the reset's fall until the port is idle again, and the readies must be low at
  // every edge after the handshake edge while the reset is asserted.
  bit axi_window = 1'b0;
  realtime handshake_ns = 0.0;

  always @(posedge axi_edge) begin
    if (axi_window) begin
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("bvalid %b rvalid %b after axi_rst_n fell", s_axi_bvalid, s_axi_rvalid));
      end
      if (!axi_rst_n && $realtime > handshake_ns + 1.0 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("awready %b wready %b arready %b while axi_rst_n is asserted", s_axi_awready, s_axi_wready,
                       s_axi_arready));
      end
    end
  end

  task automatic master_drive();
    #(drive_ns * 1ns);
  endtask

  // AXI4-Lite master

  task automatic present_write(input logic [15:0] address, input logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  // holds the write until it is accepted, then takes it back after the edge
  task automatic wait_accept(input int limit, output bit accepted);
    int waited;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && waited < limit) begin
      @(posedge axi_edge);
      waited++;
      accepted = s_axi_awvalid && s_axi_awready;
    end
    accepted_ns = $realtime;
    master_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic wait_write_response(input int limit, input int answered_before, output bit answered,
                                     output logic [1:0] response);
    int waited;
    answered = 1'b0;
    response = 2'bxx;
    waited = 0;
    while (!answered && waited < limit) begin
      @(posedge axi_edge);
      waited++;
      #1ps;
      answered = writes_answered > answered_before;
    end
    response = last_bresp;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input string what,
                                output bit done);
    bit accepted;
    bit answered;
    logic [1:0] response;
    int answered_before;

    done = 1'b0;
    @(posedge axi_edge);
    master_drive();
    answered_before = writes_answered;
    present_write(address, data);
    wait_accept(ACCEPT_LIMIT, accepted);
    if (!accepted) begin
      fail($sformatf("%s not accepted", what));
      return;
    end
    wait_write_response(RESPONSE_LIMIT, answered_before, answered, response);
    if (!answered) begin
      fail($sformatf("%s accepted and never answered", what));
      return;
    end
    if (response !== OKAY) begin
      fail($sformatf("%s answered %b, expected OKAY", what, response));
      return;
    end
    done = 1'b1;
  endtask

  task automatic read_register(input logic [15:0] address, input string what, output logic [31:0] data,
                               output bit done);
    bit accepted;
    bit answered;
    int waited;
    int answered_before;

    done = 1'b0;
    data = 'x;
    @(posedge axi_edge);
    master_drive();
    answered_before = reads_answered;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && waited < ACCEPT_LIMIT) begin
      @(posedge axi_edge);
      waited++;
      accepted = s_axi_arvalid && s_axi_arready;
    end
    master_drive();
    s_axi_arvalid = 1'b0;
    if (!accepted) begin
      fail($sformatf("%s not accepted", what));
      return;
    end
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < RESPONSE_LIMIT) begin
      @(posedge axi_edge);
      waited++;
      #1ps;
      answered = reads_answered > answered_before;
    end
    if (!answered) begin
      fail($sformatf("%s accepted and never answered", what));
      return;
    end
    if (last_rresp !== OKAY) begin
      fail($sformatf("%s answered %b, expected OKAY", what, last_rresp));
      return;
    end
    data = last_rdata;
    done = 1'b1;
  endtask

  // a write of an RW register and its read-back
  task automatic check_register(input logic [15:0] address, input logic [31:0] value, input string name);
    bit done;
    logic [31:0] data;
    write_register(address, value, $sformatf("write of %s after the reset", name), done);
    if (!done) begin
      return;
    end
    read_register(address, $sformatf("read of %s after the reset", name), data, done);
    if (done && (data & 32'hFFFF) !== value) begin
      fail($sformatf("%s reads 0x%04h after its write of 0x%04h", name, data & 32'hFFFF, value));
    end
  endtask

  // resets

  // both domains, released together on a clk edge as the registers see it
  task automatic reset_both();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    @(posedge core_edge);
    master_drive();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_edge);
    master_drive();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(posedge axi_edge);
  endtask

  // rst_n alone falls offset_ps before the second rising edge of axi_clk at the port after the next one
  task automatic pulse_core_reset(input int offset_ps);
    realtime edge_ns;
    @(posedge axi_clk);
    edge_ns = axi_rise_ns + 2 * AXI_PERIOD;
    #(edge_ns - offset_ps / 1000.0 - $realtime);
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    repeat (RESET_CYCLES) @(posedge core_edge);
    master_drive();
    rst_n = 1'b1;
    reset_rise_ns = $realtime;
  endtask

  // no response may follow once the case's writes are answered
  task automatic check_quiet(input string what);
    int answered_before;
    answered_before = writes_answered;
    repeat (QUIET_CYCLES) @(posedge axi_edge);
    #1ps;
    if (writes_answered != answered_before) begin
      fail($sformatf("%0d more write responses %s", writes_answered - answered_before, what));
    end
  endtask

  // case a: a write of CH_CMD held behind a pending start, and the core reset while it waits
  // The first start is sent in the idle window, so the second write is held for only about four axi_clk
  // cycles after its acceptance. The reset falls before the third edge after it, while the write still waits.
  task automatic held_write_case(input int offset_ps, input int index);
    bit done;
    bit accepted;
    bit answered;
    logic [1:0] response;
    int answered_before;

    write_register(CH_CMD, 32'h100, "first start", done);
    if (!done) begin
      return;
    end

    @(posedge axi_edge);
    master_drive();
    answered_before = writes_answered;
    present_write(CH_CMD, 32'h101);
    wait_accept(ACCEPT_LIMIT, accepted);
    if (!accepted) begin
      fail("second start not accepted");
      return;
    end

    fork
      pulse_core_reset(offset_ps);
      wait_write_response(RESPONSE_LIMIT, answered_before, answered, response);
    join
    if (!answered) begin
      fail("held start never answered");
    end else if (last_bresp_ns < reset_fall_ns) begin
      fail("held start answered before the reset fell");
    end else if (response !== SLVERR) begin
      fail($sformatf("held start answered %b, expected SLVERR", response));
    end
    check_quiet("after the held start's response");
    check_register(KC1, 32'h1000 + index, "KC1");
  endtask

  // case b: a write presented in idle and held through a core reset that falls as the slave first sees it
  task automatic idle_write_case(input int offset_ps, input int index);
    bit accepted;
    bit answered;
    bit done;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] data;
    int answered_before;
    int accepted_before;
    realtime edge_ns;

    value = 32'h2000 + index;
    answered_before = writes_answered;
    accepted_before = writes_accepted;

    // the valids appear one master cycle ahead of the edge that the reset falls before
    @(posedge axi_clk);
    edge_ns = axi_rise_ns + 2 * AXI_PERIOD;
    fork
      begin
        #(edge_ns - offset_ps / 1000.0 - $realtime);
        rst_n = 1'b0;
        reset_fall_ns = $realtime;
        repeat (RESET_CYCLES) @(posedge core_edge);
        master_drive();
        rst_n = 1'b1;
        reset_rise_ns = $realtime;
      end
      begin
        #(edge_ns - AXI_PERIOD + axi_latency_ns + drive_ns - $realtime);
        present_write(KC2, value);
        wait_accept(ACCEPT_LIMIT + 2 * RESET_CYCLES, accepted);
      end
    join
    if (!accepted) begin
      fail("write held through the reset never accepted");
      return;
    end
    wait_write_response(RESPONSE_LIMIT, answered_before, answered, response);
    if (!answered) begin
      fail("write held through the reset accepted and never answered");
      return;
    end
    if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("write held through the reset answered %b", response));
    end
    case_outcome = $sformatf("%s, accepted %s", response === OKAY ? "OKAY" : "SLVERR",
                             accepted_ns < reset_fall_ns ? "before the reset" :
                             accepted_ns < reset_rise_ns ? "in the reset" : "after the reset");
    check_quiet("after the held write's response");
    if (writes_accepted - accepted_before != 1) begin
      fail($sformatf("%0d write handshakes for one write", writes_accepted - accepted_before));
    end

    read_register(KC2, "read of KC2 after the held write", data, done);
    if (done && response === SLVERR && (data & 32'hFFFF) !== KC2_RESET) begin
      fail($sformatf("KC2 reads 0x%04h after a write answered SLVERR, expected its reset value", data & 32'hFFFF));
    end
    if (done && response === OKAY && (data & 32'hFFFF) !== value && (data & 32'hFFFF) !== KC2_RESET) begin
      fail($sformatf("KC2 reads 0x%04h after a write of 0x%04h answered OKAY", data & 32'hFFFF, value));
    end
    check_register(KC1, 32'h3000 + index, "KC1");
  endtask

  // case c: axi_rst_n alone, falling before the edge at which the slave takes a write
  // A read of the register under test leaves its address in the slave's payload. The master then presents a
  // write of KC1 and drops every valid at the moment the reset falls, as a master in reset does. The write
  // may be dropped or performed, but no other request may reach the core side.

  task automatic checked_write(input logic [15:0] address, input logic [31:0] data, input string what,
                               output bit done);
    expect_write = 1'b1;
    expect_address = address;
    expect_data = data;
    expect_strobe = 4'hF;
    expect_taken = 0;
    expect_valid = 1'b1;
    write_register(address, data, what, done);
    expect_valid = 1'b0;
    if (done && expect_taken != 1) begin
      fail($sformatf("%s answered OKAY and taken %0d times by the register file", what, expect_taken));
      done = 1'b0;
    end
  endtask

  task automatic checked_read(input logic [15:0] address, input string what, output logic [31:0] data,
                              output bit done);
    expect_write = 1'b0;
    expect_address = address;
    expect_data = '0;
    expect_strobe = '0;
    expect_taken = 0;
    expect_valid = 1'b1;
    read_register(address, what, data, done);
    expect_valid = 1'b0;
    if (done && expect_taken != 1) begin
      fail($sformatf("%s answered OKAY and taken %0d times by the register file", what, expect_taken));
      done = 1'b0;
    end
  endtask

  // the first chunk written after the digitizer starts carries gap = 1, and GAP_COUNT counts it at its replay
  task automatic raise_gap_count(output logic [15:0] count, output bit done);
    bit ok;
    logic [31:0] data;
    int polls;

    done = 1'b0;
    count = '0;
    trk_bench_pkg::adc_run = 1'b1;
    checked_write(CTRL, 32'h3, "CTRL write that starts capture", ok);
    if (!ok) begin
      return;
    end
    polls = 0;
    while (count == 0 && polls < GAP_POLLS) begin
      repeat (GAP_POLL_CYCLES) @(posedge axi_edge);
      checked_read(GAP_COUNT, "GAP_COUNT read while capturing", data, ok);
      if (!ok) begin
        return;
      end
      count = data[15:0];
      polls++;
    end
    checked_write(CTRL, 32'h0, "CTRL write that stops capture", ok);
    if (!ok) begin
      return;
    end
    repeat (QUIET_CYCLES) @(posedge axi_edge);
    checked_read(GAP_COUNT, "GAP_COUNT read after capture", data, ok);
    if (!ok) begin
      return;
    end
    count = data[15:0];
    done = count != 0;
  endtask

  task automatic start_channel(output bit done);
    bit ok;
    logic [31:0] data;
    int polls;

    done = 1'b0;
    checked_read(CH_ACTIVE, "CH_ACTIVE read", data, ok);
    if (!ok) begin
      return;
    end
    if (data[0]) begin
      done = 1'b1;
      return;
    end
    checked_write(CH_CMD, 32'h100, "start of channel 0", ok);
    if (!ok) begin
      return;
    end
    polls = 0;
    while (!data[0] && polls < CHANNEL_POLLS) begin
      repeat (QUIET_CYCLES) @(posedge axi_edge);
      checked_read(CH_ACTIVE, "CH_ACTIVE read after the start", data, ok);
      if (!ok) begin
        return;
      end
      polls++;
    end
    done = data[0];
  endtask

  // A stale write must be visible: a write clears GAP_COUNT, and a CH_CMD write of 0 stops channel 0 within
  // the quiet cycles. A GAP_COUNT that cannot be raised leaves that variant to the capture monitor alone.
  bit gap_visible = 1'b0;

  task automatic axi_case_checks(output bit done);
    bit ok;
    logic [15:0] count;
    logic [31:0] data;

    done = 1'b0;
    raise_gap_count(count, ok);
    if (ok) begin
      checked_write(GAP_COUNT, 32'h0, "GAP_COUNT write", ok);
      if (!ok) begin
        return;
      end
      checked_read(GAP_COUNT, "GAP_COUNT read after its write", data, ok);
      if (!ok) begin
        return;
      end
      if (data[15:0] != 0) begin
        fail($sformatf("GAP_COUNT reads %0d after a write", data[15:0]));
        return;
      end
      gap_visible = 1'b1;
    end else if (case_errors != 0) begin
      return;
    end
    $display("case c GAP_COUNT read: GAP_COUNT reached %0d with capture on, %s", count,
             gap_visible ? "and a write clears it" : "so a clearing write cannot be seen by a read");

    start_channel(ok);
    if (!ok) begin
      fail("channel 0 not active after its start");
      return;
    end
    checked_write(CH_CMD, 32'h0, "stop of channel 0", ok);
    if (!ok) begin
      return;
    end
    repeat (QUIET_CYCLES) @(posedge axi_edge);
    checked_read(CH_ACTIVE, "CH_ACTIVE read after the stop", data, ok);
    if (!ok) begin
      return;
    end
    if (data[0]) begin
      fail($sformatf("CH_ACTIVE reads 0x%08h %0d axi_clk cycles after a stop of channel 0", data, QUIET_CYCLES));
      return;
    end
    done = 1'b1;
  endtask

  task automatic axi_reset_case(input int offset_ps, input int index, input bit gap_variant);
    bit ok;
    bit found;
    int waited;
    int taken;
    logic [15:0] count;
    logic [15:0] target;
    logic [31:0] data;
    logic [31:0] old_value;
    realtime ready_ns;

    target = gap_variant ? GAP_COUNT : CH_CMD;
    old_value = 32'h5000 + index;
    count = '0;

    // the register under test in a state that a stale write changes
    if (gap_variant) begin
      checked_read(GAP_COUNT, "GAP_COUNT read before the case", data, ok);
      if (!ok) begin
        return;
      end
      count = data[15:0];
      if (count == 0 && gap_visible) begin
        raise_gap_count(count, ok);
        if (!ok) begin
          fail("GAP_COUNT stays 0 with capture on");
          return;
        end
      end
    end else begin
      start_channel(ok);
      if (!ok) begin
        fail("channel 0 not active after its start");
        return;
      end
    end
    checked_write(KC1, old_value, "KC1 write before the case", ok);
    if (!ok) begin
      return;
    end

    // the read whose address stays in the slave's payload
    checked_read(target, gap_variant ? "GAP_COUNT read" : "CH_CMD read", data, ok);
    if (!ok) begin
      return;
    end
    if (gap_variant && data[15:0] !== count) begin
      fail($sformatf("GAP_COUNT reads %0d, %0d just before", data[15:0], count));
      return;
    end
    if (!gap_variant && data !== '0) begin
      fail($sformatf("CH_CMD reads 0x%08h", data));
      return;
    end

    // the KC1 write, with the readies raised at one edge and the reset falling before the next
    @(posedge axi_edge);
    master_drive();
    expect_write = 1'b1;
    expect_address = KC1;
    expect_data = KC1_WRITE;
    expect_strobe = 4'hF;
    expect_taken = 0;
    expect_valid = 1'b1;
    present_write(KC1, KC1_WRITE);
    found = 1'b0;
    waited = 0;
    while (!found && waited < ACCEPT_LIMIT) begin
      @(posedge axi_edge);
      ready_ns = $realtime;
      waited++;
      #(READY_SETTLE * 1ns);
      found = s_axi_awready && s_axi_wready;
    end
    if (!found) begin
      fail("KC1 write never saw the readies");
      return;
    end
    handshake_ns = ready_ns + AXI_PERIOD;
    #(handshake_ns - offset_ps / 1000.0 - $realtime);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    reset_fall_ns = $realtime;
    axi_window = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_edge);
    master_drive();
    axi_rst_n = 1'b1;
    reset_rise_ns = $realtime;
    repeat (QUIET_CYCLES) @(posedge axi_edge);
    axi_window = 1'b0;
    expect_valid = 1'b0;
    taken = expect_taken;

    // the reset ends whatever the master had outstanding
    writes_accepted = writes_answered;
    reads_accepted = reads_answered;

    checked_read(KC1, "KC1 read after the reset", data, ok);
    if (!ok) begin
      return;
    end
    if (data[15:0] === old_value[15:0]) begin
      case_outcome = taken == 0 ? "KC1 write dropped" : "KC1 write taken and dropped";
    end else if (data[15:0] === KC1_WRITE[15:0]) begin
      case_outcome = "KC1 write performed";
      if (taken != 1) begin
        fail($sformatf("KC1 written with the write taken %0d times", taken));
      end
    end else begin
      fail($sformatf("KC1 reads 0x%04h, neither its old value 0x%04h nor the written 0x%04h", data[15:0],
                     old_value[15:0], KC1_WRITE[15:0]));
    end
    if (gap_variant) begin
      checked_read(GAP_COUNT, "GAP_COUNT read after the reset", data, ok);
      if (ok && data[15:0] !== count) begin
        fail($sformatf("GAP_COUNT reads %0d after the reset and %0d before it", data[15:0], count));
      end
    end else begin
      checked_read(CH_ACTIVE, "CH_ACTIVE read after the reset", data, ok);
      if (ok && !data[0]) begin
        fail($sformatf("CH_ACTIVE reads 0x%08h after the reset, so channel 0 was stopped", data));
      end
    end
  endtask

  // sweep

  int failed[4];
  int first_failed[4];
  string first_seen[4];
  int failed_at[4][$];
  string case_name[4] = '{"a held write", "b idle write", "c GAP_COUNT read", "c CH_CMD read"};

  task automatic run_case(input int which, input int offset_ps, input int index);
    case_errors = 0;
    case_first = "";
    case_outcome = "";
    writes_accepted = 0;
    writes_answered = 0;
    reads_accepted = 0;
    reads_answered = 0;
    if (which == 0) begin
      held_write_case(offset_ps, index);
    end else if (which == 1) begin
      idle_write_case(offset_ps, index);
    end else begin
      take_check = 1'b1;
      axi_reset_case(offset_ps, index, which == 2);
      take_check = 1'b0;
      axi_window = 1'b0;
      expect_valid = 1'b0;
    end
    if (writes_answered != writes_accepted || reads_answered != reads_accepted) begin
      fail($sformatf("%0d writes accepted and %0d answered, %0d reads accepted and %0d answered",
                     writes_accepted, writes_answered, reads_accepted, reads_answered));
    end
    if (case_errors == 0) begin
      $display("offset %5.3f ns case %s: pass%s", offset_ps / 1000.0, case_name[which],
               case_outcome == "" ? "" : {" (", case_outcome, ")"});
    end else begin
      $display("offset %5.3f ns case %s: FAIL (%s)%s", offset_ps / 1000.0, case_name[which], case_first,
               case_outcome == "" ? "" : {" (", case_outcome, ")"});
      if (failed[which] == 0) begin
        first_failed[which] = offset_ps;
        first_seen[which] = case_first;
      end
      failed[which]++;
      failed_at[which].push_back(offset_ps);
      // both resets put the port back to idle for the next offset
      monitor_on = 1'b0;
      reset_both();
      monitor_on = 1'b1;
    end
  endtask

  // failing offsets as runs of adjacent steps
  function automatic string offset_runs(input int which, input int step_ps);
    string runs;
    int start_ps;
    int size;
    runs = "";
    size = failed_at[which].size();
    for (int i = 0; i < size; i++) begin
      if (i == 0 || failed_at[which][i] != failed_at[which][i - 1] + step_ps) begin
        start_ps = failed_at[which][i];
      end
      if (i == size - 1 || failed_at[which][i + 1] != failed_at[which][i] + step_ps) begin
        if (runs != "") begin
          runs = {runs, ", "};
        end
        if (start_ps == failed_at[which][i]) begin
          runs = {runs, $sformatf("%5.3f", start_ps / 1000.0)};
        end else begin
          runs = {runs, $sformatf("%5.3f to %5.3f", start_ps / 1000.0, failed_at[which][i] / 1000.0)};
        end
      end
    end
    return runs;
  endfunction

  initial begin
    int offsets;
    int axi_offsets;
    int index;
    bit ran[4];
    bit ready;

    failed = '{0, 0, 0, 0};
    first_failed = '{0, 0, 0, 0};
    first_seen = '{"", "", "", ""};
    ran = '{1'b0, 1'b0, 1'b0, 1'b0};
    foreach (cases[i]) begin
      if (cases[i] == "a") begin
        ran[0] = 1'b1;
      end
      if (cases[i] == "b") begin
        ran[1] = 1'b1;
      end
      if (cases[i] == "c") begin
        ran[2] = 1'b1;
        ran[3] = 1'b1;
      end
    end
    if (step_ps <= 0 || last_ps < first_ps) begin
      $fatal(1, "sweep %0d to %0d ps in steps of %0d is empty", first_ps, last_ps, step_ps);
    end
    if (axi_step_ps <= 0 || axi_last_ps < axi_first_ps || axi_first_ps < 0) begin
      $fatal(1, "axi_rst_n sweep %0d to %0d ps in steps of %0d is empty", axi_first_ps, axi_last_ps, axi_step_ps);
    end
    if (axi_last_ps > (AXI_PERIOD - READY_SETTLE - 1.0) * 1000) begin
      $fatal(1, "axi_rst_n offsets end at %0d ps, after the readies are looked at", axi_last_ps);
    end
    offsets = (last_ps - first_ps) / step_ps + 1;
    axi_offsets = (axi_last_ps - axi_first_ps) / axi_step_ps + 1;
    if (ran[0] || ran[1]) begin
      $display("sweep of rst_n from %0d to %0d ps before an axi_clk edge, %0d offsets, cases %s, sdf %s",
               first_ps, last_ps, offsets, cases, sdf_file == "" ? "none" : sdf_file);
    end
    if (ran[2]) begin
      $display("sweep of axi_rst_n from %0d to %0d ps before a write's handshake edge as the registers see it, %0d %s",
               axi_first_ps, axi_last_ps, axi_offsets, {"offsets, sdf ", sdf_file == "" ? "none" : sdf_file});
    end

    reset_both();
    monitor_on = 1'b1;
    case_errors = 0;
    check_register(KC1, 32'h0123, "KC1");
    if (case_errors != 0) begin
      $display("RESET SWEEP BROKEN: the first access after reset failed (%s)", case_first);
      $fatal(1, "no sweep");
    end

    index = 0;
    for (int offset_ps = first_ps; offset_ps <= last_ps; offset_ps += step_ps) begin
      for (int which = 0; which < 2; which++) begin
        if (ran[which]) begin
          run_case(which, offset_ps, index);
        end
      end
      index++;
    end

    if (ran[2]) begin
      case_errors = 0;
      take_check = 1'b1;
      axi_case_checks(ready);
      take_check = 1'b0;
      if (!ready) begin
        $display("RESET SWEEP BROKEN: a stale write to the registers of case c would not be seen (%s)", case_first);
        $fatal(1, "no sweep");
      end
      index = 0;
      for (int offset_ps = axi_first_ps; offset_ps <= axi_last_ps; offset_ps += axi_step_ps) begin
        run_case(2, offset_ps, index);
        run_case(3, offset_ps, index);
        index++;
      end
    end

    for (int which = 0; which < 4; which++) begin
      if (!ran[which]) begin
        continue;
      end
      if (failed[which] == 0) begin
        $display("SWEEP case %s: %0d offsets, none failed", case_name[which], which < 2 ? offsets : axi_offsets);
      end else begin
        $display("SWEEP case %s: %0d offsets, %0d failed, the first at %5.3f ns: %s", case_name[which],
                 which < 2 ? offsets : axi_offsets, failed[which], first_failed[which] / 1000.0, first_seen[which]);
        $display("SWEEP case %s: failed at %s ns", case_name[which],
                 offset_runs(which, which < 2 ? step_ps : axi_step_ps));
      end
    end
    if (failed[0] + failed[1] + failed[2] + failed[3] == 0) begin
      $display("RESET SWEEP PASS");
    end else begin
      $display("RESET SWEEP FAIL");
    end
    $finish;
  end

endmodule
