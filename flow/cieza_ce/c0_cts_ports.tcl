# Cieza-CE C0 port registers

# Bring the port registers within the port-skew bar
# C0's first sign-off read five ungated port registers 42.8 to 47.5 ps
# before the registers' mean at SS and one scan chain head 44.6 ps after
# it, against 41.7 ps at 1.2 GHz. The ungated registers sit on the register
# tree's leaves, which the gated branches' hanging leaves about 47 ps early.
# After the alignment, an ungated port register more than the limit early
# gets a clock buffer of its own, and a gated one more than the limit late
# moves to the top net below its gate. Moving gated registers by their
# estimated offsets alone, the first version of this step, moved 639 clock
# pins and left 398 pins over 60 ps of clock slew.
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

    # Hang a late gated register on the top net below its gate
    if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]] && $offset > $c0_port_limit && $net ne $root} {
      set gain [expr {[c0_net_arrival $net] - [c0_net_arrival $root]}]
      if {$gain > 10.0} {
        $clock_pin disconnect
        $clock_pin connect $root
        incr c0_moves
        incr changed
        puts [format "c0 ports: %s at %+.1f ps moved to %s, about %.1f ps earlier" $name $offset [$root getName] $gain]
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
