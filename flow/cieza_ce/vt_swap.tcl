# Cieza-CE threshold swap on the routed design

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
set upstream [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "route"}]
load_design $upstream
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# Read the routed design's extraction at each corner
# A swap between LVT and SLVT keeps every pin in place, so the wires and
# their parasitics stay valid and nothing is routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$upstream/$top.spef
}
puts "vt_swap: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap the LVT cells of each failing setup path to SLVT
# The target leaves a margin for sign-off's own extraction. Flops keep
# their flavour, so the clock pins' loads stay as the tree was built.
set setup_target 3.0
set hold_floor 0.0
set slvt_suffix [dict get $vt_suffix $fast_vt]
set lvt_suffix [dict get $vt_suffix $main_vt]
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_$lvt_suffix $master] || [string match SDF* $master]
          || [string match TAP* $master] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [[ord::get_db] findMaster [string map [list _75t_$lvt_suffix _75t_$slvt_suffix] $master]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr count
    }
  }
  incr swapped $count
  puts "vt_swap: pass $pass, [llength $paths] endpoints under $setup_target ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# Count the hold misses after the swaps
set hold_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 \
  -slack_max $hold_floor]
puts "vt_swap: [llength $hold_paths] hold endpoints under $hold_floor ps after the swaps"

# Report the result
puts "vt_swap: $swapped cells swapped to SLVT"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_design vt_swap
