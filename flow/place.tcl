# ============================================================================
# place.tcl : placement, electrical repair and placed timing of edf
# ============================================================================
source $::env(PROJECT_ROOT)/flow/load.tcl

read_physical
read_db $build_dir/pdn.odb
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare room in the selector
# ----------------------------------------------------------------------------
# The late change to the magnitude compare lands in the selector, so its
# cells are padded until the padding adds up to the spare cells' width.
set selector_cells [get_cells $selector_pattern]
if {![llength $selector_cells]} {
  error "place: no cell matches $selector_pattern"
}
set selector_width 0
foreach cell $selector_cells {
  incr selector_width [[[ord::get_db] findMaster [get_property $cell ref_name]] getWidth]
}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set mean_sites [expr {double($selector_width) / [llength $selector_cells] / $site_dbu}]
set padding [expr {max($selector_padding,
  int(ceil($selector_spare_cells * $mean_sites / [llength $selector_cells])))}]
set_placement_padding -instances $selector_cells -right $padding
puts [format "place: %d selector cells padded by %d sites for %d spare cells" \
  [llength $selector_cells] $padding $selector_spare_cells]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chain limit applies to each clock. The pclk flops are fewer than one
# chain holds, so clk gets chains 0 to 6 and pclk chain 7, each on the port
# of its number.
set_dft_config -max_chains [expr {$scan_chains - 1}] -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan

# The ties that held scan_out low in the RTL are left without a load.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match *tielo [[$inst getMaster] getName]] ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  error "place: more than $scan_chains scan chains"
}

# A chain that ends on a synchroniser's first stage gives that stage a second
# load in capture mode, the scan_out port. Such a flop changes places with
# the flop ahead of it in its chain.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "Q"} {
        error "place: [$net getName] is driven by [$inst getName], not by a scan flop's Q"
      }
      return $inst
    }
  }
  error "place: [$net getName] has no driver"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set last [scan_driver $out_net]
  if {![string match *_sync.stage1* [$last getName]]} continue
  set inner_net [[$last findITerm SCD] getNet]
  set previous [scan_driver $inner_net]
  set outer_net [[$previous findITerm SCD] getNet]
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $outer_net
  [$previous findITerm SCD] disconnect
  [$previous findITerm SCD] connect $out_net
  $port disconnect
  $port connect $inner_net
  puts "place: chain $chain ends on [$previous getName] in place of [$last getName]"
}

# Scan insertion moves each scan_out port to a net of its own and leaves the
# port's old name on the tie net that synthesis gave it. write_verilog would
# then join that tie to the port, so such a net is renamed.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "place: net [$net getName] renamed, its port is on [[$port getNet] getName]"
    $net rename "[$net getName]_tie"
  }
}

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set unconstrained_report $build_dir/place_unconstrained.rpt
check_setup -unconstrained_endpoints -no_clock > $unconstrained_report
if {[file size $unconstrained_report]} {
  error "place: unconstrained endpoints or unclocked registers, see $unconstrained_report"
}

set timing_report $build_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_wns -digits 3 >> $timing_report

puts [format "place: WNS %.3f ns, TNS %.3f ns, cell area %.0f um2, %d instances" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [expr {[rsz::design_area] * 1e12}] [llength [$block getInsts]]]

write_db $build_dir/place.odb
