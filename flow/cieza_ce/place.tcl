# Cieza-CE placement

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
load_design floorplan
set_dont_use [get_lib_cells $dont_use]

# Keep signal wires off M1, which the B0 respin must leave untouched
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Spread the cells
global_placement -density [stepping_setting place_density 0.55] -timing_driven -routability_driven {*}[stepping_setting place_args {}]

# Add spares and stitch the chains on the placed cells
source flow/cieza_ce/spares.tcl
source flow/cieza_ce/scan.tcl

# Free scan_en for repair, because its case analysis hides a fanout of every flop
unset_case_analysis [get_ports scan_en]

# Buffer the ports and repair slew, capacitance and fanout
# The margins cover routed wires, which came out longer than the estimate.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# Legalize
detailed_placement
stepping_hook place_done
check_placement -verbose
report_design_area
save_design place

# Draw the cells without the grid, 1000 pixels across, because narrower pictures drop rows under a pixel
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build_dir/place/$top.png
