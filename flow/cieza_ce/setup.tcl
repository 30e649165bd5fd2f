# Cieza-CE block settings

source flow/common/platform.tcl

# Block
set top cieza_ce
set spatial_columns [expr {[info exists ::env(SPATIAL_COLUMNS)] ? $::env(SPATIAL_COLUMNS) : 6}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Stepping and speed grade
# A0 (and its metal respin B0) is built at the 1.066 GHz grade. C0 is
# built at the 1.2 GHz grade and signed off at both; its own settings and
# stage hooks are in flow/cieza_ce/stepping_c0.tcl. The grade's constraint
# file is the one place that sets the core period.
set stepping [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "a0"}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1066}]
set grade_sdc constraints/cieza_ce_grade_$grade.sdc
if {![file exists $grade_sdc]} {
    error "setup: no constraints for grade $grade ($grade_sdc)"
}
source $grade_sdc
set clock_period $core_period

# Constraints by mode, each a list read in order
set sdc_files [dict create \
    func [list $grade_sdc constraints/cieza_ce_func.sdc] \
    shift [list $grade_sdc constraints/cieza_ce_shift.sdc]]

# Settings and hooks of a stepping
# A stage asks for a setting with its A0 value as the default, and runs
# the stepping's hook at named points; A0 has neither, so its stages do
# what they did before steppings had settings.
set stepping_settings [dict create]
set stepping_hooks [dict create]
if {[file exists flow/cieza_ce/stepping_$stepping.tcl]} {
    source flow/cieza_ce/stepping_$stepping.tcl
} elseif {$stepping ni {a0 b0}} {
    error "setup: unknown stepping $stepping"
}
proc stepping_setting {name default} {
    if {[dict exists $::stepping_settings $name]} {
        return [dict get $::stepping_settings $name]
    }
    return $default
}
proc stepping_hook {name} {
    if {[dict exists $::stepping_hooks $name]} {
        puts "hook: $::stepping $name ([dict get $::stepping_hooks $name])"
        uplevel #0 [list source [dict get $::stepping_hooks $name]]
    }
}

# Threshold voltages
# LVT is the main flavour and SLVT is kept for repair, at most 32% of the
# cells. RVT is read only for the clock gates and tie cells that the RTL
# instantiates.
set main_vt LVT
set fast_vt SLVT
set block_vts {LVT SLVT RVT}
set slvt_max_share 0.32

# Cells never placed
# DFFHQx4 has no scan twin and DFFASRHQNx1 has no scan flop at all.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* *_ASAP7_75t_R}

# Synthesis
# Synthesis maps onto LVT alone and leaves SLVT to the repair steps, which
# count it. Every flop becomes DFFHQNx1, whose scan twin is SDFHx1.
set json [open [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]]
regexp {"files"\s*:\s*\[([^\]]*)\]} [read $json] -> file_list
close $json
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]
set synth_vts {LVT}
set synth_dont_use [concat $dont_use {SDF* ICG* DFFHQNx2_* DFFHQNx3_*}]
set flop_cell DFFHQNx1_ASAP7_75t_L
set abc_script {strash; dch; map -a; topo; stime -c; buffer -c; upsize -c; dnsize -c}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_width 16
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
# The outline is fixed at the box of the L that a starting utilization of
# 54% gave at RTL freeze. The rails keep a two-row margin inside it.
set core_utilization 0.54
set die_size {220.158 265.140}

# Routing
set min_routing_layer M2
set max_routing_layer M7
