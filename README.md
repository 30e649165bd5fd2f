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

The picture shows the final database of this session's run (placement,
clock tree and routing of commit 3e860b9, threshold swap and fill of
commit 78191a2). The purple area is the notch held by the pooling unit.

## Targets and results

A0 figures come from two sign-off runs on the same placement and routing:
the whole run on the routed and filled database before the threshold
swap ("whole run", recorded in `runs/signoff.csv`), and a run of the
timing, clock, pin slew and routing checks on the final database after
the swap ("final run"). `runs/closure_signoff.rst` has their report
lines. B0 figures are given where a B0 run exists.

| target | specification | A0 measured | run | B0 |
|---|---|---|---|---|
| core clock, setup | 0.938 ns at SS, 28 ps uncertainty | +8.1 ps at SS, +174 ps at TT; -18.3 ps (15 endpoints) before the swap | final run; whole run | not run |
| hold | met at SS and FF | -7.4 ps at FF on 10 memory input pins (open); +3.6 ps at SS | final run | not run |
| ring clock, scan shift | 5.0 ns; 100 MHz | met; shift setup +744 ps at SS | whole run | not run |
| clock slew at TT | at most 60 ps | 61.0 ps on 9 of 8,648 clock pins (open), from 90.5 ps on 31 | whole run | not run |
| port skew | at most 46.9 ps | 129 ps on 12 of 931 port registers (open) | whole run | not run |
| pin slew | 0.32 ns Liberty limit | 12 pins over, worst 0.332 ns at SS (open), from 47 and 0.457 ns | final run | not run |
| clamp stage slack (B0 design-in) | at least 150 ps at SS | 516.8 ps, worst through `u_lane0.clamp_low` | `make clamp_slack` on the final database | |
| pass time at 16/24/16 | 14,500 cycles a tile frame at eight columns | 18,432 cycles at six columns, 13,824 scaled by 6/8 | bench `+test=workload` | same RTL path |
| size | about 50,000 cells, at most 100,000 | 55,947 cells at synthesis, 67,753 placed (7,976 hold buffers after the tree) | whole run | 55,895 at synthesis |
| spare cells | 2 to 3% of cell area, a spare flop within 25 um of every logic cell | 2.15%, farthest logic cell 21.6 um | `check_spares` on the final database | |
| SLVT share | at most 32% of cells | 1.5% (983 of 67,624) | `check_vt` on the final database | |
| utilization | 54% over the L at the start | 54.1% at floorplan, 57.0% on the final database | `check_floorplan` | |
| outline | at most 58,400 um2 | 58,372.7 um2 (220.158 x 265.140 um L box) | whole run | the same |
| static IR drop | 2.5% per rail | 0.58% (4.0 mV) | whole run | not run |
| power | | 72.0 mW on the workload, 50.9 mW of it in the memories | whole run | not run |
| signal layers | M2 to M7, nothing on M1 | 0 um on M1, M8 and M9 | whole run | not run |
| macros | no overlap | u_slot1 bank B and u_slot2 bank A overlap by 34 nm (open, fixed in the floorplan at b927d6c, placed but not yet routed) | whole run | not run |
| DRC, LVS | clean | DRC and LVS pass; 1 router spacing marker on M4 (open, fixed in the floorplan at b927d6c, placed but not yet routed) | whole run | not run |
| function | | bench, coverage (100% lines and branches), mutants, gate-level simulation, equivalence and RTL match pass | whole run | bench (12 runs), coverage and mutants pass |

## Status

Neither A0 nor B0 is signed off.

A0's whole run passed 23 checks and failed or left open: the macro
overlap, clock slew and port skew, the router marker, pin slew, setup and
hold. The threshold swap stage closed setup on the final database. Each
remaining miss stands in `signoff/pending` with its figure and cause.
Two of them, the macro overlap and the M4 marker, are fixed in
`floorplan.tcl` at commit b927d6c, which was placed (every cell legal,
`check_floorplan` passes) but not routed in this session, so the
committed flow no longer builds the database that these figures
describe. The last CI run, on commit be6351c with the first version of
that fix, failed in placement (DPL-0036), which b927d6c answers; CI was
not run again on b927d6c. The records of the closure work are in
`runs/closure_*.rst`: memories on the tracks, the estimate against
extraction (the route stage's extraction agrees with sign-off's to
0.1 ps), clock slew, scan order and hold buffers, and the post-route
repair, whose second attempt stopped in detailed routing (DRT-1231) and
which is kept out of the chain to `final`.

Open work, in order: route commit b927d6c; feed the memories'
clocks from a trunk net through delay chains sized to their 35 ps lead,
which removes most hold buffers and the memory hold misses; let the
port registers' clock pins move again under a load bound that the
repair of the tree then meets; make the post-route repair route clean.

B0 is built as RTL (the patch `eco/b0/rtl.patch`, `make rtl_b0`), model
and cases (`tests/cases_b0`), and bench (`tb/cieza_ce_b0_tb.sv`, with
the nine A0 runs on the B0 clamp), and `signoff/cieza_ce_b0.toml` passes
lock, design, bench, coverage and mutants. The ECO script
`flow/cieza_ce/eco_b0.tcl` (`make eco_b0`) is in progress and B0 has had
no layout sign-off run.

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
| `make ci` | the test command of CI: model checks, testbench, coverage and mutants, the flow through placement, `signoff run --early`, the floorplan, spare and Vt checks, the four-state simulation and the scan shift simulation; 28 minutes from an empty build with six threads beside a routing run |
| `make synth` | synthesis into `build/cieza_ce/synth/` (`SPATIAL_COLUMNS=8` builds beside it) |
| `make place` | floorplan, power grid, spare cells, scan and placement |
| `make final`, `make views` | clock tree, routing, extraction, threshold swap, fill and GDS; then LEF (with the L as its OVERLAP outline), Liberty per corner, netlist, SPEF and SDC in `build/cieza_ce/views/`, checked by `scripts/check_abstract.py` |
| `make eco` | the post-route repair stage, outside the chain to `final` |
| `make correlate`, `make clamp_slack` | the estimate against extraction on the worst paths; the clamp stage's slack for B0 |
| `make rtl_b0`, `make eco_b0`, `make views_b0` | the B0 RTL, the B0 ECO on A0's final database, and B0's views |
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
