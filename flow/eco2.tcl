# ============================================================================
# eco2.tcl : clip flag patch on the routed eco1 database of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $project_root/flow/eco_lib.tcl
source $project_root/flow/antenna.tcl
source $project_root/flow/eco_patch.tcl

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------
# Synthesis ties the scan outputs, which the chains drive in the database.
set eco::inserted_ports {scan_out*}

remove_fillers
set before [eco_snapshot]
eco_start_incremental

eco::patch $build_dir/synth.v eco2
eco::spread 30
eco::join_clocks
eco::pull 4 0.3
eco::join_clocks
eco::join_scan
eco_legalise $before

# Placement estimates time the new paths while their cells are sized,
# since the new nets have no wires yet. They read 0.45 to 0.7 ns more
# slack at the patched register than the routed eco1 trials did.
eco::repair_new_nets
eco::size_paths 4 1.0
eco_legalise $before

# ----------------------------------------------------------------------------
# Reroute and antennas
# ----------------------------------------------------------------------------
# The router's iterations and the antenna rounds are set in eco_lib.tcl.
set route_arguments [list \
  -output_drc           $build_dir/eco_drc.rpt \
  -droute_end_iter      $eco_route_iterations \
  -verbose              1]
eco::clear_wires
eco_reroute $before $route_arguments

set antenna_rounds [repair_antenna_rounds $eco_antenna_rounds $route_arguments $build_dir/eco_antennas.rpt]
puts "eco: $antenna_rounds antenna repair rounds"

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
eco_extract $build_dir/final.spef
puts [slack_line "after eco2"]

set timing_report $build_dir/final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 >> $timing_report
