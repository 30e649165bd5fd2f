# Cieza-CE metal-only ECO: route the touched nets alone
#
# A scratch session from the patched block's DEF. Every net that the ECO
# did not touch is held: its wires become special wiring, which the
# routers treat as fixed shapes and never rip up. The global and detailed
# routers then see only the touched nets. Their wires are written out for
# eco_splice.tcl, which copies them into the patched database, so the
# held nets keep the start database's wires exactly.
#
# On the routed A0 database itself the detailed router walks and rips up
# the whole block, and five attempts stopped on DRT-1231 at pins of
# untouched nets (B0 respin record).

source flow/cieza_ce/setup.tcl
set_thread_count $threads
# The ECO's folder, B0's unless ECO_DIR names another
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/${top}_b0/eco_b0"}]

read_lef $tech_lef
foreach vt $block_vts {
  read_lef [dict get $cell_lef $vt]
}
dict for {macro file} $macro_lef {
  read_lef $file
}
file delete $eco_dir/route_again
read_def $eco_dir/patched.def
set block [ord::get_db_block]

# The touched nets, as the ECO script wrote them
set touched [dict create]
set names [open $eco_dir/touched.txt]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: touched net $name is not in the DEF"
  }
  dict set touched $name $net
}
close $names

# Hold a net: turn every wire and via of it into special wiring
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
          incr ::held_vias
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          incr ::held_segments
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set held_vias 0
set held_segments 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco_route: [dict size $touched] touched nets to route, $held nets held ($held_segments wire segments, $held_vias vias)"

# Block the cut and M2 pad of each kept via
# The ECO script keeps the vias whose M1 part leaves their pin; the splice
# puts them back on their nets.
set via12 [[[ord::get_db] getTech] findVia VIA12]
set kept_file [open $eco_dir/kept_vias.txt]
set kept [split [string trim [read $kept_file]] \n]
close $kept_file
foreach entry $kept {
  lassign $entry name x y inst pin px0 py0 px1 py1
  foreach box [$via12 getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "V1"} {
      odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    } elseif {[$layer getName] eq "M2"} {
      # The pad with the M2 that the splice adds for minimum area
      odb::dbObstruction_create $block $layer [expr {$x + min([$box xMin], $px0)}] [expr {$y + [$box yMin]}] \
        [expr {$x + max([$box xMax], $px1)}] [expr {$y + [$box yMax]}]
    }
  }
}
puts "eco_route: [llength $kept] kept vias blocked on V1 and M2"

# Keep each new via's M1 part inside its pin
# The router's access points may put a VIA12's M1 enclosure (18 x 22 nm)
# past the pin's shapes, on a short stub or at a pin's end, which adds M1
# metal. A ring of M1 blockage one spacing (18 nm) around every pin of a
# touched net makes any such via break spacing, so the router takes only
# points whose enclosure stays inside the pin. The ring leaves out the
# spacing zone of every other such pin, so that no pin loses its access.
set m1 [[[ord::get_db] getTech] findLayer M1]
set spacing 18
set ring 10

# Rectangles of a minus b, each as {x0 y0 x1 y1}
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set pieces {}
  if {$by1 < $ay1} {
    lappend pieces [list $ax0 $by1 $ax1 $ay1]
  }
  if {$by0 > $ay0} {
    lappend pieces [list $ax0 $ay0 $ax1 $by0]
  }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} {
    lappend pieces [list $ax0 $y0 $bx0 $y1]
  }
  if {$bx1 < $ax1} {
    lappend pieces [list $bx1 $y0 $ax1 $y1]
  }
  return $pieces
}

proc grow {rect by} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# The M1 shapes of each pin on a touched net
set pin_rects {}
foreach {name net} $touched {
  foreach iterm [$net getITerms] {
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1"} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend pin_rects $rects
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
set keep_out {}
foreach rects $pin_rects {
  foreach rect $rects {
    lappend keep_out [grow $rect $spacing]
  }
}
set rings 0
foreach rects $pin_rects {
  # The band between one and one-and-a-bit spacings around each shape
  set band {}
  foreach rect $rects {
    set pieces [list [grow $rect [expr {$spacing + $ring}]]]
    foreach zone $keep_out {
      set next {}
      foreach piece $pieces {
        lappend next {*}[subtract $piece $zone]
      }
      set pieces $next
    }
    lappend band {*}$pieces
  }
  foreach piece $band {
    lassign $piece x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      odb::dbObstruction_create $block $m1 $x0 $y0 $x1 $y1
      incr rings
    }
  }
}
puts "eco_route: [llength $pin_rects] pins of touched nets ringed by $rings M1 blockages"

# Global and detailed route of the touched nets on M2 to M7
# New vias onto M1 pins lie inside the pin, so that M1 keeps its shapes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# Blockages on the parts of new vias that left their pin in an earlier
# attempt of this stage (written below, read in a fresh session)
set blocked_parts 0
if {[file exists $eco_dir/m1_blocks.txt]} {
  set blocks_file [open $eco_dir/m1_blocks.txt]
  foreach piece [split [string trim [read $blocks_file]] \n] {
    lassign $piece x0 y0 x1 y1
    odb::dbObstruction_create $block $m1 $x0 $y0 $x1 $y1
    incr blocked_parts
  }
  close $blocks_file
}
puts "eco_route: $blocked_parts parts of earlier vias blocked"

# Blockages where an earlier attempt's wires broke a rule against a held
# wire (the splice's rule check writes them): the router does not hold
# every rule against special wiring, corner spacing among them.
set drc_blocks 0
if {[file exists $eco_dir/drc_blocks.txt]} {
  set blocks_file [open $eco_dir/drc_blocks.txt]
  foreach entry [split [string trim [read $blocks_file]] \n] {
    lassign $entry layer_name x0 y0 x1 y1
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
    incr drc_blocks
  }
  close $blocks_file
}
puts "eco_route: $drc_blocks places of earlier rule breaks blocked"

global_route -congestion_report_file $eco_dir/congestion.rpt -verbose
detailed_route -output_drc $eco_dir/drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

# Check each new via's M1 part against its pin
# The ring leaves a pin's concave corner open where another pin's spacing
# zone lies. A via whose M1 part leaves its pin there has that part
# written as a blockage; the stage then routes again in a fresh session
# (make runs it up to three times), since a second route in the same
# session kept the via where it was.
set via12 [[[ord::get_db] getTech] findVia VIA12]
foreach box [$via12 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set outside {}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] || [$shape getTechVia] ne $via12} {
        continue
      }
      lassign [$shape getViaXY] x y
      lassign $enclosure ex0 ey0 ex1 ey1
      set box [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}]]
      foreach rects $pin_rects {
        set on_pin 0
        foreach rect $rects {
          lassign $rect rx0 ry0 rx1 ry1
          if {$rx0 <= $x && $x <= $rx1 && $ry0 <= $y && $y <= $ry1} {
            set on_pin 1
          }
        }
        if {$on_pin} {
          if {![covers $rects $box]} {
            set pieces [list $box]
            foreach rect $rects {
              set next {}
              foreach piece $pieces {
                lappend next {*}[subtract $piece $rect]
              }
              set pieces $next
            }
            lappend outside [list $name $x $y $pieces]
          }
          break
        }
      }
    }
  }
}
puts "eco_route: [llength $outside] new VIA12 with M1 outside their pin: $outside"
file delete $eco_dir/route_again
if {[llength $outside] > 0} {
  set blocks_file [open $eco_dir/m1_blocks.txt a]
  foreach entry $outside {
    foreach piece [lindex $entry 3] {
      puts $blocks_file $piece
    }
  }
  close $blocks_file
  close [open $eco_dir/route_again w]
  puts "eco_route: the parts outside their pins are blocked for the next attempt"
  exit 0
}
write_db $eco_dir/scratch.odb

# Write the wires of the touched nets, one line per decoder step
# eco_splice.tcl replays them with the wire encoder, naming layers,
# vias and pins so that they map onto the patched database.
# A path goes on from a via on the via's other layer
proc other_layer {via layer} {
  set top [[$via getTopLayer] getName]
  return [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
}

set out [open $eco_dir/routed_wires.txt w]
set decoder [odb::dbWireDecoder]
set unrouted {}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  puts $out [list NET $name]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [[$decoder getLayer] getName]
        set line [list PATH $layer [$decoder getWireType]]
      }
      1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set line [list [lindex {PATH JUNCTION SHORT VWIRE} $op] [$decoder getJunctionValue] \
                    $layer [$decoder getWireType]]
      }
      4 {
        lassign [$decoder getPoint] x y
        set line [list POINT [$decoder getJunctionId] $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        set line [list POINT_EXT [$decoder getJunctionId] $x $y $ext]
      }
      6 {
        set via [$decoder getVia]
        set line [list VIA [$decoder getJunctionId] [$via getName]]
        set layer [other_layer $via $layer]
      }
      7 {
        set via [$decoder getTechVia]
        set line [list TECH_VIA [$decoder getJunctionId] [$via getName]]
        set layer [other_layer $via $layer]
      }
      8 {
        # A patch is stored as four offsets from the current point. The
        # decoder gives them only by reference, so they are read from the
        # wire's data: one rectangle step and three operands.
        set id [$decoder getJunctionId]
        set steps [lmap index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] {
          expr {[$wire getOpcode $index] & 31}
        }]
        if {$steps ne {14 11 11 11}} {
          error "eco_route: patch of net $name is not stored as expected ($steps)"
        }
        set line [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 {
        set iterm [$decoder getITerm]
        set line [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        set line [list BTERM [[$decoder getBTerm] getName]]
      }
      11 {
        error "eco_route: net $name has a non-default rule"
      }
      12 {
        puts $out END
        break
      }
      default {
        error "eco_route: unknown wire step $op on net $name"
      }
    }
    puts $out $line
  }
}
close $out
if {[llength $unrouted] > 0} {
  error "eco_route: [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}
puts "eco_route: wires of [dict size $touched] touched nets written to $eco_dir/routed_wires.txt"
