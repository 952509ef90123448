# functional mode holds the test inputs low
set_case_analysis 0 [get_ports test_mode]
# scan enable low, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]

create_clock -name clk -period 7.299 [get_ports clk]

source [file join [file dirname [info script]] trk_part.sdc]
