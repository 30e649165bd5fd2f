# Cieza-CE C0 port hold after routing

# Slow the port paths that keep little hold at either corner
# The swap stage before this looks at the fast corner only. C0's port paths
# also missed hold at SS in sign-off (scan_in[6], -13.0 ps), so paths from
# input ports are slowed to RVT at both corners up to this target, which
# covers the 17 ps that sign-off read below the flow.
set c0_port_hold_target 20.0
set c0_slowed 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set path_pins {}
  foreach scene {slow fast} {
    lappend path_pins {*}[hold_path_pins [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
      -endpoint_path_count 1 -from [all_inputs -no_clocks] -slack_max $c0_port_hold_target]]
  }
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
    incr count $taken
  }
  incr c0_slowed $count
  puts "c0 ports: hold pass $pass, [llength $path_pins] port paths under $c0_port_hold_target ps at SS or FF, $count cells slowed to RVT"
  if {$count == 0} {
    break
  }
}
puts "c0 ports: $c0_slowed cells on port paths slowed to RVT"

# Time the result afresh
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$upstream/$top.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
