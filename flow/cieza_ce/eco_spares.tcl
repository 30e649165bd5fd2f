# Cieza-CE ECO on spare cells

# Find a net by its RTL name
# The database escapes the brackets of bus bits.
proc rtl_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "$::eco_name: no net $name"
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
  error "$::eco_name: no register $name"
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
# since the frozen check names a cut that the change drops by its old net.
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
puts "$::eco_name: [llength $free] free spare cells"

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
# wire over the box of its input pins, read once from the start's wires.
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
puts "$::eco_name: other nets' M2 and M3 wires counted over the input pins of [dict size $crowd] free AO22 spares"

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
    error "$::eco_name: no free $kind spare left for $role"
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
    puts [format "$::eco_name: %s takes %s (%.1f um, %d other nets over its inputs: %s); the nearest, %s, has %d (%s)" \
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
  set pins [dict get {NOR2x {A B} NAND2x {A B} XOR2x {A B} AO22x {A1 A2 B1 B2} INVx {A} BUFx {A}} $kind]
  foreach pin $pins net $inputs {
    attach [$inst findITerm $pin] $net
  }
  set net [[ord::get_db_block] findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $output]
  } elseif {[driver $net] ne "NULL"} {
    error "$::eco_name: net $output is driven already"
  }
  attach [$inst findITerm Y] $net
  return $net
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

# Gap between the facing ends of two kept pieces on one M2 track
proc facing_gap {left right} {
  lassign $left net_l x_l y_l inst_l pin_l l0 l_y0 l1
  lassign $right net_r x_r y_r inst_r pin_r r0
  return [expr {($x_r + $r0) - ($x_l + $l1)}]
}

# Keep the start's vias whose M1 part leaves their pin, and unroute
# The router reaches an M1 pin with a VIA12, whose M1 enclosure (18 x 22
# nm) reaches past the pin's shapes at some access points. Removing such a
# via with its net's wires would change the M1 mask, which a metal-only
# respin must keep (specification, B0 section). Those vias stay in place,
# each on the net that its pin has after the change. The route of the touched nets treats their cut
# and M2 pad as blockages, and its own new vias lie inside their pins.
proc unroute_touched {eco_dir} {
  global touched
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
          error "$::eco_name: VIA12 of net [$net getName] at $x $y lands on no pin of a touched net"
        }
        if {[covers [lindex [lsearch -inline -index 0 $pin_shapes $pin] 1] $box]} {
          continue
        }
        if {[$pin getNet] eq "NULL"} {
          error "$::eco_name: pin [[$pin getInst] getName]/[[$pin getMTerm] getName] under a kept via has no net"
        }
        # Alone, the via's M2 pad (28 x 18 nm) is under M2's minimum area
        # (a 37 nm length). It keeps up to 23 nm each way of the M2 wire
        # that it stood on before the change, and at least 37 nm in all.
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
  puts "$::eco_name: $kept_twice start vias stood twice at one point of one net and are kept once"
  # Two kept vias of one net on one M2 track stood on the same start wire; where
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
  # Kept vias of two nets on one M2 track stood on one start wire where a spare's
  # inputs were tied together; their pieces, cut from that wire, face each
  # other closer than M2's end-to-end spacing (31 nm). The right piece then
  # ends at its via's pad on the facing side and takes its minimum length on
  # the other; if that is not enough, the left one does the same.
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
        puts "$::eco_name: kept piece of $net_j at $x_j $y_j cut back to its via facing $net_i"
      }
      if {[facing_gap [lindex $kept $i] [lindex $kept $j]] < 31} {
        lset kept $i 7 14
        lset kept $i 5 [expr {min([lindex $kept $i 5], -23)}]
        puts "$::eco_name: kept piece of $net_i at $x_i $y_i cut back to its via facing $net_j"
      }
    }
  }
  foreach left $kept {
    foreach right $kept {
      if {[lindex $left 0] ne [lindex $right 0] && [lindex $left 2] == [lindex $right 2] &&
          [lindex $right 1] > [lindex $left 1] && [facing_gap $left $right] < 31} {
        error "$::eco_name: kept pieces of [lindex $left 0] and [lindex $right 0] still face each other [facing_gap $left $right] nm apart"
      }
    }
  }
  puts "$::eco_name: [llength $kept] of $pin_vias VIA12 on the touched nets' pins reach past their pin and stay"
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
}

# Hand the patched block to the route of the touched nets
# eco_route.tcl routes them in a scratch session from the DEF, with
# every other net held as special wiring, and eco_splice.tcl copies
# their wires into this database.
proc write_patched {eco_dir} {
  global touched touched_names used
  set names [open $eco_dir/touched.txt w]
  foreach net [lsort [lmap net [dict values $touched] {$net getName}]] {
    puts $names $net
  }
  close $names
  # Every name that a touched net had, before and after the change, for
  # scripts/frozen_except, which lists the nets whose cuts changed and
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
  puts "$::eco_name: $eco_dir/patched.odb and patched.def written"
}
