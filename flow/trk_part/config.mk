export DESIGN_NAME = trk_part
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# synthesis
SYNTH_BLACKBOXES =

# floorplan
export DIE_AREA = 0 0 1152.00 771.12
export CORE_AREA = 2.40 3.78 1149.60 767.34
export MACRO_PLACE_HALO = 15 15
export IO_PIN_LAYER = Metal4
export IO_PIN_SIDES = *:north
# the plan's 54% of standard cells after scan insertion, and two points for the buffers that placement adds
export CELL_UTILIZATION_MAX = 56

# scan
export SCAN_CHAINS = 2
export SCAN_CHAIN_END_EXCLUDE = *stage1_q*

# placement
export PLACE_DENSITY = 0.62
export PLACE_SEED = 1

# routing and wire estimates
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SIGNAL_WIRE_LAYERS = Metal2 Metal3
export CLOCK_WIRE_LAYERS = Metal4 Metal5
