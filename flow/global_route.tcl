source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]

# diodes at blocks whose abstracts give no antenna figures
# The antenna check sees nothing beyond the edge of such a block, so each of its inputs and each gate that it
# drives gets a diode beside it. The kit's memories carry their figures and get none. The blocks named in
# ANTENNA_GUARDED_BLOCKS get diodes although their abstracts carry figures, because sign-off and the kit's
# deck pass most faults on nets across a block's edge, and nothing after this stage would catch a wrong figure.
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set figures 0
  foreach mterm [$master getMTerms] {
    if {[$mterm hasDefaultAntennaModel]} {
      incr figures
    }
  }
  if {$figures && [$master getName] ni $::env(ANTENNA_GUARDED_BLOCKS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set guarded [expr {[$iterm isInputSignal] ? [list $iterm] : [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]}]
    foreach pin $guarded {
      lassign [$pin getAvgXY] found x y
      set cell [odb::dbInst_create $block $diode "antenna_[$inst getName]_[incr diodes]"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm $diode_pin] connect $net
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  puts "$diodes diodes at the pins of blocks"
}

# routing capacity
# Metal2 and Metal3 give part of their tracks to the cells' pins and the rails' vias, which the global
# route keeps free for detailed routing.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first route, judged on its congestion and timing before any repair
# The router writes a congestion report only where gcell edges overflow.
set congestion $::env(REPORTS_DIR)/$::env(STAGE).congestion.rpt
file delete $congestion
# Wires keep to the tracks, since routes off them leave the detailed router rules to mend.
global_route -keep_to_tracks -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).route_slack.rpt

# repairs on the routed wires, in every scene
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement

# antennas, with diodes where the routes break the ratios
repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# final route
# The cells that the repairs add overflow an incremental route, so every net is routed again, and the
# router's rounds against congestion run to their limit rather than ending early. A route with any gcell
# edge short of tracks stops the stage. Edges over the adjusted capacity but with free tracks are listed in
# the congestion report.
if {[file exists $congestion]} {
  file rename -force $congestion $::env(REPORTS_DIR)/$::env(STAGE).first_congestion.rpt
}
global_route -keep_to_tracks -congestion_iterations $::env(GLOBAL_ROUTE_ROUNDS) -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
check_endpoints
report_scenes
report_clock_figures
save_stage
