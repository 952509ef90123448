# supply nets of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The Metal1 rails join TopMetal1 straps, which are the supply pins that the parent's TopMetal2 reaches.
# Metal5 straps stay over the memories, because over the rows they would block the rails' via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.40 -pitch 75.60 -offset 18.90
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# Metal5 straps cross each memory's upright Metal4 supply pins. They span the pins rather than the
# outline, so that they stop short of the west edge and make no supply pins there.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_stripe -grid memories -layer Metal5 -width 2.20 -pitch 14.00 -offset 3.00
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
