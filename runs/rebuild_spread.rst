What a rebuild of A0 can move
=============================

Three builds of A0 from the same flow, each from an empty build folder at
8 threads, gave three different databases before release 1.0.1:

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

Synthesis gave 55,947 cells in every one. The figures of the first three
rows are each run's own; the review's are the ones its issue reports.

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

What that leaves
----------------

The spread of the first three rows came, at least in part, from the clock
tree stage's order: that stage reorders on every run, on one machine as
well, so the three builds need not have parted anywhere else. Whether two
machines of this kind give equal databases with the fixed flow was not
tried, since only one machine was at hand; the placement's independence
from the thread count makes a dependence on the machine's core count
unlikely, but floating point code that a library picks by processor
(this one: AMD EPYC, family 25 model 1, AVX2 and FMA, no AVX-512) was
not ruled out. A rebuild of the hand-off on another machine should be
compared with the figures of release 1.0.1 above; the spread of the
earlier builds is what it has been seen to move: setup at SS within
+9.0 to +14.3 ps, hold at FF within +3.0 to +3.4 ps, port skew at SS
within 30.1 to 42.0 ps (limit 46.9), clock slew at TT within 51.3 to
53.9 ps (limit 60) and cell area within 9,118 to 9,150 um2.
