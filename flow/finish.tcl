source [file dirname [info script]]/scenes.tcl
set ::clock_tree_built 1
load_scenes
set block [ord::get_db_block]

# fill cells, and their supply pins on the grid's nets
# Decap cells are left out, because after routing they break the Metal1 spacing rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# the rules still hold with the fill in place
check_routing

# final database, layout and netlist
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v
report_floorplan_figures
save_stage

# timing on extracted wires
# The kit's rules hold one nominal model, which each corner reads with its own scale where the level sets them.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_parasitics $::env(RESULTS_DIR)/final.spef
check_endpoints
report_scenes
report_clock_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$::env(STAGE).limits.rpt
