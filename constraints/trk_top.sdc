# clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# variation and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# The digitizer's views give one data window for every corner, so the timer takes them for a typical view
# alone, and its arcs get 10% each way. The window of 2.0 to 6.5 ns then reads as 1.8 to 7.15 ns.
set_timing_derate -early 0.90 -cell_delay [get_cells u_afe]
set_timing_derate -late 1.10 -cell_delay [get_cells u_afe]

# drive and load
# rf_in_p and rf_in_n run straight to the digitizer's analog inputs and take no digital driver.
set analog_inputs [get_ports {rf_in_p rf_in_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] $analog_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# measurement stream to the navigation DMA
set_input_delay {*}$core -max 3.3 [get_ports meas_ready]
set_input_delay {*}$core -min 0.0 [get_ports meas_ready]
set_output_delay {*}$core -max 3.3 [get_ports {meas_data[*] meas_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {meas_data[*] meas_valid}]

# epoch strobe from the chip timebase
set_input_delay {*}$core -max 3.7 [get_ports epoch_in]
set_input_delay {*}$core -min 0.0 [get_ports epoch_in]

# forwarded samples to the acquisition engine
set_output_delay {*}$core -max 2.9 [get_ports {fwd_data[*] fwd_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {fwd_data[*] fwd_valid}]

# interrupt
# irq is a registered level that the application processor's interrupt controller synchronizes. It takes
# the 3.3 ns of the measurement stream, which leaves its own register and port buffer 3.78 ns.
set_output_delay {*}$core -max 3.3 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# scan
# The tester shifts through the east edge at 20 MHz. Scan ports take 40% of the period in either mode, the
# same share as the partition's scan ports.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# AXI4-Lite slave, on axi_clk or, in shift, on clk
set axi [at_mean_arrival $axi_clock]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 6.6 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 6.6 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# resets
# Both resets are asynchronous, and each is synchronized in every clock domain that it reaches, the
# partitions' included. Only their wires are bounded, to one period of the mode's clk, and their release is
# not timed against a clock. In shift and capture the synchronizers are bypassed, and the tester holds both
# resets inactive while it shifts or captures, so the bound there is the test clock's period.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $reset_ports
# removal of a raw reset is left to its synchronizer, as above
set_false_path -hold -from $reset_ports

# The partitions' timing views turn the recovery check at their reset synchronizer into a setup check of
# rst_n against clk, and the timer counts a setup check whose data has no clock as unconstrained. rst_n
# therefore starts on clk at the port. The bound above still replaces the setup check's own, so each
# partition's reset pin is held to the wire along the strip plus its own recovery time.
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
