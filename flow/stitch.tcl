source [file dirname [info script]]/common.tcl
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins {}
foreach pair $::env(SCAN_CELL_MAP) {
  lappend twins [lindex [split $pair :] 1]
}

# a flop clocked through an odd number of inverters takes the falling edge
proc falling_edge {inst} {
  set inverted 0
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_lib_cells */[[[$driver getInst] getMaster] getName]]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer] && ![get_property $cell is_clock_gate]} {
      break
    }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $inverted
}

# flops in columns, each column walked down and the next one up
proc serpentine {flops westward} {
  set column_width 20.0
  set columns [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int(floor($x / $column_width))}] $flop
  }
  set order [lsort -integer [dict keys $columns]]
  if {$westward} {
    set order [lreverse $order]
  }
  set walk {}
  set downward 1
  foreach column $order {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {$downward} {
      set sorted [lreverse $sorted]
    }
    lappend walk {*}$sorted
    set downward [expr {!$downward}]
  }
  return $walk
}

set heads {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[falling_edge $inst]} {
    lappend heads $flop
  } else {
    lappend flops $flop
  }
}

# each chain takes a band across the partition, north band first
# it leaves westward along the band's upper half and comes back eastward along the lower half,
# so that both ends lie near the ports at the north-east
set chain_count $::env(SCAN_CHAINS)
set total [expr {[llength $heads] + [llength $flops]}]
set flops [lsort -real -decreasing -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == 0} {
    set size [expr {$size - [llength $heads]}]
  }
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $band] / 2}]
  set walk [serpentine [lrange $band 0 [expr {$half - 1}]] 1]
  lappend walk {*}[serpentine [lrange $band $half end] 0]
  if {$chain == 0} {
    set walk [concat [serpentine $heads 1] $walk]
  }

  # the last flop must not be a synchronizer's first stage, which would end the chain inside a crossing
  set last [expr {[llength $walk] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $::env(SCAN_CHAIN_END_EXCLUDE) [[lindex $walk $index 0] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set walk [concat [lrange $walk 0 [expr {$index - 1}]] [lrange $walk [expr {$index + 1}] end] [list [lindex $walk $index]]]
  }
  lappend chains $walk
}

# wiring: scan_in[k], then each flop's Q into the next one's scan data pin, then scan_out[k]
set new_nets 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm $::env(SCAN_DATA_PIN)] connect $source
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[incr new_nets]"]
    }
    set source [$output getNet]
  }

  # the output port leaves its tie cell for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set loads [$tied getITerms]
  set tie [[lindex $loads 0] getInst]
  set tie_inputs [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength $tie_inputs] != 0} {
    error "scan_out\[$chain\] is driven by more than its own tie cell"
  }
  $port connect $source
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied
  puts "chain $chain: [llength [lindex $chains $chain]] flops, [llength $heads] on the falling edge at the head of chain 0"
}

# every scan data pin is now driven, and every endpoint is timed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins && [[$inst findITerm $::env(SCAN_DATA_PIN)] getNet] eq "NULL"} {
    error "scan data pin of [$inst getName] is open"
  }
}
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "unconstrained endpoints"
}

# buffers for the chains, the scan enable and other long nets, then legal places,
# so that halos, rows and sign-off's early checks judge the cells where they will stay
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/$::env(STAGE).endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/$::env(STAGE).paths.rpt

report_floorplan_figures
save_stage
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
