# ============================================================================
# config.mk : ORFS synthesis settings of edf
# ============================================================================
# The Makefile passes PROJECT_ROOT, VERILOG_FILES and DONT_USE_CELLS.

export DESIGN_NAME  = edf
export PLATFORM     = ihp-sg13g2

export SDC_FILE     = $(PROJECT_ROOT)/constraints/edf_func.sdc
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Map against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
export CLOCK_GATE_MIN_FLOPS   = 4
