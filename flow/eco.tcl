# ============================================================================
# eco.tcl : timing repair on the routed database of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The route stage extracted the routed database. Extracting here would drop
# the router's patches from the database that this stage writes.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}

proc slack_line {stage} {
  return [format "eco: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), %.3f ns (slow)" \
    $stage \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min]]
}
puts [slack_line "routed"]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# A round runs only when the extracted timing misses at either corner, since
# its detailed route alone takes about a quarter of an hour. ECO_ROUNDS=0
# leaves the routed database as it is.
set rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
set missed [expr {[sta::worst_slack -corner slow -max] < 0 ||
                  [sta::worst_slack -corner fast -min] < 0 ||
                  [sta::worst_slack -corner slow -min] < 0}]
if {$missed && $rounds > 0} {
  source $project_root/flow/eco_round.tcl
} else {
  write_db $build_dir/eco.odb
}
