B0 respin on A0's final database
================================

``make eco_b0`` (``flow/cieza_ce/eco_b0.tcl``, 8 threads) on A0's final
database, the one that ``runs/signoff.csv`` records for ``cieza_ce``
(commit 039997b). B0's RTL is A0's with ``eco/b0/rtl.patch``, synthesized
by ``make synth_b0`` (55,895 cells).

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
   eco_b0: 107 nets touched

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
