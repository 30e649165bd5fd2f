# Scan chain trace

set database $::env(SCAN_DATABASE)
set out_dir $::env(SCAN_OUT)
set cut [expr {[info exists ::env(SCAN_CUT)] ? $::env(SCAN_CUT) : ""}]
read_db $database
set block [ord::get_db_block]
puts "scan_chains: read $database"

# Return the driver of a net: an output pin, an input port, or nothing
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Walk each chain back from its scan output
# Buffers pass the bit, inverters and each flop's QN invert it. Any other
# driver, an undriven net or a loop ends the walk with an error.
set chains [open $out_dir/chains.txt w]
set chained 0
set middle {}
for {set index 0} {$index < 9} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set inverting 0
  set steps 0
  while {1} {
    if {$net eq "NULL"} {
      error "scan_chains: chain $index has an unconnected pin after [llength $flops] flops"
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      error "scan_chains: chain $index: net [$net getName] has no driver after [llength $flops] flops"
    }
    lassign $driver kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$index\]"} {
        error "scan_chains: chain $index starts at port $source"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      lappend flops [$inst getName]
      set inverting [expr {!$inverting}]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverting [expr {!$inverting}]
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_chains: chain $index is driven by $master [$inst getName] pin $pin"
    }
    if {[incr steps] > 2 * $scan_flops + 100} {
      error "scan_chains: chain $index loops"
    }
  }
  if {[llength $flops] == 0} {
    error "scan_chains: chain $index holds no flop"
  }

  # List the chain from scan input to scan output
  set flops [lreverse $flops]
  set clock [expr {$index < 8 ? "clk" : "ring_clk"}]
  puts $chains [format "%d %s %d %d %s %s" $index $clock [llength $flops] $inverting [lindex $flops 0] [lindex $flops end]]
  puts [format "scan_chains: chain %d on %s, %d flops, %s, %s to %s" $index $clock [llength $flops] \
    [expr {$inverting ? "inverting" : "not inverting"}] [lindex $flops 0] [lindex $flops end]]
  incr chained [llength $flops]
  if {$index == $cut} {
    set middle [lindex $flops [expr {[llength $flops] / 2}]]
  }
}
close $chains
puts "scan_chains: $chained of $scan_flops scan flops on the chains"
if {$chained != $scan_flops} {
  error "scan_chains: [expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Find nets named like a port bit but not connected to it
# write_verilog names both alike, so the Verilog would short the two drivers.
set clashes 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    puts "scan_chains: net [$net getName] is not port [$bterm getName] but has its name, driven by [join $drivers {, }]"
    incr clashes
  }
}
if {$clashes > 0} {
  error "scan_chains: $clashes nets would short a port in the written Verilog"
}

# Cut one chain for the self-test
# The scan input of the chain's middle flop is left open, so the simulation
# must see unknown bits at that chain's output.
if {$middle ne {}} {
  [[$block findInst $middle] findITerm SI] disconnect
  puts "scan_chains: cut chain $cut at the scan input of $middle"
}

# Write the netlist without the tap and filler cells, which have no function
# A final database holds fillers, a placed one none.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out_dir/cieza_ce.v
puts "scan_chains: wrote $out_dir/cieza_ce.v"
