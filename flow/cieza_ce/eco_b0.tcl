# Cieza-CE B0 respin

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set b0_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/${top}_b0"}]
set eco_dir $b0_dir/eco_b0
file mkdir $eco_dir

# Take the fillers out, as before A0's detailed route
# With them in, the router's pin access scans eight times the instances
# and chose no access point for some untouched scan pins (DRT-1231). The
# final stage fills the rows again.
remove_fillers

# Find a net by its RTL name
# The database escapes the brackets of bus bits.
proc rtl_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco_b0: no net $name"
  }
  return $net
}

# Find a register by its RTL name, which synthesis extends with a cell suffix
proc rtl_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  error "eco_b0: no register $name"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Manhattan distance in um from a cell's centre to a point
proc distance {inst point} {
  lassign [center $inst] x y
  lassign $point to_x to_y
  return [expr {(abs($x - $to_x) + abs($y - $to_y)) / double($::dbu)}]
}

# Trace a clock pin back through buffers and inverters to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return {}
    }
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Touched nets lose their wires before routing
# The names that each touched net had when first touched are kept too,
# since the frozen check names a cut that B0 drops by its A0 net.
set touched [dict create]
set touched_names [dict create]
proc touch {net} {
  dict set ::touched [$net getId] $net
  dict set ::touched_names [string map {\\ {}} [$net getName]] 1
}

# Move one pin onto a net
# The spares and their tie nets are dont_touch, which blocks every
# connection change, so the flag is lifted for the change alone.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set net_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_flag
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $inst_flag
}

# List the free spares
# A spare is free while every data input sits on a tie cell's net and a
# gate's output drives nothing. A flop's output may feed its scan chain.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || [driver $net] eq "NULL" || ![string match TIELO* [[[driver $net] getMaster] getName]]} {
        set is_free 0
      }
    } elseif {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL" && [llength [loads $net]] > 0} {
      set is_free 0
    }
  }
  if {$is_free} {
    lappend free $inst
  }
}
puts "eco_b0: [llength $free] free spare cells"

# Check whether a net reaches a port, directly or through buffers
proc reaches_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Count the other nets' wires over the input pins of each free AO22
# An AO22 that takes three nets on four pins 36 to 54 nm apart needs a
# separate M2 track into each, and the router then also has to leave the
# pins on M2 and M3 past the held wires. Where other nets' M2 and M3 cross
# the pins, it did not: on one rebuilt A0 the route of the touched nets
# shorted into spare_67_mux's neighbours in every attempt (B0 respin
# record). Each free AO22 gets the number of other nets with an M2 or M3
# wire over the box of its input pins, read once from A0's wires.
set bin [expr {2 * $dbu}]
set crowd [dict create]
set pin_boxes [dict create]
set ao22_bins [dict create]
foreach inst $free {
  if {![string match AO22x* [[$inst getMaster] getName]]} {
    continue
  }
  set box {}
  foreach pin {A1 A2 B1 B2} {
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M1"} {
        continue
      }
      if {$box eq {}} {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
          [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
  }
  dict set pin_boxes $inst $box
  dict set crowd $inst {}
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend ao22_bins "$bx $by" $inst
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3}} {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin} {incr by} {
          if {![dict exists $ao22_bins "$bx $by"]} {
            continue
          }
          foreach inst [dict get $ao22_bins "$bx $by"] {
            lassign [dict get $pin_boxes $inst] x0 y0 x1 y1
            if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
              continue
            }
            set own 0
            foreach iterm [$net getITerms] {
              if {[$iterm getInst] eq $inst} {
                set own 1
              }
            }
            if {!$own && [$net getName] ni [dict get $crowd $inst]} {
              dict lappend crowd $inst [$net getName]
            }
          }
        }
      }
    }
  }
}
puts "eco_b0: other nets' M2 and M3 wires counted over the input pins of [dict size $crowd] free AO22 spares"

# Take the nearest free spare of a kind
# A flop must also sit on the named clock. A synchronizer's first stage
# must not end a scan chain, because its output may reach only the second
# stage: its output may not reach a port, even through buffers.
# With a reach in um, an AO22 is taken with the fewest other nets over its
# input pins among those at most that much farther than the nearest one.
set used {}
proc take_spare {change kind point role {clock {}} {first_stage 0} {reach 0}} {
  set best NULL
  set best_distance {}
  set candidates {}
  foreach inst $::free {
    if {![string match ${kind}* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock ne {} && [clock_port [$inst findITerm CLK]] ne $clock} {
      continue
    }
    if {$first_stage && [reaches_port [[$inst findITerm QN] getNet]]} {
      continue
    }
    set gap [distance $inst $point]
    lappend candidates [list $inst $gap]
    if {$best_distance eq {} || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco_b0: no free $kind spare left for $role"
  }
  if {$reach > 0} {
    set nearest $best
    set nearest_gap $best_distance
    set best_crowd [llength [dict get $::crowd $best]]
    foreach entry $candidates {
      lassign $entry inst gap
      set count [llength [dict get $::crowd $inst]]
      if {$gap <= $nearest_gap + $reach && ($count < $best_crowd || ($count == $best_crowd && $gap < $best_distance))} {
        set best $inst
        set best_distance $gap
        set best_crowd $count
      }
    }
    puts [format "eco_b0: %s takes %s (%.1f um, %d other nets over its inputs: %s); the nearest, %s, has %d (%s)" \
      $role [$best getName] $best_distance $best_crowd [join [dict get $::crowd $best] " "] \
      [$nearest getName] [llength [dict get $::crowd $nearest]] [join [dict get $::crowd $nearest] " "]]
  }
  set index [lsearch -exact $::free $best]
  set ::free [lreplace $::free $index $index]
  $best setDoNotTouch 0
  lappend ::used [list $change $role [$best getName] [[$best getMaster] getName] $best_distance]
  return $best
}

# Build a gate from the nearest spare and give its output a net
# An existing net of that name is reused when nothing drives it, so a gate
# can be wired to the output of one that is built later.
proc gate {change kind point inputs output role {reach 0}} {
  set inst [take_spare $change $kind $point $role {} 0 $reach]
  set pins [dict get {NOR2x {A B} NAND2x {A B} XOR2x {A B} AO22x {A1 A2 B1 B2} INVx {A}} $kind]
  foreach pin $pins net $inputs {
    attach [$inst findITerm $pin] $net
  }
  set net [[ord::get_db_block] findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $output]
  } elseif {[driver $net] ne "NULL"} {
    error "eco_b0: net $output is driven already"
  }
  attach [$inst findITerm Y] $net
  return $net
}

# Find the clamp mux of each lane
set lanes {0 1 2 3}
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set high($lane) [rtl_net $prefix.clamp_high]
  set mux {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set clamped($lane,$bit) [rtl_net "$prefix.clamped\[$bit\]"]
    lappend mux [driver $clamped($lane,$bit)]
  }
  set anchor($lane) [centroid $mux]
  set result_loads($lane) [loads $clamped($lane,0)]

  # Take bit 7 inverted from the input of its driver where that is an inverter
  set sign [driver $clamped($lane,7)]
  if {[string match INV* [[$sign getMaster] getName]]} {
    set negative_n($lane) [[$sign findITerm A] getNet]
  } else {
    set negative_n($lane) [gate 1 INVx $anchor($lane) [list $clamped($lane,7)] $prefix.clamped_7_n "lane $lane bit 7 inverted"]
  }
}

# Build the clear-bit terms and the 0x80 detector of each lane
# These gates lie on the flag's path, which is the tight one, so they take
# the spares nearest to their lane first. The terms of bits 6 to 1 serve
# both changes. The detector does not start from the forced bit 0 of
# change 1, which would put two more gates on the flag's path.
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set zero_6_5($lane) [gate 1 NOR2x $anchor($lane) [list $clamped($lane,6) $clamped($lane,5)] $prefix.zero_6_5 "lane $lane bits 6 and 5 clear"]
  set zero_4_3 [gate 1 NOR2x $anchor($lane) [list $clamped($lane,4) $clamped($lane,3)] $prefix.zero_4_3 "lane $lane bits 4 and 3 clear"]
  set zero_2_1 [gate 1 NOR2x $anchor($lane) [list $clamped($lane,2) $clamped($lane,1)] $prefix.zero_2_1 "lane $lane bits 2 and 1 clear"]
  set any_4_1($lane) [gate 1 NAND2x $anchor($lane) [list $zero_4_3 $zero_2_1] $prefix.any_4_1 "lane $lane any of bits 4 to 1"]

  set negative_0 [gate 2 NOR2x $anchor($lane) [list $negative_n($lane) $clamped($lane,0)] $prefix.negative_even "lane $lane bit 7, bit 0 clear"]
  set upper_n [gate 2 NAND2x $anchor($lane) [list $negative_0 $zero_6_5($lane)] $prefix.not_minimum_upper "lane $lane bits 7, 6, 5 and 0 off 0x80"]
  set minimum [gate 2 NOR2x $anchor($lane) [list $any_4_1($lane) $upper_n] $prefix.at_minimum "lane $lane at 0x80"]
  set saturated($lane) [gate 2 AO22x $anchor($lane) \
    [list $high($lane) $high($lane) $minimum $minimum] $prefix.saturated "lane $lane saturated"]
}

# Change 2: sticky flag between the lanes
# The next state is ~reset & (flag | valid & any lane), one AO22 of two
# early terms, so that a lane passes only three gates to the flag.
set middle [centroid [lmap lane $lanes {driver $saturated($lane)}]]
set flag_register [take_spare 2 SDFH $middle "flag register" clk]
set flag_n [[$flag_register findITerm QN] getNet]
touch $flag_n
$flag_n rename u_tp_requant.saturation_q_n
set at_flag [center $flag_register]
set clear_0_1 [gate 2 NOR2x $middle [list $saturated(0) $saturated(1)] u_tp_requant.unsaturated_0_1 "lanes 0 and 1 clear"]
set clear_2_3 [gate 2 NOR2x $middle [list $saturated(2) $saturated(3)] u_tp_requant.unsaturated_2_3 "lanes 2 and 3 clear"]
set any_lane [gate 2 NAND2x $at_flag [list $clear_0_1 $clear_2_3] u_tp_requant.any_saturated "any lane saturated"]
set valid_set [odb::dbNet_create $block u_tp_requant.saturation_may_set]
set hold [odb::dbNet_create $block u_tp_requant.saturation_hold]
set next [gate 2 AO22x $at_flag [list $valid_set $any_lane $hold $hold] u_tp_requant.saturation_next "flag next state"]
attach [$flag_register findITerm D] $next

# Change 1: force bit 0
# This path keeps more slack than the flag's, so it takes the spares left
# near each lane. Its AO22 may lie up to forced_reach um farther than the
# nearest free one, to find one with fewer other nets over its inputs:
# the clamp stage keeps over 390 ps of slack at SS (make clamp_slack).
set forced_reach 15.0
foreach lane $lanes {
  set prefix u_tp_requant.u_lane$lane
  set negative_4_1 [gate 1 NOR2x $anchor($lane) [list $negative_n($lane) $any_4_1($lane)] $prefix.negative_4_1 "lane $lane bit 7, bits 4 to 1 clear"]
  # Bit 0 takes both B pins and the two terms the A pins, as in the flag's
  # gate: B1 and B2 stand 54 nm apart, closer than two via pads of two
  # nets on one track allow (31 nm between their ends), while one net on
  # both needs a single access. With the terms on the B pins, the route
  # found no way into spare_67_mux/B1 and B2 once a clean rebuild of A0
  # had put another net's M2 over B2 (B0 respin record).
  set symmetric($lane) [gate 1 AO22x $anchor($lane) \
    [list $zero_6_5($lane) $negative_4_1 $clamped($lane,0) $clamped($lane,0)] $prefix.symmetric_0 "lane $lane bit 0 forced" \
    $forced_reach]

  # Move the lane result register's bit 0 onto the new bit
  foreach iterm $result_loads($lane) {
    attach $iterm $symmetric($lane)
  }
}

# Take the core reset from its copy nearest to the flag
# Repair buffered core_reset, so every copy behind its buffers is a candidate.
set resets [list [rtl_net core_reset]]
for {set index 0} {$index < [llength $resets]} {incr index} {
  foreach iterm [loads [lindex $resets $index]] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend resets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set reset [lindex $resets 0]
foreach net $resets {
  if {[distance [driver $net] $at_flag] < [distance [driver $reset] $at_flag]} {
    set reset $net
  }
}

# Change 2: early terms of the flag
set valid_n [[[rtl_register {u_tp_requant.stage_valid_q[3]}] findITerm QN] getNet]
gate 2 NOR2x $at_flag [list $reset $valid_n] [$valid_set getName] "valid out of reset"
gate 2 NOR2x $at_flag [list $reset $flag_n] [$hold getName] "flag out of reset"

# Free the tie cell's net, which carries the flag to the ring from here on
# The tie cell stays placed and drives a stub net of its own, so a later
# change can take a constant from it. (Left with no net at all, the cell
# counts as removed in the frozen check's netlist.) The freed net takes
# the name that the B0 netlist gives the flag.
set tie [$block findInst u_ring.u_saturation_tie.u_tie]
set status_net [[$tie findITerm L] getNet]
set status_loads [loads $status_net]
set status_anchor [centroid [lmap iterm $status_loads {$iterm getInst}]]
foreach iterm $status_loads {
  attach $iterm NULL
}
attach [$tie findITerm L] [odb::dbNet_create $block u_ring.u_saturation_tie.spare_low]
$status_net rename saturation
set flag [gate 2 INVx $at_flag [list $flag_n] saturation "flag"]

# Change 2: two-flop synchronizer on ring_clk into status bit 77
# SDFHx1 has only QN, so an inverter after each stage keeps every register
# at the polarity of its RTL twin.
set first [take_spare 2 SDFH $status_anchor "synchronizer first stage" ring_clk 1]
attach [$first findITerm D] $flag
set first_q [gate 2 INVx $status_anchor [list [[$first findITerm QN] getNet]] u_ring.u_saturation_sync.first_stage "first stage inverted"]
set second [take_spare 2 SDFH $status_anchor "synchronizer second stage" ring_clk]
attach [$second findITerm D] $first_q
set status [gate 2 INVx $status_anchor [list [[$second findITerm QN] getNet]] u_ring.saturation_sync "second stage inverted"]
foreach iterm $status_loads {
  attach $iterm $status
}
touch [[$first findITerm QN] getNet]
touch [[$second findITerm QN] getNet]

# Report the spares of each change
set gate_limit 30
foreach change {1 2} {
  set gates 0
  set flops 0
  foreach entry $used {
    lassign $entry entry_change role name master gap
    if {$entry_change != $change} {
      continue
    }
    if {[string match SDFH* $master]} {
      incr flops
    } else {
      incr gates
    }
    puts [format "eco_b0: change %d  %-18s %-22s %5.1f um  %s" $change $name $master $gap $role]
  }
  puts "eco_b0: change $change uses $gates gates and $flops flops"
  if {$gates >= $gate_limit} {
    error "eco_b0: change $change needs $gates gates, fewer than $gate_limit allowed"
  }
}
puts "eco_b0: [dict size $touched] nets touched"

# Route again the nets whose A0 wire leaves a new connection no access
# With every other wire held and new vias inside their pins, the route of
# the touched nets found no access to spare_88_mux/B2 (a pin 94 nm tall)
# under the M2 wire of slot_word0[98]: a short marker between the two nets
# stayed through 20 iterations. That net loses its wires too.
foreach name {slot_word0[98]} {
  touch [rtl_net $name]
}

# Keep A0's vias whose M1 part leaves their pin
# The router reaches an M1 pin with a VIA12, whose M1 enclosure (18 x 22
# nm) reaches past the pin's shapes at some access points. Removing such a
# via with its net's wires would change the M1 mask, which B0 must keep
# (specification, B0 section). Those vias stay in place, each on the net
# that its pin has in B0. The route of the touched nets treats their cut
# and M2 pad as blockages, and its own new vias lie inside their pins.
set via12 [[[ord::get_db] getTech] findVia VIA12]
foreach box [$via12 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The M1 shapes of every pin on a touched net
set pin_shapes {}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1"} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend pin_shapes [list $iterm $rects]
  }
}

# Whether rectangles cover a rectangle, square by database unit
proc covers {rects box} {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x < $x1} {incr x} {
    for {set y $y0} {$y < $y1} {incr y} {
      set inside 0
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x && $x + 1 <= $rx1 && $ry0 <= $y && $y + 1 <= $ry1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

set kept {}
set kept_twice 0
set pin_vias 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The net's M2 segments, to give a kept via the M2 that it stood on
  set m2_segments {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
        lappend m2_segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] || [$shape getTechVia] ne $via12} {
        continue
      }
      incr pin_vias
      lassign [$shape getViaXY] x y
      lassign $enclosure ex0 ey0 ex1 ey1
      set box [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}]]
      set pin NULL
      foreach entry $pin_shapes {
        lassign $entry iterm rects
        foreach rect $rects {
          lassign $rect rx0 ry0 rx1 ry1
          if {$rx0 <= $x && $x <= $rx1 && $ry0 <= $y && $y <= $ry1} {
            set pin $iterm
            break
          }
        }
        if {$pin ne "NULL"} {
          break
        }
      }
      if {$pin eq "NULL"} {
        error "eco_b0: VIA12 of net [$net getName] at $x $y lands on no pin of a touched net"
      }
      if {[covers [lindex [lsearch -inline -index 0 $pin_shapes $pin] 1] $box]} {
        continue
      }
      if {[$pin getNet] eq "NULL"} {
        error "eco_b0: pin [[$pin getInst] getName]/[[$pin getMTerm] getName] under a kept via has no net"
      }
      # Alone, the via's M2 pad (28 x 18 nm) is under M2's minimum area
      # (a 37 nm length). It keeps up to 23 nm each way of the M2 wire
      # that it stood on in A0, and at least 37 nm in all.
      set patch {-14 -9 14 9}
      foreach segment $m2_segments {
        lassign $segment sx0 sy0 sx1 sy1
        if {$sx0 <= $x && $x <= $sx1 && $sy0 <= $y && $y <= $sy1} {
          set patch [list [expr {min(-14, max($sx0 - $x, -23))}] -9 [expr {max(14, min($sx1 - $x, 23))}] 9]
          break
        }
      }
      lassign $patch px0 py0 px1 py1
      if {$px1 - $px0 < 37} {
        set grow [expr {37 - ($px1 - $px0)}]
        set patch [list [expr {$px0 - $grow / 2}] -9 [expr {$px1 + $grow - $grow / 2}] 9]
      }
      # A wire that holds one via twice gives it once: two equal cuts of
      # one net read as a cut short in the rule check
      set key [list [[$pin getNet] getName] $x $y]
      if {[info exists kept_at($key)]} {
        incr kept_twice
        continue
      }
      set kept_at($key) 1
      lappend kept [list [[$pin getNet] getName] $x $y [[$pin getInst] getName] [[$pin getMTerm] getName] {*}$patch]
    }
  }
}
puts "eco_b0: $kept_twice A0 vias stood twice at one point of one net and are kept once"
# Two kept vias of one net on one M2 track stood on the same A0 wire; where
# their M2 pieces end less than 60 nm apart, each takes the M2 between
# them, since facing ends that close break the end-of-line rule.
for {set i 0} {$i < [llength $kept]} {incr i} {
  for {set j 0} {$j < [llength $kept]} {incr j} {
    lassign [lindex $kept $i] net_i x_i y_i inst_i pin_i ax0 ay0 ax1 ay1
    lassign [lindex $kept $j] net_j x_j y_j
    if {$i == $j || $net_i ne $net_j || $y_i != $y_j || $x_j <= $x_i} {
      continue
    }
    lassign [lrange [lindex $kept $j] 5 8] bx0 by0 bx1 by1
    if {($x_j + $bx0) - ($x_i + $ax1) < 60} {
      lset kept $i 7 [expr {max($ax1, $x_j + $bx1 - $x_i)}]
      lset kept $j 5 [expr {min($bx0, $x_i + $ax0 - $x_j)}]
    }
  }
}
# Kept vias of two nets on one M2 track stood on one A0 wire where a spare's
# inputs were tied together; their pieces, cut from that wire, face each
# other closer than M2's end-to-end spacing (31 nm). The right piece then
# ends at its via's pad on the facing side and takes its minimum length on
# the other; if that is not enough, the left one does the same.
proc facing_gap {left right} {
  lassign $left net_l x_l y_l inst_l pin_l l0 l_y0 l1
  lassign $right net_r x_r y_r inst_r pin_r r0
  return [expr {($x_r + $r0) - ($x_l + $l1)}]
}
for {set i 0} {$i < [llength $kept]} {incr i} {
  for {set j 0} {$j < [llength $kept]} {incr j} {
    lassign [lindex $kept $i] net_i x_i y_i
    lassign [lindex $kept $j] net_j x_j y_j
    if {$i == $j || $net_i eq $net_j || $y_i != $y_j || $x_j <= $x_i} {
      continue
    }
    if {[facing_gap [lindex $kept $i] [lindex $kept $j]] < 31} {
      lset kept $j 5 -14
      lset kept $j 7 [expr {max([lindex $kept $j 7], 23)}]
      puts "eco_b0: kept piece of $net_j at $x_j $y_j cut back to its via facing $net_i"
    }
    if {[facing_gap [lindex $kept $i] [lindex $kept $j]] < 31} {
      lset kept $i 7 14
      lset kept $i 5 [expr {min([lindex $kept $i 5], -23)}]
      puts "eco_b0: kept piece of $net_i at $x_i $y_i cut back to its via facing $net_j"
    }
  }
}
foreach left $kept {
  foreach right $kept {
    if {[lindex $left 0] ne [lindex $right 0] && [lindex $left 2] == [lindex $right 2] &&
        [lindex $right 1] > [lindex $left 1] && [facing_gap $left $right] < 31} {
      error "eco_b0: kept pieces of [lindex $left 0] and [lindex $right 0] still face each other [facing_gap $left $right] nm apart"
    }
  }
}
puts "eco_b0: [llength $kept] of $pin_vias VIA12 on the touched nets' pins reach past their pin and stay"
set kept_file [open $eco_dir/kept_vias.txt w]
foreach entry $kept {
  puts $kept_file $entry
}
close $kept_file

# Unroute every touched net
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Report the paths through the changes on placement estimates
estimate_parasitics -placement
foreach lane $lanes {
  report_checks -path_delay max -through [get_nets [$symmetric($lane) getName]] -format end -digits 1
}
report_checks -path_delay max -to [$flag_register getName]/D -format end -digits 1

# Hand the patched block to the route of the touched nets
# eco_b0_route.tcl routes them in a scratch session from the DEF, with
# every other net held as special wiring, and eco_b0_splice.tcl copies
# their wires into this database.
set names [open $eco_dir/touched.txt w]
foreach net [lsort [lmap net [dict values $touched] {$net getName}]] {
  puts $names $net
}
close $names
# Every name that a touched net had, its A0 and its B0 name, for
# scripts/frozen_except_b0, which lists the nets whose cuts changed and
# stops on one that is not here
foreach net [dict values $touched] {
  dict set touched_names [string map {\\ {}} [$net getName]] 1
}
set names [open $eco_dir/touched_names.txt w]
foreach name [lsort [dict keys $touched_names]] {
  puts $names $name
}
close $names
set spares [open $eco_dir/spares.txt w]
foreach entry $used {
  puts $spares [lindex $entry 2]
}
close $spares
write_def $eco_dir/patched.def
write_db $eco_dir/patched.odb
puts "eco_b0: $eco_dir/patched.odb and patched.def written"
