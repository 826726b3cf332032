# ============================================================================
# eco_finish.tcl : last hold misses and antennas on the routed database of edf
# ============================================================================
# Second ECO session. It reads the repair round's database with the
# parasitics extracted from it after its reroute, so that what it judges is
# the routed state and not the repair's estimate (eco-3 ended at -0.047 ns
# of hold on four macro write data inputs that its repair had passed).
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/eco_repair.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $project_root/flow/eco_lib.tcl
source $project_root/flow/antenna.tcl

read_corner_spefs $build_dir/eco_repair.spef
puts [slack_line "repaired and rerouted"]

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The rerouted nets are judged again on the extracted parasitics
# (signoff-5: 134 slew misses at the slow corner and two macro outputs over
# their 64 fF after one round).
set before [eco_snapshot]
eco_start_incremental
# Clock pins over the clock slew limit
# Sign-off holds register clock pins to 150 ps of slew at the typical
# corner, which the flow does not load. One pin was over it
# (u_pass.extract_select[0][7], 171 ps in signoff-frame-5); at the slow
# corner it read 299 ps, and every other register or macro clock pin under
# 180 ps (route-frame-3). Its tree buffer drives five buffers over 450 um.
# A tree buffer that drives a clock pin over clock_slew_select at the slow
# corner takes the next larger buffer.
set clock_slew_select 0.25
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsized [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_select} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set size [lsearch -exact $clock_buffer_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1 || [dict exists $clock_upsized [$driver getName]]} {
      puts [format "eco: clock pin %s at %.3f ns, driver %s left as it is" [get_full_name $pin] \
        $slew [$driver getName]]
      continue
    }
    set larger [lindex $clock_buffer_sizes [expr {$size + 1}]]
    dict set clock_upsized [$driver getName] $larger
    $driver swapMaster [[ord::get_db] findMaster $larger]
    puts [format "eco: clock pin %s at %.3f ns, driver %s now %s (%.3f ns)" [get_full_name $pin] \
      $slew [$driver getName] $larger [get_property $pin slew_max]]
  }
}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  if {[get_property $pin slew_max] > $clock_slew_select} {
    puts [format "eco: clock pin %s left at %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
puts "eco: [dict size $clock_upsized] clock tree buffers upsized"

repair_design -slew_margin 10 -cap_margin 10
puts [slack_line "after repair_design"]
# Setup once more on the parasitics extracted after the first reroute,
# ahead of the delay cells, which keep setup met at their pins.
eco_repair_setup "finish" 50

# ----------------------------------------------------------------------------
# Delay cells at the hold endpoints
# ----------------------------------------------------------------------------
# Each data pin whose hold slack is under hold_select at either corner gets
# a delay cell in front of it (insert_buffer -load_pins), the smallest of
# delay_cells that reaches hold_target without breaking setup at that pin.
# The cell stands at the pin; at a macro pin, in the row outside the halo.
# Sign-off read 18 ps less hold than the flow on the pins that eco-3 left.
set hold_select      0.01
set hold_target      0.03
set hold_pin_ceiling 300
set delay_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set hold_pins {}
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_select \
                      -group_path_count $hold_pin_ceiling -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    # Output ports and recovery or removal checks are reported, not mended.
    if {[$path_end check_role] ne "hold" || ![llength [get_pins -quiet $name]]} {
      puts [format "eco: %s (%s) left at %.3f ns" $name [$path_end check_role] [sta::time_sta_ui [$path_end slack]]]
      continue
    }
    lappend hold_pins $name
  }
}
set hold_pins [lsort -unique $hold_pins]
puts "eco: [llength $hold_pins] data pins under $hold_select ns of hold slack"
if {[llength $hold_pins] >= $hold_pin_ceiling} {
  puts "eco: the search stopped at $hold_pin_ceiling endpoints a path group; more may be left"
}

set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_dbu [ord::microns_to_dbu $macro_halo]

proc pin_slacks {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

set delay_count 0
set removed_delays 0
foreach name $hold_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst  [$iterm getInst]
  lassign [pin_slacks $name] hold_before setup_before
  if {$hold_before >= $hold_select} continue
  if {[[$inst getMaster] isBlock]} {
    set pin_box   [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [$pin_box xMin]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $halo_dbu - $row_dbu}]
    } else {
      set y [expr {[$macro_box yMax] + $halo_dbu}]
    }
  } else {
    lassign [$inst getLocation] x y
  }
  incr delay_count
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name] \
    -buffer_name hold_delay_$delay_count -net_name hold_delay_net_$delay_count \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer appends a number to the names it is given, so the cell is
  # found as the new driver of the pin.
  set delay ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set delay [$driver getInst]
    }
  }
  if {$delay eq "" || ![string match hold_delay_* [$delay getName]]} {
    error "eco: no delay cell in front of $name"
  }
  # The smallest cell that meets the target; a larger one is kept only while
  # setup at the pin stays met.
  set chosen [lindex $delay_cells 0]
  foreach cell $delay_cells {
    $delay swapMaster [[ord::get_db] findMaster $cell]
    lassign [pin_slacks $name] hold setup
    if {$setup < 0 && $cell ne [lindex $delay_cells 0]} break
    set chosen $cell
    if {$hold >= $hold_target} break
  }
  $delay swapMaster [[ord::get_db] findMaster $chosen]
  lassign [pin_slacks $name] hold setup
  # A delay cell's sharp edge can raise the flop's hold time by more than the
  # cell delays: a cell that leaves less slack than before is taken out.
  if {$hold <= $hold_before} {
    remove_buffers [$delay getName]
    incr removed_delays
    set chosen removed
    lassign [pin_slacks $name] hold setup
  }
  puts [format "eco: %-48s %-22s hold %.3f -> %.3f ns, setup %.3f -> %.3f ns" \
    $name $chosen $hold_before $hold $setup_before $setup]
}
puts "eco: [expr {$delay_count - $removed_delays}] delay cells inserted, $removed_delays taken out again"

set finish_route_arguments [list \
  -output_drc           $build_dir/eco_finish_drc.rpt \
  -droute_end_iter      $eco_route_iterations \
  -verbose              1]
eco_legalise $before
eco_reroute $before $finish_route_arguments

# ----------------------------------------------------------------------------
# Antennas of the rerouted nets
# ----------------------------------------------------------------------------
# Rerouted nets lose the route stage's diodes' protection where their new
# wires are longer (signoff-2: 43 nets over the ratio after a round without
# repair; signoff-5: 12 left after one repair), so repair and reroute repeat
# up to ECO_ANTENNA_ROUNDS times (flow/eco_lib.tcl).
set antenna_rounds [repair_antenna_rounds $eco_antenna_rounds $finish_route_arguments $build_dir/eco_antennas.rpt]
puts "eco: $antenna_rounds antenna repair rounds"

write_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------
eco_extract $build_dir/eco_after.spef
puts [slack_line "after the ECO"]
set electrical_report $build_dir/eco_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_report
puts "eco: electrical violators in $electrical_report"
