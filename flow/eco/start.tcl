# netlist of the start database, for the comparison with both syntheses
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(START_NETLIST)
