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
  set ::chain_out_load {}
  set load {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      error "scan_order: chain $index, net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[llength $flops] == 0} {
        set ::chain_out_load $load
      }
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set load [$inst findITerm A]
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

# Clock arrival of every register at the slow corner, and each clock's mean
# The mean leaves out the memories, as the alignment in cts.tcl does.
proc register_arrivals {} {
  set ::arrival [dict create]
  set ::register_clock [dict create]
  set ::mean_arrival [dict create]
  foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set ::arrival $inst $time
      dict set ::register_clock $inst $clock
      set total [expr {$total + $time}]
      incr count
    }
    dict set ::mean_arrival $clock [expr {$total / $count}]
  }
}

# Pick a chain end whose clock arrives near the mean
# Chain ends are port registers, which sign-off holds within 5% of the
# period of the mean arrival. Scan stitching began one chain in the die's
# far corner, where the tree arrived 90 ps after the mean, and the tree's
# alignment could not move that flop's clock pin onto an earlier net
# within reach. An end that is more than end_slack off the mean moves to
# the flop of its chain within end_reach of its port, or else of the old
# end, whose clock arrives nearest the mean, if that gains end_slack. Spares stay inside
# the chains for the B0 respin, and no chain ends on a synchronizer's
# first stage.
set end_reach [expr {round(60.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set end_slack 10.0
proc chain_end {flops old port clock is_last} {
  set mean [dict get $::mean_arrival $clock]
  set old_error [expr {abs([dict get $::arrival $old] - $mean)}]
  if {$old_error <= $::end_slack} {
    return $old
  }
  lassign [$port getFirstPinLocation] found port_x port_y

  # Look near the port first, then near the old end
  foreach near {port old} {
    set best $old
    set best_error [expr {$old_error - $::end_slack}]
    foreach inst $flops {
      lassign [$inst getLocation] x y
      if {$near eq "port"} {
        set reach [expr {abs($x - $port_x) + abs($y - $port_y)}]
      } else {
        set reach [cell_distance $inst $old]
      }
      if {$reach > $::end_reach || [string match spare_* [$inst getName]]
          || ($is_last && [string match *first_stage* [$inst getName]]) || ![dict exists $::arrival $inst]} {
        continue
      }
      set error [expr {abs([dict get $::arrival $inst] - $mean)}]
      if {$error < $best_error} {
        set best $inst
        set best_error $error
      }
    }
    if {$best ne $old} {
      return $best
    }
  }
  return $old
}

# Order one chain
# The first and last flops stay. Between them the chain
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

# Reconnect a chain in a new order
# The first flop takes the scan input's net and out_load, the input of the
# buffer before scan_out, the last flop's output. Returns the number of
# buffers left driving nothing and removed.
proc restitch {index order port_net out_load} {
  set dead {}
  set first [lindex $order 0]
  if {[[$first findITerm SI] getNet] ne $port_net} {
    lappend dead [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $port_net
  }
  set last_net [[[lindex $order end] findITerm QN] getNet]
  if {[$out_load getNet] ne $last_net} {
    $out_load disconnect
    $out_load connect $last_net
  }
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
  # Each dead net once, in the order of the chain: sorted, the handles'
  # memory addresses set the order, and with it the ids that later cells
  # and nets take
  set once {}
  foreach net $dead {
    if {$net ni $once} {
      lappend once $net
    }
  }
  set removed 0
  foreach net $once {
    if {$net ne "NULL" && $net ne $port_net} {
      incr removed [remove_unloaded $net]
    }
  }
  return $removed
}

# Order every chain along the tree
proc order_chains {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total_before {0 0}
  set total_after {0 0}
  for {set index 0} {$index < 9} {incr index} {
    set flops [chain_flops $index]
    set out_load $::chain_out_load
    if {$out_load eq {}} {
      error "scan_order: chain $index has no buffer between its last flop and scan_out"
    }
    set port_net [[[lindex $flops 0] findITerm SI] getNet]
    set order [leaf_order $flops]
    if {[llength $order] != [llength $flops]} {
      error "scan_order: chain $index lost flops in the new order"
    }
    set before [chain_figures $flops]
    set after [chain_figures $order]
    set removed [restitch $index $order $port_net $out_load]
    puts [format "scan_order: chain %d, %d flops, leaf changes %d to %d, hop length %.0f to %.0f um, %d buffers removed" \
      $index [llength $order] [lindex $before 0] [lindex $after 0] \
      [expr {double([lindex $before 1]) / $dbu}] [expr {double([lindex $after 1]) / $dbu}] $removed]
    set total_before [lmap a $total_before b $before {expr {$a + $b}}]
    set total_after [lmap a $total_after b $after {expr {$a + $b}}]
  }
  puts [format "scan_order: all chains, leaf changes %d to %d, hop length %.0f to %.0f um" \
    [lindex $total_before 0] [lindex $total_after 0] \
    [expr {double([lindex $total_before 1]) / $dbu}] [expr {double([lindex $total_after 1]) / $dbu}]]
}

# Move the chain ends whose clocks arrive far from the mean
# Runs once the tree is aligned, since the alignment moves the mean.
proc move_chain_ends {} {
  set block [ord::get_db_block]
  register_arrivals
  set moved 0
  for {set index 0} {$index < 9} {incr index} {
    set flops [chain_flops $index]
    set out_load $::chain_out_load
    set old_first [lindex $flops 0]
    set old_last [lindex $flops end]
    set port_net [[$old_first findITerm SI] getNet]
    set clock [dict get $::register_clock $old_first]
    set mean [dict get $::mean_arrival $clock]
    set inner [lrange $flops 1 end-1]
    set first [chain_end $inner $old_first [$block findBTerm "scan_in\[$index\]"] $clock 0]
    set inner [lsearch -all -inline -not -exact $inner $first]
    set last [chain_end $inner $old_last [$block findBTerm "scan_out\[$index\]"] $clock 1]
    if {$first eq $old_first && $last eq $old_last} {
      continue
    }
    set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $flops $first] $last]
    restitch $index [list $first {*}$middle $last] $port_net $out_load
    incr moved
    puts [format "scan_order: chain %d ends on %s (%+.1f ps) and %s (%+.1f ps) against the mean, from %s (%+.1f ps) and %s (%+.1f ps)" \
      $index [$first getName] [expr {[dict get $::arrival $first] - $mean}] \
      [$last getName] [expr {[dict get $::arrival $last] - $mean}] \
      [$old_first getName] [expr {[dict get $::arrival $old_first] - $mean}] \
      [$old_last getName] [expr {[dict get $::arrival $old_last] - $mean}]]
  }
  puts "scan_order: $moved chains got new ends"
}
