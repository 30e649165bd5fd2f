# Cieza-CE detailed route

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design grt
if {![grt::have_routes]} {
  error "route: the global route database holds no guides"
}

# Route signals on M2 to M7
# M1 carries only cell wiring and pin access, so the B0 respin can leave
# it unchanged.
puts "route: detailed route"
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route/drc.rpt \
  -output_maze $build_dir/route/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Repair antennas and route the repairs
# The kit gives no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build_dir/route/antenna.rpt]} {
  puts "route: repair antennas"
  repair_antennas
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/route/drc.rpt \
    -verbose 1
}

# Check the result
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
report_design_area
save_design route
