Release 1.1: stepping C0 beside A0 and B0
=========================================

Release 1.1 adds stepping C0, one database signed off at 1.066 GHz
(level ``cieza_ce_c0``) and at 1.2 GHz (level ``cieza_ce_c0_1200``), and
keeps A0 and B0 as released at 1.0.1. C0's closure is in
``runs/c0_closure.rst``.

Release 1.1 is commit c121d0d (the repository carries no tags). A clean clone of it with
an empty build folder built every result and gave SIGNOFF PASS at all four
levels with ``--release`` (below, "Release run from a clean clone"). The
commits after it change only ``README.md``, ``doc/`` and ``runs/``.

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
* The B0 bench's flag watcher starts a free status read only if it ends
  before the saturating beat can be offered, so its aimed capture meets
  the fourth ``ring_clk`` edge at any core period (commit f072591,
  ``runs/b0_flag_schedule.rst``). With it, ``b0_flag`` passes at 0.833 ns,
  and ``signoff/pending`` is empty.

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
     - ``make views_c0`` (flow of commit 3d8cc24: synthesis to global
       route as at commit a1296bd, then the post-route repair stage, the
       threshold swap with the port-hold hook, fill and views)
     - synthesis 55,895 cells; placement byte-equal between two builds
       and in a CI clone; the repair stage's reroute clean; views with
       SDC for each grade; abstract check passes
   * - C0 sign-off at both grades and own checks
     - ``make signoff_c0 SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS cieza_ce_c0: 28 passed`` and ``SIGNOFF OPEN
       cieza_ce_c0_1200: 24 passed; open: bench, coverage, mutants,
       gatesim``; own checks pass; the figures are in
       ``runs/c0_closure.rst``

The whole sign-off as one command
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran as one command at commit
f845c22 on this machine's build folder, whose stages were current: A0's
``make final views`` and B0's ``make synth_b0 eco_b0 frozen_except_b0
views_b0`` ran nothing but the abstract checks, and ``make views_c0``
ran nothing. It took 57 minutes, nearly all of it in the command's runs,
and ended:

.. code-block:: text

   SIGNOFF PASS cieza_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cieza_ce_c0_1200 (not signed off): 25 passed; failed: bench, coverage, mutants,
     gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   checks_a0: PASS
   checks_b0: PASS
   checks_c0: PASS
   signoff: FAIL in cieza_ce_c0_1200

With ``--release`` a pending row no longer makes an item open, so the
locked bench's ``b0_flag`` run at 0.833 ns fails ``cieza_ce_c0_1200``,
with the gate-level runs, coverage and mutants that need it: the one
cause that ``signoff/pending`` gives. Every other check of the four
levels passed, the record check among them: all 17 figures of
``cieza_ce`` and of ``cieza_ce_b0`` equal release 1.0.1's record, read
from the runs' ``report.json``, and C0's lie within the record's bars
of the ``--record`` run before it. This run did not start from an empty
build folder; the builds from an empty folder are the ones listed above
and in ``runs/release_1_0_1.rst``.

Release run from a clean clone
------------------------------

Commit c121d0d was cloned into an empty folder away from this checkout,
and every result was built there by the project's make targets at 8
threads. A0's flow and C0's first stages ran side by side, since neither
reads the other's files and only one detailed route ran at a time; then
B0, then C0's remaining stages; then ``make signoff
SIGNOFF_FLAGS=--release`` ran as one command. That command found every
stage current by the content of its inputs and ran only the sign-off
runs and the own checks.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - A0
     - ``make final views``
     - 63 min
     - synthesized netlist (md5 ``e6d3a2c9``), final DEF and final
       netlist byte-equal to those of the A0 rebuild above
   * - C0 to global route, beside A0
     - ``make grt_c0``
     - 29 min
     - every database byte-equal to the build of commit 3d8cc24
   * - B0
     - ``make synth_b0 eco_b0 frozen_except_b0 views_b0``
     - 20 min
     - clean at the third route attempt; 108 changed nets, all of 111
       touched names; final DEF byte-equal to the B0 ECO above
   * - C0
     - ``make views_c0``
     - 82 min
     - the route, repair, swap and final databases byte-equal to the
       build of commit 3d8cc24; abstract check passes
   * - sign-off
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 50 min
     - all four levels pass, every own check passes

The command ended:

.. code-block:: text

   SIGNOFF PASS cieza_ce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c0_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks_a0: PASS
   checks_b0: PASS
   checks_c0: PASS
   signoff: A0, B0 and C0 at both grades pass, the command's runs and the own checks

The whole run took 3 h 34 min. At every level the record check passed
(19 of 19 items), and each of the 17 figures that ``runs/signoff.csv``
holds for the level equals the run's ``report.json`` to the record's six
significant digits, so A0's and B0's figures equal release 1.0.1's and
C0's equal those of the ``--record`` run of commit 3d8cc24's build. The
function checks at 1.2 GHz, open before, passed: bench 16 of 16,
gate-level simulation 24 of 24, coverage 3 of 3 and mutants 2 of 2, with
two listed survivors (``runs/b0_flag_schedule.rst``).

The lock check had nothing to compare in the clone, which has no locked
copy beside it. In this checkout, with the same files, ``signoff lock``
passes (53 locked files, none changed or missing, no pending row) and
``signoff run --only lock`` passes at each of the four levels.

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
   * - C0 at 0.938 ns (build of commit 3d8cc24)
     - 72.6 mW
     - 50.95 mW
     - 21.64 mW
   * - C0 at 0.833 ns (the same build)
     - 81.5 mW
     - 57.22 mW
     - 24.31 mW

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

A clean clone of commit c121d0d with an empty build folder and an empty
HOME, run here with ``CI_THREADS=6`` beside C0's detailed route, passed
19 of 19 steps in 895 s, ``function_c0_1200`` with every bench run at
0.833 ns passing (``runs/ci_time.rst``).
