# Cieza-CE congestion estimate

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set stage $::env(STAGE)
load_design $stage

# Route globally on the signal layers and report overflow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
puts "congestion: global route of $stage"
global_route -allow_congestion -congestion_report_file $build_dir/$stage/congestion.rpt -verbose
