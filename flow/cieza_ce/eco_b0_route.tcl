# Cieza-CE B0 respin: route the touched nets alone
#
# A scratch session from the patched block's DEF. Every net that the ECO
# did not touch is held: its wires become special wiring, which the
# routers treat as fixed shapes and never rip up. The global and detailed
# routers then see only the touched nets. Their wires are written out for
# eco_b0_splice.tcl, which copies them into the patched database, so the
# held nets keep A0's wires exactly.
#
# On the routed A0 database itself the detailed router walks and rips up
# the whole block, and five attempts stopped on DRT-1231 at pins of
# untouched nets (B0 respin record).

source flow/cieza_ce/setup.tcl
set_thread_count $threads
set b0_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/${top}_b0"}]
set eco_dir $b0_dir/eco_b0

read_lef $tech_lef
foreach vt $block_vts {
  read_lef [dict get $cell_lef $vt]
}
dict for {macro file} $macro_lef {
  read_lef $file
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

# The touched nets, as eco_b0.tcl wrote them
set touched [dict create]
set names [open $eco_dir/touched.txt]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_b0_route: touched net $name is not in the DEF"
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
puts "eco_b0_route: [dict size $touched] touched nets to route, $held nets held ($held_segments wire segments, $held_vias vias)"

# Global and detailed route of the touched nets on M2 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose
detailed_route -output_drc $eco_dir/drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $eco_dir/scratch.odb

# Write the wires of the touched nets, one line per decoder step
# eco_b0_splice.tcl replays them with the wire encoder, naming layers,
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
          error "eco_b0_route: patch of net $name is not stored as expected ($steps)"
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
        error "eco_b0_route: net $name has a non-default rule"
      }
      12 {
        puts $out END
        break
      }
      default {
        error "eco_b0_route: unknown wire step $op on net $name"
      }
    }
    puts $out $line
  }
}
close $out
if {[llength $unrouted] > 0} {
  error "eco_b0_route: [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}
puts "eco_b0_route: wires of [dict size $touched] touched nets written to $eco_dir/routed_wires.txt"
