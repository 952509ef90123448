set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEFS)

# sources
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# registers stay as written and hold their own polarity, since sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# the constraints source the sign-off helper for their port budgets
read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $::env(SYNTH_SDC)

# a level's own additions, such as clock gating
if {$::env(SYNTH_HOOK) ne ""} {
  source $::env(SYNTH_HOOK)
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_memories > $out/memories.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
