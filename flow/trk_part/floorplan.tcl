set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# code memories at the north and south edges, flush west, pins facing into the partition
set code_memories [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] {get_full_name $cell}]]
if {[llength $code_memories] != 2} {
  error "expected two code memories, found [llength $code_memories]"
}
set code_height [expr {double([[[$block findInst [lindex $code_memories 0]] getMaster] getHeight]) / $dbu}]
place_macro -macro_name [lindex $code_memories 0] -orientation R0 \
  -location [list $core_left [expr {$core_top - $code_height}]] -exact
place_macro -macro_name [lindex $code_memories 1] -orientation MX \
  -location [list $core_left $core_bottom] -exact

# context memory halfway between them on a row boundary, pins facing south like the north code memory
set context_memory [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *] {get_full_name $cell}]
if {[llength $context_memory] != 1} {
  error "expected one context memory, found [llength $context_memory]"
}
set context_height [expr {double([[[$block findInst $context_memory] getMaster] getHeight]) / $dbu}]
set context_bottom [expr {($core_bottom + $core_top - $context_height) / 2}]
set context_bottom [expr {$core_bottom + round(($context_bottom - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name $context_memory -orientation R0 -location [list $core_left $context_bottom] -exact

# ports on the north face of the east column, where the band above the partition reaches them
# the clock sits at the west end of the group, nearest the middle of the partition
set column_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_left [expr {max($column_left, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set column_left [expr {$column_left + [lindex $::env(MACRO_PLACE_HALO) 0]}]

set ports {}
foreach pattern {clk rst_n bcast_valid bcast_data* bcast_slot* bcast_sos bcast_eos bcast_epoch bcast_gap
                 upd_valid upd_data* dump_valid dump_ready dump_data* scan_en test_mode scan_in* scan_out*} {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
    lappend ports $port
  }
}
if {[llength $ports] != [llength [get_ports *]]} {
  error "ports left without a place: [llength $ports] placed of [llength [get_ports *]]"
}

set track 0.48
set edge_margin 10.0
set span [expr {$core_right - $column_left - 2 * $edge_margin}]
set pitch [expr {floor($span / [llength $ports] / $track) * $track}]
set x [expr {ceil(($column_left + $edge_margin) / $track) * $track}]
foreach port $ports {
  place_pin -pin_name $port -layer $::env(IO_PIN_LAYER) -location [list $x $core_top] -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
