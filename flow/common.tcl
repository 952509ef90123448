proc load_design {} {
  set_thread_count $::env(NUM_CORES)

  if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  if {![info exists ::env(INPUT_DB)]} {
    read_verilog $::env(SYNTH_NETLIST_FILES)
    link_design $::env(DESIGN_NAME)
  }

  read_sdc $::env(SDC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

  # the floorplan stage sets the layers once its tracks exist
  if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc save_stage {} {
  set stage $::env(RESULTS_DIR)/$::env(STAGE)
  write_db $stage.odb
  write_def $stage.def
}

# utilization over the core less macros, and the tools' figure that counts macros as cells
proc report_floorplan_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set cell_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set tool_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figures [open $::env(REPORTS_DIR)/$::env(STAGE).utilization.rpt w]
  foreach channel [list stdout $figures] {
    puts $channel [format "core area %.0f um2, macros %.0f um2, standard cells %.0f um2" $core_area $macro_area $cell_area]
    puts $channel [format "utilization %.1f%% of the core less macros, %.1f%% counting macros" $cell_utilization $tool_utilization]
  }
  close $figures
}
