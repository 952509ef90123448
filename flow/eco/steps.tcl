proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# detailed routing, called again while it leaves violations
# Around the store's south-west corner the patch's nets meet the densest wiring of the top, where one call
# stops with violations that further calls, going on from its wires, clear. The router rests after three
# starts that leave as many violations, so each further call draws with a seed of its own and may run on
# for a while.
proc route_until_clean {{calls 12}} {
  set report $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt
  for {set call 1} {$call <= $calls} {incr call} {
    file delete $report
    if {$call == 1} {
      detailed_route -output_drc $report -verbose 1
    } else {
      detailed_route -output_drc $report -verbose 1 -or_seed $call -droute_time_limit 300
    }
    set left [route_violations $report]
    puts "detailed route call $call: $left violations left"
    if {$left == 0} {
      return
    }
  }
}

# legalization of the given cells with every other cell locked, each other cell taking its own status back
# The given cells keep free sites beside them, so that their pins do not crowd the rows around the memories.
proc legalize_only {names padding} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      dict set movable $name 1
    }
  }
  set names [dict keys $movable]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set statuses [$inst getName] [list [$inst getPlacementStatus] $x $y]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set cells [get_cells $names]
  set_placement_padding -instances $cells -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  dict for {name entry} $statuses {
    lassign $entry status x y
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
      error "$name moved from $x $y to $new_x $new_y"
    }
  }
}

# repairs in every scene with the flow's margins, with every cell but the given ones held, so that repair
# buffers nets and sizes only those cells; returns the cells that it added
proc repair_around {names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      dict set free $name 1
    }
  }
  set held {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $free [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch [get_cells $held]
  repair_design_all_nets
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold
  unset_dont_touch [get_cells $held]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# detailed routes of the nets that the last incremental session changed, then their extraction, read at once
proc route_and_extract {} {
  route_until_clean
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(STAGE).round.spef
  write_spef $spef
  read_parasitics $spef
}
