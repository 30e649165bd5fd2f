# Cieza-CE C0 port paths at global route

# Move the scan chain ends again on routed clock wires
# The clock tree stage picks each chain's first and last flop near the mean
# clock arrival on placement estimates, which stray from sign-off by 19 ps
# (one sigma) and up to 70 ps on C0's spread tree; the global route's
# estimates stray by 12 ps. Sign-off read the head of chain 2, picked at
# -4.8 ps, at +45.8 ps (port skew) and the head of chain 6, picked at
# +38.3 ps, short of hold at FF. The same choice runs again here, before
# the repair that mends the ends' port paths. The wires are then estimated
# on placement and routed again in full: an incremental route around the
# restitched chains, or a full one alone, left the repair with
# inconsistent parasitics (EST-0104).
source flow/cieza_ce/scan_order.tcl
move_chain_ends
estimate_parasitics -placement
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt/congestion_ends.rpt
estimate_parasitics -global_routing

# Repair slew on the restitched chains, with more margin
# A moved end joins flops that stood apart in the chain's order: the first
# build with this step left one scan input at 0.467 ns of slew at SS, since
# the stage's own slew repair had run before it. The second build, with
# this repair at the stage's 10% margin, left 25 pins at FF up to
# 0.342 ns against 0.32 ns, the loads of one buffer (place8515, 87 loads)
# whose net read 0.296 ns in the build before: detailed routing moves such
# nets by more than 10%, so C0 repairs here with a margin of 20%.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_ends_design.rpt
estimate_parasitics -global_routing

# Give paths from core ports more hold before the repair
# Sign-off read the hold of C0's port paths up to 17 ps below the flow
# (scan_in[6] into u_sp_requant.collect_q[36] at SS, wgt_data into the
# weight skid at FF), since their budgets count from one register near the
# mean clock arrival and C0's branches spread over 300 ps. For the flow's
# repair only, the earliest arrival at these ports is moved 15 ps earlier.
# The scan inputs get 30 ps: with the chain ends moved here, sign-off
# still read scan_in[1] into its new head at -0.8 ps at FF, and the scan
# input paths have 76 ps or more of setup slack at SS at 0.833 ns.
set c0_port_hold_margin 15
set c0_scan_hold_margin 30
set c0_core_ports [get_ports {act_valid act_data[*] act_last wgt_valid wgt_data[*] wgt_last wgt_dest out_ready}]
set c0_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min [expr {-$c0_port_hold_margin}] $c0_core_ports
set_input_delay {*}$core_outside -min [expr {-$c0_scan_hold_margin}] $c0_scan_ports
puts "c0 ports: [llength $c0_core_ports] core input ports get $c0_port_hold_margin ps more hold in the flow's repair, [llength $c0_scan_ports] scan inputs $c0_scan_hold_margin ps"
