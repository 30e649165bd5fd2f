# Cieza-CE clock tree

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
load_design place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells $dont_use]

# Free scan_en, so that repair sees the shift paths too
unset_case_analysis [get_ports scan_en]

# Route clocks on M4 and M5 and estimate them there
# The platform estimates every clock wire at 51 ohm/um, more than twice
# what M4 and M5 have, and the tree would be sized for that.
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layers {M4 M5}

# Take the memories off the core clock
# The tree builder puts memories on a macro tree of their own, which
# clocks them well before their registers. They are hung on the register
# tree once it stands. The gated memories keep their own clock gate.
set core_clock [[$block findBTerm clk] getNet]
set memories {}
set gated_memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq $core_clock} {
    $pin disconnect
    lappend memories $inst
  } else {
    lappend gated_memories $inst
  }
}
puts "cts: [llength $memories] memories taken off clk"

# Build the trees for clk and ring_clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Collect the nets of a clock tree down to its gates
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

# Find the driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Find the leaf nets of the ungated clk tree
set leaves {}
foreach net [tree_nets $core_clock] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
puts "cts: [llength $leaves] leaf nets on the ungated clk tree"

# Create a clock buffer for one memory
proc memory_buffer {inst input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set name [regsub -all {[.\[\]]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  set pin [$inst findITerm clk]
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang each memory on the register tree
# Each memory gets a buffer of its own in its pin channel, fed from the
# net above the nearest register leaf, so that it sits at the leaves'
# depth and its 25 fF pin stays off the register leaves. The alignment
# below then moves it to the net that matches the registers' mean.
foreach inst $memories {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [[driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[driver $best] findITerm A] getNet]
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + round(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round(3.0 * $dbu)}]
  }
  memory_buffer $inst $feed $x $y
  puts [format "cts: %s on %s, %.1f um from its leaf" [$inst getName] [$feed getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Buffer the gated memories beside their clock gate
# A single ICGx1 drives the 25 fF pin and its wire with a slew of 300 ps.
foreach inst $gated_memories {
  set gated [[$inst findITerm clk] getNet]
  set gate [driver $gated]
  lassign [$gate getLocation] x y
  memory_buffer $inst $gated [expr {$x + [[$gate getMaster] getWidth]}] $y
  puts "cts: [$inst getName] buffered after [$gate getName]"
}

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers on port paths
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in {rst_n ring_rst_n scan_en}} {
    continue
  }
  lappend port_registers {*}[sta::get_fanout -from $port -endpoints_only -only_cells -flat]
}
foreach port [all_outputs] {
  lappend port_registers {*}[sta::get_fanin -to $port -startpoints_only -only_cells -flat]
}

# Late arrival of a clock pin at the slow corner
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Find the top net of the tree branch that a clock pin hangs on
proc branch_root {net} {
  set source [driver $net]
  while {$source ne {} && [string match BUF* [[$source getMaster] getName]]} {
    set net [[$source findITerm A] getNet]
    set source [driver $net]
  }
  return $net
}

# Balance the gated branches and align the port registers
# Port budgets count from the mean arrival at the registers, and the gated
# branches come out of the tree builder up to 70 ps apart. The clock pin
# of each gate whose registers sit off the mean, and of each ungated port
# register that does, moves to the net of its branch nearby whose arrival
# best makes up the offset.
set align_limit 10.0
set search_radius [expr {round(60.0 * $dbu)}]
set port_names [lmap cell $port_registers {get_full_name $cell}]
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    array unset offsets
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set time [get_property $pin arrival_max_rise]
      set clock_pin [sta::sta_to_db_pin $pin]
      set gate [driver [branch_root [$clock_pin getNet]]]

      # Hang a memory by its own buffer or by its clock gate
      if {[string match fakeram* [get_property $cell ref_name]]} {
        if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]]} {
          lappend offsets([$gate findITerm CLK]) $time
        } else {
          lappend offsets([[driver [$clock_pin getNet]] findITerm A]) $time
        }
        continue
      }
      set total [expr {$total + $time}]
      incr count

      # Group by the gate above, or alone for an ungated port register
      if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]]} {
        lappend offsets([$gate findITerm CLK]) $time
      } elseif {[get_full_name $cell] in $port_names} {
        lappend offsets($clock_pin) $time
      }
    }
    set mean [expr {$total / $count}]
    puts [format "cts: pass %d, %s mean arrival %.1f ps over %d registers" $pass $clock $mean $count]

    # Move each clock pin whose registers sit off the mean
    foreach clock_pin [array names offsets] {
      set values $offsets($clock_pin)
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {abs($offset) <= $align_limit} {
        continue
      }
      set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
      set target [expr {[arrival $name] - $offset}]
      lassign [$clock_pin getAvgXY] found x y
      set radius $search_radius
      if {[string match clkbuf_memory_* [[$clock_pin getInst] getName]]} {
        set radius [expr {2 * $search_radius}]
      }
      set best {}
      set best_error {}
      foreach net [tree_nets [branch_root [$clock_pin getNet]]] {
        set source [driver $net]
        if {$source eq {} || $net eq [$clock_pin getNet] || [string match clknet_memory_* [$net getName]]} {
          continue
        }
        lassign [$source getLocation] source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) > $radius} {
          continue
        }
        set output [lindex [get_pins -of_objects [get_cells [$source getName]] -filter "direction == output"] 0]
        set error [expr {abs([get_property $output arrival_max_rise] - $target)}]
        if {$best_error eq {} || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq {} || $best_error >= abs($offset)} {
        puts [format "cts: %s stays %+.1f ps off the mean over %d registers" $name $offset [llength $values]]
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $best
      puts [format "cts: %s moved from %+.1f ps off the mean over %d registers to %s" \
        $name $offset [llength $values] [$best getName]]
    }
  }
  estimate_parasitics -placement
}

# Buffer the long clock wires that the moves left
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree in place
# The port budgets now count from the mean arrival at the registers, which
# at_mean_arrival finds only once clocks are propagated.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the trees
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at both
# The hold margin covers the step from estimated to extracted parasitics.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_design cts
