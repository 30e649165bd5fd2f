# Cieza-CE C1: the clamp field's held copy
# Read after the mode's own constraints and C0's crossing file, in C1 only.
# The held copy of tp_clamp_full is a spare flop, which the mode
# constraints do not find by its cell name, so it is found by its output
# net, which the ECO names after the register (inverted, as SDFHx1 has
# only QN).

# The grade's constraints, read first, set the core period
if {![info exists core_period]} {
    error "read a grade's constraints (cieza_ce_grade_1066.sdc or cieza_ce_grade_1200.sdc) before [info script]"
}

# Held clamp bit, ring to core
# Like the other held settings it is written with the request and copied
# only after the request has passed the two synchronizer flops, so one
# core period bounds its wire.
set held_clamp [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet {u_ring.held_settings_n[73]}] -filter "direction == output"]]
if {[llength $held_clamp] != 1} {
    error "no single flop drives u_ring.held_settings_n\[73\]"
}
set_max_delay -ignore_clock_latency $core_period -from $held_clamp -to [get_clocks clk]
# It stays unchanged while the core copies it.
set_false_path -hold -from $held_clamp -to [get_clocks clk]
