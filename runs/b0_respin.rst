B0 respin on A0's final database
================================

``make eco_b0`` (``flow/cieza_ce/eco_b0.tcl``, 8 threads) on A0's final
database. The first attempts below ran on the database of the third A0
sign-off run (commit 039997b); the ones from "Route of the whole block"
on run on the database of the fourth, signed-off run (flow of commit
77ed264, recorded at commit 10acfd9); the last section on the A0
database rebuilt for release 1.0 (record of commit 1ef3186). B0's RTL is
A0's with ``eco/b0/rtl.patch``, synthesized by ``make synth_b0``
(55,895 cells in the first runs, 55,878 for release 1.0: the sign-off
command's count).

The changes from spares
-----------------------

The script finds the kept clamp nets of each lane and the status tie of
bit 77 by query, and takes the nearest free spare of each kind. Distances
are from the spare to the centre of the logic that it joins.

.. code-block:: text

   eco_b0: 1390 free spare cells
   eco_b0: change 1  spare_11_nor0      NOR2x1_ASAP7_75t_L       4.7 um  lane 0 bits 6 and 5 clear
   ...    (four lanes, 6 gates each)
   eco_b0: change 1  spare_98_nor0      NOR2x1_ASAP7_75t_L      34.6 um  lane 3 bit 7, bits 4 to 1 clear
   eco_b0: change 1  spare_88_mux       AO22x1_ASAP7_75t_L      19.5 um  lane 3 bit 0 forced
   eco_b0: change 1 uses 24 gates and 0 flops
   eco_b0: change 2  spare_10_flop0     SDFHx1_ASAP7_75t_L      13.4 um  flag register
   eco_b0: change 2  spare_126_flop2    SDFHx1_ASAP7_75t_L       6.7 um  synchronizer first stage
   eco_b0: change 2  spare_126_flop1    SDFHx1_ASAP7_75t_L       7.1 um  synchronizer second stage
   eco_b0: change 2 uses 25 gates and 3 flops
   eco_b0: 108 nets touched

Each change stays under the 30 gates that the specification allows. The
farthest spare is 34.6 um from its logic. The flag and synchronizer flops
were spares on ``clk`` and ``ring_clk`` leaves and in the chains; the
synchronizer's first stage is a spare whose output reaches no port, even
through buffers (the chain ends are checked so since commit 12cd423).

Routing
-------

The touched nets lose their wires, the global router follows each
connection change incrementally, and the detailed router runs on the
whole block on M2 to M7. Each detailed route walks the whole die again:
its first iteration took about 35 minutes at 8 threads beside other
runs. Twice it stopped on a pin of a net that the ECO had not touched,
whose access points the wires around it covered (DRT-1231); the script
then unroutes that net and routes again, up to three times:

.. code-block:: text

   [ERROR DRT-1231] Pin u_temporal.working_q\[0\]\[911\]$_DFF_P_/SE does not have access point
   eco_b0: 1 pins without access, their nets unrouted, routing again
   [ERROR DRT-1231] Pin u_temporal.entry_q\[0\]\[420\]$_DFF_P_/SI does not have access point
   eco_b0: 1 pins without access, their nets unrouted, routing again
   [ERROR DRT-1231] Pin u_temporal.entry_q\[0\]\[388\]$_DFF_P_/SI does not have access point
   Error: eco_b0.tcl, 413 DRT-1231

The third attempt stopped the same way, in its third iteration, on a
third pin of the same registers (``u_temporal`` working and entry
registers, scan enable and scan input pins), and the stage failed after
about 2 h 25 min. No B0 database was written, so B0 has no GDS, no scan
shift simulation, no views and no layout sign-off.

Each retry unroutes only the net that the router names and starts the
whole detailed route again, and each finds another pin. What remains to
try, in order: unroute the nets on every pin of the cells around the
named pins at once (the pins lie in the dense ``u_temporal`` rows); or
route the whole block again from A0's guides with every signal wire
destroyed, which computes pin access afresh and takes about as long as
A0's own detailed route (64 minutes at 8 threads); or route the touched
nets alone in a scratch session with every other net held as special
wiring and splice them back.

Fillers out, and the neighbourhood of the spares
------------------------------------------------

The ECO had started from the filled database: pin access scanned 618,398
instances, eight times A0's route, and two of the three pins that the
router named lay 1.7 and 16 um from the used spare ``spare_98_nor0`` at
(114.53, 127.98) um. From commit e8fde88 the script removes the fillers
first (the final stage fills again) and unroutes, with the touched nets,
the nets on every cell within 2 um of each used spare (2,051 nets), and
on DRT-1231 the nets on every cell within 1 um of the named pin. On the
signed-off A0 database that route passed its first iteration (2,897
markers) and stopped in a later one:

.. code-block:: text

   eco_b0: 108 nets touched
   eco_b0: 2051 nets around the used spares unrouted
   [INFO DRT-0199]   Number of violations = 2897.
   [ERROR DRT-1231] Pin u_spatial.gen_column\[2\].u_column.product_q\[2\]\[11\]$_DFF_P_/SI does not have access point
   eco_b0: 1 pins without access, 49 nets around them unrouted, routing again

That was the fifth attempt to stop on a pin of a net that the ECO had
not touched, and each retry costs a whole detailed route (about 55
minutes), so the retry was stopped.

Route of the whole block from A0's guides
-----------------------------------------

The router rips up nets around its markers in later iterations, and a
net with A0's wires whose pin it had no access point for then stops it.
From commit e2015db the script destroys every wire, clock nets included,
after the incremental global route, and routes the whole block from the
guides as A0's route stage does: the same access analysis, A0's guides
for every net but the touched ones, and nothing below M2. This departs
from routing the touched nets alone, which five attempts could not
finish; the cells, their places and the clock tree's cells are A0's, and
only the masks from V1 upward change.

.. code-block:: text

   eco_b0: 66892 nets unrouted, the whole block is routed again from the guides

The whole-block route finished clean in 69 minutes at 8 threads (26.4 GB
peak), and the final stage filled and streamed it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco_b0: 0 router markers, 0 on the ECO's nets and cells
   eco_b0: 0 nets with wire on M1 , routed 1

Paths through the changes on placement estimates (the ECO's own report):
the lanes' forced bit 0 into ``lane_bytes`` +218.5 to +269.4 ps, the
flag register's input +127.6 ps. The scan shift simulation of the B0
database (``scripts/sim_scan``) passed: nine chains, 8,650 flops, the
same lengths and ends as A0. B0's views were written from it, and
``check_abstract.py --reference`` found its pins, size and obstructions
equal to A0's.

First B0 sign-off run
---------------------

``signoff run signoff/cieza_ce_b0.toml --record -j 6`` on that database
(figures in ``runs/signoff.csv`` under ``cieza_ce_b0``):

.. code-block:: text

   FAIL  frozen       7 of 18 items passed
           fail layer/M1: 19118 changes: _00004_ (VIA12 new at 108.729 88.605), ... and 19113 more
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.59327 ns, spare_10_flop0/QN to spare_126_flop2/D
           fail hold/func/FF: -0.000137 ns, u_sp_requant.mid_pixel[101]/QN to u_slots.u_slot1.u_bank_a.u_macro/wd_in[101]
   FAIL  goals        7 of 8 items passed
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL cieza_ce_b0 (not signed off): 26 passed; failed: frozen, slack, goals

Equivalence with the B0 RTL's synthesis, rtl, crossings (8 of 8, the
flag's among them), bench (12 runs, the three B0 runs included),
coverage (100% lines and branches), mutants (30 of 30; 19 of 20 in
control), gatesim, placement, clocks (clock slew 55.1 ps at TT, port
skew 30.7 ps), electrical, routing, DRC, LVS, IR drop (0.57%) and power
(71.8 mW) pass. Frozen placement, base layers, clock tree, ports, pins
and outline show 0 changes. What fails, and why:

* ``frozen`` layer/M1: the whole-block route placed new ``VIA12`` cuts,
  whose M1 landing is an M1 change, on 19,118 pins. Routing the whole
  block is therefore no metal-only change through M1, and this database
  is not an acceptable B0; B0 needs the touched nets routed with every
  other wire held. The next approach is the scratch session of the
  tool's closing notes: every other net made special with its shapes,
  the touched nets routed, their wiring spliced back. Even then, each
  new connection to a spare's M1 pin needs a ``VIA12``; the specification
  names V1 as the first changed mask, so those vias are listed as the
  ECO's own.
  The device-layer entries of ``[frozen] layers`` were errors (the check
  knows V0 to Pad; ``base_layers`` covers the device layers), so the list
  is now V0 and M1.
* ``slack`` setup: the flag's crossing from ``clk`` into the ``ring_clk``
  synchronizer had no exception, so it was timed as a single-cycle path
  between the two clocks. ``constraints/cieza_ce_b0_crossing.sdc`` now
  bounds it by one core period like A0's status levels, read in both
  B0 modes. Rerun of ``--only slack,exceptions,sdc,constrained,crossings``:
  setup passes at every corner; exceptions, sdc and constrained pass.
  ``-through`` the net crashed OpenSTA (signal 11), so it names the
  net's load pins.
* ``slack`` hold at FF: -0.14 ps at one memory data input, from the
  whole-block reroute (A0's own route of the same path meets hold).
* ``goals`` cells_removed: 1, while frozen placement reports no start
  cell moved or removed. Not yet traced.

These rows stand in ``signoff/pending``. B0 is not signed off.

Rerun of ``--only frozen,goals`` with ``layers = ["V0", "M1"]``: frozen 7
of 8 items pass, layer/M1 alone fails (19,118 changes, as above); V0
shows no change. (The goals on bench and area figures error in an
``--only`` run, which measures none of them; cells_removed is 1 again.)

Route of the touched nets alone, every other wire held
------------------------------------------------------

From commit 076c98a the ECO follows the tool's closing notes: it stops
after the edits and writes the patched block (database, DEF and the list
of touched nets); ``flow/cieza_ce/eco_b0_route.tcl`` reads the DEF into a
scratch session, turns every other net's wires into special wiring
(66,899 nets, 459,279 segments and 597,260 vias), and routes the touched
nets alone; ``flow/cieza_ce/eco_b0_splice.tcl`` replays their wires with
the wire encoder into the patched database. Every other net keeps A0's
wires shape for shape. On the first try the route took about 10 minutes
at 8 threads with 0 markers (385 in the first iteration), against 69
for the whole block, and a comparison of every touched net's shapes
between the scratch and the spliced database found them equal.

``scripts/check_b0_masks.py`` (``make check_masks_b0``) then compared the
two GDS on every layer through M1: every cell both define, the top's own
shapes, and each placement that is only in one stream against the other
stream's geometry. Its self-test (``scripts/test_check_b0_masks.py``, in
CI) shows it failing on an extra M1 shape, a via off its pin, a moved
cell and a changed V0 cut, and passing a via inside its pin. On the B0
database of the whole-block route it fails with 22,417 differences. On
the first route of the touched nets alone it failed with 110: VIA12 cuts
whose M1 enclosure (18 x 22 nm) reaches past the pin's shapes, 35 of
A0's taken away with their nets' wires and 77 new ones, on pin stubs and
pin ends. So B0's M1 mask was not A0's, although no wire ran on M1.

What the script does about it, each from those findings:

* A0's VIA12 cuts on the touched nets whose M1 part leaves the pin stay
  in place (96 of 356 at the first count, 97 once ``slot_word0[98]``
  joined the touched nets), each on the net that its pin has in B0. The
  route treats their cut and M2 pad as blockages, and the splice puts
  them back. A second run left no A0 cut missing.
* New vias must stay inside their pins. The router's via-in-pin option
  on M1 alone still left 66 outside (``make check_masks_b0``: 66
  differences, all new cuts). A ring of M1 blockage one spacing (18 nm)
  around every pin of a touched net, with the spacing zone of every
  other such pin left open, makes a via that leaves its pin break
  spacing: that left 1, at a concave corner of ``spare_83_nand0/Y`` next
  to its A pin's zone. A blockage on the part outside the pin and a
  second route in the same session put the via at the same place, so
  the stage now checks each new VIA12 after the route, writes the part
  of any that leaves its pin as a blockage, and routes again in a fresh
  session (make runs it up to three times). On the database below, the
  first attempt left that via, the second one at the pin's other stub
  (``u_tp_requant.u_lane2.not_minimum_upper`` at 80.145, 128.061), and
  the third none.
* With new vias inside their pins, the router found no access to
  ``spare_88_mux/B2`` (94 nm tall) under the M2 wire of
  ``slot_word0[98]``; a short marker between the two nets stayed through
  20 iterations. That net is now touched too (109 touched nets).
* The tie cell of status bit 77 drives a stub net of its own. Left with
  no net, it counted as removed in the frozen check's netlist
  (``cells_removed`` 1; a probe on the earlier database with the stub
  gave 0).

A sign-off run of the database with one via left outside its pin (not
recorded; ``signoff run signoff/cieza_ce_b0.toml``, the frozen except
list in place) passed frozen (9 of 9 items), equiv, slack (36 of 36:
setup and hold at SS, TT and FF in both modes), lvs, gatesim, bench,
coverage, crossings, grid, power, ir, clocks, macros and placement, and
failed two checks, which the script now handles:

.. code-block:: text

   FAIL  routing      4 of 7 items passed
           fail rules/Corner_Spacing/M3: 15 ... _01874_ and u_tp_requant.u_lane3.clamped[2] at 86.427 138.841 um ...
           fail rules/Min_Area/M2: 97 ... _37438_ at 83.205 128.565 um ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 28 exceptions match no path in any mode: set_max_delay at constraints/cieza_ce_b0_crossing.sdc:10, ...

* Minimum area: each of the 97 kept A0 vias stood alone with its 28 x 18
  nm M2 pad. The splice now gives each the M2 of the wire that it stood
  on in A0, 37 nm long in all (23 nm each way at most), and the route
  blocks that M2.
* Corner spacing: the router does not hold corner spacing against
  special wiring, so 16 new wires came too close to held ones. The
  splice now runs the router's rule check (``drt::check_drc``) around
  the touched nets with every wire a regular one, blocks each break's
  place (grown by 36 nm) on its layer, and the route runs again.
* Exceptions: with OpenSTA, a path search ``-from clk -through`` the
  synchronizer's D pin ``-to ring_clk`` finds no path, while ``-from clk
  -to`` that pin finds the flag's path (a probe on the B0 database). The
  exceptions now end at the pin (``-to``), which times the same path.

The B0 database of the clean rebuild
------------------------------------

The build folder of the session before was lost with its machine, so
every result was built again from the committed files: ``make final`` and
``make views`` for A0 (1 h 7 min to the GDS at 8 threads), then ``make
eco_b0`` with its blockage files empty. The rebuilt A0 database is not
the one of the earlier record (cell area 9,149.9 against 9,118.3 um2,
setup +9.0 against +11.6 ps at SS); its own record run passes and is in
``runs/signoff.csv``. On it the route of the touched nets took three
runs of the stage:

* First run (flow of commit 6f2fd5c). Attempts 1 and 2 each left new
  VIA12s whose M1 part left their pins (2, then 1), attempt 3 passed
  that check and the splice found 27 rule breaks on touched nets, then
  16 and 11. It was stopped in attempt 6, since two breaks came back in
  every attempt and the router's own markers grew (1, 5, 13). The two
  were end-of-line breaks between kept A0 vias of two nets,
  ``u_tp_requant.u_lane3.clamped[1]`` and ``[2]`` on ``spare_10_nor1``,
  and ``clamped[3]`` and ``[4]`` on ``spare_88_nor0``: in A0 the
  spare's two inputs were tied by one M2 wire, and the pieces cut from
  it faced each other 26 nm apart, against 31 nm end to end. No
  blockage can move a kept piece. The markers were shorts into the
  blockages themselves: a break's place grown by 36 nm each way closed
  the next tracks as well, the only way into pins of ``spare_67_mux``.
* Second run: a kept piece facing another net's piece closer than 31 nm
  now ends at its via's pad on that side and takes its minimum length on
  the other (``eco_b0.tcl``), and an end-of-line or spacing break is
  blocked along its layer's direction only (``eco_b0_splice.tcl``). The
  two piece breaks went; 19 breaks, then 3, but the router shorted
  ``u_tp_requant.u_lane2.zero_6_5`` and ``negative_4_1`` into each
  other or into blockages at ``spare_67_mux`` in every attempt. That
  AO22's B1 and B2 stand 54 nm apart, so two nets on them need via pads
  on separate M2 tracks; of B2's three tracks the rebuilt A0 had the M2
  wire of a scan connection (``_38121_``) over one and a kept via's M2
  on another, and B1's only free track was the third. A probe run that
  also rerouted every net with M2 over a used spare's pin (36 more nets,
  167 more kept vias) stayed at 5 router markers at other pins for 35
  iterations and was stopped.
  The guard after the cut-back, which stops the stage if two kept pieces
  of two nets still face each other closer than 31 nm, was seen to fail
  on a bad input: a probe copy of ``eco_b0.tcl`` with the cut-back
  switched off, run outside the build folder on the rebuilt A0 database,
  stopped with ``eco_b0: kept pieces of u_tp_requant.u_lane3.clamped\[2\]
  and u_tp_requant.u_lane3.clamped\[1\] still face each other 26 nm
  apart``.
* Third run: the forced bit 0 takes both B pins of its AO22 and the two
  terms its A pins, as the flag's AO22 already did, so one net needs one
  access there; a corner-spacing break is blocked both ways again, since
  the wire moved one track over met the same held corner.

The third run, on which B0 is signed off:

.. code-block:: text

   eco_b0: change 1 uses 24 gates and 0 flops
   eco_b0: change 2 uses 25 gates and 3 flops
   eco_b0: 108 nets touched
   eco_b0: kept piece of u_tp_requant.u_lane3.clamped\[1\] at 88785 153009 cut back to its via facing u_tp_requant.u_lane3.clamped\[2\]
   eco_b0: kept piece of u_tp_requant.u_lane3.clamped\[3\] at 97641 127791 cut back to its via facing u_tp_requant.u_lane3.clamped\[4\]
   eco_b0: 93 of 360 VIA12 on the touched nets' pins reach past their pin and stay
   attempt 1: eco_b0_route: 2 new VIA12 with M1 outside their pin
   attempt 2: eco_b0_route: 1 new VIA12 with M1 outside their pin
   attempt 3: eco_b0_splice: 0 router markers
              eco_b0_splice: 21 rule breaks on touched nets
   attempt 4: eco_b0_route: 0 new VIA12 with M1 outside their pin
              eco_b0_splice: 93 A0 vias kept on 58 nets
              eco_b0_splice: wires of 108 touched nets spliced
              eco_b0_splice: 0 router markers
              eco_b0_splice: 0 rule breaks on touched nets
              eco_b0_splice: 0 nets with wire on M1 , routed 1

(The rule check's box also holds 270 breaks on other nets only, the same
in every attempt: the box's edge cuts held nets' shapes, and A0's own
routing check passes.) The whole stage took about 21 minutes from the A0
database. On that database ``make check_masks_b0`` passes (0
differences on the 20 layer and datatype pairs through M1; 164
placements only in A0 and 304 only in B0, each checked against the other
stream's geometry), ``make scan_sim_b0`` shifts all nine chains
(8,650 flops, 201 bits each, 0 wrong), and ``make views_b0`` writes the
views, whose abstract ``check_abstract.py --reference`` finds equal to
A0's. ``scripts/frozen_except_b0`` lists 106 nets for the frozen check's
except list; against the list of the session before, two nets left it
and two joined.

B0 sign-off
-----------

``signoff run signoff/cieza_ce_b0.toml --record -j 8`` on that database:
SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable), figures in ``runs/signoff.csv`` under
``cieza_ce_b0``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: layer/M1: frozen.except allows 106 changes
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 125 of the die's 621 windows; --seed draws others
   SIGNOFF PASS cieza_ce_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +10.6 ps at SS (the A0 path in ``u_tp_requant.u_lane3``), hold
+3.4 ps at FF, shift setup +671.7 ps at SS on the flag's crossing
(``spare_10_flop0`` to ``spare_126_flop2``), IR drop 0.57%, 72.0 mW.
The release runs are in ``runs/release_1_0.rst``.

Release 1.0.1: two equal cuts, a stop for repeated blocks, two databases
------------------------------------------------------------------------

The release review built commit 880a0be from a clean checkout on another
machine. There ``make eco_b0`` stopped after its eight attempts: from
attempt 4 on, the splice's check found one break on a touched net, always
``Cut Short`` on V1 of ``spare_62_low`` at (65.052, 42.570) um, and each
attempt wrote the same blockage (``V1 65043 42534 65061 42624``) again.
That database was not at hand here, so the break was read from what the
review reports and from probes on this machine's databases:

* The box of that break, once the 36 nm that the splice adds along y is
  taken off, is 18 x 18 nm, a whole V1 cut, and it names one net. A probe
  on the B0 database of release 1.0 added a second VIA12 to
  ``spare_62_low``: the rule check (``drt::check_drc``) reported a
  ``Cut Short`` naming that net alone, with the overlap of the two cuts
  as its box; 9 nm apart the box was 18 x 9 nm, at the same place the
  whole cut. So the review's break is two equal cuts of one net at one
  point, on ``spare_62_mux/B1`` of its database (the pin under that
  point on this machine's databases, where the spare stands in the same
  place).
* Two equal cuts of one net come either from the route, when two
  branches of the net end at the same access point of a pin, or from the
  kept A0 vias, when A0's wire holds one via twice. A blockage moves
  neither: the router's access point on a small pin and a kept via are
  fixed, so the loop wrote the same blockage until it ran out of
  attempts. (A new via cannot stand on a kept via's place: it would leave
  its pin as the kept one does, which the route stage catches before the
  splice.)

What the ECO does since commit e109219:

* ``eco_b0_splice.tcl`` lays each via of a net once: a second via of the
  same kind at the same point of the same net is left out, with its
  junction mapped onto the first, and a kept A0 via that a new VIA12 of
  its net covers exactly is left out, since the new one gives the same
  cut and M1 part. A path that goes on past a left-out via stops the
  splice.
* ``eco_b0.tcl`` keeps each A0 via once (net and point).
* The splice prints each break on a touched net with its rule, layer,
  box and nets, in place of the report's first six markers.
* A router marker against an obstruction, which in the scratch session
  is one of the stage's own blockages, is counted apart from markers
  between nets; the rule check on the spliced block, where kept vias are
  real wires and blockages are gone, judges those places.
* A break whose blockage an earlier attempt wrote already stops the
  stage with an error that names the net, its pin nearest the break, and
  every shape of the break's nets on that layer near it, each as new,
  kept A0 or held A0, since blocking the place again cannot converge.

Probes of the splice alone, on copies of release 1.0's B0 files outside
the build folder:

* The routed wires with a second ``VIA12`` of ``spare_62_low`` at the
  point of its first on ``spare_62_mux/B2`` (64989, 42543), and a kept
  via at the same point: ``1 second vias at one point of one net left
  out: {spare_62_low VIA12 64989 42543}`` and ``kept A0 via of
  spare_62_low at 64989 42543 left out, the route has the same via
  there``; the rule check then found 0 breaks on touched nets and the
  database was written. (With the splice of release 1.0, both equal
  pairs would stay: the probe above shows such a pair as a cut short.)
* A kept via 9 nm from that new via (a partial overlap, which no
  left-out rule covers): the first pass found 6 breaks on
  ``spare_62_low`` (``Cut Short`` on V1 and five on M2) and blocked
  them; the second pass with the same wires stopped with ``6 rule breaks
  on touched nets at places that an earlier attempt blocked; blocking
  them again cannot converge: ... of net spare_62_low, pin
  spare_62_mux/B2 (0 nm away), shapes: ...; kept A0 via VIA12 at 64989
  42552 of spare_62_low; held A0 M2 61920 42570 65718 42588 of
  clknet_3_3__leaf_u_window.u_window_gate.gated_clk``. This is the
  stop's check seen to fail.

``make eco_b0`` on the A0 database of release 1.0.1 (flow e109219), with
the ECO of commit e109219, did not converge either, for another cause:

.. code-block:: text

   attempt 1: eco_b0_route: 1 new VIA12 with M1 outside their pin
   attempt 2: eco_b0_splice: 0 router markers, 20 rule breaks on touched nets (corner spacing on M3)
   attempt 3: detailed route ends with 2 violations
              eco_b0_splice: 2 router markers, 1 rule breaks on touched nets
                Short on M2 (65.0290, 128.4300) - (65.0750, 128.4480): net:net6232 net:u_tp_requant.u_lane2.zero_6_5
   attempt 4: detailed route at 1 violation through its stubborn-tile iterations:
                Short on M3 (65.1240, 128.3470) - (65.1420, 128.3870): net:_38120_ net:u_tp_requant.u_lane2.zero_6_5
              (stopped there)

Both shorts lie on ``spare_67_mux``, the AO22 that the forced bit 0 of
lane 2 took as the nearest free one, as it did on release 1.0's
database, where the route of that cell needed the B-pin change of the
third run above. Its four input pins stand 36 to 54 nm apart and take
three nets, so each needs an M2 track of its own and a way out on M2 or
M3. On this database ``net6232`` runs an M2 wire across all four pins,
``_38121_`` another over the top of A1 and ``_38120_`` an M3 wire over
A2: six other nets have M2 or M3 over the box of its input pins. The
blockages of the corner breaks closed the rest.

The ECO now reads, once, which other nets' M2 and M3 wires cross the box
of the input pins of every free AO22, and the forced bit 0 of each lane
takes, among the free AO22 at most 15 um farther than the nearest one,
the one with the fewest such nets (the nearest on a tie). The clamp
stage keeps over 390 ps of slack at SS on both databases, so 15 um more
wire costs it nothing that matters. Each choice is printed:

.. code-block:: text

   eco_b0: lane 2 bit 0 forced takes spare_88_mux (31.3 um, 3 other nets over its inputs: _04082_ slot_word0\[114\] u_slots.u_slot0.bank_b_write); the nearest, spare_67_mux, has 6 (_37452_ _38120_ _38121_ net6232 net4937 clknet_4_1__leaf__50197_)
   eco_b0: lane 3 bit 0 forced takes spare_98_mux (36.2 um, 3 other nets over its inputs: _25869_ net3981 clknet_leaf_2__05342_); the nearest, spare_67_mux, has 6 (...)

The gates of the flag's path still take the nearest spares, since that
path is the tight one, and no failure was seen there.

``make eco_b0`` with that ECO (the release's) on two A0 databases, each from
an empty ECO folder at 8 threads:

.. code-block:: text

   A0 database                          attempts   what each attempt found
   release 1.0.1's (flow e109219,       3          1: 2 new VIA12 with M1 outside their pin
   this machine at 8 threads; the                  2: 18 rule breaks on touched nets (corner
   record in runs/signoff.csv)                        spacing on M3), blocked
                                                   3: clean; 92 A0 vias kept on 54 nets
   release 1.0's (flow 6f2fd5c, built   5          1: 2 new VIA12 with M1 outside their pin
   from an empty build folder here,                2: 1 such via
   commit 1ef3186's record)                        3: 26 rule breaks on touched nets (14 corner
                                                      spacing, 11 end-of-line, 1 metal spacing)
                                                   4: 2 corner spacing breaks; 1 router marker,
                                                      spare_10_low against the blockage of an
                                                      attempt-3 break
                                                   5: clean on the spliced block; the same 1 marker
                                                      against a scratch blockage only; 93 A0 vias
                                                      kept on 58 nets

On release 1.0.1's database the stage took 15 minutes, and 43 on release
1.0's beside other runs. On release 1.0's the AO22 choice took
``spare_88_mux`` (31.3 um, 1 other net over its inputs) for lane 2 and
``spare_82_mux`` (26.7 um, 3) for lane 3, where ``spare_67_mux`` had 5.
Its splice in attempt 4 first counted the marker against its own
blockage as a router marker, which would have failed the stage with a
clean block; it is now counted apart (above). On both databases
``scripts/check_b0_masks.py`` finds the two GDS equal through M1 (0
differences on 20 layer and datatype pairs), and ``make
frozen_except_b0`` finds every net with changed VIA12 cuts among the
rewired ones (108 and 107 nets). The review's own database was not run
here, since it was not at hand.
