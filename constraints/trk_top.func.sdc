# functional mode selects the functional clocks and keeps the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan enable low, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]

# core and register clocks
# axi_clk comes from the same divider as clk outside the block, so it is a clock of twice the period whose
# rising edges fall on every other rising edge of clk, and the two are timed together.
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name axi_clk -period 14.598 -waveform {0 7.299} [get_ports axi_clk]

# sample clock
# The digitizer drives adc_clk from its own oscillator, so the clock starts at its pin. The digitizer's
# views carry the window of adc_data after each edge, so its pins take no port delay here.
create_clock -name smp_clk -period 24.437 [get_pins u_afe/adc_clk]

set axi_clock axi_clk
source [file join [file dirname [info script]] trk_top.sdc]

# sample clock crossings
# The chunk counts cross in Gray code and the enables and capture status as levels, each through a two-flop
# synchronizer whose first stage is stage1_q. The sample side's synchronizers lie in u_capture. The bits of
# a count must arrive within one core period of each other, less than the time between two of its steps.
set first_stages [get_pins -hierarchical *stage1_q*/D]
set capture_first_stages [get_pins -hierarchical *u_capture*stage1_q*/D]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks smp_clk] -to $first_stages
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to $capture_first_stages
# a synchronizer's first stage samples a foreign clock, as above, so it has no hold check
set_false_path -hold -from [get_clocks smp_clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $capture_first_stages

# gap flags
# A chunk's gap flag is set before the chunk's first word is written and read only after the chunk has been
# published through the Gray pointer, so it crosses as held data and is bounded like the pointers.
set gap_flags [get_cells -hierarchical *gap_flags_q*]
set_max_delay 7.299 -ignore_clock_latency -from $gap_flags -to [get_clocks clk]
# held data is read only once it has settled, as above, so it has no hold check
set_false_path -hold -from $gap_flags -to [get_clocks clk]

# scan hops
# With scan_en low no flop reads its scan input, but where a chain passes between the sample clock and
# another clock the hop is still a path between unrelated clocks. It is bounded like the crossings above,
# and timed in full in shift mode, where every register is on clk. A hop ends at a scan flop, which appears
# after the floorplan, at a partition's scan input or at a scan output.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data]} {
  set scan_hops [concat $scan_data [get_pins {u_part*/scan_in[*]}] [get_ports {scan_out[*]}]]
  # hops out of the sample clock's registers
  set_max_delay 7.299 -ignore_clock_latency -from [get_clocks smp_clk] -to $scan_hops
  # hops into the sample clock's registers
  set_max_delay 7.299 -ignore_clock_latency -through $scan_data -to [get_clocks smp_clk]
  # hold of every hop is checked in shift mode
  set_false_path -hold -from [get_clocks smp_clk] -to $scan_hops
  # hold of every hop is checked in shift mode
  set_false_path -hold -through $scan_data -to [get_clocks smp_clk]
}
