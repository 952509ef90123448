source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
load_scenes
read_parasitics [file rootname $::env(INPUT_DB)].spef
report_scenes
file rename -force $::env(REPORTS_DIR)/$::env(STAGE).slack.rpt $::env(REPORTS_DIR)/$::env(STAGE).routed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$::env(STAGE).routed_limits.rpt

# repairs on extracted wires
# Long nets on the upper layers read up to 1.7 times the capacitance of their estimates once extracted, so what
# the estimates missed is mended here, and only the nets that the repairs touch are routed again.
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt -verbose 1
check_routing
save_stage

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
