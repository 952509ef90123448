SYNTH = gatesyn
SYNTH_THREADS = 8
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_SDC_HELPERS = /opt/signoff

LAYOUT = laypnr
export NUM_CORES = 4
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null | head -1)

# --no-guess stops a stage at anything dropped or guessed, such as a constraint that matches nothing
LAYOUT_FLAGS = -threads $(NUM_CORES) -no_splash -exit --no-guess

# a level may add its own lines to the synthesis script, and free cells for synthesis alone
SYNTH_HOOK ?=
SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS)

# $(call synthesize,FOLDER)
synthesize = SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_HOOK='$(SYNTH_HOOK)' \
  SYNTH_LIBS='$(LIB_FILES)' SYNTH_MACRO_LIBS='$(ADDITIONAL_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' \
  SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(SC_LEF) $(ADDITIONAL_LEFS)' \
  SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_FILES='$(RTL_FILES)' \
  SYNTH_SDC='$(SDC_FILE)' SYNTH_SDC_HELPERS='$(SYNTH_SDC_HELPERS)' $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1

layout_inputs = tools/stage.tcl

# checks that end each stage
layout_checks_4_grid = power_grid
layout_checks_6_stitch = clocked timed
layout_checks_7_cts = placement clocked
layout_checks_8_global_route = placement clocked
layout_checks_9_route = placement routed route_violations antennas
layout_checks_10_route_repair = placement routed route_violations antennas
layout_checks_11_finish = placement routed route_violations antennas

# messages that a stage may pass under --no-guess
# From the clock tree on every mode is timed at two corners, so each mode has two scenes, and laypnr
# warns (STA-1556) at each command that names no scene and so takes the mode's first one.
# Once input delays take a reference pin behind the tree, laypnr counts an input that nothing reads as an
# unconstrained endpoint (bcast_gap of the partition, the two low bits of each AXI address at the top),
# which OpenROAD doesn't. The check 'timed' then fails on it, so the stages check their endpoints
# themselves and pass that warning alone.
backend_allow = STA-1556,STA-9764:first bcast_gap,STA-9764:first s_axi_araddr[0]
layout_allow_7_cts = $(backend_allow)
layout_allow_8_global_route = $(backend_allow)
# The router names the technology LEF's rules that no routing step applies (DRT-9890): preferred via
# enclosures, metal density, which fill and the kit's deck judge, and current density.
# The antenna check names the input pins whose LEF gives no gate area (ANT-9312): at the top the digitizer's
# enable, which has a diode beside it from global routing, its analog inputs, and each partition's bcast_gap,
# which nothing reads. The message names the first of the seven, which differs between layouts.
route_allow = $(backend_allow),DRT-9890,ANT-9312:afe_digitizer/adc_en,ANT-9312:afe_digitizer/rf_in_n
layout_allow_9_route = $(route_allow)
layout_allow_10_route_repair = $(route_allow)
layout_allow_11_finish = $(route_allow)

# $(call layout,SCRIPT,LOG,STAGE)
# messages at which a level's stages may go on: the top's antenna inputs have no digital timing by design
layout_allow_trk_top = STA-9760:first rf_in_n

layout = STAGE_SCRIPT=$(1) STAGE_CHECKS='$(layout_checks_$(3))' STAGE_ALLOW='$(layout_allow_$(DESIGN_NAME))' \
  $(LAYOUT) $(LAYOUT_FLAGS) $(if $(layout_allow_$(3)),--allow '$(layout_allow_$(3))') -log $(2) tools/stage.tcl > /dev/null 2>&1

# extraction and timing outside the stages: flat timing, the view check and the clock report
TIMING_PROGRAM = $(LAYOUT)

# $(call layout_check,SCRIPT,LOG)
layout_check = $(LAYOUT) -threads $(NUM_CORES) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

EQCHECK = eqcheck
EQCHECK_THREADS = 4

# $(call prove_equal,FOLDER,NETLIST), with the scan enable held low
# eqcheck refuses paths through links and inputs in its own folder, so FOLDER is a real path and the
# inputs lie one folder below. The scan outputs are tied low in the RTL and left out of both sides.
# control_rule is off because the reset bypass mux is built of gates, which it flags as a possible pulse.
# Where the reference's findings name an x of the RTL (a read past the end of a vector), golden_x is
# dont_care, as gatesyn's manual asks.
prove_equal = rm -rf $(1)/in && mkdir -p $(1)/in && \
  $(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
    $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module)) $(foreach dir,$(RTL_INCLUDES),-I $(dir)) \
    --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL_FILES) > $(1)/ref.log 2>&1 && \
  python3 tools/drop_port.py $(2) scan_out $(1)/in/net.v && \
  cp -r $(SYNTH_DIR)/stages $(1)/in/stages && \
  golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.found && echo dont_care || echo free) && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
    echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: $$golden_x"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "constants: {scan_en: 0}"; \
    echo "reset: {rst_n: 0}"; \
    echo "reset_cycles: 4"; \
    echo "control_rule: off"; \
    echo "hints: ['in/stages']"; \
    echo "budget_wall_s: 1800"; \
    echo "threads: $(EQCHECK_THREADS)"; \
    echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
  cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -1 $(1)/eqcheck.log; exit $$status
