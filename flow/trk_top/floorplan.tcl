set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc instances_of {pattern count} {
  set found [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ $pattern" *] {get_full_name $cell}]]
  if {[llength $found] != $count} {
    error "expected $count instances of $pattern, found [llength $found]"
  }
  return $found
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# partitions in a row along the south edge, u_part3 flush with the east edge
# the channels carry no signal, since every partition port is on the north face under the band
set partitions [instances_of trk_part 4]
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set channel 20.16
set x [expr {$core_right - $partition_width}]
foreach partition [lreverse $partitions] {
  place_macro -macro_name $partition -orientation R0 -location [list $x $core_bottom] -exact
  set x [expr {$x - $channel - $partition_width}]
}
set band_bottom [expr {$core_bottom + $partition_height}]

# digitizer against the west edge, centred on the strip's height, its pins facing east
set digitizer [instances_of afe_digitizer 1]
lassign [size_of $digitizer] digitizer_width digitizer_height
set digitizer_bottom [snap [expr {($core_bottom + $core_top - $digitizer_height) / 2}] $core_bottom $row_height]
place_macro -macro_name $digitizer -orientation R0 -location [list $core_left $digitizer_bottom] -exact
set digitizer_right [expr {$core_left + $digitizer_width}]
set digitizer_top [expr {$digitizer_bottom + $digitizer_height}]

# the digitizer's keep-out is cut from the rows and blocked here, because the flow's own halo is the memories' 15 um
set keep_out [dict get [string map {: " "} $::env(MACRO_KEEP_OUTS)] afe_digitizer]
set keep_bottom [expr {$digitizer_bottom - $keep_out}]
set keep_right [expr {$digitizer_right + $keep_out}]
set keep_top [expr {$digitizer_top + $keep_out}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [expr {double([$box xMin]) / $dbu}]
  set row_right [expr {double([$box xMax]) / $dbu}]
  set row_y [expr {double([$box yMin]) / $dbu}]
  if {$row_y + $row_height <= $keep_bottom || $row_y >= $keep_top || $row_right <= $keep_right} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set start [expr {int(ceil(($keep_right - $row_left) / $site_width - 1e-6))}]
  set sites [expr {[$row getSiteCount] - $start}]
  set origin_x [expr {[$box xMin] + $start * [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block [$core xMin] [expr {round($keep_bottom * $dbu)}] \
  [expr {round($keep_right * $dbu)}] [expr {round($keep_top * $dbu)}]

# no digital wire crosses the digitizer, which closes Metal1 to Metal4 itself, so the layers above are blocked here
set digitizer_box [[$block findInst $digitizer] getBBox]
foreach layer {Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$digitizer_box xMin] [$digitizer_box yMin] [$digitizer_box xMax] [$digitizer_box yMax]
}

# memories east of the keep-out, the sample buffer on the south edge with its pins facing north and the
# store under the band with its pins facing south
# Both face the one field of rows between them, which holds the capture, replay and control logic. With the
# store halfway up the zone, the measurement unit was placed on both sides of it, and its wires overflowed
# the few vertical tracks over the memory.
set memory_left [snap_up [expr {$keep_right + $halo_x}] $core_left $site_width]
set buffer [instances_of RM_IHPSG13_2P_* 1]
place_macro -macro_name $buffer -orientation MX -location [list $memory_left $core_bottom] -exact
lassign [size_of $buffer] buffer_width buffer_height

set store [instances_of RM_IHPSG13_1P_* 1]
lassign [size_of $store] store_width store_height
set store_bottom [expr {$core_bottom + floor(($band_bottom - $halo_y - $store_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name $store -orientation R0 -location [list $memory_left $store_bottom] -exact

# pins, each group in line with the logic that it serves
array set pin_layer [string map {: " "} $::env(IO_PIN_LAYERS)]
proc place_pins {patterns side start pitch} {
  global pin_layer core_top core_bottom core_left core_right
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  set position $start
  foreach port $ports {
    switch $side {
      north {set location [list $position $core_top]; set size {0.20 1.00}}
      south {set location [list $position $core_bottom]; set size {0.20 1.00}}
      east {set location [list $core_right $position]; set size {1.00 0.20}}
      west {set location [list $core_left $position]; set size {1.00 0.20}}
    }
    place_pin -pin_name $port -layer $pin_layer($side) -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return [llength $ports]
}

set pitch 1.92
set placed [place_pins {s_axi_*} north [expr {$core_left + 10.0}] $pitch]
# the measurement stream east of the store, where its wires come up from the rows under the store
set stream_left [snap_up [expr {$memory_left + $store_width + $halo_x}] $core_left $site_width]
incr placed [place_pins {meas_ready meas_valid meas_data* epoch_in irq} north $stream_left $pitch]
incr placed [place_pins {fwd_valid fwd_data*} south [expr {$memory_left + $buffer_width + $halo_x}] $pitch]

set east_count [llength [get_ports {scan_* test_mode}]]
set east_pitch 4.20
set east_start [expr {($band_bottom + $core_top - ($east_count - 1) * $east_pitch) / 2}]
incr placed [place_pins {scan_en test_mode scan_in* scan_out*} east $east_start $east_pitch]

# clocks and resets south of the keep-out and above the sample buffer's height, clk in the middle of the group
set west_pitch 8.40
set west_start [expr {($core_bottom + $buffer_height + $halo_y + $keep_bottom) / 2 - 1.5 * $west_pitch}]
incr placed [place_pins {rst_n clk axi_clk axi_rst_n} west $west_start $west_pitch]

# antenna inputs straight across from the digitizer's own pins
foreach port {rf_in_p rf_in_n} {
  set box [[[$block findInst $digitizer] findITerm $port] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name $port -layer $pin_layer(west) -location [list $core_left $y] -pin_size {1.00 0.20} -force_to_die_boundary
  incr placed
}

if {$placed != [llength [get_ports *]]} {
  error "ports left without a place: $placed placed of [llength [get_ports *]]"
}

# a region that holds the cells whose names start with one of the prefixes, with the logic that only they
# read, which would otherwise crowd the region's edges
# Without a top or a bottom edge, the region is as tall as it must be to hold its cells at half density,
# because the placer keeps every other cell out of a region.
proc hold_in_region {name left bottom right top prefixes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $instance_name] == 0} {
        $group addInst $inst
        break
      }
    }
  }
  set named [llength [$group getInsts]]
  if {$named == 0} {
    error "no cells found for $name"
  }

  # each gate whose loads all lie in the group joins it, back through the gates that feed it
  set queue [$group getInsts]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set source [lindex [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]
      if {$source eq ""} {
        continue
      }
      set gate [$source getInst]
      set master [$gate getMaster]
      if {[$gate getGroup] ne "NULL" || [$master isBlock] || [$master findMTerm CLK] ne "NULL" ||
          [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
        continue
      }
      set inside 1
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]]} {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $group addInst $gate
        lappend queue $gate
      }
    }
  }
  if {$top eq "" || $bottom eq ""} {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set height [expr {round(2.0 * $area / ($right - $left))}]
    if {$top eq ""} {
      set top [expr {$bottom + $height}]
    } else {
      set bottom [expr {$top - $height}]
    }
  }
  odb::dbBox_create $region $left $bottom $right $top
  puts [format "%s: x %.2f to %.2f, y %.2f to %.2f, %d named cells and %d gates of their own" $name \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($top) / $dbu}] $named [expr {[llength [$group getInsts]] - $named}]]
}

# the digitizer's capture flops at its data pins, just east of the keep-out
# Left free, they followed the sample buffer's write port to the south edge, 200 um from the pins.
set data_pins_bottom [$core yMax]
set data_pins_top 0
foreach iterm [[$block findInst $digitizer] getITerms] {
  if {[string match adc_data* [[$iterm getMTerm] getName]]} {
    set data_pins_bottom [expr {min($data_pins_bottom, [[$iterm getBBox] yMin])}]
    set data_pins_top [expr {max($data_pins_top, [[$iterm getBBox] yMax])}]
  }
}
set capture_left [snap_up $keep_right $core_left $site_width]
hold_in_region capture [expr {round($capture_left * $dbu)}] [expr {$data_pins_bottom - round(10.0 * $dbu)}] \
  [expr {round(($capture_left + 60.0) * $dbu)}] [expr {$data_pins_top + round(10.0 * $dbu)}] $::env(CAPTURE_CELLS)

# the store's own registers in front of its pins
# A register of the store's read data or write data placed on the far side of it would draw its wire over
# the memory, where only Metal5 and TopMetal1 pass between the memory grid's straps.
set store_box [[$block findInst $store] getBBox]
set store_front [expr {[$store_box yMin] - round($halo_y * $dbu)}]
hold_in_region store_front [$store_box xMin] "" [$store_box xMax] $store_front $::env(MEMORY_FRONT_CELLS)

# band stages above their partitions' port columns
# Each partition's dump stage and final broadcast and update registers are held in a region of the band over
# the partition's east column, from its westmost port to its east edge, so that the wires down to the ports
# stay short and alike for all four.
foreach partition $partitions {
  set number [lsearch $partitions $partition]
  set left [$core xMax]
  foreach iterm [[$block findInst $partition] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set left [expr {min($left, [[$iterm getBBox] xMin])}]
    }
  }
  set right [[[$block findInst $partition] getBBox] xMax]
  hold_in_region band$number $left [expr {round(($band_bottom + $halo_y) * $dbu)}] $right [$core yMax] \
    [string map [list % $number] $::env(BAND_STAGES)]
  lappend stage_spans $left $right
}

# the band over the first partition's memory column and between the stage regions
# It carries the links along the strip on Metal3 and Metal5, so the placer may fill only a fifth of it. The
# measurement unit then keeps to the west zone and the band's west end, rather than spilling past the first
# stage region, where the collector's and the update sender's registers had drawn 130 signals back across it.
# Over the first memory column the stream's buffer had put 337 cells, whose wires overflowed the band's exit.
# The blockages are removed after global placement, so that the legalizer, the tree and the repairs can put
# cells along the band.
set band_fill 20
set first_left [[[$block findInst [lindex $partitions 0]] getBBox] xMin]
set spans [concat $first_left [lrange $stage_spans 0 end-1]]
foreach {west east} $spans {
  set blockage [odb::dbBlockage_create $block $west [expr {round($band_bottom * $dbu)}] $east [$core yMax]]
  $blockage setMaxDensity $band_fill
}

foreach inst [concat $partitions $digitizer $buffer $store] {
  set box [[$block findInst $inst] getBBox]
  puts [format "%-10s %-34s %9.2f %8.2f %9.2f %8.2f %s" $inst [[[$block findInst $inst] getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [[$block findInst $inst] getOrient]]
}
