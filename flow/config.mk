# ==============================================================================
#  config.mk  ORFS synthesis settings for fdn_core
# ==============================================================================
# Paths are given by flow.mk: PROJECT_ROOT, FLOW_RTL_DIR, FLOW_LANES.

export DESIGN_NAME      = fdn_core
export DESIGN_NICKNAME  = fdn_core
export PLATFORM         = ihp-sg13g2

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------
export VERILOG_FILES      = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(FLOW_LANES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/fdn_core_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11625

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# ------------------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------------------
# Synthesis maps against the slow corner, the one that sets the clock.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------
# Every register maps to sg13g2_dfrbp_1, whose scan twin is sg13g2_sdfrbp_1.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
                         sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0

# Booth multipliers in place of the stock Kogge-Stone adder map: with that map
# ABC ran for over half an hour on one 32 x 32 multiply.
export SYNTH_OPERATIONS_ARGS  = -booth
