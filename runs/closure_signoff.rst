Sign-off runs of the closure session
====================================

Both runs judge one placement and routing: synthesis of commit f02875b,
floorplan of e2bc17c, placement of fffe7a1, clock tree and global and
detailed route of 3e860b9, 8 threads.

* Whole run: ``signoff run signoff/cieza_ce.toml -D
  build=build/cieza_ce_rf --record`` on the routed database filled by
  ``final.tcl`` (``FINAL_FROM=route``), before the threshold swap.
  Verdict SIGNOFF FAIL: 23 passed, failed macros and clocks, open
  routing, slack and electrical. ``runs/signoff.csv`` holds its figures.
* Final run: ``--only slack,clocks,electrical,routing --out
  build/signoff_vt -D build=build/cieza_ce_vt`` on the final
  database of the chain at commit 78191a2 (route, extraction, threshold
  swap, fill), which is also ``build/cieza_ce/final``.

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - second sign-off run (97abd22)
     - whole run
     - final run
   * - setup, func, SS
     - -30.3 ps, 22 endpoints
     - -18.3 ps, 15 endpoints (``u_reader.beat``)
     - +8.1 ps
   * - hold, FF
     - -1.6 ps, 4 endpoints
     - -7.4 ps, 10 memory input pins
     - -7.4 ps, 10 memory input pins
   * - clock slew, TT
     - 90.5 ps, 31 pins
     - 61.0 ps, 9 pins
     - 61.0 ps, 9 pins
   * - port skew
     - met
     - 129 ps against 46.9 ps, 12 port registers
     - the same
   * - pin slew, SS
     - 47 pins, worst 0.457 ns
     - 17 pins, worst 0.334 ns
     - 12 pins, worst 0.332 ns
   * - router markers
     - 1 (M4 spacing)
     - 1 (M4 spacing)
     - the same
   * - macro overlap
     - none
     - 34 nm between u_slot1 bank B and u_slot2 bank A
     - not run

.. code-block:: text

   whole run
   fail setup/func/SS: -0.018295 ns, u_reader.filled_q[1]$_SDFFE_PP0P_/QN to u_reader.beat[78]$_DFF_P_/D; 15 of 18590 endpoints miss
   fail hold/func/FF: -0.007372 ns, u_sp_requant.mid_slot[1]$_DFF_P_/QN to u_slots.u_slot2.u_bank_a.u_macro/we_in; 10 of 18510 endpoints miss
   fail slew/func/TT: 60.977 ps (at most 60), u_temporal.slice_q[1][14]$_DFF_P_/CLK; 9 of 8648 pins over
   fail port_skew/func/SS/clk: 0.12906 ns (at most 0.0469), spare_35_flop0/CLK at 0.5507, mean 0.4217; 12 of 931 port registers over
   fail overlap: 1 overlaps: u_slots.u_slot1.u_bank_b.u_macro and u_slots.u_slot2.u_bank_a.u_macro at (176.148, 36.696)
   fail rules/Metal_Spacing/M4: 1 ... inst:u_spatial.u_sp_wgt.u_macro and u_reader.buffer_data0[0] at 17.291 174.552 um
   final run
   fail pending/setup/func/SS: nothing fails under the pending row cieza_ce:slack:setup/func/SS: remove the row
   fail slew/func/SS: 12 pins over; worst u_slots.slot_word0[75]$_DFF_P_/D 0.3321 ns (at most 0.32)

Causes and what was done
------------------------

Setup. The requantizer paths of the second run are gone from the misses:
each lane now keeps its own multiplier copy (``f02875b``), and placed
slack rose from +12.8 to +27.1 ps. The 15 misses of the whole run run
from the input reader's fill counter into ``u_reader.beat``, which the
placement estimate read 70 ps too well (``closure_estimate.rst``). The
threshold swap cleared them (``closure_eco.rst``).

Pin slew. Placement now repairs with 20% slew and capacitance margins
(``fffe7a1``), which took the misses from 47 pins at 0.457 ns to 17 at
0.334 ns. The worst that remain hang on ``net4406``, a placement repair
buffer (``BUFx6f``) driving 58 loads over 16 x 45 um, and on short nets
driven from it. The post-route repair found and buffered them, but its
routing did not finish.

Clock slew and port skew. The bounded alignment, the 60 um clock wire
limit and leaf upsizing took clock slew from 90.5 ps on 31 pins to
61.0 ps on 9 (``closure_clock_tree.rst``). The same bound kept twelve
port registers' clock pins where the tree builder put them, 129 ps from
the mean, where the second run's unbounded moves had met port skew.

Hold, the M4 marker and the overlap: see ``closure_clock_tree.rst``,
``closure_memory_tracks.rst`` and the floorplan commits 997ef44 and b927d6c.

Not run in this session: a whole run on the final database, any B0 layout
check, and routing of the floorplan of commit b927d6c (its placement legalizes).

Third sign-off run
------------------

``signoff run signoff/cieza_ce.toml --record`` (8 threads for the flow,
the command's own defaults) on ``build/cieza_ce/final``, built by ``make
final`` from synthesis of commit f02875b, floorplan of b927d6c (first
routed here), placement, tree and routing of 12cd423 and the threshold
swap and fill of d9af053. Verdict SIGNOFF FAIL, because the run found
the pending rows of the runs above with nothing failing under them, and
one real miss, clock slew at TT. ``runs/signoff.csv`` holds its figures
(commit 039997b).

.. list-table::
   :header-rows: 1

   * - class
     - whole run above
     - third run
   * - setup, func, SS
     - -18.3 ps (+8.1 ps after the swap)
     - +4.1 ps (``u_lane3.multiplier_q`` to ``partial_low_q``), no swap needed
   * - hold, FF
     - -7.4 ps, 10 memory input pins
     - +1.2 ps (+1.0 ps at SS, scan input); 51 cells slowed to RVT
   * - clock slew, TT
     - 61.0 ps, 9 pins
     - 72.4 ps, 12 pins (open)
   * - port skew, SS
     - 129 ps, 12 port registers
     - 43.4 ps of 46.9 (``u_out_skid.spare_valid_q``), none over
   * - pin slew, SS
     - 17 pins, worst 0.334 ns
     - none over, worst 0.273 ns
   * - router markers
     - 1 (M4 spacing)
     - none
   * - macro overlap
     - 34 nm
     - none

.. code-block:: text

   pass  slack:setup/func/SS 0.004081 ns (at least 0), u_tp_requant.u_lane3.multiplier_q[2]$_DFF_P_/QN to u_tp_requant.u_lane3.partial_low_q[30]$_DFF_P_/D
   pass  slack:hold/func/FF 0.00119 ns (at least 0), wgt_data[196] to u_loader.u_wgt_skid.spare_data_q[196]$_DFF_P_/D
   pass  clocks:port_skew/func/SS/clk 0.043411 ns (at most 0.0469), u_out_skid.spare_valid_q$_SDFF_PP0_/CLK at 0.4605, mean 0.4171; 0 of 931 port registers over
   fail  clocks:slew/func/TT 72.393 ps (at most 60), u_spatial.gen_column[5].u_column.sum_q[7]$_DFF_P_/CLK; 12 of 8650 pins over
   pass  electrical:slew/func/SS 0 pins over; worst place5335/A 0.2734 ns (at most 0.32)
   pass  ir:drop/VDD 0.56714 % (at most 2.5), 3.97 mV
   pass  power:total 71.9 mW on the run test=workload, mode func, corner TT
   SIGNOFF FAIL cieza_ce (not signed off): 23 passed; failed: macros, routing, slack, clocks, electrical

The flow's stages on the way (8 threads): global route without overflow,
setup -0.1 ps and hold +8.8 ps on its estimate; detailed route clean
after 13 iterations in 64 minutes, 26.3 GB peak; threshold swap stage:
setup +4.1 ps before and after (no endpoint under 3 ps), no pin over the
slew limit, hold -5.8 ps lifted to +2.0 ps by 51 cells slowed to RVT.

The clock slew miss comes from one leaf. In the flow's slow-corner
figures on the route stage's extraction, the 12 pins over 60 ps all hang
on ``net6483`` of spatial column 5's gated tree, driven by ``wire6492``,
a buffer that the clock wire repair inserted and the slew pass upsized
to ``BUFx24``. Its output edge is 16 ps; the buffer sits at (45.2,
144.9) um and 12 of its 14 sinks between y = 184 and 201 um, so the
slew is the wire's, which no size or flavour of the driver cures. The
tree script now moves a clock buffer that is the only load of its input
net to the median of its sinks (``cts.tcl``); that change was not routed
when this record was written.

Own checks on the same database: ``check_floorplan`` PASS (memory
overlap none, west stack gaps 0.024 and 0.048 um, placed utilization over
the L 56.6%), ``check_spares`` PASS (2.20% of cell area, farthest logic
cell 21.4 um from a spare flop), ``check_vt`` PASS (SLVT 0.5%, 329 of
65,878 cells; RVT 94). ``clamp_slack``: worst 472.1 ps at SS through
``u_lane0.clamp_low`` (at least 150 ps).

Fourth sign-off run: SIGNOFF PASS
---------------------------------

Database: ``build/cieza_ce/final`` rebuilt by ``make final`` with the
flow of commit 77ed264 (synthesis and placement as before; tree with the
lone-buffer move of commit 2fa4a56, merged as 9705f66; routing; threshold
swap with the scan-hop and port hold passes). Run:
``signoff run signoff/cieza_ce.toml --record -j 5``, with
``signoff/pending`` empty, recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cieza_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from ``report.json``:

.. code-block:: text

   setup/func/SS   0.011564 ns, u_tp_requant.u_lane0.multiplier_q[8] to u_tp_requant.u_lane0.partial_high_q[31]
   hold/func/SS    0.008025 ns, spare_26_flop1/QN to u_loader.u_wgt_skid.spare_data_q[59]/SI
   hold/func/TT    0.009134 ns, wgt_data[133] to u_loader.u_wgt_skid.spare_data_q[133]/D
   hold/func/FF    0.002967 ns, wgt_data[41] to u_loader.u_wgt_skid.spare_data_q[41]/D
   setup/shift/SS  0.72803 ns
   slew/func/TT    53.855 ps (at most 60), u_spatial.gen_column[5].u_column.product_q[0][1]/CLK; 0 of 8650 pins over
   port_skew/func/SS/clk  0.030051 ns (at most 0.0469); TT 0.027493, FF 0.025817
   slew/func/SS    0 pins over; worst u_slots.slot_word0[62]/D 0.2972 ns (at most 0.32)
   drop/VDD        0.56729 % (at most 2.5), 3.97 mV
   power total     71.83 mW on the run test=workload, mode func, corner TT

Against the third run: clock slew at TT 72.4 -> 53.9 ps (the lone-buffer
move), port skew at SS 43.4 -> 30.1 ps, setup at SS +4.1 -> +11.6 ps,
hold at FF +1.2 -> +3.0 ps (port hold target), 65,878 -> 66,467 cells in
the final database (the same synthesis; the tree, its buffers and the
repairs differ).

Own checks on the same database: ``check_floorplan`` PASS (no signal wire
on M1 among 66,951 routed nets), ``check_spares`` PASS (farthest logic
cell 21.4 um from a spare flop), ``check_vt`` PASS (66,467 cells: LVT
65,631, RVT 429, SLVT 407, 0.6%), ``clamp_slack`` PASS (worst 506.5 ps at
SS against 150 ps), scan shift simulation of the final netlist PASS (nine
chains, 8,650 flops), views written and ``check_abstract`` PASS.

Release run of A0
-----------------

``signoff run signoff/cieza_ce.toml --release -j 5`` at commit 10acfd9,
on the same final database, beside the B0 route:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cieza_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
