source [file dirname [info script]]/common.tcl

# every mode of the constraints at the slow and the fast corner
# The first mode's scenes are the corners that the libraries are read into. The other modes get scenes of
# their own on the same libraries before their constraints are read, so that repairs see setup and hold of
# all modes together.
proc load_scenes {} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(INPUT_DB)

  set first [lindex $::env(TIMING_MODES) 0]
  define_corners ${first}_slow ${first}_fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner ${first}_slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ${first}_fast $lib
  }
  foreach mode $::env(TIMING_MODES) {
    if {$mode ne $first} {
      set_mode $mode
      define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    read_mode $mode
  }
  set_mode $first

  set_dont_use $::env(DONT_USE_CELLS)

  # layer values correlated with the extraction rules, which estimates on global routes need
  # Without them those estimates gave half the wire capacitance that extraction found on long nets.
  source $::env(LAYER_RC_FILE)
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# after the tree the port budgets follow its mean arrival, so the constraints are read again then
proc read_mode {mode} {
  read_sdc -mode $mode constraints/$::env(DESIGN_NAME).$mode.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# The port budgets take their reference register from every scene loaded. Read again in the same session,
# the first mode would also see the other modes, whose clocks are still ideal there and reach registers that
# the first mode's clk never reaches (those behind the test clock muxes), and could take one of these. The
# other modes' clocks are therefore held at their first cells while it is read.
proc read_modes {} {
  set first [lindex $::env(TIMING_MODES) 0]
  set others [lrange $::env(TIMING_MODES) 1 end]
  set held {}
  foreach mode $others {
    set_mode $mode
    set loads {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend loads {*}[get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]
      }
    }
    set_disable_timing $loads
    dict set held $mode $loads
  }
  read_mode $first
  foreach mode $others {
    set_mode $mode
    unset_disable_timing [dict get $held $mode]
    read_mode $mode
  }
  set_mode $first
}

# worst slack of each path group, late and early, in every scene
proc report_scenes {} {
  set report $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt
  file delete $report
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach side {max min} {
      with_output_to_variable table {report_checks -scenes $name -path_delay $side -format slack_only}
      set figures [open $report a]
      puts $figures "$name $side"
      puts $figures $table
      close $figures
      foreach line [split $table \n] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
          puts [format "%-14s %-4s %-13s %8s" $name $side $group $slack]
        }
      }
    }
  }
}

# slew, load and fanout repair, with the scan enable free
# Every mode holds scan_en constant, and repair passes over constant nets, whose slew then reads as zero.
# Sign-off limits their slew all the same, and a scan enable branch that ran round a memory on one small
# buffer reached 2.6 ns. The case is lifted for this repair and set again from each mode's constraints.
proc repair_design_all_nets {} {
  foreach mode $::env(TIMING_MODES) {
    set constraints [open constraints/$::env(DESIGN_NAME).$mode.sdc]
    set found [regexp -line {^set_case_analysis\s+(\S+)\s+\[get_ports scan_en\]} [read $constraints] -> value]
    close $constraints
    if {!$found} {
      error "no case for scan_en in the $mode constraints"
    }
    dict set cases $mode $value
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
  # A level may bound the edges of its signal nets below the cells' own limit, for the repairs alone. With the
  # kit's 2.5 ns at the slow corner, and a fifth or two in hand, repair left long wires along the strip driven by
  # chains of the smallest cells, each edge near 1 ns.
  if {$::env(SIGNAL_MAX_SLEW) ne ""} {
    foreach mode $::env(TIMING_MODES) {
      set_mode $mode
      set_max_transition $::env(SIGNAL_MAX_SLEW) [current_design]
    }
    set_mode [lindex $::env(TIMING_MODES) 0]
  }
  repair_design -slew_margin $::env(DESIGN_REPAIR_MARGIN) -cap_margin $::env(DESIGN_REPAIR_MARGIN)
  foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    set_case_analysis [dict get $cases $mode] [get_ports scan_en]
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
}

# every endpoint is timed, except input ports that nothing reads
proc check_endpoints {} {
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {\[*} $name] || [string match {Warning:*} $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input" ||
        [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] != 0} {
      error "unconstrained endpoint $name"
    }
    puts "input $name is read by nothing and left untimed"
  }
}

# clock pins of the memories that run ahead of the registers
proc early_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach pattern $::env(EARLY_CLOCK_PINS) {
        if {[string match $pattern $name]} {
          lappend names $name
        }
      }
    }
  }
  if {[llength $names] != [llength $::env(EARLY_CLOCK_PINS)]} {
    error "[llength $names] memory clock pins found for the patterns $::env(EARLY_CLOCK_PINS)"
  }
  return $names
}

# hold repair in every scene, with the cells that it adds in front of each memory reported
# Delay cells are freed for this repair alone, where one of them takes the place of three buffers.
# The memories' inputs need up to 1.2 ns of hold at the slow corner, and it moves steeply with their input
# slew, so they are repaired against a wider hold uncertainty, and the specification's is restored after.
proc repair_hold {} {
  set block [ord::get_db_block]
  set memory_clock_pins [get_pins [early_clock_pins]]
  foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins
  }
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    unset_clock_uncertainty -hold $memory_clock_pins
  }
  set_mode [lindex $::env(TIMING_MODES) 0]

  set added [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] 1
    }
  }
  set figures [open $::env(REPORTS_DIR)/$::env(STAGE).hold_cells.rpt w]
  set lines [list "[dict size $added] hold cells added"]
  foreach name [early_clock_pins] {
    set memory [$block findInst [file dirname $name]]
    set cells 0
    set padded 0
    foreach iterm [$memory getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set chain 0
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set drivers [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}]
        if {[llength $drivers] != 1 || ![dict exists $added [[[lindex $drivers 0] getInst] getName]]} {
          break
        }
        incr chain
        set inputs [lmap candidate [[[lindex $drivers 0] getInst] getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
        set net [[lindex $inputs 0] getNet]
      }
      incr cells $chain
      if {$chain} {
        incr padded
      }
    }
    lappend lines "[$memory getName]: $cells hold cells on $padded inputs"
  }
  foreach line $lines {
    puts $line
    puts $figures $line
  }
  close $figures
}

# midpoint of the early and late rising arrival at a clock pin, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# insertion delay, skew and each memory's advance over the registers, at both corners of the first mode
proc report_clock_figures {} {
  set figures [open $::env(REPORTS_DIR)/$::env(STAGE).clock.rpt w]
  foreach corner {slow fast} {
    set scene [lindex $::env(TIMING_MODES) 0]_$corner
    set mean [mean_clock_arrival clk $scene]
    set lines [list [format "%s: mean register arrival %.3f ns" $scene $mean]]
    foreach name [early_clock_pins] {
      lappend lines [format "  %s %.3f ns ahead" $name [expr {$mean - [clock_arrival [get_pins $name] $scene]}]]
    }
    foreach line $lines {
      puts $line
      puts $figures $line
    }
    with_output_to_variable latency {report_clock_latency -scenes $scene -digits 3}
    with_output_to_variable skew {report_clock_skew -scenes $scene -digits 3}
    puts $figures $latency
    puts $figures $skew
  }
  close $figures
}

# extracted parasitics for every scene
# Sign-off scales the extracted capacitance by corner (EXTRACTION_CAP_SCALES, such as slow 1.12 fast 0.88), so
# each scene reads a copy of the flow's own extraction with its corner's scale. Read once for all scenes, the
# nominal figures had shown 0.42 ns more setup slack at the slow corner than sign-off found.
proc read_parasitics {spef} {
  if {$::env(EXTRACTION_CAP_SCALES) eq ""} {
    read_spef $spef
    return
  }
  foreach {corner scale} $::env(EXTRACTION_CAP_SCALES) {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> unit name]} {
        puts $out "*C_UNIT [expr {$unit * $scale}] $name"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    foreach scene [get_scenes *] {
      if {[string match *_$corner [get_name $scene]]} {
        read_spef -corner [get_name $scene] $copy
      }
    }
  }
}

# a fresh check of the routing and the antenna rules, which must find nothing
proc check_routing {} {
  set report $::env(REPORTS_DIR)/$::env(STAGE).check_drc.rpt
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "$report holds what is not a list of violations"
  }
  if {$markers != 0} {
    error "$markers routing violations, listed in $report"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/$::env(STAGE).antenna.rpt]
  if {$antennas != 0} {
    error "$antennas antenna violations"
  }
  puts "no routing or antenna violations"
}
