// stand-in for the digitizer, whose clock the shift mode replaces
module afe_digitizer (
  input  wire rf_in_p,
  input  wire rf_in_n,
  input  wire adc_en,
  output wire adc_clk,
  output wire [3:0] adc_data
);

  assign adc_clk = 1'b0;
  assign adc_data = 4'h0;

endmodule
