# ============================================================================
# edf_common.sdc : constraints shared by the func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
# The kit's tables end at 2.5 ns and the SRAM pins allow 0.6 ns, so 1 ns keeps
# every cell inside its characterised range.
set_max_transition 1.0 [current_design]
set_max_fanout     8   [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: pixel streams
# ----------------------------------------------------------------------------
set stream_inputs [get_ports {
  in_valid in_data[*] in_plane[*] in_sol in_eol in_sos in_eos
  out_ready map_ready
}]
set stream_outputs [get_ports {
  in_ready
  out_valid out_data[*] out_sol out_eol out_sos out_eos
  map_valid map_data[*] map_sol map_eol map_sos map_eos
}]

set clk_outside [at_mean_arrival clk]
set_input_delay  {*}$clk_outside -max 3.0 $stream_inputs
set_input_delay  {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 3.3 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------
set apb_inputs [get_ports {
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
}]
set apb_outputs [get_ports {
  apb_prdata[*] apb_pready apb_pslverr
}]

set pclk_outside [at_mean_arrival pclk]
set_input_delay  {*}$pclk_outside -max 9.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on pclk.
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_scan_inputs  [get_ports {scan_in[7]}]
set pclk_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$clk_outside  -max 3.0 $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside  -max 3.3 $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0.0 $clk_scan_outputs
set_input_delay  {*}$pclk_outside -max 3.0 $pclk_scan_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max 3.3 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set clk_period  [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# rst_n and prst_n are asynchronous. They reach the registers through their
# two-flop synchronisers, or directly in test_mode, so each is bounded by one
# period of its own clock instead of a recovery and removal check against a
# port delay.
# rst_n also reaches the core synchroniser's first flop as data. The input
# delay only clocks its arrival, so that the bound below times that pin.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
set crossing_bound 8.333

# The clocks are asynchronous. Every crossing lands on a two-flop synchroniser
# or on data that a four-phase handshake holds stable, so it needs no hold
# check, only a bound on its delay of one functional clk period in both modes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
