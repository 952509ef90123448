# gate-level sweep of each reset against the AXI slave, on a routed top with its layout's delays
# reset-sweep runs the current ECO's top, reset-sweep-fault release 1.3's top and reset-sweep-axi-fault release
# 1.4's top, on which the sweep must fail

RESET_SWEEP_SIM = poppy
RESET_SWEEP_TIMING = laypnr
RESET_SWEEP_THREADS = 4
RESET_SWEEP_TIMEOUT = 1800
RESET_SWEEP_DIR = build/reset_sweep
RESET_SWEEP_TOP = build/trk_top_lp_eco3
RESET_SWEEP_FAULT_TOP = build/trk_top_lp_eco1
RESET_SWEEP_AXI_FAULT_TOP = build/trk_top_lp_eco2
RESET_SWEEP_PART = build/trk_part_lp
RESET_SWEEP_SCRIPT = scripts/reset_sweep/write_sdf.tcl
RESET_SWEEP_BENCH = scripts/reset_sweep/trk_reset_sweep_tb.sv
RESET_SWEEP_DELAY_SCRIPT = scripts/reset_sweep/add_cell_delay.py

# offsets and cases, as plusargs of the testbench
# Cases a and b pulse rst_n at offsets before an axi_clk edge at the port. Case c pulses axi_rst_n at offsets
# before the edge of a write's handshake as the registers see it.
RESET_SWEEP_ARGS = +first_ps=0 +last_ps=5000 +step_ps=50 +axi_first_ps=0 +axi_last_ps=3000 +axi_step_ps=10 +cases=abc
RESET_SWEEP_FAULT_ARGS = +first_ps=0 +last_ps=5000 +step_ps=50 +cases=ab
RESET_SWEEP_AXI_FAULT_ARGS = +axi_first_ps=0 +axi_last_ps=3000 +axi_step_ps=10 +cases=c

# A delay in ns added at the output of one cell, in a copy of the SDF, shows a race that the layout's own
# delays may hide. The slave's payload clock gate is the cell whose lag behind the state registers lets a
# request rise with a payload that another transaction left.
RESET_SWEEP_DELAY_NS =
RESET_SWEEP_DELAY_CELL = u_ctrl.u_axi.u_payload_gate.u_cell

# The slow corner (1.08 V, 125 C) is taken, where the paths from the core's reset into the slave's registers
# are longest and their spread in ns is widest. Its late values are annotated.
reset_sweep_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
reset_sweep_memories = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
reset_sweep_top_memories = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
reset_sweep_libs = $(reset_sweep_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(reset_sweep_top_memories),$(reset_sweep_kit)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib) \
  views/afe_digitizer_slow.lib $(RESET_SWEEP_PART)/views/trk_part_slow.lib
reset_sweep_lefs = $(reset_sweep_kit)/sg13g2_stdcell/lef/sg13g2_tech.lef $(reset_sweep_kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach memory,$(reset_sweep_top_memories),$(reset_sweep_kit)/sg13g2_sram/lef/$(memory).lef) \
  views/afe_digitizer.lef $(RESET_SWEEP_PART)/views/trk_part.lef

# The partitions run as RTL, timed at their pins by their views' arcs in the file. The digitizer is the
# bench's model, which stays idle until case c starts it to raise GAP_COUNT.
reset_sweep_part_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/trk_part.json)
reset_sweep_models = $(reset_sweep_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(reset_sweep_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach memory,$(reset_sweep_memories),$(reset_sweep_kit)/sg13g2_sram/verilog/$(memory).v) \
  -v $(reset_sweep_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(reset_sweep_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v
reset_sweep_sources = tb/trk_bench_pkg.sv tb/afe_digitizer_model.sv $(RESET_SWEEP_BENCH)

# Timing checks are off, so that every register takes a clean value and only the paths' delays decide which
# registers see the reset at an edge.
reset_sweep_sim = timeout $(RESET_SWEEP_TIMEOUT) $(RESET_SWEEP_SIM) sim --threads $(RESET_SWEEP_THREADS) \
  --build-threads $(RESET_SWEEP_THREADS) --timescale 1ns/1ps +notimingchecks

# $(call reset_sweep_run,TOP,FOLDER,PLUSARGS): the top's delays written at the slow corner, then the sweep on its
# netlist
reset_sweep_run = rm -rf $(2) && mkdir -p $(2) && \
  for input in $(1)/final.v $(1)/final.def $(1)/final_slow.spef; do \
    test -f $$input || { echo "FAIL reset sweep: $$input is missing"; exit 1; }; \
  done && \
  began=$$(date +%s) && \
  SDF_DEF=$(1)/final.def SDF_SPEF=$(1)/final_slow.spef SDF_OUT=$(2)/slow.sdf SDF_LIBS='$(reset_sweep_libs)' \
  SDF_LEFS='$(reset_sweep_lefs)' NUM_CORES=$(RESET_SWEEP_THREADS) \
  $(RESET_SWEEP_TIMING) -threads $(RESET_SWEEP_THREADS) -no_splash -exit -log $(2)/sdf.log $(RESET_SWEEP_SCRIPT) > /dev/null 2>&1 || \
  { tail -20 $(2)/sdf.log; exit 1; }; \
  echo "delays written in $$(( $$(date +%s) - began )) s"; \
  sdf=$(2)/slow.sdf; \
  if [ -n "$(RESET_SWEEP_DELAY_NS)" ]; then \
    sdf=$(2)/slow_delayed.sdf; \
    python3 $(RESET_SWEEP_DELAY_SCRIPT) $(2)/slow.sdf $$sdf $(RESET_SWEEP_DELAY_CELL) $(RESET_SWEEP_DELAY_NS) || exit 1; \
  fi; \
  /usr/bin/time -f '%e s, %M kB' -o $(2)/time.txt $(reset_sweep_sim) $(reset_sweep_sources) $(1)/final.v \
    $(reset_sweep_part_rtl) $(reset_sweep_models) --top trk_reset_sweep_tb +sdf=$$sdf $(3) \
    > $(2)/sim.log 2>&1; \
  status=$$?; grep -E '^(SWEEP|RESET SWEEP)' $(2)/sim.log; echo "simulation $$(tail -1 $(2)/time.txt)"; \
  test $$status -eq 0

.PHONY: reset-sweep reset-sweep-fault reset-sweep-axi-fault

reset-sweep:
	@echo "reset sweep of $(RESET_SWEEP_TOP)"
	@$(call reset_sweep_run,$(RESET_SWEEP_TOP),$(RESET_SWEEP_DIR)/top,$(RESET_SWEEP_ARGS)) && \
	  grep -q '^RESET SWEEP PASS' $(RESET_SWEEP_DIR)/top/sim.log

# the sweep must run to its end on release 1.3's top and find failing offsets there
reset-sweep-fault:
	@echo "reset sweep of $(RESET_SWEEP_FAULT_TOP), which must fail"
	@$(call reset_sweep_run,$(RESET_SWEEP_FAULT_TOP),$(RESET_SWEEP_DIR)/fault,$(RESET_SWEEP_FAULT_ARGS)) && \
	  grep -q '^RESET SWEEP FAIL' $(RESET_SWEEP_DIR)/fault/sim.log
	@echo "the sweep failed on $(RESET_SWEEP_FAULT_TOP), as it must"

# case c must run to its end on release 1.4's top and find failing offsets there
reset-sweep-axi-fault:
	@echo "axi_rst_n sweep of $(RESET_SWEEP_AXI_FAULT_TOP), which must fail"
	@$(call reset_sweep_run,$(RESET_SWEEP_AXI_FAULT_TOP),$(RESET_SWEEP_DIR)/axi_fault,$(RESET_SWEEP_AXI_FAULT_ARGS)) && \
	  grep -q '^RESET SWEEP FAIL' $(RESET_SWEEP_DIR)/axi_fault/sim.log && \
	  grep -q '^SWEEP case c .* failed, ' $(RESET_SWEEP_DIR)/axi_fault/sim.log
	@echo "the sweep failed on $(RESET_SWEEP_AXI_FAULT_TOP), as it must"

# The slave's registers that read the master's inputs must be cleared within one axi_clk period of axi_rst_n at
# the port, less a nanosecond for the path from such a register to the one that reads it and that one's setup.
RESET_REACH_SCRIPT = scripts/reset_sweep/reset_reach.tcl
RESET_REACH_LIMIT_NS = 13.598
RESET_REACH_REGISTERS = 44
reset_reach_run = SDF_DEF=$(RESET_SWEEP_TOP)/final.def SDF_SPEF=$(RESET_SWEEP_TOP)/final_slow.spef SDF_LIBS='$(reset_sweep_libs)' \
  SDF_LEFS='$(reset_sweep_lefs)' NUM_CORES=$(RESET_SWEEP_THREADS) REACH_SYNCHRONIZER='u_ctrl.u_axi.u_reset_sync.stage2_q*/Q' \
  REACH_MINIMUM=$(RESET_REACH_REGISTERS) $(RESET_SWEEP_TIMING) -threads $(RESET_SWEEP_THREADS) -no_splash -exit \
  -log $(RESET_SWEEP_DIR)/reach_$(1).log $(RESET_REACH_SCRIPT) > /dev/null 2>&1

.PHONY: reset-reach reset-reach-fault

reset-reach:
	@mkdir -p $(RESET_SWEEP_DIR)
	@REACH_LIMIT_NS=$(RESET_REACH_LIMIT_NS) $(call reset_reach_run,top); status=$$?; \
	  grep -E '^(PASS|FAIL) reset reach' $(RESET_SWEEP_DIR)/reach_top.log || tail -5 $(RESET_SWEEP_DIR)/reach_top.log; \
	  test $$status -eq 0 && grep -q '^PASS reset reach' $(RESET_SWEEP_DIR)/reach_top.log

# with a limit of 1 ns the same layout must fail
reset-reach-fault:
	@mkdir -p $(RESET_SWEEP_DIR)
	@! REACH_LIMIT_NS=1.0 $(call reset_reach_run,fault)
	@grep -q '^FAIL reset reach: axi_rst_n clears ' $(RESET_SWEEP_DIR)/reach_fault.log
	@echo "the reset reach failed with a limit of 1 ns, as it must"
