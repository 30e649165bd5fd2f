# Cieza-CE B0 respin: splice the routed touched nets into the patched block
#
# Replays the wires that eco_b0_route.tcl wrote with the wire encoder,
# onto the patched database of eco_b0.tcl, whose other nets keep A0's
# wires. Then checks the result and writes the ECO database that the
# final stage fills and streams.

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
set_thread_count $threads
set b0_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/${top}_b0"}]
set eco_dir $b0_dir/eco_b0

suppress_message STA 1111
suppress_message STA 1212
read_libraries
read_db $eco_dir/patched.odb
read_sdc [dict get $sdc_files func]
source $platform_rc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc find_or_fail {kind object name} {
  if {$object eq "NULL"} {
    error "eco_b0_splice: no $kind $name in the patched database"
  }
  return $object
}

# Replay the wires
# Junction ids are those of the scratch wire, mapped to the ids that the
# encoder gives the same points here.
set encoder [odb::dbWireEncoder]
set spliced {}
set net NULL
set lines [open $eco_dir/routed_wires.txt]
while {[gets $lines line] >= 0} {
  set step [lindex $line 0]
  switch -- $step {
    NET {
      set name [lindex $line 1]
      set net [find_or_fail net [$block findNet $name] $name]
      if {[$net getWire] ne "NULL"} {
        error "eco_b0_splice: net $name has wires already"
      }
      $encoder begin [odb::dbWire_create $net]
      array unset junction
      lappend spliced $name
    }
    PATH {
      lassign $line - layer type
      $encoder newPath [find_or_fail layer [$tech findLayer $layer] $layer] $type
    }
    JUNCTION {
      lassign $line - id layer type
      $encoder newPath $junction($id) $type
    }
    SHORT {
      lassign $line - id layer type
      $encoder newPathShort $junction($id) [find_or_fail layer [$tech findLayer $layer] $layer] $type
    }
    VWIRE {
      lassign $line - id layer type
      $encoder newPathVirtualWire $junction($id) [find_or_fail layer [$tech findLayer $layer] $layer] $type
    }
    POINT {
      lassign $line - id x y
      set junction($id) [$encoder addPoint $x $y]
    }
    POINT_EXT {
      lassign $line - id x y ext
      set junction($id) [$encoder addPoint $x $y $ext]
    }
    VIA {
      lassign $line - id via
      set junction($id) [$encoder addVia [find_or_fail via [$block findVia $via] $via]]
    }
    TECH_VIA {
      lassign $line - id via
      set junction($id) [$encoder addTechVia [find_or_fail via [$tech findVia $via] $via]]
    }
    RECT {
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
      error "eco_b0_splice: unknown line '$line'"
    }
  }
}
close $lines
if {$net ne "NULL"} {
  error "eco_b0_splice: the wires of [$net getName] end early"
}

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
puts "eco_b0_splice: wires of [llength $spliced] touched nets spliced"
if {[llength $missing] > 0} {
  error "eco_b0_splice: [llength $missing] touched nets without wires: [lrange $missing 0 9]"
}

# Check the routing
# The router's report lists every marker in the scratch session, where only
# the touched nets were routed.
set markers 0
set report [open $eco_dir/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report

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
puts "eco_b0_splice: $markers router markers"
puts "eco_b0_splice: [llength $on_m1] nets with wire on M1 [lrange $on_m1 0 4], routed $routed"
if {$markers > 0 || [llength $on_m1] > 0 || !$routed} {
  write_db $eco_dir/${top}_failed.odb
  error "eco_b0_splice: routing not clean, see $eco_dir/${top}_failed.odb"
}
write_db $eco_dir/$top.odb
puts "eco_b0_splice: $eco_dir/$top.odb written"
