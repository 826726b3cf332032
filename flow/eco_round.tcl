# ============================================================================
# eco_round.tcl : one repair round on the routed database of edf
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell present now is locked, so that legalisation moves only the
# buffers and resized cells of the repair.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set setup_margin 0.03
set hold_margin  0.03
global_route -start_incremental
# Slew and capacitance first: the routed nets detoured round the crowded
# channel mouths break the slow corner's limits, and their drivers need
# resizing or buffers before timing is judged.
repair_design -slew_margin 10 -cap_margin 10
puts [slack_line "after repair_design"]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Reroute of the changed nets
# ----------------------------------------------------------------------------
# Nets of new, resized or moved cells lose their wires and are routed again.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed_nets] nets rerouted"

global_route -end_incremental
set eco_route_arguments [list \
  -output_drc           $build_dir/eco_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1]
detailed_route {*}$eco_route_arguments

# ----------------------------------------------------------------------------
# Antennas of the rerouted nets
# ----------------------------------------------------------------------------
# The rerouted nets lose the route stage's diodes' protection where their
# new wires are longer (signoff-2: 43 nets over the ratio after an ECO
# round without repair), so one repair round follows the reroute.
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$eco_route_arguments
}
check_antennas -report_file $build_dir/eco_antennas.rpt

write_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
puts [slack_line "after repair"]
