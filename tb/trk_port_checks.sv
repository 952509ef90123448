module trk_port_checks (
  input logic clk,
  input logic axi_clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic active,
  input logic [15:0] s_axi_awaddr,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [15:0] s_axi_araddr,
  input logic s_axi_arvalid,
  input logic s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,
  input logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic [63:0] meas_data,
  input logic meas_valid,
  input logic meas_ready,
  input logic [31:0] fwd_data,
  input logic fwd_valid,
  input logic irq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BURST_IDLE = (trk_pkg::SAMPLES_PER_CYCLE == 4) ? 0 : 1;

  int unsigned write_addresses;
  int unsigned write_data;
  int unsigned write_responses;
  int unsigned read_addresses;
  int unsigned read_responses;
  int unsigned core_reset_cycles;
  int burst_beats;
  int burst_idle;

  // slave responses held until taken
  b_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n || !active)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("write response changed before it was taken");
  r_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n || !active)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("read response changed before it was taken");

  // master requests held until accepted
  aw_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n || !active)
    s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid && $stable(s_axi_awaddr))
    else $error("write address dropped before it was accepted");
  w_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n || !active)
    s_axi_wvalid && !s_axi_wready |=> s_axi_wvalid && $stable(s_axi_wdata) && $stable(s_axi_wstrb))
    else $error("write data dropped before it was accepted");
  ar_hold: assert property (@(posedge axi_clk) disable iff (!axi_rst_n || !active)
    s_axi_arvalid && !s_axi_arready |=> s_axi_arvalid && $stable(s_axi_araddr))
    else $error("read address dropped before it was accepted");

  // outstanding transactions
  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_addresses <= 0;
      write_data <= 0;
      write_responses <= 0;
      read_addresses <= 0;
      read_responses <= 0;
    end else begin
      if (active) begin
        assert (!s_axi_bvalid || (write_addresses > write_responses && write_data > write_responses))
          else $error("write response without an open write");
        assert (!s_axi_rvalid || read_addresses > read_responses)
          else $error("read response without an open read");
      end
      write_addresses <= write_addresses + (s_axi_awvalid && s_axi_awready);
      write_data <= write_data + (s_axi_wvalid && s_axi_wready);
      write_responses <= write_responses + (s_axi_bvalid && s_axi_bready);
      read_addresses <= read_addresses + (s_axi_arvalid && s_axi_arready);
      read_responses <= read_responses + (s_axi_rvalid && s_axi_rready);
    end
  end

  // no AXI transfer accepted while either side is in reset
  always @(posedge axi_clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    if (active && !axi_rst_n) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
        else $error("AXI ready high while axi_rst_n is asserted");
    end
    // the slave sees the core reset through its own synchronizer
    if (active && core_reset_cycles >= 4) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready)
        else $error("AXI ready high during a core reset");
    end
  end

  // stream held until taken
  meas_hold: assert property (@(posedge clk) disable iff (!rst_n || !active)
    meas_valid && !meas_ready |=> meas_valid && $stable(meas_data))
    else $error("measurement beat changed before it was taken");

  // core outputs quiet in reset
  always @(posedge clk) begin
    if (active && !rst_n) begin
      assert (!meas_valid && !fwd_valid && !irq)
        else $error("meas_valid, fwd_valid or irq high during a core reset");
    end
  end

  // known controls outside reset
  always @(posedge clk) begin
    if (active && rst_n && axi_rst_n) begin
      assert (!$isunknown({meas_valid, fwd_valid, irq}))
        else $error("unknown core output control");
      assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        else $error("unknown AXI output control");
    end
  end

  // forwarded chunks go out as bursts of exactly 64 words
  always @(posedge clk) begin
    if (!rst_n) begin
      burst_beats <= 0;
      burst_idle <= 0;
    end else if (fwd_valid) begin
      assert (burst_beats < 64)
        else $error("forwarded burst longer than 64 words");
      burst_beats <= burst_beats + 1;
      burst_idle <= 0;
    end else if (burst_beats != 0) begin
      if (burst_idle >= BURST_IDLE) begin
        assert (burst_beats == 64)
          else $error("forwarded burst of %0d words", burst_beats);
        burst_beats <= 0;
        burst_idle <= 0;
      end else begin
        burst_idle <= burst_idle + 1;
      end
    end
  end

endmodule
