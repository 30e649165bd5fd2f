What a rebuild of A0 can move
=============================

Three builds of A0 from the same flow, each from an empty build folder at
8 threads, gave three different databases before release 1.0.1. Release
1.0.1's flow, built on this machine and on a second one, gave the same
figures twice:

.. list-table::
   :header-rows: 1

   * - build
     - setup, func SS
     - hold, func FF
     - port skew, clk SS
     - clock slew, TT
     - cell area
   * - first record (commit 10acfd9, flow 77ed264, an earlier machine)
     - +11.6 ps
     - +3.0 ps
     - 30.1 ps
     - 53.9 ps
     - 9,118.3 um2
   * - release 1.0 record (commit 1ef3186, flow 6f2fd5c, this machine)
     - +9.0 ps
     - +3.4 ps
     - 42.0 ps
     - 53.0 ps
     - 9,149.9 um2
   * - release review (commit 880a0be, another machine of the same kind)
     - +14.3 ps
     - +3.3 ps
     - 35.8 ps
     - 51.3 ps
     - 9,140.6 um2
   * - release 1.0.1 (flow of this record, this machine)
     - +7.5 ps
     - +3.0 ps
     - 36.0 ps
     - 52.5 ps
     - 9,135.5 um2
   * - release 1.0.1 from a clean clone of commit a0ae236, a second
       machine of the same kind
     - +7.5 ps
     - +3.0 ps
     - 36.0 ps
     - not reported
     - 9,135.5 um2

Synthesis gave 55,947 cells in every one. The figures of the release
review and of the second machine are the ones that those runs reported,
since neither ran on this machine; every other row is the run's own.

Where two builds part
---------------------

On this machine, on 2026-12-25, the stages were built again from the same
commit (880a0be) into other build folders and compared with the build of
release 1.0 by the bytes of each stage's database:

.. code-block:: text

   stage       8 threads, again    4 threads
   synthesis   equal               equal        (netlist)
   floorplan   equal               equal
   placement   equal               equal
   cts         differs             differs
   grt         differs             (not run)

Two more placements later that day gave the same bytes again: one at 6
threads, one in CI's own steps from a fresh clone at another path
(``runs/ci_time.rst``). Placement, timing-driven global placement and
repair included, repeats byte for byte, and does not depend on the
thread count. The clock tree
stage does not repeat. Its log shows where: the pass that aligns gated
branches and port registers to the mean arrival moved other pins, in
another order, in each run: where one run's log moves
``u_sp_requant.clock_gate_3/CLK``, ``spare_60_flop1/CLK`` and
``u_temporal.outstanding_q[1]`` in turn, the other's moves
``u_sp_requant.clock_gate_4/CLK`` to another net, and the moves after it
differ, though many pins (``spare_119_flop1/CLK`` among them) move to the
same net in both.

The cause is in ``flow/cieza_ce/cts.tcl``: the pins to move were kept in
a Tcl array keyed by the pins' database handles. A handle is a string
that holds the object's memory address, which address space layout
randomization changes in every run, and an array hands its keys back in
the order of their hash. Each run so took the pins in another order, and
each move changes the arrivals that the next one reads. A second such
spot was in ``flow/cieza_ce/scan_order.tcl``, sourced by the same stage:
the nets that the chain reorder leaves dead were sorted by handle before
they and their buffers were deleted, which sets the ids that later cells
and nets take.

Both now keep a fixed order: the pins in a dict, in the order in which
the registers come (Tcl dicts keep insertion order), and the dead nets in
the order of the chain. ``scan_order.tcl`` also joins the clock tree
stage's input hash, which left it out. With that flow, two builds at 8
threads from the same placement (``build/cieza_ce`` and a second folder)
gave byte-equal databases after the clock tree and after global routing:

.. code-block:: text

   stage       8 threads, again
   cts         equal
   grt         equal
   route       not built twice

The detailed route stage (32 minutes and 26 GB here) was not built a
second time: a repeat was started beside the release run and stopped to
leave memory for the B0 ECO, so that it repeats itself is not shown; it runs the router
at a pinned 8 threads from an equal global route. No other place of the
flow iterates over handles: the only other Tcl
array (``scan.tcl``) is keyed by port names and read by key, and every
``lsort`` of the flow sorts names, numbers or coordinates.

The B0 ECO's own route, by contrast, was seen to repeat itself: the
release run routed B0's nets again from the same inputs and wrote a
byte-equal database (``runs/release_1_0_1.rst``).

On a second machine
-------------------

A build on a second machine of the same kind, from a clean clone of
commit a0ae236 (release 1.0.1's flow, RTL and constraints; the commits
after 98fef26 change only CI and the records) and an empty build folder,
with ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, gave, as that
run reported:

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - A0 (``cieza_ce``)
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
       levels, faults), every own check passing (floorplan, spares 2.19%
       and 21.4 um, Vt 500 SLVT of 66,709, clamp slack, four-state, scan
       shift); all 17 figures that
       ``runs/signoff.csv`` records equal to the record (setup +7.47 ps at
       func SS, hold +3.02 ps at FF, cell area 9,135.5 um2, wire
       444,036 um, power 71.998 mW), port skew 36.0 ps; 44 minutes
       through detailed route
   * - B0 (``cieza_ce_b0``)
     - ``make eco_b0`` clean at the third route attempt, as
       ``runs/b0_respin.rst`` records for this A0; the frozen except list
       found 108 changed nets, all among the 111 touched names; SIGNOFF
       PASS, 30 passed (not applicable: antenna, rebuilt, levels,
       faults); ``check_b0_masks`` 0 differences through M1, scan shift
       passing; all 17 recorded figures equal to the record (setup
       +7.52 ps, hold +3.04 ps at FF, port skew 36.2 ps)
   * - whole run
     - 111 minutes, ending with ``signoff: A0 and B0 pass, the command's
       runs and the own checks``

So the fixed flow built the same A0 and B0 on two machines, as far as the
recorded figures show. The detailed route ran there from an empty folder
and gave the same wire length (444,036 um), so it repeated itself at
least in every figure that the record holds. The databases of the two
machines were not compared byte for byte, because that run's files are
not on this machine.

What that leaves
----------------

The spread of the first three rows came, at least in part, from the clock
tree stage's order: that stage reorders on every run, on one machine as
well, so the three builds need not have parted anywhere else. With the
fixed flow, two machines of the same kind gave equal figures (this one:
AMD EPYC, family 25 model 1, AVX2 and FMA, no AVX-512). A rebuild of the hand-off
on a machine of another kind should be compared with the figures of
release 1.0.1 above, since floating point code that a library picks by
processor was not ruled out. Every row of the table lies within this
spread: setup at SS within +7.5 to +14.3 ps, hold at FF within +3.0 to
+3.4 ps, port skew at SS within 30.1 to 42.0 ps (limit 46.9), clock slew
at TT within 51.3 to 53.9 ps (limit 60) and cell area within 9,118 to
9,150 um2.
