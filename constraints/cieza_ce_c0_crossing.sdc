# Cieza-CE C0: the saturation flag's crossing to the ring
# Read after the mode's own constraints, in C0 only. C0 synthesizes B0's
# flag from RTL, so its synchronizer has the name that the RTL gives it.

# The grade's constraints, read first, set the core period
if {![info exists core_period]} {
    error "read a grade's constraints (cieza_ce_grade_1066.sdc or cieza_ce_grade_1200.sdc) before [info script]"
}

# Saturation flag, core to ring
# The sticky flag (u_tp_requant.saturation_q) enters a two-flop
# synchronizer on ring_clk ahead of status bit 77. It only rises until the
# core reset, so one core period bounds its wire, as for the other status
# levels.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_cells u_ring.u_saturation_sync.first_stage*]
# The flag crosses to an unrelated clock, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ring.u_saturation_sync.first_stage*]
