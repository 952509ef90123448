foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design -no_black_boxes $::env(CHECK_MODULE)
read_spef $::env(CHECK_SPEF)

# the checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A hand-off file must stand alone, so any file that it sources is told.
proc sourcing {command operation} {
  puts "@@ sources [lindex $command end]"
}
trace add execution source enter sourcing

puts "@@ constraints"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "Error: [regsub {^Error: } $message {}]"
}
puts "@@ end of constraints"
trace remove execution source enter sourcing

set result [open $::env(CHECK_RESULT) w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap end $ends { $end slack }]
  if {[llength $slacks]} {
    puts $result "$side\t[sta::format_time [tcl::mathfunc::min {*}$slacks] 6]"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 > $::env(CHECK_REPORTS)/$side.rpt
}
close $result
