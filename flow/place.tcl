source [file dirname [info script]]/common.tcl
load_design

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

report_floorplan_figures
save_stage
