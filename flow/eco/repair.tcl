source [file dirname [info script]]/../scenes.tcl
set ::clock_tree_built 1
load_scenes
set block [ord::get_db_block]
source [file dirname [info script]]/lists.tcl
source [file dirname [info script]]/steps.tcl
read_parasitics [file rootname $::env(INPUT_DB)].spef
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).routed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$::env(STAGE).routed_limits.rpt

# output budgets as flat timing counts them
# Flat timing across both levels counts an output's budget from the mean clock arrival over the registers of both
# levels, which lies up to 0.31 ns after the top's own mean because the partitions' registers sit deeper on the
# tree. The repair session adds that offset to each output's delay, so that the ports keep the setup margin there.
foreach mode $::env(TIMING_MODES) {
  set_mode $mode
  set reference [at_mean_arrival clk]
  foreach {ports budget} $::env(FLAT_OUTPUT_BUDGETS) {
    set_output_delay {*}$reference -add_delay -max [expr {$budget + $::env(FLAT_ARRIVAL_OFFSET)}] [get_ports $ports]
  }
}
set_mode [lindex $::env(TIMING_MODES) 0]
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).flat_budget_slack.rpt

# repairs on extracted wires, as the flow makes them after its route, with the start's own cells held, and only
# the nets that they touch are routed again
# The repair's own buffers have no extracted wires until they are routed, so the round is routed and extracted
# before the next one judges what is left.
set new_names [lmap entry [patch_list added] {lindex $entry 0}]
global_route -start_incremental
set repaired [repair_around $new_names]
legalize_only [concat $new_names $repaired] $::env(PATCH_CELL_PADDING)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE).congestion.rpt
route_and_extract
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).first_round_slack.rpt

# start cells on paths that still miss the setup margin may be resized as a last resort, and are listed
# Flops, clock gates and blocks stay held. Each round is routed and extracted before the next one, at most three.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set freed [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set free [dict create]
  foreach name [concat $new_names $repaired] {
    dict set free $name 1
  }
  set late [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(SETUP_SLACK_MARGIN)] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [dict exists $free [get_full_name $cell]]} {
        continue
      }
      # a port of the top stands for the top itself, which has no library cell
      set master [get_lib_cells -quiet -of_objects $cell]
      if {$master eq ""} {
        continue
      }
      if {![get_property $master is_sequential] && ![get_property $master is_clock_gate] && ![get_property $master is_memory]} {
        dict set late [get_full_name $cell] 1
        dict set freed [get_full_name $cell] 1
      }
    }
  }
  if {![dict size $late]} {
    break
  }
  global_route -start_incremental
  lappend repaired {*}[repair_around [concat $new_names $repaired [dict keys $late]]]
  set resized {}
  foreach name [dict keys $freed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $masters $name]} {
      lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
    }
  }
  legalize_only [concat $new_names $repaired [lmap entry $resized {lindex $entry 0}]] $::env(PATCH_CELL_PADDING)
  global_route -end_incremental
  route_and_extract
  puts "round $round: [dict size $late] start cells on late paths freed"
}
set resized {}
foreach name [dict keys $freed] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $masters $name]} {
    lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
  }
}
puts "[llength $repaired] buffers added by repair, [dict size $freed] start cells on paths short of the setup margin freed, [llength $resized] of them resized"

# antennas of the rerouted nets, with diodes and another route where the router left any
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(STAGE).antenna.rpt] != 0} {
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  global_route -end_incremental
  route_until_clean
}
check_routing

set lists [open $::env(RESULTS_DIR)/$::env(STAGE).lists w]
puts $lists [list repaired [lmap name $repaired {list $name [[[$block findInst $name] getMaster] getName]}]]
puts $lists [list resized $resized]
close $lists

save_stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
