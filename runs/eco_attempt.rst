First post-route repair attempt
===============================

Run: a repair stage on the routed database of commit 8181fd3 (8
threads), meant to clear the setup, hold and slew misses of the first
sign-off run by ``repair_design`` and ``repair_timing`` on extracted
parasitics, then an incremental global and detailed route of the touched
nets.

The stage failed and was not kept:

.. code-block:: text

   eco: before repair
   worst slack max 89.0
   worst slack min -50.1
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3140 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

Two causes. The session's timing disagreed with sign-off's (+89 ps
setup where sign-off reads -30.3 ps, 3,140 hold misses where sign-off
reads 4), because the session extracted one parasitic set while both
corners were loaded, so repair worked on the wrong numbers. And the
incremental global route, restored from guides that no longer covered
the pins of the memories moved onto the M4 tracks (GRT-0304 on many
hold-buffer nets), ended congested.

The next attempt reads sign-off's own extracted parasitics for each
corner (``read_spef -corner``), as the sign-off run writes them, and
starts from a routed database whose memories were placed on the tracks
by the floorplan, so that no guide is stale. Only the spare cells'
supply connection was kept, moved into the fill stage.
