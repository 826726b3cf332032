# ============================================================================
# antenna.tcl : antenna repair rounds of the route and ECO stages of edf
# ============================================================================

# Antenna repair and reroute, repeated while check_antennas finds a net over
# the ratio, at most rounds times. Returns the number of rounds run.
proc repair_antenna_rounds {rounds route_arguments report} {
  set round 0
  while {[check_antennas] && $round < $rounds} {
    incr round
    repair_antennas
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $report
  return $round
}
