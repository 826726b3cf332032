# ============================================================================
# pin_order.tcl : edge pin lists read from the interface document
# ============================================================================

# Returns {south {bits west to east} north {bits west to east}} as written in
# the section "Pin order" of the interface document. The south edge is its
# enumerated list, the north edge the paragraph that names it.
proc edf_pin_order {document} {
  set file [open $document]
  set lines [split [read $file] "\n"]
  close $file

  # Port table, for bus widths and the order of the APB ports
  set widths [dict create]
  set table_rule 0
  set section ""
  set previous ""
  set south_items {}
  set north_text ""
  set item ""
  foreach line $lines {
    if {[regexp {^=+$} $line] && $previous ne "" && ![regexp {^=} $previous]} {
      set section $previous
    }
    if {$section eq "Ports"} {
      if {[regexp {^=+ } $line]} {
        incr table_rule
      } elseif {$table_rule == 2 && [regexp {^(\w+)\s+(in|out)\s+(\d+)\s} $line -> name direction width]} {
        dict set widths $name $width
      }
    }
    if {$section eq "Pin order"} {
      if {[regexp {^#\.\s+(.*)$} $line -> text]} {
        if {$item ne ""} { lappend south_items $item }
        set item $text
      } elseif {$item ne "" && [regexp {^\s+(\S.*)$} $line -> text]} {
        append item " $text"
      } elseif {$item ne ""} {
        lappend south_items $item
        set item ""
      }
      if {[regexp {^The north edge} $line] || ($north_text ne "" && [string trim $line] ne "")} {
        append north_text " [string trim $line]"
      } elseif {$north_text ne ""} {
        set section "done"
      }
    }
    set previous $line
  }
  if {![llength $south_items] || $north_text eq ""} {
    error "pin order: section \"Pin order\" of $document has no south list or north paragraph"
  }

  set south {}
  foreach item $south_items {
    lappend south {*}[edf_expand_pins $item $widths]
  }
  return [dict create south $south north [edf_expand_pins $north_text $widths]]
}

# Expands one written run of pins: ``name``, ``x[0]`` to ``x[7]``,
# "for ``i`` from 0 to 39: ``a[i]``, ``b[i]``" and "the APB ports in the
# order of the port table".
proc edf_expand_pins {text widths} {
  if {[regexp {for ``(\w+)`` from (\d+) to (\d+):(.*)$} $text -> index first last template]} {
    set names [regexp -all -inline {``[^`]+``} $template]
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
      foreach name $names {
        lappend bits [string map [list ``  "" "\[$index\]" "\[$i\]"] $name]
      }
    }
    return $bits
  }

  set bits {}
  set pending_range 0
  regsub {^[^`:]*:} $text "" text
  set pattern {``[^`]+``|\mto\M|APB ports in the order of the port table}
  foreach token [regexp -all -inline $pattern $text] {
    if {$token eq "to"} {
      set pending_range 1
    } elseif {[string match "APB ports*" $token]} {
      dict for {name width} $widths {
        if {![string match apb_* $name]} continue
        if {$width == 1} {
          lappend bits $name
        } else {
          for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
        }
      }
    } elseif {[string match ``* $token]} {
      set name [string trim $token `]
      if {$pending_range} {
        regexp {^(\w+)\[(\d+)\]$} [lindex $bits end] -> bus first
        regexp {^(\w+)\[(\d+)\]$} $name -> bus last
        for {set bit [expr {$first + 1}]} {$bit <= $last} {incr bit} { lappend bits "$bus\[$bit\]" }
        set pending_range 0
      } else {
        lappend bits $name
      }
    }
  }
  return $bits
}
