Cieza-CE integration notes
==========================

Cieza-CE (``cieza_ce``) is delivered as one flat hardened block in ASAP7
with an L-shaped outline that wraps the pooling unit of its engine. You
place it with the notch over the pooling unit, connect its output stream
to the pooling unit across the notch's inner edges, its two input streams
to the DMA fabric on the west edge, and its ring segment and scan ports on
the south edge. The ports and registers are specified in Cieza-CE
interface, and the design in Cieza-CE specification.

The block is built with six spatial columns (``SPATIAL_COLUMNS`` = 6).
Its frame time at six columns, and the scaling by which that size meets
the specification's pass limit, are given in Cieza-CE specification,
Pass time, and you plan the frame rate of the engine from that figure.

What you receive
----------------

A0 and its metal-only respin B0 come with the same set of views. Each set
is written by make from the revision's final database and GDS, A0 into
``build/cieza_ce/views/`` and B0 into ``build/cieza_ce_b0/views/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``cieza_ce.gds``
     - the layout, streamed with the kit's cell layouts
   * - ``cieza_ce.lef``
     - the abstract, with the L outline (see Outline and notch)
   * - ``cieza_ce.v``
     - the netlist, without filler and tap cells
   * - ``cieza_ce.spef``
     - parasitics extracted from the final database with the kit's
       extraction rules
   * - ``cieza_ce_func.sdc``, ``cieza_ce_shift.sdc``
     - the block's constraints of each mode
   * - ``cieza_ce_slow.lib``, ``cieza_ce_typical.lib``,
       ``cieza_ce_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), cell ``cieza_ce``, libraries ``cieza_ce_slow`` and so
       on

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - what it does
   * - ``make views``
     - builds A0 from a clean checkout through the final database
       (``make final``), writes its views and runs ``make check_abstract``
   * - ``make eco_b0``
     - applies the B0 respin to the routed A0 database and writes
       ``build/cieza_ce_b0/final/cieza_ce.odb`` and ``cieza_ce.gds``
   * - ``make views_b0``
     - writes the B0 views from that database and runs ``make
       check_abstract_b0``, which also holds B0's abstract to A0's
   * - ``make check_abstract``, ``make check_abstract_b0``
     - checks one revision's abstract (see Outline and notch)

You also receive the routed A0 database
(``build/cieza_ce/final/cieza_ce.odb``, with ``cieza_ce.def`` beside it),
the two ECO scripts and the sign-off records:

* ``flow/cieza_ce/eco.tcl`` is the post-route repair stage. A0's chain
  leaves it out (its reroute did not run clean there); C0's chain runs it
  between detailed routing and the threshold swap for pin slew alone, and
  routes the block again from the global route's guides
  (``flow/cieza_ce/c0_eco_repairs.tcl``).
* ``flow/cieza_ce/eco_b0.tcl`` is the B0 respin, a script on the routed
  A0 database; ``eco_route.tcl`` routes the nets that it rewires in a
  scratch session with every other wire held, and ``eco_splice.tcl``
  copies their wires back into the patched database.
* ``runs/signoff.csv`` holds the figures of the A0 sign-off run
  (``signoff run signoff/cieza_ce.toml``) and of the B0 run
  (``signoff run signoff/cieza_ce_b0.toml``), and ``runs/`` keeps the
  record of each run that decided something.

Each Liberty view is written in a session with only its own corner loaded
and from the functional SDC without its driving cells. With several
corners loaded the fast view would get the slow clock-to-output, and a
driving cell would be counted into every arc, and both would hide hold
misses at the level above. The memory arcs in these views rest on the
kit's typical-only SRAM models with a 10% derate, so they are estimates.

The SDC files are copies of the block's own constraints. They source the
sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so you read them
where ``signoff`` is installed. The kit's memories have no layout, so the
GDS holds the ten memories as empty cells named ``fakeram_256x128`` and
``fakeram7_256x256``, and your GDS merge supplies them.

Outline and notch
-----------------

The box is 220.158 x 265.140 um and the notch, which the pooling unit
holds, is its northeast quarter from (110.106, 132.570) um to the box's
corner, 110.052 x 132.570 um. The L covers 43,783 um². All coordinates
here are in the block's own frame, with the origin at the lower left
corner of the box.

The abstract gives the outline in the usual way for a rectilinear block:

* ``SIZE`` is the box.
* An obstruction on the ``OVERLAP`` layer is a polygon of the L.
* M1 to M7 and the implant layers of the cells are obstructed over the
  whole L, as two rectangles each, and nowhere in the notch.
* No pin shape lies in the notch. The pins on the notch's inner edges end
  exactly on its boundary.
* M8 and M9 carry no obstruction, because the block routes nothing above
  M7.

The kit's technology LEF has its ``OVERLAP`` layer commented out. You
enable those three lines in the technology LEF of the top level, or your
tools read the block as its box. OpenROAD then warns ``ODB-0176 undefined
layer (OVERLAP)`` and drops the rest of that obstruction section, so the
``OVERLAP`` polygon is written last and the obstructions on M1 to M7 are
still read. The pooling unit in the notch then overlaps the block's box.

``make check_abstract`` (``scripts/check_abstract.py``) reads the
abstract and the netlist and fails unless the ``SIZE`` is the box, the
``OVERLAP`` shapes are exactly the L and come last, no obstruction on any
layer and no pin shape overlaps the notch, M1 to M7 are obstructed over
the whole L, M8 and M9 are free, every pin lies in the box, every port of
the netlist is a pin with its direction, and ``VDD`` and ``VSS`` are
supply pins. The B0 check also fails if B0's pins or obstructions differ
from A0's in any way.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 32

   * - ports
     - edge
     - layer
     - span (um)
   * - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[127:64]``
     - notch west inner edge (x = 110.106), facing east
     - M6
     - y 134.528 to 159.904, 0.384 pitch, in that order
   * - ``clk``, ``rst_n``
     - notch south inner edge (y = 132.570), facing north
     - M5
     - x 111.072 and 112.080
   * - ``out_data[63:0]``
     - notch south inner edge
     - M5
     - x 113.088 to 137.304, 0.384 pitch
   * - ``act_valid``, ``act_ready``, ``act_last``, ``act_data[127:0]``
     - west (x = 0)
     - M6
     - y 176.512 to 209.824, 0.256 pitch
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_last``, ``wgt_dest``,
       ``wgt_data[255:0]``
     - west
     - M6
     - y 99.200 to 165.536, 0.256 pitch
   * - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``,
       ``ring_capture``, ``ring_in``, ``ring_out``
     - south (y = 0)
     - M5
     - x 37.776 to 43.800, 1.008 pitch
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - M5
     - x 44.784 to 216.168, ``scan_en`` at 49.776 (see Scan)

A span runs from the lower left corner of the first pin shape to the
upper right corner of the last, a single position is a shape's lower left
corner, and the LEF gives every pin exactly. Buses run in bit order,
lowest bit first along the edge. The west-edge pins pass over the flush memories on M6, and
the block routes signals on M2 to M7 only, so M8 and M9 are free over it.

Abutment with the pooling unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pooling unit fills the notch, and its south and west edges meet the
block's notch edges. Its output-stream pins should face the block's pins
on the same tracks, so that each connection crosses the seam directly.
The 330 ps output budget assumes exactly such short wires. ``clk`` and
``rst_n`` sit at the inner corner, so the engine's clock reaches both
blocks at one point. Every stream output of the block comes from a
register, gated only by its domain's reset synchronizer, and ``out_ready``
drives a single register enable.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - port
     - what you provide
     - notes
   * - ``clk``
     - 938 ps (1.066 GHz) in ``func``, 10 ns (100 MHz) in ``shift``
     - timed with 28 ps setup and 8 ps hold uncertainty
   * - ``ring_clk``
     - 5.0 ns (200 MHz) in ``func``, asynchronous to ``clk``, 10 ns in
       ``shift``
     - the same uncertainty. It may stop between ring accesses, but must
       run while either reset is low, because both minimum lengths count
       its periods
   * - ``rst_n``
     - active low, at least 4 ``ring_clk`` plus 4 ``clk`` periods
       (23.75 ns, 26 ``clk`` cycles, at the nominal clocks)
     - may fall and rise at any time
   * - ``ring_rst_n``
     - active low, at least 4 ``ring_clk`` periods (20 ns)
     - may fall and rise at any time
   * - ``scan_en``
     - low and static in ``func``, high to shift
     - also the test enable of every clock gate

Each reset enters a two-flop synchronizer in its own domain, and the wire
from its pin to the first stage is held to one ``clk`` period (3 ns in
``shift``) with no hold check. Each reset may be used alone, and the other
domain keeps running. What each reset clears is in Cieza-CE interface,
Resets. From the C2 stepping on, a core reset drops every commit that it
meets and a ring reset keeps every accepted one, so after a core reset
you wait until ``commit_open`` reads 0 and commit the layer settings
again before the next layer, and after a ring reset you wait until
``commit_open`` reads 0 as after any update. The two resets need no
order at power-up. You make the first commit once ``commit_open`` reads 0
after both have been released. The weights in memory are kept, but a
layer that does not keep them waits for a new load.

Steppings A0 to C1 take a request that is still high when the core reset
ends and drop an open request at a ring reset (Cieza-CE interface, C2
stepping). With them, reset neither domain while ``commit_open`` reads 1,
make no update while the core is in reset, and at power-up release
``ring_rst_n``, with ``ring_clk`` running, before ``rst_n`` rises.

The functional constraints hold ``scan_en`` at 0, so no path from it is
timed in ``func``. Its timing in ``shift`` is in Scan.

Port timing
-----------

Budgets count from the mean arrival of the block's clock at its
registers, at every corner. The outside delay is what the block leaves to
your logic and wires beyond its pin in both directions, from the clock
edge to the pin for an input and from the pin to your capturing register
for an output. The minimum delay of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 16 14 20 14

   * - ports
     - clock
     - outside delay
     - driver assumed
     - load assumed
   * - ``act_*``
     - ``clk``
     - 470 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``wgt_*``
     - ``clk``
     - 420 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``out_*``
     - ``clk``
     - 330 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_in``,
       ``ring_out``
     - ``ring_clk``
     - 2.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``clk``
     - 470 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``ring_clk``
     - 470 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - every port in ``shift``
     - ``clk``, or ``ring_clk`` for ``ring_*`` and chain 8
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF

The driver is the cell that the SDC puts on every input
(``set_driving_cell``), and the load is on outputs only. Scan ports are
idle in ``func`` and are timed there only so that no endpoint is left
unconstrained. The time left inside the block on each path is given in
Cieza-CE specification, Timing constraints.

Scan
----

Scan has nine chains, ``scan_in[n]`` to ``scan_out[n]``, shifted with
``scan_en`` high. Chains 0 to 7 shift on ``clk`` and chain 8 on
``ring_clk``, so your test controller clocks both, and no chain mixes
clocks. The scan flops have only an inverted output, so a chain with an
odd count of inversions returns the complement of the shifted pattern.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - chain
     - clock
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
     - flops
     - inverts
   * - 0
     - ``clk``
     - 69.552
     - 70.560
     - 1,060
     - no
   * - 1
     - ``clk``
     - 90.384
     - 91.392
     - 1,060
     - no
   * - 2
     - ``clk``
     - 111.168
     - 112.176
     - 1,060
     - no
   * - 3
     - ``clk``
     - 131.952
     - 132.960
     - 1,060
     - no
   * - 4
     - ``clk``
     - 152.736
     - 153.744
     - 1,060
     - no
   * - 5
     - ``clk``
     - 173.568
     - 174.576
     - 1,060
     - no
   * - 6
     - ``clk``
     - 194.352
     - 195.360
     - 1,060
     - no
   * - 7
     - ``clk``
     - 215.136
     - 216.144
     - 1,061
     - yes
   * - 8
     - ``ring_clk``
     - 44.784
     - 45.792
     - 169
     - yes

The lengths were traced by ``scripts/sim_scan`` on A0's final database
(the run that ``runs/signoff.csv`` records), 8,650 scan flops in all,
and that simulation shifted every chain without an error. Chains are stitched at placement; the clock tree stage orders each chain
by clock leaf and may move its first and last flop to flops of the same
chain whose clocks arrive near the mean, since the chain ends are port
registers. No later stage adds or removes a flop. B0's new flops are
spares that were in the chains from A0, so B0 has the same chains.

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate, 8,696 pins, through a buffer tree that reaches its last
pin 2.07 ns after the port at SS. C2's shift constraints time it from the
3.0 ns outside delay of Port timing. Its setup passes with 4.68 ns at SS,
so the block needs 2.32 ns of the 10 ns shift period, and a change of
``scan_en`` must reach the pin at least 2.32 ns before the next clock
edge, counted from the mean clock arrival at the registers. Hold does not
pass: 164 SE pins in front of the spatial requantizer, whose registers
are clocked late, need ``scan_en`` to stay unchanged for 0.16 ns after a
clock edge at SS (0.09 ns at FF), against the minimum outside delay of 0.
Change ``scan_en`` only with the clocks stopped, or at least 0.16 ns after
an edge, until a stepping repairs the tree. The figures are from C2's
sign-off runs at both grades, and steppings A0 to C1 have the same tree.

Power
-----

``VDD`` and ``VSS`` are pins on 21 M7 straps each, 0.544 um wide on a
10.8 um pitch, which run the height of the west half and stop at the
notch in the east half. Your grid meets them from M8. The supply is 0.70 V
typical, 0.63 V at SS and 0.77 V at FF.

The specification's static IR-drop limit of 2.5% a rail (17.5 mV at
0.70 V) is the block's own share, measured from its M7 pins at the
workload's power. The drop of your grid adds to it, so your grid needs
its own share of the chip's total. The drop is computed at the power of
the workload run, to which the sign-off adds 4.0 mW for the 256x256
memory (``u_sp_wgt``) and 2.5 mW for each of the nine 256x128 memories,
26.5 mW in all, as the specification sets. The whole A0 sign-off run
recorded in ``runs/signoff.csv`` (``runs/release_1_0_1.rst``) measures a
drop of 0.57% (3.97 mV) on ``VDD``, the worse rail, and 0.54% on
``VSS``, at 72.0 mW.

Register ring
-------------

The ring segment is 78 bits long on ``ring_clk``. Bits enter at
``ring_in`` into bit 77 and leave at ``ring_out`` from bit 0, so a word is
shifted least significant bit first and takes 78 shifts. Bits 72 to 0 are
the settings and bits 77 to 73 the status. The fields, the commit rules
and what happens when ``ring_update``, ``ring_shift`` and
``ring_capture`` fall on one edge are in Cieza-CE interface, Register
ring. ``ring_out`` is low while the segment is in reset, so the segments
after it then read zeros from this one. Status bit 77 reads 0 in A0 and
the sticky saturation flag in B0.

Applying B0
-----------

B0 is a metal-only respin of the routed A0 database. Its temporal clamp
becomes -127..127, and status bit 77 reads the sticky saturation flag
(Cieza-CE specification, B0 respin). No cell is added or moved, and every
layer through M1 equals A0's, so only the masks from V1 upward change. The pins, the outline and the abstract are A0's, which ``make
check_abstract_b0`` confirms. The netlist, parasitics and timing models
change, so you take all of B0's views.

To build B0 from a checkout:

1. ``make final`` builds the routed A0 database.
2. ``make eco_b0`` runs ``flow/cieza_ce/eco_b0.tcl`` on it (the changes
   from spares), routes the rewired nets alone with every other wire
   held (``eco_route.tcl``, ``eco_splice.tcl``), and writes the B0
   database and GDS into ``build/cieza_ce_b0/final/``.
3. ``signoff run signoff/cieza_ce_b0.toml`` signs B0 off to A0's limits,
   with its own targets and the frozen layers; ``make check_masks_b0``
   compares B0's GDS with A0's on every layer through M1.
4. ``make views_b0`` writes B0's views into ``build/cieza_ce_b0/views/``,
   with the flag's crossing (``constraints/cieza_ce_b0_crossing.sdc``)
   added to both SDC copies.

``make signoff_b0`` runs all of these in turn from a checkout, and
``make signoff`` runs A0's whole sign-off first and B0's after it, and
fails when either does. The ECO writes the frozen check's except list
(the nets that it rewired, by their A0 and B0 names) for the A0 database
it ran on, into ``build/cieza_ce_b0/eco_b0/frozen_except.toml``, which
``signoff/cieza_ce_b0.toml`` includes; the B0 configuration can therefore
be read only once ``make eco_b0`` has run.

Stepping C0
-----------

C0 is a new all-layer stepping for the NPU that runs its DMA fabric at
1.2 GHz (0.833 ns), the LPDDR5X-9600 command clock. One C0 database is
signed off at two speed grades: 1.066 GHz to A0's limits and 1.2 GHz to
the 1.2 GHz limits. Its function is B0's, with the symmetric clamp and
the sticky saturation flag built into its RTL rather than from spares,
and Cieza-CE interface says where anything seen at its ports differs
from B0. A0 and B0 stay as released for the 1.066 GHz product. C0
changes every layer, so its masks are a new set and not a metal change
of A0.

C0's ports, pin positions, outline and notch are A0's, so it takes A0's
place in your floorplan and abuts the pooling unit in the same way, and
everything in Outline and notch and in Pins holds for it. Its power
straps are A0's. Its scan chains are its own, on the same scan ports,
with the same lengths; C0 picks each chain's first and last flop again
at global route, near the registers' mean clock arrival.

C0's views
~~~~~~~~~~

``make views_c0`` writes C0's views from its final database and GDS into
``build/cieza_ce_c0/views/``: the GDS, the LEF abstract with the L
outline, a Liberty model for each corner (SS, TT and FF), the netlist,
the SPEF and the SDC of each mode for each grade. You take the SDC of
the grade that your product runs at. The memory arcs in the Liberty
views rest on the same typical-only SRAM models as A0's, so they are
estimates. ``make signoff_c0`` builds C0 and signs it off at both grades,
and the README gives the figures of the run that signed it off.

Clocks at 1.2 GHz
~~~~~~~~~~~~~~~~~

At the 1.2 GHz grade ``clk`` runs at 0.833 ns in ``func``, with the same
28 ps setup and 8 ps hold uncertainty as at 1.066 GHz. ``ring_clk`` stays
at 5.0 ns, and scan shift at 10 ns on both clocks. The reset rules of
Clocks and resets hold, counted in periods of the grade's ``clk``.

The sign-off command holds the spread of the clock's arrival at the port
registers to 5% of the period, 41.7 ps at 0.833 ns. One database serves
both grades, so C0's port skew must meet that tighter bar whichever grade
you use.

Outside delays at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

C0 keeps the outside delays of Port timing at 1.2 GHz: 470 ps on
``act_*``, 420 ps on ``wgt_*`` and 330 ps on ``out_*``, with the same
drivers and loads, and 2.0 ns on the ring ports. They are the delays of
the neighbours' own cells and wires beyond the pins, which a faster
clock does not shorten, so the whole 105 ps that the shorter period
takes away comes out of the block's side. The time that this leaves
inside the block is in Cieza-CE specification.

These delays are C0's assumption, and you must confirm them at
0.833 ns with the owners of the DMA fabric (``act_*`` and ``wgt_*``) and
of the pooling unit (``out_*``) before you use the 1.2 GHz grade. If a
neighbour needs more than its outside delay at 1.2 GHz, the block's
budget at that port changes and C0 must be timed again.

IR drop at 1.2 GHz
~~~~~~~~~~~~~~~~~~

At 1.2 GHz the IR drop is computed at the power of the workload run at
0.833 ns, to which the sign-off adds the memories' specified power scaled
with the clock: 4.5 mW for ``u_sp_wgt`` and 2.82 mW for each of the nine
256x128 memories. The limit of 2.5% a rail is the block's own share, as
in Power.

What has been run for C0
~~~~~~~~~~~~~~~~~~~~~~~~

``make views_c0`` wrote every view from C0's final database, and
``check_abstract.py`` passes on its abstract. C0's recorded sign-off runs
at both grades are summarized in the README with what stays open. The
outside delays at 1.2 GHz have not been confirmed by the owners of the
DMA fabric and the pooling unit. The port skew at SS is 30.4 ps, within
the 41.7 ps bar of 1.2 GHz, and no pin is over the slew limit. C0 gives
SIGNOFF PASS at both grades (README, Status).

Applying C1
-----------

C1 is a metal-only respin of the routed C0 database that makes the
temporal clamp a layer setting (Cieza-CE interface, C1 stepping). No cell
is added, removed, resized or moved, and every layer through M1 equals
C0's, so only the masks from V1 upward change. The pins, the outline and
the abstract are C0's, which ``make check_abstract_c1_files`` confirms
against C0's abstract. The netlist, parasitics and timing models change,
so you take all of C1's views. C1 runs at both of C0's grades with the
outside delays of C0.

To build C1 from a checkout:

1. ``make eco_c1`` builds C0's final database if needed, runs
   ``flow/cieza_ce/eco_c1.tcl`` on it, routes the touched nets alone as
   for B0, and writes C1's database and GDS into
   ``build/cieza_ce_c1/final/``.
2. ``make views_c1`` writes C1's views into ``build/cieza_ce_c1/views/``,
   with the SDC of each grade (``cieza_ce_func_1066.sdc`` and so on) that
   holds C0's and C1's crossing files after each mode's constraints.
3. ``make frozen_except_c1`` writes the frozen check's except list into
   ``signoff/cieza_ce_c1_frozen.toml``, which is committed, so that the C1
   configurations read in a checkout without a build.
4. ``make signoff_c1`` signs C1 off at both grades and runs
   ``make checks_c1``.

Your top-level constraints must take ``constraints/cieza_ce_c1_crossing.sdc``
(or the copies in the views) after C0's: it finds the held copy of the
clamp field, a spare flop, by its output net ``u_ring.held_settings_n[73]``,
and bounds its path into the core to one ``clk`` period with no hold
check, like the other held settings. The three new flops stay in their
scan chains at the places that their spares had, so the chains and their
lengths are C0's; each chain's inversion count is unchanged as well.

Software must write bit 73 of the settings on every commit. A commit
with bit 73 at 0 runs as C0 and B0 do.

Applying C2
-----------

C2 is a metal-only respin of the routed C1 database that mends the
settings handshake at both resets (Cieza-CE interface, Resets and C2
stepping). It changes no pin, layer through M1, crossing constraint or
scan chain of C1, so C1's abstract, functional constraints and chain
table hold, and you take all of C2's views as for C1. The shift
constraints gain ``constraints/cieza_ce_c2_shift.sdc``, read last, which
times ``scan_en``. Software written for C1 runs unchanged if it polls
``commit_open`` before each update, commits again after a core reset,
and after a ring reset commits nothing again but waits until
``commit_open`` reads 0 (Cieza-CE interface, Resets). C2 refuses updates
while the core is in reset.

To build C2 from a checkout, ``make eco_c2``, ``make views_c2``,
``make frozen_except_c2`` and ``make signoff_c2`` do for C2 what the C1
targets do for C1, on C1's final database into ``build/cieza_ce_c2/``.
C2's shift constraints in the views (``cieza_ce_shift_1066.sdc`` and
``cieza_ce_shift_1200.sdc``) also time ``scan_en`` (see Scan).

What has been run
-----------------

Every view and the abstract check were first run by ``make views`` on a
copy of the routed A0 database. The check fails, as it must, on the raw
``write_abstract_lef`` output of that database, which obstructs the notch
on every layer and has no ``OVERLAP`` shape. For release 1.0.1 both sets
were built again by ``make signoff`` (``runs/release_1_0_1.rst``) on the
databases that the README's figures come from; for release 1.0 they were
built from an empty build folder (``runs/release_1_0.rst``): ``make
views THREADS=4`` on A0's final database, whose sign-off run
``runs/signoff.csv`` records, and ``make views_b0 THREADS=4`` on the B0
database of the commit that the README names. ``check_abstract.py``
passes on A0's abstract (552 pins, the L as three ``OVERLAP`` pieces,
nothing over the notch), and ``check_abstract.py --reference`` finds
B0's pins, size and obstructions equal to A0's. Both SDC copies of B0
hold the flag's crossing after each mode's own constraints.
The README says whether the block is signed off.
