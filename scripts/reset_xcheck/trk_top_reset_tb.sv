module trk_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_check_pkg::*;

  localparam realtime CORE_PERIOD_NS = 7.3;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_TIMEOUT_CYCLES = 400;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic [63:0] meas_data;
  logic        meas_valid;
  logic        meas_ready = 1'b1;
  logic        epoch_in = 1'b0;
  logic        irq;
  logic [31:0] fwd_data;
  logic        fwd_valid;
  logic [7:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;
  realtime     released;

  trk_top dut (
    .rf_in_p(1'b0),
    .rf_in_n(1'b0),
    .*
  );

  // clocks run from the start, and axi_clk rises with every other rising edge of clk
  // both are set in one step so that neither domain sees the other's registers move first
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // control outputs, once a cycle after release
  always @(negedge clk) begin
    expect_known("irq", 64'(irq));
    expect_known("meas_valid", 64'(meas_valid));
    expect_known("fwd_valid", 64'(fwd_valid));
    expect_known("s_axi_awready", 64'(s_axi_awready));
    expect_known("s_axi_wready", 64'(s_axi_wready));
    expect_known("s_axi_arready", 64'(s_axi_arready));
    expect_known("s_axi_bvalid", 64'(s_axi_bvalid));
    expect_known("s_axi_rvalid", 64'(s_axi_rvalid));
    expect_known("scan_out", 64'(scan_out), 8);
    if (s_axi_bvalid === 1'b1) begin
      expect_known("s_axi_bresp", 64'(s_axi_bresp), 2);
    end
    if (s_axi_rvalid === 1'b1) begin
      expect_known("s_axi_rresp", 64'(s_axi_rresp), 2);
    end
  end

  // one AXI read; the data is compared only where the register has a fixed value
  // handshake signals are sampled at the falling edge of axi_clk, half a cycle before the edge that moves them
  task automatic axi_read(input logic [15:0] address, input bit compare, input logic [31:0] expected);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < READ_TIMEOUT_CYCLES) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_TIMEOUT_CYCLES) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= READ_TIMEOUT_CYCLES) begin
      failures++;
      $display("%t read of %h got no response", $realtime, address);
      return;
    end
    expect_equal($sformatf("rresp of %h", address), 32'(s_axi_rresp), 32'd0);
    if (compare) begin
      expect_equal($sformatf("rdata of %h", address), s_axi_rdata, expected);
    end
    $display("%t read %h = %h", $realtime, address, s_axi_rdata);
    @(negedge axi_clk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // resets fall from unknown before the first clock edge, so that every asynchronous clear sees its edge
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    released = $realtime;
    $display("%t resets released after %0d cycles", $realtime, RESET_CYCLES);

    repeat (IDLE_CYCLES) @(posedge clk);

    // ID, CTRL, IRQ_STATUS and CHUNK_COUNT at their reset values, then a channel status word from the store
    axi_read(16'h0000, 1'b1, 32'h54524B01);
    axi_read(16'h0004, 1'b1, 32'h0);
    axi_read(16'h000C, 1'b1, 32'h0);
    axi_read(16'h0020, 1'b1, 32'h0);
    axi_read(16'h0104, 1'b0, 32'h0);
    axi_read(16'h0000, 1'b1, 32'h54524B01);

    repeat (20) @(posedge clk);
    if (failures == 0) begin
      $display("PASS reset trk_top: no control output unknown in the %0d cycles after release", int'(($realtime - released) / CORE_PERIOD_NS));
    end else begin
      $error("FAIL reset trk_top: %0d unknown or wrong values after release", failures);
    end
    $finish;
  end

endmodule
