source [file dirname [info script]]/common.tcl
load_design

# every plain flop becomes its scan twin, with the scan enable joined now and the scan data left for stitching
# the cells are replaced rather than swapped in place, since the twin has two pins more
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
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_twin($master) $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  incr replaced
}
puts "replaced $replaced flops by their scan twins"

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
