# Spare cells

set block [ord::get_db_block]
set flavor [dict get $vt_suffix $main_vt]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]

# Cluster contents. The kit has no mux cell, so AO22 with the spare inverter on its select serves as one.
set cluster_cells {
  flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  xor XOR2x1 mux AO22x1 inv0 INVx2 inv1 INVx2 buf BUFx2
}
set ring_cells {flop0 SDFHx1 flop1 SDFHx1 flop2 SDFHx1 flop3 SDFHx1}

# Find the rows, which leave out the memories and the notch
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
proc on_row {x y} {
  foreach box $::rows {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Space clusters along the middle of every memory pin channel
set channel_step 16.8
set channel_depth 4.0
set points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {[$box xMax] + round($channel_depth * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round($channel_depth * $dbu)}]
  }
  set height [expr {double([$box getDY]) / $dbu}]
  set count [expr {int(ceil($height / $channel_step))}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {[$box yMin] + round(($i + 0.5) * $height / $count * $dbu)}]
    if {![on_row $x $y]} {
      continue
    }

    # Share one cluster where two banks face each other
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < round($channel_depth * $dbu * 2)} {
        set near 1
      }
    }
    if {!$near} {
      lappend points [list $x $y core]
    }
  }
}
set channel_points [llength $points]

# Fill the open area on a square grid, leaving out points near a channel cluster
set pitch 17.0
set core [$block getCoreArea]
set half [expr {round($pitch / 2 * $dbu)}]
set step [expr {round($pitch * $dbu)}]
for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $step} {
    if {![on_row $x $y]} {
      continue
    }
    set near 0
    foreach point [lrange $points 0 [expr {$channel_points - 1}]] {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $half} {
        set near 1
      }
    }
    if {!$near} {
      lappend points [list $x $y core]
    }
  }
}
set grid_points [expr {[llength $points] - $channel_points}]

# Centre of the placed cells whose names match a pattern
proc centroid {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no placed cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Add four clusters around the clamp stages of the temporal requantizer
lassign [centroid *u_tp_requant*u_lane*] x y
set offset [expr {round(3.0 * $dbu)}]
foreach {dx dy} [list -$offset $offset $offset $offset -$offset -$offset $offset -$offset] {
  lappend points [list [expr {$x + $dx}] [expr {$y + $dy}] core]
}

# Put the ring clock flops beside the status synchronizers of the ring segment
lassign [centroid *u_ring*sync*] x y
lappend points [list $x $y ring]

# Snap a point to the nearest row and site
proc snap_point {x y} {
  set best {}
  set best_distance {}
  foreach box $::rows {
    set row_x [expr {max([$box xMin], min($x, [$box xMax] - 6000))}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list [expr {$row_x - ($row_x - [$box xMin]) % 54}] $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Create each cluster with its inputs tied low
set cluster 0
set spare_area 0
foreach point $points {
  lassign $point x y kind
  if {$kind eq "ring"} {
    set cells $ring_cells
    set clock $ring_clock
  } else {
    set cells $cluster_cells
    set clock $core_clock
  }
  lassign [snap_point $x $y] x y
  set prefix spare_$cluster
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$flavor] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  set spare_area [expr {$spare_area + double([[$tie getMaster] getWidth]) * [[$tie getMaster] getHeight] / ($dbu * $dbu)}]
  foreach {role cell} $cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavor]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $low }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  incr cluster
}

# Keep the optimizer off the spare gates and their ties; flops stay free for the clock tree
set_dont_touch [get_cells -quiet {spare_*_tie spare_*_nand* spare_*_nor* spare_*_xor spare_*_mux spare_*_inv* spare_*_buf}]
set_dont_touch [get_nets spare_*_low]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "spares: %d clusters (%d in channels, %d on the grid), %.1f um2, %.2f%% of cell area" \
  $cluster $channel_points $grid_points $spare_area [expr {100 * $spare_area / $cell_area}]]
