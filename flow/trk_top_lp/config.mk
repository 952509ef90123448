# release 1.2's layout of the top: release 1.1's function (the ECO's patched RTL), floorplan and pins, with clock
# gates from synthesis and a tree that draws less, around four copies of release 1.2's partition
export DESIGN_NAME = trk_top
BUILD_NAME = trk_top_lp
DESIGN_JSON = designs/trk_top_eco1.json
export MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# synthesis
# the partition is hardened on its own and the digitizer is analog, so both stay instances
SYNTH_BLACKBOXES = trk_part afe_digitizer
# banks of enable flops get clock gates of the kind that the RTL instantiates
SYNTH_HOOK = tools/synth_clock_gating.tcl
SYNTH_DONT_USE_CELLS = $(filter-out sg13g2_slgcp_*,$(DONT_USE_CELLS))
# the patched sources are a copy that the ECO's rules make
build/eco1/src/rtl/%.sv: build/eco1/src/applied ;

# floorplan
# the partitions' 680.40 um under a band of 35 rows (132.3 um), and a west zone of 1538.4 um for the digitizer and memories
export DIE_AREA = 0 0 5938.56 820.26
export CORE_AREA = 2.40 3.78 5936.16 816.48
export MACRO_PLACE_HALO = 15 15
export IO_PIN_LAYERS = north:Metal4 south:Metal4 east:Metal3 west:Metal3
export IO_PIN_SIDES = s_axi_*:north meas_*:north epoch_in:north irq:north fwd_*:south \
  scan_*:east test_mode:east clk:west axi_clk:west rst_n:west axi_rst_n:west rf_in_*:west
# the antenna inputs face the digitizer's own pins
export IO_PIN_MACROS = rf_in_*:afe_digitizer
# the digitizer's keep-out in um, free of cells, with no routing over the macro
export MACRO_KEEP_OUTS = afe_digitizer:40
# cells held in the band over each partition's ports, by name prefix, with % for the partition's number
export BAND_STAGES = u_dump%. u_bcast.g_part[%]. u_upd.g_part[%].
# the digitizer's capture flops, held at its data pins
export CAPTURE_CELLS = u_capture.i_fall_q u_capture.sample_q
# registers held in front of the store's pins: its read data and the arbiter's address, data and controls
export MEMORY_FRONT_CELLS = u_ctrl.u_store. u_ctrl.u_arbiter.memory_
# the top's cells share the band and the west zone with some 200 band signals, so they take at most half of the free area
export CELL_UTILIZATION_MAX = 50

# scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_END_EXCLUDE = *stage1_q*
# a latch open while its clock is low, for the falling-edge capture flops behind a partition's chain,
# and the tie cell that holds its reset off
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
# Each chain's flops are stitched clock by clock. Stitched by location alone, a chain passed eleven times between
# clk and axi_clk flops in the AXI slave, and one such hop took nine hold delay cells and missed setup by 1 ps.
export STITCH_CLOCK_GROUPS = 1

# placement
# At 0.60 the west zone could not hold the measurement unit, which spread east along the band: 417 signals
# crossed it between the first two partitions after placement, against 181 at 0.75. At 0.75 the hold
# buffers of global routing found the rows by the update sender full, and once the epoch logic changed the
# final route's detours through them left the sender's paths at -0.55 ns after every repair. At 0.70 they
# end at +0.08 ns, and flat timing holds its margins at both corners.
export PLACE_DENSITY = 0.70
export PLACE_SEED = 1

# routing and wire estimates
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SIGNAL_WIRE_LAYERS = Metal3 Metal4
export CLOCK_WIRE_LAYERS = Metal4 Metal5

# views of the digitizer and of the partition, read by the top's layout stages and floorplan check only
part_views = build/trk_part_lp/views
layout_views = views/afe_digitizer.lef views/afe_digitizer_slow.lib $(part_views)/trk_part.lef $(part_views)/trk_part_slow.lib
layout_inputs += $(layout_views)
# a stage passes its values on to the stages and synthesis that it rebuilds, so each is set whole
memory_lefs := $(ADDITIONAL_LEFS)
memory_libs := $(ADDITIONAL_LIBS)
top_layout_targets = build/$(BUILD_NAME)/%.odb build/$(BUILD_NAME)/final.gds build/$(BUILD_NAME)/final.png check check-fault
$(top_layout_targets): ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
$(top_layout_targets): ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib
# the stages after placement time the fast corner too
export ADDITIONAL_FAST_LIBS = views/afe_digitizer_fast.lib $(part_views)/trk_part_fast.lib
build/synth/$(BUILD_NAME)/%: ADDITIONAL_LEFS = $(memory_lefs)
build/synth/$(BUILD_NAME)/%: ADDITIONAL_LIBS = $(memory_libs)

# partition views, from its routed database and extracted wires
# The partition is built in an environment of its own, so that none of the top's exported settings reach it.
# Its flow reruns only the stages whose inputs changed, so the views and every top stage after them are
# rebuilt only when the partition changes.
part_views_files = $(part_views)/trk_part.lef $(foreach corner,slow typ fast,$(part_views)/trk_part_$(corner).lib)

$(part_views_files) build/trk_part_lp/final.gds: FORCE
	@env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" TMPDIR="$${TMPDIR:-/tmp}" PYTHON_EXE="$$PYTHON_EXE" \
	  $(MAKE) --no-print-directory LEVEL=trk_part_lp $@

.PHONY: part-views
part-views: $(part_views_files)

# the top's own timing views see the digitizer and the partition through theirs
VIEW_BLOCK_LIBS = views/afe_digitizer_CORNER.lib $(part_views)/trk_part_CORNER.lib
VIEW_BLOCK_LEFS = views/afe_digitizer.lef $(part_views)/trk_part.lef
HANDOFF_BLOCK_VIEWS = views/afe_digitizer.lef $(foreach corner,slow typ fast,views/afe_digitizer_$(corner).lib)
# the partition's hand-off set is release 1.2's
handoff_block_dir = build/handoff/$(1:%_CORNER.lib=%)_lp

# clock tree
# The partitions' clock pins leave the registers' tree while it is built. On release 1.1's tree the partitions,
# whose own latency of about 1.2 ns at the slow corner comes from their views, were reached early and the
# registers' share of the insertion was built into a dozen branches below the split, about 2.8 mW of them.
# Without the partitions the registers' tree is shorter, and the rest of their delay is one chain at the port.
export CTS_CLUSTER_SIZE = 8
# each leaf gathers registers within 60 um, so that no leaf wire runs long
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
export CLOCK_BRANCH_BUFFER = sg13g2_buf_8
export CLOCK_BRANCH_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
# the sample buffer's read port and the measurement store; the buffer's write port is on the sample clock
export EARLY_CLOCK_PINS = u_buffer.u_mem/B_CLK u_ctrl.u_store.u_mem/A_CLK
export MEMORY_CLOCK_ADVANCE = 0.6 0.8
# The registers of both clocks keep release 1.1's mean arrival, which the chip's tree is balanced to. Each clock
# gets a chain at its port up to a target at the slow corner by the tree stage's own estimate, chosen so that
# the clock report lands on release 1.1's figures. The clk chain is of buf_2, which draws about a quarter of a
# buf_8 for the same delay and reads about 0.09 ns later in the clock report than by that estimate. The axi_clk
# chain keeps buf_8: one of buf_2 there read 0.29 to 0.37 ns later than estimated, and scaled from slow to fast
# otherwise than release 1.1's, so that no length met the bound at both corners (record 16, runs 21 to 23).
export CLOCK_ARRIVALS = clk:3.55 axi_clk:3.551:sg13g2_buf_8
export CLOCK_CHAIN_BUFFER = sg13g2_buf_2
# the partitions' branch, from the port ahead of the registers' chain, with a tree of buf_4 and buf_8 and a chain
# that puts their pins 1.3 ns ahead of the registers' mean at the slow corner, so that their registers sit about
# 0.2 ns before the top's. Reached 0.55 ns earlier, they put the mean over both levels' registers, from which
# flat timing counts the ports' budgets, 0.36 ns before the top's own mean, and the measurement stream's outputs
# missed by 0.20 ns there.
export BLOCK_CLOCK_PINS = u_part0/clk u_part1/clk u_part2/clk u_part3/clk
export BLOCK_CLOCK_TARGET = clk 2.30
export BLOCK_CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
# the tree builder's slew target for that tree; its edges at the pins come out at 0.20 ns at the slow corner
# all the same, within sign-off's clock limits
export BLOCK_CLOCK_MAX_SLEW = 0.12
# The update sender's channel pointer selects among the channels' state for every word it sends, and its paths
# into the sender's phase and shift registers missed setup by 0.06 to 0.11 ns on this tree. Its clock pin moves
# one stage up the tree, 0.14 ns earlier.
export CLOCK_EARLY_REGISTERS = u_ctrl.u_upd.send_pointer$$_DFFE_PP0P_
export CLOCK_ALIGNMENTS =

# repair after the tree
# Slew and load keep two fifths of their limits in hand. Nets that run round the store from its south side
# reach the limits' last fifth once routed, and at 20% one of them still took 2.1 ns to switch.
export DESIGN_REPAIR_MARGIN = 40
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export MEMORY_HOLD_UNCERTAINTY = 0.1
export HOLD_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# global routing
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
export GLOBAL_ROUTE_ROUNDS = 100
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export ANTENNA_GUARDED_BLOCKS = trk_part

# repair on extracted wires
# Flat timing's mean clock arrival over both levels' registers lies 0.08 ns before the top's own mean in this
# layout, so the outputs' budgets of FLAT_OUTPUT_BUDGETS are tightened by that much for the repairs on extracted
# wires. Tightened in the repairs after global routing as well, they left one routing violation that the router
# could not clear, and flat timing no better.
export FLAT_OUTPUT_OFFSET = 0.08
# a second round where a net is still over its limits once routed
export ROUTE_REPAIR_ROUNDS = 2
# the reset along the strip, whose wires flat timing holds to one period up to the partitions' synchronizers
export RESET_WIRE_PORTS = rst_n
# the capacitance scales of sign-off's slow and fast corners
export EXTRACTION_CAP_SCALES = slow 1.12 fast 0.88

# fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# layout
# the partition is drawn from its own run, and the digitizer, whose layout comes with the analog block,
# stays an empty cell
ADDITIONAL_GDS = build/trk_part_lp/final.gds
GDS_BLACKBOXES = afe_digitizer

# hand-off constraints
# Port delays are written as plain delays with the reference register's arrival added, as sign-off's timer reads
# a reference pin, so that the router's timer, which reads it as a capture clock, gives sign-off's slack.
HANDOFF_SDC_NUMERIC = 1
