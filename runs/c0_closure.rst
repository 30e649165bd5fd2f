C0 closure at 1.2 GHz
=====================

C0 is built at 0.833 ns from its first run (``make signoff_c0``, flow of
``flow/c0.mk`` with ``STEPPING=c0 GRADE=1200``). Its RTL is B0's plus
``eco/c0/rtl.patch``. The trials below ran the clock tree stage
(``flow/cieza_ce/cts.tcl``, 4 threads) by hand on C0's placed database,
each with its settings in a trial file (``C0_TRIAL``), and the chosen
settings then went into ``flow/cieza_ce/stepping_c0.tcl`` and ran through
make. Slacks are the flow's, at SS on estimated wires, before and after
the stage's own repair. Each clock-branch table comes from
``scripts/clock_branches.tcl``.

Synthesis and placement
-----------------------

C0's synthesis (commit b3a76ba) has 55,895 cells and 7,372.8 um2, B0's
count. The two input skids load on the registered ready, so the port
valids end at flop inputs. Placement at 0.833 ns legalized every cell at
42% of the core.

A0 rebuilt after the shared scripts took the grade variable and the
stepping hooks gives release 1.0.1's synthesized netlist byte for byte
(``build/cieza_ce/synth/cieza_ce.v``, md5 ``e6d3a2c9``), and the same
floorplan and placement databases byte for byte. From the clock tree on,
the database files differ from release 1.0.1's in 67 bytes of an internal
table, while the DEF written from each is identical, wires and vias
included, for the clock tree and for the final database.

Clock tree
----------

Release 1.0.1's A0 tree (before) has the tree builder's latency
balancing: a chain of eleven buffers in series ahead of the ungated
registers, 270 ps at SS at the clock tree stage.

.. code-block:: text

   clk summary (A0, release 1.0.1, after cts)   slow late   fast early
   register mean (ps)                               496.5        250.2
   ungated register mean (ps)                       504.4            -
   worst gated branch offset (ps)                   -75.1            -  u_temporal.clock_gate_1
   register skew, memories apart (ps)               190.0        101.5
   longest buffer chain   11  in ungated (11 BUFx12), 270.1 ps late

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - trial
     - before repair: setup, TNS, hold (ps)
     - after repair: setup, hold (ps)
     - skew, worst gated offset (ps)
     - result
   * - a: no latency balancing (``-no_insertion_delay``), A0's alignment
     - -181.4, -14,205, -255.5
     - -13.2, +9.7
     - 371.7, +301.0
     - gated registers up to 301 ps after the ungated ones, 24 clock pins over 60 ps
   * - b: as a, alignment searching 120 um and reaching 60 um
     - -207.8, -13,673, -348.1
     - none
     - none
     - legalization failed after hold repair (DPL-0036)
   * - c: as a, gated branches hung higher (``c0_cts_gates.tcl``)
     - -153.0, -11,294, -184.4
     - +10.1, +9.8
     - 321.8, +210.3
     - chosen
   * - d: as c, and hung again after the alignment passes
     - -192.0, -33,043, -165.1
     - not read
     - not read
     - the requantizer's paths lost their skew, TNS three times c's

Without the builder's chain, a clock gate sits on a leaf net and its own
subtree comes on top, so in trial a the gated registers arrived 67 to
301 ps after the ungated ones. In trial c every gate on the ungated tree
moves up the chain of nets above it until the mean of all its registers,
nested gates included, is nearest the ungated registers' mean. It made
63 moves in three passes, and most single-gate branches now land within
60 ps of the ungated registers.

.. code-block:: text

   clk summary (C0, after cts, make cts_c0)     slow late   fast early
   register mean (ps)                               355.1        174.0
   ungated register mean (ps)                       307.9            -
   worst gated branch offset (ps)                  +210.3            -  u_sp_requant.clock_gate_0
   register skew, memories apart (ps)               321.8        156.5
   least memory lead (ps)                            -6.2        -12.8
   most memory lead (ps)                             60.3         24.7
   longest buffer chain    4  in u_tp_requant.clock_gate_6 (4 BUFx10), 78.0 ps late

The branches under the nested gates of ``u_sp_requant.u_requant_gate``
stay 100 to 210 ps late. Their outer gate hangs 190.8 ps below the port,
and the alignment passes place it by its own 426 registers. Trial d hung
it again by all of its 1,208 registers, which took that lateness from the
paths into the requantizer, where it serves setup, and made setup before
repair three times worse, so C0 keeps trial c. The mean insertion delay
fell from 496.5 to 355.1 ps, while the skew across branches rose from
190.0 to 321.8 ps.

The port-register step that came later (below) changed these figures
little. After it, the clock tree stage of the chain that was signed off
gives:

.. code-block:: text

   clk summary (C0, after cts, make views_c0 at commit 7a91592)  slow late   fast early
   register mean (ps)                                               354.9        174.2
   ungated register mean (ps)                                       308.2            -
   worst gated branch offset (ps)                                  +206.0            -  u_sp_requant.clock_gate_0
   register skew, memories apart (ps)                               317.7        158.7
   least memory lead (ps)                                            -6.5        -12.7
   most memory lead (ps)                                             60.1         24.8
   longest buffer chain    4  in u_tp_requant.clock_gate_6 (4 BUFx10), 78.0 ps late

Memory lead
-----------

The memories keep A0's aim of 35 ps ahead of the registers' mean. At
0.833 ns on C0's clock tree after repair (estimated wires,
``scripts/memory_timing.tcl`` through ``make memory_timing`` on the C0
folder), their input
setup has 138.4 ps or more at SS and their input hold 10.0 ps or more at
FF after the hold buffers. The gating check into the memories' clock
gates, from ``u_sp_requant.load_next_q``, has 12.0 ps at SS at
``u_reader.u_buffer0_gate`` and 39.7 ps at ``u_spatial.u_memory_gate``
(16.1 and 43.8 ps on the tree that was signed off). Every picosecond of
lead comes off that check, so the lead was not raised.

Global route
------------

``make grt_c0`` gave setup +0.1 ps and hold +8.7 ps after its repair, at
24,928 um2 of design area. A0's global route gave +0.5 ps and went to
-3.7 ps after detailed routing, before its threshold swap.

Detailed route and threshold swap
---------------------------------

``make views_c0`` routed C0 with no violation left after four
optimization passes (12,935, 1,390, 722, 11, 0), as A0's route went.
The swap stage read setup -0.3 ps and hold +1.8 ps on the routed
extraction, swapped 14 cells to SLVT and slowed 2 to RVT, and left setup
+7.3 ps and hold +4.3 ps.

First sign-off at 1.2 GHz
-------------------------

``signoff run signoff/cieza_ce_c0_1200.toml --record`` on that database
(commit 2a5cd13) passed setup at every corner and failed two groups.

.. code-block:: text

   FAIL  crossings    6 of 8 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
              u_tp_requant.saturation (clk) to u_ring.u_saturation_sync.first_stage (ring_clk)
   FAIL  slack        30 of 36 items passed
         fail hold/func/SS: -0.012998 ns, scan_in[6] to u_sp_requant.collect_q[36]$_DFFE_PP_/SI
         fail hold/func/TT: -0.004682 ns, the same path, 2 endpoints
         fail hold/func/FF: -0.0039 ns, wgt_data[30] to u_loader.u_wgt_skid.spare_data_q[30]$_DFF_P_/D,
              5 endpoints

The flag register is ``u_tp_requant.saturation`` in C0's synthesis, where
the configuration looked for B0's ``saturation_q``, so the entry now
takes ``u_tp_requant.saturation*``.

Every hold miss starts at an input port. The command counts a port's
budget from one register clock pin near the mean arrival
(``u_tp_requant.lane_bytes[85]`` at 275.2 ps at SS), and the capturing
registers hang later: ``collect_q[36]``, the head of scan chain 6, is in
the requantizer's nested branch at 348.0 ps. The flow had these paths at
+4 ps or more, so sign-off read them up to 17 ps lower, a gap that
grows with the spread of C0's branches. The fix is in C0's hooks and
changes no other stepping: the global route repairs the core input ports
with 15 ps more hold than the constraints ask
(``flow/cieza_ce/c0_grt_ports.tcl``), and the swap stage slows the cells
of port paths to RVT at SS and at FF up to 20 ps
(``flow/cieza_ce/c0_vt_swap_ports.tcl``). A new hook changes C0's
settings file, so C0 was built again from its floorplan.

Port skew
---------

The same run failed the port-skew bar at SS.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.047487 ns (at most 0.04165),
              u_temporal.outstanding_q[1]$_SDFFE_PP0P_/CLK at 0.2521, mean 0.2996;
              6 of 930 port registers over

The six were five ungated port registers 42.8 to 47.5 ps early
(``u_temporal.outstanding_q[0]`` and ``[1]``, ``u_loader.wgt_ready_q``,
``u_loader.u_wgt_skid.spare_valid_q``, ``u_reader.beat_valid``) and one
scan chain head 44.6 ps late (``u_spatial.accumulators[44]``). The
ungated registers sit on the register tree's leaves, which now come
about 47 ps before the mean that the gated branches set. The fix is a
step before the clock tree stage's repair (``flow/cieza_ce/c0_cts_ports.tcl``),
which took three forms, each judged at the clock tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - form
     - clock tree stage after repair
     - result
   * - every port register over 20 ps from the mean moves to the nearest
       fitting net of its branch, else gets a clock buffer
     - 639 pins moved, 42 buffers; clock slew 101.2 ps at SS on 398 pins;
       setup +0.3 ps
     - rejected
   * - ungated registers over 30 ps early get a buffer; gated registers
       over 30 ps late move to the top net below their gate
     - 7 buffers, 6 moves, each 110 to 148 ps earlier; slew 237.6 ps;
       hold -204.0 ps
     - rejected
   * - ungated registers over 30 ps early get a buffer; registers over
       30 ps late move to the nearby net of their branch nearest the mean,
       and that net's driver is upsized while its slew passes 64 ps
     - 7 buffers, 6 moves, driver upsized to BUFx24; slew 58.2 ps, 0 pins
       over 60; setup +10.1 ps, hold +9.8 ps
     - kept

A new hook changes C0's settings file, so the first form began a build
from C0's floorplan; the placement came out byte-equal to the one before
(md5 ``f3d232ae``), and the later forms reran the clock tree stage alone.

Signed-off database
-------------------

``make views_c0`` (flow of commit 7a91592) routed with no violation left
(12,749, 1,347, 683, 25, 0), the swap stage took setup from +1.2 to
+13.2 ps (19 cells to SLVT) and the port hold hook slowed 7 cells on
port paths to RVT. ``make signoff_c0 SIGNOFF_FLAGS=--record`` then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cieza_ce_c0`` (0.938 ns)
     - ``cieza_ce_c0_1200`` (0.833 ns)
   * - setup at SS, TT, FF
     - +118.2, +228.9, +260.5 ps
     - +13.2, +123.9, +155.5 ps
   * - hold at SS, TT, FF
     - +1.8, +1.5, -0.3 ps
     - the same
   * - port skew at SS (bar)
     - 45.8 ps (46.9)
     - 45.8 ps (41.7)
   * - clock slew at TT
     - 58.3 ps
     - 58.3 ps
   * - IR drop
     - 0.62%
     - 0.70%
   * - power, design's own part
     - 72.6 mW, 21.65 mW
     - 81.5 mW, 24.32 mW
   * - cells, SLVT share (``check_vt``)
     - 69,120, 1.1%
     - the same

The verdicts were FAIL, since the pending rows below were written after
those runs started. Run again with the rows in place (commit 9c5b343, the
same database, ``--record`` with the same figures), both give
``SIGNOFF OPEN``: every failure is a pending row. The first runs'
groups: ``cieza_ce_c0`` 27 passed, slack failed;
``cieza_ce_c0_1200`` 22 passed, slack and clocks failed, bench, coverage,
mutants and gate-level simulation open. The own checks passed
(``checks_c0``: floorplan, spares with the farthest logic cell 22.2 um
from a spare flop, Vt, four-state, scan shift of 8,653 flops in nine
chains, clock-branch report).

What stays open, each a row of ``signoff/pending``:

* Hold at FF, -0.3 ps, ``scan_in[6]`` into ``u_sp_requant.collect_q[36]``.
  The port hold margin at global route and the RVT swaps at SS and FF
  brought it from -3.1 ps in the first run. The swap stage found no LVT
  cell left on the path (three passes, the last with none to slow).
* Port skew at SS, 45.8 ps on ``u_spatial.accumulators[44]``, the head of
  scan chain 2, in a column branch. The clock tree stage picked it as
  the head at -4.8 ps, and the port-register step did not judge it
  (see Chain ends at global route below); the three forms of that step
  above are the attempts before it. Both misses are scan chain heads in late
  branches. The next try is to end no chain on a register more than
  30 ps from the mean as the flow estimates it, with sign-off's gap
  added, which needs the chain ends moved after the port-register step.

The clock branches on the final database (extracted) compared with A0's
release 1.0.1 database:

.. code-block:: text

                                     A0 final    C0 final
   register mean (ps, SS)              464.8       326.5
   register skew, memories apart (ps)  149.4       296.0
   longest buffer chain                   11           4

Chain ends at global route
--------------------------

Both misses above were scan chain ends, so the next attempt looked at
how the flow had picked them. ``scripts/clock_arrivals.tcl`` wrote every
register's clock arrival at SS from the signed-off build (commit
7a91592) on three kinds of wires, and ``scripts/compare_arrivals.py``
held each register's offset from the registers' mean against the
sign-off run's (``timing/func/SS/sta.tsv`` of ``cieza_ce_c0_1200``):

.. code-block:: text

   wires (database)                      offset error, one sigma   range             chain 2 head
   placement estimate (clock tree stage)    12.1 ps               -28.0 to +40.5    +58.2 ps
   a global route of it                     12.0 ps               -31.8 to +41.4    +55.4 ps
   extraction (final)                        4.3 ps               -10.8 to +16.0    +47.0 ps
   sign-off                                                                         +45.8 ps

The clock tree stage had picked ``u_spatial.accumulators[44]`` as chain
2's head at -4.8 ps, and its own database, estimated the same way, shows
it at +58.2 ps. So the estimates were not the cause: the stage's later
repair moved the arrivals after the pick. The register hangs on
``u_spatial.gen_column[1]``'s clock gate, whose input net took
``max_length*`` and ``wire*`` buffers from that repair. The port-register
step of ``flow/cieza_ce/c0_cts_ports.tcl`` did not catch it either,
because it works on the list of port registers taken before the chain
ends moved: it moved the old ends, which no longer face a port, and never
judged the new ones. That stale list is a weakness of the C0 hook that
stays; the step below picks the ends again after it, so it no longer
decides the result.

The global route stage now picks the chain ends again (the same
``move_chain_ends`` as the clock tree stage, in
``flow/cieza_ce/c0_grt_ports.tcl``), on the routed tree, after the stage's
design repair and before its timing repair. An incremental route around
the restitched chains, and a full route alone, both stopped the timing
repair with EST-0104 (inconsistent parasitics); an estimate on placement
first, then a full route, did not. Six chains took new ends: chain 2's
head moved from +55.4 to -0.9 ps and chain 6's from +24.9 to -4.2 ps on
the global route's wires.

The build (commit 4c77919, ``make views_c0`` from the global route) and
``make signoff_c0 SIGNOFF_FLAGS=--record`` gave:

.. code-block:: text

   figure                      cieza_ce_c0 (0.938 ns)    cieza_ce_c0_1200 (0.833 ns)
   setup at SS                 +111.7 ps                 +6.7 ps
   hold at FF                  -0.8 ps, scan_in[1] into chain 1's new head,
                               u_spatial.gen_column[2].u_column.product_q[1][15]
   port skew at SS (bar)       30.5 ps (46.9)            30.5 ps (41.7)   passes
   clock slew at TT            58.5 ps                   58.5 ps
   pin slew at SS              0.467 ns at u_spatial.gen_column[2].u_column.product_q[0][10]/SI
                               (limit 0.32 ns)           FAIL at both
   power                       72.6 mW                   81.5 mW
   verdict                     FAIL (electrical)         FAIL (electrical; pending
                                                         port-skew row now stale)

The port skew closed: its worst register is chain 1's new tail at 30.5 ps.
The new pin-slew miss is on a scan input that the restitch joined to a
flop far from it, after the stage's slew repair had run; the hold miss
moved to another scan input. ``checks_c0`` passed (scan shift of every
chain on the final database included).

The next build adds to the same hook a design repair with its
incremental route after the restitch, as the stage runs it before, and
30 ps of flow hold margin on the scan inputs (15 ps on the other core
inputs, as before): the scan input paths had 76 ps or more of setup
slack at SS at 0.833 ns in that run.

The build of commit f854b15 (``make views_c0``
from the global route, then ``make signoff_c0 SIGNOFF_FLAGS=--record``)
repaired the restitched nets (4 buffers on 2 nets) and gave:

.. code-block:: text

   figure                      cieza_ce_c0 (0.938 ns)    cieza_ce_c0_1200 (0.833 ns)
   setup at SS, TT, FF         +112.9, +245.2, +284.4    +7.9, +140.2, +179.4 ps
   hold at SS, TT, FF          +4.4, +3.4, +1.3 ps       the same             passes
   port skew at SS (bar)       30.4 ps (46.9)            30.4 ps (41.7)       passes
   clock slew at TT            57.0 ps                   57.0 ps
   pin slew (limit 0.32 ns)    7 pins over at SS, 14 at TT, 25 at FF, worst 0.342 ns
                               at FF on the loads of place8515 (BUFx10, 87 loads)
   IR drop                     0.62%                     0.70%
   power                       72.6 mW                   81.5 mW
   verdict                     FAIL (electrical; stale hold rows)
                                                         FAIL (electrical; stale hold and
                                                         port-skew rows; bench, coverage,
                                                         mutants, gate-level open)

Hold and port skew closed at both grades, and ``checks_c0`` passed. The
pin-slew misses are not on the restitched nets: place8515's net read
0.296 ns at FF in the build of commit 7a91592 and 0.342 ns in this one,
with the same driver, so detailed routing moved it by more than the
10% margin that the global route's slew repair keeps. The global route
stage had found only two nets over that margin.

The build of commit a1296bd repairs at the global route after the
restitch with a slew margin of 20%: 5 nets over it, 2 cells resized and
7 buffers on 4 nets, among them place8515's, which now drives 64 loads
behind a BUFx24. ``make views_c0`` from the global route, then ``make
signoff_c0 SIGNOFF_FLAGS=--record``, which wrote C0's rows of
``runs/signoff.csv``:

.. code-block:: text

   figure                      cieza_ce_c0 (0.938 ns)    cieza_ce_c0_1200 (0.833 ns)
   setup at SS, TT, FF         +112.1, +246.8, +281.3    +7.1, +141.8, +176.3 ps
   hold at SS, TT, FF          +8.7, +3.9, +0.8 ps       the same             passes
   port skew at SS, TT, FF     30.7, 29.3, 29.8 ps (bar 46.9 / 41.7)          passes
   clock slew at TT            59.6 ps (bar 60)          the same             passes
   pin slew (limit 0.32 ns)    1 pin over at SS: _72993_/A, 0.3284 ns; TT and FF pass
   IR drop                     0.62%                     0.70%
   power (design's own)        72.6 mW (21.64 mW)        81.5 mW (24.31 mW)
   cells (check_vt), SLVT      69,139, 746 SLVT (1.1%), 48 RVT
   own checks (checks_c0)      PASS: floorplan (57.3% over the L), spares (farthest
                               logic cell 22.1 um), Vt, four-state, scan shift of
                               8,653 flops, clock branches (mean 325.8 ps, skew 294.2 ps)

The one pin left is ``_72993_``, an INVx1 whose input net comes from the
scan flop ``u_spatial.gen_column[1].u_column.sum_q[1]`` (SDFHx1, SLVT
already) and runs 82 um down the column; the net's other load is the
next flop's scan input, 30 um the other way. It was 0.329 ns in the two
builds before as well, so the 20% margin did not reach it: the global
route read it under 0.256 ns. No stage after the global route can fix
it without new wires, since the swap stage keeps every cell's size.

Post-route repair
-----------------

The last pin needed new wire, so C0's chain now runs the post-route
repair stage (``make eco``, ``flow/cieza_ce/eco.tcl``) between the route
and the threshold swap, with C0's choices in
``flow/cieza_ce/c0_eco_repairs.tcl``. The stage reads the route stage's
extraction, which gave ``_72993_/A`` the 328.2 ps that sign-off read.
A0's chain still leaves the stage out, and A0's stage hashes did not
change (the threshold swap's input hash equals the one in A0's build
folder).

A first try by hand (8 threads) repaired slew with a 3% margin: one
BUFx2 (``wire19774``) on ``_11472_``, 22 um from the flop, and 2 nets
to route again. Routing them on the routed block walked the whole block
and stopped after about nine minutes on a scan-enable pin of a net that
the repair had not touched, as A0's repair stage and the B0 respin had
stopped before:

.. code-block:: text

   [ERROR DRT-1231] Pin u_temporal.working_q\[0\]\[820\]$_DFF_P_/SE does not have access point

So once a net is touched, the stage destroys every signal wire and the
detailed router routes the block again from the global route's guides
(``eco_reroute all``). The build of commit dc5a83c did so: 69,579 wires,
34.9 minutes of detailed routing at 8 threads (28.0 GB at peak), 13,192
violations after the first iteration and none after the fourth (the
route stage: 13,303, then none, in 34.5 minutes), no antenna violation.
``make signoff_c0 SIGNOFF_FLAGS=--record`` on it:

.. code-block:: text

   figure                      cieza_ce_c0 (0.938 ns)    cieza_ce_c0_1200 (0.833 ns)
   setup at SS                 +113.1 ps                 +8.1 ps
   hold at FF                  +1.3 ps (wgt_data[130] into its skid register)
   port skew at SS (bar)       31.0 ps (46.9)            31.0 ps (41.7)
   pin slew (limit 0.32 ns)    passes at every corner
   clock slew at TT            61.5 ps at u_sp_requant.collect_q[376]/CLK, 1 of 8,653 pins
                               over 60 ps                FAIL at both
   power                       72.6 mW                   81.5 mW

The reroute gave the clock wires other shapes. Two registers of
``u_sp_requant`` hang on a branch net 31 and 42 um from its BUFx24, and
their slew is the wire's: the flow's extraction at the fast corner reads
61.60 ps, sign-off 61.60 ps at FF and 61.51 ps at TT. On the route
stage's wires they read 59.5 and 57.2 ps (the 59.6 ps at TT of the build
before). The stage now also gives the registers of a clock net whose
pins read more than 55 ps at the fast corner a BUFx4 of their own at
their middle (``clock_sinks``), before the reroute; on the route stage's
wires that is those two registers and no other (the next is 53.6 ps).

The build of commit ebe6d32 (``make views_c0`` from the repair stage)
took ``eco_clock_sink_0`` (BUFx4) for those two registers and the same
slew buffer, routed the block again (0 violations after the fourth
iteration), and the swap stage slowed 3 cells for hold and 4 on port
paths. ``make signoff_c0 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   figure                      cieza_ce_c0 (0.938 ns)    cieza_ce_c0_1200 (0.833 ns)
   setup at SS                 +111.7 ps                 +6.7 ps
   hold at SS, TT, FF          +7.2, +3.8, -0.1 ps, wgt_data[216] into its skid register
                                                         FAIL at both
   port skew at SS (bar)       30.4 ps (46.9)            30.4 ps (41.7)
   clock slew at TT            56.3 ps at u_spatial.gen_column[5].u_column.sum_q[9]/CLK
   pin slew                    passes at every corner (worst 0.2615 ns at TT)
   IR drop                     0.62%                     0.70%
   power                       72.6 mW                   81.5 mW

Both slews closed; hold at FF missed by 0.1 ps on a port path that the
flow read at +21.2 ps. The cause is the flow's constraints, not its
parasitics: the stage reads its SDC before the extraction, so
``at_mean_arrival`` took the register that sets the port budgets' clock
from arrivals without wires, and at FF that register's clock came 21 ps
later than that of sign-off's, which is the register nearest the mean on
extracted wires (``u_temporal.product_q[2][12]``, 174.9 ps). Read again
after the extraction, the flow launches the path at 161.9 ps as sign-off
does (161.5 ps) and reads +0.3 ps where sign-off reads -0.1 ps. This is
the gap of up to 17 ps that the C0 hooks had covered with hold margins on
port paths since the first sign-off. C0's port-hold hook
(``flow/cieza_ce/c0_vt_swap_ports.tcl``) now reads the constraints again
on the extracted wires before it slows port paths, with a target of 10 ps
(20 ps before, on the stale register).

The build of commit 3d8cc24 (``make views_c0`` from the swap stage; the
repair stage's database as before) read port hold with the constraints
read again on the extracted wires: 124 port paths were under 10 ps at SS or FF, and the hook
slowed 228 cells on them to RVT (226 in its first pass, 2 in its second,
none after). ``make signoff_c0 SIGNOFF_FLAGS=--record``, which wrote
C0's rows of ``runs/signoff.csv``:

.. code-block:: text

   figure                      cieza_ce_c0 (0.938 ns)    cieza_ce_c0_1200 (0.833 ns)
   setup at SS, TT, FF         +111.7, +245.1, +278.5    +6.7, +140.1, +173.5 ps
   hold at SS, TT, FF          +7.2, +6.1, +3.3 ps       the same             passes
   port skew at SS, TT, FF     30.4, 29.1, 29.5 ps (bar 46.9 / 41.7)          passes
   clock slew at TT            56.3 ps at u_spatial.gen_column[5].u_column.sum_q[9]/CLK
   pin slew (limit 0.32 ns)    none over; worst 0.280 ns at SS, 0.262 at TT, 0.271 at FF
   flag register, clamp        (timed with the rest)     +42.1 ps, +138.6 ps into the lane bytes, at SS
   IR drop                     0.62% (4.35 mV)           0.70% (4.89 mV)
   power (design's own)        72.6 mW (21.64 mW)        81.5 mW (24.31 mW)
   cells (check_vt), SLVT      69,141, 733 SLVT (1.1%), 274 RVT
   wire                        450,683 um on M2 to M7
   verdict                     SIGNOFF PASS, 28 passed   SIGNOFF OPEN, 24 passed; open: bench,
                                                         coverage, mutants, gatesim (the locked
                                                         bench's b0_flag run)
   own checks (checks_c0)      PASS: floorplan (57.3% over the L), spares (2.14%, farthest
                               logic cell 22.1 um), Vt, four-state, scan shift of every
                               chain, clock branches (mean 325.6 ps, skew 292.2 ps)

The hold at FF is now an internal path (``u_sp_requant.collect_q[111]``
into ``mid_pixel[111]``, +3.3 ps); the worst port path is above it.

What stays open
---------------

The release 1.1 candidate is the build of commit 3d8cc24. ``cieza_ce_c0``
gives SIGNOFF PASS. ``cieza_ce_c0_1200`` was open on the B0 bench's
``b0_flag`` run at 0.833 ns, with gate-level simulation, coverage and
mutants at that level: the bench counts the captures that it aims at
exactly the fourth ``ring_clk`` edge after a saturating beat and made one
where it needs eight, with B0's RTL as with C0's, and every flag value
that the run read was correct.

A probe ran that test on C0's RTL (the Verilator build of the
``cieza_ce_c0_1200`` sign-off run, ``+test=b0_flag``) at other periods
and with other bench seeds. The count did not follow the design's speed
but the period's phase against ``ring_clk``; the bench's seeds 1 to 5
gave the same count at 0.833 ns, and no run reported any other error:

.. code-block:: text

   period (ns)            0.820  0.830  0.833  0.835  0.840  0.850  0.875  0.900  0.938
   exact-edge captures       10      1      1      1     10     10      1     10     10
   verdict                 pass   FAIL   FAIL   FAIL   pass   pass   FAIL   pass   pass

The cause was the bench's schedule of free status reads, which could pass
over the beat's offer. With the schedule mended (commit f072591,
``runs/b0_flag_schedule.rst``) the test makes 10 exact captures at every
period from 0.800 to 0.950 ns, and at 0.833 ns the bench, gate-level
simulation on both netlists, coverage and mutants of ``cieza_ce_c0_1200``
pass on this build. The pending rows were removed. At 0.833 ns one more
mutant survives than at 0.938 ns (``u_sp_requant.load_next_q`` inverted
in the term of ``busy``), and it stays a listed survivor.

Closed by the attempts of this record: hold at FF (builds of commits
4c77919 to a1296bd: the chain ends picked on routed clock wires, and 30 ps
of flow hold margin on the scan inputs; build of commit 3d8cc24: port
paths judged with the constraints read again on extracted wires), port skew at 1.2 GHz (30.7 ps or
less at SS since the build of commit 4c77919), pin slew (build of commit
dc5a83c: a post-route buffer) and the clock slew that the reroute moved
(build of commit ebe6d32). Setup at 1.2 GHz fell from +13.2 to +6.7 ps
at SS between the builds of commits 7a91592 and 3d8cc24: it passes with
little to spare.
