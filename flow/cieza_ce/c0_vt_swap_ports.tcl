# Cieza-CE C0 port hold after routing

# Read the constraints again on the extracted wires
# The stage reads its SDC before the extraction, so at_mean_arrival takes
# the register that sets the port budgets' clock from arrivals without
# wires. Sign-off takes the register nearest the mean on extracted wires,
# at each corner. On the build of commit ebe6d32 the stage's register
# launched the port paths 21 ps later at FF than sign-off's: the flow read
# +21.2 ps of hold on wgt_data[216] where sign-off read -0.1 ps. Read
# again here, as sign-off's timing notes ask of a flow after the tree,
# the flow reads +0.3 ps on that path (C0 closure record).
foreach file [dict get $sdc_files func] {
  read_sdc $file
}
unset_case_analysis [get_ports scan_en]

# Slow the port paths that keep little hold at either corner
# The swap stage before this looks at the fast corner only, and on the
# stage's first reading of the SDC. Paths from input ports are slowed to
# RVT at both corners up to this target. Before the constraints were read
# again here, sign-off read port hold up to 21 ps below the flow (scan_in[6]
# at SS, -13.0 ps, in the first sign-off); now the gap seen is 0.4 ps, and
# the target keeps 10 ps for the step from one build's wires to another's.
set c0_port_hold_target 10.0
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
