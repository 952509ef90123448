foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $::env(HANDOFF_MODULE)
read_spef $::env(HANDOFF_SPEF)

set record [open $::env(HANDOFF_RECORD) w]

proc emit {args} {
  puts $::record [join $args \t]
}

# a returned word as text, or as the name of the design object that it points to
proc word {value} {
  if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Clock)$} $value -> kind]} {
    if {$kind eq "Pin" && [$value is_top_level_port]} {
      set kind Port
    }
    return [list [string tolower $kind] [get_full_name $value]]
  }
  return [list text $value]
}

# bracketed calls of the library's procs in a command, as {start end} offsets
proc call_spans {command} {
  set spans {}
  set pattern "\\\[\\s*([join $::env(HANDOFF_PROCS) |])\\M"
  foreach {match name} [regexp -all -inline -indices $pattern $command] {
    set start [lindex $match 0]
    set depth 0
    for {set index $start} {$index < [string length $command]} {incr index} {
      switch -- [string index $command $index] {
        "\[" { incr depth }
        "\]" {
          incr depth -1
          if {$depth == 0} {
            lappend spans [list $start $index]
            break
          }
        }
      }
    }
  }
  return $spans
}

# The library's procs are called here in the constraints' own order, each once on its own before the command that
# holds it, so that its answer is read with the design in the state that the constraints have built so far.
proc run_command {file first command} {
  if {[regexp {^\s*source\s} $command]} {
    set words [uplevel #0 "list [string trim $command]"]
    if {[lindex $words 0] ne "source" || [llength $words] != 2} {
      error "$file:$first sources a file in a way that cannot be followed: [string trim $command]"
    }
    set target [file normalize [lindex $words 1]]
    if {[file dirname $target] eq $::constraints} {
      emit source $file $first $target
      read_constraints $target
      return
    }
    set known [info commands ::*]
    uplevel #0 [list source $target]
    set added {}
    foreach name [info commands ::*] {
      if {$name ni $known} {
        lappend added [string trimleft $name :]
      }
    }
    emit source $file $first $target {*}$added
    return
  }

  foreach span [call_spans $command] {
    lassign $span start end
    set before [string range $command 0 $start-1]
    if {[regexp -all {\{} $before] != [regexp -all {\}} $before]} {
      error "$file:$first calls a library proc inside a braced body, which cannot be resolved: [string trim $command]"
    }
    set line [expr {$first + [regexp -all {\n} $before]}]
    set call [uplevel #0 "list [string range $command $start+1 $end-1]"]
    set code [catch {uplevel #0 $call} result]
    set words {}
    if {!$code} {
      foreach value $result {
        lappend words {*}[word $value]
      }
    }
    foreach {kind name} $words {
      if {$kind eq "pin" && $name ni $::reference_pins} {
        lappend ::reference_pins $name
      }
    }
    emit call $file $line $code [join $call] {*}$words
  }
  uplevel #0 $command
}

# a file of the project's constraints, read command by command as source would read it
proc read_constraints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set outer [info script]
  info script $file
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line \n
    if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} {
      continue
    }
    if {[string trim $command] ne ""} {
      run_command $file $first $command
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    error "$file ends inside a command"
  }
  info script $outer
}

# the routed design, read as sign-off reads it
set ::clock_tree_built 1
set ::reference_pins {}
set constraints [file dirname [file normalize $::env(HANDOFF_SDC)]]
read_constraints [file normalize $::env(HANDOFF_SDC)]

# each reference pin's early and late rising arrival on the built tree, for constraints written without one
if {[info exists ::env(HANDOFF_ARRIVALS)] && $::env(HANDOFF_ARRIVALS)} {
  set_propagated_clock [all_clocks]
  foreach name $::reference_pins {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $name]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrives at $name"
    }
    emit arrival $name $early $late
  }
}
emit read $::env(HANDOFF_SDC)
close $record
