Post-route repair, second attempt, and the threshold swap
=========================================================

Second attempt of the repair stage
----------------------------------

``flow/cieza_ce/eco.tcl`` (8 threads) ran three times on the routed
database of this session (placement and tree of commit 3e860b9), each
time reading the route stage's extraction for each corner on its own.
Before repair the session read what sign-off later read on the same
database:

.. code-block:: text

   eco: before repair
   worst slack max -18.3        (sign-off: setup/func/SS -0.018295 ns, 15 endpoints)
   worst slack min -7.4         (sign-off: hold/func/FF -0.007372 ns, 10 endpoints)
   17 pins over the 0.32 ns slew limit at SS, worst 0.334 ns

The three runs failed for three different reasons:

#. With ``estimate_parasitics -global_routing`` the resizer stopped on
   a net whose guides, read back from the global route stage, no longer
   reached all its pins (RSZ-0074). The route stage had changed it.
#. With ``estimate_parasitics -placement`` repair saw 1 setup endpoint
   of the 15, because the estimate replaced the extraction on the nets
   that repair looked at. The legalizer then stopped on a resized cell
   that was still locked (DPL-0033). The stage now unlocks every cell
   whose master changed.
#. With no estimate at all (EST-0027, wire load models) repair saw 3
   setup endpoints, resized 24 cells, inserted 11 slew and 60 hold
   buffers, and sent 203 nets back to the router. Detailed routing then
   treated the whole block again: 983 markers after the first pass (17
   minutes), 489 after the second, and it stopped in the third on two
   pins that it could no longer reach:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_spatial.gen_column\[4\].u_column.sum_q\[14\]$_DFF_P_/SI does not have access point
      [ERROR DRT-1231] Pin u_tp_requant.lane_bytes\[111\]$_DFF_P_/D does not have access point

The stage is kept in the flow as ``make eco`` but is not in the chain to
``final``. What it still needs: repair on parasitics that stay extracted
for unchanged nets (the resizer replaces them on every net it visits, so
a fresh ``estimate_parasitics -global_routing`` after a new global route
in the session, with a setup margin of about 20 ps from
``closure_estimate.rst``, is the next thing to try), and a retry of
detailed routing after destroying the wires of the nets on each pin that
DRT-1231 names.

Threshold swap on the routed design
-----------------------------------

The setup misses are all on paths with slack to spare in their cells, so
the chain to ``final`` now swaps cells instead
(``flow/cieza_ce/vt_swap.tcl``). It reads the route stage's extraction
for each corner, and while any setup endpoint at the slow corner has
less than 3 ps, it swaps every LVT logic cell on those paths to its SLVT
twin. The twins have the same footprint and pins, so no wire changes and
the extraction stays valid. Flops keep their flavour.

.. code-block:: text

   vt_swap: before
   worst slack max -18.3
   worst slack min -7.4
   vt_swap: pass 1, 21 endpoints under 3.0 ps, 102 cells swapped
   vt_swap: 10 hold endpoints under 0.0 ps after the swaps
   worst slack max 8.1
   worst slack min -7.4

Hold and pin slew are not touched by the swap. Sign-off's figures on the
swapped database are in ``closure_signoff.rst``.
