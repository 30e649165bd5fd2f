First whole sign-off run
========================

Run: ``make final views`` and ``signoff run signoff/cieza_ce.toml`` at
commit 8181fd3 (flow on 8 threads, sign-off on its own defaults), both
modes at SS, TT and FF.

The run judged every check: 22 passed, 7 failed and 5 had nothing to
judge (frozen, antenna, rebuilt, levels, faults). Function, equivalence
with the synthesized netlist and with the RTL, structure, crossings,
gate-level simulation on both netlists, placement, macros, power, DRC,
LVS, the constraints and the goals passed.

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.030307 ns, u_tp_requant.multiplier_q[2] to
                u_tp_requant.u_lane0.partial_low_q[29]; 22 of 18495 endpoints miss
                hold/func/FF: -0.00162 ns, u_sp_requant.mid_pixel[363] to
                u_slots.u_slot2.u_bank_a.u_macro/wd_in[107]; 4 of 18415 endpoints miss
   FAIL  clocks slew/func/TT: 90.524 ps (at most 60); 31 of 8600 pins over
   FAIL  electrical slew/func/SS: 47 pins over; worst 0.4574 ns (at most 0.32)
   FAIL  grid   pins: 2502 supply pins are on no net of their kind
   ERROR ir     the current of spare_85_buf, ... cannot be counted
   FAIL  routing rules/Metal_Spacing/M4: 1 at 17.291 174.504 um
   FAIL  record runs/signoff.csv has no row for cieza_ce

Causes, as read from the reports:

- The spare cells are created after the flow's ``global_connect``, and no
  later stage connects their supply pins, so the grid check fails and the
  IR-drop run cannot count their current.
- Setup misses by 30 ps in the temporal requantizer's partial products,
  whose multiplier register drives four lanes. Hold misses by 1.6 ps at
  four slot-bank data pins at FF. Both come after extraction and need a
  post-route repair stage.
- 31 flops of one spatial column see a 90 ps clock slew at TT, and 47 data
  pins exceed the Liberty slew limit; the routed database had no
  ``repair_design`` after extraction.
- The one router marker sits where ``u_in_buf0`` abuts ``u_sp_wgt``. The
  route stage moves each memory by up to 24 nm onto the M4 tracks to give
  the router pin access (DRT-0255 otherwise), which also breaks the
  floorplan check's flush west stack on the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed, signed off
   * - setup slack, func SS
     - +12.8 ps
     - -30.3 ps
   * - hold slack, worst corner
     - -13.9 ps (before repair)
     - -1.6 ps
   * - cell area
     - 7,998 um2 at floorplan
     - 9,694 um2 (8,538 hold buffers)
   * - power, workload
     - 
     - 72.0 mW (51.0 mW in the memories, as specified)
   * - router violations
     - 
     - 1
   * - signal wire on M1
     - 
     - none (74,955 routed nets)

Not judged in this run: IR drop (the run could not count the current), the
B0 respin.
