# draws a layout from its DEF for the README and the run records
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# at this scale the grid hides the cells, so the drawn copy goes without it
if {[info exists ::env(PICTURE_HIDE_GRID)] && $::env(PICTURE_HIDE_GRID)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
