# ============================================================================
# edf_func.sdc : functional mode constraints of edf
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode: scan shift off, reset synchronisers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] edf_common.sdc]
