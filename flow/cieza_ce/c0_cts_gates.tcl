# Cieza-CE C0 gated branches

# Hang each gated branch higher in the tree
# Without the builder's latency balancing, a clock gate sits on a leaf net
# of the register tree and its own subtree comes on top, so its registers
# arrive up to 170 ps after the ungated ones. Each gate on the ungated tree
# moves up the chain of nets above it, to the net whose arrival brings the
# mean of all registers below the gate, nested gates included, nearest the
# ungated registers' mean. The wire repair then buffers any long wire that
# a move made, and a second pass corrects for those buffers.
set c0_block [ord::get_db_block]
set c0_clock [[$c0_block findBTerm clk] getNet]
set c0_dbu [$c0_block getDbUnitsPerMicron]

proc c0_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Collect the register clock pins below a net, through buffers and gates
# Memories are left out, since they keep their own lead.
proc c0_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend sinks {*}[c0_sinks $next]
    }
  }
  return $sinks
}

# Collect the ungated tree's nets and the gates hung on them
proc c0_ungated {net} {
  set nets [list $net]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lassign [c0_ungated $next] more_nets more_gates
        lappend nets {*}$more_nets
        lappend gates {*}$more_gates
      }
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    }
  }
  return [list $nets $gates]
}

proc c0_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc c0_net_arrival {net} {
  set source [c0_driver $net]
  if {$source eq {}} {
    return 0.0
  }
  set output [lindex [get_pins -of_objects [get_cells [$source getName]] -filter "direction == output"] 0]
  return [get_property $output arrival_max_rise]
}

set_propagated_clock [all_clocks]
set c0_gates_moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  lassign [c0_ungated $c0_clock] ungated_nets gates

  # Mean of the ungated registers
  set ungated_pins {}
  foreach net $ungated_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend ungated_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set target [c0_mean $ungated_pins]
  puts [format "c0 gates: pass %d, ungated registers' mean %.1f ps over %d, %d gates on the ungated tree" \
    $pass $target [llength $ungated_pins] [llength $gates]]

  # Move each late gate up its chain of nets
  set moved 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set pins [c0_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $pins] == 0} {
      continue
    }
    set offset [expr {[c0_mean $pins] - $target}]
    if {$offset <= 10.0} {
      continue
    }
    set here [c0_net_arrival [$clock_pin getNet]]
    lassign [$gate getLocation] x y
    set best {}
    set best_error [expr {abs($offset)}]
    set net [$clock_pin getNet]
    while {1} {
      set source [c0_driver $net]
      if {$source eq {} || ![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
      # Estimate the new offset, with a buffer of about 20 ps for every 60 um of new wire
      set upstream [c0_driver $net]
      set distance 0.0
      if {$upstream ne {}} {
        lassign [$upstream getLocation] source_x source_y
        set distance [expr {double(abs($source_x - $x) + abs($source_y - $y)) / $::c0_dbu}]
      }
      set error [expr {abs($offset - ($here - [c0_net_arrival $net]) + 20.0 * floor($distance / 60.0))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq {}} {
      puts [format "c0 gates: %s stays %+.1f ps over %d registers" [$gate getName] $offset [llength $pins]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "c0 gates: %s moved from %+.1f ps over %d registers to %s (%+.1f ps expected)" \
      [$gate getName] $offset [llength $pins] [$best getName] $best_error]
  }
  incr c0_gates_moved $moved
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $clock_wire_limit
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
puts "c0 gates: $c0_gates_moved moves of gates on the ungated tree"
