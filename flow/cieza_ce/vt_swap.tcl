# Cieza-CE threshold swap on the routed design

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
set upstream [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "route"}]
load_design $upstream
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# Read the routed design's extraction at each corner
# A swap between LVT and SLVT keeps every pin in place, so the wires and
# their parasitics stay valid and nothing is routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$upstream/$top.spef
}
puts "vt_swap: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap the LVT cells of each failing setup path to SLVT
# The target leaves a margin for sign-off's own extraction. Flops keep
# their flavour, so the clock pins' loads stay as the tree was built.
set setup_target [stepping_setting swap_setup_target 3.0]
set hold_floor 0.0
set slvt_suffix [dict get $vt_suffix $fast_vt]
set lvt_suffix [dict get $vt_suffix $main_vt]
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_$lvt_suffix $master] || [string match SDF* $master]
          || [string match TAP* $master] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [[ord::get_db] findMaster [string map [list _75t_$lvt_suffix _75t_$slvt_suffix] $master]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr count
    }
  }
  incr swapped $count
  puts "vt_swap: pass $pass, [llength $paths] endpoints under $setup_target ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# Find the instance of an STA pin, or NULL for a port
proc pin_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getInst]
}

# Swap one instance to another flavour, if it is a logic cell of the flavour given
# Flops, taps, clock gates and dont-touch cells (the spares) keep theirs.
proc swap_flavour {inst from to} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $master] || [string match SDF* $master] || [string match DFF* $master]
      || [string match ICG* $master] || [string match TAP* $master] || [$inst isDoNotTouch]} {
    return 0
  }
  set twin [[ord::get_db] findMaster [string map [list _75t_$from _75t_$to] $master]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# Swap a scan flop to another flavour, if it is of the flavour given
# Only for hold: the flavours of one flop share their pins and clock load.
# Spare flops are dont-touch and keep theirs.
proc swap_flop_flavour {inst from to} {
  set master [[$inst getMaster] getName]
  if {![string match SDF*_ASAP7_75t_$from $master] || [$inst isDoNotTouch]} {
    return 0
  }
  set twin [[ord::get_db] findMaster [string map [list _75t_$from _75t_$to] $master]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# Swap the drivers of the nets over the Liberty slew limit to SLVT
# Twelve pins came out of routing up to 0.332 ns against 0.32 ns behind
# drivers of long, loaded nets. A stronger flavour of the same cell keeps
# the pins and wires where they are.
for {set pass 1} {$pass <= 3} {incr pass} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers [dict create]
  set violators 0
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr violators
    set pin [get_pins [lindex $line 0]]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set inst [pin_inst $driver]
      if {$inst ne "NULL"} {
        dict set drivers $inst 1
      }
    }
  }
  set count 0
  foreach inst [dict keys $drivers] {
    incr count [swap_flavour $inst $lvt_suffix $slvt_suffix]
  }
  incr swapped $count
  puts "vt_swap: slew pass $pass, $violators pins over the limit, $count drivers swapped"
  if {$count == 0} {
    break
  }
}

# Slow the LVT cells of each failing hold path to RVT
# The memories' inputs want 50 ps of hold, and the routed wires gave up to
# 10 ps less hold there than the global route's estimate. A cell is slowed
# only where its pins keep setup_guard of setup slack, and at most two a
# path in each pass, so that setup is timed again between passes.
set hold_target [stepping_setting swap_hold_target 3.0]
set setup_guard [stepping_setting swap_setup_guard 40.0]
# Paths from input ports get more: their budget is the mean clock arrival
# at the port registers, which sign-off measures on its own extraction,
# and its fast-corner hold on wgt_data into the weight skid buffer read
# 4.1 to 5.3 ps below the flow's (-3.1 ps against at least +2.2).
set port_hold_target [stepping_setting swap_port_hold_target 9.0]
set rvt_suffix [dict get $vt_suffix RVT]
proc hold_path_pins {paths} {
  set path_pins {}
  foreach path $paths {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    lappend path_pins $outputs
  }
  return $path_pins
}
set slowed 0
for {set pass 1} {$pass <= 10} {incr pass} {
  # Collect the output pins of each query before the next: a query or a
  # slack retimes and frees the paths of the one before
  set path_pins [hold_path_pins [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $hold_target]]
  lappend path_pins {*}[hold_path_pins [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
    -endpoint_path_count 1 -from [all_inputs -no_clocks] -slack_max $port_hold_target]]
  if {[llength $path_pins] == 0} {
    break
  }
  set count 0
  foreach outputs $path_pins {
    set taken 0
    foreach pin $outputs {
      set inst [pin_inst $pin]
      if {$inst eq "NULL" || $taken >= 2 || [get_property $pin slack_max] < $setup_guard} {
        continue
      }
      if {[swap_flavour $inst $lvt_suffix $rvt_suffix]} {
        incr taken
      }
    }
    # A scan hop from one flop straight into the next has no logic cell:
    # the launching flop itself is slowed where its output keeps the guard
    if {$taken == 0 && [llength $outputs] > 0} {
      set pin [lindex $outputs 0]
      set inst [pin_inst $pin]
      if {$inst ne "NULL" && [get_property $pin slack_max] >= $setup_guard} {
        incr taken [swap_flop_flavour $inst $lvt_suffix $rvt_suffix]
      }
    }
    incr count $taken
  }
  incr slowed $count
  puts "vt_swap: hold pass $pass, [llength $path_pins] paths under $hold_target ps (from ports $port_hold_target ps), $count cells slowed to RVT"
  if {$count == 0} {
    break
  }
}
puts "vt_swap: $slowed cells slowed to RVT"

# Time the swapped design afresh
# After swaps to RVT the session's incremental update once read a setup
# slack of -1,099 ps that a new session on the written database did not
# (+8.1 ps), so the parasitics are read again and every delay recomputed.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$upstream/$top.spef
}

# Count the hold misses after the swaps
set hold_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 \
  -slack_max $hold_floor]
puts "vt_swap: [llength $hold_paths] hold endpoints under $hold_floor ps after the swaps"
report_check_types -max_slew -violators

# Report the result
puts "vt_swap: $swapped cells swapped to SLVT"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stepping_hook vt_swap_done
save_design vt_swap
