# ============================================================================
# cts.tcl : clock tree, early macro clocks and timing repair of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/place.odb
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would balance the macros against the registers. Their
# clock pins are taken off clk here and hung on the finished tree ahead of
# their read capture flops.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaf clusters of 8 keep the kit's fanout limit of 8 at the sinks. The
# clock gates are sinks of clk and keep their own subtrees.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     100 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------
# The latest rising clock edge at a pin at the slow corner. Only the clock's
# own tags at that corner count, since the worst arrival over all tags is
# not the latency. The timer searches arrivals only on demand, so a slack
# query comes first after every edit.
proc latest_arrival {pin} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      lappend latest [$path arrival]
    }
  }
  $paths finish
  if {![llength $latest]} {
    error "cts: no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$latest]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The top levels of the tree can come out with 16 loads on a net. Such a
# net is split by copies of its driver, each taking up to 8 loads that lie
# next to each other, and the split is repeated on the driver's input net.
set split_count 0
proc split_clock_nets {limit} {
  global block split_count
  set pending [$block getNets]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $x $y $iterm]
        }
      }
      if {[llength $loads] <= $limit} continue

      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads  [lsort -integer -index $axis $loads]
      set groups [expr {([llength $loads] + $limit - 1) / $limit}]
      set size   [expr {([llength $loads] + $groups - 1) / $groups}]

      set buffer [$driver getInst]
      set input  [$buffer findITerm A]
      if {$input eq "NULL"} {
        error "cts: clock net [$net getName] has [llength $loads] loads behind [$buffer getName]"
      }
      for {set first $size} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        incr split_count
        set copy [odb::dbInst_create $block [$buffer getMaster] clock_split_$split_count]
        set copy_net [odb::dbNet_create $block clock_split_net_$split_count]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load x y iterm
          $iterm disconnect
          $iterm connect $copy_net
          incr sum_x $x
          incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
      }
      lappend next [$input getNet]
    }
    set pending $next
  }
}

split_clock_nets 8
puts "cts: $split_count clock buffers added for the fanout limit"

# The tree builder places clock buffers and clock gates at their tree
# positions, some of them over a macro, and legalisation then puts each on
# the nearer macro edge, which may be the far side from its loads: the gate
# _233466_ went from (1296, 740) um to (1373, 903) um over u_mem_fused1 and
# was legalised to its lower edge, 217 um and a macro away from its
# subtree's root above it (eco-4: 1.207 ns on that routed net, setup
# -1.091 ns). Each clock cell over a macro and its halo therefore moves to
# the macro edge on the side of its loads' mean, before legalisation.
proc clock_cells_off_macros {} {
  global block macro_halo
  set halo [ord::microns_to_dbu $macro_halo]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      set sum 0
      set count 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found load_x load_y
        incr sum $load_y
        incr count
      }
      if {!$count} break
      if {$sum / $count > ($y0 + $y1) / 2} {
        $inst setLocation $x $y1
      } else {
        $inst setLocation $x [expr {$y0 - $row}]
      }
      incr moved
      break
    }
  }
  return $moved
}
puts "cts: [clock_cells_off_macros] clock cells moved off macros to their loads' side"

# The tree builder hangs some sinks on upper tree nets whose drivers stand
# far away, across macros (cts-5: read_capture[45] of u_mem_plane2_a on a
# net driven from 1.08 mm away, 0.564 ns of clock slew at the slow corner
# before routing). Each register or clock gate farther than sink_reach
# from its net's driver gets a buffer beside it, shared by up to 8 such
# sinks within sink_group of each other, so that the long wire ends at a
# buffer input and the clock pin sees that buffer's edge.
set sink_reach 150.0
set sink_group 60.0
set far_sink_count 0
proc buffer_far_sinks {} {
  global block sink_reach sink_group far_sink_count
  set reach [ord::microns_to_dbu $sink_reach]
  set group_reach [ord::microns_to_dbu $sink_group]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] ||
          [string match clkload* [$inst getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      incr far_sink_count
      set buffer [odb::dbInst_create $block $master clock_far_$far_sink_count]
      set buffer_net [odb::dbNet_create $block clock_far_net_$far_sink_count]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $buffer_net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
}
buffer_far_sinks
puts "cts: $far_sink_count clock buffers added beside far sinks"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------
# Each macro clock pin gets a pin buffer beside it, fed by a tap buffer from
# the tree net. The tap buffer is placed and sized so that the pin leads the mean arrival at the macro's read
# capture flops by macro_clock_lead at the slow corner. The candidate nets
# are the ancestors of the nearest capture flop and their nearby children,
# which keeps most of the path common with the capture flops. The closest
# estimates are connected and timed in turn, and the best one is kept.
set macro_clock_lead     0.50
set macro_lead_tolerance 0.05
set macro_buffer_gap     6.0
set macro_tap_reach      300.0
set macro_trials         3
set estimated_delay      0.35
set macro_buffer_sizes   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Repair can put buffers between a data pin and its capture flop (the fused
# macros' capture flops may stand far from the macro), so the search passes
# through buffers.
proc capture_clock_pins {macro} {
  set clock_pins {}
  foreach data_pin [get_pins [$macro getName]/A_DOUT*] {
    set nets [list [get_nets -of_objects $data_pin]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[llength [buffer_input $cell]]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          continue
        }
        foreach pin [get_pins -of_objects $cell] {
          if {[string match */CLK [get_full_name $pin]]} {
            lappend clock_pins $pin
          }
        }
      }
    }
  }
  return $clock_pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latest_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc buffer_input {cell} {
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# {net arrival} for the nets from the leaf net of pin up to the clock port,
# and for the children of each of them whose driver lies within reach
proc tap_candidates {pin x y reach} {
  global macro_buffer_names
  set candidates {}
  while {1} {
    set net [get_nets -of_objects $pin]
    lappend candidates [list $net [latest_arrival $pin]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {$load eq $pin} continue
      set cell [get_cells -of_objects $load]
      if {![llength [buffer_input $cell]] || [get_full_name $cell] in $macro_buffer_names} continue
      lassign [[sta::sta_to_db_inst $cell] getLocation] cell_x cell_y
      if {abs($cell_x - $x) + abs($cell_y - $y) > $reach} continue
      set child [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set child_load [lindex [get_pins -of_objects $child -filter "direction == input"] 0]
      if {$child_load eq ""} continue
      lappend candidates [list $child [latest_arrival $child_load]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set pin [buffer_input [get_cells -of_objects $driver]]
    if {![llength $pin]} break
  }
  return $candidates
}

# Moves the macro buffer to net with the given size and returns the lead
proc try_tap {name buffer net size} {
  global capture_arrival
  set input [$buffer findITerm A]
  set previous [$input getNet]
  $input disconnect
  $buffer swapMaster [[ord::get_db] findMaster $size]
  $input connect [sta::sta_to_db_net $net]
  # The buffer stands at the tapped net's driver, so that the tree net gains
  # no long stub (signoff-1: 604 ps clock slew at capture flops whose leaf
  # nets reached a buffer at the macro pin) and the long wire is the
  # buffer's own, to the pin buffer.
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    if {$found} {
      $buffer setLocation $driver_x $driver_y
    }
  }
  foreach changed [list $previous [sta::sta_to_db_net $net] [[$buffer findITerm X] getNet]] {
    if {$changed ne "NULL"} {
      est::estimate_parasitic_net [get_nets [$changed getName]]
    }
  }
  sta::worst_slack_cmd max
  return [expr {$capture_arrival($name) - [latest_arrival [get_pins $name/A_CLK]]}]
}

proc choose_tap {name} {
  global capture_arrival macro_clock_lead estimated_delay macro_trials macro_buffer_sizes
  global macro_buffers nearest_pin pin_location reach
  set buffer $macro_buffers($name)
  set target [expr {$capture_arrival($name) - $macro_clock_lead - $estimated_delay}]
  set ranked {}
  lassign $pin_location($name) x y
  foreach candidate [tap_candidates $nearest_pin($name) $x $y $reach] {
    lassign $candidate net arrival
    lappend ranked [list [expr {abs($arrival - $target)}] $net]
  }
  set trials {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_trials - 1}]] {
    set net [lindex $candidate 1]
    foreach size $macro_buffer_sizes {
      set lead [try_tap $name $buffer $net $size]
      lappend trials [list [expr {abs($lead - $macro_clock_lead)}] $net $size]
    }
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] error net size
  try_tap $name $buffer $net $size
}

sta::worst_slack_cmd max
set reach [ord::microns_to_dbu $macro_tap_reach]
set macro_buffer_names {}
foreach macro $macros {
  set name [$macro getName]
  set clock_pins [capture_clock_pins $macro]
  if {![llength $clock_pins]} {
    error "cts: no read capture flop found behind $name"
  }
  set capture_pins($name) $clock_pins
  set capture_arrival($name) [mean_arrival $clock_pins]

  set clock_iterm [$macro findITerm A_CLK]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set nearest {}
  foreach pin $clock_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $pin]
  }
  set nearest_pin($name) [lindex [lsort -integer -index 0 $nearest] 0 1]
  set pin_location($name) [list $pin_x $pin_y]

  # The buffer stands in front of the pin edge, in the channel or the hub.
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu $macro_buffer_gap]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set buffer_y [expr {[$box yMin] - $gap}]
  } else {
    set buffer_y [expr {[$box yMax] + $gap}]
  }
  # Two buffers: the tap buffer, which try_tap moves to the tapped net's
  # driver, and a pin buffer beside the macro pin, so that the long wire
  # between them ends at a buffer input and not at the macro's clock pin
  # (signoff-5: 0.559 ns at typical at u_mem_plane2_b A_CLK, driven over
  # about 1 mm by the tap buffer alone).
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_clock_pin_buffer]
  set pin_net [odb::dbNet_create $block ${name}_clock]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm X] connect $pin_net
  $clock_iterm connect $pin_net
  $pin_buffer setLocation $pin_x $buffer_y
  $pin_buffer setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_clock_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_clock_tap]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  [$pin_buffer findITerm A] connect $buffer_net
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set macro_buffers($name) $buffer
  lappend macro_buffer_names [$buffer getName] [$pin_buffer getName]
}
foreach macro $macros {
  choose_tap [$macro getName]
}
split_clock_nets 8
detailed_placement
estimate_parasitics -placement

# Legalisation and the splits move the arrivals a little, so a macro that
# lost its lead is searched once more.
sta::worst_slack_cmd max
foreach macro $macros {
  set name [$macro getName]
  set capture_arrival($name) [mean_arrival $capture_pins($name)]
  set lead [expr {$capture_arrival($name) - [latest_arrival [get_pins $name/A_CLK]]}]
  if {abs($lead - $macro_clock_lead) > $macro_lead_tolerance} {
    choose_tap $name
  }
}
# A new tap can take a net over the fanout limit again.
split_clock_nets 8
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean register arrival, so the SDC is read
# again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
set tree_report $build_dir/cts_tree.rpt
set report [open $tree_report w]
report_cts -out_file $build_dir/cts_buffers.rpt
sta::worst_slack_cmd max

# Port registers
# The port budgets count from the mean register arrival, and a register on
# a port path may stand at most port_skew_limit from it (0.480 ns on
# final-5). The tree keeps port_skew_margin of that for routing.
set functional_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in {clk pclk rst_n prst_n scan_en test_mode} ||
        [string match scan_in* [get_full_name $port]] ? [continue] : $port}
}]
set functional_outputs [lmap port [all_outputs] {
  expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}
}]
set port_registers [dict create]
foreach path [find_timing_paths -from $functional_inputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $functional_outputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 256 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}

set port_skew_worst 0.0
foreach clock {clk pclk} {
  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      set arrival [latest_arrival $pin]
      lappend arrivals $arrival
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend port_arrivals $arrival
      }
    }
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-5s registers %6d  latency min %.3f mean %.3f max %.3f  skew %.3f ns (slow, late)" \
    $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  set port_low  [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}]
  set port_high [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]
  set port_skew_worst [expr {max($port_skew_worst, -$port_low, $port_high)}]
  puts $report [format "%-5s port registers %4d  from the mean %+.3f to %+.3f ns, limit %.3f, margin %.3f ns" \
    $clock [llength $port_arrivals] $port_low $port_high $port_skew_limit \
    [expr {$port_skew_limit - max(-$port_low, $port_high)}]]
}

foreach macro $macros {
  set name [$macro getName]
  set macro_arrival [latest_arrival [get_pins $name/A_CLK]]
  set capture [mean_arrival $capture_pins($name)]
  puts $report [format "%-16s A_CLK %.3f  capture mean %.3f  lead %.3f ns  %s" \
    [string map {.u_macro {}} $name] $macro_arrival $capture \
    [expr {$capture - $macro_arrival}] [[$macro_buffers($name) getMaster] getName]]
}
set gates 0
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
puts $report [format "clock gates %d, clock buffers added for fanout %d and beside far sinks %d, largest clock fanout %d" \
  $gates $split_count $far_sink_count $widest]
close $report
puts [exec cat $tree_report]
if {$port_skew_worst > $port_skew_limit - $port_skew_margin} {
  puts [format "cts: WARNING a port register stands %.3f ns from the mean arrival, within %.3f ns of the limit" \
    $port_skew_worst $port_skew_margin]
}
if {$widest > 8} {
  error "cts: a clock net drives $widest loads"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so each pass repairs the worst corner of its
# check. The macro data inputs need hold buffers at the slow corner too.
set hold_margin  0.05

puts [format "cts: before repair, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
  [sta::worst_slack -corner slow -min]]

# Setup repair
# Two rounds with the flop sizes held and chained repair buffers removed,
# as at placement. On the built tree of cts-frame-9 the repair made no
# progress in 40 minutes while scan_en's crossing into pclk stood at
# -3.548 ns (setup-trial-e). With that path left out of the flow's
# constraints one round took 261 s, from -0.955 to -0.537 ns after
# legalisation (repair-cts-1).
# Buffer removal is left out at this stage. Its slew estimate walks the
# whole timing graph for each candidate, and on the tree of cts-frame-15
# the first pass had printed no progress after 37 minutes.
set flop_masters [get_lib_cells {*/sg13g2_sdf* */sg13g2_df*}]
set_dont_use $flop_masters
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 50
puts "cts: [remove_buffer_chains $block] chained repair buffers removed"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 50
puts "cts: [remove_buffer_chains $block] chained repair buffers removed"
unset_dont_use $flop_masters
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------
set timing_report $build_dir/cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 >> $timing_report

puts [format "cts: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), %.3f ns (slow), cell area %.0f um2" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
  [sta::worst_slack -corner slow -min] \
  [expr {[rsz::design_area] * 1e12}]]

write_db $build_dir/cts.odb
