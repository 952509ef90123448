sta::set_thread_count $::env(CLOCK_THREADS)
set figures [open $::env(CLOCK_FIGURES) w]
set scratch $::env(CLOCK_FIGURES).scratch
source [file join [file dirname [info script]] .. flat_timing annotation.tcl]

proc figure {args} {
  puts $::figures [join $args " "]
  flush $::figures
}

# midpoint of the early and late rising arrival at a clock pin
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $::env(CLOCK_MODULE)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
check_annotation
set clock [get_clocks clk]

# registers on the rising edge of clk, and the memories' clock pins
set registers {}
set memories {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_* $master]} {
    # a two-port memory is listed with both clock pins, though only one of them is on clk
    if {$clock in [get_property $pin clocks]} {
      lappend memories $pin
    }
  } elseif {$master ni $::env(CLOCK_BLOCKS)} {
    lappend registers $pin
  }
}
if {![llength $registers]} {
  error "no register is clocked by the rising edge of clk"
}
foreach pin $registers {
  figure register [get_full_name $pin] [arrival $pin]
}
foreach pin $memories {
  figure memory [get_full_name $pin] [arrival $pin]
}

# registers of axi_clk, whose arrival the chip balances to as well
if {[llength [get_clocks -quiet axi_clk]]} {
  foreach pin [all_registers -rise_clock [get_clocks axi_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(CLOCK_BLOCKS)} {
      figure axi_register [get_full_name $pin] [arrival $pin]
    }
  }
}

# each block's clock pin, and where its own tree starts
foreach instance $::env(CLOCK_INSTANCES) {
  set pin [get_pins $instance/clk]
  if {![get_property $pin is_hierarchical]} {
    figure block_pin $instance [arrival $pin] [get_property $pin slew_max_rise]
    continue
  }
  foreach inner [get_pins -of_objects [get_nets $instance/clk]] {
    if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} {
      figure block_entry $instance [get_full_name $inner] [arrival $inner]
    }
  }
}

# the timer's worst skew between launch and capture, memories and clock gates included
foreach side {setup hold} {
  set text [report_text report_clock_skew -$side -digits 4]
  if {![regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
    error "no $side skew in: $text"
  }
  figure skew $side $skew
}
close $figures
