source [file dirname [info script]]/common.tcl
load_design

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# partial blockages steer the global placement only
# The legalizer takes no cell into them, so it moved buffers that the placer had added in the band's stage
# regions up to 4.4 mm west, past the blockages between the regions.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

report_floorplan_figures
save_stage
