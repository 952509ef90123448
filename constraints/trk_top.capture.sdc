# capture puts every register on clk and bypasses the reset synchronizers, as shift does, but keeps the
# functional logic between the flops
set_case_analysis 1 [get_ports test_mode]
# scan enable low, so that every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# The test clock muxes join the sample and register domains on clk, so the paths that func bounds as
# crossings, the synchronizers' first stages included, are timed here for setup and hold in full.
create_clock -name clk -period 50.0 [get_ports clk]
# The tester has no control of the digitizer, so its clock is held as in shift and its data is not timed.
set_case_analysis 0 [get_pins u_afe/adc_clk]

set axi_clock clk
source [file join [file dirname [info script]] trk_top.sdc]
