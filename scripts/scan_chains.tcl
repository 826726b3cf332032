# ============================================================================
# scan_chains.tcl : structural trace of the scan chains of a netlist
# ============================================================================
set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $project_root/flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
# The LEF masters are enough here, so the missing Liberty is not reported.
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design edf
set block [ord::get_db_block]

set faults {}
set buffer_masters   {^sg13g2_(buf|dlygate4sd[0-9])_}
set inverter_masters {^sg13g2_inv_}
set gate_masters     {^sg13g2_s?lgcp_}
set flop_masters     {^sg13g2_s?df}
set scan_masters     {^sg13g2_sdf}

# Drivers of a net, as pairs of kind and object
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
# An odd count of inverters gives the port name with a leading "~".
proc clock_source {net} {
  global clock_of buffer_masters inverter_masters gate_masters
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set found [drivers $net]
  set source "undriven"
  if {[llength $found] > 1} {
    set source "several drivers"
  } elseif {[llength $found] == 1} {
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      set source [$object getName]
    } else {
      set inst   [$object getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $buffer_masters $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
      } elseif {[regexp $inverter_masters $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
        if {[string index $source 0] eq "~"} {
          set source [string range $source 1 end]
        } else {
          set source "~$source"
        }
      } elseif {[regexp $gate_masters $master]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } else {
        set source "logic ($master)"
      }
    }
  }
  set clock_of($name) $source
  return $source
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain is followed backwards from its scan_out port, which gives one
# driver at every step. A flop met twice means that chains merge or loop.
set pclk_chain [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set stages   {}
  set inverted 0
  set fault    ""

  set port [$block findBTerm $scan_out]
  if {$port eq "NULL"} {
    lappend faults "chain $chain: no port $scan_out"
    set chain_stages($chain) {}
    continue
  }
  set net [$port getNet]

  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "unconnected pin after [llength $stages] flops from $scan_out"
      break
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      set fault "net [$net getName] has [llength $found] drivers"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne $scan_in} {
        set fault "reaches port [$object getName] in place of $scan_in"
      }
      break
    }
    set inst   [$object getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set pin    [[$object getMTerm] getName]
    if {[regexp $buffer_masters $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp $inverter_masters $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp $scan_masters $master] && $pin in {Q Q_N}} {
      if {[info exists chain_of($name)]} {
        set fault "flop $name met twice, first on chain $chain_of($name)"
        break
      }
      set chain_of($name) $chain
      lappend stages $inst
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm SCD] getNet]
    } else {
      set fault "net [$net getName] is driven by $name ($master $pin)"
    }
  }
  if {$fault ne ""} {
    lappend faults "chain $chain broken: $fault"
  }
  set chain_stages($chain)   [lreverse $stages]
  set chain_inverted($chain) $inverted
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  array unset tally
  foreach inst $chain_stages($chain) {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    incr tally($source)
    if {$source ne $expected && ![info exists first_stray($chain,$source)]} {
      set first_stray($chain,$source) [$inst getName]
    }
  }
  set clocks {}
  foreach source [lsort [array names tally]] {
    lappend clocks "$source $tally($source)"
    if {$source ne $expected} {
      lappend faults "chain $chain: $tally($source) flops on $source, first $first_stray($chain,$source)"
    }
  }
  set chain_clocks($chain) [join $clocks ", "]
}

# ----------------------------------------------------------------------------
# Flops on no chain
# ----------------------------------------------------------------------------
set flops    0
set unchained {}
foreach inst [$block getInsts] {
  if {![regexp $flop_masters [[$inst getMaster] getName]]} continue
  incr flops
  if {![info exists chain_of([$inst getName])]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend faults "[llength $unchained] of $flops flops on no chain, first [join [lrange $unchained 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Synchroniser first stages
# ----------------------------------------------------------------------------
# The synchroniser instances are taken from the RTL. A flop of an instance
# whose D does not come from another flop of the same instance is a first
# stage, and must not drive a scan_out, where the chain's capture would
# sample an asynchronous input.
set instantiation {\medf_(?:sync2|reset_sync)\M\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}
set sync_names {}
foreach file $::env(RTL_FILES) {
  set source [open $file]
  set text [read $source]
  close $source
  foreach {match name} [regexp -all -inline $instantiation $text] {
    lappend sync_names $name
  }
}

foreach inst [$block getInsts] {
  if {![regexp $flop_masters [[$inst getMaster] getName]]} continue
  foreach name $sync_names {
    if {[regexp "^(.*\\.)?[string map {. \\.} $name]\\." [$inst getName] prefix]} {
      lappend sync_flops($prefix) $inst
      set sync_found($name) 1
    }
  }
}
foreach name $sync_names {
  if {![info exists sync_found($name)]} {
    lappend faults "synchroniser $name of the RTL has no flop in the netlist"
  }
}

set first_stages {}
foreach prefix [array names sync_flops] {
  foreach inst $sync_flops($prefix) {
    set net [[$inst findITerm D] getNet]
    set source ""
    while {$net ne "NULL"} {
      set found [drivers $net]
      if {[llength $found] != 1 || [lindex $found 0 0] ne "pin"} break
      set driver [[lindex $found 0 1] getInst]
      if {![regexp $buffer_masters [[$driver getMaster] getName]]} {
        set source $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$source eq "" || $source ni $sync_flops($prefix)} {
      lappend first_stages [$inst getName]
    }
  }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [lindex $chain_stages($chain) end]
  if {$last ne "" && [$last getName] in $first_stages} {
    lappend faults "chain $chain ends on synchroniser first stage [$last getName]"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-6s %-8s %-9s %s" chain flops inverted clocks]
set table [open $::env(CHAIN_TABLE) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [llength $chain_stages($chain)]
  set inverted [expr {[info exists chain_inverted($chain)] ? $chain_inverted($chain) : 0}]
  puts [format "%-6d %-8d %-9s %s" $chain $length [expr {$inverted ? "yes" : "no"}] \
    $chain_clocks($chain)]
  puts $table [format "%05x  // chain %d" [expr {$inverted << 16 | $length}] $chain]
}
close $table
puts "[llength $first_stages] synchroniser first stages in [llength [array names sync_flops]] instances"

# Names read from the netlist keep the escapes of their brackets
foreach fault $faults {
  puts "FAIL [string map {\\ {}} $fault]"
}
if {[llength $faults]} {
  exit 1
}
puts "scan chains: $flops flops on $scan_chains chains"
