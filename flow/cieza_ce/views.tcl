# Cieza-CE hand-off views

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
# Constraints that a respin adds to both modes, read after each mode's own
set extra_sdc [expr {[info exists ::env(VIEW_EXTRA_SDC)] ? $::env(VIEW_EXTRA_SDC) : {}}]
file mkdir $views_dir
set ::clock_tree_built 1
set_thread_count $threads
suppress_message STA 1111
suppress_message STA 1212

if {$view eq "abstract"} {
  load_design final func
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the notch by its placement blockage
  set die [$block getDieArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend notch [list [$box xMin] [$box yMin]]
    }
  }
  if {[llength $notch] != 1} {
    error "views: [llength $notch] placement blockages reach the northeast corner, expected the notch alone"
  }
  lassign [lindex $notch 0] notch_x notch_y
  puts [format "views: notch from (%.3f %.3f)" [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

  # Check that nothing of the block lies in the notch
  # The abstract shows the notch as free, so a cell, wire or pin there would
  # be hidden from the top level.
  proc in_notch {box} {
    expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_notch $box]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[in_notch $box]} {
          lappend intruders "supply wire [$net getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape xMax] > $notch_x && [$shape yMax] > $notch_y} {
          lappend intruders "wire [$net getName]"
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  if {[llength $intruders] > 0} {
    error "views: [llength $intruders] objects in the notch: [lrange $intruders 0 9]"
  }
  puts "views: the notch holds no cell, wire or pin"

  # Write the abstract without the notch's routing obstructions
  # Those obstructions only kept the router out, and written out they would
  # close the notch to the top level. The database is not saved.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set raw_lef $views_dir/$top.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # Give every occupied layer the L and add the outline
  # write_abstract_lef obstructs each occupied layer over the bounding box
  # of its shapes, notch included. Each layer is obstructed over the whole
  # L instead, and an OVERLAP polygon gives the rectilinear outline, since
  # SIZE can give only the box. OVERLAP goes last, because a reader whose
  # technology lacks that layer (the kit's LEF has it commented out) drops
  # the rest of the obstruction section after it.
  proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }
  set width [microns [expr {[$die xMax] - [$die xMin]}]]
  set height [microns [expr {[$die yMax] - [$die yMin]}]]
  set corner_x [microns [expr {$notch_x - [$die xMin]}]]
  set corner_y [microns [expr {$notch_y - [$die yMin]}]]
  set l_rects [list "0.000 0.000 $width $corner_y" "0.000 $corner_y $corner_x $height"]
  set source [open $raw_lef]
  set lines [split [read $source] "\n"]
  close $source
  set lef {}
  set layers {}
  set section macro
  foreach line $lines {
    switch -regexp -matchvar match -- $line {
      {^\s*OBS\s*$} {
        set section obstructions
      }
      {^\s*LAYER\s+(\S+)\s*;\s*$} {
        if {$section ne "obstructions"} {
          lappend lef $line
        } elseif {[lindex $match 1] ni $layers} {
          lappend layers [lindex $match 1]
        }
      }
      {^\s*(RECT|POLYGON)\s} {
        if {$section ne "obstructions"} {
          lappend lef $line
        }
      }
      {^\s*END\s*$} {
        if {$section eq "obstructions"} {
          lappend lef "  OBS"
          foreach layer $layers {
            lappend lef "    LAYER $layer ;"
            foreach rect $l_rects {
              lappend lef "      RECT $rect ;"
            }
          }
          lappend lef "    LAYER OVERLAP ;" \
            "      POLYGON 0.000 0.000 $width 0.000 $width $corner_y $corner_x $corner_y $corner_x $height 0.000 $height ;"
          set section done
        }
        lappend lef $line
      }
      default {
        if {$section eq "obstructions"} {
          error "views: unexpected obstruction line in $raw_lef: $line"
        }
        lappend lef $line
      }
    }
  }
  if {$section ne "done"} {
    error "views: $raw_lef has no obstruction section"
  }
  set abstract [open $views_dir/$top.lef.new w]
  puts -nonewline $abstract [join $lef "\n"]
  close $abstract
  file rename -force $views_dir/$top.lef.new $views_dir/$top.lef
  file delete $raw_lef
  puts "views: abstract with an L outline ${width} x ${height} um less the notch from ($corner_x $corner_y), [llength $layers] layers obstructed"

  # Write the netlist without physical cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$top.v

  # Copy the constraints of both modes
  # The copies are written anew, so that make sees them newer than the inputs.
  # A respin's own constraints (VIEW_EXTRA_SDC) follow each mode's.
  dict for {mode files} $sdc_files {
    set copy [open $views_dir/${top}_$mode.sdc w]
    foreach part [concat $files $extra_sdc] {
      set source [open $part]
      puts -nonewline $copy [read $source]
      close $source
    }
    close $copy
  }

  # Extract the routed wires
  puts "views: extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $views_dir/$top.spef
  write_spef $views_dir/$top.spef
  if {![file exists $views_dir/$top.spef]} {
    error "views: no parasitics written, the database has no routed wire"
  }
  puts "views: abstract, netlist, parasitics and constraints in $views_dir"
} else {
  # Read the one corner of this view
  # A session with several corners writes the slow corner's clock-to-output
  # into every view, which would hide hold misses at the top level.
  set corner $view
  define_corners $corner
  foreach vt $block_vts {
    foreach file [dict get $cell_liberty $corner $vt] {
      read_liberty -corner $corner $file
    }
  }
  dict for {macro file} $macro_liberty {
    read_liberty -corner $corner $file
  }
  read_db $build_dir/final/$top.odb

  # Read the functional constraints without port drivers
  # The timing model would otherwise count the clock port's driving cell
  # into every arc, and the top level adds its own driver.
  set constraints {}
  foreach part [dict get $sdc_files func] {
    set source [open $part]
    append constraints [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
    close $source
  }
  set undriven_sdc $views_dir/${top}_func_undriven_$corner.sdc
  set undriven [open $undriven_sdc w]
  puts $undriven $constraints
  close $undriven
  read_sdc $undriven_sdc
  file delete $undriven_sdc
  foreach part $extra_sdc {
    read_sdc $part
  }
  source $platform_rc
  read_spef $views_dir/$top.spef

  # Write the timing model
  puts "views: $corner timing model"
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  puts "views: $views_dir/${top}_$corner.lib written"
}
