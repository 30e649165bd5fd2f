# Cieza-CE global route

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design cts
set_dont_use [get_lib_cells $dont_use]
unset_case_analysis [get_ports scan_en]

# Keep signal wires off M1 and clocks on M4 and above
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layers {M4 M5}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route the guides
puts "grt: global route"
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance on the routed wires
# The margin covers the step to extracted wires: without it 12 pins came
# out of detailed routing up to 0.332 ns against the 0.32 ns limit.
puts "grt: repair design"
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_design.rpt
estimate_parasitics -global_routing

# Repair setup and hold on the routed wires
# Setup needs no margin here, because detailed routing has gained slack
# over global routing on this kit.
set hold_margin [stepping_setting grt_hold_margin 10]
stepping_hook grt_repair
puts "grt: repair timing"
repair_timing -setup -repair_tns 100 {*}[stepping_setting grt_setup_args {}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

# Check antennas on the guides
check_antennas -report_file $build_dir/grt/antenna.rpt

# Report the result
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stepping_hook grt_done
report_design_area
write_guides $build_dir/grt/$top.guide
save_design grt
