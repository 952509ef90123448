export DESIGN_NAME = trk_top
export MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# synthesis
# the partition is hardened on its own and the digitizer is analog, so both stay instances
SYNTH_BLACKBOXES = trk_part afe_digitizer

# floorplan
# the partitions' 771.12 um under a band of 35 rows (132.3 um), and a west zone of 1382.4 um for the digitizer and memories
export DIE_AREA = 0 0 6053.28 910.98
export CORE_AREA = 2.40 3.78 6050.88 907.20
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
# the top's cells share the band and the west zone with some 200 band signals, so they take at most half of the free area
export CELL_UTILIZATION_MAX = 50

# scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_END_EXCLUDE = *stage1_q*
# a latch open while its clock is low, for the falling-edge capture flops behind a partition's chain,
# and the tie cell that holds its reset off
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI

# placement
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1

# routing and wire estimates
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SIGNAL_WIRE_LAYERS = Metal3 Metal4
export CLOCK_WIRE_LAYERS = Metal4 Metal5

# views of the digitizer and of the partition, read by the top's layout stages and floorplan check only
part_views = build/trk_part/views
layout_views = views/afe_digitizer.lef views/afe_digitizer_slow.lib $(part_views)/trk_part.lef $(part_views)/trk_part_slow.lib
layout_inputs += $(layout_views)
# a stage passes its values on to the stages and synthesis that it rebuilds, so each is set whole
memory_lefs := $(ADDITIONAL_LEFS)
memory_libs := $(ADDITIONAL_LIBS)
build/$(DESIGN_NAME)/%.odb check check-fault: ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
build/$(DESIGN_NAME)/%.odb check check-fault: ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib
build/synth/$(DESIGN_NAME)/%: ADDITIONAL_LEFS = $(memory_lefs)
build/synth/$(DESIGN_NAME)/%: ADDITIONAL_LIBS = $(memory_libs)

# partition views, from its placed database until it is routed
# The partition's own flow brings its database up to date first, and reruns only the stages whose inputs
# changed, so the views and every top stage after them are rebuilt only when the partition changes.
PART_VIEWS_DB ?= build/trk_part/6_stitch.odb

$(PART_VIEWS_DB): FORCE
	@$(MAKE) --no-print-directory LEVEL=trk_part $@

part_setting = $(shell sed -n 's/^export $(1) = //p' flow/trk_part/config.mk)
view_tag_slow = slow_1p08V
view_tag_typ = typ_1p20V
view_tag_fast = fast_1p32V
view_libs = $(wildcard $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(view_tag_$(1))_*.lib) \
  $(foreach macro,$(call part_setting,MACROS),$(wildcard $(KIT_REF)/sg13g2_sram/lib/$(macro)_$(view_tag_$(1))_*.lib))

.PHONY: part-views
part-views: $(part_views)/trk_part.lef $(foreach corner,slow typ fast,$(part_views)/trk_part_$(corner).lib)

$(part_views)/%.lef: $(PART_VIEWS_DB) flow/views.tcl
	@mkdir -p $(@D)/logs
	@VIEWS_DB=$(PART_VIEWS_DB) VIEWS_CORNER=abstract VIEWS_OUTPUT=$@ \
	  $(call layout_check,flow/views.tcl,$(@D)/logs/abstract.log) || { tail -20 $(@D)/logs/abstract.log; exit 1; }

$(part_views)/trk_part_%.lib: $(PART_VIEWS_DB) flow/views.tcl constraints/trk_part.func.sdc constraints/trk_part.sdc
	@mkdir -p $(@D)/logs
	@VIEWS_DB=$(PART_VIEWS_DB) VIEWS_CORNER=$* VIEWS_LIBS='$(call view_libs,$*)' VIEWS_OUTPUT=$@ \
	  VIEWS_SDC=constraints/trk_part.func.sdc SIGNAL_WIRE_LAYERS='$(call part_setting,SIGNAL_WIRE_LAYERS)' \
	  CLOCK_WIRE_LAYERS='$(call part_setting,CLOCK_WIRE_LAYERS)' \
	  $(call layout_check,flow/views.tcl,$(@D)/logs/$*.log) || { tail -20 $(@D)/logs/$*.log; exit 1; }
