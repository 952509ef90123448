source [file dirname [info script]]/scenes.tcl
load_scenes

set block [ord::get_db_block]

# placement regions steer the placement only
# Left in place, they would keep the tree's and the repairs' cells out of the regions, so that leaf wires
# into a region ran long and the edge at its registers came within 3 ps of sign-off's limit.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# nets to a block's analog pins carry no digital signal, so no buffer or repair may touch them
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "ANALOG" && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# a buffer at every port, so that the parent drives and loads one known cell
buffer_ports -inputs -outputs
detailed_placement

# memories leave the net while the tree is built
# Their address and data inputs need about 0.9 ns of hold at the slow corner, so they are clocked from a
# branch of their own ahead of the registers around them, rather than balanced with the registers.
set early_pins {}
foreach name [early_clock_pins] {
  set iterm [$block findITerm $name]
  lappend early_pins [list $iterm [$iterm getNet] $name]
  $iterm disconnect
}

# blocks leave the net while the tree is built, where a level names their clock pins
# A block's own tree brings most of its latency, so the tree builder reaches its pin early and builds the
# registers' share of the insertion into each branch below the split, in parallel. Without the blocks, the
# registers' tree stays short, and their delay is a serial chain at the port (CLOCK_ARRIVALS); the blocks get
# a branch of their own from the port, ahead of that chain (below).
set block_clock_pins {}
foreach name $::env(BLOCK_CLOCK_PINS) {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "no block clock pin $name"
  }
  lappend block_clock_pins [list $iterm [$iterm getNet] $name]
  $iterm disconnect
}

# register tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger. Where a level bounds the
# clusters' span as well, a leaf net can't gather registers from far apart, whose wire slows the edge at them.
set cluster_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend cluster_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

# a level may name the cells of its tree, smaller than the tree builder's own choice, to draw less power
if {$::env(CTS_SINK_BUFFER) ne ""} {
  lappend cluster_options -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
}
if {$::env(CTS_BUFFERS) ne ""} {
  lappend cluster_options -buf_list $::env(CTS_BUFFERS)
}
if {$::env(CTS_ROOT_BUFFER) ne ""} {
  lappend cluster_options -root_buf $::env(CTS_ROOT_BUFFER)
}
if {$::env(CTS_MAX_SLEW) ne ""} {
  lappend cluster_options -max_slew $::env(CTS_MAX_SLEW)
}
clock_tree_synthesis {*}$cluster_options -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(REPORTS_DIR)/$::env(STAGE).tree.rpt

# leaf nets across a memory
# The tree's clusters don't see the memories, and a leaf net with sinks on both sides of one is routed round
# its end, a millimetre or more. Each register across a memory from its leaf buffer moves to the nearest
# leaf net on its own side that carries the same clock at the same depth of the tree and has room. Clock
# gates stay where the tree put them, since their branches are balanced from there.
set memory_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc across {boxes from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach box $boxes {
    if {[$box yMin] >= min($y0, $y1) && [$box yMax] <= max($y0, $y1) &&
        [$box xMin] < max($x0, $x1) && [$box xMax] > min($x0, $x1)} {
      return 1
    }
  }
  return 0
}
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}
proc driver_of {net} {
  lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}
proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
proc pin_of {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# each leaf net with its clock, told by the gate or port above the tree, the count of inverters to it and
# the count of buffers and inverters in between
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength [lmap sink $sinks {expr {[is_buffer [$sink getInst]] ? $sink : [continue]}}]]} {
    continue
  }
  set inversions 0
  set depth 0
  set upper $driver
  while {$upper ne "" && [is_buffer [$upper getInst]]} {
    set cell [lindex [get_lib_cells */[[[$upper getInst] getMaster] getName]] 0]
    incr inversions [get_property $cell is_inverter]
    incr depth
    set input [lindex [lmap iterm [[$upper getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set upper [driver_of [$input getNet]]
  }
  set root [expr {$upper eq "" ? "port" : [[$upper getInst] getName]}]
  dict set leaves [$net getName] [list $net [position $driver] "$root [expr {$inversions % 2}] $depth"]
}

set moved 0
set stranded 0
dict for {name leaf} $leaves {
  lassign $leaf net place clock
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || ![across $memory_boxes $place [position $sink]]} {
      continue
    }
    set drives_clock 0
    foreach output [[$sink getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      incr stranded
      continue
    }
    set best ""
    set best_distance 0
    dict for {other candidate} $leaves {
      lassign $candidate other_net other_place other_clock
      if {$other eq $name || $other_clock ne $clock || [llength [$other_net getITerms]] > $::env(CTS_CLUSTER_SIZE) ||
          [across $memory_boxes $other_place [position $sink]]} {
        continue
      }
      lassign $other_place x0 y0
      lassign [position $sink] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr stranded
      continue
    }
    $sink disconnect
    $sink connect $best
    incr moved
  }
}
puts "$moved registers moved to a leaf net on their own side of a memory, $stranded clock pins left where they were"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# registers clocked one stage earlier, where a level names them
# Each named register's clock pin moves from its leaf net to the net that drives the leaf buffer, where that net
# has room under the fanout limit, so that the paths it launches gain the leaf buffer's delay. The repairs that
# follow see the change.
foreach name $::env(CLOCK_EARLY_REGISTERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name to clock earlier"
  }
  set iterm [$inst findITerm CLK]
  set leaf_driver [driver_of [$iterm getNet]]
  if {$leaf_driver eq "" || ![is_buffer [$leaf_driver getInst]]} {
    error "$name is not clocked from a tree buffer"
  }
  set leaf_input [lindex [lmap candidate [[$leaf_driver getInst] getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}] 0]
  set parent [$leaf_input getNet]
  if {[llength [$parent getITerms]] >= $::env(CTS_CLUSTER_SIZE)} {
    error "[$parent getName] has no room for $name under the fanout limit"
  }
  set slow [lindex $::env(TIMING_MODES) 0]_slow
  set before [clock_arrival [pin_of $iterm] $slow]
  $iterm disconnect
  $iterm connect $parent
  estimate_parasitics -placement
  puts [format "%s: clocked from %s, %.3f ns earlier at %s" $name [$parent getName] \
    [expr {$before - [clock_arrival [pin_of $iterm] $slow]}] $slow]
}

# memory branch
# One buffer at the root drives the memories' clock pins, so that they see the root's arrival and one stage.
foreach early $early_pins {
  lassign $early iterm root name
  $iterm connect $root
}
set trunk [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) \
  -load_pins [get_pins [lmap early $early_pins {lindex $early 2}]] -buffer_name memory_clock -net_name memory_clock]
set branch_buffers [list $trunk]
estimate_parasitics -placement

# a place outside the halo in front of a memory pin, in microns
proc before_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set step_x [expr {round(($halo_x + 5) * $dbu)}]
  set step_y [expr {round(($halo_y + 5) * $dbu)}]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {abs($y - [$box yMin]) < $step_y} {
    set y [expr {[$box yMin] - $step_y}]
  } elseif {abs($y - [$box yMax]) < $step_y} {
    set y [expr {[$box yMax] + $step_y}]
  } elseif {abs($x - [$box xMin]) < $step_x} {
    set x [expr {[$box xMin] - $step_x}]
  } else {
    set x [expr {[$box xMax] + $step_x}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# advance of each memory over the registers' mean arrival, at the slow corner
# A memory that runs too far ahead gets a buffer of its own in front of its pin, sized so that the advance
# lands nearest the middle of its range, and another if that is not enough.
lassign $::env(MEMORY_CLOCK_ADVANCE) least_advance most_advance
set middle [expr {($least_advance + $most_advance) / 2}]
set slow_scene [lindex $::env(TIMING_MODES) 0]_slow
proc advance_of {name scene {mean ""}} {
  if {$mean eq ""} {
    set mean [mean_clock_arrival clk $scene]
  }
  expr {$mean - [clock_arrival [get_pins $name] $scene]}
}

# the cell of a branch buffer that brings the memories' advances nearest the middle of their range
proc size_for_advance {buffer names scene middle} {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set best ""
  foreach size $::env(CLOCK_BRANCH_SIZES) {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set worst 0
    foreach name $names {
      set worst [expr {max($worst, abs([advance_of $name $scene] - $middle))}]
    }
    if {$best eq "" || $worst < $best_worst} {
      set best $size
      set best_worst $worst
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
}

set early_names [lmap early $early_pins {lindex $early 2}]
size_for_advance $trunk $early_names $slow_scene $middle

# tap of the memory branch
# Where the registers sit far behind the root, as at a parent whose blocks bring their own latency, the
# branch starts instead at the tree net whose arrival puts the memories nearest the middle of their range.
# A tap must have room for one more load under the fanout limit. The trials take the registers' mean once,
# without the branch, because it takes seconds at the parent.
set mean [mean_clock_arrival clk $slow_scene]
set worst [tcl::mathfunc::max {*}[lmap name $early_names {advance_of $name $slow_scene $mean}]]
if {$worst > $most_advance} {
  # the branch keeps its strong buffer here, since a weak one would slow the memories' clock edge and
  # lengthen their hold
  set trunk_inst [$block findInst [get_full_name $trunk]]
  $trunk_inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
  estimate_parasitics -placement
  set trunk_input [lindex [lmap iterm [$trunk_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set trunk_root [$trunk_input getNet]
  set root_arrival [clock_arrival [pin_of $trunk_input] $slow_scene]
  set branch_delay [expr {[tcl::mathfunc::max {*}[lmap name $early_names {clock_arrival [get_pins $name] $slow_scene}]] - $root_arrival}]
  lassign [position $trunk_input] trunk_x trunk_y

  # the branch's input loads the root and so moves every register behind it
  $trunk_input disconnect
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk $slow_scene]
  set wanted [expr {$mean - $middle - $branch_delay}]

  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $trunk_root || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      continue
    }
    if {[catch {clock_arrival [pin_of $driver] $slow_scene} arrival] || abs($arrival - $wanted) > 0.3} {
      continue
    }
    lassign [position $driver] x y
    lappend candidates [list $net [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]]
  }

  set best ""
  set candidates [lrange [lsort -integer -index 1 $candidates] 0 11]
  # a level may let the root compete, where the registers' mean lies only just past the window from it and
  # the memories' own buffers can take up the rest
  if {$::env(MEMORY_TAP_ROOT) ne ""} {
    lappend candidates [list $trunk_root 0]
  }
  foreach candidate $candidates {
    lassign $candidate net distance
    $trunk_input connect $net
    estimate_parasitics -placement
    set gap [tcl::mathfunc::max {*}[lmap name $early_names {expr {abs([advance_of $name $slow_scene $mean] - $middle)}}]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
    $trunk_input disconnect
  }
  if {$best eq ""} {
    error [format "no tree net arrives near %.3f ns at %s for the memory branch" $wanted $slow_scene]
  }
  $trunk_input connect $best
  estimate_parasitics -placement
  puts [format "memory branch taps %s, %.3f ns from the middle of the range" [$best getName] $best_gap]
}
foreach early $early_pins {
  lassign $early iterm root name
  set label [string map {. _ / _} $name]
  set advance [advance_of $name $slow_scene]
  for {set added 0} {$advance > $most_advance && $added < 3} {incr added} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins [get_pins $name] \
      -location [before_pin $iterm] -buffer_name ${label}_delay -net_name ${label}_delay]
    lappend branch_buffers $buffer
    size_for_advance $buffer [list $name] $slow_scene $middle
    set advance [advance_of $name $slow_scene]
  }
  puts [format "%s: %.3f ns ahead of the registers at %s, %d buffer(s) of its own" $name $advance $slow_scene $added]
}
foreach early $early_pins {
  set name [lindex $early 2]
  set advance [advance_of $name $slow_scene]
  if {$advance < $least_advance || $advance > $most_advance} {
    error [format "%s is clocked %.3f ns ahead of the registers, outside %s ns" $name $advance $::env(MEMORY_CLOCK_ADVANCE)]
  }
}

# a clock whose registers must keep an earlier layout's mean arrival, as the chip's tree is balanced to it
# Buffers go between its port and its tree until the mean passes the target at the slow corner. One buffer's
# delay is a step of 60 ps or more there, so the last two are sized together to come nearest it. Everything
# behind the port moves alike, the blocks and memories too. An entry may name the chain's cell as clock:target:cell.
foreach pair $::env(CLOCK_ARRIVALS) {
  lassign [split $pair :] clock target chain_cell
  if {$chain_cell eq ""} {
    set chain_cell [expr {$::env(CLOCK_CHAIN_BUFFER) ne "" ? $::env(CLOCK_CHAIN_BUFFER) : $::env(CLOCK_BRANCH_BUFFER)}]
  }
  set net [[$block findBTerm $clock] getNet]
  set chain {}
  while {[set gap [expr {$target - [mean_clock_arrival $clock $slow_scene]}]] > 0} {
    if {[llength $chain] == 60} {
      error [format "%s is still %.3f ns ahead of %.3f ns after %d buffers" $clock $gap $target [llength $chain]]
    }
    set buffer [insert_buffer -buffer_cell $chain_cell -net [get_nets [$net getName]] \
      -buffer_name ${clock}_arrival -net_name ${clock}_arrival]
    estimate_parasitics -placement
    lappend chain [$block findInst [get_full_name $buffer]]
    lappend branch_buffers $buffer
  }
  set trimmed [lrange $chain end-1 end]
  set best {}
  foreach sizes [expr {[llength $trimmed] == 0 ? {} : [llength $trimmed] == 2 ?
      [concat {*}[lmap first $::env(CLOCK_BRANCH_SIZES) {lmap second $::env(CLOCK_BRANCH_SIZES) {list $first $second}}]] :
      [lmap size $::env(CLOCK_BRANCH_SIZES) {list $size}]}] {
    foreach inst $trimmed size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    set remaining [expr {abs($target - [mean_clock_arrival $clock $slow_scene])}]
    if {![llength $best] || $remaining < $best_remaining} {
      set best $sizes
      set best_remaining $remaining
    }
  }
  foreach inst $trimmed size $best {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  puts [format "%s: %d buffers after its port, the last two %s, registers %.3f ns from the target %.3f ns at %s" \
    $clock [llength $chain] $best [expr {[mean_clock_arrival $clock $slow_scene] - $target}] $target $slow_scene]
}

# clocks aligned with another clock's registers
# Such a clock comes from the same source outside and is timed with the other, but its own tree is short. A
# chain of buffers goes between its port and the gates that lead it into its tree, until its registers' mean
# arrival meets the other's. In the test modes those gates take clk from the tree, which has balanced them
# already, so the chain stays out of that way.
foreach pair $::env(CLOCK_ALIGNMENTS) {
  lassign [split $pair :] clock reference
  set net [[$block findBTerm $clock] getNet]
  set target [mean_clock_arrival $reference $slow_scene]
  set gap [expr {$target - [mean_clock_arrival $clock $slow_scene]}]
  set chain 0
  while {$gap > 0} {
    if {$chain == 60} {
      error [format "%s is still %.3f ns ahead of %s after %d buffers" $clock $gap $reference $chain]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name ${clock}_align -net_name ${clock}_align]
    estimate_parasitics -placement
    set step [expr {$gap - ($target - [mean_clock_arrival $clock $slow_scene])}]
    set gap [expr {$gap - $step}]
    incr chain
    lappend branch_buffers $buffer
    if {$gap < 0 || $step <= 0} {
      set inst [$block findInst [get_full_name $buffer]]
      set best ""
      foreach size $::env(CLOCK_BRANCH_SIZES) {
        $inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set remaining [expr {abs($target - [mean_clock_arrival $clock $slow_scene])}]
        if {$best eq "" || $remaining < $best_remaining} {
          set best $size
          set best_remaining $remaining
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics -placement
      break
    }
  }
  set gap [expr {$target - [mean_clock_arrival $clock $slow_scene]}]
  puts [format "%s: %d buffers after its port, registers %.3f ns from the mean of %s at %s" \
    $clock $chain $gap $reference $slow_scene]
}

# block branch
# The blocks' clock pins join the port's net ahead of the registers' chain, through a buffer beside the port and a
# tree of their own from the cells of BLOCK_CLOCK_BUFFERS, and a chain in front of that tree brings their mean
# arrival to the level's target at the slow corner (BLOCK_CLOCK_TARGET), the last two buffers sized together.
# Tapped from the registers' tree instead, the blocks at the east end could not be reached early enough, since
# the registers' trunk reaches them only after the chain at the port.
if {[llength $block_clock_pins]} {
  lassign $::env(BLOCK_CLOCK_TARGET) port_name target
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  foreach pin $block_clock_pins {
    [lindex $pin 0] connect $port_net
  }
  set names [lmap pin $block_clock_pins {lindex $pin 2}]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu + 5}]
  set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
  set root [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins [get_pins $names] \
    -location [list $port_x $port_y] -buffer_name block_clock -net_name block_clock]
  lappend branch_buffers $root
  set root_inst [$block findInst [get_full_name $root]]
  set root_output [lindex [lmap iterm [$root_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  detailed_placement
  clock_tree_synthesis -clk_nets [[$root_output getNet] getName] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -buf_list $::env(BLOCK_CLOCK_BUFFERS) -max_slew $::env(BLOCK_CLOCK_MAX_SLEW)
  estimate_parasitics -placement
  proc block_arrival {names scene} {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [clock_arrival [get_pins $name] $scene]}]
    }
    expr {$sum / [llength $names]}
  }
  puts [format "block branch: %s from %.3f to %.3f ns at %s before its chain" $names \
    [tcl::mathfunc::min {*}[lmap name $names {clock_arrival [get_pins $name] $slow_scene}]] \
    [tcl::mathfunc::max {*}[lmap name $names {clock_arrival [get_pins $name] $slow_scene}]] $slow_scene]
  set root_input [lindex [lmap iterm [$root_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set chain {}
  while {[block_arrival $names $slow_scene] < $target} {
    if {[llength $chain] == 60} {
      error [format "the blocks are still %.3f ns ahead of %.3f ns after %d buffers" \
        [expr {$target - [block_arrival $names $slow_scene]}] $target [llength $chain]]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins [pin_of $root_input] \
      -location [list $port_x $port_y] -buffer_name block_clock_arrival -net_name block_clock_arrival]
    detailed_placement
    estimate_parasitics -placement
    lappend chain [$block findInst [get_full_name $buffer]]
    lappend branch_buffers $buffer
    set root_input [lindex [lmap iterm [[lindex $chain end] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  }
  set trimmed [lrange $chain end-1 end]
  set best {}
  foreach sizes [expr {[llength $trimmed] == 0 ? {} : [llength $trimmed] == 2 ?
      [concat {*}[lmap first $::env(CLOCK_BRANCH_SIZES) {lmap second $::env(CLOCK_BRANCH_SIZES) {list $first $second}}]] :
      [lmap size $::env(CLOCK_BRANCH_SIZES) {list $size}]}] {
    foreach inst $trimmed size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    set remaining [expr {abs($target - [block_arrival $names $slow_scene])}]
    if {![llength $best] || $remaining < $best_remaining} {
      set best $sizes
      set best_remaining $remaining
    }
  }
  foreach inst $trimmed size $best {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  puts [format "block branch: %d buffers in its chain, blocks' mean %.3f ns against the target %.3f ns at %s, registers' mean %.3f ns" \
    [llength $chain] [block_arrival $names $slow_scene] $target $slow_scene [mean_clock_arrival clk $slow_scene]]
}

set_dont_touch $branch_buffers
detailed_placement

# the tree and its timing after it
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
read_modes
estimate_parasitics -placement
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).tree_slack.rpt

# repairs at both corners and in every mode
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

repair_hold
detailed_placement
check_placement -verbose

# scan enable must reach its flops through a tree of buffers
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set scan_loads [llength [get_pins -of_objects $scan_enable -filter "direction == input"]]
if {$scan_loads > 8} {
  error "scan_en drives $scan_loads pins without a buffer tree"
}

estimate_parasitics -placement
check_endpoints
report_scenes
report_clock_figures

save_stage
