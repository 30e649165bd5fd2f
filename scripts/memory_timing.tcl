# Memory input and gating slack

# Load the stage with its own wires
# BUILD_DIR, STAGE (cts or grt), GRADE and STEPPING pick the database and
# its constraints, as for the flow's stages.
source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
if {$stage ni {cts grt}} {
  error "memory_timing: stage $stage is not cts or grt"
}
set ::clock_tree_built 1
load_design $stage func
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics [expr {$stage eq "grt" ? "-global_routing" : "-placement"}]

# Read the constraints again on the estimated wires
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read.
foreach file [dict get $sdc_files func] {
  read_sdc $file
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics [expr {$stage eq "grt" ? "-global_routing" : "-placement"}]

# Find the memories and their input pins
set memories [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $memories] == 0} {
  error "memory_timing: no memory in $build_dir/$stage"
}
set inputs {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
puts "memory_timing: [llength $memories] memories, [llength $inputs] input pins, $stage of $build_dir"

# Report input setup at SS and hold at FF
foreach {check scene} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -scenes $scene -to $inputs -group_path_count 3 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "memory_timing: no $check path to a memory input"
  }
  foreach path $paths {
    # The paths of one query stay valid until the next
    puts [format "memory_timing: input %s at %s %8.1f ps  %s" [expr {$check eq "max" ? "setup" : "hold"}] $scene \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Report the gating check of each memory clock gate
foreach memory $memories {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $memory]/clk]]
  foreach driver [get_pins -of_objects $clock_net -filter "direction == output"] {
    # Walk up the buffers to a gate, or to the clock port of an ungated memory
    set gate [get_cells -of_objects $driver]
    while {[string match BUF* [get_property $gate ref_name]]} {
      set net [get_nets -of_objects [get_pins [get_full_name $gate]/A]]
      set upstream [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $upstream] == 0} {
        break
      }
      set gate [get_cells -of_objects $upstream]
    }
    if {![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    # Read each path before the next query, which frees it
    set enable [get_pins [get_full_name $gate]/ENA]
    set setup [find_timing_paths -path_delay max -scenes slow -to $enable]
    if {[llength $setup] == 0} {
      error "memory_timing: no gating path to [get_full_name $enable]"
    }
    set setup_slack [get_property $setup slack]
    set start [get_full_name [get_property $setup startpoint]]
    set hold [find_timing_paths -path_delay min -scenes fast -to $enable]
    if {[llength $hold] == 0} {
      error "memory_timing: no gating hold path to [get_full_name $enable]"
    }
    set hold_slack [get_property $hold slack]
    puts [format "memory_timing: gate %s of %s, setup at slow %.1f ps from %s, hold at fast %.1f ps" \
      [get_full_name $gate] [get_full_name $memory] $setup_slack $start $hold_slack]
  }
}

# Report each memory's clock arrival
foreach memory $memories {
  set pin [get_pins [get_full_name $memory]/clk]
  puts [format "memory_timing: clock %-34s slow %6.1f ps  fast %6.1f ps" [get_full_name $memory] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
