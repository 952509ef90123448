# under --no-guess a stage ends by the checks that it names, and not by slack or limits that later stages close
if {$::env(STAGE_ALLOW) ne ""} {
  check_run -allow [list $::env(STAGE_ALLOW)] $::env(STAGE_CHECKS)
} else {
  check_run $::env(STAGE_CHECKS)
}
source $::env(STAGE_SCRIPT)
