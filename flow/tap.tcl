source [file dirname [info script]]/common.tcl
load_design

# rows give way to the macros and their halos
# the kit has no tap or end cap cells, so cutting the rows is all that this stage does
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# global placement spreads cells past the ends of cut rows, so the halos are blocked as well
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}

save_stage
