module afe_capture (
  input  rf_in_p,
  input  rf_in_n,
  input  adc_en,
  input  rst_n,
  output sample_i,
  output sample_q
);

  wire adc_clk;
  wire adc_clk_n;
  wire [3:0] adc_data;

  afe_digitizer u_afe (
    .rf_in_p(rf_in_p),
    .rf_in_n(rf_in_n),
    .adc_en(adc_en),
    .adc_clk(adc_clk),
    .adc_data(adc_data)
  );

  sg13g2_inv_1 u_clock_inverter (
    .A(adc_clk),
    .Y(adc_clk_n)
  );

  sg13g2_dfrbp_1 u_capture_i (
    .CLK(adc_clk_n),
    .D(adc_data[0]),
    .RESET_B(rst_n),
    .Q(sample_i),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_capture_q (
    .CLK(adc_clk),
    .D(adc_data[1]),
    .RESET_B(rst_n),
    .Q(sample_q),
    .Q_N()
  );

endmodule
