# release 1.3: an ECO of release 1.2's routed top
# The scan segments of the top are reconnected so that each partition's chain enters a flop on its own clock,
# and delay cells go where flat timing across both levels reads less than the hold margin. Release 1.2's top
# and partition stay as they are, and the ECO's stages start from the top's final database.
LP_ECO = trk_top_lp_eco1
LP_ECO_START = build/$(LP_TOP)
LP_ECO_RESULTS = build/$(LP_ECO)
LP_ECO_REPORTS = $(LP_ECO_RESULTS)/reports
LP_ECO_LOGS = $(LP_ECO_RESULTS)/logs
lp_eco_check_dir = $(LP_CHECK_DIR)/$(LP_ECO)
lp_eco_flat_dir = $(lp_eco_check_dir)/flat

# names of the ECO's cells and nets
export LP_ECO_PREFIX = $(LP_ECO)
# flat timing's hold margin at every endpoint, in every mode at both corners
LP_ECO_MARGIN = 0.05

lp_eco_targets = $(LP_ECO_RESULTS)/%
$(lp_eco_targets): private ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
$(lp_eco_targets): private ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib

lp_eco_inputs = $(common_inputs) $(backend_inputs) $(RCX_RULES) flow/eco/steps.tcl tools/eco.mk
lp_eco_settings = $(common_settings) TIMING_MODES GLOBAL_ROUTE_ADJUSTMENTS HOLD_DELAY_CELLS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  EXTRACTION_CAP_SCALES FILL_CELLS SCAN_DATA_PIN SCAN_LOCKUP_CELL ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN LP_ECO_PREFIX

.PHONY: eco-lp eco-lp-level eco-lp-frozen-table eco-lp-frozen-check

eco-lp:
	$(MAKE) LEVEL=$(LP_TOP) eco-lp-level
	$(MAKE) LEVEL=$(LP_TOP) RESULTS_DIR=$(LP_ECO_RESULTS) HANDOFF_DIR=build/handoff/$(LP_ECO) handoff-level \
	  -o $(LP_ECO_RESULTS)/11_finish.odb
	$(MAKE) LEVEL=$(LP_TOP) eco-lp-frozen-check

eco-lp-level: $(LP_ECO_RESULTS)/3_finish.odb $(LP_ECO_REPORTS)/eco.rpt

# the scan plan: each chain traced from its port through its partition, and the scan data pins that move
$(LP_ECO_RESULTS)/scan_plan.txt: $(LP_ECO_START)/final.odb flow/trk_top_lp_eco1/scan_plan.tcl $(lp_eco_inputs)
	@mkdir -p $(LP_ECO_REPORTS) $(LP_ECO_LOGS)
	@INPUT_DB=$(LP_ECO_START)/final.odb SCAN_PLAN=$@ SCAN_PLAN_REPORT=$(LP_ECO_REPORTS)/scan_plan.rpt \
	  $(call layout_check,flow/trk_top_lp_eco1/scan_plan.tcl,$(LP_ECO_LOGS)/scan_plan.log) || \
	  { tail -20 $(LP_ECO_LOGS)/scan_plan.log; exit 1; }
	@cat $(LP_ECO_REPORTS)/scan_plan.rpt

# $(call lp_eco_stage,STAGE,INPUTS,SCRIPT)
define lp_eco_stage
$(LP_ECO_RESULTS)/$(1).sum: $(2) $(3) $(lp_eco_inputs) FORCE
	@$$(call refresh_sum,$(2) $(3) $(lp_eco_inputs),$(LAYOUT_VERSION) $(LAYOUT_FLAGS) $(layout_checks_$(1)) $(foreach setting,$(lp_eco_settings),$(setting)=$($(setting))))

$(LP_ECO_RESULTS)/$(1).odb: $(LP_ECO_RESULTS)/$(1).sum
	@mkdir -p $(LP_ECO_REPORTS) $(LP_ECO_LOGS)
	@echo "ECO stage $(1) of $(LP_ECO)"
	@began=$$$$(date +%s); \
	  STAGE=$(1) INPUT_DB=$(firstword $(2)) RESULTS_DIR=$(LP_ECO_RESULTS) REPORTS_DIR=$(LP_ECO_REPORTS) \
	  SCAN_PLAN=$(LP_ECO_RESULTS)/scan_plan.txt HOLD_PLAN=$(LP_ECO_RESULTS)/hold_plan.txt \
	  $$(call layout,$(3),$(LP_ECO_LOGS)/$(1).log,$(1)) || { tail -20 $(LP_ECO_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - began )) s" > $(LP_ECO_LOGS)/$(1).time
endef

$(eval $(call lp_eco_stage,1_scan,$(LP_ECO_START)/final.odb $(LP_ECO_RESULTS)/scan_plan.txt,flow/trk_top_lp_eco1/scan.tcl))

$(LP_ECO_RESULTS)/1_scan.def $(LP_ECO_RESULTS)/1_scan.v: $(LP_ECO_RESULTS)/1_scan.odb

# flat timing of the reconnected top with the partition, whose hold report at the fast corner in every mode
# names the endpoints that take a delay cell
lp_eco_scan_flat = $(LP_ECO_RESULTS)/flat_1_scan
LP_ECO_SCAN_FLAT_ARGS = --part-netlist build/$(LP_PART)/final.v --part-def build/$(LP_PART)/final.def \
  --part-lef build/$(LP_PART)/views/trk_part.lef --top-netlist $(LP_ECO_RESULTS)/1_scan.v --top-def $(LP_ECO_RESULTS)/1_scan.def \
  --top-config flow/$(LP_TOP)/config.mk $(TIMING_ARGS)

$(lp_eco_scan_flat)/summary.txt: $(LP_ECO_RESULTS)/1_scan.odb scripts/flat_timing/flat_timing.py
	python3 scripts/flat_timing/flat_timing.py $(LP_ECO_SCAN_FLAT_ARGS) --out $(lp_eco_scan_flat) > /dev/null || \
	  { cat $(lp_eco_scan_flat)/summary.txt; exit 1; }
	@grep -E '^(mode|func|shift|capture) ' $@

$(LP_ECO_RESULTS)/hold_plan.txt: $(lp_eco_scan_flat)/summary.txt scripts/eco/hold_plan.py
	python3 scripts/eco/hold_plan.py --flat $(lp_eco_scan_flat) --margin $(LP_ECO_MARGIN) --prefix $(LP_ECO_PREFIX) \
	  --netlist $(LP_ECO_RESULTS)/1_scan.v --out $@

$(eval $(call lp_eco_stage,2_hold,$(LP_ECO_RESULTS)/1_scan.odb $(LP_ECO_RESULTS)/hold_plan.txt,flow/trk_top_lp_eco1/hold.tcl))

# fill and the final database, layout, netlist and parasitics, as the flow writes them
$(eval $(call lp_eco_stage,3_finish,$(LP_ECO_RESULTS)/2_hold.odb,flow/finish.tcl))

$(LP_ECO_RESULTS)/final.odb $(LP_ECO_RESULTS)/final.def $(LP_ECO_RESULTS)/final.v $(LP_ECO_RESULTS)/final.spef: $(LP_ECO_RESULTS)/3_finish.odb
$(LP_ECO_RESULTS)/final.gds $(LP_ECO_RESULTS)/final.png: $(LP_ECO_RESULTS)/final.def

# what the ECO changed against its start
$(LP_ECO_REPORTS)/eco.rpt: $(LP_ECO_RESULTS)/3_finish.odb scripts/eco/eco_report.py
	python3 scripts/eco/eco_report.py --start-def $(LP_ECO_START)/final.def --final-def $(LP_ECO_RESULTS)/final.def \
	  --fill $(FILL_CELLS) --lists $(LP_ECO_RESULTS)/1_scan.lists $(LP_ECO_RESULTS)/2_hold.lists \
	  --times $(foreach stage,1_scan 2_hold 3_finish,$(LP_ECO_LOGS)/$(stage).time) \
	  --names $(LP_ECO_REPORTS)/added_cells.txt --out $@

# the [frozen] table of the configuration, from the ECO's two plans, which name its cells and nets before the
# stages that make them
lp_eco_frozen = python3 scripts/eco/frozen_plan.py --start $(LP_ECO_START)/final.def --scan-plan $(LP_ECO_RESULTS)/scan_plan.txt \
  --hold-plan $(LP_ECO_RESULTS)/hold_plan.txt

eco-lp-frozen-table: $(LP_ECO_RESULTS)/scan_plan.txt $(LP_ECO_RESULTS)/hold_plan.txt
	$(lp_eco_frozen) --out signoff/$(LP_ECO).frozen.toml

eco-lp-frozen-check: $(LP_ECO_RESULTS)/scan_plan.txt $(LP_ECO_RESULTS)/hold_plan.txt
	@$(lp_eco_frozen) --out $(LP_ECO_RESULTS)/frozen.toml
	@cmp -s $(LP_ECO_RESULTS)/frozen.toml signoff/$(LP_ECO).frozen.toml || \
	  { diff signoff/$(LP_ECO).frozen.toml $(LP_ECO_RESULTS)/frozen.toml | head -20; \
	    echo "the ECO's plans differ from the committed [frozen] table"; exit 1; }
	@echo "the committed [frozen] table names the cells and nets of this build's plans"

# a copy of the committed table without its last planned cell must differ from the plans
.PHONY: eco-lp-frozen-check-fault
eco-lp-frozen-check-fault:
	@mkdir -p $(lp_eco_check_dir)/frozen_fault
	@awk '/^#   / {last = NR} {lines[NR] = $$0} END {for (n = 1; n <= NR; n++) if (n != last) print lines[n]}' \
	  signoff/$(LP_ECO).frozen.toml > $(lp_eco_check_dir)/frozen_fault/frozen.toml
	@! cmp -s $(LP_ECO_RESULTS)/frozen.toml $(lp_eco_check_dir)/frozen_fault/frozen.toml
	@echo "a [frozen] table without one of the plans' names differs from them, as it must"

# the hold plan must stop at a report line that it cannot read, and at a group listed to the report's limit
.PHONY: hold-plan-lp-eco-fault
hold-plan-lp-eco-fault:
	@rm -rf $(lp_eco_check_dir)/hold_plan_fault
	@for corner in slow fast; do for mode in func shift capture; do \
	  mkdir -p $(lp_eco_check_dir)/hold_plan_fault/unread/$$mode/$$corner $(lp_eco_check_dir)/hold_plan_fault/full/$$mode/$$corner; \
	  cp $(lp_eco_scan_flat)/$$mode/$$corner/hold_ends.rpt $(lp_eco_check_dir)/hold_plan_fault/unread/$$mode/$$corner/; \
	  awk '/^min_delay\/hold group / {skip = 0} skip {next} /^min_delay\/hold group clk$$/ {print; getline; print; getline; print; \
	    getline; print; getline; print; skip = 1; \
	    for (n = 0; n < 1000; n++) print "u_fill" n "/D (sg13g2_dfrbpq_1)    0.100    0.120    0.020 (MET)"; next} {print}' \
	    $(lp_eco_scan_flat)/$$mode/$$corner/hold_ends.rpt > $(lp_eco_check_dir)/hold_plan_fault/full/$$mode/$$corner/hold_ends.rpt; \
	done; done
	@sed -i '0,/(MET)$$/s//(UNKNOWN)/' $(lp_eco_check_dir)/hold_plan_fault/unread/func/fast/hold_ends.rpt
	@! python3 scripts/eco/hold_plan.py --flat $(lp_eco_check_dir)/hold_plan_fault/unread --margin $(LP_ECO_MARGIN) \
	  --prefix $(LP_ECO_PREFIX) --netlist $(LP_ECO_RESULTS)/1_scan.v --out $(lp_eco_check_dir)/hold_plan_fault/unread.txt \
	  > $(lp_eco_check_dir)/hold_plan_fault/unread.log 2>&1
	@grep -q 'unread line' $(lp_eco_check_dir)/hold_plan_fault/unread.log
	@! python3 scripts/eco/hold_plan.py --flat $(lp_eco_check_dir)/hold_plan_fault/full --margin $(LP_ECO_MARGIN) \
	  --prefix $(LP_ECO_PREFIX) --netlist $(LP_ECO_RESULTS)/1_scan.v --out $(lp_eco_check_dir)/hold_plan_fault/full.txt \
	  > $(lp_eco_check_dir)/hold_plan_fault/full.log 2>&1
	@grep -q 'the last below the margin' $(lp_eco_check_dir)/hold_plan_fault/full.log
	@echo "the hold plan stopped at an unread line and at a group listed to the limit, as it must"

# project checks of the ECO top, with release 1.2's partition
LP_ECO_FLAT_ARGS = --part-netlist build/$(LP_PART)/final.v --part-def build/$(LP_PART)/final.def \
  --part-lef build/$(LP_PART)/views/trk_part.lef --top-netlist $(LP_ECO_RESULTS)/final.v --top-def $(LP_ECO_RESULTS)/final.def \
  --top-config flow/$(LP_TOP)/config.mk $(TIMING_ARGS)
LP_ECO_VIEW_CHECK_ARGS = --part-netlist build/$(LP_PART)/final.v --top-netlist $(LP_ECO_RESULTS)/final.v \
  --views build/$(LP_PART)/views --timing-program $(TIMING_PROGRAM) --threads $(NUM_CORES)

.PHONY: flat-timing-lp-eco flat-timing-lp-eco-fault view-check-lp-eco view-check-lp-eco-fault clock-report-lp-eco \
  clock-report-lp-eco-fault check-scan-shift-lp-eco scan-order-lp-eco scan-order-lp-eco-fault check-floorplan-lp-eco \
  check-floorplan-lp-eco-fault own-checks-lp-eco own-checks-lp-eco-handoff

# every mode at both corners, each worst slack at least the margin
flat-timing-lp-eco:
	python3 scripts/flat_timing/flat_timing.py $(LP_ECO_FLAT_ARGS) --margin $(LP_ECO_MARGIN) --out $(lp_eco_flat_dir)

# the ECO netlist without u_part3 must stop the flat timing, and the start layout must miss the margin in hold at fast
flat-timing-lp-eco-fault:
	@mkdir -p $(lp_eco_flat_dir)/faults
	@awk '/^ trk_part u_part3 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $(LP_ECO_RESULTS)/final.v > $(lp_eco_flat_dir)/faults/no_part3.v
	@! python3 scripts/flat_timing/flat_timing.py $(LP_ECO_FLAT_ARGS) --top-netlist $(lp_eco_flat_dir)/faults/no_part3.v --modes func \
	  --out $(lp_eco_flat_dir)/faults/no_part3 > /dev/null
	@grep -q 'no instance u_part3' $(lp_eco_flat_dir)/faults/no_part3/summary.txt
	@! python3 scripts/flat_timing/flat_timing.py $(LP_ECO_FLAT_ARGS) --top-netlist $(LP_ECO_START)/final.v \
	  --top-def $(LP_ECO_START)/final.def --margin $(LP_ECO_MARGIN) --modes func --out $(lp_eco_flat_dir)/faults/start > /dev/null
	@grep -q '^FAIL func fast: below the margin of 0.050 ns or negative: hold_ws' $(lp_eco_flat_dir)/faults/start/summary.txt
	@echo "the flat timing failed on the netlist without u_part3 and on the start layout's hold, as it must"

view-check-lp-eco:
	python3 scripts/view_check/view_check.py $(LP_ECO_VIEW_CHECK_ARGS) --flat $(lp_eco_flat_dir)

view-check-lp-eco-fault:
	@! python3 scripts/view_check/view_check.py $(LP_ECO_VIEW_CHECK_ARGS) --flat $(lp_eco_flat_dir) --view-corner slow=fast \
	  --out $(lp_eco_flat_dir)/views_fault > /dev/null
	@grep -q '^FAIL slow setup at u_part' $(lp_eco_flat_dir)/views_fault/summary.txt
	@echo "the view check failed with the fast view at the slow corner, as it must"

# register arrival against release 1.1's, as for release 1.2
clock-report-lp-eco: $(lp_arrival_reference)
	python3 scripts/clock_report/clock_report.py $(LP_ECO_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_arrival_reference) --out $(lp_eco_flat_dir)/clock

clock-report-lp-eco-fault:
	@mkdir -p $(lp_eco_flat_dir)/faults
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); figures["slow"]["clk"] -= 0.060; \
	  json.dump(figures, open(sys.argv[2], "w"))' $(lp_eco_flat_dir)/clock/arrivals.json $(lp_eco_flat_dir)/faults/arrivals_shifted.json
	@! python3 scripts/clock_report/clock_report.py $(LP_ECO_FLAT_ARGS) --part-views build/$(LP_PART)/views \
	  --arrival-reference $(lp_eco_flat_dir)/faults/arrivals_shifted.json --out $(lp_eco_flat_dir)/faults/clock_shifted > /dev/null
	@grep -q '^FAIL arrival of clk at slow' $(lp_eco_flat_dir)/faults/clock_shifted/clock_report.txt
	@! grep -q '^FAIL arrival of \(axi_clk\|clk at fast\)' $(lp_eco_flat_dir)/faults/clock_shifted/clock_report.txt
	@echo "the clock report failed on a reference arrival moved by 60 ps, as it must"

# chains traced through the ECO netlist and shifted, with the faults of the released top
check-scan-shift-lp-eco:
	@$(lp_part_scan) check-scan-shift-fault
	@$(MAKE) --no-print-directory LEVEL=trk_top CHECK_DIR=$(lp_eco_check_dir) SCAN_NETLIST=$(LP_ECO_RESULTS)/final.v \
	  SCAN_PART_NETLIST=build/$(LP_PART)/final.v check-scan-shift-fault

# The scan plan, made again on the ECO's final database, must find every chain entering its partition's own clock,
# and on the start database it must find chains to change.
# It reads the level's settings: make it with LEVEL=$(LP_TOP).
scan-order-lp-eco: private ADDITIONAL_LEFS = $(memory_lefs) views/afe_digitizer.lef $(part_views)/trk_part.lef
scan-order-lp-eco: private ADDITIONAL_LIBS = $(memory_libs) views/afe_digitizer_slow.lib $(part_views)/trk_part_slow.lib
scan-order-lp-eco:
	@mkdir -p $(lp_eco_check_dir)/scan_order
	@INPUT_DB=$(LP_ECO_RESULTS)/final.odb SCAN_PLAN=$(lp_eco_check_dir)/scan_order/plan.txt \
	  SCAN_PLAN_REPORT=$(lp_eco_check_dir)/scan_order/chains.rpt \
	  $(call layout_check,flow/trk_top_lp_eco1/scan_plan.tcl,$(lp_eco_check_dir)/scan_order/scan_plan.log) || \
	  { tail -20 $(lp_eco_check_dir)/scan_order/scan_plan.log; exit 1; }
	@cat $(lp_eco_check_dir)/scan_order/chains.rpt
	@test ! -s $(lp_eco_check_dir)/scan_order/plan.txt || { echo "FAIL a chain leaves its partition into another clock"; exit 1; }
	@test $$(grep -c 'unchanged$$' $(lp_eco_check_dir)/scan_order/chains.rpt) -eq 8 || { echo "FAIL not every chain was read"; exit 1; }
	@echo "PASS every partition's scan output enters the top on the partition's own clock"

scan-order-lp-eco-fault:
	@grep -q 'after the change' $(LP_ECO_REPORTS)/scan_plan.rpt && test -s $(LP_ECO_RESULTS)/scan_plan.txt || \
	  { echo "the scan plan found nothing to change on the start layout"; exit 1; }
	@echo "the scan order check found chains to change on the start layout, as it must"

# the floorplan check on the ECO's final layout, with the start's cells where the start has them
$(lp_eco_check_dir)/floorplan/start_places.txt: $(LP_ECO_START)/final.def
	@mkdir -p $(@D)
	@awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && /PLACED|FIXED/ { \
	  name = $$2; gsub(/\\/, "", name); match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	  print name, place[1], place[2] }' $< > $@

lp_eco_top_check = $(MAKE) --no-print-directory LEVEL=$(LP_TOP) check -o build/$(LP_TOP)/6_stitch.odb

check-floorplan-lp-eco: $(lp_eco_check_dir)/floorplan/start_places.txt
	@START_PLACES=$(lp_eco_check_dir)/floorplan/start_places.txt $(lp_eco_top_check) CHECK_DEF=$(LP_ECO_RESULTS)/final.def \
	  LOG_DIR=$(lp_eco_check_dir)/floorplan

check-floorplan-lp-eco-fault: $(lp_eco_check_dir)/floorplan/start_places.txt
	@mkdir -p $(lp_eco_check_dir)/floorplan_fault
	@awk '!done && / RM_IHPSG13_/ { sub(/\) F?[NS] ;/, ") W ;"); done = 1 } { print }' $(LP_ECO_RESULTS)/final.def \
	  > $(lp_eco_check_dir)/floorplan_fault/turned_macro.def
	@! START_PLACES=$(lp_eco_check_dir)/floorplan/start_places.txt $(lp_eco_top_check) \
	  CHECK_DEF=$(lp_eco_check_dir)/floorplan_fault/turned_macro.def LOG_DIR=$(lp_eco_check_dir)/floorplan_fault > /dev/null 2>&1
	@grep -E '^FAIL orientation' $(lp_eco_check_dir)/floorplan_fault/check_floorplan.log
	@echo "the floorplan check failed on the turned memory, as it must"

# every check of the partition and of the ECO top in turn; each runs, and the target fails at the end if any failed
own_checks_lp_eco_part = check check-fault equivalence handoff-sdc-check handoff-sdc-check-fault
own_checks_lp_eco = released-checksums-fault eco-lp-frozen-check-fault hold-plan-lp-eco-fault check-reset-x-lp \
  check-scan-shift-lp-eco scan-order-lp-eco-fault flat-timing-lp-eco flat-timing-lp-eco-fault \
  view-check-lp-eco view-check-lp-eco-fault clock-report-lp-eco clock-report-lp-eco-fault check-floorplan-lp-eco \
  check-floorplan-lp-eco-fault

own-checks-lp-eco:
	@status=0; \
	for target in $(own_checks_lp_eco_part); do \
	  $(MAKE) --no-print-directory LEVEL=$(LP_PART) $$target || { echo "FAIL $(LP_PART) $$target"; status=1; }; \
	done; \
	for target in $(own_checks_lp_eco); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory LEVEL=$(LP_TOP) scan-order-lp-eco || { echo "FAIL scan-order-lp-eco"; status=1; }; \
	exit $$status

# the ECO top's hand-off constraints against its own sign-off run, which must have ended
lp_eco_handoff_check = $(MAKE) --no-print-directory LEVEL=$(LP_TOP) RESULTS_DIR=$(LP_ECO_RESULTS) HANDOFF_DIR=build/handoff/$(LP_ECO)

own-checks-lp-eco-handoff:
	@status=0; \
	for target in handoff-sdc-check handoff-sdc-check-fault; do \
	  $(lp_eco_handoff_check) $$target || { echo "FAIL $(LP_ECO) $$target"; status=1; }; \
	done; \
	exit $$status
