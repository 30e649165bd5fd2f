Release 1.0: A0 and B0 from an empty build folder on one machine
================================================================

Release 1.0 is commit 64766b9 (tag ``release-1.0``): at that commit
``signoff run signoff/cieza_ce.toml --release`` and ``signoff run
signoff/cieza_ce_b0.toml --release`` both end in SIGNOFF PASS. While
the two runs went, the work tree's README and ``runs/b0_respin.rst``
were edited (text only, which no check reads); the commit after it
carries those edits and this record.

Correction (release 1.0.1): the A0 and B0 databases of these runs were
built from an empty build folder on one machine, and that is all that
this record shows. A clean checkout of commit 880a0be built on another
machine of the same kind gave another A0 database, which signed off, and
on it ``make eco_b0`` did not converge, so B0 did not build there. The
A0 flow of this release did not repeat its clock tree stage from run to
run (``runs/rebuild_spread.rst``). Release 1.0.1 (``runs/release_1_0_1.rst``)
mends both.

The build folder of the session before was lost with its machine, so
every result of the release was built again from committed files, each
stage at 8 threads unless named:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - A0 to the GDS
     - ``make final`` (flow of commit 6f2fd5c)
     - 1 h 7 min; detailed route ends with 0 violations
   * - A0 views
     - ``make views THREADS=4``
     - ``check_abstract: PASS``
   * - A0 release probe
     - ``signoff run signoff/cieza_ce.toml --release -j 6`` at commit
       6f2fd5c
     - SIGNOFF PASS, 29 passed, the record within 2% of the earlier one
   * - A0 record
     - ``signoff run signoff/cieza_ce.toml --record -j 6``, committed as
       1ef3186
     - SIGNOFF PASS, 28 passed
   * - A0 own checks
     - ``make check_floorplan check_spares check_vt`` on the final
       database, ``make clamp_slack``, ``make scan_sim``, ``make picture``
     - all PASS; clamp stage 396.5 ps against 150 ps; 66,913 cells,
       SLVT 0.7%
   * - B0 ECO
     - ``make eco_b0`` (third run of the stage, commit b366e9c)
     - route clean at the fourth attempt (``runs/b0_respin.rst``)
   * - B0 checks
     - ``make views_b0 check_masks_b0 scan_sim_b0 THREADS=4``
     - abstract equal to A0's; 0 mask differences through M1; nine
       chains shift
   * - B0 record
     - ``signoff run signoff/cieza_ce_b0.toml --record -j 8``
     - SIGNOFF PASS, 29 passed
   * - releases
     - ``signoff run signoff/cieza_ce.toml --release -j 6`` and
       ``signoff run signoff/cieza_ce_b0.toml --release -j 6``, side by
       side at the release commit
     - ``SIGNOFF PASS cieza_ce: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS cieza_ce_b0:
       30 passed; not applicable: antenna, rebuilt, levels, faults``

The rebuilt A0 database against the one of the first record
------------------------------------------------------------

A0's flow did not change between commit 77ed264, whose database the
first record judged (commit 10acfd9), and commit 6f2fd5c. The stages
run at a pinned thread count, yet the database rebuilt on this machine
differs from the earlier one:

.. code-block:: text

   figure            first record (10acfd9)   rebuilt (1ef3186)
   cell_area_um2     9118.33                  9149.94
   setup_slack_ns    0.011564                 0.009048
   hold_slack_ns     0.002967                 0.003356
   power_mw          71.8345                  71.9614
   wire_length_um    441691                   444384
   port skew, SS     30.1 ps                  42.0 ps (limit 46.9)

Where the two runs part was not traced. Every figure above passes its
limit, and ``record`` held the rebuilt figures within 2% of the first
ones before they were recorded again. Port skew at SS has the least
margin, 4.9 ps.

Figures of the two recorded runs
--------------------------------

From each run's ``report.json``:

.. code-block:: text

   check / item           A0 (record, 1ef3186)          B0 (record, release commit)
   setup func SS/TT/FF    +9.0 / +161.6 / +203.8 ps      +10.6 / +160.9 / +203.1 ps
   hold func SS/TT/FF     +11.7 / +9.6 / +3.4 ps         +12.2 / +11.3 / +3.4 ps
   setup shift SS         +727.8 ps                      +671.7 ps (spare_10_flop0 to spare_126_flop2)
   clock slew TT          53.0 ps                        53.0 ps
   port skew SS/TT/FF     42.0 / 34.8 / 29.6 ps          42.2 / 34.9 / 29.7 ps
   pin slew, worst        0.278 ns                       0.278 ns
   IR drop VDD            0.57% (3.97 mV)                0.57% (3.97 mV)
   power, workload TT     71.96 mW                       71.96 mW
   wire length            444,384 um                     446,355 um
   frozen                 (none)                         9 of 9: placement, base layers, clock
                                                         tree, ports, pins, outline, V0, M1
                                                         (106 excepted names)
   exceptions             26                             28 (the flag's crossing adds 2)
   drc                    pass; deck on 125 of 621       pass; deck on 125 of 621 windows
                          windows (the tool's sample)

Release run lines:

.. code-block:: text

   signoff run signoff/cieza_ce.toml --release -j 6 --out build/signoff_release_a0_r1
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cieza_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/cieza_ce_b0.toml --release -j 6 --out build/signoff_release_b0_r1
   PASS  frozen       9 of 9 items passed
   PASS  goals        8 of 8 items passed (cells added, removed, resized, moved: 0)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cieza_ce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: the DRC deck on the die's other windows (each run samples
125 of 621, a fifth, by its seed; the extra draws below add others), and
an LVS with devices, since the kit has no LVS deck (the command's note).

Extra DRC draws on B0 (``signoff run signoff/cieza_ce_b0.toml --only
drc --seed N``, each SIGNOFF PARTIAL since only drc runs):

.. code-block:: text

   seed 2: PASS  drc  3 of 3 items passed (125 of 621 windows)
   seed 3: PASS  drc  3 of 3 items passed (125 of 621 windows)
   seed 4: PASS  drc  3 of 3 items passed (125 of 621 windows)

Which windows each draw took was not listed, so the share of the die
that the four draws covered together is not known; each is a fifth.

CI
--

``.ci/run`` with an empty ``HOME`` on the checkout of the release, with
the build folder of these runs in place (placement already built, so the
flow step reran nothing): 10 passed, 0 failed, 3 min 37 s. A run from an
empty build folder also builds synthesis and placement; CI's own runs
give its time.
