# Cieza-CE functional mode

# The grade's constraints, read first, set the core period
if {![info exists core_period]} {
    error "read a grade's constraints (cieza_ce_grade_1066.sdc or cieza_ce_grade_1200.sdc) before [info script]"
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off, so that every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {act_ready wgt_ready out_valid out_data[*] out_last}]
set_load 10 [get_ports {ring_out scan_out[*]}]

# On-chip variation
# The memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Activation stream
set_input_delay {*}$core_outside -max 470 [get_ports {act_valid act_data[*] act_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {act_valid act_data[*] act_last}]
set_output_delay {*}$core_outside -max 470 [get_ports act_ready]
set_output_delay {*}$core_outside -min 0 [get_ports act_ready]

# Weight stream
set_input_delay {*}$core_outside -max 420 [get_ports {wgt_valid wgt_data[*] wgt_last wgt_dest}]
set_input_delay {*}$core_outside -min 0 [get_ports {wgt_valid wgt_data[*] wgt_last wgt_dest}]
set_output_delay {*}$core_outside -max 420 [get_ports wgt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wgt_ready]

# Output stream
set_input_delay {*}$core_outside -max 330 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 330 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*] out_last}]

# Register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_shift ring_update ring_capture ring_in}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_shift ring_update ring_capture ring_in}]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Scan chains, idle in this mode
set_input_delay {*}$core_outside -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_outside -max 470 [get_ports scan_in[8]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[8]]
set_output_delay {*}$ring_outside -max 470 [get_ports scan_out[8]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[8]]

# Resets
# rst_n is asynchronous and enters a two-flop synchronizer on clk. Its wire
# is held to one core period, counted from the clock edge of a zero input
# delay, because OpenSTA bounds no path from a port without one.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n changes at any time, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a two-flop synchronizer on
# ring_clk. Its wire is held to one core period like rst_n.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
# ring_rst_n changes at any time, so a hold check on it means nothing.
set_false_path -hold -from [get_ports ring_rst_n]

# Settings request, ring to core
# The request is a level that enters a two-flop synchronizer on clk. One
# core period bounds its wire.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_cells u_settings.u_request_sync.first_stage*]
# The request level crosses to an unrelated clock, so it has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_settings.u_request_sync.first_stage*]

# Held settings, ring to core
# The held settings are launched with the request and copied only after the
# request has passed the two synchronizer flops, so one core period is
# enough to settle them.
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_ring.held_settings*] -to [get_clocks clk]
# The held settings stay unchanged while the core copies them.
set_false_path -hold -from [get_cells u_ring.held_settings*] -to [get_clocks clk]

# Settings acknowledge, core to ring
# The acknowledge is a level that enters a two-flop synchronizer on
# ring_clk. One core period bounds its wire.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_cells u_ring.u_ack_sync.first_stage*]
# The acknowledge level crosses to an unrelated clock, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ring.u_ack_sync.first_stage*]

# Status, core to ring
# Each status level enters its own two-flop synchronizer on ring_clk. One
# core period bounds its wire.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_cells {u_ring.u_pending_full_sync.first_stage* u_ring.u_layer_running_sync.first_stage* u_ring.u_framing_error_sync.first_stage*}]
# The status levels cross to an unrelated clock, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_ring.u_pending_full_sync.first_stage* u_ring.u_layer_running_sync.first_stage* u_ring.u_framing_error_sync.first_stage*}]
