# Floorplan and scan check

source flow/cieza_ce/setup.tcl
set failures 0
proc check {item ok detail} {
  if {$ok} {
    puts "check_floorplan: PASS $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read both databases, the floorplan for the starting figures
set start_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan/$top.odb"}]
set placed_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/place/$top.odb"}]
foreach file [list $start_db $placed_db] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL no database $file"
    exit 1
  }
}

# Measure cells and memories of one database over its L
proc l_figures {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq {}} {
    error "no placement blockage in the northeast corner of $file"
  }
  set margin_x [expr {[$core xMin] - [$die xMin]}]
  set margin_y [expr {[$core yMin] - [$die yMin]}]
  set cut [expr {double([$core xMax] - [$notch xMin] + $margin_x) * ([$core yMax] - [$notch yMin] + $margin_y)}]
  set l_area [expr {(double([$core dx]) * [$core dy] - $cut) / ($dbu * $dbu)}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $l_area $cells $macros]
}

# Check utilization at the start and report it after placement
lassign [l_figures $start_db] l_area cells macros
set start [expr {($cells + $macros) / $l_area}]
check utilization [expr {$core_utilization == 0.54 && abs($start - $core_utilization) <= 0.01}] \
  [format "flow setting %.2f, floorplan %.1f%% (cells %.0f um2, memories %.0f um2, L %.0f um2)" \
  $core_utilization [expr {100 * $start}] $cells $macros $l_area]
lassign [l_figures $placed_db] l_area cells macros
puts [format "check_floorplan: placed utilization over the L %.1f%% (cells %.0f um2)" \
  [expr {100 * ($cells + $macros) / $l_area}] $cells]

# Read the placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $placed_db"

# Check the notch is the die's northeast quarter
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
    set notch $box
  }
}
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
check notch_blockage [expr {$notch ne {} && abs([$notch xMin] - $half_x) <= 54 && abs([$notch yMin] - $half_y) <= 270}] \
  [expr {$notch eq {} ? "missing" : [format "hard placement blockage from (%.3f %.3f), die centre (%.3f %.3f)" \
  [um [$notch xMin]] [um [$notch yMin]] [um $half_x] [um $half_y]]}]
if {$notch eq {}} {
  exit 1
}
proc in_notch {box} {
  return [expr {[$box xMax] > [$::notch xMin] && [$box yMax] > [$::notch yMin]}]
}

# Check every routing layer is obstructed over the notch
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] \
      && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
check notch_routing [expr {[llength $open_layers] == 0}] "unobstructed layers: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Check no row, cell or supply wire enters the notch
set intruders {}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    lappend intruders [$row getName]
  }
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[in_notch $box]} {
        lappend intruders "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
check notch_empty [expr {[llength $intruders] == 0}] "[llength $intruders] rows, cells or wires in the notch [lrange $intruders 0 4]"

# Find the memories
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no memory matches $pattern"
}
set memories [dict create \
  in_buf0 [find_macro *u_in_buf0*] sp_wgt [find_macro *u_sp_wgt*] in_buf1 [find_macro *u_in_buf1*] \
  tp_wgt [find_macro *u_tp_wgt*]]
foreach slot {0 1 2} {
  dict set memories slot${slot}_a [find_macro *u_slot${slot}*u_bank_a*]
  dict set memories slot${slot}_b [find_macro *u_slot${slot}*u_bank_b*]
}

# Pins lie on the west edge in N and MX and on the east edge in MY and R180
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}

# Read pins lie at the south end in N and MY and at the north end in MX and R180
proc reads_north {inst} {
  return [expr {[$inst getOrient] in {MX R180}}]
}

# Check orientation, placement status and quadrant of each memory
dict for {role inst} $memories {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set quadrant [expr {$centre_y > [$notch yMin] ? "north" : "south"}][expr {$centre_x > [$notch xMin] ? "east" : "west"}]
  set ok [expr {[$inst getOrient] in {R0 MX MY R180} && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check "macro $role" $ok [format "%s %s %s at (%.3f %.3f) to (%.3f %.3f), %s quadrant" [$inst getName] \
    [$inst getOrient] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $quadrant]
  dict set quadrants $role $quadrant
}

# Check no two memories overlap
set overlaps {}
set names [dict keys $memories]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [[dict get $memories [lindex $names $i]] getBBox]
    set b [[dict get $memories [lindex $names $j]] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[lindex $names $i]/[lindex $names $j]"
    }
  }
}
check memory_overlap [expr {[llength $overlaps] == 0}] "overlapping memories: [expr {[llength $overlaps] ? $overlaps : {none}}]"

# Check the west stack
# Neighbours stand at least 24 nm apart, which M4's wide-metal spacing
# needs, and less than two M4 pitches, which puts each memory's pins on
# the tracks.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
set gaps {}
set stack {}
foreach role {in_buf1 sp_wgt in_buf0} {
  lappend stack [dict get $memories $role]
}
set ok 1
set previous {}
foreach inst $stack {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] > 0 || ![pins_east $inst]} {
    set ok 0
  }
  if {$previous ne {}} {
    set gap [expr {[$box yMin] - [[$previous getBBox] yMax]}]
    if {$gap < $track_pitch / 2 || $gap >= 2 * $track_pitch} {
      set ok 0
    }
    lappend gaps [format %.3f [um $gap]]
  }
  set previous $inst
}
check west_stack $ok "u_in_buf1, u_sp_wgt and u_in_buf0 on the west core edge from south to north, pins east,\
  gaps [join $gaps {, }] um (at least 0.024, under two M4 pitches)"

# Check every memory's pins sit on the M4 tracks
set off_track {}
dict for {role inst} $memories {
  set pin [[$inst findITerm clk] getBBox]
  if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch != 0} {
    lappend off_track [$inst getName]
  }
}
check memory_tracks [expr {[llength $off_track] == 0}] "memories with pins off the M4 tracks: [expr {[llength $off_track] ? $off_track : {none}}]"

# Check the slots and the temporal weights by quadrant and pin direction
set slot_ok [expr {[dict get $quadrants slot0_a] eq "northwest" && [dict get $quadrants slot0_b] eq "northwest"}]
foreach slot {1 2} {
  foreach bank {a b} {
    set slot_ok [expr {$slot_ok && [dict get $quadrants slot${slot}_$bank] eq "southeast"}]
  }
}
set read_ok 1
foreach slot {0 1 2} {
  set a [dict get $memories slot${slot}_a]
  set b [dict get $memories slot${slot}_b]
  set north [expr {$slot != 0}]
  if {[reads_north $a] != $north || [reads_north $b] != $north} {
    set read_ok 0
  }
}
check slot_quadrants $slot_ok "slot 0 northwest, slots 1 and 2 southeast"
check slot_read_pins $read_ok "read pins at the end nearest the inner corner"
set tp [dict get $memories tp_wgt]
check temporal_weights [expr {[dict get $quadrants tp_wgt] eq "southwest" && [pins_east $tp] && [reads_north $tp]}] \
  "southwest quadrant, pins east towards the corner, read pins north"

# Check each slot's banks face each other across one channel
foreach slot {0 1 2} {
  set a [dict get $memories slot${slot}_a]
  set b [dict get $memories slot${slot}_b]
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set gap [expr {[$box_b xMin] - [$box_a xMax]}]
  set ok [expr {[pins_east $a] && ![pins_east $b] && $gap >= 8 * $dbu && [$box_a yMin] == [$box_b yMin]}]
  check "slot $slot pair" $ok [format "bank a pins %s, bank b pins %s, channel %.3f um" \
    [expr {[pins_east $a] ? "east" : "west"}] [expr {[pins_east $b] ? "east" : "west"}] [um $gap]]
}

# Check the 8 um in front of every pin edge is free of memories, the notch and the core edge
set channel [expr {8 * $dbu}]
dict for {role inst} $memories {
  set box [$inst getBBox]
  if {[pins_east $inst]} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel}]
  } else {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [$box xMin]
  }
  set blocked {}
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend blocked "core edge"
  }
  if {$x1 > [$notch xMin] && [$box yMax] > [$notch yMin]} {
    lappend blocked notch
  }
  foreach other [dict values $memories] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 \
      && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend blocked [$other getName]
    }
  }
  check "channel $role" [expr {[llength $blocked] == 0}] \
    [expr {[llength $blocked] ? "blocked by $blocked" : "8 um clear on the [expr {[pins_east $inst] ? {east} : {west}}] edge"}]
}

# Find where a pin sits and on which layer
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# Check the pin sides
set west_span {}
foreach role {in_buf1 sp_wgt in_buf0} {
  set box [[dict get $memories $role] getBBox]
  lappend west_span [$box yMin] [$box yMax]
}
set corner_x [$notch xMin]
set corner_y [$notch yMin]
set near [expr {40 * $dbu}]
set side_errors {}
set counts [dict create west 0 south 0 notch 0 corner 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq {}} {
    lappend side_errors "$name unplaced"
    continue
  }
  lassign $place x0 y0 x1 y1 layer
  set level [string range $layer 1 end]
  if {$level < 2 || $level > 7} {
    lappend side_errors "$name on $layer"
  }
  if {[string match act_* $name] || [string match wgt_* $name]} {
    set ok [expr {$x0 == [$die xMin] && $y0 >= [lindex $west_span 0] && $y1 <= [lindex $west_span end] && $level >= 5}]
    set side west
  } elseif {[string match out_* $name]} {
    set on_west [expr {$x1 == $corner_x && $y0 >= $corner_y && $y1 - $corner_y <= $near}]
    set on_south [expr {$y1 == $corner_y && $x0 >= $corner_x && $x1 - $corner_x <= $near}]
    set ok [expr {$on_west || $on_south}]
    set side notch
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$y1 == $corner_y && $x0 >= $corner_x && $x1 - $corner_x <= 5 * $dbu}]
    set side corner
  } elseif {[string match ring_* $name] || [string match scan_* $name]} {
    set ok [expr {$y0 == [$die yMin]}]
    set side south
  } else {
    set ok 0
    set side none
  }
  if {$ok} {
    dict incr counts $side
  } else {
    lappend side_errors "$name at ([um $x0] [um $y0]) on $layer"
  }
}
check pin_sides [expr {[llength $side_errors] == 0}] \
  "west [dict get $counts west] over the memories on M5-M7, notch [dict get $counts notch] within 40 um of the corner, corner [dict get $counts corner], south [dict get $counts south]; wrong: [lrange $side_errors 0 4]"

# Follow a net forward through buffers to scan inputs and scan outputs
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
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

# Count the sequential cells
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
check full_scan [expr {[llength $plain_flops] == 0}] "$scan_flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"

# Trace each chain from its scan input to its scan output
set chained 0
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [expr {$bterm eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
  set clocks {}
  set length 0
  set last {}
  set problem {}
  while {1} {
    if {[llength $loads] != 1} {
      set problem "fans out to [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        set problem "ends at $item"
      }
      break
    }
    if {[info exists seen($item)]} {
      set problem "loops at [$item getName]"
      break
    }
    set seen($item) 1
    incr length
    set last $item
    dict set clocks [clock_port [$item findITerm CLK]] 1
    set loads [scan_loads [[$item findITerm QN] getNet]]
  }
  set expected [expr {$chain < 8 ? "clk" : "ring_clk"}]
  set clocks [dict keys $clocks]
  if {$problem eq {} && $clocks ne $expected} {
    set problem "clocked by $clocks"
  }
  if {$problem eq {} && [string match *first_stage* [$last getName]]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  check "chain $chain" [expr {$problem eq {} && $length > 0}] \
    "$length flops on $clocks[expr {$problem eq {} ? {} : ", $problem"}]"
  incr chained $length
  if {$chain < 8} {
    lappend lengths $length
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check chain_balance [expr {$longest - $shortest <= max(1, $longest / 50)}] "core chains from $shortest to $longest flops"
check chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the nine chains"

# Check every clock gate's test enable comes from scan_en
set loose {}
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {[clock_port [$inst findITerm SE]] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
check clock_gate_test_enable [expr {[llength $loose] == 0}] "$gates clock gates, [llength $loose] not on scan_en [lrange $loose 0 4]"

# Check the signal layer range of the flow and the database
set db_min [$block getMinRoutingLayer]
set db_max [$block getMaxRoutingLayer]
set tech [ord::get_db_tech]
set db_range "[[$tech findRoutingLayer $db_min] getName]-[[$tech findRoutingLayer $db_max] getName]"
check layer_range [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && $db_range eq "M2-M7"}] \
  "flow $min_routing_layer-$max_routing_layer, database $db_range"

# Check no signal wire runs on M1 once routed
set routed 0
set on_m1 {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isSegment] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend on_m1 [$net getName]
      }
    }
  }
}
set on_m1 [lsort -unique $on_m1]
if {$routed == 0} {
  puts "check_floorplan: N/A signal_m1: no signal net is routed yet"
} else {
  check signal_m1 [expr {[llength $on_m1] == 0}] "$routed routed nets, [llength $on_m1] with wire on M1 [lrange $on_m1 0 4]"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
