# Cieza-CE C2: scan enable in shift mode
# Read last in the shift mode, in C2 only.

# Time the scan enable
# The shift constraints hold scan_en at 1, which leaves no path from it.
# Without that value its outside delay of 3 ns bounds the wire and buffer
# tree to every scan flop's SE pin and every clock gate's test enable, at
# both corners, and the functional paths are timed at the shift clock.
unset_case_analysis [get_ports scan_en]

# Scan enable into the ring synchronizers
# The shift constraints bound every clk launch into the first stages of
# the ring side's synchronizers to one core period, and scan_en, whose
# outside delay counts from clk, falls under that bound too. Its SE pins
# there get the shift period, as at every other ring_clk flop. Their hold
# check stays off with the crossing's.
set_max_delay 10000 -from [get_ports scan_en] -to [get_pins -of_objects [get_cells {u_ring.u_ack_sync.first_stage* u_ring.u_pending_full_sync.first_stage* u_ring.u_layer_running_sync.first_stage* u_ring.u_framing_error_sync.first_stage* u_ring.u_saturation_sync.first_stage*}] -filter "name == SE"]
