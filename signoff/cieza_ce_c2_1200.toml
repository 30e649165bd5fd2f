# Cieza-CE C2 sign-off at 1.2 GHz
# One C2 database, C1's final database with the C2 ECO, signs off at both
# grades: cieza_ce_c2 at 1.066 GHz with A0's limits, cieza_ce_c2_1200 at
# 1.2 GHz with the limits of that grade. The second included file is
# the [frozen] check's except list, which make frozen_except_c2 writes
# after the ECO. The shift mode also times scan_en
# (constraints/cieza_ce_c2_shift.sdc).

include = ["signoff/cieza_ce_1200.limits.toml", "signoff/cieza_ce_c2_frozen.toml"]
design = "design_c2_1200.json"
patience = 4

[files]
synth = "build/cieza_ce_c2/synth/cieza_ce.v"
odb = "build/cieza_ce_c2/final/cieza_ce.odb"
gds = "build/cieza_ce_c2/final/cieza_ce.gds"

[[mode]]
name = "func"
sdc = ["constraints/cieza_ce_grade_1200.sdc", "constraints/cieza_ce_func.sdc", "constraints/cieza_ce_c0_crossing.sdc", "constraints/cieza_ce_c1_crossing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cieza_ce_grade_1200.sdc", "constraints/cieza_ce_shift.sdc", "constraints/cieza_ce_c0_crossing.sdc", "constraints/cieza_ce_c1_crossing.sdc", "constraints/cieza_ce_c2_shift.sdc"]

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
# The clamp bit's held copy is a spare flop, found by its output net, which
# the ECO names after the register; SDFHx1 has only an inverted output.
[[crossing]]
scheme = "qualified"
from = ["u_ring.held_settings*", "u_ring.held_settings_n[73]"]
reason = "held stable while the request is open; the core copies them, the clamp bit too, once its request synchronizer is high"

# Asynchronous reset inputs
# C2's shift mode leaves scan_en free, so the functional inputs of the
# synchronizers' first stages are traced in that mode too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "each reset enters a two-flop synchronizer in its own domain, in both modes"

# The grade's limits set the workload at 0.833 ns and its mode

# Metal-only respin of the routed C1 database
[frozen]
start = "build/cieza_ce_c1/final/cieza_ce.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["V0", "M1"]
# As for C1, the nets that C2 rewires gain or lose VIA12 cuts on M1 pins,
# the M1 part of every new cut lies inside its pin, and C1's cuts whose M1
# part leaves their pin stay in place (make check_masks_c2).
# scripts/frozen_except writes the nets whose cuts differ into the
# included except list, and stops on one that the ECO did not rewire.
reason = "these are the nets whose VIA12 cuts C2 changes, each one that the C2 ECO rewires; their new VIA12 cuts stand on M1 pins with the M1 part inside the pin, V1 being the first changed mask, and check_masks_c2 compares the M1 mask of both GDS"

# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
