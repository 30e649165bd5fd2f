Memories on the routing tracks
==============================

Cause
-----

Every signal pin of the two memory types is a 24 nm square whose centre
lies 12 nm above a multiple of 48 nm in the memory's own frame, and the
M4 tracks run at a 48 nm pitch from 12 nm. A memory in R0 or MY therefore
needs its lower edge on a multiple of 48 nm, and one in R180 or MX an odd
multiple of 24 nm. The floorplan placed the memories on the row grid
instead, so the route stage moved each one by up to 24 nm after global
routing. In the west stack that pushed ``u_in_buf0`` 24 nm into
``u_sp_wgt`` and left the router's only marker of the second sign-off run:

.. code-block:: text

   rules/Metal_Spacing/M4  1 marker at (17.291, 174.504) um,
                           u_sp_wgt against net u_reader.buffer_data0[0]

The moves also left global-route guides that no longer met the pins,
which sank the first post-route repair (see ``eco_attempt.rst``), and
broke the floorplan check's flush west stack.

Fix
---

``floorplan.tcl`` rounds each memory's corner down to the site grid in x
and up in y until its ``clk`` pin lies on an M4 track. Rounding up never
overlaps the memory below, so the west stack now has a 24 nm gap between
``u_in_buf1`` (R180) and ``u_sp_wgt`` (MY) and none between ``u_sp_wgt``
and ``u_in_buf0``. A wire from the lowest pin of a stacked memory then
keeps 48 nm from the memory below, twice the M4 spacing. The route stage
no longer moves anything and stops if a memory's pins are off the tracks.
The outline is fixed at 220.158 x 265.140 um, so the L is the same as at
the second sign-off run (notch from (110.106, 132.570) um).

``check_floorplan`` now accepts stack gaps under one M4 pitch and checks
every memory's pins against the tracks. Run on the placed database of
commit e2bc17c and on a copy with ``u_sp_wgt`` moved up by 12 nm:

.. code-block:: text

   placed      PASS west_stack: ... gaps 0.024, 0.000 um (under one M4 pitch)
               PASS memory_tracks: memories with pins off the M4 tracks: none
   moved copy  FAIL west_stack: ... gaps 0.036, -0.012 um (under one M4 pitch)
               FAIL memory_tracks: memories with pins off the M4 tracks: u_spatial.u_sp_wgt.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off run (97abd22)
     - this floorplan
   * - memories moved in the route stage
     - 10, by up to 24 nm
     - none
   * - M4 spacing markers at the west stack
     - 1
     - given by the sign-off run in ``closure_signoff.rst``
   * - ``floorplan_west_stack``
     - FAIL on the routed database
     - PASS on the placed database
