Release 1.1: stepping C0 beside A0 and B0
=========================================

Release 1.1 adds stepping C0, one database signed off at 1.066 GHz
(level ``cieza_ce_c0``) and at 1.2 GHz (level ``cieza_ce_c0_1200``), and
keeps A0 and B0 as released at 1.0.1. C0's closure is in
``runs/c0_closure.rst``.

What changed
------------

* The core period is set once per grade, in
  ``constraints/cieza_ce_grade_1066.sdc`` and
  ``constraints/cieza_ce_grade_1200.sdc``. The flow, the views and every
  sign-off configuration read the grade's file ahead of the mode
  constraints, and the mode constraints stop when it is missing.
* A stepping has settings and stage hooks (``flow/cieza_ce/stepping_c0.tcl``).
  A0 has none, so its stages run as before. A hook script counts only for
  its own stage's inputs, while the settings file counts for every stage
  of its stepping.
* C0's RTL is B0's with the input skids loading on the registered ready
  (``eco/c0/rtl.patch``), built by ``flow/c0.mk`` into
  ``build/cieza_ce_c0``. ``make signoff`` now builds and signs off A0, B0
  and C0 at both grades, and ``make signoff_c0`` runs C0 alone.
* New reports: each clock branch's insertion delay and skew
  (``scripts/clock_branches.tcl``, ``make clock_branches``), and the
  memories' input and gating slack (``scripts/memory_timing.tcl``).
* CI adds C0's synthesis, its bench at both periods and its four-state
  simulation.

A0 and B0 as released
---------------------

Every shared script that release 1.1 touched is an input of A0's stages,
so A0 was built again from synthesis and B0's ECO ran again on it, at 8
threads, and both were signed off with ``--release``.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - A0 synthesis, floorplan and placement
     - ``make final views``
     - synthesized netlist, floorplan and placement databases byte-equal
       to release 1.0.1's (md5 of the netlist ``e6d3a2c9``)
   * - A0 from the clock tree on
     - the same run
     - the database files differ from release 1.0.1's in 67 bytes of an
       internal table; the DEF written from each is identical for the
       clock tree and for the final database, wires and vias included
   * - A0 sign-off and own checks
     - ``make signoff_a0 SIGNOFF_FLAGS=--release`` (commit 2a5cd13's
       flow)
     - ``SIGNOFF PASS cieza_ce: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``; all 17 figures that
       ``runs/signoff.csv`` records for ``cieza_ce`` equal the record
       (setup +7.47 ps at SS, hold +3.02 ps at FF, port skew 36.0 ps, cell
       area 9,135.5 um2, wire 444,036 um, 72.0 mW); floorplan, spares,
       Vt, clamp slack, four-state and scan shift pass
   * - B0 ECO
     - ``make synth_b0 eco_b0 frozen_except_b0 views_b0``
     - converged at the third route attempt, as recorded for this A0;
       108 nets changed, all among the touched names
   * - B0 sign-off and own checks
     - ``make signoff_b0 SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS cieza_ce_b0: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``; all 17 recorded ``cieza_ce_b0`` figures
       equal the record (setup +7.52 ps, hold +3.04 ps at FF, port skew
       36.2 ps, wire 446,053 um); masks through M1 and scan shift pass

C0
--

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - C0 build
     - ``make views_c0`` (flow of commit a1296bd, from the global route
       on; synthesis to clock tree as at commit 7a91592)
     - synthesis 55,895 cells; placement byte-equal between two builds
       and in a CI clone; detailed route clean; views with SDC for each
       grade; abstract check passes
   * - C0 sign-off at both grades and own checks
     - ``make signoff_c0 SIGNOFF_FLAGS=--record``
     - ``SIGNOFF FAIL cieza_ce_c0: 26 passed; failed: slack, electrical``
       and ``SIGNOFF FAIL cieza_ce_c0_1200: 21 passed; failed: slack,
       clocks, electrical; open: bench, coverage, mutants, gatesim``, the
       slack and clocks failures being pending rows that nothing failed
       under any more; own checks pass; the figures are in
       ``runs/c0_closure.rst``
   * - C0 sign-off with the pending list updated
     - ``signoff run signoff/cieza_ce_c0.toml`` and
       ``signoff/cieza_ce_c0_1200.toml``, side by side
     - ``SIGNOFF OPEN cieza_ce_c0: 28 passed; open: electrical`` and
       ``SIGNOFF OPEN cieza_ce_c0_1200: 24 passed; open: bench, coverage,
       mutants, gatesim, electrical``, with the same figures

``make signoff SIGNOFF_FLAGS=--release`` was not run as one command for
this release. Its parts ran as listed here, A0 and B0 with ``--release``
and C0 with ``--record``; the C0 hooks changed after A0 and B0's runs,
and those hooks are C0's alone (A0's stage hashes do not read them). A0 and B0's runs of the
command also ran once more side by side, without flags, when a dry run
of the new ``make signoff`` (``make -n``) executed its recipe: both gave
SIGNOFF PASS in about 20 minutes together. C0 cannot pass ``--release``
while its pending rows stand.

Power, with the design's own part
---------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - total
     - memories
     - design's own
   * - A0 (release 1.0.1's run)
     - 72.0 mW
     - 50.94 mW
     - 21.06 mW
   * - C0 at 0.938 ns
     - 72.6 mW
     - 50.95 mW
     - 21.65 mW
   * - C0 at 0.833 ns
     - 81.5 mW
     - 57.22 mW
     - 24.32 mW

CI
--

``.ci/run`` with an empty HOME at commit ccf996d, on this machine's warm
build folder,
passed 15 of 15 steps in about 7 minutes, the C0 steps among them:
``synth_c0``, ``function_c0`` (bench at 1.066 GHz, 16 of 16),
``function_c0_1200`` (bench at 1.2 GHz, 15 of 16 with ``b0_flag`` open on
its pending row) and ``four_state_c0``. Since commit 4c77919 CI also
places C0 beside A0 and checks C0's placed database; a clone of that
commit with an empty build folder and an empty HOME passed 19 of 19
steps in 817 s here, beside a detailed route (``runs/ci_time.rst``).
