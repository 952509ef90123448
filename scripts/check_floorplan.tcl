read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name problems detail} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [llength $problems] found, such as [lrange $problems 0 4]"
  } else {
    puts "PASS $name: $detail"
  }
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# limits of the level, from its locked limits file
set section ""
foreach line [split [read [set limits [open $::env(LIMITS_FILE)]]] \n] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {[regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
    set limit($section.$key) $value
  }
}
close $limits
set top_layer [$tech findLayer $limit(routing.top_layer)]
set top_supply_layer [$tech findLayer $limit(routing.top_supply_layer)]

# utilization by both definitions
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst
  }
}
set cell_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set tool_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit $::env(CELL_UTILIZATION_MAX)
set problems {}
if {$cell_utilization > $utilization_limit} {
  lappend problems [format "%.1f%% over %.1f%%" $cell_utilization $utilization_limit]
}
verdict utilization $problems [format "%.1f%% of the core less macros (limit %.1f%%), %.1f%% counting macros" \
  $cell_utilization $utilization_limit $tool_utilization]

# macros inside the die, clear of each other, never turned by 90 degrees, pins facing into the core
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros $problems "[llength $macros] macros inside the die, none overlapping"

set problems {}
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY R180}} {
    lappend problems "[$inst getName] $orient"
  } elseif {($orient in {R0 MY} && [$box yMin] <= [$core yMin]) || ($orient in {MX R180} && [$box yMax] >= [$core yMax])} {
    lappend problems "[$inst getName] $orient has its pins on the core edge"
  }
}
verdict orientation $problems "no macro turned by 90 degrees, every pin edge faces into the core"

# halos free of cells and rows
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set problems {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "[$inst getName] in the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "[$row getName] in the halo of $name"
    }
  }
}
verdict halos $problems "no cell or row within [lindex $::env(MACRO_PLACE_HALO) 0] x [lindex $::env(MACRO_PLACE_HALO) 1] um of a macro"

# signal pins on their sides and layer, none above a macro; supply pins on the top supply layer
set problems {}
set supply_pins 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        incr supply_pins
        if {$layer ne $top_supply_layer} {
          lappend problems "$name on [$layer getName]"
        }
        continue
      }
      incr signal_pins
      set side ""
      foreach rule $::env(IO_PIN_SIDES) {
        lassign [split $rule :] pattern wanted
        if {[string match $pattern $name]} {
          set side $wanted
          break
        }
      }
      set on(north) [expr {[$box yMax] == [$die yMax]}]
      set on(south) [expr {[$box yMin] == [$die yMin]}]
      set on(east) [expr {[$box xMax] == [$die xMax]}]
      set on(west) [expr {[$box xMin] == [$die xMin]}]
      if {$side eq "" || !$on($side)} {
        lappend problems "$name off the [expr {$side eq "" ? "listed" : $side}] side"
      }
      if {[$layer getName] ne $::env(IO_PIN_LAYER)} {
        lappend problems "$name on [$layer getName]"
      }
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {$side in {north south} && [$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]} {
          lappend problems "$name above [$inst getName]"
        }
        if {$side in {east west} && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
          lappend problems "$name beside [$inst getName]"
        }
      }
    }
  }
}
if {$supply_pins == 0} {
  lappend problems "no supply pins"
}
verdict pins $problems "$signal_pins signal pins on their sides on $::env(IO_PIN_LAYER), none in line with a macro, $supply_pins supply pins on [$top_supply_layer getName]"

# routing layers of the flow and of the grid within the specification's
set problems {}
set max_routing [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set min_routing [$tech findLayer $::env(MIN_ROUTING_LAYER)]
if {[$max_routing getRoutingLevel] > [$top_layer getRoutingLevel]} {
  lappend problems "routing up to $::env(MAX_ROUTING_LAYER) above [$top_layer getName]"
}
set pin_layer [$tech findLayer $::env(IO_PIN_LAYER)]
if {[$pin_layer getRoutingLevel] < [$min_routing getRoutingLevel] || [$pin_layer getRoutingLevel] > [$max_routing getRoutingLevel]} {
  lappend problems "pins on $::env(IO_PIN_LAYER) outside the routing layers"
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_supply_layer getRoutingLevel]} {
        lappend problems "[$net getName] on [$layer getName]"
      }
      if {[$layer getName] ni $grid_layers} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
verdict layers $problems "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) under [$top_layer getName], grid on [lsort $grid_layers]"

# each memory reached by Metal5 straps of both supplies
set problems {}
set strap_layer [$tech findLayer Metal5]
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer &&
            [$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] && [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
          incr straps
        }
      }
    }
    if {$straps == 0} {
      lappend problems "[$inst getName] without $net straps"
    }
  }
}
verdict memory_grid $problems "Metal5 straps of VDD and VSS cross every memory"

# scan chains from scan_in[k] to scan_out[k] through every scan flop once
set twins {}
set plains {}
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain twin
  lappend plains $plain
  lappend twins $twin
}
set problems {}
set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master in $plains} {
    lappend problems "[$inst getName] is no scan flop"
  } elseif {$master in $twins} {
    lappend flops $inst
  }
}

# the next scan flop or port that a net reaches, through buffers
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] in $::twins && $pin eq $::env(SCAN_DATA_PIN)} {
      lappend found $inst
    } elseif {[get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_in_chain [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# a flop clocked through an odd number of inverters takes the falling edge
proc falling_edge {inst} {
  set inverted 0
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_lib_cells */[[$driver getMaster] getName]]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer] && ![get_property $cell is_clock_gate]} {
      break
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $inverted
}

set lengths {}
set falling 0
set seen [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set next [next_in_chain [$scan_in getNet]]
  set length 0
  set last ""
  set ended ""
  set rising_seen 0
  while {[llength $next] == 1} {
    set item [lindex $next 0]
    if {[string match *dbBTerm* $item]} {
      set ended [$item getName]
      break
    }
    if {[dict exists $seen [$item getName]]} {
      lappend problems "[$item getName] twice in the chains"
      break
    }
    dict set seen [$item getName] $chain
    incr length
    if {[falling_edge $item]} {
      incr falling
      if {$rising_seen} {
        lappend problems "falling-edge [$item getName] behind rising-edge flops in chain $chain"
      }
    } else {
      set rising_seen 1
    }
    set last $item
    set output [$item findITerm Q]
    if {[$output getNet] eq "NULL"} {
      break
    }
    set next [next_in_chain [$output getNet]]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends after $length flops at [expr {$ended eq "" ? "a fork or an open" : $ended}]"
  }
  if {$last ne "" && [string match $::env(SCAN_CHAIN_END_EXCLUDE) [$last getName]]} {
    lappend problems "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}
foreach inst $flops {
  if {![dict exists $seen [$inst getName]]} {
    lappend problems "[$inst getName] in no chain"
  }
}
if {[llength $lengths] == $::env(SCAN_CHAINS) && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chains of $lengths flops"
}
verdict chains $problems "$::env(SCAN_CHAINS) chains of $lengths flops, [llength $flops] scan flops in all, $falling on the falling edge at a head"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures of the checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
