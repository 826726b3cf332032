# ============================================================================
# route.tcl : detailed route and antenna repair of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_arguments [list \
  -output_drc           $build_dir/route_drc.rpt \
  -droute_end_iter      20 \
  -drc_report_iter_step 10 \
  -verbose              1]

detailed_route {*}$route_arguments

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each repair round reroutes the nets that got a diode.
source $project_root/flow/antenna.tcl
set antenna_rounds [repair_antenna_rounds 1 $route_arguments $build_dir/route_antennas.rpt]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "route: $antenna_rounds antenna rounds, $open_nets nets without wires, $markers router violations"

write_db $build_dir/route.odb

# ----------------------------------------------------------------------------
# Parasitics for the ECO stage
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it
# follows write_db, and the ECO stage reads the SPEF instead of extracting.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
