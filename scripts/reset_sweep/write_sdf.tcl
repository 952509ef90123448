set_thread_count $::env(NUM_CORES)

# libraries of the corner and the routed layout
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
read_def $::env(SDF_DEF)

# inputs driven and outputs loaded as in the constraints
set analog_inputs [get_ports {rf_in_p rf_in_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] $analog_inputs]
set_load 0.010 [all_outputs]

# extracted wires, already scaled to the corner
read_spef $::env(SDF_SPEF)

# The timer leaves the asynchronous clear and set arcs of the registers out, and the file then gives them
# no delay. They are computed here, because a reset's path through a clear pin is what the simulation times.
set sta_preset_clear_arcs_enabled 1

write_sdf -digits 4 $::env(SDF_OUT)
