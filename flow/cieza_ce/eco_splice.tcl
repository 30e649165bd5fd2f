# Cieza-CE metal-only ECO: splice the routed touched nets into the patched block
#
# Replays the wires that eco_route.tcl wrote with the wire encoder,
# onto the patched database of the ECO script, whose other nets keep the start's
# wires. Then checks the result and writes the ECO database that the
# final stage fills and streams.

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
set_thread_count $threads
# The ECO's folder, B0's unless ECO_DIR names another
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/${top}_b0/eco_b0"}]

suppress_message STA 1111
suppress_message STA 1212
read_libraries
read_db $eco_dir/patched.odb
foreach file [dict get $sdc_files func] {
  read_sdc $file
}
source $platform_rc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc find_or_fail {kind object name} {
  if {$object eq "NULL"} {
    error "eco_splice: no $kind $name in the patched database"
  }
  return $object
}

# Replay the wires
# Junction ids are those of the scratch wire, mapped to the ids that the
# encoder gives the same points here.
#
# A via that a net already has at the same point is left out: two equal
# cuts of one net read as a cut short in the rule check (a V1 short on
# one net with a whole cut as its box), and no blockage moves them, since
# the router put both on the one access point of the pin. The path must
# end at such a via; a later point on it stops the splice.
set encoder [odb::dbWireEncoder]
set spliced {}
set net NULL
set dropped_vias {}
set new_vias [dict create]
set lines [open $eco_dir/routed_wires.txt]
while {[gets $lines line] >= 0} {
  set step [lindex $line 0]
  switch -- $step {
    NET {
      set name [lindex $line 1]
      set net [find_or_fail net [$block findNet $name] $name]
      if {[$net getWire] ne "NULL"} {
        error "eco_splice: net $name has wires already"
      }
      $encoder begin [odb::dbWire_create $net]
      array unset junction
      array unset point_of
      array unset via_at
      set skipped {}
      lappend spliced $name
    }
    PATH {
      lassign $line - layer type
      $encoder newPath [find_or_fail layer [$tech findLayer $layer] $layer] $type
      set skipped {}
    }
    JUNCTION {
      lassign $line - id layer type
      $encoder newPath $junction($id) $type
      set at $point_of($id)
      set skipped {}
    }
    SHORT {
      lassign $line - id layer type
      $encoder newPathShort $junction($id) [find_or_fail layer [$tech findLayer $layer] $layer] $type
      set at $point_of($id)
      set skipped {}
    }
    VWIRE {
      lassign $line - id layer type
      $encoder newPathVirtualWire $junction($id) [find_or_fail layer [$tech findLayer $layer] $layer] $type
      set at $point_of($id)
      set skipped {}
    }
    POINT - POINT_EXT {
      if {$skipped ne {}} {
        error "eco_splice: net $name goes on past its second $skipped, which cannot be left out"
      }
      lassign $line - id x y ext
      set at [list $x $y]
      set point_of($id) $at
      if {$step eq "POINT"} {
        set junction($id) [$encoder addPoint $x $y]
      } else {
        set junction($id) [$encoder addPoint $x $y $ext]
      }
    }
    VIA - TECH_VIA {
      if {$skipped ne {}} {
        error "eco_splice: net $name goes on past its second $skipped, which cannot be left out"
      }
      lassign $line - id via
      set point_of($id) $at
      set key [list $via {*}$at]
      if {[info exists via_at($key)]} {
        # The same via at the same point: take the first one's junction
        set junction($id) $via_at($key)
        set skipped "$via at $at"
        lappend dropped_vias "$name $via $at"
        continue
      }
      if {$step eq "VIA"} {
        set junction($id) [$encoder addVia [find_or_fail via [$block findVia $via] $via]]
      } else {
        set junction($id) [$encoder addTechVia [find_or_fail via [$tech findVia $via] $via]]
      }
      set via_at($key) $junction($id)
      dict lappend new_vias $name $key
    }
    RECT {
      if {$skipped ne {}} {
        error "eco_splice: net $name goes on past its second $skipped, which cannot be left out"
      }
      lassign $line - x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
    }
    ITERM {
      lassign $line - inst pin
      set iterm [[find_or_fail cell [$block findInst $inst] $inst] findITerm $pin]
      $encoder addITerm [find_or_fail pin $iterm $inst/$pin]
    }
    BTERM {
      set port [lindex $line 1]
      $encoder addBTerm [find_or_fail port [$block findBTerm $port] $port]
    }
    END {
      $encoder end
      set net NULL
    }
    default {
      error "eco_splice: unknown line '$line'"
    }
  }
}
close $lines
if {$net ne "NULL"} {
  error "eco_splice: the wires of [$net getName] end early"
}
puts "eco_splice: [llength $dropped_vias] second vias at one point of one net left out: $dropped_vias"

# Put back the start's vias whose M1 part leaves their pin, on their pin's net
set via12 [find_or_fail via [$tech findVia VIA12] VIA12]
set m1 [find_or_fail layer [$tech findLayer M1] M1]
set kept_file [open $eco_dir/kept_vias.txt]
set kept [split [string trim [read $kept_file]] \n]
close $kept_file
set kept_by_net [dict create]
set kept_covered 0
foreach entry $kept {
  dict lappend kept_by_net [lindex $entry 0] [concat [lrange $entry 1 2] [lrange $entry 5 8]]
}
dict for {name points} $kept_by_net {
  set net [find_or_fail net [$block findNet $name] $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  foreach point $points {
    lassign $point x y px0 py0 px1 py1
    # A new VIA12 at the same point gives the same cut and M1 part
    if {[dict exists $new_vias $name] && [list VIA12 $x $y] in [dict get $new_vias $name]} {
      puts "eco_splice: kept via of $name at $x $y left out, the route has the same via there"
      incr kept_covered
      continue
    }
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
    # M2 for minimum area, from the wire that the via stood on before the change
    $encoder addRect $px0 $py0 $px1 $py1
  }
  $encoder end
}
puts "eco_splice: [expr {[llength $kept] - $kept_covered}] start vias kept on [dict size $kept_by_net] nets, $kept_covered equal to a new via"

# Every touched net with two or more pins must now have wires
set names [open $eco_dir/touched.txt]
set touched [split [string trim [read $names]] \n]
close $names
set missing {}
foreach name $touched {
  set net [find_or_fail net [$block findNet $name] $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
puts "eco_splice: wires of [llength $spliced] touched nets spliced"
if {[llength $missing] > 0} {
  error "eco_splice: [llength $missing] touched nets without wires: [lrange $missing 0 9]"
}

# Check the routing
# The router's report lists every marker in the scratch session, where only
# the touched nets were routed.
# A marker against an obstruction meets only the scratch session's own
# blockages (kept vias' pads, the M1 rings, the places of earlier breaks):
# none of them is in the block, where the kept vias are real wires that
# the rule check below sees. Such markers are counted apart, and the rule
# check on the spliced block judges those places.
set markers 0
set on_blockages 0
set report [open $eco_dir/drc.rpt]
set text [read $report]
close $report
foreach {match kind sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
  if {[string first "obstruction" $sources] >= 0} {
    incr on_blockages
  } else {
    incr markers
  }
}
if {$markers + $on_blockages != [regexp -all {violation type:} $text]} {
  error "eco_splice: [regexp -all {violation type:} $text] router markers in the report, [expr {$markers + $on_blockages}] read"
}

# Count signal wires on M1 anywhere
set on_m1 {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend on_m1 [$net getName]
      }
    }
  }
}
set on_m1 [lsort -unique $on_m1]
set routed [design_is_routed -verbose]
puts "eco_splice: $markers router markers between nets, $on_blockages against the scratch session's blockages only"

# Check the rules around the touched nets with every wire a regular one
# In the scratch session the held wires were special, and the router
# does not hold every rule against special wiring (corner spacing and end
# of line, for two). Each break becomes a blockage for the next route
# attempt, grown by one M2 pitch, and the stage routes again. An end of
# line or spacing break grows along its layer's direction only: grown
# across as well, such a blockage closed the neighbouring tracks, the only
# way into some pins, and the router then shorted into it. A corner break
# grows both ways, since the wire moved one track over met the same held
# corner again.
set x0 {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set box [odb::dbWirePathShape_shape_get $path_shape]
      if {$x0 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
}
set margin [$block micronsToDbu 2.0]
file delete $eco_dir/check_drc.rpt
drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -output_file $eco_dir/check_drc.rpt -marker_name [file tail $eco_dir]
if {![file exists $eco_dir/check_drc.rpt]} {
  error "eco_splice: the rule check wrote no report"
}
set breaks {}
set report [open $eco_dir/check_drc.rpt]
set text [read $report]
close $report
# Only breaks on a touched net are the ECO's: the start passed the rule check,
# and a box's edge cuts other nets' shapes into false breaks.
set others 0
set found {}
foreach {match kind sources x_lo y_lo x_hi y_hi layer_name} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set own 0
  foreach source [split $sources " "] {
    if {[string match net:* $source] && [string range $source 4 end] in $touched} {
      set own 1
    }
  }
  if {!$own} {
    incr others
    continue
  }
  set grow 36
  if {[string match "Corner Spacing*" $kind]} {
    # A corner break lies between two tracks: the next track over would
    # meet the same held corner, so both ways are blocked
    lassign [list $grow $grow] grow_x grow_y
  } elseif {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    lassign [list $grow 0] grow_x grow_y
  } else {
    lassign [list 0 $grow] grow_x grow_y
  }
  # A break reported as an edge has no width across: give it half a wire
  if {$grow_y == 0 && $y_lo == $y_hi} {
    set grow_y 9
  } elseif {$grow_x == 0 && $x_lo == $x_hi} {
    set grow_x 9
  }
  lappend breaks [list $layer_name \
    [expr {[$block micronsToDbu $x_lo] - $grow_x}] [expr {[$block micronsToDbu $y_lo] - $grow_y}] \
    [expr {[$block micronsToDbu $x_hi] + $grow_x}] [expr {[$block micronsToDbu $y_hi] + $grow_y}]]
  lappend found [list $kind $layer_name $x_lo $y_lo $x_hi $y_hi $sources]
}
set counted [regexp -all {violation type:} $text]
if {$counted != [llength $breaks] + $others} {
  error "eco_splice: $counted rule breaks in the report, [llength $breaks] read"
}
puts "eco_splice: $counted rule breaks in the box around the touched nets, $others on other nets only"
puts "eco_splice: [llength $breaks] rule breaks on touched nets"
foreach entry $found {
  lassign $entry kind layer_name x_lo y_lo x_hi y_hi sources
  puts "eco_splice:   $kind on $layer_name ($x_lo, $y_lo) - ($x_hi, $y_hi): $sources"
}

# The pin of a touched net nearest a point, and that net's shapes and
# those of the other sources on one layer near a box
proc nearest_pin {net x y} {
  set best {}
  set best_gap {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$best_gap eq {} || $gap < $best_gap} {
      set best "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}
proc shapes_near {name layer_name box} {
  global block touched kept
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set layers [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]
        if {$layer_name ni $layers} {
          continue
        }
        set what "via [$via getName] at $x $y"
        if {$name ni $touched} {
          set origin "held start"
        } elseif {[lsearch -exact $kept [list $name $x $y]] >= 0} {
          set origin "kept start"
        } else {
          set origin "new"
        }
      } else {
        if {[[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        set what "$layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        set origin [expr {$name in $touched ? "new" : "held start"}]
      }
      lappend shapes "$origin $what of $name"
    }
  }
  return $shapes
}

# A place blocked in an earlier attempt and broken again cannot converge
set earlier {}
if {[file exists $eco_dir/drc_blocks.txt]} {
  set blocks_file [open $eco_dir/drc_blocks.txt]
  set earlier [split [string trim [read $blocks_file]] \n]
  close $blocks_file
}
set kept [lmap entry $kept {lrange $entry 0 2}]
set repeated {}
foreach entry $breaks details $found {
  if {$entry ni $earlier} {
    continue
  }
  lassign $details kind layer_name x_lo y_lo x_hi y_hi sources
  set box [lmap value [list $x_lo $y_lo $x_hi $y_hi] {$block micronsToDbu $value}]
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set near [list [expr {[lindex $box 0] - 40}] [expr {[lindex $box 1] - 40}] [expr {[lindex $box 2] + 40}] [expr {[lindex $box 3] + 40}]]
  foreach source [split $sources " "] {
    if {![string match net:* $source]} {
      continue
    }
    set name [string range $source 4 end]
    if {$name in $touched} {
      lassign [nearest_pin [$block findNet $name] $x $y] pin gap
      lappend repeated "$kind on $layer_name ($x_lo, $y_lo) - ($x_hi, $y_hi) of net $name, pin $pin ($gap nm away),\
        shapes: [join [concat {*}[lmap other [split $sources " "] {shapes_near [string range $other 4 end] $layer_name $near}]] {; }]"
      break
    }
  }
}
if {[llength $repeated] > 0} {
  foreach line $repeated {
    puts "eco_splice: blocked before and broken again: $line"
  }
  error "eco_splice: [llength $repeated] rule breaks on touched nets at places that an earlier attempt blocked; blocking them again cannot converge: [lindex $repeated 0]"
}
if {[llength $breaks] > 0} {
  set blocks_file [open $eco_dir/drc_blocks.txt a]
  foreach entry [lsort -unique $breaks] {
    puts $blocks_file $entry
  }
  close $blocks_file
  close [open $eco_dir/route_again w]
  puts "eco_splice: the places are blocked for the next route attempt"
  exit 0
}
puts "eco_splice: [llength $on_m1] nets with wire on M1 [lrange $on_m1 0 4], routed $routed"
if {$markers > 0 || [llength $on_m1] > 0 || !$routed} {
  write_db $eco_dir/${top}_failed.odb
  error "eco_splice: routing not clean, see $eco_dir/${top}_failed.odb"
}
write_db $eco_dir/$top.odb
puts "eco_splice: $eco_dir/$top.odb written"
