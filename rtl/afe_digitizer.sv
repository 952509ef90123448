// pins of the digitizer hard macro, which has no logic view
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module afe_digitizer (
  input  logic       rf_in_p,
  input  logic       rf_in_n,
  input  logic       adc_en,
  output logic       adc_clk,
  output logic [3:0] adc_data
);

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
