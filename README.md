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

The picture shows A0's final database (`make picture`), rebuilt from an
empty build folder by the flow of commit 6f2fd5c (unchanged for A0 since
commit 77ed264), the database that A0's recorded sign-off run and its
release run judged. The purple area is the notch held by the pooling
unit.

## Targets and results

Release 1.0 is commit 64766b9 (tag `release-1.0`): both configurations
give SIGNOFF PASS with `signoff run --release` there, on databases built
from an empty build folder (`runs/release_1_0.rst` gives each run). A0 figures come from A0's
recorded run (`signoff run signoff/cieza_ce.toml --record`, commit
1ef3186, flow of commit 6f2fd5c); B0 figures from B0's recorded run
(`signoff run signoff/cieza_ce_b0.toml --record` on the ECO of commit
b366e9c, recorded at commit 64766b9). Both are in `runs/signoff.csv`.

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| verdict | SIGNOFF PASS, empty pending list | SIGNOFF PASS (28 checks pass) | SIGNOFF PASS (29 checks pass, frozen among them) |
| core clock, setup | 0.938 ns at SS, 28 ps uncertainty | +9.0 ps at SS, +161.6 ps at TT, +203.8 ps at FF | +10.6 ps at SS, +160.9 ps at TT, +203.1 ps at FF, clamp and flag paths included |
| hold | met at every corner | +11.7 ps at SS, +9.6 ps at TT, +3.4 ps at FF | +12.2 ps at SS, +11.3 ps at TT, +3.4 ps at FF |
| ring clock, scan shift | 5.0 ns; 100 MHz | met; shift setup +727.8 ps at SS | met; shift setup +671.7 ps at SS (the flag into its synchronizer) |
| clock slew at TT | at most 60 ps | 53.0 ps, no pin over | 53.0 ps, no pin over |
| port skew | at most 46.9 ps at every corner | 42.0 ps at SS, 34.8 at TT, 29.6 at FF | 42.2 ps at SS, 34.9 at TT, 29.7 at FF |
| pin slew | 0.32 ns Liberty limit | none over; worst 0.278 ns at SS | none over; worst 0.278 ns at SS |
| clamp stage slack (B0 design-in) | at least 150 ps at SS | 396.5 ps, worst through `u_lane0.clamp_low` (`make clamp_slack`) | the clamp paths are timed with the rest (setup above) |
| pass time at 16/24/16 | 14,500 cycles a tile frame at eight columns | 18,432 cycles at six columns, 13,824 scaled by 6/8 (bench `+test=workload`) | the same RTL path |
| size | about 50,000 cells, at most 100,000 | 55,947 cells at synthesis, 66,913 in the final database (`check_vt`) | 55,878 cells at synthesis of the B0 RTL; no cell added, removed, moved or resized by the ECO (frozen placement: 0 changes) |
| spare cells | 2 to 3% of cell area, a spare flop within 25 um of every logic cell | 2.19%, farthest logic cell 21.4 um (`check_spares`) | change 1: 24 gates, change 2: 25 gates and 3 flops, spares up to 34.6 um from their logic |
| SLVT share | at most 32% of cells | 0.7% (489 of 66,913; 258 RVT) (`check_vt`) | the same cells |
| utilization | 54% over the L at the start | 54.1% at floorplan, 56.8% on the final database (`check_floorplan`) | the same cells |
| outline | at most 58,400 um2 | 58,372.7 um2 (220.158 x 265.140 um L box) | the same |
| static IR drop | 2.5% per rail | 0.57% (3.97 mV) on VDD | 0.57% (3.97 mV) on VDD |
| power | | 72.0 mW on the workload at TT | 72.0 mW on the workload at TT |
| signal layers | M2 to M7, nothing on M1 | 0 um on M1, M8 and M9 | 0 um on M1, M8 and M9; 109 rewired nets on M2 to M7 (446,355 um in all, 1,971 um more than A0) |
| masks through M1 | B0 changes metal only | | 0 differences on the 20 layer and datatype pairs through M1 (`make check_masks_b0`); frozen V0 and M1: 0 changes |
| macros, routing | no overlap, no marker | no overlap; no router marker, no short or open | no overlap; no router marker, no short or open |
| DRC, LVS | clean | pass | pass |
| function | | bench, coverage, mutants, gate-level simulation, equivalence and RTL match pass | bench (12 runs, 3 of them B0's own), coverage, mutants, gate-level simulation, equivalence with the B0 synthesis and RTL match pass; scan shift of all nine chains (`make scan_sim_b0`) |

## Status

A0 and B0 are signed off. Both give SIGNOFF PASS with an empty
`signoff/pending`, recorded in `runs/signoff.csv`, and both pass
`signoff run --release` at release 1.0 (commit 64766b9). Nothing is
open.

A0: the own checks pass on the same database: floorplan, spares, Vt
share, scan shift of all nine chains (8,650 flops), clamp stage slack and
the abstract of the views. What closed each class, with the tool's
lines, is in `runs/closure_*.rst`: port skew by moving chain ends and
bounding tree moves by the wire they add, and clock slew by moving a lone
clock buffer to its sinks (`closure_clock_tree.rst`); hold and pin slew
by the threshold swap stage, which changes no wire, with a larger hold
target on paths from input ports set from a measured gap to sign-off
(`closure_eco.rst`); the overlap and the M4 marker by the floorplan
(`closure_memory_tracks.rst`); the estimate against extraction
(`closure_estimate.rst`); the sign-off runs (`closure_signoff.rst`). The
post-route repair stage with rerouting (`make eco`) stays outside the
chain to `final`. The database rebuilt for release 1.0 is not bit for
bit the one of the first record (setup +9.0 against +11.6 ps, cell area
0.3% larger): the flow repeats its stages at a fixed thread count, but
its result moved between the two machines; `runs/release_1_0.rst` gives
both.

B0: `make eco_b0` builds both changes from spares on A0's final database
(24 gates; 25 gates and 3 flops), with no cell added, moved, resized or
removed. The rewired nets are routed alone in a scratch session with
every other wire held as special wiring, and their wires are spliced
back, so every other net keeps A0's wires shape for shape. A0's VIA12
cuts whose M1 part leaves their pin stay on their pin's B0 net, new cuts
lie inside their pins, and each rule break that the splice's check finds
on a rewired net becomes a blockage for another route attempt (four
attempts on release 1.0's database). `make check_masks_b0` finds B0's GDS
equal to A0's on every layer through M1, the scan shift of the B0
database passes on all nine chains, and B0's views are written with the
abstract equal to A0's. The route of the whole block, the first way
tried, put 19,118 new VIA12 cuts on M1 pins; `runs/b0_respin.rst` tells
how each later failure was traced and what the script does about it.

Known weaknesses, each written down where it is measured: the memories'
timing rests on typical-only views with a 10% derate (sign-off's note);
the sign-off DRC deck ran on 125 of the die's 621 windows, a sample that
the command draws, and the other windows were not run; port skew at SS
has 4.9 ps of margin on the rebuilt A0, against 16.8 ps on the first;
the route loop of `make eco_b0` reaches a clean route by blocking places
of earlier breaks, so a different A0 database may need other attempts
than the four recorded; mutant survivor `u_sp_requant.hold_last_q`
inverted changes no port (`runs/mutants.rst`); CI took 1,521 s on commit
7ce9efe, against an aim of 20 minutes.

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
