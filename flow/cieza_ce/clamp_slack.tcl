# Cieza-CE clamp stage slack

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
load_design $stage
set_wire_rc -clock -layers {M4 M5}

# Extract the routed wires and read them at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage/clamp.spef
read_spef -corner slow $build_dir/$stage/clamp.spef

# Report the worst path through each lane's clamp nets into its result bytes
# The B0 respin patches the clamp from spare cells, so the specification
# keeps 150 ps of setup slack at the slow corner here.
set report_file $build_dir/$stage/clamp_slack.txt
set output [open $report_file w]
set worst {}
foreach lane {0 1 2 3} {
  foreach net {clamp_high clamp_low} {
    set name "u_tp_requant.u_lane$lane.$net"
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength $pins] == 0} {
      puts "clamp_slack: FAIL net $name has no loads"
      exit 1
    }
    set path [lindex [find_timing_paths -through $pins -path_delay max -scenes slow] 0]
    if {$path eq {}} {
      puts "clamp_slack: FAIL no timed path through $name"
      exit 1
    }
    set slack [get_property $path slack]
    set line [format "%-34s %8.1f ps  %s to %s" $name $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $output $line
    puts "clamp_slack: $line"
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
}
close $output
puts [format "clamp_slack: worst %.1f ps against 150 ps" $worst]
if {$worst < 150.0} {
  puts "clamp_slack: FAIL the clamp stage has less than 150 ps of setup slack"
  exit 1
}
puts "clamp_slack: PASS"
