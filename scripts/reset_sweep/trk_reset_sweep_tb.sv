module trk_reset_sweep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [15:0] KC1 = 16'h0040;
  localparam logic [15:0] KC2 = 16'h0044;
  localparam logic [15:0] CH_CMD = 16'h0090;
  localparam logic [31:0] KC2_RESET = 32'd16;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam realtime AXI_PERIOD = 14.598;

  // reset length in clk cycles, above the 16 that the interface asks for
  localparam int RESET_CYCLES = 20;

  // bounds in axi_clk cycles
  localparam int ACCEPT_LIMIT = 64;
  localparam int RESPONSE_LIMIT = 64;
  localparam int QUIET_CYCLES = 24;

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
  string cases = "ab";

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

  // sweep

  int failed[2];
  int first_failed[2];
  string first_seen[2];
  string case_name[2] = '{"a held write", "b idle write"};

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
    end else begin
      idle_write_case(offset_ps, index);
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
      // both resets put the port back to idle for the next offset
      monitor_on = 1'b0;
      reset_both();
      monitor_on = 1'b1;
    end
  endtask

  initial begin
    int offsets;
    int index;
    bit ran[2];

    failed = '{0, 0};
    first_failed = '{0, 0};
    first_seen = '{"", ""};
    ran = '{1'b0, 1'b0};
    foreach (cases[i]) begin
      if (cases[i] == "a") begin
        ran[0] = 1'b1;
      end
      if (cases[i] == "b") begin
        ran[1] = 1'b1;
      end
    end
    if (step_ps <= 0 || last_ps < first_ps) begin
      $fatal(1, "sweep %0d to %0d ps in steps of %0d is empty", first_ps, last_ps, step_ps);
    end
    offsets = (last_ps - first_ps) / step_ps + 1;
    $display("sweep of rst_n from %0d to %0d ps before an axi_clk edge, %0d offsets, cases %s, sdf %s",
             first_ps, last_ps, offsets, cases, sdf_file == "" ? "none" : sdf_file);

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

    for (int which = 0; which < 2; which++) begin
      if (!ran[which]) begin
        continue;
      end
      if (failed[which] == 0) begin
        $display("SWEEP case %s: %0d offsets, none failed", case_name[which], offsets);
      end else begin
        $display("SWEEP case %s: %0d offsets, %0d failed, the first at %5.3f ns: %s", case_name[which], offsets,
                 failed[which], first_failed[which] / 1000.0, first_seen[which]);
      end
    end
    if (failed[0] + failed[1] == 0) begin
      $display("RESET SWEEP PASS");
    end else begin
      $display("RESET SWEEP FAIL");
    end
    $finish;
  end

endmodule
