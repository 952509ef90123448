export DESIGN_NAME = trk_part
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# synthesis
SYNTH_BLACKBOXES =

# floorplan
# an east column of 280 um and 178 rows, so that the standard cells after scan fill 54% of the core less the memories
export DIE_AREA = 0 0 1084.32 680.40
export CORE_AREA = 2.40 3.78 1081.92 676.62
export MACRO_PLACE_HALO = 15 15
export IO_PIN_LAYER = Metal4
export IO_PIN_SIDES = *:north
# the plan's 54% of standard cells after scan insertion, and the three to four points that placement's buffers add
export CELL_UTILIZATION_MAX = 58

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

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CLOCK_BRANCH_BUFFER = sg13g2_buf_8
export CLOCK_BRANCH_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export EARLY_CLOCK_PINS = u_code0.u_mem/A_CLK u_code1.u_mem/A_CLK u_ctx.u_mem/A_CLK
# the memories run this far ahead of the registers' mean arrival at the slow corner, in ns
export MEMORY_CLOCK_ADVANCE = 0.6 0.8

# repair after the tree
# Slew and load keep two fifths of their limits in hand, because the estimated wires of global routes read
# lighter than extraction at the slow corner. A net that runs round the context memory read 0.38 pF
# extracted against the limit of 0.30 with a margin of a fifth.
export DESIGN_REPAIR_MARGIN = 40
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export MEMORY_HOLD_UNCERTAINTY = 0.1
export HOLD_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# global routing
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1
export GLOBAL_ROUTE_ROUNDS = 100
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10

# repair on extracted wires
# the capacitance scales of sign-off's slow and fast corners
export EXTRACTION_CAP_SCALES = slow 1.12 fast 0.88

# fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
