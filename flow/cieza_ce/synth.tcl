# Cieza-CE synthesis

yosys -import
source flow/cieza_ce/setup.tcl
set out_dir $build_dir/synth
file mkdir $out_dir
puts "synth: $top with $spatial_columns spatial columns into $out_dir"

# Take the RTL of another design file, such as the B0 respin's
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne "design.json"} {
    set json [open $::env(DESIGN_JSON)]
    regexp {"files"\s*:\s*\[([^\]]*)\]} [read $json] -> file_list
    close $json
    set rtl_files [regexp -all -inline {[^\s",]+} $file_list]
    puts "synth: RTL from $::env(DESIGN_JSON)"
}

# List the objects of a selection
proc selected {args} {
    return [split [string trim [tee -q -s result.string select {*}$args]] "\n"]
}

# Read cells and memories as black boxes
foreach vt $block_vts {
    foreach file [dict get $cell_liberty slow $vt] {
        read_liberty -lib $file
    }
}
dict for {macro file} $macro_liberty {
    read_liberty -lib $file
}

# Elaborate without assertions
read_slang --top $top -G SPATIAL_COLUMNS=$spatial_columns --keep-hierarchy --ignore-assertions -j $threads {*}$rtl_files
hierarchy -check -top $top

# Keep the flops of registers marked keep
# Flat synthesis merges equal registers, such as the temporal lanes' copies
# of the multiplier, unless their flops carry the attribute themselves.
yosys proc
setattr -set keep 1 a:keep %ci1 {t:$*dff*} %i

# Keep the units apart until they are mapped
# Every unit below the top is mapped as one module, so that its cells can be
# counted, and the top is flattened once mapping is done.
set units [selected -list $top/* %M %C]
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 {*}[selected -list-mod $unit %M]
}

# Run generic synthesis
# Adders get a Kogge-Stone carry tree, and no full-adder map, because
# ripple chains of FAx1 miss the clock at the slow corner.
synth -top $top -flatten -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
opt_clean -purge

# Infer clock gates for wide enabled registers
# The gates that the RTL instantiates are marked first, so that only the
# inferred ones have their test enable tied low here and moved to scan_en
# after flattening.
setattr -set rtl_clock_gate 1 t:$clock_gate_cell
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_width
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_cell a:rtl_clock_gate %d

# Name flops after their registers
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [dict get $flop_liberty slow $main_vt] {*}$dont_use_args
opt -purge

# Check that every flop has a scan twin
select -assert-none t:DFF* t:$flop_cell %d

# Map logic
# The script maps for area and then sizes and buffers for delay. Mapping
# for delay gained 46 ps on the worst path for 53% more cells.
set liberty_args {}
foreach vt $synth_vts {
    foreach file [dict get $cell_liberty slow $vt] {
        lappend liberty_args -liberty $file
    }
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $port_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args \
    -script +[string map {"; " ";" " " ","} $abc_script]
opt_clean -purge

# Count cells by unit
set stat_args {}
foreach vt $block_vts {
    foreach file [dict get $cell_liberty slow $vt] {
        lappend stat_args -liberty $file
    }
}
tee -q -o $out_dir/units.stat stat -top $top {*}$stat_args
set stat_file [open $out_dir/units.stat]
foreach {match module area} [regexp -all -inline {Chip area for module '\\?([^']+)': (\S+)} [read $stat_file]] {
    dict set module_area $module $area
}
close $stat_file
set row "%-20s %8s %7s %6s %9s %10s"
set table [list [format $row unit cells flops gates memories area_um2]]
set totals {0 0 0 0 0}
foreach unit [concat [selected -list $top/* %M %C] [list $top]] {
    if {$unit eq $top} {
        set module $top
    } else {
        set module [lindex [selected -list-mod $unit %M] 0]
    }
    set memories [llength [selected -list $module/t:fakeram*]]
    set children [llength [selected -list $module/* %M %C]]
    set cells [expr {[llength [selected -list $module/c:*]] - $memories - $children}]
    if {$cells == 0} continue
    set flops [llength [selected -list $module/t:DFF*]]
    set gates [llength [selected -list $module/t:ICG*]]
    set area [format %.1f [dict get $module_area $module]]
    lappend table [format $row [lindex [split $unit /] end] $cells $flops $gates $memories $area]
    set totals [lmap total $totals value [list $cells $flops $gates $memories $area] {expr {$total + $value}}]
}
lappend table [format $row total {*}[lrange $totals 0 3] [format %.1f [lindex $totals 4]]]
set report [open $out_dir/units.txt w]
puts $report [join $table "\n"]
close $report
puts [join $table "\n"]

# Flatten
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Connect inferred clock gates to scan_en
foreach gate [selected -list $top/t:$clock_gate_cell $top/a:rtl_clock_gate %d] {
    connect -port [lindex [split $gate /] 1] SE scan_en $top
}

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
splitnets
opt_clean -purge

# Check and write
tee -o $out_dir/check.txt check -mapped -assert
tee -o $out_dir/synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
