# ============================================================================
# groute.tcl : global route and channel mouth congestion of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the macros
# ----------------------------------------------------------------------------
# The SRAM abstract has no antenna values, so the antenna check sees neither
# the gates behind a macro input nor the wire into a gate that a macro
# drives. Each such pin gets a diode beside it. Tied inputs are left out,
# since their tie cell sits next to them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_dbu [ord::microns_to_dbu $macro_halo]

proc add_diode {net x y} {
  global block diode_master diode_count
  incr diode_count
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} continue
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - $halo_dbu - $row_dbu}]
      } else {
        set y [expr {[$macro_box yMax] + $halo_dbu}]
      }
      add_diode $net [$pin_box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "groute: $diode_count diodes at macro pins"
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Metal1 holds the rails and cell pins. The reductions leave room on Metal2
# and Metal3 for pin access, which keeps detailed routing short.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Clock net rules
# ----------------------------------------------------------------------------
# The router drops the tree's double-spacing rule one clock net at a time
# where it overflows, with a full set of extra iterations for each (over an
# hour on cts-2 without an end). The rules are taken off all clock nets
# beforehand, and the clock nets route at the default width and spacing.
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "groute: non-default rule taken off $ruled_nets clock nets"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Congestion is allowed so that the database and the map are kept for a
# look at the remaining overflow. The timing-driven route with 50 iterations
# ended with more overflow than 10 plain ones (groute-4: 2,158 after 35
# minutes, groute-5: 787 after 5), so the plain route is used.
set congestion_report $build_dir/groute_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 10 -critical_nets_percentage 0 -verbose -allow_congestion \
  -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
# The placement estimate misses the detours of the routed wires: on the
# mended RTL the clock tree stage ended at -0.356 ns, and the same database
# read -4.343 ns after global route, through single-strength gates that
# drive 0.2 to 0.3 pF of routed wire (groute-frame-13). Without a repair
# here the detailed route kept them, and its final database broke the slew
# limit on 7,163 pins at the slow corner (final-frame-3). Slew and
# capacitance are repaired first, then setup with the flop sizes held and
# without buffer removal (its slew estimate walks the whole timing graph,
# flow/cts.tcl), then hold. Each step ends with a legalisation whose moved
# nets the incremental route takes again.
proc incremental_legalise {} {
  global congestion_report
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

proc repair_line {step} {
  return [format "groute: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), %.3f ns (slow)" \
    $step \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min]]
}

set hold_margin 0.05
estimate_parasitics -global_routing
puts [repair_line "before repair"]

repair_design -slew_margin 10 -cap_margin 10
incremental_legalise
puts [repair_line "after repair_design"]

set flop_masters [get_lib_cells {*/sg13g2_sdf* */sg13g2_df*}]
set_dont_use $flop_masters
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 50
puts "groute: [remove_buffer_chains $block] chained repair buffers removed"
unset_dont_use $flop_masters
set_dont_use $dont_use_cells
incremental_legalise
puts [repair_line "after setup repair"]
write_db $build_dir/groute_setup.odb

# Hold repair on global route parasitics reroutes the new cell's nets over
# the whole grid after each delay cell, about 2 s a cell at this size (44
# cells in 90 s with 2,118 endpoints to mend). The estimate is written as
# SPEF and read back, so that the new nets are costed without a route, and
# the incremental route takes them after legalisation.
set estimate_stem $build_dir/groute_estimate
foreach old [glob -nocomplain $estimate_stem*.spef] {
  file delete $old
}
estimate_parasitics -global_routing -spef_file $estimate_stem.spef
set estimates [glob -nocomplain $estimate_stem*.spef]
foreach corner {slow fast} {
  set spef [lsearch -all -inline $estimates *$corner*]
  if {[llength $spef] != 1 && [llength $estimates] == 1} {
    set spef $estimates
  }
  if {[llength $spef] != 1} {
    error "groute: no estimate for the $corner corner among {$estimates}"
  }
  read_spef -corner $corner [lindex $spef 0]
}
puts [repair_line "on the estimate read back"]

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $congestion_report
estimate_parasitics -global_routing
check_placement
puts [repair_line "after hold repair"]

if {![file exists $congestion_report]} {
  set report [open $congestion_report w]
  puts $report "no congested edge"
  close $report
}

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
# The router keeps each congested edge as a marker with its capacity and
# usage. The overflow is summed over the core and over each channel mouth,
# the 60 um deep placement blockage in front of the channel.
proc congested_edges {} {
  global block
  set edges {}
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return {}
  }
  foreach direction [$category getMarkerCategories] {
    foreach marker [$direction getMarkers] {
      regexp {overflow:(-?\d+)} [$marker getComment] -> overflow
      lappend edges [list [$marker getBBox] $overflow]
    }
  }
  return $edges
}

proc boxes_meet {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Each channel's mouth is the blockage in front of its inner end.
set macro_insts [find_macros $block]
foreach {name wrapper column position orientation} $macro_slots {
  dict set slot_column $name $column
}
set mouths {}
foreach {channel upper_slot lower_slot} $plane_channels {
  set upper [[dict get $macro_insts $upper_slot] getBBox]
  set lower [[dict get $macro_insts $lower_slot] getBBox]
  set edge_x [expr {[dict get $slot_column $upper_slot] eq "west" ? [$upper xMax] : [$upper xMin]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$blockage getMaxDensity] == $mouth_max_density &&
        $centre_y > [$lower yMax] && $centre_y < [$upper yMin] &&
        [$box xMin] <= $edge_x && [$box xMax] >= $edge_x} {
      lappend mouths [list $channel $box $edge_x]
    }
  }
}
if {[llength $mouths] != 4} {
  error "groute: [llength $mouths] channel mouths found, 4 expected"
}

set edges [congested_edges]
set total_overflow 0
foreach edge $edges {
  incr total_overflow [lindex $edge 1]
}

# Nets that cross the inner end of a channel, counted from their guides
foreach mouth $mouths {
  set crossing([lindex $mouth 0]) 0
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  foreach mouth $mouths {
    lassign $mouth channel box edge_x
    foreach guide $guides {
      set guide_box [$guide getBox]
      if {[$guide_box xMin] < $edge_x && [$guide_box xMax] >= $edge_x &&
          [$guide_box yMin] < [$box yMax] && [$guide_box yMax] > [$box yMin]} {
        incr crossing($channel)
        break
      }
    }
  }
}

set route_report $build_dir/groute.rpt
set report [open $route_report w]
puts $report [format "%-8s %10s %10s %8s" region "edges" overflow nets]
puts $report [format "%-8s %10d %10d %8s" core [llength $edges] $total_overflow -]
foreach mouth $mouths {
  lassign $mouth channel box edge_x
  set count 0
  set overflow 0
  foreach edge $edges {
    if {[boxes_meet [lindex $edge 0] $box]} {
      incr count
      incr overflow [lindex $edge 1]
    }
  }
  puts $report [format "%-8s %10d %10d %8d" $channel $count $overflow $crossing($channel)]
}
close $report
puts [exec cat $route_report]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Only counted here. Each repair round reroutes its nets through the
# congested mouths (groute-7: over 10 minutes for the first round), so the
# repair follows detailed routing.
check_antennas -report_file $build_dir/groute_antennas.rpt

# ----------------------------------------------------------------------------
# Timing on global route parasitics
# ----------------------------------------------------------------------------

set timing_report $build_dir/groute_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 >> $timing_report

puts [format "groute: overflow %d, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), %.3f ns (slow)" \
  $total_overflow \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
  [sta::worst_slack -corner slow -min]]

write_guides $build_dir/groute.guide
write_db $build_dir/groute.odb
