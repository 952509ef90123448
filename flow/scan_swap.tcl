source [file dirname [info script]]/common.tcl

# the design first, and its constraints only once the flops are replaced
# The timer drops an exception once every cell that it names is destroyed (STA-3294), although the new cells
# bear the same names.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# every plain flop becomes its scan twin, with the scan enable joined now and the scan data left for stitching
# The cells are replaced rather than swapped in place, since the twin has two pins more. A replaced flop keeps
# its name and its placement group.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain twin
  set scan_twin($plain) [$db findMaster $twin]
}

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_twin($master) $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  incr replaced
}
puts "replaced $replaced flops by their scan twins"

# clock gates that synthesis added hold their test enable low, so that a closed gate would stop the shift
# clock: each is joined to scan_en as the RTL's own gates are, and a tie cell left without loads goes
set joined 0
foreach inst [$block getInsts] {
  if {![string match {clockgate$*} [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tied [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}
if {$joined} {
  puts "joined the test enables of $joined clock gates to scan_en"
}

read_sdc $::env(SDC_FILE)

# a register without a scan twin (a latch, or a flop missing from the map) would stay out of the chains
set twins {}
foreach {plain master} [array get scan_twin] {
  lappend twins [$master getName]
}
foreach register [lmap cell [all_registers -cells] {get_full_name $cell}] {
  set master [[$block findInst $register] getMaster]
  if {![$master isBlock] && [$master getName] ni $twins} {
    error "register $register of [$master getName] has no scan twin"
  }
}

report_floorplan_figures
save_stage
