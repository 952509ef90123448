source [file dirname [info script]]/common.tcl
load_design

source [file dirname [info script]]/$::env(DESIGN_NAME)/grid.tcl
pdngen

# every supply pin of every cell and macro must sit on a supply net, and each net must be one piece
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/$::env(STAGE).$net.rpt
}

save_stage
