# Cieza-CE C0 port registers

# Bring the port registers within the port-skew bar
# C0's first sign-off read five ungated port registers 42.8 to 47.5 ps
# before the registers' mean at SS and one scan chain head 44.6 ps after
# it, against 41.7 ps at 1.2 GHz. The ungated registers sit on the register
# tree's leaves, which the gated branches' hanging leaves about 47 ps early.
# After the alignment, an ungated port register more than the limit early
# gets a clock buffer of its own, and a register more than the limit late
# moves to the net of its branch nearby that brings it nearest the mean.
# Two earlier forms failed at the clock tree stage: moving every port
# register by its estimated offset moved 639 clock pins and left 398 pins
# over 60 ps of clock slew, and hanging late registers on the top net
# below their gate made them 110 to 148 ps early, with 238 ps of slew and
# hold at -204 ps after repair.
set c0_port_limit 30.0
set c0_delay_buffer BUFx4_ASAP7_75t_L

proc c0_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Take each port register on clk once, by its database instance
set c0_registers [dict create]
foreach cell $port_registers {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && $inst ne "" && [string match SDF* [[$inst getMaster] getName]]} {
    dict set c0_registers [$inst getName] $inst
  }
}

set c0_buffers 0
set c0_moves 0
set c0_gained [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
  set mean [c0_register_mean]
  set changed 0
  dict for {name inst} $c0_registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set root [branch_root $net]
    set gate [driver $root]
    set offset [expr {[get_property [get_pins "$name/CLK"] arrival_max_rise] - $mean}]

    # Delay an early ungated register by a buffer of its own
    if {$root eq $core_clock && $offset < -$c0_port_limit} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $c0_delay_buffer] c0_port_delay_$c0_buffers]
      set delayed [odb::dbNet_create $block c0_port_clock_$c0_buffers]
      $delayed setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin connect $delayed
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr c0_buffers
      incr changed
      puts [format "c0 ports: %s at %+.1f ps gets clock buffer %s" $name $offset [$buffer getName]]
      continue
    }

    # Move a late register to the net of its branch nearest the mean
    if {$offset > $c0_port_limit} {
      lassign [$clock_pin getAvgXY] found x y
      set here [c0_net_arrival $net]
      set best {}
      set best_error [expr {abs($offset)}]
      foreach candidate [tree_nets $root] {
        set source [driver $candidate]
        if {$source eq {} || $candidate eq $net || [string match clknet_memory_* [$candidate getName]]
            || [string match c0_port_clock_* [$candidate getName]]} {
          continue
        }
        lassign [$source getLocation] source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) > $search_radius || ![fits_load $candidate $x $y $move_reach]} {
          continue
        }
        set error [expr {abs($offset - ($here - [c0_net_arrival $candidate]))}]
        if {$error < $best_error - 5.0} {
          set best $candidate
          set best_error $error
        }
      }
      if {$best ne {}} {
        $clock_pin disconnect
        $clock_pin connect $best
        dict set c0_gained $best 1
        incr c0_moves
        incr changed
        puts [format "c0 ports: %s moved from %+.1f ps to %s (%+.1f ps expected)" $name $offset [$best getName] $best_error]
      } else {
        puts [format "c0 ports: %s stays %+.1f ps from the mean" $name $offset]
      }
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

# Upsize the drivers of the nets that took a moved pin
# A moved pin adds wire to a leaf, and the tree's slew pass has run
# already: two moved registers reached 71.2 ps of clock slew at SS.
dict for {net unused} $c0_gained {
  for {set step 1} {$step <= 3} {incr step} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    set source [driver $net]
    set next [larger_size $source]
    if {$worst <= $clock_slew_target || $next eq {}} {
      break
    }
    $source swapMaster [[ord::get_db] findMaster $next]
    estimate_parasitics -placement
    puts [format "c0 ports: %s upsized to %s for %.1f ps of clock slew on %s" [$source getName] $next $worst [$net getName]]
  }
}
detailed_placement
estimate_parasitics -placement
