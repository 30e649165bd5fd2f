# Cieza-CE estimate against extraction

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design route
set_wire_rc -clock -layers {M4 M5}
set report_file $build_dir/route/correlation.txt
set paths 40

# Find the worst endpoints on extracted parasitics
# Each corner reads the file on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/$top.spef
}
set setup_ends {}
foreach path [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count $paths -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 0 $paths-1] {
  lappend setup_ends [get_full_name [get_property $path endpoint]]
}
set hold_ends {}
foreach path [lrange [find_timing_paths -path_delay min -scenes fast -group_path_count $paths -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 0 $paths-1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]]
}

# Read the slack of each endpoint under the current parasitics
proc endpoint_slacks {pins delay scene} {
  set slacks {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene] 0]
    lappend slacks [get_property $path slack]
  }
  return $slacks
}
set extracted_setup [endpoint_slacks $setup_ends max slow]
set extracted_hold [endpoint_slacks $hold_ends min fast]

# Estimate the same paths from the guides and from placement
read_guides $build_dir/grt/$top.guide
estimate_parasitics -global_routing
set guide_setup [endpoint_slacks $setup_ends max slow]
set guide_hold [endpoint_slacks $hold_ends min fast]
estimate_parasitics -placement
set placed_setup [endpoint_slacks $setup_ends max slow]
set placed_hold [endpoint_slacks $hold_ends min fast]

# Tabulate the gaps
set output [open $report_file w]
proc row {output args} {
  puts $output [format "%-72s %9s %9s %9s %9s %9s" {*}$args]
}
foreach {title ends extracted guide placed} [list \
  "setup, slow corner" $setup_ends $extracted_setup $guide_setup $placed_setup \
  "hold, fast corner" $hold_ends $extracted_hold $guide_hold $placed_hold] {
  puts $output "$title, slack in ps, the $paths worst endpoints on extraction"
  row $output endpoint extracted guides placed "guides-x" "placed-x"
  set guide_gaps {}
  set placed_gaps {}
  foreach pin $ends x $extracted g $guide p $placed {
    lappend guide_gaps [expr {$g - $x}]
    lappend placed_gaps [expr {$p - $x}]
    row $output $pin [format %.1f $x] [format %.1f $g] [format %.1f $p] [format %+.1f [expr {$g - $x}]] [format %+.1f [expr {$p - $x}]]
  }
  set count [llength $ends]
  set line [format "%s: guides minus extraction mean %+.1f ps, worst %+.1f ps; placement minus extraction mean %+.1f ps, worst %+.1f ps" \
    $title [expr {[tcl::mathop::+ {*}$guide_gaps] / $count}] [lindex [lsort -real $guide_gaps] end] \
    [expr {[tcl::mathop::+ {*}$placed_gaps] / $count}] [lindex [lsort -real $placed_gaps] end]]
  puts $output $line
  puts $output ""
  puts "correlate: $line"
}
close $output
puts "correlate: wrote $report_file"
