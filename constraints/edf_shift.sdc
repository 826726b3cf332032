# ============================================================================
# edf_shift.sdc : scan shift mode constraints of edf
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode: every flop takes its scan input, every clock gate is open and
# the reset ports reach the registers past their synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] edf_common.sdc]
