# simulations of the project's own checks: four-state reset and scan shift, LEVEL=trk_part or trk_top

CHECK_SIM = poppy
CHECK_THREADS = 4
CHECK_TIMEOUT = 1800
CHECK_DIR = build/checks/$(LEVEL)

# four states from an all-X start, kit models without timing, memories in their functional view
check_sim = timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps -DFUNCTIONAL -nospecify

check_cell_models = -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
check_memories = $(sort $(foreach level,trk_part trk_top,$(shell sed -n 's/^export MACROS = //p' flow/$(level)/config.mk)))
check_memory_models = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach memory,$(check_memories),$(KIT_REF)/sg13g2_sram/verilog/$(memory).v)

# RTL of the level and of the partition inside it, packages first, without the digitizer's empty module
check_uniq = $(if $(1),$(firstword $(1)) $(call check_uniq,$(filter-out $(firstword $(1)),$(1))))
check_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("files") or []))' designs/$(1).json 2>/dev/null)
check_rtl_all = rtl/trk_pkg.sv rtl/trk_part_pkg.sv $(wildcard rtl/*.sv)
check_rtl = $(filter-out rtl/afe_digitizer.sv,$(call check_uniq,$(or $(call check_json,trk_part) $(call check_json,$(LEVEL)),$(check_rtl_all))))

# $(call reset_run,FOLDER,RTL): the level's reset testbench, which must end with its PASS line
reset_run = mkdir -p $(1) && \
  $(check_sim) scripts/reset_xcheck/reset_check_pkg.sv scripts/reset_xcheck/afe_digitizer.sv \
    scripts/reset_xcheck/$(LEVEL)_reset_tb.sv $(2) $(check_memory_models) $(check_cell_models) \
    --top $(LEVEL)_reset_tb > $(1)/sim.log 2>&1; \
  status=$$?; grep -E '^ *[0-9.]+ ns unknown|^(PASS|FAIL|ERROR)' $(1)/sim.log | head -25; \
  test $$status -eq 0 && grep -q '^PASS reset' $(1)/sim.log

# a register of each level whose reset is taken out, which must leave its output unknown
reset_fault_file_trk_top = rtl/reg_file.sv
reset_fault_line_trk_top = irq <= 1'b0;
reset_fault_output_trk_top = irq
reset_fault_file_trk_part = rtl/dump_tx.sv
reset_fault_line_trk_part = dump_valid <= 1'b0;
reset_fault_output_trk_part = dump_valid

.PHONY: check-reset-x check-reset-x-fault check-scan-shift check-scan-shift-fault

check-reset-x:
	@echo "reset simulation of $(LEVEL)"
	@$(call reset_run,$(CHECK_DIR)/reset,$(check_rtl))

check-reset-x-fault:
	@echo "reset simulation of $(LEVEL) with the reset of $(reset_fault_output_$(LEVEL)) taken out"
	@rm -rf $(CHECK_DIR)/reset_fault
	@mkdir -p $(CHECK_DIR)/reset_fault
	@awk -v line="$(reset_fault_line_$(LEVEL))" '!done && index($$0, line) { done = 1; next } { print }' \
	  $(reset_fault_file_$(LEVEL)) > $(CHECK_DIR)/reset_fault/$(notdir $(reset_fault_file_$(LEVEL)))
	@! cmp -s $(reset_fault_file_$(LEVEL)) $(CHECK_DIR)/reset_fault/$(notdir $(reset_fault_file_$(LEVEL))) || \
	  { echo "the patch matched nothing in $(reset_fault_file_$(LEVEL))"; exit 1; }
	@! ( $(call reset_run,$(CHECK_DIR)/reset_fault,$(patsubst $(reset_fault_file_$(LEVEL)),$(CHECK_DIR)/reset_fault/$(notdir $(reset_fault_file_$(LEVEL))),$(check_rtl))) )
	@grep -q 'unknown $(reset_fault_output_$(LEVEL)) ' $(CHECK_DIR)/reset_fault/sim.log
	@echo "the reset check failed on the unknown $(reset_fault_output_$(LEVEL)), as it must"

# stitched netlists: the level's own, and for the top also the partition's
SCAN_NETLIST ?= build/$(LEVEL)/6_stitch.v
SCAN_PART_NETLIST ?= build/trk_part/6_stitch.v
scan_netlists_trk_part =
scan_netlists_trk_top = $(SCAN_PART_NETLIST)

# $(call scan_run,FOLDER,NETLIST): chains traced from the netlist, then shifted through
scan_run = mkdir -p $(1) && \
  python3 scripts/scan_shift/trace_chains.py --top $(LEVEL) \
    $(foreach netlist,$(2) $(scan_netlists_$(LEVEL)),--netlist $(netlist)) \
    --library $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --library scripts/scan_shift/afe_digitizer.sv \
    $(foreach memory,$(check_memories),--library $(KIT_REF)/sg13g2_sram/verilog/$(memory).v) \
    --report $(1)/chains.txt --chains $(1)/chains.svh --instance $(1)/instance.svh > $(1)/trace.log 2>&1; \
  status=$$?; cat $(1)/trace.log; test $$status -eq 0 && { \
  $(check_sim) +incdir+$(1) scripts/scan_shift/scan_shift_tb.sv scripts/scan_shift/afe_digitizer.sv \
    $(2) $(scan_netlists_$(LEVEL)) $(check_memory_models) $(check_cell_models) --top scan_shift_tb > $(1)/sim.log 2>&1; \
  status=$$?; grep -E '^(chain|PASS|FAIL|ERROR)' $(1)/sim.log; \
  test $$status -eq 0 && grep -q '^PASS scan shift' $(1)/sim.log; }

check-scan-shift:
	@echo "scan shift simulation of $(SCAN_NETLIST)"
	@for netlist in $(SCAN_NETLIST) $(scan_netlists_$(LEVEL)); do \
	  test -f $$netlist || { echo "FAIL scan $(LEVEL): $$netlist is missing"; exit 1; }; \
	done
	@$(call scan_run,$(CHECK_DIR)/scan,$(SCAN_NETLIST))

# copies of the netlist with one fault each, and the line that each must fail with in its log
scan_faults_trk_part = cut swap enable
scan_faults_trk_top = cut swap enable lockup
scan_fault_log_cut = trace.log
scan_fault_log_swap = trace.log
scan_fault_log_enable = sim.log
scan_fault_log_lockup = trace.log
scan_fault_reason_cut = is not connected
scan_fault_reason_swap = is on no chain
scan_fault_reason_enable = FAIL scan shift
scan_fault_reason_lockup = so it adds no stage

check-scan-shift-fault: check-scan-shift
	@for fault in $(scan_faults_$(LEVEL)); do \
	  folder=$(CHECK_DIR)/scan_fault_$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  python3 scripts/scan_shift/break_chain.py $$fault $(SCAN_NETLIST) $(CHECK_DIR)/scan/chains.txt $$folder/netlist.v || exit 1; \
	  if ( $(call scan_run,$$folder,$$folder/netlist.v) ); then \
	    echo "the scan check passed a netlist with a $$fault fault"; exit 1; \
	  fi; \
	done
	@$(foreach fault,$(scan_faults_$(LEVEL)),\
	  grep -q '$(scan_fault_reason_$(fault))' $(CHECK_DIR)/scan_fault_$(fault)/$(scan_fault_log_$(fault)) || \
	  { echo "the $(fault) fault failed for another reason than: $(scan_fault_reason_$(fault))"; exit 1; };)
	@echo "the scan check failed on each faulty netlist, as it must"

# $(call proof_differs,FOLDER): the equivalence job in FOLDER found its two sides different
proof_differs = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/eqcheck.log
