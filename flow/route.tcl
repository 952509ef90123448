source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
load_scenes
estimate_parasitics -global_routing

# detailed routing along the global routes' guides, timing-driven, with antennas cured as it ends
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt -verbose 1
check_routing
save_stage

# parasitics for the repairs of the next stage, extracted after the database is written because
# extraction drops the router's patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
