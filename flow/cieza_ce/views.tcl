# Cieza-CE hand-off views

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1
set_thread_count $threads
suppress_message STA 1111
suppress_message STA 1212

if {$view eq "abstract"} {
  load_design final func

  # Extract the routed wires
  puts "views: extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$top.spef

  # Write the abstract and the netlist
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$top.v

  # Copy the constraints of both modes
  dict for {mode file} $sdc_files {
    file copy -force $file $views_dir/${top}_$mode.sdc
  }
  puts "views: abstract, netlist, parasitics and constraints in $views_dir"
} else {
  # Read the one corner of this view
  # A session with several corners writes the slow corner's clock-to-output
  # into every view, which would hide hold misses at the top level.
  set corner $view
  define_corners $corner
  foreach vt $block_vts {
    foreach file [dict get $cell_liberty $corner $vt] {
      read_liberty -corner $corner $file
    }
  }
  dict for {macro file} $macro_liberty {
    read_liberty -corner $corner $file
  }
  read_db $build_dir/final/$top.odb

  # Read the functional constraints without port drivers
  # The timing model would otherwise count the clock port's driving cell
  # into every arc, and the top level adds its own driver.
  set source [open [dict get $sdc_files func]]
  set constraints [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
  close $source
  set undriven [open $views_dir/${top}_func_undriven.sdc w]
  puts $undriven $constraints
  close $undriven
  read_sdc $views_dir/${top}_func_undriven.sdc
  source $platform_rc
  read_spef $views_dir/$top.spef

  # Write the timing model
  puts "views: $corner timing model"
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  puts "views: $views_dir/${top}_$corner.lib written"
}
