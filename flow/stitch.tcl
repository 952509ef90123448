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

# out westward along the upper half, back eastward along the lower half
proc out_and_back {flops} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set walk [serpentine [lrange $flops 0 [expr {$half - 1}]] 1]
  lappend walk {*}[serpentine [lrange $flops $half end] 0]
  return $walk
}

# the clocks that reach an instance's clock pins in the constraints read, as one key
proc clock_key {name} {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
  }
  return [join [lsort -unique $clocks] +]
}

# A slice's flops by clock, each clock's flops walked out and back as one run: the run of the chain's
# entering clock first, the run of its last flop's clock last, so that a chain changes clock only where it
# must. A hop between clocks is timed in the functional mode between the two clocks' trees, which are built
# apart, where a hop within one clock sees one tree.
proc grouped_walk {flops first last} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_key [[lindex $flop 0] getName]] $flop
  }
  set order [lsort [dict keys $groups]]
  set ordered {}
  if {$first in $order && $first ne $last} {
    lappend ordered $first
  }
  foreach key $order {
    if {$key ni [list $first $last]} {
      lappend ordered $key
    }
  }
  if {$last in $order} {
    lappend ordered $last
  }
  set walk {}
  foreach key $ordered {
    lappend walk {*}[out_and_back [dict get $groups $key]]
    puts "  [llength [dict get $groups $key]] flops on $key"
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

# the block output that drives a net, and the buffers that placement put between them
proc block_output {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $driver $buffers]
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {![get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer] || $loads != 1} {
      break
    }
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# where each chain's own flops begin
# Where a block's scan output drives scan_out[k], chain k runs through that block first, and its own
# flops go between that output and the port. Otherwise they follow scan_in[k].
set chain_count $::env(SCAN_CHAINS)
set through [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set found [block_output [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {[llength $found]} {
    dict set through $chain $found
  }
}
if {[dict size $through] ni [list 0 $chain_count]} {
  error "[dict size $through] of $chain_count scan outputs come from blocks"
}

set chains {}
if {[dict size $through] == 0} {
  # each chain takes a band across the block, north band first
  # it leaves westward along the band's upper half and comes back eastward along the lower half,
  # so that both ends lie near the ports at the north-east
  set total [expr {[llength $heads] + [llength $flops]}]
  set flops [lsort -real -decreasing -index 2 $flops]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
    if {$chain == 0} {
      set size [expr {$size - [llength $heads]}]
    }
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set walk [out_and_back $band]
    if {$chain == 0} {
      set walk [concat [serpentine $heads 1] $walk]
    }
    dict set chains $chain [list [[$block findBTerm "scan_in\[$chain\]"] getNet] [expr {$chain ? 0 : [llength $heads]}] $walk]
  }
} else {
  # each chain takes a slice of the strip, the westmost slice for the westmost block output
  # The slice is walked out westward and back eastward from the east end nearest that output, and the
  # falling-edge flops of a slice lead it, behind a lockup latch. Every chain then ends on one of the
  # eastmost flops, because the path into a scan output has only the port's budget in every mode, while
  # a hop between flops has the whole period.
  set total [expr {[llength $heads] + [llength $flops]}]
  set everything [lsort -real -index 1 [concat $heads $flops]]
  set tails {}
  for {set index [expr {[llength $everything] - 1}]} {[llength $tails] < $chain_count} {incr index -1} {
    set flop [lindex $everything $index]
    if {![string match $::env(SCAN_CHAIN_END_EXCLUDE) [[lindex $flop 0] getName]] && [lsearch -exact -index 0 $heads [lindex $flop 0]] < 0} {
      lappend tails $flop
      set everything [lreplace $everything $index $index]
    }
  }
  set tails [lsort -real -decreasing -index 2 $tails]

  set entries {}
  dict for {chain found} $through {
    set box [[lindex $found 0] getBBox]
    lappend entries [list $chain [lindex $found 0] [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set start 0
  set slice 0
  foreach entry [lsort -integer -index 2 $entries] {
    lassign $entry chain iterm
    set size [expr {($total * ($slice + 1)) / $chain_count - ($total * $slice) / $chain_count - 1}]
    set members [lrange $everything $start [expr {$start + $size - 1}]]
    incr start $size
    set leading {}
    set rest {}
    foreach flop $members {
      if {[lsearch -exact -index 0 $heads [lindex $flop 0]] >= 0} {
        lappend leading $flop
      } else {
        lappend rest $flop
      }
    }
    set tail [lindex $tails $slice]
    if {[info exists ::env(STITCH_CLOCK_GROUPS)] && $::env(STITCH_CLOCK_GROUPS) ne "" && $::env(STITCH_CLOCK_GROUPS)} {
      set walk [concat [grouped_walk $rest [clock_key [[$iterm getInst] getName]] [clock_key [[lindex $tail 0] getName]]] [list $tail]]
    } else {
      set walk [concat [out_and_back $rest] [list $tail]]
    }
    incr slice
    set source [$iterm getNet]
    if {[llength $leading]} {
      set walk [concat [serpentine $leading 1] $walk]
      set source [list lockup $source [$iterm getInst] $leading]
    }
    dict set chains $chain [list $source [llength $leading] $walk]
  }
}

# the last flop must not be a synchronizer's first stage, which would end the chain inside a crossing
foreach chain [dict keys $chains] {
  lassign [dict get $chains $chain] source leading walk
  set last [expr {[llength $walk] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $::env(SCAN_CHAIN_END_EXCLUDE) [[lindex $walk $index 0] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set walk [concat [lrange $walk 0 [expr {$index - 1}]] [lrange $walk [expr {$index + 1}] end] [list [lindex $walk $index]]]
  }
  dict set chains $chain [list $source $leading $walk]
}

# lockup latch between a block's rising-edge chain and falling-edge flops
# The latch is open while the block's clock is low. The falling-edge flop behind it then takes the block's
# last bit from before the rising edge, and is a stage of its own rather than a copy of that bit. The pins
# are the kit's (D, GATE_N, RESET_B, Q), and the reset is tied off.
proc lockup_latch {chain source block_inst leading} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock ""
  foreach pin [get_pins -of_objects [get_cells [$block_inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      set clock [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  if {$clock eq ""} {
    error "no clock pin found on [$block_inst getName]"
  }
  lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "scan_lockup_tie_$chain"]
  set x 0.0
  set y 0.0
  foreach flop $leading {
    set x [expr {$x + [lindex $flop 1] / [llength $leading]}]
    set y [expr {$y + [lindex $flop 2] / [llength $leading]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $source
  [$latch findITerm GATE_N] connect $clock
  set tied [odb::dbNet_create $block "scan_lockup_tie_${chain}_high"]
  [$tie findITerm $tie_port] connect $tied
  [$latch findITerm RESET_B] connect $tied
  set output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# wiring: the chain's source, then each flop's Q into the next one's scan data pin, then scan_out[k]
set new_nets 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $chains $chain] source leading walk
  if {[lindex $source 0] eq "lockup"} {
    set source [lockup_latch $chain {*}[lrange $source 1 end]]
  }
  foreach flop $walk {
    set inst [lindex $flop 0]
    [$inst findITerm $::env(SCAN_DATA_PIN)] connect $source
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[incr new_nets]"]
    }
    set source [$output getNet]
  }

  # the output port leaves its tie cell, or the block output and its buffers, for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set loads [$old getITerms]
  if {[dict exists $through $chain]} {
    lassign [dict get $through $chain] iterm buffers
    $port disconnect
    $port connect $source
    foreach buffer $buffers {
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }

    # Without buffers, the block output's net still bears the port's name while it now feeds the first
    # flop, and a netlist written with both would confuse the two.
    if {[llength $buffers] == 0} {
      $old rename "scan_chain${chain}_through"
    }
    set lockup [expr {$leading ? ", the first $leading on the falling edge behind a lockup latch" : ""}]
    puts "chain $chain: through [[$iterm getInst] getName]/[[$iterm getMTerm] getName], then [llength $walk] flops$lockup"
    puts "chain $chain: [llength $buffers] buffers removed from the block output to scan_out\[$chain\]"
    continue
  }
  set tie [[lindex $loads 0] getInst]
  set tie_inputs [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength $tie_inputs] != 0} {
    error "scan_out\[$chain\] is driven by more than its own tie cell"
  }
  $port connect $source
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $old
  puts "chain $chain: [llength $walk] flops, $leading on the falling edge at the head"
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
