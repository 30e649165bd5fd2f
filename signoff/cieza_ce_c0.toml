# Cieza-CE C0 sign-off at 1.066 GHz
# One C0 database signs off at both grades: cieza_ce_c0 at 1.066 GHz with
# A0's limits, cieza_ce_c0_1200 at 1.2 GHz with the limits of that grade.

include = "signoff/cieza_ce.limits.toml"
design = "design_c0.json"
patience = 4

[files]
synth = "build/cieza_ce_c0/synth/cieza_ce.v"
odb = "build/cieza_ce_c0/final/cieza_ce.odb"
gds = "build/cieza_ce_c0/final/cieza_ce.gds"

[[mode]]
name = "func"
sdc = ["constraints/cieza_ce_grade_1066.sdc", "constraints/cieza_ce_func.sdc", "constraints/cieza_ce_c0_crossing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cieza_ce_grade_1066.sdc", "constraints/cieza_ce_shift.sdc", "constraints/cieza_ce_c0_crossing.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = "tb/models/fakeram_256x128.v"

[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = "tb/models/fakeram7_256x256.v"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; scan_en is held low in functional mode"

# Settings request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "four-phase request level from the ring side"

# Settings acknowledge back to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.ack*"]
reason = "four-phase acknowledge level from the core"

# Core status levels read over the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.pending_full*", "u_sequencer.layer_running*", "u_reader.framing_error*"]
reason = "slow status levels, each through its own two-flop synchronizer"

# Saturation flag read over the ring
# C0 synthesizes the flag from B0's RTL.
[[crossing]]
scheme = "synchroniser"
from = ["u_tp_requant.saturation*"]
reason = "sticky flag on clk, a level that only rises until the core reset, into the two-flop synchronizer u_ring.u_saturation_sync on ring_clk ahead of status bit 77"

# Held settings copied under the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_ring.held_settings*"]
reason = "held stable while the request is open; the core copies them once its request synchronizer is high"

# Asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer in its own domain"

[power]
workload = "test=workload"
mode = "func"
