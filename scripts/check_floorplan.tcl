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

# a setting of the level, as a dictionary of its NAME:VALUE words
proc setting_map {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [string map {: " "} $::env($name)]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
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

# memories of the level, and blocks: hardened partitions and analog macros
set memories {}
set blocks {}
set keep_out_distance [setting_map MACRO_KEEP_OUTS]
foreach inst $macros {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    lappend memories $inst
  } else {
    lappend blocks $inst
  }
}
set named {}
foreach inst $blocks {
  if {![dict exists $keep_out_distance [[$inst getMaster] getName]]} {
    lappend named [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]

# macros inside the die and clear of each other
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros $problems "[llength $memories] memories and [llength $blocks] blocks inside the die, none overlapping"

# the face of a macro that a pin of it lies on
proc pin_face {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set distances [list \
    north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
    east [expr {[$box xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$box xMin]}]]
  set face north
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $face]} {
      set face $side
    }
  }
  return $face
}

# Memories are never turned by 90 degrees. Blocks stand as their views were drawn (R0), since their pins
# were placed for this parent. No pin may face the core's edge unless it runs straight to a port.
set problems {}
foreach inst $macros {
  set orient [$inst getOrient]
  set name [$inst getName]
  if {$inst in $memories && $orient ni {R0 MX MY R180}} {
    lappend problems "$name $orient"
    continue
  }
  if {$inst in $blocks && $orient ne "R0"} {
    lappend problems "$name $orient"
    continue
  }
  set box [$inst getBBox]
  set on_edge(north) [expr {[$box yMax] >= [$core yMax]}]
  set on_edge(south) [expr {[$box yMin] <= [$core yMin]}]
  set on_edge(east) [expr {[$box xMax] >= [$core xMax]}]
  set on_edge(west) [expr {[$box xMin] <= [$core xMin]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set face [pin_face $inst $iterm]
    if {$on_edge($face) && [llength [[$iterm getNet] getBTerms]] == 0} {
      lappend problems "$name $orient has [[$iterm getMTerm] getName] on the core edge"
    }
  }
}
verdict orientation $problems "no memory turned by 90 degrees, every block at R0, no pin facing the core edge but those of ports"

# halos and keep-outs free of cells and rows
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keep_outs {}
foreach inst $macros {
  set distance_x $halo_x
  set distance_y $halo_y
  if {[dict exists $keep_out_distance [[$inst getMaster] getName]]} {
    set distance_x [dict get $keep_out_distance [[$inst getMaster] getName]]
    set distance_y $distance_x
  }
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - round($distance_x * $dbu)}] [expr {[$box yMin] - round($distance_y * $dbu)}] \
    [expr {[$box xMax] + round($distance_x * $dbu)}] [expr {[$box yMax] + round($distance_y * $dbu)}]]
}
set problems {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      lappend problems "[$inst getName] in the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      lappend problems "[$row getName] in the halo of $name"
    }
  }
}
set detail "no cell or row within $halo_x x $halo_y um of a macro"
dict for {master distance} $keep_out_distance {
  append detail " or $distance um of $master"
}
verdict halos $problems $detail

# no routing over a keep-out macro on any layer, and no grid but its own supplies
# A layer is closed either by the macro's own obstruction, all but its pins, or by a blockage over the whole
# macro in the layout.
set problems {}
set closed_layers {}
foreach inst $macros {
  set master [$inst getMaster]
  if {![dict exists $keep_out_distance [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set footprint [expr {double([$master getWidth]) * [$master getHeight]}]
  set own_nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend own_nets [[$iterm getNet] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_supply_layer getRoutingLevel]} {
      continue
    }
    set covered 0.0
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] eq $layer} {
        set covered [expr {$covered + double([$shape getDX]) * [$shape getDY]}]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $layer} {
            set covered [expr {$covered + double([$shape getDX]) * [$shape getDY]}]
          }
        }
      }
    }
    set closed [expr {$covered >= 0.999 * $footprint}]
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $layer && [$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin] &&
          [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
        set closed 1
      }
    }
    if {$closed} {
      lappend closed_layers [$layer getName]
    } else {
      lappend problems "[$layer getName] open over $name"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getName] in $own_nets} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend problems "[$net getName] over $name on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
  }
}
if {[dict size $keep_out_distance]} {
  verdict keep_out $problems "[lsort -unique $closed_layers] closed over [dict keys $keep_out_distance], no other grid over them"
}

# signal pins on their sides and layers, none behind a macro but their own; supply pins on the top supply layer
# A macro within its halo of the die's edge closes the pins in line with it to every macro but the one that
# they serve.
set pin_layers [setting_map IO_PIN_LAYERS]
if {![llength $pin_layers]} {
  foreach side {north south east west} {
    dict set pin_layers $side $::env(IO_PIN_LAYER)
  }
}
set pin_macros [setting_map IO_PIN_MACROS]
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
        continue
      }
      if {[$layer getName] ne [dict get $pin_layers $side]} {
        lappend problems "$name on [$layer getName]"
      }

      set served ""
      dict for {pattern master} $pin_macros {
        if {[string match $pattern $name]} {
          set served $master
        }
      }
      set faces_served 0
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {$side in {north south}} {
          set in_line [expr {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]}]
          set gap [expr {$side eq "north" ? [$die yMax] - [$macro_box yMax] : [$macro_box yMin] - [$die yMin]}]
          set reach [expr {round($halo_y * $dbu)}]
        } else {
          set in_line [expr {[$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]}]
          set gap [expr {$side eq "east" ? [$die xMax] - [$macro_box xMax] : [$macro_box xMin] - [$die xMin]}]
          set reach [expr {round($halo_x * $dbu)}]
        }
        if {!$in_line} {
          continue
        }
        if {[[$inst getMaster] getName] eq $served} {
          set faces_served 1
        } elseif {$gap < $reach} {
          lappend problems "$name in line with [$inst getName]"
        }
      }
      if {$served ne "" && !$faces_served} {
        lappend problems "$name not in line with its $served"
      }
    }
  }
}
if {$supply_pins == 0} {
  lappend problems "no supply pins"
}
set layer_detail [lsort -unique [dict values $pin_layers]]
verdict pins $problems "$signal_pins signal pins on their sides on $layer_detail, none closed off by a macro, $supply_pins supply pins on [$top_supply_layer getName]"

# routing layers of the flow and of the grid within the specification's
set problems {}
set max_routing [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set min_routing [$tech findLayer $::env(MIN_ROUTING_LAYER)]
if {[$max_routing getRoutingLevel] > [$top_layer getRoutingLevel]} {
  lappend problems "routing up to $::env(MAX_ROUTING_LAYER) above [$top_layer getName]"
}
foreach layer_name [lsort -unique [dict values $pin_layers]] {
  set pin_layer [$tech findLayer $layer_name]
  if {[$pin_layer getRoutingLevel] < [$min_routing getRoutingLevel] || [$pin_layer getRoutingLevel] > [$max_routing getRoutingLevel]} {
    lappend problems "pins on $layer_name outside the routing layers"
  }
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
foreach inst $memories {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer &&
            [overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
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

# band stages over their partitions' east columns, from the westmost port to the east edge
# An ECO's layout is held to the layout that it started from: a stage that already stood outside its band there,
# at the same place, is counted apart rather than failed (START_PLACES lists each start cell's name and origin).
if {[info exists ::env(BAND_STAGES)]} {
  set problems {}
  set positions {}
  set start_places [dict create]
  if {[info exists ::env(START_PLACES)]} {
    set file [open $::env(START_PLACES)]
    while {[gets $file line] >= 0} {
      dict set start_places [lindex $line 0] [lrange $line 1 2]
    }
    close $file
  }
  set kept 0
  foreach partition $partitions {
    set number [lsearch $partitions $partition]
    set left [$core xMax]
    foreach iterm [$partition getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set left [expr {min($left, [[$iterm getBBox] xMin])}]
      }
    }
    set right [[$partition getBBox] xMax]
    set floor [[$partition getBBox] yMax]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      set name [string map {\\ {}} [$inst getName]]
      foreach prefix $::env(BAND_STAGES) {
        if {[string first [string map [list % $number] $prefix] $name] != 0} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $floor} {
          if {[dict exists $start_places $name] && [dict get $start_places $name] eq [$inst getLocation]} {
            incr kept
          } else {
            lappend problems "$name outside the band over [$partition getName]"
          }
        }
        incr count
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        break
      }
    }
    if {$count == 0} {
      lappend problems "no band stage for [$partition getName]"
      continue
    }
    lappend positions [format "%s %d cells at (%s, %s) over x %s to %s" [$partition getName] $count \
      [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] [microns $left] [microns $right]]
  }
  if {$kept} {
    lappend positions "$kept outside their band where the start layout has them"
  }
  verdict band_stages $problems [join $positions ", "]
}

# scan chains from scan_in[k] to scan_out[k] through every scan flop once, and at a parent through exactly
# one chain of a block, entered at its scan_in[j] and left at its scan_out[j]
set twins {}
set plains {}
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain twin
  lappend plains $plain
  lappend twins $twin
}
set lockup_cell [expr {[info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : ""}]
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

# what a net reaches next on a chain, through buffers and inverters: scan flops, lockup latches, block inputs
# and ports, each marked when an odd number of inverters stands before it
# Repair after placement may put an inverter pair into a scan path, so a final layout is traced through them.
proc next_in_chain {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::twins && $pin eq $::env(SCAN_DATA_PIN)} {
      lappend found [list flop $inst $inverted]
    } elseif {$master eq $::lockup_cell && $pin eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inverted]
    } elseif {![[$inst getMaster] isBlock]} {
      set cell [get_lib_cells */$master]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set after [expr {$inverted ^ [get_property $cell is_inverter]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[next_in_chain [$output getNet] $after]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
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

# A falling-edge flop must lead its chain or stand behind a lockup latch, with only falling-edge flops
# between, so that it never takes the same bit as the rising-edge flop before it.
set block_chains {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend block_chains "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set lengths {}
set falling 0
set latches 0
set passages {}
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
  set falling_allowed 1
  set through {}
  while {[llength $next] == 1} {
    lassign [lindex $next 0] kind item inverted
    if {$inverted} {
      lappend problems "chain $chain reaches [expr {$kind eq "block" ? [[$item getInst] getName] : [$item getName]}] through an odd number of inverters"
    }
    if {$kind eq "port"} {
      set ended [$item getName]
      break
    }
    if {$kind eq "block"} {
      set inst [$item getInst]
      set pin [[$item getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[dict exists $seen $name]} {
        lappend problems "$name twice in the chains"
        break
      }
      dict set seen $name $chain
      lappend through $name
      set output [$inst findITerm [string map {scan_in scan_out} $pin]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend problems "chain $chain does not leave [$inst getName] after $pin"
        break
      }
      set falling_allowed 0
      set last ""
      set next [next_in_chain [$output getNet]]
      continue
    }
    if {[dict exists $seen [$item getName]]} {
      lappend problems "[$item getName] twice in the chains"
      break
    }
    dict set seen [$item getName] $chain
    if {$kind eq "latch"} {
      incr latches
      set falling_allowed 1
      set next [next_in_chain [[$item findITerm Q] getNet]]
      if {[llength $next] != 1 || [lindex $next 0 0] ne "flop"} {
        lappend problems "lockup latch [$item getName] in chain $chain is not followed by a flop"
      }
      continue
    }
    incr length
    if {[falling_edge $item]} {
      incr falling
      if {!$falling_allowed} {
        lappend problems "falling-edge [$item getName] follows rising-edge flops without a lockup latch in chain $chain"
      }
    } else {
      set falling_allowed 0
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
  if {[llength $block_chains] && [llength $through] != 1} {
    lappend problems "chain $chain passes [llength $through] block chains"
  }
  lappend passages [join $through]
  lappend lengths $length
}
foreach inst $flops {
  if {![dict exists $seen [$inst getName]]} {
    lappend problems "[$inst getName] in no chain"
  }
}
foreach name $block_chains {
  if {![dict exists $seen $name]} {
    lappend problems "$name in no chain"
  }
}
if {[llength $lengths] == $::env(SCAN_CHAINS) && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chains of $lengths flops"
}
set detail "$::env(SCAN_CHAINS) chains of $lengths flops, [llength $flops] scan flops in all, $falling on the falling edge"
if {[llength $block_chains]} {
  append detail ", each through one of [llength $block_chains] block chains ([join $passages {, }]), $latches lockup latches"
}
verdict chains $problems $detail

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures of the checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
