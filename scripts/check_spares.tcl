# Spare cell check

source flow/cieza_ce/setup.tcl
set failures 0
proc check {item ok detail} {
  if {$ok} {
    puts "check_spares: PASS $item: $detail"
  } else {
    puts "check_spares: FAIL $item: $detail"
    incr ::failures
  }
}

set placed_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/place/$top.odb"}]
if {![file exists $placed_db]} {
  puts "check_spares: FAIL no database $placed_db"
  exit 1
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: $placed_db"

# Trace a pin back through gates and buffers to its port
proc source_port {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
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

# Tell whether a net reaches a scan input or a scan output port through buffers
proc feeds_scan {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      if {[feeds_scan [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# Sort cells into spares and logic
set spares {}
set spare_flops {}
set logic {}
set spare_area 0.0
set cell_area 0.0
set kinds [dict create flop 0 nand 0 nor 0 xor 0 mux 0 inverter 0 buffer 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]} {
    if {![regexp {^TIE} [$master getName]]} {
      lappend logic $inst
    }
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  lappend spares $inst
  switch -regexp -- [$master getName] {
    {^SDF} { dict incr kinds flop; lappend spare_flops $inst }
    {^NAND} { dict incr kinds nand }
    {^NOR} { dict incr kinds nor }
    {^X(N)?OR} { dict incr kinds xor }
    {^AO22} { dict incr kinds mux }
    {^INV} { dict incr kinds inverter }
    {^BUF} { dict incr kinds buffer }
  }
}

# Check share and types
set share [expr {100 * $spare_area / $cell_area}]
check share [expr {$share >= 2.0 && $share <= 3.0}] [format "%.1f um2 of %.1f um2 cell area, %.2f%%" $spare_area $cell_area $share]
set missing {}
dict for {kind count} $kinds {
  if {$count == 0} {
    lappend missing $kind
  }
}
check types [expr {[llength $missing] == 0}] "$kinds"

# Read the spares that an ECO used
# After a respin (USED_SPARES names its list) those spares carry logic;
# every other spare must still be free.
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set used_file [open $::env(USED_SPARES)]
  set used [split [string trim [read $used_file]] \n]
  close $used_file
  set unknown {}
  foreach name $used {
    if {[$block findInst $name] eq "NULL" || [lsearch -exact [lmap inst $spares {$inst getName}] $name] < 0} {
      lappend unknown $name
    }
  }
  check used_spares [expr {[llength $used] > 0 && [llength $unknown] == 0}] \
    "[llength $used] spares used by the ECO, [expr {[llength $spares] - [llength $used]}] left, [llength $unknown] not spares [lrange $unknown 0 4]"
}

# Check every free spare input is tied low and every spare is legally placed
set loose {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend loose "[$inst getName] unplaced"
  }
  if {[$inst getName] in $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
      continue
    }
    set tied 0
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend loose "[$inst getName]/$pin"
    }
  }
}
check tied_inputs [expr {[llength $loose] == 0}] "[expr {[llength $spares] - [llength $used]}] free spares, [llength $loose] loose [lrange $loose 0 4]"

# Check spare flops hang on a clock, scan enable and a chain
set unclocked {}
set unchained {}
set ring_flops 0
foreach flop $spare_flops {
  set clock [source_port [$flop findITerm CLK]]
  if {$clock ni {clk ring_clk}} {
    lappend unclocked [$flop getName]
  }
  if {$clock eq "ring_clk"} {
    incr ring_flops
  }
  set scan_in [[$flop findITerm SI] getNet]
  if {$scan_in eq "NULL" || ![feeds_scan [[$flop findITerm QN] getNet]] \
    || [source_port [$flop findITerm SE]] ne "scan_en"} {
    lappend unchained [$flop getName]
  }
}
check flops_clocked [expr {[llength $unclocked] == 0}] \
  "[llength $spare_flops] spare flops, [llength $unclocked] off clk and ring_clk [lrange $unclocked 0 4]"
check flops_chained [expr {[llength $unchained] == 0}] "[llength $unchained] spare flops outside the chains [lrange $unchained 0 4]"
check ring_flops [expr {$ring_flops >= 4}] "$ring_flops spare flops on ring_clk"

# Count the spares near the clamp stages of the temporal requantizer
set sum_x 0
set sum_y 0
set count 0
foreach inst $logic {
  if {[string match *u_tp_requant*u_lane* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  check requantizer_cluster 0 "no lane cell of u_tp_requant found"
} else {
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set close 0
  foreach inst $spares {
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= 10 * $dbu} {
      incr close
    }
  }
  check requantizer_cluster [expr {$close >= 30}] "$close spares within 10 um of the requantizer lanes"
}

# Bin spare flops by 25 um, so each logic cell looks only at the nine bins around it
set reach [expr {25 * $dbu}]
foreach flop $spare_flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend bins([expr {$x / $reach}],[expr {$y / $reach}]) [list $x $y]
}

# Check every logic cell is within 25 um of a spare flop, Manhattan
set far {}
set worst 0
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin_x [expr {$x / $reach}]
  set bin_y [expr {$y / $reach}]
  set nearest {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![info exists bins($key)]} {
        continue
      }
      foreach point $bins($key) {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest eq {} || $nearest > $reach} {
    lappend far [$inst getName]
    set nearest [expr {$nearest eq {} ? 2 * $reach : $nearest}]
  }
  set worst [expr {max($worst, $nearest)}]
}
check flop_distance [expr {[llength $far] == 0}] [format "%d logic cells, farthest %.1f um from a spare flop, %d beyond 25 um %s" \
  [llength $logic] [expr {double($worst) / $dbu}] [llength $far] [lrange $far 0 4]]

if {$failures} {
  puts "check_spares: FAIL ($failures)"
  exit 1
}
puts "check_spares: PASS"
