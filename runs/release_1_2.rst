Release 1.2
===========

Release 1.2 adds stepping C1, a metal-only respin of C0's routed database
that makes the temporal clamp a layer setting (``runs/c1_eco.rst``). A0,
B0 and C0 stay as released in 1.1 and rebuild to the same databases. The
repository carries no tags; the release is named by its commit below.

Changes
-------

* C1: ``eco/c1/rtl.patch`` and ``eco/c1/tb.patch``, the model's C1
  stepping and ``tests/cases_c1``, the ECO ``flow/cieza_ce/eco_c1.tcl``
  with its path report, C1's crossing constraints, views, own checks
  (``make checks_c1``) and two sign-off levels, and ``make c1_mutants``.
* B0's ECO shares its procedures and its route of the touched nets with
  C1's (``eco_spares.tcl``, ``eco_route.tcl``, ``eco_splice.tcl``). B0's
  patched database, DEF, kept vias and touched lists came out byte-equal
  to the recorded build's before the change was committed, and its final
  DEF and netlist in the release run below.
* ``scripts/frozen_except`` and ``scripts/check_masks.py`` serve any
  start and respin.
* CI runs C1's cases, its bench at 1.066 GHz and the mask check's own
  test.

Release run from a clean clone
------------------------------

Commit 764c76b was cloned into an empty folder away from this checkout,
with an empty build folder, and A0, B0 and C0 were built there by the
project's make targets at 8 threads, while C1 was written in this
checkout. A0's detailed route was stopped once by the kernel's memory
limit (it ran beside C1's splice here, 26 GB each) and was built again,
whole, by B0's step. The clone was then fast-forwarded to commit
bbcf990, which changes none of A0's or C0's stage inputs (each stage
found its inputs' content unchanged; the fast-forward came while C0's
last Liberty view was still being written, because the step waited on a
process name that did not match, and that view's inputs are the same in
both commits), and B0 was built again there,
because its route scripts had changed. C1 was built from C0's final
database, and its record run followed. The clone was then fast-forwarded
to commit e34e0c4, which adds C1's record, the frozen check's list and
documents only, and ``make signoff SIGNOFF_FLAGS=--release`` ran as one
command.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - A0, and C0 to global route beside it (commit 764c76b)
     - ``make final views``, ``make grt_c0``
     - 37 min, 24 min
     - A0's detailed route stopped by the memory limit; C0 to global route
       complete
   * - A0's route and final, then B0 (commit 764c76b)
     - ``make synth_b0 eco_b0 frozen_except_b0 views_b0``
     - 56 min
     - A0 built again as B0's prerequisite, then B0
   * - C0 (commit 764c76b)
     - ``make views_c0``
     - 89 min
     - every C0 database byte-equal to release 1.1's
   * - C1 (commit bbcf990)
     - ``make synth_c1 tb_c1 eco_c1``
     - 39 min
     - 25 gates and 3 flops, clean at the fourth route pass
   * - B0 again, beside C1's views and paths (commit bbcf990)
     - ``make synth_b0 eco_b0 frozen_except_b0 views_b0``
     - 16 min
     - clean at the third route pass; final DEF and netlist byte-equal
       to release 1.1's
   * - C1's views and paths
     - ``make views_c1 frozen_except_c1``, ``make paths_c1``
     - 4 min, 7 min
     - the frozen check's list equal to the committed one
   * - C1's record (commit bbcf990)
     - ``make signoff_c1 SIGNOFF_FLAGS=--record``
     - 32 min
     - SIGNOFF PASS at both levels, ``checks_c1`` passes
   * - release (commit e34e0c4)
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 93 min
     - all six levels pass, every own check passes

The release command found every stage current by the content of its
inputs, built only A0's three Liberty views, which A0's interrupted step
had not reached, and ran the sign-off runs and the own checks.

The command ended:

.. code-block:: text

   SIGNOFF PASS cieza_ce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c0_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cieza_ce_c1_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   checks_a0: PASS
   checks_b0: PASS
   checks_c0: PASS
   checks_c1: PASS
   signoff: A0, B0, C0 and C1 at both grades pass, the command's runs and the own checks

The record check passed 19 of 19 items at every level, so A0's, B0's and
C0's figures lie within the record's bars of release 1.1's, which this
release left unchanged in ``runs/signoff.csv``, and C1's within those of
its ``--record`` run above. After the run the clone's working tree was
clean: ``make frozen_except_c1`` wrote the committed except list again
unchanged, and no committed file changed.

Byte-equality with release 1.1's builds: A0's final DEF and netlist,
B0's final DEF and netlist, and C0's place, route, repair, swap and
final databases are equal to this checkout's recorded builds, which are
release 1.1's. B0's final database differs in 62 bytes, as it did
between release 1.1's clone and its recorded build, while its DEF and
netlist are equal. C1's synthesized netlist and patched database are
equal to the ones built in this checkout.

What was not run
----------------

``signoff lock`` runs in this checkout only (``LOCK PASS``), since the
clone has no locked copy beside it. A machine of another kind was not
tried.
