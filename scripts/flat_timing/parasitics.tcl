foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_def $::env(PARASITICS_DEF)

# routed: extracted once, then scaled to each corner's RC
if {$::env(PARASITICS_METHOD) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
  set applied {1.0 1.0 1.0}
  foreach {spef factors} $::env(PARASITICS_OUTPUTS) {
    lassign $factors resistance coupling ground
    lassign $applied done_resistance done_coupling done_ground
    adjust_rc -res_factor [expr {$resistance / $done_resistance}] -cc_factor [expr {$coupling / $done_coupling}] \
      -gndc_factor [expr {$ground / $done_ground}]
    set applied $factors
    write_spef $spef
  }
  exit
}

# placed: wires estimated from the placement, the same for every corner
source $::env(PARASITICS_LAYER_RC)
set_wire_rc -signal -layers $::env(PARASITICS_SIGNAL_LAYERS)
set_wire_rc -clock -layers $::env(PARASITICS_CLOCK_LAYERS)
foreach {spef factors} $::env(PARASITICS_OUTPUTS) {
  estimate_parasitics -placement -spef_file $spef
}
