source [file dirname [info script]]/../scenes.tcl
set ::clock_tree_built 1
load_scenes
set block [ord::get_db_block]
set_mode func

# the functional clocks at an instance's clock pin, as one key
proc clock_key {inst} {
  set clocks {}
  foreach pin {CLK GATE_N clk} {
    set found [get_pins -quiet [$inst getName]/$pin]
    if {$found ne ""} {
      lappend clocks {*}[lmap clock [get_property $found clocks] {get_name $clock}]
    }
  }
  return [join [lsort -unique $clocks] +]
}

# the next element of a chain from a net, through buffers and inverters: a scan flop, a lockup latch, a block's
# scan input or a scan output port, with the pin that it takes the chain on
proc chain_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        return [list block $iterm $net]
      }
    } elseif {$pin eq $::env(SCAN_DATA_PIN)} {
      return [list flop $iterm $net]
    } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
      return [list latch $iterm $net]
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

# a hop into a scan data pin, traced back from the pin: the cells that carry the chain alone (buffers, inverters
# and delay cells whose output feeds nothing else), the pin where they begin, the net that drives that pin and
# whether they invert
proc hop {sink} {
  set cells {}
  set entry $sink
  set inverted 0
  while {1} {
    set net [$entry getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      break
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set cells [linsert $cells 0 $inst]
    set entry [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  }
  return [list $cells $entry $inverted]
}

proc place_of {object} {
  if {[string match *dbITerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$object getLocation]
}

proc distance {first second} {
  lassign [place_of $first] x0 y0
  lassign [place_of $second] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc element_pin {element} {
  [[ord::get_db_block] findInst [lindex $element 0]] findITerm [lindex $element 1]
}

proc element_output {element} {
  [[ord::get_db_block] findInst [lindex $element 0]] findITerm Q
}

proc pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# each chain as its elements after the partition: instance, scan pin, net at it, clock key, kind
set report [open $::env(SCAN_PLAN_REPORT) w]
set plan [open $::env(SCAN_PLAN).new w]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set block_output ""
  set elements {}
  while {1} {
    set found [chain_next $net]
    if {![llength $found]} {
      error "chain $chain stops at net [$net getName]"
    }
    lassign $found kind pin sink_net
    if {$kind eq "port"} {
      break
    }
    set inst [$pin getInst]
    if {$kind eq "block"} {
      if {[llength $elements]} {
        error "chain $chain passes a block after its own flops"
      }
      set block_output [$inst findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
      set net [$block_output getNet]
      continue
    }
    lappend elements [list [$inst getName] [[$pin getMTerm] getName] [$sink_net getName] [clock_key $inst] $kind]
    set net [[$inst findITerm Q] getNet]
  }
  if {$block_output eq ""} {
    error "chain $chain passes no block"
  }
  set block_name [[$block_output getInst] getName]/[[$block_output getMTerm] getName]
  set own [clock_key [$block_output getInst]]

  # runs of one clock key, as first and last index
  set runs {}
  set first 0
  for {set index 1} {$index <= [llength $elements]} {incr index} {
    if {$index == [llength $elements] || [lindex $elements $index 3] ne [lindex $elements $first 3]} {
      lappend runs [list $first [expr {$index - 1}] [lindex $elements $first 3]]
      set first $index
    }
  }
  set order [join [lmap run $runs {format "%s %d" [lindex $run 2] [expr {[lindex $run 1] - [lindex $run 0] + 1}]}] ", "]
  puts $report "chain $chain: $block_name ($own), [llength $elements] elements: $order"
  if {[lindex $elements 0 3] eq $own} {
    puts $report "chain $chain: enters [lindex $elements 0 0] ([lindex $elements 0 4] on $own), unchanged"
    continue
  }

  # The run of the block's own clock nearest the block moves ahead of the runs before it, and the chain's last
  # element stays last. Three hops are cut and three new ones made.
  set moved ""
  foreach run $runs {
    if {[lindex $run 2] eq $own} {
      set moved $run
      break
    }
  }
  if {$moved eq ""} {
    error "chain $chain has no flop on $own"
  }
  lassign $moved start end
  if {$end == [llength $elements] - 1} {
    incr end -1
  }
  if {$end < $start} {
    error "chain $chain has only its last flop on $own"
  }
  set after [expr {$end + 1}]
  set sources [list $block_output [element_output [lindex $elements [expr {$start - 1}]]] [element_output [lindex $elements $end]]]
  set sinks [list [element_pin [lindex $elements 0]] [element_pin [lindex $elements $start]] [element_pin [lindex $elements $after]]]
  set wanted [list \
    [list [lindex $sources 0] [lindex $sinks 1]] \
    [list [lindex $sources 2] [lindex $sinks 0]] \
    [list [lindex $sources 1] [lindex $sinks 2]]]

  # Each new hop takes the cells of one cut hop, so that no cell is left without loads and the buffers of a long
  # hop still drive its length. A hop whose source changes takes the new source's output at the pin where its
  # own cells begin, and one whose sink changes drives the new sink from its last net. Of the six ways to share
  # the cut hops, the one with the least new wire wins, among those that keep every hop's polarity.
  set best ""
  foreach permutation {{0 1 2} {0 2 1} {1 0 2} {1 2 0} {2 0 1} {2 1 0}} {
    set cost 0
    set moves {}
    set valid 1
    foreach new $wanted old $permutation {
      lassign $new source sink
      set old_source [lindex $sources $old]
      set old_sink [lindex $sinks $old]
      lassign [hop $old_sink] cells entry inverted
      if {[llength $cells] == 0} {
        if {$sink ne $old_sink || $source ne $old_source} {
          lappend moves [list $sink [[$source getNet] getName]]
          incr cost [distance $source $sink]
        }
        continue
      }
      if {$source ne $old_source} {
        # the old hop may begin behind a buffer shared with other loads, so its own cells must not invert
        if {$inverted} {
          set valid 0
        }
        lappend moves [list $entry [[$source getNet] getName]]
        incr cost [distance $source [lindex $cells 0]]
      }
      if {$sink ne $old_sink} {
        lappend moves [list $sink [[$old_sink getNet] getName]]
        incr cost [distance [lindex $cells end] $sink]
      }
    }
    if {$valid && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $moves $permutation]
    }
  }
  if {$best eq ""} {
    error "chain $chain: no way to share its cut hops keeps their polarity"
  }
  lassign $best cost moves
  foreach move $moves {
    lassign $move iterm new_net
    lassign [pin_name $iterm] name pin
    puts $plan [list $chain $name $pin [[$iterm getNet] getName] $new_net]
  }
  puts $report [format "chain %d: %d pins move, %.0f um of new wire" $chain [llength $moves] [expr {$cost / 1000.0}]]

  set reordered [concat [lrange $elements $start $end] [lrange $elements 0 [expr {$start - 1}]] [lrange $elements $after end]]
  set runs {}
  set first 0
  for {set index 1} {$index <= [llength $reordered]} {incr index} {
    if {$index == [llength $reordered] || [lindex $reordered $index 3] ne [lindex $reordered $first 3]} {
      lappend runs "[lindex $reordered $first 3] [expr {$index - $first}]"
      set first $index
    }
  }
  puts $report "chain $chain: enters [lindex $elements $start 0] on $own after the change, [llength $reordered] elements: [join $runs {, }]"
}
close $plan
close $report
file rename -force $::env(SCAN_PLAN).new $::env(SCAN_PLAN)
