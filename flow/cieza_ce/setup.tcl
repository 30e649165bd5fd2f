# Cieza-CE block settings

source flow/common/platform.tcl

# Block
set top cieza_ce
set spatial_columns [expr {[info exists ::env(SPATIAL_COLUMNS)] ? $::env(SPATIAL_COLUMNS) : 6}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set clock_period 938

# Constraints by mode
set sdc_files {func constraints/cieza_ce_func.sdc shift constraints/cieza_ce_shift.sdc}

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
set json [open design.json]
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
