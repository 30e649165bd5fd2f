# Cieza-CE

Cieza-CE is one (2+1)-D factorized convolution engine of a phone NPU, built
flat in ASAP7 for 1.066 GHz. It takes a video tile frame by frame on a
128-bit activation stream, convolves each frame with a 3x3 spatial kernel
from 16 input channels to up to 48 INT8 intermediate channels, keeps the
last three intermediate frames in three frame slots, applies a three-tap
temporal kernel to up to 16 output channels and streams one 128-bit beat
per output pixel to the abutting pooling unit. Layer settings arrive over
a daisy-chained register ring on its own 200 MHz clock, weights over a
256-bit stream. The block holds ten SRAMs and about 56,000 cells with six
spatial columns, spare cells for a metal-only B0 respin, and full scan.

<img src="doc/layout_routed.png" width="300" alt="Routed Cieza-CE: the L outline with the pooling unit's notch in the northeast, input buffers and spatial weights on the west edge, frame slots and temporal weights around the inner corner">

The picture shows the routed design (`make final` at commit 8181fd3). The
purple area is the notch held by the pooling unit.

## Targets and results

Figures come from the first whole sign-off run (`signoff run
signoff/cieza_ce.toml` on `make final` at commit 8181fd3, both modes at
SS, TT and FF with extracted parasitics and 5% OCV) unless the run column
names another. `runs/signoff_first.rst` has the report lines.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 0.938 ns at SS, 0.63 V, 100 C, 28 ps uncertainty | -30.3 ps, 22 of 18,495 endpoints miss (open) | sign-off, 8181fd3 |
| hold | met at SS and FF, 8 ps uncertainty | -1.6 ps at FF, 4 endpoints miss (open); +3.2 ps at SS | sign-off, 8181fd3 |
| ring clock | 5.0 ns, asynchronous | setup and hold met | sign-off, 8181fd3 |
| scan shift | 100 MHz | setup +726 ps at SS; hold as in func | sign-off, 8181fd3 |
| clock slew at TT | at most 60 ps | 90.5 ps on 31 of 8,600 clock pins (open) | sign-off, 8181fd3 |
| pass time at 16/24/16 | 14,500 cycles a tile frame at eight columns | 18,432 cycles at six columns, 13,824 when scaled by 6/8 | bench `+test=workload` |
| spatial columns | 6 to 8, planned 8 | 6 | first full synthesis, `runs/synthesis_columns.rst` |
| size | about 50,000 cells, at most 100,000 | 55,846 cells at synthesis; 74,595 placed with 8,538 hold buffers, spares, taps | sign-off, 8181fd3 |
| starting utilization | 54% over the L | 54.2% at floorplan, 55.0% placed, 58.1% routed (9,688 um2 of cells and 15,433 um2 of memories over 43,260 um2) | `make check_floorplan` on the placed and the routed database |
| SLVT share | at most 32% of cells | 0.6% routed | `make check_vt` on the routed database |
| spare cells | 2 to 3% of cell area, a spare flop within 25 um of every logic cell | 2.05% routed, farthest logic cell 21.6 um | `make check_spares` on the routed database |
| static IR drop | 2.5% per rail | 0.76% (5.3 mV), fed over the 21 supply pin shapes of each rail on M7 | second sign-off run, `runs/signoff_second.rst` |
| power | | 72.0 mW on the workload, 51.0 mW of it in the memories as specified | sign-off, 8181fd3 |
| signal layers | M2 to M7, nothing on M1 | 0 of 74,955 routed nets on M1, M8 and M9 unused | `make check_floorplan` on the routed database |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass; 1 router spacing marker on M4 (open) | sign-off, 8181fd3 |
| scan | full scan, eight chains on `clk`, one on `ring_clk` | 8,600 scan flops, chains of 1,053 to 1,054 and 169, all shift correctly | `make scan_sim` |

## Status

The block is not signed off. The second whole sign-off run (after the
spare cells' supplies were joined) judged every check: function,
coverage (100% of lines and branches), mutants, gate-level simulation,
equivalence, crossings, the power grid, IR drop, DRC, LVS and power pass,
and four checks stay open. Each miss stands in `signoff/pending` with its
figure and cause: setup and hold slack, clock slew, pin slew and one
router marker, plus the project's own floorplan check of the flush west
stack on the routed database. A post-route repair stage is the next step
for the timing and slew misses (a first attempt failed,
`runs/eco_attempt.rst`), and the memories must be placed on the M4
tracks by the floorplan to clear the router marker. Flat timing across a hierarchy does not
apply, since the block is one level.

RTL freeze is declared at commit cbfb8f2, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

The B0 respin has not started: its two changes are designed in (the
clamp nets kept by name, the reserved status bit from a tie cell, the
spares on clock leaves and in the chains) but no ECO script exists yet.

## Using it

You need the installed tools of the `chip` machine: `signoff` (the
project's sign-off command, which judges every result), OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. Nothing of the kit
is copied into this repository.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model checks, testbench, coverage and mutants, the flow through placement, `signoff run --early`, the floorplan, spare and Vt checks, the four-state simulation and the scan shift simulation; about 5 minutes on a warm build and 25 from an empty one |
| `make synth` | synthesis into `build/cieza_ce/synth/` (`SPATIAL_COLUMNS=8` builds beside it) |
| `make place` | floorplan, power grid, spare cells, scan and placement |
| `make final`, `make views` | clock tree, routing, post-route repair, fill and GDS; then LEF, Liberty per corner, netlist, SPEF and SDC in `build/cieza_ce/views/` |
| `make signoff` | the whole sign-off run and the project's own checks on the routed design (hours) |
| `make check_place` | the floorplan, spare and Vt checks of the placed design |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a scratch folder. Each stage reruns only when the content of
its inputs changes, so a new checkout rebuilds from its committed files.

## Documents

- `doc/specification.rst`: the plan, with the micro-architecture, clocking, floorplan and their derivations
- `doc/interface.rst`: ports, data formats, ring registers and the rules where requests meet
- `doc/integration.rst`: what the chip team provides and receives
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
