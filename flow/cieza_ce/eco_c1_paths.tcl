# Cieza-CE C1 paths through the change
# Sourced with C0's or C1's database, constraints and parasitics loaded.
# On C0's database (c1_built 0) only the old paths exist. The ECO session
# names the nets that it found in c1_nets; otherwise they are read from
# the inputs of the new gates.

if {![info exists c1_built]} {
  set c1_built 1
}

# Find the net on an input pin of the gate that drives a net
proc input_net {output pin} {
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets $output] -filter "direction == output"]]
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/$pin]]]
}
if {![info exists c1_nets]} {
  set c1_nets [dict create \
    accept [input_net u_ring.clamp_full_next_n A1] \
    take [input_net u_settings.clamp_full_next_n A1] \
    apply [input_net u_sequencer.clamp_full_next_n A1]]
  foreach lane {0 1 2 3} {
    dict set c1_nets low$lane [input_net u_tp_requant.u_lane$lane.value_0_in_range B]
  }
}

# Find the new flops by their output nets
proc flop_of {name} {
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]]
  if {[llength $cells] != 1} {
    error "eco_c1 paths: no single flop drives $name"
  }
  return $cells
}

# Worst setup slack at the slow corner and hold slack at the fast one
proc slack_of {title delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "eco_c1 paths: no $delay path for $title"
  }
  set path [lindex $paths 0]
  return [format "%7.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc report_group {title args} {
  puts [format "eco_c1 paths: %-30s setup SS %s" $title [slack_of $title max slow {*}$args]]
  if {$title ne "held into pending"} {
    puts [format "eco_c1 paths: %-30s hold FF  %s" $title [slack_of $title min fast {*}$args]]
  }
}

puts "eco_c1 paths: worst slack by group, [expr {$c1_built ? {C1} : {C0 before the change}}]"
report_group "flag register" -to [get_pins {u_tp_requant.saturation*/D}]
foreach lane {0 1 2 3} {
  set prefix u_tp_requant.u_lane$lane
  report_group "lane $lane clamp_high" -through [get_nets $prefix.clamp_high]
  report_group "lane $lane clamp_low" -through [get_nets [dict get $c1_nets low$lane]]
  if {$c1_built} {
    report_group "lane $lane bit 0 select" -through [get_nets $prefix.result_0]
  }
}
report_group "update accepted" -through [get_nets [dict get $c1_nets accept]]
report_group "take" -through [get_nets [dict get $c1_nets take]]
report_group "apply" -through [get_nets [dict get $c1_nets apply]]
if {$c1_built} {
  set held_flop [flop_of {u_ring.held_settings_n[73]}]
  set pending_flop [flop_of {u_settings.pending_settings_n[73]}]
  set running_flop [flop_of {u_sequencer.settings_q_n[73]}]
  report_group "held copy in" -to $held_flop
  # The crossing has no hold check
  report_group "held into pending" -from $held_flop -to $pending_flop
  report_group "pending into running" -from $pending_flop -to $running_flop
  report_group "running copy into the lanes" -from $running_flop
}
