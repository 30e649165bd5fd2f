Cieza-CE integration notes
==========================

Cieza-CE (``cieza_ce``) is delivered as one flat hardened block in ASAP7,
an L-shaped outline that wraps the pooling unit of its engine. You place
it with the notch over the pooling unit, connect its output stream to the
pooling unit across the notch's inner edges, its two input streams to the
DMA fabric on the west edge, and its ring segment into the register ring
on the south edge. The ports and registers are specified in Cieza-CE
interface, and the design in Cieza-CE specification.

The block is built with six spatial columns (``SPATIAL_COLUMNS`` = 6).
Its frame time at six columns, and the scaling by which that size meets
the specification's pass limit, are given in Cieza-CE specification,
Pass time, and you plan the frame rate of the engine from that figure.

Views
-----

The views are built by make from a clean checkout, and each target
rebuilds what it depends on.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - view
     - target
     - written to
   * - synthesized netlist
     - ``make synth``
     - ``build/cieza_ce/synth/cieza_ce.v``
   * - placed database
     - ``make place``
     - ``build/cieza_ce/place/``
   * - routed database and GDS
     - ``make route``
     - ``build/cieza_ce/final/cieza_ce.odb``, ``build/cieza_ce/final/cieza_ce.gds``
   * - GDS, LEF abstract, final netlist, SPEF
     - ``make views``
     - ``build/cieza_ce/views/cieza_ce.gds``, ``cieza_ce.lef``,
       ``cieza_ce.v``, ``cieza_ce.spef``
   * - Liberty, one a corner (SS, TT, FF)
     - ``make views``
     - ``build/cieza_ce/views/cieza_ce_ss.lib``, ``cieza_ce_tt.lib``,
       ``cieza_ce_ff.lib``
   * - SDC for ``func`` and ``shift``
     - ``make views``
     - ``build/cieza_ce/views/``, copied from ``constraints/``
   * - everything above, B0 included, and sign-off
     - ``make signoff``
     - the same folders, and ``build/signoff/cieza_ce/report.json``

Each Liberty view is written in a session with only its own corner loaded
and from an SDC without a driving cell on the clock port. With several
corners loaded the fast view would get the slow clock-to-output, and a
driving cell would be counted into every arc, and both would hide hold
misses at the level above. The timing of memory paths in these views rests
on the kit's typical-only SRAM models with a 10% derate, so those arcs are
estimates.

The B0 respin has the same views. Its LEF, pins and every layer through
M1 equal A0's. Its function differs only in the temporal clamp, which
becomes -127..127, and in status bit 77, which reads the saturation flag
(see Cieza-CE specification, B0 respin).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - port
     - what you provide
     - pin
   * - ``clk``
     - 1.066 GHz (0.938 ns) in ``func``, 100 MHz in ``shift``
     - notch south inner edge, at the corner
   * - ``ring_clk``
     - 200 MHz in ``func``, asynchronous to ``clk``, 100 MHz in ``shift``
     - south edge
   * - ``rst_n``
     - active low, asynchronous, at least 4 ``ring_clk`` plus 4 ``clk``
       periods (23.75 ns at the nominal clocks)
     - notch south inner edge, at the corner
   * - ``ring_rst_n``
     - active low, asynchronous, at least 4 ``ring_clk`` periods (20 ns)
     - south edge
   * - ``scan_en``
     - low in ``func``, high to shift
     - south edge

Both resets may fall and rise at any time and each may be used alone. The
other domain keeps running, and what each reset clears is in Cieza-CE
interface, Resets. After a core reset you commit the layer settings again
before the next layer. The weights in memory are kept, but a layer that
does not keep them waits for a new load.

Scan has nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``. Chains 0 to
7 shift on ``clk`` and chain 8 on ``ring_clk``, so your test controller
must clock both. The chain lengths come from the final netlist.

Port timing
-----------

Budgets count from the mean arrival of the block's clock at its
registers, at every corner. The outside delay is what the block leaves
to the logic beyond its pin, in both directions, and the minimum delay is
0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - clock
     - outside delay
     - driver
     - load
   * - ``act_*``
     - ``clk``
     - 470 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``wgt_*``
     - ``clk``
     - 420 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``out_*``
     - ``clk``
     - 330 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``ring_*``
     - ``ring_clk``
     - 2.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - every port in ``shift``
     - own chain clock
     - 3.0 ns
     -
     -

Every stream output (``act_ready``, ``wgt_ready``, ``out_valid``,
``out_data``, ``out_last``) comes from a register, gated only by the
domain's reset synchronizer, and every ready input drives a single
register enable. The output stream is meant for the abutting pooling
unit, so its 330 ps assume short wires across the notch edge.

Register ring
-------------

The ring segment is 78 bits long on ``ring_clk``. Bits enter at
``ring_in`` into bit 77 and leave at ``ring_out`` from bit 0, so a word is
shifted least significant bit first and takes 78 shifts. Bits 72 to 0 are
the settings and bits 77 to 73 the status. The fields, the commit rules
and what happens when ``ring_update``, ``ring_shift`` and
``ring_capture`` fall on one edge are in Cieza-CE interface, Register
ring. ``ring_out`` is low while the segment
is in reset, so the segments after it then read zeros from this one.
Status bit 77 reads 0 in A0 and the sticky saturation flag in B0.

Outline and pins
----------------

The outline is the bounding box less its northeast quarter, which the
pooling unit holds. The box is *W* x 264 um and the notch *W*/2 x 132 um.
*W* follows from the cell area at 54% utilization over the L and is about
210 um at the planning estimate. The real width is set at the first
placement from the synthesized cell area (Cieza-CE specification,
Floorplan, Size). The outline is drawn as a
polygon if every flow step accepts one, otherwise as the box with
placement and routing blocked in the notch on every layer, and the LEF
shows which.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - ports
   * - west
     - ``act_*`` (north half of the middle third), then ``wgt_*``
   * - notch inner edges, within 30 um of the corner
     - ``out_*``, and ``clk`` and ``rst_n`` at the corner on the south inner
       edge
   * - south
     - ``ring_*``, ``scan_*``

Pin layers and positions are in Cieza-CE specification, Floorplan, Pins,
and exactly in the LEF. The block routes signals on M2 to M7, so M8 and
M9 are free over it.

Power
-----

``VDD`` and ``VSS`` are pins on M7 straps across the whole L, which your
grid meets from M8. The supply is 0.7 V typical and 0.63 V at the slow
corner. The specification's static IR-drop limit of 2.5% a rail (17.5 mV
at 0.7 V) is the block's own share, measured from its M7 pins at the
workload's power. The drop of the grid above adds to it, so your grid
needs its own share of the chip's total. The ten memories are counted at
26.5 mW (4 mW for the 256x256 macro and 2.5 mW for each 256x128), and
the cells' power is filled in from the first sign-off run.

What is not yet closed
----------------------

The first routed sign-off run has not been made yet. Only the first full
synthesis has measured the block (cell count and area, Cieza-CE
specification, Pass time and Floorplan), so its box width, timing slack,
power and IR drop are not measured yet. Apart from the synthesized
netlist, the views above have not been written. The B0 respin is built
only after A0 passes sign-off. Until then the outline width, the pin
positions along each edge and the chain lengths may still move within the
edges and layers stated here.
