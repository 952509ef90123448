source [file dirname [info script]]/../scenes.tcl
set ::clock_tree_built 1
load_scenes
source [file dirname [info script]]/../eco/steps.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_parasitics [file rootname $::env(INPUT_DB)].spef

# worst slack at a pin over the scenes of one corner, by the router's timer
proc pin_slack {pin side corner} {
  set worst ""
  foreach scene [get_scenes *_$corner] {
    with_output_to_variable text {report_checks -to [get_pins $pin] -path_delay $side -scenes [get_name $scene] -format end -digits 4}
    foreach line [split $text \n] {
      if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$worst eq ""} {
    error "no $side check at $pin at the $corner corner"
  }
  return $worst
}

set file [open $::env(HOLD_PLAN)]
set plan [split [string trim [read $file]] \n]
close $file
if {[llength $plan] == 0 || [lindex $plan 0] eq ""} {
  error "the hold plan names no endpoint"
}

# The guard is the largest amount by which the router's timer reads more hold than flat timing at the planned
# endpoints, before any change, so that cells sized by the router's figures keep the margin in flat timing.
set guard 0.0
set entries {}
foreach line $plan {
  lassign $line cell net inst pin flat mode corner old_net
  set iterm [[$block findInst $inst] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    error "$inst/$pin is on [[$iterm getNet] getName], where the plan has $old_net"
  }
  set name $inst/$pin
  set router [pin_slack $name min fast]
  set difference [expr {$router - $flat}]
  puts [format "%s: hold %.4f ns by flat timing (%s, %s), %.4f ns by the router, %+.4f" $name $flat $mode $corner $router $difference]
  if {$difference > $guard} {
    set guard $difference
  }
  lappend entries [list $cell $net $inst $pin $flat $router]
}
set target [expr {$::env(HOLD_SLACK_MARGIN) + $guard}]
puts [format "guard %.4f ns, each planned endpoint kept at %.4f ns of hold by the router" $guard $target]

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "$fill_count fill cells taken out"

foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# each endpoint takes the smallest delay cell in front of its pin, placed at its register
set cells $::env(HOLD_DELAY_CELLS)
set touched {}
global_route -start_incremental
foreach entry $entries {
  lassign $entry cell_name net_name inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set cell [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] $cell_name]
  set net [odb::dbNet_create $block $net_name]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $old
  [$cell findITerm X] connect $net
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend touched [$old getName] $net_name
  set wire [$old getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
set names [lmap entry $entries {lindex $entry 0}]
legalize_only $names 0
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE).congestion.rpt
route_and_extract

# a cell whose endpoint still reads less than the target takes the next size, at most twice
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach entry $entries {
    lassign $entry cell_name net_name inst_name pin
    if {[pin_slack $inst_name/$pin min fast] < $target} {
      lappend short $cell_name
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach name $short {
    set cell [$block findInst $name]
    set next [lindex $cells [expr {[lsearch $cells [[$cell getMaster] getName]] + 1}]]
    if {$next eq ""} {
      error "$name is the largest delay cell and its endpoint still reads less than $target ns"
    }
    $cell swapMaster [$db findMaster $next]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_connect
  legalize_only $names 0
  global_route -end_incremental
  route_and_extract
  puts "round $round: [llength $short] delay cells sized up"
}

# every planned endpoint keeps the target in hold and the margin in setup
set figures [open $::env(REPORTS_DIR)/$::env(STAGE).endpoints.rpt w]
puts $figures [format "guard %.4f ns, target %.4f ns" $guard $target]
puts $figures [format "%-48s %-22s %8s %8s %8s %8s" endpoint cell flat router hold setup]
set failed 0
foreach entry $entries {
  lassign $entry cell_name net_name inst_name pin flat router
  set hold [pin_slack $inst_name/$pin min fast]
  set setup [pin_slack $inst_name/$pin max slow]
  set master [[[$block findInst $cell_name] getMaster] getName]
  puts $figures [format "%-48s %-22s %8.4f %8.4f %8.4f %8.4f" $inst_name/$pin $master $flat $router $hold $setup]
  if {$hold < $target || $setup < $::env(SETUP_SLACK_MARGIN)} {
    set failed 1
  }
}
close $figures
puts [exec cat $::env(REPORTS_DIR)/$::env(STAGE).endpoints.rpt]
if {$failed} {
  error "an endpoint misses the hold target or the setup margin"
}

if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(STAGE).antenna.rpt] != 0} {
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  global_route -end_incremental
  route_until_clean
}
check_routing

set lists [open $::env(RESULTS_DIR)/$::env(STAGE).lists w]
puts $lists [list added [lmap name $names {list $name [[[$block findInst $name] getMaster] getName]}]]
puts $lists [list nets [lsort -unique $touched]]
close $lists

save_stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
read_parasitics $::env(RESULTS_DIR)/$::env(STAGE).spef
report_scenes
