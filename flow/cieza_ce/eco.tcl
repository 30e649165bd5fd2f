# Cieza-CE post-route repair

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design route
set block [ord::get_db_block]
set_dont_use [get_lib_cells $dont_use]
unset_case_analysis [get_ports scan_en]

# Restore the global route of every net
# No estimate is made, so repair works on the extracted parasitics alone
# (EST-0027 warns of it). Estimates from placement read the worst paths
# up to 74 ps better than extraction, and those from the guides stop at
# nets that the route stage changed (RSZ-0074).
read_guides $build_dir/grt/$top.guide
global_route -start_incremental

# Read the extracted parasitics at each corner
# Each corner reads the file on its own, because one extraction read while
# both corners are loaded gives the fast corner the wrong delays.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/$top.spef
}
puts "eco: before repair"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Record each net's pins and their places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# Lock every placed cell
# Repair then moves only the cells it adds or resizes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [[$inst getMaster] getName]
  }
}
puts "eco: [expr {[llength $locked] / 2}] cells locked"

# Repair slew, capacitance, setup and hold
# The margins cover the new wires, which carry no parasitics until they
# are routed. A stepping may choose its own repairs and margins in
# flow/cieza_ce/STEPPING_eco_repairs.tcl, which counts among this stage's
# inputs; C0 repairs pin slew and clock pin slew alone there.
set eco_repairs {design setup hold}
set eco_reroute touched
set clock_sink_slew 55.0
set clock_sink_buffer BUFx4_ASAP7_75t_L
set slew_margin 10
set cap_margin 10
set setup_margin 10
set hold_margin 5
set repairs_file flow/cieza_ce/${stepping}_eco_repairs.tcl
if {[file exists $repairs_file]} {
  puts "eco: repairs of stepping $stepping from $repairs_file"
  source $repairs_file
}

# Clock pins on long clock wires (clock_sinks)
# Sign-off allows 60 ps of slew at a register's clock pin at TT. Where the
# wire, not its driver, makes that slew, the fast corner reads the same
# figure as TT (C0: 61.60 ps at FF, 61.51 ps at TT on one pin) and the
# extraction the same as sign-off's, so the registers of a clock net whose
# pins read more than clock_sink_slew at the fast corner take a clock
# buffer of their own, placed at their middle.
proc pin_slew_at {pin scene} {
  array set keys [list -scenes $scene]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rise_fall {rise fall} {
      set slew [$vertex slew_scenes_string $rise_fall $scenes max 0 3]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
if {"clock_sinks" in $eco_repairs} {
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew_at $pin fast]
    if {$slew > $clock_sink_slew} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow_sinks [[$iterm getNet] getName] $iterm
      puts [format "eco: clock pin %s at %.1f ps at the fast corner" [get_full_name $pin] $slew]
    }
  }
  set clock_buffers 0
  dict for {net_name iterms} $slow_sinks {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [$iterm getName]]
    }
    # insert_buffer appends a number to the names that it is given
    set name eco_clock_sink_$clock_buffers
    set inserted [insert_buffer -buffer_cell $clock_sink_buffer -net [get_nets $net_name] -load_pins $pins \
      -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} {
      error "eco: no clock buffer $name inserted on $net_name"
    }
    set name [$buffer getName]
    $buffer setLocation [expr {round(([::tcl::mathfunc::min {*}$xs] + [::tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([::tcl::mathfunc::min {*}$ys] + [::tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    puts "eco: $name ($clock_sink_buffer) drives [llength $pins] clock pins of $net_name"
    incr clock_buffers
  }
  puts "eco: $clock_buffers clock buffers for pins over $clock_sink_slew ps at the fast corner"
}

if {"design" in $eco_repairs} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}

# Legalize the new and resized cells around the locked ones
set resized 0
foreach {inst master} $locked {
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells resized"
detailed_placement -incremental
foreach {inst master} $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Unroute every net whose pins changed or moved
# With eco_reroute "all" (a stepping's choice) every other signal wire goes
# too, and the detailed router routes the block again from the guides: on
# C0's routed block, routing only the touched nets stopped on DRT-1231 at
# a pin of a net that the repair had not touched (C0 closure record).
set after [net_signatures]
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {!([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    lappend changed $net
  }
}
set unrouted $changed
if {[llength $changed] > 0 && $eco_reroute eq "all"} {
  set unrouted [$block getNets]
}
set destroyed 0
foreach net $unrouted {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] nets to route again, $destroyed wires destroyed (reroute $eco_reroute)"

# Route the touched nets, or the whole block again
# The antenna repair repeats the route stage's. With no net touched the
# routed block stays as it is.
if {[llength $changed] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt
  detailed_route \
    -output_drc $build_dir/eco/drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  if {[check_antennas -report_file $build_dir/eco/antenna.rpt]} {
    puts "eco: repair antennas"
    repair_antennas
    detailed_route \
      -output_drc $build_dir/eco/drc.rpt \
      -verbose 1
  }
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Report the result on the estimate of the new wires
puts "eco: after repair"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_design eco
