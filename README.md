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

Three steppings build from this repository. A0 is the first silicon at
1.066 GHz, and B0 is its metal-only respin with a symmetric clamp and a
sticky saturation flag. C0 is an all-layer stepping with B0's function
in its RTL, signed off from one database at 1.066 GHz and at 1.2 GHz
(0.833 ns, the LPDDR5X-9600 command clock).

<img src="doc/layout_routed.png" width="300" alt="Routed Cieza-CE: the L outline with the pooling unit's notch in the northeast, input buffers and spatial weights on the west edge, frame slots and temporal weights around the inner corner">

The picture shows A0's final database (`make picture`), built by the
flow of commit e109219, the database that A0's recorded sign-off run and
its release run judged. The purple area is the notch held by the
pooling unit. C0's final database, from the flow of commit 3d8cc24, is
in `doc/layout_c0_routed.png` (`make picture_c0`).

## Targets and results

Release 1.1 keeps A0 and B0 as released at 1.0.1 and adds C0. A0 and B0
figures come from their recorded runs (release 1.0.1); at release 1.1,
A0 rebuilt from the changed shared scripts and B0's ECO on it gave
SIGNOFF PASS with `--release` and all recorded figures equal
(`runs/release_1_1.rst`). C0 figures come from C0's recorded runs at both
grades on the database of commit 3d8cc24's flow (`runs/c0_closure.rst`),
which wrote C0's rows of `runs/signoff.csv`.

| target | specification, 1.066 GHz (1.2 GHz) | A0 | B0 | C0 at 1.066 GHz | C0 at 1.2 GHz |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS, empty pending list | SIGNOFF PASS (28 checks pass) | SIGNOFF PASS (29 checks pass, frozen among them) | SIGNOFF PASS (28 checks pass) | SIGNOFF OPEN (24 checks pass; bench, coverage, mutants and gate-level simulation open on the locked bench's `b0_flag` run) |
| core clock, setup | 0.938 ns (0.833 ns) at SS, 28 ps uncertainty | +7.5 ps at SS, +165.2 ps at TT, +203.7 ps at FF | +7.5 ps at SS, +165.2 ps at TT, +203.9 ps at FF, clamp and flag paths included | +111.7 ps at SS, +245.1 ps at TT, +278.5 ps at FF | +6.7 ps at SS, +140.1 ps at TT, +173.5 ps at FF; clamp into the lane bytes (+138.6 ps) and the flag register (+42.1 ps) timed with the rest |
| hold | met at every corner | +3.8 ps at SS, +6.5 ps at TT, +3.0 ps at FF | +5.8 ps at SS, +6.5 ps at TT, +3.0 ps at FF | +7.2 ps at SS, +6.1 ps at TT, +3.3 ps at FF | the same |
| ring clock, scan shift | 5.0 ns; 100 MHz | met; shift setup +724.4 ps at SS | met; shift setup +679.1 ps at SS (the flag into its synchronizer) | met; shift setup +740.6 ps at SS | met; shift setup +635.6 ps at SS |
| clock slew at TT | at most 60 ps | 52.5 ps, no pin over | 52.5 ps, no pin over | 56.3 ps, no pin over | 56.3 ps, no pin over |
| port skew | at most 46.9 ps (41.7 ps) at every corner | 36.0 ps at SS, 30.1 at TT, 25.7 at FF | 36.2 ps at SS, 30.2 at TT, 25.8 at FF | 30.4 ps at SS, 29.1 at TT, 29.5 at FF | the same, against 41.7 ps |
| pin slew | 0.32 ns Liberty limit | none over; worst 0.286 ns at SS | none over; worst 0.286 ns at SS | none over; worst 0.280 ns at SS, 0.262 ns at TT, 0.271 ns at FF | the same |
| clamp stage slack (B0 design-in) | at least 150 ps at SS (A0 only) | 513.0 ps, worst through `u_lane0.clamp_low` (`make clamp_slack`) | the clamp paths are timed with the rest (setup above) | the clamp and flag are RTL, timed with the rest | the same |
| pass time at 16/24/16 | 14,500 cycles a tile frame at eight columns | 18,432 cycles at six columns, 13,824 scaled by 6/8 (bench `+test=workload`) | the same RTL path | 18,432 cycles, 13,824 scaled | the same cycle count |
| size | about 50,000 cells, at most 100,000 | 55,947 cells at synthesis, 66,709 in the final database by `check_vt`'s count, 66,839 by the command's | 55,878 cells at synthesis of the B0 RTL; no cell added, removed, moved or resized by the ECO (frozen placement: 0 changes) | 55,878 cells at synthesis (the command's count), 69,141 in the final database by `check_vt`, 69,270 by the command's | the same database |
| spare cells | 2 to 3% of cell area, a spare flop within 25 um of every logic cell | 2.19%, farthest logic cell 21.4 um (`check_spares`) | change 1: 24 gates, change 2: 25 gates and 3 flops, spares up to 36.2 um from their logic | spares as A0's, 2.14%, farthest logic cell 22.1 um (`check_spares`) | the same |
| SLVT share | at most 32% of cells | 0.7% (500 of 66,709; 327 RVT) (`check_vt`) | the same cells | 1.1% (733 of 69,141; 274 RVT) | the same |
| utilization | 54% over the L at the start | 54.1% at floorplan, 56.8% on the final database (`check_floorplan`) | the same cells | 54.1% at floorplan, 57.3% on the final database | the same |
| outline | at most 58,400 um2 | 58,372.7 um2 (220.158 x 265.140 um L box) | the same | the same | the same |
| static IR drop | 2.5% per rail | 0.57% (3.97 mV) on VDD | 0.57% (3.97 mV) on VDD | 0.62% (4.35 mV) | 0.70% (4.88 mV), memories at 4.5 and 2.82 mW |
| power | reported, no limit | 72.0 mW on the workload at TT, of which the design's own 21.1 mW (split below) | 72.0 mW on the workload at TT, of which the design's own 21.1 mW | 72.6 mW at 0.938 ns, of which the design's own 21.6 mW | 81.5 mW at 0.833 ns, of which the design's own 24.3 mW |
| signal layers | M2 to M7, nothing on M1 | 0 um on M1, M8 and M9 | 0 um on M1, M8 and M9; 109 rewired nets on M2 to M7 (446,053 um in all, 2,017 um more than A0) | 450,683 um on M2 to M7, none on M1, M8 and M9 | the same |
| masks through M1 | B0 changes metal only | | 0 differences on the 20 layer and datatype pairs through M1 (`scripts/check_b0_masks.py`); frozen V0 and M1: 0 changes outside the 108 rewired nets whose VIA12 cuts changed | a new stepping, every layer its own | |
| macros, routing | no overlap, no marker | no overlap; no router marker, no short or open | no overlap; no router marker, no short or open | no overlap; no router marker, no short or open | the same |
| DRC, LVS | clean | pass | pass | pass | pass |
| function | | bench, coverage, mutants, gate-level simulation, equivalence and RTL match pass | bench (16 items, B0's own runs among them), coverage, mutants, gate-level simulation, equivalence with the B0 synthesis and RTL match pass; scan shift of all nine chains (`scripts/sim_scan` on B0's database) | B0's bench (16 items), coverage, mutants, gate-level simulation, equivalence and RTL match pass; four-state and scan shift of all nine chains (8,653 flops) pass | the bench at 0.833 ns passes but for `b0_flag`, whose only error is the locked bench's count of captures aimed at the fourth `ring_clk` edge (1 of 8, the same with B0's RTL); gate-level simulation on both netlists stops the same way; coverage and mutants cannot run while a run fails |

The power figure counts every memory twice: its `macro_power_mw` adds the
specified power of each memory (26.5 mW in all) to the kit memory
model's own power, whose clock pin takes 1.345 pJ on every edge
whatever `ce_in` does (2.87 mW for each memory whose clock is not
gated). The design's own part is the total less `macro_power_mw`.
`scripts/power_split.py` splits it from a sign-off run's files; the
figures below are from the release run of release 1.0.1, whose totals
equal the recorded ones, and `runs/release_1_0_1.rst` says how the parts
are grouped.

| power on the workload at TT | A0 | B0 | C0 at 0.938 ns | C0 at 0.833 ns |
|---|---|---|---|---|
| total (`power_mw`) | 72.0 mW | 72.0 mW | 72.6 mW | 81.5 mW |
| memories (`macro_power_mw`): specified, plus the kit models' own | 50.94 mW: 26.50 + 24.44 | 50.94 mW: 26.50 + 24.44 | 50.95 mW: 26.50 + 24.45 | 57.22 mW: 29.88 + 27.34 |
| the design's own | 21.06 mW | 21.06 mW | 21.64 mW | 24.31 mW |
| combinational | 9.81 mW | 9.81 mW | 10.35 mW | 11.63 mW |
| flops (the 1,497 of the spatial array among them) | 6.34 mW (3.64 mW) | 6.34 mW (3.64 mW) | 6.36 mW (3.59 mW) | 7.14 mW (4.03 mW) |
| clock network (the 58 delay buffers among them) | 4.91 mW (0.49 mW) | 4.91 mW (0.49 mW) | 4.93 mW (no delay buffer) | 5.53 mW (no delay buffer) |

C0's columns come from its recorded runs at each grade; the 1.2 GHz limits
scale the memories' specified power to 4.5 and 2.82 mW.

## Status

Release 1.1 is not signed off as a whole: C0 at 1.2 GHz stays open on
the locked bench's `b0_flag` run. A0 and B0 are signed off as at release
1.0.1: rebuilt from this repository after release 1.1's changes to
shared scripts, they give SIGNOFF PASS with `--release` and every
recorded figure of release 1.0.1, and A0's synthesized netlist is
byte-equal to release 1.0.1's (`runs/release_1_1.rst`). C0 gives SIGNOFF
PASS at 1.066 GHz. At 1.2 GHz it closes setup with 6.7 ps at SS, hold at
every corner, port skew within 41.7 ps, clock and pin slew and every
other check, except these, each a row of `signoff/pending`:

- The locked B0 bench's `b0_flag` run fails at 0.833 ns, on B0's RTL as
  on C0's, on a count of captures that it aims at the fourth `ring_clk`
  edge (1 where it needs 8, every flag value correct). Gate-level
  simulation stops the same way on both netlists, and coverage and
  mutants cannot run at that level while a run fails. At 1.066 GHz all
  of them pass on C0's RTL and netlists. The count follows the period's
  phase against `ring_clk`, not the design's speed: on the same RTL the
  test passes at 0.820, 0.840, 0.850, 0.900 and 0.938 ns and fails at
  0.830, 0.833, 0.835 and 0.875 ns (`runs/c0_closure.rst`).

Eight C0 builds were signed off; the causes and the attempts are in
`runs/c0_closure.rst`. The hold and port-skew misses of the earlier
builds were scan chain ends that the clock tree stage had picked before
its own repair moved their clocks; C0 picks the chain ends again at
global route. The last pin over the slew limit took a buffer in a
post-route repair stage, which routes the block again from the global
route's guides, since routing the changed nets alone stopped on a pin of
another net. That reroute put one clock pin at 61.5 ps, so the stage
also gives registers on long clock wires a clock buffer of their own.
The last hold miss, 0.1 ps on a port path, came from the flow reading
its constraints before the extraction: the register that sets the port
budgets' clock was then 21 ps late at FF. C0's port-hold step now reads
them again. The release 1.1 candidate is this repository's flow of
commit 3d8cc24, which built the database above; later commits change
only documents, records and the pending list.

`make signoff SIGNOFF_FLAGS=--release` ran as one command at commit
f845c22 on this machine's current build folder (57 minutes): SIGNOFF
PASS for `cieza_ce`, `cieza_ce_b0` and `cieza_ce_c0`, every own check
passing (`checks_a0`, `checks_b0`, `checks_c0`) and all 17 recorded
figures of A0 and of B0 equal to release 1.0.1's; SIGNOFF FAIL for
`cieza_ce_c0_1200` on the bench run above and the runs that need it,
since `--release` counts a pending row as failed; so the target ends
with `signoff: FAIL in cieza_ce_c0_1200` (`runs/release_1_1.rst`). That
run did not start from an empty build folder.

What release 1.0.1 closed (`runs/release_1_0_1.rst`): the review of
release 1.0 built it from a clean checkout on another machine, where A0
signed off with other figures and `make eco_b0` did not converge.

- The clock tree stage now repeats itself: it took its alignment moves
  in an order set by memory addresses, so every build made another
  tree. With the order fixed, two builds on this machine
  gave byte-equal databases through global routing
  (`runs/rebuild_spread.rst`, which also says what was not repeated).
- The review's break, two equal cuts of one net, is laid once; a break at
  a place that an earlier attempt blocked now stops the ECO with the net,
  pin and shapes named; the forced bit 0 takes an AO22 whose inputs few
  other wires cross. `make eco_b0` converged on two different A0
  databases: release 1.0.1's in 3 attempts and release 1.0's in
  5 (`runs/b0_respin.rst`).
- The frozen check's except list is written for each ECO from the two
  databases, and no longer holds one database's nets.

What a rebuild can move: the A0 builds made so far, each signed off,
spread as below. The first three came from the flow that reordered its
tree on every run, two of them on other machines. A rebuild of release
1.0.1 on this machine repeats it byte for byte through global routing,
and a build from a clean clone on a second machine of the same kind
gave every recorded figure of A0 and B0 equal to the record, detailed
route included, as that run reported (`runs/rebuild_spread.rst`).

| A0 build | setup, SS | hold, FF | port skew, SS | clock slew, TT | cell area |
|---|---|---|---|---|---|
| first record (commit 10acfd9) | +11.6 ps | +3.0 ps | 30.1 ps | 53.9 ps | 9,118.3 um2 |
| release 1.0 (commit 1ef3186) | +9.0 ps | +3.4 ps | 42.0 ps | 53.0 ps | 9,149.9 um2 |
| review of release 1.0, another machine | +14.3 ps | +3.3 ps | 35.8 ps | 51.3 ps | 9,140.6 um2 |
| release 1.0.1 | +7.5 ps | +3.0 ps | 36.0 ps | 52.5 ps | 9,135.5 um2 |
| release 1.0.1, a second machine, as that run reported | +7.5 ps | +3.0 ps | 36.0 ps | not reported | 9,135.5 um2 |
| limit | at least 0 | at least 0 | at most 46.9 ps | at most 60 ps | |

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
post-route repair stage with rerouting (`make eco`) stays outside A0's
chain to `final`; C0's chain runs it for pin slew alone.

B0: `make eco_b0` builds both changes from spares on A0's final database
(24 gates; 25 gates and 3 flops), with no cell added, moved, resized or
removed. The rewired nets are routed alone in a scratch session with
every other wire held as special wiring, and their wires are spliced
back, so every other net keeps A0's wires shape for shape. A0's VIA12
cuts whose M1 part leaves their pin stay on their pin's B0 net, new cuts
lie inside their pins, and each rule break that the splice's check finds
on a rewired net becomes a blockage for another route attempt, unless
its place was blocked before, which stops the stage. `make
check_masks_b0` finds B0's GDS equal to A0's on every layer through M1,
the scan shift of the B0 database passes on all nine chains, and B0's
views are written with the abstract equal to A0's. `runs/b0_respin.rst`
tells how each failure of the ECO was traced and what the script does
about it.

Known weaknesses, each written down where it is measured: the memories'
timing rests on typical-only views with a 10% derate (sign-off's note);
the sign-off DRC deck ran on 125 of the die's 621 windows, a sample that
the command draws, and the other windows were not run; setup at SS has
7.5 ps of margin on release 1.0.1's A0, and the builds above spread by
7 ps; the route loop of `make eco_b0` still reaches a clean route by
blocking the places of rule breaks, so another A0 database may need
more attempts, or stop with the named break, where these two did not;
the review's own A0 database was not at hand and was not run; the
build on the second machine is known from its reported figures, and its
databases were not compared with this machine's byte for byte; a machine
of another kind was not tried; mutant survivor
`u_sp_requant.hold_last_q` inverted changes no port (`runs/mutants.rst`).

C0's own weaknesses: its clock branches spread over 292 ps at SS on the
final database (A0: 149 ps), because the requantizer's nested branches
stay late; the port budgets then see that spread. The clock tree and
global route stages read the port budgets on their own estimates, and
keep hold margins on the port paths for it (15 ps on data inputs, 30 ps
on scan inputs); only the swap stage reads the constraints again on the
extracted wires, which showed why sign-off had read port hold up to
21 ps below the flow. A0's swap stage still reads them once, before the
extraction, with a 9 ps target on port paths set from a measured gap of
4 to 5 ps; A0 stays as released. C0's setup at 1.2 GHz (+6.7 ps at SS)
passes with little to spare. The repair stage routes the whole block a
second time (35 minutes), and that reroute moved clock-pin slew by up to
2.5 ps; the worst clock pin that it leaves unbuffered (53.6 ps at FF on
the route stage's wires, under its 55 ps threshold) read 56.3 ps at TT
after the reroute, 3.7 ps under the bar. Between builds one net's slew moved from
0.296 to 0.342 ns with no change of its driver. The clock tree stage's
port-register step works on the port registers from before the chain
ends move (the global route's pick of the ends stands after it). The
per-branch report and the memory timing report are reports, not checks.
Eight C0 builds were signed off, each from a changed flow, so C0's spread
between builds of one flow is not known.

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
| `make ci` | the test command of CI (`.ci/run` installs what it needs, then runs it): model checks, the self-test of the B0 mask check, testbench, coverage and mutants, C0's synthesis, its bench at both periods and its four-state simulation, the flow through placement for A0 and for C0, and on each placed database `signoff run --early`, the floorplan, spare and Vt checks and the scan shift simulation, side by side where they can run so. CI passed in 567 s on commit 880a0be; with C0 placed beside A0, a cold run here took 817 s beside a detailed route, and CI passed in 1,135 s on the landing of commit 2f0d3f1; placement is most of it (`runs/ci_time.rst`) |
| `make synth` | synthesis into `build/cieza_ce/synth/` (`SPATIAL_COLUMNS=8` builds beside it) |
| `make place` | floorplan, power grid, spare cells, scan and placement |
| `make final`, `make views`, `make picture` | clock tree, routing, extraction, threshold swap (setup, pin slew and hold, no wire changed), fill and GDS; then LEF (with the L as its OVERLAP outline), Liberty per corner, netlist, SPEF and SDC in `build/cieza_ce/views/`, checked by `scripts/check_abstract.py`; then `doc/layout_routed.png` (generated, committed with this target) |
| `make eco` | the post-route repair stage: outside A0's chain to `final`; in C0's chain (`make eco_c0`) it repairs pin slew on the route stage's extraction and routes the block again from the global route's guides |
| `make correlate`, `make clamp_slack` | the estimate against extraction on the worst paths; the clamp stage's slack for B0 |
| `make rtl_b0`, `make synth_b0`, `make eco_b0`, `make check_masks_b0`, `make scan_sim_b0`, `make views_b0` | the B0 RTL and its synthesis, the B0 ECO on A0's final database (changes from spares, then the rewired nets routed alone with every other wire held), B0's GDS against A0's on every layer through M1, the scan shift of B0's database, and B0's views |
| `make rtl_c0`, `make synth_c0`, `make place_c0`, `make cts_c0`, `make grt_c0`, `make eco_c0`, `make final_c0`, `make views_c0`, `make picture_c0` | C0: B0's RTL patched by `eco/c0/rtl.patch`, then A0's flow with C0's settings and hooks (`flow/cieza_ce/stepping_c0.tcl`) at 1.2 GHz into `build/cieza_ce_c0/`, its views with SDC for each grade, and `doc/layout_c0_routed.png` (generated) |
| `make clock_branches`, `make memory_timing` | each clock branch's insertion delay and skew (`STAGE=cts` or `final`), and the memories' input and gating slack, for the build folder given |
| `make signoff` | builds A0 to its GDS and views, B0's ECO on it and C0, then runs the command on A0 and B0 side by side and on C0 at both grades side by side, then every own check; fails when any part fails. `SIGNOFF_FLAGS=--record` or `--release` goes to every run |
| `make signoff_a0`, `make signoff_b0`, `make signoff_c0` | one stepping of it; `signoff_c0` signs off `cieza_ce_c0` and `cieza_ce_c0_1200` |
| `make frozen_except_b0` | the frozen check's except list for the ECO just built (`scripts/frozen_except_b0`), which `signoff/cieza_ce_b0.toml` includes |
| `make check_place` | the floorplan, spare and Vt checks of the placed design |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a scratch folder. Each stage reruns only when the content of
its inputs changes, so a new checkout rebuilds from its committed files.

## Documents

- `doc/specification.rst`: the plan, with the micro-architecture, clocking, floorplan and their derivations
- `doc/interface.rst`: ports, data formats, ring registers and the rules where requests meet
- `doc/integration.rst`: what the chip team provides and receives
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/c0_closure.rst` for C0 and `runs/release_1_1.rst` for this release
