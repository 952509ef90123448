set_thread_count $::env(NUM_CORES)

# abstract with the pins as drawn and every layer that the block uses closed over its outline
if {$::env(VIEWS_CORNER) eq "abstract"} {
  read_db $::env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
  exit
}

# timing view of one corner
# Each corner is written in a session of its own, because with several corners loaded every view would take
# the slow corner's clock-to-output and hide hold misses at the parent.
# The layout is read from its DEF and extracted afresh, as sign-off reads it. Extracted from the routed
# database, the partition's clock nets had 40% of that resistance, and the views put its registers' clock
# 0.05 ns earlier than flat timing did.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)
set name [[ord::get_db_block] getName]
set extracted [file dirname $::env(VIEWS_OUTPUT)]/logs/$::env(VIEWS_CORNER).nominal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $extracted

# sign-off's capacitance scale for the corner (none at typical)
set scale 1.0
foreach {corner factor} $::env(EXTRACTION_CAP_SCALES) {
  if {$corner eq $::env(VIEWS_CORNER)} {
    set scale $factor
  }
}
set scaled [file dirname $::env(VIEWS_OUTPUT)]/logs/$::env(VIEWS_CORNER).spef
set in [open $extracted]
set out [open $scaled w]
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> unit unit_name]} {
    puts $out "*C_UNIT [expr {$unit * $scale}] $unit_name"
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
read_spef $scaled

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
