# Cieza-CE netlist timing

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
load_design synth func

# Report the slow corner without wires
set report $build_dir/synth/timing.rpt
puts "synth_timing: slow corner, ideal clocks, no wire load, into $report"
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $report
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner slow -path_delay max -through [get_nets {*.clamp_high *.clamp_low}] -format end >> $report
report_worst_slack -max >> $report
report_tns >> $report
check_setup -verbose >> $report
puts [exec cat $report]
