# Cieza-CE C0 port registers

# Bring the port registers within the port-skew bar
# C0's first sign-off read five ungated port registers up to 47.5 ps before
# the registers' mean at SS and one scan chain head 44.6 ps after it,
# against 41.7 ps at 1.2 GHz. After the alignment, a port register still
# further than the target from the mean either moves its clock pin to the
# net of its branch that brings it nearest the mean, or, when no net does
# and it is early, gets a clock buffer of its own in front of its clock
# pin. The target leaves room for sign-off's own extraction.
set c0_port_target 20.0
set c0_delay_buffer BUFx4_ASAP7_75t_L
set c0_core_nets [dict create]
foreach net [clock_nets $core_clock] {
  dict set c0_core_nets $net 1
}
set c0_buffers 0
set c0_moves 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]

  # Take each port register once, by its database instance
  set c0_registers [dict create]
  foreach cell $port_registers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne "" && [string match SDF* [[$inst getMaster] getName]]} {
      dict set c0_registers [$inst getName] $inst
    }
  }

  set changed 0
  dict for {name inst} $c0_registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![dict exists $c0_core_nets $net]} {
      continue
    }
    set here [get_property [get_pins "$name/CLK"] arrival_max_rise]
    set offset [expr {$here - $mean}]
    if {abs($offset) <= $c0_port_target} {
      continue
    }

    # Look for a net of the branch nearer the mean
    lassign [$clock_pin getAvgXY] found x y
    set best {}
    set best_error [expr {abs($offset)}]
    foreach candidate [tree_nets [branch_root $net]] {
      set source [driver $candidate]
      if {$source eq {} || $candidate eq $net || [string match clknet_memory_* [$candidate getName]]} {
        continue
      }
      lassign [$source getLocation] source_x source_y
      if {abs($source_x - $x) + abs($source_y - $y) > $search_radius || ![fits_load $candidate $x $y $move_reach]} {
        continue
      }
      set output [lindex [get_pins -of_objects [get_cells [$source getName]] -filter "direction == output"] 0]
      set error [expr {abs([get_property $output arrival_max_rise] + ($here - [c0_net_arrival $net]) - $mean)}]
      if {$error < $best_error - 5.0} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best ne {}} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr c0_moves
      incr changed
      puts [format "c0 ports: %s moved from %+.1f ps to %s (%+.1f ps expected)" $name $offset [$best getName] $best_error]
      continue
    }

    # Delay an early register by a buffer of its own
    if {$offset < 0} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $c0_delay_buffer] c0_port_delay_$c0_buffers]
      set delayed [odb::dbNet_create $block c0_port_clock_$c0_buffers]
      $delayed setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin connect $delayed
      lassign [$inst getLocation] inst_x inst_y
      $buffer setLocation $inst_x $inst_y
      $buffer setPlacementStatus PLACED
      incr c0_buffers
      incr changed
      puts [format "c0 ports: %s at %+.1f ps gets clock buffer %s" $name $offset [$buffer getName]]
    } else {
      puts [format "c0 ports: %s stays %+.1f ps from the mean" $name $offset]
    }
  }
  puts [format "c0 ports: pass %d, mean %.1f ps, %d port registers changed" $pass $mean $changed]
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "c0 ports: $c0_moves clock pins moved, $c0_buffers clock buffers added"
