First full synthesis and the column count
=========================================

Run: ``make synth`` and ``make synth SPATIAL_COLUMNS=8`` at commit 08fd4c1
with the flow as first written, slow-corner LVT mapping, 938 ps clock.

The plan sizes the block at about 50,000 cells and lets the spatial column
count, the parameter that moves the size most, take the legal values 8
and 6. Both were synthesized from the same RTL and counted by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 columns
     - cells at 6 columns
   * - ``u_spatial``
     - 17,893
     - 14,701
   * - ``u_temporal``
     - 13,815
     - 13,855
   * - ``u_tp_requant``
     - 12,914
     - 12,914
   * - ``u_sp_requant``
     - 6,415
     - 6,304
   * - ``u_slots``
     - 2,152
     - 2,152
   * - other units
     - 5,941
     - 5,938
   * - total
     - 59,130 (7,798 um2)
     - 55,864 (7,391 um2)

Six columns lie nearer the planned size, so ``SPATIAL_COLUMNS`` is 6 from
commit 77f42ff on. Neither count is padded or cut: the temporal
requantizer is large because each of its four lanes has two 24 x 8 partial
products and a 40-bit shifter, and the temporal array holds the 2,304 flops
of its input entry and working register.

The synthesized netlist met the clock at the slow corner with ideal clocks
and no wires, worst slack +155 ps at both sizes, on the path from
``u_sequencer.sp_mult`` into the spatial requantizer's partial products.
The path through the temporal clamp nets had +623 ps against the 150 ps
that the B0 respin needs.

A delay-driven ABC mapping was tried once at 8 columns: 89,810 cells for
46 ps on the worst path, so the area mapping stayed.
