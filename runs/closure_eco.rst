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

Hold and pin slew by threshold swap
-----------------------------------

The swap stage now also treats hold and pin slew, still without a wire
change (commit d9af053). Run by hand at 4 threads on the previous routed
database (placement and tree of commit 3e860b9, the one that
``closure_signoff.rst`` judged), ``SWAP_FROM=route``:

* Pin slew: the drivers of the nets that ``report_check_types -max_slew
  -violators`` lists are swapped LVT to SLVT. Two drivers were swapped;
  the slew at the 12 worst pins fell from 0.334 to 0.327 ns and stayed
  over the 0.32 ns limit. The cause is a placement repair buffer that
  drives 58 loads (``closure_signoff.rst``), which a stronger flavour of
  the same size does not cure. The global route stage now repairs slew
  with a 10% margin, so that such nets are split before detailed routing.
* Hold: while any hold endpoint at the fast corner has less than 3 ps,
  up to two LVT logic cells a path are swapped to their RVT twins, each
  only where its pins keep 40 ps of setup slack at the slow corner. One
  pass slowed 67 cells and lifted hold from -7.4 to +3.0 ps with setup
  unchanged at +8.1 ps. The worst of the failing paths, into
  ``u_slot2`` bank A's ``we_in``, has 318 ps or more of setup slack in
  every cell.

.. code-block:: text

   vt_swap: pass 1, 21 endpoints under 3.0 ps, 102 cells swapped
   vt_swap: slew pass 1, 15 pins over the limit, 2 drivers swapped
   vt_swap: slew pass 2, 12 pins over the limit, 0 drivers swapped
   vt_swap: hold pass 1, 36 endpoints under 3.0 ps, 67 cells slowed to RVT
   vt_swap: 0 hold endpoints under 0.0 ps after the swaps
   worst slack max 8.1
   worst slack min 3.0

After the swaps to RVT, the same session first reported a setup slack
of -1,099 ps, which a new session on the written database with the same
extraction did not see (+8.1 ps setup, +3.0 ps hold). The stage now reads
the extraction again after the swaps, which gives the new session's
figures, before it reports. The flow's own figures are a guide only;
sign-off's run on the final database is the judge.

Hold on scan hops and from ports
--------------------------------

On the route of the lone-buffer tree (commit 9705f66, in build folder
``cieza_ce_next``) the swap left one hold endpoint at -1.4 ps in the
flow's fast corner: ``u_spatial.gen_column[2].u_column.weight_q[5]`` QN
straight into ``u_spatial.gen_packed.realign_q[6]`` SI, a scan hop with
no logic cell between the flops and 35.5 ps of clock skew between them,
so the pass had nothing to slow. A path without a logic cell now slows
its launching flop to RVT when its output keeps the 40 ps setup guard
(commit b57f278). The flavours of one flop share pins and clock load.

.. code-block:: text

   vt_swap: hold pass 1, 91 endpoints under 3.0 ps, 165 cells slowed to RVT
   vt_swap: hold pass 2, 3 endpoints under 3.0 ps, 4 cells slowed to RVT
   vt_swap: hold pass 3, 1 endpoints under 3.0 ps, 2 cells slowed to RVT
   vt_swap: 0 hold endpoints under 0.0 ps after the swaps
   worst slack max 11.6
   worst slack min 1.5

A sign-off probe of that database (``signoff run --only
clocks,slack,electrical``) then failed hold at FF only: -3.1 ps on
``wgt_data[201]`` into ``u_loader.u_wgt_skid.spare_data_q[201]``, 39
endpoints, all from ``wgt_data`` into the weight skid buffer. The same
endpoints read +2.0 to +2.2 ps in the flow, so sign-off's figure for
paths from ports lies 4.1 to 5.3 ps below the flow's: the input budget is
the mean clock arrival at the port registers, which sign-off takes from
its own extraction. Internal paths showed no such gap (the worst internal
hold at FF was +11.5 ps at sign-off). The swap now takes paths from input
ports up to 9 ps, the others up to 3 ps (commit 77ed264):

.. code-block:: text

   vt_swap: hold pass 1, 201 paths under 3.0 ps (from ports 9.0 ps), 372 cells slowed to RVT
   vt_swap: hold pass 2, 11 paths under 3.0 ps (from ports 9.0 ps), 12 cells slowed to RVT
   vt_swap: hold pass 3, 1 paths under 3.0 ps (from ports 9.0 ps), 2 cells slowed to RVT
   vt_swap: 386 cells slowed to RVT
   vt_swap: 0 hold endpoints under 0.0 ps after the swaps
   worst slack max 11.6
   worst slack min 2.6

The same probe passed clock slew at TT and every electrical item. Sign-off's
whole run on this database is the fourth run in ``closure_signoff.rst``.
