source [file dirname [info script]]/../scenes.tcl
set ::clock_tree_built 1
load_scenes
source [file dirname [info script]]/../eco/steps.tcl
set block [ord::get_db_block]

foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# scan data pins onto the nets that the plan names, each checked against the net that it leaves
set file [open $::env(SCAN_PLAN)]
set plan [split [string trim [read $file]] \n]
close $file
set touched {}
foreach line $plan {
  lassign $line chain name pin old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "$name/$pin is on [[$iterm getNet] getName], where the plan has $old_name"
  }
  set new_net [$block findNet $new_name]
  if {$new_net eq "NULL"} {
    error "no net $new_name"
  }
  $iterm disconnect
  $iterm connect $new_net
  lappend touched $old_name $new_name
  puts "chain $chain: $name/$pin from $old_name to $new_name"
}
set touched [lsort -unique $touched]
puts "[llength $plan] scan data pins moved, [llength $touched] nets changed"

# the changed nets lose their wires, so that the router draws them again from their new pins
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE).congestion.rpt
route_until_clean
check_routing

set lists [open $::env(RESULTS_DIR)/$::env(STAGE).lists w]
puts $lists [list nets $touched]
close $lists

save_stage
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/$::env(STAGE).v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
read_parasitics $::env(RESULTS_DIR)/$::env(STAGE).spef
report_scenes
