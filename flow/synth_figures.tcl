# ============================================================================
# synth_figures.tcl : cell count and area of the netlist
# ============================================================================
package require json

set file [open [lindex $argv 0]]
set stat [json::json2dict [read $file]]
close $file

set design [dict get $stat design]
set logic_cells 0
set logic_area  0.0
set macro_area  0.0
dict for {cell count} [dict get $design num_cells_by_type] {
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} continue
  if {[string match RM_IHPSG13_* $cell]} continue
  incr logic_cells $count
}
puts "cells (without buffers and ties) $logic_cells"
puts "cells (all)                      [dict get $design num_cells]"
puts "area (all cells and macros)      [dict get $design area] um2"
