set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set name [$block getName]

# abstract with the pins as drawn and every layer that the block uses closed over its outline
if {$::env(VIEWS_CORNER) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
  exit
}

# timing view of one corner
# Each corner is written in a session of its own, because with several corners loaded every view would take
# the slow corner's clock-to-output and hide hold misses at the parent.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# extracted wires of the routed block
# The kit's extraction rules hold one nominal model, so every corner reads the same parasitics.
read_spef $::env(VIEWS_SPEF)

# the block's own tree, so that its latency goes into every arc and into the clock pin's insertion delay
# writing_views leaves the driver off the clock port, where the parent's tree would otherwise be counted twice.
set ::clock_tree_built 1
set writing_views 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# clock ports take no driver either, where a level's constraints give its inputs one
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    if {[string first / $source_name] < 0} {
      set_drive 0 [get_ports $source_name]
    }
  }
}

write_timing_model -library_name ${name}_$::env(VIEWS_CORNER) -cell_name $name $::env(VIEWS_OUTPUT)

# the latency that the parent's tree is balanced against
puts [format "mean register clock arrival %.3f ns" [mean_clock_arrival clk]]
