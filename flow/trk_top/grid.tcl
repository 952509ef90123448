# supply nets of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# the digitizer's own supply, never joined to the digital grid
set digitizer [get_full_name [get_cells -filter "ref_name == afe_digitizer" *]]
add_global_connection -net AVDD -inst_pattern "^$digitizer\$" -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern "^$digitizer\$" -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# analog straps from the west edge onto the digitizer's TopMetal2 pins, each with its port at the edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set overlap [expr {round(10.0 * $dbu)}]
foreach {net_name type} {AVDD POWER AVSS GROUND} {
  set net [$block findNet $net_name]
  set iterm [[$block findInst $digitizer] findITerm $net_name]
  set pin_box [$iterm getBBox]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_layer [[$block getDieArea] xMin] [$pin_box yMin] \
    [expr {[$pin_box xMin] + $overlap}] [$pin_box yMax] STRIPE
  set port [odb::dbBTerm_create $net $net_name]
  $port setIoType INOUT
  $port setSigType $type
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $top_layer [[$block getDieArea] xMin] [$pin_box yMin] [$pin_box xMin] [$pin_box yMax]
  $pin setPlacementStatus FIRM
}

# core grid: Metal1 rails, TopMetal1 straps as in the partitions, and TopMetal2 straps along the strip
# The TopMetal2 straps are the supply pins and are fed only at their east and west ends, so they are wide:
# 10 um every 60.48 um keeps the drop at the middle of the strip near 0.7% of the supply at an estimated 100 mA.
# The offset keeps every strap clear of the ends of the partitions' TopMetal1 straps, where a via would not fit.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.40 -pitch 75.60 -offset 18.90
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 60.48 -offset 25.20 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memory grid: Metal5 straps across each memory's upright Metal4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_stripe -grid memories -layer Metal5 -width 2.20 -pitch 14.00 -offset 3.00
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 straps are joined where the TopMetal2 straps cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {trk_part}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
