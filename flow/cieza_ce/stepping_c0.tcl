# Cieza-CE stepping C0: settings and stage hooks
# C0 is an all-layer stepping built at the 1.2 GHz grade (make GRADE=1200
# STEPPING=c0, see flow/c0.mk) and signed off at 1.2 and 1.066 GHz. Each
# setting here replaces the A0 value that the stage names beside it.

# Clock tree without the tree builder's latency balancing
# The builder balanced the gated branches by a chain of ten BUFx12 in the
# ungated register branch (235 ps at SS), through which the worst A0 paths
# launched 123 ps late. C0 builds no such chain (design review R13) and
# hangs its gated branches higher in the tree instead.
dict set stepping_settings cts_args {-no_insertion_delay}
dict set stepping_hooks cts_tree flow/cieza_ce/c0_cts_gates.tcl

# Port registers within the port-skew bar
# The first sign-off at 1.2 GHz read six port registers up to 47.5 ps from
# the registers' mean at SS, against 41.7 ps.
dict set stepping_hooks cts_repair flow/cieza_ce/c0_cts_ports.tcl

# Port hold
# Sign-off read C0's port paths up to 17 ps below the flow's hold, so the
# global route repairs them with more margin and the swap stage slows them
# at both corners.
dict set stepping_hooks grt_repair flow/cieza_ce/c0_grt_ports.tcl
dict set stepping_hooks vt_swap_done flow/cieza_ce/c0_vt_swap_ports.tcl

# The saturation flag's crossing, which C0 carries from B0 in its RTL
foreach mode {func shift} {
    dict lappend sdc_files $mode constraints/cieza_ce_c0_crossing.sdc
}

# Trial settings
# A trial outside make names a file of settings to try (C0_TRIAL); the
# make chain never sets it, so its stages depend on this file alone.
if {[info exists ::env(C0_TRIAL)] && $::env(C0_TRIAL) ne ""} {
    puts "stepping: C0 trial settings from $::env(C0_TRIAL)"
    source $::env(C0_TRIAL)
}
