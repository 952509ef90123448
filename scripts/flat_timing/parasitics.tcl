foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_def $::env(PARASITICS_DEF)

# routed: extracted once at nominal RC
if {$::env(PARASITICS_METHOD) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
  write_spef $::env(PARASITICS_NOMINAL)
  exit
}

# placed: wires estimated from the placement, the same for every corner
source $::env(PARASITICS_LAYER_RC)
set_wire_rc -signal -layers $::env(PARASITICS_SIGNAL_LAYERS)
set_wire_rc -clock -layers $::env(PARASITICS_CLOCK_LAYERS)
foreach {spef factors} $::env(PARASITICS_OUTPUTS) {
  estimate_parasitics -placement -spef_file $spef
}
