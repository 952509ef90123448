# release 1.2's layout of the partition: the released netlist, floorplan and pins, with a tree and repairs that draw less
include flow/trk_part/config.mk

BUILD_NAME = trk_part_lp

# clock tree
# Leaves of eight registers need no more than a buf_2, where the tree builder picked buf_4 and buf_8
# for most of them. The branches keep cells up to buf_8.
export CTS_SINK_BUFFER = sg13g2_buf_2
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Edges at the registers may take up to 200 ps at the slow corner, about 130 ps at the typical one where the
# limit is 150, so that a buf_2 drives a full leaf. The registers' mean then lies 0.80 ns behind the root, just
# past the memories' window, so the root competes as the memory branch's tap.
export CTS_MAX_SLEW = 0.2
export MEMORY_TAP_ROOT = 1

# repair after the tree
# Slew and load keep a fifth of their limits in hand rather than two fifths, since a second round on extracted
# wires mends the nets that the estimates missed. The buffers that the wider margin added drew about 0.15 mW.
export DESIGN_REPAIR_MARGIN = 20

# repair on extracted wires
# a second round where a net is still over its limits once routed
export ROUTE_REPAIR_ROUNDS = 2

# hand-off constraints
# Port delays are written as plain delays with the reference register's arrival added, as sign-off's timer reads
# a reference pin, so that the router's timer, which reads it as a capture clock, gives sign-off's slack.
HANDOFF_SDC_NUMERIC = 1
