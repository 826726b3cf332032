# ============================================================================
# floorplan.tcl : outline, macros, blockages and pins of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl
source $project_root/flow/pin_order.tcl

read_physical
read_verilog $build_dir/synth.v
link_design edf
read_constraints

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
remove_buffers

# Every flop of the kit has a reset pin, so each register without a reset
# takes a high tie. Synthesis leaves one tie of each kind, whose loads are
# split into groups of tie_fanout in name order, which keeps the bits of a
# register together.
set block [ord::get_db_block]
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set output [$inst findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  # A macro's pins are sorted by their place along the pin edge, so that
  # each tie serves neighbouring pins. In name order A_BM[60] to A_BM[7]
  # shared a tie, which stood 320 um from every pin it served (place run
  # of the pair on the north edge).
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set inst [$iterm getInst]
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set key [format "%s/%012d" [$inst getName] [[[$iterm getMTerm] getBBox] xMin]]
    }
    lappend loads [list $key $iterm]
  }
  # A macro's pins take a group of their own, so that a tie never spans
  # two macros or a macro and the logic (signoff-2: macro inputs on tie nets
  # from one SRAM to the next broke the slew limit at the fast corner).
  set groups {}
  set group {}
  set group_owner ""
  foreach load [lsort -index 0 $loads] {
    set inst [[lindex $load 1] getInst]
    set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
    if {[llength $group] == $tie_fanout || ([llength $group] && $owner ne $group_owner)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set group_owner $owner
  }
  if {[llength $group]} {
    lappend groups $group
  }
  foreach group [lrange $groups 1 end] {
    incr tie_count
    set tie [odb::dbInst_create $block $master tie_$tie_count]
    set tie_net [odb::dbNet_create $block tie_net_$tie_count]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load $group {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $tie_net
    }
  }
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------
# Every net between a channel's members and the rest of the design leaves
# through the channel's mouth on the horizontal signal layers. A channel is
# made wide enough for its mouth's nets to fill mouth_fill of the tracks
# that global routing leaves on those layers.
set macro_insts [find_macros $block]
set tech [ord::get_db_tech]
set first_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set last_level  [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set mouth_tracks 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" ||
      [$layer getRoutingLevel] < $first_level || [$layer getRoutingLevel] > $last_level} continue
  set adjustment 0.0
  if {[dict exists $route_adjustments [$layer getName]]} {
    set adjustment [dict get $route_adjustments [$layer getName]]
  }
  set mouth_tracks [expr {$mouth_tracks + (1.0 - $adjustment) / $track_pitch_y}]
}

foreach {name wrapper column position orientation} $macro_slots {
  dict set slot_wrapper $name $wrapper
  dict set slot_position $name $position
}

set site_width 0.48
set row_height 3.78
foreach {channel upper lower} $plane_channels {
  foreach slot [list $upper $lower] {
    set macro [dict get $macro_insts $slot]
    set inside([$macro getName]) 1
    foreach member [dict keys [macro_members $block $macro [dict get $slot_wrapper $slot]]] {
      set inside($member) 1
    }
  }

  # Only a net with a pin inside the channel can pass its mouth, so the nets
  # of the inside cells are counted, each once.
  set mouth_nets 0
  foreach name [array names inside] {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [info exists counted($net)]} continue
      set counted($net) 1
      if {[$net getSigType] in {POWER GROUND}} continue
      set in 0
      set out [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[info exists inside([[$iterm getInst] getName])]} {
          set in 1
        } else {
          set out 1
        }
      }
      incr mouth_nets [expr {$in && $out}]
    }
  }
  array unset inside
  array unset counted
  set width [expr {max($channel_min, $mouth_nets / ($mouth_tracks * $mouth_fill))}]
  set channel_width($channel) [expr {$row_height * ceil($width / $row_height - 1e-6)}]
  puts [format "floorplan: channel %s, %d nets at its mouth, %.1f tracks per um, width %.2f um" \
    $channel $mouth_nets $mouth_tracks $channel_width($channel)]
}

# Channels side by side take the width of the busier one, so the slots of
# the three columns stay level.
set upper_channel 0.0
set lower_channel 0.0
foreach {channel upper lower} $plane_channels {
  if {[dict get $slot_position $upper] == 0} {
    set upper_channel [expr {max($upper_channel, $channel_width($channel))}]
  } else {
    set lower_channel [expr {max($lower_channel, $channel_width($channel))}]
  }
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilisation}]
set core_width  [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $core_aspect / $row_height)}]

set sram_master   [[dict get $macro_insts F0] getMaster]
set macro_width   [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height  [ord::dbu_to_microns [$sram_master getHeight]]
set column_height [expr {4 * $macro_height + $upper_channel + $plane_back_gap + $lower_channel}]
# The fused pair stands between the plane columns at the top of the hub,
# with a pocket of hub_gap on either side.
set pair_width [expr {2 * $macro_width + $pair_gap}]
set hub_gap [expr {($core_width - 2 * $macro_width - $pair_width) / 2}]
if {$hub_gap < $hub_gap_min || $core_height - $column_height < $south_band_min} {
  error "floorplan: $core_width x $core_height um leaves $hub_gap um beside the fused pair\
    and a south band of [expr {$core_height - $column_height}] um"
}

set die_width  [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
                [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# The starting figures are kept with the database for the floorplan check.
odb::dbDoubleProperty_create $block starting_cell_area  $cell_area
odb::dbDoubleProperty_create $block starting_macro_area $macro_area
odb::dbDoubleProperty_create $block upper_channel_width $upper_channel
odb::dbDoubleProperty_create $block lower_channel_width $lower_channel

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# Metal1 to Metal5 get one pitch per direction that fits the cell pins, which
# the kit's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Columns hang from the core top. Slots 0 and 2 face down (R0) and slots 1
# and 3 face up (MX), so each plane pair faces across its channel. The fused
# pair takes slot 0 of its two columns, centred on the core, F1 at least
# pair_gap east of F0. With both pin edges facing the hub, no logic stands
# north of either fused macro, so no net has to cross one (route-frame-2:
# the vertical demand across F1 in the centre column left 884 violations).
proc snap {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

set core_box    [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_width  [ord::dbu_to_microns [$core_box dx]]
set core_height [ord::dbu_to_microns [$core_box dy]]
set pair_left [expr {$core_left + [snap [expr {($core_width - $pair_width) / 2}] $site_width]}]
set pair_step [expr {$site_width * ceil(($macro_width + $pair_gap) / $site_width - 1e-6)}]
set column_x [dict create \
  west      $core_left \
  pair_west $pair_left \
  pair_east [expr {$pair_left + $pair_step}] \
  east      [expr {$core_left + [snap [expr {$core_width - $macro_width}] $site_width]}]]
set slot_y {}
set upper_edge [expr {$core_bottom + $core_height}]
foreach gap [list 0 $upper_channel $plane_back_gap $lower_channel] {
  set y [expr {$core_bottom + [snap [expr {$upper_edge - $gap - $macro_height - $core_bottom}] $row_height]}]
  lappend slot_y $y
  set upper_edge $y
}

foreach {name wrapper column position orientation} $macro_slots {
  set inst [dict get $macro_insts $name]
  place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] [lindex $slot_y $position]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows, halos and channel mouths
# ----------------------------------------------------------------------------
# The kit has no well-tap cell, so the rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each plane channel opens into the hub beside its column. All of
# its nets pass the mouth, so placement there is held to a low density.
foreach {name wrapper column position orientation} $macro_slots {
  set slot_box($column,$position) [[dict get $macro_insts $name] getBBox]
}
foreach column {west east} {
  foreach {upper lower} {0 1 2 3} {
    set channel_top    [ord::dbu_to_microns [$slot_box($column,$upper) yMin]]
    set channel_bottom [ord::dbu_to_microns [$slot_box($column,$lower) yMax]]
    if {$column eq "west"} {
      set mouth_left [ord::dbu_to_microns [$slot_box($column,$upper) xMax]]
    } else {
      set mouth_left [expr {[ord::dbu_to_microns [$slot_box($column,$upper) xMin]] - $mouth_depth}]
    }
    create_blockage -region [list $mouth_left $channel_bottom \
      [expr {$mouth_left + $mouth_depth}] $channel_top] -max_density $mouth_max_density
  }
}

# The gap between F0 and F1 is open only to the south, so a cell placed
# there would reach the hub only through the gap's mouth, and no TopMetal1
# strap need fall on the gap to feed its rails (pdngen: PDN-0179 for VDD on
# Metal1 between the macros). Its row pieces are removed.
foreach {name wrapper column position orientation} $macro_slots {
  if {$column in {pair_west pair_east}} {
    set pair_box($column) [[dict get $macro_insts $name] getBBox]
  }
}
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$pair_box(pair_west) xMax] && [$box xMax] <= [$pair_box(pair_east) xMin] &&
      [$box yMax] > [$pair_box(pair_west) yMin]} {
    odb::dbRow_destroy $row
    incr gap_rows
  }
}
puts "floorplan: $gap_rows row pieces removed between F0 and F1"

# The back gap between slots 1 and 2 faces no macro pin, and the macros block
# Metal1 to Metal4, so a cell placed there reaches its channel only over a
# whole macro height (groute-1: most of the overflow). The gap is kept free of
# cells over the width of the column and left to routing.
foreach column {west east} {
  set gap_top    [ord::dbu_to_microns [$slot_box($column,1) yMin]]
  set gap_bottom [ord::dbu_to_microns [$slot_box($column,2) yMax]]
  set gap_left   [ord::dbu_to_microns [$slot_box($column,1) xMin]]
  set gap_right  [ord::dbu_to_microns [$slot_box($column,1) xMax]]
  create_blockage -region [list $gap_left $gap_bottom $gap_right $gap_top]
}

# Only the macro interface registers belong in a channel, in a band along
# each pin edge, and the middle of the channel is kept for the buses to its
# mouth. Left open, it took u_detail logic whose nets reached the south band
# over whole macro heights (groute-3: 4,028 of 5,524 overflow on edges over
# the P1 and P3 macros).
foreach column {west east} {
  foreach {upper lower} {0 1 2 3} {
    set band_top    [expr {[ord::dbu_to_microns [$slot_box($column,$upper) yMin]] - $channel_band}]
    set band_bottom [expr {[ord::dbu_to_microns [$slot_box($column,$lower) yMax]] + $channel_band}]
    set band_left   [ord::dbu_to_microns [$slot_box($column,$upper) xMin]]
    set band_right  [ord::dbu_to_microns [$slot_box($column,$upper) xMax]]
    create_blockage -region [list $band_left $band_bottom $band_right $band_top]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_order [edf_pin_order $project_root/doc/interface.rst]
set pin_size  [list $pin_width $pin_length]

# South: the stream pins in the controller's order, centred on the die
set south_pins [dict get $pin_order south]
set south_span [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set x [snap [expr {($die_width - $south_span) / 2}] $track_pitch_x]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $pin_layer_south -location [list $x [expr {$pin_length / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $south_pin_pitch}]
}

# North: all in the pocket west of the fused pair, clear of its corner and
# of the plane column, so that no north pin stands over a macro or the
# pair's gap, and pclk, prst_n and the APB pins stay on one side, beside the
# APB registers. The pitch is the widest track multiple up to
# north_pin_pitch that fits the pocket.
set north_gap   [list [expr {$core_left + $macro_width}] [ord::dbu_to_microns [$pair_box(pair_west) xMin]]]
set north_pins  [dict get $pin_order north]
set gap_width   [expr {[lindex $north_gap 1] - [lindex $north_gap 0] - 2 * $north_pin_clearance}]
set north_pitch [expr {min($north_pin_pitch, [snap [expr {$gap_width / [llength $north_pins]}] $track_pitch_x])}]
if {$north_pitch < 2 * $track_pitch_x} {
  error "floorplan: [llength $north_pins] north pins do not fit a gap of $gap_width um"
}
set span [expr {([llength $north_pins] - 1) * $north_pitch}]
set x [snap [expr {([lindex $north_gap 0] + [lindex $north_gap 1] - $span) / 2}] $track_pitch_x]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer $pin_layer_north -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place in the pin order: $unplaced"
}

write_db $build_dir/floorplan.odb
