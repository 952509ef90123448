# under --no-guess a stage ends by the checks that it names, and not by slack or limits that later stages close
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
