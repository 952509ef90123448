foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# one extraction at nominal RC
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

# each corner scales the capacitance unit by sign-off's factor (none at typical), and resistance stays nominal
foreach corner {slow typ fast} {
  set scale 1.0
  foreach {name factor} $::env(EXTRACTION_CAP_SCALES) {
    if {$name eq $corner} {
      set scale $factor
    }
  }
  set in [open $nominal]
  set out [open $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef.new w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit unit_name]} {
      puts $out "*C_UNIT [format %g [expr {$unit * $scale}]] $unit_name"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "$nominal has no *C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef.new $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef
}
file delete $nominal
