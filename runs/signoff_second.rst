Second whole sign-off run
=========================

Run: ``make final`` with the spare cells' supplies joined, then
``signoff run signoff/cieza_ce.toml --record``, on the routed database of
commit 8181fd3 (only the fill stage changed).

The fill stage reported ``final: 2502 spare supply pins joined``. The grid
check then passed, and the IR-drop run counted every cell:

.. code-block:: text

   PASS  grid   (7 of 8 items; the eighth was the stale pending row)
   note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   figures: ir_drop_pct 0.756, ir_drop_mv 5.289, power_mw 71.954

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - grid
     - 2,502 supply pins on no net
     - pass
   * - static IR drop
     - not counted
     - 0.76% (limit 2.5%)
   * - setup, hold, clock slew, pin slew, router markers
     - as in the first run
     - unchanged

The run wrote ``runs/signoff.csv``. Its verdict was FAIL only because the
pending rows for grid, IR drop and the record no longer matched a
failure; those rows are removed, and every remaining failure (slack,
clocks, electrical, routing) stands in ``signoff/pending``.
