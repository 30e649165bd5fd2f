# Cieza-CE timing after the clock tree

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set ::clock_tree_built 1
load_design $stage $mode
set_wire_rc -clock -layers {M4 M5}

# Take parasitics from the stage's own wires
# Placed stages get estimates, the global route its guides, and routed
# stages an extraction that is read at each corner.
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  grt {
    read_guides $build_dir/grt/$top.guide
    estimate_parasitics -global_routing
  }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$stage/timing.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/$stage/timing.spef
    }
  }
}

# Report setup at the slow corner and hold at both
set report $build_dir/$stage/timing_$mode.rpt
puts "timing: $stage, $mode mode, into $report"
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
foreach corner {slow fast} {
  puts "timing: worst paths at the $corner corner"
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area
