# clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# variation and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The partition's timing views are written with writing_views set, and so without a driver on clk. At the
# top the clock tree drives that pin, and a driver here would be counted a second time in every arc.
if {![info exists writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# band links
# Every link to the top's band is registered at both ends, so both halves share one period of 7.299 ns,
# 7.08 ns after the setup uncertainty. The top's half is a band register (0.3 to 0.6 ns from clock to
# output at the slow corner), one repeater and the wire from the band down to the east column's north face,
# about 1.5 ns. It gets 2.9 ns (40% of the period), which also covers the 0.3 ns by which the top's port
# registers may stand off the mean clock arrival. The partition keeps the other 4.18 ns for its port
# buffer, its wire and the register's setup, or for the dump queue's pop logic behind dump_ready. That
# ready is registered in the band stage, so it counts like the broadcast and update inputs. Hold is taken
# from the clock edge itself (0 ns).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set band_inputs [get_ports {bcast_* upd_* dump_ready}]
set band_outputs [get_ports {dump_data[*] dump_valid}]
set_input_delay {*}$core -max 2.9 $band_inputs
set_input_delay {*}$core -min 0.0 $band_inputs
set_output_delay {*}$core -max 2.9 $band_outputs
set_output_delay {*}$core -min 0.0 $band_outputs

# scan
# The chains run from the top's registers through the partition and back, as the band links do, so the
# scan ports take the same 40% of the period in either mode.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# reset
# rst_n is asynchronous and the partition synchronizes it again, so only its wire is bounded, to one
# functional period, and its release is not timed against clk. In shift and capture the synchronizer is
# bypassed, and the tester holds rst_n inactive while it shifts or captures.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
# removal of the raw reset is left to the synchronizer, as above
set_false_path -hold -from [get_ports rst_n]
