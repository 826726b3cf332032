# ============================================================================
# eco_round.tcl : one repair round on the routed database of edf
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell present now is locked around legalisation, so that it moves
# only the buffers and resized cells of the repair.
set before [eco_snapshot]

set hold_margin  0.03
eco_start_incremental
# Slew and capacitance first: the routed nets detoured round the crowded
# channel mouths break the slow corner's limits, and their drivers need
# resizing or buffers before timing is judged.
repair_design -slew_margin 10 -cap_margin 10
puts [slack_line "after repair_design"]
eco_repair_setup "repair round" 50
repair_timing -hold -hold_margin $hold_margin

eco_legalise $before

# ----------------------------------------------------------------------------
# Reroute of the changed nets
# ----------------------------------------------------------------------------
# The reroute ends after 20 iterations, as the detailed route does. On the
# frame netlist its violations lay at F1 and stood between 550 and 700 from
# the tenth iteration on (gds-frame-5, stopped in the 21st after two hours).
set eco_route_arguments [list \
  -output_drc           $build_dir/eco_drc.rpt \
  -droute_end_iter      $eco_route_iterations \
  -verbose              1]
eco_reroute $before $eco_route_arguments

# The antennas of the rerouted nets are repaired in flow/eco_finish.tcl,
# after its own reroute.
write_db $build_dir/eco_repair.odb

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------
eco_extract $build_dir/eco_repair.spef
puts [slack_line "after repair"]
