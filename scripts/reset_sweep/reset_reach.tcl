set_thread_count $::env(NUM_CORES)

# libraries of the corner and the routed layout
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)

# The clear arcs carry the reset's assertion from the port through the synchronizer to the outputs of every
# register that it clears at once. Arrivals count from the port, which the master's inputs leave together with
# the reset, and with ideal clocks, so that a clock edge's own launch counts for no more than its clock-to-output.
set sta_preset_clear_arcs_enabled 1
create_clock -name axi_clk -period 14.598 [get_ports axi_clk]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_case_analysis 0 [get_ports test_mode]

# registers behind the slave's reset synchronizer
set synchronizer [get_pins $::env(REACH_SYNCHRONIZER)]
if {[llength $synchronizer] != 1} {
  puts "FAIL reset reach: $::env(REACH_SYNCHRONIZER) matches [llength $synchronizer] pins"
  exit 1
}
set outputs {}
foreach pin [get_fanout -from $synchronizer -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] == "RESET_B"} {
    lappend outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  }
}
if {[llength $outputs] < $::env(REACH_MINIMUM)} {
  puts "FAIL reset reach: [llength $outputs] registers cleared at once by axi_rst_n, expected $::env(REACH_MINIMUM)"
  exit 1
}

set worst 0.0
set worst_pin ""
foreach pin $outputs {
  set arrival [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival]} {
    puts "FAIL reset reach: no falling arrival at [get_full_name $pin]"
    exit 1
  }
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
}

set limit $::env(REACH_LIMIT_NS)
if {$worst < $limit} {
  puts [format "PASS reset reach: axi_rst_n clears %d registers at once, the last %.3f ns after the port (%s), limit %.3f ns" \
    [llength $outputs] $worst $worst_pin $limit]
} else {
  puts [format "FAIL reset reach: axi_rst_n clears %s %.3f ns after the port, limit %.3f ns" $worst_pin $worst $limit]
  exit 1
}
