LEVEL ?= trk_part

# installed locations taken from the environment
# Make stops here when one is unset, because paths built on an empty one point at the root and fail only once
# synthesis is done.
about_FLOW_HOME = the flow's install location
about_PDK_ROOT = the folder that holds the PDK
about_PYTHON_EXE = the Python with KLayout's module
$(foreach name,FLOW_HOME PDK_ROOT PYTHON_EXE,$(if $(strip $($(name))),,$(error $(name) is not set: $(about_$(name)), see tools/README.rst)))

# hand-off views of both levels
.DEFAULT_GOAL := all

# settings that only some levels give, empty unless the level's configuration sets them
export CLOCK_ALIGNMENTS =
export ANTENNA_GUARDED_BLOCKS =
export EXTRACTION_CAP_SCALES =
export CTS_CLUSTER_DIAMETER =
export CTS_SINK_BUFFER =
export CTS_BUFFERS =
export CTS_ROOT_BUFFER =
export CTS_MAX_SLEW =
export CLOCK_ARRIVALS =
export MEMORY_TAP_ROOT =
export BLOCK_CLOCK_PINS =
export BLOCK_CLOCK_TARGET =
export BLOCK_CLOCK_BUFFERS =
export BLOCK_CLOCK_MAX_SLEW =
export SIGNAL_MAX_SLEW =
export CLOCK_EARLY_REGISTERS =
export CLOCK_CHAIN_BUFFER =
export STITCH_CLOCK_GROUPS =
export ROUTE_REPAIR_ROUNDS = 1
export FLAT_OUTPUT_OFFSET =
export CAPTURE_CELLS =
export RESET_WIRE_PORTS =

include tools/flow.mk
include tools/checks.mk
include tools/handoff.mk
include tools/reset_sweep.mk
include flow/platform.mk
include flow/$(LEVEL)/config.mk

# a level's build folder and design file, which a new layout of a released level names for itself
BUILD_NAME ?= $(DESIGN_NAME)
DESIGN_JSON ?= designs/$(DESIGN_NAME).json

.DELETE_ON_ERROR:
.PHONY: ci synth-part synth-top place-part check-floorplan check-floorplan-fault equivalence-part \
  synth place check check-fault equivalence FORCE

# every landing: sources, benches, mutants and, since RTL freeze, coverage, of both levels and of the top's ECO on
# its patched RTL, the partition's flow through
# placement with its checks and proof, and the early sign-off of both levels on what was placed
# the test command of continuous integration
# The four configurations' checks run side by side, four jobs each, to keep the whole within 20 minutes. Release
# 1.2's configurations and release 1.3's ECO share release 1.1's ECO's RTL and bench, so only their lock and design
# checks and their early sign-off run. Release 1.3's ECO's early sign-off reads release 1.2's synthesized top, which
# is its own netlist. Release 1.4's ECO, whose checks stand as its release run recorded them, runs its lock and
# design checks, and release 1.5's its early sign-off on the patched top's synthesis.
ci_configs = trk_part trk_top $(ECO_NAME) $(LP_ECO3)

ci:
	$(MAKE) eco-src eco2-src eco3-src
	@mkdir -p build/signoff
	@pids=""; \
	for config in $(ci_configs); do \
	  signoff run signoff/$$config.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci.$$config -j 4 \
	    > build/signoff/ci.$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for config in $(LP_PART) $(LP_TOP) $(LP_ECO) $(LP_ECO2); do \
	  signoff run signoff/$$config.toml --only lock,design --out build/signoff/ci.$$config -j 1 \
	    > build/signoff/ci.$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(ci_configs) $(LP_PART) $(LP_TOP) $(LP_ECO) $(LP_ECO2); do cat build/signoff/ci.$$config.log; done; \
	exit $$status
	$(MAKE) place-part check-floorplan check-floorplan-fault equivalence-part
	$(MAKE) LEVEL=trk_top place check check-fault part-views
	signoff run signoff/trk_part.toml --early build/trk_part/6_stitch.def --out build/signoff/ci.trk_part.early -j 4
	signoff run signoff/trk_top.toml --early build/trk_top/6_stitch.def --out build/signoff/ci.trk_top.early -j 4
	$(MAKE) eco-synth
	signoff run signoff/$(ECO_NAME).toml --early $(ECO_SYNTH_DIR)/synth.v --out build/signoff/ci.$(ECO_NAME).early -j 4
	$(MAKE) LEVEL=$(LP_PART) place
	signoff run signoff/$(LP_PART).toml --early build/$(LP_PART)/6_stitch.def --out build/signoff/ci.$(LP_PART).early -j 4
	$(MAKE) LEVEL=$(LP_TOP) synth
	signoff run signoff/$(LP_TOP).toml --early build/synth/$(LP_TOP)/synth.v --out build/signoff/ci.$(LP_TOP).early -j 4
	signoff run signoff/$(LP_ECO).toml --early build/synth/$(LP_TOP)/synth.v --out build/signoff/ci.$(LP_ECO).early -j 4
	$(MAKE) eco3-synth
	signoff run signoff/$(LP_ECO3).toml --early $(LP_ECO3_SYNTH_DIR)/synth.v --out build/signoff/ci.$(LP_ECO3).early -j 4
	$(MAKE) LEVEL=trk_part check-reset-x check-reset-x-fault check-scan-shift check-scan-shift-fault
	$(MAKE) LEVEL=trk_top check-reset-x check-reset-x-fault check-scan-shift check-scan-shift-fault
	tests/views/check_views.sh
	python3 -m unittest discover -s tests/model

synth-part:
	$(MAKE) LEVEL=trk_part synth

synth-top:
	$(MAKE) LEVEL=trk_top synth

place-part:
	$(MAKE) LEVEL=trk_part place

check-floorplan:
	$(MAKE) LEVEL=trk_part check

check-floorplan-fault:
	$(MAKE) LEVEL=trk_part check-fault

equivalence-part:
	$(MAKE) LEVEL=trk_part equivalence

comma = ,
space = $(subst x, ,x)

# sources and constraints of the level
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES = $(call json_list,files)
RTL_INCLUDES = $(call json_list,inc)
export SDC_FILE = constraints/$(DESIGN_NAME).func.sdc

SYNTH_DIR = build/synth/$(BUILD_NAME)
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/synth.v
export RESULTS_DIR = build/$(BUILD_NAME)
export REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR = $(RESULTS_DIR)/logs

# $(call refresh_sum,FILES,WORDS) rewrites the target only when the files' content or the words change,
# so that whatever depends on it reruns after a change of content and never after a new date alone
refresh_sum = mkdir -p $(@D) && { echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new && \
  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# synthesis
synth_inputs = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_HOOK) $(LIB_FILES) $(ADDITIONAL_LIBS) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

synth: $(SYNTH_NETLIST_FILES)

$(SYNTH_DIR)/synth.sum: $(synth_inputs) FORCE
	@$(call refresh_sum,$(synth_inputs),$(SYNTH_VERSION) $(DESIGN_NAME) $(SYNTH_BLACKBOXES) $(RTL_INCLUDES) $(SYNTH_DONT_USE_CELLS))

$(SYNTH_NETLIST_FILES): $(SYNTH_DIR)/synth.sum
	@echo "synthesis of $(DESIGN_NAME)"
	@$(call synthesize,$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@head -5 $(SYNTH_DIR)/cells.rpt

# layout stages, each from the database of the stage before
1_floorplan_scripts = flow/floorplan.tcl flow/$(DESIGN_NAME)/floorplan.tcl
2_scan_scripts = flow/scan_swap.tcl
3_tap_scripts = flow/tap.tcl
4_grid_scripts = flow/grid.tcl flow/$(DESIGN_NAME)/grid.tcl
5_place_scripts = flow/place.tcl
6_stitch_scripts = flow/stitch.tcl

# settings that each stage reads
common_settings = DESIGN_NAME DONT_USE_CELLS SIGNAL_WIRE_LAYERS CLOCK_WIRE_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
1_floorplan_settings = DIE_AREA CORE_AREA PLACE_SITE MACRO_PLACE_HALO IO_PIN_LAYER IO_PIN_LAYERS MACRO_KEEP_OUTS BAND_STAGES \
  CAPTURE_CELLS MEMORY_FRONT_CELLS
2_scan_settings = SCAN_CELL_MAP SCAN_ENABLE_PIN
3_tap_settings = MACRO_PLACE_HALO
4_grid_settings =
5_place_settings = PLACE_DENSITY PLACE_SEED
6_stitch_settings = SCAN_CELL_MAP SCAN_DATA_PIN SCAN_CHAINS SCAN_CHAIN_END_EXCLUDE SCAN_LOCKUP_CELL TIEHI_CELL_AND_PORT STITCH_CLOCK_GROUPS

common_inputs = flow/common.tcl $(SDC_FILE) $(LIB_FILES) $(ADDITIONAL_LIBS) $(layout_inputs)

# $(call layout_stage,STAGE,INPUT): INPUT is the database before, or the netlist and views for the first stage
define layout_stage
$(RESULTS_DIR)/$(1).sum: $(2) $($(1)_scripts) $(common_inputs) FORCE
	@$$(call refresh_sum,$(2) $($(1)_scripts) $(common_inputs),$(LAYOUT_VERSION) $(LAYOUT_FLAGS) $(layout_checks_$(1)) $(foreach setting,$(common_settings) $($(1)_settings),$(setting)=$($(setting))))

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).sum
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "layout stage $(1) of $(DESIGN_NAME)"
	@STAGE=$(1) $(if $(filter %.odb,$(2)),INPUT_DB=$(2)) $$(call layout,$(firstword $($(1)_scripts)),$(LOG_DIR)/$(1).log,$(1)) || \
	  { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_NETLIST_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)))
$(eval $(call layout_stage,2_scan,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_tap,$(RESULTS_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_grid,$(RESULTS_DIR)/3_tap.odb))
$(eval $(call layout_stage,5_place,$(RESULTS_DIR)/4_grid.odb))
$(eval $(call layout_stage,6_stitch,$(RESULTS_DIR)/5_place.odb))

place: $(RESULTS_DIR)/6_stitch.odb

# floorplan and scan targets, on the last placed layout
CHECK_DEF ?= $(RESULTS_DIR)/6_stitch.def

check: $(RESULTS_DIR)/6_stitch.odb
	@mkdir -p $(LOG_DIR)
	@CHECK_DEF=$(CHECK_DEF) LIMITS_FILE=signoff/$(DESIGN_NAME).limits.toml \
	  $(call layout_check,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(LOG_DIR)/check_floorplan.log; exit $$status

# the check must refuse a copy of the layout whose first macro is turned by 90 degrees
check-fault: $(RESULTS_DIR)/6_stitch.odb
	@mkdir -p $(RESULTS_DIR)/faults $(LOG_DIR)
	@awk '!done && / RM_IHPSG13_/ { sub(/\) F?[NS] ;/, ") W ;"); done = 1 } { print }' $(CHECK_DEF) > $(RESULTS_DIR)/faults/turned_macro.def
	@! CHECK_DEF=$(RESULTS_DIR)/faults/turned_macro.def LIMITS_FILE=signoff/$(DESIGN_NAME).limits.toml \
	  $(call layout_check,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_fault.log)
	@grep -E '^FAIL orientation' $(LOG_DIR)/check_floorplan_fault.log

# the last netlist of the flow against the RTL
EQUIVALENCE_DIR = $(abspath $(realpath $(dir $(RESULTS_DIR)))/$(BUILD_NAME))/equivalence

equivalence: $(RESULTS_DIR)/6_stitch.odb
	@echo "equivalence of $(RESULTS_DIR)/6_stitch.v with the RTL"
	@$(call prove_equal,$(EQUIVALENCE_DIR),$(RESULTS_DIR)/6_stitch.v)

# stages after placement, timed in every mode at the slow and the fast corner
.PHONY: cts global-route route finish gds
export TIMING_MODES = func shift capture
mode_constraints = $(foreach mode,$(TIMING_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) constraints/$(DESIGN_NAME).sdc
export SLOW_LIB_FILES = $(LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib) $(ADDITIONAL_FAST_LIBS)
export LAYER_RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
backend_inputs = flow/scenes.tcl tools/flow.mk $(mode_constraints) $(FAST_LIB_FILES) $(LAYER_RC_FILE)

7_cts_scripts = flow/cts.tcl $(backend_inputs)
7_cts_settings = TIMING_MODES SIGNAL_MAX_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SINK_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW CLOCK_BRANCH_BUFFER CLOCK_BRANCH_SIZES EARLY_CLOCK_PINS BLOCK_CLOCK_PINS BLOCK_CLOCK_TARGET BLOCK_CLOCK_BUFFERS BLOCK_CLOCK_MAX_SLEW CLOCK_EARLY_REGISTERS CLOCK_CHAIN_BUFFER \
  MEMORY_CLOCK_ADVANCE MEMORY_TAP_ROOT CLOCK_ARRIVALS CLOCK_ALIGNMENTS MACRO_PLACE_HALO DESIGN_REPAIR_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MEMORY_HOLD_UNCERTAINTY \
  HOLD_DELAY_CELLS

$(eval $(call layout_stage,7_cts,$(RESULTS_DIR)/6_stitch.odb))

cts: $(RESULTS_DIR)/7_cts.odb

8_global_route_scripts = flow/global_route.tcl $(backend_inputs)
8_global_route_settings = TIMING_MODES SIGNAL_MAX_SLEW EARLY_CLOCK_PINS DESIGN_REPAIR_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MEMORY_HOLD_UNCERTAINTY \
  HOLD_DELAY_CELLS GLOBAL_ROUTE_ADJUSTMENTS GLOBAL_ROUTE_ROUNDS ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN ANTENNA_GUARDED_BLOCKS

$(eval $(call layout_stage,8_global_route,$(RESULTS_DIR)/7_cts.odb))

global-route: $(RESULTS_DIR)/8_global_route.odb

export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

9_route_scripts = flow/route.tcl $(backend_inputs) $(RCX_RULES)
9_route_settings = TIMING_MODES

$(eval $(call layout_stage,9_route,$(RESULTS_DIR)/8_global_route.odb))

route: $(RESULTS_DIR)/9_route.odb

10_route_repair_scripts = flow/route_repair.tcl $(backend_inputs) $(RCX_RULES)
10_route_repair_settings = TIMING_MODES SIGNAL_MAX_SLEW EARLY_CLOCK_PINS DESIGN_REPAIR_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  MEMORY_HOLD_UNCERTAINTY HOLD_DELAY_CELLS EXTRACTION_CAP_SCALES RESET_WIRE_PORTS ROUTE_REPAIR_ROUNDS \
  FLAT_OUTPUT_OFFSET FLAT_OUTPUT_BUDGETS

$(eval $(call layout_stage,10_route_repair,$(RESULTS_DIR)/9_route.odb))

11_finish_scripts = flow/finish.tcl $(backend_inputs) $(RCX_RULES)
11_finish_settings = TIMING_MODES EARLY_CLOCK_PINS FILL_CELLS EXTRACTION_CAP_SCALES

$(eval $(call layout_stage,11_finish,$(RESULTS_DIR)/10_route_repair.odb))

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/11_finish.odb

finish: $(RESULTS_DIR)/11_finish.odb

# layout of the level with its cells' and memories' drawings, and a picture of it
KLAYOUT_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_FILES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
  $(ADDITIONAL_GDS)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/11_finish.odb scripts/gds_merge.py $(ADDITIONAL_GDS)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(RESULTS_DIR)/final.def --top $(DESIGN_NAME) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  $(foreach box,$(GDS_BLACKBOXES),--blackbox $(box)) \
	  --map $(KLAYOUT_MAP) --out $@ > $(LOG_DIR)/gds_merge.log 2>&1 || { cat $(LOG_DIR)/gds_merge.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds_merge.log

$(RESULTS_DIR)/final.png: $(RESULTS_DIR)/11_finish.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/final.def PICTURE_LEFS='$(ADDITIONAL_LEFS)' PICTURE_WIDTH=1600 \
	  PICTURE_HIDE_GRID=1 PICTURE_PNG=$@ openroad -no_splash -exit scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 || \
	  { tail $(LOG_DIR)/picture.log; exit 1; }

gds: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.png

# timing and abstract views of the level, from its routed database and extracted wires
# Each corner is written in a session of its own, so that no view takes another corner's delays.
VIEWS_DIR = $(RESULTS_DIR)/views
view_tag_slow = slow_1p08V
view_tag_typ = typ_1p20V
view_tag_fast = fast_1p32V
view_libs = $(wildcard $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_$(view_tag_$(1))_*.lib) \
  $(foreach macro,$(MACROS),$(wildcard $(KIT_REF)/sg13g2_sram/lib/$(macro)_$(view_tag_$(1))_*.lib)) \
  $(subst CORNER,$(1),$(VIEW_BLOCK_LIBS))
view_files = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: views
views: $(view_files)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D)/logs
	@VIEWS_DB=$(RESULTS_DIR)/final.odb VIEWS_CORNER=abstract VIEWS_OUTPUT=$@ \
	  $(call layout_check,flow/views.tcl,$(@D)/logs/abstract.log) || { tail -20 $(@D)/logs/abstract.log; exit 1; }

view_lefs = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(VIEW_BLOCK_LEFS)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/final.def flow/views.tcl flow/platform.mk $(mode_constraints)
	@mkdir -p $(@D)/logs
	@VIEWS_DEF=$(RESULTS_DIR)/final.def VIEWS_LEFS='$(view_lefs)' VIEWS_CORNER=$* VIEWS_LIBS='$(call view_libs,$*)' \
	  VIEWS_OUTPUT=$@ VIEWS_SDC=constraints/$(DESIGN_NAME).func.sdc \
	  $(call layout_check,flow/views.tcl,$(@D)/logs/$*.log) || { tail -20 $(@D)/logs/$*.log; exit 1; }

# the hand-off set of the level: layout, abstract, timing and parasitics at each corner, netlist and constraints,
# with the views of the blocks that the level was built with and that no other level's set holds
HANDOFF_DIR = build/handoff/$(BUILD_NAME)

# parasitics of the hand-off set, extracted from the routed DEF as sign-off extracts it
# The views keep the router's own extraction, which the top's stages read. Carried in the hand-off set, it
# put the partition's worst slack up to 61 ps off sign-off's, so the set takes this extraction instead.
HANDOFF_SPEF_DIR = $(RESULTS_DIR)/handoff_spef
handoff_spef_files = $(foreach corner,slow typ fast,$(HANDOFF_SPEF_DIR)/$(DESIGN_NAME)_$(corner).spef)
handoff_spef_inputs = $(RESULTS_DIR)/final.def scripts/handoff_sdc/extract.tcl $(RCX_RULES)

$(HANDOFF_SPEF_DIR)/extract.sum: $(handoff_spef_inputs) FORCE
	@$(call refresh_sum,$(handoff_spef_inputs),$(EXTRACTION_VERSION) $(EXTRACTION_CAP_SCALES) $(view_lefs))

$(handoff_spef_files) &: $(HANDOFF_SPEF_DIR)/extract.sum
	@echo "extraction of $(DESIGN_NAME) for the hand-off set"
	@EXTRACT_LEFS='$(view_lefs)' EXTRACT_DEF=$(RESULTS_DIR)/final.def EXTRACT_DIR=$(HANDOFF_SPEF_DIR) EXTRACT_NAME=$(DESIGN_NAME) \
	  $(EXTRACTION_PROGRAM) -threads $(NUM_CORES) -no_splash -exit -log $(HANDOFF_SPEF_DIR)/extract.log scripts/handoff_sdc/extract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(HANDOFF_SPEF_DIR)/extract.log; exit 1; }

.PHONY: all handoff handoff-level handoff-spef
all: handoff

handoff:
	$(MAKE) LEVEL=trk_part handoff-level
	$(MAKE) LEVEL=trk_top handoff-level

handoff-spef: $(handoff_spef_files)

handoff-level: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.png $(view_files) $(handoff_spef_files)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(RESULTS_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(handoff_spef_files) $(view_files) $(HANDOFF_BLOCK_VIEWS) $(HANDOFF_DIR)/
	$(handoff_sdc_write)
	@ls $(HANDOFF_DIR)

# stand-alone constraints of the hand-off set, a file for each mode and corner
# The project's constraints take the reference pin of their port delays from sign-off's SDC library, which an
# integrator's timer lacks. The hand-off files carry its answers on the routed level instead, and since the
# register nearest the mean clock arrival differs by corner, each corner gets its own file.
# Sign-off's report is found by the name of the results folder, so that an ECO of a level (RESULTS_DIR and
# HANDOFF_DIR set for it) writes and checks its own set.
HANDOFF_SDC_WORK ?= $(RESULTS_DIR)/handoff_sdc
HANDOFF_SDC_SIGNOFF ?= build/signoff/$(notdir $(RESULTS_DIR))/report.json
handoff_sdc_args = --module $(DESIGN_NAME) --modes $(TIMING_MODES) --corners slow typ fast --out $(HANDOFF_DIR) \
  --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)
handoff_sdc_libs = $(foreach lib,$(1),--block-lib '$(subst CORNER,{corner},$(lib))')

# A level that sets HANDOFF_SDC_NUMERIC writes its port delays as plain delays with the reference pin's arrival
# added, as sign-off's timer reads a reference pin, where the router's timer reads it otherwise.
HANDOFF_SDC_NUMERIC ?=
handoff_sdc_write = python3 scripts/handoff_sdc/handoff_sdc.py write $(handoff_sdc_args) $(if $(HANDOFF_SDC_NUMERIC),--numeric-references) --netlist $(RESULTS_DIR)/final.v \
  --spef '$(HANDOFF_SPEF_DIR)/$(DESIGN_NAME)_{corner}.spef' $(call handoff_sdc_libs,$(VIEW_BLOCK_LIBS)) --work $(HANDOFF_SDC_WORK)/write

# checked with the hand-off set alone: a block's Liberty from this level's set if it carries it, else from the block's own set
handoff_block_views = $(notdir $(HANDOFF_BLOCK_VIEWS:%_slow.lib=%_CORNER.lib))
handoff_block_dir ?= build/handoff/$(1:%_CORNER.lib=%)
handoff_block_libs = $(foreach lib,$(notdir $(VIEW_BLOCK_LIBS)),\
  $(if $(filter $(lib),$(handoff_block_views)),$(HANDOFF_DIR)/$(lib),$(call handoff_block_dir,$(lib))/$(lib)))
handoff_sdc_check = python3 scripts/handoff_sdc/handoff_sdc.py check $(handoff_sdc_args) --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
  --spef '$(HANDOFF_DIR)/$(DESIGN_NAME)_{corner}.spef' $(call handoff_sdc_libs,$(handoff_block_libs)) \
  --signoff $(HANDOFF_SDC_SIGNOFF) --layout-def $(RESULTS_DIR)/final.def

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-fault

handoff-sdc: $(handoff_spef_files)
	$(handoff_sdc_write)

handoff-sdc-check:
	$(handoff_sdc_check) --work $(HANDOFF_SDC_WORK)/check

# Each fault is a copy of one file that the check passes (func at the fast corner): its reference pin renamed
# to match nothing, or moved to the clock port, ahead of the tree. The copy as it stands must pass.
HANDOFF_SDC_FAULT_CORNER = fast
handoff_sdc_fault_file = $(DESIGN_NAME).func.$(HANDOFF_SDC_FAULT_CORNER).sdc
handoff_sdc_fault_run = $(handoff_sdc_check) --modes func --corners $(HANDOFF_SDC_FAULT_CORNER) \
  --out $(HANDOFF_SDC_WORK)/faults/$(1) --work $(HANDOFF_SDC_WORK)/faults/$(1).work > /dev/null

# With plain delays, the faults are the first output delay's clock renamed to match nothing, and every port
# delay without the arrival that it adds, as if the reference were the clock port.
handoff_sdc_unmatched_numeric = '0,/set_output_delay -clock clk /s//set_output_delay -clock clk_missing /'
handoff_sdc_unmatched_pin = '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/'
handoff_sdc_unmatched_fault = $(if $(HANDOFF_SDC_NUMERIC),$(handoff_sdc_unmatched_numeric),$(handoff_sdc_unmatched_pin))
handoff_sdc_unmatched_message = $(if $(HANDOFF_SDC_NUMERIC),there is no clock 'clk_missing',pin 'u_missing/CLK' not found)
handoff_sdc_port_numeric = 's/\[expr {\([^}]*\) [-+] [0-9.]*}\]/\1/g'
handoff_sdc_port_pin = '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_ports clk]/'
handoff_sdc_port_fault = $(if $(HANDOFF_SDC_NUMERIC),$(handoff_sdc_port_numeric),$(handoff_sdc_port_pin))

handoff-sdc-check-fault:
	@rm -rf $(HANDOFF_SDC_WORK)/faults
	@mkdir -p $(HANDOFF_SDC_WORK)/faults/intact $(HANDOFF_SDC_WORK)/faults/unmatched $(HANDOFF_SDC_WORK)/faults/port
	@cp $(HANDOFF_DIR)/$(handoff_sdc_fault_file) $(HANDOFF_SDC_WORK)/faults/intact/
	@sed $(handoff_sdc_unmatched_fault) \
	  $(HANDOFF_DIR)/$(handoff_sdc_fault_file) > $(HANDOFF_SDC_WORK)/faults/unmatched/$(handoff_sdc_fault_file)
	@sed $(handoff_sdc_port_fault) \
	  $(HANDOFF_DIR)/$(handoff_sdc_fault_file) > $(HANDOFF_SDC_WORK)/faults/port/$(handoff_sdc_fault_file)
	@for fault in unmatched port; do \
	  ! cmp -s $(HANDOFF_DIR)/$(handoff_sdc_fault_file) $(HANDOFF_SDC_WORK)/faults/$$fault/$(handoff_sdc_fault_file) || \
	    { echo "the $$fault fault changed nothing in $(handoff_sdc_fault_file)"; exit 1; }; \
	done
	@$(call handoff_sdc_fault_run,intact) || { echo "the check failed on the intact $(handoff_sdc_fault_file)"; exit 1; }
	@! $(call handoff_sdc_fault_run,unmatched)
	@grep -q "^FAIL func $(HANDOFF_SDC_FAULT_CORNER): .*$(handoff_sdc_unmatched_message)" $(HANDOFF_SDC_WORK)/faults/unmatched.work/summary.txt
	@! $(call handoff_sdc_fault_run,port)
	@grep -q "^FAIL func $(HANDOFF_SDC_FAULT_CORNER): setup .* against sign-off's" $(HANDOFF_SDC_WORK)/faults/port.work/summary.txt
	@echo "the check failed on an unmatched reference and on the clock port as reference, as it must"

# every level rebuilt to its layout and views, the sign-off command on each, then the project's own checks
# The released levels rebuild beside the new ones, which share only the ECOs' patched sources, made first. The
# partition's sign-off runs while the top and its ECOs are laid out, and the current ECO top's, which reads the
# partition's report, while the project's checks run. The released DEFs are compared once the released rebuild and
# release 1.2's to 1.4's levels are done.
# A failed build stops the run before any sign-off starts on its level, and kills the jobs in the background.
# Each of them is started in a process group of its own (setsid), so that the kill reaches the tools under it.
# Past the builds every step runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS = 6

.PHONY: signoff own-checks
signoff:
	@mkdir -p build/signoff; \
	status=0; \
	groups=""; \
	stop() { echo "make signoff stopped: $$1"; for group in $$groups; do kill -TERM -$$group 2> /dev/null; done; wait; exit 1; }; \
	trap 'stop interrupted' INT TERM; \
	$(MAKE) eco-src eco2-src eco3-src || stop "the patched sources failed"; \
	setsid -w $(MAKE) released > build/released.log 2>&1 & released=$$!; groups="$$released"; \
	$(MAKE) LEVEL=$(LP_PART) handoff-level || stop "the build of $(LP_PART) failed"; \
	setsid -w signoff run signoff/$(LP_PART).toml --record -j $(SIGNOFF_JOBS) > build/signoff/$(LP_PART).log 2>&1 & \
	  part=$$!; groups="$$groups $$part"; \
	$(MAKE) LEVEL=$(LP_TOP) handoff-level || stop "the build of $(LP_TOP) failed"; \
	$(MAKE) eco-lp || stop "the build of $(LP_ECO) failed"; \
	$(MAKE) eco-lp2 || stop "the build of $(LP_ECO2) failed"; \
	$(MAKE) eco-lp3 || stop "the build of $(LP_ECO3) failed"; \
	wait $$part || status=1; \
	cat build/signoff/$(LP_PART).log; \
	setsid -w signoff run signoff/$(LP_ECO3).toml --record -j $(SIGNOFF_JOBS) > build/signoff/$(LP_ECO3).log 2>&1 & \
	  top=$$!; groups="$$groups $$top"; \
	wait $$released || { status=1; echo "the released levels' rebuild failed, see build/released.log"; }; \
	$(MAKE) released-checksums || status=1; \
	$(MAKE) own-checks-lp-eco3 || status=1; \
	wait $$top || status=1; \
	cat build/signoff/$(LP_ECO3).log; \
	$(MAKE) own-checks-lp-eco3-handoff || status=1; \
	exit $$status

# the released levels' layouts rebuilt from their committed sources and compared with the released ones
# Their sign-off and own checks stand as recorded, since the layouts are the same, and run again by
# make signoff-released. The released target compares release 1.1's three levels alone, because release 1.2's
# two and the ECO tops of releases 1.3 and 1.4 are built by make signoff beside it, which compares all seven once
# all are done.
.PHONY: released released-checksums released-checksums-fault signoff-released
released_levels = trk_part trk_top $(ECO_NAME)

released: handoff
	$(MAKE) eco
	grep -F $(foreach level,$(released_levels),-e ' build/$(level)/final.def') signoff/released.sha256 | sha256sum --check

released-checksums:
	sha256sum --check signoff/released.sha256

# a copy of the partition's DEF with one digit of its die area changed must fail the comparison
released-checksums-fault:
	@mkdir -p build/released_fault/build/trk_part
	@sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' build/trk_part/final.def > build/released_fault/build/trk_part/final.def
	@! cmp -s build/trk_part/final.def build/released_fault/build/trk_part/final.def || { echo "the fault changed nothing"; exit 1; }
	@grep 'build/trk_part/final.def' signoff/released.sha256 > build/released_fault/released.sha256
	@! ( cd build/released_fault && sha256sum --check --quiet released.sha256 ) 2> /dev/null
	@echo "the comparison failed on a changed partition DEF, as it must"

# release 1.4's reset sweep, as its release ran it, on its own top
released_sweep_lp_eco2 = RESET_SWEEP_TOP=build/$(LP_ECO2) 'RESET_SWEEP_ARGS=+first_ps=0 +last_ps=5000 +step_ps=50 +cases=ab'

# sign-off and own checks of every released level, one level at a time and the partition ahead of its top
# A failed build stops the run before its levels' sign-off, as in make signoff.
signoff-released: handoff
	@status=0; \
	for level in trk_part trk_top; do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco || exit 1; \
	signoff run signoff/$(ECO_NAME).toml --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) lp || exit 1; \
	for level in $(LP_PART) $(LP_TOP); do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) own-checks-lp || status=1; \
	$(MAKE) own-checks-lp-handoff || status=1; \
	$(MAKE) eco-lp || exit 1; \
	signoff run signoff/$(LP_ECO).toml --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) own-checks-lp-eco || status=1; \
	$(MAKE) own-checks-lp-eco-handoff || status=1; \
	$(MAKE) eco-lp2 || exit 1; \
	signoff run signoff/$(LP_ECO2).toml --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) own-checks-lp-eco2 $(released_sweep_lp_eco2) || status=1; \
	$(MAKE) own-checks-lp-eco2-handoff || status=1; \
	exit $$status

own_checks_part = check check-fault equivalence check-reset-x check-reset-x-fault \
  check-scan-shift check-scan-shift-fault handoff-sdc-check handoff-sdc-check-fault
own_checks_top = check check-fault check-reset-x check-reset-x-fault check-scan-shift check-scan-shift-fault \
  flat-timing flat-timing-fault view-check view-check-fault clock-report clock-report-fault \
  handoff-sdc-check handoff-sdc-check-fault

own-checks:
	@status=0; \
	for target in $(own_checks_part); do \
	  $(MAKE) LEVEL=trk_part $$target SCAN_NETLIST=build/trk_part/final.v || { echo "FAIL trk_part $$target"; status=1; }; \
	done; \
	for target in $(own_checks_top); do \
	  $(MAKE) LEVEL=trk_top $$target SCAN_NETLIST=build/trk_top/final.v SCAN_PART_NETLIST=build/trk_part/final.v || \
	    { echo "FAIL trk_top $$target"; status=1; }; \
	done; \
	python3 -m unittest discover -s tests/model || status=1; \
	tests/views/check_views.sh || status=1; \
	exit $$status

# flat timing across both levels and the clock report, from the final layouts or the latest placed top
FLAT_TOP_NETLIST ?= $(firstword $(wildcard build/trk_top/final.v) build/trk_top/6_stitch.v)
FLAT_TOP_DEF ?= $(firstword $(wildcard build/trk_top/final.def) build/trk_top/6_stitch.def)
TIMING_ARGS = --extract-program $(TIMING_PROGRAM) --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)
FLAT_ARGS = --part-netlist build/trk_part/final.v --part-def build/trk_part/final.def \
  --top-netlist $(FLAT_TOP_NETLIST) --top-def $(FLAT_TOP_DEF) $(TIMING_ARGS)

.PHONY: flat-timing flat-timing-fault clock-report clock-report-fault view-check view-check-fault

flat-timing:
	python3 scripts/flat_timing/flat_timing.py $(FLAT_ARGS)

clock-report:
	python3 scripts/clock_report/clock_report.py $(FLAT_ARGS)

# each level alone, the top through the partition's views, against the flat timing's worst paths and every
# partition pin
VIEW_CHECK_ARGS = --part-netlist build/trk_part/final.v --top-netlist $(FLAT_TOP_NETLIST) \
  --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)

view-check:
	python3 scripts/view_check/view_check.py $(VIEW_CHECK_ARGS)

# the fast view read at the slow corner must stop the view check
view-check-fault:
	@! python3 scripts/view_check/view_check.py $(VIEW_CHECK_ARGS) --view-corner slow=fast --out build/flat/views_fault > /dev/null
	@grep -q '^FAIL slow setup at u_part' build/flat/views_fault/summary.txt
	@echo "the view check failed with the fast view at the slow corner, as it must"

# a copy of the top netlist without u_part3 must stop the flat timing
flat-timing-fault:
	@mkdir -p build/flat/faults
	@awk '/^ trk_part u_part3 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $(FLAT_TOP_NETLIST) > build/flat/faults/no_part3.v
	@! python3 scripts/flat_timing/flat_timing.py $(FLAT_ARGS) --top-netlist build/flat/faults/no_part3.v --modes func \
	  --out build/flat/faults/no_part3 > /dev/null
	@grep -q 'no instance u_part3' build/flat/faults/no_part3/summary.txt
	@echo "the flat timing failed on the netlist without u_part3, as it must"

# a partition SPEF with one loaded net taken out must stop the clock report
clock-report-fault:
	@mkdir -p build/flat/faults
	@awk '/^\*D_NET/ {n++; skip = (n == 1000)} !skip {print} skip && /^\*END/ {skip = 0}' build/trk_part/final.spef \
	  > build/flat/faults/part_missing_net.spef
	@! python3 scripts/clock_report/clock_report.py $(FLAT_ARGS) --part-spef-slow build/flat/faults/part_missing_net.spef \
	  --part-spef-fast build/flat/faults/part_missing_net.spef --out build/flat/faults/clock_missing_net > /dev/null
	@grep -q 'FAIL part at slow: .*nets without parasitics' build/flat/faults/clock_missing_net/clock_report.txt
	@echo "the clock report failed on the SPEF without one net, as it must"

# release 1.1: the ECO of the top on release 1.0's database
# The released RTL and bench stay as they are. The ECO's changes are patches, applied in name order to a copy.
ECO_NAME = trk_top_eco1
ECO_DIR = build/eco1
# release 1.0's top, and the ECO's layout made from it
ECO_START = build/trk_top
ECO_RESULTS = build/$(ECO_NAME)
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN = designs/$(ECO_NAME).json

.PHONY: eco-src

eco-src: $(ECO_DIR)/src/applied

eco_src_inputs = $(ECO_PATCHES) $(ECO_DESIGN) $(sort $(wildcard rtl/*.sv) $(wildcard tb/*))

$(ECO_DIR)/src.sum: $(eco_src_inputs) FORCE
	@$(call refresh_sum,$(eco_src_inputs),$(ECO_NAME))

$(ECO_DIR)/src/applied: $(ECO_DIR)/src.sum
	@rm -rf $(ECO_DIR)/src
	@mkdir -p $(ECO_DIR)/src
	@cp -r rtl tb $(ECO_DIR)/src/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_DIR)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for file in rtl/*.sv; do \
	  cmp -s $$file $(ECO_DIR)/src/$$file || grep -q '"$(ECO_DIR)/src/'$$file'"' designs/$(ECO_NAME).json || \
	    { echo "$$file is patched, but designs/$(ECO_NAME).json names the released copy"; exit 1; }; \
	done
	@sha256sum $(ECO_PATCHES) > $@
	@echo "$(words $(ECO_PATCHES)) patches applied to a copy in $(ECO_DIR)/src"

# the patched top, synthesized as the released one was
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_SYNTH_DIR = $(ECO_DIR)/synth
# The patched top reads the released top's views alone. A stage of the ECO, whose settings add the partition's and
# the digitizer's views, passes them on to the synthesis it asks for, and they change its sum and its netlist, so
# they are set whole here as for the released top's synthesis.
$(ECO_SYNTH_DIR)/%: ADDITIONAL_LEFS = $(memory_lefs)
$(ECO_SYNTH_DIR)/%: ADDITIONAL_LIBS = $(memory_libs)
eco_synth_inputs = $(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl $(LIB_FILES) $(ADDITIONAL_LIBS) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: eco-synth eco-synth-level

eco-synth: eco-src
	$(MAKE) LEVEL=trk_top eco-synth-level

eco-synth-level: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/synth.sum: $(eco_synth_inputs) FORCE
	@$(call refresh_sum,$(eco_synth_inputs),$(SYNTH_VERSION) $(DESIGN_NAME) $(SYNTH_BLACKBOXES) $(RTL_INCLUDES) $(DONT_USE_CELLS))

$(ECO_SYNTH_DIR)/synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.sum
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the patched $(DESIGN_NAME)"
	@$(call synthesize,$(ECO_SYNTH_DIR)) || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@head -5 $(ECO_SYNTH_DIR)/cells.rpt

# the project's own checks on the ECO top, with the released scripts and the top's settings
# The checks read the ECO's final layout and netlist in ECO_RESULTS, the patched RTL and the released partition,
# and write only under ECO_CHECK_DIR.
ECO_CHECK_DIR = build/checks/$(ECO_NAME)
eco_flat_dir = $(ECO_CHECK_DIR)/flat

# the top's floorplan check on a database other than its own placed one, which must not be rebuilt for it
eco_top_check = $(MAKE) --no-print-directory LEVEL=trk_top check -o build/trk_top/6_stitch.odb

.PHONY: own-checks-eco check-floorplan-eco check-floorplan-eco-fault equivalence-eco equivalence-eco-level \
  equivalence-eco-fault equivalence-eco-fault-level \
  check-reset-x-eco check-reset-x-eco-fault check-scan-shift-eco check-scan-shift-eco-fault \
  flat-timing-eco flat-timing-eco-fault view-check-eco view-check-eco-fault clock-report-eco clock-report-eco-fault

# the start cells' names and origins, against which the band stages of the ECO's layout are held
$(ECO_CHECK_DIR)/floorplan/start_places.txt: $(ECO_START)/final.def
	@mkdir -p $(@D)
	@awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && /PLACED|FIXED/ { \
	  name = $$2; gsub(/\\/, "", name); match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	  print name, place[1], place[2] }' $< > $@

check-floorplan-eco: $(ECO_CHECK_DIR)/floorplan/start_places.txt
	@START_PLACES=$(ECO_CHECK_DIR)/floorplan/start_places.txt $(eco_top_check) CHECK_DEF=$(ECO_RESULTS)/final.def \
	  LOG_DIR=$(ECO_CHECK_DIR)/floorplan

# the check must refuse a copy of the ECO layout whose first macro is turned by 90 degrees, and one whose first
# band stage of u_part0 that the start layout keeps outside its band is moved by 20 um
check-floorplan-eco-fault: $(ECO_CHECK_DIR)/floorplan/start_places.txt
	@mkdir -p $(ECO_CHECK_DIR)/floorplan_fault $(ECO_CHECK_DIR)/floorplan_moved
	@awk '!done && / RM_IHPSG13_/ { sub(/\) F?[NS] ;/, ") W ;"); done = 1 } { print }' $(ECO_RESULTS)/final.def \
	  > $(ECO_CHECK_DIR)/floorplan_fault/turned_macro.def
	@! $(eco_top_check) CHECK_DEF=$(ECO_CHECK_DIR)/floorplan_fault/turned_macro.def LOG_DIR=$(ECO_CHECK_DIR)/floorplan_fault \
	  > /dev/null 2>&1
	@grep -E '^FAIL orientation' $(ECO_CHECK_DIR)/floorplan_fault/check_floorplan.log
	@name=$$(grep -F 'where the start layout has them' $(ECO_CHECK_DIR)/floorplan/check_floorplan.log > /dev/null && \
	  awk '$$1 ~ /^u_bcast[.]g_part[[]0[]][.]data_q/ && $$2 < 2350460 { print $$1; exit }' $(ECO_CHECK_DIR)/floorplan/start_places.txt); \
	  test -n "$$name" || { echo "no band stage outside its band to move"; exit 1; }; \
	  pattern=$$(echo "$$name" | sed 's/[][]/\\\\&/g'); \
	  awk -v name="$$pattern" '!done && index($$0, "- " name " ") { match($$0, /\( -?[0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " (x - 20000) " "); done = 1 } { print }' \
	    $(ECO_RESULTS)/final.def > $(ECO_CHECK_DIR)/floorplan_moved/moved_stage.def
	@! cmp -s $(ECO_RESULTS)/final.def $(ECO_CHECK_DIR)/floorplan_moved/moved_stage.def || { echo "the move matched nothing"; exit 1; }
	@! START_PLACES=$(ECO_CHECK_DIR)/floorplan/start_places.txt $(eco_top_check) \
	  CHECK_DEF=$(ECO_CHECK_DIR)/floorplan_moved/moved_stage.def LOG_DIR=$(ECO_CHECK_DIR)/floorplan_moved > /dev/null 2>&1
	@grep -E '^FAIL band_stages' $(ECO_CHECK_DIR)/floorplan_moved/check_floorplan.log | cut -c1-160

# the ECO's final netlist against the patched RTL, with the patched synthesis's stages as hints
equivalence-eco: eco-synth
	@$(MAKE) --no-print-directory LEVEL=trk_top equivalence-eco-level

equivalence-eco-level: RTL_FILES = $(ECO_RTL_FILES)
equivalence-eco-level: SYNTH_DIR = $(ECO_SYNTH_DIR)
equivalence-eco-level:
	@echo "equivalence of $(ECO_RESULTS)/final.v with the patched RTL"
	@mkdir -p $(ECO_CHECK_DIR)/equivalence
	@folder=$$(realpath $(ECO_CHECK_DIR)/equivalence); $(call prove_equal,$$folder,$(ECO_RESULTS)/final.v)

# the final netlist that the ECO starts from, which lacks its fixes, must be found to differ from the patched RTL
equivalence-eco-fault: eco-synth
	@$(MAKE) --no-print-directory LEVEL=trk_top equivalence-eco-fault-level

equivalence-eco-fault-level: RTL_FILES = $(ECO_RTL_FILES)
equivalence-eco-fault-level: SYNTH_DIR = $(ECO_SYNTH_DIR)
equivalence-eco-fault-level:
	@echo "equivalence of $(ECO_START)/final.v with the patched RTL, which must fail"
	@mkdir -p $(ECO_CHECK_DIR)/equivalence_fault
	@folder=$$(realpath $(ECO_CHECK_DIR)/equivalence_fault); \
	  ( $(call prove_equal,$$folder,$(ECO_START)/final.v) ); \
	  test $$? -eq 1 || { echo "the proof did not find the released netlist different"; exit 1; }
	@$(call proof_differs,$(ECO_CHECK_DIR)/equivalence_fault)
	@echo "the proof found the released netlist different from the patched RTL, as it must"

# the reset and scan simulations of the top, on the patched RTL and on the ECO's final netlist
eco_check_rtl = $(filter-out rtl/afe_digitizer.sv,$(call check_uniq,$(call check_json,trk_part) $(call check_json,$(ECO_NAME))))
eco_reset_check = $(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(ECO_CHECK_DIR) 'check_rtl=$(eco_check_rtl)' \
  reset_fault_file_trk_top=$(ECO_DIR)/src/rtl/reg_file.sv
eco_scan_check = $(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(ECO_CHECK_DIR) \
  SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_PART_NETLIST=build/trk_part/final.v

check-reset-x-eco: eco-src
	@$(eco_reset_check) check-reset-x

check-reset-x-eco-fault: eco-src
	@$(eco_reset_check) check-reset-x-fault

check-scan-shift-eco:
	@$(eco_scan_check) check-scan-shift

check-scan-shift-eco-fault:
	@$(eco_scan_check) check-scan-shift-fault

# flat timing across the partition and the ECO top, the view check and the clock report, as for the release
flat-timing-eco flat-timing-eco-fault view-check-eco view-check-eco-fault clock-report-eco clock-report-eco-fault: \
  FLAT_TOP_NETLIST = $(ECO_RESULTS)/final.v
flat-timing-eco flat-timing-eco-fault view-check-eco view-check-eco-fault clock-report-eco clock-report-eco-fault: \
  FLAT_TOP_DEF = $(ECO_RESULTS)/final.def

flat-timing-eco:
	python3 scripts/flat_timing/flat_timing.py $(FLAT_ARGS) --out $(eco_flat_dir)

# a copy of the ECO netlist without u_part3 must stop the flat timing
flat-timing-eco-fault:
	@mkdir -p $(eco_flat_dir)/faults
	@awk '/^ trk_part u_part3 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $(FLAT_TOP_NETLIST) > $(eco_flat_dir)/faults/no_part3.v
	@! python3 scripts/flat_timing/flat_timing.py $(FLAT_ARGS) --top-netlist $(eco_flat_dir)/faults/no_part3.v --modes func \
	  --out $(eco_flat_dir)/faults/no_part3 > /dev/null
	@grep -q 'no instance u_part3' $(eco_flat_dir)/faults/no_part3/summary.txt
	@echo "the flat timing failed on the ECO netlist without u_part3, as it must"

view-check-eco:
	python3 scripts/view_check/view_check.py $(VIEW_CHECK_ARGS) --flat $(eco_flat_dir)

# the fast view read at the slow corner must stop the view check
view-check-eco-fault:
	@! python3 scripts/view_check/view_check.py $(VIEW_CHECK_ARGS) --flat $(eco_flat_dir) --view-corner slow=fast \
	  --out $(eco_flat_dir)/views_fault > /dev/null
	@grep -q '^FAIL slow setup at u_part' $(eco_flat_dir)/views_fault/summary.txt
	@echo "the view check failed with the fast view at the slow corner, as it must"

clock-report-eco:
	python3 scripts/clock_report/clock_report.py $(FLAT_ARGS) --out $(eco_flat_dir)/clock

# a partition SPEF with one loaded net taken out must stop the clock report
clock-report-eco-fault:
	@mkdir -p $(eco_flat_dir)/faults
	@awk '/^\*D_NET/ {n++; skip = (n == 1000)} !skip {print} skip && /^\*END/ {skip = 0}' build/trk_part/final.spef \
	  > $(eco_flat_dir)/faults/part_missing_net.spef
	@! python3 scripts/clock_report/clock_report.py $(FLAT_ARGS) --part-spef-slow $(eco_flat_dir)/faults/part_missing_net.spef \
	  --part-spef-fast $(eco_flat_dir)/faults/part_missing_net.spef --out $(eco_flat_dir)/faults/clock_missing_net > /dev/null
	@grep -q 'FAIL part at slow: .*nets without parasitics' $(eco_flat_dir)/faults/clock_missing_net/clock_report.txt
	@echo "the clock report failed on the SPEF without one net, as it must"

# the ECO top's hand-off constraints against its own sign-off run
eco_handoff_check = $(MAKE) --no-print-directory LEVEL=trk_top RESULTS_DIR=$(ECO_RESULTS) HANDOFF_DIR=build/handoff/$(ECO_NAME)

.PHONY: handoff-sdc-check-eco handoff-sdc-check-eco-fault

handoff-sdc-check-eco:
	@$(eco_handoff_check) handoff-sdc-check

handoff-sdc-check-eco-fault:
	@$(eco_handoff_check) handoff-sdc-check-fault

# every check of the ECO top in turn
# Every check runs, and the target fails at the end if any of them failed.
own_checks_eco = check-floorplan-eco check-floorplan-eco-fault equivalence-eco equivalence-eco-fault check-reset-x-eco \
  check-reset-x-eco-fault check-scan-shift-eco check-scan-shift-eco-fault flat-timing-eco flat-timing-eco-fault \
  view-check-eco view-check-eco-fault clock-report-eco clock-report-eco-fault handoff-sdc-check-eco \
  handoff-sdc-check-eco-fault

own-checks-eco:
	@status=0; \
	for target in $(own_checks_eco); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $(ECO_NAME) $$target"; status=1; }; \
	done; \
	exit $$status

# the patch on release 1.0's routed top, in stages that each start from the database of the stage before
# Each stage reruns only when its inputs' content changes, as the layout stages do.
.PHONY: eco eco-level

eco: eco-synth
	$(MAKE) LEVEL=trk_top eco-level
	$(MAKE) LEVEL=trk_top eco-report
	$(MAKE) LEVEL=trk_top RESULTS_DIR=$(ECO_RESULTS) HANDOFF_DIR=build/handoff/$(ECO_NAME) handoff-level \
	  -o $(ECO_RESULTS)/11_finish.odb
	$(MAKE) LEVEL=trk_top $(ECO_RESULTS)/eco_cells.png

ECO_REPORTS = $(ECO_RESULTS)/reports
ECO_LOGS = $(ECO_RESULTS)/logs
include flow/eco/config.mk
include tools/eco.mk

eco_targets = $(ECO_RESULTS)/%
$(eco_targets): ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
$(eco_targets): ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib

eco_common_inputs = $(common_inputs) $(backend_inputs) $(RCX_RULES) flow/eco/config.mk tools/eco.mk
eco_settings = $(common_settings) TIMING_MODES EARLY_CLOCK_PINS DESIGN_REPAIR_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  MEMORY_HOLD_UNCERTAINTY HOLD_DELAY_CELLS EXTRACTION_CAP_SCALES RESET_WIRE_PORTS FILL_CELLS ANTENNA_DIODE_CELL \
  ANTENNA_RATIO_MARGIN TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT PATCH_PREFIX CTS_CLUSTER_SIZE SCAN_CELL_MAP SCAN_DATA_PIN \
  SCAN_ENABLE_PIN GLOBAL_ROUTE_ADJUSTMENTS MACRO_PLACE_HALO PATCH_CELL_PADDING SCAN_LOCKUP_CELL FLAT_OUTPUT_BUDGETS \
  FLAT_ARRIVAL_OFFSET

# $(call eco_stage,STAGE,INPUT,SCRIPTS)
define eco_stage
$(ECO_RESULTS)/$(1).sum: $(2) $(3) $(eco_common_inputs) FORCE
	@$$(call refresh_sum,$(2) $(3) $(eco_common_inputs),$(LAYOUT_VERSION) $(LAYOUT_FLAGS) $(layout_checks_$(1)) $(foreach setting,$(eco_settings),$(setting)=$($(setting))))

$(ECO_RESULTS)/$(1).odb: $(ECO_RESULTS)/$(1).sum
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "ECO stage $(1) of $(DESIGN_NAME)"
	@began=$$$$(date +%s); \
	  STAGE=$(1) INPUT_DB=$(firstword $(2)) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) PATCH_FILE=$(ECO_RESULTS)/patch.tcl \
	  PATCH_LISTS=$(ECO_RESULTS)/1_patch.lists $$(call layout,$(firstword $(3)),$(ECO_LOGS)/$(1).log,$(1)) || \
	  { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - began )) s" > $(ECO_LOGS)/$(1).time
endef

# netlist of the start database
$(ECO_RESULTS)/start.v: $(ECO_START)/final.odb flow/eco/start.tcl
	@mkdir -p $(ECO_LOGS)
	@INPUT_DB=$(ECO_START)/final.odb START_NETLIST=$@ $(call layout_check,flow/eco/start.tcl,$(ECO_LOGS)/start.log) || \
	  { tail -20 $(ECO_LOGS)/start.log; exit 1; }

# registers whose next state changed, and the cells and connections that carry their new cones
patch_lefs = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(ECO_RESULTS)/patch.tcl: $(SYNTH_NETLIST_FILES) $(ECO_SYNTH_DIR)/synth.v $(ECO_RESULTS)/start.v scripts/eco/patch_cones.py
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	PYTHONHASHSEED=0 python3 scripts/eco/patch_cones.py --released $(SYNTH_NETLIST_FILES) --patched $(ECO_SYNTH_DIR)/synth.v \
	  --start $(ECO_RESULTS)/start.v $(foreach lef,$(patch_lefs),--lef $(lef)) --liberty $(LIB_FILES) --prefix $(PATCH_PREFIX) \
	  --report $(ECO_REPORTS)/changes.rpt --patch $@.new > $(ECO_LOGS)/patch_cones.log 2>&1 || { cat $(ECO_LOGS)/patch_cones.log; exit 1; }
	@mv $@.new $@
	@cat $(ECO_LOGS)/patch_cones.log

$(eval $(call eco_stage,1_patch,$(ECO_START)/final.odb $(ECO_RESULTS)/patch.tcl,flow/eco/patch.tcl flow/eco/steps.tcl))
$(eval $(call eco_stage,2_repair,$(ECO_RESULTS)/1_patch.odb,flow/eco/repair.tcl flow/eco/lists.tcl flow/eco/steps.tcl))

# fill and the final database, layout, netlist and parasitics, as the flow writes them
$(eval $(call eco_stage,3_finish,$(ECO_RESULTS)/2_repair.odb,flow/finish.tcl))

$(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef: $(ECO_RESULTS)/3_finish.odb

eco-level: $(ECO_RESULTS)/3_finish.odb

# the hand-off rules take the layout and its picture from the final DEF here, since the flow's own last stage
# is not run in the ECO's folder
$(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.png: $(ECO_RESULTS)/final.def

# worst and total negative slack of every scene, of the start and of the ECO's final database
$(ECO_RESULTS)/reports/start.timing.rpt: $(ECO_START)/final.odb $(ECO_START)/final.spef flow/eco/timing.tcl
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@STAGE=start_timing INPUT_DB=$(ECO_START)/final.odb RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) TIMING_NAME=start \
	  TIMING_SPEF=$(ECO_START)/final.spef $(call layout_check,flow/eco/timing.tcl,$(ECO_LOGS)/start_timing.log) || \
	  { tail -20 $(ECO_LOGS)/start_timing.log; exit 1; }

$(ECO_RESULTS)/reports/final.timing.rpt: $(ECO_RESULTS)/3_finish.odb flow/eco/timing.tcl
	@STAGE=final_timing INPUT_DB=$(ECO_RESULTS)/final.odb RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) TIMING_NAME=final \
	  TIMING_SPEF=$(ECO_RESULTS)/final.spef $(call layout_check,flow/eco/timing.tcl,$(ECO_LOGS)/final_timing.log) || \
	  { tail -20 $(ECO_LOGS)/final_timing.log; exit 1; }

# what the ECO changed against its start, with the timing of both
.PHONY: eco-report
eco_stages = 1_patch 2_repair 3_finish

eco-report: $(ECO_REPORTS)/eco.rpt

$(ECO_REPORTS)/eco.rpt: $(ECO_RESULTS)/3_finish.odb $(ECO_REPORTS)/start.timing.rpt $(ECO_REPORTS)/final.timing.rpt scripts/eco/eco_report.py
	python3 scripts/eco/eco_report.py --start-def $(ECO_START)/final.def --final-def $(ECO_RESULTS)/final.def --fill $(FILL_CELLS) \
	  --changes $(ECO_REPORTS)/changes.rpt --timing-before $(ECO_REPORTS)/start.timing.rpt --timing-after $(ECO_REPORTS)/final.timing.rpt \
	  --lists $(ECO_RESULTS)/1_patch.lists $(ECO_RESULTS)/2_repair.lists --times $(wildcard $(foreach stage,$(eco_stages),$(ECO_LOGS)/$(stage).time)) \
	  --names $(ECO_REPORTS)/added_cells.txt --out $@

# the top's placement with the ECO's cells marked
$(ECO_RESULTS)/eco_cells.png: $(ECO_REPORTS)/eco.rpt scripts/eco/eco_picture.py
	$(PYTHON_EXE) scripts/eco/eco_picture.py --def $(ECO_RESULTS)/final.def $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  --cells $(ECO_REPORTS)/added_cells.txt --skip $(FILL_CELLS) --width 1600 --out $@

# the [frozen] table of the ECO's configuration, written again after the ECO changes what it removes or moves
.PHONY: eco-frozen-table

eco-frozen-table:
	python3 scripts/eco/frozen_except.py --start $(ECO_START)/final.def --final $(ECO_RESULTS)/final.def --skip sg13g2_fill_ \
	  --out signoff/$(ECO_NAME).frozen.toml

# release 1.2: new layouts of both levels at release 1.1's function, drawing less power
# The released levels keep their own settings and layouts. The new ones, trk_part_lp and trk_top_lp, have
# build folders of their own, and the top places four copies of the new partition.
LP_PART = trk_part_lp
LP_TOP = trk_top_lp
LP_CHECK_DIR = build/checks
lp_flat_dir = $(LP_CHECK_DIR)/$(LP_TOP)/flat

.PHONY: lp own-checks-lp own-checks-lp-handoff

lp: eco-src
	$(MAKE) LEVEL=$(LP_PART) handoff-level
	$(MAKE) LEVEL=$(LP_TOP) handoff-level

# project checks of the new levels, with the released levels' scripts and faults
lp_part_scan = $(MAKE) --no-print-directory LEVEL=trk_part CHECK_DIR=$(LP_CHECK_DIR)/$(LP_PART) SCAN_NETLIST=build/$(LP_PART)/final.v
lp_top_scan = $(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(LP_CHECK_DIR)/$(LP_TOP) SCAN_NETLIST=build/$(LP_TOP)/final.v \
  SCAN_PART_NETLIST=build/$(LP_PART)/final.v
lp_top_reset = $(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(LP_CHECK_DIR)/$(LP_TOP) 'check_rtl=$(eco_check_rtl)' \
  reset_fault_file_trk_top=$(ECO_DIR)/src/rtl/reg_file.sv
LP_FLAT_ARGS = --part-netlist build/$(LP_PART)/final.v --part-def build/$(LP_PART)/final.def \
  --part-lef build/$(LP_PART)/views/trk_part.lef --top-netlist build/$(LP_TOP)/final.v --top-def build/$(LP_TOP)/final.def \
  --top-config flow/$(LP_TOP)/config.mk $(TIMING_ARGS)
LP_VIEW_CHECK_ARGS = --part-netlist build/$(LP_PART)/final.v --top-netlist build/$(LP_TOP)/final.v \
  --views build/$(LP_PART)/views --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)

.PHONY: check-scan-shift-lp check-reset-x-lp flat-timing-lp flat-timing-lp-fault view-check-lp view-check-lp-fault \
  clock-report-lp clock-report-lp-fault

check-scan-shift-lp:
	@$(lp_part_scan) check-scan-shift-fault
	@$(lp_top_scan) check-scan-shift-fault

check-reset-x-lp: eco-src
	@$(MAKE) --no-print-directory LEVEL=trk_part CHECK_DIR=$(LP_CHECK_DIR)/$(LP_PART) check-reset-x check-reset-x-fault
	@$(lp_top_reset) check-reset-x check-reset-x-fault

flat-timing-lp:
	python3 scripts/flat_timing/flat_timing.py $(LP_FLAT_ARGS) --out $(lp_flat_dir)

# a copy of the new top's netlist without u_part3 must stop the flat timing
flat-timing-lp-fault:
	@mkdir -p $(lp_flat_dir)/faults
	@awk '/^ trk_part u_part3 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' build/$(LP_TOP)/final.v > $(lp_flat_dir)/faults/no_part3.v
	@! python3 scripts/flat_timing/flat_timing.py $(LP_FLAT_ARGS) --top-netlist $(lp_flat_dir)/faults/no_part3.v --modes func \
	  --out $(lp_flat_dir)/faults/no_part3 > /dev/null
	@grep -q 'no instance u_part3' $(lp_flat_dir)/faults/no_part3/summary.txt
	@echo "the flat timing failed on the new top's netlist without u_part3, as it must"

view-check-lp:
	python3 scripts/view_check/view_check.py $(LP_VIEW_CHECK_ARGS) --flat $(lp_flat_dir)

view-check-lp-fault:
	@! python3 scripts/view_check/view_check.py $(LP_VIEW_CHECK_ARGS) --flat $(lp_flat_dir) --view-corner slow=fast \
	  --out $(lp_flat_dir)/views_fault > /dev/null
	@grep -q '^FAIL slow setup at u_part' $(lp_flat_dir)/views_fault/summary.txt
	@echo "the view check failed with the fast view at the slow corner, as it must"

# the new top's register arrival against release 1.1's, measured alike on both
lp_arrival_reference = $(eco_flat_dir)/clock/arrivals.json

$(lp_arrival_reference):
	$(MAKE) clock-report-eco

$(lp_flat_dir)/clock/arrivals.json:
	$(MAKE) clock-report-lp

clock-report-lp: $(lp_arrival_reference)
	python3 scripts/clock_report/clock_report.py $(LP_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_arrival_reference) --out $(lp_flat_dir)/clock

# the new top's own arrivals as reference, with clk at slow moved by 60 ps, must fail the arrival check
clock-report-lp-fault: $(lp_flat_dir)/clock/arrivals.json
	@mkdir -p $(lp_flat_dir)/faults
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); figures["slow"]["clk"] -= 0.060; \
	  json.dump(figures, open(sys.argv[2], "w"))' $< $(lp_flat_dir)/faults/arrivals_shifted.json
	@! python3 scripts/clock_report/clock_report.py $(LP_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_flat_dir)/faults/arrivals_shifted.json --out $(lp_flat_dir)/faults/clock_shifted > /dev/null
	@grep -q '^FAIL arrival of clk at slow' $(lp_flat_dir)/faults/clock_shifted/clock_report.txt
	@! grep -q '^FAIL arrival of \(axi_clk\|clk at fast\)' $(lp_flat_dir)/faults/clock_shifted/clock_report.txt
	@echo "the clock report failed on a reference arrival moved by 60 ps, as it must"

# every check of the new levels in turn; each runs, and the target fails at the end if any of them failed
own_checks_lp_part = check check-fault equivalence handoff-sdc-check handoff-sdc-check-fault
own_checks_lp_top = check check-fault
own_checks_lp = released-checksums-fault check-scan-shift-lp check-reset-x-lp flat-timing-lp flat-timing-lp-fault \
  view-check-lp view-check-lp-fault clock-report-lp clock-report-lp-fault

own-checks-lp:
	@status=0; \
	for target in $(own_checks_lp_part); do \
	  $(MAKE) --no-print-directory LEVEL=$(LP_PART) $$target || { echo "FAIL $(LP_PART) $$target"; status=1; }; \
	done; \
	for target in $(own_checks_lp); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	for target in $(own_checks_lp_top); do \
	  $(MAKE) --no-print-directory LEVEL=$(LP_TOP) $$target || { echo "FAIL $(LP_TOP) $$target"; status=1; }; \
	done; \
	exit $$status

# the new top's hand-off constraints against its own sign-off run, which must have ended
own-checks-lp-handoff:
	@status=0; \
	for target in handoff-sdc-check handoff-sdc-check-fault; do \
	  $(MAKE) --no-print-directory LEVEL=$(LP_TOP) $$target || { echo "FAIL $(LP_TOP) $$target"; status=1; }; \
	done; \
	exit $$status

include flow/trk_top_lp_eco1/eco.mk
include flow/trk_top_lp_eco2/eco.mk
include flow/trk_top_lp_eco3/eco.mk
