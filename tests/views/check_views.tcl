set here [file dirname [info script]]
set views views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc covered_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $top)}]
      if {$y1 > $y0} {
        set area [expr {$area + ($right - $left) * ($y1 - $y0)}]
        set top $y1
      }
    }
  }
  return $area
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# abstract
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $views/afe_digitizer.lef

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster afe_digitizer]
set width [$master getWidth]
set height [$master getHeight]
puts [format "abstract: %s %.3f x %.3f um" [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
if {[$master getType] ne "BLOCK"} {
  fail "class is [$master getType], not BLOCK"
}
if {$width != 420 * $dbu || $height != 300 * $dbu} {
  fail "footprint is not 420 x 300 um"
}

# pins
set expected {
  adc_clk      {east Metal3 OUTPUT CLOCK}
  adc_data[0]  {east Metal3 OUTPUT SIGNAL}
  adc_data[1]  {east Metal3 OUTPUT SIGNAL}
  adc_data[2]  {east Metal3 OUTPUT SIGNAL}
  adc_data[3]  {east Metal3 OUTPUT SIGNAL}
  adc_en       {east Metal3 INPUT SIGNAL}
  rf_in_p      {west Metal3 INPUT ANALOG}
  rf_in_n      {west Metal3 INPUT ANALOG}
  AVDD         {any TopMetal2 INOUT POWER}
  AVSS         {any TopMetal2 INOUT GROUND}
}
set pin_boxes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $expected $name]} {
    fail "unexpected pin $name"
    continue
  }
  lassign [dict get $expected $name] side layer direction use
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fail "$name is [$mterm getIoType] [$mterm getSigType], not $direction $use"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set on [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pin_boxes $on $rect
      puts [format "pin %-12s %-9s %.3f %.3f %.3f %.3f" $name $on {*}[lmap value $rect {expr {$value / double($dbu)}}]]
      if {$on ne $layer} {
        fail "$name is on $on, not $layer"
      }
      if {$side eq "east" && [$box xMax] != $width} {
        fail "$name does not reach the east face"
      }
      if {$side eq "west" && [$box xMin] != 0} {
        fail "$name does not reach the west face"
      }
      if {$side ne "any"} {
        set pitch [[[$db getTech] findLayer $layer] getPitchY]
        if {([$box yMin] + [$box yMax]) / 2 % $pitch != 0} {
          fail "$name is off the $layer track grid"
        }
      }
    }
  }
  if {!$shapes} {
    fail "$name has no shape"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  fail "pin $name is missing"
}

# obstructions
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  set boxes {}
  if {[dict exists $blocked $layer]} {
    set boxes [dict get $blocked $layer]
  }
  set share [expr {100.0 * [covered_area $boxes] / (double($width) * $height)}]
  puts [format "obstruction %-7s %.4f%% of the footprint" $layer $share]
  if {$share < 99.9} {
    fail "$layer is blocked over only [format %.2f $share]% of the footprint"
  }
  if {[dict exists $pin_boxes $layer]} {
    foreach pin [dict get $pin_boxes $layer] {
      foreach box $boxes {
        if {[overlaps $pin $box]} {
          fail "a $layer obstruction covers a pin"
        }
      }
    }
  }
  dict unset blocked $layer
}
foreach layer [dict keys $blocked] {
  fail "obstruction on $layer"
}

# data window
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_$kit_corner.lib
read_liberty $views/afe_digitizer_$corner.lib
read_verilog $here/afe_capture.v
link_design afe_capture

set period 24.437
create_clock -name smp_clk -period $period [get_pins u_afe/adc_clk]

# loads and the clock pin's own group
foreach pin {rf_in_p rf_in_n adc_en} {
  if {[get_property [get_lib_pins afe_digitizer/$pin] capacitance] <= 0} {
    fail "$pin at $corner has no capacitance"
  }
}
if {![llength [get_timing_edges -from [get_pins u_afe/adc_clk] -to [get_pins u_afe/adc_clk]]]} {
  fail "adc_clk at $corner has no pulse width group"
}

# adc_en is held before the first timing update, as a mode that ties it would do. Views whose early and
# late arcs are not kept apart then lose one of them.
set_case_analysis 1 [get_pins u_afe/adc_en]

foreach bit {0 1 2 3} {
  set pin u_afe/adc_data\[$bit\]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set edges 0
  foreach {line edge rise_min rise_max fall_min fall_max} [regexp -all -inline {\(smp_clk ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    incr edges
    set start [expr {$edge eq "^" ? 0.0 : $period / 2}]
    set window [lmap time [list $rise_min $rise_max $fall_min $fall_max] {expr {$time - $start}}]
    puts [format "window %-4s %-11s after %s edge: rise %.3f to %.3f, fall %.3f to %.3f ns" $corner $pin \
      [expr {$edge eq "^" ? "rising" : "falling"}] {*}$window]
    foreach time $window limit {2.0 6.5 2.0 6.5} {
      if {abs($time - $limit) > 0.001} {
        fail "$pin at $corner changes [format %.3f $time] ns after the edge, not $limit"
      }
    }
  }
  if {$edges != 2} {
    fail "$pin at $corner is launched by $edges edges of adc_clk, not 2"
  }
}

foreach flop {u_capture_i u_capture_q} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $flop/D -path_delay $delay] 0]
    if {$path eq ""} {
      fail "$flop at $corner has no $delay path from the digitizer"
      continue
    }
    puts [format "capture %-4s %-11s %s slack %.3f ns" $corner $flop [expr {$delay eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$path slack]]]
  }
}

if {$failures} {
  puts "VIEWS FAIL $corner ($failures)"
  exit 1
}
puts "VIEWS PASS $corner"
