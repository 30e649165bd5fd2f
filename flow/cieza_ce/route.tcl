# Cieza-CE detailed route

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design grt
if {![grt::have_routes]} {
  error "route: the global route database holds no guides"
}

# Check the memory pins sit on the M4 tracks
# The floorplan places them so. A memory off the tracks cannot be reached by
# the router (DRT-0255).
set block [ord::get_db_block]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm clk] getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch != 0} {
      error "route: [$inst getName] has its pins off the M4 tracks"
    }
  }
}

# Route signals on M2 to M7
# M1 carries only cell wiring and pin access, so the B0 respin can leave
# it unchanged.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
puts "route: detailed route"
detailed_route \
  -output_drc $build_dir/route/drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Repair antennas and route the repairs
# The kit gives no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build_dir/route/antenna.rpt]} {
  puts "route: repair antennas"
  repair_antennas
  detailed_route \
    -output_drc $build_dir/route/drc.rpt \
    -verbose 1
}

# Check the result
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
report_design_area
save_design route
