# a report's text, through a file because the timer's reports of paths bypass with_output_to_variable
proc report_text {args} {
  set file $::scratch
  {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# every loaded net has parasitics
proc check_annotation {} {
  set text [report_text report_parasitic_annotation -report_unannotated]
  set section ""
  set open_drivers {}
  set partial_drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "open" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "open"} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "unannotated driver $name is neither a pin nor a port"
      }
      # an ideal clock's net is never timed, so it needs no parasitics
      if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1 && ![sta::is_ideal_clock $pin]} {
        lappend open_drivers $name
      }
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "partial"} {
      lappend partial_drivers $name
    } elseif {[regexp {^  } $line] || $line eq ""} {
      continue
    } else {
      error "not understood in the annotation report: $line"
    }
  }
  if {$section ne "partial"} {
    error "the annotation report has no count of partially annotated drivers"
  }
  if {[llength $open_drivers] || [llength $partial_drivers]} {
    error "nets without parasitics: [lrange [concat $open_drivers $partial_drivers] 0 9]"
  }
}
