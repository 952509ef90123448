sta::set_thread_count $::env(FLAT_THREADS)
set reports $::env(FLAT_REPORTS)
set figures [open $reports/figures.txt w]
set scratch $reports/scratch.rpt
source [file join [file dirname [info script]] annotation.tcl]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
  puts "FIGURE $name $value"
}

proc worst {side} {
  return [sta::format_time [sta::worst_slack_cmd $side] 4]
}

proc total {side} {
  return [sta::format_time [sta::total_negative_slack_cmd $side] 4]
}

# least slack in a report of the end format, empty when it lists no path
proc least_slack {text} {
  set least ""
  foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, linked at the top
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $::env(FLAT_TOP_MODULE)
foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    error "the top netlist has no instance $instance"
  }
  if {[get_property $cell ref_name] ne $::env(FLAT_PART_MODULE) || ![get_property $cell is_hierarchical]} {
    error "$instance is a [get_property $cell ref_name], not the netlist of $::env(FLAT_PART_MODULE)"
  }
}
set found [llength [get_cells -quiet -filter "ref_name == $::env(FLAT_PART_MODULE)" *]]
if {$found != [llength $::env(FLAT_INSTANCES)]} {
  error "the top holds $found instances of $::env(FLAT_PART_MODULE), not [llength $::env(FLAT_INSTANCES)]"
}
figure cells [sta::network_leaf_instance_count]

# parasitics of both levels in one network
read_spef $::env(FLAT_SPEF)

# constraints of the mode
if {$::env(FLAT_TOP_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

if {$::env(FLAT_TOP_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  # The top has no clock tree yet, so its clocks stay ideal. Each partition's own tree is timed from its
  # clock pin, which is taken to be reached with no delay and no slew, and the top's registers and ports
  # are given the partitions' mean register arrival as ideal latency, as the top's balanced tree will.
  set core [get_clocks clk]
  set entry {}
  foreach instance $::env(FLAT_INSTANCES) {
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry $pin
      }
    }
  }
  set source [get_ports clk]
  set_propagated_clock $entry
  set_drive 0 $source
  set_assigned_transition 0 $entry
  set_assigned_delay -net -from $source -to $entry 0

  set arrivals {}
  foreach pin [all_registers -rise_clock $core -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_part* $name] || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at $name"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  if {![llength $arrivals]} {
    error "no partition register is clocked by clk"
  }
  set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure estimated_top_latency [format %.4f $latency]
  set_clock_latency $latency [get_clocks -quiet {clk axi_clk}]
}

check_annotation

# slack of every path
figure setup_ws [worst max]
figure setup_tns [total max]
figure hold_ws [worst min]
figure hold_tns [total min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 3 > $reports/hold_paths.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 > $reports/hold_ends.rpt

# paths across the boundary, each way
set inputs {}
set outputs {}
foreach instance $::env(FLAT_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
foreach {name pins} [list into $inputs out_of $outputs] {
  foreach side {max min} {
    set text [report_text report_checks -through $pins -path_delay $side -format end -digits 4]
    set slack [least_slack $text]
    if {$slack eq ""} {
      error "no path $name the partitions at $side delay"
    }
    figure ${name}_partitions_${side}_ws $slack
  }
}

# worst paths and every partition pin, for the comparison with each level alone
proc boundary_pin {pin outside} {
  set inner [get_full_name [get_nets -of_objects $pin]]
  set found [get_pins -quiet $inner]
  if {$found ne "" && [get_property $found is_hierarchical]} {
    return $inner
  }
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $outside]] {
    if {[get_property $candidate is_hierarchical] && [string match [lindex [split $inner /] 0]/* [get_full_name $candidate]]} {
      return [get_full_name $candidate]
    }
  }
  error "no partition pin between [get_full_name $outside] and [get_full_name $pin]"
}

proc owner {name} {
  if {[regexp {^(u_part\d+)/} $name -> instance]} {
    return $instance
  }
  return ""
}

if {$::env(FLAT_PATHS) > 0} {
  set file [open $reports/paths.tsv w]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
                   -sort_by_slack] {
      # the path's pins run back from the end through the launching clock's tree: keep the data path
      set start [get_full_name [$end startpoint]]
      set pins [[$end path] pins]
      set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
      if {$index < 0} {
        error "the path to [get_full_name [$end pin]] does not pass its startpoint $start"
      }
      set pins [lreverse [lrange $pins 0 $index]]
      set crossed {}
      set previous ""
      foreach pin $pins {
        if {$previous ne "" && [owner [get_full_name $pin]] ne [owner [get_full_name $previous]]} {
          if {[owner [get_full_name $pin]] ne ""} {
            lappend crossed [boundary_pin $pin $previous]
          } else {
            lappend crossed [boundary_pin $previous $pin]
          }
        }
        set previous $pin
      }
      puts $file [join [list $side [sta::format_time [$end slack] 4] $start \
                          [get_full_name [$end pin]] [join $crossed ,]] \t]
    }
  }
  close $file

  # register to register only: a path from or to a top port counts from the budgets' mean clock arrival,
  # which covers every register here and only the top's own at the top
  set file [open $reports/pins.tsv w]
  set launch [all_registers -clock_pins]
  set capture [all_registers -data_pins]
  foreach pin [concat $inputs $outputs] {
    set row [list [get_full_name $pin] [get_property $pin direction]]
    if {[get_property $pin direction] eq "input"} {
      set selection [list -from $launch -through $pin]
    } else {
      set selection [list -through $pin -to $capture]
    }
    foreach side {max min} {
      set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      lappend row [expr {[llength $ends] ? [sta::format_time [[lindex $ends 0] slack] 4] : "-"}]
    }
    puts $file [join $row \t]
  }
  close $file
}

# digitizer capture window
if {[get_clocks -quiet smp_clk] ne ""} {
  set data [get_pins u_afe/adc_data*]
  # the router's diodes on these nets load them but time nothing
  set ends {}
  foreach pin [get_fanout -from $data -flat -endpoints_only] {
    if {![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend ends $pin
    }
  }
  set names [lsort [lmap pin $ends {get_full_name $pin}]]
  set strays [lsearch -all -inline -not $names u_capture.*]
  if {[llength $ends] != 8 || [llength $strays]} {
    error "the digitizer's data reach [llength $ends] endpoints, not the eight capture flops: $names"
  }
  set file [open $reports/capture.rpt w]
  foreach pin $ends {
    foreach side {max min} {
      set text [report_text report_checks -from $data -to $pin -path_delay $side -format full_clock_expanded -digits 3]
      puts $file $text
      if {![regexp -line {^\s+([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack] ||
          ![regexp {Endpoint: \S+\s+\(\S+ edge-triggered flip-flop clocked by smp_clk('?)\)} $text -> inverted]} {
        error "no capture path to [get_full_name $pin] at $side delay"
      }
      # I is captured on the falling edge and Q on the rising edge
      set lane [expr {$inverted eq "'" ? "I" : "Q"}]
      figure capture_[expr {$side eq "max" ? "setup" : "hold"}]:$lane:[get_full_name $pin] $slack
    }
  }
  close $file
} else {
  figure capture none
}

close $figures
