# Scan chain order by clock leaf

# Find the driver of a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# List a chain's flops from scan input to scan output
# The walk goes back from the output port through buffers and each flop's
# scan input, as scan_chains does.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      error "scan_order: chain $index, net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_order: chain $index passes through $master [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "scan_order: chain $index is open before [$inst getName]"
    }
  }
  return $flops
}

# Distance between two cells
proc cell_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Remove buffers left driving nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  set driver [scan_driver $net]
  odb::dbNet_destroy $net
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      incr removed [remove_unloaded $input]
    }
  }
  return $removed
}

# Order one chain
# The first and last flops stay, so the ports and the rule that no chain
# ends on a synchronizer's first stage are kept. Between them the chain
# visits one leaf at a time, nearest flop first, then the leaf nearest to
# where it stands, and the last flop's leaf at the end.
proc leaf_order {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set order [list $first]
  set current $first
  set leaf [[[$first findITerm CLK] getNet] getName]
  while {[dict size $groups] > 0} {

    # Pick the next leaf unless the current one has flops left
    if {![dict exists $groups $leaf]} {
      set leaf {}
      set best {}
      dict for {name members} $groups {
        if {$name eq $last_leaf && [dict size $groups] > 1} {
          continue
        }
        foreach inst $members {
          set distance [cell_distance $current $inst]
          if {$best eq {} || $distance < $best} {
            set best $distance
            set leaf $name
          }
        }
      }
    }

    # Visit the leaf's flops nearest first
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $members] > 0} {
      set best {}
      set index 0
      set chosen 0
      foreach inst $members {
        set distance [cell_distance $current $inst]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set chosen $index
        }
        incr index
      }
      set current [lindex $members $chosen]
      lappend order $current
      set members [lreplace $members $chosen $chosen]
    }
  }
  lappend order $last
  return $order
}

# Count hops between leaves and the hop length
proc chain_figures {flops} {
  set hops 0
  set length 0
  set previous {}
  foreach inst $flops {
    if {$previous ne {}} {
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr hops
      }
      incr length [cell_distance $previous $inst]
    }
    set previous $inst
  }
  return [list $hops $length]
}

# Restitch every chain in its new order
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set total_before {0 0}
set total_after {0 0}
for {set index 0} {$index < 9} {incr index} {
  set flops [chain_flops $index]
  set order [leaf_order $flops]
  if {[llength $order] != [llength $flops]} {
    error "scan_order: chain $index lost flops in the new order"
  }
  set before [chain_figures $flops]
  set after [chain_figures $order]

  # Reconnect each scan input to its new predecessor
  set dead {}
  set previous {}
  foreach inst $order {
    if {$previous ne {}} {
      set source [[$previous findITerm QN] getNet]
      set pin [$inst findITerm SI]
      set old [$pin getNet]
      if {$old ne $source} {
        $pin disconnect
        $pin connect $source
        lappend dead $old
      }
    }
    set previous $inst
  }
  set removed 0
  foreach net [lsort -unique $dead] {
    incr removed [remove_unloaded $net]
  }
  puts [format "scan_order: chain %d, %d flops, leaf changes %d to %d, hop length %.0f to %.0f um, %d buffers removed" \
    $index [llength $order] [lindex $before 0] [lindex $after 0] \
    [expr {double([lindex $before 1]) / $dbu}] [expr {double([lindex $after 1]) / $dbu}] $removed]
  set total_before [lmap a $total_before b $before {expr {$a + $b}}]
  set total_after [lmap a $total_after b $after {expr {$a + $b}}]
}
puts [format "scan_order: all chains, leaf changes %d to %d, hop length %.0f to %.0f um" \
  [lindex $total_before 0] [lindex $total_after 0] \
  [expr {double([lindex $total_before 1]) / $dbu}] [expr {double([lindex $total_after 1]) / $dbu}]]
