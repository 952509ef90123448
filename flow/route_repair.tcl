source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
load_scenes
read_parasitics [file rootname $::env(INPUT_DB)].spef
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).routed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$::env(STAGE).routed_limits.rpt

# output budgets as flat timing counts them, on a level that asks for it
# Flat timing across both levels counts an output's budget from the mean clock arrival over the registers of both
# levels, which lies before the top's own mean because the partitions' registers sit earlier on the tree. The
# repairs take that offset off each output's budget, so that the ports keep the setup margin there too.
if {$::env(FLAT_OUTPUT_OFFSET) ne ""} {
  foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    set reference [at_mean_arrival clk]
    foreach {ports budget} $::env(FLAT_OUTPUT_BUDGETS) {
      set_output_delay {*}$reference -add_delay -max [expr {$budget + $::env(FLAT_OUTPUT_OFFSET)}] [get_ports $ports]
    }
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
}

# repairs on extracted wires
# Long nets on the upper layers read up to 1.7 times the capacitance of their estimates once extracted, so what
# the estimates missed is mended here, and only the nets that the repairs touch are routed again.
global_route -start_incremental

# drive of the reset wires along the strip
# The partitions' timing views credit their own clock latency to the reset pin, so the repairs see
# about 1.2 ns more slack on these wires than flat timing across both levels, which missed their bound by
# 0.011 ns at the far partition. Each buffer and inverter from the port to the blocks' pins is given a
# drive of 8 instead.
foreach port $::env(RESET_WIRE_PORTS) {
  set nets [list [get_nets -of_objects [get_ports $port]]]
  set resized 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
        continue
      }
      if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [get_name $master] -> family drive] && $drive < 8} {
        replace_cell [get_full_name $cell] ${family}_8
        incr resized
      }
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  puts "$port: $resized buffers and inverters of its wires given a drive of 8"
}

repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt -verbose 1
check_routing
save_stage

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef

# further rounds where a net is still over its slew or load limit once routed
# A buffer that repair puts in a gap beside a memory can be routed round it, so that its own net comes out
# long again. A level may ask for another round, which splits such a net once more.
for {set round 2} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  read_parasitics $::env(RESULTS_DIR)/$::env(STAGE).spef
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "round $round: $violators slew and load limits missed on extracted wires"
  if {!$violators} {
    break
  }
  global_route -start_incremental
  repair_design_all_nets
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt -verbose 1
  check_routing
  save_stage
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
}
