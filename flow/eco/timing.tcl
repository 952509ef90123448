source [file dirname [info script]]/../scenes.tcl
set ::clock_tree_built 1
load_scenes

# worst slack and total negative slack of every scene, late and early, over all its endpoints
set spef $::env(RESULTS_DIR)/$::env(TIMING_NAME).spef
file copy -force $::env(TIMING_SPEF) $spef
read_parasitics $spef
set figures [open $::env(RESULTS_DIR)/reports/$::env(TIMING_NAME).timing.rpt w]
puts $figures "scene\tcheck\tworst\ttotal negative"
foreach scene [get_scenes *] {
  set name [get_name $scene]
  foreach {side check} {max setup min hold} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -scenes $name -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts $figures [format "%s\t%s\t%.3f\t%.3f" $name $check $worst $total]
  }
}
close $figures
