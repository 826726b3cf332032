# ============================================================================
# pdn.tcl : power grid of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Plane channels
# ----------------------------------------------------------------------------
# The channels between the plane macros carry their buses on Metal5, so the
# core straps stay out of them. Metal5 obstructions steer the grid around the
# channels and are removed once it is built.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set channel_obstructions {}
foreach {name column slot orientation} $macro_slots {
  if {$column eq "centre" || $orientation ne "R0"} continue
  set box [[$block findInst $name.u_macro] getBBox]
  lappend channel_obstructions [odb::dbObstruction_create $block $metal5 \
    [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu $plane_channel]}] \
    [$box xMax] [$box yMin]]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1 meet the TopMetal1 straps directly, which also feeds the
# rows inside the channels. The Metal5 straps tie the TopMetal1 straps
# together across the hub and the south band. They run in the middle of a
# row, 14 rows apart, because a strap laid over a rail of the other net
# blocks every via of that rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4 over the whole macro. Metal5
# straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE \
  -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Cells are not placed yet, so only the grid itself is checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/pdn.odb
