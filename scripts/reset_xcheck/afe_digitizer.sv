// digitizer stand-in
module afe_digitizer (
  input  wire rf_in_p,
  input  wire rf_in_n,
  input  wire adc_en,
  output logic adc_clk,
  output logic [3:0] adc_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import reset_check_pkg::*;

  // 40.92 MHz
  localparam realtime HALF_PERIOD_NS = 12.219;

  initial begin
    adc_clk = 1'b0;
    adc_data = 4'h0;
    forever begin
      #(HALF_PERIOD_NS);
      adc_clk = ~adc_clk;
    end
  end

  // the real digitizer samples its enable on the rising edge
  always @(posedge adc_clk) begin
    expect_known("adc_en", 64'(adc_en));
  end

endmodule
