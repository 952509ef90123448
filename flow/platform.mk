# kit views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF   = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# memories of the level
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

export PLACE_SITE = CoreSite

# Sign-off times the cells with the flow platform's Liberty, an earlier revision than the kit's with smaller pin
# capacitances. The partition's timing views and the flat timing read it too, so that the top's sign-off through
# the views and the flat timing agree with the partition's own sign-off.
SIGNOFF_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# cells that synthesis and repair leave alone
# scan twins and clock gates come from the flow and the RTL only, the rest are hold, fill and probe cells
export DONT_USE_CELLS = sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_* sg13g2_slgcp_* \
  sg13g2_sighold sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2

# scan twins and their test pins
export SCAN_CELL_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE
