# release 1.4: an ECO of release 1.3's routed top
# The AXI slave takes the core's reset through two axi_clk flops, and the register file's handshake sees both
# resets through flops of clk, so that no handshake register reads a reset state that changes between edges.
# Release 1.3's top, its partition and their RTL stay as they are. The ECO's patches apply to a copy of release
# 1.1's patched sources, and its stages start from release 1.3's final database.
LP_ECO2 = trk_top_lp_eco2
LP_ECO2_DIR = build/eco2
LP_ECO2_START = build/$(LP_ECO)
LP_ECO2_RESULTS = build/$(LP_ECO2)
LP_ECO2_REPORTS = $(LP_ECO2_RESULTS)/reports
LP_ECO2_LOGS = $(LP_ECO2_RESULTS)/logs
LP_ECO2_PATCHES = $(sort $(wildcard eco/$(LP_ECO2)/*.patch))
LP_ECO2_DESIGN = designs/$(LP_ECO2).json
lp_eco2_check_dir = $(LP_CHECK_DIR)/$(LP_ECO2)
lp_eco2_flat_dir = $(lp_eco2_check_dir)/flat

.PHONY: eco2-src eco2-synth eco2-synth-level eco-lp2 eco-lp2-level

# patched sources
eco2-src: $(LP_ECO2_DIR)/src/applied

lp_eco2_src_inputs = $(LP_ECO2_PATCHES) $(LP_ECO2_DESIGN) $(eco_src_inputs)

$(LP_ECO2_DIR)/src.sum: $(lp_eco2_src_inputs) FORCE
	@$(call refresh_sum,$(lp_eco2_src_inputs),$(LP_ECO2))

$(LP_ECO2_DIR)/src/applied: $(LP_ECO2_DIR)/src.sum $(ECO_DIR)/src/applied
	@rm -rf $(LP_ECO2_DIR)/src
	@mkdir -p $(LP_ECO2_DIR)/src
	@cp -r $(ECO_DIR)/src/rtl $(ECO_DIR)/src/tb $(LP_ECO2_DIR)/src/
	@for patch in $(LP_ECO2_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(LP_ECO2_DIR)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for file in rtl/*.sv; do \
	  cmp -s $(ECO_DIR)/src/$$file $(LP_ECO2_DIR)/src/$$file || grep -q '"$(LP_ECO2_DIR)/src/'$$file'"' $(LP_ECO2_DESIGN) || \
	    { echo "$$file is patched, but $(LP_ECO2_DESIGN) names another copy"; exit 1; }; \
	done
	@sha256sum $(LP_ECO2_PATCHES) > $@
	@echo "$(words $(LP_ECO2_PATCHES)) patches applied to a copy of $(ECO_DIR)/src in $(LP_ECO2_DIR)/src"

build/eco2/src/rtl/%.sv build/eco2/src/tb/%: build/eco2/src/applied ;

# the patched top, synthesized as release 1.2's top was
LP_ECO2_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_ECO2_DESIGN) 2>/dev/null)
LP_ECO2_SYNTH_DIR = $(LP_ECO2_DIR)/synth
$(LP_ECO2_SYNTH_DIR)/%: ADDITIONAL_LEFS = $(memory_lefs)
$(LP_ECO2_SYNTH_DIR)/%: ADDITIONAL_LIBS = $(memory_libs)
lp_eco2_synth_inputs = $(LP_ECO2_RTL_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_HOOK) $(LIB_FILES) $(ADDITIONAL_LIBS) $(TECH_LEF) \
  $(SC_LEF) $(ADDITIONAL_LEFS)

eco2-synth: eco2-src
	$(MAKE) LEVEL=$(LP_TOP) eco2-synth-level

eco2-synth-level: $(LP_ECO2_SYNTH_DIR)/synth.v

$(LP_ECO2_SYNTH_DIR)/synth.sum: $(lp_eco2_synth_inputs) FORCE
	@$(call refresh_sum,$(lp_eco2_synth_inputs),$(SYNTH_VERSION) $(DESIGN_NAME) $(SYNTH_BLACKBOXES) $(RTL_INCLUDES) $(SYNTH_DONT_USE_CELLS))

$(LP_ECO2_SYNTH_DIR)/synth.v: RTL_FILES = $(LP_ECO2_RTL_FILES)
$(LP_ECO2_SYNTH_DIR)/synth.v: $(LP_ECO2_SYNTH_DIR)/synth.sum
	@mkdir -p $(LP_ECO2_SYNTH_DIR)
	@echo "synthesis of the patched $(DESIGN_NAME)"
	@$(call synthesize,$(LP_ECO2_SYNTH_DIR)) || { tail -20 $(LP_ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@head -5 $(LP_ECO2_SYNTH_DIR)/cells.rpt

# the ECO's stages, each from the database of the stage before
# Release 1.3's top must be built first, in make's own context (make eco-lp), since its stages' sums follow it.
eco-lp2: eco2-synth
	$(MAKE) eco-lp
	$(MAKE) LEVEL=$(LP_TOP) eco-lp2-level
	$(MAKE) LEVEL=$(LP_TOP) RESULTS_DIR=$(LP_ECO2_RESULTS) HANDOFF_DIR=build/handoff/$(LP_ECO2) handoff-level \
	  -o $(LP_ECO2_RESULTS)/11_finish.odb
	$(MAKE) LEVEL=$(LP_TOP) $(LP_ECO2_RESULTS)/eco_cells.png

eco-lp2-level: $(LP_ECO2_RESULTS)/3_finish.odb $(LP_ECO2_REPORTS)/eco.rpt

# names of the patch's cells and nets, and the offset of flat timing's mean clock arrival from the top's own
lp_eco2_targets = $(LP_ECO2_RESULTS)/%
$(lp_eco2_targets): PATCH_PREFIX = $(LP_ECO2)
$(lp_eco2_targets): FLAT_ARRIVAL_OFFSET = $(FLAT_OUTPUT_OFFSET)
$(lp_eco2_targets): private ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
$(lp_eco2_targets): private ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib

lp_eco2_inputs = $(common_inputs) $(backend_inputs) $(RCX_RULES) flow/eco/config.mk flow/eco/steps.tcl tools/eco.mk
lp_eco2_settings = $(eco_settings) PATCH_PREFIX FLAT_ARRIVAL_OFFSET

# $(call lp_eco2_stage,STAGE,INPUTS,SCRIPTS)
define lp_eco2_stage
$(LP_ECO2_RESULTS)/$(1).sum: $(2) $(3) $(lp_eco2_inputs) FORCE
	@$$(call refresh_sum,$(2) $(3) $(lp_eco2_inputs),$(LAYOUT_VERSION) $(LAYOUT_FLAGS) $(layout_checks_$(1)) $(foreach setting,$(lp_eco2_settings),$(setting)=$($(setting))))

$(LP_ECO2_RESULTS)/$(1).odb: $(LP_ECO2_RESULTS)/$(1).sum
	@mkdir -p $(LP_ECO2_REPORTS) $(LP_ECO2_LOGS)
	@echo "ECO stage $(1) of $(LP_ECO2)"
	@began=$$$$(date +%s); \
	  STAGE=$(1) INPUT_DB=$(firstword $(2)) RESULTS_DIR=$(LP_ECO2_RESULTS) REPORTS_DIR=$(LP_ECO2_REPORTS) \
	  PATCH_FILE=$(LP_ECO2_RESULTS)/patch.tcl PATCH_LISTS=$(LP_ECO2_RESULTS)/1_patch.lists \
	  $$(call layout,$(firstword $(3)),$(LP_ECO2_LOGS)/$(1).log,$(1)) || { tail -20 $(LP_ECO2_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - began )) s" > $(LP_ECO2_LOGS)/$(1).time
endef

# netlist of the start database
$(LP_ECO2_RESULTS)/start.v: $(LP_ECO2_START)/final.odb flow/eco/start.tcl
	@mkdir -p $(LP_ECO2_LOGS)
	@INPUT_DB=$(LP_ECO2_START)/final.odb START_NETLIST=$@ $(call layout_check,flow/eco/start.tcl,$(LP_ECO2_LOGS)/start.log) || \
	  { tail -20 $(LP_ECO2_LOGS)/start.log; exit 1; }

# endpoints whose function changed between release 1.2's synthesized top and the patched one, and the cells and
# connections that carry their new cones in release 1.3's database
$(LP_ECO2_RESULTS)/patch.tcl: $(SYNTH_NETLIST_FILES) $(LP_ECO2_SYNTH_DIR)/synth.v $(LP_ECO2_RESULTS)/start.v scripts/eco/patch_cones.py
	@mkdir -p $(LP_ECO2_REPORTS) $(LP_ECO2_LOGS)
	PYTHONHASHSEED=0 python3 scripts/eco/patch_cones.py --released $(SYNTH_NETLIST_FILES) --patched $(LP_ECO2_SYNTH_DIR)/synth.v \
	  --start $(LP_ECO2_RESULTS)/start.v $(foreach lef,$(patch_lefs),--lef $(lef)) --liberty $(LIB_FILES) --prefix $(LP_ECO2) \
	  --report $(LP_ECO2_REPORTS)/changes.rpt --patch $@.new > $(LP_ECO2_LOGS)/patch_cones.log 2>&1 || \
	  { cat $(LP_ECO2_LOGS)/patch_cones.log; exit 1; }
	@mv $@.new $@
	@cat $(LP_ECO2_LOGS)/patch_cones.log

$(eval $(call lp_eco2_stage,1_patch,$(LP_ECO2_START)/final.odb $(LP_ECO2_RESULTS)/patch.tcl,flow/eco/patch.tcl))
$(eval $(call lp_eco2_stage,2_repair,$(LP_ECO2_RESULTS)/1_patch.odb,flow/eco/repair.tcl flow/eco/lists.tcl))

# fill and the final database, layout, netlist and parasitics, as the flow writes them
$(eval $(call lp_eco2_stage,3_finish,$(LP_ECO2_RESULTS)/2_repair.odb,flow/finish.tcl))

$(LP_ECO2_RESULTS)/final.odb $(LP_ECO2_RESULTS)/final.def $(LP_ECO2_RESULTS)/final.v $(LP_ECO2_RESULTS)/final.spef: \
  $(LP_ECO2_RESULTS)/3_finish.odb
$(LP_ECO2_RESULTS)/final.gds $(LP_ECO2_RESULTS)/final.png: $(LP_ECO2_RESULTS)/final.def

# worst and total negative slack of every scene, of the start and of the ECO's final database
$(LP_ECO2_REPORTS)/start.timing.rpt: $(LP_ECO2_START)/final.odb $(LP_ECO2_START)/final.spef flow/eco/timing.tcl
	@mkdir -p $(LP_ECO2_REPORTS) $(LP_ECO2_LOGS)
	@STAGE=start_timing INPUT_DB=$(LP_ECO2_START)/final.odb RESULTS_DIR=$(LP_ECO2_RESULTS) REPORTS_DIR=$(LP_ECO2_REPORTS) \
	  TIMING_NAME=start TIMING_SPEF=$(LP_ECO2_START)/final.spef \
	  $(call layout_check,flow/eco/timing.tcl,$(LP_ECO2_LOGS)/start_timing.log) || { tail -20 $(LP_ECO2_LOGS)/start_timing.log; exit 1; }

$(LP_ECO2_REPORTS)/final.timing.rpt: $(LP_ECO2_RESULTS)/3_finish.odb flow/eco/timing.tcl
	@STAGE=final_timing INPUT_DB=$(LP_ECO2_RESULTS)/final.odb RESULTS_DIR=$(LP_ECO2_RESULTS) REPORTS_DIR=$(LP_ECO2_REPORTS) \
	  TIMING_NAME=final TIMING_SPEF=$(LP_ECO2_RESULTS)/final.spef \
	  $(call layout_check,flow/eco/timing.tcl,$(LP_ECO2_LOGS)/final_timing.log) || { tail -20 $(LP_ECO2_LOGS)/final_timing.log; exit 1; }

# what the ECO changed against its start, with the timing of both
$(LP_ECO2_REPORTS)/eco.rpt: $(LP_ECO2_RESULTS)/3_finish.odb $(LP_ECO2_REPORTS)/start.timing.rpt $(LP_ECO2_REPORTS)/final.timing.rpt \
  scripts/eco/eco_report.py
	python3 scripts/eco/eco_report.py --start-def $(LP_ECO2_START)/final.def --final-def $(LP_ECO2_RESULTS)/final.def \
	  --fill $(FILL_CELLS) --changes $(LP_ECO2_REPORTS)/changes.rpt --timing-before $(LP_ECO2_REPORTS)/start.timing.rpt \
	  --timing-after $(LP_ECO2_REPORTS)/final.timing.rpt --lists $(LP_ECO2_RESULTS)/1_patch.lists $(LP_ECO2_RESULTS)/2_repair.lists \
	  --times $(foreach stage,1_patch 2_repair 3_finish,$(LP_ECO2_LOGS)/$(stage).time) \
	  --names $(LP_ECO2_REPORTS)/added_cells.txt --out $@

# the top's placement with the ECO's cells marked
$(LP_ECO2_RESULTS)/eco_cells.png: $(LP_ECO2_REPORTS)/eco.rpt scripts/eco/eco_picture.py
	$(PYTHON_EXE) scripts/eco/eco_picture.py --def $(LP_ECO2_RESULTS)/final.def $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  --cells $(LP_ECO2_REPORTS)/added_cells.txt --skip $(FILL_CELLS) --width 1600 --out $@

# the [frozen] table of the configuration, from the start and final layouts, and the check that the committed one
# names what this build removed and moved
.PHONY: eco-lp2-frozen-table eco-lp2-frozen-check
lp_eco2_frozen = python3 scripts/eco/frozen_except.py --start $(LP_ECO2_START)/final.def --final $(LP_ECO2_RESULTS)/final.def \
  --skip sg13g2_fill_

eco-lp2-frozen-table:
	$(lp_eco2_frozen) --out signoff/$(LP_ECO2).frozen.toml

eco-lp2-frozen-check:
	@$(lp_eco2_frozen) --out $(LP_ECO2_RESULTS)/frozen.toml
	@cmp -s $(LP_ECO2_RESULTS)/frozen.toml signoff/$(LP_ECO2).frozen.toml || \
	  { diff signoff/$(LP_ECO2).frozen.toml $(LP_ECO2_RESULTS)/frozen.toml | head -20; \
	    echo "the ECO's layout differs from the committed [frozen] table"; exit 1; }
	@echo "the committed [frozen] table names the cells that this build removed and moved"

# project checks of the ECO top, with release 1.2's partition
LP_ECO2_FLAT_ARGS = --part-netlist build/$(LP_PART)/final.v --part-def build/$(LP_PART)/final.def \
  --part-lef build/$(LP_PART)/views/trk_part.lef --top-netlist $(LP_ECO2_RESULTS)/final.v --top-def $(LP_ECO2_RESULTS)/final.def \
  --top-config flow/$(LP_TOP)/config.mk $(TIMING_ARGS)
LP_ECO2_VIEW_CHECK_ARGS = --part-netlist build/$(LP_PART)/final.v --top-netlist $(LP_ECO2_RESULTS)/final.v \
  --views build/$(LP_PART)/views --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)

.PHONY: equivalence-lp-eco2 equivalence-lp-eco2-level equivalence-lp-eco2-fault equivalence-lp-eco2-fault-level \
  check-reset-x-lp-eco2 check-scan-shift-lp-eco2 flat-timing-lp-eco2 flat-timing-lp-eco2-fault view-check-lp-eco2 \
  view-check-lp-eco2-fault clock-report-lp-eco2 clock-report-lp-eco2-fault scan-order-lp-eco2 check-floorplan-lp-eco2 \
  check-floorplan-lp-eco2-fault own-checks-lp-eco2 own-checks-lp-eco2-handoff

# the ECO's final netlist against the patched RTL, with the patched synthesis's stages as hints
equivalence-lp-eco2: eco2-synth
	@$(MAKE) --no-print-directory LEVEL=$(LP_TOP) equivalence-lp-eco2-level

equivalence-lp-eco2-level: RTL_FILES = $(LP_ECO2_RTL_FILES)
equivalence-lp-eco2-level: SYNTH_DIR = $(LP_ECO2_SYNTH_DIR)
equivalence-lp-eco2-level:
	@echo "equivalence of $(LP_ECO2_RESULTS)/final.v with the patched RTL"
	@mkdir -p $(lp_eco2_check_dir)/equivalence
	@folder=$$(realpath $(lp_eco2_check_dir)/equivalence); $(call prove_equal,$$folder,$(LP_ECO2_RESULTS)/final.v)

# the start's final netlist, which lacks the change, must be found to differ from the patched RTL
equivalence-lp-eco2-fault: eco2-synth
	@$(MAKE) --no-print-directory LEVEL=$(LP_TOP) equivalence-lp-eco2-fault-level

equivalence-lp-eco2-fault-level: RTL_FILES = $(LP_ECO2_RTL_FILES)
equivalence-lp-eco2-fault-level: SYNTH_DIR = $(LP_ECO2_SYNTH_DIR)
equivalence-lp-eco2-fault-level:
	@echo "equivalence of $(LP_ECO2_START)/final.v with the patched RTL, which must fail"
	@mkdir -p $(lp_eco2_check_dir)/equivalence_fault
	@folder=$$(realpath $(lp_eco2_check_dir)/equivalence_fault); \
	  ( $(call prove_equal,$$folder,$(LP_ECO2_START)/final.v) ); \
	  test $$? -eq 1 || { echo "the proof did not find the start netlist different"; exit 1; }
	@$(call proof_differs,$(lp_eco2_check_dir)/equivalence_fault)
	@echo "the proof found the start netlist different from the patched RTL, as it must"

# the four-state reset simulation of the patched RTL, with its planted fault
lp_eco2_check_rtl = $(filter-out rtl/afe_digitizer.sv,$(call check_uniq,$(call check_json,trk_part) $(call check_json,$(LP_ECO2))))

check-reset-x-lp-eco2: eco2-src
	@$(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(lp_eco2_check_dir) 'check_rtl=$(lp_eco2_check_rtl)' \
	  reset_fault_file_trk_top=$(LP_ECO2_DIR)/src/rtl/reg_file.sv check-reset-x check-reset-x-fault

# chains traced through the ECO netlist and shifted, with the faults of the released top
check-scan-shift-lp-eco2:
	@$(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(lp_eco2_check_dir) SCAN_NETLIST=$(LP_ECO2_RESULTS)/final.v \
	  SCAN_PART_NETLIST=build/$(LP_PART)/final.v check-scan-shift-fault

# every mode at both corners, each worst slack at least the margin
flat-timing-lp-eco2:
	python3 scripts/flat_timing/flat_timing.py $(LP_ECO2_FLAT_ARGS) --margin $(LP_ECO_MARGIN) --out $(lp_eco2_flat_dir)

# the ECO netlist without u_part3 must stop the flat timing
flat-timing-lp-eco2-fault:
	@mkdir -p $(lp_eco2_flat_dir)/faults
	@awk '/^ trk_part u_part3 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $(LP_ECO2_RESULTS)/final.v > $(lp_eco2_flat_dir)/faults/no_part3.v
	@! python3 scripts/flat_timing/flat_timing.py $(LP_ECO2_FLAT_ARGS) --top-netlist $(lp_eco2_flat_dir)/faults/no_part3.v --modes func \
	  --out $(lp_eco2_flat_dir)/faults/no_part3 > /dev/null
	@grep -q 'no instance u_part3' $(lp_eco2_flat_dir)/faults/no_part3/summary.txt
	@echo "the flat timing failed on the netlist without u_part3, as it must"

view-check-lp-eco2:
	python3 scripts/view_check/view_check.py $(LP_ECO2_VIEW_CHECK_ARGS) --flat $(lp_eco2_flat_dir)

view-check-lp-eco2-fault:
	@! python3 scripts/view_check/view_check.py $(LP_ECO2_VIEW_CHECK_ARGS) --flat $(lp_eco2_flat_dir) --view-corner slow=fast \
	  --out $(lp_eco2_flat_dir)/views_fault > /dev/null
	@grep -q '^FAIL slow setup at u_part' $(lp_eco2_flat_dir)/views_fault/summary.txt
	@echo "the view check failed with the fast view at the slow corner, as it must"

# register arrival against release 1.1's, as for release 1.2
clock-report-lp-eco2: $(lp_arrival_reference)
	python3 scripts/clock_report/clock_report.py $(LP_ECO2_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_arrival_reference) --out $(lp_eco2_flat_dir)/clock

clock-report-lp-eco2-fault:
	@mkdir -p $(lp_eco2_flat_dir)/faults
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); figures["slow"]["clk"] -= 0.060; \
	  json.dump(figures, open(sys.argv[2], "w"))' $(lp_eco2_flat_dir)/clock/arrivals.json $(lp_eco2_flat_dir)/faults/arrivals_shifted.json
	@! python3 scripts/clock_report/clock_report.py $(LP_ECO2_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_eco2_flat_dir)/faults/arrivals_shifted.json --out $(lp_eco2_flat_dir)/faults/clock_shifted > /dev/null
	@grep -q '^FAIL arrival of clk at slow' $(lp_eco2_flat_dir)/faults/clock_shifted/clock_report.txt
	@! grep -q '^FAIL arrival of \(axi_clk\|clk at fast\)' $(lp_eco2_flat_dir)/faults/clock_shifted/clock_report.txt
	@echo "the clock report failed on a reference arrival moved by 60 ps, as it must"

# the scan plan, made again on the ECO's final database, must find every chain entering its partition's own clock
# It reads the level's settings: make it with LEVEL=$(LP_TOP). Its fault is release 1.3's, on release 1.2's top.
scan-order-lp-eco2: private ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
scan-order-lp-eco2: private ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib
scan-order-lp-eco2:
	@mkdir -p $(lp_eco2_check_dir)/scan_order
	@INPUT_DB=$(LP_ECO2_RESULTS)/final.odb SCAN_PLAN=$(lp_eco2_check_dir)/scan_order/plan.txt \
	  SCAN_PLAN_REPORT=$(lp_eco2_check_dir)/scan_order/chains.rpt \
	  $(call layout_check,flow/trk_top_lp_eco1/scan_plan.tcl,$(lp_eco2_check_dir)/scan_order/scan_plan.log) || \
	  { tail -20 $(lp_eco2_check_dir)/scan_order/scan_plan.log; exit 1; }
	@cat $(lp_eco2_check_dir)/scan_order/chains.rpt
	@test ! -s $(lp_eco2_check_dir)/scan_order/plan.txt || { echo "FAIL a chain leaves its partition into another clock"; exit 1; }
	@test $$(grep -c 'unchanged$$' $(lp_eco2_check_dir)/scan_order/chains.rpt) -eq 8 || { echo "FAIL not every chain was read"; exit 1; }
	@echo "PASS every partition's scan output enters the top on the partition's own clock"

# the floorplan check on the ECO's final layout, with the start's cells where the start has them
# The start's DEF is read as it stands: a check builds nothing, and release 1.3's stages are built in make's own
# context only.
$(lp_eco2_check_dir)/floorplan/start_places.txt:
	@mkdir -p $(@D)
	@awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && /PLACED|FIXED/ { \
	  name = $$2; gsub(/\\/, "", name); match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	  print name, place[1], place[2] }' $(LP_ECO2_START)/final.def > $@

check-floorplan-lp-eco2: $(lp_eco2_check_dir)/floorplan/start_places.txt
	@START_PLACES=$(lp_eco2_check_dir)/floorplan/start_places.txt $(lp_eco_top_check) CHECK_DEF=$(LP_ECO2_RESULTS)/final.def \
	  LOG_DIR=$(lp_eco2_check_dir)/floorplan

check-floorplan-lp-eco2-fault: $(lp_eco2_check_dir)/floorplan/start_places.txt
	@mkdir -p $(lp_eco2_check_dir)/floorplan_fault
	@awk '!done && / RM_IHPSG13_/ { sub(/\) F?[NS] ;/, ") W ;"); done = 1 } { print }' $(LP_ECO2_RESULTS)/final.def \
	  > $(lp_eco2_check_dir)/floorplan_fault/turned_macro.def
	@! START_PLACES=$(lp_eco2_check_dir)/floorplan/start_places.txt $(lp_eco_top_check) \
	  CHECK_DEF=$(lp_eco2_check_dir)/floorplan_fault/turned_macro.def LOG_DIR=$(lp_eco2_check_dir)/floorplan_fault > /dev/null 2>&1
	@grep -E '^FAIL orientation' $(lp_eco2_check_dir)/floorplan_fault/check_floorplan.log
	@echo "the floorplan check failed on the turned memory, as it must"

# every check of the partition and of the ECO top in turn; each runs, and the target fails at the end if any failed
own_checks_lp_eco2_part = check check-fault equivalence handoff-sdc-check handoff-sdc-check-fault
own_checks_lp_eco2 = released-checksums-fault eco-lp2-frozen-check equivalence-lp-eco2 equivalence-lp-eco2-fault \
  check-reset-x-lp-eco2 check-scan-shift-lp-eco2 scan-order-lp-eco-fault flat-timing-lp-eco2 flat-timing-lp-eco2-fault \
  view-check-lp-eco2 view-check-lp-eco2-fault clock-report-lp-eco2 clock-report-lp-eco2-fault check-floorplan-lp-eco2 \
  check-floorplan-lp-eco2-fault reset-sweep reset-sweep-fault

own-checks-lp-eco2:
	@status=0; \
	for target in $(own_checks_lp_eco2_part); do \
	  $(MAKE) --no-print-directory LEVEL=$(LP_PART) $$target || { echo "FAIL $(LP_PART) $$target"; status=1; }; \
	done; \
	for target in $(own_checks_lp_eco2); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory LEVEL=$(LP_TOP) scan-order-lp-eco2 || { echo "FAIL scan-order-lp-eco2"; status=1; }; \
	exit $$status

# the ECO top's hand-off constraints against its own sign-off run, which must have ended
lp_eco2_handoff_check = $(MAKE) --no-print-directory LEVEL=$(LP_TOP) RESULTS_DIR=$(LP_ECO2_RESULTS) HANDOFF_DIR=build/handoff/$(LP_ECO2)

own-checks-lp-eco2-handoff:
	@status=0; \
	for target in handoff-sdc-check handoff-sdc-check-fault; do \
	  $(lp_eco2_handoff_check) $$target || { echo "FAIL $(LP_ECO2) $$target"; status=1; }; \
	done; \
	exit $$status
