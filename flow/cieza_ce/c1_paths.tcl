# Cieza-CE C1 paths through the change
# PATHS_FROM=patched reads the ECO's database before routing, on
# placement estimates; final reads the final database with the views'
# extracted parasitics and writes the nets it found to C1_NETS; start
# reads C0's final database and views (BUILD_DIR is C0's folder) and
# reports the old paths through the nets that C1_NETS names.

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
set paths_from [expr {[info exists ::env(PATHS_FROM)] ? $::env(PATHS_FROM) : "final"}]
if {$paths_from eq "patched"} {
  suppress_message STA 1111
  suppress_message STA 1212
  read_libraries
  read_db $build_dir/eco_c1/patched.odb
  foreach file [dict get $sdc_files func] {
    read_sdc $file
  }
  source $platform_rc
  read_sdc constraints/cieza_ce_c1_crossing.sdc
  estimate_parasitics -placement
  puts "eco_c1 paths: $build_dir/eco_c1/patched.odb at the $grade grade, placement estimates"
} else {
  load_design final
  if {$paths_from eq "start"} {
    set c1_built 0
    source $::env(C1_NETS)
  } else {
    read_sdc constraints/cieza_ce_c1_crossing.sdc
  }
  read_spef -corner slow $build_dir/views/$top.spef
  read_spef -corner fast $build_dir/views/$top.spef
  puts "eco_c1 paths: $build_dir/final/$top.odb at the $grade grade, parasitics $build_dir/views/$top.spef"
}
source flow/cieza_ce/eco_c1_paths.tcl

# Keep the nets found on the final database for the report on C0's
if {$paths_from eq "final"} {
  set nets_file [open $::env(C1_NETS) w]
  puts $nets_file "set c1_nets [list $c1_nets]"
  close $nets_file
}
