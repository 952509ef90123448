# capture keeps the reset bypass of shift, with every clock gate under its functional enable
set_case_analysis 1 [get_ports test_mode]
# scan enable low, so that every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

create_clock -name clk -period 50.0 [get_ports clk]

source [file join [file dirname [info script]] trk_part.sdc]
