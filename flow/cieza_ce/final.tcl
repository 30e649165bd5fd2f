# Cieza-CE fill and GDS

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
set upstream [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "vt_swap"}]
load_design $upstream
set final_dir $build_dir/final
file mkdir $final_dir

# Fill every row
# Plain fillers only, because decaps added after routing can break the
# spacing to wires on M1. Each flavour fills beside its own cells.
set fillers {}
foreach vt $block_vts {
  set flavor [dict get $vt_suffix $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# Connect the supplies of every added cell
global_connect

# Connect the spare cells' supplies
# The spares are dont_touch, which global_connect leaves alone, so their
# supply pins are joined one by one.
set block [ord::get_db_block]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" || $type ni {POWER GROUND}} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [expr {$type eq "POWER" ? $power : $ground}]
    $inst setDoNotTouch $touch
    incr joined
  }
}
puts "final: $joined spare supply pins joined"
save_design final

# Write the DEF without the notch's routing obstructions
set obstructions [[ord::get_db_block] getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "final: [llength $obstructions] routing obstructions left out of the DEF"
write_def $final_dir/$top.def

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final_dir/$top.v

# Give KLayout the LEFs by absolute path
# The technology file names its LEFs relative to the DEF's folder, and a
# DEF streamed with the wrong LEFs loses its vias with only a warning.
set lefs [list $tech_lef]
foreach vt $block_vts {
  lappend lefs [dict get $cell_lef $vt]
}
dict for {macro file} $macro_lef {
  lappend lefs $file
}
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries {}
foreach lef $lefs {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set layer_file [open $final_dir/$top.lyt w]
puts -nonewline $layer_file $technology
close $layer_file

# Stream the GDS with the cells' own layouts
# The memories have no layout in the kit and stay empty cells.
set cell_gds {}
foreach vt $block_vts {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}
puts "final: streaming $final_dir/$top.gds"
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$top \
  -rd in_def=$final_dir/$top.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$final_dir/$top.gds \
  -rd tech_file=$final_dir/$top.lyt \
  -rm [file normalize $platform_dir/../../util/def2stream.py] >@ stdout 2>@ stderr
puts "final: $final_dir/$top.gds written"
