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

# Take the memories and their own clock gates off the core clock
# The tree builder puts memories, and gates that drive only a memory, on a
# macro tree of their own, which clocked the gated input buffers 160 to
# 185 ps before their registers. They are hung on the register tree once
# it stands.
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
    continue
  }
  set gate {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] ne $core_clock} {
    error "cts: the clock gate [$gate getName] of [$inst getName] is not on clk"
  }
  $gate_clock disconnect
  lappend gated_memories $inst $gate
}
puts "cts: [llength $memories] memories and [expr {[llength $gated_memories] / 2}] memory clock gates taken off clk"

# Build the trees for clk and ring_clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  {*}[stepping_setting cts_args {}]

# Buffer clock wires longer than 60 um
# Leaves of the gated column trees spanned up to 90 um and passed 90 ps of
# slew at the slow corner even with a BUFx16f driver.
set clock_wire_limit 60
repair_clock_nets -max_wire_length $clock_wire_limit
stepping_hook cts_tree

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

# Find a net some levels above the register leaf nearest to a point
# A memory's own buffer and wire make it later than the leaves, and the
# alignment below can move it later along the many nets nearby but seldom
# earlier, so it starts three levels above the leaf.
set memory_levels_up 3
proc feed_near {x y} {
  set best {}
  set best_distance {}
  foreach leaf $::leaves {
    lassign [[driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net $best
  for {set level 0} {$level < $::memory_levels_up} {incr level} {
    set source [driver $net]
    if {$source eq {} || ![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  return [list $net $best_distance]
}

# Hang each memory on the register tree
# Each memory gets a buffer of its own in its pin channel, so that its
# 25 fF pin stays off the register leaves. The alignment below then moves
# it to the net that gives it its lead.
foreach inst $memories {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lassign [feed_near $x $y] feed distance
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + round(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round(3.0 * $dbu)}]
  }
  memory_buffer $inst $feed $x $y
  puts [format "cts: %s on %s, %.1f um from its leaf" [$inst getName] [$feed getName] \
    [expr {double($distance) / $dbu}]]
}

# Hang each memory clock gate the same way and buffer its memory after it
# A single ICGx1 drives the 25 fF pin and its wire with a slew of 300 ps.
foreach {inst gate} $gated_memories {
  lassign [$gate getLocation] x y
  lassign [feed_near $x $y] feed distance
  [$gate findITerm CLK] connect $feed
  memory_buffer $inst [[$inst findITerm clk] getNet] [expr {$x + [[$gate getMaster] getWidth]}] $y
  puts [format "cts: %s buffered after %s on %s, %.1f um from its leaf" [$inst getName] [$gate getName] \
    [$feed getName] [expr {double($distance) / $dbu}]]
}

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains along the tree
source flow/cieza_ce/scan_order.tcl
order_chains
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

# Check that a net can take one more clock pin at a point
# A move may add one pin and a short wire to a net, but never load it past
# the tree's own cluster size: eleven moved pins on one leaf once gave 31
# sinks and a slew of 90 ps. The wire that a move adds is bounded by the
# distance to the net's nearest pin, not by the net's whole span, because
# the upper nets that give the earliest arrivals span the die already.
set move_fanout [stepping_setting move_fanout 22]
set move_reach [expr {round([stepping_setting move_reach 20.0] * $dbu)}]
proc fits_load {net x y reach} {
  set pins [$net getITerms]
  if {[llength $pins] >= $::move_fanout} {
    return 0
  }
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Balance the gated branches and align the port registers
# Port budgets count from the mean arrival at the registers, and the gated
# branches come out of the tree builder up to 70 ps apart. The clock pin
# of each gate whose registers sit off the mean, and of each ungated port
# register that does, moves to the net of its branch nearby whose arrival
# best makes up the offset.
#
# Every memory leads the registers' mean by memory_lead. The memories'
# inputs need 50 ps of hold at every corner, which took over 9,000 hold
# buffers with the memories at the mean, while their setup had 38 ps or
# more to spare and their read paths over 200 ps.
set align_limit [stepping_setting align_limit 10.0]
set memory_lead [stepping_setting memory_lead 35.0]
set search_radius [expr {round([stepping_setting align_radius 60.0] * $dbu)}]
set port_names [lmap cell $port_registers {get_full_name $cell}]
set memory_pins [dict create]
for {set pass 1} {$pass <= [stepping_setting align_passes 3]} {incr pass} {
  foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    # The pins are kept in the order of the registers, in a dict: an
    # array keyed by the pins' handles, which hold memory addresses, gave
    # another order in every run, and so another tree
    set offsets [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set time [get_property $pin arrival_max_rise]
      set clock_pin [sta::sta_to_db_pin $pin]
      set gate [driver [branch_root [$clock_pin getNet]]]

      # Hang a memory by its own buffer or by its clock gate
      if {[string match fakeram* [get_property $cell ref_name]]} {
        if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]]} {
          set memory_pin [$gate findITerm CLK]
        } else {
          set memory_pin [[driver [$clock_pin getNet]] findITerm A]
        }
        dict lappend offsets $memory_pin [expr {$time + $memory_lead}]
        dict set memory_pins $memory_pin 1
        continue
      }
      set total [expr {$total + $time}]
      incr count

      # Group by the gate above, or alone for an ungated port register
      if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]]} {
        dict lappend offsets [$gate findITerm CLK] $time
      } elseif {[get_full_name $cell] in $port_names} {
        dict lappend offsets $clock_pin $time
      }
    }
    set mean [expr {$total / $count}]
    puts [format "cts: pass %d, %s mean arrival %.1f ps over %d registers" $pass $clock $mean $count]

    # Move each clock pin whose registers sit off the mean
    dict for {clock_pin values} $offsets {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {abs($offset) <= $align_limit} {
        continue
      }
      set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
      set target [expr {[arrival $name] - $offset}]
      lassign [$clock_pin getAvgXY] found x y
      set radius $search_radius
      set reach $move_reach
      if {[dict exists $memory_pins $clock_pin]} {
        set radius [expr {2 * $search_radius}]
        set reach [expr {2 * $move_reach}]
      }
      set best {}
      set best_error {}
      foreach net [tree_nets [branch_root [$clock_pin getNet]]] {
        set source [driver $net]
        if {$source eq {} || $net eq [$clock_pin getNet] || [string match clknet_memory_* [$net getName]]} {
          continue
        }
        lassign [$source getLocation] source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) > $radius || ![fits_load $net $x $y $reach]} {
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

stepping_hook cts_aligned

# Buffer the long clock wires that the moves left
repair_clock_nets -max_wire_length $clock_wire_limit
detailed_placement
estimate_parasitics -placement

# Move the chain ends that the alignment left far from the mean
move_chain_ends
estimate_parasitics -placement

# Move each lone clock buffer to the middle of its sinks
# The wire repair puts its buffers along the long wire, and one of them
# sat 45 um below the 12 sinks it drove: 72 ps of slew at TT behind a
# BUFx24 whose own output edge was 16 ps. A buffer that is the only load
# of its input net moves to the median of its sinks, which shortens its
# loaded wire and lengthens the lightly loaded one before it.
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [string match fakeram* $master]} {
      continue
    }
    set output {}
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne {} && $output ne "NULL"} {
      lappend nets {*}[clock_nets $output]
    }
  }
  return $nets
}
set clock_move_limit [expr {round(15.0 * $dbu)}]
set buffers_moved 0
foreach net [concat [clock_nets $core_clock] [clock_nets [[$block findBTerm ring_clk] getNet]]] {
  set source [driver $net]
  if {$source eq {} || ![string match BUF* [[$source getMaster] getName]]} {
    continue
  }
  set input [[$source findITerm A] getNet]
  if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [$source getLocation] source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) > $clock_move_limit} {
    $source setLocation $x $y
    incr buffers_moved
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $buffers_moved lone clock buffers moved to the middle of their sinks"


# Upsize the clock drivers whose sinks see too much slew
# Sign-off allows 60 ps at the typical corner. The slow corner's target
# leaves room for the routed wires: a target of 70 ps gave 61 ps at the
# typical corner on 9 routed clock pins.
set clock_slew_target [stepping_setting clock_slew_target 64.0]
# The buffers that the wire repair inserts come in all sizes. A driver
# that has no larger size has its own driver upsized instead, since a
# slow input edge was the cause behind the largest buffer.
set clock_sizes {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
proc larger_size {inst} {
  set name [[$inst getMaster] getName]
  set index [lsearch $::clock_sizes $name]
  set next [lindex $::clock_sizes $index+1]
  if {$index < 0 || $next eq {} || [string range $next 0 2] ne [string range $name 0 2]} {
    return {}
  }
  return $next
}
for {set pass 1} {$pass <= 6} {incr pass} {
  set slow_drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_target} {
      continue
    }
    set source [driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$source ne {}} {
      dict set slow_drivers $source 1
    }
  }
  set resized 0
  foreach source [dict keys $slow_drivers] {
    set next [larger_size $source]
    if {$next eq {}} {
      set input [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
      set upstream [driver [$input getNet]]
      if {$upstream ne {} && [larger_size $upstream] ne {}} {
        puts "cts: [$source getName] has no larger size, its driver [$upstream getName] is upsized"
        set source $upstream
        set next [larger_size $upstream]
      } else {
        puts "cts: [$source getName] ([[$source getMaster] getName]) drives clock pins over $clock_slew_target ps and has no larger size"
        continue
      }
    }
    $source swapMaster [[ord::get_db] findMaster $next]
    incr resized
  }
  puts "cts: slew pass $pass, $resized clock drivers upsized"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Report the worst clock pin slew
# The slow corner's slew bounds the typical one, which sign-off judges.
proc report_clock_slew {} {
  set worst 0.0
  set worst_pin {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "cts: worst clock pin slew at the slow corner %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]
}

# Read the constraints again with the tree in place
# The port budgets now count from the mean arrival at the registers, which
# at_mean_arrival finds only once clocks are propagated.
set ::clock_tree_built 1
foreach file [dict get $sdc_files func] {
  read_sdc $file
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the trees
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_clock_slew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at both
# The hold margin covers the step from estimated to extracted parasitics.
set setup_margin [stepping_setting cts_setup_margin 10]
set hold_margin [stepping_setting cts_hold_margin 10]
stepping_hook cts_repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}[stepping_setting cts_setup_args {}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_clock_slew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
stepping_hook cts_done
save_design cts
