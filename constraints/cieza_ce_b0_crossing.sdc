# Cieza-CE B0: the saturation flag's crossing to the ring
# Read after the mode's own constraints, in B0 only: A0 has no net
# saturation (status bit 77 comes from a tie cell there).

# The grade's constraints, read first, set the core period
if {![info exists core_period]} {
    error "read a grade's constraints (cieza_ce_grade_1066.sdc or cieza_ce_grade_1200.sdc) before [info script]"
}

# Saturation flag, core to ring
# The sticky flag (net saturation, B0 respin) enters a two-flop synchronizer
# on ring_clk ahead of status bit 77. It only rises until the core reset,
# so one core period bounds its wire. The exceptions end at the loads' pins
# of the net, the synchronizer's first stage: OpenSTA crashed (signal 11)
# on -through the net, and a path search from clk through the load pin to
# ring_clk finds nothing, so the sign-off audit saw no path under a
# -through form.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_pins -of_objects [get_nets saturation] -filter "direction == input"]
# The flag crosses to an unrelated clock, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [get_nets saturation] -filter "direction == input"]
