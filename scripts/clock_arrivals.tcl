# Clock arrival of every register on clk at the slow corner, memories left out
# Writes one line per register clock pin, name and arrival in ps, for
# scripts/compare_arrivals.py to hold against a sign-off run. PARASITICS
# names the wires the arrivals stand on: "placement" (the clock tree
# stage's estimate), "global" (a global route of the stage's database, as
# the global route stage estimates) or "spef:FILE" (an extraction).

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {![info exists ::env(OUT)]} {
  error "clock_arrivals: OUT names no file"
}
set database $build_dir/$stage/$top.odb
if {![file exists $database]} {
  error "clock_arrivals: no database $database"
}

set ::clock_tree_built 1
load_design $stage func
set_wire_rc -clock -layers {M4 M5}
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
  spef:* {
    set file [string range $parasitics 5 end]
    if {![file exists $file]} {
      error "clock_arrivals: no parasitics file $file"
    }
    read_spef -corner slow $file
  }
  default {
    error "clock_arrivals: unknown parasitics $parasitics (placement, global or spef:FILE)"
  }
}

set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  puts $out [format "%s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  incr count
}
close $out
if {$count == 0} {
  error "clock_arrivals: no register on clk"
}
puts "clock_arrivals: $count clock pins of $stage on $parasitics parasitics in $::env(OUT)"
