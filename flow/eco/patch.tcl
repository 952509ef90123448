source [file dirname [info script]]/../scenes.tcl
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# fill comes out first and goes back once the new cells are placed and routed
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "$fill_count fill cells taken out"

# the router follows the edits from here on, so that a net that only gains or loses a pin keeps most of its
# wires, and routing capacity is as the flow's global route left it
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the patch: new nets, the cells of the new cones and the endpoints that take them
source $::env(PATCH_FILE)

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

lassign $::env(TIEHI_CELL_AND_PORT) tie_high_cell tie_high_port
lassign $::env(TIELO_CELL_AND_PORT) tie_low_cell tie_low_port
set added {}
set ties 0
proc net_of {reference} {
  lassign $reference sort name
  switch $sort {
    net - new {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in the database"
      }
      return $net
    }
    open {
      return NULL
    }
  }
  error "unknown reference $reference"
}

# a tie cell of its own for each constant pin, as synthesis and repair leave them
proc tie_net {value} {
  set block [ord::get_db_block]
  set cell [expr {$value ? $::tie_high_cell : $::tie_low_cell}]
  set port [expr {$value ? $::tie_high_port : $::tie_low_port}]
  set number [incr ::ties]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $::env(PATCH_PREFIX)_tie_$number]
  set net [odb::dbNet_create $block $::env(PATCH_PREFIX)_tie_net_$number]
  [$inst findITerm $port] connect $net
  lappend ::added $inst
  return $net
}

proc connect_pin {iterm reference} {
  if {[lindex $reference 0] eq "tie"} {
    set net [tie_net [lindex $reference 1]]
  } else {
    set net [net_of $reference]
  }
  touch [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
}

foreach name $patch_nets {
  odb::dbNet_create $block $name
}
foreach cell $patch_cells {
  lassign $cell name master origin pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach {pin reference} [concat {*}$pins] {
    connect_pin [$inst findITerm $pin] $reference
  }
}

# new registers as their scan twins, with their outputs on the nets that the cones read
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain twin
  set scan_twin($plain) $twin
}
set new_registers {}
foreach register $patch_registers {
  lassign $register name master outputs siblings
  if {[info exists scan_twin($master)]} {
    set master $scan_twin($master)
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [$block findNet $net]
    touch [$block findNet $net]
  }
  lappend added $inst
  lappend new_registers [list $inst $siblings]
}

# an output port is rewired at the input of the buffer chain that buffer_ports put in front of it
proc port_sink {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set sink ""
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      break
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set sink $input
    set net [$input getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      break
    }
  }
  return $sink
}

# dead cells, swept repeatedly: logic, repair and hold buffers and tie cells that drive nothing,
# with the antenna diodes on their nets
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_DIODE_CELL)} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set sequential {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    lappend sequential [get_name $cell]
  }
}

# the cells swept from the drivers of the named nets on, each as its name, master and place
proc sweep {names} {
  set block [ord::get_db_block]
  set swept {}
  set candidates $names
  while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::sequential || ![drives_nothing $inst]} {
          continue
        }
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net eq "NULL" || [$pin isSpecial]} {
            continue
          }
          if {[$pin isOutputSignal]} {
            foreach load [$pin_net getITerms] {
              if {$load ne $pin} {
                odb::dbInst_destroy [$load getInst]
              }
            }
            dict unset ::touched [$pin_net getName]
            odb::dbNet_destroy $pin_net
          } else {
            touch $pin_net
            lappend next [$pin_net getName]
          }
        }
        lassign [$inst getLocation] x y
        lappend swept [list [$inst getName] [$master getName] $x $y]
        odb::dbInst_destroy $inst
        break
      }
    }
    set candidates $next
  }
  return $swept
}

# each endpoint takes its new cone, then the cells of its old cone that now drive nothing are swept, endpoint
# by endpoint, so that the new cone's cells can start where the old one's were
set olds {}
foreach sink $patch_sinks {
  if {[lindex $sink 0] eq "pin"} {
    lassign $sink sort name pin reference cone
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    connect_pin $iterm $reference
  } else {
    lassign $sink sort name reference cone
    set iterm [port_sink $name]
    if {$iterm eq ""} {
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      touch $old
      $bterm disconnect
      $bterm connect [net_of $reference]
      touch [net_of $reference]
    } else {
      set old [$iterm getNet]
      connect_pin $iterm $reference
    }
  }
  lappend olds [list [expr {$old eq "NULL" ? "" : [$old getName]}] $cone]
}
set swept {}
set anchors [dict create]
foreach entry $olds {
  lassign $entry old cone
  set gone [expr {$old eq "" ? {} : [sweep [list $old]]}]
  lappend swept {*}$gone
  foreach cell $cone {
    foreach cell_entry $gone {
      dict lappend anchors $cell [lrange $cell_entry 2 3]
    }
  }
}

# a register that the patch removes would leave a gap in its scan chain
if {[llength $patch_removed]} {
  error "the patch removes the registers $patch_removed, which this stage does not handle"
}

global_connect
puts "[llength $patch_cells] cells and $ties tie cells added, [llength $patch_sinks] endpoints rewired"
lappend swept {*}[sweep [dict keys $touched]]
puts "[llength $swept] dead cells swept"

# first places of the new cells
# A new cell starts at the middle of the old cone that it replaces, where global placement had room for that
# logic, and one without an old cone at the middle of the pins that it connects. At the middle of their pins
# alone, the store's new data and address cones gathered at its south-west corner, where detailed routing
# ended with 350 to 4,000 violations. A net counts by its driver alone where the cell reads it, and a cell
# whose middle falls on a memory or its halo goes to the middle of its loads.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}
set free {}
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $anchors $name]} {
    lappend free $inst
    continue
  }
  set points [dict get $anchors $name]
  $inst setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $inst setPlacementStatus PLACED
}
puts "[expr {[llength $added] - [llength $free]}] new cells start at the middle of their old cones, [llength $free] at their pins"
foreach round {1 2 3 4 5 6} {
  foreach inst $free {
    set points {all {} loads {}}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] getName] eq $::env(ANTENNA_DIODE_CELL) || ![placed $other_inst]} {
          continue
        }
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
          continue
        }
        lassign [$other getAvgXY] found x y
        dict lappend points all [list $x $y]
        if {[$iterm isOutputSignal]} {
          dict lappend points loads [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          dict lappend points all [list $x $y]
          if {[$iterm isOutputSignal]} {
            dict lappend points loads [list $x $y]
          }
        }
      }
    }
    foreach kind {all loads} {
      set list [dict get $points $kind]
      if {![llength $list]} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $list {lindex $point 0}]] / double([llength $list]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $list {lindex $point 1}]] / double([llength $list]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![is_blocked $x $y]} {
        break
      }
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "no place found for [$inst getName]"
  }
}

# a reused signal is taken from the net of its buffer tree whose driver lies nearest to the pin that reads it,
# so that the new branch is short and the tree's long nets keep their wires
proc nearest_branch {reference iterm} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach name [concat [lindex $reference 1] [lindex $reference 2]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set rebranched 0
foreach cell $patch_cells {
  lassign $cell name master origin pins
  set inst [$block findInst $name]
  foreach {pin reference} [concat {*}$pins] {
    if {[lindex $reference 0] ne "net" || [llength [lindex $reference 2]] == 0} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set best [nearest_branch $reference $iterm]
    if {$best ne "" && $best ne [$iterm getNet]} {
      connect_pin $iterm [list net [$best getName]]
      incr rebranched
    }
  }
}
foreach sink $patch_sinks {
  lassign $sink sort name pin reference
  if {$sort ne "pin" || [lindex $reference 0] ne "net" || [llength [lindex $reference 2]] == 0} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set best [nearest_branch $reference $iterm]
  if {$best ne "" && $best ne [$iterm getNet]} {
    connect_pin $iterm [list net [$best getName]]
    incr rebranched
  }
}
puts "$rebranched pins moved to a nearer net of their signal's buffer tree"
set gone [sweep [dict keys $touched]]
lappend swept {*}$gone
puts "[llength $gone] more cells swept that drove only the nets that those pins left"

# each new register takes the leaf net of the nearest register on its clock that has room under the fanout
# limit, and that register's scan enable, and follows it in its scan chain
# Only registers of the chains that are shortest at this level are taken, so that the chains stay within one
# flop of each other.
proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# the scan flops of this level that each chain passes, from scan_in through buffers, inverters, lockup latches
# and the blocks' chains
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        return [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
      }
    } elseif {$pin eq $::env(SCAN_DATA_PIN)} {
      return [list flop $inst]
    } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
      return [list latch $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [chain_next [$output getNet]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

proc chain_flops {net} {
  set flops {}
  while {1} {
    set found [chain_next $net]
    if {![llength $found]} {
      return $flops
    }
    lassign $found kind item
    if {$kind eq "block"} {
      set net [$item getNet]
    } else {
      if {$kind eq "flop"} {
        lappend flops [$item getName]
      }
      set net [[$item findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      return $flops
    }
  }
}

set chain_of [dict create]
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set flops [chain_flops [$bterm getNet]]
  foreach name $flops {
    dict set chain_of $name [$bterm getName]
  }
  dict set chain_lengths [$bterm getName] [llength $flops]
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
puts "scan chains at this level: [join [lmap {port length} $chain_lengths {list $port $length}] {, }]"

foreach entry $new_registers {
  lassign $entry inst siblings
  set by_distance {}
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling ne "NULL" && [$sibling findITerm Q] ne "NULL"} {
      lappend by_distance [list $sibling [distance $inst $sibling]]
    }
  }
  set by_distance [lsort -integer -index 1 $by_distance]

  # the clock from the nearest register whose leaf net has room, so that the leaf's wire stays short
  set clocked ""
  foreach candidate $by_distance {
    set sibling [lindex $candidate 0]
    if {[llength [[[$sibling findITerm CLK] getNet] getITerms]] - 1 < $::env(CTS_CLUSTER_SIZE)} {
      set clocked $sibling
      break
    }
  }

  # the scan position after the nearest register of a shortest chain
  set chosen ""
  foreach candidate $by_distance {
    set sibling [lindex $candidate 0]
    set name [$sibling getName]
    if {![dict exists $chain_of $name] || [dict get $chain_lengths [dict get $chain_of $name]] != $shortest} {
      continue
    }
    set next [lmap load [[[$sibling findITerm Q] getNet] getITerms] {expr {[[$load getMTerm] getName] eq $::env(SCAN_DATA_PIN) ? $load : [continue]}}]
    if {[llength $next] == 1 && [[[lindex $next 0] getInst] getMaster] eq [$sibling getMaster]} {
      set chosen $sibling
      break
    }
  }
  if {$clocked eq "" || $chosen eq ""} {
    error "no register on the clock of [$inst getName] has room on its leaf net, or none of a shortest chain has a scan flop after it"
  }
  [$inst findITerm CLK] connect [[$clocked findITerm CLK] getNet]
  [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect [[$chosen findITerm $::env(SCAN_ENABLE_PIN)] getNet]
  set next [lindex $next 0]
  [$inst findITerm $::env(SCAN_DATA_PIN)] connect [[$chosen findITerm Q] getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  foreach pin [list CLK $::env(SCAN_ENABLE_PIN) $::env(SCAN_DATA_PIN) Q] {
    touch [[$inst findITerm $pin] getNet]
  }
  set port [dict get $chain_of [$chosen getName]]
  dict incr chain_lengths $port
  set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
  puts "[$inst getName]: clocked from [[[$inst findITerm CLK] getNet] getName] beside [$clocked getName], in the scan chain of $port after [$chosen getName], before [[$next getInst] getName]"
}

source [file dirname [info script]]/steps.tcl
write_db $::env(RESULTS_DIR)/$::env(STAGE).edited.odb
set new_names [lmap inst $added {$inst getName}]
legalize_only $new_names $::env(PATCH_CELL_PADDING)
check_placement -verbose
puts "[llength $new_names] new cells legalized, every other cell in its place"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE).congestion.rpt
write_db $::env(RESULTS_DIR)/$::env(STAGE).placed.odb

# detailed routes in the same session, where the router still holds the wires that it took off the changed
# nets and goes on from what is left
route_until_clean
check_routing

# lists for the stages after: the new cells, the swept ones and every net whose pins changed
set lists [open $::env(RESULTS_DIR)/$::env(STAGE).lists w]
puts $lists [list added [lmap name $new_names {list $name [[[$block findInst $name] getMaster] getName]}]]
puts $lists [list swept [lmap entry $swept {lrange $entry 0 1}]]
puts $lists [list nets [lsort [lmap name [dict keys $touched] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]]
close $lists

save_stage
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
