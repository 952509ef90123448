# settings of the ECO stages, on top of the top level's own
# names of the patch's cells and nets, so that they stand apart from both syntheses' names
export PATCH_PREFIX = $(ECO_NAME)
# the tie cell for constant inputs of new gates, beside the flow's high one
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
# free sites on each side of a new cell while it is legalized, so that the pins of the cells that gather around
# the store's south-west corner do not crowd its rows
export PATCH_CELL_PADDING = 1
# the outputs' budgets in ns, and the offset of flat timing's mean clock arrival from the top's, by which the repair
# tightens them
export FLAT_OUTPUT_BUDGETS = {meas_data[*] meas_valid} 3.3 {fwd_data[*] fwd_valid} 2.9 irq 3.3
export FLAT_ARRIVAL_OFFSET = 0.31
