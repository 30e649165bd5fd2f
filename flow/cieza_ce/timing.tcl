# Cieza-CE timing report

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_design $stage $mode
estimate_parasitics -placement

# Report the worst paths at the slow corner
set report $build_dir/$stage/timing_$mode.rpt
puts "timing: $stage, $mode mode, slow corner, into $report"
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -corner slow -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
