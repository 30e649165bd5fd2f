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

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.938 ns at SS, 0.63 V, 100 C | placed setup WNS +12.8 ps, TNS 0 (ideal clocks, placement parasitics, 5% OCV, 28 ps uncertainty) | `make place_timing`, 6d99722 |
| hold | met at SS and FF, 8 ps uncertainty | -13.9 ps before hold repair (placed, ideal clocks) | `make place_timing`, 6d99722 |
| pass time at 16/24/16 | 14,500 cycles a tile frame at eight columns | 18,432 cycles at six columns, 13,824 when scaled by 6/8 | bench `+test=workload`, 77f42ff |
| spatial columns | 6 to 8, planned 8 | 6 | first full synthesis, see `runs/synthesis_columns.rst` |
| size | about 50,000 cells, at most 100,000 | 55,864 cells, 7,391 um2 at synthesis | `make synth`, 08fd4c1 |
| starting utilization | 54% over the L | 54.2% at floorplan, 55.0% placed | `make check_floorplan`, 6d99722 |
| SLVT share | at most 32% of cells | 0% placed | `make check_vt`, 6d99722 |
| spare cells | 2 to 3% of cell area, a spare flop within 25 um of every logic cell | 2.38%, farthest logic cell 21.4 um | `make check_spares`, 6d99722 |
| static IR drop | 2.5% per rail | not measured yet | |
| signal layers | M2 to M7, nothing on M1 | M2 to M7 set in the flow; routed check not run yet | `make check_floorplan` |
| scan | full scan, eight chains on `clk`, one on `ring_clk` | 8,346 scan flops, chains of 1,053 to 1,054 and 169 | `make check_floorplan`, 6d99722 |

## Status

The RTL passes its self-checking testbench with coverage and mutants
(`signoff run signoff/cieza_ce.toml --only lock,design,bench,coverage,mutants`),
and the placed database passes `signoff run --early` and the project's
own floorplan, spare and Vt checks. The block is not signed off: the
clock tree, routing, GDS and the first whole sign-off run are still to
come, and every item that is not met stands in `signoff/pending`.

## Using it

You need the installed tools of the `chip` machine: `signoff` (the
project's sign-off command, which judges every result), OpenROAD, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. Nothing of the kit
is copied into this repository.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model checks, testbench, coverage and mutants, the flow through placement, `signoff run --early`, the floorplan, spare and Vt checks, and the four-state simulation |
| `make synth` | synthesis into `build/cieza_ce/synth/` (`SPATIAL_COLUMNS=8` builds beside it) |
| `make place` | floorplan, power grid, spare cells, scan and placement |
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
