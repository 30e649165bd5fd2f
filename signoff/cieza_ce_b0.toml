# Cieza-CE B0 sign-off

# The second file is written after the ECO (make frozen_except_b0): the
# [frozen] check's except list for the A0 database that the ECO ran on
include = ["signoff/cieza_ce.limits.toml", "build/cieza_ce_b0/eco_b0/frozen_except.toml"]
design = "design_b0.json"
patience = 4

[files]
synth = "build/cieza_ce_b0/synth/cieza_ce.v"
odb = "build/cieza_ce_b0/final/cieza_ce.odb"
gds = "build/cieza_ce_b0/final/cieza_ce.gds"

[[mode]]
name = "func"
sdc = ["constraints/cieza_ce_grade_1066.sdc", "constraints/cieza_ce_func.sdc", "constraints/cieza_ce_b0_crossing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cieza_ce_grade_1066.sdc", "constraints/cieza_ce_shift.sdc", "constraints/cieza_ce_b0_crossing.sdc"]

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
# In the layout the flag is a spare flop, found by its output net, which
# the ECO names after the register.
[[crossing]]
scheme = "synchroniser"
from = ["u_tp_requant.saturation_q*"]
reason = "sticky flag on clk, a level that only rises until the core reset, into two spare flops on ring_clk ahead of status bit 77"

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
mode = "func"

# Metal-only respin of the routed A0 database
[frozen]
start = "build/cieza_ce/final/cieza_ce.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["V0", "M1"]
# The nets that B0 rewires: each gains VIA12 cuts on M1 pins (or loses
# ones that lay inside their pin), and V1 is the first mask that B0
# changes. The M1 part of every such cut lies inside its pin, and A0's
# cuts whose M1 part leaves their pin stay in place, so the M1 mask itself
# is A0's: make check_masks_b0 compares the two GDS on every layer through
# M1 (scripts/check_masks.py). Which nets those are follows from the A0
# database (the nearest free spares, the nearest copy of the core reset),
# so scripts/frozen_except writes the except list for each ECO into the
# included build/cieza_ce_b0/eco_b0/frozen_except.toml: the nets whose
# VIA12 cuts differ between the two final databases, and it stops if one
# of them is not a net that the ECO rewired.
reason = "these are the nets whose VIA12 cuts B0 changes, each one that the B0 ECO rewires; their new VIA12 cuts stand on M1 pins with the M1 part inside the pin, V1 being the first changed mask, and check_masks_b0 compares the M1 mask of both GDS"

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
