# Cieza-CE C2: scan enable with too little time
# Read after C2's shift constraints in a sign-off run of its own
# (runs/c2_eco.rst), to see the new scan enable paths fail setup.

# Leave 0.5 ns of the shift period to the scan enable tree
# The tree needs more than that from the pin to its last SE pin at SS.
set_input_delay {*}$core_outside -max 9500 [get_ports scan_en]
