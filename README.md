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

The picture shows A0's final database (`make picture`), built by the flow
of commit 77ed264, the database that the recorded A0 sign-off run judged
(commit 10acfd9). The purple area is the notch held by the pooling unit.

## Targets and results

A0 figures come from the whole sign-off run of A0's final database
(`signoff run signoff/cieza_ce.toml --record`, recorded at commit
10acfd9 for the flow of commit 77ed264, report lines in
`runs/closure_signoff.rst`, fourth run). B0 figures come from B0's own
run, named in its column.

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| verdict | SIGNOFF PASS, empty pending list | SIGNOFF PASS (28 checks pass) | SIGNOFF FAIL: 26 pass; frozen M1, hold at FF and one removed cell open (first B0 run) |
| core clock, setup | 0.938 ns at SS, 28 ps uncertainty | +11.6 ps at SS, +187 ps at TT, +236 ps at FF | -593 ps at SS on the flag's crossing, which had no exception; met at every corner with the B0 crossing constraints (`--only` rerun) |
| hold | met at every corner | +8.0 ps at SS, +9.1 ps at TT, +3.0 ps at FF | +8.2 ps at SS, +7.6 ps at TT, -0.14 ps at FF (open) |
| ring clock, scan shift | 5.0 ns; 100 MHz | met; shift setup +728 ps at SS | met; shift setup +728 ps at SS |
| clock slew at TT | at most 60 ps | 53.9 ps, no pin over | 55.1 ps, no pin over |
| port skew | at most 46.9 ps at every corner | 30.1 ps at SS, 27.5 at TT, 25.8 at FF | 30.7 ps at SS |
| pin slew | 0.32 ns Liberty limit | none over; worst 0.297 ns at SS | none over |
| clamp stage slack (B0 design-in) | at least 150 ps at SS | 506.5 ps, worst through `u_lane0.clamp_low` (`make clamp_slack`) | see the B0 record |
| pass time at 16/24/16 | 14,500 cycles a tile frame at eight columns | 18,432 cycles at six columns, 13,824 scaled by 6/8 (bench `+test=workload`) | the same RTL path |
| size | about 50,000 cells, at most 100,000 | 55,947 cells at synthesis, 66,467 in the final database | 55,895 at synthesis; no cell added, removed, moved or resized by the ECO |
| spare cells | 2 to 3% of cell area, a spare flop within 25 um of every logic cell | 2.19%, farthest logic cell 21.4 um (`check_spares`) | change 1: 24 gates, change 2: 25 gates and 3 flops, spares up to 34.6 um from their logic |
| SLVT share | at most 32% of cells | 0.6% (407 of 66,467; 429 RVT) (`check_vt`) | the same cells |
| utilization | 54% over the L at the start | 54.1% at floorplan, 56.7% on the final database (`check_floorplan`) | the same cells |
| outline | at most 58,400 um2 | 58,372.7 um2 (220.158 x 265.140 um L box) | the same |
| static IR drop | 2.5% per rail | 0.57% (3.97 mV) on VDD | 0.57% (3.97 mV) on VDD |
| power | | 71.8 mW on the workload at TT | 71.8 mW on the workload at TT |
| signal layers | M2 to M7, nothing on M1 | 0 um on M1, M8 and M9 | 0 um on M1, M8 and M9; but 19,118 new VIA12 cuts land on M1 (frozen M1 fails, open) |
| macros, routing | no overlap, no marker | no overlap; no router marker, no short or open | no overlap; no router marker, no short or open |
| DRC, LVS | clean | pass | pass |
| function | | bench, coverage, mutants, gate-level simulation, equivalence and RTL match pass | bench (12 runs), coverage, mutants, gate-level simulation, equivalence with the B0 synthesis and RTL match pass |

## Status

A0 is signed off and its release run passes (commit 10acfd9). B0 is not signed off.

A0 is signed off: the whole sign-off run on A0's final database gives
SIGNOFF PASS with an empty `signoff/pending`, recorded in
`runs/signoff.csv` at commit 10acfd9 (flow of commit 77ed264). The own
checks pass on the same database: floorplan, spares, Vt share, scan
shift of all nine chains (8,650 flops), clamp stage slack and the
abstract of the views.

What closed each class, with the tool's lines, is in `runs/closure_*.rst`:
port skew by moving chain ends and bounding tree moves by the wire they
add, and clock slew by moving a lone clock buffer to its sinks
(`closure_clock_tree.rst`); hold and pin slew by the threshold swap
stage, which changes no wire, with a larger hold target on paths from
input ports set from a measured gap to sign-off (`closure_eco.rst`); the
overlap and the M4 marker by the floorplan (`closure_memory_tracks.rst`);
the estimate against extraction (`closure_estimate.rst`); the sign-off
runs (`closure_signoff.rst`). The post-route repair stage with rerouting
(`make eco`) stays outside the chain to `final`.

B0: `make eco_b0` builds both changes from spares on A0's signed-off
final database (24 gates; 25 gates and 3 flops). Routing only the touched
nets stopped five times on DRT-1231 at pins of nets that the ECO had not
touched, so the script now routes the whole block again from A0's guides
(commit e2015db), which finished with no marker. The scan shift of the B0
database passes, and B0's views are written with the abstract equal to
A0's. The first B0 sign-off run (figures in `runs/signoff.csv` under
`cieza_ce_b0`, record in `runs/b0_respin.rst`) fails: the whole-block
route put 19,118 new VIA12 cuts on M1 pins, so this database is no
metal-only change through M1 and is not an acceptable B0; hold at FF
misses by 0.14 ps on one memory input after the reroute; one cell is
counted removed, not yet traced; and the flag's crossing had no
exception (now `constraints/cieza_ce_b0_crossing.sdc`, after which setup
passes). These stand in `signoff/pending`. Next: route the touched nets
alone with every other net held as special wiring, as the B0 record
describes.

RTL freeze is declared at commit cbfb8f2. After it, one change went in
with its reason from a report: each temporal lane keeps its own copy of
the multiplier register (commit f02875b), since one copy for four lanes
missed setup by 30.3 ps at the second sign-off run.

## Using it

You need the installed tools of the `chip` machine: `signoff` (the
project's sign-off command, which judges every result), OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. Nothing of the kit
is copied into this repository.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` installs what it needs, then runs it): model checks, the self-test of the B0 mask check, testbench, coverage and mutants, the flow through placement, `signoff run --early`, the floorplan, spare and Vt checks, the four-state simulation and the scan shift simulation. With the steps side by side where they can run so, CI passed on commit 7ce9efe in 1,521 s (about 25 minutes, against an aim of 20) |
| `make synth` | synthesis into `build/cieza_ce/synth/` (`SPATIAL_COLUMNS=8` builds beside it) |
| `make place` | floorplan, power grid, spare cells, scan and placement |
| `make final`, `make views`, `make picture` | clock tree, routing, extraction, threshold swap (setup, pin slew and hold, no wire changed), fill and GDS; then LEF (with the L as its OVERLAP outline), Liberty per corner, netlist, SPEF and SDC in `build/cieza_ce/views/`, checked by `scripts/check_abstract.py`; then `doc/layout_routed.png` (generated, committed with this target) |
| `make eco` | the post-route repair stage, outside the chain to `final` |
| `make correlate`, `make clamp_slack` | the estimate against extraction on the worst paths; the clamp stage's slack for B0 |
| `make rtl_b0`, `make synth_b0`, `make eco_b0`, `make check_masks_b0`, `make scan_sim_b0`, `make views_b0` | the B0 RTL and its synthesis, the B0 ECO on A0's final database (changes from spares, then the rewired nets routed alone with every other wire held), B0's GDS against A0's on every layer through M1, the scan shift of B0's database, and B0's views |
| `make signoff`, `make signoff_b0` | the whole A0 sign-off run and the project's own checks on the routed design; the same for B0 after its ECO (hours each) |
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
