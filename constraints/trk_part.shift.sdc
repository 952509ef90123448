# shift mode bypasses the reset synchronizer and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

create_clock -name clk -period 50.0 [get_ports clk]

source [file join [file dirname [info script]] trk_part.sdc]
