# shift mode puts every register on clk, bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

create_clock -name clk -period 50.0 [get_ports clk]
# the sample registers shift on clk and nothing reads the digitizer, so its clock is held
set_case_analysis 0 [get_pins u_afe/adc_clk]

set axi_clock clk
source [file join [file dirname [info script]] trk_top.sdc]
