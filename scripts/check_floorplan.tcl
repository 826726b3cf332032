# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on the placed design
# ============================================================================
set project_root $::env(PROJECT_ROOT)
source $project_root/flow/settings.tcl
source $project_root/flow/pin_order.tcl

set database $::env(BUILD_DIR)/place.odb
if {[info exists ::env(CHECKED_DB)]} {
  set database $::env(CHECKED_DB)
}
read_db $database

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set misses 0

proc verdict {passed text} {
  global misses
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
verdict [expr {$core_utilisation == 0.46}] "starting utilisation setting $core_utilisation"
verdict [expr {$core_aspect == 1.6}] "aspect setting $core_aspect"
verdict [expr {$channel_min >= 150.0 && $plane_back_gap >= 40.0}] \
  "least channel $channel_min um and back gap $plane_back_gap um"

set routing_layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  lappend routing_layers [[$tech findRoutingLayer $level] getName]
}
verdict [expr {$routing_layers eq $signal_layers}] "signal layers of the database $routing_layers"
verdict [expr {[lindex $signal_layers 0] in {Metal1 Metal2} && [lindex $signal_layers 1] eq "Metal5"}] \
  "signal layers within Metal1 to Metal5"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set cell_area  [[odb::dbDoubleProperty_find $block starting_cell_area] getValue]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilisation - $core_utilisation) <= $utilisation_tolerance}] \
  [format "starting utilisation %.2f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilisation}] $cell_area $macro_area]
verdict [expr {abs($core_width / $core_height - $core_aspect) <= 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f, long edge south" \
    $core_width $core_height [expr {$core_width / $core_height}]]

# The outline is fixed at RTL freeze from the frozen netlist. Until then
# the settings give no frozen figures and only the 46% rule above holds it.
set die [$block getDieArea]
if {[llength $frozen_core]} {
  verdict [expr {[list $core_width $core_height] eq $frozen_core}] \
    "core $core_width x $core_height um equals the frozen [join $frozen_core { x }] um"
  verdict [expr {[list [um [$die dx]] [um [$die dy]]] eq $frozen_die}] \
    "die [um [$die dx]] x [um [$die dy]] um equals the frozen [join $frozen_die { x }] um"
} else {
  puts "note  outline not frozen: core $core_width x $core_height um, die [um [$die dx]] x [um [$die dy]] um"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set grid [$tech getManufacturingGrid]
foreach {name wrapper column slot orientation} $macro_slots {
  set inst "NULL"
  foreach candidate $macros {
    if {[string match $wrapper.* [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq "NULL"} {
    verdict 0 "macro $name present under $wrapper"
    continue
  }
  set slot_box($slot,$column) [$inst getBBox]
  set named_inst($name) $inst
  verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed"
  verdict [expr {[$slot_box($slot,$column) xMin] % $grid == 0 && [$slot_box($slot,$column) yMin] % $grid == 0}] \
    "$name on the manufacturing grid"
}

verdict [expr {[llength $macros] == [llength $macro_slots] / 5}] "[llength $macros] macros, each in a slot"
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlap [corners [[lindex $macros $i] getBBox]] [corners [[lindex $macros $j] getBBox]]]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "$overlaps macro overlaps"

# Gaps between the facing edges of each column, from the top down. The
# channel widths are derived by the floorplan from the nets at the mouths.
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
set upper_channel [[odb::dbDoubleProperty_find $block upper_channel_width] getValue]
set lower_channel [[odb::dbDoubleProperty_find $block lower_channel_width] getValue]
verdict [expr {min($upper_channel, $lower_channel) >= $channel_min}] \
  "channel widths $upper_channel and $lower_channel um of at least $channel_min um"
foreach column {west east} {
  foreach {upper lower required text} [list \
      0 1 $upper_channel  "channel" \
      1 2 $plane_back_gap "back gap" \
      2 3 $lower_channel  "channel"] {
    set gap [um [expr {[$slot_box($upper,$column) yMin] - [$slot_box($lower,$column) yMax]}]]
    verdict [expr {$gap >= $required && $gap < $required + $row_height}] \
      [format "%s %s between slots %d and %d: %.2f um" $column $text $upper $lower $gap]
  }
}

# ----------------------------------------------------------------------------
# Halos and channel mouths
# ----------------------------------------------------------------------------
set halo [ord::microns_to_dbu $macro_halo]
set rows_in_halo 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keep_out]} {
      incr rows_in_halo
    }
  }
}
verdict [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside the $macro_halo um macro halos"

set mouths 0
foreach column {west east} {
  foreach {upper lower} {0 1 2 3} {
    set channel_bottom [$slot_box($lower,$column) yMax]
    set channel_top    [$slot_box($upper,$column) yMin]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area yMin] == $channel_bottom && [$area yMax] == $channel_top &&
          [$blockage getMaxDensity] == $mouth_max_density &&
          ([$area xMin] == [$slot_box($upper,$column) xMax] || [$area xMax] == [$slot_box($upper,$column) xMin])} {
        incr mouths
      }
    }
  }
}
verdict [expr {$mouths == 4}] "$mouths of 4 channel mouths held to $mouth_max_density% density"

# The fused pair: slot 0 of its two columns, side by side at the core top,
# both facing the hub, at least pair_gap apart, with no row between them.
foreach {name wrapper column slot orientation} $macro_slots {
  set named_box($name) $slot_box($slot,$column)
}
set core_top [[$block getCoreArea] yMax]
set gap [um [expr {[$named_box(F1) xMin] - [$named_box(F0) xMax]}]]
verdict [expr {[$named_box(F0) yMin] == [$named_box(F1) yMin] &&
               [um [expr {$core_top - [$named_box(F0) yMax]}]] < $row_height &&
               $gap >= $pair_gap && $gap < $pair_gap + 1.0}] \
  [format "F0 and F1 side by side at the core top, %.2f um apart" $gap]
set gap_box [list [$named_box(F0) xMax] [$named_box(F0) yMin] [$named_box(F1) xMin] $core_top]
set gap_rows 0
foreach row [$block getRows] {
  if {[overlap [corners [$row getBBox]] $gap_box]} {
    incr gap_rows
  }
}
verdict [expr {$gap_rows == 0}] "$gap_rows rows between F0 and F1"

# The driver of every fused macro input and each load of every fused macro
# output stands within pair_member_reach of the nearest such pin that it
# serves, so that the pair's request registers, ties and capture flops sit
# at its face. Other loads of a request register, such as the next scan
# flop, are not counted.
set far_members 0
set worst_reach 0.0
set worst_member ""
foreach name {F0 F1} {
  if {![info exists named_inst($name)]} continue
  foreach iterm [$named_inst($name) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
      set box [$cell getBBox]
      set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
      set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
      set reach [um [expr {$dx + $dy}]]
      set key [$cell getName]
      if {![info exists member_reach($key)] || $reach < $member_reach($key)} {
        set member_reach($key) $reach
      }
    }
  }
}
foreach key [array names member_reach] {
  if {$member_reach($key) > $pair_member_reach} {
    incr far_members
  }
  if {$member_reach($key) > $worst_reach} {
    set worst_reach $member_reach($key)
    set worst_member $key
  }
}
verdict [expr {[array size member_reach] > 0 && $far_members == 0}] \
  [format "%d of %d cells at fused macro pins beyond %.0f um of their pin, farthest %s at %.1f um" \
    $far_members [array size member_reach] $pair_member_reach $worst_member $worst_reach]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set pin_order [edf_pin_order $project_root/doc/interface.rst]
foreach edge {south north} {
  set layer [set pin_layer_$edge]
  set edge_y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set previous_x -1
  set misplaced {}
  foreach name [dict get $pin_order $edge] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name (no port)"
      continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$pin_box getTechLayer] getName] ne $layer ||
        ([$pin_box yMin] != $edge_y && [$pin_box yMax] != $edge_y) ||
        [$pin_box xMin] <= $previous_x} {
      lappend misplaced $name
    }
    set previous_x [$pin_box xMin]
  }
  verdict [expr {![llength $misplaced]}] \
    "[llength [dict get $pin_order $edge]] $edge pins on $layer in order [lrange $misplaced 0 4]"
}

# The north pins stand in one pocket beside the fused pair, over neither
# macro nor the gap between them.
set pair_left  [$named_box(F0) xMin]
set pair_right [$named_box(F1) xMax]
set west_pins 0
set east_pins 0
set over_pair {}
foreach name [dict get $pin_order north] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$pin_box xMax] <= $pair_left} {
    incr west_pins
  } elseif {[$pin_box xMin] >= $pair_right} {
    incr east_pins
  } else {
    lappend over_pair $name
  }
}
verdict [expr {![llength $over_pair] && ($west_pins == 0 || $east_pins == 0)}] \
  "north pins beside the fused pair: $west_pins west, $east_pins east, [llength $over_pair] over it [lrange $over_pair 0 4]"

set listed [concat [dict get $pin_order south] [dict get $pin_order north]]
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
verdict [expr {![llength $unlisted]}] "every signal port in the pin order [lrange $unlisted 0 4]"

foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  verdict [expr {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"}] \
    "$net pins on [lsort -unique $layers]"
}

set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The port that drives a net through buffers and clock gates. Each net is
# traced once, because every flop behind a clock gate asks for the same net.
proc port_behind {net} {
  global ports_behind
  if {![info exists ports_behind($net)]} {
    set ports_behind($net) [trace_port $net]
  }
  return $ports_behind($net)
}

proc trace_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
set plain_flops 0
set gates 0
set free_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
    if {[port_behind [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr free_gates
    }
  }
}
verdict [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops"
verdict [expr {$gates > 0 && $free_gates == 0}] "$gates clock gates, $free_gates without scan_en"

# Chains, followed from scan_in through buffers and scan flops to scan_out.
# Before port buffering (global_place.odb) a flop's Q can drive a functional
# output port and the next scan input on one net, so a scan input is taken
# first, and a port ends the chain only where none is reached.
proc chain_next {net} {
  set nets [list $net]
  set port ""
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ($port eq "" || [string match scan_out* [$bterm getName]])} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$port ne ""} {
    return [list port $port]
  }
  return {}
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set clocks {}
  set end ""
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set step [chain_next [$bterm getNet]]
    while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
      incr length
      lappend clocks [port_behind [[[lindex $step 1] findITerm CLK] getNet]]
      set step [chain_next [[[lindex $step 1] findITerm Q] getNet]]
    }
    set end [lindex $step 1]
  }
  set expected [expr {$chain == $scan_chains - 1 ? "pclk" : "clk"}]
  set clocks [lsort -unique $clocks]
  verdict [expr {$length > 0 && $end eq "scan_out\[$chain\]" && $clocks eq $expected}] \
    "chain $chain: $length flops on $clocks, scan_in\[$chain\] to $end"
  incr chained $length
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"

puts "check_floorplan: $misses misses"
if {$misses} {
  exit 1
}
