# release 1.5: an ECO of release 1.4's routed top
# The AXI slave's registers that read the master's inputs take axi_rst_n at once, and the request that the core
# side reads rises one edge after the handshake and changes only at edges; the register file's acknowledge alone
# reads the core's reset, one edge after the access. Release 1.4's top, its partition and their RTL stay as they
# are. The ECO's patches apply to a copy of release 1.4's patched sources, and its stages start from release
# 1.4's final database.
LP_ECO3 = trk_top_lp_eco3
LP_ECO3_DIR = build/eco3
LP_ECO3_START = build/$(LP_ECO2)
LP_ECO3_RESULTS = build/$(LP_ECO3)
LP_ECO3_REPORTS = $(LP_ECO3_RESULTS)/reports
LP_ECO3_LOGS = $(LP_ECO3_RESULTS)/logs
LP_ECO3_PATCHES = $(sort $(wildcard eco/$(LP_ECO3)/*.patch))
LP_ECO3_DESIGN = designs/$(LP_ECO3).json
lp_eco3_check_dir = $(LP_CHECK_DIR)/$(LP_ECO3)
lp_eco3_flat_dir = $(lp_eco3_check_dir)/flat

.PHONY: eco3-src eco3-synth eco3-synth-level eco-lp3 eco-lp3-level

# patched sources
eco3-src: $(LP_ECO3_DIR)/src/applied

lp_eco3_src_inputs = $(LP_ECO3_PATCHES) $(LP_ECO3_DESIGN) $(lp_eco2_src_inputs)

$(LP_ECO3_DIR)/src.sum: $(lp_eco3_src_inputs) FORCE
	@$(call refresh_sum,$(lp_eco3_src_inputs),$(LP_ECO3))

$(LP_ECO3_DIR)/src/applied: $(LP_ECO3_DIR)/src.sum $(LP_ECO2_DIR)/src/applied
	@rm -rf $(LP_ECO3_DIR)/src
	@mkdir -p $(LP_ECO3_DIR)/src
	@cp -r $(LP_ECO2_DIR)/src/rtl $(LP_ECO2_DIR)/src/tb $(LP_ECO3_DIR)/src/
	@for patch in $(LP_ECO3_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(LP_ECO3_DIR)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for file in rtl/*.sv; do \
	  cmp -s $(LP_ECO2_DIR)/src/$$file $(LP_ECO3_DIR)/src/$$file || grep -q '"$(LP_ECO3_DIR)/src/'$$file'"' $(LP_ECO3_DESIGN) || \
	    { echo "$$file is patched, but $(LP_ECO3_DESIGN) names another copy"; exit 1; }; \
	done
	@sha256sum $(LP_ECO3_PATCHES) > $@
	@echo "$(words $(LP_ECO3_PATCHES)) patches applied to a copy of $(LP_ECO2_DIR)/src in $(LP_ECO3_DIR)/src"

build/eco3/src/rtl/%.sv build/eco3/src/tb/%: build/eco3/src/applied ;

# the patched top, synthesized as release 1.2's top was
LP_ECO3_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_ECO3_DESIGN) 2>/dev/null)
LP_ECO3_SYNTH_DIR = $(LP_ECO3_DIR)/synth
$(LP_ECO3_SYNTH_DIR)/%: ADDITIONAL_LEFS = $(memory_lefs)
$(LP_ECO3_SYNTH_DIR)/%: ADDITIONAL_LIBS = $(memory_libs)
lp_eco3_synth_inputs = $(LP_ECO3_RTL_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_HOOK) $(LIB_FILES) $(ADDITIONAL_LIBS) $(TECH_LEF) \
  $(SC_LEF) $(ADDITIONAL_LEFS)

eco3-synth: eco3-src
	$(MAKE) LEVEL=$(LP_TOP) eco3-synth-level

eco3-synth-level: $(LP_ECO3_SYNTH_DIR)/synth.v

$(LP_ECO3_SYNTH_DIR)/synth.sum: $(lp_eco3_synth_inputs) FORCE
	@$(call refresh_sum,$(lp_eco3_synth_inputs),$(SYNTH_VERSION) $(DESIGN_NAME) $(SYNTH_BLACKBOXES) $(RTL_INCLUDES) $(SYNTH_DONT_USE_CELLS))

$(LP_ECO3_SYNTH_DIR)/synth.v: RTL_FILES = $(LP_ECO3_RTL_FILES)
$(LP_ECO3_SYNTH_DIR)/synth.v: $(LP_ECO3_SYNTH_DIR)/synth.sum
	@mkdir -p $(LP_ECO3_SYNTH_DIR)
	@echo "synthesis of the patched $(DESIGN_NAME)"
	@$(call synthesize,$(LP_ECO3_SYNTH_DIR)) || { tail -20 $(LP_ECO3_SYNTH_DIR)/synth.log; exit 1; }
	@head -5 $(LP_ECO3_SYNTH_DIR)/cells.rpt

# the ECO's stages, each from the database of the stage before
# Release 1.4's top must be built first, in make's own context (make eco-lp2), since its stages' sums follow it.
eco-lp3: eco3-synth
	$(MAKE) eco-lp2
	$(MAKE) LEVEL=$(LP_TOP) eco-lp3-level
	$(MAKE) LEVEL=$(LP_TOP) RESULTS_DIR=$(LP_ECO3_RESULTS) HANDOFF_DIR=build/handoff/$(LP_ECO3) handoff-level \
	  -o $(LP_ECO3_RESULTS)/11_finish.odb
	$(MAKE) LEVEL=$(LP_TOP) $(LP_ECO3_RESULTS)/eco_cells.png

eco-lp3-level: $(LP_ECO3_RESULTS)/3_finish.odb $(LP_ECO3_REPORTS)/eco.rpt

# names of the patch's cells and nets, and the offset of flat timing's mean clock arrival from the top's own
lp_eco3_targets = $(LP_ECO3_RESULTS)/%
$(lp_eco3_targets): PATCH_PREFIX = $(LP_ECO3)
$(lp_eco3_targets): FLAT_ARRIVAL_OFFSET = $(FLAT_OUTPUT_OFFSET)
$(lp_eco3_targets): private ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
$(lp_eco3_targets): private ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib

lp_eco3_inputs = $(common_inputs) $(backend_inputs) $(RCX_RULES) flow/eco/config.mk flow/eco/steps.tcl tools/eco.mk
lp_eco3_settings = $(eco_settings) PATCH_PREFIX FLAT_ARRIVAL_OFFSET

# $(call lp_eco3_stage,STAGE,INPUTS,SCRIPTS)
define lp_eco3_stage
$(LP_ECO3_RESULTS)/$(1).sum: $(2) $(3) $(lp_eco3_inputs) FORCE
	@$$(call refresh_sum,$(2) $(3) $(lp_eco3_inputs),$(LAYOUT_VERSION) $(LAYOUT_FLAGS) $(layout_checks_$(1)) $(foreach setting,$(lp_eco3_settings),$(setting)=$($(setting))))

$(LP_ECO3_RESULTS)/$(1).odb: $(LP_ECO3_RESULTS)/$(1).sum
	@mkdir -p $(LP_ECO3_REPORTS) $(LP_ECO3_LOGS)
	@echo "ECO stage $(1) of $(LP_ECO3)"
	@began=$$$$(date +%s); \
	  STAGE=$(1) INPUT_DB=$(firstword $(2)) RESULTS_DIR=$(LP_ECO3_RESULTS) REPORTS_DIR=$(LP_ECO3_REPORTS) \
	  PATCH_FILE=$(LP_ECO3_RESULTS)/patch.tcl PATCH_LISTS=$(LP_ECO3_RESULTS)/1_patch.lists \
	  $$(call layout,$(firstword $(3)),$(LP_ECO3_LOGS)/$(1).log,$(1)) || { tail -20 $(LP_ECO3_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - began )) s" > $(LP_ECO3_LOGS)/$(1).time
endef

# netlist of the start database
$(LP_ECO3_RESULTS)/start.v: $(LP_ECO3_START)/final.odb flow/eco/start.tcl
	@mkdir -p $(LP_ECO3_LOGS)
	@INPUT_DB=$(LP_ECO3_START)/final.odb START_NETLIST=$@ $(call layout_check,flow/eco/start.tcl,$(LP_ECO3_LOGS)/start.log) || \
	  { tail -20 $(LP_ECO3_LOGS)/start.log; exit 1; }

# endpoints whose function changed between release 1.4's patched synthesis and this one, and the cells and
# connections that carry their new cones in release 1.4's database
$(LP_ECO3_RESULTS)/patch.tcl: $(LP_ECO2_SYNTH_DIR)/synth.v $(LP_ECO3_SYNTH_DIR)/synth.v $(LP_ECO3_RESULTS)/start.v scripts/eco/patch_cones.py
	@mkdir -p $(LP_ECO3_REPORTS) $(LP_ECO3_LOGS)
	PYTHONHASHSEED=0 python3 scripts/eco/patch_cones.py --released $(LP_ECO2_SYNTH_DIR)/synth.v --patched $(LP_ECO3_SYNTH_DIR)/synth.v \
	  --start $(LP_ECO3_RESULTS)/start.v $(foreach lef,$(patch_lefs),--lef $(lef)) --liberty $(LIB_FILES) --prefix $(LP_ECO3) \
	  --report $(LP_ECO3_REPORTS)/changes.rpt --patch $@.new > $(LP_ECO3_LOGS)/patch_cones.log 2>&1 || \
	  { cat $(LP_ECO3_LOGS)/patch_cones.log; exit 1; }
	@mv $@.new $@
	@cat $(LP_ECO3_LOGS)/patch_cones.log

$(eval $(call lp_eco3_stage,1_patch,$(LP_ECO3_START)/final.odb $(LP_ECO3_RESULTS)/patch.tcl,flow/eco/patch.tcl))
$(eval $(call lp_eco3_stage,2_repair,$(LP_ECO3_RESULTS)/1_patch.odb,flow/eco/repair.tcl flow/eco/lists.tcl))

# fill and the final database, layout, netlist and parasitics, as the flow writes them
$(eval $(call lp_eco3_stage,3_finish,$(LP_ECO3_RESULTS)/2_repair.odb,flow/finish.tcl))

$(LP_ECO3_RESULTS)/final.odb $(LP_ECO3_RESULTS)/final.def $(LP_ECO3_RESULTS)/final.v $(LP_ECO3_RESULTS)/final.spef: \
  $(LP_ECO3_RESULTS)/3_finish.odb
$(LP_ECO3_RESULTS)/final.gds $(LP_ECO3_RESULTS)/final.png: $(LP_ECO3_RESULTS)/final.def

# worst and total negative slack of every scene, of the start and of the ECO's final database
$(LP_ECO3_REPORTS)/start.timing.rpt: $(LP_ECO3_START)/final.odb $(LP_ECO3_START)/final.spef flow/eco/timing.tcl
	@mkdir -p $(LP_ECO3_REPORTS) $(LP_ECO3_LOGS)
	@STAGE=start_timing INPUT_DB=$(LP_ECO3_START)/final.odb RESULTS_DIR=$(LP_ECO3_RESULTS) REPORTS_DIR=$(LP_ECO3_REPORTS) \
	  TIMING_NAME=start TIMING_SPEF=$(LP_ECO3_START)/final.spef \
	  $(call layout_check,flow/eco/timing.tcl,$(LP_ECO3_LOGS)/start_timing.log) || { tail -20 $(LP_ECO3_LOGS)/start_timing.log; exit 1; }

$(LP_ECO3_REPORTS)/final.timing.rpt: $(LP_ECO3_RESULTS)/3_finish.odb flow/eco/timing.tcl
	@STAGE=final_timing INPUT_DB=$(LP_ECO3_RESULTS)/final.odb RESULTS_DIR=$(LP_ECO3_RESULTS) REPORTS_DIR=$(LP_ECO3_REPORTS) \
	  TIMING_NAME=final TIMING_SPEF=$(LP_ECO3_RESULTS)/final.spef \
	  $(call layout_check,flow/eco/timing.tcl,$(LP_ECO3_LOGS)/final_timing.log) || { tail -20 $(LP_ECO3_LOGS)/final_timing.log; exit 1; }

# what the ECO changed against its start, with the timing of both
$(LP_ECO3_REPORTS)/eco.rpt: $(LP_ECO3_RESULTS)/3_finish.odb $(LP_ECO3_REPORTS)/start.timing.rpt $(LP_ECO3_REPORTS)/final.timing.rpt \
  scripts/eco/eco_report.py
	python3 scripts/eco/eco_report.py --start-def $(LP_ECO3_START)/final.def --final-def $(LP_ECO3_RESULTS)/final.def \
	  --fill $(FILL_CELLS) --changes $(LP_ECO3_REPORTS)/changes.rpt --timing-before $(LP_ECO3_REPORTS)/start.timing.rpt \
	  --timing-after $(LP_ECO3_REPORTS)/final.timing.rpt --lists $(LP_ECO3_RESULTS)/1_patch.lists $(LP_ECO3_RESULTS)/2_repair.lists \
	  --times $(foreach stage,1_patch 2_repair 3_finish,$(LP_ECO3_LOGS)/$(stage).time) \
	  --names $(LP_ECO3_REPORTS)/added_cells.txt --out $@

# the top's placement with the ECO's cells marked
$(LP_ECO3_RESULTS)/eco_cells.png: $(LP_ECO3_REPORTS)/eco.rpt scripts/eco/eco_picture.py
	$(PYTHON_EXE) scripts/eco/eco_picture.py --def $(LP_ECO3_RESULTS)/final.def $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  --cells $(LP_ECO3_REPORTS)/added_cells.txt --skip $(FILL_CELLS) --width 1600 --out $@

# the [frozen] table of the configuration, from the start and final layouts, and the check that the committed one
# names what this build removed and moved
.PHONY: eco-lp3-frozen-table eco-lp3-frozen-check
lp_eco3_frozen = python3 scripts/eco/frozen_except.py --start $(LP_ECO3_START)/final.def --final $(LP_ECO3_RESULTS)/final.def \
  --skip sg13g2_fill_

eco-lp3-frozen-table:
	$(lp_eco3_frozen) --out signoff/$(LP_ECO3).frozen.toml

eco-lp3-frozen-check:
	@$(lp_eco3_frozen) --out $(LP_ECO3_RESULTS)/frozen.toml
	@cmp -s $(LP_ECO3_RESULTS)/frozen.toml signoff/$(LP_ECO3).frozen.toml || \
	  { diff signoff/$(LP_ECO3).frozen.toml $(LP_ECO3_RESULTS)/frozen.toml | head -20; \
	    echo "the ECO's layout differs from the committed [frozen] table"; exit 1; }
	@echo "the committed [frozen] table names the cells that this build removed and moved"

# project checks of the ECO top, with release 1.2's partition
LP_ECO3_FLAT_ARGS = --part-netlist build/$(LP_PART)/final.v --part-def build/$(LP_PART)/final.def \
  --part-lef build/$(LP_PART)/views/trk_part.lef --top-netlist $(LP_ECO3_RESULTS)/final.v --top-def $(LP_ECO3_RESULTS)/final.def \
  --top-config flow/$(LP_TOP)/config.mk $(TIMING_ARGS)
LP_ECO3_VIEW_CHECK_ARGS = --part-netlist build/$(LP_PART)/final.v --top-netlist $(LP_ECO3_RESULTS)/final.v \
  --views build/$(LP_PART)/views --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)

.PHONY: equivalence-lp-eco3 equivalence-lp-eco3-level equivalence-lp-eco3-fault equivalence-lp-eco3-fault-level \
  check-reset-x-lp-eco3 check-scan-shift-lp-eco3 flat-timing-lp-eco3 flat-timing-lp-eco3-fault view-check-lp-eco3 \
  view-check-lp-eco3-fault clock-report-lp-eco3 clock-report-lp-eco3-fault scan-order-lp-eco3 check-floorplan-lp-eco3 \
  check-floorplan-lp-eco3-fault own-checks-lp-eco3 own-checks-lp-eco3-handoff

# the ECO's final netlist against the patched RTL, with the patched synthesis's stages as hints
equivalence-lp-eco3: eco3-synth
	@$(MAKE) --no-print-directory LEVEL=$(LP_TOP) equivalence-lp-eco3-level

equivalence-lp-eco3-level: RTL_FILES = $(LP_ECO3_RTL_FILES)
equivalence-lp-eco3-level: SYNTH_DIR = $(LP_ECO3_SYNTH_DIR)
equivalence-lp-eco3-level:
	@echo "equivalence of $(LP_ECO3_RESULTS)/final.v with the patched RTL"
	@mkdir -p $(lp_eco3_check_dir)/equivalence
	@folder=$$(realpath $(lp_eco3_check_dir)/equivalence); $(call prove_equal,$$folder,$(LP_ECO3_RESULTS)/final.v)

# the start's final netlist, which lacks the change, must be found to differ from the patched RTL
equivalence-lp-eco3-fault: eco3-synth
	@$(MAKE) --no-print-directory LEVEL=$(LP_TOP) equivalence-lp-eco3-fault-level

equivalence-lp-eco3-fault-level: RTL_FILES = $(LP_ECO3_RTL_FILES)
equivalence-lp-eco3-fault-level: SYNTH_DIR = $(LP_ECO3_SYNTH_DIR)
equivalence-lp-eco3-fault-level:
	@echo "equivalence of $(LP_ECO3_START)/final.v with the patched RTL, which must fail"
	@mkdir -p $(lp_eco3_check_dir)/equivalence_fault
	@folder=$$(realpath $(lp_eco3_check_dir)/equivalence_fault); \
	  ( $(call prove_equal,$$folder,$(LP_ECO3_START)/final.v) ); \
	  test $$? -eq 1 || { echo "the proof did not find the start netlist different"; exit 1; }
	@$(call proof_differs,$(lp_eco3_check_dir)/equivalence_fault)
	@echo "the proof found the start netlist different from the patched RTL, as it must"

# the four-state reset simulation of the patched RTL, with its planted fault
lp_eco3_check_rtl = $(filter-out rtl/afe_digitizer.sv,$(call check_uniq,$(call check_json,trk_part) $(call check_json,$(LP_ECO3))))

check-reset-x-lp-eco3: eco3-src
	@$(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(lp_eco3_check_dir) 'check_rtl=$(lp_eco3_check_rtl)' \
	  reset_fault_file_trk_top=$(LP_ECO3_DIR)/src/rtl/reg_file.sv check-reset-x check-reset-x-fault

# chains traced through the ECO netlist and shifted, with the faults of the released top
check-scan-shift-lp-eco3:
	@$(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(lp_eco3_check_dir) SCAN_NETLIST=$(LP_ECO3_RESULTS)/final.v \
	  SCAN_PART_NETLIST=build/$(LP_PART)/final.v check-scan-shift-fault

# every mode at both corners, each worst slack at least the margin
flat-timing-lp-eco3:
	python3 scripts/flat_timing/flat_timing.py $(LP_ECO3_FLAT_ARGS) --margin $(LP_ECO_MARGIN) --out $(lp_eco3_flat_dir)

# the ECO netlist without u_part3 must stop the flat timing
flat-timing-lp-eco3-fault:
	@mkdir -p $(lp_eco3_flat_dir)/faults
	@awk '/^ trk_part u_part3 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $(LP_ECO3_RESULTS)/final.v > $(lp_eco3_flat_dir)/faults/no_part3.v
	@! python3 scripts/flat_timing/flat_timing.py $(LP_ECO3_FLAT_ARGS) --top-netlist $(lp_eco3_flat_dir)/faults/no_part3.v --modes func \
	  --out $(lp_eco3_flat_dir)/faults/no_part3 > /dev/null
	@grep -q 'no instance u_part3' $(lp_eco3_flat_dir)/faults/no_part3/summary.txt
	@echo "the flat timing failed on the netlist without u_part3, as it must"

view-check-lp-eco3:
	python3 scripts/view_check/view_check.py $(LP_ECO3_VIEW_CHECK_ARGS) --flat $(lp_eco3_flat_dir)

view-check-lp-eco3-fault:
	@! python3 scripts/view_check/view_check.py $(LP_ECO3_VIEW_CHECK_ARGS) --flat $(lp_eco3_flat_dir) --view-corner slow=fast \
	  --out $(lp_eco3_flat_dir)/views_fault > /dev/null
	@grep -q '^FAIL slow setup at u_part' $(lp_eco3_flat_dir)/views_fault/summary.txt
	@echo "the view check failed with the fast view at the slow corner, as it must"

# register arrival against release 1.1's, as for release 1.2
clock-report-lp-eco3: $(lp_arrival_reference)
	python3 scripts/clock_report/clock_report.py $(LP_ECO3_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_arrival_reference) --out $(lp_eco3_flat_dir)/clock

clock-report-lp-eco3-fault:
	@mkdir -p $(lp_eco3_flat_dir)/faults
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); figures["slow"]["clk"] -= 0.060; \
	  json.dump(figures, open(sys.argv[2], "w"))' $(lp_eco3_flat_dir)/clock/arrivals.json $(lp_eco3_flat_dir)/faults/arrivals_shifted.json
	@! python3 scripts/clock_report/clock_report.py $(LP_ECO3_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_eco3_flat_dir)/faults/arrivals_shifted.json --out $(lp_eco3_flat_dir)/faults/clock_shifted > /dev/null
	@grep -q '^FAIL arrival of clk at slow' $(lp_eco3_flat_dir)/faults/clock_shifted/clock_report.txt
	@! grep -q '^FAIL arrival of \(axi_clk\|clk at fast\)' $(lp_eco3_flat_dir)/faults/clock_shifted/clock_report.txt
	@echo "the clock report failed on a reference arrival moved by 60 ps, as it must"

# the scan plan, made again on the ECO's final database, must find every chain entering its partition's own clock
# It reads the level's settings: make it with LEVEL=$(LP_TOP). Its fault is release 1.3's, on release 1.2's top.
scan-order-lp-eco3: private ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
scan-order-lp-eco3: private ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib
scan-order-lp-eco3:
	@mkdir -p $(lp_eco3_check_dir)/scan_order
	@INPUT_DB=$(LP_ECO3_RESULTS)/final.odb SCAN_PLAN=$(lp_eco3_check_dir)/scan_order/plan.txt \
	  SCAN_PLAN_REPORT=$(lp_eco3_check_dir)/scan_order/chains.rpt \
	  $(call layout_check,flow/trk_top_lp_eco1/scan_plan.tcl,$(lp_eco3_check_dir)/scan_order/scan_plan.log) || \
	  { tail -20 $(lp_eco3_check_dir)/scan_order/scan_plan.log; exit 1; }
	@cat $(lp_eco3_check_dir)/scan_order/chains.rpt
	@test ! -s $(lp_eco3_check_dir)/scan_order/plan.txt || { echo "FAIL a chain leaves its partition into another clock"; exit 1; }
	@test $$(grep -c 'unchanged$$' $(lp_eco3_check_dir)/scan_order/chains.rpt) -eq 8 || { echo "FAIL not every chain was read"; exit 1; }
	@echo "PASS every partition's scan output enters the top on the partition's own clock"

# the floorplan check on the ECO's final layout, with the start's cells where the start has them
# The start's DEF is read as it stands: a check builds nothing, and release 1.4's stages are built in make's own
# context only.
$(lp_eco3_check_dir)/floorplan/start_places.txt:
	@mkdir -p $(@D)
	@awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && /PLACED|FIXED/ { \
	  name = $$2; gsub(/\\/, "", name); match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	  print name, place[1], place[2] }' $(LP_ECO3_START)/final.def > $@

check-floorplan-lp-eco3: $(lp_eco3_check_dir)/floorplan/start_places.txt
	@START_PLACES=$(lp_eco3_check_dir)/floorplan/start_places.txt $(lp_eco_top_check) CHECK_DEF=$(LP_ECO3_RESULTS)/final.def \
	  LOG_DIR=$(lp_eco3_check_dir)/floorplan

check-floorplan-lp-eco3-fault: $(lp_eco3_check_dir)/floorplan/start_places.txt
	@mkdir -p $(lp_eco3_check_dir)/floorplan_fault
	@awk '!done && / RM_IHPSG13_/ { sub(/\) F?[NS] ;/, ") W ;"); done = 1 } { print }' $(LP_ECO3_RESULTS)/final.def \
	  > $(lp_eco3_check_dir)/floorplan_fault/turned_macro.def
	@! START_PLACES=$(lp_eco3_check_dir)/floorplan/start_places.txt $(lp_eco_top_check) \
	  CHECK_DEF=$(lp_eco3_check_dir)/floorplan_fault/turned_macro.def LOG_DIR=$(lp_eco3_check_dir)/floorplan_fault > /dev/null 2>&1
	@grep -E '^FAIL orientation' $(lp_eco3_check_dir)/floorplan_fault/check_floorplan.log
	@echo "the floorplan check failed on the turned memory, as it must"

# every check of the partition and of the ECO top in turn; each runs, and the target fails at the end if any failed
own_checks_lp_eco3_part = check check-fault equivalence handoff-sdc-check handoff-sdc-check-fault
own_checks_lp_eco3 = released-checksums-fault eco-lp3-frozen-check equivalence-lp-eco3 equivalence-lp-eco3-fault \
  check-reset-x-lp-eco3 check-scan-shift-lp-eco3 scan-order-lp-eco-fault flat-timing-lp-eco3 flat-timing-lp-eco3-fault \
  view-check-lp-eco3 view-check-lp-eco3-fault clock-report-lp-eco3 clock-report-lp-eco3-fault check-floorplan-lp-eco3 \
  check-floorplan-lp-eco3-fault reset-sweep reset-sweep-fault reset-sweep-axi-fault reset-reach reset-reach-fault

own-checks-lp-eco3:
	@status=0; \
	for target in $(own_checks_lp_eco3_part); do \
	  $(MAKE) --no-print-directory LEVEL=$(LP_PART) $$target || { echo "FAIL $(LP_PART) $$target"; status=1; }; \
	done; \
	for target in $(own_checks_lp_eco3); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory LEVEL=$(LP_TOP) scan-order-lp-eco3 || { echo "FAIL scan-order-lp-eco3"; status=1; }; \
	exit $$status

# the ECO top's hand-off constraints against its own sign-off run, which must have ended
lp_eco3_handoff_check = $(MAKE) --no-print-directory LEVEL=$(LP_TOP) RESULTS_DIR=$(LP_ECO3_RESULTS) HANDOFF_DIR=build/handoff/$(LP_ECO3)

own-checks-lp-eco3-handoff:
	@status=0; \
	for target in handoff-sdc-check handoff-sdc-check-fault; do \
	  $(lp_eco3_handoff_check) $$target || { echo "FAIL $(LP_ECO3) $$target"; status=1; }; \
	done; \
	exit $$status
