# ============================================================================
# scan.tcl : scan flop replacement and clock-gate test enables of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/floorplan.odb
read_constraints

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The flops are swapped here, ahead of the power grid, because scan_replace
# fails on IHP once the grid exists. The chains are stitched after global
# placement.
set block [ord::get_db_block]
set flop_names [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    dict set flop_names [[[$inst findITerm Q] getNet] getName] [$inst getName]
  }
}

scan_replace

# scan_replace gives each new flop a numbered name. The register names of
# synthesis come back, found by the net that each flop drives.
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [dict get $flop_names [[[$inst findITerm Q] getNet] getName]]
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
}

# ----------------------------------------------------------------------------
# Clock-gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Each one is
# moved to scan_en, so that shift clocks every register.
set scan_enable [$block findNet scan_en]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}
puts "scan: $moved clock gates moved to scan_en"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan: $scan_flops scan flops"
if {[llength $plain_flops]} {
  error "scan: [llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

write_db $build_dir/scan.odb
