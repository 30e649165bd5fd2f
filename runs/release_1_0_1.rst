Release 1.0.1: A0 and B0 from one make signoff
===============================================

Release 1.0.1 is commit 98fef26 (tag ``release-1.0.1``). It mends what the review of release
1.0 found when it built commit 880a0be from a clean checkout on another
machine: A0 signed off there, but ``make eco_b0`` did not converge, so B0
did not build. The RTL, constraints and limits did not change.

What changed
------------

* The clock tree stage repeats itself (``runs/rebuild_spread.rst``): its
  alignment pass took clock pins in an order set by memory addresses,
  so no two builds of A0 gave the same tree, on one machine or two.
* The B0 ECO (``runs/b0_respin.rst``): two equal cuts of one net, the
  review's break, are laid once; a break at a place that an earlier
  attempt blocked stops the stage with the net, its pin and the shapes
  named; the breaks on touched nets are printed; router markers against
  the scratch session's own blockages are counted apart, since the rule
  check on the spliced block judges those places; the forced bit 0 of a
  lane takes the free AO22 with the fewest other nets over its input
  pins within 15 um of the nearest.
* The frozen check's except list is written for each ECO by
  ``scripts/frozen_except_b0``, from the two final databases, and stops on
  a changed net that the ECO did not rewire. It was a list committed for
  one A0 database, which another database's ECO would have broken.
* ``make signoff`` builds and signs off A0, then B0, and fails when any
  part fails; ``SIGNOFF_FLAGS=--record`` or ``--release`` goes to both
  runs of the command.
* CI was to give placement every core; at the release commit it still
  read the Makefile's 8 threads, which the commit after it mends
  (``runs/ci_time.rst``). No check of the release depends on it.

Runs
----

Each stage at 8 threads. Synthesis, floorplan and placement of A0 were
not built again for this release: their inputs did not change, and four
fresh builds of them on this machine gave the same bytes
(``runs/rebuild_spread.rst``). Every later stage was built from the
changed flow.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - A0 from the clock tree on
     - ``make final`` (flow of commit e109219)
     - detailed route 32 min, 0 violations; the first attempt was killed
       by the kernel for memory, beside a B0 ECO on the same machine, and
       the stage was started again
   * - determinism
     - the clock tree and global route stages again into another build
       folder, from the same placement
     - byte-equal databases (``runs/rebuild_spread.rst``)
   * - A0 record and own checks
     - ``make signoff SIGNOFF_FLAGS=--record`` (its A0 part)
     - ``SIGNOFF PASS cieza_ce: 28 passed``; check_floorplan, check_spares,
       check_vt, clamp_slack (513.0 ps), four_state, scan_sim and
       check_abstract PASS; ``signoff_a0: PASS``
   * - B0 ECO, first try
     - the same ``make signoff``'s B0 part, ECO of commit e109219
     - did not converge: shorts at ``spare_67_mux`` in attempts 3 and 4;
       stopped (``runs/b0_respin.rst``)
   * - B0 ECO
     - ``make eco_b0`` with the AO22 choice by crowding
     - clean at the third attempt, 15 min
   * - B0 record, first try
     - ``make signoff_b0 SIGNOFF_FLAGS=--record``
     - ``SIGNOFF FAIL``: frozen, ``listed: 3 frozen.except names that match
       no change`` (the except list then held every rewired net, and the
       check wants only the changed ones)
   * - B0 record
     - ``make frozen_except_b0``, then ``make signoff_b0
       SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS cieza_ce_b0: 29 passed`` (frozen 9 of 9, 108 nets
       excepted); the masks through M1 (0 differences) and the scan shift
       of the nine chains were then run by their scripts on the same
       database, since make would have routed the ECO again for the
       splice's changed marker count (below)
   * - ECO on release 1.0's A0
     - ``make eco_b0`` with the A0 database of release 1.0
     - clean at the fifth attempt; masks through M1 equal; 107 changed
       nets, all rewired ones
   * - release
     - ``make signoff SIGNOFF_FLAGS=--release`` at commit 98fef26, one
       command, 16:48 to 17:51
     - ``SIGNOFF PASS cieza_ce: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults`` and ``signoff_a0: PASS``;
       ``SIGNOFF PASS cieza_ce_b0: 30 passed; not applicable: antenna,
       rebuilt, levels, faults`` (frozen 9 of 9, record 19 of 19),
       ``check_b0_masks: PASS``, ``scan_sim: PASS`` and ``signoff_b0:
       PASS``; ``signoff: A0 and B0 pass``

After the B0 record, the splice learnt to count router markers against
its own scratch blockages apart (``runs/b0_respin.rst``). That changes an
input of the ECO's route stage, so the release run routes B0's nets
again. It did so in the same three attempts (1: 2 new VIA12 with M1
outside their pin, 2: 18 breaks, 3: clean), and the routed ECO database
came out byte for byte the one of the record: the fill and GDS stage,
whose input hash covers it, did not run again, and B0's final database
and GDS have the MD5 sums of the recorded ones (6b4b84b0... and
005fa4cc...). So the release run judged the recorded B0 database.

In the release run make found the A0 stages, the A0 views and A0's clamp
slack report up to date (their inputs are those of the record), so it
ran the command and the own checks on them without building them again.
A whole run from an empty build folder was not made for 1.0.1: the
stages that it would add are synthesis, floorplan and placement, whose
fresh builds gave the same bytes four times, and the clock tree and
global route, which two builds gave equal; the detailed route was not
built twice. A repeat of the detailed route was started beside the
release run and stopped, to leave memory for the B0 ECO.

Power
-----

In the release run the power check's item ``total`` reads ``72 mW on
the run test=workload, mode func, corner TT`` in ``report.json`` for A0
(``power_mw`` 71.998) and for B0 (72.000), equal to the recorded
figures. That total counts
every memory twice. Its ``macro_power_mw`` adds the specification's power
of each memory (4.0 mW for ``u_sp_wgt``, 2.5 mW for each of the nine
others, 26.5 mW) to the power that the kit's memory model states for
itself, whose clock pin takes 1.345 pJ on every edge with no ``ce_in``
condition, 2.87 mW for each of the seven memories whose clock is not
gated. The design's own part is the total less ``macro_power_mw``.

``scripts/power_split.py`` splits the figure from a sign-off run's
``report.json`` and ``power/instances.tsv``. On A0's part of the release
run (``build/signoff/cieza_ce``) it printed, after its progress lines:

.. code-block:: text

   power_split: total (power_mw)                       71.998 mW
   power_split: memories (macro_power_mw)              50.936 mW
   power_split:   specified per memory                 26.500 mW
   power_split:   kit models, 10 memories              24.436 mW
   power_split:     of which internal                  22.964 mW
   power_split: design's own                           21.061 mW
   power_split:   combinational                         9.812 mW
   power_split:   flops (sequential)                    6.338 mW
   power_split:     1497 flops under u_spatial          3.644 mW
   power_split:   clock network                         4.912 mW
   power_split:     58 delay buffers (delaybuf_*)       0.491 mW

.. list-table::
   :header-rows: 1

   * - part, workload at TT
     - A0
     - B0
   * - total (``power_mw``)
     - 72.00 mW
     - 72.00 mW
   * - memories (``macro_power_mw``)
     - 50.94 mW
     - 50.94 mW
   * - specified per memory
     - 26.50 mW
     - 26.50 mW
   * - the kit memory models' own
     - 24.44 mW
     - 24.44 mW
   * - the design's own
     - 21.06 mW
     - 21.06 mW
   * - combinational
     - 9.81 mW
     - 9.81 mW
   * - flops
     - 6.34 mW
     - 6.34 mW
   * - the 1,497 flops of ``u_spatial``
     - 3.64 mW
     - 3.64 mW
   * - clock network
     - 4.91 mW
     - 4.91 mW
   * - the 58 delay buffers
     - 0.49 mW
     - 0.49 mW

Combinational, flops and clock network are the command's own groups in
``report.json``. The clock network holds every cell on a clock net: the
tree's buffers, the delay buffers that the tree builder adds to balance
its branches (56 on ``clk``, 2 on ``ring_clk``), the buffers on long
clock wires, the clock gates and the tree's dummy loads. The flops are
the 8,650 scan flops, and every other standard cell is combinational.
From ``power/instances.tsv`` the script sums the memories (the cells
outside the kit's standard-cell library), the flops whose instance name
starts with ``u_spatial.``, and the cells named ``delaybuf_*``. Most of
the models' 24.44 mW is their clock energy (22.96 mW internal power); the
rest is their leakage and pin switching.
