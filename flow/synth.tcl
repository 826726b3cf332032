# ============================================================================
# synth.tcl : Yosys synthesis of edf with clock gates
# ============================================================================
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $::env(DESIGN_NAME) -run :fine -extra-map $kogge_stone
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $kogge_stone

chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Each flop takes the name of the RTL bit it drives, so equivalence and the
# functional patches of later changes can match registers by name. Yosys's
# Tcl shell calls its rename command renames.
splitnets
renames -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# SCE is tied low here. The scan stage connects every SCE to scan_en.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
