sta::set_thread_count $::env(LEVEL_THREADS)

foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design -no_black_boxes $::env(LEVEL_MODULE)
read_spef $::env(LEVEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc terminal {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "$::env(LEVEL_MODULE) has no pin or port $name"
  }
  return $pin
}

proc slack_of {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "-"
  }
  return [sta::format_time [[lindex $ends 0] slack] 4]
}

# each query: side, start, end, the kind of each ('from' a port, 'through' a register output, 'to' an endpoint)
set queries [open $::env(LEVEL_QUERIES)]
set answers [open $::env(LEVEL_ANSWERS) w]
while {[gets $queries line] >= 0} {
  lassign [split $line \t] id side start end
  set selection {}
  if {$start eq "@registers"} {
    lappend selection -from [all_registers -clock_pins]
  } elseif {$start ne ""} {
    set object [terminal $start]
    if {[get_ports -quiet $start] ne ""} {
      lappend selection -from $object
    } else {
      lappend selection -through $object
    }
  }
  if {$end eq "@registers"} {
    lappend selection -to [all_registers -data_pins]
  } elseif {$end ne ""} {
    set object [terminal $end]
    if {[get_ports -quiet $end] eq "" && [get_property $object direction] eq "output"} {
      lappend selection -through $object
    } else {
      lappend selection -to $object
    }
  }
  puts $answers [join [list $id [slack_of $side {*}$selection]] \t]
}
close $answers
close $queries
