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

# Give paths from core ports more hold before the repair
# Sign-off read the hold of C0's port paths up to 17 ps below the flow
# (scan_in[6] into u_sp_requant.collect_q[36] at SS, wgt_data into the
# weight skid at FF), since their budgets count from one register near the
# mean clock arrival and C0's branches spread over 300 ps. For the flow's
# repair only, the earliest arrival at these ports is moved 15 ps earlier.
set c0_port_hold_margin 15
set c0_core_ports [get_ports {act_valid act_data[*] act_last wgt_valid wgt_data[*] wgt_last wgt_dest out_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min [expr {-$c0_port_hold_margin}] $c0_core_ports
puts "c0 ports: [llength $c0_core_ports] core input ports get $c0_port_hold_margin ps more hold in the flow's repair"
