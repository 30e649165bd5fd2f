# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove a net that nothing reads, and the tie and buffers that drove it
# Synthesis drives each scan output through a buffer from a tie cell. Left
# in place, that buffer's net keeps the port's name and shorts the chain's
# real output in the written Verilog.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Sort scan flops by clock
set by_clock(clk) {}
set by_clock(ring_clk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists by_clock($port)]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend by_clock($port) [list $inst $x $y]
}

# Order flops in columns, up the odd ones and down the even ones, so a chain starts and ends at the south edge
proc column_order {flops columns} {
  set flops [lsort -integer -index 1 $flops]
  set x_min [lindex $flops 0 1]
  set x_max [lindex $flops end 1]
  set width [expr {max(1, $x_max - $x_min + 1)}]
  set keyed {}
  foreach flop $flops {
    set column [expr {min($columns - 1, ([lindex $flop 1] - $x_min) * $columns / $width)}]
    set y [lindex $flop 2]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y [lindex $flop 0]]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Connect one chain from its scan input port to its scan output port
proc stitch {index insts} {
  set block [ord::get_db_block]

  # Never end on a synchronizer's first stage, whose output must reach only its second stage
  for {set turn 0} {[string match *first_stage* [[lindex $insts end] getName]]} {incr turn} {
    if {$turn == [llength $insts]} {
      error "scan: chain $index holds only first stages"
    }
    set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drop the tie that held the output low
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  puts [format "scan: chain %d, %d flops, %s to %s" $index [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Cut the core flops into eight chains of equal length by x, each two columns wide
set flops [lsort -integer -index 1 $by_clock(clk)]
set count [llength $flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  stitch $chain [column_order [lrange $flops $first $last] 8]
}

# Ring flops form the ninth chain
stitch 8 [column_order $by_clock(ring_clk) 4]
