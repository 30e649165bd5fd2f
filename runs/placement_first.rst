First placement at six columns
==============================

Run: ``make place`` and ``make place_timing`` at commit 6d99722 (8
threads), with the checks ``make check_place``.

The floorplan was sized from the scan-swapped netlist: 7,998 um2 of cells
and 15,433 um2 of memories over an L of 43,260 um2 gives 54.2%. The box
is 220.2 x 265.1 um, and the notch from (110.1, 132.6) to the northeast
corner is blocked for placement and on every routing layer.

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -4.7e-10
   [INFO RSZ-0038] Inserted 257 buffers in 47 nets.
   Design area 23962 um^2 41% utilization.
   tns max 0.0
   wns max 0.0
   worst slack max 12.8
   worst slack min -13.9

The worst setup path runs from ``u_sequencer.sp_mult[14]`` into the
spatial requantizer's high partial product (``u_sp_requant.high_r2_q[29]``),
the same path as at synthesis. Global routing of the placed design showed
no overflow on any layer. The hold figure is read before hold repair,
which belongs to the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - setup WNS, slow corner, func
     - +155 ps (no wires)
     - +12.8 ps (placement parasitics)
   * - utilization over the L
     - 
     - 55.0%
   * - spare cells
     - 
     - 2.38% of cell area, farthest logic cell 21.4 um
   * - SLVT share
     - 
     - 0%

Not judged here: clock skew and latency (ideal clocks), hold after
repair, routing, IR drop.
